# Yecla-LRR timing view of one corner

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_design $::env(FLOW_FINAL)
set handoff $flow_dir/handoff
set corner $::env(VIEW_CORNER)
set names {slow ss_100C_1v60 fast ff_n40C_1v95}
if {![dict exists $names $corner]} { error "no timing view for corner $corner" }

# Time this corner alone, with its own view and derates, so that the slow clock-to-output never stands in
# the fast view.
set view $cell_kit/lib/sky130_fd_sc_hd__[dict get $names $corner].lib
if {$corner ne "slow"} { read_liberty $view }
set ::env(FLOW_CORNER) $corner
read_sdc -mode $corner $handoff/view.sdc
define_scene $corner -mode $corner -liberty [list $view {*}[lmap sram $srams { string cat $::env(FLOW_VIEWS)/$sram.lib }]]
set_propagated_clock [all_clocks]
read_spef $handoff/$top.spef

write_timing_model -scene $corner -library_name ${top}_$corner $handoff/${top}_$corner.lib
puts "timing view: $handoff/${top}_$corner.lib"
