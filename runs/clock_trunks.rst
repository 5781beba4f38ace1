Clock trunks
============

The routed layout of commit f1666da failed the trunk check on every one of its 466 trunk nets. The
tree builder's trees held 466 trunk and 912 leaf nets, and the flow took the trunk rule off for
global routing and gave met5 its minimum width of 1.6 um in the rule, because with the full rule
global routing had put no trunk on met5 and 23 mm on met3. About 1.5 mm of trunk also lay on met1 to
met3 beside buffer pins. This record follows the trunk from that layout to one whose every trunk
segment is on met4 and met5 at twice the minimum width and spacing.

Where the router stands
-----------------------

Every experiment below started from one placed and clocked layout (build/t1, commit b344535, with
the trees of the new plan) and changed only the rule on the trunk nets. Global routing was judged
by the layers of its guides for the root net of core_clk, a 2.6 mm east-west trunk:

.. list-table::
   :header-rows: 1

   * - Trunk rule in global routing
     - met5 guides (um)
     - met3 guides (um)
   * - met4 0.6/0.6, met5 3.2/3.2
     - 0
     - 2,167
   * - met4 0.6/0.6, met5 1.6/3.2
     - 0
     - 2,167
   * - met4 0.6/0.6, met5 3.2/1.6
     - 0
     - 2,167
   * - met4 0.6/0.6, met5 3.2/2.4
     - 0
     - 2,167
   * - met4 0.6/0.6 only, met5 at its default
     - 2,746
     - 83
   * - no rule
     - 2,746
     - 83

So the global router gives no met5 capacity at all to a net whose rule names met5 with any width or
spacing beyond the default. Detailed routing from the same guides, with the rule's met5 width
varied, laid 5,225 um of trunk on met5 at 1.6 um, 19 um at 1.7 um and 4 um at 3.2 um, routing the
rest on met3 and met4. At 1.6 um it wrote some met5 paths as tapers to the default width (7 paths on
one run, DRT-9922 "um of the wire of nets with a non-default rule are written as TAPER").

The met5 grid had its straps half-way between met5 tracks (strap centres at 24.48 + 13.6k um,
tracks at 1.7 + 3.4k um). The one track in each gap that could take a 3.2 um trunk with 3.2 um to
the straps kept only 3.38 um on one side.

Fix
---

The trees are now built to the plan in the specification's Clock trees section: a root at each
port, half, section and rib drivers on planned met5 tracks and met4 ribs, and a leaf driver for each
cluster of up to 32 registers, or 16 behind a clock gate, with a copy of the gate for each gated
cluster. The trunk is planned in global routing with its met4 rule and met5 at the default, routed
in detail with met5 at 1.6 um and 4.8 um of spacing, and its met5 paths, and the met4 paths that the
router tapers at pins, are rewritten under the full rule after detailed routing. The met5 straps are
4.0 um wide and centred on tracks (grid offset 14.62 um), so that only the middle track of each gap
can carry met5 and keeps exactly 3.2 um to the widened trunk.

Each step was judged on the routed layout with the trunk check, which was extended to measure the
widened met5 trunk against straps and other trunks:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Trunk nets
     - Failing nets
     - What failed
   * - f1666da
     - tree builder, trunk rule off in global routing
     - 466
     - 466
     - met5 rule 1.6 um, 1.5 mm on met1 to met3
   * - build/t1, b344535
     - planned trees, full rule through detailed routing
     - 47
     - 41
     - no met5; spine and sections on met3
   * - build/t1, e8a7449
     - met5 routed at 1.6 um and rewritten at 3.2 um, tree cells locked under their tracks
     - 58
     - 1 leaf
     - a 0.68 um met4 step at an SRAM corner
   * - build/t4, b85339b
     - hclk ribs, ribs 4.6 um apart, spacing measured
     - 77
     - 3
     - three line ends 3.01 um apart (routed at 4.0 um)
   * - run3, bd0d546
     - routed at 4.8 um, straps on tracks
     - 77
     - 1
     - a trunk step onto an outer track, 1.0 um from a strap
   * - build/t6, 4f660ba
     - 4.0 um straps, met4 tapers widened
     - 83
     - 2
     - met3 steps of 4.1 and 6.2 um between rib driver inputs
   * - build/t8, 99ef320 and after
     - 120 um columns and small clusters, for 150 ps at tt (see below)
     - 151
     - 1, and 5 met5 gaps
     - two trunks ending 0.25 um apart on one track: the router keeps only 1.6 um at line ends
   * - build/t9
     - met5 end-of-line spacing of 4.8 um in a run-time technology LEF
     - 166
     - 12
     - met3 steps round rib drivers 4.6 um apart, whose input drops sat 2.3 um from the next rib
   * - build/t10
     - ribs 5.52 um apart, met4 tapers widened
     - 166
     - 2
     - met3 steps of 1.4 and 7.6 um; 5 met4 spacing faults where tapers were widened
   * - build/t11, 561ce38
     - met4 tapers kept, counted as pin access within 8 um of a pin
     - 166
     - 5
     - met4 tapers beyond 8 um of a pin (up to 14.3 um) and the two met3 steps

