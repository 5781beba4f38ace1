Release 2.1 sign-off
====================

One ``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of commit a7d884c, with an
empty build folder, on 8 threads. It built every stage from the 2.1 RTL, ran the sign-off in the
func and shift modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the release bars, and then
the project's checks on the parasitics that the sign-off extracted.

Stage times (s): synthesis 282, floorplan to scan stitch 52, spares 3, clock trees 208, global route
163, decaps 5, detailed route 184, GDS 47, hand-off views 22. The sign-off took 6,281 s (105
minutes), DRC ended last, and the whole command took 163 minutes.

The synthesized netlist, the routed DEF, the routed netlist and the GDS are byte for byte those of
the trial build of the same flow inputs (sha256 below), from whose partial sign-off runs/signoff.csv
was recorded (commit a7d884c), so the release run compared its figures with a record of its own
layout.

What changed
------------

A candidate accepted for an event whose hits a core reset lost, or that the hit receiver discarded
as the rest of the event that a reset cut, waited in the candidate input register until a later
event's buffer closed. With no further traffic it never left, so core_busy held STATUS.stopped at 0
after a CTRL.run = 0 write or hresetn, and no geometry write or start was possible. The RTL freeze
was lifted for this alone (runs/rtl_freeze.rst). The candidate input now also drops its head while
the read buffer is not closed when the event lead counts the head's event as completed on the hit
stream (head_passed: lead at least 1, or at least 0 for the last beat of its event), no buffer has
closed since the core reset (none_closed, a new flip-flop in lrr_event_buffers) and hit_valid is
low. The drop at a lead of 3 is as before.

The first form of the mend (commit 91d93dc) dropped every passed head while the read buffer was not
closed. It fixed the stop, but a lead raised by an upset then made each new candidate look passed:
the one-beat recovery proof lost a fourth event against its bound of 3, the bad case with the cycle
bound one lower passed, and the recovery bench missed its two-beat bounds after flips of lead[2]
(up to 6 events to the lead right against 4). A head that waits for a lost buffer leaves anyway when
the next buffer closes, so the lead-based drop is needed only before any buffer has closed since the
reset, and only once the hit source stops. With both sources sending in every cycle, the condition
of every recovery bound, the 2.1 drop never fires, and the proofs and the bench pass as for 2.0.

Proofs and benches on the 2.1 RTL (commit a03ac40):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - make check-formal-fix
     - 9 of 9 tasks pass: pairing, progress, progress_single, ready, normal and same_1_7 unbounded,
       recovery to depth 36, recovery_any to 24, recovery_progress_single to 14
   * - make check-formal-fix-bad
     - 13 of 13 bad cases fail as they must, passed_core_resets among them
   * - tests/units/input/run.sh
     - 32 passed, 0 failed, with the stop after a core reset bench's case 3 and its two bad inputs
       (commit 9a39313); the recovery bench also passes seeds 2 and 3 in both simulators
   * - stop after a core reset bench on release 2.0's drop rule (bad input)
     - fails with 18 errors in both simulators: in every case the beat stays in the input register
       and STATUS.stopped reads 0 for 60 reads
   * - sign-off bench (locked top-level testbench) on the mend
     - 14 of 14 items, 395 cycles latency, 337 cycles a candidate

The miters normal and same_1_7 now assume that the new drop never fires and prove every output
equal in every other trace, and pairing's decision_passed shows that without a core reset alone the
new drop takes only a beat of the event discarded after the full reset. The locked top-level
testbench passes unchanged, so tb/pending needs no row.

Core reset withdrawal
---------------------

A core reset withdraws cand_ready, hit_ready and res_valid through the clears of the registers
behind them, and the timer follows clear-to-output arcs only with preset and clear arcs on. Nothing
turned them on, so these paths were never timed, and the timing views had no arc for them.
constraints/reset_withdrawal.sdc turns the arcs on (the OpenSTA variable, which the router's timer
takes too), bounds the three paths by the period less uncertainty and a 1.0 ns arrival of core_rst_n
after its register's edge, with each port's output budget taken off by the timer, and makes every
other path through a clear false. The sign-off's sessions read only the mode constraints, so
``make check-reset-withdrawal`` times the paths at each corner with the sign-off's parasitics, and
fails a port that has no path (bad case: the same constraints without the arcs). The timing views
read the file for their model, and ``make check-view-arcs`` fails a view without an arc from
core_rst_n to each of the three ports (bad case: a view with those arcs stripped).

.. list-table:: check-reset-withdrawal, release run
   :header-rows: 1

   * - Port
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Required
   * - cand_ready
     - 12.029 ns (slack -6.096)
     - 5.907 ns (+0.026)
     - 3.811 ns (+2.122)
     - 5.933 ns
   * - hit_ready
     - 11.474 ns (-4.841)
     - 5.710 ns (+0.923)
     - 3.702 ns (+2.931)
     - 6.633 ns
   * - res_valid
     - 7.905 ns (-2.672)
     - 3.892 ns (+1.341)
     - 2.504 ns (+2.729)
     - 5.233 ns

The bound is met at tt and ff and missed at ss, where no arrival of core_rst_n would meet it. On the
2.1 trial layout the ss path to cand_ready runs from the north pin to the synchronizer near the
middle of the die, through the test multiplexer into the reset tree that reaches all 16,000 cleared
registers, and from the clear of u_event_buffers.closed[0] near the west edge through the candidate
hold to the port. The router's repair made no change to these paths (tools/README.rst), and
openroad's, tried on the 2.0 placement, left cand_ready 1.26 ns short of the bound on wires estimated from the placement. A
branch of the reset tree of its own for the registers behind the ports was not tried. The miss
stands in signoff/pending under the check's name, and the documents tell the neighbours to count no
beat and take no result at the first core_clk edge after core_rst_n falls (Yecla-LRR interface,
"Resets"; integration guide, "Port budgets").

