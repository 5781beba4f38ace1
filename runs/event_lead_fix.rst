Event lead fix (release 1.7)
============================

Cause
-----

The block compares four-bit event numbers, read as a signed difference from -8 to 7. Each core
reset empties both event buffers and the candidate input register, and the hit receiver then
discards the rest of the cut event, so with the candidate source stalled the hit stream runs up to
three events further ahead with each core reset. After three or four such resets the comparison
reads the sign wrong, skips the buffers it should wait for and finally takes candidates against the
event 16 later. The locked bench drives that case in ``+test=resets``, and release 1.6 left it to
the system's reset sequence. The rule is withdrawn, so the block must keep the streams apart itself.

Fix
---

A new unit, lrr_event_lead, counts hit events less candidate events completed at the ports, keeps
the count over a core reset alone and over hresetn alone, and clears it on a full reset. It holds
hit_ready at a lead of 3 and cand_ready at -2, and drops the beat in the input register at 3 (the
interface, section "Event lead"). With the lead between -2 and 3 the head's event lies within three
events before and four after its buffer's, so the comparison is always right. The RTL change is
eco/rtl.patch, applied to a copy of the project in build/eco/src and synthesized there by the
release script.

Cells against the spares
------------------------

The gates were counted from the patched RTL before the stage was written, for the lead in a Johnson
code, whose next value is two multiplexers a bit, and its decoders. The cells that the fix connects
to lie in two places: the input ports, the hit receiver's accept gate and the core reset at x = 10
to 105 um, y = 944 to 1017 um, and the candidate input's head register, drop gate and cand_ready at
x = 403 um, y = 846 to 851 um. hresetn reaches the core side only near the AHB registers at x = 2281
um, y = 544 um. The clusters within 200 um (Manhattan) of those cells are x00y04, x00y05, x01y05,
x02y04, x02y05, x12y02, x12y03 and x13y03.

