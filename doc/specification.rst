Yecla-LRR specification
=======================

Yecla-LRR resolves the left-right ambiguity of the eight drift-tube hits of a track candidate and
finds at most one outlier hit among them. It takes candidates from the track finder on the west
side, evaluates the straight-line fit of every sign pattern of the full hit set and of the eight
sets that leave one hit out, and sends the best pattern, the dropped hit, the two line parameters
and the chi-square to the track output serializer on the east side. Wire positions, road constants
and the chi-square cut are loaded over a 32-bit AHB-Lite slave on the south side.

The block is one flat level, ``yecla_lrr``, in sky130hd. core_clk runs at 75 MHz (13.333 ns) and
hclk at 50 MHz. Ports, registers and the order of events at them are in the Yecla-LRR interface
document. This document gives the function, the arithmetic bit for bit, the units, the cycle
budget, the floorplan and the clocking.

Operation
---------

The hit receiver writes each event's hits into one of two hit stores. Fetch takes each candidate,
reads its eight hit words from the event's hit store, the eight wire positions by straw ID and the
128-bit road word by road ID, and fills one of two candidate records. Setup builds, for the full hit
set and then for each of the eight sets that drop one hit, the increment table T, the start state of
every lane and the parameter steps. The pattern lanes walk every sign pattern of each set in Gray
order, one flip per cycle, and keep their best pattern. The merge picks the best pattern over lanes
and sets, applies the cut and sends the result.

Sets are walked in a fixed order: the full set, then drop-one sets 0 to 7. Every set is walked,
whether or not it is usable (section "Drop-one sets"), so the walk takes the same number of cycles
for every candidate.

Arithmetic
----------

All quantities are integers. ``rnd(x, s)`` is ``(x + 2^(s-1)) >> s`` with an arithmetic shift for
s >= 1, and ``x`` for s = 0. Each named quantity is computed exactly from the stored values of its
operands, rounded where the table says, and then stored in its width in two's complement. For valid
inputs (below) no stored value leaves its width. For other inputs a value wraps at its width, and
the reference model does the same, so the result is still defined bit for bit.

Units: positions and radii are in position units (LSB). Chi-square and T, y values are in LSB^2.

Inputs of one candidate, for layers i = 0 to 7:

- r_i, the drift radius (hit word bits 9:0), unsigned, 10 bits.
- p_i, the wire position of the hit's straw (wire word bits 15:0), unsigned, 16 bits.
- z_i (signed 7 bits) and w_i (unsigned 3 bits) from the road word, and the road's K (24 bits) and
  E (5 bits). The covariance of the line fit is C = k adj(F) with F = A^T W A and k = K 2^-(E+23).

Road part
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Stored width
   * - S0, S1, S2
     - sum of w_i, of w_i z_i and of w_i z_i^2
     - u6, s13, u18
   * - Q_ik
     - S2 - S1 (z_i + z_k) + S0 z_i z_k
     - s21
   * - M_ik (i <= k)
     - (i = k ? w_i 2^28 : 0) - rnd(32 w_i w_k Q_ik K, E). M is symmetric, M_ki = M_ik. Units 2^-28.
     - s32
   * - c0_i, c1_i
     - rnd(32 w_i (S2 - S1 z_i) K, E) and rnd(32 w_i (S0 z_i - S1) K, E). Units 2^-28.
     - s32, s32

M is the weighted residual operator W - W A C A^T W, and (c0_i, c1_i) is column i of C A^T W, the
weight of hit i in the fitted line.

Full set
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Stored width
   * - P
     - floor((min + max) / 2) of p_i over the layers with w_i > 0; 0 when no layer is live
     - u16
   * - u_i
     - p_i + r_i - P, the all-plus coordinate relative to P
     - s18
   * - v_i
     - rnd(sum over k of M_ik u_k, 20), (M u)_i in units of 2^-8
     - s28
   * - y0_i
     - rnd(2 r_i v_i, 8)
     - s31
   * - c0
     - rnd(sum over i of v_i u_i, 8), the chi-square of the all-plus pattern
     - s35
   * - T_ik (i <= k)
     - rnd(4 r_i r_k M_ik, 28)
     - s26
   * - theta0, theta1
     - rnd(sum over i of c0_i u_i, 20) and rnd(sum over i of c1_i u_i, 20). Units 2^-8.
     - s32, s32
   * - d0_k, d1_k
     - rnd(2 r_k c0_k, 20) and rnd(2 r_k c1_k, 20), the parameter step of hit k. Units 2^-8.
     - s32, s32

The reference P keeps u small. The fit never works on absolute wire positions, and the rounding of
M costs at most 8 LSB^2 of chi-square for any valid candidate, wherever the road lies.

Drop-one sets
~~~~~~~~~~~~~

Drop-one set j leaves out hit j. It is a rank-one downdate of the full set, always from the full
set's stored values.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Stored width
   * - usable_j
     - w_j > 0 and M_jj >= M_MIN, with M_MIN = 2^24 (0.0625)
     - 1
   * - R_j
     - usable_j ? floor(2^52 / M_jj) : 0. Units 2^-24.
     - u29
   * - G_i
     - rnd(2 r_i M_ij, 16). Units 2^-12.
     - s27
   * - H_i
     - rnd(G_i R_j, 24). Units 2^-12.
     - s31
   * - T'_ik (i <= k)
     - 0 if i = j or k = j, else T_ik - rnd(G_i H_k, 24)
     - s26
   * - y0'_i
     - 0 if i = j, else y0_i - rnd(H_i v_j, 20)
     - s31
   * - U
     - rnd(v_j R_j, 24). Units 2^-8.
     - s32
   * - c0'
     - c0 - rnd(v_j U, 16)
     - s35
   * - Z0, Z1
     - rnd(c0_j R_j, 24) and rnd(c1_j R_j, 24). Units 2^-28.
     - s36, s36
   * - d0'_k, d1'_k
     - 0 if k = j, else d0_k - rnd(Z0 G_k, 32) and d1_k - rnd(Z1 G_k, 32)
     - s32, s32
   * - theta0', theta1'
     - theta0 - rnd(Z0 v_j, 28) and theta1 - rnd(Z1 v_j, 28)
     - s32, s32

A set that is not usable has R_j = 0. Its table is then the full set's with row and column j cleared.
Its lanes walk it like any other set, and the merge ignores it. M_jj is zero for a masked layer and
small for a layer that the fit hardly constrains, and the set is skipped in both cases. The
downdate divides only by M_jj, never by T_jj, which is zero for a zero radius.

Patterns and the walk
~~~~~~~~~~~~~~~~~~~~~

A pattern x has x_i = 1 where hit i is taken on its minus side, u_i(x) = u_i - 2 r_i x_i. With the
table of a set (T, y0, c0), its chi-square and y values are

::

    chi2(x) = c0 - 2 sum_k x_k y0_k + sum_i sum_k x_i x_k T_ik      (s35)
    y_i(x)  = y0_i - sum_k x_k T_ik                                  (s31)

Flipping hit k from x_k = 0 to 1 adds T_kk - 2 y_k(x) to chi2 and subtracts column k of T from y.
Flipping it back from 1 to 0 adds T_kk + 2 y_k(x) and adds the column. In integer arithmetic the
chi-square of a pattern does not depend on the path that reached it.

