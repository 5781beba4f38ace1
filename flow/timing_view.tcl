# Yecla-LRR timing view of one corner

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_design $::env(FLOW_FINAL)
set handoff $::env(FLOW_HANDOFF)
set out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : $handoff}]
set corner $::env(VIEW_CORNER)
set names {slow ss_100C_1v60 fast ff_n40C_1v95}
if {![dict exists $names $corner]} { error "no timing view for corner $corner" }
set view $cell_kit/lib/sky130_fd_sc_hd__[dict get $names $corner].lib
if {$corner ne "slow"} { read_liberty $view }
set ::env(FLOW_CORNER) $corner

# constraints by mode
# Each mode is written resolved at this corner, with the port budgets on their reference registers and the
# corner's derates, so that the files need neither the helper nor the corner variable.
set sources [dict create func [expr {[info exists ::env(VIEW_FUNC_SDC)] ? $::env(VIEW_FUNC_SDC) : $::env(FLOW_SDC)}] \
    shift constraints/shift.sdc]
dict for {mode source} $sources {
    read_sdc -mode $mode $source
    # the constraints that a metal-only fix adds
    if {$mode eq "func" && [info exists ::env(FLOW_EXTRA_SDC)] && $::env(FLOW_EXTRA_SDC) ne ""} {
        read_sdc -mode $mode $::env(FLOW_EXTRA_SDC)
    }
    write_sdc -mode $mode $out/${top}_${mode}_$corner.sdc
}

# Drop the port driving cells from the functional constraints of the model. They name the slow library and
# would add their delay to every arc of the view.
set channel [open $out/${top}_func_$corner.sdc]
set text [read $channel]
close $channel
set model_sdc $out/model_$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel [regsub -all -line {^set_driving_cell\s.*\n} $text ""]
close $channel

# Time this corner alone, with its own view and derates, so that the slow clock-to-output never stands in
# the fast view.
read_sdc -mode model $model_sdc
# Carry the core reset's withdrawal of cand_ready, hit_ready and res_valid as arcs from core_rst_n. The timer
# follows them only with clear arcs on, and those constraints make every other path through a clear false.
read_sdc -mode model constraints/reset_withdrawal.sdc
define_scene $corner -mode model -liberty [list $view {*}[lmap sram $srams { string cat $::env(FLOW_VIEWS)/$sram.lib }]]
set_propagated_clock [all_clocks]
read_spef $handoff/$top.spef
time_inputs_one_by_one
write_timing_model -scene $corner -library_name ${top}_$corner $out/${top}_$corner.lib
puts "timing view: $out/${top}_$corner.lib"
