Release 1.6 sign-off
====================

One ``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of commit e514d08, with an
empty build folder, on 8 threads. It built every stage, ran the sign-off in the func and shift modes
at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the release bars, and then the project's checks
on the parasitics that the sign-off extracted. The ECO round was not part of it. The synthesized
netlist is byte for byte that of release 1.5, and so are the floorplan and the placement up to the
spares stage.

Stage times (s): synthesis 25, floorplan to scan stitch 15, spares 1, clock trees 78, global route
71, decaps 3, detailed route 60, GDS 16, hand-off views 6, sign-off 2,833, project checks about 20
minutes after it. The whole command took 70 minutes (4,209 s) and exited with status 0.

Stages (excerpt)
----------------

::

    spares: grid of 18 x 12, pitch 172.0 x 171.4 um
    spares: 154 clusters, 132 on the grid and 22 for registers beyond it, 2310 cells, moved at most 17.7 um in legalizing
    global route: no overflow; 0 gcell edges use part of the met1 reserve (3 tracks an edge) and 2 are full, within their tracks
    decaps: 120823 cells, 1386654 um2, 4.840 nF against a target of 4.840 nF, 25615 beside tree drivers, 28115 in lane and setup columns, 67093 elsewhere
    detailed route: 0 violations on the final wiring
    detailed route: clock trunks: PASS, every clock net of core_clk and hclk keeps to its layers, and no other net reaches met5
    detailed route: 0 nets break an antenna rule

Sign-off verdict (excerpt)
--------------------------

::

    PASS  slack        42 of 42 items passed, 676 s
    PASS  power        4 of 4 items passed, 912 s
    PASS  clocks       16 of 16 items passed, 981 s
    PASS  routing      6 of 6 items passed, 1169 s
    PASS  lvs          11 of 11 items passed, 1496 s
    PASS  rtl          7 of 7 items passed, 1502 s
    PASS  drc          3 of 3 items passed, 2817 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lrr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The structure, equiv, rtl and crossings checks passed with the 2,310 spare cells in the layout and
no [[allow]] entry for them. The record check compared the run with runs/signoff.csv as release 1.5
wrote it, and every figure, cell area and power among them, stayed within its tolerance.

Project checks (excerpt)
------------------------

::

    scan shift: PASS, 16303 flip-flops in 8 chains shift at 25 MHz
    spare cells: PASS, 154 clusters of 2,310 cells, 16,303 registers at most 186.9 um from a cluster
    PASS core_clk func ss_100C_1v60: 25465 pins, worst 0.440 ns at clock_leaf_core_clk_2166/A, 0 over 0.50 ns, margin 0.060 ns
    PASS hclk func ss_100C_1v60: 573 pins, worst 0.370 ns at clock_feed_hclk/A, 0 over 0.50 ns, margin 0.130 ns
    PASS inferred func ss_100C_1v60: 2180 gates, setup worst 1.767 ns at u_merge.clockgate$_4/GATE, hold worst 0.479 ns at clockgate$_902/GATE
    PASS inferred func ff_n40C_1v95: 2180 gates, setup worst 4.816 ns at u_merge.clockgate$_3/GATE, hold worst 0.175 ns at clockgate$_901/GATE
    PASS instances: 282563 instances with devices in the layout (59402 taps, 120823 decaps, 173 antenna diodes, 8 SRAM macros), 282563 of them in the supply netlist and 282563 in the hand-off netlist, 330021 fill cells in the layout, 0 of them in the supply netlist and 330021 in the hand-off netlist
    PASS signal nets: 384001 signal pins and 332 ports on nets in the layout, 384001 signal pins in the supply netlist and 384001 in the hand-off netlist
    PASS supply pins: 1011432 supply pins in the supply netlist, special nets VDD and VSS in the layout

Every project check in make signoff passed: scan shift, reset X, clock slew, clock trunks, spare
cells, aging, hot SRAM reads, floorplan, gate enables and the hand-off view checks.

Not run
-------

Because the record check already passed against release 1.5's record, runs/signoff.csv was not
recorded again from this build, and the second sign-off against a new record that earlier releases
needed was not run. The project's clock cost report (skew over all core_clk registers by its own
reading) was not run on this build; the skew figure below is the sign-off's.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - synthesized netlist
     - a56c4075...4c6e8436 (release 1.5's)
   * - routed DEF, build/flow/8_route.def
     - 60cecba2f94da88d6fd9473570dde80af08b94c56a02560bc63232c7c3829927
   * - routed netlist, build/flow/8_route.v
     - 6938bf1bb995f6e73f6c4a49712ad88e230447cf7c78d9d601b6dfde8c58b155
   * - netlist with supply pins, build/flow/handoff/yecla_lrr_supply.v
     - 9dbcec6aa67a07e62ad9b4d8e78e2017d1b16c2ff46db264284692165e580e4e
   * - GDS, build/flow/yecla_lrr.gds
     - c026a7e189ae35e7a1b78f00776eb0172d24cea8460d34a61621bd29bd6e7374