Gray index g maps to the pattern bits b = g xor (g >> 1). In the full set, Gray bit n is hit n and
there are N = 256 patterns. In drop-one set j, Gray bits 0 to 6 are the other seven hits in
ascending layer order (bit n is hit n for n < j and hit n + 1 otherwise), hit j is never flipped,
and N = 128.

Lane L of LANES walks the Gray indices from floor(L N / LANES) to floor((L + 1) N / LANES) - 1. Its
first pattern is given by its start state, which setup computes from the closed form above. Each
later cycle it moves from index g to g + 1 by flipping the Gray bit that is the lowest set bit of
g + 1. The lane keeps the first pattern of least chi2(x) that it visits (a later pattern replaces
the best only with a strictly smaller signed value).

Valid inputs
~~~~~~~~~~~~

A candidate is valid when its road is valid, and the wire positions of its live layers (w_i > 0)
span at most 14,336 units (28 straws). A road is valid when at least two live layers have different
z, k = K 2^-(E+23) equals 1/det(F) within a relative 2^-24 (K rounded to the nearest), and every |c0_i| and |c1_i| is below 8
(the line's origin z = 0 lies near the live layers). For valid inputs:

- |u_i| < 2^13 on live layers, so every pattern's chi-square is at most S0 (2^14)^2 < 2^34, which
  fits s35 with the rounding below zero.
- |(M u)_i| is at most sqrt(w_i chi2) < 2^18.3, so |y_i| < 2^11 x 2^18.3 and fits s31, and
  |v_i| < 2^26.3 fits s28.
- |M_ik| <= sqrt(w_i w_k) <= 7, so |T_ik| <= 4 x 1023^2 x 7 < 2^25 fits s26. The downdated values
  are those of a subset, with the same bounds.
- R_j <= 2^28, so |H_i| < 2^30 and |Z| < 2^35.

Because k, M, v, chi2(0), y0 and T are each rounded, the chi-square of an exact track lies within
about 512 LSB^2 (two res_chi2 units) of zero, and can be below zero. The largest terms are the
rounding of k (at most 2^-24 of the weighted sum of u^2, below 180 LSB^2) and of v (below 128 LSB^2
in c0). The chi-square is carried signed, and nothing saturates before res_chi2. A CUT below about 3
can therefore reject exact tracks.

Selection
---------

For each set, the merge takes the best over the lanes, a lower lane winning a tie. Since a lower
lane walks lower Gray indices, the winner is the first pattern of least chi-square in Gray order.
Over the drop-one sets, only usable sets count, and an earlier set wins a tie. For valid inputs the
result therefore does not depend on LANES. For other inputs a y value can wrap at 31 bits, and the
walk, which then differs from the closed form, can depend on where each lane starts.

.. list-table::
   :header-rows: 1

   * - Condition
     - Result
   * - (chi2_full >>> 8) <= CUT, or no drop-one set is usable
     - the best full-set pattern, res_dropped = 0000
   * - otherwise
     - the best pattern of the best usable drop-one set j, res_dropped = 1 followed by j

Then, with chi2 and x the chosen pattern's values and theta(x) = theta(0) - sum over x_k = 1 of d_k
of its set:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - res_signs
     - x (the sign bit of a dropped hit is 0)
   * - res_chi2
     - chi2 >>> 8, clamped to 0 and 2^24 - 1
   * - res_pass
     - (chi2 >>> 8) <= CUT, signed against the unsigned CUT
   * - res_offset
     - rnd(theta0(x), 8) + P, clamped to 0 and 65,535
   * - res_slope
     - rnd(theta1(x), 4), clamped to -32,768 and 32,767

Cycle budget
------------

One candidate walks 256 + 8 x 128 = 1,280 patterns. The walk of a set takes ceil(N / LANES) cycles,
the longest lane's share. The table gives the figures that the unit benches and the top-level
bench measure at LANES = 4, with the five-lane figures for comparison.

.. list-table::
   :header-rows: 1

   * - Step
     - LANES = 4
     - LANES = 5
   * - Candidate accepted to rec_road_valid, to rec_valid
     - 6, 24
     - 6, 24
   * - rec_valid to the full set switched in (road part started at rec_road_valid)
     - 43
     - 43
   * - Walk of the full set
     - 64
     - 52
   * - Walk of the eight drop-one sets (each table built in 27 steps)
     - 256
     - 208 and up to 16 stall cycles
   * - End of the last set to res_valid
     - 6 to 7
     - 6 to 7
   * - Latency, accepted to res_valid (limit 400)
     - 395 (bench, latency run)
     - 349
   * - Sustained cycles a candidate (limit 360)
     - 337 (bench, workload run)
     - about 301

Setup builds each drop-one table while the lanes walk the set before it, and the next candidate's
road part and full-set table while they walk the last drop-one sets. A switch between sets costs
no lane cycle at four lanes: at the switch the read bank loads the fill bank in one cycle and each
lane loads its start state. Back-to-back candidates therefore cost the walk of 320 cycles and the
part of the next full-set build that the walk does not hide. At 75 MHz, 337 cycles a candidate is
222,600 candidates/s.

Setup uses four pipelined multipliers, which every product of the tables shares in a fixed
schedule, and one radix-4 divider for the reciprocals, each divided just before its set is built.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Content
     - Port 0 (read-write)
     - Port 1 (read)
   * - u_hit_store0, u_hit_store1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - event buffer 0 and 1
     - hit receiver writes, core_clk
     - fetch reads, core_clk
   * - u_wire_pos0, u_wire_pos1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - wire positions of straws 0-511 and 512-1023
     - AHB, hclk
     - fetch reads, core_clk
   * - u_road_const0 to u_road_const3
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - slice 0 to 3 of the 128-bit road word of roads 0-255
     - AHB, hclk
     - fetch reads, core_clk

The macros have only a typical Liberty view, and read data comes 0.38 to 0.53 ns after the falling
edge. The kit's older 32x256 macro reads 13 times slower in its 100 C view, which would be about
6.9 ns here, more than the half cycle (6.67 ns) that a read at core_clk would leave. Every port-1
read therefore takes two cycles. The read clock of each macro passes through its own clock gate,
which opens only in the first cycle of a read slot. The read data is registered at the macro's read
face, with no logic in front of the flop, at the rising edge that ends the slot, 1.5 cycles after the
falling edge. The path from the macro clock to the face register is a two-cycle path. Its exception
is proved by a testbench assertion that no face register loads in a cycle whose previous edge
clocked its macro.

Port 0 of the geometry macros runs on hclk. An AHB geometry read registers the address, reads on the
next edge and registers the data at the macro face on the edge after, so it takes two wait states.
Geometry crosses into core_clk only inside the macros, and the stop handshake keeps writes and
core reads apart.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Uncertainty (hold, setup)
     - Logic
   * - core_clk
     - 13.333 ns
     - 40 ns
     - 0.05 ns, 0.4 ns
     - everything but the AHB slave, the registers and geometry port 0
   * - hclk
     - 20 ns
     - 40 ns
     - 0.05 ns, 0.6 ns
     - AHB slave, registers, geometry port 0

The clocks are asynchronous in the func mode. Signals cross only through two-stage synchronizers
and as held data (CUT, copied when the synchronized run rises). CTRL.run, stopped and the Gray-coded
counters pass through lrr_sync. The core reset state enters hclk through lrr_reset_sync, and so does
hresetn into core_clk at the event lead. lrr_reset_sync asserts at once, releases after two edges
and is bypassed in test mode. Each crossing is bounded by the core_clk period, except hresetn into
core_clk, which is bounded at 20.0 ns, one hclk period from the bus edge at which it is released.
In the shift mode both clocks are driven in phase at 25 MHz and are timed as synchronous, and a chain that passes from hclk to core_clk flops goes through
a lockup latch.

Aging is modelled at the slow corner (ss_100C_1v60) by a late cell derate of 1.05 x 1.05 = 1.1025,
OCV and aging together. All other derates are 0.95 early and 1.05 late, on cells and nets, and the
macros, which have a typical view only, get 10% on top. Hold is met at every corner, fresh.
Transition is limited to 1.0 ns on data paths and 0.5 ns on clock paths. The clock trees are designed
to 0.45 ns at every pin (drivers, gates and clock pins) at ss_100C_1v60 with extracted parasitics, so
that a chip-level extraction, which sees the block's trunk next to the chip's own wiring, or a later
ECO can add some tens of picoseconds and still keep the limit.

Sizing
------

LANES is 4 or 5. The architecture's estimate of 36,000 cells assumed 16-bit table entries, 18-bit
y values, 18 x 18 multipliers and a 64-road record. The arithmetic above is exact to its stated
widths for every valid input, needs products up to 36 x 32 bits and carries y in 31 bits and the
chi-square in 35, so the block is larger. The first synthesis at four lanes gave 152,287 cells, of
which setup held about 95,000 with eight multipliers. Setup was then rebuilt around four shared
multipliers with the same results bit for bit.

.. list-table:: Synthesized cells at LANES = 4 (ss_100C_1v60, before scan)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - input (candidate input, event buffers, hit receiver)
     - 578
     - 224
   * - fetch
     - 2,205
     - 1,057
   * - setup
     - 54,921
     - 10,147
   * - lanes, four
     - 21,332
     - 2,400
   * - merge
     - 9,121
     - 2,190
   * - AHB slave and configuration
     - 419
     - 310
   * - top level
     - 246
     - 2
   * - total
     - 88,822
     - 16,330

Five lanes add one lane (about 5,200 cells) and about 3,500 cells of start-state logic in setup.
Four lanes bring the total nearer the architecture's 36,000, and meet the latency (395 of 400
cycles) and the rate (337 of 360), so LANES is 4. The planned size is corrected to the measured
88,800 cells, which is 2.5 times the architecture's estimate, and the core grows with it at 48%
utilization (section "Floorplan"). Clock gates inferred by synthesis in the setup and merge units
later removed about 11,000 cells (see Inferred clock gates). The outline stays as it was frozen.
Release 2.2, with the event lead in the RTL and synthesis at high effort, comes to 80,445 cells and
16,310 flip-flops, 52 cells of them in the lead's own unit (runs/rtl_freeze.rst, and for the lead's
unit the synthesis unit counts of the release 2.2 run).

