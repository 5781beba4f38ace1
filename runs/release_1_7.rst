Release 1.7 sign-off
====================

One ``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of commit a6d1df7, with an
empty build folder, on 8 threads. It rebuilt every stage of release 1.6 from the frozen RTL and
scripts, applied eco/rtl.patch and eco/tb.patch to a copy of the project and synthesized the
patched RTL there, ran the metal-only fix stage on the routed database, signed off the release
layout (signoff/yecla_lrr.toml) and the fix's layout (signoff/yecla_lrr_eco.toml) in the func and
shift modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the release bars, and then ran the
project's checks on the fix's layout with the parasitics that its sign-off extracted.

Stage times (s): synthesis 21, floorplan to scan stitch 11, spares 2, clock trees 72, global route
59, decaps 2, detailed route 47, GDS 14, fix 8 and its check 2, sign-off of the release layout
2,434, GDS of the fix 15, hand-off views 6, sign-off of the fix 2,657, project checks about 15
minutes after it. The whole command took 111 minutes.

The rebuilt release layout is byte for byte release 1.6's: its routed DEF, routed netlist, GDS and
synthesized netlist have release 1.6's sha256 (runs/release_1_6.rst).

Fix stage (excerpt)
-------------------

::

    fix: @older_n is _16019_
    fix: rebuffer23776/Y moves from net22451 to eco_cand_open
    fix: uses 5 sky130_fd_sc_hd__sdfrtp_1
    fix: uses 9 sky130_fd_sc_hd__clkbuf_4
    fix: 41 spares used, 91 nets touched
    fix: 104218 nets held as fixed shapes
    fix: 0 routing violations
    fix splice: nets kept as they were: 104386
    fix splice: wire of all signal nets: 6704508.3 um before, 6714698.7 um after
    fix: 0 violations in the router's check of the spliced layout
    fix: 0 wiring faults
    fix: 0 nets over the antenna rule

Sign-off verdicts (excerpt)
---------------------------

Release layout, first run::

    PASS  drc          3 of 3 items passed, 2418 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lrr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run with release 1.5's record, and every figure stayed within its
tolerance.

Fix's layout, first run::

    PASS  equiv        6 of 6 items passed, 482 s
    PASS  frozen       3 of 3 items passed, 494 s
    PASS  gatesim      20 of 20 items passed, 1238 s
    PASS  lvs          11 of 11 items passed, 1590 s
    PASS  rtl          7 of 7 items passed, 1631 s
    PASS  drc          3 of 3 items passed, 2636 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for yecla_lrr_eco: run once with --record, and commit it
    SIGNOFF FAIL yecla_lrr_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The frozen check read 0 changes in base_layers, pins and outline against the rebuilt release DEF,
and the goals read 0 cells added, removed and moved and 91 nets rerouted. equiv proved all 16,317
registers' next states of the fix's netlist equal to the patched synthesized netlist, and rtl the
netlist against the patched RTL, with 1,308 of 49,825 compare points on random runs, as in release
1.6. The record check had no row for the new configuration, which the procedure below then wrote.

Project checks
--------------

::

    scan shift: 308 spare flip-flops off the chains, every scan enable tied low
    scan shift: PASS, 16303 flip-flops in 8 chains shift at 25 MHz
    reset x: PASS, 534 samples of the control outputs known over 100 cycles
    PASS core_clk func ss_100C_1v60: 25471 pins, worst 0.440 ns at clock_leaf_core_clk_2166/A, 0 over 0.50 ns, margin 0.060 ns
    PASS hclk func ss_100C_1v60: 573 pins, worst 0.370 ns at clock_feed_hclk/A, 0 over 0.50 ns, margin 0.130 ns
    clock trunks: PASS, every clock net of core_clk and hclk keeps to its layers, and no other net reaches met5
    spare cells: 41 spares used, in 14 clusters
    spare cells: PASS, 154 clusters of 2,310 cells, 16,303 registers at most 186.9 um from a cluster
    PASS inferred func ss_100C_1v60: 2180 gates, setup worst 1.767 ns at u_merge.clockgate$_4/GATE, hold worst 0.504 ns at clockgate$_902/GATE
    PASS inferred func ff_n40C_1v95: 2180 gates, setup worst 4.816 ns at u_merge.clockgate$_3/GATE, hold worst 0.182 ns at clockgate$_901/GATE
    FAIL hresetn setup: flat 3.200 ns, model 1.084 ns
    view timing: FAIL 2 figures differ by more than 0.050 ns or miss the aging
    sign-off: project checks failed: check-views

