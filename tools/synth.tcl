# Yecla-LRR synthesis with gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set threads $::env(SYNTH_THREADS)
file mkdir $out

# libraries, slow cells first for the time unit
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view $::env(SYNTH_MACRO_LIBS) { read_liberty $view }
foreach view $::env(TECH_LEFS) { read_lef $view }
foreach view $::env(SYNTH_MACRO_LEFS) { read_lef -library $view }

# barred cells
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE)]

# design rules
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources, from the file list
set sources {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
    set line [string trim [regsub {//.*|#.*} $line ""]]
    if {$line ne ""} { lappend sources $line }
}
close $list

# units built apart stay whole
if {$::env(SYNTH_KEEP) ne ""} { set_keep_hierarchy {*}$::env(SYNTH_KEEP) }
read_rtl -top $top {*}$sources

# constraints
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates on register groups that share an enable, with the hints that equivalence needs for them
set_clock_gating {*}$::env(SYNTH_GATING)
# Build at high effort, which keeps the better of a medium and a high build. At medium the block missed
# its clock by 3.3% on the estimate, and the setup unit came out 2,500 cells larger.
synthesize -effort high -stages $out/stages
write_hints $out/hints
write_netlist -flat -paths $out/$top.v

# reports
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