Floorplan
---------

The macros stand in two rows along the north and south edges of the core, with the logic band
between them. The north row is mirrored (MX) and the south row unrotated (R0), so each macro's read
data (dout1) and read clock face the band, and its write data, write mask and port-0 read data face
a 50 um channel along the die edge. Each row holds, from the west, a hit store, a wire-position
macro and two road-constant macros, with 60 um gaps and a 60 um channel at the west edge.

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
   * - north (MX)
     - u_hit_store0, u_wire_pos0, u_road_const0, u_road_const1
   * - south (R0)
     - u_hit_store1, u_wire_pos1, u_road_const2, u_road_const3

One row is 60 + 683.1 + 60 + 683.1 + 60 + 479.8 + 60 + 479.8 = 2,565.8 um long, which leaves the
east end of the band free of macros for the merge and the result pins. The hit write bus runs from
the west pins around the hit stores into both edge channels, and the AHB bus runs from the south
pins into both edge channels through the gap between the wire-position and road-constant macros.

The band holds, from the west, the input units, fetch along the hit-store and wire-position faces,
setup along the road-constant faces with the table banks in the middle, the lanes around the banks,
and the merge at the east end. The AHB slave and the configuration registers sit at the south side
of the band near their pins. Placement blockages keep standard cells out of the gaps and the edge
channels, except the registers and buffers that serve macro pins there. The read address pins lie
on three faces of each macro and the port-0 controls on its west face, so every gap and channel
carries macro routes.

The die is a rectangle of aspect ratio 1.5 with its long side east-west. At RTL freeze its core is
sized to 48% utilization, counting standard cells (taps, tree and repair buffers included) and
macros. The macros cover 1.902 mm2. With a cell area A_cells in mm2, the core area is
(1.902 + A_cells) / 0.48 and its width is the square root of 1.5 times that. The flow prints the
derivation from the synthesized area, and runs/ records the result.

Power grid
----------

The grid has met1 rails, met4 vertical straps and met5 horizontal straps, on the nets VDD and VSS.
The met4 straps are 1.6 um wide at a pitch of 27.14 um for each net. The met5 straps are 4.0 um wide
at a pitch of 27.2 um for each net, so that a VDD and a VSS strap alternate every 13.6 um, and they
are centred on met5 tracks to leave a lane for the clock trunk between each pair (see Trunk wiring).
The met4 straps stop at the macro halos, because the macros use met4 over almost their whole width.
The met5 straps run over the macros and drop vias onto each macro's vccd1 and vssd1 stripes (met4).
The block's power pins are its met5 straps. Static IR drop is at most 3% on each rail at the
workload's power, with 5 mW for each SRAM macro.

Decoupling
~~~~~~~~~~

The clock tree, the registers and the SRAM macros draw their charge within about a nanosecond of
each core_clk edge, faster than the chip's supply network can follow, so the block must hold that
charge in its own decoupling capacitance. The macros take their supply from the same met5 straps as
the logic, and each macro draws the charge of an access at the edge that clocks it. The charge of a
load is its power over 1.80 V x 75 MHz:

.. list-table:: Charge drawn at each core_clk edge
   :header-rows: 1

   * - Load
     - Power (mW)
     - Charge a cycle (pC)
   * - clock tree (clock group, release 1.5 sign-off)
     - 34.16
     - 253.0
   * - registers (sequential group, release 1.5 sign-off)
     - 24.62
     - 182.4
   * - SRAM macros, eight at the 5 mW of the IR limit
     - 40.00
     - 296.3
   * - total
     - 98.78
     - 731.7

The charges of the logic and of the macros are both taken at 1.80 V, the supply at which their power
is given. The sign-off gives the power groups at tt_025C_1v80, and the 5 mW of a macro rests on its
typical view, which is the only view it has. A switched charge is the switched capacitance times the
supply, so at a lower supply the charge is smaller and 1.80 V gives the largest figure. The
combinational logic (32.18 mW) draws its charge over the rest of the cycle and is not counted.

