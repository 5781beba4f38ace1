# Yecla-LRR floorplan

source [file dirname [info script]]/setup.tcl
load_design netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sum the synthesized area
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin [[ord::get_db] findMaster $twin]
        set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
        incr flops
    }
}

# size the core
# Taps take 1.25 um2 in every 28 um of row (1.64% of the row area), and the clock tree and repair buffers are
# taken as 15% of the logic. The core holds all of that and the macros at 48% utilization.
set utilization 0.48
set buffer_share 0.15
set tap_share [expr {0.46 * 2.72 / (28.0 * 2.72)}]
set logic_area [expr {$cell_area * (1 + $buffer_share) + $scan_area}]
set core_area [expr {($logic_area + (1 - $tap_share) * $macro_area) / ($utilization - $tap_share)}]
set tap_area [expr {$tap_share * ($core_area - $macro_area)}]

# shape the die
# The die is 1.5 times as wide as it is high. The core keeps about 10 um from the die edge for the pins, on
# whole rows and sites. The die height D solves (1.5 D - 2 margin) (D - 2 margin) = core area.
set ratio 1.5
set margin 10.0
set row_height 2.72
set site_width 0.46
set margin_x [expr {$site_width * ceil($margin / $site_width)}]
set margin_y [expr {$row_height * ceil($margin / $row_height)}]
set die_height [expr {(5 * $margin + sqrt(25 * $margin ** 2 - 6.0 * (4 * $margin ** 2 - $core_area))) / 3.0}]
set core_height [expr {$row_height * round(($die_height - 2 * $margin_y) / $row_height)}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {$site_width * round(($ratio * $die_height - 2 * $margin_x) / $site_width)}]
set die_width [expr {$core_width + 2 * $margin_x}]

# Keep the outline frozen at RTL freeze, which the derivation above gave for that netlist. A later netlist
# with less area, such as one with inferred clock gates, fills the same core less.
set frozen_core {3096.72 2056.32}
set derived_core [list $core_width $core_height]
lassign $frozen_core core_width core_height
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]

puts "Die derivation"
puts [format "  %-34s %10d" "flip-flops to scan" $flops]
puts [format "  %-34s %10.0f um2" "synthesized cells" $cell_area]
puts [format "  %-34s %10.0f um2" "tree and repair buffers, 15%" [expr {$buffer_share * $cell_area}]]
puts [format "  %-34s %10.0f um2" "scan flip-flops over plain ones" $scan_area]
puts [format "  %-34s %10.0f um2" "taps" $tap_area]
puts [format "  %-34s %10.0f um2" "macros" $macro_area]
puts [format "  %-34s %10.0f um2" "core at 48% utilization" $core_area]
puts [format "  %-34s %10.2f x %.2f um" "core derived from this netlist" {*}$derived_core]
puts [format "  %-34s %10.2f x %.2f um" "core, frozen" $core_width $core_height]
puts [format "  %-34s %10.2f x %.2f um, ratio %.3f" "die" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site unithd
source $platform/make_tracks.tcl
route_layers

# macro rows
# The rows run along the north and south edges, with port 0 toward a 50 um channel at the edge and the read
# port toward the logic band. Macros stand 60 um apart, and 60 um from the west edge of the core.
set channel 50.0
set gap 60.0
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set rows {
    north MX {u_hit_store0 u_wire_pos0 u_road_const0 u_road_const1}
    south R0 {u_hit_store1 u_wire_pos1 u_road_const2 u_road_const3}
}

# Place a macro with its top edge 0.8 um above a multiple of 6.9 um, where the router reaches its pins.
proc top_on_grid {top direction} {
    set steps [expr {($top - 0.8) / 6.9}]
    set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
    return [expr {round((6.9 * $steps + 0.8) * 1000) / 1000.0}]
}

set macro_boxes {}
foreach {side orientation names} $rows {
    set x [expr {$core_x0 + $gap}]
    foreach name $names {
        set inst [$block findInst $name.u_macro]
        if {$inst eq "NULL"} { error "macro $name.u_macro is not in the netlist" }
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        if {$side eq "north"} {
            set top [top_on_grid [expr {$core_y1 - $channel}] down]
        } else {
            set top [top_on_grid [expr {$core_y0 + $channel + $height}] up]
        }
        set y [expr {$top - $height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        dict set macro_boxes $name [list $side $x $y [expr {$x + $width}] $top]
        puts [format "  %-16s %-3s at %8.3f %8.3f, top edge %8.3f" $name $orientation $x $y $top]
        set x [expr {$x + $width + $gap}]
    }
    set row_end($side) [expr {$x - $gap}]
}

# check the macros
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { error "macro [$inst getName] is off the 5 nm grid" }
    if {![$inst isFixed]} { error "macro [$inst getName] is not fixed" }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# keep-outs
# Soft blockages keep global placement out of the edge channels, the west channel and the gaps between
# macros. Legalization and repair may still put the registers and buffers that belong at macro pins there.
set south_bottom [tcl::mathfunc::min {*}[lmap {name box} $macro_boxes { if {[lindex $box 0] ne "south"} continue; lindex $box 2 }]]
set south_top [tcl::mathfunc::max {*}[lmap {name box} $macro_boxes { if {[lindex $box 0] ne "south"} continue; lindex $box 4 }]]
set north_bottom [tcl::mathfunc::min {*}[lmap {name box} $macro_boxes { if {[lindex $box 0] ne "north"} continue; lindex $box 2 }]]
set north_top [tcl::mathfunc::max {*}[lmap {name box} $macro_boxes { if {[lindex $box 0] ne "north"} continue; lindex $box 4 }]]
set keepouts [list \
    [list $core_x0 $core_y0 $row_end(south) $south_bottom] \
    [list $core_x0 $north_top $row_end(north) $core_y1] \
    [list $core_x0 $south_bottom [expr {$core_x0 + $gap}] $south_top] \
    [list $core_x0 $north_bottom [expr {$core_x0 + $gap}] $north_top]]
foreach side {north south} {
    set edges {}
    dict for {name box} $macro_boxes {
        if {[lindex $box 0] eq $side} { lappend edges [lrange $box 1 end] }
    }
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        lassign $left x0 y0 x1 y1
        lassign $right u0 v0 u1 v1
        lappend keepouts [list $x1 [expr {min($y0, $v0)}] $u0 [expr {max($y1, $v1)}]]
    }
}
foreach box $keepouts {
    create_blockage -region $box -soft
}

# taps
# Rows stop 2 um short of each macro; every row piece keeps a tap within 14 um.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2

save_design 1_floorplan
