# Yecla-LRR clock trees

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
load_design 6_spares
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Rename each net that shares its name with an instance, as the scan lockup latches and their outputs do,
# because a Verilog netlist can't hold both and the netlist readers of the sign-off stop on it.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_q
        puts "clock: net $name renamed ${name}_q"
    }
}

# port buffers
# Buffering leaves out ports that are constant, and under the func mode's case analysis the scan outputs
# are, since each chain ends in a gate with scan_en. Free the test inputs while the ports are buffered.
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
buffer_ports -inputs -outputs
set_case_analysis 0 $test_inputs

# Keep the port buffers through timing repair, which otherwise removes some of them.
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {core_clk hclk} || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] { [$iterm getInst] setDoNotTouch 1 }
}
check_port_buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Find the port registers, which the sign-off holds to 0.5 ns of their clock's mean arrival: those whose
# data comes from an input port, or whose output reaches an output port, through logic alone.
set port_registers [dict create]
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk hclk core_rst_n hresetn scan_en test_mode} || [string match scan_* $name]} continue
    if {[get_property $port direction] eq "input"} { lappend data_inputs $port } else { lappend data_outputs $port }
}
foreach pin [port_register_pins $data_inputs $data_outputs] {
    if {[catch { get_cells -quiet -of_objects $pin } cell] || $cell eq ""} continue
    if {[string match *clkp* [get_property $cell ref_name]]} continue
    dict set port_registers [string map {\\ ""} [get_full_name $cell]] 1
}
puts "clock: [dict size $port_registers] port registers"
set port_leaves {}

# The trees are built to a plan rather than by the tree builder, so that the trunk stays short, shallow and
# regular. The logic band is cut into columns about 120 um wide, and hclk's columns stand halfway between
# those of core_clk. Each column has met4 ribs north and south of a row of met5 tracks at the middle of the
# band, and each rib drives the leaf drivers that stand on it. The root buffer stands at the port, and its
# feed runs to two drivers at the middle of the columns, one for each half. A half driver drives two quarter
# drivers where its half is wide, and they drive a section driver for every two columns or so, which drives
# the rib drivers of its columns. No trunk net is much longer than 1 mm of met4 and met5 wire, and no rib
# takes more than 36 leaf drivers, so that the trees stay within 0.45 ns of slew at the slow corner with
# extracted parasitics. A leaf driver drives one cluster on met1 to met3: a buffer, a copy of the RTL clock
# gate that its registers sit behind, or an inferred gate on the free clock with its own registers. Clusters
# are small, because the sign-off holds register clock pins to 150 ps at the typical corner, and clkbuf_4
# drives like the gate, so that both kinds arrive within about 0.05 ns of each other. Inferred gates nested
# under an RTL gate hang below a copy of that gate on ribs of their own.
set root_cell sky130_fd_sc_hd__clkbuf_16
set leaf_cell sky130_fd_sc_hd__clkbuf_4
set far_leaf_cell sky130_fd_sc_hd__clkbuf_16
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set column_width 120.0
set section_columns 2
set leaf_size 6
set gated_leaf_size 6
set nested_leaf_size 4
set port_leaf_size 3
set cluster_span 40.0
set rib_load 36
# Rib tracks planned for each column. A north and a south rib share a track, since one runs north of
# the row of met5 tracks and the other south of it.
set rib_tracks {core_clk 4 hclk 2}
set feed_limit 1200.0

# Section and rib drivers are balanced by stepping down this ladder. It holds only cells whose input
# stands at least 1.9 um west of the place on the output that the trunk reaches (pin_landing), so that
# the drops onto the input and from the output keep the rule's spacing on met4; clkbuf_2 has its output
# 1.0 um from its input, and the delay cells, which drive a long rib too weakly, come last.
set driver_ladder [lmap cell {clkbuf_16 clkbuf_8 clkbuf_4 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2} {
    string cat sky130_fd_sc_hd__ $cell }]

# A rib whose leaf drivers drive no nested gate is fed through a delay cell that stands for the gate delay
# of the nested branches, so that every register of the clock passes the same number of cells. Balancing
# steps the delay cell down its own ladder instead of the rib driver. The ladder starts at clkbuf_4, since
# the output of clkbuf_2 lies 1.0 um from its input, too near for the section net's drop onto the input and
# the met4 link from the output to the rib driver.
set delay_ladder [lmap cell {clkbuf_4 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2} {
    string cat sky130_fd_sc_hd__ $cell }]

# trunk rule, twice the minimum width and spacing on met4 and met5
set trunk_width {met4 0.6 met5 3.2}
set trunk_spacing {met4 0.6 met5 3.2}
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
# Wire capacitance of the trunk at the rule's widths, pF/um, from the sign-off's extraction of the release 1.4
# layout at ss_100C_1v60: root_hclk (1,010 um of met4) 0.174 pF and feed_hclk (1,007 um of met5 and 60 um of
# met4) 0.280 pF, less 7.45 fF for each clkbuf_16 input.
set trunk_cap {met4 0.165e-3 met5 0.253e-3}
set root_input_cap 7.45e-3

