name,figure,value
yecla_lrr,bench_candidate_cycles,337
yecla_lrr,bench_latency_cycles,395
yecla_lrr,candidates_per_s,222557
yecla_lrr,cell_area_um2,1.10043e+06
yecla_lrr,core_area_um2,6.36785e+06
yecla_lrr,die_area_um2,6.47729e+06
yecla_lrr,excepted_endpoints,462
yecla_lrr,exceptions,14
yecla_lrr,hold_slack_ns,0.073165
yecla_lrr,max_delays_ns,19.333
yecla_lrr,multicycles,3
yecla_lrr,period_ns,13.333
yecla_lrr,power_mw,141.777
yecla_lrr,setup_slack_ns,0.769271
yecla_lrr,synth_cells,81817
yecla_lrr,timed_endpoints,74994
yecla_lrr,wire_length_um,6.73517e+06
yecla_lrr_eco,bench_candidate_cycles,337
yecla_lrr_eco,bench_latency_cycles,395
yecla_lrr_eco,candidates_per_s,222557
yecla_lrr_eco,cell_area_um2,1.10043e+06
yecla_lrr_eco,core_area_um2,6.36785e+06
yecla_lrr_eco,die_area_um2,6.47729e+06
yecla_lrr_eco,excepted_endpoints,468
yecla_lrr_eco,exceptions,15
yecla_lrr_eco,hold_slack_ns,0.073164
yecla_lrr_eco,max_delays_ns,39.333
yecla_lrr_eco,multicycles,3
yecla_lrr_eco,period_ns,13.333
yecla_lrr_eco,power_mw,142.078
yecla_lrr_eco,setup_slack_ns,0.769271
yecla_lrr_eco,synth_cells,82191
yecla_lrr_eco,timed_endpoints,75011
yecla_lrr_eco,wire_length_um,6.74536e+06
