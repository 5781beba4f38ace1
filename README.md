# Yecla-LRR

Yecla-LRR is the drift-tube left-right and outlier resolver of a straw-tracker trigger ASIC. For
each track candidate it fits a straight line to every sign pattern of its eight drift-tube hits,
and of the eight sets that leave one hit out, and reports the best pattern, the dropped hit, the
line parameters and the chi-square. It is one flat block, `yecla_lrr`, in sky130hd at 75 MHz, with
eight SRAM macros, built for a 15-year run without access (aged timing at the slow corner).

![Routed layout](doc/layout.png)

The picture shows the routed layout of release 1.3 (commit 3235b27, whose layout the commit 6ed6f2e
built first, byte for byte in its routed DEF): the macro rows along the north and south edges, the
logic band between them with the met5 clock trunk along its middle, and the pins on their sides.

## Status

The RTL is frozen at commit 6712aed (runs/rtl_freeze.rst). The block is routed to GDS and **signed
off**: one `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit 3235b27 ended
SIGNOFF PASS in the func and shift modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with the
release bars and the record, and every project check passed on the sign-off's extracted parasitics
(runs/release_1_3.rst). signoff/pending is empty.

Figures are those of the release 1.3 run unless a row names another run.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Setup, aged | met at ss with derate and OCV | +0.369 ns (func, ss_100C_1v60, derate 1.1025) | release 1.3 run, 3235b27 |
| Hold | met at ss and ff, fresh | +0.102 ns worst (ff), shift met | release 1.3 run, 3235b27 |
| Transition | 1.0 ns data, 0.5 ns clock | met; 122.2 ps at register clock pins at tt | release 1.3 run, 3235b27 |
| Clock tree slew | 0.5 ns at every tree pin; design target 0.45 ns at ss | 0.421 ns (core_clk) and 0.432 ns (hclk) worst at ss with extracted parasitics, margin 0.068 ns to the limit and 0.018 ns to the target | make check-clock-slew on the release 1.3 run's parasitics |
| Clock skew | port registers within 0.5 ns of the mean arrival (sign-off) | 0.589 ns over all registers; port registers within 0.331 ns (core_clk, ss) | release 1.3 run, 3235b27 |
| Candidate input | west, 6.0 ns | constrained, met | release 1.3 run, 3235b27 |
| Hit write stream | west, 5.3 ns | constrained, met | release 1.3 run, 3235b27 |
| Result output | east, 6.7 ns | constrained, met | release 1.3 run, 3235b27 |
| AHB-Lite | south, 8.0 ns in and out | constrained, met | release 1.3 run, 3235b27 |
| Outline | rectangle 1.5:1, long side east-west | 3,116.96 x 2,078.08 um, ratio 1.500 | runs/rtl_freeze.rst, 6712aed |
| Utilization | 48% at RTL freeze | 48.0% at freeze, 48.7% routed | release 1.3 run, 3235b27 |
| Layers | signals met1-met4, met5 power and trunks | signals met1-met4; met5 holds only straps and 9.4 mm of clock trunk, no signal net | release 1.3 run; make check-clock-trunks, 3235b27 |
| Clock trunks | every trunk segment on met4/met5 at double width | all 170 trunk nets pass; met5 trunk 3.2 um with 3.2 um spacing throughout | make check-clock-trunks, 3235b27 |
| Static IR | 3% per rail, 5 mW per SRAM | 0.029% (0.52 mV) at 162.5 mW | release 1.3 run, 3235b27 |
| Latency | at most 400 core cycles | 395 cycles | release run bench, 6712aed RTL |
| Throughput | at least 208,000 candidates/s | 337 cycles a candidate, 222,557/s | release run bench, 6712aed RTL |
| Size | about 36,000 cells (planned) | 89,745 cells synthesized at four lanes | runs/rtl_freeze.rst, 6712aed |

DRC (0 markers), LVS, antennas, routing, the power grid, gate-level simulation of both netlists,
equivalence (with the clock gate copies), crossings, coverage (99.8% of lines, 99.2% of branches)
and mutants (96.7%) pass. Equivalence is not a full proof: against the RTL, 1,066 of 49,807
compare points (the upper chi2 bits of the lanes) rest on 64 random runs of 20,000 cycles, and both
comparisons hold scan_en at 0 and leave out scan_out. Gate-level simulation of both netlists and
the scan shift check cover the rest (Yecla-LRR verification plan, "Netlists against the RTL"). The
project's scan shift, reset, clock slew, clock trunk, derate, hot read, floorplan and hand-off view
checks pass. The block is 2.5 times the planned size, because the
fit is exact to its stated widths for every valid input (doc/specification.rst, "Sizing").

## Open items and known weaknesses

- Hot SRAM timing: the macros have only a typical view. Reads use two-cycle slots (worst face
  register slack 10.95 ns with a 13 times slower read) and hit writes are spaced two cycles apart,
  but no hot view confirms either. Every figure that rests on the SRAM view is an estimate.
- Clock slew: the trees meet their design target of 0.45 ns at ss with 0.018 ns to spare on hclk
  (0.432 ns at the inputs of the hclk half drivers, on the 1 mm feed from the repeater under the
  port) and 0.029 ns on core_clk (runs/clock_slew_margin.rst). Balancing judges slew on the
  placement's estimate, with limits of 0.31 and 0.37 ns taken from the ratio of extracted to
  estimated slew on one layout, so a new layout should be read with extraction again.
- Setup fell from +0.601 ns (release 1.2) to +0.369 ns. The worst paths run inside the setup
  unit's multipliers across the middle of the band, where the capture registers' rib arrives up to
  0.59 ns before the launch registers', and the lower slew limit leaves a lightly loaded rib there
  on clkbuf_16 (runs/clock_slew_margin.rst, "Setup").
- Clock plan: hclk section drivers stand up to 150 um from the middle of their sections' columns,
  because the planned rib tracks take most strap gaps near each column, and 87 leaf drivers stand
  more than four rows from their cluster (design review C7, C12 and C13). The balancing ladder is
  not in order of delay at the slow corner (B4).
- The timing views time the inputs of a gate that carry one signal one by one, as the sign-off
  does. The layout tool's timer, which times them as switching together, reads hrdata[1] up to
  0.1 ns earlier at the slow corner (doc/integration.rst, "Views").
- Timing views: the slow view carries the aging derate in its checks but not in its
  clock-to-output arcs; doc/integration.rst says how to apply it.
- Event numbers after repeated core resets with the candidate stream held back
  (doc/interface.rst, "Candidate and hit streams").
- Synthesis-inferred clock gating would save about 10,000 cells and is not used.
- Bit 8 of the walk count in lanes 0 to 2 and the half condition of the full-set c0 write in setup
  serve no function, so the mutant check leaves two mutants alive that no run can catch. Both bits
  are proved to reach no output and stand as findings against the frozen RTL (Yecla-LRR
  verification plan, "Weaknesses of the RTL").

## Release 1.3

Release 1.3 is the commit on main that adds this section. It holds the RTL frozen at 6712aed and a
new layout whose clock trees keep a margin at the slow corner: the ribs' met4 tracks are planned so
that every trunk driver's input drop clears the met4 supply straps, ribs take at most 36 leaf
drivers, quarter drivers stand halfway to the furthest section on both clocks, and balancing limits
the estimated slew by level. With the sign-off's extracted parasitics the worst tree pin sees 0.432
ns at ss_100C_1v60, against 0.498 ns on release 1.2 and the design target of 0.45 ns, and every
trunk net passes the trunk check (runs/clock_slew_margin.rst, design review C1 to C18). Setup fell
to +0.369 ns, for the reason that record gives. The timing views are now written with the inputs of
a gate that carry one signal timed one by one, as the sign-off times them, and the GDS with zero
timestamps.

Its figures come from `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit 3235b27
with an empty build folder: SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels and faults not
applicable), the record 19 of 19, and every project check passed, in 55 minutes
(runs/release_1_3.rst, which gives the sha256 of the routed DEF, netlist and GDS). runs/signoff.csv
was then recorded from the same build. An earlier run of commit 6ed6f2e built the same layout byte
for byte and signed off, but failed the view timing check on hrdata[1], which led to the change in
the timing views. The test command, `make ci`, passed on a clean clone of commit 3235b27 in 608
seconds. The commits after 3235b27 change only documents and records.

