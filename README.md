# Yecla-LRR

Yecla-LRR is the drift-tube left-right and outlier resolver of a straw-tracker trigger ASIC. For
each track candidate it fits a straight line to every sign pattern of its eight drift-tube hits,
and of the eight sets that leave one hit out, and reports the best pattern, the dropped hit, the
line parameters and the chi-square. It is one flat block, `yecla_lrr`, in sky130hd at 75 MHz, with
eight SRAM macros, built for a 15-year run without access (aged timing at the slow corner).

![Routed layout](doc/layout.png)

The picture shows the routed layout of release 1.5 (commit 764551b): the macro rows along the
north and south edges, the logic band between them with the met5 clock trunk along its middle, and
the pins on their sides.

## Status

The RTL is frozen at commit 6712aed (runs/rtl_freeze.rst). Release 1.5 keeps the synthesized netlist,
floorplan and placement of releases 1.4 and 1.4.1 and rebuilds the clock trees and the trunk wiring.
Every register of a clock now passes the same number of cells: the gates that synthesis infers stand
on the ribs as leaf drivers, or, where they nest under an RTL gate, hang below a copy of that gate on
ribs of their own while every other rib takes a delay cell that stands for the second gate. The trunk
is laid from the clock plan as fixed wiring before any net is routed, and passes the trunk check at
its first reading. The skew over all core_clk registers at ss fell from 0.985 to 0.523 ns by the
sign-off's register latencies (from 1.058 to 0.561 ns by the project's clock cost report), the clock
power from 38.75 to 34.16 mW and the workload power from 146.07 to 141.92 mW (the run record of the
clock rework, runs/clock_rework.rst).

