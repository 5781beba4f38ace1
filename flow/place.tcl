# Yecla-LRR global placement

source [file dirname [info script]]/setup.tcl
load_design 4_scan

# place
# A target density of 0.45 spreads the logic over the band. At 0.6 it sat in an oval at the centre, where
# global routing filled 2.4% of the die beyond what detailed routing can take, against 0.4% at 0.45.
# Fences for the units along the data flow were dropped, because they cost setup or overflowed.
global_placement -timing_driven -density 0.45
estimate_parasitics -placement
report_worst_slack -max

save_design 5_global
