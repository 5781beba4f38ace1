# Yecla-LRR

Yecla-LRR is the drift-tube left-right and outlier resolver of a straw-tracker trigger ASIC. For
each track candidate it fits a straight line to every sign pattern of its eight drift-tube hits,
and of the eight sets that leave one hit out, and reports the best pattern, the dropped hit, the
line parameters and the chi-square. It is one flat block, `yecla_lrr`, in sky130hd at 75 MHz, with
eight SRAM macros, built for a 15-year run without access (aged timing at the slow corner).

![Placed layout](doc/placed.png)

The picture shows the placed layout of commit 1b1e7a3: the macro rows along the north and south
edges and the logic band between them.

## Status

The RTL, the reference model, the testbench and the flow through global placement with scan are in
place, and the block is **not signed off**. The clock tree, routing, GDS and the full sign-off run
are being brought up; signoff/pending lists every open check with its reason.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Latency, accepted to result | at most 400 core cycles | 395 cycles | bench `+test=latency`, 4942871 |
| Throughput | at least 208,000 candidates/s | 337 cycles a candidate, 222,600/s | bench `+test=workload`, 4942871 |
| Setup, aged (ss, derate 1.1025, OCV) | met | -0.012 ns placed, ideal clocks | runs/first_placement.rst, 1b1e7a3 |
| Hold, ss and ff fresh | met | not measured (no clock tree yet) | |
| Transition | 1.0 ns data, 0.5 ns clock | no placed violation; clock not measured | runs/first_placement.rst |
| Port budgets | west 6.0/5.3 ns, east 6.7 ns, south 8.0 ns | constrained, early sign-off passes | `make ci` |
| Outline | rectangle 1.5:1, long side east-west | 3,125.2 x 2,083.5 um die, ratio 1.500 | runs/first_placement.rst |
| Utilization | 48% at RTL freeze | 47.1% placed, before tree and repair | runs/first_placement.rst |
| Layers | signals met1-met4, met5 power and trunks | set in the flow; checked after routing | |
| Static IR | 3% per rail | not measured | |
| Clock trunks | met4/met5 at double width | not measured | |
| Size | about 36,000 cells (planned) | 88,822 cells synthesized at four lanes | runs/trial_synthesis.rst, 4c0481b |

The block is 2.5 times the planned size, because the fit is exact to its stated widths for every
valid input (doc/specification.rst, "Sizing").

## Open items

- Clock trees, routing, GDS and the whole sign-off in both modes.
- Mutants: the sign-off's reading of the RTL disagrees with the simulators on the result fields, so
  the mutant draw cannot start yet.
- Hot SRAM timing: the macros have only a typical view. Reads use two-cycle slots and hit writes
  are spaced two cycles apart, but no hot view confirms either.
- Event numbers after repeated core resets with the candidate stream held back
  (doc/interface.rst, "Candidate and hit streams").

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
- doc/microarchitecture.rst: units and the signals between them.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- doc/verification.rst, doc/reference_model.rst, doc/checks.rst: testbench, model and own checks.
- runs/: the run table and the run records.