# find the logic band between the macro rows
set core [$block getCoreArea]
set band_bottom [expr {[$core yMin] / double($dbu)}]
set band_top [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
    } else {
        set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
    }
}
puts [format "clock: logic band from %.1f to %.1f um" $band_bottom $band_top]
# Find the track nearest to a place on a trunk layer that keeps the rule's spacing from every supply strap.
# The met5 straps stand 13.6 um apart, so exactly one met5 track between two straps can take the trunk.
proc strap_spans {layer} {
    global block strap_cache
    if {[info exists strap_cache($layer)]} { return $strap_cache($layer) }
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {$vertical} {
                    lappend straps [list [$box xMin] [$box xMax]]
                } else {
                    lappend straps [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set strap_cache($layer) [lsort -unique $straps]
    return $strap_cache($layer)
}

proc trunk_lane {layer place {taken {}}} {
    global block dbu trunk_width trunk_spacing
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
    set straps [strap_spans $layer]
    set half [expr {round([dict get $trunk_width $layer] * $dbu / 2)}]
    set spacing [expr {round([dict get $trunk_spacing $layer] * $dbu)}]
    set grid [$block findTrackGrid $tech_layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set best ""
    foreach track $tracks {
        set free 1
        foreach strap $straps {
            lassign $strap low high
            if {$track + $half + $spacing > $low && $track - $half - $spacing < $high} { set free 0; break }
        }
        if {!$free || [lsearch -real $taken [expr {$track / double($dbu)}]] >= 0} continue
        if {$best eq "" || abs($track - $place * $dbu) < abs($best - $place * $dbu)} { set best $track }
    }
    if {$best eq ""} { error "no $layer track keeps the trunk rule's spacing from the straps" }
    return [expr {$best / double($dbu)}]
}

# rows, and the cells fixed in them
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken_spans [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Where in a cell the trunk reaches a pin, in database units from the cell's west edge: the middle of an
# input; on an output, the west finger of clkbuf_16 and of the delay cells, and the east end of clkbuf_8
# and clkbuf_4, whose west fingers stand too close to the input for two drops on met4.
proc pin_landing {master pin} {
    set pin_box [[$master findMTerm $pin] getBBox]
    if {$pin ne "X"} { return [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] }
    if {[regexp {__clkbuf_[48]$} [$master getName]]} { return [expr {[$pin_box xMax] - 130}] }
    return [expr {[$pin_box xMin] + 130}]
}

# Find the place for a tree cell with the middle of one pin, or the reached part of a buffer's output
# (pin_landing), over a track: the nearest row where it overlaps no fixed cell and no other tree cell, as
# placed or mirrored east to west. Returns the distance in rows, the origin, the row and the orientation.
# A trunk driver is never mirrored, so that its input stands west of its output where the plan of the
# met4 tracks expects it. Mirrored, a rib driver's input landed east of its rib, 10 um from the input of
# the rib driver beside it, and the router joined the two on met3 (section_core_clk_14 in the trial with
# ribs capped).
proc find_place {master x y {pin A} {mirror 1} {avoid {}}} {
    global dbu row_spans taken_spans
    set width [$master getWidth]
    set pin_x [pin_landing $master $pin]
    set origins [list [expr {round(($x * $dbu - $pin_x - 10120) / 460.0) * 460 + 10120}] \
        [expr {round(($x * $dbu - ($width - $pin_x) - 10120) / 460.0) * 460 + 10120}]]
    set nearest [expr {round(($y * $dbu - 10880) / 2720.0)}]
    for {set distance 0} {$distance < 160} {incr distance} {
        set step [expr {$distance % 2 ? ($distance + 1) / 2 : -$distance / 2}]
        set row_y [expr {10880 + 2720 * ($nearest + $step)}]
        if {![dict exists $row_spans $row_y] || $row_y in $avoid} continue
        foreach origin $origins mirrored {0 1} {
            if {$mirrored && !$mirror} continue
            set row ""
            foreach span [dict get $row_spans $row_y] {
                lassign $span low high orient
                if {$origin >= $low && $origin + $width <= $high} { set row $orient }
            }
            if {$row eq ""} continue
            set free 1
            if {[dict exists $taken_spans $row_y]} {
                foreach span [dict get $taken_spans $row_y] {
                    lassign $span low high
                    if {$origin < $high && $origin + $width > $low} { set free 0; break }
                }
            }
            if {!$free} continue
            if {$mirrored} { set row [dict get {R0 MY MX R180} $row] }
            return [list $distance $origin $row_y $row]
        }
    }
    return ""
}

# Place a tree cell at the place that find_place gives, and lock it there. A trunk then reaches the pin
# with a plain via stack, and repair and legalization move other cells round the tree.
proc place_cell {inst x y {pin A} {avoid {}}} {
    global taken_spans
    set mirror [expr {![regexp {^clock_(root|feed|half|quarter|section|rib|delay)_} [$inst getName]]}]
    set place [find_place [$inst getMaster] $x $y $pin $mirror $avoid]
    if {$place eq ""} { error "no free row for [$inst getName] near ($x, $y)" }
    lassign $place distance origin row_y orient
    $inst setOrient $orient
    $inst setLocation $origin $row_y
    $inst setPlacementStatus LOCKED
    dict lappend taken_spans $row_y [list $origin [expr {$origin + [[$inst getMaster] getWidth]}]]
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc new_cell {master name} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot create $name" }
    return $inst
}

# Sort the sinks of a clock port into groups: registers without a gate (""), port registers ("ports"), the
# registers of each instantiated clock gate (its name), the inferred gates nested under it ("nested NAME"),
# and the inferred gates on the free clock ("gates"). A sink is given as its pin and the pin's place in
# microns; an inferred gate's place is the middle of its registers.
proc clock_sinks {port} {
    global block dbu
    set sinks [dict create]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {clkp_\d+$} $cell] && ![inferred_gate $inst]} {
            dict set sinks [$inst getName] {}
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set load_inst [$load getInst]
                set load_cell [[$load_inst getMaster] getName]
                if {[regexp {clkp_\d+$} $load_cell] && [inferred_gate $load_inst]} {
                    dict lappend sinks "nested [$inst getName]" [gate_place $load]
                    continue
                }
                if {[regexp {clkp_\d+$|__(clk)?(buf|inv)} $load_cell]} {
                    error "clock gate [$inst getName] drives [$load_inst getName], not a sink"
                }
                dict lappend sinks [$inst getName] [pin_place $load]
            }
        } elseif {[regexp {clkp_\d+$} $cell]} {
            dict lappend sinks gates [gate_place $iterm]
        } elseif {[regexp {__(clk)?(buf|inv)} $cell]} {
            error "clock port $port is buffered already at [$inst getName]"
        } elseif {[dict exists $::port_registers [string map {\\ ""} [$inst getName]]]} {
            dict lappend sinks ports [pin_place $iterm]
        } else {
            dict lappend sinks "" [pin_place $iterm]
        }
    }
    return $sinks
}

