Clock slew with extracted parasitics
====================================

The project's clock slew check reads the slew at every pin of both trees, at each corner and mode,
against the limit of 0.5 ns. Until commit 602ac5f, ``make signoff`` ran it before the sign-off, with
wires estimated from the placement. This record reads the same layout with the parasitics that the
sign-off extracts, and records three trial layouts that lowered the slew and were not kept.

The layout
----------

A clean checkout of commit 6896550 (the release 1.1 commit, whose flow is that of ce9f42e) was built
with an empty build folder by ``make signoff SIGNOFF_ARGS=--release``: SIGNOFF PASS, 29 checks passed
(lock, frozen, rebuilt, levels and faults not applicable; lock because that copy had no locked
limits beside it), the record 19 of 19, setup +0.601 ns, hold +0.086 ns, in 52 minutes on 8
threads. Its project checks ran with the estimate, as the Makefile then said.

Failing lines
-------------

Nothing failed: the finding is the margin. ``make check-clock-slew`` on that build, with the
estimate and then with ``CHECK_SPEF_DIR=build/flow/signoff/parasitics``:

::

    estimated  PASS core_clk func ss_100C_1v60: 22319 pins, worst 0.490 ns at u_setup.u_work_gate.u_cell_740/CLK, 0 over 0.50 ns
    estimated  PASS hclk func ss_100C_1v60: 495 pins, worst 0.373 ns at clock_half_hclk_west/A, 0 over 0.50 ns
    extracted  PASS core_clk func ss_100C_1v60: 22319 pins, worst 0.498 ns at clock_quarter_core_clk_west_0/A, 0 over 0.50 ns
    extracted  PASS hclk func ss_100C_1v60: 495 pins, worst 0.456 ns at clock_section_hclk_15/A, 0 over 0.50 ns

