# Yecla-LRR

Yecla-LRR is the drift-tube left-right and outlier resolver of a straw-tracker trigger ASIC. For
each track candidate it fits a straight line to every sign pattern of its eight drift-tube hits,
and of the eight sets that leave one hit out, and reports the best pattern, the dropped hit, the
line parameters and the chi-square. It is one flat block, `yecla_lrr`, in sky130hd at 75 MHz, with
eight SRAM macros, built for a 15-year run without access (aged timing at the slow corner).

![Routed layout](doc/layout.png)

The picture shows the routed layout of release 1.4.1 (commit d965c3f): the macro rows along the
north and south edges, the logic band between them with the met5 clock trunk along its middle, and
the pins on their sides.

## Status

The RTL is frozen at commit 6712aed (runs/rtl_freeze.rst). Release 1.4 added clock gates that
synthesis infers below the RTL's own gates in the setup and merge units, which cut the workload power
from 162.5 to 146.1 mW and the synthesized cells from 89,745 to 81,817, but left one clock trunk net
failing the project's trunk check. Release 1.4.1 keeps its netlist, placement and clock trees, and
routes that net clean with targeted tries at the end of the route stage (runs/trunk_tries.rst). One
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit d965c3f ran the sign-off in the
func and shift modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the release bars, the power
and cell goals and the record of release 1.4 among them, and ended **SIGNOFF PASS** (30 passed;
frozen, rebuilt, levels and faults not applicable) (runs/release_1_4_1.rst). Every project check
passed on the sign-off's extracted parasitics, the clock trunk check included. One design target is
still missed: hclk's worst tree pin stands 3 ps over the clock trees' 0.45 ns target, inside the
0.5 ns limit that the check holds, and it is listed below and in signoff/pending.

Figures are those of the release 1.4.1 run unless a row names another run, with release 1.3 beside
them where release 1.4 changed them. Release 1.4.1 gives the figures of release 1.4 but for setup and
the trunk nets, where the release 1.4 figure is given too.

| Target | Requirement | Release 1.4.1 | Release 1.3 | Run, commit |
|---|---|---|---|---|
| Workload power | at most 150 mW (sign-off goal) | 146.1 mW: clock 38.7, sequential 24.6, combinational 31.7, macros 51.0 (with 5 mW a macro) | 162.5 mW: 36.9, 43.5, 31.1, 51.0 | release 1.4.1 run, d965c3f |
| Synthesized cells | at most 82,000 (sign-off goal) | 81,817 | 89,745 | release 1.4.1 run, d965c3f |
| Placed cells, cell area | reported | 100,393, 1.093 mm2 | 108,799, 1.126 mm2 | release 1.4.1 run, d965c3f |
| Setup, aged | met at ss with derate and OCV | +0.325 ns (func, ss_100C_1v60, derate 1.1025; +0.332 ns on release 1.4) | +0.369 ns | release 1.4.1 run, d965c3f |
| Hold | met at ss and ff, fresh | +0.083 ns worst (ff), shift met | +0.102 ns | release 1.4.1 run, d965c3f |
| Clock gate enables | met in both modes at every corner | worst +1.794 ns setup and +0.146 ns hold (inferred gates) | - | make report-gate-enable on the release 1.4.1 run's parasitics |
| Transition | 1.0 ns data, 0.5 ns clock | met; 129.1 ps at register clock pins at tt | 122.2 ps | release 1.4.1 run, d965c3f |
| Clock tree slew | 0.5 ns at every tree pin; design target 0.45 ns at ss | 0.435 ns (core_clk) and 0.453 ns (hclk) worst at ss with extracted parasitics; hclk misses the design target by 3 ps | 0.421 and 0.432 ns | make check-clock-slew on the release 1.4.1 run's parasitics |
| Clock skew | port registers within 0.5 ns of the mean arrival (sign-off) | port registers within 0.449 ns (core_clk) and 0.194 ns (hclk) at ss; 0.985 ns over all core_clk registers | 0.331 and 0.199 ns; 0.589 ns | release 1.4.1 run, d965c3f |
| Candidate input | west, 6.0 ns | constrained, met | met | release 1.4.1 run, d965c3f |
| Hit write stream | west, 5.3 ns | constrained, met | met | release 1.4.1 run, d965c3f |
| Result output | east, 6.7 ns | constrained, met | met | release 1.4.1 run, d965c3f |
| AHB-Lite | south, 8.0 ns in and out | constrained, met | met | release 1.4.1 run, d965c3f |
| Outline | rectangle 1.5:1, long side east-west | 3,116.96 x 2,078.08 um, ratio 1.500, as frozen | same | runs/rtl_freeze.rst, 6712aed |
| Utilization | 48% at RTL freeze | 48.2% routed | 48.7% | release 1.4.1 run, d965c3f |
| Layers | signals met1-met4, met5 power and trunks | signals met1-met4; met5 holds only straps and 8.6 mm of clock trunk, no signal net | 9.4 mm | release 1.4.1 run; make check-clock-trunks, d965c3f |
| Clock trunks | every trunk segment on met4/met5 at double width | all 157 trunk nets pass (one failed on release 1.4); met5 trunk 3.2 um with 3.2 um spacing throughout | all 170 pass | make check-clock-trunks, d965c3f |
| Static IR | 3% per rail, 5 mW per SRAM | 0.029% (0.52 mV) at 146.1 mW | 0.029% | release 1.4.1 run, d965c3f |
| Scan | eight chains within 10% | eight chains of 2,037 to 2,038, shift check passed | same | release 1.4.1 run, d965c3f |
| Latency | at most 400 core cycles | 395 cycles | 395 | release run bench, 6712aed RTL |
| Throughput | at least 208,000 candidates/s | 337 cycles a candidate, 222,557/s | same | release run bench, 6712aed RTL |
| Size | about 36,000 cells (planned) | 81,817 cells synthesized at four lanes | 89,745 | release 1.4.1 run, d965c3f |