The dynamic droop budget is 5% of 1.80 V, which is 90 mV between VDD and VSS at a cell. The slow
corner's library is characterized at 1.60 V, 11% below the nominal supply, and every cell must see at
least that. The block's own static drop is 0.03% on each rail (release 1.5 sign-off), so the block
takes about 5.1% with the droop, and about 6% is left for the chip's grid, package and regulator.
The static limit of 3% a rail covers the chip's grid and the block together, so the chip must keep
its static drop on both rails and its regulator's tolerance within that 6% (see the Yecla-LRR
integration guide, "Supplies"). The block therefore needs at least 731.7 pC / 90 mV = 8.13 nF,
counted at the decap cells' capacitance at ss.

Each decap cell of the kit is an n-channel and a p-channel transistor whose gates are tied to the
opposite rail, so both channels are inverted. The widths and lengths come from the kit's SPICE
netlists of the sky130_fd_sc_hd library, and every cell has an n-channel width of 0.55 um and a
p-channel width of 0.87 um. The oxide figure in the table takes the oxide thickness (toxe) from the
kit's typical models of sky130_fd_pr__nfet_01v8 (4.148 nm) and sky130_fd_pr__pfet_01v8_hvt
(4.23 nm) in the sky130_fd_pr primitive library. With a relative permittivity of 3.9 the oxide
gives 8.32 and 8.16 fF/um2. The typical Liberty view gives each cell a leakage of 3.24 pW, so even a
full core of decaps leaks less than a microwatt.

The channels hold less than the oxide, and least at the slow corner. The tt and ss figures come from
the release 2.0 C-V simulation of every cell size in ngspice 45. Each cell is simulated as in the
kit's netlist, with VPWR and VPB at the supply and VGND and VNB at 0 V, and its capacitance is the
imaginary part of the current from a 1 MHz AC source on VPWR. The tt figures are taken at 27 C and
1.80 V and the ss figures at 100 C and 1.60 V, the conditions of the slow library. The models are
the kit's binned set (the tt and ss corners of libs.tech/ngspice). For decap_12 at ss, the binned
set gives its least value at 100 C and 1.60 V (46.7 fF at 1.80 V, 46.6 fF at -40 C), and the kit's
continuous models give 50.8 fF, so the binned figure is the lower bound. At ss the cells hold 9%
(decap_3) to 17% (decap_12) less than the oxide figure.

.. list-table:: Decap cells (release 2.0 C-V simulation)
   :header-rows: 1

   * - Cell
     - Channel length (um)
     - Oxide (fF)
     - tt (fF)
     - ss (fF)
     - Area (um2)
     - fF/um2 of cell area at ss
   * - decap_12
     - 4.73
     - 55.25
     - 51.69
     - 46.13
     - 15.01
     - 3.07
   * - decap_8
     - 2.89
     - 33.76
     - 31.72
     - 28.41
     - 10.01
     - 2.84
   * - decap_6
     - 1.97
     - 23.01
     - 21.73
     - 19.53
     - 7.51
     - 2.60
   * - decap_4
     - 1.05
     - 12.27
     - 11.77
     - 10.71
     - 5.00
     - 2.14
   * - decap_3
     - 0.59
     - 6.89
     - 6.77
     - 6.28
     - 3.75
     - 1.67

The decap stage runs after the last repair of the global route stage and before detailed routing, so
the router sees the cells and no repair needs their sites. Each free gap of a row is cut into decap
cells, widest first, and the last three sites of every gap stay free for the route stage's antenna
repair, whose diodes and load gates must stand beside the nets they serve, and for fill cells. The
cells go first into every gap within 10 um and one row of a clock tree driver (the driver of any net
of the clock trees), then into every gap of a 50 um tile in which lane or setup cells are the
majority, and then into the most crowded other tiles until the total at ss reaches 8.13 nF. The
stage counts each cell at its ss figure and stops with an error if the free sites cannot hold the
target. The rest of the free sites take fill cells after routing. Decap cells have no signal pins
and only li1 shapes besides their rails, so they take no routing track.

The target takes nearly all the room. In the decap trial build of release 2.0 (release 1.7's
netlist) the stage placed 217,299 cells (2.728 mm2, 8.130 nF at ss), and the free gaps, with their
three-site reserves kept, hold at most 222,040 cells (8.308 nF at ss). A fix that removes decap cells
can put back only about 0.18 nF at ss in other gaps, and the total must stay at 8.13 nF or more.

Utilization is counted as before: standard cells with taps, tree and repair buffers and spare cells,
plus the macros, over the core area. Decap and fill cells are physical cells and are not counted, as
in the sign-off's utilisation_pct.

Clock trees
-----------

The core_clk pin is at the middle of the north edge and enters the band through the gap between
the wire-position and road-constant macros. hclk enters from the south edge near the AHB pins. Both
trees are built to a plan by the clock stage, not by a tree builder, so that the trunk is short,
shallow and regular. The trunk is every net from the port to the last driver level above the leaf
drivers, and the leaves are the nets that leave the leaf drivers.

The logic band is cut into columns about 120 um wide over the span of the core_clk sinks, and the
hclk columns stand halfway between them. Six met5 tracks near the middle of the band carry the
horizontal trunk. Each column has met4 ribs running north and south from these tracks. The levels
of each tree are:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Placed
     - Drives
   * - root
     - clkbuf_16
     - at the port, inside the core
     - the feed to the half drivers, or the feed repeater
   * - feed repeater (hclk)
     - clkbuf_16
     - on the feed's met5 track, where the root net and the feed carry equal capacitance
     - the feed along that track to the two half drivers
   * - half driver, west and east
     - clkbuf_16
     - on a met5 track at the middle of the columns
     - the quarter drivers of its half, or its section drivers where the half spans less than
       0.6 mm, on met5
   * - quarter driver
     - clkbuf_16
     - on the feed's met5 track, halfway between the half driver and the section driver of its
       quarter that lies furthest from it
     - the section drivers of its quarter, on met5
   * - section driver
     - clkbuf_16, or a slower cell where the branch is balanced (below)
     - on a met5 track at the middle of its section, the quarter's columns split evenly in groups
       of about two
     - the rib drivers of those columns, and the delay cells of their plain ribs, on met5
   * - delay cell (core_clk, plain ribs)
     - clkbuf_4, or a delay cell where the branch is balanced (below)
     - in the row next to the section net's met5 track on the rib's side, output on the track of
       the rib driver's input
     - the rib driver
   * - rib driver
     - clkbuf_16, or a slower cell where the branch is balanced (below)
     - 10 um north or south of the met5 tracks, output under the rib, never mirrored
     - one met4 rib with at most 36 leaf drivers, plain or nested
   * - leaf driver on a plain rib
     - clkbuf_4 (clkbuf_16 for a free cluster more than 100 um from its rib, such as an SRAM clk0
       pin), a copy of the RTL clock gate (sdlclkp_4) that its registers sit behind, or an inferred
       gate on the free clock
     - on the rib, input under the rib, in the free row nearest the height of its cluster
     - one cluster on met1 to met3: at most 6 registers, or 3 port registers, within 40 um of
       height on one side of the rib; an inferred gate drives its own registers
   * - leaf driver on a nested rib (core_clk)
     - a copy of the RTL clock gate (sdlclkp_4)
     - as on a plain rib
     - at most 4 inferred gates nested under that RTL gate, within 40 um of height on one side of
       the rib
   * - inferred gate under a nested leaf driver
     - sdlclkp_4 from synthesis, or its copy
     - among its registers, where placement puts them
     - at most 8 registers within 100 um of half perimeter, on met1 to met3

