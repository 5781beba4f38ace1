# Yecla-LRR core reset withdrawal check

set check_name "reset withdrawal"
source [file dirname [info script]]/load_layout.tcl
set report_file [check_env CHECK_REPORT]

# arrival of core_rst_n after its core_clk edge that the constraints assume
if {![info exists ::withdrawal_arrival]} { check_fail "the constraints set no withdrawal_arrival" }

# Time each withdrawal from core_rst_n through the clears. A port without such a path fails, because the
# timer then does not follow the clear arcs and the withdrawal is not timed at all.
set rows {}
set failures {}
foreach port {cand_ready hit_ready res_valid} {
    set paths [find_timing_paths -from [get_ports core_rst_n] -to [get_ports $port] -path_delay max]
    if {![llength $paths]} {
        lappend failures "$port: no path from core_rst_n"
        continue
    }
    set path [lindex $paths 0]
    set delay [sta::time_sta_ui [$path data_arrival_time]]
    set required [sta::time_sta_ui [$path data_required_time]]
    set slack [sta::time_sta_ui [$path slack]]
    set latest [expr {$::withdrawal_arrival + $slack}]
    set row [format "%s: withdrawal %.3f ns, required %.3f ns, slack %.3f ns, core_rst_n may reach its pin at most %.3f ns after a core_clk edge" \
        $port $delay $required $slack $latest]
    puts "$check_name: $row"
    lappend rows $row
    if {$slack < 0} { lappend failures [format "%s: slack %.3f ns" $port $slack] }
}

set channel [open $report_file w]
puts $channel "core reset withdrawal, mode $mode, corner $corner, layout $layout"
puts $channel "core_rst_n assumed at its pin $::withdrawal_arrival ns after a core_clk edge"
foreach row $rows { puts $channel $row }
foreach failure $failures { puts $channel "FAIL $failure" }
close $channel

if {[llength $failures]} { check_fail "$corner: [join $failures {; }]" }
puts "PASS $check_name at $corner: every withdrawal leaves its port within its output budget"