.. list-table::
   :header-rows: 1

   * - Worst clock pin slew (ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - core_clk, estimated
     - 0.490
     - 0.341
     - 0.271
   * - core_clk, extracted
     - 0.498
     - 0.333
     - 0.257
   * - hclk, estimated
     - 0.373
     - 0.252
     - 0.197
   * - hclk, extracted
     - 0.456
     - 0.263
     - 0.185

The shift mode gives the same figures at ss_100C_1v60 (0.498 and 0.456 ns extracted). With the
extracted parasitics the derate check passed at every corner and mode, and the hot read check gave
a worst face register slack of 11.083 ns (11.077 ns estimated).

Diagnosis
---------

The estimate gives every clock wire the RC of met3, while the trunk runs on met5 at 3.2 um and on
met4 at 0.6 um, with drops and via stacks at each driver. It read the half net of core_clk at 0.392
ns, and extraction at 0.498 ns. The wire capacitance of the worst nets in the slow corner's SPEF:

.. list-table::
   :header-rows: 1

   * - Net
     - Wire (pF)
     - Loads
   * - half_core_clk_west (1503 um to quarter drivers at 368 and 1086 um)
     - 0.311
     - 2 clkbuf_16
   * - half_core_clk_east (1511 um to 1805 and 2592 um)
     - 0.294
     - 2 clkbuf_16
   * - rib_core_clk_22_south_2
     - 0.100
     - 52 sdlclkp_4 (0.21 pF of pins)
   * - half_hclk_east
     - 0.271
     - 5 section drivers

A clkbuf_16 gives 0.294 ns of output slew at 0.18 pF and 1.17 ns at 0.79 pF at ss_100C_1v60 in the
kit's Liberty, so about 0.32 pF brings it to 0.49 ns. Two causes share the margin: each half net of
core_clk runs 1.1 mm of met5 from the middle of the band to the quarter driver of its far quarter,
which stands at the middle of that quarter; and leaf drivers that move onto a nearer rib load 16 of
131 ribs beyond the planned 36 leaf drivers (design review B2).

Trial 1: quarter drivers halfway
--------------------------------

runs/trials/quarter_drivers_halfway.patch places each quarter driver halfway between the half
driver and the section driver of its quarter furthest from it, so that the half net and the far
quarter net each run about 0.7 mm. It was built from the placement of the layout above.

- Hold repair after the tree put a delay cell between the input cand_hits[17] and its port buffer,
  and global routing stopped on the port buffer check. That is fixed in commit 602ac5f for every
  layout: after each hold repair the delay cell is swapped with the port buffer behind it. Rebuilt
  with that fix from the floorplan stage on, the released layout's routed DEF is unchanged byte
  for byte (the GDS stage, whose inputs were then unchanged, did not run again there; the release
  1.2 build made its GDS anew, and it equals the release 1.1 build's record for record but for
  the dates in its headers). The trial swapped 2 cells and routed.
- Global route setup +0.644 ns (the released layout +0.729 ns), hold +0.095 ns. Detailed routing
  ended with 0 violations.
- Extracted slew at ss_100C_1v60 (func): the half net of core_clk 0.345 ns (from 0.498), and the
  worst pin 0.494 ns, on the rib with 52 leaf drivers; hclk 0.449 ns.
- The trunk routing rounds did not converge: after the fourth check 4 trunk nets still failed
  (section_core_clk_16, section_core_clk_14, section_core_clk_10, half_hclk_east).

Not kept: the trunk check would fail.

Trial 2: quarter drivers halfway and ribs capped
------------------------------------------------

runs/trials/quarter_drivers_and_rib_cap.patch adds to trial 1 a cap of 36 leaf drivers a rib: a
leaf driver whose planned rib is full goes to the rib of its side with the nearest free row, and a
side whose ribs are all full gets one more rib, for which a column may use up to eight met4 tracks
instead of six. The earlier cap (design review B2) refused the move and left drivers further from
their clusters.

- The clock stage found room on the planned ribs: 111 core_clk ribs with at most 36 leaf drivers
  each, no rib added; 169 leaf drivers more than four rows from their cluster (142 in trial 1).
- Global route setup +0.651 ns, hold +0.103 ns; detailed routing 0 violations.
- ``signoff run signoff/yecla_lrr.toml -D final=8_route --only parasitics,clocks,slack,electrical``
  passed all four: setup +0.560 ns at ss_100C_1v60 with the aging derate, hold +0.087 ns, port skew
  of core_clk 0.289 ns, mean core_clk arrival 3.217 ns (3.364 released), register clock pin slew
  123.5 ps at tt.
- Extracted slew at ss_100C_1v60 (func): worst 0.453 ns for core_clk and 0.450 ns for hclk, a margin
  of 47 ps against 2 ps on the released layout.
- One trunk net failed after four rounds: section_core_clk_14, with a 6.90 um met3 wire at
  y = 1078.82 um from x = 1877.95 to 1884.85 um. The net feeds the three rib drivers of column 15
  from one met4 line at x = 1884.85 um, and reaches the input of clock_rib_core_clk_15_north_0,
  2.2 um west of that driver's own rib at x = 1878.18 um, under the rib, on met3.

Not kept: the trunk check would fail. The released layout stays, with its 2 ps of margin at the slow
corner in extraction.

Trial 3: rib drivers never mirrored
-----------------------------------

The failing wire of trial 2 joined the inputs of two rib drivers of column 15 that stood 10.1 um
apart: clock_rib_core_clk_15_north_1 was placed mirrored (orientation S), so its input lay east of
its rib instead of 2.2 um west of it. The 8 um bound on pin access rests on rib driver inputs
standing 5.52 um apart, one per rib, which a mirrored rib driver breaks.
runs/trials/quarter_drivers_rib_cap_unmirrored_ribs.patch (against commit 028517c) adds to trial 2
that rib drivers are placed only as the row stands, never mirrored, and that a tree cell replaced
by balancing takes its landing from its orientation: the clock stage computed the place of a
mirrored cell's output from its west edge, which would move a mirrored driver off its rib once it
is replaced. In the released layout no replaced driver was mirrored before its replacement (the
five mirrored clkbuf_8 rib drivers land on their tracks), so that defect has no effect there.

- Global route setup +0.641 ns, hold +0.101 ns; detailed routing 0 violations.
- The sign-off groups parasitics, clocks, slack and electrical passed: setup +0.492 ns at
  ss_100C_1v60 with the aging derate, hold +0.087 ns, port skew of core_clk 0.293 ns, register
  clock pin slew 123.5 ps at tt.
- Extracted slew at ss_100C_1v60 (func): worst 0.460 ns for core_clk and 0.445 ns for hclk.
- The trunk rounds went from 3 failing nets to 1 and stayed there: section_core_clk_16, with a
  4.14 um met3 wire at y = 1042.78 um from x = 2124.97 to 2129.11 um, in the middle of the band
  between the met5 tracks. It crosses under the met4 supply strap at x = 2127.04 um. The net feeds
  the rib drivers of column 17, which stand on both sides of that strap, from two met4 lines
  (x = 2121.52 and 2129.11 um) instead of a drop from its met5 track on each side, and the router
  gave the same wiring in each of the last three rounds.

Not kept: the trunk check would fail.

Next step
---------

All three trials lower the slew where the diagnosis says, and each fails on trunk routing: trials
1 and 2 near rib driver inputs, as the variant of design review B1 did, and trial 3 where a section
net crosses a met4 strap below met4. Routing the failing net again gives the same wires. The rib
tracks keep the trunk rule's spacing from the met4 supply straps, but the rib drivers' inputs, 2.2 um
west of the rib for clkbuf_16 and 4.4 um for clkbuf_8, do not: in trial 3 the input of
clock_rib_core_clk_17_south_1 lies under the strap at x = 2140.61 um, and that of
clock_rib_core_clk_17_north_2 0.36 um from the strap at 2127.04 um, so the section net cannot drop
onto them on met4 and reaches them from the side. The plan should pick each rib track so that its
driver's input drop also keeps the rule's spacing from the straps, with the rib pitch and the zones
kept clear for the ribs reworked to match, and trial 3 then judged again.

What was not run
----------------

For trial 1 only the extraction ran of the sign-off (its run was stopped to free the cores) and the
slew check at ss_100C_1v60 in the func mode; for trials 2 and 3 the sign-off groups above and the
same slew check. No trial went to DRC, LVS, GDS or the other project checks.