Every register of a clock passes the same number of cells. A register without a gate, behind an
RTL gate, or behind an inferred gate on the free clock passes one leaf driver below a plain rib, and
the delay cell above that rib. A register behind an inferred gate that nests under an RTL gate (the
setup unit's work gate, and the merge unit's work and bank gates) passes two gates below a nested
rib, which has no delay cell. The delay cell thus stands for the second gate, one cell high in the
tree for each plain rib, where a matching cell in every plain leaf cluster would cost clock power in
about 1,400 more cells. hclk has no nested gates and no delay cells.

A column side gets one plain rib for each 36 plain leaf drivers and one nested rib for each 36
nested ones, on met4 tracks that are planned for every column before any driver is placed (see Rib
tracks). The plain ribs take the first tracks of a side. Registers behind a clock gate are clustered
apart from the others, by gate, and each cluster gets its own copy of the gate, with the gate's
enable and scan_en. The RTL's gate cell, resized to sdlclkp_4, drives the first cluster, so every
copy is the cell it copies, and the sign-off proves the routed netlist equal to the synthesized one
with the copies in place. Macro clock pins are clustered like other registers, with their leaf driver
20 um inside the edge of the band nearest the pin. Tree cells are placed with the pin that meets the
trunk under its met4 track, in the nearest row where the cell overlaps no fixed cell and no other
tree cell, and locked, so that repair and legalization move other cells round them. A leaf driver
may be mirrored east to west to find a row, since its input stays under the rib. A trunk driver is
placed only as the row stands, so that its input lies west of its output where the track plan
expects it. Leaf drivers line up along their rib one to a row, so where the rows along the planned
rib are taken near a cluster, its leaf driver goes onto another rib of the same kind on that column
side that has a free row at least two rows nearer, as long as that rib has fewer than 36 leaf
drivers. A leaf driver whose planned rib is full goes to the rib of its kind with the nearest free
row, and a side whose ribs of that kind are all full gets one more rib on the column's next planned
track.

The leaf sizes come from the 150 ps limit on register clock pins at the typical corner and from
the arrival of the two kinds of leaf driver. clkbuf_4 and sdlclkp_4 drive alike: at 45 fF both give
0.145 ns of slew at tt_025C_1v80, and at ss_100C_1v60 clkbuf_4 takes 0.49 ns and sdlclkp_4 0.54 ns,
so a buffer cluster and a gate cluster on one rib arrive within about 0.05 ns of each other. Six
registers (11 fF) and the wire from the rib across half a column and round the cluster (about
100 um, 17 fF) stay near 30 fF, 0.11 ns of slew at tt. The clkbuf_8 of earlier releases was
0.12 ns faster than the gate at that load, so the registers behind gates came late. An inferred
gate keeps at most 8 registers within 100 um of half perimeter, about 35 fF. A nested leaf driver
drives four gate clock pins (4.3 fF each) and their wire, about 25 fF, and takes 0.47 ns at ss with
the rib's slew, so the delay cell of a plain rib must take as long with one clkbuf_16 input on
its output: clkbuf_4 gives about 0.37 ns there and clkdlybuf4s15_2 about 0.5 ns, and balancing
chooses between them and slower cells. clkbuf_2 would be as fast, but its output lies 1.0 um from
its input, too near for the section net's drop onto the input beside the met4 link from the output
to the rib driver.

Each trunk net is no longer than about 1 mm of met4 and met5 wire, and no rib takes more than 36
leaf drivers, so that a clkbuf_16 drives at most about 0.28 pF, 0.45 ns of slew at the slow corner.
A rib with 36 nested leaf drivers (4.0 fF each) and 0.55 mm of met4 (0.165 fF/um at the rule's
width) loads its driver with about 0.23 pF. The quarter drivers stand halfway between the half
driver and the furthest section driver of their quarter, so the half net and the far quarter net
share the distance from the middle to the end of the band. The hclk feed repeater stands on the
feed track where the root net, with its met4 rise from the port to a lane near the feed track and
its met5 run along that lane, and the feed, with its drops onto the two half drivers, carry the same
capacitance, taken as 0.165 fF/um of met4 and 0.253 fF/um of met5 at the rule's widths from the
sign-off's extraction of release 1.4, with 7.45 fF for each clkbuf_16 input. Under the port, as on
releases 1.4 and 1.4.1, the feed carried 1.0 mm of met5 and the inputs of the half drivers saw
0.453 ns at ss_100C_1v60. The repeater now stands 197 um along the feed track, and on release 1.5 the
worst hclk tree pin is its input at 0.381 ns. Every half of both trees spans more than its quarter span, so a core_clk
register is reached through seven cells (the root, half, quarter, section, delay cell or nested gate,
rib and leaf drivers), and an hclk register through seven, with the feed repeater and without the
delay cell. A half narrower than its quarter span would drop the quarter level for all its
registers alike.

Rib tracks
~~~~~~~~~~

A trunk driver's output lands on its met4 track, and its input stands west of it, 2.17 um for
clkbuf_16, 4.36 um for clkbuf_8 and 1.93 to 3.03 um for clkbuf_4 and the delay cells (see Balancing by
load). The section net reaches each rib driver's input by a met4 drop from its met5 track, so that
drop must keep the trunk rule's spacing from the met4 supply straps, as the rib itself does. Where it
can't, the global route stage stops as it lays the trunk. The straps are
1.6 um wide and stand 13.57 um apart, which leaves 11.97 um between two of them.

The clock stage therefore plans the ribs' tracks before it places any driver. A driver's footprint on
a track is the span from the westmost input of any cell of the balancing ladder, placed with its
output over the track, or of any cell of the delay ladder placed with its output under a clkbuf_16's
input there, to the track itself. On a plain rib the section net's drop lands on the delay cell's
input, and the delay cell reaches the rib driver's input by a met4 link on that input's track. A
track is free for a driver when all of these hold:

