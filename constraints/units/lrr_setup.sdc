# Yecla-LRR setup unit, built apart

# clock
# Built alone, the unit's wires are estimated over its own small area. Over the block's area the same logic
# came out 2.4 ns later, so setup gets that on top of the block's 0.4 ns.
create_clock -name core_clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 2.8 [get_clocks core_clk]

# test input held off
set_case_analysis 0 [get_ports scan_en]

# derates, as at the block's slow corner
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.1025 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 1.0 [current_design]

# ports
# The unit's ports meet logic of other units in the block, so each side gets a little under a third of the
# period. The block's own constraints time the whole path in the layout.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 4.0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 4.0 -clock core_clk [all_outputs]
