# Yecla-LRR

Yecla-LRR is the drift-tube left-right and outlier resolver of a straw-tracker trigger ASIC. For
each track candidate it fits a straight line to every sign pattern of its eight drift-tube hits,
and of the eight sets that leave one hit out, and reports the best pattern, the dropped hit, the
line parameters and the chi-square. It is one flat block, `yecla_lrr`, in sky130hd at 75 MHz, with
eight SRAM macros, built for a 15-year run without access (aged timing at the slow corner).

![Routed layout](doc/layout.png)

The picture shows the routed layout of commit 561ce38, which the release run rebuilt to the byte:
the macro rows along the north and south edges, the logic band between them with the met5 clock
trunk along its middle, and the pins on their sides.

## Status

The RTL is frozen at commit 6712aed (runs/rtl_freeze.rst). The block is routed to GDS and signed off
in both modes at every corner except two items, so it is **not signed off**. The clock trunk now
runs on met4 and met5 at double width, with 5 of its 166 nets still stepping below met4 away from
their pins, and the port registers at the ends of the logic band receive the clock up to 0.668 ns
before the mean, against 0.5 ns. Both stand in signoff/pending with their figures.

Figures are those of the release run (see Release 1.0), the sign-off of the layout of commit
561ce38 unless a row names another run.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Setup, aged | met at ss with derate and OCV | +0.563 ns (func, ss_100C_1v60, derate 1.1025) | release run, 561ce38 |
| Hold | met at ss and ff, fresh | +0.090 ns worst (ff), shift met | release run, 561ce38 |
| Transition | 1.0 ns data, 0.5 ns clock | met; clock 0.416 ns worst at ss at every tree pin | release run; make check-clock-slew |
| Candidate input | west, 6.0 ns | constrained, met | release run, 561ce38 |
| Hit write stream | west, 5.3 ns | constrained, met | release run, 561ce38 |
| Result output | east, 6.7 ns | constrained, met | release run, 561ce38 |
| AHB-Lite | south, 8.0 ns in and out | constrained, met | release run, 561ce38 |
| Outline | rectangle 1.5:1, long side east-west | 3,116.96 x 2,078.08 um, ratio 1.500 | runs/rtl_freeze.rst, 6712aed |
| Utilization | 48% at RTL freeze | 48.0% at freeze, 48.8% routed | release run, 561ce38 |
| Layers | signals met1-met4, met5 power and trunks | signals met1-met4; met5 holds only straps and 9.1 mm of clock trunk | release run, 561ce38 |
| Static IR | 3% per rail, 5 mW per SRAM | 0.029% (0.52 mV) at 162.8 mW | release run, 561ce38 |
| Latency | at most 400 core cycles | 395 cycles | release run bench, 6712aed RTL |
| Throughput | at least 208,000 candidates/s | 337 cycles a candidate, 222,557/s | release run bench, 6712aed RTL |
| Clock trunks | every trunk segment on met4/met5 at double width | met5 trunk 3.2 um with 3.2 um spacing throughout; 161 of 166 trunk nets pass, 5 keep steps of 4.8 to 47.6 um below met4 or narrowed (open) | make check-clock-trunks, 561ce38 |
| Size | about 36,000 cells (planned) | 89,745 cells synthesized at four lanes | runs/rtl_freeze.rst, 6712aed |

DRC (0 markers), LVS, antennas, routing, the power grid, gate-level simulation of both netlists,
equivalence (with the clock gate copies), crossings, coverage (99.8% of lines, 99.2% of branches)
and mutants (96.7%) pass, as do the project's scan shift, reset, clock slew, derate, hot read,
floorplan and hand-off view checks. The block is 2.5 times the planned size, because the fit is
exact to its stated widths for every valid input (doc/specification.rst, "Sizing").

## Open items

- Clock trunks: 5 of 166 trunk nets keep met3 steps of 5.5 to 16.1 um away from their pins, or met4
  tapers beyond 8 um of a pin (runs/clock_trunks.rst). The global router gives no met5 capacity to a
  widened rule and the detailed router lays met5 only at 1.6 um, so the trunk is routed at 1.6 um
  and widened by script; the steps are the router's.
- Port register skew: 73 of 284 core_clk port registers arrive up to 0.668 ns before the mean at the
  slow corner (limit 0.5 ns). The planned tree's lightly loaded branches at the ends of the band are
  fast; balancing it by load is the next step.
- Hot SRAM timing: the macros have only a typical view. Reads use two-cycle slots (worst face
  register slack 10.89 ns with a 13 times slower read) and hit writes are spaced two cycles apart,
  but no hot view confirms either. Every figure that rests on the SRAM view is an estimate.
- Timing views: the slow view carries the aging derate in its checks but not in its
  clock-to-output arcs; doc/integration.rst says how to apply it.
- Event numbers after repeated core resets with the candidate stream held back
  (doc/interface.rst, "Candidate and hit streams").
- Synthesis-inferred clock gating would save about 10,000 cells and is not used.

## Release 1.0

Release 1.0 is commit d86b5c3 on main. It holds the RTL frozen at 6712aed, the flow, constraints, checks and documents, and the
make targets that build the hand-off views: GDS, LEF abstract, scan-inserted netlist, SPEF, Liberty
at the aged slow and the fresh fast corner, and constraints by mode, all from the committed pin
order (flow/pin_order.txt). Its figures come from one `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of commit 65a46f5, which rebuilt the layout of commit 561ce38 to the byte and wrote
runs/signoff.csv (runs/release_1_0.rst). The commits after 65a46f5 change only documents and
records.

The sign-off ended SIGNOFF OPEN: 28 checks pass, and clocks is open on the port register skew. The
project's clock trunk check fails on 5 of 166 trunk nets. **The block is not signed off**, so
`signoff run --release` was not run.

## Using it

You need the sign-off command `signoff` of this machine, which is the project's sign-off, and
OpenROAD, Verilator 5, KLayout, and the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design and bench, the flow through global placement with scan, equivalence of the placed netlist, early sign-off, floorplan checks |
| `make place` | synthesis, floorplan, power grid, scan and placement into build/flow |
| `make signoff` | every stage to GDS, the hand-off views, the project's own checks and the whole sign-off (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make handoff`, `make check-views` | the hand-off views (GDS, abstract, netlist, SPEF, timing views, constraints by mode) and their checks |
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
