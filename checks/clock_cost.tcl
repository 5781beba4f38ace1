# Yecla-LRR clock tree cost report

set check_name "clock cost"
source [file dirname [info script]]/load_layout.tcl
set report_file [check_env CHECK_REPORT]
set path_count [check_env CHECK_PATH_COUNT 20]
set channel [open $report_file w]

# Print a line to the log and the report.
proc say {line} {
    puts $line
    puts $::channel $line
}

# latency and skew of each tree
foreach name {core_clk hclk} {
    if {[llength [get_clocks -quiet $name]] == 0} { check_fail "the constraints define no clock $name" }
    set latencies {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_clock] != 1} continue
        if {[string match *clkp_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set clocks [get_property $pin clocks]
        if {[lsearch -exact [lmap clock $clocks { get_full_name $clock }] $name] < 0} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        lappend latencies $arrival
    }
    if {![llength $latencies]} { check_fail "no register clock pin of $name has an arrival" }
    set latencies [lsort -real $latencies]
    say [format "%s %s %s: %d register clock pins, latency %.3f to %.3f ns, spread %.3f ns" $name $mode $corner \
        [llength $latencies] [lindex $latencies 0] [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
}

# What the tree costs the worst setup ends: their slack with ideal clocks less their slack through the
# tree, which is the skew that each end is charged after the reconvergence credit, and the part of it
# that goes when the clock paths are not derated, which is the derate on the latency that launch and
# capture don't share.
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count [expr {4 * $path_count}] -endpoint_path_count 1 -sort_by_slack] {
    if {[$end is_output_delay] || [$end is_gated_clock] || [$end is_latch_check] || ![$end is_check]} continue
    lappend ends [get_full_name [$end pin]]
    if {[llength $ends] >= $path_count} break
}
if {![llength $ends]} { check_fail "no register setup end was found" }

proc slacks {ends} {
    set result [dict create]
    foreach name $ends {
        set slack [get_property [get_pins $name] slack_max]
        if {$slack eq "" || $slack eq "INF"} { check_fail "no setup slack at $name" }
        dict set result $name $slack
    }
    return $result
}
set through_tree [slacks $ends]
foreach edge {-early -late} {
    set_timing_derate $edge -clock -cell_delay 1.0
    set_timing_derate $edge -clock -net_delay 1.0
}
set not_derated [slacks $ends]
unset_propagated_clock [all_clocks]
set ideal [slacks $ends]

say [format "%-56s %8s %8s %8s" "worst setup ends, $mode $corner" slack tree derate]
set tree_total 0.0
set derate_total 0.0
set derate_worst 0.0
foreach name $ends {
    set slack [dict get $through_tree $name]
    set tree [expr {[dict get $ideal $name] - $slack}]
    set derate [expr {[dict get $not_derated $name] - $slack}]
    say [format "%-56s %8.3f %8.3f %8.3f" $name $slack $tree $derate]
    set tree_total [expr {$tree_total + $tree}]
    set derate_total [expr {$derate_total + $derate}]
    set derate_worst [expr {max($derate_worst, $derate)}]
}
set count [llength $ends]
say [format "clock cost: %s %s: the tree costs the %d worst setup ends %.3f ns on average, of which the derate on unshared latency is %.3f ns (at most %.3f ns)" \
    $mode $corner $count [expr {$tree_total / $count}] [expr {$derate_total / $count}] $derate_worst]
close $channel
