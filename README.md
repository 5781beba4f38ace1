# Yecla-LRR

Yecla-LRR is the drift-tube left-right and outlier resolver of a straw-tracker trigger ASIC. For
each track candidate it fits a straight line to every sign pattern of its eight drift-tube hits,
and of the eight sets that leave one hit out, and reports the best pattern, the dropped hit, the
line parameters and the chi-square. It is one flat block, `yecla_lrr`, in sky130hd at 75 MHz, with
eight SRAM macros, built for a 15-year run without access (aged timing at the slow corner).

![Routed layout](doc/layout.png)

The picture shows the routed layout of release 1.6 (commit e514d08), with the macro rows along the
north and south edges and the met5 clock trunk along the middle of the logic band between them.

## Status

The RTL is frozen at commit 6712aed (runs/rtl_freeze.rst). The current release is 1.6, which keeps
release 1.5's netlist, placement and clock trees and adds 154 clusters of spare cells for
metal-only fixes, 4.84 nF of decap cells and a netlist with supply pins for chip LVS. One `make
signoff SIGNOFF_ARGS=--release` from a clean checkout of commit e514d08 ended **SIGNOFF PASS** with
30 checks passed and the record at 19 of 19 against release 1.5's record, and every project check
passed, the new spare cell and supply netlist checks among them. signoff/pending is empty. The run
is recorded in runs/release_1_6.rst, and the work that led to it in runs/spares_decaps.rst.

## Targets

Release 1.6 figures are those of its release run (commit e514d08, runs/release_1_6.rst), and
release 1.5 figures those of its run (commit 764551b), unless a row names another run.

| Target | Requirement | Release 1.6 | Release 1.5 | Run, commit |
|---|---|---|---|---|
| Workload power | at most 143 mW (sign-off goal) | 141.8 mW (clock 34.2, sequential 24.7, combinational 32.0, macros 51.0; decaps 0.4 uW) | 141.9 mW (clock 34.2, sequential 24.6, combinational 32.2, macros 51.0) | release 1.5 run |
| Clock power | at most 35.0 mW (release 1.5 target) | 34.15 mW | 34.16 mW | release 1.5 run; census script |
| Synthesized cells | at most 82,000 (sign-off goal) | 81,817 (netlist of release 1.4) | 81,817 (netlist of release 1.4) | release 1.5 run |
| Placed cells, cell area | reported | 102,330, 1.100 mm2 (spares included) | 100,233, 1.082 mm2 | release 1.5 run |
| Setup, aged | met at ss with derate and OCV | +0.769 ns (func, ss_100C_1v60, derate 1.1025) | +0.838 ns (func, ss_100C_1v60, derate 1.1025) | release 1.5 run |
| Hold | met at ss and ff, fresh | +0.073 ns worst (ff), shift met | +0.076 ns worst (ff), shift met | release 1.5 run |
| Clock gate enables | met in both modes at every corner | +1.767 ns setup, +0.175 ns hold | +1.931 ns setup, +0.169 ns hold | make report-gate-enable |
| Transition | 1.0 ns data, 0.5 ns clock | met; 124.1 ps at register clock pins (tt) | met; 129.4 ps at register clock pins (tt) | release 1.5 run |
| Clock tree slew | 0.5 ns at every tree pin; design target 0.45 ns at ss | 0.440 ns (core_clk), 0.370 ns (hclk), extracted | 0.438 ns (core_clk), 0.381 ns (hclk), extracted | make check-clock-slew |
| Port skew | within 0.5 ns of the mean arrival (sign-off); 0.35 ns core_clk, 0.20 ns hclk (release 1.5 targets) | 0.271 ns (core_clk), 0.171 ns (hclk) at ss | 0.261 ns (core_clk), 0.170 ns (hclk) at ss | release 1.5 run |
| Clock skew | at most 0.60 ns over all core_clk registers at ss (release 1.5 target) | 0.525 ns by the sign-off's latencies (clock cost report not run) | 0.561 ns by the clock cost report (0.523 ns by the sign-off's latencies) | make report-clock-cost |
| Candidate input | west, 6.0 ns | met | met | release 1.5 run |
| Hit write stream | west, 5.3 ns | met | met | release 1.5 run |
| Result output | east, 6.7 ns | met | met | release 1.5 run |
| AHB-Lite | south, 8.0 ns in and out | met | met | release 1.5 run |
| Outline | rectangle 1.5:1, long side east-west | as frozen | 3,116.96 x 2,078.08 um, ratio 1.500 | runs/rtl_freeze.rst, 6712aed |
| Utilization | 48% at RTL freeze | 48.3% routed (spares counted, decaps and fill not) | 48.0% routed | release 1.5 run |
| Layers | signals met1-met4, met5 power and trunks | met5 holds only straps and 8.9 mm of clock trunk | met5 holds only straps and 8.9 mm of clock trunk | make check-clock-trunks |
| Clock trunks | every trunk segment on met4/met5 at double width | all 237 trunk nets pass at the first check | all 237 trunk nets pass at the first check; met5 trunk 3.2 um wide at 3.2 um spacing | make check-clock-trunks |
| Static IR | 3% per rail, 5 mW per SRAM | 0.029% (0.52 mV) | 0.029% (0.52 mV) | release 1.5 run |
| Decoupling capacitance | at least the specification's figure | 4.84 nF in 120,823 decap cells (1.387 mm2), against 4.84 nF | none | release 1.6 run |
| Spare cells | every register within 200 um of a spare cluster | 154 clusters, 1,694 spares and 616 ties; every register within 186.9 um (mean 86.0 um) | none | release 1.6 run |
| Netlist with supply pins | check passes | check-view-supply passes: 282,563 instances, 384,001 signal pins, 1,011,432 supply pins | none | release 1.6 run |
| Scan | eight chains within 10% | eight chains of 2,037 to 2,038, shift check passed; 308 spare flip-flops off the chains | eight chains of 2,037 to 2,038, shift check passed | release 1.5 run |
| Latency | at most 400 core cycles | 395 cycles | 395 cycles | release run bench, 6712aed RTL |
| Throughput | at least 208,000 candidates/s | 337 cycles a candidate, 222,557/s | 337 cycles a candidate, 222,557/s | release run bench, 6712aed RTL |
| Size | about 36,000 cells (planned) | 81,817 cells synthesized at four lanes | 81,817 cells synthesized at four lanes | release 1.5 run |

