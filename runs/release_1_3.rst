Release 1.3 sign-off
====================

One ``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of commit 3235b27, with an
empty build folder, in 55 minutes on 8 threads. It built every stage, ran the sign-off in the
func and shift modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the release bars, and then
the project's checks on the parasitics that the sign-off extracted at each corner. The ECO round was
not run. The layout is the one that the run record of the clock slew margin describes: rib tracks
planned for the drivers' input drops, with the RTL frozen at 6712aed.

Stage times (s): synthesis 8, floorplan to scan stitch 17, clock trees 68, global route 68, detailed
route with its trunk rounds 75, GDS 16, hand-off views 6, sign-off 2,235, project checks about
15 minutes after it.

The first candidate
-------------------

The same command on a clean checkout of commit 6ed6f2e built the same layout, byte for byte in its
routed DEF, netlist and GDS, and the sign-off ended SIGNOFF PASS with the release bars (30 checks
passed, record 19 of 19), but one project check failed:

::

    FAIL hrdata[1] earliest: flat 5.863 ns, model 5.766 ns
    view timing: FAIL 1 figures differ by more than 0.050 ns or miss the aging

The slow timing view gave hrdata[1] an earliest clock to output 97 ps before the flat block's. The
layout tool times the inputs of a gate that carry one signal as switching together, and on that path
it made a22oi_1 _086717_ 0.088 ns faster from B1 (``report_dcalc -min``: "Inputs that switch
together"), while the view check's timer and the sign-off's time the inputs one by one and gave the
same 5.863 ns. Commits f8a456b and 3235b27 write the views with the inputs timed one by one; the
slow view then follows the flat block within 0.020 ns and the fast view within 0.002 ns. Release
1.2 already showed the same effect, below the tolerance (35 ps on the same port).

Sign-off verdict (excerpt)
--------------------------

::

    PASS  slack        42 of 42 items passed, 659 s
    PASS  clocks       16 of 16 items passed, 988 s
    PASS  drc          3 of 3 items passed, 2220 s
    PASS  lvs          11 of 11 items passed, 1418 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lrr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project checks, all passing, on the extracted parasitics where they time the layout:

::

    scan shift: PASS, 16303 flip-flops in 8 chains shift at 25 MHz
    reset x: PASS, 534 samples of the control outputs known over 100 cycles   (RTL and netlist)
    PASS core_clk func ss_100C_1v60: 22318 pins, worst 0.421 ns at u_setup.u_work_gate.u_cell_665/CLK, 0 over 0.50 ns, margin 0.079 ns
    PASS hclk func ss_100C_1v60: 501 pins, worst 0.432 ns at clock_half_hclk_west/A, 0 over 0.50 ns, margin 0.068 ns
    PASS core_clk func tt_025C_1v80: 22318 pins, worst 0.278 ns ..., margin 0.222 ns
    PASS core_clk func ff_n40C_1v95: 22318 pins, worst 0.211 ns ..., margin 0.289 ns
    clock trunks: PASS, every clock net of core_clk and hclk keeps to its layers, and no other net reaches met5
    aging: PASS at each of the three corners in both modes
    face hot: PASS worst face register slack 10.946 ns at 13 times the typical read
    floorplan check: PASS
    view pins: PASS
    PASS slow model within 0.050 ns of the flat block   (634 figures, worst 0.020 ns)
    PASS fast model within 0.050 ns of the flat block   (634 figures, worst 0.002 ns)
    view gds: PASS

The clock slew check read the shift mode the same as the func mode at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, aged, ss_100C_1v60 (func)
     - +0.369 ns
   * - hold slack (ff_n40C_1v95)
     - +0.102 ns
   * - port skew at ss, core_clk and hclk
     - 0.331, 0.199 ns
   * - register clock pin slew at tt (sign-off), worst tree pin slew at ss (extracted)
     - 122.2 ps, 0.432 ns (hclk), 0.421 ns (core_clk)
   * - power (typical), of it the clock
     - 162.5 mW, 36.9 mW
   * - static IR drop
     - 0.52 mV, 0.029%
   * - placed cells, cell area, utilization
     - 108,799, 1.126 mm2, 48.7%
   * - trunk nets, met5 clock trunk wire
     - 170, 9,438 um
   * - DRC, router violations
     - 0, 0
   * - latency, candidates per second
     - 395 cycles, 222,557

Checksums
---------

Read from the build folder of this run with ``sha256sum``. The candidate's build of commit 6ed6f2e
gave the same three files byte for byte. The GDS is written with zero timestamps (flow/gds.py), so a
rebuild can be compared by its checksum alone.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - build/flow/8_route.def (routed DEF)
     - 17f28853a3598502c8a066775229767f6fc189a8b2051c156f1174d15347183b
   * - build/flow/8_route.v (routed netlist with the scan chains, equal to the hand-off netlist)
     - 3ce876795d5600c7843358830113c3f4d5fffb8554abfc5233363d6124eb19d7
   * - build/flow/yecla_lrr.gds
     - 373304282ae46a8c25f284374b01221ea4b5e3063ef4d34e2168121009e1bf70

Record
------

The record check passed against runs/signoff.csv of release 1.1, since every main figure stayed
within its bound (setup moved by 0.232 ns, within 2% of the period). Because setup, hold, power, cell
area and wire length moved, ``signoff run signoff/yecla_lrr.toml -D final=8_route -j 8 --record
--only slack,power,placement,routing`` was then run on the build folder of this run (SIGNOFF
PARTIAL, 4 groups passed, 10 minutes), and it wrote the runs/signoff.csv that this release commits:
setup +0.368834 ns, hold +0.10197 ns, 162.499 mW, 1.12614 mm2 of cells, 7.00442 m of wire.

``make ci`` passed on a clean clone of commit 3235b27, run by ``.ci/run`` with an empty home, in 608
seconds (and on one of 6ed6f2e in 668 seconds).

What was not run
----------------

The ECO round, and a sign-off with ``--seed`` for another draw of mutants. The SRAM figures rest on
the typical-only view and are estimates.
