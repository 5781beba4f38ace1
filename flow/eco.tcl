# Yecla-LRR ECO round

source [file dirname [info script]]/setup.tcl
load_design 8_route
set_propagated_clock [all_clocks]

# Apply the round's edits inside an incremental global route, then route what they touched.
global_route -start_incremental
source $::env(FLOW_ECO)
detailed_placement
check_placement
global_route -end_incremental
detailed_route

save_design 9_eco {odb def v}