- the track keeps 0.9 um (half the rule's width plus its spacing) from every strap,
- each of those inputs keeps 1.36 um from every strap, because the drop onto an input lands on the
  met4 track nearest the pin, up to half the 0.92 um pitch away,
- the footprint keeps 1.8 um from every footprint taken before it, the rule's 1.2 um between line
  centres with room for the via pads.

The first two conditions leave a window of about 5 um in each strap gap, so at most one rib fits
between two straps. The columns of both clocks take tracks in turns from west to east, each the free
track nearest the column, until a core_clk column has four and an hclk column two. The first rib of
each side of a column goes on its first track, and so on, so a north and a south rib share a track.
They never meet, because the north rib runs north from its driver 10 um north of the met5 tracks and
the south rib south from 10 um south of them, and the section net's drops onto their two inputs come
from the same met5 track. The root buffer, the feed repeater and the half, quarter and section drivers
then take the free track nearest their planned place and reserve their own footprint.
After balancing, the clock stage measures every trunk driver's input against the straps and stops if
one is nearer than 1.36 um.

Balancing by load
~~~~~~~~~~~~~~~~~

The columns at the west and east ends of the band hold few registers, so their section and rib
drivers are lightly loaded and faster than those in the middle. Unbalanced, their registers
arrived up to 0.67 ns before the mean register arrival at the slow corner, and the sign-off holds
every register on a port path to 0.5 ns of that mean. The clock stage therefore balances each tree
before it is legalized, at the slow corner with the placement's wire estimate: first the section
drivers, then the rib drivers. A driver whose registers arrive on average more than 0.1 ns before
the mean of its clock gets the next slower cell of the ladder clkbuf_16, clkbuf_8, clkbuf_4,
clkdlybuf4s15_2, clkdlybuf4s18_2, clkdlybuf4s25_2, clkdlybuf4s50_2, one step a round for up to ten
rounds. A plain rib steps its delay cell instead, on the ladder clkbuf_4, clkdlybuf4s15_2,
clkdlybuf4s18_2, clkdlybuf4s25_2, clkdlybuf4s50_2, and its rib driver stays clkbuf_16. A step is taken back, and the driver left as it was, where the slew at the driver's loads
passes 0.31 ns for a section driver or 0.37 ns for a rib driver, or where the branch would pass the
mean by more than it fell short of it; a branch that comes within 0.1 ns of the mean stops. The
estimate gives clock wires the RC of met3. Extracted after routing, the loads of a section driver
stepped to clkbuf_8 saw 1.42 times the slew estimated at balancing (met5 trunk), and those of rib
drivers 1.14 to 1.17 times (met4), so these limits keep the extracted slew within the trees' design
target of 0.45 ns. Balancing only slows early branches:
the heavily loaded nested ribs in the middle, which arrive latest, keep their clkbuf_16.

The ladder holds only cells whose output has a place at least 1.9 um from the middle of the input,
so that the section net's drop onto the input and the rib's drop from the output keep the trunk
rule's spacing on met4. In the cell's own frame, with the input at its west end, the trunk lands on
the west finger of the output of clkbuf_16 (2.17 um from the input) and of the delay cells (2.6 to
3.03 um), and on the east end of the outputs of clkbuf_8 (4.36 um) and clkbuf_4 (1.93 um), whose
nearer fingers lie 1.3 and 0.5 um from their inputs. clkbuf_2, at 1.0 um, is left out. A mirrored
cell has its input east of its landing. A replaced driver keeps its landing over the same met4
track and is placed again by the same row and overlap test as a new one. The leaf drivers stand on
their ribs before balancing starts, so the loads it judges are final. Delaying an early branch
delays the capture of its input-port registers too; hold at the ports is repaired and judged after
the tree as before.

Inferred clock gates
~~~~~~~~~~~~~~~~~~~~

Synthesis turns every group of at least four register bits that share an enable into an
sky130_fd_sc_hd__sdlclkp_4 with the enable on GATE, and drops the group's hold multiplexers. A
gate (22.5 um2) costs about as much area as three bits of multiplexers (8.8 um2 each), and its latch
and clock pin switch in every cycle, so a group pays in area and power from four bits on. Smaller
groups keep their multiplexers. A group of more than eight bits is split over several gates, each
driving at most eight registers, so that a gate drives about the load of a leaf cluster without a
tree of its own.

The gates are inferred in the setup and merge units, where the RTL's instantiated gates
(lrr_clock_gate) already gate the unit's work clock and the merge unit's bank and work clocks. An
inferred gate there nests under the instantiated gate: its CLK is on the instantiated gate's gated
clock, and its registers see two latches in series. A register group is clocked only when both its
unit and its own enable are active. Synthesis infers these gates only when it builds a unit alone,
with the unit's reset on a port, so the two units are synthesized first under constraints of their
own (constraints/units), and the block is then synthesized with their netlists in place of their RTL.
Each unit is built with 2.8 ns of setup uncertainty, the block's 0.4 ns and 2.4 ns more, because a
unit built alone estimates its wires over its own small area, and the setup unit's multiplier paths
came out 2.4 ns later when the block's synthesis estimated the same logic over the block. Each
unit port is given 4 ns of the period outside the unit on either side. The block's synthesis keeps
each unit's netlist whole, and the layout times and repairs the whole path with the block's
constraints. The lanes are not built apart,
because each instance of lrr_lane takes its own LANE parameter and a netlist holds one, so their
registers keep their multiplexers.

Synthesis groups the bits of a word, and placement spreads a word along its datapath, so half of the
gates had registers more than 90 um apart on the first placement. The clock stage therefore splits
each gate's registers by place: a register joins a group while the group's bounding box stays within
100 um of half perimeter, and each group beyond the first gets a copy of the gate, with the same
enable and test enable. The 1,092 gates of synthesis become about 2,180 gates and copies, where the
80 um of releases 1.4 and 1.4.1 gave 2,457. A wider group keeps more of a word on one gate at the
cost of a longer gated net, and 100 um keeps a group of eight registers within the leaf slew above.

A gate nested under an RTL gate stays among its registers and is a sink of a nested leaf driver, a
copy of that RTL gate on a nested rib, which drives at most four such gates. A gate's CLK pin
(4.3 fF) loads a driver as much as 2.4 flip-flops (1.8 fF). A gate on the free clock (the 41 gates
of the candidate input and of the merge unit's registers outside its RTL gates, 47 with their
copies) is itself a leaf driver: it stands on a plain rib like
a clkbuf_4 and drives its registers on its gated net. The columns and the met5 tracks are planned
from the registers' clock pins, each gate's registers standing in for the gate, so the trunk stands
where it stood before the gates. Planned from the gates instead, the middle of the sinks fell 27 um
and the east column went. The gated nets and the nets of the nested leaf drivers run on met1 to met3
like every leaf net. The trunk check counts an inferred gate fed by a rib driver as a leaf driver,
and one fed by a gate copy as a sink. Balancing counts a register behind a nested gate in the branch
of the rib driver above its two gates, with both delays in its arrival.

Releases 1.4 and 1.4.1 fed every inferred gate from a leaf driver, so the registers behind the
gates, half of those on core_clk, arrived a gate's delay (about 0.41 ns at the slow corner) after
the free ones. The skew over all core_clk registers grew from 0.589 to 0.985 ns, and port registers
on lightly loaded ribs needed delay cells as leaf drivers to stay within 0.5 ns of the mean. The
clock stage still clusters the port registers (those whose data comes from a data input or reaches
a data output through logic alone) apart, at most three to a leaf driver, and after balancing gives
each port cluster whose registers arrive more than 0.25 ns before the mean a clkdlybuf4s15_2 as its
leaf driver, as long as the estimated slew at its sinks stays within 0.21 ns at the slow corner.
Only registers behind no gate form port clusters. A port register behind a gate stays in its gate's
clusters, whose leaf driver is the gate copy and cannot be replaced, and is held to the mean by the
tree's balance alone. With the balanced tree no port cluster needs the delay cell, and the sign-off's
port skew covers every port register, gated or not.

The gate's enable is timed against the gate's own clock at its latch, setup and hold, in both modes
and at every corner, like any register input. The latch of a gate sees its clock one gate delay
before the registers behind the gate do, and the enable is launched by registers that arrive with
the rest of the clock, so an enable has that much less time than a register input: about 0.41 ns
for an inferred gate, and about 0.88 ns for the copy of an RTL gate that a nested inferred gate
hangs below, at the slow corner. Gate enables therefore carry setup slack of their own, which the
gate enable report (make report-gate-enable) lists.

In shift mode every inferred gate passes the clock: its test enable (SCE) is on scan_en like the
instantiated gates', so the eight chains stay whole. Synthesis ties SCE low, and the scan stage moves
it to scan_en when it swaps the flip-flops.

Trunk wiring
~~~~~~~~~~~~

The trunk runs on met4 and met5 under a non-default rule of twice the minimum width and spacing
(met4 0.6 um wide at 0.6 um, met5 3.2 um wide at 3.2 um). The met5 supply straps are 4.0 um wide
and stand 13.6 um apart, centred on met5 tracks: the tracks lie at y = 1.7 + 3.4k um in die
coordinates, and the grid's offset of 14.62 um from the core's lower edge (10.88 um) puts the first
strap on the track at 25.5 um. Each strap gap then holds three tracks, 3.4, 6.8 and 10.2 um from a
strap centre. A met5 wire of the minimum 1.6 um on the outer two would pass 0.6 um from a strap,
less than the 1.6 um minimum spacing, so only the middle track can carry met5 at all, and the
trunk's 3.2 um met5 there keeps exactly the rule's 3.2 um from both straps. With 1.6 um straps, or
with straps half-way between tracks as a plain offset of 13.6 um puts them, the router was free to
step a trunk onto the outer tracks, which ended 1.0 um from a strap once widened. The plan picks its six met5 tracks and its ribs' met4 tracks with the rule's
spacing from every strap, and the clock stage stops if none is free.

The trunk is not routed by the router. The global route stage lays every trunk net but the two port
nets from the plan as fixed wiring, before any net is routed, and the routers route all other nets
round it. Each pin of a trunk net gets a via stack up to met4 on the track above it. A driver's output
takes the track that its landing stands over (see Balancing by load), an input takes the track
nearest its middle, and a leaf driver takes its rib's track. The stacks and the trunk are laid as
follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Shapes
   * - via stack
     - mcon and met1 via on the pin's li1, or the met1 via alone on the met1 of a clock gate's CLK;
       a met2 step to the nearest met3 track; the met2 via there; a met3 pad of 0.62 by 0.40 um
       across to the met4 track; the met3 via on the track
   * - rib
     - met4 at 0.6 um along the rib's track, from the rib driver to its farthest leaf driver, over
       every stack of the rib
   * - link from a delay cell to its rib driver
     - met4 at 0.6 um along the track of the rib driver's input, from the delay cell beside the section
       net's track to the rib driver
   * - root, feed, half, quarter and section nets
     - met5 at 3.2 um along a lane over the span of the net's stacks, a met4 via down to each track
       that the net's stacks stand on, and met4 at 0.6 um from the lane to the stacks on that track

A lane is a met5 track in the middle of a strap gap. Each net takes the lane nearest its driver on
which its met5 keeps 4.8 um from the met5 of the nets laid before it and its drops keep the rule's
spacing from every other trunk shape, strap and macro. The lanes are given level by level from the
feed down, and the roots last, by the lane nearest their loads, because they reach the band from
the ports, the root of core_clk through the gap between the macros and the root of hclk east of
them. 4.8 um at the met5 line ends is the end-of-line spacing of
the run-time copy of the technology LEF, which the router's check reads (the kit's own rules are
unchanged and are what the sign-off reads). A met4 via next to a strap is moved along the lane by
up to 0.29 um, so that its 1.18 um pad keeps the rule's 0.6 um from the strap while the drop stays on
its track. The stage stops if a stack finds no legal contact within 1 um of its track, or if any trunk
shape comes closer than the rule's spacing to a strap, a macro or another trunk net.

