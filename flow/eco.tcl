# Yecla-LRR ECO round

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/trunk_wiring.tcl
set ::clock_tree_built 1
load_design 8_route
load_corners
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Time each corner with the sign-off's own extraction of the routed layout, so that repair sees the slack
# that the sign-off reports rather than an estimate.
set parasitics $::env(ECO_PARASITICS)
foreach {corner name} {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} {
    foreach mode {"" shift_} { read_spef -corner $mode$corner $parasitics/$name.spef }
}
report_corners

# The trunk wiring as the route stage laid it, which the round must leave as it is.
set trunk_before [trunk_wiring_record]

# edits inside an incremental route
remove_fillers
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental

# The planned clock trees are left as they are: a buffer on a leaf would turn it into trunk.

# repair
repair_design_with_test_inputs
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
port_buffers_outermost

# Lock the cells that the repair left as they were around legalization, so that only new and resized
# cells move.
set locked {}
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_route -end_incremental

# route what the repair touched
detailed_route -output_drc $reports/eco_drc.rpt -droute_time_limit 1200 -verbose 1
set violations [llength [regexp -all -inline -line {^violation type} [read [open $reports/eco_drc.rpt]]]]
puts "eco: $violations routing violations"
set trunk_after [trunk_wiring_record]
set changed [lmap name [dict keys $trunk_before] { if {[dict get $trunk_before $name] eq [dict get $trunk_after $name]} continue; set name }]
if {[llength $changed]} { error "eco: the round changed the wiring of [llength $changed] trunk nets: [join [lrange $changed 0 9]]" }
puts "eco: [dict size $trunk_before] trunk nets keep their wiring"
check_antennas -report_file $reports/eco_antenna.rpt

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

check_port_buffers
save_design 9_eco {odb def v}
