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
# follows it only with clear arcs on, and the model then takes every clear arc, whatever the constraints make
# false. So every clear arc is disabled but those of the synchronizer and of the registers that the reset
# tree clears behind the three ports, and so is the synchronizer's clock arc, because its output falls only
# through its own clear.
set withdrawal_ports [get_ports {cand_ready hit_ready res_valid}]
set behind [dict create]
foreach pin [output_register_pins $withdrawal_ports] {
    dict set behind [get_full_name [get_cells -of_objects $pin]] 1
}
set synchronizer [get_cells {u_core_reset.held_n*}]
set tree [dict create [get_full_name $synchronizer] 1]
set queue [get_nets -of_objects [get_pins -of_objects $synchronizer -filter "direction == output"]]
set seen [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
            if {[dict exists $behind [get_full_name $cell]]} { dict set tree [get_full_name $cell] 1 }
        } elseif {[regexp {__(clk)?(buf|inv|mux2i|mux2)_} [get_property $cell ref_name]]} {
            lappend queue {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
}
set clears_sdc $flow_dir/timing_view_clears_$corner.sdc
set channel [open $clears_sdc w]
puts $channel "set_disable_timing -from CLK -to Q \[get_cells {[get_full_name $synchronizer]}\]"
set disabled 0
foreach pin [get_pins -hierarchical -filter "lib_pin_name == RESET_B || lib_pin_name == SET_B"] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $tree [get_full_name $cell]]} continue
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        puts $channel "set_disable_timing -from [get_property $pin lib_pin_name] -to [get_property $output lib_pin_name] \[get_cells {[get_full_name $cell]}\]"
        incr disabled
    }
}
close $channel
puts "timing view: [expr {[dict size $tree] - 1}] registers behind the withdrawal ports keep their clear arcs, $disabled clear arcs disabled"
read_sdc -mode model constraints/reset_withdrawal.sdc
read_sdc -mode model $clears_sdc
define_scene $corner -mode model -liberty [list $view {*}[lmap sram $srams { string cat $::env(FLOW_VIEWS)/$sram.lib }]]
set_propagated_clock [all_clocks]
read_spef $handoff/$top.spef
time_inputs_one_by_one
write_timing_model -scene $corner -library_name ${top}_$corner $out/${top}_$corner.lib
puts "timing view: $out/${top}_$corner.lib"
