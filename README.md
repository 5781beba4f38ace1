# Yecla-LRR

Yecla-LRR is the drift-tube left-right and outlier resolver of a straw-tracker trigger ASIC. For
each track candidate it fits a straight line to every sign pattern of its eight drift-tube hits,
and of the eight sets that leave one hit out, and reports the best pattern, the dropped hit, the
line parameters and the chi-square. It is one flat block, `yecla_lrr`, in sky130hd at 75 MHz, with
eight SRAM macros, built for a 15-year run without access (aged timing at the slow corner).

![Routed layout](doc/layout.png)

The picture shows the routed layout of release 1.7 (commit a6d1df7), with the macro rows along the
north and south edges and the met5 clock trunk along the middle of the logic band between them. It
is release 1.6's layout with 41 spare cells reconnected in metal.

## Status

The RTL is frozen at commit 6712aed (runs/rtl_freeze.rst). The current release is 1.7, a
metal-only fix on release 1.6's routed layout: the event lead (eco/rtl.patch), which keeps the
candidate and hit streams within four events of each other over any sequence of resets, so that a
candidate is never taken against another event's hits (Yecla-LRR interface, "Event lead"). It is
built from 41 spare cells of 14 clusters; no cell is added, moved or removed, and only the 91 nets
that the fix touches are rerouted. One `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit a6d1df7 signed off
the release layout (SIGNOFF PASS) and passed 30 checks on the fix's layout, whose record did not
exist yet. From that build both configurations were recorded, and a second sign-off of each
against its record ended **SIGNOFF PASS** (release layout 30 passed, fix's layout 31 passed, record
19 of 19 each). Every project check on the fix's layout passed, the timing view check after a
correction of its own (commit ba19e53) on the same build. signoff/pending is empty. The
run is recorded in runs/release_1_7.rst, and the fix in runs/event_lead_fix.rst.

## Targets

Release 1.7 figures are those of its release run (commit a6d1df7, runs/release_1_7.rst) on the
fix's layout, and release 1.6 figures those of the same build's release layout, which is byte for
byte release 1.6's, unless a row names another run.

| Target | Requirement | Release 1.7 | Release 1.6 | Run |
|---|---|---|---|---|
| Workload power | at most 143 mW (sign-off goal) | 142.1 mW (clock 34.2, sequential 24.7, combinational 32.2, macros 51.0) | 141.8 mW (clock 34.2, sequential 24.7, combinational 32.0, macros 51.0) | release 1.7 run |
| Clock power | at most 35.0 mW (release 1.5 target) | 34.20 mW | 34.15 mW | release 1.7 run |
| Metal-only change | no cell added, removed or moved (fix's goals) | 0 added, 0 removed, 0 moved, 0 resized; 41 spares used; 91 nets rerouted | - | release 1.7 run, frozen check |
| Placed cells, cell area | reported | 102,330, 1.100 mm2 (spares included) | 102,330, 1.100 mm2 | release 1.7 run |
| Setup, aged | met at ss with derate and OCV | +0.769 ns (func, ss_100C_1v60, derate 1.1025) | +0.769 ns | release 1.7 run |
| Hold | met at ss and ff, fresh | +0.073 ns worst (ff), shift met | +0.073 ns worst (ff) | release 1.7 run |
| Clock gate enables | met in both modes at every corner | +1.767 ns setup, +0.182 ns hold | +1.767 ns setup, +0.175 ns hold | make report-gate-enable |
| Transition | 1.0 ns data, 0.5 ns clock | met; 124.1 ps at register clock pins (tt) | met; 124.1 ps | release 1.7 run |
| Clock tree slew | 0.5 ns at every tree pin; design target 0.45 ns at ss | 0.440 ns (core_clk), 0.370 ns (hclk), extracted | 0.440 ns (core_clk), 0.370 ns (hclk) | make check-clock-slew |
| Port skew | within 0.5 ns of the mean arrival (sign-off); 0.35 ns core_clk, 0.20 ns hclk (release 1.5 targets) | 0.271 ns (core_clk), 0.171 ns (hclk) at ss | 0.271 ns (core_clk), 0.171 ns (hclk) | release 1.7 run |
| Clock skew | at most 0.60 ns over all core_clk registers at ss (release 1.5 target) | 0.564 ns by the clock cost report over 16,030 register clock pins (0.525 ns by the sign-off's latencies) | 0.525 ns by the sign-off's latencies | make report-clock-cost |
| Ports | candidate 6.0 ns, hit 5.3 ns, result 6.7 ns (west, west, east), AHB 8.0 ns (south) | met | met | release 1.7 run |
| Outline, utilization | rectangle 1.5:1; 48% at RTL freeze | as frozen; 48.3% routed | as frozen; 48.3% | release 1.7 run |
| Layers, clock trunks | signals met1-met4, met5 power and trunks; trunk on met4/met5 at double width | met5 holds only straps and 8.9 mm of clock trunk; all 237 trunk nets pass at the first check, wiring unchanged | all 237 trunk nets pass at the first check | make check-clock-trunks |
| Static IR | 3% per rail, 5 mW per SRAM | 0.029% (0.52 mV) | 0.029% | release 1.7 run |
| Decoupling capacitance | at least the specification's figure | 4.84 nF in 120,823 decap cells, as release 1.6 | 4.84 nF | release 1.6 run |
| Spare cells | every register within 200 um of a spare cluster | 154 clusters; every register within 186.9 um; 41 spares of 14 clusters used | 154 clusters; every register within 186.9 um | make check-spare-cells |
| Netlist with supply pins | check passes | check-view-supply passes: 282,563 instances, 384,042 signal pins, 1,011,432 supply pins | passes | make check-views |
| Scan | eight chains within 10% | eight chains of 2,037 to 2,038, shift check passed; 6 used spare flip-flops and 302 unused ones off the chains | eight chains of 2,037 to 2,038; 308 spare flip-flops off the chains | make check-scan-shift |
| Latency, throughput | at most 400 core cycles; at least 208,000 candidates/s | 395 cycles; 337 cycles a candidate, 222,557/s (patched bench, RTL and both netlists) | 395 cycles; 337 cycles, 222,557/s | release 1.7 run |
| Coverage, mutants | 99.8% lines, 99.2% branches; 96.7% mutants | 99.76% lines, 99.42% branches; 96.67% mutants (patched design and bench) | 99.76%, 99.22%; 96.67% | release 1.7 run |
| Size | about 36,000 cells (planned) | 81,817 cells synthesized at four lanes (release 1.6's netlist), 41 spares reconnected | 81,817 | release 1.7 run |

DRC (0 markers), LVS, antennas, routing, the power grid, gate-level simulation of both netlists,
equivalence and the RTL comparison against the patched RTL, crossings and the frozen check pass on
the fix's layout. The sign-off's comparison with the RTL is not a full proof: some compare points,
mostly in the lanes, rest on random runs of 20,000 cycles without a difference, and every comparison
holds scan_en at 0 (Yecla-LRR verification plan, "Netlists against the RTL"). Coverage (99.76% of
lines, the same three unreachable lines as release 1.6) and mutants (29 of 30) read 99.8% and 96.7%
at one decimal. The proofs of the event lead close without bound (Yecla-LRR verification plan,
"Event pairing"). The block is 2.3 times its planned size, because the fit is exact to its stated
widths for every valid input (Yecla-LRR specification, "Sizing").

## Open items and known weaknesses

- Decoupling: the 4.84 nF covers the charge that the clock tree and registers draw at each edge,
  at the cells' oxide capacitance. At ss the cells give about 16% less, and the SRAM macros' charge
  is left out (design review S9 and S10). Decap leakage is 3.24 pW a cell, so a larger target costs
  no power, but none was tried. No dynamic droop was simulated.
- Event lead: nothing puts the lead right once it is off, so an upset in its three flip-flops, or a
  source that breaks the reset rules (core_rst_n driven from a core_clk register, a full reset
  restarting both sources), leaves it wrong until the next full reset, and a lead one too high drops
  all but the last candidate of every event (design review E3, E5, E11 and E12). The proofs and the
  bench take resets at cycle boundaries; no gate-level run sweeps a reset across the cycle.
- The six flip-flops that the fix uses stay outside full scan (spare_x12y02_rflop,
  spare_x12y03_rflop, spare_x00y05_flop, spare_x00y05_rflop, spare_x01y05_rflop,
  spare_x02y04_rflop), so ATPG does not cover the fix's gates (design review E8).
- The fix's hresetn crossing into core_clk is bounded at 20 ns (constraints/fix.sdc). The timing
  views do not compare hresetn's setup figure, which that crossing sets, as for scan_in[0].
- The release run's make exited with status 2: its timing view check took the first path group's
  path for hresetn and compared the crossing against the model. The check was corrected (commit
  ba19e53) and passed on the same build (runs/release_1_7.rst).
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
| `make ci` | the test command: sign-off of lock, design and bench, and of the patched copy's design and bench, the flow through global placement with scan, equivalence of the placed netlist, early sign-off, floorplan checks, the proofs and their bad cases, and the fix splice's bad case |
| `make place` | synthesis, floorplan, power grid, scan and placement into build/flow |
| `make signoff` | every stage to GDS, the metal-only fix, the sign-off of the release layout and of the fix's layout (signoff/yecla_lrr.toml, signoff/yecla_lrr_eco.toml), then the project's own checks on the fix's layout with its extracted parasitics (`SIGNOFF_ARGS=--release` applies the release bars) |
| `make fix`, `make eco-copy`, `make eco-synth` | the metal-only fix on the routed layout (build/flow/10_fix.def), the patched copy of the project in build/eco/src and its synthesis |
| `make FIX=1 handoff`, `make FIX=1 check-views` | the hand-off views of the fix's layout (GDS, abstract, netlist, netlist with supply pins, SPEF, timing views, constraints by mode) and their checks; without FIX=1 those of the release 1.6 layout |
| `make report-gate-enable` | setup and hold of every clock gate's enable against the gate's own clock, in both modes at every corner (part of `make signoff`) |
| `make report-power-census BEFORE=folder` | the power of a release build's sign-off by unit and group, and the gates, load fractions and estimated saving of this build's netlist |
| `make check-formal`, `make check-formal-bad` | the proofs that two bits left alive by the mutant check reach no output, and the same proofs on inputs where they must fail (Yecla-LRR verification plan, "Surviving mutants") |
| `make check-formal-fix`, `make check-formal-fix-bad` | the proofs of the event lead on the RTL's input units, with its recovery from an upset, and the inputs on which they must fail: release 1.6's and 1.7's units, resets closer than the interface allows and each recovery bound one lower (Yecla-LRR verification plan, "Event pairing") |
| `bash tests/units/NAME/run.sh` | a unit bench (config, input, setup, lane, merge); the model self-test is in doc/reference_model.rst |

build/ is a link that you make to a folder of your own (for example under /var/cache); nothing in
it is committed.

## Releases

The current release is 1.7, the metal-only event lead fix on release 1.6's layout, built from
commit a6d1df7 (runs/release_1_7.rst). Every release is described in
[runs/release_notes.rst](runs/release_notes.rst).

## Documents

- doc/specification.rst: function, arithmetic, cycle budget, memories, clocks, floorplan, grid.
- doc/interface.rst: ports, registers, ordering rules and resets, enough to verify from.
- doc/integration.rst: outline, pins, clocks, resets, port budgets and margins, scan, supplies and views for the chip.
- doc/microarchitecture.rst: units and the signals between them.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- doc/verification.rst, doc/reference_model.rst, doc/checks.rst: testbench, model and own checks.
- runs/: the run table and the run records.
- [runs/release_notes.rst](runs/release_notes.rst): every release, newest first.
