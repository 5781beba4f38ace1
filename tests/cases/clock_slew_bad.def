VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_slew_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 50 ;
    - weak_root sky130_fd_sc_hd__clkbuf_1 + PLACED ( 500020 500480 ) N ;
    - flop0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 949900 497760 ) N ;
    - flop1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 945760 557600 ) N ;
    - flop2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 934260 614720 ) N ;
    - flop3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 915400 671840 ) N ;
    - flop4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 889640 723520 ) N ;
    - flop5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 856980 772480 ) N ;
    - flop6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 817880 816000 ) N ;
    - flop7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 773720 856800 ) N ;
    - flop8 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 724960 889440 ) N ;
    - flop9 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 672060 913920 ) N ;
    - flop10 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 616400 932960 ) N ;
    - flop11 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 558440 943840 ) N ;
    - flop12 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 499560 949280 ) N ;
    - flop13 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 441140 943840 ) N ;
    - flop14 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 383180 932960 ) N ;
    - flop15 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 327520 913920 ) N ;
    - flop16 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 274620 889440 ) N ;
    - flop17 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 225860 856800 ) N ;
    - flop18 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 181700 816000 ) N ;
    - flop19 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 142600 772480 ) N ;
    - flop20 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 109940 723520 ) N ;
    - flop21 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 84180 671840 ) N ;
    - flop22 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 65320 614720 ) N ;
    - flop23 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 53820 557600 ) N ;
    - flop24 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 49680 497760 ) N ;
    - flop25 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 53820 440640 ) N ;
    - flop26 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 65320 383520 ) N ;
    - flop27 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 84180 326400 ) N ;
    - flop28 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 109940 274720 ) N ;
    - flop29 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 142600 225760 ) N ;
    - flop30 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 181700 179520 ) N ;
    - flop31 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 225860 141440 ) N ;
    - flop32 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 274620 108800 ) N ;
    - flop33 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 327520 81600 ) N ;
    - flop34 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 383180 65280 ) N ;
    - flop35 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 441140 51680 ) N ;
    - flop36 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 499560 48960 ) N ;
    - flop37 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 558440 51680 ) N ;
    - flop38 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 616400 65280 ) N ;
    - flop39 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 672060 81600 ) N ;
    - flop40 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 724960 108800 ) N ;
    - flop41 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 773720 141440 ) N ;
    - flop42 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 817880 179520 ) N ;
    - flop43 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 856980 225760 ) N ;
    - flop44 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 889640 274720 ) N ;
    - flop45 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 915400 326400 ) N ;
    - flop46 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 934260 383520 ) N ;
    - flop47 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 945760 440640 ) N ;
    - bus_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 21760 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER met2 ( -140 0 ) ( 140 280 ) + PLACED ( 500020 999720 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER met2 ( -140 0 ) ( 140 280 ) + PLACED ( 20240 0 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( weak_root A ) + USE CLOCK ;
    - weak_clock ( weak_root X )
      ( flop0 CLK )
      ( flop1 CLK )
      ( flop2 CLK )
      ( flop3 CLK )
      ( flop4 CLK )
      ( flop5 CLK )
      ( flop6 CLK )
      ( flop7 CLK )
      ( flop8 CLK )
      ( flop9 CLK )
      ( flop10 CLK )
      ( flop11 CLK )
      ( flop12 CLK )
      ( flop13 CLK )
      ( flop14 CLK )
      ( flop15 CLK )
      ( flop16 CLK )
      ( flop17 CLK )
      ( flop18 CLK )
      ( flop19 CLK )
      ( flop20 CLK )
      ( flop21 CLK )
      ( flop22 CLK )
      ( flop23 CLK )
      ( flop24 CLK )
      ( flop25 CLK )
      ( flop26 CLK )
      ( flop27 CLK )
      ( flop28 CLK )
      ( flop29 CLK )
      ( flop30 CLK )
      ( flop31 CLK )
      ( flop32 CLK )
      ( flop33 CLK )
      ( flop34 CLK )
      ( flop35 CLK )
      ( flop36 CLK )
      ( flop37 CLK )
      ( flop38 CLK )
      ( flop39 CLK )
      ( flop40 CLK )
      ( flop41 CLK )
      ( flop42 CLK )
      ( flop43 CLK )
      ( flop44 CLK )
      ( flop45 CLK )
      ( flop46 CLK )
      ( flop47 CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( bus_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
