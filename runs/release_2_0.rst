Release 2.0 sign-off
====================

One ``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of commit 343d732, with an
empty build folder, on 8 threads. It built every stage from the 2.0 RTL, ran the sign-off in the
func and shift modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the release bars, and then
the project's checks on the parasitics that the sign-off extracted.

Stage times (s): synthesis 245, floorplan to scan stitch 38, spares 3, clock trees 155, global route
155, decaps 3, detailed route 134, GDS 39, hand-off views 14, sign-off 6,619, project checks 2,275 (38
minutes). DRC ended last in the sign-off: the layout has 216,376 decap cells against release 1.6's
120,823, and for half an hour a second sign-off ran beside it on a copy of the build.

The routed DEF, the routed netlist, the netlist with supply pins, the GDS and the synthesized
netlist are byte for byte those of the trial build of the same flow from which runs/signoff.csv was
recorded (commit 697a91b), so the release run compared its figures with a record of its own layout.

What changed
------------

The RTL takes release 1.7's event lead in (commit 97cdfc6, design review E1 to E19) and rebuilds it
to correct itself (commit fc376d1, E20 to E30). The lead is measured at every compare of the input
register with a closed buffer at a distance that the rules allow, the unused codes read as -2, the
candidate hold gives way while both buffers wait, and the forced drop takes only a head whose buffer
is not closed. Its hresetn synchronizer (u_event_lead.u_ahb_reset) is an lrr_reset_sync with the
test bypass of the block's other reset synchronizers, and in test mode the core reset clears the
lead. All six flip-flops of the lead are ordinary core_clk flip-flops on the scan chains. The RTL
froze again at fc376d1 (runs/rtl_freeze.rst).

The flow is release 1.6's, with these changes, each found on a trial layout of the 2.0 netlist:

.. list-table::
   :header-rows: 1

   * - Change
     - What it mended
     - Commit
   * - decap target 8.13 nF at ss, with the SRAM macros' charge and the cells' slow-corner
       capacitance (specification, "Decoupling")
     - release 1.6's 4.84 nF left both out (design review S9, S10)
     - 3f0892f
   * - the core_clk root buffer's track is reserved before the ribs take theirs
     - a rib column under the port pushed the root 28 um away, and the port net's met3 run failed
       the trunk check
     - 2c0510b
   * - setup repair to a margin of 0.9 ns after the tree and on the global routes
     - without a margin the repair stopped at zero, and the multipliers and lanes sat at +0.1 ns at
       global route
     - a1a638a
   * - hresetn into core_clk bounded at 20.0 ns, one hclk period from the bus edge
     - the synchronizer stands with the core's other reset synchronizers, and the 8.0 ns bus budget
       left 0.24 ns of a core_clk period to reach it
     - a1c8772
   * - rib drivers kept within the met4 side-area antenna rule of their rib
     - two hclk ribs with a lone far leaf broke the rule at clkbuf_8 (3,646 against 3,236)
     - 5dc75f5
   * - trunk driver inputs kept within the rule of their met4 drop, and far leaf drivers of a rib
       enlarged where its largest driver cannot keep it
     - south rib drivers stepped to clkbuf_4 under 64 um drops (491 against 400), and a lone leaf
       527 um along an hclk rib (3,968 against 3,872)
     - 913bc82
   * - synthesis at high effort
     - see "Synthesized cells"
     - ab523f6
   * - slew repaired again after the setup repair on the global routes
     - a scan enable buffer that the setup repair left at buf_4 on an 865 um branch to a gate copy
       read 1.024 ns at ss, extracted, over the 1.0 ns limit
     - ced988e

Synthesized cells
-----------------

The synth_cells goal of 82,000 stays. At medium effort, as release 1.6 was built, the 2.0 RTL came
to 82,065 cells against release 1.6's 81,817. By the unit counts of the synthesis report, the units
that the lead touches grew by 59 cells (u_event_lead 49, u_cand_in 12, u_hit_rx 2, u_event_buffers
-4), and the units whose RTL did not change moved by 189 (setup +61, the four lanes +85 between them,
merge +39, fetch +22, AHB, configuration and top level -18). Synthesis draws the cells anew after any
change of the text, and at medium effort the block missed its clock by 0.44 ns on synthesis's
estimate, so the repair that follows moved the unchanged units too. A goal raised by the lead's 59
cells, 82,059, would still have been missed by 6.