# an inferred gate's clock pin, placed at the middle of its registers
proc gate_place {iterm} {
    set xs {}
    set ys {}
    foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [pin_place $load] - x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { return [pin_place $iterm] }
    return [list $iterm [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Tell a gate that synthesis inferred from one that the RTL instantiates, whose cell is named u_cell, and
# from the copies of such a gate.
proc inferred_gate {inst} {
    return [expr {![regexp {u_cell(_\d+)?$} [$inst getName]]}]
}

proc pin_place {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Weigh a sink by its clock pin against a flip-flop's: an inferred gate's CLK (4.3 fF) loads a leaf driver
# as much as 2.4 flip-flops (1.8 fF). Counted as one, five gates and a register on one gate copy reached
# 157 ps at a register pin at the typical corner.
proc sink_weight {iterm} {
    set inst [$iterm getInst]
    if {[regexp {clkp_\d+$} [[$inst getMaster] getName]] && [inferred_gate $inst]} { return 2.4 }
    return 1.0
}

# Split sinks into clusters: by the column, by the side of the rib, then up the column in runs of at most
# size sinks, by weight, and cluster_span microns.
proc clusters {sinks columns size} {
    global cluster_span
    set groups [dict create]
    foreach sink $sinks {
        lassign $sink iterm x y
        set best 0
        foreach rib $columns index [lsearch -all $columns *] {
            if {abs($x - $rib) < abs($x - [lindex $columns $best])} { set best $index }
        }
        set side [expr {$x < [lindex $columns $best] ? 0 : 1}]
        dict lappend groups "$best $side" $sink
    }
    set result {}
    foreach key [lsort [dict keys $groups]] {
        set column [lindex $key 0]
        set cluster {}
        set load 0.0
        foreach sink [lsort -real -index 2 [dict get $groups $key]] {
            set weight [sink_weight [lindex $sink 0]]
            if {[llength $cluster] && ($load + $weight > $size || [lindex $sink 2] - [lindex $cluster 0 2] > $cluster_span)} {
                lappend result [list $column $cluster]
                set cluster {}
                set load 0.0
            }
            lappend cluster $sink
            set load [expr {$load + $weight}]
        }
        if {[llength $cluster]} { lappend result [list $column $cluster] }
    }
    return $result
}

# Rows where a leaf driver of a rib may not stand: those of the rib's leaf drivers so far and their
# neighbours. The global router counts each track that a via stack onto the rib touches as lost over its
# whole gcell, and where gate copies stood in consecutive rows along a rib of column 8 of core_clk, a gcell
# edge beside the rib came out a track over.
proc rib_rows {key} {
    if {[dict exists $::used_rows $key]} { return [dict get $::used_rows $key] }
    return {}
}

# Connect a new driver cell between a net and a new net, and place it.
proc driver {name net x y {pin A}} {
    global root_cell
    set inst [new_cell $root_cell $name]
    place_cell $inst $x $y $pin
    [$inst findITerm A] connect $net
    set output [new_net [string map {clock_ ""} $name]]
    [$inst findITerm X] connect $output
    return $output
}

# Split a run of columns evenly into sections of about section_columns columns each.
proc section_groups {columns} {
    global section_columns
    set sections [expr {max(1, round([llength $columns] / double($section_columns)))}]
    set groups {}
    for {set section_index 0} {$section_index < $sections} {incr section_index} {
        set first [expr {$section_index * [llength $columns] / $sections}]
        set last [expr {($section_index + 1) * [llength $columns] / $sections - 1}]
        lappend groups [lrange $columns $first $last]
    }
    return $groups
}

# the middle of each section of a run of columns, in microns
proc section_centres {columns} {
    lmap group [section_groups $columns] { expr {([lindex $group 0] + [lindex $group end]) / 2.0} }
}

# Build one clock's tree on the given columns and met5 tracks, and return its trunk nets and leaf nets. A
# half wider than quarter_span is split in two quarters, whose drivers use the feed track.
proc build_tree {port columns lane feed_lane section_lane quarter_span} {
    global block dbu leaf_cell far_leaf_cell gate_cell band_bottom band_top section_columns leaf_size gated_leaf_size \
        nested_leaf_size port_leaf_size feed_limit rib_load rib_plan delay_ladder trunk_cap root_input_cap
    set lanes $::taken
    set port_net [[$block findBTerm $port] getNet]
    set sinks [clock_sinks $port]
    set trunk [list $port_net]
    set leaves {}

    # Place the root buffer at the port.
    set core [$block getCoreArea]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set root_y [expr {min(max($pin_y, [$core yMin] / double($dbu) + 6.0), [$core yMax] / double($dbu) - 6.0)}]
    set band_centre [expr {([lindex $columns 0] + [lindex $columns end]) / 2.0}]
    set middle [clear_lane $band_centre]
    set repeated [expr {abs($root_y - $lane) + abs($port_x - $middle) > $feed_limit}]
    set pin_x [expr {[dict exists $::root_lanes $port] ? [dict get $::root_lanes $port] : [driver_lane $port_x]}]
    foreach iterm [$port_net getITerms] { $iterm disconnect }
    set feed [driver clock_root_$port $port_net $pin_x $root_y X]
    lappend trunk $feed

    # Where the feed needs a repeater, it stands on the feed track where the root net and the feed carry
    # equal capacitance, the feed with its drops onto the two half drivers. Under the port, the root net
    # had 1.0 mm of met4 and the feed 1.0 mm of the wider met5, and the half drivers' inputs saw 0.453 ns
    # at the slow corner. The root net then rises on met4 to a met5 lane near the feed track and runs along
    # it to the repeater.
    if {$repeated} {
        lassign [dict values $trunk_cap] met4_cap met5_cap
        set rise [expr {abs($feed_lane - $root_y)}]
        set run [expr {abs($middle - $pin_x)}]
        set drops [expr {2 * abs($lane - $feed_lane)}]
        set shift [expr {($run * $met5_cap + $drops * $met4_cap + $root_input_cap - $rise * $met4_cap) / (2.0 * $met5_cap)}]
        set shift [expr {max(0.0, min($run / 2.0, $shift))}]
        set x [driver_lane [expr {$middle < $pin_x ? $pin_x - $shift : $pin_x + $shift}]]
        puts [format "clock: %s feed repeater %.1f um along the feed track from the port's track, at %.2f um" $port $shift $x]
        set feed [driver clock_feed_$port $feed $x $feed_lane X]
        lappend trunk $feed
    }

    # Cluster the sinks. Registers behind no gate, behind an instantiated gate, or behind an inferred gate
    # on the free clock pass one leaf driver below their rib (a buffer, a copy of the instantiated gate,
    # or the inferred gate itself); registers behind nested gates pass two, the copy of the instantiated
    # gate and the inferred gate. Each kind has ribs of its own, and the ribs of the first kind take a
    # delay cell ahead of their driver.
    set planned {}
    set sides [dict create]
    dict for {group group_sinks} $sinks {
        if {$group eq "gates"} {
            set runs {}
            foreach sink $group_sinks {
                lassign [clusters [list $sink] $columns 1] run
                lappend runs $run
            }
        } elseif {[string match "nested *" $group]} {
            set runs [clusters $group_sinks $columns [expr {$nested_leaf_size * 2.4}]]
        } else {
            set size [expr {$group eq "" ? $leaf_size : ($group eq "ports" ? $port_leaf_size : $gated_leaf_size)}]
            set runs [clusters $group_sinks $columns $size]
        }
        set depth [expr {[string match "nested *" $group] ? "nested" : "plain"}]
        foreach cluster $runs {
            lassign $cluster column members
            set ys [lmap sink $members { lindex $sink 2 }]
            set y [expr {[tcl::mathfunc::max {*}$ys] / 2.0 + [tcl::mathfunc::min {*}$ys] / 2.0}]
            set y [expr {min(max($y, $band_bottom + 20.0), $band_top - 20.0)}]
            # Keep leaf drivers out of the row of met5 tracks and rib drivers, where the trunk's drops to
            # the rib drivers need the met4 tracks.
            set low [expr {[tcl::mathfunc::min {*}$lanes] - 16.0}]
            set high [expr {[tcl::mathfunc::max {*}$lanes] + 16.0}]
            if {$y > $low && $y < $high} { set y [expr {$y - $low < $high - $y ? $low : $high}] }
            set side [expr {$y >= $lane ? "north" : "south"}]
            dict lappend sides $column,$side,$depth [llength $planned]
            lappend planned [list $group $column $side $y $members $depth]
        }
    }
    set nested_clock [expr {[llength [lsearch -all -index 5 $planned nested]] > 0}]

    # Give each kind on each side of a column as many ribs as keep each rib to rib_load leaf drivers, the
    # nearest clusters on the first rib. The plain ribs take the first tracks of the side.
    set rib_of [dict create]
    set ribs [dict create]
    set kinds [dict create]
    set loads [dict create]
    set column_section [dict create]
    set column_place [dict create]
    set side_place [dict create north [expr {[tcl::mathfunc::max {*}$lanes] + 10.0}] south [expr {[tcl::mathfunc::min {*}$lanes] - 10.0}]]
    foreach key [lsort [dict keys $sides]] {
        lassign [split $key ,] column side depth
        set indices [dict get $sides $key]
        set distances [lmap index $indices { list $index [expr {abs([lindex $planned $index 3] - $lane)}] }]
        set order [lmap pair [lsort -real -index 1 $distances] { lindex $pair 0 }]
        set count [expr {([llength $order] + $rib_load - 1) / $rib_load}]
        set first [expr {[dict exists $ribs $column,$side] ? [dict get $ribs $column,$side] : 0}]
        for {set position 0} {$position < [llength $order]} {incr position} {
            dict set rib_of [lindex $order $position] [expr {$first + $position * $count / [llength $order]}]
        }
        for {set rib $first} {$rib < $first + $count} {incr rib} { dict set kinds $column,$side,$rib $depth }
        dict set ribs $column,$side [expr {$first + $count}]
    }

    # half drivers, and below them the quarter, section and rib drivers
    set feeds [dict create]
    set places [dict create]
    set west_track ""
    foreach half {west east} offset {-8.0 8.0} {
        set members {}
        foreach column $columns {
            if {($half eq "west") == ($column < $band_centre)} { lappend members $column }
        }
        if {![llength $members]} continue

        # Keep the east half's driver east of the west one. Where the middle of the band is full, the nearest
        # free tracks can lie the other way round, and the two half nets then overlap on their met5 lane:
        # half_hclk_west was pushed 27 um off to another lane, and its drop onto a section driver's input
        # broke the antenna rule on met4 (ratio 414 against 400).
        set half_track [driver_lane [expr {$middle + $offset}] X [expr {$half eq "east" ? $west_track : ""}]]
        if {$half eq "west"} { set west_track $half_track }
        set half_net [driver clock_half_${port}_$half $feed $half_track $lane X]
        lappend trunk $half_net
        # A half wider than quarter_span gets two quarter drivers on the feed track. Each stands halfway
        # between the half driver and the section driver of its quarter that lies furthest from it, so that
        # the half net and the quarter nets share the wire from the middle to the end of the band: at the
        # middle of each quarter, the half net ran 1.1 mm and its load reached 0.31 pF, 0.5 ns of slew for a
        # clkbuf_16 at the slow corner, where halfway it runs about 0.7 mm.
        set quarters [list $members]
        set quarter_nets [list $half_net]
        if {[lindex $members end] - [lindex $members 0] > $quarter_span} {
            set split [expr {[llength $members] / 2}]
            set quarters [list [lrange $members 0 [expr {$split - 1}]] [lrange $members $split end]]
            set quarter_nets {}
            set half_x [expr {$middle + $offset}]
            foreach quarter $quarters part {0 1} {
                set far_section [expr {$half_x}]
                foreach section_centre [section_centres $quarter] {
                    if {abs($section_centre - $half_x) > abs($far_section - $half_x)} { set far_section $section_centre }
                }
                set centre [driver_lane [expr {($half_x + $far_section) / 2.0}]]
                set quarter_net [driver clock_quarter_${port}_${half}_$part $half_net $centre $feed_lane X]
                lappend trunk $quarter_net
                lappend quarter_nets $quarter_net
            }
        }

        # Split each quarter's columns evenly into sections of about section_columns each.
        foreach quarter $quarters quarter_net $quarter_nets {
            foreach group [section_groups $quarter] {
                # skip a section whose columns hold no sinks
                set ribbed 0
                foreach column $group {
                    set index [lsearch -real $columns $column]
                    if {[dict exists $ribs $index,north] || [dict exists $ribs $index,south]} { set ribbed 1 }
                }
                if {!$ribbed} continue
                set centre [driver_lane [expr {([lindex $group 0] + [lindex $group end]) / 2.0}]]
                set index [lsearch -real $columns [lindex $group 0]]
                set section [driver clock_section_${port}_$index $quarter_net $centre $section_lane X]
                lappend trunk $section
                foreach column $group {
                    set index [lsearch -real $columns $column]
                    dict set column_section $index $section
                    dict set column_place $index $column
                    # rib drivers stand clear of the met5 tracks, so that the stacks onto those tracks keep room
                    foreach side {north south} {
                        set place [dict get $side_place $side]
                        if {![dict exists $ribs $index,$side]} continue
                        for {set rib 0} {$rib < [dict get $ribs $index,$side]} {incr rib} {
                            set x [rib_track $port $column $rib]
                            set name ${port}_${index}_${side}_$rib
                            set rib_net [rib_driver $name $section $x $place \
                                [expr {$nested_clock && [dict get $kinds $index,$side,$rib] eq "plain"}] $section_lane]
                            lappend trunk {*}$rib_net
                            dict set feeds $index,$side,$rib [lindex $rib_net end]
                            dict set places $index,$side,$rib $x
                            dict set loads $index,$side,$rib 0
                        }
                    }
                }
            }
        }
    }

    # leaf drivers
    set ::used_rows [dict create]
    set count 0
    set seen {}
    set moved 0
    set displaced 0
    set added 0
    set kind_counts [dict create]
    foreach item $planned {
        lassign $item group column side y members depth
        set key $column,$side,[dict get $rib_of $count]
        # A free cluster that lies far from its rib, such as an SRAM clock pin across its macro, gets the
        # stronger buffer, to keep 150 ps at the typical corner.
        set reach 0.0
        foreach sink $members {
            set reach [expr {max($reach, abs([lindex $sink 1] - [dict get $places $key]) + abs([lindex $sink 2] - $y))}]
        }
        set gate [expr {$depth eq "nested" ? [lindex $group 1] : $group}]
        if {$group in {"" ports}} {
            set driver [new_cell [expr {$reach > 100.0 ? $far_leaf_cell : $leaf_cell}] clock_leaf_${port}_$count]
            if {$group eq "ports"} { lappend ::port_leaves [$driver getName] }
            set input A
            set output X
            set leaf [new_net ${port}_leaf_$count]
            dict incr kind_counts buffer
        } elseif {$group eq "gates"} {
            # an inferred gate on the free clock is the leaf driver of its own registers
            set driver [[lindex $members 0 0] getInst]
            set input CLK
            set output GCLK
            [$driver findITerm CLK] disconnect
            set leaf [[$driver findITerm GCLK] getNet]
            set members {}
            dict incr kind_counts "inferred gate"
        } elseif {$gate ni $seen} {
            lappend seen $gate
            set driver [$block findInst $gate]
            $driver swapMaster [[ord::get_db] findMaster $gate_cell]
            set input CLK
            set output GCLK
            [$driver findITerm CLK] disconnect
            set leaf [[$driver findITerm GCLK] getNet]
            $leaf rename ${port}_leaf_$count
            dict incr kind_counts "$depth gate copy"
        } else {
            set original [$block findInst $gate]
            set driver [new_cell $gate_cell ${gate}_$count]
            foreach pin {GATE SCE} { [$driver findITerm $pin] connect [[$original findITerm $pin] getNet] }
            set input CLK
            set output GCLK
            set leaf [new_net ${port}_leaf_$count]
            dict incr kind_counts "$depth gate copy"
        }
        # Where the rows along the planned rib are taken near the cluster, the leaf driver goes onto
        # another rib of the same kind on its column's side that has a free row at least two rows nearer.
        # No rib takes more than rib_load leaf drivers: a full planned rib sends the driver to the rib of
        # its kind with the nearest free row, and a side whose ribs of that kind are all full gets one more
        # rib, on the column's next planned track, fed by the column's section driver. At 52 leaf drivers a
        # rib reached 0.495 ns of slew at the slow corner in extraction.
        set candidates {}
        for {set rib 0} {$rib < [dict get $ribs $column,$side]} {incr rib} {
            if {[dict get $kinds $column,$side,$rib] ne $depth} continue
            if {[dict get $loads $column,$side,$rib] < $rib_load} { lappend candidates $rib }
        }
        if {![llength $candidates]} {
            set rib [dict get $ribs $column,$side]
            set x [rib_track $port [dict get $column_place $column] $rib]
            set rib_net [rib_driver ${port}_${column}_${side}_$rib [dict get $column_section $column] $x \
                [dict get $side_place $side] [expr {$nested_clock && $depth eq "plain"}] $section_lane]
            lappend trunk {*}$rib_net
            dict set feeds $column,$side,$rib [lindex $rib_net end]
            dict set places $column,$side,$rib $x
            dict set loads $column,$side,$rib 0
            dict set kinds $column,$side,$rib $depth
            dict set ribs $column,$side [expr {$rib + 1}]
            lappend candidates $rib
            incr added
        }
        set planned_rib [dict get $rib_of $count]
        set best 160
        set key ""
        if {$planned_rib in $candidates} {
            set key $column,$side,$planned_rib
            set place [find_place [$driver getMaster] [dict get $places $key] $y $input 1 [rib_rows $key]]
            if {$place ne ""} { set best [lindex $place 0] }
        }
        foreach rib $candidates {
            set place [find_place [$driver getMaster] [dict get $places $column,$side,$rib] $y $input 1 [rib_rows $column,$side,$rib]]
            if {$place eq ""} continue
            if {$key eq "" || [lindex $place 0] + 1 < $best} {
                set best [lindex $place 0]
                set key $column,$side,$rib
            }
        }
        if {$key eq ""} { error "no free row on any rib of column $column, $side side, of $port" }
        dict incr loads $key
        if {$key ne "$column,$side,$planned_rib"} { incr moved }
        if {$best > 4} { incr displaced }
        place_cell $driver [dict get $places $key] $y $input [rib_rows $key]
        set row_y [[$driver getBBox] yMin]
        foreach step {-1 0 1} { dict lappend ::used_rows $key [expr {$row_y + 2720 * $step}] }
        [$driver findITerm $input] connect [dict get $feeds $key]
        if {[[$driver findITerm $output] getNet] eq "NULL"} { [$driver findITerm $output] connect $leaf }
        foreach sink $members {
            set iterm [lindex $sink 0]
            if {[$iterm getNet] ne $leaf} {
                $iterm disconnect
                $iterm connect $leaf
            }
        }
        lappend leaves $leaf
        incr count
    }
    puts [format "clock: %s has %d trunk nets and %d leaf drivers over %d columns: %s" $port [llength $trunk] $count \
        [llength $columns] [join [lmap {kind number} $kind_counts { format "%d %ss" $number $kind }] {, }]]
    puts [format "clock: %s: %d leaf drivers on another rib of their column's side than planned, %d more than four rows from their cluster, %d ribs added" \
        $port $moved $displaced $added]
    set heaviest [tcl::mathfunc::max {*}[dict values $loads]]
    set nested_ribs [llength [lsearch -all [dict values $kinds] nested]]
    puts [format "clock: %s: %d ribs, %d of them for nested gates, at most %d leaf drivers on one" $port [dict size $loads] \
        $nested_ribs $heaviest]
    return [list $trunk $leaves]
}

# A rib driver on its track, fed from the section net, or through a delay cell with its output under the rib
# driver's input. The delay cell stands in the row next to the section net's met5 track, on the rib's side,
# so that the section net's drop onto its small input is short: from a row beside the rib driver, the drop
# from the track broke the antenna rule on met4 (ratio 470 against 400 on section_core_clk_2). The met4
# link up to the rib driver carries the delay cell's output diffusion. Returns the new trunk nets, the rib
# net last.
proc rib_driver {name section x y delayed lane_y} {
    global db dbu root_cell delay_ladder
    if {!$delayed} { return [list [driver clock_rib_$name $section $x $y X]] }
    set inst [new_cell [lindex $delay_ladder 0] clock_delay_$name]
    set rib_inst [new_cell $root_cell clock_rib_$name]
    place_cell $rib_inst $x $y X
    set box [[$rib_inst findITerm A] getBBox]
    set input_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_cell $inst $input_x [expr {$y > $lane_y ? $lane_y + 2.72 : $lane_y - 2.72}] X
    [$inst findITerm A] connect $section
    set link [new_net delay_$name]
    [$inst findITerm X] connect $link
    [$rib_inst findITerm A] connect $link
    set rib_net [new_net rib_$name]
    [$rib_inst findITerm X] connect $rib_net
    return [list $link $rib_net]
}

# Cut a span of sink places into columns of about the given width, on met4 tracks clear of the straps.
proc columns {xs width} {
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set count [expr {max(1, round(($east - $west) / $width))}]
    set columns {}
    for {set index 0} {$index < $count} {incr index} {
        lappend columns [trunk_lane met4 [expr {$west + ($index + 0.5) * ($east - $west) / $count}]]
    }
    return $columns
}

# Stand each inferred gate's registers in for the gate, so that the columns and met5 tracks follow the
# registers as they did before synthesis inferred gates. With the gates instead, the middle of the sinks
# fell 27 um and took a column off the east end.
proc through_inferred_gates {sinks} {
    set found {}
    foreach sink $sinks {
        set inst [[lindex $sink 0] getInst]
        if {[regexp {clkp_\d+$} [[$inst getMaster] getName]] && [inferred_gate $inst]} {
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {![$load isOutputSignal]} { lappend found [pin_place $load] }
            }
        } else {
            lappend found $sink
        }
    }
    return $found
}

# columns and met5 tracks
set core_sinks [through_inferred_gates [concat {*}[dict values [clock_sinks core_clk]]]]
set core_columns [columns [lmap sink $core_sinks { lindex $sink 1 }] $column_width]
set ys [lsort -real [lmap sink $core_sinks { lindex $sink 2 }]]
set taken {}
foreach name {core_lane core_section_lane core_feed_lane bus_lane bus_feed_lane bus_section_lane} offset {0 13.6 27.2 -13.6 -27.2 -40.8} {
    set $name [trunk_lane met5 [expr {[lindex $ys [expr {[llength $ys] / 2}]] + $offset}] $taken]
    lappend taken [set $name]
}
# hclk's columns stand halfway between those of core_clk, over the span of its own sinks
set bus_xs [lmap sink [concat {*}[dict values [clock_sinks hclk]]] { lindex $sink 1 }]
set bus_west [expr {[tcl::mathfunc::min {*}$bus_xs] - $column_width / 2}]
set bus_east [expr {[tcl::mathfunc::max {*}$bus_xs] + $column_width / 2}]
set bus_columns {}
foreach column [lrange $core_columns 0 end-1] next [lrange $core_columns 1 end] {
    set middle [expr {($column + $next) / 2.0}]
    if {$middle >= $bus_west && $middle <= $bus_east} { lappend bus_columns [trunk_lane met4 $middle] }
}
puts [format "clock: hclk columns at x %s um" [join [lmap column $bus_columns { format %.2f $column }]]]
puts [format "clock: core_clk columns at x %s um" [join [lmap column $core_columns { format %.2f $column }]]]
puts [format "clock: met5 tracks at y %s um" [join [lmap lane $taken { format %.2f $lane }]]]

# Plan the ribs' met4 tracks before any driver stands. A trunk driver's output lands on its track, and its
# input stands 1.9 to 4.4 um west of it, by the cell of the ladder that balancing leaves there. Each drop
# must keep the trunk rule's spacing from the met4 supply straps, or the section net reaches the input
# from the side on met3 (section_core_clk_16 in the trial with rib drivers never mirrored). The drop onto
# an input lands on the met4 track nearest the pin, up to half a pitch away, so inputs keep 0.46 um more.
# The span from a driver's westmost input to its track is its footprint, and footprints keep
# footprint_gap from each other, ribs being planned first and the other trunk drivers placed round them.
set track_clearance [expr {[dict get $trunk_width met4] / 2 + [dict get $trunk_spacing met4]}]
set input_clearance [expr {$track_clearance + 0.46}]
set footprint_gap 1.8
set met4_tracks [lmap track [[$block findTrackGrid [[$db getTech] findLayer met4]] getGridX] { expr {$track / double($dbu)} }]

# distance from a met4 line to the nearest strap edge, negative under a strap
proc strap_clearance {x} {
    global dbu
    set clearance 1e9
    foreach strap [strap_spans met4] {
        lassign $strap low high
        set clearance [expr {min($clearance, max($low / double($dbu) - $x, $x - $high / double($dbu)))}]
    }
    return $clearance
}

# the inputs of the ladder's cells, placed as the row stands with the output landing on a track
proc input_places {x} {
    global db dbu driver_ladder delay_ladder root_cell
    set places {}
    foreach master $driver_ladder {
        set cell [$db findMaster $master]
        set origin [expr {round(($x * $dbu - [pin_landing $cell X] - 10120) / 460.0) * 460 + 10120}]
        lappend places [expr {($origin + [pin_landing $cell A]) / double($dbu)}]
    }
    # the inputs of the delay cells that may feed a rib driver here
    set cell [$db findMaster $root_cell]
    set origin [expr {round(($x * $dbu - [pin_landing $cell X] - 10120) / 460.0) * 460 + 10120}]
    set rib_input [expr {$origin + [pin_landing $cell A]}]
    foreach master $delay_ladder {
        set cell [$db findMaster $master]
        set origin [expr {round(($rib_input - [pin_landing $cell X] - 10120) / 460.0) * 460 + 10120}]
        lappend places [expr {($origin + [pin_landing $cell A]) / double($dbu)}]
    }
    return $places
}

# The met4 drops of a driver with the given pin over a track, each with the clearance it needs from the
# straps: with its output there, the output and the input of every cell of the ladder; with its input there
# (the feed repeater under the root buffer), its input and its output.
proc footprint_points {x pins} {
    global db dbu root_cell track_clearance input_clearance
    set points {}
    foreach pin $pins {
        if {$pin eq "X"} {
            lappend points [list $x $track_clearance]
            foreach input [input_places $x] { lappend points [list $input $input_clearance] }
        } else {
            set cell [$db findMaster $root_cell]
            set origin [expr {round(($x * $dbu - [pin_landing $cell A] - 10120) / 460.0) * 460 + 10120}]
            foreach end {A X} { lappend points [list [expr {($origin + [pin_landing $cell $end]) / double($dbu)}] $input_clearance] }
        }
    }
    return $points
}

proc footprint_free {x gap {pins X}} {
    global footprints
    set points [footprint_points $x $pins]
    foreach point $points {
        lassign $point place clearance
        if {[strap_clearance $place] < $clearance} { return 0 }
    }
    set places [lmap point $points { lindex $point 0 }]
    set west [tcl::mathfunc::min {*}$places]
    set east [tcl::mathfunc::max {*}$places]
    foreach footprint $footprints {
        lassign $footprint low high
        if {$west < $high + $gap && $east > $low - $gap} { return 0 }
    }
    return 1
}

# the free track nearest a place, within a reach
proc free_track {x gap reach {pins X} {west_limit ""}} {
    global met4_tracks
    set near {}
    foreach track $met4_tracks {
        if {$west_limit ne "" && $track <= $west_limit} continue
        if {abs($track - $x) <= $reach} { lappend near [list $track [expr {abs($track - $x)}]] }
    }
    foreach pair [lsort -real -index 1 $near] {
        if {[footprint_free [lindex $pair 0] $gap $pins]} { return [lindex $pair 0] }
    }
    return ""
}

proc reserve_footprint {x {pins X}} {
    global footprints
    set places [lmap point [footprint_points $x $pins] { lindex $point 0 }]
    lappend footprints [list [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
}

# Reserve the core_clk root buffer's track before the ribs take theirs. Its port stands within the span of the
# core_clk columns, where a rib can take the track under it, and a root 28 um from the port left the port net a
# met3 run along the edge. The hclk root keeps its place after the ribs, which leaves the hclk ribs as planned.
set footprints {}
set root_lanes [dict create]
foreach port {core_clk} {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set track [free_track [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] $footprint_gap 150.0]
    if {$track eq ""} { error "no met4 track within 150 um of the $port port is free for its root buffer" }
    reserve_footprint $track
    dict set root_lanes $port $track
}

# Give the columns of both clocks their rib tracks in turns, the nearest free track to each column first.
set rib_plan [dict create]
set plan_columns [lsort -real -index 0 [concat [lmap column $core_columns { list $column core_clk }] \
    [lmap column $bus_columns { list $column hclk }]]]
for {set round 0} {$round < [tcl::mathfunc::max {*}[dict values $rib_tracks]]} {incr round} {
    foreach item $plan_columns {
        lassign $item column clock
        if {$round >= [dict get $rib_tracks $clock]} continue
        set track [free_track $column $footprint_gap 60.0]
        if {$track eq ""} { error "no met4 track within 60 um of the $clock column at $column um is free for a rib" }
        reserve_footprint $track
        dict lappend rib_plan $column $track
    }
}
foreach item $plan_columns {
    lassign $item column clock
    puts [format "clock: %s column at %.2f um, rib tracks %s" $clock $column \
        [join [lmap track [dict get $rib_plan $column] { format %.2f $track }]]]
}

# Place the other trunk drivers on the free track nearest their place, clear of the ribs.
proc clear_lane {x {pins X} {west_limit ""}} {
    global footprint_gap
    set track [free_track $x $footprint_gap 150.0 $pins $west_limit]

    # Take the nearest free gap further out where every gap between the straps within 150 um already holds
    # a driver. The straps leave one driver a gap, and where the hclk columns stand between those of
    # core_clk, their ribs and drivers can fill 300 um of the band.
    if {$track eq ""} {
        set track [free_track $x $footprint_gap 600.0 $pins $west_limit]
        if {$track ne ""} {
            puts [format "clock: no met4 track free within 150 um of %.2f um, trunk driver on %.2f um" $x $track]
        }
    }
    if {$track eq ""} { error "no met4 track within 600 um of $x um is free for a trunk driver" }
    return $track
}

proc driver_lane {x {pins X} {west_limit ""}} {
    set track [clear_lane $x $pins $west_limit]
    reserve_footprint $track $pins
    return $track
}

proc rib_track {port column rib} {
    global rib_plan
    set tracks [dict get $rib_plan $column]
    if {$rib >= [llength $tracks]} { error "the $port column at $column um has no planned track for rib $rib" }
    return [lindex $tracks $rib]
}

# Split the registers of each inferred gate by place. Synthesis groups the bits of a word, which placement
# spreads along the datapath (half of the gates had registers more than 90 um away). Registers join a group
# while the group's bounding box stays within gate_span of half perimeter, and each group beyond the first
# gets a copy of the gate among them, with the same enable and test enable, so that no gated net is much
# longer than a leaf cluster's.
set gate_span 100.0
set inferred_gates {}
foreach inst [$block getInsts] {
    if {[regexp {clkp_\d+$} [[$inst getMaster] getName]] && [inferred_gate $inst]} { lappend inferred_gates $inst }
}
set gate_copies 0
foreach gate $inferred_gates {
    set gated [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [pin_place $iterm] - x y
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] box members
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
            lassign $box x0 y0 x1 y1
            if {$x1 - $x0 + $y1 - $y0 <= $gate_span} {
                lset groups $index [list $box [concat $members [list [list $iterm $x $y]]]]
                set joined 1
                break
            }
        }
        if {!$joined} { lappend groups [list [list $x $y $x $y] [list [list $iterm $x $y]]] }
    }
    set count 0
    foreach group [lsort -integer -decreasing -command {apply {{a b} { expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]} }}} $groups] {
        set members [lindex $group 1]
        set member_xs [lmap member $members { lindex $member 1 }]
        set member_ys [lmap member $members { lindex $member 2 }]
        set x [expr {[tcl::mathop::+ {*}$member_xs] / [llength $member_xs]}]
        set y [expr {[tcl::mathop::+ {*}$member_ys] / [llength $member_ys]}]
        if {$count == 0} {
            set driver $gate
        } else {
            set driver [new_cell [[$gate getMaster] getName] [$gate getName]_$count]
            foreach pin {CLK GATE SCE} { [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [new_net [$gated getName]_$count]
            [$driver findITerm GCLK] connect $net
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_copies
        }
        $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $driver setPlacementStatus PLACED
        incr count
    }
}
set small_groups 0
foreach inst [$block getInsts] {
    if {![regexp {clkp_\d+$} [[$inst getMaster] getName]] || ![inferred_gate $inst]} continue
    set registers [llength [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]
    if {$registers < 3} { incr small_groups }
}
puts [format "clock: %d inferred clock gates, %d copies for registers beyond %.0f um of half perimeter, %d of them with fewer than three registers" \
    [llength $inferred_gates] $gate_copies $gate_span $small_groups]

# build both trees
lassign [build_tree core_clk $core_columns $core_lane $core_feed_lane $core_section_lane 900.0] core_trunk core_leaves
lassign [build_tree hclk $bus_columns $bus_lane $bus_feed_lane $bus_section_lane 600.0] bus_trunk bus_leaves
set trunk [concat $core_trunk $bus_trunk]
set leaves [concat $core_leaves $bus_leaves]

# Keep the gated nets of the inferred gates with the leaves, and report how far each gate stands from its
# registers.
set inferred 0
set farthest 0.0
foreach inst [$block getInsts] {
    if {![regexp {clkp_\d+$} [[$inst getMaster] getName]] || ![inferred_gate $inst]} continue
    set gated [[$inst findITerm GCLK] getNet]
    lappend leaves $gated
    incr inferred
    lassign [pin_place [$inst findITerm GCLK]] - x y
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [pin_place $iterm] - sink_x sink_y
        set farthest [expr {max($farthest, abs($sink_x - $x) + abs($sink_y - $y))}]
    }
}
puts [format "clock: %d inferred clock gates on leaf nets of their own, registers at most %.1f um from their gate" \
    $inferred $farthest]
set copies 0
set small_copies 0
foreach inst [$block getInsts] {
    if {![regexp {clkp_\d+$} [[$inst getMaster] getName]] || [inferred_gate $inst]} continue
    incr copies
    set loads [llength [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]
    if {$loads < 3} { incr small_copies }
}
puts "clock: $copies RTL clock gates and copies, $small_copies of them with fewer than three loads"


# Give the trunk its rule and layers, and keep the leaves below met4. Repair leaves the tree as built.
set leaves [lsort -unique $leaves]
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
net_layers [lmap net $trunk { $net getName }] met4-met5
net_layers [lmap net $leaves { $net getName }] met1-met3
foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|feed|half|quarter|section|rib|delay|leaf)_} [$inst getName]] || [regexp {clkp_\d+$} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "clock: [llength $trunk] trunk nets, [llength $leaves] leaf nets"

# Balance each tree by load. The sections and ribs at the ends of the band carry few drivers, and their
# registers arrive up to 0.6 ns before those of full ones at the slow corner, while the sign-off holds the
# registers on port paths to 0.5 ns of the mean arrival of their clock. Section drivers first, then rib
# drivers: each whose registers arrive on average more than balance_tolerance before the mean of their
# clock gets a slower cell, one step of driver_ladder in a round, as long as the slew at its loads stays
# within trunk_slew_limit at the slow corner and it passes the mean by less than it fell short of it. The
# driver's output finger stays over its track.
# The limits are lower than the 0.45 ns that the tree is designed to, because the placement estimate gives
# clock wires the RC of met3. Extracted after routing, the loads of a section driver stepped to clkbuf_8
# saw 1.42 times the slew estimated here (met5 trunk), and those of rib drivers 1.14 to 1.17 times (met4).
set balance_tolerance 0.1
set trunk_slew_limit {section 0.31 rib 0.37}
set balance_rounds 10

# Give a placed tree cell another master, with the middle of the given pin where it was.
proc replace_tree_cell {inst master {pin X}} {
    global db dbu taken_spans
    set box [$inst getBBox]
    set row_y [$box yMin]
    set spans {}
    foreach span [dict get $taken_spans $row_y] {
        if {$span ne [list [$box xMin] [$box xMax]]} { lappend spans $span }
    }
    dict set taken_spans $row_y $spans
    # the place of the reached part of the pin, on the cell as it stands, mirrored or not
    if {[$inst getOrient] in {MY R180}} {
        set x [expr {([$box xMax] - [pin_landing [$inst getMaster] $pin]) / double($dbu)}]
    } else {
        set x [expr {([$box xMin] + [pin_landing [$inst getMaster] $pin]) / double($dbu)}]
    }
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $master]
    $inst setDoNotTouch 1
    place_cell $inst $x [expr {$row_y / double($dbu)}] $pin
}

# The driver of the net at an instance's clock input.
proc driver_above {inst} {
    set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    return [[[$input getNet] getFirstOutput] getInst]
}

# register clock pins below each section and rib driver, and the clock of each
set branch_sinks [dict create]
set branch_clock [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {[regexp {clkp_\d+$} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    # Spare flip-flops have their clock tied low.
    if {[string match spare_* [[$iterm getInst] getName]]} continue
    # climb through the inferred and instantiated gates, if any, and the leaf driver to the rib driver
    set rib [[[$iterm getNet] getFirstOutput] getInst]
    for {set level 0} {$level < 4 && ![string match clock_rib_* [$rib getName]]} {incr level} {
        set rib [driver_above $rib]
    }
    if {![regexp {^clock_rib_(core_clk|hclk)_} [$rib getName] -> clock]} continue
    set section [driver_above $rib]
    if {[string match clock_delay_* [$section getName]]} { set section [driver_above $section] }
    foreach driver [list $rib $section] {
        dict lappend branch_sinks [$driver getName] $pin
        dict set branch_clock [$driver getName] $clock
    }
}

proc mean {values} { expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]} }

# mean arrival of the registers below each branch driver, and of each clock's registers
proc branch_arrivals {} {
    global branch_sinks branch_clock
    estimate_parasitics -placement
    set branches [dict create]
    set clocks [dict create]
    dict for {driver pins} $branch_sinks {
        set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
        dict set branches $driver [mean $arrivals]
        if {[string match clock_rib_* $driver]} { dict lappend clocks [dict get $branch_clock $driver] {*}$arrivals }
    }
    dict for {clock arrivals} $clocks { dict set clocks $clock [mean $arrivals] }
    return [list $branches $clocks]
}

proc driver_slew {driver} {
    set net [[[[ord::get_db_block] findInst $driver] findITerm X] getNet]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] ne "input"} continue
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