One `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit 764551b ran the sign-off in
the func and shift modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the release bars. Every
check passed but the record, whose power and setup figures this release moves, so it ended SIGNOFF
FAIL, as release 1.4's run did. The goals passed, power among them at 141.92 against the new 143 mW.
runs/signoff.csv was then recorded from the same build, and a second sign-off of that build with the
release bars against the new record ended **SIGNOFF PASS**, with 30 checks passed, the lock and the
record (19 of 19) among them, and frozen, rebuilt, levels and faults not applicable
(runs/release_1_5.rst). Every project check passed on the sign-off's extracted parasitics, the
clock trunk and clock slew checks included, and signoff/pending is empty.

Figures are those of the release 1.5 run unless a row names another run, with release 1.4.1 beside
them.

| Target | Requirement | Release 1.5 | Release 1.4.1 | Run, commit |
|---|---|---|---|---|
| Workload power | at most 143 mW (sign-off goal) | 141.9 mW: clock 34.2, sequential 24.6, combinational 32.2, macros 51.0 (with 5 mW a macro) | 146.1 mW: 38.7, 24.6, 31.7, 51.0 | release 1.5 run, 764551b |
| Clock power | at most 35.0 mW (this release's target) | 34.16 mW, the sign-off's clock group | 38.75 mW | release 1.5 run; census script |
| Synthesized cells | at most 82,000 (sign-off goal) | 81,817, the netlist of release 1.4 | 81,817 | release 1.5 run, 764551b |
| Placed cells, cell area | reported | 100,233, 1.082 mm2 | 100,393, 1.093 mm2 | release 1.5 run, 764551b |
| Setup, aged | met at ss with derate and OCV | +0.838 ns (func, ss_100C_1v60, derate 1.1025) | +0.325 ns | release 1.5 run, 764551b |
| Hold | met at ss and ff, fresh | +0.076 ns worst (ff), shift met | +0.083 ns | release 1.5 run, 764551b |
| Clock gate enables | met in both modes at every corner | worst +1.931 ns setup and +0.169 ns hold (inferred gates) | +1.794 and +0.146 ns | make report-gate-enable in the release 1.5 run |
| Transition | 1.0 ns data, 0.5 ns clock | met; 129.4 ps at register clock pins at tt | 129.1 ps | release 1.5 run, 764551b |
| Clock tree slew | 0.5 ns at every tree pin; design target 0.45 ns at ss | 0.438 ns (core_clk) and 0.381 ns (hclk) worst at ss with extracted parasitics | 0.435 and 0.453 ns | make check-clock-slew in the release 1.5 run |
| Port skew | port registers within 0.5 ns of the mean arrival (sign-off); at most 0.35 ns on core_clk and 0.20 ns on hclk (this release's targets) | 0.261 ns (core_clk) and 0.170 ns (hclk) at ss | 0.449 and 0.194 ns | release 1.5 run, 764551b |
| Clock skew | at most 0.60 ns over all core_clk registers at ss (this release's target) | 0.561 ns by the project's clock cost report on the extracted parasitics (0.523 ns from the sign-off's register latencies) | 1.058 ns (0.985 ns) | make report-clock-cost on the release runs' parasitics |
| Candidate input | west, 6.0 ns | constrained, met | met | release 1.5 run, 764551b |
| Hit write stream | west, 5.3 ns | constrained, met | met | release 1.5 run, 764551b |
| Result output | east, 6.7 ns | constrained, met | met | release 1.5 run, 764551b |
| AHB-Lite | south, 8.0 ns in and out | constrained, met | met | release 1.5 run, 764551b |
| Outline | rectangle 1.5:1, long side east-west | 3,116.96 x 2,078.08 um, ratio 1.500, as frozen | same | runs/rtl_freeze.rst, 6712aed |
| Utilization | 48% at RTL freeze | 48.0% routed | 48.2% | release 1.5 run, 764551b |
| Layers | signals met1-met4, met5 power and trunks | signals met1-met4; met5 holds only straps and 8.9 mm of clock trunk, no signal net | 8.6 mm | release 1.5 run; make check-clock-trunks, 764551b |
| Clock trunks | every trunk segment on met4/met5 at double width | all 237 trunk nets pass at the first check, laid from the plan, with no re-route round or try; met5 trunk 3.2 um with 3.2 um spacing throughout | 157, after twelve rounds and one try | route stage and make check-clock-trunks, 764551b |
| Static IR | 3% per rail, 5 mW per SRAM | 0.029% (0.52 mV) at 141.9 mW | 0.029% | release 1.5 run, 764551b |
| Scan | eight chains within 10% | eight chains of 2,037 to 2,038, shift check passed | same | release 1.5 run, 764551b |
| Latency | at most 400 core cycles | 395 cycles | 395 | release run bench, 6712aed RTL |
| Throughput | at least 208,000 candidates/s | 337 cycles a candidate, 222,557/s | same | release run bench, 6712aed RTL |
| Size | about 36,000 cells (planned) | 81,817 cells synthesized at four lanes | 81,817 | release 1.5 run, 764551b |

DRC (0 markers), LVS, antennas, routing, the power grid, gate-level simulation of both netlists,
equivalence, crossings, coverage (99.8% of lines, 99.2% of branches) and mutants (96.7%) pass.
The sign-off's comparison of the synthesized netlist with the RTL is not a full proof: 1,308 of
49,807 compare points, mostly in the lanes, rest on random runs of 20,000 cycles without a
difference, and both comparisons hold scan_en at 0. The project's own equivalence
check proves each unit built apart against its RTL and
the placed netlist against the RTL with those units' netlists in place, with scan_en held at 0 and
the scan outputs left out (Yecla-LRR verification plan, "Netlists against the RTL"). The block is 2.3
times the planned size, because the fit is exact to its stated widths for every valid input
(Yecla-LRR specification, "Sizing").

## Open items and known weaknesses

- Clock slew margin: core_clk's worst tree pin is 0.438 ns at ss, 12 ps inside the design target, at
  the input of a leaf driver on a heavily loaded rib. Balancing judges slew on the placement's
  estimate, and the global route stage's estimate read 0.356 ns there, so the margin is known only
  after extraction.
- The balance is built at ss only. The delay cell ahead of a plain rib stands for a gate's delay,
  and the two scale differently to ff, where the spread over all core_clk registers is 0.198 ns and
  hold is met in the sign-off (design review G5).
- Global routing: the densest columns of the setup unit stand at the edge of the global router's
  capacity, where each trunk via stack takes a met1 and a met3 track over its whole gcell. The stage
  allows an edge over its capacity by no more than met1's pin-access reserve (3 tracks), and the
  release layout used none of it, but trial layouts had one edge a track into the reserve.
- The ECO round pads every end that meets hold by less than its 0.05 ns margin: on the released
  layout it added 546 hold buffers, routed clean and left the trunk as it was, but the release does
  not take its layout (runs/clock_rework.rst, "ECO round").
- The lanes keep their enable multiplexers: each of their four instances sets its own LANE, so
  synthesis cannot build them apart, and built with the block it infers no gate below an
  instantiated gate (tools/README.rst). That leaves 2,360 enable registers ungated.
- Most inferred gates still drive few registers: placement spreads the bits of a word, and of the
  2,180 gates and copies 1,002 drive one or two registers (1,217 of 2,457 on release 1.4.1). No change
  to placement was tried.
- Hot SRAM timing: the macros have only a typical view. Reads use two-cycle slots and hit writes are
  spaced two cycles apart, but no hot view confirms either. Every figure that rests on the SRAM view
  is an estimate.
- Clock plan: hclk section drivers stand up to 150 um from the middle of their sections' columns,
  and leaf drivers, which stand two rows apart on a rib, stand more than four rows from their
  cluster in 172 places on core_clk and 37 on hclk (design review C7, C12 and C13). The balancing
  ladder is not in order of delay at the slow corner (B4).
- The timing views time the inputs of a gate that carry one signal one by one, as the sign-off
  does. The layout tool's timer, which times them as switching together, reads hrdata[1] up to
  0.1 ns earlier at the slow corner (doc/integration.rst, "Views").
- Timing views: the slow view carries the aging derate in its checks but not in its
  clock-to-output arcs; doc/integration.rst says how to apply it.
- Event numbers after repeated core resets with the candidate stream held back
  (doc/interface.rst, "Candidate and hit streams").
- Bit 8 of the walk count in lanes 0 to 2 and the half condition of the full-set c0 write in setup
  serve no function, so the mutant check leaves two mutants alive that no run can catch. Both bits
  are proved to reach no output and stand as findings against the frozen RTL (Yecla-LRR
  verification plan, "Weaknesses of the RTL").

## Release 1.5

Release 1.5 is the commit on main that adds this section. It holds the RTL frozen at 6712aed and the
synthesized netlist, floorplan and placement of releases 1.4 and 1.4.1, and rebuilds the clock trees
and their wiring (Yecla-LRR specification, "Clock trees"; design review G1 to G17):

- Every register of a clock passes the same number of cells. A gate that synthesis infers on the
  free clock stands on its rib as the leaf driver of its registers. A gate nested under an RTL gate
  hangs below a copy of that gate on a nested rib, and every other rib of core_clk takes a delay cell
  ahead of its driver, which balancing steps. Leaf buffers are clkbuf_4, which drives like the gate.
  No port cluster needs a delay cell any more.
- The trunk is laid from the plan as fixed wiring in the global route stage and turned into routed
  wiring after detailed routing. The re-route rounds and targeted tries are gone, and the trunk check
  passes at its first reading.
- The hclk feed repeater stands where the root net and the feed carry equal capacitance, which
  brings hclk's worst tree pin from 0.453 to 0.381 ns.

Its figures come from `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit 764551b
with an empty build folder (runs/release_1_5.rst, which gives the sha256 of the synthesized netlist,
the routed DEF, netlist and GDS). Every check passed but the record, which failed on the power and
setup figures that this release moves. runs/signoff.csv was recorded from the same build, and a
second sign-off of that build with the release bars against the new record ended SIGNOFF PASS,
30 checks passed, in 42 minutes.
Every project check passed. The ECO round ran once on the same routed database and left every trunk
net's wiring as it was. The test command, `make ci` by way of .ci/run, passed on a clean clone of
commit 61bff00 in 631 seconds, and on one of commit 648180b, which adds the release documents, in 556
seconds. The commits after 764551b change the ECO round's port buffer check,
add a slew estimate to the global route stage's log and add test cases, records and documents; the
routed DEF is unchanged by them.

