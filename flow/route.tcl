# Yecla-LRR detailed routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
load_design 8_groute
load_corners
set reports $flow_dir/reports
file mkdir $reports

# Route in detail only with timing within 0.1 ns of the limits.
estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "detailed route: from setup %.3f ns, hold %.3f ns at the worst corner" $setup $hold]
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