proc short_name {master} { string map {sky130_fd_sc_hd__ ""} $master }

# A rib driver's output diffusion sets the side-area ratio that the rib's met4 may reach over its gates, so
# balancing steps a rib driver no lower than the cell that keeps the rib within the antenna rule, with 5% in
# hand. A lone leaf driver 500 um along an hclk rib broke the rule at clkbuf_8 (ratio 3,646 against 3,236).
proc met4_antenna_rule {} {
    set channel [open $::env(FLOW_VIEWS)/sky130_fd_sc_hd.tlef]
    set text [read $channel]
    close $channel
    if {![regexp {LAYER met4\s.*?THICKNESS\s+([\d.]+)\s*;.*?ANTENNADIFFSIDEAREARATIO PWL \(((?:\s*\(\s*[\d.]+\s+[\d.]+\s*\))+)\s*\)} $text -> thickness points]} {
        error "no thickness or side-area ratio rule for met4 in the technology view"
    }
    return [list $thickness [regexp -all -inline {[\d.]+} $points]]
}
lassign [met4_antenna_rule] met4_thickness side_ratio_rule

proc allowed_side_ratio {diffusion} {
    set points $::side_ratio_rule
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$diffusion <= $x1} { return [expr {$y0 + ($diffusion - $x0) * ($y1 - $y0) / max($x1 - $x0, 1e-9)}] }
    }
    return [lindex $points end]
}