Crossing entry
--------------

The sign-off configuration's crossing entry of scheme other for hresetn now names the hclk registers
that hresetn reaches (the AHB slave's state, CTRL.run, CUT, the SRAM select registers and the hclk
synchronizers), which are the 74 crossings it took on the 2.0 layout. A crossings-only sign-off with
that list passed with the same 74; with u_config.reg_cut left out of it, the check failed on 24
crossings from hresetn to u_config.reg_cut with no entry, so a crossing outside the list is no
longer taken.

Sign-off
--------

The sign-off ended SIGNOFF FAIL with 29 checks passed and one failed, the goals check on the
workload power goal alone::

    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 143.79 (at most 143)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL yecla_lrr (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

DRC (236 rules, 0 markers), LVS, antennas, routing, IR, crossings, equivalence, the RTL comparison,
gate-level simulation, timing in both modes at every corner, coverage and mutants passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0
   * - setup, func ss (aged) / hold, ff
     - +1.314 / +0.076 ns
     - +1.155 / +0.079 ns
   * - workload power (clock, sequential, combinational, macros)
     - 143.79 mW (34.10, 24.93, 33.80, 50.96)
     - 143.81 mW (34.62, 24.98, 33.25, 50.96)
   * - synthesized / placed cells, cell area
     - 79,225 / 101,711, 1.120 mm2
     - 79,659 / 102,358, 1.114 mm2
   * - wire, met5 clock trunk
     - 6.751 m, 8.8 mm
     - 6.940 m, 9.6 mm
   * - port skew at ss, core_clk / hclk
     - 0.305 / 0.171 ns
     - 0.262 / 0.172 ns
   * - clock skew at ss, sign-off latencies
     - 0.574 ns
     - 0.523 ns
   * - static IR
     - 0.029% (0.52 mV)
     - 0.029%
   * - decaps
     - 216,438 cells, 8.130 nF
     - 216,376 cells, 8.130 nF
   * - coverage, lines / branches
     - 99.768% / 99.434%
     - 99.767% / 99.431%
   * - mutants, all / control
     - 93.3% (28 of 30) / 85.0% (17 of 20)
     - 96.7% / 95.0%

The power goal stays on the pending list with 143.79 mW. The mutant draw changed with the RTL, and
its three survivors in the event lead's logic are caught by the input unit benches (Yecla-LRR
verification plan, "Surviving mutants").

Project checks
--------------

``make signoff`` then ran the project's checks on the sign-off's parasitics. Scan shift, reset X,
clock slew, clock trunks, spare cells, aging derates, hot SRAM reads, floorplan and gate enables
passed. Two failed::

    sign-off: project checks failed: check-reset-withdrawal check-views

check-reset-withdrawal failed at ss on the miss described above. check-views failed at its timing
check, at the slow corner, on 28 of 633 figures::

    FAIL cand_ready latest: flat 8.330 ns, model 19.266 ns
    FAIL hrdata[16] earliest: flat 5.512 ns, model 4.016 ns
    view timing: FAIL 28 figures differ by more than 0.050 ns or miss the aging

With clear arcs on, the model took every clear arc, whatever the constraints made false. hresetn's
clears of the hclk registers moved 25 earliest hrdata figures by up to 1.50 ns, and the withdrawal's
arcs met the 6.0 ns bound from core_rst_n in the check's model step, so cand_ready, hit_ready and
res_valid read 8.8 to 12.0 ns late. The check had not been run on the trial's views, only the arc
check had. Commit d654e39 disables every clear arc in the view session but those of the core reset
synchronizer and of the ten registers that its tree clears behind the three ports (464 arcs
disabled), and the synchronizer's clock arc, and the check leaves the paths from core_rst_n out of its
clock-to-output figures. A checkout of d654e39 in the release build then ran ``make handoff
check-views``. The hook file's change made make redo the layout stages from the clock tree on, and
they gave the same routed DEF, routed netlist and GDS byte for byte. check-views passed, with the
slow model within 0.018 ns of the flat block and the fast within 0.007 ns, and both views keep the
arcs from core_rst_n. The bad cases of the views and of the withdrawal check (check-views-bad,
check-reset-withdrawal-bad) failed as they must on that build.


sha256 of the release build (first 16 digits): synthesized netlist 2c4e0206edb5c66d, routed DEF
2d22f0059ff92804, routed netlist f91b6f375e8a37ca, GDS 6c6b56affd76d8cd, netlist with supply pins
ecbb2e91c6c3d079. The first four equal the trial build's.

CI and what was not run
-----------------------

``make ci`` (through .ci/run, with an empty HOME) passed on a clean clone of commit 558a85c in 42
minutes, with the input unit benches (32 passed), the event lead's proofs and their bad cases, and
the sign-off of lock, design, bench, coverage and mutants. The commits after it change only
documents.

The clock cost report (make report-clock-cost, with CHECK_SPEF_DIR set to the sign-off's
parasitics) was run on the release build after the run. At ss it gives the 16,031 core_clk register
clock pins a latency of 3.389 to 4.005 ns, a spread of 0.616 ns against the target of 0.60 ns, where
release 2.0 gave 0.562 ns. The miss stands in signoff/pending, and its cause was not traced.

No second full sign-off of the release build was run. The two-beat recovery bound stays undecided (make
check-formal-fix-open was not run again).
