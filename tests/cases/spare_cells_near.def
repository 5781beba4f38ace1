# Spare cell check case, which must pass: u_lane3.hold_q[5] lies exactly 200 um from its nearest cluster, the spare flip-flops, a latch and an SRAM are no registers.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_cell_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 600000 ) ;
COMPONENTS 19 ;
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
    - u_lane3.hold_q\[5\]$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 383180 106080 ) FS ;
    - u_ahb.data_select\[0\]$_DFFE_PN0P_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 230460 108800 ) N ;
    - u_setup.count\[2\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 560280 89760 ) FS ;
    - u_merge.flag_q$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 + PLACED ( 620540 119680 ) FN ;
    - u_lane0.lockup sky130_fd_sc_hd__dlxtn_1 + PLACED ( 150420 500480 ) N ;
    - clkbuf_leaf_7_core_clk sky130_fd_sc_hd__clkbuf_4 + PLACED ( 300380 408000 ) N ;
    - u_road_const0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 700000 150000 ) N ;
END COMPONENTS
END DESIGN
