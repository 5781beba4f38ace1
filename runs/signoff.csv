name,figure,value
yecla_lrr,bench_candidate_cycles,337
yecla_lrr,bench_latency_cycles,395
yecla_lrr,candidates_per_s,222557
yecla_lrr,cell_area_um2,1.11805e+06
yecla_lrr,core_area_um2,6.36785e+06
yecla_lrr,die_area_um2,6.47729e+06
yecla_lrr,excepted_endpoints,472
yecla_lrr,exceptions,15
yecla_lrr,hold_slack_ns,0.069853
yecla_lrr,max_delays_ns,39.333
yecla_lrr,multicycles,3
yecla_lrr,period_ns,13.333
yecla_lrr,power_mw,143.877
yecla_lrr,setup_slack_ns,1.16741
yecla_lrr,synth_cells,80445
yecla_lrr,timed_endpoints,75183
yecla_lrr,wire_length_um,6.89295e+06
