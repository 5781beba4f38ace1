# Yecla-LRR routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
load_design 7_clock
load_corners
set reports $flow_dir/reports
file mkdir $reports

set block [ord::get_db_block]

# Take the trunk rule off for global routing and put it back for detailed routing. With the rule the global
# router finds no room for the trunks on met5 between the supply straps and plans them on met3.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk $net
        $net setNonDefaultRule NULL
    }
}

# global route
# At a flat 0.2 the router left 396 tracks of overflow on 391 gcell edges, almost all on met2 and met3 in the
# multiplier and table rows of setup near the die centre, while the layers were 24 to 36% used on average.
# met1 keeps 0.15 for pin access, and met2 to met4 keep their full capacity, which routes with no overflow.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2-met4 0.0
file delete $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt
if {[file exists $reports/congestion.rpt] && [file size $reports/congestion.rpt] > 0} {
    error "global route: overflow, see $reports/congestion.rpt"
}
puts "global route: no overflow"

# repair on global routes
global_route -start_incremental
estimate_parasitics -global_routing
report_corners
repair_design_with_test_inputs
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
global_route -end_incremental

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas

# trunk rule back
foreach net $trunk { $net setNonDefaultRule $trunk_rule }

# Route in detail only with timing within 0.1 ns of the limits.
estimate_parasitics -global_routing
report_corners
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: setup %.3f ns, hold %.3f ns at the worst corner" $setup $hold]
if {$setup < -0.1 || $hold < -0.1} { error "timing on global routes is too far from met for detailed routing" }

# detailed route
# The time limit stops a route that does not converge; the violations then left are reported, not hidden.
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit 1200 -verbose 1
set violations [llength [regexp -all -inline -line {^violation type} [read [open $reports/route_drc.rpt]]]]
puts "detailed route: $violations violations"
check_antennas -report_file $reports/antenna.rpt

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

save_design 8_route {odb def v}
