VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - driver sky130_fd_sc_hd__buf_2 + PLACED ( 1000 1000 ) N ;
    - load sky130_fd_sc_hd__buf_2 + PLACED ( 9000 1000 ) N ;
    - spare_x00y00_inva sky130_fd_sc_hd__inv_2 + PLACED ( 5000 5000 ) N ;
END COMPONENTS
NETS 4 ;
    - kept ( driver X ) ( load A ) + USE SIGNAL
      + ROUTED met1 ( 1500 1400 ) ( 9200 * ) ;
    - other ( load X ) + USE SIGNAL ;
    - spare_x00y00_tie0_low + USE SIGNAL ;
    - eco_new ( driver X ) ( spare_x00y00_inva A ) + USE SIGNAL ;
END NETS
END DESIGN
