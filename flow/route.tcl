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

# Route the met5 trunk at the layer's own width of 1.6 um with its spacing grown by twice what widening
# adds on each side (4.8 um), and widen it to the rule's 3.2 um after. Two widened trunks, and a widened
# line end, then keep the rule's 3.2 um. The detailed router lays no met5 wire at all at any other width
# (tried 1.7 and 3.2 um), and at 1.6 um it writes some trunk paths as a taper to the default width, so
# the widening rewrites those paths with the rule.
set block [ord::get_db_block]
set met5 [[[ord::get_db] getTech] findLayer met5]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_met5 [$trunk_rule getLayerRule $met5]
set dbu [$block getDbUnitsPerMicron]
set final_width [$trunk_met5 getWidth]
set final_spacing [$trunk_met5 getSpacing]
$trunk_met5 setWidth [$met5 getWidth]
$trunk_met5 setSpacing [expr {$final_spacing + $final_width - [$met5 getWidth]}]

# Rewrite a net's wire with every path on a layer under the net's rule for that layer. The wire is read
# into a list first, because encoding starts the wire afresh, and junctions are renumbered on the way.
proc widen_paths {net layer layer_rule} {
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op \
            $odb::dbWireDecoder_PATH { lappend ops [list path [$decoder getLayer] [$decoder getWireType] NULL] } \
            $odb::dbWireDecoder_JUNCTION { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType] NULL [$decoder getLayer]] } \
            $odb::dbWireDecoder_RULE { lset ops end 3 [$decoder getRule] } \
            $odb::dbWireDecoder_POINT { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] } \
            $odb::dbWireDecoder_POINT_EXT { lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] } \
            $odb::dbWireDecoder_VIA { lappend ops [list via [$decoder getJunctionId] [$decoder getVia]] } \
            $odb::dbWireDecoder_TECH_VIA { lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] } \
            $odb::dbWireDecoder_RECT { lappend ops [list rect {*}[$decoder getRect]] } \
            $odb::dbWireDecoder_ITERM { lappend ops [list iterm [$decoder getITerm]] } \
            $odb::dbWireDecoder_BTERM { lappend ops [list bterm [$decoder getBTerm]] } \
            default { error "widen_paths: wire code $op of [$net getName] is not handled" }
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    set widened 0
    foreach item $ops {
        set rest [lassign $item kind]
        switch $kind {
            path - junction {
                lassign $rest start type rule path_layer
                if {$kind eq "path"} {
                    set path_layer $start
                } else {
                    set start [dict get $ids $start]
                }
                set pending [list $start $type $rule $path_layer]
            }
            point - point_ext - via - tech_via {
                set old_id [lindex $rest 0]
                if {[info exists pending]} {
                    lassign $pending start type rule path_layer
                    unset pending
                    if {$rule eq "NULL" && [$path_layer getName] eq $layer} {
                        set rule $layer_rule
                        incr widened
                    }
                    if {$rule eq "NULL"} {
                        $encoder newPath $start $type
                    } else {
                        $encoder newPath $start $type $rule
                    }
                }
                switch $kind {
                    point { dict set ids $old_id [$encoder addPoint {*}[lrange $rest 1 2]] }
                    point_ext { dict set ids $old_id [$encoder addPoint {*}[lrange $rest 1 3]] }
                    via { dict set ids $old_id [$encoder addVia [lindex $rest 1]] }
                    tech_via { dict set ids $old_id [$encoder addTechVia [lindex $rest 1]] }
                }
            }
            rect { $encoder addRect {*}$rest }
            iterm { $encoder addITerm [lindex $rest 0] }
            bterm { $encoder addBTerm [lindex $rest 0] }
        }
    }
    $encoder end
    return $widened
}

# detailed route
# The time limit stops a route that does not converge; the violations then left are reported, not hidden.
# The trunk nets are routed first and give way last, on the layers of their planned guides (a hook, since
# OpenROAD's router has no such order).
set trunk_names [lmap net [$block getNets] { if {[$net getNonDefaultRule] eq $trunk_rule} { $net getName } else continue }]
puts "detailed route: [llength $trunk_names] trunk nets routed first"
route_nets_first $trunk_names -output_drc $reports/route_drc.rpt -droute_time_limit 1200 -verbose 1

# trunk to its full width
# The router's met4 tapers, where it narrows the trunk onto a driver pin, stay as they are: widened, some
# came within the kit's spacing of a neighbour.
proc widen_trunk {} {
    global block trunk_rule trunk_met5 final_width final_spacing
    $trunk_met5 setWidth $final_width
    $trunk_met5 setSpacing $final_spacing
    set widened 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne $trunk_rule || [$net getWire] eq "NULL"} continue
        incr widened [widen_paths $net met5 $trunk_met5]
    }
    puts "detailed route: $widened tapered met5 trunk paths rewritten under the trunk rule"
}
widen_trunk

