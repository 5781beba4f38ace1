Release 2.2 sign-off
====================

One ``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit 7b9bf94, with an empty
build folder, on 8 threads. It built every stage from the 2.2 RTL, ran the sign-off in the func and
shift modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the release bars, and then the
project's checks on the parasitics that the sign-off extracted.

Stage times (s): synthesis 213, floorplan to scan stitch 42, spares 4, clock trees 168, global route
146, decaps 3, detailed route 121, GDS 39, hand-off views 14. The sign-off took 6,217 s (104
minutes), DRC ended last, and the whole command took 157 minutes.

The synthesized netlist, the routed DEF, the routed netlist and the GDS are byte for byte those of
the trial build of the same flow inputs (sha256 below), from whose partial sign-off runs/signoff.csv
was recorded (commit 7b9bf94).

What changed
------------

While the result sink held a result, a candidate could finish its last set with its job at the head
of the merge's queue. Three empty records then filled the queue behind that job, and the next
candidate's job was refused. The set switch that would close the last set also handed over the next
candidate's full set, and setup hands a full set over only once its job is queued, because it
releases the record before the last set is walked. Only the result of the closed set could free a
slot, so the block stopped for good with seven results owed, and STATUS.stopped stayed at 0. The
RTL freeze was lifted for this alone (runs/rtl_freeze.rst).

Setup now allows the switch that closes a candidate's last set on its own (commit 5187480). It
hands the next set over, with set_next_valid, only when that set may start. Otherwise the lanes go
idle and the full set follows in a switch of its own once its job is queued. The queue then drains
as the sink takes results. A hand-over in the cycles after such a closing switch leaves the
merge's copy of the closed set as it was, because the walked set's information changes only with
set_next_valid and idle lanes hold their bests, so the closed set's result is formed as before.

RTL checks on commit 5187480 and the bench commits after it:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - setup and merge bench (make check-units-setup-merge), Verilator and the simulator, LANES 4
       and 5
     - 46 of 46 cases in each of the four runs
   * - the same bench on release 2.1's setup
     - 43 of 46 in each run, the three cases with three empty records hang with 7 results owed
   * - make check-units-setup-merge-bad (the setup edited back, Verilator, LANES 4)
     - fails by a hang, as it must
   * - setup bench (tests/units/setup/run.sh), LANES 4 and 5, both simulators
     - 879 passed, 0 failed in each run. 774 valid and 86 idle switches, the same as on release
       2.1's setup
   * - merge bench (tests/units/merge/run.sh), LANES 4 and 5, both simulators
     - passed
   * - make check-formal-setup check-formal-bad
     - setup_c0 proved, and every bad case fails as it must
   * - sign-off of lock, design and bench (locked top-level testbench)
     - 14 of 14 items, 395 cycles latency, 337 cycles a candidate
   * - locked top-level testbench in the simulator with LANES = 5 in a copy of the top, latency
       and workload runs
     - 349 cycles latency, 301.0 cycles a candidate, on both the 2.2 and the 2.1 RTL

The locked top-level testbench passes unchanged, so tb/pending needs no row.

Clock tree stage
----------------

The new netlist places the registers slightly wider, so the clock stage cuts core_clk into 25
columns instead of 24, and the hclk columns between them moved with them. The flow stopped twice
on the trial build before it completed:

- The clock stage stopped with ``no met4 track within 150 um of 1718.1 um is free for a trunk
  driver``. The met4 straps, 13.57 um apart, leave one gap for a driver between two straps, and
  core_clk's four ribs a column, hclk's two and the drivers of both trees held every gap from 1560
  to 1863 um. The section driver of hclk for the columns at 1659 and 1777 um found none. Commit
  4d34dcf lets a trunk driver take the nearest free gap up to 600 um away, and the log names each
  one placed that way. That driver now stands at 1877.26 um.
- Detailed routing then stopped on one antenna violation, half_hclk_west at
  clock_section_hclk_0/A, a side-area ratio of 414 on met4 against 400. The middle of the band was
  full, so the east half driver of hclk took the nearest free track west of the west one (1403
  against 1441 um). Their two nets then overlapped on their met5 lane, the trunk plan moved
  half_hclk_west 27 um up to another lane, and the drop onto the section driver's input grew past
  the rule. Commit 333c79e keeps the east half's driver east of the west one's track. It now
  stands at 1673.94 um, and the trial build routed with no antenna violation.

The core_clk tree is built first, and none of its drivers needed either change. The log of the
release run names the two hclk drivers that did::

    clock: no met4 track free within 150 um of 1454.70 um, trunk driver on 1673.94 um
    clock: no met4 track free within 150 um of 1718.10 um, trunk driver on 1877.26 um


Sign-off
--------

