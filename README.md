# Yecla-LRR

Yecla-LRR is the drift-tube left-right and outlier resolver of a straw-tracker trigger ASIC. For
each track candidate it fits a straight line to every sign pattern of its eight drift-tube hits,
and of the eight sets that leave one hit out, and reports the best pattern, the dropped hit, the
line parameters and the chi-square. It is one flat block, `yecla_lrr`, in sky130hd at 75 MHz, with
eight SRAM macros, built for a 15-year run without access (aged timing at the slow corner).

![Routed layout](doc/layout.png)

The picture shows the routed layout of release 2.2 from its release run (commit 7b9bf94), with the
macro rows along the north and south edges and the met5 clock trunk along the middle of the logic
band between them.

## Status

Release 2.2 mends a hang of the block. While the result sink held a result, a candidate that
finished its last set with three events without candidates queued behind it kept the next
candidate's job out of the merge's queue, and the switch that would close the last set waited for
that job, so no result followed and a stop never completed. The switch that closes a candidate's
last set no longer waits for the next job (Yecla-LRR microarchitecture, "Sets, setup to lanes and
merge"). The RTL is frozen again at commit 5187480 (runs/rtl_freeze.rst). The block is laid out
again with release 2.1's flow and two fixes to the clock tree stage, which the new placement needed
(runs/release_2_2.rst).

**Release 2.2 is not signed off.** Its release run, one `make signoff SIGNOFF_ARGS=--release` from a
clean clone of commit 7b9bf94 with an empty build folder, ended SIGNOFF FAIL with 28 checks passed
and the goals check failed on the workload power goal alone (143.88 mW against 143 mW). The lock
item was not applicable in that run, because the clone stood where the locked limits are not
reachable, and `signoff lock` passed on the release's commits in the working copy. DRC (0
markers), LVS, antennas, routing, IR, crossings, equivalence, the RTL comparison, gate-level
simulation, timing in both modes at every corner, coverage, mutants and the record (19 of 19, against the record of a trial build that the
release run rebuilt byte for byte) passed. The command took 157 minutes, 104 of them in the
sign-off, whose DRC ended last.

Three targets are missed and stand in signoff/pending: the workload power goal (143.88 mW against
143 mW), the core reset withdrawal at ss, which takes 10.217 ns to cand_ready against 5.933 ns
(make check-reset-withdrawal; met at tt and ff), and the clock skew, a spread of 0.683 ns over all
core_clk registers at ss against 0.60 ns (make report-clock-cost, run on the release build after
the run). Of the project checks that `make signoff` runs after the sign-off, check-reset-withdrawal
failed on that miss, and every other one passed, check-views among them. The hclk tree's worst
slew at ss, 0.464 ns, passes the 0.50 ns limit and misses the trees' design target of 0.45 ns.

`make ci` passed on a clean clone of commit df7812c in 59 minutes, with the new setup and merge
bench and its bad input, and the commits after it change only documents and signoff/pending.

## Targets

Release 2.2 figures are those of its release run (commit 7b9bf94, runs/release_2_2.rst), and
release 2.1 figures those of its release run (commit a7d884c, runs/release_2_1.rst), unless a row
names another run.

