Release 1.4 sign-off
====================

One ``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of commit da57eb4, with an
empty build folder, on 8 threads. It built every stage, ran the sign-off in the func and shift modes
at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the release bars, and then the project's checks on
the parasitics that the sign-off extracted at each corner. The ECO round was not run. The layout is
the one that the run record of the clock gating describes as layout 6, built byte for byte in its
routed DEF, with the RTL frozen at 6712aed.

Stage times (s): synthesis of the two units and the block 23, floorplan to scan stitch 15, clock
trees 90, global route 62, detailed route with its twelve trunk checks 378, GDS 16, hand-off views 5,
sign-off 2,441, project checks about 15 minutes after it.

Sign-off verdict (excerpt)
--------------------------

::

    PASS  equiv        6 of 6 items passed, 204 s
    PASS  slack        42 of 42 items passed, 848 s
    PASS  power        4 of 4 items passed, 942 s
    PASS  clocks       16 of 16 items passed, 1108 s
    PASS  rtl          7 of 7 items passed, 1722 s
    PASS  drc          3 of 3 items passed, 2425 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       14 of 19 items passed, 0 s
            fail cell_area_um2: 1.0926e+06, recorded as 1.1261e+06 (within 2.25e+04)
            fail power_mw: 146.07, recorded as 162.5 (within 3.25)
            fail synth_cells: 81817, recorded as 89745 (within 1.79e+03)
            fail timed_endpoints: 76502, recorded as 72016 (within 1.44e+03)
            fail wire_length_um: 6.7458e+06, recorded as 7.0044e+06 (within 1.4e+05)
    SIGNOFF FAIL yecla_lrr (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but the record passed, the two new goals among them (power_mw at most 150, synth_cells at
most 82,000). The record check compares the run with runs/signoff.csv, which release 1.3 wrote. The
five figures that it failed are those that this change moves: power, synthesized cells, cell area and
wire length fell, and the timed endpoints grew by the inferred gates' enables. runs/signoff.csv was
then recorded from the same build (``signoff run ... --record --only slack,power,placement,routing``
with its own output folder), so the record of a later run compares with release 1.4. A second
``signoff run ... --release`` of the same build, with its own output folder and the new record, ended
SIGNOFF PASS (30 passed, record 19 of 19; frozen, rebuilt, levels and faults not applicable). The layout is still not signed off, because the project's clock trunk check fails on one
trunk net.

Project checks on the extracted parasitics where they time the layout:

::

    scan shift: PASS, 16303 flip-flops in 8 chains shift at 25 MHz
    reset x: PASS, 534 samples of the control outputs known over 100 cycles   (RTL and netlist)
    PASS core_clk func ss_100C_1v60: 26785 pins, worst 0.435 ns at clock_leaf_core_clk_1740/A, 0 over 0.50 ns, margin 0.065 ns
    PASS hclk func ss_100C_1v60: 573 pins, worst 0.453 ns at clock_half_hclk_west/A, 0 over 0.50 ns, margin 0.047 ns
    PASS core_clk shift tt_025C_1v80: 26785 pins, worst 0.287 ns at clock_leaf_core_clk_1740/A, 0 over 0.50 ns, margin 0.213 ns
    FAIL core_clk trunk section_core_clk_23: ... 1 wire on met3 away from the net's pins (4.8 um)
    clock trunks: FAIL 1 clock nets, met5 trunk spacings or signal nets on met5 break the trunk, leaf or layer rules
    aging: PASS at each of the three corners in both modes
    PASS inferred func ss_100C_1v60: 2457 gates, setup worst 1.795 ns at u_merge.clockgate$_4/GATE, hold worst 0.393 ns at clockgate$_902/GATE
    PASS inferred func ff_n40C_1v95: 2457 gates, setup worst 4.835 ns at u_merge.clockgate$_4/GATE, hold worst 0.146 ns at clockgate$_902/GATE
    gate enable: PASS in both modes at all three corners, inferred gates and the RTL's gates
    face hot: PASS worst face register slack 11.043 ns at 13 times the typical read
    floorplan check: PASS
    view pins: PASS
    PASS slow model within 0.050 ns of the flat block   (634 figures, worst 0.020 ns)
    PASS fast model within 0.050 ns of the flat block   (634 figures, worst 0.003 ns)
    view gds: PASS
    sign-off: project checks failed: check-clock-trunks

The clock slew check passes the 0.5 ns limit at every corner in both modes, but hclk's worst pin misses
the design target of 0.45 ns by 3 ps. Both misses stand in signoff/pending under the project's keys
clock_trunks and clock_slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3
   * - setup slack, aged, ss_100C_1v60 (func)
     - +0.332 ns
     - +0.369 ns
   * - hold slack (ff_n40C_1v95)
     - +0.083 ns
     - +0.102 ns
   * - worst clock gate enable slack, setup and hold (inferred gates)
     - +1.795 ns setup (func, ss), +0.146 ns hold (ff)
     - -
   * - port skew at ss, core_clk and hclk
     - 0.449, 0.194 ns
     - 0.331, 0.199 ns
   * - register clock pin slew at tt (sign-off), worst tree pin slew at ss (extracted)
     - 129.1 ps, 0.453 ns (hclk), 0.435 ns (core_clk)
     - 122.2 ps, 0.432 ns, 0.421 ns
   * - workload power (tt_025C_1v80, 5 mW a macro)
     - 146.07 mW
     - 162.50 mW
   * - synthesized cells, placed cells, cell area
     - 81,817, 100,393, 1.093 mm2
     - 89,745, 108,799, 1.126 mm2
   * - routed utilization
     - 48.2%
     - 48.7%
   * - static IR drop
     - 0.029% (0.52 mV)
     - 0.029% (0.52 mV)
   * - DRC markers
     - 0
     - 0
   * - met5 trunk wire
     - 8,584 um
     - 9,439 um

The sign-off's comparison of the synthesized netlist with the RTL passed with 15,107 of 16,413
registers' next states proved and the rest, mostly in the setup and merge units (1,165 and 138), left
to 64 random runs of 20,000 cycles without a difference (1,066 compare points in the lanes on release
1.3). The project's own equivalence check proves each unit and the placed block with the checker's
certificate (Yecla-LRR verification plan, "Netlists against the RTL").

Checksums
---------

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - build/flow/8_route.def (routed DEF)
     - 05222064ada36d1f6ab18634f94b5b36680bec06d4eef7234c15958dc7faefe5
   * - build/flow/8_route.v (routed netlist with the scan chains, equal to the hand-off netlist)
     - ba2dd11000eb04758e6160b9dbee7c41ddd90607c2c54fd76919b04ff85e9006
   * - build/flow/yecla_lrr.gds (GDS, zero timestamps)
     - 23d5ad6f53ba2f86b410a5e29c080b3ec715cf0e748357d0a5e5f9dc88d25a6c

CI
--

``make ci`` passed on a clean clone of commit da57eb4 in 577 seconds.
