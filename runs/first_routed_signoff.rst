First routed sign-off
=====================

The flow took the placed design through the clock trees, routing and a GDS, and the sign-off judged
the routed layout in the func and shift modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. It ran
twice. The first run, on commit 83b971e, found four kinds of miss and a GDS fault, and was stopped
before DRC. The second run, on commit 3138a2a with the first fixes, is the one recorded here. Both
ran on a copy of the build folder (``-D flow=build/route/snap``), so that later builds could not
change the files under them.

Layout
------

Stage times on 8 threads for the second layout, 89,753 synthesized cells:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis to scan stitch
     - 25
   * - clock trees and repair
     - 69
   * - routing (global, repair, antennas, detailed, fill)
     - 109
   * - GDS
     - 16
   * - hand-off views
     - 10

The trees hold 466 trunk and 912 leaf nets. Global routing had no overflow with an adjustment of 0.15
on met1 and none on met2 to met4. A flat 0.2 had left 396 tracks of overflow on 391 gcell edges, all
in the multiplier and table rows of setup near the die centre, while the layers were 24 to 36% used.
Detailed routing ended with 0 violations, and the trunk wire lies on met4 (74 mm) and met5 (60 mm).

Results
-------

The second run ended FAIL only on pending rows under which nothing failed any more, and left three
checks open: structure (htrans[0] unread, now allowed), electrical and record. DRC found 0 markers,
LVS matched every pin, and the router's checker found 0 violations.

::

    OPEN  electrical   14 of 19 items passed, 831 s
        fail slew/func/ss_100C_1v60: 359 pins over; worst rebuffer1243/A 2.328 ns (at most 1)
        fail slew/func/tt_025C_1v80: 27 pins over; worst rebuffer394/A 1.43 ns (at most 1)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]
    FAIL  drc          3 of 4 items passed, 2377 s
        fail pending/*: nothing fails under the pending row yecla_lrr:drc: remove the row
    SIGNOFF FAIL yecla_lrr (not signed off): 10 passed; failed: equiv, rtl, crossings, placement,
        macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, goals;
        open: structure, electrical, record

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func, ss_100C_1v60 aged
     - +0.247
     - 0
     - +0.122
   * - func, tt_025C_1v80
     - +3.484
     - 0
     - +0.139
   * - func, ff_n40C_1v95
     - +4.553
     - 0
     - +0.070
   * - shift, ss_100C_1v60 aged
     - +13.696
     - 0
     - +0.122
   * - shift, ff_n40C_1v95
     - +17.337
     - 0
     - +0.070

Other figures: 109,222 placed cells with 1.081 mm2 of cell area, 48.0% utilization of a 6.37 mm2
core, 6.36 m of signal wire, clock latency 5.59 ns and skew 0.514 ns at ss, clock pin slew 122 ps at
tt, port skew 0.313 ns, 152 mW at the workload, 0.04% IR drop, 222,560 candidates per second.

Before and after the first fixes:

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - slack
     - func hold -0.106 ns at ss, shift hold -1.693 ns (ss), -0.807 (tt), -0.566 (ff)
     - met
   * - electrical, port buffers
     - 108 ports without a buffer
     - scan_out[7] without a buffer
   * - electrical, slew
     - 114 scan enable pins up to 1.147 ns at ss
     - 359 pins up to 2.328 ns at ss, 27 up to 1.43 ns at tt
   * - clocks, port skew
     - core_clk port registers 0.620 ns early of the mean (limit 0.5)
     - met
   * - lvs
     - north-row SRAMs a macro height too low in the GDS
     - met

Diagnosis
---------

The first run's logic checks stopped on the routed netlist, where the scan lockup latch and its output
net share the name scan_lockup_0, which a Verilog netlist can't hold. The clock stage now renames the
net. The north-row SRAMs, which are mirrored, were streamed a macro height too low because their
abstracts have no FOREIGN line. The GDS stage now reads them from copies that have one.

Hold in shift failed from hclk to core_clk (u_config.reg_cut[12] to u_config.cut_core[12]), because
the two trees stand about 1 ns apart and the flow repaired hold only in the func mode, where the
crossing has no hold check. The flow now repairs both modes at all three corners. The 108 ports
without a buffer now get one before the tree, and the scan enable nets, which sit under case
analysis, are buffered by the repair on global routes.

In the second run the slew misses lie on the scan enable tree, mostly inverters and buffers such as
rebuffer1243, rebuffer942 and rebuffer943 behind the clkbuf_1 rebuffer1051, which drives 0.11 pF of
wire. The tree is constant under the case analysis of both modes, so the repair saw no slew there
(with the sign-off's parasitics the flow found 1 slew miss where the sign-off finds 359), while the
sign-off holds those nets to the limit too. scan_out[7], which a chain end drives, was skipped by the
port buffering. The core_clk port registers of the first layout were early because the tree balances
its gated branches, which clock most registers, only coarsely against the free leaves at the ports.
The second layout met the port skew (0.313 ns) without a change.

ECO round
---------

The ECO round (``make eco ECO_PARASITICS=FOLDER``) reads the sign-off's parasitics, buffers every
output port that a non-buffer drives, delays the free clock leaves whose port registers come over
0.4 ns early, repairs slew with scan_en and test_mode free of case analysis, repairs setup and hold in
both modes, and routes what changed. On the first layout it took the earliest port register from
-0.62 to -0.30 ns of the mean. On the second it buffered 4 output ports, delayed no clock leaf, and
routed with 0 violations in 1.5 minutes. The sign-off then read, on that ECO layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Second run
     - After the ECO round
   * - electrical, slew at ss
     - 359 pins, worst 2.328 ns
     - 7 pins at 1.000 ns; with a tenth in hand, none
   * - electrical, port buffers
     - scan_out[7]
     - met
   * - slack, worst setup and hold
     - +0.247, +0.070 ns
     - +0.223, +0.123 ns
   * - clocks
     - met
     - met

The first ECO round left 7 pins at the limit itself. The repair now keeps a tenth of each slew limit
in hand, and the round after that change passed electrical and slack with no miss. The flow's routing
stage repairs slew the same way, so a fresh build should route without these
misses. The next step is to rebuild, route, run the ECO round only if the sign-off still finds a
miss, and record the figures with a whole run.

Not checked: the ECO layout's DRC, LVS, logic and power (only electrical, slack and clocks ran on
it), flat timing of the hand-off views against the block, and the project's own checks, which make
signoff runs and these sign-off runs did not.
