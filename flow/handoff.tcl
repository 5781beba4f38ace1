# Yecla-LRR hand-off views

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_design $::env(FLOW_FINAL)
set_propagated_clock [all_clocks]
set handoff $::env(FLOW_HANDOFF)
file mkdir $handoff

# abstract
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef

# Open the met5 obstruction along the supply straps, which are the block's supply pins, so that the top can
# run its met5 straps onto them from the block edge. The rest of met5, with the clock trunks, stays closed.
set channel [open $handoff/$top.lef]
set lef [read $channel]
close $channel
set straps {}
foreach supply {VDD VSS} {
    if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $lef -> body]} { error "abstract: no supply pin $supply" }
    if {[regexp -all {LAYER (\S+) ;} $body] != 1 || ![regexp {LAYER met5 ;} $body]} {
        error "abstract: $supply has shapes off met5"
    }
    foreach {-> bottom top_edge} [regexp -all -inline {RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s*;} $body] {
        lappend straps [list $bottom $top_edge]
    }
}
if {![regexp {\n    LAYER met5 ;\n\s+RECT\s+0 0 (\S+) (\S+) ;\n} $lef whole width height]} {
    error "abstract: no met5 obstruction over the whole block"
}
set closed "\n    LAYER met5 ;\n"
set edge 0
foreach strap [lsort -real -index 0 $straps] {
    lassign $strap bottom top_edge
    if {$bottom > $edge} { append closed "     RECT  0 $edge $width $bottom ;\n" }
    set edge [expr {max($edge, $top_edge)}]
}
if {$edge < $height} { append closed "     RECT  0 $edge $width $height ;\n" }
set lef [string map [list $whole $closed] $lef]
set channel [open $handoff/$top.lef w]
puts -nonewline $channel $lef
close $channel
puts "abstract: met5 obstruction opened along [llength $straps] supply straps"

# netlists
# The netlist with supply pins is for chip LVS. It leaves out only the fill cells, which hold no devices.
write_verilog $handoff/$top.v
write_verilog -include_pwr_gnd -remove_cells [lmap size {1 2 4 8} { string cat sky130_fd_sc_hd__fill_$size }] \
    $handoff/${top}_supply.v

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/$top.spef
puts "handoff: [lsort [glob -tails -directory $handoff *]]"
