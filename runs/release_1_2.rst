Release 1.2 sign-off
====================

One ``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of commit 0e0cf44, with an
empty build folder, in 58 minutes on 8 threads. It built every stage, ran the sign-off in the func
and shift modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the release bars, and then the
project's checks on the parasitics that the sign-off extracted at each corner. The ECO round was not
run. The routed DEF equals, byte for byte, that of the release 1.1 build of commit ce9f42e's flow
(rebuilt from a clean checkout of commit 6896550, runs/clock_slew_extracted.rst), and the GDS
equals it record for record but for the dates in its headers. The record check compared the run
with runs/signoff.csv, which the release 1.1 run wrote.

Stage times (s): synthesis 9, floorplan to scan stitch 18, clock trees 82, global route 70, detailed
route with its trunk rounds 102, GDS 15, hand-off views 5, sign-off 2,296, project checks about 15
minutes after it.

Sign-off verdict (excerpt):

::

    PASS  slack        42 of 42 items passed, 792 s
    PASS  clocks       16 of 16 items passed, 1132 s
    PASS  drc          3 of 3 items passed, 2279 s
    PASS  lvs          11 of 11 items passed, 1425 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yecla_lrr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project checks, all passing, on the extracted parasitics where they time the layout:

::

    scan shift: PASS, 16303 flip-flops in 8 chains shift at 25 MHz
    reset x: PASS, 534 samples of the control outputs known over 100 cycles   (RTL and netlist)
    PASS core_clk func ss_100C_1v60: 22319 pins, worst 0.498 ns at clock_quarter_core_clk_west_0/A, 0 over 0.50 ns
    PASS hclk func ss_100C_1v60: 495 pins, worst 0.456 ns at clock_section_hclk_15/A, 0 over 0.50 ns
    clock trunks: PASS, every clock net of core_clk and hclk keeps to its layers, and no other net reaches met5
    aging: PASS at each of the three corners in both modes
    face hot: PASS worst face register slack 11.083 ns at 13 times the typical read
    floorplan check: PASS
    view pins: PASS
    PASS slow model within 0.050 ns of the flat block   (634 figures, worst 0.035 ns)
    PASS fast model within 0.050 ns of the flat block   (634 figures, worst 0.027 ns)
    view gds: PASS

The clock slew check read 0.333 and 0.257 ns worst for core_clk at tt_025C_1v80 and ff_n40C_1v95,
and the shift mode the same figures as the func mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, aged, ss_100C_1v60 (func)
     - +0.601 ns
   * - hold slack (ff_n40C_1v95)
     - +0.086 ns
   * - port skew at ss, core_clk and hclk
     - 0.266, 0.165 ns
   * - clock pin slew at tt (sign-off), worst tree pin slew at ss (extracted)
     - 127.2 ps, 0.498 ns
   * - power (typical), of it the clock
     - 162.8 mW, 36.9 mW
   * - static IR drop
     - 0.52 mV, 0.029%
   * - placed cells, cell area, utilization
     - 108,921, 1.131 mm2, 48.8%
   * - met5 clock trunk wire
     - 9,036 um
   * - DRC, router violations
     - 0, 0
   * - latency, candidates per second
     - 395 cycles, 222,557

``make ci`` passed on a clean clone of commit 0e0cf44, run by ``.ci/run`` with an empty home, in
547 seconds.

Checksums
---------

Read afterwards from the build folder of this run, which was kept, with ``sha256sum``:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - build/flow/8_route.def (routed DEF)
     - 1ed75fd46260090fd85d8489d92cf1f5320963829f89a4fd8e5b80fa451a4d92
   * - build/flow/8_route.v (routed netlist with the scan chains, equal to the hand-off netlist)
     - 1907df139b7b8ba7d109c62072f76df20ee0f2b488022c7fab340da0b9a69e7f
   * - build/flow/yecla_lrr.gds
     - 132442b390876c9e162355d30cc5fca588a5f9a36db56b55adfb17ca8eed52ce

This GDS was written with the dates of its build in its library and structure headers, so its
checksum holds for this file only. From release 1.3 the stream is written with zero timestamps, and
a rebuild can be compared by its checksum.

What was not run
----------------

The ECO round, and a sign-off with ``--seed`` for another draw of mutants. The SRAM figures rest on
the typical-only view and are estimates.
