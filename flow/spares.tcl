# Yecla-LRR spare cells

source [file dirname [info script]]/setup.tcl
load_design 6_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# cluster contents
# Each line gives a role, a cell, the tie cell that holds its inputs low and those inputs. A tie cell
# drives at most seven inputs. The reset of rflop is held inactive by tie3's high output.
set contents {
    inva   inv_2     tie0 {A}
    invb   inv_2     tie0 {A}
    nand2a nand2_2   tie0 {A B}
    nand2b nand2_2   tie0 {A B}
    nor2   nor2_2    tie1 {A B}
    and2   and2_2    tie1 {A B}
    xor2   xor2_2    tie1 {A B}
    mux2   mux2_2    tie2 {A0 A1 S}
    flop   sdfxtp_1  tie2 {D SCD SCE CLK}
    rflop  sdfrtp_1  tie3 {D SCD SCE CLK}
    clkbuf clkbuf_4  tie3 {A}
}
set ties {tie0 tie1 tie2 tie3}

# grid
# Clusters stand on a grid of at most 180 um in both directions, so that a register is at most 180 um
# (Manhattan) from the nearest grid point, 20 um inside the 200 um reach.
set pitch_limit 180.0
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch_limit))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $pitch_limit))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
puts [format "spares: grid of %d x %d, pitch %.1f x %.1f um" $columns $rows $pitch_x $pitch_y]

# occupancy map
# Bins of 10 um hold the placed cell area, and bins under a macro or its 2 um halo count as full.
set bin 10.0
set bins_x [expr {int(ceil(($core_x1 - $core_x0) / $bin))}]
set bins_y [expr {int(ceil(($core_y1 - $core_y0) / $bin))}]
array set used {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend macros [list [expr {[$box xMin] / double($dbu) - 2}] [expr {[$box yMin] / double($dbu) - 2}] \
            [expr {[$box xMax] / double($dbu) + 2}] [expr {[$box yMax] / double($dbu) + 2}]]
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set key [expr {int(($x - $core_x0) / $bin)}],[expr {int(($y - $core_y0) / $bin)}]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[info exists used($key)]} { set used($key) [expr {$used($key) + $area}] } else { set used($key) $area }
}
proc in_macro {x y} {
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Return the cell area over the row area in the 30 um window round a point, or 1 where a macro is.
proc density {x y} {
    global bin core_x0 core_y0 core_x1 core_y1 used bins_x bins_y
    if {$x < $core_x0 + 10 || $x > $core_x1 - 10 || $y < $core_y0 + 10 || $y > $core_y1 - 10} { return 1.0 }
    if {[in_macro $x $y]} { return 1.0 }
    set i [expr {int(($x - $core_x0) / $bin)}]
    set j [expr {int(($y - $core_y0) / $bin)}]
    set area 0.0
    for {set a [expr {$i - 1}]} {$a <= $i + 1} {incr a} {
        for {set b [expr {$j - 1}]} {$b <= $j + 1} {incr b} {
            if {[in_macro [expr {$core_x0 + ($a + 0.5) * $bin}] [expr {$core_y0 + ($b + 0.5) * $bin}]]} { return 1.0 }
            if {[info exists used($a,$b)]} { set area [expr {$area + $used($a,$b)}] }
        }
    }
    return [expr {$area / (9 * $bin * $bin)}]
}

# Return the point of least density within 40 um of a target, the nearer one on a tie, or nothing where
# every point is under a macro.
proc free_spot {x y} {
    set best {}
    set best_density 1.0
    for {set dx -40} {$dx <= 40} {incr dx 10} {
        for {set dy -40} {$dy <= 40} {incr dy 10} {
            set u [expr {$x + $dx}]
            set v [expr {$y + $dy}]
            set level [expr {[density $u $v] + 0.001 * (abs($dx) + abs($dy)) / 10.0}]
            if {$level < $best_density} {
                set best_density $level
                set best [list $u $v]
            }
        }
    }
    return $best
}

# grid clusters
# A grid point under a macro gets no cluster. Elsewhere the cluster goes to the least crowded spot
# within 40 um of the point, which keeps clusters out of the densest columns.
set clusters {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
        if {[in_macro $x $y]} continue
        set spot [free_spot $x $y]
        if {![llength $spot]} continue
        dict set clusters [format "x%02dy%02d" $column $row] $spot
    }
}
set grid_clusters [dict size $clusters]

# registers
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__[a-z]*df} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Return the Manhattan distance from a point to the nearest cluster.
proc nearest {x y} {
    set best 1e9
    dict for {name spot} $::clusters {
        lassign $spot u v
        set best [expr {min($best, abs($x - $u) + abs($y - $v))}]
    }
    return $best
}

# cover the registers
# Registers in the edge channels and the macro gaps can lie beyond the reach of the grid clusters. Such a
# register gets a cluster of its own at the least crowded spot near it, named after its grid cell.
set reach 185.0
set extra 0
foreach register $registers {
    lassign $register name x y
    if {[nearest $x $y] <= $reach} continue
    set spot [free_spot $x $y]
    if {![llength $spot]} { error "spares: no room for a cluster near register $name" }
    set column [expr {int(([lindex $spot 0] - $core_x0) / $pitch_x)}]
    set row [expr {int(([lindex $spot 1] - $core_y0) / $pitch_y)}]
    set cluster [format "x%02dy%02d" $column $row]
    while {[dict exists $clusters $cluster]} {
        incr row $rows
        set cluster [format "x%02dy%02d" $column $row]
    }
    dict set clusters $cluster $spot
    incr extra
    puts [format "spares: cluster %s at %.1f %.1f for register %s" $cluster {*}$spot $name]
}

# cells
# Existing cells are locked while the spares are legalized, so none of them moves.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set spares {}
dict for {cluster spot} $clusters {
    lassign $spot x y
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    foreach tie $ties {
        set cell [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${cluster}_$tie]
        set low($tie) [odb::dbNet_create $block spare_${cluster}_${tie}_low]
        [$cell findITerm LO] connect $low($tie)
        lappend spares $cell
    }
    set high [odb::dbNet_create $block spare_${cluster}_tie3_high]
    [[$block findInst spare_${cluster}_tie3] findITerm HI] connect $high
    foreach {role master tie inputs} $contents {
        set cell [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] spare_${cluster}_$role]
        foreach pin $inputs { [$cell findITerm $pin] connect $low($tie) }
        if {$role eq "rflop"} { [$cell findITerm RESET_B] connect $high }
        lappend spares $cell
    }
}
foreach cell $spares {
    set cluster [lindex [split [$cell getName] _] 1]
    lassign [dict get $clusters $cluster] x y
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
}
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Keep repair off the spares and their ties. They stay movable, so that the tree's legalization can
# keep its padding round the tie cells.
set worst 0.0
foreach cell $spares {
    set cluster [lindex [split [$cell getName] _] 1]
    lassign [dict get $clusters $cluster] x y
    set box [$cell getBBox]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
    set worst [expr {max($worst, $offset)}]
    $cell setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
check_placement
puts [format "spares: %d clusters, %d on the grid and %d for registers beyond it, %d cells, moved at most %.1f um in legalizing" \
    [dict size $clusters] $grid_clusters $extra [llength $spares] $worst]

save_design 6_spares {odb def}
