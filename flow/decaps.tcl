# Yecla-LRR decoupling capacitors

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_design 8_groute
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# decap cells
# Capacitance in fF of each cell at ss, 100 C and 1.60 V, from a C-V simulation with the kit's binned
# models, which is 9 to 17% below the oxide figure. Wider cells come first, since they give the most
# capacitance for their area.
set decap_cells {
    sky130_fd_sc_hd__decap_12 46.13
    sky130_fd_sc_hd__decap_8  28.41
    sky130_fd_sc_hd__decap_6  19.53
    sky130_fd_sc_hd__decap_4  10.71
    sky130_fd_sc_hd__decap_3   6.28
}
# Place at least the 8.13 nF at ss that the edge charge of the logic and the SRAM macros needs.
set target_pf 8130.0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# clock tree drivers
set drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend drivers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# lane and setup columns
# Tiles of 50 um in which lane or setup cells are the majority of the cells.
set tile [expr {50 * $dbu}]
array set unit_cells {}
array set all_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [expr {[$box xMin] / $tile}],[expr {[$box yMin] / $tile}]
    if {[info exists all_cells($key)]} { incr all_cells($key) } else { set all_cells($key) 1 }
    if {[regexp {^u_(lane|setup)} [$inst getName]]} {
        if {[info exists unit_cells($key)]} { incr unit_cells($key) } else { set unit_cells($key) 1 }
    }
}

# near clock drivers
# A free site within 10 um across and one row above or below of a tree driver counts as beside it.
array set near_driver {}
set reach_x [expr {10 * $dbu}]
foreach driver $drivers {
    lassign $driver x y
    for {set dy -1} {$dy <= 1} {incr dy} {
        set row_y [expr {$y + $dy * $row_height}]
        set near_driver([expr {($x - $reach_x) / $reach_x}],[expr {$row_y / $row_height}]) 1
        set near_driver([expr {$x / $reach_x}],[expr {$row_y / $row_height}]) 1
        set near_driver([expr {($x + $reach_x) / $reach_x}],[expr {$row_y / $row_height}]) 1
    }
}

# free gaps
# Each row's occupied spans come from the cells that overlap it, and the gaps between them are cut into
# decap cells, widest first. The last three sites of every gap stay free, so that the route stage's
# antenna repair finds room for a diode or a load gate next to any pin. Filled up to the pin's
# neighbours, the repair put such gates up to 145 um from their nets and broke the slew limit.
set keep [expr {3 * $site_width}]
array set spans {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        lappend spans([expr {$y / $row_height}]) [list [$box xMin] [$box xMax]]
    }
}
set pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {[$box yMin] / $row_height}]
    set orient [$row getOrient]
    set taken [expr {[info exists spans($index)] ? [lsort -integer -index 0 $spans($index)] : {}}]
    lappend taken [list [$box xMax] [$box xMax]]
    set x [$box xMin]
    foreach span $taken {
        lassign $span start end
        set end [expr {max($end, $start)}]
        if {$start > [$box xMax]} { set start [$box xMax] }
        while {$start - $x - $keep >= 3 * $site_width} {
            foreach {master capacitance} $decap_cells {
                set width [[$db findMaster $master] getWidth]
                if {$start - $x - $keep >= $width} break
            }
            set centre_x [expr {$x + $width / 2}]
            set tile_key [expr {$x / $tile}],[expr {[$box yMin] / $tile}]
            if {[info exists near_driver([expr {$centre_x / $reach_x}],$index)]} {
                set class 0
            } elseif {[info exists unit_cells($tile_key)] && 2 * $unit_cells($tile_key) > $all_cells($tile_key)} {
                set class 1
            } else {
                set class 2
            }
            set crowd [expr {[info exists all_cells($tile_key)] ? $all_cells($tile_key) : 0}]
            lappend pieces [list $class $crowd $x [$box yMin] $orient $master $capacitance]
            set x [expr {$x + $width}]
        }
        set x [expr {max($x, $end)}]
    }
}

# place
# Every piece beside a tree driver or in a lane or setup column gets its decap. The rest are taken from
# the most crowded tiles down, where the logic draws its current, until the capacitance reaches the target.
set count 0
set total 0.0
set area 0.0
array set by_class {0 0 1 0 2 0}
array set by_master {}
foreach piece [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $pieces]] {
    lassign $piece class crowd x y orient master capacitance
    if {$class == 2 && $total >= $target_pf * 1000} break
    set cell [odb::dbInst_create $block [$db findMaster $master] decap_$count]
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    incr count
    incr by_class($class)
    if {[info exists by_master($master)]} { incr by_master($master) } else { set by_master($master) 1 }
    set total [expr {$total + $capacitance}]
    set area [expr {$area + double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight] / $dbu / $dbu}]
}
# The route stage checks the placement once the trunk is routed wiring. Until then the check fails on
# the trunk drivers, whose pins meet the trunk's fixed wiring.
global_connect
foreach master [lsort [array names by_master]] { puts "decaps: $by_master($master) $master" }
puts [format "decaps: %d cells, %.0f um2, %.3f nF against a target of %.3f nF at ss, %d beside tree drivers, %d in lane and setup columns, %d elsewhere" \
    $count $area [expr {$total / 1e6}] [expr {$target_pf / 1e3}] $by_class(0) $by_class(1) $by_class(2)]
if {$total < $target_pf * 1000} {
    error [format "decaps: the free sites hold only %.3f nF at ss, %.3f nF short of the target" \
        [expr {$total / 1e6}] [expr {$target_pf / 1e3 - $total / 1e6}]]
}

save_design 8_decaps