DRC (0 markers), LVS, antennas, routing, the power grid, gate-level simulation of both netlists,
equivalence, crossings, coverage (99.8% of lines, 99.2% of branches) and mutants (96.7%) pass. The
sign-off's comparison of the synthesized netlist with the RTL is not a full proof, because 1,308 of
49,807 compare points, mostly in the lanes, rest on random runs of 20,000 cycles without a
difference. The project's own equivalence check proves each unit against its RTL, and the placed netlist
against the RTL with the units' netlists in place. Every comparison holds scan_en at 0, and the project's leaves the scan outputs out (Yecla-LRR
verification plan, "Netlists against the RTL"). The block is 2.3 times its planned size, because
the fit is exact to its stated widths for every valid input (Yecla-LRR specification, "Sizing").

## Open items and known weaknesses

- Decoupling: the 4.84 nF covers the charge that the clock tree and registers draw at each edge,
  at the cells' oxide capacitance. At ss the cells give about 16% less, and the SRAM macros' charge
  is left out (design review S9 and S10). Decap leakage is 3.24 pW a cell, so a larger target costs
  no power, but none was tried. No dynamic droop was simulated.
- Spare cells: no metal-only fix has been run, so the ECO script for one and its sign-off
  configuration (doc/integration.rst, "Spare cells and metal-only fixes") do not exist yet. A fix
  that taps a net far from a weak driver must buffer the tap (design review S2).
- Release 1.6 was not recorded into runs/signoff.csv, which keeps release 1.5's figures, and no
  second sign-off against a new record was run, because the first run passed the record check.
- The project's clock cost report was not run on the release 1.6 build.
- Clock slew margin: core_clk's worst tree pin is 0.438 ns at ss, 12 ps inside the design target,
  at a leaf driver's input on a heavily loaded rib. Balancing judges slew on the placement's
  estimate (0.356 ns there at global route), so the margin is known only after extraction.
- The balance is built at ss only. A plain rib's delay cell stands for a gate's delay, but the two
  scale differently to ff, where the spread over all core_clk registers is 0.198 ns. Hold is met in
  the sign-off (design review G5).
- Global routing: the setup unit's densest columns are at the global router's capacity, because
  each trunk via stack takes a met1 and a met3 track over its gcell. An edge may exceed capacity by
  at most met1's pin-access reserve (3 tracks). The release layout used none of it, but trial
  layouts had one edge a track into the reserve.
