VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yecla_lrr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 2400000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5100 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 5100 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 5100 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 19040 FS DO 5100 BY 1 STEP 460 0 ;
COMPONENTS 12 ;
    - u_hit_store0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 70120 1900000 ) N ;
    - u_wire_pos0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 813220 1900000 ) FS ;
    - u_road_const1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1556320 1900000 ) FS ;
    - u_road_const0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2096100 1900000 ) FS ;
    - u_hit_store1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 70120 65600 ) N ;
    - u_wire_pos1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 813220 65600 ) N ;
    - u_road_const2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1556320 65600 ) N ;
    - u_road_const3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2096100 65600 ) N ;
    - u_setup.product_q_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 760000 300000 ) N ;
    - u_fetch.face_q_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1200000 1200000 ) N ;
    - u_merge.sum_0 sky130_fd_sc_hd__fa_1 + PLACED ( 1300000 200000 ) N ;
    - u_config.u_run_sync.meta$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1250000 1200000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 1200000 ) N ;
    - cand_valid + NET cand_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2399900 1000000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 1100000 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1200000 2399900 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2300000 2399900 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2310000 2399900 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_setup.product_q_reg SCD ) + USE SIGNAL ;
    - product_q ( u_setup.product_q_reg Q ) ( u_config.u_run_sync.meta$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_config.u_run_sync.meta$_DFF_PN0_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