.. list-table::
   :header-rows: 1

   * - Cell
     - Needed
     - In the eight clusters within 200 um
     - Used, and from where
   * - sdfrtp_1
     - 5 (synchronizer 2, lead 3)
     - 8
     - 5: x12y02, x12y03, x00y05, x01y05, x02y04
   * - sdfxtp_1
     - 1 (the lead's clear)
     - 8
     - 1: x00y05
   * - mux2_2
     - 6
     - 8
     - 6: x00y04, x00y05, x01y04, x01y05, x02y04, x02y05
   * - and2_2
     - 4
     - 8
     - 4: x00y05, x00y06, x01y04, x02y04
   * - nand2_2
     - 7
     - 16
     - 7
   * - inv_2
     - 7
     - 16
     - 7
   * - nor2_2, xor2_2
     - 1 each
     - 8 each
     - x00y05
   * - clkbuf_4
     - 9 (5 repeaters on the 2.5 mm from the AHB side, 4 taps)
     - 8
     - 9: x10y03, x08y03, x05y03, x04y03, x02y03 on the way, x00y04, x00y05, x01y04, x01y05

The logic fits the clusters near the cells it joins, so no all-layer ECO was needed. The lead's
cells were spread over x01y04 and x00y06 as well, between the hit and candidate ends 300 um apart,
to keep each net short, and the repeaters come from the clusters along the way.

The stage and its decisions
---------------------------

``make fix`` (flow/fix.tcl) reads the spares, pins and nets of eco/event_lead_cells.tcl and finds
the nets of the routed design by query. On the release layout they were:

.. code-block:: text

   fix: @hit_valid is net18908
   fix: @hit_ready_internal is net18951
   fix: @cand_open is net22451
   fix: @hit_accept is _04415_
   fix: @older_n is _16019_
   fix: rebuffer23776/Y moves from net22451 to eco_cand_open
   fix: _37800_/X moves from _16019_ to eco_older_n
   fix: _26443_/B moves from net18908 to eco_hit_valid_open
   fix: output18951/A moves from net18951 to eco_hit_ready

``@older_n`` is the input of the head register's next-state gate that reaches every bit of the
dropped count and is no copy of a register, so the forced drop clears the head and counts in
STATUS.dropped through the release's own logic. The hit receiver's accept gate and the hit_ready
port buffer take the held signals, and cand_ready is held where its buffer chain starts, so that
the input register's load and head_valid see the hold as the port does. Each spare flip-flop takes
the free core_clk leaf (no clock gate above it) nearest its cluster, and the synchronizer's
flip-flops take the hresetn tree's branch nearest theirs.

The stage then takes the wiring off the 91 touched nets (the new ones, the cut ones, the tapped ones
and the spares' tie nets), holds every other routed net as special wiring with the exact shapes of
its wires, routes the touched nets alone in a global and a detailed route without timing, and writes
them out. flow/fix_splice.py joins them to the patched DEF and checks that every other net and every
section outside NETS equals the release's routed DEF byte for byte. flow/fix_load.tcl reads the
joined DEF and runs the router's rule check, the wiring check and the antenna check on the whole
layout.

Tries
-----

Each try ran the stage and then the fix's sign-off with --only parasitics,slack,electrical or
clocks, on the release 1.6 build.

1. The clkbuf_4 of cluster x06y03 had no access point (DRT-0073): the release's wiring covers its
   output pin. The repeater was taken from x05y03.
2. ``fail slew/func/ss_100C_1v60: 18 pins over; worst spare_x02y04_mux2/S 1.5 ns``, and the xor2_2
   at 82.14 fF against 80.58. The lead's change drove three multiplexers across 480 um, bit 0 and the
   clear drove loads in three clusters from a flip-flop, and the cand_last tap hung 227 um off an
   input buffer_1. Four clkbuf_4 taps mended all of them.
3. ``fail recovery/func/ss_100C_1v60: -1.4528 ns, hresetn to spare_x12y03_rflop/RESET_B``. hresetn
   carries the 8 ns bus budget of the hclk side, which the core_clk crossing bound of 13.333 ns
   cannot hold. The synchronizer resolves a late release, and the crossing check shows that hresetn
   reaches no other core_clk register. constraints/fix.sdc first set a false path from hresetn to
   core_clk, which the sign-off's constrained check failed (``crossings/func: hclk to core_clk: no
   bound on the paths to spare_x12y02_rflop/RESET_B, spare_x12y03_rflop/RESET_B``). It now bounds
   that crossing by one hclk period, 20 ns, with a maximum delay.
4. ``fail removal/func/ss_100C_1v60: -0.021123 ns, spare_x01y04_flop/Q to spare_x00y05_rflop/RESET_B``.
   The clear register stood on a leaf 0.61 ns earlier than bit 0's. Clocking it from bit 0's leaf
   then gave ``fail slew/func/tt_025C_1v80: 178.66 ps (at most 150), spare_x01y04_flop/CLK``, a clock
   branch of 360 um. The clear register moved to cluster x00y05, beside that leaf.
5. The [frozen] table with ``except = ["spare*"]`` failed ``frozen.except names that match no
   change``: a metal-only change changes no spare in the base layers. The table names no exception.
6. The crossing check read hresetn, once named in a [[crossing]], as asynchronous into the hclk
   registers too. The fix's configuration names it twice: a reset crossing to the two synchronizer
   flip-flops, and as other, with the reason, for the hclk side, as in release 1.6.
7. The goal of at most 82,000 synthesized cells, carried over from the release configuration,
   failed at 82,191: synthesis of the patched RTL restructures more than the new unit. The patched
   netlist is only the reference of the equivalence checks, and the layout keeps release 1.6's
   netlist, so the fix's configuration has no such goal.
8. The first version of the hooks went into tools/layout_hooks.tcl, which the stamps of the clock,
   global route and route stages read, so make rebuilt them. The rebuilt 8_route.def was byte for
   byte release 1.6's (sha256 60cecba2...), and the hooks moved to tools/fix_hooks.tcl, which only
   the fix stage reads.

The review and the proof changed the design twice (doc/design_review.rst, E7 and E19): the lead is
cleared from a register, and resets less than three cycles apart count as a full reset.

Results
-------

The figures come from the release 1.7 run (runs/release_1_7.rst), in which the release layout and
the fix's layout were signed off from one build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release layout (release 1.6)
     - Fix's layout (release 1.7)
   * - Cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0 (frozen check: 0 changes in base_layers, pins and outline)
   * - Spares used
     - none of 1,694
     - 41 of 14 clusters
   * - Nets rerouted
     - -
     - 91 (41 new), every other net's wiring unchanged
   * - Wire length (sign-off)
     - 6,735,174 um
     - 6,745,365 um (+10.2 mm)
   * - Setup, ss, aged
     - +0.769 ns
     - +0.769 ns
   * - Hold, ff
     - +0.073 ns
     - +0.073 ns
   * - Worst tree pin at ss, core_clk and hclk
     - 0.440 and 0.370 ns
     - 0.440 and 0.370 ns
   * - Port skew at ss, core_clk and hclk
     - 0.271 and 0.171 ns
     - 0.271 and 0.171 ns
   * - Skew over all core_clk registers at ss
     - 0.525 ns (sign-off's latencies)
     - 0.525 ns (sign-off's latencies), 0.564 ns (clock cost report)
   * - Clock power
     - 34.15 mW
     - 34.20 mW
   * - Workload power
     - 141.78 mW
     - 142.08 mW
   * - DRC markers, LVS, antennas
     - 0, pass, 0
     - 0, pass, 0
   * - Clock trunk nets clean at the first check
     - 237 of 237
     - 237 of 237, their wiring byte for byte the release's

The fix adds 0.30 mW of workload power, 0.05 mW of it in the clock network for the six new clock
sinks, and no timing figure moves: the new paths have several ns of slack, and no existing path
changes its cells. The worst setup and hold paths are the release's.

Not checked
-----------

No gate-level run sweeps a core reset across the cycle, so the rule that core_rst_n comes from a
core_clk register rests on the interface and on the proofs' cycle-level resets (design review
E3). Nothing corrects the lead after an upset (E11). The fix's six flip-flops are outside full
scan (E8).