- The ECO round pads every end that meets hold by less than its 0.05 ns margin. On the released
  layout it added 546 hold buffers, routed clean and left the trunk as it was, but the release does
  not take its layout (runs/clock_rework.rst, "ECO round").
- The lanes keep their enable multiplexers, which leaves 2,360 enable registers ungated. Each of the
  four lane instances sets its own LANE, so synthesis cannot build them apart, and built with the
  block it infers no gate below an instantiated gate (tools/README.rst).
- Most inferred gates drive few registers, because placement spreads the bits of a word. Of the
  2,180 gates and copies, 1,002 drive one or two registers (1,217 of 2,457 on release 1.4.1). No
  change to placement was tried.
- Hot SRAM timing: the macros have only a typical view, so no hot view confirms the two-cycle read
  slots or the two-cycle spacing of hit writes. Every figure that rests on the SRAM view is an
  estimate.
- Clock plan: hclk section drivers stand up to 150 um from the middle of their sections' columns,
  and leaf drivers more than four rows from their cluster in 172 places on core_clk and 37 on hclk
  (design review C7, C12 and C13). The balancing ladder is not in order of delay at the slow corner
  (B4).
- The timing views time the inputs of a gate that carry one signal one by one, as the sign-off
  does. The layout tool's timer times them together and reads hrdata[1] up to 0.1 ns earlier at the
  slow corner (doc/integration.rst, "Views").
- The slow timing view carries the aging derate in its checks but not in its clock-to-output arcs
  (doc/integration.rst says how to apply it).
- Event numbers after repeated core resets with the candidate stream held back
  (doc/interface.rst, "Candidate and hit streams").
- Two mutants survive that no run can catch, because bit 8 of the walk count in lanes 0 to 2 and the
  half condition of the full-set c0 write in setup serve no function. Both bits are proved to reach
  no output and stand as findings against the frozen RTL (Yecla-LRR verification plan, "Weaknesses
  of the RTL").

## Using it

You need the sign-off command `signoff` of this machine, which is the project's sign-off, and
OpenROAD, Verilator 5, KLayout, SymbiYosys with Yosys and its SystemVerilog reader, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design and bench, the flow through global placement with scan, equivalence of the placed netlist, early sign-off, floorplan checks, the proofs and their bad cases |
| `make place` | synthesis, floorplan, power grid, scan and placement into build/flow |
| `make signoff` | every stage to GDS, the hand-off views, the whole sign-off, then the project's own checks on its extracted parasitics (`SIGNOFF_ARGS=--record` writes runs/signoff.csv, `--release` applies the release bars) |
| `make handoff`, `make check-views` | the hand-off views (GDS, abstract, netlist, netlist with supply pins, SPEF, timing views, constraints by mode) and their checks |
| `make report-gate-enable` | setup and hold of every clock gate's enable against the gate's own clock, in both modes at every corner (part of `make signoff`) |
| `make report-power-census BEFORE=folder` | the power of a release build's sign-off by unit and group, and the gates, load fractions and estimated saving of this build's netlist |
| `make check-formal`, `make check-formal-bad` | the proofs that two bits left alive by the mutant check reach no output, and the same proofs on inputs where they must fail (Yecla-LRR verification plan, "Surviving mutants") |
| `bash tests/units/NAME/run.sh` | a unit bench (config, input, setup, lane, merge); the model self-test is in doc/reference_model.rst |

build/ is a link that you make to a folder of your own (for example under /var/cache); nothing in
it is committed.

## Releases

The current release is 1.6, the layout of commit e514d08 with spare cells, decaps and the netlist
with supply pins, signed off with SIGNOFF PASS (runs/release_1_6.rst). Every release is described
in [runs/release_notes.rst](runs/release_notes.rst).

## Documents

- doc/specification.rst: function, arithmetic, cycle budget, memories, clocks, floorplan, grid.
- doc/interface.rst: ports, registers, ordering rules and resets, enough to verify from.
- doc/integration.rst: outline, pins, clocks, resets, port budgets and margins, scan, supplies and views for the chip.
- doc/microarchitecture.rst: units and the signals between them.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- doc/verification.rst, doc/reference_model.rst, doc/checks.rst: testbench, model and own checks.
- runs/: the run table and the run records.
- [runs/release_notes.rst](runs/release_notes.rst): every release, newest first.