| Target | Requirement | Release 2.2 | Release 2.1 | Run |
|---|---|---|---|---|
| Workload power | at most 143 mW (sign-off goal) | **143.88 mW, missed** (clock 34.80, sequential 24.99, combinational 33.12, macros 50.96) | 143.79 mW | release run |
| Clock power | at most 35.0 mW | 34.80 mW | 34.10 mW | release run |
| Setup, aged | at least +0.70 ns at ss with derate and OCV | +1.167 ns (func, ss_100C_1v60, derate 1.1025) | +1.314 ns | release run |
| Hold | at least +0.05 ns | +0.070 ns worst (ff) | +0.076 ns | release run |
| Core reset withdrawal | cand_ready, hit_ready and res_valid withdrawn within their output budgets, core_rst_n 1.0 ns after its edge | **missed at ss**: 10.217, 10.333, 7.480 ns against 5.933, 6.633, 5.233 ns; met at tt (5.251, 5.316, 3.715 ns) and ff | missed at ss: 12.029, 11.474, 7.905 ns | make check-reset-withdrawal, release run |
| Clock gate enables | at least +1.0 ns setup and +0.10 ns hold, both modes, every corner | +2.325 ns setup (func, ss), +0.324 ns hold (ff), both modes | +2.338 ns setup, +0.271 ns hold | make report-gate-enable, release run |
| Transition | 1.0 ns data, 0.5 ns clock | met; worst data pin 0.808 ns at ss (an SRAM address pin) | met, 0.788 ns | release run |
| Clock tree slew | design target 0.45 ns at ss, extracted | 0.432 ns (core_clk); **0.464 ns (hclk, at the feed repeater's input), over the design target**, within the 0.50 ns limit | 0.427, 0.417 ns | make check-clock-slew, release run |
| Port skew | 0.35 ns core_clk, 0.20 ns hclk at ss | 0.304 ns, 0.167 ns | 0.305, 0.171 ns | release run |
| Clock skew | at most 0.60 ns over all core_clk registers at ss | **0.683 ns by the clock cost report over 16,031 register clock pins, missed** (0.636 ns by the sign-off's latencies) | 0.616 ns (0.574 ns), missed | make report-clock-cost on the release build |
| Placed and synthesized cells | about 36,000 placed standard cells plus eight SRAM macros (requirements; specification, "Sizing", gives why the block is larger); at most 82,000 synthesized (sign-off goal) | **103,082 placed, missed**; 80,445 synthesized at high effort (16,310 flip-flops) | 101,711 placed; 79,225 synthesized | release run |
| Placed cells, cell area, utilization | reported | 103,082, 1.118 mm2, 48.6% | 101,711, 1.120 mm2, 48.6% | release run |
| Outline | release 1.6's | 3,116.96 x 2,078.08 um, unchanged | same | release run |
| Static IR | 3% per rail | 0.029% (0.52 mV, VSS) | 0.029% | release run |
| DRC, LVS, antennas | 0 markers, LVS passes, 0 violations | 0 markers, LVS passes, 0 antenna violations | same | release run |
| Layers, clock trunks | no signal on met5; trunks clean at the first check | 0 signal nets on met5; met5 holds straps and 9.0 mm of clock trunk; every trunk net passes at the first check | 8.8 mm of trunk | make check-clock-trunks, release run |
| Decoupling capacitance | at least 8.13 nF at ss (specification, "Decoupling") | 8.130 nF in 216,684 decap cells | 8.130 nF in 216,438 | release run, decaps stage |
| Spare cells | every register within 200 um of a cluster, release 1.6's mix | 154 clusters of 2,310 cells (15 each); every register within 182.9 um | 153 clusters, 191.3 um | make check-spare-cells, release run |
| Scan | eight chains within 10%, the lead's flip-flops on them | 16,310 flip-flops in 8 chains of 2,038 to 2,039; shift check passed at 25 MHz; 308 spare flip-flops off the chains with their scan enables tied low | 16,310 in the same chains | make check-scan-shift, release run |
| Views, supply netlist | checks pass, withdrawal arcs in the timing views | pins, GDS, supply netlist (1,397,884 supply pins), timing views (slow within 0.022 ns, fast within 0.002 ns of the flat block) and their withdrawal arcs pass | passed on views rewritten at d654e39 | make check-views, release run |
| Latency, throughput | at most 400 core cycles; at least 208,000 candidates/s | 395 cycles; 337 cycles a candidate, 222,557/s (locked bench, RTL and both netlists); 349 and 301 cycles at LANES = 5 (locked bench in the simulator on a copy of the top) | 395; 337 | release run |
| Result sink stalls | results follow in order once res_ready is high, after any stall | setup and merge bench: 46 of 46 cases at LANES 4 and 5 in both simulators; its bad input hangs as it must | 43 of 46, hangs with three empty events | make check-units-setup-merge, make ci on df7812c |
| Coverage, mutants | 99.8% lines, 99.2% branches; 96.7% mutants | **99.767% lines, missed**; 99.434% branches; **93.333% mutants (28 of 30), missed**; 90.0% in control logic | 99.768%, 99.434%; 93.333% | release run, locked bench |
| hresetn synchronizer | placed as the other synchronizers | meta and held_n 13.6 um apart, beside u_core_reset | 10.0 um apart | release run, routed DEF |

## Open items and known weaknesses

- Workload power: 143.88 mW against the goal of 143 mW on the 2.2 layout (signoff/pending), 143.79
  mW on 2.1, 143.81 mW on 2.0 and 142.08 mW on release 1.7, where 2.0 rose mostly in combinational
  power (+1.05 mW).
  Less setup repair on 2.0 saved at most 0.64 mW and lost the 0.70 ns setup target, and no layout
  without repair margin came under 143.2 mW. The high-effort netlist and the clock tree's antenna
  floors were not tried apart (runs/release_2_0.rst, "Workload power").
- Core reset withdrawal: at ss, aged, the withdrawal of cand_ready, hit_ready and res_valid takes
  10.217, 10.333 and 7.480 ns from core_rst_n on the 2.2 layout, against 5.933, 6.633 and 5.233 ns
  with core_rst_n 1.0 ns after its register's edge, so no arrival of core_rst_n meets the bound
  there (signoff/pending, make check-reset-withdrawal; met at tt and ff). The path crosses the die
  through the core reset synchronizer, the reset tree and the clears behind each port. The router's
  repair made no change to it on 2.1 (tools/README.rst), and a branch of the reset tree of its own
  for those registers was not tried. The documents tell the neighbours to count no beat and take no result at the first core_clk
  edge after core_rst_n falls. The sign-off's own timing does not see these paths, because it reads
  the mode constraints with the clear arcs off.
- Clock skew: the clock cost report on the 2.2 release build, with the sign-off's parasitics at ss,
  gives the core_clk registers a latency of 3.406 to 4.089 ns, a spread of 0.683 ns against the
  target of 0.60 ns (signoff/pending), where release 2.1 gave 0.616 ns and 2.0 0.562 ns. The
  sign-off's own latencies read 0.636 ns. The cause was not traced. The 2.2 layout has 25 core_clk
  columns where 2.1 had 24.
- hclk tree slew: 0.464 ns at ss at the input of the hclk feed repeater, within the 0.50 ns limit
  and over the trees' design target of 0.45 ns (0.417 ns on 2.1). The repeater stands 396.1 um along
  the feed track (290.5 um on 2.1), because the hclk columns end further west on this layout. The
  middle of the hclk band is crowded with core_clk ribs, so two hclk trunk drivers stand 159 and 219
  um from their planned places (runs/release_2_2.rst, "Clock tree stage"). No change was tried.
- Size: the requirements give the block as about 36,000 placed standard cells plus eight SRAM
  macros, on a die billed by area. Release 2.2 has 103,082 placed and 80,445 synthesized cells,
  because the arithmetic is exact to wider widths than that estimate assumed (specification,
  "Sizing").
- Mutants: the target of 96.7% is missed on release 2.2. The sign-off's draw scores 93.333% (28 of
  30) and 90.0% in control logic (18 of 20). Three survivors (11, 99 and 101) lie in the event
  lead's logic, two of them in the drop of a candidate whose hits a core reset lost. The locked
  top-level testbench does not reach that logic in the needed way and its model has no such drop;
  only the input unit benches catch the three. The fourth (32) changes a bit that reaches no
  output, which make check-formal proves (Yecla-LRR verification plan, "Surviving mutants"). The
  sign-off's own mutant bar passes.
- The lock item was not applicable in the release run and in make ci, because their clean clones
  stood where the locked limits are not reachable. `signoff lock` passed on the release's commits in
  the working copy.
- No second full sign-off of the release build was run. The record that the release run compared
  with comes from a partial sign-off of the trial build of the same flow inputs, whose layout the
  release run rebuilt byte for byte, and the release bars were applied once.
- Recovery of the event lead is proved only to a depth: recovery to 36 cycles from power-on,
  recovery_any to 22 cycles after an upset, and the one-beat bound (lead right from cycle 9, at most
  3 events) to cycle 12. The two-beat bound is undecided, and `make check-formal-fix-open` fails; the
  interface's 17 cycles for it rest on the recovery bench (worst seen 14). The bounds after resets
  and after a transfer that the block does not see are measured by the bench only (Yecla-LRR
  verification plan, "Event pairing").
- After a transfer that the block does not see (E3), the lead reads one low until the candidates
  pass the lost event: up to 29 cycles with one-beat events and 35 with two, against 9 and 17 after
  an upset (design review E32).
- The recovery bench shifts the lead's flip-flops by deposit, because the RTL has no scan
  multiplexers; the real chains are checked on the netlist by the scan shift check. Upsets of two
  flip-flops at once and of other registers are not run.
- Synthesis warns that test_mode reaches the lead's clear by two paths of opposite sense, so a
  change of test_mode with both resets released can pulse the clear (design review E31). test_mode
  is static in operation.
- Coverage: the line target of 99.8% is missed on release 2.2, at 99.767% (the same three
  unreachable lines as release 1.6).
- The sign-off's comparison with the RTL is not a full proof: some compare points, mostly in the
  lanes, rest on random runs, and every comparison holds scan_en at 0 (Yecla-LRR verification plan,
  "Netlists against the RTL").
- The balance is built at ss only, and a plain rib's delay cell stands for a gate's delay, which
  scales differently to ff. Hold is met in the sign-off (design review G5).
- Global routing: the setup unit's densest columns are at the global router's capacity, because
  each trunk via stack takes a met1 and a met3 track over its gcell.
- The lanes keep their enable multiplexers, which leaves 2,360 enable registers ungated, and most
  inferred gates drive few registers, because placement spreads the bits of a word.
- Hot SRAM timing: the macros have only a typical view, so every figure that rests on the SRAM view
  is an estimate.
- The timing views time the inputs of a gate that carry one signal one by one, as the sign-off
  does, and the slow timing view carries the aging derate in its checks but not in its
  clock-to-output arcs (doc/integration.rst, "Views").
- Two mutants survive that no run can catch, because bit 8 of the walk count in lanes 0 to 2 and the
  half condition of the full-set c0 write in setup serve no function. Both are proved to reach no
  output (Yecla-LRR verification plan, "Weaknesses of the RTL").
- The ECO round pads every end that meets hold by less than 0.05 ns; the release does not take its
  layout, and it was not run on the 2.0 layout.

## Using it

You need the sign-off command `signoff` of this machine, which is the project's sign-off, and
OpenROAD, Verilator 5, KLayout, SymbiYosys with Yosys and its SystemVerilog reader, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the flow through global placement with scan, equivalence of the placed netlist, early sign-off, floorplan checks, the proofs and their bad cases, the fix splice's bad case, the input unit benches with the event lead recovery bench, and the setup and merge bench with its bad input |
| `make place` | synthesis, floorplan, power grid, scan and placement into build/flow |
| `make signoff` | every stage to GDS and the hand-off views, the sign-off of the layout in both modes (signoff/yecla_lrr.toml), then the project's own checks with its extracted parasitics (`SIGNOFF_ARGS=--release` applies the release bars, `--record` writes runs/signoff.csv) |
| `make handoff`, `make check-views` | the hand-off views (GDS, abstract, netlist, netlist with supply pins, SPEF, timing views with the core reset's withdrawal arcs, constraints by mode) and their checks |
| `make fix FIX_CELLS=script` | the metal-only fix stage for a later fix on the routed layout, with its splice check (`make check-fix-splice-bad`); `FIX=1` makes its layout the final one, signed off with `SIGNOFF_CONFIG` and `FIX_SDC` |
| `make report-clock-cost` | the spread of clock arrival over all registers of each clock at ss, extracted |
| `make report-gate-enable` | setup and hold of every clock gate's enable against the gate's own clock, in both modes at every corner (part of `make signoff`) |
| `make check-reset-withdrawal` | the core reset's withdrawal of cand_ready, hit_ready and res_valid against its bound at every corner, with the clear arcs on (constraints/reset_withdrawal.sdc; part of `make signoff`); `make check-reset-withdrawal-bad` runs it on constraints without the arcs, where it must fail |
| `make report-power-census BEFORE=folder` | the power of a release build's sign-off by unit and group, and the gates, load fractions and estimated saving of this build's netlist |
| `make check-formal`, `make check-formal-bad` | the proofs that two bits left alive by the mutant check reach no output, and the same proofs on inputs where they must fail (Yecla-LRR verification plan, "Surviving mutants") |
| `make check-formal-fix`, `make check-formal-fix-bad` | the proofs of the event lead on the RTL's input units, with its recovery from an upset, and the inputs on which they must fail: release 1.6's and 1.7's units, resets closer than the interface allows and each recovery bound one lower (Yecla-LRR verification plan, "Event pairing") |
| `make check-formal-fix-open` | the two-beat recovery bound, which is undecided and fails (a listed miss) |
| `make check-units-setup-merge`, `make check-units-setup-merge-bad` | setup, lanes and merge behind a stalled result sink at LANES 4 and 5 in both simulators, and the same bench on a setup whose closing switch waits for the next job, where it must hang (Yecla-LRR verification plan, "Setup and merge bench") |
| `make check-units-input`, `bash tests/units/NAME/run.sh` | the input unit benches with the event lead recovery bench and the stop after a core reset bench, or any unit bench (config, input, setup, lane, merge, setup_merge); the model self-test is in doc/reference_model.rst |

build/ is a link that you make to a folder of your own (for example under /var/cache); nothing in
it is committed.

## Releases

The current release is 2.2 (runs/release_2_2.rst), built with its hand-off views from commit
7b9bf94. Its layout is the routed layout of that run, with no ECO round and no metal-only change.
Release 2.1 was built from commit a7d884c, with its hand-off views from d654e39 (runs/release_2_1.rst),
and release 2.0 from commit 343d732 (runs/release_2_0.rst). Every release is described in
[runs/release_notes.rst](runs/release_notes.rst).

The ECO round (`make eco`) and the metal-only fix stage (`make fix`) stay in the tree for later
fixes and are outside `make signoff`, which builds the final layout from 8_route. Only the splice
check's bad case of the fix stage runs in `make ci`.

Release 1.7 is rebuilt from its release commit: check out a6d1df7 into a clean folder with an empty
build/ and run `make signoff SIGNOFF_ARGS=--release`. That builds release 1.6's layout, applies the
fix's patches (eco/rtl.patch, eco/tb.patch) to a copy and signs off both layouts. The lock check
there now compares tb/ with release 1.7's bench, which is tb/ with eco/tb.patch applied and which
that commit's tb/ does not hold, so the lock item fails in that rebuild.

## Documents

- doc/specification.rst: function, arithmetic, cycle budget, memories, clocks, floorplan, grid.
- doc/interface.rst: ports, registers, ordering rules and resets, enough to verify from.
- doc/integration.rst: outline, pins, clocks, resets, port budgets and margins, scan, supplies and views for the chip.
- doc/microarchitecture.rst: units and the signals between them.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- doc/verification.rst, doc/reference_model.rst, doc/checks.rst: testbench, model and own checks.
- runs/: the run table and the run records.
- [runs/release_notes.rst](runs/release_notes.rst): every release, newest first.
