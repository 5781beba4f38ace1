# Yecla-LRR routing

source [file dirname [info script]]/setup.tcl
load_design 7_clock
set_propagated_clock [all_clocks]

# route
set_global_routing_layer_adjustment met1-met4 0.2
global_route -congestion_report_file $flow_dir/reports/congestion.rpt
detailed_route -output_drc $flow_dir/reports/route_drc.rpt
check_antennas

save_design 8_route {odb def v}