proc rib_keeps_antenna_rule {inst master} {
    global db
    set net [[$inst findITerm X] getNet]
    lassign [pin_place [$inst findITerm X]] - - low
    set high $low
    set gates 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [pin_place $iterm] - - y
        set low [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
        set gates [expr {$gates + [lindex [[[$iterm getMTerm] getDefaultAntennaModel] getGateArea] 0 0]}]
    }
    if {$gates <= 0.0} { return 1 }
    set ratio [expr {2.0 * ($high - $low) * $::met4_thickness / $gates}]
    set diffusion [lindex [[[$db findMaster $master] findMTerm X] getDiffArea] 0 0]
    return [expr {1.05 * $ratio <= [allowed_side_ratio $diffusion]}]
}

# A met4 drop from a met5 lane reaches a trunk driver's input with no diffusion on it until met5 is laid,
# so it must stay within the side-area ratio of bare gates. A south rib driver stepped to clkbuf_4 under a
# 64 um drop broke it (ratio 491 against 400). A delay cell's link carries the delay cell's output.
proc drop_keeps_antenna_rule {inst master} {
    global db
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match clock_delay_* [[$driver getInst] getName]]} { return 1 }
    lassign [pin_place [$inst findITerm A]] - - y
    lassign [pin_place $driver] - - lane_y
    set gate [lindex [[[[$db findMaster $master] findMTerm A] getDefaultAntennaModel] getGateArea] 0 0]
    set ratio [expr {2.0 * abs($y - $lane_y) * $::met4_thickness / $gate}]
    return [expr {1.05 * $ratio <= [allowed_side_ratio 0.0]}]
}

