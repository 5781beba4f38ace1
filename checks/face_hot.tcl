# Yecla-LRR hot SRAM read check

set check_name "face hot"
source [file dirname [info script]]/load_layout.tcl
set scale [check_env CHECK_READ_SCALE 13]
set report_file [check_env CHECK_REPORT]
set passing {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|bufinv|bufbuf|dlygate|dlymetal)}

# Follow a read data pin through buffers to the flip-flop data pins that it reaches.
proc face_pins {pin} {
    set found {}
    set nets [get_nets -quiet -of_objects $pin]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [$load instance]
            if {$inst eq "NULL"} continue
            set cell [get_property $inst ref_name]
            # Antenna diodes load the read data without being registers.
            if {[string match *__diode_* $cell]} continue
            if {[regexp $::passing $cell]} {
                lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
            } else {
                lappend found $load
            }
        }
    }
    return $found
}

set srams [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $srams] != 8} { check_fail "found [llength $srams] SRAM macros, expected 8" }

# Scale each read arc to the hot read time. The constraints' derates still apply on top.
set channel [open $report_file w]
puts $channel "# $corner $mode, clk1 to dout1 at $scale times its typical delay, parasitics $parasitics"
set failures 0
set worst_all ""
foreach sram $srams {
    set name [get_full_name $sram]
    set clock_pin [get_pins $name/clk1]
    set typical 0.0
    set faces {}
    foreach data_pin [get_pins $name/dout1*] {
        set edges [get_timing_edges -from $clock_pin -to $data_pin]
        if {![llength $edges]} { check_fail "no clk1 to [get_full_name $data_pin] arc" }
        foreach edge $edges {
            foreach transition {rise fall} {
                set delay [get_property $edge delay_max_$transition]
                if {![string is double -strict $delay]} { check_fail "no delay on the arc to [get_full_name $data_pin]" }
                set typical [expr {max($typical, $delay)}]
                set_assigned_delay -cell -from $clock_pin -to $data_pin -max -$transition [expr {$scale * $delay}]
            }
        }
        lappend faces {*}[face_pins $data_pin]
    }
    if {![llength $faces]} { check_fail "no face register behind $name/dout1" }

    # worst setup slack at the face registers
    set worst ""
    set worst_pin ""
    foreach pin $faces {
        set inst [$pin instance]
        if {![regexp {df|dl} [get_property $inst ref_name]]} {
            check_fail "[get_full_name $pin] is behind $name/dout1 with logic in front of its register"
        }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} { check_fail "no setup slack at [get_full_name $pin]" }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
    set line [format "%s %-26s read %.3f ns typical, %.3f ns hot, %d face registers, worst slack %.3f ns at %s" \
        $verdict $name $typical [expr {$scale * $typical}] [llength $faces] $worst $worst_pin]
    puts $line
    puts $channel $line
    if {$worst < 0} { incr failures }
    if {$worst_all eq "" || $worst < $worst_all} { set worst_all $worst }
}

# worst read path in full
puts $channel ""
close $channel
with_output_to_variable paths {
    report_checks -path_delay max -through [get_pins -hierarchical */dout1*] -group_path_count 1 -digits 3 \
        -fields {slew capacitance}
}
set channel [open $report_file a]
puts $channel $paths
close $channel

if {$failures} { check_fail "$failures SRAMs with negative slack at their face registers, worst $worst_all ns" }
puts [format "%s: PASS worst face register slack %.3f ns at %s times the typical read" $check_name $worst_all $scale]
