# Yecla-LRR scan shift mode

# corner
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(FLOW_CORNER)]} {
    set corner_role $::env(FLOW_CORNER)
} else {
    set corner_role slow
}

# clocks
# The tester drives both clocks in phase at 25 MHz, so they are timed as one synchronous pair.
create_clock -name core_clk -period 40.0 -waveform {0 20} [get_ports core_clk]
create_clock -name hclk -period 40.0 -waveform {0 20} [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# test inputs
# Shift holds scan_en high and bypasses the reset synchronizers through test_mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# Both resets stay released while the chains shift, so no flop is cleared in this mode.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports hresetn]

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

# ports
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set bus_edge [at_mean_arrival hclk]

set core_in [get_ports {cand_valid cand_event[*] cand_road[*] cand_hits[*] cand_last cand_empty
    hit_valid hit_event[*] hit_addr[*] hit_data[*] hit_last hit_empty res_ready scan_in[*]}]
set core_out [get_ports {cand_ready hit_ready res_valid res_event[*] res_road[*] res_signs[*] res_dropped[*]
    res_offset[*] res_slope[*] res_chi2[*] res_pass res_last res_empty scan_out[*]}]
set_input_delay {*}$core_edge -max 10.0 $core_in
set_input_delay {*}$core_edge -min 0.0 $core_in
set_output_delay {*}$core_edge -max 10.0 $core_out
set_output_delay {*}$core_edge -min 0.0 $core_out

set bus_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$bus_edge -max 10.0 $bus_in
set_input_delay {*}$bus_edge -min 0.0 $bus_in
set_output_delay {*}$bus_edge -max 10.0 $bus_out
set_output_delay {*}$bus_edge -min 0.0 $bus_out
