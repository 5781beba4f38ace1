# Yecla-LRR

Yecla-LRR is the drift-tube left-right and outlier resolver of a straw-tracker trigger ASIC. For
each track candidate it fits a straight line to every sign pattern of its eight drift-tube hits,
and of the eight sets that leave one hit out, and reports the best pattern, the dropped hit, the
line parameters and the chi-square. It is one flat block, `yecla_lrr`, in sky130hd at 75 MHz, with
eight SRAM macros, built for a 15-year run without access (aged timing at the slow corner).

![Routed layout](doc/layout.png)

The picture shows the first routed layout (commit 3138a2a): the macro rows along the north and
south edges, the logic band between them and the pins on their sides.

## Status

The RTL is frozen at commit 6712aed (runs/rtl_freeze.rst). The block is routed to GDS and the whole
sign-off has run on it in both modes; it is **not signed off**. The second routed sign-off
(runs/first_routed_signoff.rst, commit 3138a2a) passed every check but electrical (scan enable
slews) and record, and signoff/pending lists what is open with its figure.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Setup, aged | met at ss with derate and OCV | +0.247 ns (func, ss_100C_1v60, derate 1.1025) | routed sign-off, 3138a2a |
| Hold | met at ss and ff, fresh | +0.070 ns worst (func ff), shift met | routed sign-off, 3138a2a |
| Transition | 1.0 ns data, 0.5 ns clock | clock 0.484 ns worst at ss (met); data met on the rebuilt layout (359 scan enable pins up to 2.33 ns at 3138a2a) | make check-clock-slew; electrical, f1666da |
| Candidate input | west, 6.0 ns | constrained, met | routed sign-off, 3138a2a |
| Hit write stream | west, 5.3 ns | constrained, met | routed sign-off, 3138a2a |
| Result output | east, 6.7 ns | constrained, met | routed sign-off, 3138a2a |
| AHB-Lite | south, 8.0 ns in and out | constrained, met | routed sign-off, 3138a2a |
| Outline | rectangle 1.5:1, long side east-west | 3,116.96 x 2,078.08 um, ratio 1.500 | runs/rtl_freeze.rst, 6712aed |
| Utilization | 48% at RTL freeze | 48.0% routed | routed sign-off, 3138a2a |
| Layers | signals met1-met4, met5 power and trunks | signals met1-met4; routing 0 violations | routed sign-off, 3138a2a |
| Static IR | 3% per rail, 5 mW per SRAM | 0.04% at 152 mW (fed over the met5 pins) | routed sign-off, 3138a2a |
| Latency | at most 400 core cycles | 395 cycles | bench +test=latency, 6712aed |
| Throughput | at least 208,000 candidates/s | 337 cycles a candidate, 222,560/s | bench +test=workload, 6712aed |
| Clock trunks | every trunk segment on met4/met5 at double width | met5 trunk at 1.6 um, not 3.2 um; 1.5 mm of trunk on met1-met3 (open) | make check-clock-trunks |
| Size | about 36,000 cells (planned) | 89,745 cells synthesized at four lanes | runs/rtl_freeze.rst, 6712aed |

DRC (0 markers), LVS, antennas, the power grid, gate-level simulation of both netlists,
equivalence, crossings, coverage (96.8% of lines, 93.3% of branches) and mutants (29 of 30 and 19
of 20 caught) pass. The block is 2.5 times the planned size, because the fit is exact to its stated
widths for every valid input (doc/specification.rst, "Sizing").

## Open items

- Electrical: on the layout rebuilt with the latest flow, slew and capacitance pass and setup
  (+0.253 ns) and hold (+0.061 ns) are met in both modes, but scan_out[7] has no port buffer
  (`--only electrical,slack`, commit f1666da). A whole sign-off with --record on that layout is
  still to be run.
- Clock trunks: the router keeps the met5 trunk only at its minimum width, so the double-width rule
  on met5 is not met, and short trunk pieces fall on met1 to met3.
- Hot SRAM timing: the macros have only a typical view. Reads use two-cycle slots (worst face
  register slack 10.3 ns with a 13 times slower read) and hit writes are spaced two cycles apart,
  but no hot view confirms either.
- Event numbers after repeated core resets with the candidate stream held back
  (doc/interface.rst, "Candidate and hit streams").
- Synthesis-inferred clock gating would save about 10,000 cells and is not used yet.

## Using it

You need the sign-off command `signoff` of this machine, OpenROAD, Verilator 5, KLayout, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says
which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design and bench, the flow through global placement with scan, equivalence of the placed netlist, early sign-off, floorplan checks |
| `make place` | synthesis, floorplan, power grid, scan and placement into build/flow |
| `make signoff` | every stage to GDS and the whole sign-off with the project's own checks |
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
