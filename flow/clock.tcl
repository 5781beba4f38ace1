# Yecla-LRR clock trees

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
load_design 6_place
set block [ord::get_db_block]

# Rename each net that shares its name with an instance, as the scan lockup latches and their outputs do,
# because a Verilog netlist can't hold both and the netlist readers of the sign-off stop on it.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_q
        puts "clock: net $name renamed ${name}_q"
    }
}

# port buffers
# Every port that switches gets a buffer of its own. The test inputs under case analysis are left out, as
# their trees were built with the scan chains.
buffer_ports -inputs -outputs
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# build the trees
# The SRAM clock pins stay on the register tree behind their read-slot gates, so they are balanced with the
# flip-flops. The slew aim at the slow corner keeps register clock pins near 150 ps at the typical one.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -max_slew 0.18 -max_skew 0.15 -apply_ndr none
report_clock_skew -digits 3

# Read the constraints again behind the tree, so that port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# corners
load_corners

# repair timing
estimate_parasitics -placement
report_corners
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# Find the clock nets below each clock port, through buffers, inverters and clock gates. A net that reaches a
# register or macro clock pin is a leaf; the rest form the trunk.
proc clock_nets {} {
    set block [ord::get_db_block]
    set trunk {}
    set leaves {}
    set queue [lmap port {core_clk hclk} { [$block findBTerm $port] getNet }]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {__(clk)?(buf|inv|dlygate)|dlclkp} $cell]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } else {
                set leaf 1
            }
        }
        if {$leaf} { lappend leaves $net } else { lappend trunk $net }
    }
    return [list $trunk $leaves]
}

# trunk and leaf layers
# The trunk runs on met4 and met5 at twice the minimum spacing, and on met4 at twice the minimum width; leaves
# stay on met1 to met3. At 3.2 um the router laid no trunk wire on met5 and ran 23 mm of it on met3 instead,
# so met5 keeps its minimum width of 1.6 um.
create_ndr -name clock_trunk -width {met4 0.6 met5 1.6} -spacing {met4 0.6 met5 3.2}
lassign [clock_nets] trunk leaves
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers met4-met5 [get_nets [$net getName]]
}
foreach net $leaves {
    set_net_routing -layers met1-met3 [get_nets [$net getName]]
}
puts "clock: [llength $trunk] trunk nets, [llength $leaves] leaf nets"

estimate_parasitics -placement
report_corners
report_clock_skew -digits 3

save_design 7_clock
