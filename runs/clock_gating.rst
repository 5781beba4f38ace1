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
The block has 81,825 synthesized cells (89,745 in release 1.3).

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

KEPT_LAYOUT

Power
-----

POWER_TABLES

Figures
-------

FIGURES_TABLE

Not checked
-----------

NOT_CHECKED
