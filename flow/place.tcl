# Yecla-LRR global placement

source [file dirname [info script]]/setup.tcl
load_design 4_scan

# place
# A target density of 0.45 spreads the logic over the band. At 0.6 it sat in an oval at the centre, and
# 2.4% of the die was over the router's capacity on met2 to met4 there, against 0.4% at 0.45. Fences by
# unit were tried and dropped: the merge fenced to the east end left global route with overflow.
global_placement -timing_driven -density 0.45
estimate_parasitics -placement
report_worst_slack -max

save_design 5_global
