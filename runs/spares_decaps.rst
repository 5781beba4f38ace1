Spare cells, decoupling and the netlist with supply pins
========================================================

Release 1.5 signed off with every target met, but its layout had no spare cells for a metal-only
fix, its free sites held only fill cells, and its hand-off netlist had no supply pins for chip LVS.
This record covers the two new layout stages (spares after placement, decaps after the global
route stage's last repair), the new hand-off netlist and the checks of all three. The RTL stays
frozen at 6712aed and the synthesized netlist is that of release 1.5 (81,817 cells, sha256
a56c4075...e8436). The design is in the Spare cells and Power grid sections of the specification.

Tied clocks on spare flip-flops
-------------------------------

Before any stage was written, six spare cells with their inputs and clocks on a conb_1 tie cell
were added by script, unrouted, to the routed DEF of release 1.5, and the sign-off's structure,
crossings and constrained checks were run on it. All three passed, and the timed endpoints stayed at
74,994, so the sign-off's timing checks take a register with a tied clock::

    PASS  structure    7 of 7 items passed, 37 s
    PASS  crossings    8 of 8 items passed, 90 s
    PASS  constrained  19 of 19 items passed, 530 s
    figures: timed_endpoints=74994

The spare flip-flops therefore have their clocks tied low and cost no clock power.

Layouts tried
-------------

All layouts start from release 1.5's placement, which the spares stage leaves as it is.

Layout 1 (trial build) fixed the spares after legalization. The clock stage's legalization then
failed its padding check on one tie cell (DPL-0011), since the tree's cells may not push a fixed
spare aside to keep the padding round a conb_1. The spares now stay movable and are marked
dont-touch. The decap stage's own placement check failed on 2,130 trunk drivers, whose pins meet the
trunk's fixed wiring until the route stage turns it into routed wiring, so the stage leaves the
check to the route stage, which runs it after fill. The decaps outside the first two classes were
first taken in row order, which put them along the south edge, and are now taken from the most
crowded tiles down.

Layout 2 is the first release run (commit 6faabfb, one ``make signoff SIGNOFF_ARGS=--release``
from a clean checkout). Every sign-off check passed but electrical, the record among them (19 of
19). Six pins on two scan-enable nets of clock gates were over the 1.0 ns slew limit at ss::

    antload83/A                             1.000000    1.059540   -0.059540 (VIOLATED)
    u_merge.clockgate$_82/SCE               1.000000    1.059365   -0.059365 (VIOLATED)
    load_slew26468/X                        1.000000    1.058951   -0.058951 (VIOLATED)
    u_setup.clockgate$_246_2/SCE            1.000000    1.015432   -0.015432 (VIOLATED)
    SIGNOFF FAIL yecla_lrr (not signed off): 29 passed; failed: electrical

The net of load_slew26468 runs 570 um from the buffer to the gate's SCE pin. The decap stage had
filled every gap beside the gate, which is a tree driver, so the route stage's antenna repair put
its load gate antload83 145 um beyond the pin, and the net's wire grew to 136 fF. The project's scan
shift check also failed, because it counted the 308 spare flip-flops against the stitch report.

Layout 3 keeps the last three sites of every gap free. The route stage's repair then placed its load
gate for the same net between the buffer and the gate, and a sign-off of only the parasitics and
electrical checks on the trial build passed (19 of 19). The scan shift check now counts the spare
flip-flops apart and fails unless each has its scan enable on a spare tie cell
(check-scan-shift-spare-bad shows it failing). Layout 3 is the release layout.

Routing with and without decaps
-------------------------------

The route stage was run twice on layout 2's global route database, once with the decap stage's
131,657 cells and once without them (the database passed straight on). The router's violations
fell alike in every iteration, and the decaps cost 0.02% of wire and 0.07% of vias:

.. list-table::
   :header-rows: 1

   * - Route stage
     - Violations by iteration
     - Wire (um)
     - Vias
     - Time (s)
   * - without decaps
     - 5,140, 2,179, 1,103, 398, 198, 0
     - 6,662,655
     - 916,571
     - 56
   * - with decaps
     - 5,140, 2,179, 1,103, 398, 198, 0
     - 6,664,290
     - 917,220
     - 51

Global routing is unaffected by the decaps, which go in after it, and the spares left it without
overflow (0 gcell edges into the met1 reserve, as on release 1.5).

Before and after
----------------

.. list-table:: Release 1.5 run against the release 1.6 run (layout 3)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - placed cells (sign-off, no fill, decap or tap)
     - 100,233
     - 102,330
   * - cell area
     - 1.082 mm2
     - 1.100 mm2
   * - spare clusters and cells
     - none
     - 154 clusters, 1,694 spare cells and 616 tie cells
   * - register to nearest cluster, largest and mean
     - none
     - 186.9 um and 86.0 um
   * - decap cells, area, capacitance
     - none
     - 120,823 cells, 1.387 mm2, 4.84 nF (target 4.84 nF)
   * - utilization (cells, taps, spares and macros over the core)
     - 48.0%
     - 48.3%
   * - global route overflow
     - none
     - none
   * - setup (func, ss, aged)
     - +0.838 ns
     - +0.769 ns
   * - hold (ff)
     - +0.076 ns
     - +0.073 ns
   * - clock skew, sign-off latencies, core_clk at ss
     - 0.523 ns
     - 0.525 ns
   * - port skew, core_clk and hclk at ss
     - 0.261 and 0.170 ns
     - 0.271 and 0.171 ns
   * - worst tree pin at ss, core_clk and hclk
     - 0.438 and 0.381 ns
     - 0.440 and 0.370 ns
   * - clock power, workload power
     - 34.16 and 141.92 mW
     - 34.15 and 141.78 mW
   * - leakage
     - 0.1094 mW
     - 0.1098 mW (decaps 0.4 uW)
   * - trunk nets at the first check
     - 237 of 237
     - 237 of 237
   * - DRC
     - 0
     - 0
   * - wire length
     - 6,729,973 um
     - 6,735,174 um

Setup lost 0.069 ns against release 1.5, less than the 0.1 ns that would need a cause in this
record, and the path was not traced. The placement is the same up to the spares stage, and every
later stage differs from release 1.5's by the spares, their tie nets and the decaps.

Not run or not checked
----------------------

- No metal-only fix was run on the spares, since none is pending, so the rules in the integration
  guide are not exercised.
- The decaps' capacitance is the oxide figure at tt. The review's C-V simulation puts it about 16%
  lower at ss, and the SRAM macros' charge is left out (design review S9 and S10). Decap leakage is
  3.24 pW a cell, so a larger target would cost no power, but it was not tried in this release.
- No dynamic droop was simulated. The 4.84 nF rests on the charge of release 1.5's power groups and
  the stated budget alone.
