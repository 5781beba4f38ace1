# Yecla-LRR clock slew check

set check_name "clock slew"
source [file dirname [info script]]/load_layout.tcl
set limit [check_env CHECK_SLEW_LIMIT 0.5]
set report_file [check_env CHECK_REPORT]
set clock_names {core_clk hclk}

# Walk each tree from its port through buffers, inverters, muxes and clock gates, down to the register, latch and
# macro pins. The timer marks only the sinks as clock pins, not the gate outputs, so the walk is done here.
set passing {^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlybuf|clkdlybuf|mux2|mux2i|sdlclkp|dlclkp)}
foreach name $clock_names {
    if {[llength [get_clocks -quiet $name]] == 0} { check_fail "the constraints define no clock $name" }
    set pins($name) {}
    set nets {}
    foreach port [get_property [get_clocks $name] sources] {
        lappend pins($name) [list $port port]
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { check_fail "clock port [get_full_name $port] has no net" }
        lappend nets [get_nets [[$bterm getNet] getName]]
    }
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        # An output that drives nothing gives the null net.
        if {$net eq "NULL"} continue
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} continue
        dict set seen $net_name 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [$pin instance]
            if {$inst eq "NULL"} continue
            set cell [get_property $inst ref_name]
            lappend pins($name) [list $pin $cell]
            if {![regexp $passing $cell]} continue
            # A clock gate passes only its clock pin, not its enables.
            if {[regexp {clkp} $cell] && [get_property $pin lib_pin_name] ne "CLK"} continue
            foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                lappend pins($name) [list $output $cell]
                lappend nets {*}[get_nets -quiet -of_objects $output]
            }
        }
    }
}

# read the worst slew of each pin
set channel [open $report_file w]
puts $channel "# $corner $mode, clock pin slew limit $limit ns, parasitics $parasitics"
puts $channel [format "%-9s %-8s %-30s %s" clock slew_ns cell pin]
set failures 0
foreach name $clock_names {
    if {[llength $pins($name)] == 0} { check_fail "no pin of $name's tree found" }
    set worst 0.0
    set worst_pin ""
    set over 0
    set rows {}
    foreach item $pins($name) {
        lassign $item pin cell
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} { check_fail "no slew at [get_full_name $pin]" }
        lappend rows [list $slew $cell [get_full_name $pin]]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} { incr over }
    }
    foreach row [lsort -real -decreasing -index 0 $rows] {
        lassign $row slew cell pin
        puts $channel [format "%-9s %-8.3f %-30s %s%s" $name $slew $cell $pin [expr {$slew > $limit ? "  OVER" : ""}]]
    }
    set verdict [expr {$over ? "FAIL" : "PASS"}]
    puts [format "%s %s %s %s: %d pins, worst %.3f ns at %s, %d over %.2f ns, margin %.3f ns" \
        $verdict $name $mode $corner [llength $pins($name)] $worst $worst_pin $over $limit [expr {$limit - $worst}]]
    incr failures $over
}
close $channel

if {$failures} { check_fail "$failures clock pins over $limit ns at $corner in $mode, see $report_file" }
puts "$check_name: PASS $corner $mode"
