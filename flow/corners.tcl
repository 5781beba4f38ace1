# Yecla-LRR timing corners

# Give each corner its own view and the SDC's derates for it, in a scene of its own, for the func mode and
# for scan shift. Setup is repaired at the aged slow corner, hold at every corner, the fresh fast one with the
# least delay, and clock slew is judged at the typical one. Shift needs scenes of its own because hclk and
# core_clk are timed together there, so hold from one tree to the other is checked only in that mode.
proc load_corners {} {
    global srams
    set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    set sram_libs [lmap sram $srams { string cat $::env(FLOW_VIEWS)/$sram.lib }]
    set shift_sdc [file dirname $::env(FLOW_SDC)]/shift.sdc
    set corners {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
    foreach {role name} [lrange $corners 2 end] { read_liberty $cell_lib/sky130_fd_sc_hd__$name.lib }
    foreach {mode sdc} [list "" $::env(FLOW_SDC) shift_ $shift_sdc] {
        foreach {role name} $corners {
            set view $cell_lib/sky130_fd_sc_hd__$name.lib
            set ::env(FLOW_CORNER) $role
            read_sdc -mode $mode$role $sdc
            define_scene $mode$role -mode $mode$role -liberty [list $view {*}$sram_libs]
            set_propagated_clock [all_clocks]
        }
    }
    set ::env(FLOW_CORNER) slow
    set_scene slow
}

# Print the worst setup and hold ends of each corner.
proc report_corners {} {
    foreach scene {slow typical fast shift_slow shift_typical shift_fast} {
        foreach side {max min} {
            puts "corner $scene, [expr {$side eq "max" ? "setup" : "hold"}]"
            report_checks -path_delay $side -scenes $scene -format end -group_path_count 3 -endpoint_path_count 1 -digits 3
        }
    }
}

# Repair slew, with a quarter in hand unless told otherwise, with the test inputs free in the func mode. Under case analysis their
# nets stay constant and the repair leaves them, while the sign-off holds them to the slew limit too.
proc repair_design_with_test_inputs {{margin 25}} {
    set test_inputs [get_ports {scan_en test_mode}]
    foreach mode {slow typical fast} {
        set_mode $mode
        unset_case_analysis $test_inputs
    }
    set_mode slow
    repair_design -case_ports -slew_margin $margin
    foreach mode {slow typical fast} {
        set_mode $mode
        set_case_analysis 0 $test_inputs
    }
    set_mode slow
}
