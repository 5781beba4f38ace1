Placement from the data flow
============================

The placement density and the use of fences were chosen by running the flow through global routing
with repair (``make groute``) once for each idea. The runs used the clock and routing scripts of
commit e8a7449 from a frozen copy of the tree, so that work on those scripts in the meantime could
not reach the comparison, and each took about 4 minutes on 8 threads. The first fence run was made in
the working tree just before e8a7449 was committed. The kept density gave the same figures there as
in the frozen copy. The kept setting is commit
2ec44d8, with its comment corrected in 6c847b3.

Congestion and paths at density 0.6
-----------------------------------

At a target density of 0.6 the logic sits in an oval at the centre of the band. Between the 5th and
95th percentile it spans x = 863 to 2,665 um, which leaves the west end of the band and the free
east end beyond the macro rows almost empty. The candidate and hit inputs enter on the west edge,
and the results leave on the east edge.

Global routing had no overflow at the flow's adjustments (0.15 on met1, none on met2 to met4). A
second global route of the repaired layout with the same adjustments and ``-verbose`` reported that
2.4% of the die was routed beyond what detailed routing can fill, with the tightest gcell at 116%. With 0.2 on met2 to met4, which is a margin check and not the flow's setting,
175 tracks overflowed. Nearly all of them lay at x = 750 to 1,750 um and y = 750 to 1,250 um, over
the stores (m_store, c_store) and the multipliers of setup. OpenROAD's heat map of the same layout
shows the same hot body.

The worst setup path at global route ran inside a setup multiplier (g_mult[3], product[41]), at
+0.570 ns. The worst hold path was a scan shift path into a lane (SCD of u_lane[2] y[226]) at the
fast corner, at +0.103 ns. These figures are on e8a7449, whose clock trees differ from those of
commit b344535, where the same placement gave +0.789 ns and +0.097 ns.

Runs
----

Fences were built with odb regions of the exclusive type. A register joins the unit of its name,
and a gate joins the unit of the nearest register that it feeds, as flow/unit_counts.py counts
them, because synthesis keeps names on registers only. The fences were removed after global
placement. Left in place, they failed the clock stage's placement check (DPL-0033, three cells
outside their region), because the copies of clock gates that the tree adds belong to no group.

Wirelength is the router's total in that second global route. "Over capacity" is the share of the
die routed beyond what detailed routing can fill, at the flow's adjustments. The last column is the
overflow with 0.2 on met2 to met4.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Setup (ns)
     - Hold (ns)
     - Wirelength (m)
     - Over capacity
     - Overflow at 0.2
   * - density 0.6, no fences (before)
     - 0
     - +0.570
     - +0.103
     - 8.42
     - 2.4%
     - 175
   * - density 0.45, no fences (kept)
     - 0
     - +0.826
     - +0.095
     - 9.11
     - 0.4%
     - 87
   * - 0.45, fences: input west, merge east of the macro rows, AHB slave and configuration in the
       south-east corner
     - 0
     - +0.123
     - +0.091
     - 10.06
     - 1.4%
     - 108
   * - 0.45, fences: input west, lanes in the east of the band, merge east of the macro rows
     - 71 tracks on 62 gcell edges
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - 0.45, fence: input west only
     - 0
     - +0.055
     - +0.098
     - 9.17
     - 0.9%
     - 144

At 0.45 the logic spans x = 595 to 2,839 um. The oval opens into three bodies along the band, and the
tightest gcell falls to 114%. The overflow left at 0.2 lies at x = 750 to 1,250 um, again over
setup's stores and its divider. The worst setup path moved to setup's weight_zz_q registers
(+0.826 ns), and the worst hold path is still a scan shift path (+0.095 ns, 45 ps above the margin
that hold repair keeps). Placement wirelength (HPWL) rose from 4.92 m to 5.54 m.

The first fence set moved the merge about 900 um east, but the lanes stayed by setup's table banks
and stretched over 1,200 um, and the worst path became the lane's own chi-square loop. In the second
set, the lane fence stayed half empty, because no other cell may enter a fence, and setup's logic
crowded into the corners north and south of the merge fence, where global routing overflowed
(x = 2,500 to 2,750 um, y = 1,250 to 1,750 um). The input fence alone put cand_in and hit_rx next to
their pins and gained nothing measurable.

Note that one run's worst slack is a weak guide here. The input fence moves 583 cells far from any
critical path, yet worst setup fell by 0.77 ns in a multiplier. The choice therefore rests on the
congestion figures, with setup and hold at least as good as before.

Result
------

Global placement runs at a target density of 0.45 with no fences. doc/placed.png shows the placed
layout, and doc/congestion.png OpenROAD's routing congestion heat map over all layers. Both pictures
are of the kept run.

.. list-table::
   :header-rows: 1

   * - Measure at global route
     - Before (0.6)
     - After (0.45)
   * - Overflow
     - 0
     - 0
   * - Setup, worst corner
     - +0.570 ns
     - +0.826 ns
   * - Hold, worst corner
     - +0.103 ns
     - +0.095 ns
   * - Wirelength
     - 8.42 m
     - 9.11 m
   * - Die over capacity
     - 2.4%
     - 0.4%
   * - Overflow with 0.2 on met2 to met4
     - 175 tracks
     - 87 tracks

Both densities were run again on commit 596aecf, whose clock stage repairs slew once the trees are
built. The gain held:

.. list-table::
   :header-rows: 1

   * - Density on 596aecf
     - Overflow
     - Setup (ns)
     - Hold (ns)
     - Wirelength (m)
     - Over capacity
     - Overflow at 0.2
   * - 0.6
     - 0
     - +0.498
     - +0.116
     - 8.39
     - 2.1%
     - 253
   * - 0.45
     - 0
     - +0.779
     - +0.105
     - 9.17
     - 0.5%
     - 114

The longer wires cost 8% more wirelength. Whether the margin allows global routing to keep some met2
to met4 capacity in reserve is left to the routing scripts. Not checked: detailed routing and the
sign-off on the new placement, the port budgets, and clock script changes made after e8a7449.
