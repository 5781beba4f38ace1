Yecla-LRR integration guide
===========================

``yecla_lrr`` goes into the chip as one hard macro in sky130hd. It holds its own eight SRAM macros,
routes its signals on met1 to met4 and brings its supply out as met5 straps, so you place it, feed
its straps and connect its 332 signal pins at the edges. Nothing of the chip routes over it. This
guide gives what you need for that, with each figure's run and commit from the run table
(runs/index.rst). The block is not signed off yet (README, "Status"). A figure that depends on the
layout comes from the latest run that measured it, and will be refreshed on the final layout.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run, commit
   * - die
     - 3,116.96 x 2,078.08 um (6.477 mm2), ratio 1.500, long side east-west
     - RTL freeze, 6712aed
   * - core
     - 3,096.72 x 2,056.32 um, inset 10.12 um east and west, 10.88 um north and south
     - RTL freeze, 6712aed
   * - utilization
     - 48.0% (1.081 mm2 of cells, 1.901 mm2 of macros)
     - first routed sign-off, run 2, 3138a2a
   * - obstructions
     - met1 to met5 over the whole outline
     - LEF abstract of 3138a2a

Every signal pin sits on the die edge. The positions below are pin centres in the block's
coordinates (origin at the south-west corner), read from the routed DEF of the layout rebuilt at
f1666da. The pin placement has not changed since 3138a2a.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Position along the edge (um)
   * - hit_* (write stream)
     - 49
     - west
     - met3
     - y 613.70 to 678.98
   * - cand_* (candidates)
     - 88
     - west
     - met3
     - y 680.34 to 798.66
   * - res_* (results)
     - 85
     - east
     - met3
     - y 846.26 to 960.50
   * - hclk, hresetn and the AHB-Lite slave
     - 90
     - south
     - met2
     - x 2,596.01 to 2,676.97 (hclk at 2,607.05), htrans[0] at 3,095.57
   * - core_clk
     - 1
     - north
     - met2
     - x 1,526.51
   * - core_rst_n, scan_en, test_mode, scan_in, scan_out
     - 19
     - north
     - met2
     - x 2,596.01 to 2,610.73, scan_in[1] and scan_in[0] at 3,095.57 and 3,096.49

The west and east pins are 0.8 x 0.3 um on met3, the north and south pins 0.14 x 0.485 um on met2.
The west and east groups face the logic band between the two macro rows. The south and north pins
other than core_clk lie at the east end, which is free of macros. htrans[0] is not read by the block
(the slave treats SEQ and NONSEQ alike), so its value does not matter.

core_clk enters at the middle of the north edge, over the 60 um gap between u_wire_pos0 and
u_road_const0, and its trunk runs south through that gap into the band. hclk enters at the south
edge beside the AHB pins (Yecla-LRR specification, sections "Floorplan" and "Clock trees").

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Func
     - Shift
     - Uncertainty, setup and hold
     - Latency at ss, tt, ff
   * - core_clk
     - 13.333 ns (75 MHz)
     - 40 ns (25 MHz)
     - 0.4 ns, 0.05 ns
     - 5.59, 2.95, 1.94 ns
   * - hclk
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - 0.6 ns, 0.05 ns
     - 3.48, 1.87, 1.25 ns

The latencies are the mean arrival at the registers, from the first routed sign-off, run 2
(3138a2a). At that run the trees had a skew of 0.514 ns at ss, and every port register lay within
0.313 ns of its clock's mean. The rebuilt layout at f1666da has not had its clocks measured yet.

