Clock slew margin
=================

Release 1.2 left the clock trees 2 ps inside the limit of 0.5 ns at ss_100C_1v60 with the sign-off's
extracted parasitics. This record covers the change that gives them the design target of 0.45 ns at
every tree pin, with every trunk net passing the trunk check, and the two layouts that were built on
the way. The kept layout was built first at commit 6ed6f2e and signed off as release 1.3 from commit
3235b27 (runs/release_1_3.rst).

Failing lines
-------------

Release 1.2 passed, with this margin (``make check-clock-slew`` on its extracted parasitics):

::

    PASS core_clk func ss_100C_1v60: 22319 pins, worst 0.498 ns at clock_quarter_core_clk_west_0/A, 0 over 0.50 ns
    PASS hclk func ss_100C_1v60: 495 pins, worst 0.456 ns at clock_section_hclk_15/A, 0 over 0.50 ns

The three trial layouts of the run record of the extracted clock slew brought it to 0.453 to 0.460
ns, and each left one to four trunk nets failing the trunk check after four routing rounds. In the
last of them section_core_clk_16 kept a 4.14 um met3 wire under a met4 supply strap:

::

    FAIL core_clk trunk section_core_clk_16: ... 1 wire on met3 away from the net's pins (4.1 um)
        wire met3 4.14 um (2124.97, 1042.78) to (2129.11, 1042.78)  FAIL

Diagnosis
---------

The rib tracks kept the trunk rule's spacing from the met4 straps, but the rib drivers' inputs,
2.17 um west of the rib for clkbuf_16 and 4.36 um for clkbuf_8, did not. One input lay under a strap
and another 0.36 um from one, so the section net could not drop onto them on met4 and reached them
from the side on met3. Routing the net again gave the same wires. The slew itself had two causes,
both measured in the slow corner's SPEF: the half nets of core_clk ran 1.1 mm of met5 to the quarter
drivers in the middle of their quarters (0.31 pF of wire), and ribs that leaf drivers moved onto
carried up to 52 of them.

Fix
---

The clock stage now plans the ribs' met4 tracks before it places any driver (Yecla-LRR
specification, "Rib tracks"). A driver's footprint on a track runs from the input of every cell of
the balancing ladder, placed over the track as the row stands, to the track itself. A track is free
when it keeps 0.9 um from the straps, each of those inputs keeps 1.36 um (the drop lands on the met4
track nearest the pin, up to 0.46 um away), and the footprint keeps 1.8 um from those taken before.
Each core_clk column takes four tracks and each hclk column two, in turns from west to east, and the
north and south ribs of a column share them. The root, feed, half, quarter and section drivers then
take the free track nearest their place and reserve their own footprints. Trunk drivers are never
mirrored, and the stage checks every trunk driver's input against the straps after balancing. From
trial 3 the layout keeps the quarter drivers halfway between the half driver and the furthest
section, the cap of 36 leaf drivers a rib, and the replaced driver's landing taken from its
orientation.

Attempt A: the planned tracks
-----------------------------

runs/trials/rib_tracks_first_plan.patch (against commit 9cebc45) is the first plan. Its first build
stopped in the clock stage, since section drivers were still placed by their input and their outputs
fell outside the planned footprint:

::

    Error: clock.tcl, 869 input of clock_section_core_clk_0 stands 1.13 um from a met4 strap, under the 1.36 um it needs

With section drivers placed by their output, the route stage stopped in its trunk rounds on an hclk
section whose two columns hold no sinks: its driver had no loads and its net no wire. Such a section
now gets no driver, and a failing trunk net without a wire no longer stops the round. Rebuilt, every
trunk net passed the trunk check in the first round, with 0 router violations, and the sign-off
groups parasitics, clocks, slack and electrical passed with setup +0.344 ns and hold +0.089 ns. The
slew, however, got worse:

::

    PASS core_clk func ss_100C_1v60: 22318 pins, worst 0.487 ns at clock_rib_core_clk_9_south_0/A, 0 over 0.50 ns
    FAIL hclk func ss_100C_1v60: 491 pins, worst 0.538 ns at clock_section_hclk_0/A, 5 over 0.50 ns

.. list-table::
   :header-rows: 1

   * - Net (attempt A)
     - Wire (pF)
     - Slew at loads, ss (ns)
     - Cause
   * - half_hclk_west
     - 0.321
     - 0.538
     - the hclk middle track moved 44 um east, so the west half took a ninth column and a section
       driver of one column, pushed about 85 um west of it by the ribs around it
   * - section_core_clk_8
     - 0.114
     - 0.487
     - balancing stepped the driver to clkbuf_8 at 0.342 ns estimated
   * - four ribs on clkbuf_8
     - 0.058 to 0.091
     - 0.445 to 0.455
     - balancing accepted them at 0.388 to 0.400 ns estimated

