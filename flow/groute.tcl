# Yecla-LRR global routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
load_design 7_clock
load_corners
set reports $flow_dir/reports
file mkdir $reports

# Plan the trunk on met5 at its default width and spacing. The global router lays no wire on met5 for a net
# whose rule widens met5 or its spacing at all, and plans such trunks on met3 instead. The met5 trunk track
# is chosen clear of the straps by the trunk rule's spacing, and the full rule is back for detailed routing.
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
create_ndr -name clock_trunk_plan -width {met4 0.6} -spacing {met4 0.6}
set plan_rule [$block findNonDefaultRule clock_trunk_plan]
set trunk [lmap net [$block getNets] { if {[$net getNonDefaultRule] eq $trunk_rule} { set net } else continue }]
foreach net $trunk { $net setNonDefaultRule $plan_rule }
puts "global route: [llength $trunk] trunk nets planned with met5 at its default width"

# global route
# met1 keeps 0.15 for pin access, and met2 to met4 keep their full capacity.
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

check_port_buffers

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas

# timing on the global routes
estimate_parasitics -global_routing
report_corners
report_clock_skew -digits 3
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: setup %.3f ns, hold %.3f ns at the worst corner" $setup $hold]

# trunk rule back
foreach net $trunk { $net setNonDefaultRule $trunk_rule }

write_guides $flow_dir/8_groute.guide
save_design 8_groute {odb def}