The contact of a stack is chosen by the cell's own shapes. Its met1 pad keeps the met1 spacing from
the cell's other met1, rails included, and its mcon keeps the mcon spacing from the cell's own
contacts. It is centred on a met1 track where the pin allows, and the met3 pad on a met3 track, so
that each takes one track from other nets. Every piece of a stack below met4 lies within 1.5 um of
its pin, well inside the trunk check's 8 um bound for pin access.

The trunk nets are special nets while a router runs. The global router routes no special net and
takes the capacity of their shapes from the gcells they touch, and the detailed router routes round
them and keeps the layer's own spacing from them, not the rule's (without help, 1,175 routed met4
shapes came within 0.3 to 0.6 um of the trunk). For the rule's met4 spacing, both route stages lay a
band of obstruction 0.1 um wide at 0.3 um from every trunk met4 shape while they route. No wire fits
between a trunk shape and its band, so every routed met4 shape keeps at least 0.7 um from the trunk.
The band keeps clear of the trunk, because the router's check counts an obstruction within the
spacing of a wire as a violation. Each stage takes its bands away after routing and stops if any
obstruction is left. met5 needs no band, since signals never use it. The timer gives a special net
no wire, so the flags are taken off for every timing step, and the global route stage gives the
trunk nets guides along their wiring, by which the route stage prices them. The trunk nets also stay
under dont_touch, because the antenna repair adds diodes even to special nets.

The port nets, a few microns from each clock port to its root buffer, are routed by the router,
first, with met4 as the top layer for all nets. Left with met5, the router took one signal net onto
met5 for 4.1 um. The route stage then repairs antennas once more on the routed wiring, with a 10%
margin, and routes the new diodes in, since the repair on global routes had left one met3 net at
exactly the side-area limit once routed. The trunk nets take no diode. Their only small gate inputs
are those of the delay cells, which stand beside the section net's met5 track so that the met4 drop
onto them stays a few microns long. Standing beside their rib drivers, 60 um of drop broke the rule
on met4 (ratio 470 against 400). After detailed routing, the route stage turns each trunk net's
fixed wiring into the net's routed wiring under clock_trunk (met5 at 3.2 um and met4 at 0.6 um, and
technology vias), checks that the wiring matches the plan exactly, and removes the special wiring.
It then runs the router's design rule check on the final wiring, the trunk check once and the
antenna check, and stops on any violation, failing net or net that breaks an antenna rule. Leaf nets run on met1 to met3, except a step onto met4 within 8 um
of an SRAM clock pin. The macros' clk1 pins are on met4, and their met3 obstruction leaves no room
for a via under a met3 pin, so the router reaches both kinds from met4 beside the pin.

Signals route on met1 to met4, and met5 carries only power and clock trunks.

Scan and clock gating
---------------------

Full scan uses eight chains whose lengths differ by at most 10% of the longest. Flip-flops are
swapped for scan flip-flops after the floorplan, and the chains are stitched by location after the
first global placement. A chain that passes from hclk to core_clk flip-flops goes through a lockup
latch, and no chain ends on a synchronizer's first stage. Clock gates are sky130_fd_sc_hd__sdlclkp
cells behind lrr_clock_gate, with the test enable on scan_en, on each lane, on the setup unit's work
clock and its read bank, on the merge unit's work and bank clocks, on the configuration registers
and on each macro's read clock. The gates that synthesis
infers in the setup and merge units (see Inferred clock gates) take scan_en on their test enable
too. The event lead's six flip-flops (the lead, its clear register and its hresetn synchronizer)
are on the chains like every other core_clk flip-flop.

Spare cells
-----------

Spare cells let a functional fix after tape-out change only the metal layers. They stand in clusters
spread over the standard-cell area, so that a fix finds every cell it needs near the registers that
it touches.