The sign-off of the layout of run3 also showed that the first clusters were too large for its clock
check: register clock pins reached 286 ps at the typical corner against 150 ps (14,888 of 16,304
over), and 28 port registers arrived more than 0.5 ns before the mean at the slow corner, the free
leaves on clkbuf_8 being faster than the gated ones on sdlclkp_4. The clusters were cut to six sinks
behind a gate and eight on a buffer over 120 um columns, which balanced the two kinds within about
0.07 ns and brought the tree to 166 trunk nets and about 3,080 leaf nets.

Result
------

The layout of commit 561ce38 was built from a clean checkout and signed off (the same layout, to the
byte, as that of the release run). Its trees hold 166 trunk nets (core_clk 132, hclk 34) and 3,080
leaf nets. The trunk's met5 wire, 9.1 mm, is all 3.2 um wide, and each of its 99 met5 wires keeps at
least 3.2 um to the straps and to every other trunk; met4 carries 52 mm of trunk. Five trunk nets
still fail the trunk check:

::

    FAIL core_clk trunk section_core_clk_18: ... 2 wires on met3 away from the net's pins (5.5 um)
    FAIL core_clk trunk quarter_core_clk_west_1: ... 3 wires on met3 away from the net's pins (14.5 um)
    FAIL hclk trunk half_hclk_east: ... 2 wires tapered to the default width on met4 (4.8 um)
    FAIL hclk trunk section_hclk_11: ... 3 wires on met3 away from the net's pins (16.1 um)
    FAIL hclk trunk half_hclk_west: ... 6 wires tapered to the default width on met4 (47.6 um)

They stand in signoff/pending. The router's detailed design rule check found no fault on the
widened layout (two hits of its own 4.8 um met5 line-end rule, which the widened trunk need not
keep), and the sign-off's DRC, LVS and routing checks pass.

Clock tree quality
------------------

The tree builder's trees of commit f1666da against the planned trees of commit 561ce38. Latency and
spread are those of the register clock pins with wires estimated from the placement
(``make report-clock-cost``); the cost is that of the 20 worst setup ends at each corner: what the
tree takes from their slack against ideal clocks, and the part of it that the derates on the
latency that launch and capture don't share account for. Skew, setup and hold are the sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - f1666da (tree builder)
     - 561ce38 (planned)
   * - trunk nets, leaf nets
     - 466, 912
     - 166, 3,080
   * - core_clk register latency at ss (ns)
     - 5.73 to 6.05
     - 2.85 to 3.70
   * - core_clk register latency at tt (ns)
     - 3.05 to 3.30
     - 1.59 to 2.06
   * - spread at ss, tt (ns)
     - 0.33, 0.25
     - 0.85, 0.47
   * - cost to the worst setup ends at ss, of it the derate (ns)
     - 0.344, 0.306 (at most 0.796)
     - 0.269, 0.282 (at most 0.462)
   * - cost at tt, ff (ns)
     - 0.339, 0.244
     - 0.236, 0.166
   * - sign-off clock latency, skew (ns)
     - 5.59, 0.514 (3138a2a)
     - 3.31, 0.941
   * - sign-off setup at ss aged, hold at ff (ns)
     - +0.253, +0.061
     - +0.563, +0.090
   * - clock pin slew at tt (ps), limit 150
     - met (3138a2a)
     - 149.7

The planned tree halves the insertion delay, and with it the derate that long unshared clock paths
pay; setup gained 0.31 ns. Its spread is wider: the branches at the west and east ends of the band
carry few registers, so their section, rib and leaf drivers are lightly loaded and fast. The
sign-off's port check finds 73 of 284 core_clk port registers up to 0.668 ns before the mean
arrival at ss, against 0.5 ns, and that item stands in signoff/pending. Balancing the planned tree
by load is the next step. One quick attempt, on a copy of the flow and not kept, sized the rib,
section and free leaf drivers by their number of loads (clkbuf_4 to clkbuf_16, clkbuf_2 for leaves
of one or two sinks); on the clock stage's placement estimate the core_clk spread at ss stayed at
0.91 ns, since the intrinsic delay of the smaller cells at light load is close to that of the large
ones. Delay cells on the light branches, chosen by their arrival, remain to be tried.

What was not run
----------------

The ECO round was not run on this layout. The guide-based trunk report is printed after global
routing, but only the routed layout is judged. The tree cost figures rest on wires estimated from
the placement, not on the sign-off's extraction.
