VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_trunk_case ;
# A signal net steps onto met5 for 20 um, which the layer rule forbids; every clock net is as in
# clock_trunks_good.def.
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER met4 WIDTH 600 SPACING 600
      + LAYER met5 WIDTH 3200 SPACING 3200 ;
END NONDEFAULTRULES
COMPONENTS 6 ;
    - root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 100000 900000 ) N ;
    - branch sky130_fd_sc_hd__clkbuf_8 + PLACED ( 100000 500000 ) N ;
    - flop0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 90000 400000 ) N ;
    - flop1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 110000 400000 ) N ;
    - bus_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 50000 20000 ) N ;
    - store sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 400000 100000 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER met5 ( -800 0 ) ( 800 1600 ) + PLACED ( 100000 998400 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER met2 ( -140 0 ) ( 140 280 ) + PLACED ( 50000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 500000 ) ( 1000000 500000 ) ;
END SPECIALNETS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met5 ( 100000 998400 ) ( * 901000 ) M4M5_PR
      NEW met4 ( 100000 901000 ) M3M4_PR
      NEW met3 ( 100000 901000 ) M2M3_PR
      NEW met2 ( 100000 901000 ) M1M2_PR
      NEW met1 ( 100000 901000 ) L1M1_PR ;
    - clock_branch ( root X ) ( branch A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met4 ( 103000 901000 ) ( * 501000 ) M3M4_PR
      NEW met3 ( 103000 901000 ) ( 104500 * ) M2M3_PR
      NEW met2 ( 103000 901000 ) M1M2_PR
      NEW met1 ( 103000 901000 ) L1M1_PR
      NEW met3 ( 103000 501000 ) M2M3_PR
      NEW met2 ( 103000 501000 ) M1M2_PR
      NEW met1 ( 100500 501000 ) L1M1_PR ;
    - clock_leaf ( branch X ) ( flop0 CLK ) ( flop1 CLK ) ( store clk1 ) + USE CLOCK
      + ROUTED met2 ( 102000 501000 ) ( * 401000 ) M1M2_PR
      NEW met1 ( 102000 501000 ) L1M1_PR
      NEW met1 ( 90500 401000 ) ( 112000 401000 )
      NEW met2 ( 102000 401000 ) M1M2_PR
      NEW met1 ( 90500 401000 ) L1M1_PR
      NEW met1 ( 110500 401000 ) L1M1_PR
      NEW met2 ( 102000 401000 ) ( 850350 * ) M2M3_PR
      NEW met3 ( 850350 401000 ) ( * 496800 ) M3M4_PR ;
    - hclk ( PIN hclk ) ( bus_flop CLK ) + USE CLOCK
      + ROUTED met2 ( 50000 140 ) ( * 21000 ) M1M2_PR
      NEW met1 ( 50000 21000 ) ( 50500 * ) L1M1_PR ;
    - data ( flop0 Q ) ( flop1 D ) + USE SIGNAL
      + ROUTED met4 ( 95000 420000 ) M4M5_PR
      NEW met5 ( 95000 420000 ) ( 115000 * ) M4M5_PR ;
END NETS
END DESIGN
