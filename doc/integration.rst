Yecla-LRR integration guide
===========================

``yecla_lrr`` goes into the chip as one hard macro in sky130hd. It holds its own eight SRAM macros,
routes its signals on met1 to met4 and brings its supply out as met5 straps, so you place it, feed
its straps and connect its 332 signal pins at the edges. Nothing of the chip routes over it. This
guide gives what you need for that, with each figure's run and commit from the run table
(runs/index.rst).

Release 2.2 lays the block out again from the RTL frozen at 5187480. In that RTL the setup unit
closes a candidate's last set without waiting for the next candidate's job, so a stalled result sink
with three empty events queued can no longer hang the block. No port, register or timing rule of the
interface changed. The core reset's withdrawal of cand_ready, hit_ready and res_valid is bounded in
constraints/reset_withdrawal.sdc, timed by ``make check-reset-withdrawal`` and carried in the timing
views (see "Port budgets"). The event lead is in the RTL with its flip-flops on the scan chains.
Synthesis runs at high effort, decap cells fill the layout up to the specification's 8.13 nF at
ss_100C_1v60, and the flow repairs setup with a margin, repairs slew once more after it and keeps the
clock drivers within the antenna rules. Placement gives core_clk 25 columns (24 on release 2.1). The
clock stage places a trunk driver in the nearest free strap gap up to 600 um away when no gap within
150 um is free, which puts the hclk section driver of the columns at 1,659 and 1,777 um at 1,877.26
um, and it keeps the east half driver east of the west one. The outline, the pins, the supplies and
the rest of the design of the clock trees are those of release 1.5. The release 2.2 run is one ``make
signoff`` with the release bars of a clean clone of commit 7b9bf94 with an empty build folder, and
every figure that depends on the layout comes from that run unless the figure names another.

