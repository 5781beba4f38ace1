# Spare cell check case, which must fail: register u_lane3.hold_q[5] lies 250 um from both spare clusters, the others within 60 um.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_cell_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 400000 ) ;
COMPONENTS 15 ;
    - spare_x01y00_inv sky130_fd_sc_hd__inv_2 + PLACED ( 190440 97920 ) N ;
    - spare_x01y00_nand2 sky130_fd_sc_hd__nand2_1 + PLACED ( 191820 97920 ) N ;
    - spare_x01y00_nor2 sky130_fd_sc_hd__nor2_1 + PLACED ( 193200 97920 ) N ;
    - spare_x01y00_mux2 sky130_fd_sc_hd__mux2_1 + PLACED ( 194580 97920 ) N ;
    - spare_x01y00_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 190440 100640 ) FS ;
    - spare_x01y00_tie0 sky130_fd_sc_hd__conb_1 + PLACED ( 197800 100640 ) FS ;
    - spare_x03y00_inv sky130_fd_sc_hd__inv_2 + PLACED ( 595240 97920 ) N ;
    - spare_x03y00_nand2 sky130_fd_sc_hd__nand2_1 + PLACED ( 596620 97920 ) N ;
    - spare_x03y00_nor2 sky130_fd_sc_hd__nor2_1 + PLACED ( 598000 97920 ) N ;
    - spare_x03y00_mux2 sky130_fd_sc_hd__mux2_1 + PLACED ( 599380 97920 ) N ;
    - spare_x03y00_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 595240 100640 ) FS ;
    - spare_x03y00_tie0 sky130_fd_sc_hd__conb_1 + PLACED ( 602600 100640 ) FS ;
    - u_lane3.hold_q\[5\]$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 392380 146880 ) N ;
    - u_ahb.data_select\[0\]$_DFFE_PN0P_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 230460 108800 ) N ;
    - u_setup.count\[2\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 560280 89760 ) FS ;
END COMPONENTS
END DESIGN
