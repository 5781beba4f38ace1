Clock rework: balanced gated tree and trunk laid from the plan
==============================================================

Releases 1.4 and 1.4.1 fed every gate that synthesis inferred from a leaf driver, so the 8,599
core_clk registers behind those gates arrived a gate's delay (about 0.41 ns at ss) after the free
ones. The skew over all core_clk registers grew from 0.589 ns (release 1.3) to 0.985 ns, port
registers on lightly loaded ribs needed delay cells as leaf drivers (27 port clusters) to stay within
the sign-off's 0.5 ns of the mean, and the gates and their copies, 1,217 of 2,457 driving one or two
registers, put the clock group at 38.75 mW. The trunk was routed by the signal router and mended
afterwards by twelve re-route rounds and targeted tries, and hclk's worst tree pin stayed 3 ps over
the 0.45 ns design target because a move of the feed repeater made other trunk nets fail.

This record covers the change to the clock stage, which balances gated and free registers by the
structure of the tree, and to the route stages, which lay the trunk from the plan before any net is
routed. The RTL stays frozen at 6712aed and the synthesized netlist is that of release 1.4 (81,817
cells). The design is in the Clock trees section of the specification.

Cause and fix
-------------

A register behind no gate passed six cells from the port, one behind an RTL gate six, one behind an
inferred gate on the free clock seven and one behind a nested inferred gate (the setup unit's work
gate, the merge unit's work and bank gates, 8,293 registers) seven. The clock stage now gives every
register of a clock the same number of cells. A gate on the free clock stands on its rib as the leaf
driver of its own registers. A nested gate hangs below a copy of its RTL gate on a nested rib, and
every other rib of core_clk takes a delay cell ahead of its driver, which stands for the second
gate. Balancing steps the delay cell. Leaf buffers became clkbuf_4, which drives like the gate copy,
six registers to a cluster. At the clock stage, on the placement's estimate at ss, the register
latencies by kind moved as follows (same placement):

.. list-table:: Register clock arrival at ss_100C_1v60, placement estimate after the clock stage, ns
   :header-rows: 1

   * - Registers
     - Count
     - Release 1.4.1, mean (min to max)
     - New tree, mean (min to max)
   * - core_clk, behind no gate
     - 1,087
     - 2.894 (2.672 to 3.116)
     - 3.198 (3.016 to 3.325)
   * - core_clk, behind an RTL gate
     - 6,338
     - 3.038 (2.745 to 3.219)
     - 3.225 (3.036 to 3.354)
   * - core_clk, behind an inferred gate on the free clock
     - 306
     - 3.260 (3.045 to 3.399)
     - 3.261 (3.123 to 3.340)
   * - core_clk, behind a nested gate
     - 8,293
     - 3.356 (3.060 to 3.637)
     - 3.254 (2.981 to 3.446)
   * - core_clk, all
     - 16,024
     - 3.197, spread 0.965
     - 3.239, spread 0.465
   * - hclk, all
     - 279
     - 3.022, spread 0.304
     - 3.025, spread 0.343

The trunk is now laid from the plan in the global route stage: a via stack on every pin up to its
met4 track, ribs and delay links on met4, the other nets on a met5 lane with met4 drops, written as
special wiring so that both routers route every other net round it. After detailed routing the route
stage turns it into the nets' routed wiring, checks it against the plan, and runs the router's check,
the trunk check and the antenna check once each. The re-route rounds, targeted tries and met5
widening are gone. The hclk feed repeater stands where the root net and the feed carry equal
capacitance, 197 um along the feed track from the port's track.

Layouts
-------

Every layout below comes from the netlist and placement of release 1.4.1, built in working trees
after commit 193e08b, and layout 7 from commit a7942c6. Each layout that routed was judged with the
sign-off's parasitics, clocks, slack, electrical and power checks in an output folder of its own,
and layouts 1 and 7 also with the project's clock slew and clock cost reports on those parasitics.

Layout 1, the new tree with the trunk still routed by the router (one round). Skew over all core_clk
registers 0.564 ns at ss (3.432 to 3.996 ns), port skew 0.222 ns on core_clk and 0.173 ns on hclk,
worst tree pin 0.402 and 0.386 ns, 141.63 mW with 33.81 mW of clock, setup +0.705 ns, hold +0.083
ns. The clocks check failed on three register clock pins at tt:

::

    fail slew/func/tt_025C_1v80: 164.85 ps (at most 150), u_fetch.road_addr1[20]$_DFF_P_/CLK; 3 of 16304 pins over

The register stands below the south macro row, 440 um from its leaf driver, which had become a
clkbuf_8 with the far clusters. Far clusters take a clkbuf_16 again.

Layout 2, far clusters on clkbuf_16: the clocks check passed (16 of 16), 141.80 mW, setup +0.654 ns,
hold +0.085 ns.

Trunk wiring on the tree of release 1.4.1. The fixed trunk was first laid on the release 1.4.1 tree:
155 trunk nets, detailed route in 52 s with 0 violations, the trunk check passed at its first
reading, 8,967 um of met5 trunk. The global router needed met1's reserve at 0.16 rather than 0.15
there, with one edge in the column of gate copies on rib 8 of core_clk a track over at 0.15.

Layout 3, the new tree with the fixed trunk. The trunk wiring stopped:

::

    trunk wiring: met4 of section_core_clk_0 at (69.30, 1088.86) comes closer than the rule's spacing to a strap, a macro or another trunk net

The delay ladder started at clkbuf_2, whose output lies 1.0 um from its input, so the section net's
drop onto the delay cell's input stood beside the link from its output. The ladder starts at
clkbuf_4 (1.93 um).

Layout 4: the global route ended one track over capacity on one gcell edge, in the column of gate
copies of core_clk column 8 (x 1007 to 1014 um), with met1's reserve at 0.16. At 0.15 one edge was
over, and with 100 congestion rounds instead of 50 one edge stayed over. The gate copies stood in
consecutive rows along the rib, and the global router counts each track that a via stack touches as
lost over its whole gcell. Leaf drivers now stand at least two rows apart on a rib. The global route
at 0.16 then had no edge over (layout 5), while at 0.15 two edges were over, and a later layout had
one edge over at 0.16 in the next gcell column (x 993 to 1000 um). The congestion report lists the
edges over their capacity less the met1 reserve, and the layout tool said of the same edges that
every one still had a free track:

::

    comment: capacity:15 usage:16 congestion:1	bbox = (993.6000, 945.3000) - (1000.5000, 952.2000) on Layer -

The global route stage now allows an edge over its reported capacity by no more than the met1
reserve's tracks (3 at 0.16), as edges that use part of the pin-access reserve, and stops on any
edge over that.

Layout 5: the detailed route left two violations, both cut spacing between two met5 vias of one
section net, where the inputs of the delay cells of a column's north and south plain ribs, which had
become different cells in balancing, landed on met4 tracks one pitch apart:

::

    violation type: Cut Spacing
            srcs: net:section_core_clk_6
            bbox = (885.9000, 1065.5000) - (886.0200, 1066.3000) on Layer via4

Loads of a trunk net whose tracks lie one pitch apart now share one drop.

Layout 6: the global route passed with one edge into the met1 reserve, the detailed route ended
with 0 violations, and the trunk check passed at its first reading (237 trunk nets, 8,933 um of met5
trunk). The sign-off's antenna check failed on four nets:

::

    fail nets: 4 nets break an antenna rule: _14745_ on met3 at u_setup._047468_/B (ratio 400.00, at most 400.00), section_core_clk_12 on met4 at clock_delay_core_clk_13_south_2/A (ratio 454.84, at most 400.00), section_core_clk_2 on met4 at clock_delay_core_clk_3_south_0/A (ratio 470.16, at most 400.00) and 1 more

The delay cells of the south plain ribs stood beside their rib drivers, 60 um of met4 below the
section net's met5 track, and their inputs are small. The trunk nets take no diode, since the antenna
repair would add cells that the fixed wiring does not reach. The delay cell now stands in the row
next to the section net's track, and the met4 link from its output to the rib driver carries its
output diffusion. The signal net ended at exactly the limit after detailed routing, so the route
stage repairs antennas once more on the routed wiring with a 10% margin, routes the diodes in, and
stops on any net that still breaks the rule.

Layout 7, the layout of commit a7942c6: the sign-off's parasitics, clocks, slack, electrical, power,
routing and antenna checks all passed, at 141.92 mW, setup +0.838 ns and hold +0.076 ns. The worst
tree pin was 0.438 ns on core_clk (the input of a leaf driver) and 0.381 ns on hclk (the input of the
feed repeater) at ss. This is the layout that the release run built.

ECO round
---------

The ECO stage ran once on the routed database of this layout, rebuilt in a working tree, with the
sign-off parasitics of layout 7 (``make eco ECO_PARASITICS=...``). Its first run stopped at the port
buffer check, since the route stage's antenna repair had put a diode on scan_in[1] beside its port
buffer, and the check counted the diode as a load. With diodes left out of the count (commit
99fef11) the round ran through:

::

    [INFO RSZ-0038] Inserted 10 buffers in 10 nets.
    [INFO RSZ-0032] Inserted 546 hold buffers.
    eco: 0 routing violations
    eco: 237 trunk nets keep their wiring

The round compares the routed wiring of every trunk net before the repairs and after its detailed
route, and stops if one changed. The hold buffers pad ends that meet hold by less than the round's
0.05 ns margin. The release does not take the ECO round's layout, since the routed layout meets
every limit without it.

Release
-------

The release run built the layout of layout 7 byte for byte (run record of release 1.5). Its figures,
beside those of release 1.4.1, with the register latencies from the sign-off's timing tables and the
skew over all registers from the project's clock cost report on the sign-off's parasitics:

.. list-table:: Release 1.5 against release 1.4.1
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.4.1
   * - skew over all core_clk registers at ss, project's clock cost report, extracted
     - 0.561 ns (3.379 to 3.940 ns)
     - 1.058 ns (3.102 to 4.160 ns)
   * - the same from the sign-off's register latencies
     - 0.523 ns (3.148 to 3.671 ns)
     - 0.985 ns (2.890 to 3.875 ns)
   * - port skew at ss, core_clk and hclk
     - 0.261, 0.170 ns
     - 0.449, 0.194 ns
   * - insertion delay (mean register arrival) at ss, core_clk and hclk
     - 3.461, 3.260 ns
     - 3.439, 3.226 ns
   * - insertion delay at ff, core_clk and hclk
     - 1.190, 1.130 ns
     - 1.191, 1.123 ns
   * - worst tree pin slew at ss, extracted, core_clk and hclk
     - 0.438 ns (clock_leaf_core_clk_2166/A), 0.381 ns (clock_feed_hclk/A)
     - 0.435 ns, 0.453 ns (clock_half_hclk_west/A)
   * - register clock pin slew at tt
     - 129.4 ps
     - 129.1 ps
   * - RTL gates and copies, with fewer than three loads
     - 2,083, 481
     - 2,560, 1,169
   * - inferred gates and copies, with fewer than three registers
     - 2,180, 1,002
     - 2,457, 1,217
   * - leaf drivers (core_clk and hclk)
     - 2,488: 2,077 gate copies, 47 inferred gates, 358 buffers, 6 hclk gate copies
     - 2,906
   * - delay cells in the trees
     - 71 ahead of plain ribs (32 clkbuf_4, 35 clkdlybuf4s15_2, 4 clkdlybuf4s25_2), 2 rib drivers
       (clkdlybuf4s15_2), no port cluster
     - 27 port clusters (clkdlybuf4s15_2), 2 rib drivers (clkdlybuf4s25_2)
   * - clock power, sign-off's clock group (census script)
     - 34.16 mW
     - 38.75 mW
   * - workload power
     - 141.92 mW
     - 146.07 mW
   * - setup slack, aged, ss (func)
     - +0.838 ns
     - +0.325 ns
   * - hold slack, ff
     - +0.076 ns
     - +0.083 ns
   * - worst gate enable slack (inferred gates): setup at ss, hold at ff
     - +1.931 ns, +0.169 ns
     - +1.794 ns, +0.146 ns
   * - trunk nets failing the trunk check at its first reading
     - 0 of 237, no re-route round or try
     - 7 of 157, 0 after twelve rounds and one try
   * - met5 trunk wire
     - 8,932 um
     - 8,599 um
   * - synthesized cells, placed cells
     - 81,817, 100,233
     - 81,817, 100,393
   * - cell area
     - 1.082 mm2
     - 1.093 mm2

Setup rose by 0.51 ns. The worst setup path of release 1.4.1, u_lane[2].u_lane.flip_hit[6] to
u_lane[2].u_lane.chi2[31] at +0.325 ns, is no longer the worst, and the worst is now
u_lane[2].u_lane.column[80] to u_lane[2].u_lane.y[123] at +0.838 ns. Why each path moved was not
traced. Hold at ff fell by 7 ps, now on u_setup.fill[35][3] to u_setup.table_read[913], and stays met
in both modes. The skew over all
registers and the port skew meet the targets of this rework (at most 0.60 ns, 0.35 ns on core_clk
and 0.20 ns on hclk), as do the worst tree pin (0.45 ns) and the power (35.0 mW of clock, 143 mW in
all).

Not done
--------

Placement still spreads the bits of a word: 1,002 of the 2,180 inferred gates and copies drive one or
two registers, against 1,217 of 2,457 before. Wider groups (100 um of half perimeter instead of 80)
and the gates as leaf drivers took the clock group below its target, but no change to placement was
tried. The leaf drivers along a rib stand two rows apart, so in the densest columns some stand more
than four rows from their cluster (172 on core_clk). The balance is built at ss only: at ff the spread
over all registers is 0.198 ns on the clock cost report, and hold there is met in the sign-off.
