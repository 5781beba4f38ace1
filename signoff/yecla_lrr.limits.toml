# Yecla-LRR sign-off limits, from the block's requirements
kind = "block"
kit = "sky130hd"

# planned size 36,000 cells; ceiling at twice that
cells = 72000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 1.0

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, both clocks at 25 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# candidate input, west
[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# hit write stream, west
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# result output, east
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# AHB-Lite slave, south
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# signals on met1-met4; met5 carries power and clock trunks
[routing]
top_layer = "met5"
top_supply_layer = "met5"

# static IR assumes 5 mW in each SRAM macro
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# latency, candidate accepted to result valid, uncontended
[[goal]]
figure = "bench_latency_cycles"
max = 400

# sustained throughput in candidates per second
[[goal]]
figure = "candidates_per_s"
value = "1e9 / (period_ns * bench_candidate_cycles)"
min = 208000

# outline at RTL freeze: 48% utilization gives a die of 3,116.96 x 2,078.08 um
[[goal]]
figure = "die_area_um2"
max = 6477300
