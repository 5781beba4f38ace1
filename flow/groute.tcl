# Yecla-LRR global routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/trunk_wiring.tcl
set ::clock_tree_built 1
load_design 7_clock
load_corners
set reports $flow_dir/reports
file mkdir $reports

# Lay the clock trunk from the plan as fixed wiring before any net is routed, so that both routers route
# every other net round it. Keepouts hold routed met4 to the trunk rule's spacing from it.
set plans [trunk_plan]
trunk_write_special $plans
set keepouts [trunk_keepouts $plans]

# global route
# met1 keeps 0.16 for pin access, and met2 to met4 keep their full capacity. The global router counts each
# track that a trunk via stack touches as lost over its whole gcell, and at 0.15 one edge in the column of
# gate copies on rib 8 of core_clk came out a track over.
set met1_reserve 0.16
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_global_routing_layer_adjustment met1 $met1_reserve
set_global_routing_layer_adjustment met2-met4 0.0
file delete $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion

# The route stops on overflow: a gcell edge with more wires than tracks. The report lists every edge at or
# over its capacity less the met1 reserve, and an edge over that capacity by no more than the reserve's
# tracks still has a free track. It uses part of the reserve for pin access and is allowed, since detailed
# routing is judged on its own violations.
set gcell_ys [[[ord::get_db_block] getGCellGrid] getGridY]
set gcell_height [expr {[lindex $gcell_ys 1] - [lindex $gcell_ys 0]}]
set met1_pitch [[[[ord::get_db] getTech] findLayer met1] getPitch]
set reserve_tracks [expr {int($met1_reserve * $gcell_height / $met1_pitch)}]
set over 0
set reserve 0
set full 0
if {[file exists $reports/congestion.rpt]} {
    set channel [open $reports/congestion.rpt]
    foreach line [split [read $channel] \n] {
        if {![string match *capacity:* $line]} continue
        if {![regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} { error "global route: unread line in the congestion report: $line" }
        if {$usage > $capacity + $reserve_tracks} {
            incr over
        } elseif {$usage > $capacity} {
            incr reserve
        } else {
            incr full
        }
    }
    close $channel
}
if {$over} { error "global route: overflow on $over gcell edges, see $reports/congestion.rpt" }
puts "global route: no overflow; $reserve gcell edges use part of the met1 reserve ($reserve_tracks tracks an edge) and $full are full, within their tracks"

# pins beside the trunk's via stacks
set near [trunk_stack_neighbours $plans 10000]
puts "global route: [dict get $near signal] signal net pins and [dict get $near leaf] leaf net pins lie within 10 um of a trunk via stack"

# repair on global routes
# The trunk nets are special only while a router runs, because the timer gives a special net no wire and
# the repairs would time the trees without their trunk. Unrouted, a trunk net is priced by its pins' places.
global_route -start_incremental
trunk_special $plans 0
estimate_parasitics -global_routing
report_corners
repair_design_with_test_inputs
# Repair setup up to a margin: the release asks for 0.70 ns at sign-off, and the routed sign-off read
# about 0.14 ns less than the global route in release 1.6. Without a margin the repair stops at zero.
repair_timing -setup -setup_margin 0.9
repair_timing -hold -hold_margin 0.05
# Repair slew again, because the setup repair resizes without the slew margin, and with 40% in hand, because
# the estimate on global routes reads long nets low: a scan enable buffer on an 865 um branch to a gate copy
# read 0.694 ns here and 1.024 ns at ss in the sign-off, extracted.
repair_design_with_test_inputs 40
port_buffers_outermost
detailed_placement
check_placement
trunk_special $plans 1
global_route -end_incremental

check_port_buffers

# antennas, the trunk's fixed wiring left as it is (a hook)
repair_antennas_sparing_wiring sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas

# timing on the global routes
trunk_special $plans 0
estimate_parasitics -global_routing
report_corners
report_clock_skew -digits 3
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: setup %.3f ns, hold %.3f ns at the worst corner" $setup $hold]

# Give the trunk nets guides along their wiring, by which a later stage prices them on global routes.
trunk_special $plans 1
trunk_guides $plans

# Estimate the slew at every pin of both trees at the slow corner, the trunk priced along its guides, as a
# first reading against the trees' design target of 0.45 ns, which the extracted layout must meet.
trunk_special $plans 0
estimate_parasitics -global_routing
set passing {^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlybuf|clkdlybuf|sdlclkp|dlclkp)}
foreach clock {core_clk hclk} {
    set nets [list [get_nets -of_objects [get_ports $clock]]]
    set seen [dict create]
    set worst 0.0
    set worst_pin ""
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            set inst [$pin instance]
            set cell [get_property $inst ref_name]
            if {![regexp $passing $cell] || ([regexp {clkp} $cell] && [get_property $pin lib_pin_name] ne "CLK")} continue
            foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                lappend nets {*}[get_nets -quiet -of_objects $output]
            }
        }
    }
    puts [format "global route: %s tree slew at most %.3f ns at the slow corner, estimated, at %s" $clock $worst $worst_pin]
}
trunk_special $plans 1
trunk_remove_keepouts $keepouts

write_guides $flow_dir/8_groute.guide
save_design 8_groute