# The cell that balancing steps for a branch driver, and its ladder: the delay cell ahead of a rib driver
# where there is one, else the driver.
proc stepped_cell {driver} {
    global block driver_ladder delay_ladder
    set inst [$block findInst $driver]
    set above [driver_above $inst]
    if {[string match clock_delay_* [$above getName]]} { return [list $above $delay_ladder] }
    return [list $inst $driver_ladder]
}

set_propagated_clock [all_clocks]
foreach level {section rib} {
    set settled {}
    for {set round 0} {$round < $balance_rounds} {incr round} {
        lassign [branch_arrivals] branches clocks
        set early {}
        dict for {driver arrival} $branches {
            if {![string match clock_${level}_* $driver] || $driver in $settled} continue
            if {$arrival < [dict get $clocks [dict get $branch_clock $driver]] - $balance_tolerance} { lappend early $driver }
        }
        puts [format "clock: %s balance round %d, mean arrival %s, %d early" $level $round \
            [join [lmap {clock value} $clocks { format "%s %.3f ns" $clock $value }] ", "] [llength $early]]
        if {![llength $early]} break
        set stepped {}
        foreach driver $early {
            lassign [stepped_cell $driver] inst ladder
            set step [expr {[lsearch -exact $ladder [[$inst getMaster] getName]] + 1}]
            if {$step >= [llength $ladder]} { lappend settled $driver; continue }
            if {$level eq "rib" && $inst eq [$block findInst $driver] && ![rib_keeps_antenna_rule $inst [lindex $ladder $step]]} {
                puts [format "clock: %s stays %s for the antenna rule of its rib" $driver [short_name [[$inst getMaster] getName]]]
                lappend settled $driver
                continue
            }
            if {![drop_keeps_antenna_rule $inst [lindex $ladder $step]]} {
                puts [format "clock: %s stays %s for the antenna rule of its input drop" [$inst getName] [short_name [[$inst getMaster] getName]]]
                lappend settled $driver
                continue
            }
            dict set stepped $driver [list [[$inst getMaster] getName] [dict get $branches $driver]]
            replace_tree_cell $inst [lindex $ladder $step]
        }
        lassign [branch_arrivals] branches clocks
        dict for {driver before} $stepped {
            lassign $before master arrival
            set mean_arrival [dict get $clocks [dict get $branch_clock $driver]]
            set inst [lindex [stepped_cell $driver] 0]
            set slew [expr {max([driver_slew $driver], [driver_slew [$inst getName]])}]
            set now [dict get $branches $driver]
            if {$slew > [dict get $trunk_slew_limit $level] || $now - $mean_arrival > $mean_arrival - $arrival} {
                set tried [[$inst getMaster] getName]
                replace_tree_cell $inst $master
                lappend settled $driver
                puts [format "clock: %s stays %s: %s gives %.3f ns against the mean %.3f ns, slew %.3f ns" $driver \
                    [short_name $master] [short_name $tried] $now $mean_arrival $slew]
            } elseif {$now > $mean_arrival - $balance_tolerance} {
                lappend settled $driver
            }
        }
    }
}
lassign [branch_arrivals] branches clocks
foreach level {section rib delay} {
    set counts [dict create]
    foreach inst [$block getInsts] {
        if {[string match clock_${level}_* [$inst getName]]} { dict incr counts [short_name [[$inst getMaster] getName]] }
    }
    puts "clock: $level drivers after balancing: [join [lmap {master count} $counts { format "%s %d" $master $count }] {, }]"
}
dict for {clock value} $clocks {
    set spread [lmap {driver arrival} $branches {
        if {![string match clock_rib_* $driver] || [dict get $branch_clock $driver] ne $clock} continue
        expr {$arrival - $value}
    }]
    puts [format "clock: %s rib mean arrivals %.3f to %.3f ns from the mean %.3f ns" $clock \
        [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $value]
}

# Delay the port register clusters that still arrive early. The sign-off holds every port register to
# 0.5 ns of its clock's mean arrival. The registers behind inferred gates arrive a gate's delay after the
# free ones and pull the mean of core_clk later (0.16 ns on the first layout with them), while the lightly
# loaded ribs at the west end, where the hit and candidate inputs land, stay early at their slew limits: the
# hit write registers there ended 0.59 ns before the mean. A port cluster whose registers arrive more than
# port_early before the mean of their clock gets a delay cell as its leaf driver, kept while the slew at its
# sinks stays within port_slew_limit on the placement's estimate (the cell gave 153 ps at the typical
# corner, extracted, on eight sinks, so port clusters take four).
set port_early 0.25
set port_slew_limit 0.21
set port_delay_cell sky130_fd_sc_hd__clkdlybuf4s15_2
proc sink_pins {inst} {
    set pins {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
    }
    return $pins
}
set delayed 0
foreach name $port_leaves {
    set inst [$block findInst $name]
    regexp {^clock_leaf_(core_clk|hclk)_} $name -> clock
    set arrival [mean [lmap pin [sink_pins $inst] { get_property $pin arrival_max_rise }]]
    set mean_arrival [dict get $clocks $clock]
    if {$arrival >= $mean_arrival - $port_early} continue
    set master [[$inst getMaster] getName]
    replace_tree_cell $inst $port_delay_cell A
    set now [mean [lmap pin [sink_pins $inst] { get_property $pin arrival_max_rise }]]
    set slew [driver_slew $name]
    if {$slew > $port_slew_limit} {
        replace_tree_cell $inst $master A
        puts [format "clock: %s stays %s: the delay cell gives %.3f ns at its sinks, slew %.3f ns" $name \
            [short_name $master] $now $slew]
        continue
    }
    incr delayed
    puts [format "clock: %s takes the delay cell: %.3f to %.3f ns against the mean %.3f ns, slew %.3f ns" $name \
        $arrival $now $mean_arrival $slew]
}
puts "clock: [llength $port_leaves] port clusters, $delayed with a delay cell as their leaf driver"

# Enlarge the far leaf drivers of a rib that its driver cannot keep within the antenna rule even at the
# largest cell: a lone leaf 527 um along an hclk rib broke it under clkbuf_16 (ratio 3,968 against 3,872).
set leaf_ladder [lmap cell {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16} { format sky130_fd_sc_hd__%s $cell }]
foreach inst [$block getInsts] {
    if {![string match clock_rib_* [$inst getName]]} continue
    lassign [pin_place [$inst findITerm X]] - - rib_y
    set leaves {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal] || [lsearch -exact $leaf_ladder [[[$iterm getInst] getMaster] getName]] < 0} continue
        lassign [pin_place $iterm] - - y
        lappend leaves [list [$iterm getInst] [expr {abs($y - $rib_y)}]]
    }
    foreach leaf [lsort -real -decreasing -index 1 $leaves] {
        if {[rib_keeps_antenna_rule $inst [[$inst getMaster] getName]]} break
        set leaf_inst [lindex $leaf 0]
        set step [expr {[lsearch -exact $leaf_ladder [[$leaf_inst getMaster] getName]] + 1}]
        if {$step >= [llength $leaf_ladder]} continue
        puts [format "clock: %s takes %s for the antenna rule of %s" [$leaf_inst getName] \
            [short_name [lindex $leaf_ladder $step]] [[[$inst findITerm X] getNet] getName]]
        replace_tree_cell $leaf_inst [lindex $leaf_ladder $step] A
    }
    if {![rib_keeps_antenna_rule $inst [[$inst getMaster] getName]]} {
        error "clock: [[[$inst findITerm X] getNet] getName] stays beyond the antenna rule with its leaf drivers enlarged"
    }
}