The mix of a cluster follows the cells of the synthesized netlist. NAND2 is the most common gate
(11,553 cells) and can build any function, so a cluster holds two. Inverters (5,100) and NOR2 (3,168)
follow, and XOR2 and XNOR2 (6,209 together) serve the datapath's adders and compares. AND2 (1,149) is
twice as common as OR2 (566), so the cluster holds AND2. MUX2 stands for the AND-OR gates (a22o,
5,636) that select between words. 94% of the registers are sdfxtp_1 scan flip-flops without reset,
and the control registers are sdfrtp_1 with an asynchronous reset, so a cluster holds one of each.
A clkbuf_4 can drive a new clock leaf, as the tree's own leaf drivers do.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Load at 1.0 ns (fF)
     - Reach (um)
   * - inva, invb
     - inv_2
     - 139.4
     - 768
   * - nand2a, nand2b
     - nand2_2
     - 121.6
     - 666
   * - nor2
     - nor2_2
     - 57.0
     - 297
   * - and2
     - and2_2
     - 125.3
     - 687
   * - xor2
     - xor2_2
     - 54.7
     - 284
   * - mux2
     - mux2_2
     - 124.0
     - 680
   * - flop
     - sdfxtp_1
     - 67.9
     - 359
   * - rflop
     - sdfrtp_1
     - 76.6
     - 409
   * - clkbuf
     - clkbuf_4
     - 218.4
     - 1,220
   * - tie0 to tie3
     - conb_1
     - n/a
     - n/a

The load is the one at which the cell's output transition reaches the 1.0 ns limit at
ss_100C_1v60 with a 0.5 ns input transition, on the cell's first timing arc from the named input.
The reach is the wire that it can drive besides a 5 fF input, at 0.175 fF/um (the mean of met2 and
met3 in the layout's wire model). The weakest cell, xor2_2, reaches 284 um on that arc and 273 um on
its worst arc (52.8 fF), which leaves 37% for the router's detours over a 200 um Manhattan distance.
Every register must therefore lie within 200 um (Manhattan) of a cluster. On a clock net the limit
is 0.5 ns, where clkbuf_4 drives 106.4 fF and reaches 579 um.

Clusters stand on a grid over the core of 18 columns and 12 rows, 172.0 by 171.4 um, the finest
grid of at most 180 um. Every point of the core is at most 172 um from a grid point. A grid point
under a macro gets no cluster. Each other cluster goes to the least crowded spot within 40 um (in x
and in y) of its grid point, judged by the cell area in a 30 um window, so the clusters stand aside
from the densest columns of the setup unit and the lanes, and a register can then lie farther than
172 um from every cluster. A register that is more than 185 um from every cluster, as in the edge
channels and the macro gaps or beside a moved cluster, gets a cluster of its own at the least
crowded spot within 40 um (in x and in y) of it, at most 80 um away. Legalization and the later
stages can still move spare cells by a few microns, so the check on the routed layout (make
check-spare-cells) holds the 200 um limit. Such a cluster is named after the grid cell that it stands in, with the grid's
row count added to its row number where that cell already has a cluster. With release 1.5's placement
that gives 132 clusters on the grid and 22 for registers beyond it, 154 in all, with 1,694 spare
cells and 616 tie cells, so spares are 1.7% of the placed cells.

The spares are added after placement and scan stitching, into free sites, with every placed cell
locked so that none moves. The core is at 48% utilization, so free sites lie near every grid point.
Fixed before the timing-driven placement, they would have moved the logic round them and changed the
placement, the scan order and the clock plan that the release keeps. The spares then stay movable,
so that the tree's legalization can keep its padding round their tie cells. They are marked
dont-touch, so no repair resizes or buffers them.

Every spare is named spare_xCCyRR_ROLE, where CC and RR are its cluster's grid column and row. Each
cluster has four conb_1 tie cells, and each tie cell holds at most seven inputs low. The reset of
rflop is on tie3's high output, so it is inactive. The outputs are left open. The spare flip-flops are
added after the chains are stitched, so they are on no chain, and their scan enables are tied low.
Their clocks are tied low too, because the sign-off's timing checks accept a register with a tied
clock: the constraint check passed with spares in the layout, and the timed endpoints stayed at
74,994. A spare flip-flop therefore costs no clock power. A fix that uses one connects its clock to
the nearest leaf net of its clock.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - Hazard
     - Decision
   * - SRAM read data after the falling edge, and far later when hot
     - two-cycle read slots with a gated macro clock; the data is registered at the macro face 1.5
       cycles after the falling edge
   * - Residual loop under the aging derate
     - multipliers only in setup; the lane registers its next column early if placed timing needs it
   * - Table fanout to every lane
     - read bank of plain flops at the centre of the lanes; each lane's column select sits next to it
   * - Zero drift radius, zero weight
     - the downdate divides only by M_jj, and a set below M_MIN is skipped
   * - Negative or large chi-square
     - signed and wide inside, clamped only at res_chi2
   * - Absolute wire positions through a rounded operator
     - coordinates relative to the candidate's reference P, and an exact adjugate scaled by 1/det
   * - Core reset alone in mid-traffic
     - event numbers on both streams and the result, and the event lead (lrr_event_lead), which
       counts the events completed at each port and survives a core reset alone or hresetn alone.
       It holds hit_ready low at a lead of 3 and cand_ready low at -2, and at 3 drops the beat in
       the candidate input register while no closed buffer waits to be read, so the numbers
       compared never lie more than four events apart, whatever the resets and stalls. A full
       reset (both resets overlapping by at least one core_clk cycle) clears the lead from a
       register, and both sources must then restart from one event. Resets four or more core_clk
       cycles apart at the pins are separate, and a reset controller keeps out of the band between,
       where either can happen. The interface, section "Event lead", gives the bound on the events
       dropped or skipped after the last reset.
   * - Event lead wrong after an upset, a transfer that a source counts and the block does not, or
       a full reset that the sources do not follow
     - the lead is measured in every cycle in which the input register meets a closed read buffer
       at a distance d of -3 to 4, the range that the rules allow, as the other buffer's state (or
       a hit_last in the same cycle), plus one while the head beat's event goes on, less d, held
       within -2 to 3. Within the rules the measurement equals the count, so every port behaves
       cycle for cycle as in release 1.7. After a perturbation the first measurement that finds a
       lead of -2 to 3, at the latest the one at the next take, puts the lead right, within the
       bound that the interface gives, and no candidate is ever taken against another event's hits.
       The unused codes -4 and -3 act as -2. At -2 the candidates are let in while both buffers
       wait to be read, so that a wrong lead cannot stop both streams, and the forced drop takes
       only a head whose read buffer is not closed, so that it never meets a take or a skip.
   * - Event lead in test and at power-on
     - the lead, its clear register and its hresetn synchronizer are ordinary core_clk flip-flops
       on the scan chains. The synchronizer is an lrr_reset_sync with the test bypass of the other
       reset synchronizers, and in test mode the core reset clears the lead. Both reset pins stay
       inactive during shift, and the first clear needs a core_clk edge with both resets asserted.
   * - Reset asserted during an SRAM access
     - SRAM control and address flip-flops reset synchronously from a copy whose assertion is
       synchronized
   * - Geometry or cut written while running
     - stop request and acknowledge, ERROR response otherwise; a stop never holds the bus
   * - Hit store read and written at once
     - prevented by buffer ownership
   * - Result dependent on lane count
     - fixed tie order
