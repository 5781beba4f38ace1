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
# The route stops on overflow: a gcell edge with more wires than tracks. An edge that uses part of met1's
# reserve for pin access, within its tracks, is listed and allowed, since detailed routing is judged on its
# own violations.
file delete $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion
set over 0
set reserve 0
if {[file exists $reports/congestion.rpt]} {
    set channel [open $reports/congestion.rpt]
    foreach line [split [read $channel] \n] {
        if {![string match *capacity:* $line]} continue
        if {![regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} { error "global route: unread line in the congestion report: $line" }
        if {$usage > $capacity} { incr over } else { incr reserve }
    }
    close $channel
}
if {$over} { error "global route: overflow on $over gcell edges, see $reports/congestion.rpt" }
puts "global route: no overflow; $reserve gcell edges use part of the met1 reserve within their tracks"

# repair on global routes
global_route -start_incremental
estimate_parasitics -global_routing
report_corners
repair_design_with_test_inputs
repair_timing -setup
repair_timing -hold -hold_margin 0.05
port_buffers_outermost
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

# Guides by the plan for the trunk inside the band. The global router plans some trunk nets' jogs on met3,
# or on a met5 track that the plan gives to another trunk net, and the detailed router then leaves met3
# wire away from the pins. Each trunk net below the root gets the guides of its planned path instead: its
# pins' gcells on li1 to met4 for the via stacks, met4 in each pin's gcell column up or down to the met5
# track that its driver stands on, and met5 along that track over the span of its pins. A rib net stays in
# its rib's column on met4. The root net keeps the global router's guides, because its path to the band
# runs between the macros.
proc gcell_index {grid value} {
    set index [expr {[llength $grid] - 1}]
    while {$index > 0 && [lindex $grid $index] > $value} { incr index -1 }
    return $index
}
proc gcell_span {grid first last limit} {
    set low [lindex $grid $first]
    set high [expr {$last + 1 < [llength $grid] ? [lindex $grid [expr {$last + 1}]] : $limit}]
    return [list $low $high]
}
set tech [[ord::get_db] getTech]
set layers [lmap name {li1 met1 met2 met3 met4 met5} { $tech findLayer $name }]
set met4 [lindex $layers 4]
set met5 [lindex $layers 5]
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
set die [$block getDieArea]
set met5_tracks [[$block findTrackGrid $met5] getGridY]
set planned 0
foreach net $trunk {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clock_(feed|half|quarter|section|rib)_} [[$driver getInst] getName] -> level]} continue
    set cells {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set column [gcell_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]]
        set row [gcell_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend cells [list $column $row]
    }
    set driver_box [$driver getBBox]
    set driver_row [gcell_index $grid_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]]
    if {$level eq "rib"} {
        set lane_row ""
    } else {
        set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
        set lane [lindex $met5_tracks 0]
        foreach track $met5_tracks { if {abs($track - $driver_y) < abs($lane - $driver_y)} { set lane $track } }
        set lane_row [gcell_index $grid_y $lane]
    }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    set columns {}
    set rows {}
    foreach cell $cells {
        lassign $cell column row
        lassign [gcell_span $grid_x $column $column [$die xMax]] x0 x1
        lassign [gcell_span $grid_y $row $row [$die yMax]] y0 y1
        foreach layer [lrange $layers 0 3] above [lrange $layers 1 4] {
            set guide [odb::dbGuide_create $net $layer $above [odb::Rect $x0 $y0 $x1 $y1] 0]
            $guide setIsConnectedToTerm 1
        }
        lappend columns $column
        lappend rows $row
        if {$lane_row ne ""} {
            lassign [gcell_span $grid_y [expr {min($row, $lane_row)}] [expr {max($row, $lane_row)}] [$die yMax]] y0 y1
            odb::dbGuide_create $net $met4 $met5 [odb::Rect $x0 $y0 $x1 $y1] 0
        }
    }
    lassign [gcell_span $grid_x [tcl::mathfunc::min {*}$columns] [tcl::mathfunc::max {*}$columns] [$die xMax]] x0 x1
    if {$lane_row eq ""} {
        lassign [gcell_span $grid_y [tcl::mathfunc::min {*}$rows] [tcl::mathfunc::max {*}$rows] [$die yMax]] y0 y1
        odb::dbGuide_create $net $met4 $met4 [odb::Rect $x0 $y0 $x1 $y1] 0
    } else {
        lassign [gcell_span $grid_y $lane_row $lane_row [$die yMax]] y0 y1
        odb::dbGuide_create $net $met5 $met4 [odb::Rect $x0 $y0 $x1 $y1] 0
    }
    incr planned
}
puts "global route: $planned trunk nets given the guides of their planned paths"

write_guides $flow_dir/8_groute.guide
save_design 8_groute {odb def}