Synthesis's own note on the miss (3.3%) names high effort, which builds each unit at medium and at
high effort and keeps the better. At high effort the setup unit built apart falls from 50,263 cells
to 47,749 (1.5% better on the estimate), the block meets its clock by 0.32 ns on the estimate, and
the 2.0 netlist comes to 79,659 cells, 2,341 under the goal, with the same 17,428 registers and
2,706,714 um2 against 2,712,692. The equivalence check of the units and the placed block passed on
it. Release 1.6's RTL at high effort comes to 78,793 cells, so at high effort the lead's units add
74 cells (u_event_lead 63) and the unchanged units move by 792; the goal was not changed.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.6, medium
     - 2.0, medium
     - 1.6, high
     - 2.0, high
   * - input (u_cand_in, u_event_buffers, u_event_lead, u_hit_rx)
     - 594
     - 653
     - 582
     - 656
   * - fetch
     - 2,202
     - 2,224
     - 2,280
     - 2,223
   * - setup
     - 51,278
     - 51,339
     - 48,399
     - 48,619
   * - lanes (four)
     - 21,092
     - 21,177
     - 21,054
     - 21,464
   * - merge
     - 5,975
     - 6,014
     - 5,821
     - 6,045
   * - AHB, configuration, top level
     - 676
     - 658
     - 657
     - 652
   * - total
     - 81,817
     - 82,065
     - 78,793
     - 79,659

Workload power
--------------

The power goal of 143 mW is missed. The trial build of the committed flow read 143.81 mW (clock
34.62, sequential 24.98, combinational 33.25, macros 50.96), against release 1.7's 142.08 (clock
34.20, sequential 24.7, combinational 32.2, macros 51.0). The lead's six flip-flops and 63 cells
account for almost none of the rise. Most of the setup slack above the 0.70 ns target is bought by
the setup repair's upsizing after the tree and on the global routes, so three layouts with less
repair were tried, each from the same placement, with the sign-off's power, slack and electrical
checks:

.. list-table::
   :header-rows: 1

   * - Setup repair margin (after the tree, on global routes)
     - Workload power
     - Setup, ss aged
   * - 0.9 ns, 0.9 ns (the release flow)
     - 143.81 mW
     - +1.155 ns
   * - 0.6 ns, 0.6 ns
     - 144.16 mW
     - +1.161 ns
   * - 0.9 ns, none
     - 143.17 mW
     - +0.452 ns
   * - none, none
     - 143.20 mW
     - +0.433 ns

Less repair saves at most 0.64 mW and loses the setup target, and even without any margin the layout
stays 0.2 mW over the goal. The rest of the rise was not traced: the high-effort netlist, the decaps
and the clock tree's antenna floors changed too, and were not tried apart. The goal stays on the
pending list with 143.81 mW, and release 2.0 is not signed off.

Stages (excerpt)
----------------

::

    scan stitch: 16309 flip-flops in 8 chains of 2038 to 2039, 1 lockup latches
    spares: 152 clusters, 132 on the grid and 20 for registers beyond it, 2280 cells, moved at most 25.2 um in legalizing
    clock: clock_rib_hclk_7_north_0 stays clkbuf_16 for the antenna rule of its rib
    clock: clock_rib_core_clk_4_south_0 stays clkbuf_8 for the antenna rule of its input drop
    clock: clock_leaf_hclk_55 takes clkbuf_8 for the antenna rule of rib_hclk_12_north_0
    global route: no overflow; 0 gcell edges use part of the met1 reserve (3 tracks an edge) and 0 are full, within their tracks
    global route: setup 1.313 ns, hold 0.101 ns at the worst corner
    decaps: 216376 cells, 2725774 um2, 8.130 nF against a target of 8.130 nF at ss, 25054 beside tree drivers, 25669 in lane and setup columns, 165653 elsewhere
    detailed route: 0 violations on the final wiring
    detailed route: clock trunks: PASS, every clock net of core_clk and hclk keeps to its layers, and no other net reaches met5
    detailed route: 0 nets break an antenna rule

The decaps meet the new target with the free sites that the spares and the routing reserve leave.
Five rib drivers keep a larger cell, and one hclk leaf driver takes clkbuf_8, for the antenna rules
of 913bc82 and 5dc75f5.

