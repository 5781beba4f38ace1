# Yecla-LRR clock trunk wiring

# Load the rule, layers, vias and supply straps that the trunk is laid with. Sizes are in database units.
proc trunk_setup {} {
    global trunk
    if {[info exists trunk(block)]} return
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set rule [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} { error "trunk wiring: the design has no clock_trunk rule" }
    set trunk(block) $block
    set trunk(rule) $rule
    foreach name {li1 mcon met1 met2 met3 met4 met5} {
        set trunk($name) [$tech findLayer $name]
        if {$trunk($name) eq "NULL"} { error "trunk wiring: no layer $name" }
    }
    foreach name {met2 met3 met4 met5} {
        set trunk(rule_$name) [$rule getLayerRule $trunk($name)]
        if {$trunk(rule_$name) eq "NULL"} { error "trunk wiring: clock_trunk gives no width for $name" }
        set trunk(width_$name) [$trunk(rule_$name) getWidth]
        set trunk(spacing_$name) [expr {max([$trunk(rule_$name) getSpacing], [$trunk($name) getSpacing])}]
    }
    foreach name {L1M1_PR M1M2_PR M2M3_PR M3M4_PR M4M5_PR} {
        set trunk($name) [$tech findVia $name]
        if {$trunk($name) eq "NULL"} { error "trunk wiring: no via $name" }
    }
    # the least distance between two met5 vias of the trunk, from their cut and its spacing
    lassign [via_extent $trunk(M4M5_PR) via4] cut_x0 - cut_x1 -
    set cut [expr {$cut_x1 - $cut_x0}]
    set trunk(drop_pitch) [expr {$cut + max([[$tech findLayer via4] getSpacing], $cut)}]
    # The met3 pad between the met2 via and the met4 via must meet the layer's minimum area, which the
    # layout tool gives in square database units where OpenROAD gives it in um2.
    set trunk(dbu) [$block getDbUnitsPerMicron]
    set area [$trunk(met3) getArea]
    if {$area < 1000} { set area [expr {$area * $trunk(dbu) * $trunk(dbu)}] }
    set trunk(pad_height) 400
    set trunk(pad_length) [expr {int(ceil($area / $trunk(pad_height) / 10.0)) * 10 + 20}]
    # Trunk met5 keeps 4.8 um from other trunk met5, the end-of-line spacing of the run-time technology
    # view, which the router's check reads at line ends narrower than 3.3 um.
    set trunk(line_end_met5) [expr {max($trunk(spacing_met5), 4800)}]
    set trunk(met1_track) [lindex [[$block findTrackGrid $trunk(met1)] getGridY] 0]
    set trunk(met4_tracks) [[$block findTrackGrid $trunk(met4)] getGridX]
    set trunk(met3_tracks) [[$block findTrackGrid $trunk(met3)] getGridY]
    set trunk(met5_tracks) [[$block findTrackGrid $trunk(met5)] getGridY]

    # straps and macros that the trunk keeps clear of
    foreach name {met4 met5} { set trunk(straps_$name) {} }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set name [[$box getTechLayer] getName]
                if {$name in {met4 met5}} { lappend trunk(straps_$name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            }
        }
    }
    if {![llength $trunk(straps_met4)] || ![llength $trunk(straps_met5)]} { error "trunk wiring: no met4 or met5 supply straps found" }
    set trunk(macros) {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend trunk(macros) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set trunk(strap_bins) [dict create]
    foreach strap $trunk(straps_met4) { trunk_bin_add strap_bins $strap strap }
}

# Spatial bins of met4 shapes, 20 um wide along x.
proc trunk_bin_add {index rect owner} {
    global trunk
    lassign $rect x0 y0 x1 y1
    for {set bin [expr {$x0 / 20000}]} {$bin <= $x1 / 20000} {incr bin} {
        dict lappend trunk($index) $bin [list $owner {*}$rect]
    }
}

# Gap between two rectangles, 0 where they touch or overlap.
proc rect_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
    return [expr {hypot($dx, $dy)}]
}

# Test a met4 shape of a net against the straps, the macros and the met4 trunk shapes of other nets.
proc met4_clear {net rect} {
    global trunk
    lassign $rect x0 y0 x1 y1
    set need $trunk(spacing_met4)
    foreach macro $trunk(macros) { if {[rect_gap $rect $macro] < $need} { return 0 } }
    foreach index {strap_bins shape_bins} {
        for {set bin [expr {($x0 - $need) / 20000}]} {$bin <= ($x1 + $need) / 20000} {incr bin} {
            if {![dict exists $trunk($index) $bin]} continue
            foreach item [dict get $trunk($index) $bin] {
                set owner [lindex $item 0]
                if {$owner eq $net} continue
                if {[rect_gap $rect [lrange $item 1 4]] < $need} { return 0 }
            }
        }
    }
    return 1
}

# Test a met5 trunk wire against the met5 straps, or against the met5 trunk of other nets.
proc met5_clear {net rect {against straps}} {
    global trunk
    if {$against eq "straps"} {
        foreach strap $trunk(straps_met5) { if {[rect_gap $rect $strap] < $trunk(spacing_met5)} { return 0 } }
        return 1
    }
    foreach item $trunk(met5_wires) {
        lassign $item owner other
        if {$owner ne $net && [rect_gap $rect $other] < $trunk(line_end_met5)} { return 0 }
    }
    return 1
}

