# Yecla-LRR pins

source [file dirname [info script]]/setup.tcl
load_design 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the ports whose names match a pattern.
proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^($pattern)(\\\[\\d+\\\])?\$" [$bterm getName]]} { lappend names [$bterm getName] }
    }
    if {![llength $names]} { error "no port matches $pattern" }
    return $names
}

# find the logic band and the free edge ends
set band_bottom 0
set band_top [[$block getDieArea] yMax]
set row_end 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set band_top [expr {min($band_top, [$box yMin])}]
    } else {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
    set row_end [expr {max($row_end, [$box xMax])}]
}
set die [$block getDieArea]
set band [format "%.2f-%.2f" [expr {$band_bottom / double($dbu) + 20}] [expr {$band_top / double($dbu) - 20}]]
set east_end [format "%.2f-%.2f" [expr {$row_end / double($dbu) + 20}] [expr {[$die xMax] / double($dbu) - 20}]]
puts "logic band $band um, free edge $east_end um"

# core clock
# The pin stands at the middle of the north edge, over the gap between the wire-position and road-constant
# macros of the north row, where the trunk enters the band.
set wire [[$block findInst u_wire_pos0.u_macro] getBBox]
set road [[$block findInst u_road_const0.u_macro] getBBox]
set clock_x [expr {([$wire xMax] + [$road xMin]) / 2.0 / $dbu}]
set die_height [expr {[$die yMax] / double($dbu)}]
place_pin -pin_name core_clk -layer met2 -location [list $clock_x $die_height] -force_to_die_boundary

# sides
set_io_pin_constraint -region left:$band -group -pin_names [ports {cand_[a-z]+}]
set_io_pin_constraint -region left:$band -group -pin_names [ports {hit_[a-z]+}]
set_io_pin_constraint -region right:$band -group -pin_names [ports {res_[a-z0-9]+}]
set_io_pin_constraint -region bottom:$east_end -pin_names [ports {hclk|hresetn|hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hreadyout|hresp|hrdata}]
set_io_pin_constraint -region top:$east_end -pin_names [ports {core_rst_n|scan_en|test_mode|scan_in|scan_out}]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

save_design 2_pins
