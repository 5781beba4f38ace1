include = "signoff/yecla_lrr.limits.toml"
design = "design.json"

# 90,000 cells and eight SRAMs take about an hour at the default time-outs
patience = 3

# build folder and final layout; -D flow=FOLDER judges a copy of the results, -D final=9_eco an ECO round
[vars]
flow = "build/flow"
final = "8_route"

[files]
synth = "$flow/synth/yecla_lrr.v"
def = "$flow/$final.def"
gds = "$flow/yecla_lrr.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports that the limits leave open
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["core_clk", "hclk", "core_rst_n"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# scan shift, every port at a quarter of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# SRAMs, with the run-time LEF that carries antenna gate areas
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the macro Liberty limits address and mask pins to 0.04 ns, which no cell of the kit can drive, so they are held to the 1.0 ns of the constraints"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops, chains and scan_en tree are added in the layout after the floorplan and the first placement"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB slave treats SEQ and NONSEQ transfers alike, so only htrans[1] tells an active transfer from IDLE and BUSY"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds a scan chain for half a cycle where it passes from hclk to core_clk flip-flops"

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config.reg_run"]
reason = "CTRL.run enters core_clk through u_config.u_run_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.stopped_core"]
reason = "the stopped flag enters hclk through u_config.u_stopped_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cand_in.dropped_gray", "u_cand_in.skipped_gray"]
reason = "the Gray-coded STATUS counts enter hclk bit by bit through u_config.g_count_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config.reg_cut"]
reason = "CUT is held while the core is stopped and is copied into core_clk only when the synchronized run rises"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.held_n"]
modes = ["func"]
reason = "the synchronized core reset enters hclk only through the reset synchronizer u_config.u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_event_lead.u_ahb_reset.meta", "u_event_lead.u_ahb_reset.held_n"]
modes = ["func"]
reason = "hresetn enters core_clk only through the reset synchronizer u_event_lead.u_ahb_reset, whose output clears the event lead together with the core reset"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.phase", "u_ahb.data_select", "u_ahb.geometry_csb0", "u_ahb.geometry_web0", "u_ahb.u_macro_reset_sync.meta",
      "u_config.reg_run", "u_config.reg_cut", "u_config.u_stopped_sync.*", "u_config.g_count_sync*"]
modes = ["func"]
reason = "in the hclk domain hresetn clears the AHB slave's state, CTRL.run, CUT and the hclk synchronizers, and resets the SRAM selects through their synchronized copy; it is released in step with hclk and timed for recovery and removal at the bus budget"

# release 1.5: workload power with the balanced gated tree, and synthesized cells with the clock gates
# that synthesis infers (release 1.4)
[[goal]]
figure = "power_mw"
max = 143

[[goal]]
figure = "synth_cells"
max = 82000