# legalize the tree with the rest
detailed_placement
check_placement

# Check every trunk driver's input drop against the straps, now that balancing has chosen the cells.
set closest 1e9
foreach inst [$block getInsts] {
    if {![regexp {^clock_(feed|half|quarter|section|rib|delay)_} [$inst getName]]} continue
    set box [[$inst findITerm A] getBBox]
    set clearance [strap_clearance [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    if {$clearance < $input_clearance} {
        error [format "input of %s stands %.2f um from a met4 strap, under the %.2f um it needs" [$inst getName] $clearance $input_clearance]
    }
    set closest [expr {min($closest, $clearance)}]
}
puts [format "clock: trunk driver inputs at least %.2f um from the met4 straps" $closest]

# Read the constraints again behind the tree, so that port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# corners
load_corners

# report the tree
estimate_parasitics -placement
report_clock_skew -digits 3
report_corners

# Repair slew first: every clock gate's enable and test enable now reach each copy of the gate, so the
# enable net of the setup unit's gate, for one, has some 580 loads.
repair_design_with_test_inputs

# repair timing
# Repair setup up to a margin: the release asks for 0.70 ns at sign-off, and the routed sign-off read
# about 0.14 ns less than the global route in release 1.6. Without a margin the repair stops at zero.
repair_timing -setup -setup_margin 0.9
repair_timing -hold -hold_margin 0.1
port_buffers_outermost
detailed_placement
check_placement
check_port_buffers

estimate_parasitics -placement
report_corners
report_clock_skew -digits 3

save_design 7_clock