The sign-off of the release 2.2 run ended SIGNOFF FAIL on its goals alone, because the workload power
of 143.88 mW at tt_025C_1v80 misses the goal of 143 mW (see "Supplies"). 28 other checks passed,
the record among them, and the lock check was not applicable in the run. Of the project checks that
``make signoff`` runs after the sign-off, check-reset-withdrawal failed at ss_100C_1v60 (see "Port
budgets"), and the others passed, check-views among them. The file signoff/pending lists the power
and withdrawal misses.

The clock slew check of the release 2.2 run, on its parasitics at ss_100C_1v60, finds the worst tree
pin at 0.432 ns on core_clk (clock_leaf_core_clk_2167/A), within the trees' design target of 0.45
ns, and at 0.464 ns on hclk (clock_feed_hclk/A), above that target and 0.036 ns within the 0.5 ns
limit of the constraints.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run, commit
   * - die
     - 3,116.96 x 2,078.08 um (6.477 mm2), ratio 1.500, long side east-west
     - RTL freeze, 6712aed, read on the layout of the release 2.2 run
   * - core
     - 3,096.72 x 2,056.32 um, inset 10.12 um east and west, 10.88 um north and south
     - RTL freeze, 6712aed, read on the layout of the release 2.2 run
   * - utilization
     - 48.6% (1.118 mm2 of cells, 1.901 mm2 of macros), 103,082 placed cells
     - release 2.2 run, 7b9bf94
   * - obstructions
     - li1 and met1 to met4 over the whole outline, met5 in bands between the supply straps
     - LEF abstract of the release 2.2 run (flow/handoff.tcl)

The pins are placed from a hand-written pin order file, ``flow/pin_order.txt``, which the pins stage
(``flow/pins.tcl``) reads. The layout and the abstract therefore give every pin the same side, layer
and order by construction, and ``make check-views`` confirms it.

The file has one line for each side, naming the side (west, east, south or north) and its pin layer,
followed by the pins of that side in order. On the west and east sides the order runs from south to
north, on the north and south sides from west to east. A bus is written NAME[A:B] and stands for
bits A to B in that order. Every signal port must be listed exactly once, and core_clk must be the
first pin of the north side. The pins stage stops on a name that is no port, a port that is missing,
or a line it cannot read.

The pins stage puts each side's pins on every second routing track of the side's layer, so they
stand 1.36 um apart on met3 and 0.92 um apart on met2, in one group centred in the side's region.
The region of the west and east sides is the logic band between the two macro rows, less 20 um at
each end (y 503.80 to 1,579.06 um). The region of the south and north sides is the east end of the
edge, which is free of macros, from 20 um east of the last macro to 20 um short of the corner (x
2,595.88 to 3,096.96 um). core_clk is placed on its own on the north edge, at the middle of the gap
between u_wire_pos0 and u_road_const0. To move a pin, you edit the file. Make reruns the pins stage
and every later stage when the file changes.

The positions below are pin centres in the block's coordinates (origin at the south-west corner),
read from the routed DEF of the release 2.2 run. No pin has moved since the pins of cb59f2f, because
neither the floorplan nor the pin order file has changed since.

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
     - y 948.94 (hit_ready) to 1,014.22 (hit_data[31])
   * - cand_* (candidates)
     - 88
     - west
     - met3
     - y 1,015.58 (cand_ready) to 1,133.90 (cand_hits[71])
   * - res_* (results)
     - 85
     - east
     - met3
     - y 984.30 (res_ready) to 1,098.54 (res_chi2[23])
   * - hclk, hresetn and the AHB-Lite slave
     - 90
     - south
     - met2
     - x 2,805.31 (hclk) to 2,887.19 (hrdata[31])
   * - core_clk
     - 1
     - north
     - met2
     - x 1,526.51
   * - core_rst_n, test_mode, scan_en, scan_in, scan_out
     - 19
     - north
     - met2
     - x 2,837.97 (core_rst_n) to 2,854.53 (scan_out[7])

Within each group the pins follow the order of the file. The west and east pins are 0.8 x 0.3 um on
met3, the north and south pins 0.14 x 0.49 um on met2, each touching the die edge. htrans[0] is not
read by the block (the slave treats SEQ and NONSEQ alike), so its value does not matter.

core_clk enters near the middle of the north edge and its trunk runs south through the gap between
the macros into the band. hclk enters at the south edge as the first of the AHB pins (Yecla-LRR
specification, sections "Floorplan" and "Clock trees").

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Func
     - Shift
     - Uncertainty, setup and hold
   * - core_clk
     - 13.333 ns (75 MHz)
     - 40 ns (25 MHz)
     - 0.4 ns, 0.05 ns
   * - hclk
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - 0.6 ns, 0.05 ns

Both trees are built to a plan (Yecla-LRR specification, section "Clock trees"). A root buffer
stands inside the core at each clock port and drives a feed on met4 and met5 to a half driver for
the west and one for the east half of the band. The hclk feed passes through one repeater on the
feed's met5 track, where the root net and the feed carry equal capacitance. Each half driver drives
two quarter drivers, which drive the section drivers, each section driver the rib drivers of its
columns, and each rib driver one met4 rib with at most 36 leaf drivers. On core_clk a plain rib is fed
through a delay cell that stands for a gate's delay. A leaf driver is a clock buffer, a copy of the
RTL clock gate that its registers sit behind, or a gate that synthesis inferred on the free clock, and
drives one cluster of registers or macro clock pins on met1 to met3. A nested leaf driver, a copy of
the setup or merge unit's RTL gate on a nested rib, drives up to four gates that synthesis inferred
below that gate, each among its registers. Every register of a clock is thereby reached through seven
cells. The trunk, from the root to the rib drivers, runs on met4 and met5 at twice the minimum width
and spacing, is laid from the plan before routing, and its met5 lanes lie between the met5 supply
straps (see "Supplies").

Synthesis infers clock gates (sky130_fd_sc_hd__sdlclkp_4) in the setup and merge units, each for up
to eight registers that share an enable (Yecla-LRR specification, section "Inferred clock gates").
The clock stage gives each group of a gate's registers beyond 100 um of half perimeter a copy of the
gate. On the layout of release 2.2 the 1,081 gates of synthesis and their 1,163 copies drive
2,244 gated nets, and the RTL gates and their copies number 2,097. The port registers without a
gate are clustered apart, three to a leaf driver. Of the 177 port clusters, one on hclk
(clock_leaf_hclk_57) arrives early enough to take a delay cell as its leaf driver, where releases
1.4 and 1.4.1 gave one to 27. These counts come from the clock stage's log of the release 2.2 run.

The trees are balanced by load. Where a branch would reach its registers early at the slow corner,
its section or rib driver, or the delay cell of a plain rib, is a slower cell. On the layout of
release 2.2 the trees have 238 trunk nets below the ports (206 on core_clk, 32 on hclk, the 72 links
from a delay cell to its rib driver included) and 4,745 leaf nets, and the drivers are these cells:

.. list-table::
   :header-rows: 1

   * - Drivers
     - clkbuf_16
     - clkbuf_8
     - clkbuf_4
     - clkdlybuf4s15_2
     - clkdlybuf4s25_2
   * - section, both clocks, 20
     - 15
     - 1
     - 2
     - 1
     - 1
   * - rib, both clocks, 131
     - 120
     - 10
     - 0
     - 1
     - 0
   * - delay cell ahead of a plain core_clk rib, 72
     - 0
     - 0
     - 26
     - 44
     - 2

The table below gives the mean clock arrival at the registers and the range and spread of their
latencies, both from the sign-off's timing tables of the release 2.2 run.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival
     - Register latency
     - Spread
   * - core_clk
     - ss_100C_1v60
     - 3.551 ns
     - 3.173 to 3.810 ns
     - 0.636 ns
   * - core_clk
     - tt_025C_1v80
     - 1.860 ns
     - 1.635 to 1.992 ns
     - 0.357 ns
   * - core_clk
     - ff_n40C_1v95
     - 1.217 ns
     - 1.059 to 1.298 ns
     - 0.238 ns
   * - hclk
     - ss_100C_1v60
     - 3.422 ns
     - 3.019 to 3.569 ns
     - 0.550 ns
   * - hclk
     - tt_025C_1v80
     - 1.799 ns
     - 1.564 to 1.860 ns
     - 0.296 ns
   * - hclk
     - ff_n40C_1v95
     - 1.174 ns
     - 1.033 to 1.218 ns
     - 0.185 ns

The spread over all core_clk registers at ss is 0.636 ns (0.574 ns on release 2.1), against 0.985 ns
on release 1.4.1, where the registers behind an inferred gate arrived one gate delay after the
others. The earliest hclk pin at every corner is that of the lockup latch scan_lockup_0 (see
"Scan"), 0.236 ns ahead of the earliest hclk flip-flop at ss, and the hclk flip-flops alone spread
over 0.314 ns at ss. The port skew, from the mean to the port register furthest from it, is 0.304 ns
on core_clk and 0.167 ns on hclk at ss, within the limits of 0.5 ns on core_clk and 0.6 ns on hclk
(see "Port budgets").

The constraints time each clock port, like every input, as driven by a sky130_fd_sc_hd__buf_2
(set_driving_cell on all inputs in constraints/func.sdc and constraints/shift.sdc). They set no
input transition of their own, and they limit every clock transition inside the block to 0.5 ns.
Drive core_clk and hclk with a sky130_fd_sc_hd__buf_2 or a stronger driver, so that the root buffer
sees an edge no slower than the one the block was closed with. The timing views are written without
the driving cells, so they take the transition that your clock net delivers.

In functional use the two clocks are asynchronous. Every crossing inside the block goes through a
two-stage synchronizer or is held data (Yecla-LRR specification, section "Clocks, resets and
modes"), so you need no phase relation between them. In scan shift you drive both at 25 MHz in phase
at their pins, because the shift mode times them as one synchronous pair. How much skew between the
two pins the chains tolerate is not measured yet.

The block was closed at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with derates of 0.95 early and
1.05 late on cells and nets, except the late cell derate at ss_100C_1v60, which is 1.1025 (aging and
on-chip variation). The SRAM macros get 10% more at every corner. Hold is met fresh at every corner.
Use the same derates on the paths between your logic and the block, and apply the cell derates to
the block's instance as well when you time it with its timing views (see "Views").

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
       has crossed over, and still sends the results of candidates already taken. If the event
       lead is 3 or both hit buffers are closed, hit_ready stays low until you write CTRL.run = 1.
   * - both together
     - 8 core_clk and 4 hclk cycles, overlapping by at least one core_clk cycle
     - both of the above, and clears the event lead

Memory contents survive both resets. Only a geometry write whose data phase is cut by hresetn may
leave its own word undefined. The AHB master must share hresetn. A transfer in the first hclk cycle
after hresetn rises is taken, but STATUS.stopped reads 0 in that cycle, so a run = 1 write in it
gets ERROR. A WIRE, ROAD or CUT write, which is decided in its address phase, gets ERROR in the
first two.

A core reset withdraws cand_ready, hit_ready and res_valid asynchronously. A neighbour that is not
reset with the core must therefore treat them like any signal from a reset of another domain. A
candidate or hit beat in the first core_clk cycle after the reset is not taken.

For the reset sequence of the system, the Yecla-LRR interface, sections "Candidate and hit streams"
and "Resets", sets these rules:

- The hit stream never waits for the candidate stream. A source that holds hits back for candidates
  can deadlock the block after a core reset alone.
- A source that leaves reset together with the core begins with one event without hits (a hit_empty
  beat) and the matching cand_empty beat. That cand_empty beat is dropped and counted in
  STATUS.dropped.
- core_rst_n and hresetn overlapping by at least one core_clk cycle make a full reset: both sources
  must start again from one event, as at power-on. With four or more core_clk cycles from the
  release of the earlier to the assertion of the later, measured at the pins, they are a core reset
  alone and hresetn alone, which keep the sources going. Keep the resets out of the band between,
  where either can happen.
- Drive core_rst_n from a register on core_clk, and count no candidate or hit beat and take no
  result at the first core_clk edge after it falls, because the withdrawal of cand_ready, hit_ready
  and res_valid can reach the ports after that edge (see "Port budgets").

With these rules the block pairs every candidate with its own event over any sequence of resets and
stalls. Its event lead (the interface, section "Event lead") holds hit_ready low while the hit stream
is three events ahead and cand_ready low while the candidate stream is two ahead. It drops a
candidate beat whose hits a core reset lost, or that the hit receiver discarded after it, once the
hit source pauses with no closed buffer to compare the beat with. So every accepted candidate is
finished without further traffic, and a stop completes after any sequence of resets within these
rules.
In traffic without a core reset the lead never changes what the ports do.

A break of the last two rules, or an upset of the lead's flip-flops, leaves the lead wrong until the
block measures it from its buffers and input register, at the latest at the next take. Until then
candidates can be dropped and buffers skipped, but no candidate is taken against another event's
hits. The interface gives the bound.

To start the block, release both resets, wait until STATUS.stopped reads 1, which needs no traffic
on either stream, write the wire positions, road words and CUT, and then write CTRL.run = 1. That write waits until the core has seen
run.

Port budgets
------------

The constraints (constraints/func.sdc) give each port group a budget against its clock. The budgets
are measured from the clock edge as it arrives at the block's registers, at their mean latency at
each corner, and not from the clock pin. Your logic at the other end of a port must therefore see
its clock edge when the block's registers see theirs, which is the tree latency (see "Clocks") after
the edge at the clock pin. The Liberty views carry that latency in their arcs.

On the layout of release 2.2 every port register sees the edge close to that mean. At ss the 304
core_clk port registers lie within 0.304 ns of the mean of 3.551 ns (u_hit_rx.store_din0[25] is
furthest, at 3.247 ns), and the 276 hclk port registers within 0.167 ns of the mean of 3.422 ns
(u_ahb.geometry_face[9], at 3.255 ns, sign-off of the release 2.2 run), against the 0.5 and 0.6 ns
that the sign-off allows. The margins in "Port margins" come from the same timing, with each
register at its own latency, so they already include these offsets, and the timing views follow the
flat block at every port (see "Views"). You need no allowance of your own as
long as you keep to the budgets.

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
is timed for recovery and removal at the AHB budget. It also crosses into core_clk at the event
lead's reset synchronizer, and that crossing is bounded at 20.0 ns from the bus edge, one hclk
period. The sign-off configuration names it as a reset crossing. core_rst_n is not timed to a
clock. Its wire inside the block to the synchronizer is bounded to 6.0 ns, and hold is not checked
on it.

A core reset also withdraws cand_ready, hit_ready and res_valid, through the synchronizer's clear,
the reset tree and the clears of the registers behind each port. constraints/reset_withdrawal.sdc
bounds each of these paths by the core_clk period less 0.4 ns of uncertainty, the port's output
budget and a 1.0 ns arrival of core_rst_n after the edge of the core_clk register that drives it.
The timer follows them only with clear arcs on, which that file turns on for the sessions that read
it, and the sign-off's timing, which reads the mode constraints alone, does not time them.
``make check-reset-withdrawal`` times them at each corner with the sign-off's parasitics, and the
timing views carry them as arcs from core_rst_n. The latest arrival is how late after a core_clk edge
core_rst_n may reach its pin for the withdrawal to leave the port within its output budget:

.. list-table::
   :header-rows: 1

   * - Port
     - Withdrawal at ss (latest arrival)
     - at tt
     - at ff
   * - cand_ready
     - 10.217 ns (none, -3.284 ns)
     - 5.251 ns (1.682 ns)
     - 3.444 ns (3.489 ns)
   * - hit_ready
     - 10.333 ns (none, -2.700 ns)
     - 5.316 ns (2.317 ns)
     - 3.482 ns (4.151 ns)
   * - res_valid
     - 7.480 ns (none, -1.247 ns)
     - 3.715 ns (2.518 ns)
     - 2.353 ns (3.880 ns)

The figures are those of make check-reset-withdrawal in the release 2.2 run, on its layout and the
parasitics that its sign-off extracted. At ss, aged, no arrival meets the budgets, and hit_ready's
withdrawal ends 10.333 ns after core_rst_n falls, so at the first core_clk edge after core_rst_n
falls the three signals can still read high at your registers. Count no candidate or hit beat and
take no result at that edge. The bound is missed and listed as open (README).

Two cases need care:

- hreadyout and hresp depend on hwdata[0] without a register between them, because the slave decides
  a CTRL write in its data phase. The path through the block has the AHB budgets at both ends
  (8.0 + 8.0 ns of the 20 ns period), and its slack is in "Port margins".
- scan_out[7] left the block straight from its chain-end gate, with no port buffer, on the layout
  rebuilt at f1666da. The flow now keeps a buffer of its own at every port but the two clocks, and
  the clock and global route stages stop if one is missing (4f660ba). In the routed netlist of the
  release 2.2 run every one of the 128 outputs, scan_out[7] included, is driven by its own output
  buffer. Keep the load of every output within the 20 fF.

Port margins
------------

The table gives the worst slack of each port group beyond its budget on the layout of release 2.2,
in the func mode, from the timing tables of the sign-off of the release 2.2 run
(timing/func/<corner>/sta.tsv under the sign-off's output folder). A hold margin of an input is how
much earlier than the edge your logic may change it. A hold margin of an output is how much hold
time your capturing register may ask for.

The figures were taken as follows. The tables hold the worst path to every endpoint with its
startpoint. An input's figure is the least slack among the endpoints whose worst path starts at a
port of the group, and an output's figure is the least slack among the group's output ports. The
setup column is read at ss_100C_1v60, which carries the aging, and the hold columns at each corner.
Because only each endpoint's worst path is kept, a port path to an endpoint whose worst path comes
from elsewhere is not seen, so an input figure can be better than the port's own worst path. The
hresetn row takes recovery and removal together with setup and hold to the reset synchronizers. Its
setup figure is the recovery check at the event lead's reset synchronizer
(u_event_lead.u_ahb_reset.meta), and its hold figures are removal checks at every corner. The
worst setup and hold paths to hreadyout and hresp start at hwdata[0] at every corner, so these two
outputs appear only in the last row.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, ss aged
     - Hold, ss
     - Hold, tt
     - Hold, ff
   * - candidate inputs
     - 2.513 ns
     - 0.548 ns
     - 0.308 ns
     - 0.157 ns
   * - hit inputs
     - 1.722 ns
     - 0.580 ns
     - 0.327 ns
     - 0.170 ns
   * - res_ready
     - 1.167 ns
     - 0.822 ns
     - 0.517 ns
     - 0.316 ns
   * - AHB inputs
     - 3.237 ns
     - 0.237 ns
     - 0.206 ns
     - 0.132 ns
   * - hresetn (recovery, removal)
     - 4.769 ns
     - 0.559 ns
     - 0.487 ns
     - 0.328 ns
   * - scan_in
     - 4.607 ns
     - 0.573 ns
     - 0.331 ns
     - 0.181 ns
   * - cand_ready
     - 2.512 ns
     - 1.856 ns
     - 0.928 ns
     - 0.557 ns
   * - hit_ready
     - 4.645 ns
     - 1.647 ns
     - 0.847 ns
     - 0.515 ns
   * - result outputs
     - 2.357 ns
     - 1.731 ns
     - 0.883 ns
     - 0.544 ns
   * - hrdata from registers
     - 2.471 ns
     - 2.061 ns
     - 1.063 ns
     - 0.669 ns
   * - hwdata[0] to hreadyout and hresp
     - 2.010 ns
     - 1.035 ns
     - 0.533 ns
     - 0.331 ns

res_ready has the least setup margin, 1.167 ns behind its 6.7 ns budget at ss aged (1.514 ns on
release 2.1), so your logic must not exceed that budget. The hit inputs follow, with 1.722 ns from
hit_valid into the event lead's register (1.928 ns). The candidate inputs read 2.513 ns, from
cand_valid into the candidate input register (3.809 ns, from cand_hits[57]). The least hold margin
at the ports is that of the AHB inputs, 0.132 ns (hwdata[31] into u_road_const3) at ff (0.110 ns on
release 2.1). The hit and candidate inputs have 0.170 ns (hit_addr[2]) and 0.157 ns (cand_hits[44])
there (0.152 and 0.153 ns), and the hwdata[0] path to hreadyout and hresp has 2.010 ns of setup
margin (1.748 ns).

The shift mode gives the same hold figures at the inputs, and does not time hresetn. scan_out,
which is constant in the func mode, has 1.346, 0.721 and 0.462 ns of hold in shift at ss, tt and ff.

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
STATUS.stopped until it reads 1 (accepted candidates are finished and their results sent first,
without further traffic: a candidate whose hits a core reset lost is dropped and counted in
STATUS.dropped), write the words, and write CTRL.run = 1. A stop never holds the bus, but it waits for res_ready, so
a stalled result sink keeps stopped at 0. Reads of WIRE and ROAD take two wait states at any time.
The core copies CUT when it starts, so every result uses the CUT in force at that start, except that
candidates accepted on a start whose copy an hresetn meets within three core_clk cycles may use
either CUT value.

Scan
----

Full scan stitches all 16,310 flip-flops into eight chains, chain n from scan_in[n] to scan_out[n].
In functional use you hold scan_en and test_mode at 0. For a test you set test_mode to 1, which
bypasses the reset synchronizers so that core_rst_n acts directly and also clears the event lead.
With scan_en at 1 every chain shifts on both clocks driven in phase at 25 MHz, while you hold both
resets released, because both reach flip-flops of the chains. Each chain end is gated with scan_en,
so scan_out holds 0 in functional use. Shifting writes the SRAMs at random addresses, so write the
wire positions and road words again after any scan operation.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length
     - Clocks
   * - 0
     - 2,038 flip-flops
     - hclk flip-flops first, then core_clk, through the lockup latch
   * - 4
     - 2,038 flip-flops
     - core_clk
   * - 1, 2, 3, 5, 6 and 7
     - 2,039 flip-flops each
     - core_clk

The scan stitch log of the release 2.2 run gives 16,310 flip-flops in eight chains of 2,038 to 2,039
and one lockup latch. make check-scan-shift, in the release run on its routed netlist, shifted all
eight chains at 25 MHz and found the lengths in the table. The event lead's six flip-flops (the
lead, its clear register and its hresetn synchronizer) are on the chains. A full load takes 2,039
shift cycles, 81.56 us at 25 MHz.

The one lockup latch, scan_lockup_0 (sky130_fd_sc_hd__dlxtn_1 in the routed netlist of the release
2.2 run), sits in chain 0 where it passes from hclk to core_clk flip-flops. It is open while hclk is
low and gives the first core_clk flip-flop half a cycle of hold. It adds no shift cycle. Capture
with scan_en at 0 and test_mode at 1 is not timed as a mode of its own, and core_rst_n acting
directly in test mode is not timed in either mode, so keep core_rst_n released while you clock the
chains.

Supplies
--------

The block has one supply pair, VDD and VSS, nominally 1.8 V. Its supply pins are the met5 straps of
its grid, which run east-west across the whole core. The figures follow from flow/pdn.tcl of
4f660ba, which centres the straps on met5 tracks with a grid offset of 14.62 um from the core's
lower edge (10.88 um), and match the routed DEF of the release 2.2 run.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch
     - Centres
     - Extent
   * - VSS
     - 76 on met5
     - 4.0 um
     - 27.2 um
     - y 25.50 to 2,065.50 um
     - x 10.12 to 3,106.84 um
   * - VDD
     - 75 on met5
     - 4.0 um
     - 27.2 um
     - y 39.10 to 2,051.90 um
     - x 10.12 to 3,106.84 um

VSS and VDD straps alternate every 13.6 um, starting with VSS at the south. The met5 track midway
between two neighbouring straps (y 32.30 um plus multiples of 13.6 um) is kept for the clock trunks,
which are 3.2 um wide there and keep 3.2 um from both straps. No other met5 wire fits between the
straps, and signal nets keep to met1 to met4, so the layout of release 2.2 has met5 wires besides
the straps only on the trunks, 9,013 um of them (clock trunk check in the route stage of the release
2.2 run). Under the straps the grid has met4 straps (1.6 um at 27.14 um) and met1 rails, and the
met5 straps drop onto the macros' own met4 stripes. None of these lower layers is a pin.

The abstract obstructs li1 and met1 to met4 over the whole outline. Its met5 obstruction is cut into
bands between the straps (flow/handoff.tcl), so met5 stays open along every strap over the full
width of the die, from the west edge to the east edge, while the trunk lanes stay covered. In the
release 2.2 run, check-view-pins finds both ends of each of the 175 met5 wire pieces of its layout
under that obstruction. Your grid therefore meets the block on its met5 straps, running met5 onto
each strap from the block edge across the 10.12 um between the die edge and the strap end. Your met5
must not enter the bands between the straps.

The sign-off of the release 2.2 run gives the workload's power at tt_025C_1v80 on the layout of
release 2.2, with 5 mW for each SRAM macro, as follows (143.79 mW on release 2.1, with 34.10 mW in
the clock network). The 216,684 decap cells add 0.7 uW of leakage. The total misses the workload
power goal of 143 mW.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - clock network
     - 34.80 mW
   * - registers
     - 24.99 mW
   * - other logic
     - 33.12 mW
   * - SRAM macros
     - 50.96 mW
   * - total
     - 143.88 mW

The block holds decap cells for the charge that its clock tree and registers draw at each core_clk
edge, sized so that the droop between VDD and VSS stays within 5% (90 mV) of the nominal 1.80 V
(Yecla-LRR specification, "Decoupling"). On the layout of release 2.2, 216,684 decap cells give 8.13
nF at ss_100C_1v60, the specification's figure (decap stage log of the release 2.2 run). The cells
of the block are timed at 1.60 V, 11% below nominal. With the block's own static drop and droop at
about 5.1%, your grid, package and regulator must keep the supply at the block's straps within about
6% of nominal, static drop on both rails included.

The chip's static IR budget is 3% on each rail. On the layout of release 2.2, with the 4.0 um
straps, at the workload's power, the block's own grid drops 0.482 mV on VDD (0.027%, at
u_hit_store1) and 0.520 mV on VSS (0.029%, at u_hit_store0), about 1.0% of the budget, so about
2.97% is left to the chip grid (IR drop analysis of the sign-off of the release 2.2 run). The drop
was computed with every strap held at its ideal voltage, so your grid must feed every strap. The
drop added by the chip's connection to the straps is not measured yet.

Spare cells and metal-only fixes
--------------------------------

The layout carries clusters of spare cells, so that a functional fix after tape-out can change the
metal layers alone (Yecla-LRR specification, "Spare cells"). Each cluster holds two inverters, two
NAND2, a NOR2, an AND2, an XOR2, a MUX2, an sdfxtp_1 and an sdfrtp_1 flip-flop and a clkbuf_4, all
named spare_xCCyRR_ROLE, with four tie cells (spare_xCCyRR_tie0 to tie3) that hold their inputs.
Every register of the block lies within 200 um of a cluster (make check-spare-cells). In the release
2.2 run the check finds 154 clusters of 2,310 cells on the routed DEF and no register more than
182.9 um from one.

A metal-only fix is a stage of its own (make fix, flow/fix.tcl) on the released routed database.
It reads the spares that it uses and their connections from the script that FIX_CELLS names, finds
the nets of the design that they join by query, disconnects the spares' inputs from their tie nets
and connects them, and their outputs, to the logic. Where a spare takes over an existing net, the
old driver moves to a new net. No cell is added, moved, resized or removed. The stage then takes the
wiring off every net that it touched, holds every other net's wiring as fixed shapes, routes the
touched nets alone in a global and a detailed route, and joins their new wiring to the routed DEF
(flow/fix_splice.py, which fails if any other net or any cell differs from the release).

With FIX=1 the fix's layout becomes the final one, from which the GDS and the views are written.
FIX_SDC names the constraints that the fix adds to constraints/func.sdc, and SIGNOFF_CONFIG the
fix's own sign-off configuration. That configuration includes the same limits, names the netlist of
the changed RTL for the equivalence check, and compares the fixed layout with the released one:

.. code-block:: toml

   [frozen]
   start = "$flow/8_route.def"
   keep = ["base_layers", "pins", "outline"]
   reason = "the fix reconnects spare cells of the release in metal alone"

A metal-only fix changes no spare in the base layers, and the check fails an except entry that
matches no change, so the section names none.

A fix must also keep to these rules:

- A spare that taps a net far from the net's driver adds wire and input load to that driver, which
  can break the 1.0 ns transition limit on a weak driver (an xor2_1 reaches it at about 30 fF). Take
  such a tap through a buffer near the driver, such as the clkbuf_4 or an inverter pair of the
  nearest cluster. A flip-flop's output or an XOR that drives loads in other clusters needs one too.
- Free an input by disconnecting it from its tie net. The other inputs stay on that net. A NAND2
  used as an inverter takes its second input from the high output of its cluster's tie0, tie1 or
  tie2, which no spare uses.
- A spare flip-flop stays off the scan chains, with its scan enable tied low, unless the fix also
  cuts a chain and stitches it in. Its clock goes to a leaf net of its clock that carries the enable
  the register needs (a gated leaf net, or a leaf of the free clock). An sdfrtp_1 takes the
  asynchronous reset of the domain whose clock it takes, as the other registers of that domain,
  unless the fix's function asks for another, as release 1.7's event lead did.
- The spares are marked dont-touch. Lift that on the cells that the fix uses.
- A spare whose pin the wiring of another net covers has no access point. Take the same role from
  the next cluster.
- A fix that needs a new site, before tape-out, removes decap cells first. The decaps are placed
  with status FIRM and have no signal pins, so removing some leaves the rest of the layout as it is.
  Recount the capacitance against the specification's figure after such a fix.

Release 1.7 was such a fix, which built the event lead from 41 spares on release 1.6's layout.
Since release 2.0 the lead is in the RTL, with its flip-flops on the scan chains, and the layout uses
no spare.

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
     - worst face register slack 11.252 ns with every read at 13 times its typical delay (make
       check-face-hot in the release 2.2 run, on its layout and the parasitics that its sign-off
       extracted)
   * - hot write on the hit stores
     - hit_ready falls for one cycle after every hit written, so a hit store is written at most
       every second core_clk cycle (26.7 ns)
     - no figure, because the kit gives no hot view of a write

The sign-off knows the macros' power only from their typical view and the 5 mW each that the limits
give, so power and IR drop are estimates too.

Views
-----

``make handoff`` writes the views under build/flow/handoff from the routed layout and streams its
GDS beside them. The target stops if a constraint file names a path from the root or sources a file.
``make check-views`` then compares the views with each other and with the layout (Yecla-LRR checks,
sections "Hand-off pins", "Timing views" and "GDS and abstract"), and ``make signoff`` runs both.
None of the views is committed, so run ``make handoff`` before you take them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use it for
     - Target
   * - GDS
     - build/flow/yecla_lrr.gds
     - chip assembly and DRC
     - make handoff, make gds
   * - LEF abstract
     - build/flow/handoff/yecla_lrr.lef
     - floorplan and routing of the chip: outline, signal pins, VDD and VSS on the met5 straps,
       antenna data, obstructions with met5 open along the straps
     - make handoff
   * - pin order
     - flow/pin_order.txt (committed)
     - the side, layer and order of every signal pin, from which the layout places them. Change
       pins here, not in the abstract.
     - read by the pins stage
   * - netlist
     - build/flow/handoff/yecla_lrr.v
     - gate-level simulation and flat timing. It has no supply pins.
     - make handoff
   * - netlist with supply pins
     - build/flow/handoff/yecla_lrr_supply.v
     - chip LVS. It holds every cell of the layout that has devices, taps, decap cells, antenna
       diodes, spare cells and the SRAM macros included, with VPWR and VPB on VDD, VGND and VNB on
       VSS, and the macros' vccd1 on VDD and vssd1 on VSS. The fill cells sky130_fd_sc_hd__fill_1,
       _2, _4 and _8 are left out, because they hold no devices.
     - make handoff
   * - SPEF
     - build/flow/handoff/yecla_lrr.spef
     - flat timing with the netlist. It is one extraction, not one per corner.
     - make handoff
   * - Liberty, slow aged
     - build/flow/handoff/yecla_lrr_slow.lib
     - chip setup at ss_100C_1v60, with the block's aging inside its checks. Apply the corner's
       derates to the instance.
     - make handoff
   * - Liberty, fast fresh
     - build/flow/handoff/yecla_lrr_fast.lib
     - chip hold at ff_n40C_1v95. Apply the corner's derates to the instance.
     - make handoff
   * - SDC, resolved
     - build/flow/handoff/yecla_lrr_func_slow.sdc, yecla_lrr_func_fast.sdc,
       yecla_lrr_shift_slow.sdc, yecla_lrr_shift_fast.sdc
     - timing of the block on its own netlist and SPEF, in each mode at each corner. Each file is
       resolved, with the port budgets on this layout's reference registers, the corner's derates
       written out, and no sourced helper or path of this machine.
     - make handoff
   * - SDC, model
     - build/flow/handoff/model_slow.sdc, model_fast.sdc
     - the functional constraints, without the port driving cells, from which each timing view was
       written
     - make handoff
   * - SDC, source
     - constraints/func.sdc, constraints/shift.sdc
     - the project's own constraints. They read the corner from the environment and source a helper
       of the sign-off, so use the resolved files outside the project.
     - none

Each timing view and each resolved constraint file is written in a session of its own for its
corner, so that no other corner's delays reach it. Both views are made in the func mode. Scan shift
has no timing view, and you time it with the shift constraints on the netlist and SPEF. There is no
typical view.

The Liberty views hold the block's derates in their setup and hold checks, but not in their
clock-to-output arcs, which carry no derate, as the arcs of any library cell. You must therefore
time the block's instance with the corner's cell derates, as you time your own cells: 0.95 early at
both corners, and 1.1025 late at the slow corner (aging on top of on-chip variation, see
constraints/func.sdc) or 1.05 late at the fast one. Without them every clock-to-output reads about
9% optimistic at the slow corner. On the layout of release 2.2 the slow view with the derates gives
res_offset[4] 7.425 ns after the core_clk edge at the pin, against 7.414 ns in the flat block with
aging and 7.065 ns without it (check-view-timing in the release 2.2 run). The check does not time the view without derates, so this layout gives no figure for the
error you would make without them.

The views are written with the inputs of a gate that carry one signal timed one by one, as the
sign-off's timer and the view check time them. The layout tool's own timer can time such inputs as
switching together, which is faster. With that setting the slow view of the release 1.3 layout gave
hrdata[1] an earliest clock to output of 5.766 ns instead of 5.863 ns, and the check failed
(Yecla-LRR checks, "Timing views"). If your timer also times such inputs together, expect hrdata[1]
up to 0.1 ns earlier at the slow corner than the view gives. That difference has not been measured
on any later layout. Its hold margin at your register is far larger (see "Port margins").

The hand-off checks (Yecla-LRR checks, "Hand-off views") gave these results on the hand-off views
of the release 2.2 run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-view-pins
     - 332 signal pins on 4 sides in the order of the file in both the abstract and the DEF, 151
       supply straps open, all 175 met5 wire pieces (all of them on the trunk) under the
       obstruction at both ends
   * - check-view-timing
     - 633 figures at each corner; the slow model within 22 ps of the flat block (hrdata[27]
       latest) and the fast within 2 ps (hrdata[18] earliest)
   * - check-view-arcs
     - both views have arcs from core_rst_n to cand_ready, hit_ready and res_valid
   * - check-view-gds
     - 334 pins with 483 shapes and their labels, outline 3,116.96 x 2,078.08 um
   * - check-view-supply
     - 379,176 instances with devices in the layout, the supply netlist and the hand-off netlist
       alike (193,172 fill cells left out), 385,093 signal pins on the same nets, 1,397,884 supply
       pins on VDD and VSS

The timing views carry the core reset's withdrawal as arcs from core_rst_n to cand_ready, hit_ready
and res_valid (see "Port budgets"). The model is written with clear arcs on, but every clear arc is
disabled except those of the core reset synchronizer and of the ten registers that its tree clears
behind those three ports, so no other clear reaches the model. The view check compares clock-to-output
figures, and leaves the paths from core_rst_n out of them, because the flat block is timed without
clear arcs, as the sign-off times it.

The timing check lists the setup figures of scan_in[0] and hresetn without comparing them, because
each is set by a crossing to the other clock under a bound that ignores clock latency, which the
view holds inside its arcs. The chain head behind scan_in[0] is an hclk flip-flop. hresetn's figure
is set by its crossing into core_clk, which reaches only the event lead's reset synchronizer and is
bounded at 20.0 ns (see "Port budgets"). In the slow view of the release 2.2 run they read -0.547 ns
against 2.405 ns flat for scan_in[0] and 1.383 ns against 3.360 ns for hresetn, and in the fast view
-0.204 against 0.951 ns and 0.269 against 1.321 ns. Time those two inputs on the netlist and SPEF,
not on the view.