# Route again the trunk nets that the trunk check fails, up to eleven rounds. Even routed first, a few trunk
# nets leave met4 for a short jog on met3 some microns away from a pin, or taper a met4 run to the default
# width, and routed again on their own, with the rest of the layout in place, most keep to the rule.
proc failing_trunks {round} {
    global flow_dir reports srams
    set def $flow_dir/8_route_trunks.def
    write_def $def
    set lefs [lmap sram $srams { string cat $::env(FLOW_VIEWS)/$sram.lef }]
    set status [catch {exec python3 checks/clock_trunks.py --def $def --macro-lef {*}$lefs \
        --report $reports/clock_trunks_round_$round.rpt} output]
    file delete $def
    set names {}
    set signals {}
    foreach line [split $output \n] {
        if {[regexp {^FAIL (core_clk|hclk) trunk (\S+):} $line -> clock name]} { lappend names $name }
        if {[regexp {^FAIL signal net (\S+) on met5} $line -> name]} { lappend signals $name }
    }
    if {$status && ![llength $names] && ![llength $signals] && ![regexp -line {^clock trunks: FAIL \d+ clock nets} $output]} {
        error "detailed route: the trunk check did not run: $output"
    }
    return [list $names $signals]
}
# Find the nets of the cells within reach of a net's pins, other than trunk and supply nets. The cells are
# indexed once in squares of 20 um.
proc neighbour_nets {net reach} {
    global block trunk_rule dbu cell_squares
    set square [expr {20 * $dbu}]
    if {![info exists cell_squares]} {
        set cell_squares [dict create]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            dict lappend cell_squares "[expr {[$box xMin] / $square}] [expr {[$box yMin] / $square}]" $inst
        }
    }
    set search [expr {round($reach * $dbu)}]
    set found [dict create]
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        for {set column [expr {([$box xMin] - $search) / $square - 1}]} {$column <= ([$box xMax] + $search) / $square} {incr column} {
            for {set row [expr {([$box yMin] - $search) / $square - 1}]} {$row <= ([$box yMax] + $search) / $square} {incr row} {
                if {![dict exists $cell_squares "$column $row"]} continue
                foreach inst [dict get $cell_squares "$column $row"] {
                    set other [$inst getBBox]
                    if {[$other xMax] < [$box xMin] - $search || [$other xMin] > [$box xMax] + $search} continue
                    if {[$other yMax] < [$box yMin] - $search || [$other yMin] > [$box yMax] + $search} continue
                    foreach pin [$inst getITerms] {
                        set near [$pin getNet]
                        if {$near eq "NULL" || $near eq $net || [$near getSigType] in {POWER GROUND}} continue
                        if {[$near getNonDefaultRule] eq $trunk_rule} continue
                        dict set found [$near getName] $near
                    }
                }
            }
        }
    }
    return [dict values $found]
}

# A signal net that the router stepped onto met5 is routed again in the same round, held to met1-met4. From
# the second round on, the wires of the nets at the cells within 8 um of a failing trunk net's pins are
# taken up too and routed after it. With the inferred clock gates the band is denser, and a trunk net
# routed again among unchanged neighbours jogged onto met3 beside the same pins round after round. More
# rounds do not help: on one layout the count of failing nets fell to one by the twelfth round and rose
# to ten by the 24th.
set rounds 12
for {set round 1} {$round <= $rounds} {incr round} {
    lassign [failing_trunks $round] names signals
    puts "detailed route: trunk check round $round: [llength $names] trunk nets fail[expr {[llength $names] ? ": [join $names]" : ""}]"
    puts "detailed route: trunk check round $round: [llength $signals] signal nets on met5[expr {[llength $signals] ? ": [join $signals]" : ""}]"
    if {(![llength $names] && ![llength $signals]) || $round == $rounds} break
    net_layers $signals met1-met4
    set taken_up 0
    foreach name [concat $names $signals] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
        if {$net eq "NULL"} { error "detailed route: no net $name" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {$round == 1 || $name ni $names} continue
        foreach near [neighbour_nets $net 8.0] {
            if {[$near getWire] ne "NULL"} {
                odb::dbWire_destroy [$near getWire]
                incr taken_up
            }
        }
    }
    if {$taken_up} { puts "detailed route: round $round takes up $taken_up nets beside the failing trunk nets' pins" }
    $trunk_met5 setWidth [$met5 getWidth]
    $trunk_met5 setSpacing [expr {$final_spacing + $final_width - [$met5 getWidth]}]
    route_nets_first [expr {[llength $names] ? $names : $signals}] -output_drc $reports/route_drc.rpt \
        -droute_time_limit 600 -verbose 1
    widen_trunk
}

