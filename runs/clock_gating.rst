Clock gating inferred by synthesis
==================================

Release 1.3 clocked every register that holds its value through an enable in every cycle of its
clock, behind a multiplexer. This record covers the change that lets synthesis turn those enables
into clock gates below the RTL's instantiated gates, the layouts that were built on the way, and the
figures of the kept layout against release 1.3. The RTL stays frozen at 6712aed. The census of
release 1.3's power and the estimate of the saving, written before the first layout, are in the run
record of the clock gating census.

Synthesis
---------

With gating turned on (sdlclkp_4, groups of 4 to 8 bits), a synthesis of the whole block inferred at
most 118 gates for 935 bits, all on registers clocked straight from core_clk, and left the 10,000
enable registers behind the instantiated gates alone:

::

    Note: [SEQ-011] module yecla_lrr: 118 clock gates for 935 bits, of which 86 keep a multiplexer;
          no gate for 13 bits in small sets and 828 with a late or untimed enable

None of the synthesis options for gating and resets changed that, nor keeping the units whole, nor
naming them, nor a looser clock. The setup unit built alone got 899 gates for 7,091 bits, and a trial
copy of the RTL in which the reset synchronizer passed core_rst_n straight through got 1,488 gates
for 11,615 bits on the whole block. The cause is the core reset that a register makes, which
synthesis does not follow into the instantiated gates' enables. The setup and merge units are
therefore built alone, with their reset on a port, and the block is built with their netlists kept
whole (tools/README.rst). Built alone, a unit estimates its wires over its own small area: with the
block's 0.4 ns of setup uncertainty the setup unit's multiplier paths came out 2.4 ns later in the
block's estimate, so each unit is built with 2.8 ns.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Gated bits
     - Registers behind an instantiated gate
   * - setup
     - 899 (897 on the work gate's clock)
     - 7,091
     - 9,216
   * - merge
     - 182
     - 1,422
     - 1,965
   * - top (candidate input)
     - 11
     - 86
     - 0

Every gate clocks 5 to 8 bits, and 964 of them 8. The lanes cannot be built alone, since each of
their four instances sets its own LANE, so their 2,360 enable registers keep their multiplexers.
The block has 81,817 synthesized cells by the sign-off's count (89,745 in release 1.3).

Equivalence proved in one step against the RTL, with the block's hints only, had no answer after 45
minutes and was stopped. Proved in steps, each unit against its RTL with its own hints and the
placed netlist against the RTL with the units' netlists in place, it passes in under a minute:

::

    equivalence: lrr_setup against its reference
    ... Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    equivalence: lrr_merge against its reference
    ... Verdict: EQUIVALENT (exit 0) ...
    equivalence: yecla_lrr against its reference
    ... Verdict: EQUIVALENT (exit 0) ...

Layouts
-------

All layouts below come from the same synthesized netlist. Each was judged with a sign-off run of
parasitics, clocks, slack, electrical and power with its own output folder, and with the project's
trunk check.

Layout 1, the gates where placement put them. The first clock stage took each inferred gate as a
sink of its leaf cluster. Half of the 1,092 gates had registers more than 90 um away, the worst
1,031 um, because synthesis groups the bits of a word and placement spreads a word along its
datapath. Split into copies by squares of 60 um, they became 3,557 gates. Power was 144.65 mW and
hold +0.076 ns, but setup fell to +0.102 ns, and five trunk nets failed the trunk check after the
route stage's rounds.

Layout 2, groups of 80 um and the trunk planned from the registers. A register now joins a gate's
group while the group's bounding box stays within 80 um of half perimeter, which gave 2,457 gates,
and the columns and met5 tracks are planned from the registers behind the gates; planned from the
gates, the middle of the sinks had fallen 27 um and the east column had gone. The route stage got up
to eleven rounds, taking up the nets at the cells beside a failing trunk net's pins. Power fell to
140.39 mW (clock 32.47, sequential 24.68) and setup rose to +0.659 ns, but the sign-off failed:

::

    fail port_skew/func/ss_100C_1v60/core_clk: 0.53691 ns (at most 0.5), u_hit_rx.store_din0[53]$_DFFE_PP_/CLK
         at 2.895, mean 3.432; 17 of 282 port registers over
    fail slew/func/tt_025C_1v80: 156.76 ps (at most 150), u_setup.g_mult[1].u_multiplier.a_q[26]$_DFF_P_/CLK

The registers behind the gates arrive a gate's delay (0.41 ns at ss) after the free ones and pulled
the mean arrival of core_clk from 3.273 to 3.432 ns, while the hit write registers at the west end,
on ribs that balancing could slow no further at their slew limit, stayed at 2.9 ns. The slew came
from a copy of the setup unit's gate driving five inferred gates and one register: a gate's CLK pin
(4.3 fF) loads as much as 2.4 flip-flops. Two trunk nets still failed after eleven rounds.

Layout 3, gates weighed by their clock pin. A gate counts 2.4 against the cluster sizes, and a free
cluster mostly of gates gets a clkbuf_16. The slew fell to 127 ps at tt and every trunk net passed,
after five rounds, but the added leaf drivers (2,773 against 2,088) cost 5.9 mW of clock power, and
port skew grew to 0.591 ns.

Layout 4, port registers clustered apart. The clock stage finds the registers on port paths, clusters
them four to a leaf driver, and gives a port cluster that still arrives more than 0.3 ns before the
mean a clkdlybuf4s15_2 as its leaf driver while the estimated slew stays within 0.2 ns. Port skew
came to 0.541 ns: two clusters of hit write registers stayed on clkbuf_8 at 0.201 and 0.202 ns. One
trunk net (quarter_hclk_east_0) failed every round from the fifth on: it shares the met5 track of
hclk's feed over the span east of the middle, and the two pushed each other onto met3.

Layout 5, a met5 track for each clock's quarter nets. The spine grew to eight tracks, and the
section nets' drops onto the rib drivers then crossed the quarter drivers' rows: eight trunk nets
failed, and the run was stopped.

Trunk routing trials. Before layout 3, the failing trunk nets were mostly links on met1 or met3
between the inputs of two rib drivers of one section net, under the rib between them. Halos round
the trunk drivers, every other rib driver two rows further out, a second section driver for the odd
ribs, strips that barred met1 to met3 beside each rib driver during routing, and taking up the wires
that cross a failing net's drops each left two to sixteen trunk nets failing, and none was kept.

Layout 6, the kept layout. Port clusters take three registers, an early one is one more than 0.25
ns before the mean, and the slew limit for its delay cell is 0.21 ns. The clock stage made 138 port
clusters and gave 27 of them the delay cell. The sign-off's parasitics, clocks, slack, electrical
and power checks all passed: port skew 0.449 ns on core_clk at ss, 129 ps at the register clock pins
at tt, setup +0.332 ns, hold +0.083 ns, 146.07 mW. One trunk net failed after the twelfth round
(section_core_clk_23, a 4.8 um met3 wire and a 7.8 um met1 link between two rib drivers' inputs).
With 24 rounds the count fell to one by the twelfth round, stayed there for two more and rose to ten
by the 24th, so the route stage stops after the twelfth check. The release 1.4 run built this layout
from commit da57eb4 byte for byte in its routed DEF.

Of the 2,457 gates and copies, 348 drive eight registers, and 1,217 drive one or two, the parts of
words that placement spread furthest. The clock tree slew check on the sign-off's parasitics gives
0.435 ns on core_clk and 0.453 ns on hclk at ss, the latter at the input of the west hclk half
driver, 3 ps over the design target of 0.45 ns (0.432 ns on release 1.3). The hclk columns span a
little further west than on release 1.3, and the feed from the repeater under the port to the half
drivers carries 1,007 um of met5 against 952 um there. The limit of 0.5 ns holds with 47 ps to spare.
Moving the feed repeater towards the middle, or a second repeater, would shorten that net; neither
was tried.

Power
-----

The tables compare the sign-off power of release 1.3 with that of the release 1.4 run, split by the
census script (flow/power_census.py) as in the census record. The census estimated 17.3 mW and 7,928
cells saved before the first layout; the release measured 16.4 mW and 7,928 cells. The sequential
group fell by 18.9 mW, close to the 19.1 mW of clock-pin power that the estimate expected the gates
to stop, but the clock group rose by 1.9 mW. The gates count there, and the layout has 2,457 gates
and copies where the estimate counted the 1,092 of synthesis (2.2 mW), and the clusters mostly of
gates have clkbuf_16 leaf drivers. The trees have 2,906 leaf drivers, against 3,080 on release 1.3.

.. list-table:: Workload power by group, mW (tt_025C_1v80, mode func)
   :header-rows: 1

   * - Group
     - Release 1.3
     - Release 1.4
     - Change
   * - clock
     - 36.87
     - 38.75
     - +1.87
   * - sequential
     - 43.52
     - 24.62
     - -18.90
   * - combinational
     - 31.15
     - 31.75
     - +0.60
   * - macros, with 5 mW a macro
     - 50.96
     - 50.96
     - -0.00
   * - internal
     - 76.64
     - 61.96
     - -14.69
   * - switching
     - 45.75
     - 44.00
     - -1.75
   * - leakage
     - 0.11
     - 0.11
     - -0.00
   * - total
     - 162.50
     - 146.07
     - -16.43

.. list-table:: Workload power by unit, mW, without the 40 mW that the limits add to the SRAMs
   :header-rows: 1

   * - Unit
     - Clock, 1.3
     - Clock, 1.4
     - Sequential, 1.3
     - Sequential, 1.4
     - Combinational, 1.3
     - Combinational, 1.4
     - Total, 1.3
     - Total, 1.4
   * - input
     - 0.00
     - 0.13
     - 0.70
     - 0.69
     - 0.03
     - 0.03
     - 0.73
     - 0.85
   * - u_fetch
     - 0.11
     - 0.12
     - 2.61
     - 2.61
     - 0.05
     - 0.05
     - 2.78
     - 2.78
   * - u_setup
     - 17.92
     - 20.44
     - 28.27
     - 10.25
     - 18.26
     - 13.71
     - 64.45
     - 44.40
   * - u_lane[0] to u_lane[3]
     - 5.43
     - 5.47
     - 10.34
     - 10.30
     - 12.47
     - 13.01
     - 28.24
     - 28.79
   * - u_merge
     - 0.95
     - 0.86
     - 1.06
     - 0.22
     - 0.26
     - 0.18
     - 2.28
     - 1.26
   * - u_ahb, u_config
     - 0.02
     - 0.02
     - 0.54
     - 0.54
     - 0.01
     - 0.01
     - 0.57
     - 0.57
   * - top (cells that feed no unit register)
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.06
     - 4.75
     - 0.06
     - 4.75
   * - clock tree
     - 12.43
     - 11.70
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 12.43
     - 11.70
   * - SRAM macros
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 10.96
     - 10.96
   * - total
     - 36.87
     - 38.75
     - 43.52
     - 24.62
     - 31.15
     - 31.75
     - 122.50
     - 106.07


Figures
-------

.. list-table:: Release 1.3 and release 1.4, each from its release run
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - workload power, of it clock and sequential
     - 162.50 mW, 36.87, 43.52
     - 146.07 mW, 38.75, 24.62
   * - synthesized cells, placed cells
     - 89,745, 108,799
     - 81,817, 100,393
   * - cell area, routed utilization
     - 1.126 mm2, 48.7%
     - 1.093 mm2, 48.2%
   * - inferred gates: from synthesis, and with the copies by place
     - none
     - 1,092 of 5 to 8 bits; 2,457, of which 348 drive eight registers and 1,217 one or two
   * - setup slack, aged, ss_100C_1v60
     - +0.369 ns
     - +0.332 ns
   * - hold slack, ff_n40C_1v95
     - +0.102 ns
     - +0.083 ns
   * - worst gate enable slack (inferred gates), setup at ss, hold at ff
     - -
     - +1.795 ns setup (func, ss), +0.146 ns hold (ff)
   * - worst tree pin slew at ss, extracted, core_clk and hclk
     - 0.421, 0.432 ns
     - 0.435, 0.453 ns
   * - mean arrival (insertion delay) at ss, core_clk and hclk
     - 3.273, 3.219 ns
     - 3.439, 3.226 ns
   * - skew over all core_clk registers at ss
     - 0.589 ns
     - 0.985 ns
   * - port skew at ss, core_clk and hclk
     - 0.331, 0.199 ns
     - 0.449, 0.194 ns
   * - trunk nets, failing the trunk check
     - 170, none
     - 157, one (section_core_clk_23)
   * - met5 trunk wire
     - 9,439 um
     - 8,584 um

Setup fell by 0.037 ns. The worst path now runs inside lane 2 (flip_hit[6] to chi2[31], +0.332 ns),
and the setup unit's multiplier paths to the theta registers, the worst on release 1.3, follow at
+0.345 ns. The skew over all core_clk registers grew because half of them now arrive behind a gate.


Not checked
-----------

The lanes were not built apart and keep their enable multiplexers. The release's gate enable slack
comes from the project's check on the sign-off's parasitics; the gates' clock gating checks are not a
separate figure of the sign-off. The hclk feed was not shortened, and the last failing trunk net was
not fixed (see the README's open items). The power estimate of the census read each register's
clock-pin energy at a fixed slew, and did not count the leaf drivers that the layout added.