DRC (0 markers), LVS, antennas, routing, the power grid, gate-level simulation of both netlists,
equivalence, crossings, coverage (99.8% of lines, 99.2% of branches) and mutants (96.7%) pass.
The sign-off's comparison of the synthesized netlist with the RTL is not a full proof: 1,306 of
16,413 registers' next states, mostly in the setup and merge units, rest on 64 random runs of 20,000
cycles without a difference, and both comparisons hold scan_en at 0. The project's own equivalence
check proves each unit built apart against its RTL and
the placed netlist against the RTL with those units' netlists in place, with scan_en held at 0 and
the scan outputs left out (Yecla-LRR verification plan, "Netlists against the RTL"). The block is 2.3
times the planned size, because the fit is exact to its stated widths for every valid input
(doc/specification.rst, "Sizing").

## Open items and known weaknesses

- Clock slew: hclk's worst tree pin is 0.453 ns at ss, at the input of the west hclk half driver
  on the feed from the repeater under the port, 3 ps over the design target of 0.45 ns and 47 ps
  inside the limit; core_clk's is 0.435 ns. The feed carries 1,007 um of met5, against 952 um on
  release 1.3. Moving the repeater along the feed track to where the root net and the feed carry
  equal capacitance gave 0.400 ns, but in four layouts, with the root net on the global router's
  guides or on a met5 track of its own at three heights, other trunk nets among the east core_clk
  columns then failed the trunk check (runs/trunk_tries.rst). Balancing judges slew on the
  placement's estimate, with limits taken from one layout's extracted ratios.
- Clock trunks: every trunk net passes, but only after the route stage's targeted tries. Its twelve
  rounds left one net failing, as on release 1.4, and the first try cleared it. A try can push other
  trunk nets off their rule and cannot be undone, so the tries stop at the first that does not lower
  the count. On the layouts with a moved feed repeater they left one to five nets failing.
- The lanes keep their enable multiplexers: each of their four instances sets its own LANE, so
  synthesis cannot build them apart, and built with the block it infers no gate below an
  instantiated gate (tools/README.rst). That leaves 2,360 enable registers ungated.
- Most inferred gates drive few registers: placement spreads the bits of a word, and of the 2,457
  gates and copies 1,217 drive one or two registers. The gates and the extra leaf drivers put the
  clock group at 38.7 mW against 36.9 mW on release 1.3, while the sequential group fell by
  18.9 mW.
- Port registers are held to the mean arrival by delay cells on 27 port clusters, because the
  registers behind the gates arrive about 0.4 ns after the free ones at ss and pull the mean later.
- Hot SRAM timing: the macros have only a typical view. Reads use two-cycle slots and hit writes are
  spaced two cycles apart, but no hot view confirms either. Every figure that rests on the SRAM view
  is an estimate.
- Clock plan: hclk section drivers stand up to 150 um from the middle of their sections' columns,
  and some leaf drivers stand more than four rows from their cluster (design review C7, C12 and
  C13). The balancing ladder is not in order of delay at the slow corner (B4).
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