## Release 1.4.1

Release 1.4.1 is the commit on main that adds this section. It holds the RTL, the netlist, the
placement and the clock trees of release 1.4, and changes only the route stage: after its twelve
rounds, up to four targeted tries bar met1 to met3 over each trunk piece still failing, route those
nets again alone and check, and stop at the first try that does not lower the count
(doc/specification.rst, "Trunk wiring"; design review F6 to F9). On this layout the rounds ended as
on release 1.4, with section_core_clk_23 failing by a 7.8 um met1 link between two abutting rib
drivers' inputs and a 4.8 um met3 jog, and the first try cleared both. A move of the hclk feed
repeater, which would bring hclk's worst tree pin from 0.453 to 0.400 ns, was tried in four layouts
and not kept, because none of them routed every trunk net clean (runs/trunk_tries.rst; design
review F1 to F5).

Its figures come from `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit d965c3f
with an empty build folder (runs/release_1_4_1.rst, which gives the sha256 of the routed DEF,
netlist and GDS). It ended SIGNOFF PASS with 30 checks passed, the record of release 1.4 at 19 of 19
among them, so runs/signoff.csv was not written again. Every project check passed, the clock trunk
check included. The test command, `make ci` by way of .ci/run, passed on a clean clone of commit
d65fa2b, which adds the release documents, in 579 seconds. The commits after d965c3f change only
documents and records.

## Release 1.4

Release 1.4 is commit 8ac2ccf. It holds the RTL frozen at 6712aed and a
new synthesis and layout with clock gates inferred by synthesis. A whole-block synthesis infers no
gate below the RTL's instantiated gates, so the setup and merge units are synthesized apart and the
block with their netlists kept whole (tools/README.rst). Of the 1,092 gates of 5 to 8 bits, 1,081
stand below the setup unit's work gate and the merge unit's gates, and 11 on the candidate input.
The clock stage takes each gate as a sink of the planned tree, splits its registers by place into
2,457 gates and copies, weighs them by their clock pin in the leaf clusters, and clusters the port
registers apart with delay cells on the early ones (doc/specification.rst, "Inferred clock gates";
design review G1 to G12). The census before the first layout estimated 17.3 mW and 7,928 cells
saved, and the release measured 16.4 mW and 7,928 cells (runs/clock_gating_census.rst,
runs/clock_gating.rst).

Its figures come from `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit da57eb4
with an empty build folder (runs/release_1_4.rst, which gives the sha256 of the routed DEF, netlist
and GDS). Every one of the sign-off's checks passed but the record (29 passed; frozen, rebuilt,
levels and faults not applicable), and the two new goals passed. The record failed on the five
figures that this change moves from release 1.3's record, so the run ended SIGNOFF FAIL, and
runs/signoff.csv was then recorded from the same build. A second sign-off of the same build with the
release bars against that record ended SIGNOFF PASS, 30 checks passed and the record 19 of 19. Every project check passed but the clock
trunk check, on one trunk net. The test command, `make ci`, passed on a clean clone of commit
da57eb4 in 577 seconds. The commits after da57eb4 change only documents and records.

## Release 1.3

Release 1.3 is commit 721612a. It holds the RTL frozen at 6712aed and a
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
| `make report-gate-enable` | setup and hold of every clock gate's enable against the gate's own clock, in both modes at every corner (part of `make signoff`) |
| `make report-power-census BEFORE=folder` | the power of a release build's sign-off by unit and group, and the gates, load fractions and estimated saving of this build's netlist |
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
