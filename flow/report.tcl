# Yecla-LRR placed timing

source [file dirname [info script]]/setup.tcl
load_design 6_place
set reports $flow_dir/reports
file mkdir $reports

# constraint coverage
check_setup -verbose
check_setup -unconstrained_endpoints -verbose

# slow corner with aging
estimate_parasitics -placement
foreach clock {core_clk hclk} {
    report_checks -path_delay max -path_group $clock -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $reports/placed_setup_$clock.rpt
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 > $reports/placed_setup_groups.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_limits.rpt

# Sum the slack of failing endpoints in one path group.
proc group_slack {group} {
    set file [file join $::reports ${group}_ends.rpt]
    report_checks -path_delay max -path_group $group -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 > $file
    set worst ""
    set total 0.0
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> required actual slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} { set total [expr {$total + $slack}] }
        }
    }
    close $channel
    return [list $worst $total]
}

set summary [open $reports/placed_summary.txt w]
puts $summary "placed, slow corner ss_100C_1v60 with the aging derate"
foreach clock {core_clk hclk} {
    lassign [group_slack $clock] worst total
    puts $summary [format "%-10s WNS %8.3f ns  TNS %10.3f ns" $clock $worst $total]
}
close $summary
puts [exec cat $reports/placed_summary.txt]
