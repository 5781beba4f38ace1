# Yecla-LRR timing view check

# Stop the session with a message that the make target shows.
proc fail {message} {
    puts "view timing: FAIL $message"
    exit 1
}

proc env_of {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    fail "the variable $name is not set"
}

set top yecla_lrr
set pdk_root [env_of PDK_ROOT /opt/pdk]
set corner [env_of VIEW_CORNER]
set handoff [env_of VIEW_HANDOFF]
set model [env_of VIEW_MODEL]
set report [env_of VIEW_REPORT]
set step [env_of VIEW_STEP]
if {$step ni {flat model}} { fail "VIEW_STEP is $step, expected flat or model" }
set flat_file [file rootname $report].flat
set views [env_of FLOW_VIEWS build/flow/views]
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set libraries {slow ss_100C_1v60 fast ff_n40C_1v95}
if {![dict exists $libraries $corner]} { fail "unknown corner $corner, expected one of [dict keys $libraries]" }
set cell_library $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $libraries $corner].lib
set netlist $handoff/$top.v
set spef $handoff/$top.spef
set sdc $handoff/${top}_func_$corner.sdc
foreach file [concat $cell_library $netlist $spef $sdc $model [lmap sram $srams { string cat $views/$sram.lib }]] {
    if {![file readable $file]} { fail "missing input $file" }
}

# Tolerance of every compared figure, in ns
# The model holds each arc as a table over clock slew, data slew and output load, and the flat run falls
# between its points; the worst difference seen was 26 ps, on a hold constraint at the slow corner. 50 ps
# covers that and stays under half of the 0.1 ns by which a figure must move with aging to be judged for it.
set tolerance 0.050
# The aging factor on late cell delays of the slow corner, which the model must carry
set aging [expr {$corner eq "slow" ? 1.05 : 1.0}]

# Split the constraints into the lines that hold for the block alone and those that also hold on the model's
# boundary. Port budgets, uncertainty and driving cells are left out, and each port is timed from its clock
# edge with no delay, so that the slack reads the setup and hold constraint of an input and the clock to
# output of an output.
set channel [open $sdc]
set text [read $channel]
close $channel
set flat_lines {}
set boundary_lines {}
set port_clock {}
foreach command [split [string map [list "\\\n" " "] $text] "\n"] {
    set command [string trim $command]
    if {$command eq "" || [string index $command 0] eq "#"} continue
    regexp {^(\S+)} $command -> verb
    if {$verb in {set_input_delay set_output_delay}} {
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $command -> clock port]} {
            fail "cannot read the port delay '$command'"
        }
        dict set port_clock $port $clock
        continue
    }
    if {$verb in {set_driving_cell set_clock_uncertainty set_propagated_clock current_design}} continue
    lappend flat_lines $command
    if {$verb in {create_clock set_load set_case_analysis}} { lappend boundary_lines $command }
    if {$verb eq "set_timing_derate" && ![string match {*\[*} $command]} { lappend boundary_lines $command }
    if {$verb in {set_max_delay set_min_delay set_false_path set_multicycle_path}
        && ![regexp {get_pins|get_cells|get_nets} $command]} { lappend boundary_lines $command }
}
if {![dict size $port_clock]} { fail "no port delays in $sdc" }
puts "view timing: $corner corner, [dict size $port_clock] ports with a clock in $sdc, tolerance $tolerance ns"

proc is_input {port} { expr {[get_property [get_ports $port] direction] eq "input"} }

