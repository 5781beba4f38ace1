# Yecla-LRR ECO round

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
load_design 8_route
load_corners
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Time each corner with the sign-off's own extraction of the routed layout, so that repair sees the slack
# that the sign-off reports rather than an estimate.
set parasitics $::env(ECO_PARASITICS)
foreach {corner name} {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} {
    foreach mode {"" shift_} { read_spef -corner $mode$corner $parasitics/$name.spef }
}
report_corners

# Name the clock leaf nets that reach a port register over a limit earlier than the mean register arrival of
# the slow corner. The registers of a port path are held to 0.5 ns of that mean.
proc early_leaves {clock limit} {
    set ports {}
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] { dict set ports [get_full_name [get_cells -of_objects $pin]] 1 }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] { catch { dict set ports [get_full_name [get_cells -of_objects $pin]] 1 } }
    set pins [dict get [::clock_arrival::sinks $clock] slow]
    set mean [::clock_arrival::mean $pins]
    set nets {}
    set earliest 0.0
    dict for {pin time} $pins {
        if {![dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} continue
        set earliest [expr {min($earliest, $time - $mean)}]
        if {$time - $mean < -$limit} { dict set nets [get_full_name [get_nets -of_objects $pin]] 1 }
    }
    puts [format "eco: %s mean arrival %.3f ns, earliest port register %.3f ns, %d leaf nets over %.2f ns early" \
        $clock $mean $earliest [dict size $nets] $limit]
    return [dict keys $nets]
}

# edits inside an incremental route
remove_fillers
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental

# Delay each such leaf by a buffer behind its driver. The tree balances its gated branches, which clock most
# registers, against the free ones only coarsely, so the free leaves at the ports arrive early.
set delayed 0
foreach round {1 2} {
    foreach clock {core_clk hclk} {
        foreach net [early_leaves $clock 0.4] {
            insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__clkbuf_4 -buffer_name eco_skew_$delayed -net_name eco_skew_$delayed
            incr delayed
        }
    }
}
foreach clock {core_clk hclk} { early_leaves $clock 0.4 }
puts "eco: $delayed clock leaves delayed"

# Buffer each output port that a cell other than a buffer drives, as a chain end can.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || [regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]]} continue
        insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_2 -buffer_name eco_port_$port_buffers \
            -net_name eco_port_$port_buffers
        incr port_buffers
    }
}
puts "eco: $port_buffers output ports buffered"

# repair
repair_design_with_test_inputs
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05

# Lock the cells that the repair left as they were around legalization, so that only new and resized
# cells move.
set locked {}
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_route -end_incremental

# route what the repair touched
detailed_route -output_drc $reports/eco_drc.rpt -droute_time_limit 1200 -verbose 1
set violations [llength [regexp -all -inline -line {^violation type} [read [open $reports/eco_drc.rpt]]]]
puts "eco: $violations routing violations"
check_antennas -report_file $reports/eco_antenna.rpt

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

save_design 9_eco {odb def v}
