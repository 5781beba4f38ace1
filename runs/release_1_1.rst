Release 1.1 sign-off
====================

One ``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit ce9f42e, with an
empty build folder, in 54 minutes on 8 threads. It built every stage, ran the project's checks and
the sign-off in the func and shift modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and wrote
runs/signoff.csv. The ECO round was not run. The routed DEF equals, byte for byte, the one built
from the same scripts on a copy of the flow. It differs from the layout of commit 6bcf7ac
(runs/signoff_6bcf7ac.rst) in one signal net, net2076, which the route stage found on met5 in its
first trunk round and routed again on met1 to met4.

Stage times (s): synthesis 11, floorplan to scan stitch 21, clock trees 100, global route 76,
detailed route with its trunk rounds 108, GDS 18, hand-off views 6, sign-off 2,355. The route
stage's rounds found 3 trunk nets and 1 signal net on met5, then 1 trunk net, then none.

Project checks, all passing: scan shift through the 8 chains (2,037 and 2,038 flip-flops) at
25 MHz, four-state reset of RTL and netlist, clock slew at every tree pin in both modes at the
three corners (worst 0.490 ns at ss, at u_setup.u_work_gate.u_cell_740/CLK, against 0.5 ns), the
clock trunk check (166 trunk nets and 3,080 leaf nets keep to their layers, and no other net reaches
met5), the derates, the hot read face slack (11.077 ns at 13 times the typical read), the floorplan
check, and the hand-off view checks (pins and sides, both timing models within 0.050 ns of the flat
block, GDS against the abstract).

Sign-off verdict:

::

    PASS  clocks       16 of 16 items passed, 1095 s
    PASS  slack        42 of 42 items passed, 661 s
    PASS  drc          3 of 3 items passed, 2337 s
    PASS  lvs          11 of 11 items passed, 1335 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS yecla_lrr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, aged, ss_100C_1v60 (func)
     - +0.601 ns
   * - hold slack (ff_n40C_1v95)
     - +0.086 ns
   * - clock latency, skew, port skew at ss
     - 3.364, 0.601, 0.266 ns
   * - clock pin slew at tt
     - 127.2 ps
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

With runs/signoff.csv committed (commit 09ccaac), ``signoff run signoff/yecla_lrr.toml --release``
ran on the same build and ended ``SIGNOFF PASS yecla_lrr: 30 passed; not applicable: frozen,
rebuilt, levels, faults`` in 43 minutes, with the record check passing 19 of 19 items.

What was not run
----------------

The ECO round, and a sign-off with ``--seed`` for another draw of mutants. The SRAM figures rest on
the typical-only view and are estimates.
