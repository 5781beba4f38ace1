Release 1.5 sign-off
====================

One ``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of commit 764551b, with an
empty build folder, on 8 threads. It built every stage, ran the sign-off in the func and shift modes
at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the release bars, and then the project's checks on
the parasitics that the sign-off extracted at each corner. The ECO round was not part of it. The
synthesized netlist is byte for byte that of releases 1.4 and 1.4.1 (sha256 a56c4075...e8436), and so
are the floorplan and the placement up to the clock stage. The clock stage builds the balanced gated
tree, and the route stages lay the trunk from the plan (run record of the clock rework). The routed
DEF is byte for byte that of layout 7 of that record.

Stage times (s): synthesis of the two units and the block 26, floorplan to scan stitch 16, clock
trees 87, global route with the trunk wiring 73, detailed route with the antenna repair and the
checks 55 (362 on release 1.4.1, with its rounds and try), GDS 17, hand-off views 6, sign-off 2,554,
project checks about 12 minutes after it. The whole command took 67 minutes. It exited with status 2,
because the sign-off ended SIGNOFF FAIL on the record alone.

Route stages (excerpt)
----------------------

::

    trunk wiring: 237 trunk nets planned (2 root, 4 half, 8 quarter, 20 section, 202 rib, 1 feed), 9 on a lane beyond the one nearest their driver
    global route: no overflow; 0 gcell edges use part of the met1 reserve (3 tracks an edge) and 2 are full, within their tracks
    global route: setup 0.978 ns, hold 0.096 ns at the worst corner
    detailed route: 0 violations in the router's report after the antenna repair
    trunk wiring: 237 trunk nets turned into routed wiring under clock_trunk, 2960 via stacks
    detailed route: 0 violations on the final wiring
    detailed route: clock trunks: PASS, every clock net of core_clk and hclk keeps to its layers, and no other net reaches met5
    detailed route: 0 nets break an antenna rule

The trunk check passed at its first reading, with no re-route round and no try.

Sign-off verdict (excerpt)
--------------------------

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  slack        42 of 42 items passed, 610 s
    PASS  power        4 of 4 items passed, 804 s
    PASS  clocks       16 of 16 items passed, 942 s
    PASS  routing      6 of 6 items passed, 1351 s
    PASS  drc          3 of 3 items passed, 2533 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       17 of 19 items passed, 0 s
            fail power_mw: 141.92, recorded as 146.07 (within 2.92)
            fail setup_slack_ns: 0.83791, recorded as 0.33218 (within 0.267)
    SIGNOFF FAIL yecla_lrr (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed but the record, whose two failing figures are those that the clock rework moves
from release 1.4's record, and the goals passed (power_mw 141.92 against the new 143, synth_cells
81,817 against 82,000). The checkout lay outside the project's home, so the sign-off found no lock to
compare and judged it not applicable.

Record and second sign-off
--------------------------

From a checkout of the same commit in the project's home, on the same build folder, one
``signoff run signoff/yecla_lrr.toml --only placement,slack,power,size,constrained --record`` wrote
nine figures of this layout to runs/signoff.csv (cell area, power, setup and hold slack, timed
endpoints among them; die and core area, period and synthesized cells unchanged). The wire length
keeps release 1.4's figure (6.7458 m), which this layout's 6.7300 m matches within 0.3%, since the
routing check was not part of the record run.

Then ``signoff run signoff/yecla_lrr.toml -D final=8_route --release`` from the same checkout, on the
same build, judged the layout again against the new record. It took 42 minutes:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2482 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lrr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project checks on the extracted parasitics (excerpt)
----------------------------------------------------

::

    PASS core_clk func ss_100C_1v60: 25465 pins, worst 0.438 ns at clock_leaf_core_clk_2166/A, 0 over 0.50 ns, margin 0.062 ns
    PASS hclk func ss_100C_1v60: 573 pins, worst 0.381 ns at clock_feed_hclk/A, 0 over 0.50 ns, margin 0.119 ns
    clock trunks: 113 met5 trunk wires measured at full width against 151 met5 straps, 0 closer than 3.2 um
    clock trunks: PASS, every clock net of core_clk and hclk keeps to its layers, and no other net reaches met5
    PASS inferred func ss_100C_1v60: 2180 gates, setup worst 1.931 ns at u_merge.clockgate$_4/GATE, hold worst 0.467 ns at clockgate$_901/GATE
    PASS inferred func ff_n40C_1v95: 2180 gates, setup worst 4.869 ns at u_merge.clockgate$_4/GATE, hold worst 0.169 ns at clockgate$_901/GATE
    face hot: PASS worst face register slack 11.254 ns at 13 times the typical read
    floorplan check: PASS
    PASS slow model within 0.050 ns of the flat block
    PASS fast model within 0.050 ns of the flat block

Every project check passed: scan shift, reset X, clock slew, clock trunks, aging, face hot,
floorplan, gate enable and the hand-off views. The worst tree pin meets the 0.45 ns design target on
both clocks, and the clock_slew row has left signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.4.1
   * - setup slack, aged, ss_100C_1v60 (func)
     - +0.838 ns
     - +0.325 ns
   * - hold slack (ff_n40C_1v95)
     - +0.076 ns
     - +0.083 ns
   * - trunk nets failing the trunk check at its first reading
     - 0 of 237
     - 7 of 157 (0 after twelve rounds and one try)
   * - met5 trunk wire
     - 8,932 um
     - 8,599 um
   * - wire length
     - 6.7300 m
     - 6.7459 m
   * - worst tree pin slew at ss (extracted), core_clk and hclk
     - 0.438, 0.381 ns
     - 0.435, 0.453 ns
   * - port skew at ss, core_clk and hclk
     - 0.261, 0.170 ns
     - 0.449, 0.194 ns
   * - register clock pin slew at tt
     - 129.4 ps
     - 129.1 ps
   * - workload power (tt_025C_1v80, 5 mW a macro)
     - 141.92 mW (clock 34.16, sequential 24.62)
     - 146.07 mW (38.75, 24.62)
   * - synthesized cells, placed cells, cell area
     - 81,817, 100,233, 1.082 mm2
     - 81,817, 100,393, 1.093 mm2
   * - static IR drop
     - 0.029% (0.52 mV)
     - 0.029% (0.52 mV)
   * - DRC markers
     - 0
     - 0

The sign-off's comparison of the synthesized netlist with the RTL again left part of the compare
points (1,308 of 49,807) to 20,000 random cycles without a difference.

Checksums
---------

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - build/flow/synth/yecla_lrr.v (synthesized netlist, as on releases 1.4 and 1.4.1)
     - a56c4075f1275874c4a304a424c619213043e91af161f9647141d6ab4c6e8436
   * - build/flow/8_route.def (routed DEF)
     - 41f5ed7cec084d51a3facbd62af16f9775c47283edf5456854d0a500a481a9f4
   * - build/flow/8_route.v (routed netlist with the scan chains, equal to the hand-off netlist)
     - 9851d0cb68b4a78471c5b5d0ac1ba77883b85742568dabcb9774038ea276bc6b
   * - build/flow/yecla_lrr.gds (GDS, zero timestamps)
     - 2c42cf14d756eb65fdde1cc3839fe41451023c914a70fbe9ec7c4287e9929056

CI
--

``.ci/run``, which runs ``make ci``, passed on a clean clone of commit 61bff00 (764551b with the port
buffer check, the trunk check cases and the global route stage's slew estimate) in 631 seconds, and
on a clean clone of commit 648180b, which adds the release documents, in 556 seconds.
