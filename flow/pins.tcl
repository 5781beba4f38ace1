# Yecla-LRR pins

source [file dirname [info script]]/setup.tcl
load_design 1_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# read the pin order
# Each side holds its layer and its pins in order, with buses written out bit by bit.
set order_file [file dirname [info script]]/pin_order.txt
set channel [open $order_file]
set side ""
set sides {}
foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^(west|east|south|north)\s+(met\d)$} $line -> side layer]} {
        if {[dict exists $sides $side]} { error "$order_file: side $side given twice" }
        dict set sides $side [list $layer {}]
        continue
    }
    if {$side eq ""} { error "$order_file: pins before the first side: $line" }
    set names [lindex [dict get $sides $side] 1]
    foreach word $line {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$bus\[$bit\]" }
        } elseif {[regexp {^\w+(\[\d+\])?$} $word]} {
            lappend names $word
        } else {
            error "$order_file: cannot read '$word'"
        }
    }
    dict set sides $side [list [lindex [dict get $sides $side] 0] $names]
}
close $channel

# match the order with the ports
set listed {}
dict for {side entry} $sides {
    foreach name [lindex $entry 1] {
        if {[$block findBTerm $name] eq "NULL"} { error "$order_file: $name is no port" }
        if {[dict exists $listed $name]} { error "$order_file: $name is listed twice" }
        dict set listed $name $side
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} { error "$order_file: port [$bterm getName] has no side" }
}

# find the logic band and the free edge ends
set band_bottom 0
set band_top [$die yMax]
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
set margin [expr {20 * $dbu}]
set regions [dict create \
    west [list [expr {$band_bottom + $margin}] [expr {$band_top - $margin}]] \
    east [list [expr {$band_bottom + $margin}] [expr {$band_top - $margin}]] \
    south [list [expr {$row_end + $margin}] [expr {[$die xMax] - $margin}]] \
    north [list [expr {$row_end + $margin}] [expr {[$die xMax] - $margin}]]]
puts [format "logic band %.2f-%.2f um, free edge %.2f-%.2f um" {*}[lmap value [concat [dict get $regions west] \
    [dict get $regions south]] { expr {$value / double($dbu)} }]]

# core clock
# The pin stands at the middle of the north edge, over the gap between the wire-position and road-constant
# macros of the north row, where the trunk enters the band. It must come first in the north order.
set north_pins [lindex [dict get $sides north] 1]
if {[lindex $north_pins 0] ne "core_clk"} { error "$order_file: core_clk must be the first pin of the north side" }
set wire [[$block findInst u_wire_pos0.u_macro] getBBox]
set road [[$block findInst u_road_const0.u_macro] getBBox]
set clock_x [expr {([$wire xMax] + [$road xMin]) / 2.0 / $dbu}]
place_pin -pin_name core_clk -layer [lindex [dict get $sides north] 0] -location [list $clock_x [expr {[$die yMax] / double($dbu)}]] \
    -force_to_die_boundary
dict set sides north [list [lindex [dict get $sides north] 0] [lrange $north_pins 1 end]]

# Place each side's pins every second track, centred in the side's region, so that the order on the die
# is exactly the order of the file.
dict for {side entry} $sides {
    lassign $entry layer names
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    lassign [dict get $regions $side] low high
    set free {}
    foreach track $tracks {
        if {$track >= $low && $track <= $high} { lappend free $track }
    }
    set needed [expr {2 * [llength $names] - 1}]
    if {$needed > [llength $free]} { error "$side side: [llength $names] pins need $needed tracks, the region has [llength $free]" }
    set first [expr {([llength $free] - $needed) / 2}]
    set index $first
    foreach name $names {
        set track [expr {[lindex $free $index] / double($dbu)}]
        switch $side {
            west { set location [list 0 $track] }
            east { set location [list [expr {[$die xMax] / double($dbu)}] $track] }
            south { set location [list $track 0] }
            north { set location [list $track [expr {[$die yMax] / double($dbu)}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index 2
    }
    puts [format "pins: %s side, %d on %s from %.2f to %.2f um" $side [llength $names] $layer \
        [expr {[lindex $free $first] / double($dbu)}] [expr {[lindex $free [expr {$index - 2}]] / double($dbu)}]]
}

save_design 2_pins
