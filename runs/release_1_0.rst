Release 1.0 sign-off
====================

One ``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit 65a46f5, with an empty
build folder, in 63 minutes on 8 threads. It rebuilt the layout of commit 561ce38 to the byte (the
routed DEF compares equal), ran the project's checks and the sign-off in the func and shift modes at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and wrote runs/signoff.csv. The ECO round was not run.

Stage times (s): synthesis 11, floorplan to scan stitch 23, clock trees 95, global route 91,
detailed route 98, GDS 19, hand-off views 7, sign-off 2,735.

Project checks: scan shift (8 chains of 2,037 and 2,038), four-state reset, clock slew at every tree
pin in both modes at the three corners (worst 0.416 ns at ss), derates, hot read face slack
(10.89 ns), floorplan, and the hand-off views pass. The clock trunk check fails on 5 of 166 trunk
nets (runs/clock_trunks.rst).

Sign-off verdict and its one open item:

::

    OPEN  clocks       15 of 16 items passed, 1226 s
            fail port_skew/func/ss_100C_1v60/core_clk: 0.66756 ns (at most 0.5),
            u_hit_rx.store_din0[4]$_DFFE_PP_/CLK at 2.645, mean 3.312; 73 of 284 port registers over
    PASS  drc          3 of 3 items passed, 2717 s
    PASS  lvs          11 of 11 items passed, 1712 s
    PASS  slack        42 of 42 items passed, 919 s
    PASS  electrical   19 of 19 items passed, 910 s
    SIGNOFF OPEN yecla_lrr (not signed off): 28 passed; open: clocks; not applicable: frozen,
        rebuilt, levels, faults, record

The record check had nothing to compare, since this run wrote the first runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, aged, ss_100C_1v60 (func)
     - +0.563 ns
   * - hold slack (ff_n40C_1v95)
     - +0.090 ns
   * - clock latency, skew, port skew at ss
     - 3.31, 0.94, 0.668 ns
   * - clock pin slew at tt
     - 149.7 ps
   * - power (typical), of it the clock
     - 162.8 mW, 37.1 mW
   * - static IR drop
     - 0.52 mV, 0.029%
   * - placed cells, cell area, utilization
     - 108,801, 1.130 mm2, 48.8%
   * - latency, candidates per second
     - 395 cycles, 222,557