# Return the trunk nets: those under the clock_trunk rule but the port nets, which the router routes.
proc trunk_nets {} {
    global trunk
    trunk_setup
    set nets {}
    foreach net [$trunk(block) getNets] {
        if {[$net getNonDefaultRule] eq $trunk(rule) && ![llength [$net getBTerms]]} { lappend nets $net }
    }
    if {![llength $nets]} { error "trunk wiring: no trunk net under clock_trunk" }
    return $nets
}

# Name the level of a trunk net by its driver. A rib is driven by a rib driver, or by a copy of a clock gate
# (a cell clkp_N).
proc trunk_level {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "trunk wiring: trunk net [$net getName] has no driver" }
    set inst [$driver getInst]
    if {[regexp {^clock_(root|feed|half|quarter|section|rib)_} [$inst getName] -> level]} { return $level }
    # A delay cell reaches the input of its rib driver a row away, on one track like a rib.
    if {[string match clock_delay_* [$inst getName]]} { return rib }
    if {[regexp {clkp_\d+$} [[$inst getMaster] getName]]} { return rib }
    error "trunk wiring: trunk net [$net getName] is driven by [$inst getName], which is no trunk driver"
}

# Move a rectangle from a master's frame into the frame of a placed cell, with the cell's lower left corner
# at the origin.
proc oriented_rect {orient width height rect} {
    lassign $rect x0 y0 x1 y1
    switch $orient {
        R0 { return [list $x0 $y0 $x1 $y1] }
        MX { return [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
        MY { return [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
        R180 { return [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
        default { error "trunk wiring: orientation $orient is not handled" }
    }
}

# Shapes of a master in a placed cell's frame, by owner (a pin name, or OBS) and layer.
proc cell_shapes {master orient} {
    global cell_shape_cache
    set key "[$master getName] $orient"
    if {[info exists cell_shape_cache($key)]} { return $cell_shape_cache($key) }
    set width [$master getWidth]
    set height [$master getHeight]
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [oriented_rect $orient $width $height [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq "NULL"} continue
        lappend shapes [list OBS [[$box getTechLayer] getName] \
            [oriented_rect $orient $width $height [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
    }
    set cell_shape_cache($key) $shapes
    return $shapes
}

# Extent of a via's shapes on one layer, around the via's origin.
proc via_extent {via layer} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "trunk wiring: via [$via getName] has no $layer shape"
}

proc shift_rect {rect x y} {
    lassign $rect x0 y0 x1 y1
    return [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
}

# Add to a pin's rectangles those that two of them make together where they meet or overlap, over the span
# they share, so that a cut may stand across the seam of two shapes.
proc joined_rects {rects} {
    set all $rects
    for {set round 0} {$round < 3} {incr round} {
        set added 0
        foreach a $all {
            lassign $a ax0 ay0 ax1 ay1
            foreach b $all {
                lassign $b bx0 by0 bx1 by1
                set x0 [expr {max($ax0, $bx0)}]
                set x1 [expr {min($ax1, $bx1)}]
                set y0 [expr {max($ay0, $by0)}]
                set y1 [expr {min($ay1, $by1)}]
                set joined {}
                if {$x1 > $x0 && $y1 >= $y0} { lappend joined [list $x0 [expr {min($ay0, $by0)}] $x1 [expr {max($ay1, $by1)}]] }
                if {$y1 > $y0 && $x1 >= $x0} { lappend joined [list [expr {min($ax0, $bx0)}] $y0 [expr {max($ax1, $bx1)}] $y1] }
                foreach rect $joined {
                    if {$rect ni $all} {
                        lappend all $rect
                        incr added
                    }
                }
            }
        }
        if {!$added} break
    }
    return $all
}

# Find the place for the contact of a stack on a pin, in the cell's frame, where the met1 tracks lie at
# phase plus a whole number of pitches. A pin with met1 of its own (the clock gates' CLK) takes the met1 via on that met1. Any other pin takes an
# mcon inside one of its li1 shapes, clear of the cell's other contacts, its own included. Either way the
# met1 pad of the vias keeps the met1 spacing from the cell's other met1, rails included. The place nearest
# the target x wins, centred on a met1 track where it can be, and then the one nearest the middle of its
# shape. A pad centred on a track takes only that track from other nets, and the global router counts each
# track that a pad touches as lost over the whole gcell. Returns the kind of contact (li1 or met1) and the
# place.
proc pin_contact {master orient pin target phase} {
    global trunk contact_cache
    set key "[$master getName] $orient $pin $target $phase"
    if {[info exists contact_cache($key)]} { return $contact_cache($key) }
    set cut [via_extent $trunk(L1M1_PR) mcon]
    set via_cut [via_extent $trunk(M1M2_PR) via]
    lassign [via_extent $trunk(L1M1_PR) met1] ax0 ay0 ax1 ay1
    lassign [via_extent $trunk(M1M2_PR) met1] bx0 by0 bx1 by1
    set met1_pad [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
    set met1_spacing [$trunk(met1) getSpacing]
    set mcon_spacing [$trunk(mcon) getSpacing]
    set pitch [$trunk(met1) getPitch]

    # the kind of contact, the pin's own shapes and the cell's others
    set shapes [cell_shapes $master $orient]
    set kind li1
    foreach shape $shapes {
        if {[lindex $shape 0] eq $pin && [lindex $shape 1] eq "met1"} { set kind met1 }
    }
    set pad [expr {$kind eq "li1" ? $met1_pad : [via_extent $trunk(M1M2_PR) met1]}]
    set inner [expr {$kind eq "li1" ? $cut : $via_cut}]
    set candidates {}
    set others {}
    set own {}
    foreach shape $shapes {
        lassign $shape owner layer rect
        if {$owner eq $pin && $layer eq $kind} {
            lappend own $rect
        } elseif {($owner ne $pin && $layer eq "met1") || $layer eq "mcon"} {
            lappend others [list $layer $rect]
        }
    }
    foreach rect [joined_rects $own] {
        lassign $rect x0 y0 x1 y1
        set low_x [expr {$x0 - [lindex $inner 0]}]
        set high_x [expr {$x1 - [lindex $inner 2]}]
        set low_y [expr {$y0 - [lindex $inner 1]}]
        set high_y [expr {$y1 - [lindex $inner 3]}]
        if {$low_x > $high_x || $low_y > $high_y} continue
        set middle_y [expr {($low_y + $high_y) / 10 * 5}]
        set ys [list $middle_y]
        for {set y $low_y} {$y <= $high_y} {incr y 10} { lappend ys $y }
        set xs [list [expr {min(max($target, $low_x), $high_x)}]]
        for {set x $low_x} {$x <= $high_x} {incr x 10} { lappend xs $x }
        foreach x $xs {
            foreach y $ys {
                set off_track [expr {($y - $phase) % $pitch}]
                set off_track [expr {min($off_track, $pitch - $off_track)}]
                lappend candidates [list [expr {abs($x - $target) + 2 * $off_track + abs($y - $middle_y) / 8}] $x $y]
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate score x y
        set legal 1
        foreach other $others {
            lassign $other layer rect
            if {$layer eq "met1"} {
                if {[rect_gap [shift_rect $pad $x $y] $rect] < $met1_spacing} { set legal 0; break }
            } elseif {$kind eq "li1" && [rect_gap [shift_rect $cut $x $y] $rect] < $mcon_spacing} {
                set legal 0
                break
            }
        }
        if {$legal} {
            set contact_cache($key) [list $kind $x $y]
            return [list $kind $x $y]
        }
    }
    error "trunk wiring: no legal contact on pin $pin of [$master getName] ($orient)"
}

# the met4 track nearest a place
proc nearest_track {x} {
    global trunk
    set tracks $trunk(met4_tracks)
    set index [lsearch -sorted -integer -bisect $tracks $x]
    set best [lindex $tracks [expr {max($index, 0)}]]
    if {$index + 1 < [llength $tracks] && abs([lindex $tracks [expr {$index + 1}]] - $x) < abs($best - $x)} {
        set best [lindex $tracks [expr {$index + 1}]]
    }
    return $best
}

# Where the trunk reaches a driver's output, as the clock stage placed it over its track: on clkbuf_8 and
# clkbuf_4 the east end of the output, whose west fingers stand close to the input, and on other cells its
# west finger. A mirrored cell has these the other way round.
proc output_landing {iterm} {
    set inst [$iterm getInst]
    set box [[$iterm getMTerm] getBBox]
    if {[regexp {__clkbuf_[48]$} [[$inst getMaster] getName]]} {
        set landing [expr {[$box xMax] - 130}]
    } else {
        set landing [expr {[$box xMin] + 130}]
    }
    set cell [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} { return [expr {[$cell xMax] - $landing}] }
    return [expr {[$cell xMin] + $landing}]
}

# Lay out the via stack from a pin up to met4 on a track: the li1 and met1 vias on the pin (the met1 via
# alone on a pin with met1), a met2 step to the nearest met3 track, the met2 via there, a met3 pad across to
# the track, and the met4 via on the track. The pad holds met3's minimum area, and centred on its track it
# takes no other.
proc pin_stack {iterm track} {
    global trunk
    set inst [$iterm getInst]
    set cell [$inst getBBox]
    set origin_x [$cell xMin]
    set origin_y [$cell yMin]
    set phase [expr {($trunk(met1_track) - $origin_y) % [$trunk(met1) getPitch]}]
    lassign [pin_contact [$inst getMaster] [$inst getOrient] [[$iterm getMTerm] getName] [expr {$track - $origin_x}] $phase] contact x y
    set x [expr {$x + $origin_x}]
    set y [expr {$y + $origin_y}]
    if {abs($x - $track) > 1000} {
        error [format "trunk wiring: the contact on %s/%s lies %.2f um from its met4 track" [$inst getName] \
            [[$iterm getMTerm] getName] [expr {abs($x - $track) / double($trunk(dbu))}]]
    }
    set tracks $trunk(met3_tracks)
    set index [expr {max([lsearch -sorted -integer -bisect $tracks $y], 0)}]
    set level [lindex $tracks $index]
    set next [lindex $tracks [expr {min($index + 1, [llength $tracks] - 1)}]]
    set middle_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {abs($next - $y) < abs($level - $y) || (abs($next - $y) == abs($level - $y) && abs($next - $middle_y) < abs($level - $middle_y))} {
        set level $next
    }
    set low [expr {min($x, $track)}]
    set high [expr {max($x, $track)}]
    set middle [expr {($low + $high) / 10 * 5}]
    set length [expr {max($high - $low + 380, $trunk(pad_length))}]
    set pad_x0 [expr {min($low - 190, $middle - $length / 2)}]
    set pad_x0 [expr {$pad_x0 - $pad_x0 % 5}]
    set pad_x1 [expr {max($high + 190, $pad_x0 + $length)}]
    set pad [list $pad_x0 [expr {$level - $trunk(pad_height) / 2}] $pad_x1 [expr {$level + $trunk(pad_height) / 2}]]
    return [dict create iterm $iterm contact $contact x $x y $y level $level track $track pad $pad]
}

# the met2 of a stack between its met1 via and its met2 via, as one rectangle over both vias' met2
proc step_rect {x y level} {
    global trunk
    lassign [via_extent $trunk(M1M2_PR) met2] ax0 ay0 ax1 ay1
    lassign [via_extent $trunk(M2M3_PR) met2] bx0 by0 bx1 by1
    return [list [expr {$x + min($ax0, $bx0)}] [expr {min($y + $ay0, $level + $by0)}] \
        [expr {$x + max($ax1, $bx1)}] [expr {max($y + $ay1, $level + $by1)}]]
}

# Return the shapes of a stack: vias as {via name x y} and wires and pads as {rect layer x0 y0 x1 y1}.
proc stack_shapes {stack} {
    global trunk
    dict with stack {}
    set shapes [list [list via M1M2_PR $x $y]]
    if {$contact eq "li1"} { lappend shapes [list via L1M1_PR $x $y] }
    if {$level != $y} {
        set half [expr {$trunk(width_met2) / 2}]
        lappend shapes [list rect met2 [expr {$x - $half}] [expr {min($y, $level) - $half}] [expr {$x + $half}] [expr {max($y, $level) + $half}]]
        lappend shapes [list rect met2 {*}[step_rect $x $y $level]]
    }
    lappend shapes [list via M2M3_PR $x $level]
    if {$x != $track} {
        set half [expr {$trunk(width_met3) / 2}]
        lappend shapes [list rect met3 [expr {min($x, $track) - $half}] [expr {$level - $half}] [expr {max($x, $track) + $half}] [expr {$level + $half}]]
    }
    lappend shapes [list rect met3 {*}$pad] [list via M3M4_PR $track $level]
    return $shapes
}

# a met4 wire of the trunk rule along a track, from one height to another, as a path lays it
proc met4_wire {x y0 y1} {
    global trunk
    set half [expr {$trunk(width_met4) / 2}]
    return [list [expr {$x - $half}] [expr {min($y0, $y1) - $half}] [expr {$x + $half}] [expr {max($y0, $y1) + $half}]]
}

proc met4_jog {x0 x1 y} {
    global trunk
    set half [expr {$trunk(width_met4) / 2}]
    return [list [expr {min($x0, $x1) - $half}] [expr {$y - $half}] [expr {max($x0, $x1) + $half}] [expr {$y + $half}]]
}

# Place the met5 via of a drop on its track, or moved off the track along the lane by up to half the
# difference between the via's met4 pad and the wire, where the pad would come closer to a met4 strap than
# the rule's spacing. The wire stays on its track inside the moved pad.
proc drop_via_x {track} {
    global trunk
    lassign [via_extent $trunk(M4M5_PR) met4] px0 - px1 -
    set reach [expr {(($px1 - $px0) - $trunk(width_met4)) / 2}]
    for {set shift 0} {$shift <= $reach} {incr shift 10} {
        foreach x [list [expr {$track + $shift}] [expr {$track - $shift}]] {
            set pad [list [expr {$x + $px0}] 0 [expr {$x + $px1}] 1]
            set clear 1
            foreach strap $trunk(straps_met4) {
                lassign $strap sx0 - sx1 -
                if {[rect_gap $pad [list $sx0 0 $sx1 1]] < $trunk(spacing_met4)} { set clear 0; break }
            }
            if {$clear} { return $x }
        }
    }
    error [format "trunk wiring: no place for a met5 via on the met4 track at %.2f um" [expr {$track / double($trunk(dbu))}]]
}

# Shapes of a trunk net's spine: a met4 wire through all stacks on one track, or a met5 lane with a met4
# drop to each track that the net's stacks stand on.
proc spine_shapes {plan} {
    global trunk
    set shapes {}
    set stacks [dict get $plan stacks]
    if {[dict get $plan lane] eq ""} {
        set ys [lmap stack $stacks { dict get $stack level }]
        set track [dict get [lindex $stacks 0] track]
        lappend shapes [list rect met4 {*}[met4_wire $track [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]]
        return $shapes
    }
    set lane [dict get $plan lane]
    set half [expr {$trunk(width_met5) / 2}]
    set via_xs [dict values [dict get $plan vias]]
    lappend shapes [list rect met5 [expr {[tcl::mathfunc::min {*}$via_xs] - $half}] [expr {$lane - $half}] \
        [expr {[tcl::mathfunc::max {*}$via_xs] + $half}] [expr {$lane + $half}]]
    dict for {track via_x} [dict get $plan vias] {
        set ys [list $lane]
        foreach stack $stacks { if {[dict get $stack track] == $track} { lappend ys [dict get $stack level] } }
        lappend shapes [list via M4M5_PR $via_x $lane]
        if {$via_x != $track} { lappend shapes [list rect met4 {*}[met4_jog $track $via_x $lane]] }
        lappend shapes [list rect met4 {*}[met4_wire $track [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]]
    }
    return $shapes
}

# every shape of a planned trunk net
proc trunk_shapes {plan} {
    set shapes {}
    foreach stack [dict get $plan stacks] { lappend shapes {*}[stack_shapes $stack] }
    return [concat $shapes [spine_shapes $plan]]
}

# the met4 shapes of a list of shapes, via pads included
proc met4_rects {shapes} {
    global trunk
    set rects {}
    foreach shape $shapes {
        if {[lindex $shape 0] eq "rect"} {
            if {[lindex $shape 1] eq "met4"} { lappend rects [lrange $shape 2 5] }
        } elseif {[lindex $shape 1] in {M3M4_PR M4M5_PR}} {
            lappend rects [shift_rect [via_extent $trunk([lindex $shape 1]) met4] {*}[lrange $shape 2 3]]
        }
    }
    return $rects
}

# Plan the trunk from the placed tree. Every pin gets a via stack onto the met4 track above it: a driver's
# output the track its landing stands over, an input the track nearest its middle, and the leaf drivers
# on a rib the rib's track. A rib runs on met4 along its track over all its stacks. Every other net runs
# on met5 along a lane, a met5 track between two straps, with a met4 drop from the lane to the stacks on
# each track. Its lane is the one nearest its driver, or for the root net the one nearest its loads, on
# which its met5 keeps clear of the lanes given before and its drops keep clear of all other trunk met4.
# Lanes are given level by level from the feed down, the root last, because the root reaches the band from
# outside it and can take any lane near the half drivers.
proc trunk_plan {} {
    global trunk
    set nets [trunk_nets]
    set trunk(shape_bins) [dict create]
    set trunk(met5_wires) {}
    set plans [dict create]

    # stacks on every pin
    foreach net $nets {
        set level [trunk_level $net]
        set driver [$net getFirstOutput]
        set loads [lmap iterm [$net getITerms] { if {$iterm eq $driver || ![$iterm isInputSignal]} continue; set iterm }]
        if {![llength $loads]} { error "trunk wiring: trunk net [$net getName] drives nothing" }
        set stacks {}
        if {$level eq "rib"} {
            set tracks [lsort -integer [lmap iterm $loads { nearest_track [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] }]]
            set track [lindex $tracks [expr {[llength $tracks] / 2}]]
            foreach iterm [concat [list $driver] $loads] { lappend stacks [pin_stack $iterm $track] }
        } else {
            set driver_track [nearest_track [output_landing $driver]]
            lappend stacks [pin_stack $driver $driver_track]
            # Loads on tracks one pitch apart share one drop, since two met5 vias there break the cut
            # spacing (the plain and nested ribs of a column side can have their inputs 0.5 um apart).
            set load_tracks [lmap iterm $loads { nearest_track [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] }]
            set shared [dict create]
            set kept [list $driver_track]
            foreach track [lsort -unique -integer $load_tracks] {
                set near ""
                foreach other $kept { if {$other != $track && abs($other - $track) < $trunk(drop_pitch)} { set near $other } }
                if {$near eq ""} {
                    lappend kept $track
                    dict set shared $track $track
                } else {
                    dict set shared $track $near
                }
            }
            foreach iterm $loads track $load_tracks {
                lappend stacks [pin_stack $iterm [dict get $shared $track]]
            }
        }
        dict set plans [$net getName] [dict create net $net level $level stacks $stacks lane "" vias {}]
    }

    # Register the stacks and ribs, which do not depend on the lanes, and check them against each other.
    set fixed {}
    dict for {name plan} $plans {
        set shapes {}
        foreach stack [dict get $plan stacks] { lappend shapes {*}[stack_shapes $stack] }
        if {[dict get $plan level] eq "rib"} { lappend shapes {*}[spine_shapes $plan] }
        foreach rect [met4_rects $shapes] {
            trunk_bin_add shape_bins $rect $name
            lappend fixed [list $name $rect]
        }
    }
    foreach item $fixed {
        lassign $item name rect
        if {![met4_clear $name $rect]} {
            error [format "trunk wiring: met4 of %s at (%.2f, %.2f) comes closer than the rule's spacing to a strap, a macro or another trunk net" \
                $name [expr {[lindex $rect 0] / double($trunk(dbu))}] [expr {[lindex $rect 1] / double($trunk(dbu))}]]
        }
    }

    # lanes, from the feed down and the root last
    set moved 0
    foreach level {feed half quarter section root} {
        foreach name [lsort -dictionary [dict keys $plans]] {
            set plan [dict get $plans $name]
            if {[dict get $plan level] ne $level} continue
            set stacks [dict get $plan stacks]
            set tracks [lsort -unique -integer [lmap stack $stacks { dict get $stack track }]]
            if {[llength $tracks] == 1} {
                foreach rect [met4_rects [spine_shapes $plan]] {
                    if {![met4_clear $name $rect]} { error "trunk wiring: the met4 of $name comes closer than the rule's spacing to other trunk met4" }
                    trunk_bin_add shape_bins $rect $name
                }
                continue
            }
            set vias [dict create]
            foreach track $tracks { dict set vias $track [drop_via_x $track] }
            dict set plan vias $vias
            if {$level eq "root"} {
                set ys [lmap stack [lrange $stacks 1 end] { dict get $stack y }]
                set reference [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            } else {
                set reference [dict get [lindex $stacks 0] y]
            }
            set lanes [lsort -integer -index 1 [lmap lane $trunk(met5_tracks) { list $lane [expr {abs($lane - $reference)}] }]]
            set chosen ""
            set nearest ""
            foreach candidate [lrange $lanes 0 79] {
                set lane [lindex $candidate 0]
                dict set plan lane $lane
                set shapes [spine_shapes $plan]
                set met5 [lrange [lindex $shapes 0] 2 5]
                if {![met5_clear $name $met5 straps]} continue
                if {$nearest eq ""} { set nearest $lane }
                if {![met5_clear $name $met5 trunk]} continue
                set clear 1
                foreach rect [met4_rects $shapes] {
                    if {![met4_clear $name $rect]} { set clear 0; break }
                }
                if {$clear} { set chosen $lane; break }
            }
            if {$chosen eq ""} { error "trunk wiring: no met5 lane within reach of the driver of $name keeps clear of the trunk" }
            if {$chosen != $nearest} { incr moved }
            lappend trunk(met5_wires) [list $name $met5]
            foreach rect [met4_rects $shapes] { trunk_bin_add shape_bins $rect $name }
            dict set plans $name $plan
        }
    }
    set counts [dict create]
    dict for {name plan} $plans { dict incr counts [dict get $plan level] }
    puts "trunk wiring: [dict size $plans] trunk nets planned ([join [lmap {level count} $counts { string cat "$count $level" }] {, }]), $moved on a lane beyond the one nearest their driver"
    return $plans
}

# Write the planned trunk as special wiring of its nets, which both routers take as fixed shapes.
proc trunk_write_special {plans} {
    global trunk
    set boxes 0
    dict for {name plan} $plans {
        set net [dict get $plan net]
        if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} { error "trunk wiring: $name is wired already" }
        set swire [odb::dbSWire_create $net FIXED]
        foreach shape [trunk_shapes $plan] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y
                odb::dbSBox_create $swire $trunk($via) $x $y NONE
            } else {
                lassign $shape - layer x0 y0 x1 y1
                set direction [expr {$x1 - $x0 > $y1 - $y0 ? 1 : 2}]
                odb::dbSBox_create $swire $trunk($layer) $x0 $y0 $x1 $y1 NONE $direction
            }
            incr boxes
        }
    }
    trunk_special $plans 1
    puts "trunk wiring: [dict size $plans] trunk nets written as special wiring, $boxes shapes"
}

# Mark the trunk nets special, which both routers leave as they are, or take the mark off again. The first
# marking also puts them under dont_touch for good, because the antenna repair adds diodes even to special
# nets, and no later repair may change their wiring.
proc trunk_special {plans on} {
    dict for {name plan} $plans {
        set net [dict get $plan net]
        if {$on} {
            $net setSpecial
            $net setDoNotTouch 1
            foreach iterm [$net getITerms] { $iterm setSpecial }
        } else {
            $net clearSpecial
            foreach iterm [$net getITerms] { $iterm clearSpecial }
        }
    }
}

# Give each trunk net guides over its wiring: met4 and met5 along its wires and li1 to met3 at its stacks,
# in whole gcells.
proc trunk_guides {plans} {
    global trunk
    set grid [$trunk(block) getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set die [$trunk(block) getDieArea]
    set guides 0
    dict for {name plan} $plans {
        set net [dict get $plan net]
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        set boxes {}
        foreach shape [trunk_shapes $plan] {
            if {[lindex $shape 0] ne "rect"} continue
            lassign $shape - layer x0 y0 x1 y1
            if {$layer eq "met4"} {
                lappend boxes [list met4 met5 $x0 $y0 $x1 $y1 0]
            } elseif {$layer eq "met5"} {
                lappend boxes [list met5 met4 $x0 $y0 $x1 $y1 0]
            }
        }
        foreach stack [dict get $plan stacks] {
            set x [dict get $stack x]
            set y [dict get $stack y]
            foreach layer {li1 met1 met2 met3} above {met1 met2 met3 met4} {
                lappend boxes [list $layer $above $x $y [dict get $stack track] $y 1]
            }
        }
        foreach box [lsort -unique $boxes] {
            lassign $box layer above x0 y0 x1 y1 term
            set low_x [lindex $grid_x [expr {max([lsearch -sorted -integer -bisect $grid_x [expr {min($x0, $x1)}]], 0)}]]
            set low_y [lindex $grid_y [expr {max([lsearch -sorted -integer -bisect $grid_y [expr {min($y0, $y1)}]], 0)}]]
            set index [expr {[lsearch -sorted -integer -bisect $grid_x [expr {max($x0, $x1)}]] + 1}]
            set high_x [expr {$index < [llength $grid_x] ? [lindex $grid_x $index] : [$die xMax]}]
            set index [expr {[lsearch -sorted -integer -bisect $grid_y [expr {max($y0, $y1)}]] + 1}]
            set high_y [expr {$index < [llength $grid_y] ? [lindex $grid_y $index] : [$die yMax]}]
            set guide [odb::dbGuide_create $net $trunk($layer) $trunk($above) [odb::Rect $low_x $low_y $high_x $high_y] 0]
            if {$term} { $guide setIsConnectedToTerm 1 }
            incr guides
        }
    }
    puts "trunk wiring: [dict size $plans] trunk nets given $guides guides along their wiring"
}

# Cut rectangles out of a rectangle, and return what is left as rectangles.
proc rect_minus {rect cutters} {
    set pieces [list $rect]
    foreach cutter $cutters {
        lassign $cutter cx0 cy0 cx1 cy1
        set left {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
                lappend left $piece
                continue
            }
            if {$cy0 > $y0} { lappend left [list $x0 $y0 $x1 $cy0] }
            if {$cy1 < $y1} { lappend left [list $x0 $cy1 $x1 $y1] }
            set low [expr {max($y0, $cy0)}]
            set high [expr {min($y1, $cy1)}]
            if {$cx0 > $x0} { lappend left [list $x0 $low $cx0 $high] }
            if {$cx1 < $x1} { lappend left [list $cx1 $low $x1 $high] }
        }
        set pieces $left
    }
    return $pieces
}

# Lay a thin band of obstruction round the trunk's met4, at the layer's own spacing from every trunk shape
# and strap. The router keeps that spacing from the trunk and from the band, and no wire fits between the
# two, so every routed met4 shape keeps more than the rule's spacing from the trunk. The band keeps clear of
# the trunk, because the router's check counts an obstruction within the spacing of a wire as a violation.
# met5 needs none: signals never use it, and the trunk check measures whatever trunk met5 the router lays.
# Returns the obstructions.
proc trunk_keepouts {plans} {
    global trunk
    set spacing [$trunk(met4) getSpacing]
    set width 100
    set owners {}
    set bins [dict create]
    dict for {name plan} $plans {
        foreach rect [met4_rects [trunk_shapes $plan]] {
            lappend owners [list $name $rect]
            lassign $rect x0 y0 x1 y1
            for {set bin [expr {$x0 / 20000}]} {$bin <= $x1 / 20000} {incr bin} { dict lappend bins $bin $rect }
        }
    }
    foreach strap $trunk(straps_met4) {
        lassign $strap x0 y0 x1 y1
        for {set bin [expr {$x0 / 20000}]} {$bin <= $x1 / 20000} {incr bin} { dict lappend bins $bin $strap }
    }
    set reach [expr {$spacing + $width}]
    set keepouts {}
    foreach item $owners {
        lassign $item name rect
        lassign $rect x0 y0 x1 y1
        set band [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
        set cutters {}
        for {set bin [expr {[lindex $band 0] / 20000 - 1}]} {$bin <= [lindex $band 2] / 20000 + 1} {incr bin} {
            if {![dict exists $bins $bin]} continue
            foreach other [dict get $bins $bin] {
                if {[rect_gap $band $other] > $spacing} continue
                lassign $other ox0 oy0 ox1 oy1
                lappend cutters [list [expr {$ox0 - $spacing}] [expr {$oy0 - $spacing}] [expr {$ox1 + $spacing}] [expr {$oy1 + $spacing}]]
            }
        }
        foreach piece [rect_minus $band [lsort -unique $cutters]] {
            lappend keepouts [odb::dbObstruction_create $trunk(block) $trunk(met4) {*}$piece]
        }
    }
    puts "trunk wiring: [llength $keepouts] obstructions keep the router to the rule's spacing from the trunk"
    return $keepouts
}

# Take the keepouts away, and stop if any obstruction is left on a routing layer.
proc trunk_remove_keepouts {keepouts} {
    global trunk
    foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }
    foreach obstruction [$trunk(block) getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getType] eq "ROUTING"} { error "trunk wiring: a routing obstruction is left in the layout" }
    }
    puts "trunk wiring: [llength $keepouts] obstructions taken away, none left"
}

# the shapes of a net's special wiring, as trunk_shapes lists them
proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[$box getTechVia] eq "NULL"} { error "trunk wiring: [$net getName] holds a via that is not a technology via" }
                lassign [$box getViaXY] x y
                lappend shapes [list via [[$box getTechVia] getName] $x $y]
            } else {
                lappend shapes [list rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# Turn each trunk net's special wiring into its routed wiring under the trunk rule: a met5 path along the lane
# or a met4 path along the rib, branches down each drop, and a path from each stack's met4 via down to the
# pin. The wiring is encoded from the plan, which must give exactly the special wiring's shapes. The special
# wiring and the special flags then go.
proc trunk_to_routed {plans} {
    global trunk
    set paths 0
    dict for {name plan} $plans {
        set net [dict get $plan net]
        set planned [lsort [lmap shape [trunk_shapes $plan] { join $shape " " }]]
        set written [lsort [lmap shape [special_shapes $net] { join $shape " " }]]
        if {$planned ne $written} { error "trunk wiring: the special wiring of $name differs from its plan" }
        if {[$net getWire] ne "NULL"} { error "trunk wiring: $name has routed wiring besides its special wiring" }

        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        set stacks [dict get $plan stacks]
        set junctions [dict create]
        set lane [dict get $plan lane]
        if {$lane eq ""} {
            # one met4 wire through every stack
            $encoder newPath $trunk(met4) ROUTED $trunk(rule_met4)
            set track [dict get [lindex $stacks 0] track]
            foreach y [lsort -integer -unique [lmap stack $stacks { dict get $stack level }]] {
                dict set junctions $y [$encoder addPoint $track $y]
            }
            set stack_junction [lmap stack $stacks { dict get $junctions [dict get $stack level] }]
        } else {
            # the lane, with a junction at each drop
            $encoder newPath $trunk(met5) ROUTED $trunk(rule_met5)
            foreach via_x [lsort -integer -unique [dict values [dict get $plan vias]]] {
                dict set junctions $via_x [$encoder addPoint $via_x $lane]
            }
            # each drop, up and down from the lane
            set stack_junction [lrepeat [llength $stacks] ""]
            dict for {track via_x} [dict get $plan vias] {
                $encoder newPath [dict get $junctions $via_x] ROUTED $trunk(rule_met5)
                set anchor [$encoder addTechVia $trunk(M4M5_PR)]
                if {$via_x != $track} {
                    $encoder newPath $anchor ROUTED $trunk(rule_met4)
                    set anchor [$encoder addPoint $track $lane]
                }
                foreach side {up down} {
                    set members {}
                    for {set index 0} {$index < [llength $stacks]} {incr index} {
                        set stack [lindex $stacks $index]
                        if {[dict get $stack track] != $track} continue
                        set y [dict get $stack level]
                        if {($side eq "up") == ($y > $lane)} { lappend members [list $index [expr {abs($y - $lane)}] $y] }
                    }
                    if {![llength $members]} continue
                    $encoder newPath $anchor ROUTED $trunk(rule_met4)
                    set last ""
                    foreach member [lsort -integer -index 1 $members] {
                        lassign $member index - y
                        if {$y ne $last} { set point [$encoder addPoint $track $y] }
                        lset stack_junction $index $point
                        set last $y
                    }
                }
            }
        }

        # each stack down to its pin
        foreach stack $stacks junction $stack_junction {
            dict with stack {}
            $encoder newPath $junction ROUTED $trunk(rule_met4)
            set via3 [$encoder addTechVia $trunk(M3M4_PR)]
            $encoder newPath $via3 ROUTED $trunk(rule_met3)
            if {$x != $track} { $encoder addPoint $x $level }
            lassign $pad x0 y0 x1 y1
            $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $level}] [expr {$x1 - $x}] [expr {$y1 - $level}]
            set via2 [$encoder addTechVia $trunk(M2M3_PR)]
            if {$level != $y} {
                $encoder newPath $via2 ROUTED $trunk(rule_met2)
                $encoder addPoint $x $y
                lassign [step_rect $x $y $level] x0 y0 x1 y1
                $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
            }
            $encoder addTechVia $trunk(M1M2_PR)
            if {$contact eq "li1"} { $encoder addTechVia $trunk(L1M1_PR) }
            $encoder addITerm $iterm
            incr paths
        }
        $encoder end

        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    }
    trunk_special $plans 0
    puts "trunk wiring: [dict size $plans] trunk nets turned into routed wiring under clock_trunk, $paths via stacks"
}

# Count the pins of other nets within a distance of a trunk via stack, by signal and leaf nets. These must
# find their access round the stack.
proc trunk_stack_neighbours {plans distance} {
    global trunk
    set square 20000
    set cells [dict create]
    foreach inst [$trunk(block) getInsts] {
        set box [$inst getBBox]
        for {set column [expr {[$box xMin] / $square}]} {$column <= [$box xMax] / $square} {incr column} {
            for {set row [expr {[$box yMin] / $square}]} {$row <= [$box yMax] / $square} {incr row} {
                dict lappend cells "$column $row" $inst
            }
        }
    }
    set found [dict create]
    dict for {name plan} $plans {
        foreach stack [dict get $plan stacks] {
            lassign [dict get $stack pad] x0 y0 x1 y1
            set x [dict get $stack x]
            set y [dict get $stack y]
            set area [list [expr {min($x0, $x - 160)}] [expr {min($y0, $y - 160)}] [expr {max($x1, $x + 160)}] [expr {max($y1, $y + 160)}]]
            for {set column [expr {([lindex $area 0] - $distance) / $square}]} {$column <= ([lindex $area 2] + $distance) / $square} {incr column} {
                for {set row [expr {([lindex $area 1] - $distance) / $square}]} {$row <= ([lindex $area 3] + $distance) / $square} {incr row} {
                    if {![dict exists $cells "$column $row"]} continue
                    foreach inst [dict get $cells "$column $row"] {
                        foreach iterm [$inst getITerms] {
                            set net [$iterm getNet]
                            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] eq $trunk(rule)} continue
                            if {[dict exists $found $iterm]} continue
                            set box [$iterm getBBox]
                            if {[rect_gap $area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] <= $distance} {
                                dict set found $iterm [expr {[$net getSigType] eq "CLOCK" ? "leaf" : "signal"}]
                            }
                        }
                    }
                }
            }
        }
    }
    set counts [dict create signal 0 leaf 0]
    foreach kind [dict values $found] { dict incr counts $kind }
    return $counts
}

# The routed wiring of every trunk net as text, by net, to tell whether a later step changed it.
proc trunk_wiring_record {} {
    set record [dict create]
    foreach net [trunk_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} { error "trunk wiring: [$net getName] has no routed wiring" }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set items {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            switch $op \
                $odb::dbWireDecoder_PATH { lappend items [list path [[$decoder getLayer] getName]] } \
                $odb::dbWireDecoder_JUNCTION { lappend items [list junction [[$decoder getLayer] getName]] } \
                $odb::dbWireDecoder_POINT { lappend items [list point {*}[$decoder getPoint]] } \
                $odb::dbWireDecoder_POINT_EXT { lappend items [list point {*}[$decoder getPoint_ext]] } \
                $odb::dbWireDecoder_TECH_VIA { lappend items [list via [[$decoder getTechVia] getName]] } \
                $odb::dbWireDecoder_VIA { lappend items [list via [[$decoder getVia] getName]] } \
                $odb::dbWireDecoder_RECT { lappend items [list rect {*}[$decoder getRect]] } \
                $odb::dbWireDecoder_ITERM { lappend items [list iterm [[[$decoder getITerm] getInst] getName]] } \
                $odb::dbWireDecoder_RULE { lappend items [list rule [[$decoder getRule] getName]] } \
                default { lappend items [list code $op] }
        }
        dict set record [$net getName] $items
    }
    return $record
}
