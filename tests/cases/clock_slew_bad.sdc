# Clock slew case: one weak buffer for a ring of flip-flops

create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {core_clk hclk}]