# Targeted tries. A trunk net that still fails after the rounds keeps the same piece below met4 round after
# round: on the layout of commit da57eb4, section_core_clk_23 linked the inputs of two abutting rib drivers
# with the same 7.8 um met1 wire in all twelve rounds, since one drop from met4 and a link is cheaper for
# the router than a drop onto each input. Each try bars the router from every failing piece so far, on
# met1 to met3, over the piece less 0.6 um at each end (the pin access stays open) and 0.5 um to each side,
# routes the failing nets again alone, and checks. The tries stop at the first that does not lower the
# count of failing nets: with a moved hclk feed repeater they took two failing nets to one, then two, and
# twelve by the fourth try. The bars go once the tries end, and leave no shape.
proc failing_pieces {round} {
    global reports
    set pieces {}
    set inside 0
    foreach line [split [read [open $reports/clock_trunks_round_$round.rpt]] \n] {
        if {[regexp {^(FAIL|PASS) } $line]} { set inside [regexp {^FAIL (core_clk|hclk) trunk } $line] }
        if {$inside && [regexp {^\s+wire (met[123]) [\d.]+ um \(([-\d.]+), ([-\d.]+)\) to \(([-\d.]+), ([-\d.]+)\)\s+FAIL$} \
                $line -> layer x1 y1 x2 y2]} {
            lappend pieces [list $layer $x1 $y1 $x2 $y2]
        }
    }
    return $pieces
}
set tries 4
set bars {}
set obstructions [llength [$block getObstructions]]
set tech [[ord::get_db] getTech]
for {set try 1} {$try <= $tries && [llength $names]} {incr try} {
    foreach piece [failing_pieces [expr {$try == 1 ? $round : "${rounds}_[expr {$try - 1}]"}]] {
        lassign $piece layer x1 y1 x2 y2
        set horizontal [expr {$y1 == $y2}]
        set low [expr {min($horizontal ? $x1 : $y1, $horizontal ? $x2 : $y2) + 0.6}]
        set high [expr {max($horizontal ? $x1 : $y1, $horizontal ? $x2 : $y2) - 0.6}]
        if {$high <= $low} continue
        set across [expr {$horizontal ? $y1 : $x1}]
        set box [expr {$horizontal ? [list $low [expr {$across - 0.5}] $high [expr {$across + 0.5}]] \
            : [list [expr {$across - 0.5}] $low [expr {$across + 0.5}] $high]}]
        foreach name {met1 met2 met3} {
            lappend bars [odb::dbObstruction_create $block [$tech findLayer $name] {*}[lmap value $box { expr {round($value * $dbu)} }]]
        }
        puts [format "detailed route: try %d bars met1-met3 over the %s piece (%.2f, %.2f) to (%.2f, %.2f)" $try $layer $x1 $y1 $x2 $y2]
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
        if {$net eq "NULL"} { error "detailed route: no net $name" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    $trunk_met5 setWidth [$met5 getWidth]
    $trunk_met5 setSpacing [expr {$final_spacing + $final_width - [$met5 getWidth]}]
    route_nets_first $names -output_drc $reports/route_drc.rpt -droute_time_limit 600 -verbose 1
    widen_trunk
    set before [llength $names]
    lassign [failing_trunks ${rounds}_$try] names signals
    puts "detailed route: trunk check after try $try: [llength $names] trunk nets fail[expr {[llength $names] ? ": [join $names]" : ""}]"
    puts "detailed route: trunk check after try $try: [llength $signals] signal nets on met5[expr {[llength $signals] ? ": [join $signals]" : ""}]"
    # stop once a try fails to lower the count; further tries spread the damage
    if {[llength $names] >= $before} {
        puts "detailed route: try $try left as many failing trunk nets as before it, so the tries stop"
        break
    }
}
foreach bar $bars { odb::dbObstruction_destroy $bar }
if {[llength [$block getObstructions]] != $obstructions} { error "detailed route: bars of the targeted tries are left in the layout" }
puts "detailed route: [expr {[llength $bars] / 3}] bars taken away"

# Check the widened layout as the router does. Its end-of-line rule on met5 is the run-time LEF's, for
# routing at 1.6 um; the widened trunk keeps the rule's 3.2 um, which the trunk check measures.
drt::check_drc -output_file $reports/widened_drc.rpt
set text [read [open $reports/widened_drc.rpt]]
set violations [llength [regexp -all -inline -line {^violation type} $text]]
set line_ends [llength [regexp -all -inline -line {^violation type: Lef58SpacingEndOfLine} $text]]
puts "detailed route: [expr {$violations - $line_ends}] violations after widening the trunk, and $line_ends of the router's own met5 line-end rule"
puts [format "detailed route: met5 trunk widened to %.1f um with %.1f um spacing" \
    [expr {$final_width / double($dbu)}] [expr {$final_spacing / double($dbu)}]]
set violations [llength [regexp -all -inline -line {^violation type} [read [open $reports/route_drc.rpt]]]]
puts "detailed route: $violations violations in the router's last report[expr {[llength $bars] ? ", shorts with the bars included" : ""}]"
check_antennas -report_file $reports/antenna.rpt

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

save_design 8_route {odb def v}
