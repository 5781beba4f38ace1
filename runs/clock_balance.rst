Clock trees balanced by load, and the trunk routed to its rule
==============================================================

The release 1.0 layout (commit 561ce38, run at 65a46f5) left two items open: the sign-off's port
register window on core_clk, and five trunk nets that failed the trunk check. This record covers
the runs on copies of the flow that closed both, and the layout that the route stage now builds.
Each run below was built from the placed layout of the flow at commit 4a264f2, which is the same
as the release's up to placement.

Port registers early
--------------------

The release run reported::

    port_skew at ss_100C_1v60: 73 of 284 core_clk port registers arrive up to 0.668 ns before
    the mean register arrival (3.312 ns), against 0.5 ns

Register arrivals at the slow corner on the clock stage's placement estimate, grouped by rib,
showed the cause. The ribs of the first columns at the west end carry 13 to 50 registers and their
registers arrive at 2.61 to 2.86 ns, while the full ribs in the middle carry about 160 and arrive at
3.30 ns. The hit receiver's store data registers, which are input-port registers, sit on the light
ribs. Gated and free leaves differ too (sdlclkp_4 leaves 3.134 ns on average, clkbuf_8 leaves
2.979 ns), but less.

The clock stage now balances each tree before legalizing it (specification, Clock trees, Balancing
by load). Section drivers and then rib drivers whose registers arrive more than 0.1 ns early step
down a ladder of slower cells, with a 0.4 ns slew limit at their loads. On the kept layout 9 of 21
section drivers and 27 of 128 rib drivers left clkbuf_16, and the rib means at the slow corner
moved from -0.52 to +0.18 ns about the mean to -0.14 to +0.26 ns.

A first version of the ladder also used clkbuf_2 and landed every output on its west finger. The
sign-off of that copy passed the port window but put 6 register clock pins at 153.9 ps at the
typical corner, against 150 ps. They hang on one gate copy placed 97 um north of its sinks: leaf
drivers stand on their rib one to a row, and where the rows along a rib were taken the row search
went on until it found a free one. Tree cells may now stand mirrored, and a leaf driver takes a
free row on another rib of its column side when that is at least two rows nearer. Leaf drivers
more than 20 um from their sinks' span fell from 296 to 203 (most of the rest are SRAM clock pins,
whose drivers stay inside the band on purpose), and the worst clock pin slew at tt to 127.2 ps.

Trunk nets off their layers
---------------------------

The release layout failed the trunk check on five nets, with met3 jogs 5.5 to 16.1 um from the
pins of section_core_clk_18, quarter_core_clk_west_1 and section_hclk_11, and met4 tapers beyond
8 um of a pin on half_hclk_east and half_hclk_west. The global routing guides had 26 trunk nets
planned on met3 away from their pins, several of them on a met5 track that the plan gives to
another trunk net (section_core_clk_18 took the hclk lane at 1025.1 um for a jog). The detailed
router also left met3 jogs where the guides had none, and the quarter_core_clk_east_1 net ran on
the section lane at 1052.3 um instead of its own at 1065.9 um, so that the sections below it had
to find other ways. A signal wire on met4 in a drop's column (u_setup.g_mult[3] at x 1167.25 um, in
the drop to column 9's south ribs) forced another jog.

.. list-table::
   :header-rows: 1

   * - Step (copy of the flow)
     - Trunk nets failing
     - Notes
   * - flow at 4a264f2 (the release flow)
     - 5 of 166
     - the five nets above
   * - balancing, first ladder
     - 5 of 166
     - other nets: tapers on the core_clk port net, feed_hclk and section_hclk_0, met3 jogs on
       quarter_core_clk_west_1 and section_core_clk_10
   * - guides drawn from the plan after global routing
     - 4 of 166
     - guides off their layers away from pins fell from 29 nets to 1 (the root net, kept)
   * - trunk nets routed first
     - 3 of 166
     - with timing on, the router picks these nets' layers by slack
   * - trunk nets routed first, without timing
     - 3 of 166
     - quarter_core_clk_east_1 still on the section lane
   * - leaf drivers on nearer ribs, as above
     - 3 of 166
     - section_core_clk_21, section_core_clk_8, section_hclk_15
   * - failing trunk nets routed again, up to three rounds
     - 3, then 1, then 0 of 166
     - kept

