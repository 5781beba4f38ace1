# Yecla-LRR detailed routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/trunk_wiring.tcl
set ::clock_tree_built 1
load_design 8_decaps
load_corners
set reports $flow_dir/reports
file mkdir $reports

# Count the violations in a report of the router's check.
proc count_violations {report} {
    set channel [open $report]
    set count [llength [regexp -all -inline -line {^violation type} [read $channel]]]
    close $channel
    return $count
}

# the trunk as the global route stage laid it
set plans [trunk_plan]

# Route in detail only with timing within 0.1 ns of the limits. The trunk nets are priced by their guides,
# which follow their wiring.
trunk_special $plans 0
estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "detailed route: from setup %.3f ns, hold %.3f ns at the worst corner" $setup $hold]
if {$setup < -0.1 || $hold < -0.1} { error "timing on global routes is too far from met for detailed routing" }
trunk_special $plans 1

# detailed route
# The router routes every net round the trunk's fixed wiring and keeps the layer's spacing from it, and the
# keepouts add the rest of the trunk rule's spacing. The port nets, a few microns from each clock port to
# its root buffer, are routed first (a hook, since OpenROAD's router has no such order). met4 is the top
# layer for every net, because without it the router took one signal net onto met5 for 4.1 um.
# The time limit stops a route that does not converge, and the stage then stops on the violations left.
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set port_nets [lmap net [$block getNets] {
    if {[$net getNonDefaultRule] ne $trunk_rule || ![llength [$net getBTerms]]} continue
    $net getName
}]
set keepouts [trunk_keepouts $plans]
puts "detailed route: port nets [join $port_nets {, }] routed first"
route_nets_first $port_nets -top_routing_layer met4 -output_drc $reports/route_drc.rpt -droute_time_limit 2400 -verbose 1
set violations [count_violations $reports/route_drc.rpt]
puts "detailed route: $violations violations in the router's report"
if {$violations} { error "detailed route: the router left $violations violations, see $reports/route_drc.rpt" }

# Repair antennas once more on the routed wiring, with a margin, and route the diodes in. The repair on
# global routes left one met3 net at exactly the side-area limit (ratio 400.00) on the routed layout, which
# the sign-off's reading fails.
repair_antennas_sparing_wiring sky130_fd_sc_hd__diode_2 -ratio_margin 10
route_nets_first $port_nets -top_routing_layer met4 -output_drc $reports/route_drc.rpt -droute_time_limit 2400 -verbose 1
set violations [count_violations $reports/route_drc.rpt]
puts "detailed route: $violations violations in the router's report after the antenna repair"
if {$violations} { error "detailed route: the router left $violations violations, see $reports/route_drc.rpt" }
trunk_remove_keepouts $keepouts

# trunk wiring into routed wiring
trunk_to_routed $plans

# Check the final wiring as the router does.
drt::check_drc -output_file $reports/final_drc.rpt
set violations [count_violations $reports/final_drc.rpt]
puts "detailed route: $violations violations on the final wiring"
if {$violations} { error "detailed route: $violations violations on the final wiring, see $reports/final_drc.rpt" }

# Run the trunk check on the final wiring. Every trunk net must pass at this first reading.
set def $flow_dir/8_route_trunks.def
write_def $def
set lefs [lmap sram $srams { string cat $::env(FLOW_VIEWS)/$sram.lef }]
set status [catch {exec python3 checks/clock_trunks.py --def $def --macro-lef {*}$lefs --report $reports/clock_trunks.rpt} output]
file delete $def
foreach line [split $output \n] {
    if {[regexp {^(clock trunks:|FAIL)} $line]} { puts "detailed route: $line" }
}
if {$status} { error "detailed route: the trunk check fails, see $reports/clock_trunks.rpt" }
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
if {![string is integer -strict $antenna_nets]} { error "detailed route: the antenna check returned no count" }
puts "detailed route: $antenna_nets nets break an antenna rule"
if {$antenna_nets} { error "detailed route: $antenna_nets nets break an antenna rule, see $reports/antenna.rpt" }

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

save_design 8_route {odb def v}
