# Trunk check case: an inferred gate fed by a rib driver is a leaf driver, so its rib is a trunk net on met4.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER met4 WIDTH 600 SPACING 600
      + LAYER met5 WIDTH 3200 SPACING 3200 ;
END NONDEFAULTRULES
COMPONENTS 6 ;
    - root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 100000 900000 ) N ;
    - clock_rib_core_clk_0_north_0 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 100000 600000 ) N ;
    - u_setup.clockgate_1 sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 100000 400000 ) N ;
    - flop0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 90000 300000 ) N ;
    - flop1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 110000 300000 ) N ;
    - bus_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 50000 20000 ) N ;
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
    - section_core_clk_0 ( root X ) ( clock_rib_core_clk_0_north_0 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met4 ( 103000 901000 ) ( * 601000 ) M3M4_PR
      NEW met3 ( 103000 901000 ) M2M3_PR
      NEW met2 ( 103000 901000 ) M1M2_PR
      NEW met1 ( 103000 901000 ) L1M1_PR
      NEW met3 ( 103000 601000 ) M2M3_PR
      NEW met2 ( 103000 601000 ) M1M2_PR
      NEW met1 ( 100500 601000 ) L1M1_PR ;
    - rib_core_clk_0_north_0 ( clock_rib_core_clk_0_north_0 X ) ( u_setup.clockgate_1 CLK ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met4 ( 103000 601000 ) ( * 401000 ) M3M4_PR
      NEW met3 ( 103000 601000 ) M2M3_PR
      NEW met2 ( 103000 601000 ) M1M2_PR
      NEW met1 ( 103000 601000 ) L1M1_PR
      NEW met3 ( 103000 401000 ) M2M3_PR
      NEW met2 ( 103000 401000 ) M1M2_PR
      NEW met1 ( 100500 401000 ) L1M1_PR ;
    - gated_1 ( u_setup.clockgate_1 GCLK ) ( flop0 CLK ) ( flop1 CLK ) + USE CLOCK
      + ROUTED met2 ( 105000 401000 ) ( * 301000 ) M1M2_PR
      NEW met1 ( 105000 401000 ) L1M1_PR
      NEW met1 ( 90500 301000 ) ( 112000 301000 )
      NEW met2 ( 105000 301000 ) M1M2_PR
      NEW met1 ( 90500 301000 ) L1M1_PR
      NEW met1 ( 110500 301000 ) L1M1_PR ;
    - hclk ( PIN hclk ) ( bus_flop CLK ) + USE CLOCK
      + ROUTED met2 ( 50000 140 ) ( * 21000 ) M1M2_PR
      NEW met1 ( 50000 21000 ) ( 50500 * ) L1M1_PR ;
END NETS
END DESIGN