proc apply_constraints {lines propagated} {
    foreach command $lines {
        if {[catch { uplevel #0 $command } message]} { fail "cannot apply '$command': $message" }
    }
    foreach {port clock} $::port_clock {
        if {[get_ports -quiet $port] eq ""} { fail "no port $port" }
        if {[is_input $port]} {
            set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
        } else {
            set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
        }
    }
    if {$propagated} { set_propagated_clock [all_clocks] }

    # Leave the core reset's withdrawal out of the outputs' figures. The model carries it as arcs from
    # core_rst_n, which the flat block times only with clear arcs on, and the withdrawal and view arc
    # checks judge it, while the figures here are clock to output.
    if {[get_ports -quiet core_rst_n] ne ""} {
        set_false_path -from [get_ports core_rst_n] -to [all_outputs]
    }
}

# Read the worst setup and hold figure of each port: for an input its setup and hold constraint, for an
# output its latest and earliest clock to output.
proc port_figures {} {
    set figures {}
    foreach {port clock} $::port_clock {
        set period [get_property [get_clocks $clock] period]
        set input [is_input $port]
        set values {}
        foreach side {max min} {
            set slack [get_property [get_ports $port] slack_$side]
            # The timer gives a slack of 0 to a port without a path, so such a port is asked for its paths.
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                set slack untimed
            } elseif {$slack == 0} {
                set direction [expr {$input ? "-from" : "-to"}]
                if {![llength [find_timing_paths $direction [get_ports $port] -path_delay $side]]} { set slack untimed }
            }
            if {$slack eq "untimed"} {
                lappend values untimed
            } elseif {$side eq "max"} {
                lappend values [expr {$period - $slack}]
            } else {
                lappend values [expr {$input ? -$slack : $slack}]
            }
        }
        dict set figures $port $values
    }
    return $figures
}

# flat block with its parasitics
if {$step eq "flat"} {
    puts "view timing: flat block from $netlist with $spef"
    read_liberty $cell_library
    foreach sram $srams { read_liberty $views/$sram.lib }
    read_verilog $netlist
    link_design $top
    read_spef $spef
    apply_constraints $flat_lines 1
    set flat [port_figures]
    set fresh $flat

    # Take the aging factor off the late cell derates for a fresh run of the same corner.
    if {$aging != 1.0} {
        set changed 0
        foreach command $flat_lines {
            if {![regexp {^set_timing_derate\s} $command]} continue
            if {![regexp {\s-late\s} $command] || ![regexp {\s-cell_delay\s} $command]} continue
            if {![regexp {^([^\[]*?\s)([0-9]+\.?[0-9]*)(\s.*)?$} $command -> head value tail]} {
                fail "cannot read the derate '$command'"
            }
            uplevel #0 "$head[expr {$value / $aging}]$tail"
            incr changed
        }
        if {!$changed} { fail "no late cell derate in $sdc" }
        set fresh [port_figures]
        puts "view timing: flat block timed again with $changed late cell derates divided by $aging"
    }

    # Mark the inputs whose worst setup path ends on the other clock. The crossing bound ignores clock latency,
    # which the model holds inside its arcs, so the model cannot show such a path as the block times it.
    set channel [open $flat_file w]
    set crossings 0
    foreach {port clock} $port_clock {
        set crossing 0
        if {[is_input $port] && [lindex [dict get $flat $port] 0] ne "untimed"} {
            # The timer returns the worst path of each path group, recovery and bounded paths in groups of
            # their own, so take the one with the least slack.
            set path ""
            foreach candidate [find_timing_paths -from [get_ports $port] -path_delay max] {
                if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
            }
            set crossing [expr {[get_name [get_property $path endpoint_clock]] ne $clock}]
            incr crossings $crossing
        }
        puts $channel [list $port [is_input $port] $crossing {*}[dict get $flat $port] {*}[dict get $fresh $port]]
    }
    close $channel
    puts "view timing: flat figures in $flat_file, $crossings inputs whose worst setup path crosses to the other clock"
    exit 0
}

# wrapper that holds the block as its timing model
if {![file readable $flat_file]} { fail "missing flat figures $flat_file, run the flat step first" }
puts "view timing: model $model"
read_liberty $model
set cell [get_lib_cells -quiet */$top]
if {$cell eq ""} { fail "$model holds no cell $top" }
set singles {}
set buses {}
foreach port [get_lib_pins -of_objects $cell] {
    set name [get_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
        dict set directions $bus $direction
    } else {
        dict set singles $name $direction
    }
}
foreach bus [dict keys $buses] { dict unset singles $bus }
set declarations {}
set connections {}
foreach {name direction} $singles {
    lappend declarations "    $direction $name"
    lappend connections "        .$name\($name\)"
}
foreach {bus bits} $buses {
    lappend declarations "    [dict get $directions $bus] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus"
    lappend connections "        .$bus\($bus\)"
}
set wrapper [file rootname $report]_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${top}_wrapper (\n[join $declarations ",\n"]\n);\n    $top u_block (\n[join $connections ",\n"]\n    );\nendmodule"
close $channel
read_verilog $wrapper
link_design ${top}_wrapper

# The model's delay arcs carry no derate, as any library cell, so the corner's derates apply to them here as
# the top applies them. Its checks already hold the block's derates. The clocks are propagated, because with
# ideal clocks the timer would take the block's own clock tree delay off its checks.
apply_constraints $boundary_lines 1
set wrapped [port_figures]

# compare
set channel [open $flat_file]
set flat {}
foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line port input crossing setup hold fresh_setup fresh_hold
    dict set flat $port [list $input $crossing $setup $hold $fresh_setup $fresh_hold]
}
close $channel
if {[dict size $flat] != [dict size $port_clock]} { fail "$flat_file holds [dict size $flat] ports, expected [dict size $port_clock]" }

set channel [open $report w]
puts $channel [format "%-16s %-8s %10s %10s %10s %10s" port figure flat model difference fresh]
set misses 0
set aging_shown 0
set compared 0
set worst {0 ""}
foreach {port clock} $port_clock {
    lassign [dict get $flat $port] input crossing flat_setup flat_hold fresh_setup fresh_hold
    foreach name {setup hold} flat_value [list $flat_setup $flat_hold] model_value [dict get $wrapped $port] \
        fresh_value [list $fresh_setup $fresh_hold] {
        set figure [expr {$input ? $name : ($name eq "setup" ? "latest" : "earliest")}]
        if {$flat_value eq "untimed" || $model_value eq "untimed"} {
            puts $channel [format "%-16s %-8s %10s %10s" $port $figure $flat_value $model_value]
            if {$flat_value ne $model_value} {
                puts "FAIL $port $figure: flat $flat_value, model $model_value"
                incr misses
            }
            continue
        }
        if {$crossing && $name eq "setup"} {
            puts $channel [format "%-16s %-8s %10.3f %10.3f %10s crosses to the other clock, not compared" \
                $port $figure $flat_value $model_value ""]
            puts [format "view timing: %s setup crosses to the other clock under a bound that ignores clock latency, not compared (flat %.3f ns, model %.3f ns)" \
                $port $flat_value $model_value]
            continue
        }
        incr compared
        set difference [expr {$model_value - $flat_value}]
        puts $channel [format "%-16s %-8s %10.3f %10.3f %10.3f %10.3f" $port $figure $flat_value $model_value \
            $difference $fresh_value]
        if {abs($difference) > [lindex $worst 0]} { set worst [list [expr {abs($difference)}] "$port $figure"] }
        if {abs($difference) > $tolerance} {
            puts [format "FAIL %s %s: flat %.3f ns, model %.3f ns" $port $figure $flat_value $model_value]
            incr misses
        }
        # Wherever the aged and the fresh flat runs lie apart, the model must be the nearer to the aged one.
        if {$aging != 1.0 && abs($flat_value - $fresh_value) > 2 * $tolerance} {
            if {abs($model_value - $flat_value) < abs($model_value - $fresh_value)} {
                incr aging_shown
            } else {
                puts [format "FAIL aging at %s %s: model %.3f ns, aged %.3f ns, fresh %.3f ns" \
                    $port $figure $model_value $flat_value $fresh_value]
                incr misses
            }
        }
    }
}
close $channel
puts [format "view timing: %d figures compared, worst difference %.3f ns (%s), report %s" $compared {*}$worst $report]
if {$aging != 1.0} {
    if {!$aging_shown} { puts "FAIL aging: no figure tells the aged flat run from the fresh one"; incr misses }
    puts "view timing: $aging_shown figures tell the aged flat run from the fresh one, and the model follows the aged"
}
if {$misses} { fail "$misses figures differ by more than $tolerance ns or miss the aging" }
puts "PASS $corner model within $tolerance ns of the flat block"
