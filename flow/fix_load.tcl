# Yecla-LRR metal-only fix, spliced layout

source [file dirname [info script]]/setup.tcl
source $::env(FIX_HOOKS)
read_def $flow_dir/10_fix.def
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
route_layers
set block [ord::get_db_block]
set reports $flow_dir/reports

# the router's own check of the whole layout, the wiring and the antenna rule
set wiring_faults [check_routed_layout $reports/fix_check_drc.rpt]
set channel [open $reports/fix_check_drc.rpt]
set violations [llength [regexp -all -inline -line {^violation type} [read $channel]]]
close $channel
puts "fix: $violations violations in the router's check of the spliced layout"
if {$violations} { error "fix: the spliced layout has $violations violations, see $reports/fix_check_drc.rpt" }
puts "fix: $wiring_faults wiring faults"
if {$wiring_faults} { error "fix: the spliced layout has $wiring_faults wiring faults" }
set antenna_nets [check_antennas -report_file $reports/fix_antenna.rpt]
puts "fix: $antenna_nets nets over the antenna rule"
if {$antenna_nets} { error "fix: $antenna_nets nets break the antenna rule, see $reports/fix_antenna.rpt" }

save_design 10_fix {odb v}