Sign-off (excerpt)
------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 408 s
    PASS  coverage     3 of 3 items passed, 522 s
    PASS  slack        42 of 42 items passed, 1492 s
    PASS  power        4 of 4 items passed, 2755 s
    PASS  gatesim      20 of 20 items passed, 3019 s
    PASS  rtl          7 of 7 items passed, 3156 s
    PASS  lvs          11 of 11 items passed, 3611 s
    PASS  drc          3 of 3 items passed, 6619 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 143.81 (at most 143) [open: 143.81 mW against 143 on the 2.0 layout ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL yecla_lrr (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The release bars count the pending power goal as a failure. Every other check passed: DRC with 0
markers, LVS on 571,150 instances, antennas, routing (0 opens, shorts and rule violations, no net
above met5), IR at 0.029% (0.52 mV), crossings (122), equivalence, the RTL comparison, gate-level
simulation of both netlists, and timing in both modes at every corner. The record check compared
all 17 recorded figures with the record of the trial build and found each equal. The clock check
read port skew of 0.262 ns on core_clk and 0.172 ns on hclk at ss, and a spread of 0.523 ns over
the sign-off's latencies. The project's clock cost report on the same parasitics reads a spread of
0.562 ns over 16,030 core_clk register clock pins at ss (latency 3.527 to 4.088 ns) and 0.339 ns
over 279 hclk ones.

Project checks
--------------

::

    scan shift: 304 spare flip-flops off the chains, every scan enable tied low
    scan shift: PASS, 16309 flip-flops in 8 chains shift at 25 MHz
    reset x: PASS, 534 samples of the control outputs known over 100 cycles
    PASS core_clk func ss_100C_1v60: 25517 pins, worst 0.418 ns at u_setup.u_work_gate.u_cell_386/CLK, 0 over 0.50 ns, margin 0.082 ns
    PASS hclk func ss_100C_1v60: 573 pins, worst 0.408 ns at clock_half_hclk_east/A, 0 over 0.50 ns, margin 0.092 ns
    clock trunks: PASS, every clock net of core_clk and hclk keeps to its layers, and no other net reaches met5
    spare cells: PASS, 152 clusters of 2,280 cells, 16,309 registers at most 181.8 um from a cluster
    face hot: PASS worst face register slack 11.613 ns at 13 times the typical read
    floorplan check: PASS
    PASS inferred func ss_100C_1v60: 2197 gates, setup worst 2.389 ns at u_setup.clockgate$_466/GATE, hold worst 0.585 ns at clockgate$_909/GATE
    PASS inferred func ff_n40C_1v95: 2197 gates, setup worst 5.043 ns at u_merge.clockgate$_7/GATE, hold worst 0.209 ns at clockgate$_909/GATE
    PASS slow model within 0.050 ns of the flat block
    view timing: 633 figures compared, worst difference 0.002 ns (scan_in[2] setup), report build/checks/view_timing/fast.rpt
    view gds: PASS
    view supply: PASS, 27 s

Every project check passed, so make exited with status 2 only because the sign-off failed. The whole
command took 161 minutes (9,680 s). The gate enables keep at least +2.389 ns of setup and +0.209 ns
of hold in both modes at every corner, and the worst clock tree pin is 0.418 ns at ss, extracted.
The supply netlist check read 378,144 instances (216,376 decaps among them), 382,963 signal pins and
1,393,756 supply pins.

Record
------

From the release build, ``signoff run signoff/yecla_lrr.toml -D final=8_route --record --only
bench,placement,slack,power,size,constrained,exceptions,routing`` wrote runs/signoff.csv again
(SIGNOFF PARTIAL, 8 passed). The file did not change, so the committed record is the release run's
own. A second full sign-off against it was not run (see below).

Event lead in the layout
------------------------

The lead's six flip-flops are scan flip-flops on the chains, which grow from 16,303 to 16,309
flip-flops (8 chains of 2,038 to 2,039). The hresetn synchronizer's two flip-flops,
u_event_lead.u_ahb_reset.meta and held_n, stand 9.9 um apart (8.3 um across and 5.4 um up, in the
routed DEF), beside the core reset synchronizer u_core_reset and the lead's clear register. The
crossing is named in signoff/yecla_lrr.toml as a reset crossing into those two flip-flops, and
constraints/func.sdc bounds it at 20.0 ns, one hclk period from the bus edge (Yecla-LRR
specification, "Clocks").

Before and after
----------------

.. list-table:: Release 1.7 run (fix's layout) against release 2.0's layout
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 2.0
   * - synthesized cells
     - 81,817 (82,191 patched)
     - 79,659
   * - placed cells (sign-off, no fill, decap or tap), cell area
     - 102,330, 1.100 mm2
     - 102,358, 1.114 mm2
   * - utilization (cells, taps, spares and macros over the core)
     - 48.3%
     - 48.5%
   * - decap cells, capacitance
     - 120,823 cells, 4.84 nF (old target)
     - 216,376 cells, 8.130 nF at ss (target 8.13 nF)
   * - spare clusters
     - 154 clusters, 41 spares used by the fix
     - 152 clusters, none used
   * - scan chains
     - 8 of 2,037 to 2,038 (16,303 flip-flops)
     - 8 of 2,038 to 2,039 (16,309 flip-flops)
   * - hresetn synchronizer
     - two spare clusters, hresetn repeated across 2.5 mm
     - 9.9 um apart, beside u_core_reset
   * - wire length
     - 6.745 m
     - 6.940 m
   * - setup (func, ss, aged)
     - +0.769 ns
     - +1.155 ns
   * - hold (ff)
     - +0.073 ns
     - +0.079 ns
   * - clock power, workload power
     - 34.20 and 142.08 mW
     - 34.62 and 143.81 mW
   * - latency, cycles a candidate
     - 395, 337
     - 395, 337

The release 2.0 figures are the release run's, equal to those of the trial build of ced988e, whose
layout the release run rebuilt byte for byte.

Files
-----

The release build's files, and the trial build's, which are the same:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - synthesized netlist, build/flow/synth/yecla_lrr.v
     - a3929fd7f26f64de5cc824fe0502e02be38e9aa4364349449823cdd1213545fa
   * - routed DEF, build/flow/8_route.def
     - b90f095f567465c66c1089bea18dad803a28e00752d81b7efd6db03e9698081f
   * - routed netlist, build/flow/8_route.v
     - b22e5990365892122922b898f4bf83dac4d80325605e88c9c5e28552c0c19b15
   * - netlist with supply pins, build/flow/handoff/yecla_lrr_supply.v
     - 62dd14f0508a479ca92d65765885390793bc58b82afe53fd60757d2ddf9f99b5
   * - GDS, build/flow/yecla_lrr.gds
     - b477a851fb6dbd2274017a8d539d4205c2975c233a1181befba09c3ff99fd261

What failed or went unchecked
-----------------------------

- The workload power goal (143.81 mW against 143), listed in signoff/pending.
- The two-beat recovery bound is undecided, and the other recovery proofs are bounded (see below).
- The bounds after resets and after a transfer that the block does not see rest on the recovery
  bench alone.
- Coverage at full precision is 99.767% of lines, under 99.8%.
- The power rise was not traced to its source. A layout of the medium-effort netlist with the
  release flow, to separate the netlist's share, failed the trunk check at detailed route (the
  core_clk port net tapered to the default width on met4 for 14.3 um) and was not pursued.
- No second full sign-off of the release build was run. The record that the release run compared
  with was written from the trial build, whose layout is the release's byte for byte, and the
  release run's record check found all 17 figures equal. A second sign-off of this layout takes
  about 110 minutes of DRC alone, which did not fit after the release run. One was started beside
  the release run on a copy of its build and was stopped when memory ran short.


Proofs, benches, coverage and mutants
-------------------------------------

The proofs of the event lead run on the RTL's input units (Yecla-LRR verification plan, "Event
pairing"). pairing, progress, progress_single, ready, normal (against release 1.6's units) and
same_1_7 (every port against release 1.7's units, within the rules) close unbounded. The recovery
proofs are bounded: recovery to 36 cycles from power-on, recovery_any to 22 cycles after an upset
in any reachable state, and recovery_progress_single, the one-beat bound (lead right from cycle 9,
at most 3 events), to cycle 12 after the upset. recovery_progress, the two-beat bound, is undecided:
a case of 16 cycles is found, and no engine decided 17 in up to 18 minutes. It stays in as
``make check-formal-fix-open``, which fails, outside ``make ci``. The bad cases fail as they must:
release 1.6's units on pairing, release 1.7's units and the RTL on close resets, release 1.7's lead
on recovery, and each recovery bound one lower.

The recovery bench of the input units (tests/units/input, tb_event_lead) flips each of the lead's
six flip-flops in every lead state, the unused codes included, and drives E3, E5 and E19, core
resets during recovery, hresetn alone at a lead of 3 and a shift through the lead in test mode. In
every run no candidate was taken against another event's hits. Its four bad inputs fail: release
1.7's lead, the interface's bound for resets within the rules, a beat given another event's number,
and the candidate hold with its other-buffer term stuck at 0. A transfer that the block does not see
(E3) takes up to 29 cycles with one-beat events and 35 with two before the lead is right, longer than
after an upset, because the buffers then lack that event (design review E32).

Coverage and mutants count the locked testbench alone, as the sign-off runs it on the RTL. Coverage
reads 99.767% of lines (1,283 of 1,286) and 99.431% of branches, with the same three unreachable
lines as release 1.6 (lrr_ahb_slave.sv line 134 and lrr_setup.sv lines 543 and 544). At full
precision the line figure is under the 99.8% target, which releases 1.6 and 1.7 met only at one
decimal. Mutants read 96.667% (29 of 30) and 90% of the control mutants (18 of 20). Of the
survivors, bit 8 of a lane's walk count and the setup unit's stage_t condition are the two that
releases 1.6 and 1.7 left, proved to reach no output (verification plan, "Surviving mutants"). The
one survivor in the lead, u_event_buffers.next_closed stuck at 0 in the candidate hold, is killed
by the recovery bench's bad input event_lead_hold_stuck (no take for 3,000 cycles at a lead of -2
with both buffers waiting).