A session on the clock stage's database showed that balancing read the same slews as estimated
there (0.342 ns below section_core_clk_8, 0.388 ns below rib_core_clk_12_south_1). Extraction reads
1.42 times the estimate on the met5 section net and 1.14 to 1.17 times on the met4 ribs, because the
estimate gives clock wires the RC of met3.

Attempt B: the kept layout
--------------------------

Attempt B adds three changes, each from the figures above. Balancing limits the estimated slew to
0.31 ns below a section driver and 0.37 ns below a rib driver (0.44 ns divided by the ratios). hclk
halves wider than 0.6 mm get quarter drivers as core_clk's do, so no hclk trunk net runs from the
middle to the end of the band. The halves are split at the middle of the columns, not at the
middle driver's track. The trunk check failed 3 nets after the first routing round and none after
the second; the router reported 0 violations. With the sign-off's parasitics:

::

    PASS core_clk func ss_100C_1v60: 22318 pins, worst 0.421 ns at u_setup.u_work_gate.u_cell_665/CLK, 0 over 0.50 ns, margin 0.079 ns
    PASS hclk func ss_100C_1v60: 501 pins, worst 0.432 ns at clock_half_hclk_west/A, 0 over 0.50 ns, margin 0.068 ns

The heaviest trunk nets in the slow corner's SPEF:

.. list-table::
   :header-rows: 1

   * - Net (attempt B)
     - Wire (pF)
   * - feed_hclk (repeater under the port to the hclk half drivers)
     - 0.266
   * - root_core_clk
     - 0.216
   * - half_core_clk_west, half_core_clk_east
     - 0.199, 0.191
   * - quarter_core_clk_east_1
     - 0.198
   * - half_hclk_west (0.321 in attempt A)
     - 0.130

The worst pin of hclk is the input of its west half driver, at the end of feed_hclk. The release 1.3
candidate, built from a clean checkout of commit 6ed6f2e, and the release 1.3 run, from commit
3235b27, gave the same routed DEF byte for byte.

Setup
-----

Setup fell from +0.601 to +0.369 ns at ss_100C_1v60 with the aging derate. The worst path runs
inside multiplier 2 of the setup unit, from a_q[33] to product[53], whose registers stand on both
sides of the middle of the band. The launch register's clock comes through the west half, section 6
and rib 7_north_1 at 3.449 ns, and the capture register's through the east half, section 12 and rib
12_south_1 at 2.898 ns, so 0.55 ns of skew works against the path. rib_core_clk_12_south_1 carries 19
leaf drivers and arrives early. Attempt A had slowed it with a clkbuf_8, which read 0.452 ns
extracted, and the lower slew limit of attempt B keeps its clkbuf_16. Balancing evens out the mean
arrival of each branch, not the arrival of registers that talk to each other. On release 1.2 the
worst path was in lane 3 (flip_hit[7] to chi2[17]), and the multiplier paths across the middle of
the band already had skew against them: b_q[1] to product[60] of multiplier 0 saw its capture clock
0.54 ns before its launch clock there, and 0.59 ns on release 1.3.

Before and after
----------------

Release 1.2 figures are from runs/release_1_2.rst and the run record of the extracted clock slew;
release 1.3 figures from the release 1.3 run. Slews are the worst tree pin in the func mode with the
sign-off's extracted parasitics, the shift mode giving the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - worst slew, core_clk, ss / tt / ff
     - 0.498 / 0.333 / 0.257 ns
     - 0.421 / 0.278 / 0.211 ns
   * - worst slew, hclk, ss / tt / ff
     - 0.456 / 0.263 / 0.185 ns
     - 0.432 / 0.245 / 0.171 ns
   * - mean register arrival at ss, core_clk / hclk
     - 3.364 / 3.148 ns
     - 3.273 / 3.219 ns
   * - register arrival spread at ss, core_clk / hclk
     - 0.601 / 0.492 ns
     - 0.589 / 0.464 ns
   * - port skew at ss, core_clk / hclk
     - 0.266 / 0.165 ns
     - 0.331 / 0.199 ns
   * - setup, aged, ss_100C_1v60
     - +0.601 ns
     - +0.369 ns
   * - hold, ff_n40C_1v95
     - +0.086 ns
     - +0.102 ns
   * - clock power (typical)
     - 36.9 mW
     - 36.9 mW
   * - trunk nets, failing the trunk check
     - 166, 0
     - 170, 0
   * - met5 trunk wire
     - 9,036 um
     - 9,438 um
   * - section and rib drivers (core_clk)
     - 13 and 111
     - 13 and 111
   * - section and rib drivers (hclk), quarter drivers
     - 9 and 20, none
     - 9 and 20, 4

What failed or was not run
--------------------------

Attempt A failed the clock slew check at ss_100C_1v60 in the func mode (hclk, 0.538 ns) and was not
kept. For attempts A and B only the sign-off groups parasitics, clocks, slack and electrical ran,
and the slew check only at ss_100C_1v60 in the func mode; the release 1.3 run judged the kept
layout in full. The 0.45 ns target is not a check of its own: the slew check fails at 0.5 ns and
prints the margin.