## Release 1.2

Release 1.2 is commit 028517c. It holds the RTL frozen at 6712aed, the
layout of release 1.1, and two changes to how it is built and judged: `make signoff` now runs the
sign-off first and the project's checks after it, on the parasitics that the sign-off extracted
(the clock slew check had read estimated wires), and each hold repair keeps the port buffers on
their ports. Its figures come from `make signoff SIGNOFF_ARGS=--release` from a clean checkout of
commit 0e0cf44 with an empty build folder: SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels
and faults not applicable), the record 19 of 19 against runs/signoff.csv, and every project check
passed (runs/release_1_2.rst). Its routed DEF equals that of release 1.1 (commit ce9f42e) byte for
byte, and its GDS record for record but for the header dates. The test command, `make ci`, passed
on a clean clone of commit 0e0cf44 in 547 seconds. The commits after 0e0cf44 change only documents
and records.

Release 1.1 (commit 6896550) was signed off on the same layout from commit ce9f42e, with
runs/signoff.csv recorded by that run (runs/release_1_1.rst). An earlier sign-off of commit 6bcf7ac
also ended SIGNOFF PASS, but its layout held one signal net with a 2.07 um jog on met5 and was not
released (runs/signoff_6bcf7ac.rst). Release 1.0 (commit d86b5c3, figures from 65a46f5) was not
signed off: its sign-off was open on the core_clk port registers, and 5 trunk nets failed the trunk
check (runs/release_1_0.rst).