Every project check passed but check-views, and the command exited with status 2. The timing view
check took, for each input, the first path that the timer returned, which is the worst path of
one path group. For hresetn that was a recovery path into the hclk registers, while its worst path
is the fix's bounded crossing into core_clk, which the check leaves out of the comparison for the
same reason as scan_in[0]. The check now takes the least-slack path over all groups (commit
ba19e53), and on the same build ``make FIX=1 check-view-timing`` then passed (slow model within
0.021 ns of the flat block, fast within 0.002 ns), ``make FIX=1 check-view-gds check-view-supply``
passed, and ``make FIX=1 check-view-timing-bad`` still failed its bad input, as it must. The
supply netlist check read 282,563 instances, 384,042 signal pins and 1,011,432 supply pins.

Record and second sign-off
--------------------------

From the same build, ``signoff run signoff/yecla_lrr.toml -D final=8_route --record --only
bench,placement,slack,power,size,constrained,exceptions,routing`` wrote 16 figures of the release
layout to runs/signoff.csv, and ``signoff run signoff/yecla_lrr_eco.toml --record --only
bench,placement,slack,power,size,constrained,exceptions,routing,frozen,goals`` wrote 17 of the fix's
(commit f61c011). A second sign-off of each configuration with --release against the new record
followed:

::

    release layout:
    PASS  drc          3 of 3 items passed, 2906 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lrr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    fix's layout:
    PASS  frozen       3 of 3 items passed, 589 s
    PASS  drc          3 of 3 items passed, 2972 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lrr_eco: 31 passed; not applicable: rebuilt, levels, faults

The two second sign-offs ran side by side on the same build. The project's checks were not run
again, because the record changes none of their inputs.

The project's clock cost report on the fix's layout read a spread of 0.564 ns over 16,030 core_clk
register clock pins at ss (latency 3.378 to 3.941 ns) and 0.331 ns over 279 hclk ones.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - synthesized netlist, build/flow/synth/yecla_lrr.v
     - a56c4075...4c6e8436 (release 1.5's and 1.6's)
   * - release 1.6 routed DEF as rebuilt, build/flow/8_route.def
     - 60cecba2f94da88d6fd9473570dde80af08b94c56a02560bc63232c7c3829927 (release 1.6's)
   * - patched synthesized netlist, build/eco/flow/synth/yecla_lrr.v
     - f40cca8a505a6f4742f23aa76393735612e8bf46965e58df50b2bf0c2acf7737
   * - fix's routed DEF, build/flow/10_fix.def
     - bfc224981f082ffbb704815ed3ea1f48bb6559567ccbde6a4839b6d521aa890f
   * - fix's routed netlist, build/flow/10_fix.v
     - 98ba6b3c2e7a4d9c294353e8b6b5044c05bf1d8e91e566c64e29d99da3eaaff6
   * - netlist with supply pins, build/flow/handoff_fix/yecla_lrr_supply.v
     - 0585bd1caf6de676b66e47b3f7be5e10ca29c682f73bc79c4400af3000021892
   * - GDS of the fix, build/flow/yecla_lrr_fix.gds
     - b25ce7c50631599ed4d0671b89af038e19c1dbbbeba7d12c9611aac48dfa4652

The fix's DEF equals that of the trial on the release 1.6 build, byte for byte.
