# Yecla-LRR clock gate enable check

set check_name "gate enable"
source [file dirname [info script]]/load_layout.tcl
set report_file [check_env CHECK_REPORT]

# name patterns of the two gate classes
set classes {inferred instantiated}
set patterns {
    inferred     {(^|\.)clockgate\$_\d+(_\d+)?$}
    instantiated {(^|\.)u_cell(_\d+)?$}
}

# Return the slack and capture clock of the worst check at a pin, or nothing if the pin is not timed.
# Path ends give their slack in seconds, not in the library's ns.
proc worst_check {pin min_max} {
    set worst {}
    foreach end [find_timing_paths -to $pin -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_check] || [$end target_clk] eq "NULL"} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_name [$end target_clk]]]
        }
    }
    return $worst
}

# find the gates
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
puts "$check_name: [llength $gates] sdlclkp instances in $layout"
if {![llength $gates]} { check_fail "no sdlclkp instance in $layout" }
foreach class $classes {
    set count($class) 0
    foreach side {setup hold} {
        set worst($class,$side) ""
        set worst_pin($class,$side) ""
    }
}

# time each enable against the clock at the gate's own clock pin
set rows {}
set untimed {}
set strangers {}
foreach gate $gates {
    set name [get_full_name $gate]
    set class ""
    foreach {candidate pattern} $patterns {
        if {[regexp $pattern $name]} { set class $candidate }
    }
    if {$class eq ""} {
        lappend strangers $name
        continue
    }
    incr count($class)

    set enable ""
    set clock_pin ""
    foreach pin [get_pins -of_objects $gate] {
        switch [get_property $pin lib_pin_name] {
            GATE { set enable $pin }
            CLK { set clock_pin $pin }
        }
    }
    if {$enable eq "" || $clock_pin eq ""} { check_fail "$name lacks its GATE or CLK pin" }
    set enable_name [get_full_name $enable]
    set own_clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
    if {![llength $own_clocks]} {
        lappend untimed "$enable_name (no clock at CLK)"
        continue
    }

    set slacks {}
    foreach side {setup hold} min_max {max min} {
        set check [worst_check $enable $min_max]
        if {![llength $check]} {
            lappend untimed "$enable_name (no $side check against a clock)"
            break
        }
        lassign $check slack clock
        if {$clock ni $own_clocks} {
            lappend untimed "$enable_name ($side against $clock, CLK has [join $own_clocks {, }])"
            break
        }
        lappend slacks $slack
        if {$worst($class,$side) eq "" || $slack < $worst($class,$side)} {
            set worst($class,$side) $slack
            set worst_pin($class,$side) $enable_name
        }
    }
    if {[llength $slacks] == 2} { lappend rows [list {*}$slacks $class [join $own_clocks ,] $enable_name] }
}

# write every timed enable, worst setup first
set channel [open $report_file w]
puts $channel "# $corner $mode, GATE pin checks against the gate's own clock, parasitics $parasitics"
puts $channel [format "%-10s %-10s %-13s %-8s %s" setup_ns hold_ns class clock pin]
foreach row [lsort -real -index 0 $rows] {
    lassign $row setup hold class clock pin
    puts $channel [format "%-10.3f %-10.3f %-13s %-8s %s" $setup $hold $class $clock $pin]
}
close $channel

# judge each class
set failures 0
foreach class $classes {
    if {!$count($class)} {
        puts "FAIL $class $mode $corner: no $class clock gate found"
        incr failures
        continue
    }
    if {$worst($class,setup) eq "" || $worst($class,hold) eq ""} {
        puts "FAIL $class $mode $corner: $count($class) gates, none with a timed enable"
        incr failures
        continue
    }
    set negative [expr {$worst($class,setup) < 0 || $worst($class,hold) < 0}]
    puts [format "%s %s %s %s: %d gates, setup worst %.3f ns at %s, hold worst %.3f ns at %s" \
        [expr {$negative ? "FAIL" : "PASS"}] $class $mode $corner $count($class) \
        $worst($class,setup) $worst_pin($class,setup) $worst($class,hold) $worst_pin($class,hold)]
    incr failures $negative
}
if {[llength $untimed]} {
    puts "FAIL untimed $mode $corner: [llength $untimed] GATE pins without timing, such as [lrange $untimed 0 4]"
    incr failures
}
if {[llength $strangers]} {
    puts "FAIL unnamed $mode $corner: [llength $strangers] sdlclkp instances fit neither class, such as [lrange $strangers 0 4]"
    incr failures
}

if {$failures} { check_fail "$failures findings at $corner in $mode, see $report_file" }
puts "$check_name: PASS $corner $mode"
