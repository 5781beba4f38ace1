Release 1.4.1 sign-off
======================

One ``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of commit d965c3f, with an
empty build folder, on 8 threads. It built every stage, ran the sign-off in the func and shift modes
at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the release bars, and then the project's checks on
the parasitics that the sign-off extracted at each corner. The ECO round was not run. The netlist is
byte for byte that of release 1.4, and so are the placement and the clock trees. Only the route stage
changed: after its twelve rounds it made one targeted try, which cleared the one failing trunk net
(runs/trunk_tries.rst). The routed DEF is byte for byte that of layout A in that record.

Stage times (s): synthesis of the two units and the block 31, floorplan to scan stitch 18, clock
trees 97, global route 60, detailed route with its twelve trunk checks and one try 362, GDS 17,
hand-off views 6, sign-off 2,342, project checks about 17 minutes after it. The whole command took
68 minutes and exited with status 0.

Route stage (excerpt)
---------------------

::

    detailed route: trunk check round 12: 1 trunk nets fail: section_core_clk_23
    detailed route: trunk check after try 1: 0 trunk nets fail
    detailed route: trunk check after try 1: 0 signal nets on met5
    detailed route: 2 bars taken away
    detailed route: 0 violations after widening the trunk, and 7 of the router's own met5 line-end rule

Sign-off verdict (excerpt)
--------------------------

::

    PASS  equiv        6 of 6 items passed, 199 s
    PASS  slack        42 of 42 items passed, 722 s
    PASS  power        4 of 4 items passed, 793 s
    PASS  clocks       16 of 16 items passed, 1187 s
    PASS  routing      6 of 6 items passed, 1474 s
    PASS  rtl          7 of 7 items passed, 1618 s
    PASS  drc          3 of 3 items passed, 2326 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lrr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, the goals (power_mw at most 150, synth_cells at most 82,000) and the record of
release 1.4 among them. No figure moved beyond its bound from runs/signoff.csv, so the record was not
written again.

Project checks on the extracted parasitics (excerpt):

::

    PASS core_clk func ss_100C_1v60: 26785 pins, worst 0.435 ns at clock_leaf_core_clk_1740/A, 0 over 0.50 ns, margin 0.065 ns
    PASS hclk func ss_100C_1v60: 573 pins, worst 0.453 ns at clock_half_hclk_west/A, 0 over 0.50 ns, margin 0.047 ns
    clock trunks: 95 met5 trunk wires measured at full width against 151 met5 straps, 0 closer than 3.2 um
    clock trunks: PASS, every clock net of core_clk and hclk keeps to its layers, and no other net reaches met5
    PASS inferred func ss_100C_1v60: 2457 gates, setup worst 1.794 ns at u_merge.clockgate$_4/GATE, hold worst 0.394 ns at clockgate$_902/GATE
    face hot: PASS worst face register slack 11.043 ns at 13 times the typical read
    floorplan check: PASS

The clock slew check passes the 0.5 ns limit at every corner in both modes, but hclk's worst pin misses
the design target of 0.45 ns by 3 ps, as on release 1.4. The miss stands in signoff/pending under the
project's key clock_slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.1
     - Release 1.4
   * - setup slack, aged, ss_100C_1v60 (func)
     - +0.325 ns
     - +0.332 ns
   * - hold slack (ff_n40C_1v95)
     - +0.083 ns
     - +0.083 ns
   * - trunk nets failing the trunk check
     - 0 of 157
     - 1 of 157
   * - met5 trunk wire
     - 8,599 um
     - 8,584 um
   * - wire length
     - 6.7459 m
     - 6.7458 m
   * - worst tree pin slew at ss (extracted), hclk and core_clk
     - 0.453, 0.435 ns
     - 0.453, 0.435 ns
   * - port skew at ss, core_clk and hclk
     - 0.449, 0.194 ns
     - 0.449, 0.194 ns
   * - register clock pin slew at tt
     - 129.1 ps
     - 129.1 ps
   * - workload power (tt_025C_1v80, 5 mW a macro)
     - 146.07 mW (clock 38.75, sequential 24.62)
     - 146.07 mW (38.75, 24.62)
   * - synthesized cells, placed cells, cell area
     - 81,817, 100,393, 1.093 mm2
     - the same
   * - static IR drop
     - 0.029% (0.52 mV)
     - 0.029% (0.52 mV)
   * - DRC markers
     - 0
     - 0

The port margins moved by at most 6 ps (the hold of the result outputs at ss, 1.483 to 1.489 ns), and
the mean register arrivals by at most 1 ps, from the timing tables of the two sign-off runs. The
sign-off's comparison of the synthesized netlist with the RTL again proved 15,107 of 16,413 registers'
next states and left the rest to 64 random runs of 20,000 cycles without a difference.

Checksums
---------

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - build/flow/8_route.def (routed DEF)
     - 94966c5347a2cd7729eb8e34f016c419b4d76e3277f720df017cc2ac43e5c85d
   * - build/flow/8_route.v (routed netlist with the scan chains, equal to the hand-off netlist)
     - ba2dd11000eb04758e6160b9dbee7c41ddd90607c2c54fd76919b04ff85e9006
   * - build/flow/yecla_lrr.gds (GDS, zero timestamps)
     - 846ca28718ff7a7de6189194d1a16318a7db548cddea78c91598d34a53ae6d53

CI
--

``.ci/run``, which runs ``make ci``, passed on a clean clone of commit d65fa2b (the release documents
on top of d965c3f) in 579 seconds.