The sign-off ended SIGNOFF FAIL with 28 checks passed and one failed, the goals check on the
workload power goal alone::

    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 143.88 (at most 143)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL yecla_lrr (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults

The lock item was not applicable, because the clone stood in a folder from which the locked limits
are not reachable, so nothing was compared. The release run of 2.1 counted lock among its 29 passed
checks. ``signoff lock`` passed on the commits of this release
in the working copy. DRC (236 rules, 0 markers), LVS, antennas, routing, IR, crossings, equivalence,
the RTL comparison, gate-level simulation, timing in both modes at every corner, coverage and
mutants passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.1
   * - setup, func ss (aged) / hold, ff
     - +1.167 / +0.070 ns
     - +1.314 / +0.076 ns
   * - workload power (clock, sequential, combinational, macros)
     - 143.88 mW (34.80, 24.99, 33.12, 50.96)
     - 143.79 mW (34.10, 24.93, 33.80, 50.96)
   * - synthesized / placed cells, cell area
     - 80,445 / 103,082, 1.118 mm2
     - 79,225 / 101,711, 1.120 mm2
   * - wire, met5 clock trunk
     - 6.893 m, 9.0 mm
     - 6.751 m, 8.8 mm
   * - port skew at ss, core_clk / hclk
     - 0.304 / 0.167 ns
     - 0.305 / 0.171 ns
   * - clock skew at ss, sign-off latencies
     - 0.636 ns
     - 0.574 ns
   * - static IR
     - 0.029% (0.52 mV)
     - 0.029% (0.52 mV)
   * - decaps
     - 216,684 cells, 8.130 nF
     - 216,438 cells, 8.130 nF
   * - coverage, lines / branches
     - 99.767% / 99.434%
     - 99.768% / 99.434%
   * - mutants, all / control
     - 93.3% (28 of 30) / 90.0% (18 of 20)
     - 93.3% (28 of 30) / 85.0% (17 of 20)

The worst setup path now runs from res_ready to the merge's queue count. The power goal stays on
the pending list with 143.88 mW. The line coverage misses the same three lines as 2.1, one of them
the branch of the drop-one build that the walk never takes (rtl/lrr_setup.sv, 546 and 547). The
mutant draw changed with the RTL: survivors 11 and 32 in all modules as on 2.1, and 99 and 101 in
control logic, where 2.1 also had 110 (Yecla-LRR verification plan, "Surviving mutants").

Project checks
--------------

``make signoff`` then ran the project's checks on the sign-off's parasitics. Scan shift, reset X,
clock slew, clock trunks, spare cells, aging derates, hot SRAM reads, floorplan, gate enables and
the views passed. check-reset-withdrawal failed on its listed miss::

    reset withdrawal: FAIL ss_100C_1v60: cand_ready: slack -4.284 ns; hit_ready: slack -3.700 ns; res_valid: slack -2.247 ns
    sign-off: project checks failed: check-reset-withdrawal

.. list-table:: check-reset-withdrawal, release run
   :header-rows: 1

   * - Port
     - ss_100C_1v60
     - tt_025C_1v80
     - Required
   * - cand_ready
     - 10.217 ns (slack -4.284)
     - 5.251 ns (+0.682)
     - 5.933 ns
   * - hit_ready
     - 10.333 ns (-3.700)
     - 5.316 ns (+1.317)
     - 6.633 ns
   * - res_valid
     - 7.480 ns (-2.247)
     - 3.715 ns (+1.518)
     - 5.233 ns

The withdrawal is met at ff_n40C_1v95 as well. The core reset synchronizer stands nearer the middle
of the die on this layout (1,956 um, 982 um, against 2,191 um, 607 um on 2.1), and each path is 0.4
to 1.8 ns shorter, but the bound is still missed at ss.

Other figures of the project checks:

- clock slew at ss, extracted: 0.432 ns on core_clk (clock_leaf_core_clk_2167/A) and 0.464 ns on
  hclk (clock_feed_hclk/A), against the 0.50 ns limit. The hclk figure misses the trees' design
  target of 0.45 ns (0.417 ns on 2.1). The slew is at the feed repeater's input, whose root net is
  longer on this layout. The repeater stands 396.1 um along the feed track from the port's track
  (290.5 um on 2.1), because the hclk columns end further west (2,247 against 2,443 um) and the far
  end of the feed moved with them. No change was tried.
- gate enables: +2.325 ns setup (func, ss) and +0.324 ns hold (ff), both modes.
- spare cells: 154 clusters of 2,310 cells, every register within 182.9 um.
- scan: 16,310 flip-flops in 8 chains of 2,038 to 2,039, shift at 25 MHz passed, 308 spare
  flip-flops off the chains.
- views: slow model within 0.022 ns of the flat block, fast within 0.002 ns, the withdrawal's arcs
  in both, and the supply netlist with 1,397,884 supply pins.

The clock cost report (make report-clock-cost, with CHECK_SPEF_DIR set to the sign-off's
parasitics) was run on the release build after the run. At ss it gives the 16,031 core_clk register
clock pins a latency of 3.406 to 4.089 ns, a spread of 0.683 ns against the target of 0.60 ns,
where release 2.1 gave 0.616 ns::

    core_clk func ss_100C_1v60: 16031 register clock pins, latency 3.406 to 4.089 ns, spread 0.683 ns

The miss stands in signoff/pending. The sign-off's own latencies read 0.636 ns (0.574 ns on 2.1).
Its cause was not traced on either layout. The new layout has 25 core_clk columns where 2.1 had
24, and that was not examined as a cause.

sha256 of the release build (first 16 digits): synthesized netlist f573b8b2d5d0dc03, routed DEF
955b09bdf58e644c, routed netlist 8ba73c5de7ef7faa, GDS 06beff65ccae2e55, netlist with supply pins
d9ecab4454400952. The first four equal the trial build's.

CI and what was not run
-----------------------

``make ci`` (through .ci/run, with an empty HOME) passed on a clean clone of commit df7812c in 59
minutes, with the input unit benches (32 passed), the setup and merge bench (4 runs passed) and its
bad input (failed by a hang, as it must), the proofs and their bad cases, and the sign-off of
design, bench, coverage and mutants. Its lock item was not applicable for the same reason as in the
release run. The commits after df7812c change only documents and signoff/pending.

No second full sign-off of the release build was run. The two-beat recovery bound stays undecided
(make check-formal-fix-open was not run again). No ECO round or metal-only change was made for
this release, and none of 2.1 is carried: the layout is the routed DEF of the run (8_route).
