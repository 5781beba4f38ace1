# Yecla-LRR derate check

set check_name "aging"
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Record every derate that the constraints set, then pass it on. A later call for the same object, kind and
# edge replaces an earlier one, as in the timer.
array set derates {}
rename ::set_timing_derate ::check_set_timing_derate
proc ::set_timing_derate {args} {
    set flags {}
    set rest {}
    foreach word $args {
        if {[string match -* $word]} { lappend flags $word } else { lappend rest $word }
    }
    set value [lindex $rest 0]
    set objects [lrange $rest 1 end]
    if {![string is double -strict $value]} { error "set_timing_derate: no derate value in '$args'" }

    set kinds [lmap kind {cell_delay net_delay cell_check} { if {"-$kind" in $flags} { set kind } else continue }]
    if {![llength $kinds]} { set kinds {cell_delay net_delay} }
    set sides [lmap side {early late} { if {"-$side" in $flags} { set side } else continue }]
    if {![llength $sides]} { set sides {early late} }
    set names [list design]
    if {[llength $objects]} {
        set names {}
        foreach group $objects {
            foreach object $group { lappend names [get_name $object] }
        }
        if {![llength $names]} { error "set_timing_derate $args: its object list is empty" }
    }
    foreach kind $kinds {
        foreach side $sides {
            foreach name $names { set ::derates($kind,$side,$name) $value }
        }
    }
    uplevel 1 [list ::check_set_timing_derate {*}$args]
}

source [file dirname [info script]]/load_layout.tcl

# expected derates for the corner
set late_cell [expr {$role eq "slow" ? 1.1025 : 1.05}]
set expected [list \
    cell_delay,early,design 0.95 cell_delay,late,design $late_cell \
    net_delay,early,design 0.95 net_delay,late,design 1.05]
foreach sram $srams {
    lappend expected cell_delay,early,$sram [expr {0.95 * 0.90}] cell_delay,late,$sram [expr {$late_cell * 1.10}]
}

# Take a macro's derate from its master, or else from every instance of it.
proc derate_of {kind side object} {
    if {[info exists ::derates($kind,$side,$object)]} { return $::derates($kind,$side,$object) }
    if {$object eq "design"} { return "" }
    set values {}
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $object"] {
        if {![info exists ::derates($kind,$side,[get_name $inst])]} { return "" }
        lappend values $::derates($kind,$side,[get_name $inst])
    }
    if {[llength [lsort -unique $values]] != 1} { return "" }
    return [lindex $values 0]
}

# compare
set failures 0
foreach {key want} $expected {
    lassign [split $key ,] kind side object
    set label "$kind $side on [expr {$object eq "design" ? "every cell and net" : $object}]"
    set found [derate_of $kind $side $object]
    if {$found eq ""} {
        puts "FAIL $mode $corner $label: not set, expected $want"
        incr failures
    } elseif {abs($found - $want) > 1e-6} {
        puts [format "FAIL %s %s %s: %.6g, expected %.6g" $mode $corner $label $found $want]
        incr failures
    } else {
        puts [format "PASS %s %s %s: %.6g" $mode $corner $label $found]
    }
}

# Every macro master must be in the layout, or its derate would prove nothing.
foreach sram $srams {
    if {![llength [get_cells -quiet -hierarchical -filter "ref_name == $sram"]]} {
        puts "FAIL $mode $corner: no instance of $sram in the layout"
        incr failures
    }
}

if {$failures} { check_fail "$failures derates wrong at $corner in $mode" }
puts "$check_name: PASS $corner $mode"
