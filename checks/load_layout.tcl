# Yecla-LRR layout session for the checks

# Stop the session with a message that the make target shows.
proc check_fail {message} {
    puts "$::check_name: FAIL $message"
    exit 1
}

proc check_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    check_fail "the variable $name is not set"
}

set pdk_root [check_env PDK_ROOT /opt/pdk]
set platform [check_env FLOW_HOME /opt/orfs/flow]/platforms/sky130hd
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corner [check_env CHECK_CORNER]
set mode [check_env CHECK_MODE]
set layout [check_env CHECK_DEF]
set sdc_files [check_env CHECK_SDC]
set views [check_env FLOW_VIEWS build/flow/views]

# corner roles as the sign-off names them
set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
if {![dict exists $roles $corner]} { check_fail "unknown corner $corner, expected one of [dict keys $roles]" }
set role [dict get $roles $corner]

foreach file [concat $layout $sdc_files] {
    if {![file readable $file]} { check_fail "missing input $file" }
}

# physical views
puts "$check_name: reading $layout at $corner, mode $mode"
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
    if {![file readable $views/$sram.lef]} { check_fail "missing SRAM view $views/$sram.lef" }
    read_lef $views/$sram.lef
}

# timing views
read_liberty $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram $srams {
    read_liberty $pdk_root/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
# An OpenROAD database can stand in for the DEF, which loads faster in repeated runs.
if {[file extension $layout] eq ".odb"} {
    set reader read_db
} else {
    set reader read_def
}
if {[catch { $reader $layout } message]} { check_fail "cannot read $layout: $message" }

# parasitics
# A routed layout brings its extracted SPEF. A placed one gets wires estimated from the placement.
set spef [check_env CHECK_SPEF none]
source $platform/setRC.tcl
if {$spef ne "none"} {
    if {![file readable $spef]} { check_fail "missing input $spef" }
    read_spef $spef
    set parasitics "extracted from $spef"

    # Stop where a loaded net lacks its parasitics, because the timer would then guess its wires.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing {}
    set section ""
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
            set section [expr {$partial eq "" ? "none" : "partial"}]
        } elseif {[regexp {^ (\S+)$} $line -> driver] && $section eq "partial"} {
            lappend missing "$driver (partly)"
        } elseif {[regexp {^ (\S+)$} $line -> driver] && $section eq "none"} {
            set block [ord::get_db_block]
            set term [expr {[string first / $driver] < 0 ? [$block findBTerm $driver] : [$block findITerm $driver]}]
            set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
            if {$net ne "NULL" && [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} {
                lappend missing $driver
            }
        }
    }
    if {[llength $missing]} {
        check_fail "[llength $missing] loaded nets lack parasitics in $spef, such as [lrange $missing 0 4]"
    }
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# Read the constraints as the sign-off does, with its variables set and the helper from its own folder.
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
# Clocks are propagated once the tree is built. A placed layout has none, so its clocks stay ideal and the
# port budgets count from the clock edge, as in the flow before the tree.
set clocks [check_env CHECK_CLOCKS propagated]
if {$clocks ni {propagated ideal}} { check_fail "CHECK_CLOCKS is $clocks, expected propagated or ideal" }
set ::clock_tree_built [expr {$clocks eq "propagated"}]
foreach file $sdc_files {
    if {[catch { uplevel #0 [list source $file] } message]} { check_fail "cannot read $file: $message" }
}
sta::set_analysis_type_cmd on_chip_variation

foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    if {$clocks eq "propagated"} { set_propagated_clock $clock } else { unset_propagated_clock $clock }
}
puts "$check_name: constraints [join $sdc_files {, }] read with SIGNOFF_ROLE $role, parasitics $parasitics, $clocks clocks"