In functional use the two clocks are asynchronous. Every crossing inside the block goes through a
two-stage synchronizer or is held data (Yecla-LRR specification, section "Clocks, resets and
modes"), so you need no phase relation between them. In scan shift you drive both at 25 MHz in phase
at their pins, because the shift mode times them as one synchronous pair. How much skew between the
two pins the chains tolerate is not measured yet.

The block was closed at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with derates of 0.95 early and
1.05 late on cells and nets, except the late cell derate at ss_100C_1v60, which is 1.1025 (aging and
on-chip variation). The SRAM macros get 10% more at every corner. Hold is met fresh at every corner.
Use the same derates on the paths between your logic and the block.

Resets
------

Both resets are active low. core_rst_n is asserted asynchronously and released through a two-stage
synchronizer on core_clk. hresetn is applied directly to the AHB slave and the registers and must be
released in step with hclk. Both clocks must run while a reset is held, because the minimum lengths
count their cycles. The table follows the Yecla-LRR interface, section "Resets".

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does on its own
   * - core_rst_n
     - 8 core_clk cycles
     - empties both hit buffers, frees the records, stops every set and drops every result not
       yet sent. cand_ready, hit_ready and res_valid fall at once, without a transfer. Afterwards
       the hit receiver discards beats up to and including the first with hit_last, the core takes
       CTRL.run afresh from the hclk domain, and STATUS.dropped and STATUS.skipped restart at 0.
   * - hresetn
     - 4 hclk cycles
     - clears CTRL.run and CUT and ends any AHB transfer. The core stops taking candidates once run
       has crossed over, and still sends the results of candidates already taken.
   * - both together
     - 8 core_clk and 4 hclk cycles, overlapping
     - both of the above

Memory contents survive both resets. Only a geometry write whose data phase is cut by hresetn may
leave its own word undefined. The AHB master must share hresetn. A transfer in the first hclk cycle
after hresetn rises is taken, but STATUS.stopped reads 0 for two hclk cycles after hresetn, so a
WIRE, ROAD or CUT write or a run = 1 write in those two cycles gets ERROR.

A core reset withdraws cand_ready, hit_ready and res_valid asynchronously. A neighbour that is not
reset with the core must therefore treat them like any signal from a reset of another domain. A
candidate or hit beat in the first core_clk cycle after the reset is not taken.

For the reset sequence of the system, the Yecla-LRR interface, section "Candidate and hit streams",
sets three rules:

- The hit stream never waits for the candidate stream. A source that holds hits back for candidates
  can deadlock the block after a core reset alone.
- A source that leaves reset together with the core begins with one event without hits (a hit_empty
  beat) and the matching cand_empty beat. That cand_empty beat is dropped and counted in
  STATUS.dropped.
- The candidate stream must not be held back through three or more core resets while the hit stream
  goes on, because the four-bit event numbers then no longer tell the events apart. You can avoid
  it, for example, by resetting the hit source with the core after a second core reset in a row.

To start the block, release both resets, wait until STATUS.stopped reads 1, write the wire
positions, road words and CUT, and then write CTRL.run = 1. That write waits until the core has seen
run.

Port budgets
------------

The constraints (constraints/func.sdc) give each port group a budget against its clock. The budgets
are measured from the clock edge as it arrives at the block's registers, at their mean latency at
each corner, and not from the clock pin. Your logic at the other end of a port must therefore see
its clock edge when the block's registers see theirs, which is the latency in the table under
"Clocks" after the edge at the clock pin. The Liberty views carry that latency in their arcs.

An input budget is the time that your logic may take from the edge to the pin. An output budget is
the time left to your logic from the pin to the next edge, so the block delivers its outputs within
the period less that budget. Every minimum delay is 0 ns. Your inputs must not change before the
edge, and your capturing registers get no hold margin from the block beyond the figures in "Port
margins".

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input budget
     - Output budget
   * - cand_valid, cand_event, cand_road, cand_hits, cand_last, cand_empty in, cand_ready out
     - west
     - core_clk
     - 6.0 ns
     - 6.0 ns
   * - hit_valid, hit_event, hit_addr, hit_data, hit_last, hit_empty in, hit_ready out
     - west
     - core_clk
     - 5.3 ns
     - 5.3 ns
   * - res_ready in, res_valid and the result fields out
     - east
     - core_clk
     - 6.7 ns
     - 6.7 ns
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hresetn in, hreadyout, hresp, hrdata out
     - south
     - hclk
     - 8.0 ns
     - 8.0 ns
   * - scan_in, scan_out (func mode, scan_en and test_mode held at 0)
     - north
     - core_clk
     - 2.0 ns
     - 2.0 ns
   * - every port (shift mode)
     - all
     - its own clock
     - 10.0 ns
     - 10.0 ns

Every input was timed as driven by a sky130_fd_sc_hd__buf_2 and every output with a load of 20 fF
(0.020 pF). Drive each input with that cell or a stronger one, and keep each output's load, wire
included, at or below 20 fF. Transitions are limited to 1.0 ns on data and 0.5 ns on clocks. hresetn
is timed for recovery and removal at the AHB budget. core_rst_n is not timed to a clock. Its wire
inside the block to the synchronizer is bounded to 6.0 ns, and hold is not checked on it.

Two cases need care:

- hreadyout and hresp depend on hwdata[0] without a register between them, because the slave decides
  a CTRL write in its data phase. The path through the block has the AHB budgets at both ends
  (8.0 + 8.0 ns of the 20 ns period), and its slack is in "Port margins".
- scan_out[7] leaves the block straight from its chain-end gate, with no port buffer, on the layout
  rebuilt at f1666da (signoff/pending). Keep its load within the 20 fF.

Port margins
------------

The table gives the worst slack of each port group beyond its budget, from the electrical and slack
run on the layout rebuilt at f1666da, in the func mode. A hold margin of an input is how much
earlier than the edge your logic may change it. A hold margin of an output is how much hold time
your capturing register may ask for. The shift mode gives the same input figures. scan_out in shift
has 1.290, 0.589 and 0.343 ns of hold at ss, tt and ff.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, ss aged
     - Hold, ss
     - Hold, tt
     - Hold, ff
   * - candidate inputs
     - 1.597 ns
     - 0.470 ns
     - 0.337 ns
     - 0.174 ns
   * - hit inputs
     - 1.898 ns
     - 0.387 ns
     - 0.279 ns
     - 0.133 ns
   * - res_ready
     - 0.384 ns
     - 0.283 ns
     - 0.272 ns
     - 0.154 ns
   * - AHB inputs
     - 3.240 ns
     - 0.106 ns
     - 0.148 ns
     - 0.099 ns
   * - hresetn (recovery, removal)
     - 7.998 ns
     - 0.466 ns
     - 0.404 ns
     - 0.268 ns
   * - scan_in
     - 1.611 ns
     - 0.097 ns
     - 0.202 ns
     - 0.125 ns
   * - cand_ready
     - 2.560 ns
     - 2.299 ns
     - 1.148 ns
     - 0.708 ns
   * - hit_ready
     - 4.593 ns
     - 1.357 ns
     - 0.671 ns
     - 0.420 ns
   * - result outputs
     - 2.685 ns
     - 1.675 ns
     - 0.860 ns
     - 0.537 ns
   * - hrdata, hreadyout, hresp from registers
     - 2.421 ns
     - 1.934 ns
     - 0.945 ns
     - 0.578 ns
   * - hwdata[0] to hreadyout and hresp
     - 1.264 ns
     - 1.466 ns
     - 0.756 ns
     - 0.476 ns

res_ready has the least setup margin, 0.384 ns behind its 6.7 ns budget at ss aged, so your logic
must not exceed that budget. The least hold margin at the ports is at the AHB and scan inputs,
about 0.1 ns.

AHB-Lite registers
------------------

The slave accepts aligned 32-bit transfers (hsize = 2) only. Any other size, an unaligned or
unmapped address, or a write to a read-only register gets ERROR and changes nothing. The Yecla-LRR
interface, section "Registers", gives the word formats and every response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000 to 0x0FFF
     - WIRE
     - RW
     - wire position of straw s at 0x0000 + 4s
   * - 0x1000 to 0x1FFF
     - ROAD
     - RW
     - slice n of the 128-bit word of road r at 0x1000 + 16r + 4n
   * - 0x2000
     - ID
     - R
     - 0x594C_5201
   * - 0x2004
     - CTRL
     - RW
     - bit 0 run
   * - 0x2008
     - STATUS
     - R
     - bit 0 stopped, bit 1 core in reset, bits 15:8 dropped, bits 23:16 skipped
   * - 0x200C
     - CUT
     - RW
     - bits 23:0 chi-square cut, in res_chi2 units

WIRE, ROAD and CUT can be written only while CTRL.run is 0 and STATUS.stopped is 1. Otherwise the
write gets ERROR and nothing is written, so the core never reads geometry that is being changed. To
reload geometry while the block runs, write CTRL.run = 0, which completes at once, poll
STATUS.stopped until it reads 1 (accepted candidates are finished and their results sent first),
write the words, and write CTRL.run = 1. A stop never holds the bus, but it waits for res_ready, so
a stalled result sink keeps stopped at 0. Reads of WIRE and ROAD take two wait states at any time.
The core copies CUT when it starts, so every result uses the CUT in force at that start.

Scan
----

Full scan stitches all 16,303 flip-flops into eight chains, chain n from scan_in[n] to scan_out[n].
In functional use you hold scan_en and test_mode at 0. For a test you set test_mode to 1, which
bypasses both reset synchronizers so that core_rst_n acts directly. With scan_en at 1 every chain
shifts on both clocks driven in phase at 25 MHz, while you hold both resets released. Each chain end
is gated with scan_en, so scan_out holds 0 in functional use.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length
     - Clocks
   * - 0
     - 2,037 flip-flops
     - hclk flip-flops first, then core_clk, through the lockup latch
   * - 1 to 7
     - 2,038 flip-flops each
     - core_clk

The lengths are those of the scan stitch log of the layout at 3138a2a (8 chains of 2,037 to 2,038,
one lockup latch), which the layout at f1666da keeps. make check-scan-shift measured the same length
for each chain on the routed netlist of 83b971e. A full load takes 2,038 shift cycles, 81.5 us at
25 MHz.

The one lockup latch, scan_lockup_0 (sky130_fd_sc_hd__dlxtn_1), sits in chain 0 where it passes from
hclk to core_clk flip-flops. It is open while hclk is low and gives the first core_clk flip-flop
half a cycle of hold. It adds no shift cycle. Capture with scan_en at 0 and test_mode at 1 is not
timed as a mode of its own, and core_rst_n acting directly in test mode is not timed in either mode,
so keep core_rst_n released while you clock the chains.

Supplies
--------

The block has one supply pair, VDD and VSS, nominally 1.8 V. Its supply pins are the met5 straps of
its grid, which run east-west across the whole core. The table reads them from the routed DEF of the
layout rebuilt at f1666da.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch
     - Extent
   * - VDD
     - 75 on met5
     - 1.6 um
     - 27.2 um, first at y 38.08 um
     - x 10.12 to 3,106.84 um
   * - VSS
     - 76 on met5
     - 1.6 um
     - 27.2 um, first at y 24.48 um
     - x 10.12 to 3,106.84 um

VDD and VSS straps alternate 13.6 um apart. Under them the grid has met4 straps (1.6 um at 27.14 um)
and met1 rails, and the met5 straps drop onto the macros' own met4 stripes. None of these lower
layers is a pin, and the abstract obstructs met1 to met5 over the whole outline, so your grid meets
the block on its met5 straps.

The chip's static IR budget is 3% on each rail. At the workload's 152 mW (tt_025C_1v80, 5 mW per
SRAM macro), the block's own grid drops 0.594 mV on VDD (0.033%) and 0.636 mV on VSS (0.035%), about
1.2% of the budget, so about 2.96% is left to the chip grid (first routed sign-off, run 2, 3138a2a).
That figure holds every strap at its ideal voltage, so your grid must feed every strap. The drop
added by the chip's connection to the straps is not measured yet.

Estimates
---------

The SRAM macros of the kit have a typical Liberty view only (25 C). Every path that touches a macro
is therefore an estimate, derated 10% on top of the cells. Two design measures cover the hot case
that no view gives, both in the RTL frozen at 6712aed, and neither is confirmed by a hot view:

.. list-table::
   :header-rows: 1

   * - Hazard
     - Measure
     - Figure
   * - hot read, about 13 times the typical delay
     - every read on the core side takes a two-cycle slot, and the data is registered at the macro
       face 1.5 cycles after the falling edge
     - worst face register slack 10.309 ns with every read at 13 times its typical delay (make
       check-face-hot, first routed layout, 83b971e, parasitics estimated from the placement)
   * - hot write on the hit stores
     - hit_ready falls for one cycle after every hit written, so a hit store is written at most
       every second core_clk cycle (26.7 ns)
     - no figure, because the kit gives no hot view of a write

The sign-off knows the macros' power only from their typical view and the 5 mW each that the limits
give, so power and IR drop are estimates too.

Views
-----

``make handoff`` writes the views under build/flow/handoff from the final layout, which is the ECO
round's when one is run. ``make gds`` streams the GDS, and ``make signoff`` builds both before it
signs off.

.. list-table::
   :header-rows: 1

   * - View
     - File under build/flow
     - Use it for
     - Target
   * - GDS
     - yecla_lrr.gds
     - chip assembly and DRC
     - make gds
   * - LEF abstract
     - handoff/yecla_lrr.lef
     - floorplan and routing of the chip: outline, pins, antenna data, obstructions
     - make handoff
   * - netlist
     - handoff/yecla_lrr.v
     - gate-level simulation and flat timing. It has no supply pins, and no netlist with them is
       among the views yet, so chip LVS of the block is not prepared.
     - make handoff
   * - SPEF
     - handoff/yecla_lrr.spef
     - flat timing with the netlist. It is one extraction, not one per corner.
     - make handoff
   * - Liberty, slow aged
     - handoff/yecla_lrr_slow.lib
     - chip setup at ss_100C_1v60, with the aging derate of 1.1025
     - make handoff
   * - Liberty, fast fresh
     - handoff/yecla_lrr_fast.lib
     - chip hold at ff_n40C_1v95, with 0.95 early and 1.05 late
     - make handoff
   * - SDC, func
     - handoff/yecla_lrr.sdc, constraints/func.sdc
     - timing of the block on its own netlist and SPEF. The written copy names this layout's
       registers as the clock references.
     - make handoff
   * - SDC, shift
     - constraints/shift.sdc
     - timing of scan shift. No timing view is made for this mode.
     - none
   * - pin order
     - none
     - the flow writes no pin order file. The pin positions are in the LEF abstract and the DEF.
     - none

Both Liberty views are made in the func mode, without the port driving cells. They leave out the
exceptions given with -to (the bounds and hold exceptions of the clock crossings), so they can be
tighter than the block. Flat timing of the views against the block has not been compared yet, and
there is no typical view.

The views now in build/flow/handoff come from the second routed layout (3138a2a), while the GDS and
8_route.def come from the layout rebuilt at f1666da. Run ``make handoff`` before you take the views.
