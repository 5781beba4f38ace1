Sign-off of the balanced trees (commit 6bcf7ac)
===============================================

``make signoff`` ran from a clean checkout of commit 6bcf7ac, with an empty build folder, on 8
threads. The first call had ``SIGNOFF_ARGS="--record --release"``: it built every stage, passed
every project check and the hand-off view checks, and then the sign-off command refused the pair of
flags (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``). A second ``make signoff SIGNOFF_ARGS=--record`` in the same checkout found every stage up
to date, ran the project checks again and the sign-off in the func and shift modes at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and wrote runs/signoff.csv, in 57 minutes. The ECO
round was not run. The routed DEF equals, byte for byte, the one built from the same scripts on a
copy of the flow (runs/clock_balance.rst).

Stage times of the first call (s): synthesis 9, floorplan to scan stitch 19, clock trees 88,
global route 73, detailed route with its trunk rounds 96, GDS 15, hand-off views 5. Sign-off
2,755 s.

Project checks, all passing: scan shift through the 8 chains (2,037 and 2,038 flip-flops) at
25 MHz, four-state reset of RTL and netlist, clock slew at every tree pin in both modes at the
three corners (worst 0.490 ns at ss, at u_setup.u_work_gate.u_cell_740/CLK, against 0.5 ns), the
clock trunk check (166 trunk nets and 3,080 leaf nets keep to their layers), the derates, the hot
read face slack (11.077 ns at 13 times the typical read), the floorplan check, and the hand-off view
checks (pins and sides, both timing models within 0.050 ns of the flat block, GDS against the
abstract). The route stage's trunk rounds went from 3 to 1 to 0 failing trunk nets.

Sign-off verdict:

::

    PASS  clocks       16 of 16 items passed, 1212 s
    PASS  slack        42 of 42 items passed, 822 s
    PASS  electrical   19 of 19 items passed, 820 s
    PASS  drc          3 of 3 items passed, 2737 s
    PASS  lvs          11 of 11 items passed, 1607 s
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
   * - DRC, router violations
     - 0, 0
   * - latency, candidates per second
     - 395 cycles, 222,557

With runs/signoff.csv committed (commit b918320), ``signoff run signoff/yecla_lrr.toml --release``
ran on the same build and ended SIGNOFF PASS in 44 minutes (30 checks pass, the record within its
bounds in 19 of 19 items).

After this run, one signal net of this layout, net2076 (a port buffer chain from the north edge),
was found with a 2.07 um jog on met5, against the layer rule that keeps signals on met1 to met4.
Neither the sign-off nor the trunk check of that commit looked at signal nets on met5. The trunk
check now does, and the route stage routes such a net again (commit ce9f42e); the layout of this
run is therefore not the released one (runs/release_1_1.rst).

What was not run
----------------

The ECO round, and a third sign-off with ``--seed`` for another draw of mutants. The SRAM figures
rest on the typical-only view and are estimates.
