# Yecla-LRR global placement

source [file dirname [info script]]/setup.tcl
load_design 4_scan

# place
# The logic fills under a fifth of the free rows, so a target density of 0.6 keeps it together in the band.
global_placement -timing_driven -density 0.6
estimate_parasitics -placement
report_worst_slack -max

save_design 5_global
