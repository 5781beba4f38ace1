# Yecla-LRR hand-off views

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_design $::env(FLOW_FINAL)
set_propagated_clock [all_clocks]
set handoff $flow_dir/handoff
file mkdir $handoff

# abstract, netlist and constraints
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
write_verilog $handoff/$top.v
write_sdc $handoff/$top.sdc

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/$top.spef

# Copy the constraints without the port driving cells, which name the slow library and would add their delay to
# every arc of the timing views.
set channel [open $::env(FLOW_SDC)]
set text [read $channel]
close $channel
set channel [open $handoff/view.sdc w]
puts -nonewline $channel [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
close $channel
puts "handoff: [lsort [glob -tails -directory $handoff *]]"