## Using it

You need the sign-off command `signoff` of this machine, which is the project's sign-off, and
OpenROAD, Verilator 5, KLayout, SymbiYosys with Yosys and its SystemVerilog reader, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which
tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design and bench, the flow through global placement with scan, equivalence of the placed netlist, early sign-off, floorplan checks, the proofs and their bad cases |
| `make place` | synthesis, floorplan, power grid, scan and placement into build/flow |
| `make signoff` | every stage to GDS, the hand-off views, the whole sign-off, then the project's own checks on its extracted parasitics (`SIGNOFF_ARGS=--record` writes runs/signoff.csv, `--release` applies the release bars) |
| `make handoff`, `make check-views` | the hand-off views (GDS, abstract, netlist, SPEF, timing views, constraints by mode) and their checks |
| `make check-formal`, `make check-formal-bad` | the proofs that two bits left alive by the mutant check reach no output, and the same proofs on inputs where they must fail (Yecla-LRR verification plan, "Surviving mutants") |
| `bash tests/units/NAME/run.sh` | a unit bench (config, input, setup, lane, merge); the model self-test is in doc/reference_model.rst |

build/ is a link that you make to a folder of your own (for example under /var/cache); nothing in
it is committed.

## Documents

- doc/specification.rst: function, arithmetic, cycle budget, memories, clocks, floorplan, grid.
- doc/interface.rst: ports, registers, ordering rules and resets, enough to verify from.
- doc/integration.rst: outline, pins, clocks, resets, port budgets and margins, scan, supplies and views for the chip.
- doc/microarchitecture.rst: units and the signals between them.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- doc/verification.rst, doc/reference_model.rst, doc/checks.rst: testbench, model and own checks.
- runs/: the run table and the run records.
