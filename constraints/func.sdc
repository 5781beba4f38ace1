# Yecla-LRR functional mode

# corner
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(FLOW_CORNER)]} {
    set corner_role $::env(FLOW_CORNER)
} else {
    set corner_role slow
}

# clocks
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# test inputs held off
# Scan shift and the reset bypass are timed in the shift mode, so both stay low here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# derates
# The slow corner carries aging on top of on-chip variation, 1.05 x 1.05 on late cell delays.
set cell_late [expr {$corner_role eq "slow" ? 1.1025 : 1.05}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late $cell_late -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The macros have a typical view only, so they get 10% more than the cells at every corner.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early [expr {0.95 * 0.90}] -cell_delay $sram_cells
set_timing_derate -late [expr {$cell_late * 1.10}] -cell_delay $sram_cells

# transition limits
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# core_clk ports
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

set candidate_in [get_ports {cand_valid cand_event[*] cand_road[*] cand_hits[*] cand_last cand_empty}]
set_input_delay {*}$core_edge -max 6.0 $candidate_in
set_input_delay {*}$core_edge -min 0.0 $candidate_in
set_output_delay {*}$core_edge -max 6.0 [get_ports cand_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports cand_ready]

set hit_in [get_ports {hit_valid hit_event[*] hit_addr[*] hit_data[*] hit_last hit_empty}]
set_input_delay {*}$core_edge -max 5.3 $hit_in
set_input_delay {*}$core_edge -min 0.0 $hit_in
set_output_delay {*}$core_edge -max 5.3 [get_ports hit_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports hit_ready]

set result_out [get_ports {res_valid res_event[*] res_road[*] res_signs[*] res_dropped[*] res_offset[*] res_slope[*] res_chi2[*] res_pass res_last res_empty}]
set_input_delay {*}$core_edge -max 6.7 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 6.7 $result_out
set_output_delay {*}$core_edge -min 0.0 $result_out

# scan ports
# The chains are idle in this mode, so the scan ports get a short 2 ns budget against core_clk.
set scan_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_edge -max 2.0 $scan_in
set_input_delay {*}$core_edge -min 0.0 $scan_in
set_output_delay {*}$core_edge -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# hclk ports
set bus_edge [at_mean_arrival hclk]

set bus_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$bus_edge -max 8.0 $bus_in
set_input_delay {*}$bus_edge -min 0.0 $bus_in
set_output_delay {*}$bus_edge -max 8.0 $bus_out
set_output_delay {*}$bus_edge -min 0.0 $bus_out

# hresetn is released in step with hclk, so it is timed for recovery and removal at the bus budget.
set_input_delay {*}$bus_edge -max 8.0 [get_ports hresetn]
set_input_delay {*}$bus_edge -min 0.0 [get_ports hresetn]
# hresetn reaches core_clk only at the event lead's reset synchronizer. Its release is bounded by one hclk
# period from the bus edge, the cycle in which the bus side releases it, in place of the core_clk period that
# bounds the other crossings from hclk: that synchronizer stands with the core's other reset synchronizers in the
# middle of the band, and the bus budget of 8.0 ns leaves too little of a core_clk period to reach it.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk] 20.0

# core reset
# core_rst_n is asynchronous and only reaches the reset synchronizer, so its wire is bounded, not timed to a clock.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 6.0
set_false_path -hold -from [get_ports core_rst_n]

# clock crossings
# Run, stopped, reset state and the Gray counts cross through two-stage synchronizers, and CUT is held data
# copied only when the synchronized run rises. Each crossing is bounded by the core_clk period, which also
# keeps the bits of a Gray count within one source cycle of each other.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] 13.333
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] 13.333
# The synchronizer's first stage resolves a late arrival, so hold across the clocks has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# SRAM read port
# Each macro's read clock is gated to one edge in a two-cycle read slot, and a testbench assertion proves that
# no face register loads in the cycle right after its macro's edge. The read is therefore a two-cycle path.
foreach sram [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    set read_clock [get_pins [get_full_name $sram]/clk1]
    set_multicycle_path -setup 2 -from $read_clock
    # The read data holds until the macro's next edge, so hold stays at the launching edge.
    set_multicycle_path -hold 1 -from $read_clock
}