The route stage now runs the trunk check on its own layout after the first detailed route, routes
the failing trunk nets again, widens the met5 trunk again, and repeats up to three rounds
(specification, Clock trees, Trunk wiring). The detailed route ends with 0 violations and the
widened layout with 0 violations of the kit's rules in the router's check. A variant that also
took up the findings B1, B2 and B4 of the design review (clkbuf_8 landing on its second finger, no
leaf moves onto a rib with 36 leaf drivers, ladder reordered) placed the tree differently; its
global route setup fell to +0.142 ns, and two trunk nets (section_core_clk_14 with a met1 run of
8.06 um between two rib driver inputs, section_core_clk_8 at the signal wire above) still failed
after three rounds. It was not kept.

The global route of one copy stopped on a congestion report with a single gcell edge at
(2801.4, 1021.2) um, capacity 19 and usage 19, over the adjusted capacity by one track but within
the real one. The global route stage now stops only on an edge with more wires than tracks, and
lists edges that use part of met1's reserve for pin access.

Figures
-------

Sign-off items by --only runs on the copy of the flow that matches the committed scripts (slack,
clocks and electrical), against the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (561ce38)
     - Balanced, trunk rerouted
   * - core_clk port registers outside 0.5 ns at ss
     - 73 of 284 (0.668 ns early)
     - 0 (worst 0.266 ns)
   * - core_clk port skew at tt, ff (ns)
     - passed
     - 0.144, 0.101
   * - clock latency, skew at ss (ns)
     - 3.31, 0.941
     - 3.364, 0.601
   * - clock pin slew at tt (ps), limit 150
     - 149.7
     - 127.2
   * - setup at ss aged, hold at ff (ns)
     - +0.563, +0.090
     - +0.601, +0.086
   * - global route setup, hold (ns)
     - +0.458, +0.114
     - +0.729, +0.096
   * - trunk nets failing the trunk check
     - 5 of 166
     - 0 of 166
   * - detailed route violations
     - 0
     - 0

Latency rose by 0.05 ns because the early branches were slowed to the mean. The rib loads grew
where leaf drivers moved: 16 of 131 ribs carry more than 36 leaf drivers (up to 52), and the worst
trunk slew at a load on the placement estimate is 0.435 ns at the slow corner, against 0.5 ns.

Clock tree quality
------------------

Latency and spread of the register clock pins with wires estimated from the placement, and the
cost to the 20 worst setup ends (``make report-clock-cost``, as in the record of the clock trunk
work), for the planned trees of the release layout and the balanced ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - 561ce38 (planned)
     - balanced
   * - core_clk register latency at ss (ns)
     - 2.85 to 3.70
     - 3.23 to 3.81
   * - core_clk register latency at tt, ff (ns)
     - 1.59 to 2.06, 1.10 to 1.43
     - 1.79 to 2.12, 1.23 to 1.47
   * - core_clk spread at ss, tt, ff (ns)
     - 0.85, 0.47, 0.33
     - 0.59, 0.33, 0.24
   * - hclk register latency at ss (ns)
     - 2.98 to 3.41
     - 3.07 to 3.37
   * - cost to the worst setup ends at ss, of it the derate (ns)
     - 0.269, 0.282 (at most 0.462)
     - 0.397, 0.332 (at most 0.470)
   * - cost at tt, ff (ns)
     - 0.236, 0.166
     - 0.205, 0.139

The balanced trees pay a little more at the slow corner on their worst setup ends, which now lie
on paths into slowed branches, and less at the faster corners. The sign-off's setup at ss still
rose from +0.563 to +0.601 ns.

What was not run
----------------

The whole sign-off, the project's checks and the hand-off views run in the release run of this
layout, not here. The effect of routing without timing on setup was not isolated from that of the
balanced tree. The ECO round was not run. This layout also holds one signal net, net2076, with a
2.07 um jog on met5, which no check read at the time; the route stage now routes such a net again
(runs/signoff_6bcf7ac.rst).
