# Yecla-LRR

Yecla-LRR is the drift-tube left-right and outlier resolver of a straw-tracker trigger ASIC. For
each track candidate it fits a straight line to every sign pattern of its eight drift-tube hits,
and of the eight sets that leave one hit out, and reports the best pattern, the dropped hit, the
line parameters and the chi-square. It is one flat block, `yecla_lrr`, in sky130hd at 75 MHz, with
eight SRAM macros, built for a 15-year run without access (aged timing at the slow corner).

![Routed layout](doc/layout.png)

The picture shows the routed layout of commit ce9f42e, which the release 1.2 run rebuilt byte for
byte in its routed DEF from a clean checkout of commit 0e0cf44: the macro rows along the north and
south edges, the logic band between them with the met5 clock trunk along its middle, and the pins
on their sides.

## Status

The RTL is frozen at commit 6712aed (runs/rtl_freeze.rst). The block is routed to GDS and **signed
off**: one `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit 0e0cf44 ended
SIGNOFF PASS in the func and shift modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with the
release bars and the record, and every project check passed on the sign-off's extracted parasitics
(runs/release_1_2.rst). signoff/pending is empty.

Figures are those of the release 1.2 run, whose layout is that of commit ce9f42e, unless a row
names another run.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Setup, aged | met at ss with derate and OCV | +0.601 ns (func, ss_100C_1v60, derate 1.1025) | release 1.2 run, 0e0cf44 |
| Hold | met at ss and ff, fresh | +0.086 ns worst (ff), shift met | release 1.2 run, 0e0cf44 |
| Transition | 1.0 ns data, 0.5 ns clock | met; clock 0.498 ns worst at ss at every tree pin with extracted parasitics, 127.2 ps at register pins at tt | release 1.2 run; make check-clock-slew on its parasitics |
| Clock skew | port registers within 0.5 ns of the mean arrival (sign-off) | 0.601 ns over all registers; port registers within 0.266 ns (core_clk, ss) | release 1.2 run, 0e0cf44 |
| Candidate input | west, 6.0 ns | constrained, met | release 1.2 run, 0e0cf44 |
| Hit write stream | west, 5.3 ns | constrained, met | release 1.2 run, 0e0cf44 |
| Result output | east, 6.7 ns | constrained, met | release 1.2 run, 0e0cf44 |
| AHB-Lite | south, 8.0 ns in and out | constrained, met | release 1.2 run, 0e0cf44 |
| Outline | rectangle 1.5:1, long side east-west | 3,116.96 x 2,078.08 um, ratio 1.500 | runs/rtl_freeze.rst, 6712aed |
| Utilization | 48% at RTL freeze | 48.0% at freeze, 48.8% routed | release 1.2 run, 0e0cf44 |
| Layers | signals met1-met4, met5 power and trunks | signals met1-met4; met5 holds only straps and 9.0 mm of clock trunk, no signal net | release 1.2 run; make check-clock-trunks, 0e0cf44 |
| Clock trunks | every trunk segment on met4/met5 at double width | all 166 trunk nets pass; met5 trunk 3.2 um with 3.2 um spacing throughout | make check-clock-trunks, 0e0cf44 |
| Static IR | 3% per rail, 5 mW per SRAM | 0.029% (0.52 mV) at 162.8 mW | release 1.2 run, 0e0cf44 |
| Latency | at most 400 core cycles | 395 cycles | release run bench, 6712aed RTL |
| Throughput | at least 208,000 candidates/s | 337 cycles a candidate, 222,557/s | release run bench, 6712aed RTL |
| Size | about 36,000 cells (planned) | 89,745 cells synthesized at four lanes | runs/rtl_freeze.rst, 6712aed |

DRC (0 markers), LVS, antennas, routing, the power grid, gate-level simulation of both netlists,
equivalence (with the clock gate copies), crossings, coverage (99.8% of lines, 99.2% of branches)
and mutants (96.7%) pass. Equivalence is not a full proof: against the RTL, 1,014 of 49,807
compare points (the upper chi2 bits of the lanes) rest on 64 random runs of 20,000 cycles, and both
comparisons hold scan_en at 0 and leave out scan_out. Gate-level simulation of both netlists and
the scan shift check cover the rest (Yecla-LRR verification plan, "Netlists against the RTL"). The
project's scan shift, reset, clock slew, clock trunk, derate, hot read, floorplan and hand-off view
checks pass. The block is 2.5 times the planned size, because the
fit is exact to its stated widths for every valid input (doc/specification.rst, "Sizing").

## Open items and known weaknesses

- Hot SRAM timing: the macros have only a typical view. Reads use two-cycle slots (worst face
  register slack 11.08 ns with a 13 times slower read) and hit writes are spaced two cycles apart,
  but no hot view confirms either. Every figure that rests on the SRAM view is an estimate.
- Clock slew margin: with the sign-off's extracted parasitics the worst clock slew at the slow
  corner is 0.498 ns against 0.5 ns, on the half nets of core_clk (1.1 mm of met5, 0.31 pF), and
  0.495 ns on a rib that leaf drivers moved onto, with 52 of them (doc/design_review.rst, B2). Three
  trial layouts, with the quarter drivers moved halfway, the ribs capped at 36 leaf drivers and the
  rib drivers never mirrored, brought it to 0.453 to 0.460 ns at +0.49 to +0.56 ns of setup, but
  each left one to four trunk nets failing the trunk check after four routing rounds, and none was
  kept (runs/clock_slew_extracted.rst).
- The balancing ladder is not in order of delay at the slow corner, and clkbuf_8's input stands
  1.1 to 1.5 um from the next rib west (doc/design_review.rst, B1 and B4). The routed layout passes
  the router's check, the sign-off's DRC and the trunk check.
- Timing views: the slow view carries the aging derate in its checks but not in its
  clock-to-output arcs; doc/integration.rst says how to apply it.
- Event numbers after repeated core resets with the candidate stream held back
  (doc/interface.rst, "Candidate and hit streams").
- Synthesis-inferred clock gating would save about 10,000 cells and is not used.
- Bit 8 of the walk count in lanes 0 to 2 and the half condition of the full-set c0 write in setup
  serve no function, so the mutant check leaves two mutants alive that no run can catch. Both bits
  are proved to reach no output and stand as findings against the frozen RTL (Yecla-LRR
  verification plan, "Weaknesses of the RTL").

## Release 1.2

Release 1.2 is the commit on main that adds this section. It holds the RTL frozen at 6712aed, the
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
