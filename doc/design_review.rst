Yecla-LRR design review
=======================

The plan was reviewed before design work by reviewers who had no part in it and who got only the
requirements and the plan. Each row gives the failing case they worked through, its severity, the
fix that the plan now carries or the reason for none, and the test or run that covers it. Bench runs
are named by their plusargs (see the Yecla-LRR verification plan).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The buffer pointer moved only when a fetch ended, so the next event's candidate or empty beat
       could read or free the buffer that an earlier candidate was still reading, and new hits
       overwrote it.
     - serious
     - Three buffer states, each candidate tagged with its buffer, pointer moved on accepting
       cand_last or cand_empty, buffer freed when its last tagged fetch ends.
     - bench test=edges (back-to-back one-candidate and empty events, hit stream at full rate)
   * - R2
     - A record was freed after the full-set table, and candidate n+2 overwrote it while n's
       drop-one tables still needed it.
     - serious
     - Release after the last drop-one table; setup keeps the full-set values as the source of
       the downdates.
     - bench test=workload (back-to-back candidates with different roads)
   * - R3
     - Rounded chi2(0), y0 and T give -1 for an exact track, which an unsigned or saturating
       register wraps or clamps.
     - serious
     - Signed and wide inside, clamp only res_chi2, res_pass from the unclamped value.
     - bench test=physics (exact tracks); lane unit bench (every visited pattern against the
       closed form)
   * - R4
     - CTRL.run = 0 followed at once by a road write; the core still ran and read the road.
     - serious
     - Stop request and acknowledge; geometry and cut writes only while stopped, ERROR otherwise
       and during a core reset.
     - bench test=ahb (stop and reload with a candidate waiting, refused writes change nothing)
   * - R5
     - A core reset alone in mid-traffic paired later candidates with the wrong buffer.
     - serious
     - Event numbers on both streams and the result; the hit receiver discards beats through the
       first hit_last after the reset; older candidates dropped and older buffers freed, both
       counted.
     - bench test=resets
   * - R6
     - A transfer in the first cycle after hresetn met a slave still held by a reset synchronizer.
     - serious
     - hresetn resets the slave directly; its release is timed as recovery and removal.
     - bench test=resets (write and read in the first hclk cycle after hresetn)
   * - R7
     - A zero weight gives M_jj = 0 and a 0/0 downdate that could win with a false chi-square.
     - serious
     - Minimum M_jj (M_MIN = 2^24, 0.0625); below it the set is skipped.
     - bench test=edges (zero weight, nearly unconstrained layer, zero radius on each layer)
   * - R8
     - The setup product count broke the throughput at five lanes.
     - serious
     - Direct rank-one downdate of every quantity, reciprocals during the road part, eight
       pipelined multipliers, no lane cycle lost at a switch.
     - bench figures candidate_cycles and latency_cycles; setup unit bench cycle counts
   * - R9
     - The macros have a 25 C typical view only; a hot read would miss the half-cycle read.
     - serious
     - Superseded by second-round case S2: two-cycle read slots.
     - make check-face-hot (face register slack with a 13 times slower read), run on each layout
   * - R10
     - Macro read address pins lie on three faces, dout0 allows 27.6 fF, address and mask pins ask
       for 0.04 ns; keeping all logic out of gaps and channels fails the electrical check.
     - serious
     - Registers and buffers at macro pins may stand in gaps and channels; the 0.04 ns pins are
       listed as macro pins with the reason.
     - sign-off electrical check on the first routed layout (the listed macro pins pass); floorplan
       check of keep-outs
   * - R11
     - met4 straps over the macros would short to macro wiring.
     - minor
     - met4 straps stop at the halos; met5 straps drop onto the macros' met4 supply stripes.
     - sign-off grid, drc and lvs on the first GDS (runs/first_routed_signoff.rst): all pass

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Absolute wire positions (about 30,000) through M with a 16-bit covariance give a chi-square
       error of 24,000 LSB^2 for an exact track, so good tracks fail the cut depending on where
       they lie.
     - serious
     - Coordinates relative to the candidate's reference P; the covariance is carried as 1/det
       with the adjugate formed exactly, so M is exact to 2^-29.
     - bench test=physics (exact tracks at positions across the whole range); model self-test
   * - S2
     - At 100 C the macro read would take about 6.9 ns after the falling edge, more than the
       half cycle before the face register.
     - serious
     - Port-1 reads in two-cycle slots behind a clock gate per macro; data registered 1.5 cycles
       after the falling edge; two-cycle path with an assertion as its proof.
     - RTL assertion face_after_slot on every face register; make check-face-hot, worst slack
       10.3 ns on the first routed layout
   * - S3
     - Stopping waited on the AHB bus until the core was empty, which a stalled serializer could
       hold for ever.
     - serious
     - A write of run = 0 completes at once and software polls STATUS.stopped; a restart before
       stopped gets ERROR.
     - bench test=ahb (stop with res_ready held low)
   * - S4
     - An asynchronous reset could change a macro's address or select inside its setup window
       and corrupt geometry that must survive the reset.
     - serious
     - Macro control and address flip-flops have no asynchronous reset; selects are cleared
       synchronously from a copy of the reset whose assertion is synchronized.
     - bench test=resets (geometry read back after resets in mid-write); structure review of the
       netlist in runs/
   * - S5
     - Hitless events were sent on neither stream, so after a core reset the four-bit event
       numbers could differ by more than eight and match the wrong event.
     - serious
     - Every event is sent on both streams (hit_empty beat for an event without hits).
     - bench test=resets (reset followed by many hitless events)
   * - S6
     - Four 128-bit words per road gave 64 roads where the memory organization holds 256, and
       road 64 aliased road 0.
     - serious
     - One 128-bit word per road, 8-bit road IDs, per-layer z and weight codes and a covariance
       scale; accuracy derived in the specification.
     - bench test=workload (roads across 0 to 255)

Third round, on the revised plan
--------------------------------

The revised plan (128-bit road record, exact adjugate, two-cycle read slots, hitless events on the
hit stream) was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - After a core reset in the middle of event E's candidates, a hit source that waits for those
       candidates before sending E+1 deadlocks with a candidate input that waits for a closed
       buffer.
     - serious
     - The interface requires that the hit stream never waits for the candidate stream.
     - bench test=resets (hit stream running ahead across the reset)
   * - T2
     - The plan did not say where the full-set values live while the next candidate's full set is
       built, nor how the merge gets the parameters of a drop-one set that won early.
     - serious
     - Setup keeps the full-set source values until drop-one set 7 is built; the merge forms each
       closed set's winning parameters at its switch and keeps a running best.
     - setup and merge unit benches; bench test=physics (outlier on layer 0)
   * - T3
     - About 200 wide products per full-set build leave the four-lane latency with little margin.
     - serious
     - Eight multipliers; the measured build time and latency at four and five lanes decide
       LANES together with the cell count.
     - bench figure latency_cycles; setup unit bench cycle counts
   * - T4
     - Hit writes on port 0 every cycle would, at the hot read time, start before the previous
       access ends.
     - serious
     - Open: the kit gives no hot view of a write. The hit receiver writes at most every second
       cycle (see runs/ for the state of this change).
     - open risk, listed in the README
   * - T5
     - A core reset asserted just before an edge changes res_valid and cand_ready inside the
       neighbour's setup window.
     - minor
     - The interface states that a core reset withdraws them asynchronously and that the
       neighbours share core_rst_n.
     - none beyond the interface statement
   * - T6
     - The event-number table did not say what happens to an old cand_empty beat, nor where a
       waiting beat is held.
     - minor
     - cand_empty beats follow the same table; a waiting beat stays in the input register.
     - bench test=resets
   * - T7
     - For inputs outside the valid range a y value can wrap at 31 bits, and the result can then
       depend on LANES.
     - minor
     - The claim is limited to valid inputs, for which y cannot wrap.
     - model self-test (same result at four and five lanes)
   * - T8
     - A reset copy that releases two cycles late loses a geometry read in the first cycle after
       hresetn; a write cut by hresetn may store garbage.
     - minor
     - The copy asserts on the clock and releases with hresetn; a write cut by hresetn may leave its
       own word undefined, every other word survives.
     - bench test=resets (read in the first cycle after hresetn)
   * - T9
     - The STATUS counts can read wrong values for a few cycles around a reset.
     - minor
     - The interface states the windows in which they are not defined.
     - none beyond the interface statement
   * - T10
     - hresetn clearing CUT while the core copies it can give a mixed cut.
     - minor
     - The interface states that results in those three cycles may use either value.
     - none beyond the interface statement
   * - T11
     - AHB behaviour during hresetn was not stated.
     - minor
     - hreadyout high and OKAY during the reset; the master shares hresetn.
     - slave unit bench
   * - T12
     - The plan understated the chi-square error of exact tracks.
     - minor
     - The specification states about 512 LSB^2 and tightens the covariance scale tolerance to
       2^-24.
     - model self-test (largest error of exact tracks)

Clock trees built to a plan
---------------------------

The clock trees were later rebuilt to a plan of their own (the Clock trees section of the
specification), and the met5 straps were moved onto met5 tracks. One reviewer who had no part in
the change got the requirements and the changed plan, and worked cases through it with the kit's
Liberty and LEF data.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Whether a met5 track fits the trunk between two straps depends on the straps' offset, which
       the plan did not give. With straps centred on multiples of 13.6 um the nearest tracks keep
       2.7 um to a strap, less than the 3.2 um rule, in every gap.
     - serious
     - The straps are centred on met5 tracks (offset 14.62 um from the core edge) and are 4.0 um
       wide, so the middle track of each gap keeps 4.0 um to both straps and the outer tracks can
       carry no met5 at all. The clock stage stops if no track is free.
     - clock stage; check-clock-trunks (met5 spacing measured at full width)
   * - C2
     - Routing at 1.6 um with 4.0 um of spacing and widening to 3.2 um leaves two facing line ends
       2.4 um apart, and a wire on a track 3.4 um from a strap would end 1.0 um from it.
     - serious
     - The trunk is routed with 4.8 um of spacing, and the check measures the widened trunk against
       straps and other trunks. It found three line ends at 3.01 um on a layout routed at 4.0 um,
       and, at 4.8 um with 1.6 um straps, a trunk step onto an outer track 1.0 um from a strap: the
       router keeps the rule's spacing to routed nets, not to straps. The 4.0 um straps leave the
       outer tracks too close for any met5 wire. With 120 um columns, two trunks ended 0.25 um apart
       on one track, since the router keeps only 1.6 um at line ends; a run-time copy of the
       technology LEF gives met5 a 4.8 um end-of-line spacing for routing.
     - check-clock-trunks and its bad input clock_trunks_close.def
   * - C3
     - The plan did not say how the trunk rule changes between global and detailed routing, and
       with its own rule the global router plans the trunk on met3.
     - moderate
     - The specification states the planning rule (met4 rule, met5 at its default) and the routing
       rule; the trunk check judges the routed layout and reports the guides.
     - check-clock-trunks on the guides and on the routed DEF
   * - C4
     - SRAM clk0 pins and registers outside the band are reached by leaves of up to about 1.1 mm.
     - minor
     - Their leaf drivers stand at the edge of the band nearest the pin; the slew check reads every
       such pin at every corner.
     - check-clock-slew
   * - C5
     - With ribs 2.76 um apart a rib driver's input can fall under an inner rib and need a 7.4 um
       step, beyond the 5 um pin-access bound.
     - moderate
     - Ribs stand 5.52 um (six met4 tracks) apart, and rib drivers are placed with the west finger
       of their output under their rib, so that the input drop lies 2.2 um from it and every
       vertical line of the trunk keeps three tracks from the next. The bound is 8 um: the rib pitch
       plus the met4 rule's width and spacing.
     - check-clock-trunks
   * - C6
     - The plan claimed equivalence with the gate copies in place without saying how the copies
       are matched.
     - moderate
     - Every copy is an sdlclkp with the original's enable and test enable. The sign-off's netlist
       checks compare the final netlist, copies included, with the synthesized netlist and the RTL.
     - sign-off equiv and rtl
   * - C7
     - Nothing fixed the RTL's gate to a cell that can drive 16 sinks (sdlclkp_1 gives 0.86 to
       1.27 ns of slew).
     - moderate
     - The clock stage resizes the RTL's gate to sdlclkp_4, the cell of its copies.
     - check-clock-slew
   * - C8
     - The root and the hclk feed repeater stand in the edge channels, which carry placement
       blockages.
     - minor
     - The blockages are soft and bind global placement only; the tree cells are placed by the
       clock stage and locked.
     - check-floorplan; clock stage
   * - C9
     - A section driver reaches 0.5 ns of slew at about 30 rib drivers, a limit the plan did not
       state.
     - minor
     - Sections of about two columns carry at most 12 rib drivers on the layout of commit 561ce38,
       and halves wider than 0.9 mm drive quarter drivers; the slew check reads every pin of the
       tree.
     - check-clock-slew

Balanced trees and trunk routing rounds
---------------------------------------

The trees were then balanced by load, tree cells allowed to stand mirrored, leaf drivers allowed
onto a nearer rib, and the trunk given planned guides and routing rounds (the Balancing by load and
Trunk wiring parts of the Clock trees section of the specification). One reviewer who had no part
in the change got the requirements and the changed plan, and worked cases through it with the
kit's Liberty and LEF data. Figures of the layout are from the run record of the balanced trees.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - clkbuf_8 lands on the east end of its output, so its input lies 4.0 to 4.4 um west of its
       rib and 1.1 to 1.5 um from the rib 5.52 um further west, less than the 1.2 um that two met4
       trunk wires need centre to centre. Its body also reaches about 2 um west of where a
       clkbuf_16 stood.
     - medium
     - A replaced driver is placed again by the same row and overlap test as a new one, so its
       body overlaps no fixed or tree cell. The input drop is not moved: a variant that landed
       clkbuf_8 on its second finger, 2.17 um from the input, was built together with B2 and B4
       and was not kept (its trunk nets did not all pass, and its setup at global route fell by
       0.56 ns). On the kept layout the router's check finds no violation and every trunk net
       passes the trunk check; the sign-off's DRC reads the rest.
     - check-clock-trunks; sign-off drc
   * - B2
     - Leaf drivers that move to a nearer rib can load a rib beyond 36 leaf drivers. At 46 leaf
       drivers a clkbuf_16 rib reaches 0.5 ns of slew at the slow corner.
     - medium
     - Open. Leaf drivers move before balancing, so balancing judges the final loads. On the kept
       layout 16 of 131 ribs carry more than 36 leaf drivers, up to 52, and the worst slew at a
       clock pin on that rib at the slow corner is 0.495 ns with extracted parasitics (0.490 ns
       estimated), against 0.5 ns; the half nets of core_clk reach 0.498 ns. Capping a rib at 36
       leaf drivers by refusing the move was tried: setup at global route fell from +0.729 to
       +0.166 ns and one trunk net still failed after three rounds, so it was not kept. A cap that
       sends the driver to the rib of its side with the nearest free row, with the quarter
       drivers moved halfway, brought the worst extracted slew to 0.453 ns at +0.560 ns of setup,
       and one trunk net failed after four rounds; with rib drivers never mirrored as well, 0.460
       ns at +0.492 ns of setup, and another trunk net failed (run record of the extracted clock
       slew). Neither was kept.
     - check-clock-slew
   * - B3
     - Routing a failing trunk net again can push a clean one off its layers, and three rounds may
       end worse than an earlier one.
     - medium
     - Each round runs the trunk check on every trunk net, and widening sets the rule's width
       rather than adding to it. The best round is not kept; nets that still fail after the third
       round are listed by the route stage and fail the trunk check in make signoff. On the kept
       layout the rounds went from 3 to 1 to 0 failing nets.
     - route stage log; check-clock-trunks
   * - B4
     - The ladder is not in order of delay at the slow corner: clkdlybuf4s18_2 is 26 to 87 ps
       faster than clkdlybuf4s15_2.
     - minor
     - Not changed. A step to the faster cell leaves the branch early, and the next round steps on,
       so the order costs at most one of the ten rounds. Reordering was part of the variant of B1.
     - clock stage log
   * - B5
     - The output landing was given as a compass side, which a mirrored cell turns round.
     - minor
     - The specification gives the landing in the cell's own frame, as a distance from the input.
     - specification

Rib tracks planned for the input drops
--------------------------------------

The trees were then given rib tracks planned before any driver is placed, so that every trunk
driver's input drop keeps the trunk rule's spacing from the met4 straps, with north and south ribs
sharing a track, ribs capped at 36 leaf drivers, trunk drivers never mirrored, quarter drivers
halfway to the furthest section, and a design target of 0.45 ns of clock slew at the slow corner
(the Rib tracks and Balancing by load parts of the Clock trees section of the specification). One
reviewer who had no part in the change got the requirements and the changed plan, and worked cases
through it with the kit's LEF and Liberty data. Figures of the layout are from the run record of the
clock slew margin.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A via4 has a met4 pad 1.18 um wide. On a track 0.9 um from a strap, the pad of a driver's
       output stack stands 0.31 um from the strap, under the rule's 0.6 um though over the kit's
       0.3 um.
     - medium
     - Not changed. The trunk rule's width and spacing apply to the trunk's wires, and the via pads
       keep the kit's spacing, which the sign-off's DRC checks. The trunk check measures wires,
       not pads.
     - sign-off drc
   * - C2
     - Cell origins move in 0.46 um steps and met4 tracks in 0.92 um steps, so the real input offsets
       depend on the core origin's phase: clkbuf_8's input can stand 4.47 um west of its track,
       beyond the nominal 4.36 um.
     - medium
     - The clock stage places each ladder cell over the track as find_place would, from the core
       origin and the site grid, and measures that input, not the nominal offset. The 0.46 um in
       the input clearance covers the drop track's rounding. After balancing the stage measures
       every trunk driver's input and stops below 1.36 um.
     - clock stage log (at least 1.51 um)
   * - C3
     - The window in one strap gap and the claim of one rib per gap.
     - none
     - The window is 5.3 to 5.6 um, and a second footprint would need 6.2 um, so the claim holds.
     - clock stage log (rib tracks)
   * - C4
     - A replaced rib driver is placed again by the row test, and its body changes, so it may move
       rows.
     - minor
     - Not changed. Leaf drivers are kept 16 um outside the outer met5 tracks and rib drivers stand
       10 um outside them, so the replaced driver finds a row in that strip on its own side.
     - check-clock-trunks
   * - C5
     - A mirrored leaf driver moves its output about 2 um to the other side of the rib.
     - minor
     - None needed. Its input stays under the rib, the leaf net stays on met1 to met3, and the
       sign-off holds every register clock pin to 150 ps at the typical corner.
     - sign-off clocks
   * - C6
     - A column side that needs more ribs than the column has planned tracks.
     - medium
     - The clock stage stops and names the column and the rib. On the kept layout no side needs more
       than three ribs and no rib is added.
     - clock stage log
   * - C7
     - A leaf driver moves to another rib when that saves two rows, although ribs now stand 8 to 14
       um apart, so the move can lengthen the leaf net.
     - medium
     - Open. On the kept layout 87 leaf drivers stand more than four rows from their cluster (142
       on release 1.2), and the sign-off's clock pin slew at the typical corner is within 150 ps.
     - sign-off clocks
   * - C8
     - A rib of 36 sdlclkp_4 carries about 0.25 pF and gives about 0.40 ns at ss_100C_1v60.
     - none
     - None needed. The full ribs are the latest branches, so balancing keeps their clkbuf_16.
     - check-clock-slew
   * - C9
     - The plan still spoke of ribs loaded beyond 36 leaf drivers and of the 1.1 mm half nets.
     - minor
     - The specification gives the new tree and its extracted slew.
     - specification
   * - C10
     - A section whose columns hold no hclk sinks gets a section driver without loads. hclk columns
       without sinks still reserve their tracks.
     - medium
     - A section without ribs gets no driver (the first layout of this plan had such a driver, and
       the router left its net unrouted). Columns without sinks keep their tracks, which costs the
       other trunk drivers some distance (C12).
     - clock stage; route stage log
   * - C11
     - The feed repeater's input stands under the root buffer's output, and its output stands 1.84
       um east, outside the root's footprint.
     - minor
     - The root's track is tested and reserved with the repeater's input and output in one
       footprint, each with the input clearance. The specification says so.
     - clock stage log
   * - C12
     - Trunk drivers wanting the middle of the band compete with ribs, which take most strap gaps
       near each column, and are pushed aside.
     - minor
     - Not changed. On the kept layout the core_clk section drivers stand up to 28 um and the hclk
       section drivers up to 150 um (section_hclk_8) from the middle of their sections' columns. The
       slew check reads their nets with extracted parasitics.
     - check-clock-slew
   * - C13
     - Leaf drivers are kept out of a strip about 100 um high around the met5 tracks, so a cluster in
       the middle of it is about 50 um from its leaf driver.
     - medium
     - Not changed from the earlier trees. The sign-off's clock pin slew at the typical corner
       covers those clusters.
     - sign-off clocks
   * - C14
     - The shared north and south rib track, and the two drops from the section net's met5 track.
     - none
     - None needed. The ribs start 10 um either side of the met5 tracks, and the drops never stand on
       the rib track.
     - check-clock-trunks
   * - C15
     - At about 0.27 pF/mm, a trunk net of 1.2 mm takes a clkbuf_16 past 0.5 ns at ss_100C_1v60, and
       the hclk halves ran that long.
     - serious
     - hclk halves wider than 0.6 mm now get quarter drivers, so the longest trunk nets are the hclk
       feed (0.27 pF of wire) and the root of core_clk (0.22 pF). The slew check reads every tree
       pin with extracted parasitics.
     - check-clock-slew with the sign-off's parasitics
   * - C16
     - A section of three columns with four ribs a side could carry 0.27 to 0.32 pF.
     - medium
     - Not changed. On the kept layout the heaviest section net carries 0.14 pF of wire.
     - check-clock-slew
   * - C17
     - Balancing limits slew to 0.4 ns on the placement estimate, which leaves out the trunk's wide
       met5, drops and stacks, so an accepted slower cell can route above 0.45 ns.
     - medium
     - It did on the first layout of this plan (0.487 ns below a section driver stepped to clkbuf_8).
       Balancing now limits the estimate to 0.31 ns on sections and 0.37 ns on ribs, from the
       ratios of extracted to estimated slew on that layout (1.42 and up to 1.17).
     - check-clock-slew with the sign-off's parasitics
   * - C18
     - The plan gives 0.07 ns between sdlclkp_4 and clkbuf_8 at the same load; the kit's Liberty
       gives 0.12 to 0.13 ns at 0.045 pF and ss_100C_1v60.
     - minor
     - The specification gives the corrected figure. Port skew is measured by the sign-off.
     - sign-off clocks

Clock gates inferred by synthesis
---------------------------------

Synthesis then inferred clock gates (sdlclkp_4, groups of 4 to 8 bits that share an enable) below the
instantiated gates of the setup and merge units, and the clock stage took them as sinks of the planned
tree (the Inferred clock gates part of the Clock trees section of the specification). One reviewer who
had no part in the change got the requirements and the changed plan, and worked through a gate under an
instantiated gate, a gated group that spans two ribs, the table banks' enable path at the slow corner,
scan shift through a gated register, hold on an enable at the fast corner, a core reset with the gates
closed, and AHB writes to configuration registers while the core is gated. The plan handled two latches
in series, the enable timing of both gate levels, the table banks' write enable at the slow corner (about
1 ns less than in the multiplexer form, well within the period), hold on a gate's enable at the fast
corner, chain continuity and shift timing, AHB writes while the core is gated (no gate is inferred on
hclk), the clustering of a nested gate, the power grid, and the lanes and macro clocks, which are
unchanged. The rows below are the cases it found open. Figures of the layout are from the run record of
the clock gating (runs/clock_gating.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Result registers in merge are gated, so they arrive a gate delay after the free registers of their
       rib, and a late rib in the middle of the band could put them beyond the sign-off's 0.5 ns from the
       mean arrival at the ports.
     - serious
     - Confirmed in part: the registers behind the gates pulled the mean arrival of core_clk from 3.273
       to 3.432 ns, and the hit write registers at the west end, on ribs already at their slew limit,
       ended 0.537 to 0.591 ns before it. The clock stage now clusters the port registers apart, three
       to a leaf driver, and gives a port cluster that still arrives more than 0.25 ns early a
       clkdlybuf4s15_2 as its leaf driver. On the release 1.4 layout 27 port clusters took the delay cell and the port registers lie within 0.449 ns (core_clk) and 0.194 ns (hclk) of the mean at ss.
     - sign-off clocks (port skew)
   * - G2
     - A gate drives eight registers that synthesis picks by bit, not by place; a word spread over two
       columns gives a gated net of 150 to 250 um and more than 150 ps at the typical corner.
     - medium
     - Confirmed on the first placement (half of the gates had registers more than 90 um apart, the worst
       1,031 um). The clock stage now splits each gate's registers into groups within 80 um of half
       perimeter and gives each further group a copy of the gate among its registers, 1,365 copies on
       1,092 gates. Gates and copies are kept from resizing with the tree, and a gate counts as 2.4
       sinks in a leaf cluster. On the release 1.4 layout the register clock pins reach 129 ps at tt.
     - clock stage log; check-clock-slew, sign-off electrical (register clock pins at tt)
   * - G3
     - Registers behind a copy of an instantiated gate and an inferred gate launch up to 0.4 ns after the
       lanes' registers, which eats into the table-bank-to-lane paths under aging.
     - medium
     - Not changed. The worst setup paths are judged by the sign-off at the aged slow corner: on the
       release 1.4 layout setup is +0.332 ns, with the worst path inside lane 2 and the setup unit's
       multiplier paths at +0.345 ns.
     - sign-off slack
   * - G4
     - Balancing counts gated registers in a rib's mean arrival, so ribs with many gated registers look
       late and ribs with none get slower cells.
     - medium
     - Not changed. Balancing still judges ribs by the mean of all their registers, which is the mean
       that the sign-off holds the port registers to; the port clusters above take up what the ribs'
       slew limits leave.
     - sign-off clocks, slack
   * - G5
     - The requirements count every net from the root to the last buffer level above the leaves as trunk,
       and below a nested gate that level is the inferred gate.
     - medium
     - The plan reads an inferred gate as a sink, as the change asks, and the trunk check counts a net
       that feeds one as a leaf net; the trunk from the root to the rib drivers keeps its rule.
     - check-clock-trunks
   * - G6
     - Hold from free to gated registers, in both modes, may need many hold buffers.
     - minor
     - Hold is repaired after the tree at all three corners in both modes, as before: +0.083 ns at ff
       on the release 1.4 layout, and the gate enables keep +0.146 ns of hold at ff.
     - sign-off slack (hold)
   * - G7
     - Registers behind a closed instantiated gate see no clock during a synchronous reset, whatever
       their inferred gate does.
     - medium
     - Not changed by the inferred gates, which only stop clocks that the RTL's enables already hold.
       Equivalence proves each unit netlist equal to its RTL from reset, and the reset check runs the
       synthesized netlist from an unknown state.
     - make equiv, check-reset-x
   * - G8
     - Proving the netlist against the RTL has to map two latch levels and the moved test enable back to
       enables; the plan does not say how.
     - medium
     - Each unit's netlist is proved against its RTL with that unit's synthesis hints, and the placed
       netlist against the RTL with the units' netlists in place, with scan_en held at 0.
     - make equiv; sign-off equiv and rtl
   * - G9
     - The plan gives no budgets at the unit ports and reads the unit uncertainty ambiguously.
     - medium
     - The specification now states 4 ns on either side of each unit port and 2.8 ns of setup uncertainty
       in all, with the reason. The block's own constraints time the whole path in the layout.
     - sign-off slack
   * - G10
     - A register that captures hclk data in a core unit, gated by the synchronized run edge, could make
       the crossing check see a gate enable where it expects a multiplexer.
     - minor
     - Judged on the layout.
     - sign-off crossings
   * - G11
     - Three bits of multiplexers (26.4 um2) already cost more than a gate (22.5 um2), so the stated
       reason for four bits was wrong, and a split of nine bits could leave one bit on a gate.
     - minor
     - The specification gives the reason as area and the latch's own switching. Synthesis split every
       group into gates of 5 to 8 bits; none has fewer than five.
     - unit synthesis logs (SEQ-011)
   * - G12
     - If the scan stage moved the tie net instead of the pins, scan_en would reach unrelated inputs, and a
       gate left out breaks its chain in shift.
     - minor
     - The scan stage moves each gate's SCE pin, not the net, and leaves the tie cell where it still
       drives other pins. The scan shift check fails a netlist in which one inferred gate's test enable
       is tied low.
     - check-scan-shift, check-scan-shift-gate-bad

Targeted trunk tries and the feed repeater
------------------------------------------

The route stage was then given targeted tries after its rounds (the Trunk wiring part of the Clock
trees section of the specification), and the hclk feed repeater was to move from under the port to
a place along the feed track where the root net and the feed carry equal capacitance. One reviewer
who had no part in the change got the requirements and the changed plan, and worked through the port
near the middle of the columns, the root net's met5 beside the feed and the other hclk nets, hclk
insertion delay at the slow and the fast corner with the AHB budgets and shift-mode hold between the
clocks, bars over other nets' wires and pins, and bars left in the saved layout. The plan handled the
balance at every corner (wire capacitance does not change with the corner), the spread within hclk
and the port skew, which move with the whole tree, the AHB budgets, which move by a few picoseconds,
the asynchronous functional crossings, and the spacing between the repeater's input and output
drops. The rows below are the cases it found open. The tries were kept. The repeater move was tried
in four layouts and not kept, because none routed every trunk net clean, so rows F1 to F5 record
what those layouts showed. Figures are from the run record of the trunk tries (runs/trunk_tries.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The repeater's input stands west of its output, so on the feed's own met5 track the root net,
       arriving from the east, would have to pass over the output drop, and the root net was the one
       trunk net left to the global router's guides.
     - serious
     - Confirmed in layout B, with the root net on the global router's guides: root_hclk failed the
       trunk check with 33.8 um of met3 away from its pins. Layouts C to E gave the root net a planned
       met5 track of its own, and it routed clean, but other trunk nets failed (row F7). The repeater
       stays under the port.
     - check-clock-trunks on the guides and the routed layout
   * - F2
     - A repeater is added by length (a way over 1.2 mm), not by load: a 200 um rise with a 990 um
       run gets no repeater and about 0.31 pF on the root net, about 0.50 ns at ss.
     - medium
     - Not changed. The outline and the pins are frozen, and on them the way is 2.0 mm. A change of
       either must be judged again by the clock slew check.
     - check-clock-slew on extracted parasitics
   * - F3
     - d comes out negative when the run is shorter than 0.65 times the rise.
     - minor
     - The trial clock stage clamped d to between 0 and half the run. Not kept with the move.
     - none
   * - F4
     - The plan took 4.7 fF for a clkbuf_16 input where the slow Liberty gives 7.45 fF, and balanced
       the wire alone, so the feed, with two inputs and the drops onto the half drivers, ends about
       17 fF heavier than the root net.
     - minor
     - Corrected in the trials (c4 0.165, c5 0.253 fF/um, with the pins and the drops onto the half
       drivers counted). Layout C gave 0.386 ns at the repeater and 0.400 ns at the half drivers.
     - check-clock-slew on extracted parasitics (layout C)
   * - F5
     - The section still gives the hclk feed as 0.27 pF and the worst tree pin as 0.43 ns, and the root
       net now passes the stated 1 mm a trunk net.
     - minor
     - The section now gives the worst tree pin of releases 1.3 and 1.4.1. The root net keeps its
       1.0 mm, since the move was not kept, and the section states the 0.28 pF load that the 1 mm
       stands for.
     - document
   * - F6
     - The bars cover met1 to met3 only, so a met4 taper past the pin-access bound comes back in every
       try, and a bar 0.5 um to each side leaves the next met1 track free for a parallel link.
     - medium
     - Not changed. Bars build up from try to try, so a parallel piece is barred in the next try. A
       taper is left to the rounds.
     - route stage log (trunk check after each try); sign-off trunk check
   * - F7
     - A bar can lie over another net's wires or pin access, so the router reports shorts with it or
       moves that net, a try can push other trunk nets off their rule, and the tries keep no copy of the
       layout from before them.
     - medium
     - Confirmed in the feed repeater layouts: the tries took one failing net to five (C) and two to
       twelve (D). The tries now stop at the first that does not lower the count. The router's shorts
       with the bars go with the bars, and the stage counts the violations again on the layout without
       them. There is no undo, and on the released layout one try cleared the only failing net.
     - route stage log; sign-off drc, lvs and trunk check
   * - F8
     - In the shift mode a chain that passes from core_clk to hclk flip-flops has no lockup latch and
       captures on the later tree, so the moved repeater's extra hclk latency cuts that hold margin.
     - medium
     - Not changed. Shift-mode hold is signed off at ff on the layout.
     - sign-off slack, shift mode at ff_n40C_1v95
   * - F9
     - A stage stopped during a try would save its bars, which later routing would honour and no
       sign-off check sees.
     - minor
     - The route stage stops with an error if the layout holds more routing obstructions after the
       tries than before them.
     - route stage

Balanced gated tree and trunk laid from the plan
------------------------------------------------

The clock stage was then changed so that every register of a clock passes the same number of cells
(inferred gates as leaf drivers on the ribs, nested gates below copies of their RTL gate on ribs of
their own, a delay cell ahead of every other rib of core_clk), the hclk feed repeater moved to where
the root net and the feed carry equal capacitance, and the trunk laid from the plan as fixed wiring
before routing (the Clock trees section of the specification). One reviewer who had no part in the
change got the requirements and the changed clock section, and worked seven cases through them: a
nested gate at the far end of a rib, a port cluster behind a gate, a rib driver's drop beside a met4
strap, the moved feed repeater, hold at ff between nested and plain ribs, scan shift through a gate
that is a leaf driver, and a core reset with the gates closed. The rows below are its findings, with
the fix or the reason for none, and the check or run that covers each. Figures are from the release
1.5 run (runs/release_1_5.rst) unless the row names another.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The section said a nested gate's enable is captured one gate delay later than its registers. It
       is earlier: the latch of an inferred gate sees its clock about 0.41 ns before its registers, and
       the copy of the RTL gate above a nested gate about 0.88 ns before, at ss, so the enable paths have
       that much less time. The far copy on a rib is also the farthest load of the unit's enable net.
     - serious
     - The section now states the direction and the amounts. Gate enables are timed at their latches
       in both modes at every corner: the worst is +1.931 ns of setup at ss and +0.169 ns of hold at
       ff, both on inferred gates.
     - report-gate-enable (func and shift, ss, tt, ff); sign-off slack
   * - G2
     - A port cluster behind an RTL gate cannot take the delay-cell remedy, whose cell would replace the
       gate copy and remove the gating, and three registers are the lightest leaf load, so such a
       cluster is the likeliest to be early.
     - medium
     - Port clusters are formed only from registers behind no gate, so the remedy never touches a gate
       copy. A gated port register stays in its gate's clusters and is held to the mean by the tree's
       balance, which the section now says. No port cluster needs the delay cell on this layout, and
       the port skew is 0.261 ns on core_clk and 0.170 ns on hclk at ss.
     - sign-off port_skew over every port register, func and shift, ss, tt and ff
   * - G3
     - A rib driver's drop beside a met4 strap has no margin left (1.36 - 0.46 - 0.30 = 0.6 um), and the
       section gave the pin offsets of clkbuf_8 and the delay cells differently in two places (4.36 and
       4.4 um, 3.03 and 3.1 um).
     - minor
     - The offsets now read 4.36 um and 2.6 to 3.03 um in both places. The clock stage measures every
       trunk driver's and delay cell's input against the straps after balancing and stops below 1.36
       um, and the trunk wiring stops on any shape nearer than the rule's spacing to a strap.
     - clock stage log (trunk driver inputs); trunk wiring in the global route stage; router check;
       sign-off drc
   * - G4
     - The moved hclk feed repeater: no new lengths or slew were given, the root's new met5 run needs a
       lane, and the repeater's place rests on the lane that the root net takes later.
     - medium
     - The place assumes the root net rises to a lane near the feed track, which is where the trunk
       wiring puts it (the lane nearest the root's loads). On the extracted layout the repeater's
       input sees 0.381 ns at ss, the worst hclk tree pin, against 0.453 ns at the half drivers on
       release 1.4.1.
     - check-clock-slew at ss, tt and ff, func and shift; trunk wiring log
   * - G5
     - Balancing runs at ss only. A delay cell on a plain rib and the second gate of a nested rib scale
       differently from ss to ff, so the sign of the skew between nested and plain registers at ff is
       unknown, and hold between them at ff rests on it.
     - medium
     - Not changed. Hold is repaired at every corner after the tree and on global routes, and signed off
       at ff in both modes. The spread of register latencies is reported at ss, tt and ff.
     - sign-off slack (hold, func and shift, ff_n40C_1v95); report-clock-cost latencies at ss, tt, ff
   * - G6
     - Scan shift through gates that are leaf drivers: an inferred gate on the free clock keeps up to 8
       registers over 100 um and may come near the 150 ps slew limit at tt, and chains stitched by place
       hop between nested and plain ribs.
     - medium
     - Not changed. Every gate's test enable is on scan_en. Register clock pin slew is signed off at tt
       in both modes, and shift hold at ff. The scan shift simulation flushes all eight chains.
     - sign-off clocks (slew, tt, func and shift); sign-off slack (shift); check-scan-shift
   * - G7
     - A core reset with the gates closed: the clock section says nothing of the reset style or length,
       and a register with a synchronous reset behind a closed gate would see no edge during reset.
     - minor
     - None in the layout. Which registers reset, and how their gates open during a reset, is fixed by
       the RTL (frozen at 6712aed), whose reset sequence is specified in the Clocks, resets and modes
       section and in the interface. The clock stage copies gates with the same enable and test enable,
       so the routed netlist gates the registers exactly as the synthesized one, which the sign-off's
       equivalence check proves.
     - check-reset-x (RTL and netlist); bench resets tests; sign-off equiv and gatesim
   * - G8
     - Met5 lanes: between the half drivers the trunk nets of both clocks already fill the six lanes,
       and the hclk root's new run needs another.
     - medium
     - The trunk wiring gives each net the nearest lane on which its met5 keeps clear of the nets laid
       before it, over the met5 tracks of the whole band, and stops if none is free. On this layout
       every net found a lane, 9 of them beyond the one nearest their driver.
     - trunk wiring log in the global route stage; trunk check
   * - G9
     - An unstepped clkbuf_16 is checked for slew only when balancing steps it, and an estimated 0.45 ns
       would be 0.51 to 0.64 ns extracted by the section's own ratios.
     - medium
     - The 0.45 ns design target and the 0.5 ns limit are read on extracted parasitics at every tree
       pin, and make signoff fails above the limit.
     - check-clock-slew at ss, tt and ff, func and shift
   * - G10
     - Gates of 1 to 8 registers share a nested rib, and balancing by a rib's mean does not see the
       spread between them.
     - minor
     - Not changed. The spread over all registers is the measured figure.
     - report-clock-cost (register latency spread at ss, tt and ff)
   * - G11
     - Port registers behind nested gates fall under neither port rule.
     - minor
     - As G2: they stay in their gate's clusters, and the sign-off's port skew covers them.
     - sign-off port_skew
   * - G12
     - A gated SRAM clock pin far from its rib gets only the gate copy, with no limit on distance or slew.
     - minor
     - Not changed. Macro clock pins are tree pins of the slew check, and leaf slew is signed off.
     - check-clock-slew; sign-off clocks
   * - G13
     - The section counted 47 gates outside the setup and merge units, while gates are inferred only
       in those units.
     - minor
     - Corrected: 41 gates of the candidate input and of the merge unit's registers outside its RTL
       gates are on the free clock, 47 with their copies.
     - document
   * - G14
     - The scan section left out the merge unit's gates, and named a setup read bank where the other
       text names the merge bank.
     - minor
     - Corrected: the list names the setup unit's work and read clocks and the merge unit's work and
       bank clocks.
     - document; check-scan-shift
   * - G15
     - A core_clk to hclk hop in shift mode has hold set by two independent insertion delays at ff.
     - minor
     - Not changed. Shift-mode hold between the clocks is signed off at ff.
     - sign-off slack (shift, ff_n40C_1v95)
   * - G16
     - A half narrower than its quarter span has no quarter level, so "seven cells" does not hold in
       general, and leaf nets step onto met4 near SRAM pins.
     - minor
     - The section now says that every half of both trees has quarters, and what a narrow half would do.
       The step onto met4 at an SRAM pin is the written exception for the macros' met4 clock pins.
     - document; trunk check
   * - G17
     - The section drop onto a delay cell's small input broke the antenna rule on met4 on the first
       layout with fixed wiring (found by the sign-off, not by the reviewer).
     - serious
     - The delay cell now stands in the row next to the section net's met5 track, and the met4 link up
       to the rib driver carries the delay cell's output diffusion. The route stage also repairs
       antennas on the routed wiring and stops on any net that breaks the rule.
     - sign-off antenna; route stage log

Spare cells and decoupling
--------------------------

Spare cell clusters, decap cells and a netlist with supply pins were then added to the layout (the
Spare cells and Power grid sections of the specification). One reviewer who had no part in the
change got the requirements and those two sections, and worked five cases through them: a register
in the densest setup column and its nearest cluster, a spare flip-flop against the scan, clock,
reset and crossing checks, a decap beside a leaf driver, the fanout of the tie cells, and the
equivalence and structure checks with unread spare outputs. The reviewer also recomputed the
decoupling figure. The rows below are its findings, with the fix or the reason for none, and the
check or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - A cluster moved up to 40 um from its grid point leaves a register midway between grid points
       up to 212 um from it, so the stated bound of 172 um does not hold.
     - minor
     - The section now says that the move can leave a register beyond 172 um, and that any register
       beyond 185 um gets a cluster within 80 um of it. The 200 um limit is checked on the routed
       layout.
     - check-spare-cells in make signoff
   * - S2
     - A fix that taps a net 185 um from its driver adds about 40 fF, which takes a weak driver
       (xor2_1, nor2_1) past the 1.0 ns transition limit. No rule covered the input side of a fix.
     - moderate
     - The integration guide now has a fix take such a tap through a buffer near the driver. No fix
       is run in this release, so the rule is not exercised.
     - none until a fix is run; the ECO configuration's electrical check then
   * - S3
     - The 308 spare flip-flops are on no chain. A fix that uses one leaves it unscanned, a wrong
       reset on an sdfrtp_1 would pass the crossings check, and the nearest leaf net may be behind
       another gate.
     - moderate
     - The integration guide now gives the rules for a spare flip-flop: chain, scan enable, the
       reset of its clock's domain, and a leaf net with the right enable. Unused spare flip-flops
       hold no function, so full scan of the functional registers is kept.
     - check-scan-shift (every chain passes with the spares present); sign-off crossings
   * - S4
     - The spare flip-flops' clocks are tied low. The plan's evidence for the sign-off's timing
       checks came from a run with a few spares only.
     - minor
     - The release run's constraint check and slack items pass with all 308 spare flip-flops in the
       layout.
     - sign-off constrained and slack
   * - S5
     - The decap cut leaves a one- or two-site gap only as a remainder, so no site for an antenna
       diode or a larger driver is kept beside a leaf driver.
     - serious
     - Fixed after the first release run, where the route stage's antenna repair, finding no room
       beside two clock gates' scan-enable pins, put its load gates up to 145 um away and broke the
       slew limit (1.059 ns). The last three sites of every gap now stay free. A later fix that
       needs more room removes decap cells (integration guide).
     - sign-off electrical and antenna; route stage log
   * - S6
     - A fix frees a tie input, and a NAND2 used as an inverter needs its second input high.
     - minor
     - The integration guide says that a freed input leaves the others on the tie net, and that the
       high outputs of tie0 to tie2 are free for such inputs. Each tie cell holds at most seven
       inputs, far below its capacitance limit.
     - sign-off electrical and lvs
   * - S7
     - The plan did not say how the equivalence and structure checks treat 308 extra registers
       with constant inputs and 1,848 open outputs.
     - moderate
     - The release run's equiv, rtl and structure checks pass with the spares in the layout and no
       [[allow]] entry for them.
     - sign-off equiv, rtl and structure
   * - S8
     - The budget took 3% of static drop for the block, but the limit is 3% on each rail, so the
       static drop on both rails and the 5% droop leave nothing of the slow corner's 11% for the
       package and regulator.
     - serious
     - The budget is restated on the block's measured static drop (0.03% a rail). The chip must
       keep its own static drop and regulator tolerance within about 6%, which the integration
       guide now says.
     - document; sign-off ir
   * - S9
     - A C-V simulation with the kit's models gives decap_12 51.7 fF at tt and 46.1 fF at ss, so the
       oxide figure of 55.25 fF is about 16% high at the slow corner, and the placed decaps hold
       the edge charge to about 96 mV there.
     - moderate
     - In release 2.0 the target includes it. Every decap cell counts at its ss capacitance
       (100 C, 1.60 V) from a C-V simulation of each cell size, 46.13 fF for decap_12, and the
       decap stage sums those figures.
     - decap stage log (decaps: ... nF against a target of 8.130 nF at ss); release 2.0 sign-off
       run
   * - S10
     - The SRAM macros draw from the same straps (0.296 nC a cycle at 5 mW each), and the charge
       leaves them out. With them the figure would be 8.1 nF.
     - moderate
     - In release 2.0 the target includes the eight macros' charge at 5 mW each, so it is
       0.732 nC over 90 mV, 8.13 nF at ss.
     - decap stage log (decaps: ... nF against a target of 8.130 nF at ss); release 2.0 sign-off
       run
   * - S11
     - The reach of clkbuf_4 was given at the 1.0 ns data limit, but a clock net has 0.5 ns.
     - minor
     - Corrected: 106.4 fF and 579 um at 0.5 ns.
     - document
   * - S12
     - The worst arc of xor2_2 gives 52.8 fF, so its reach is 273 um, not 284 um.
     - minor
     - Corrected. The margin over 200 um is 37%.
     - document
   * - S13
     - Every gap of a lane or setup tile takes a decap, so a fix there before tape-out (a buffer,
       a larger cell or a diode) must first remove decaps, and no margin above 4.84 nF is kept.
     - minor
     - The integration guide now says how to remove decaps and recount the capacitance.
     - document
   * - S14
     - The spares stay movable after insertion, so their distances and tie wires are not held
       after the tree, the repair and routing.
     - minor
     - The spare cell check reads the routed layout in make signoff, and fails a register beyond
       200 um or a cluster cell beyond 60 um of its cluster.
     - check-spare-cells
   * - S15
     - Utilization with the spares was not given.
     - minor
     - The run record gives the placed cells, cell area and utilization of the release layout.
     - sign-off placement
   * - S16
     - A third cluster in one grid cell would take the second one's name.
     - none
     - Not a fault. The stage adds the row count again until the name is free, so every cluster name
       is unique, and a repeated instance name would stop the stage.
     - spares stage

Event lead
----------

Release 1.7 adds the event lead (lrr_event_lead) as a metal-only fix from spare cells, so that the
four-bit event numbers pair each candidate with its own event over any sequence of resets (the
interface, section "Event lead"). Before the RTL patch, one reviewer who had no part in the fix got
the requirements, the interface sections "Candidate and hit streams" and "Resets" as they stood, and
the fix's design with the places of its cells and spares. It worked ten cases through them: the wrap
case of the locked bench, one candidate beat between resets, a reset in the cycle of a transfer or
a free, empty events around a reset, a full reset in mid-traffic and at power-on, the first cycle
after each reset, the new flip-flops in scan and in the reset X check, the timing of the new logic
and the reach of the spares. The rows below are its findings, with the fix or the reason for none,
and the check or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - Wrap case, worked through: with the candidate source stalled over four core resets, the lead
       reaches 3 after the first, hits stay held with both buffers empty, and candidates 10 to 12
       are dropped at d = -3 to -1 before 13 is taken. The interface still said that each reset lets
       the hit stream run two events further, where it is three with the discarded event.
     - minor
     - The interface now says three, and describes the hold with empty buffers.
     - proof pairing; bench test=resets (wrap case)
   * - E2
     - One candidate beat between core resets, twenty times: the lead stays within -2 and 3, and
       c - b within -3 and 4.
     - none
     - Not a fault.
     - bench test=resets (twenty single beats); proof pairing
   * - E3
     - A core reset that falls a few ns before an edge withdraws the ready signals inside the block
       while the source, behind its port path, still sees them high and counts a transfer. The lead
       then differs from the sources by one until the next full reset.
     - serious
     - The interface now requires core_rst_n to be driven from a register on core_clk, so that it
       falls early in a cycle. The proofs and the bench take resets at cycle boundaries. No
       gate-level run sweeps the reset across the cycle.
     - interface rule; listed in the README
   * - E4
     - Empty events on either side of a core reset count like any event, and a dropped cand_empty
       gives no res_empty, as in release 1.6.
     - none
     - Not a fault.
     - bench test=resets (empty events around a reset)
   * - E5
     - A full reset in mid-traffic with sources that go on leaves the lead off by the lead it had.
     - serious
     - The block cannot tell a full reset from power-on, and release 1.6's behaviour after power-on
       must stay, so the interface now states that a full reset restarts both sources from one
       event, and that nothing else does.
     - interface rule; proof pairing models a full reset so
   * - E6
     - At power-on the hit stream can close both buffers before the first candidate, so the lead
       reaches 3 in traffic without a core reset, against the -1 to 2 of the design.
     - minor
     - The range is restated as -1 to 3. At 3 in such traffic both buffers are closed, so hit_ready
       is low anyway and the beat in the input register is older than both, as the forced drop
       assumes.
     - proof normal; locked bench on the patched RTL
   * - E7
     - Full is decided after the synchronizers, which stretch each reset, so resets up to two cycles
       apart count as one full reset, and a clear built from two reset nets by a gate can give a
       pulse too short to clear every bit.
     - medium
     - The clear now comes from a register, so it clears every bit or none. The interface states
       which resets make a full reset (see E19).
     - reset X check; proof pairing_close_resets; bench test=resets (resets at their minimum length)
   * - E8
     - The new flip-flops stay off the chains, and the hresetn synchronizer has no test bypass, so
       ATPG sees them as unknown and loses the fix's gates.
     - medium
     - Stitching them in would cut chains and move their balance. They stay off the chains, listed
       in the README and the integration guide. The reset X check applies both resets.
     - scan shift check; reset X check on the patched RTL and the fix's netlist
   * - E9
     - Port timing of the new logic at ss, from Liberty: about 1 to 2 ns of margin, if the lead's
       cells lie within 0.4 mm of both ends.
     - minor
     - The cells are assigned to clusters within that distance.
     - sign-off slack on the fix's layout
   * - E10
     - The hresetn synchronizer's output crosses 2.5 mm of the block, and the XOR that selects the
       lead's next value drives three multiplexers about 320 um apart, near the 1.0 ns transition
       limit at ss.
     - medium
     - Six clkbuf_4 repeat the crossing, and the sign-off's electrical check reads every new net.
     - sign-off electrical on the fix's layout
   * - E11
     - Nothing puts the lead right once it is off, after an upset or a broken reset rule, and a lead
       one too high drops all but the last candidate of every event until a full reset.
     - serious
     - Not fixed. Reloading the lead from the buffers and the input register at each take needs about
       twelve more spares, four of them multiplexers, which the clusters near the input units do not
       hold. A full reset clears the lead. Listed as a weakness in the README.
     - none
   * - E12
     - The unused Johnson codes 010 and 101 step into each other and hold one stream or the other.
     - medium
     - Reached only by an upset or a partial clear. The registered clear removes the partial clear.
       Listed with E11.
     - none
   * - E13
     - The hit receiver takes a beat through its own gate, and the input register loads on its own
       enable, so a hold on the ready outputs alone would take beats that the ports refuse.
     - medium
     - The fix gates the hit_valid input of the receiver's accept gate and the cand_ready net that
       also loads the input register, as the patched RTL does.
     - sign-off equiv and rtl against the patched RTL
   * - E14
     - The forced drop has no priority against a take or a skip of the same cycle.
     - minor
     - With the lead right, neither can happen at a lead of 3 (c - b lies within -3 and -1). After
       an error in the lead both act, which E11 lists.
     - proof pairing (drop and skip decisions)
   * - E15
     - The cell count left out the second OR, the repeaters and the cluster of each cell.
     - minor
     - The run record gives every cell with its cluster (38 spares).
     - fix stage log; spare cell check
   * - E16
     - The hresetn synchronizer needs a crossing entry, and the new clock sinks change leaf nets.
     - minor
     - The fix's configuration names the crossing, and [frozen] keeps base_layers, pins and outline,
       not the clock tree. The clock slew check reads the leaf nets.
     - sign-off crossings and frozen; clock slew check
   * - E17
     - The bound after the last reset was not given.
     - minor
     - The proof of progress gives at most four events dropped or skipped before the first take,
       within 13 core_clk cycles for events of one beat and 24 for events of up to two beats. The
       interface and the specification state it.
     - proof progress and progress_single; bench assertion
   * - E18
     - The interface said that d is always 0 in normal operation, while the cand_empty beat after
       power-on is dropped at d = -1.
     - minor
     - Reworded.
     - document
   * - E19
     - Found by the proof of pairing after this review: a core reset that starts one or two cycles
       after hresetn ends meets the synchronized hresetn, so the lead is cleared while the sources go
       on. Six such resets took a candidate against the event 16 later.
     - serious
     - The interface makes a core reset and hresetn that overlap by at least one core_clk cycle a
       full reset, after which both sources restart, and resets four or more core_clk cycles apart
       at the pins separate; a reset controller keeps out of the band between. The proof pairing
       covers both cases; pairing_close_resets, in the band, must fail.
     - proof pairing; proof pairing_close_resets, which keeps the counterexample and must fail

Event lead in the RTL
---------------------

Release 2.0 takes the event lead into the RTL, where it must correct itself: at any one cycle its
registers may take any value (an upset, a transfer that a source counts and the block does not, a
full reset that the sources do not follow), and the lead must be right again within a stated bound.
Before the RTL, one reviewer who had no part in the design got the requirements, the interface
sections "Candidate and hit streams", "Event lead" and "Resets" as release 1.7 left them, release
1.7's input units and the 2.0 design: the lead reloaded at each take from the buffers and the input
register, the unused codes read as -2, the candidate hold released while both buffers wait, the forced
drop limited to a head with no closed buffer, and the hresetn synchronizer with the test bypass. It
worked through an upset of each flip-flop in each lead state, E3, E5 and E19, a core reset during
recovery, a correction in the same cycle as a take, a drop, a skip, a buffer release or a core reset,
hresetn alone while the hits are held, scan with test_mode at 1, and the first cycle after power-on.
Beside the paper review it ran a small explicit-state model of the input units (events of one or two
beats, CTRL.run fixed at 1, no hresetn, scan or timing). The recovery unit bench (tb_event_lead),
written from the design and not from the RTL, found the fault of E20 as well.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E20
     - An upset of lead[2] at a lead of -1 or -2 leaves the register four above the true lead. A
       head with no closed buffer is then dropped at a register of 3, the hits flow at 2, the next
       buffer is older than the next head and is skipped, and the cycle repeats: no candidate is
       taken again, and no take comes to reload the lead. Only a full reset ends it.
     - serious
     - The lead is measured whenever the head meets a closed buffer at a distance of -3 to 4, the
       range that the rules allow: at a take, a skip, a drop or a wait. The measured lead is the
       other buffer's state (or a hit_last in the same cycle), plus one while the head's event goes
       on, less the distance, held within -2 to 3.
     - proof recovery; unit bench tb_event_lead (upsets of every lead bit in every state)
   * - E21
     - The design's argument that no take pairs another event took the register's error as fixed
       after the upset, but the hold at -2 with both buffers waiting and the unused codes change it.
     - minor
     - The argument is replaced by the proof of recovery, which checks the pairing of every take
       from any lead value.
     - proof recovery
   * - E22
     - A core reset that falls just before an edge withdraws take and the ready signals while the
       lead register samples them, so its bits can take a mix of the old and new value. Several E3
       errors before a take also add up.
     - medium
     - Any lead value is corrected at the next measurement (E20). The interface says that a reset
       outside its rules can leave any lead until then. No gate-level run sweeps the reset across
       the edge.
     - proof recovery; unit bench E3 cases; listed in the README
   * - E23
     - The clear register samples two resets whose assertion is asynchronous. When hresetn asserts
       just before a core reset ends, it can be left unresolved and clear only some lead bits.
     - medium
     - Kept as one register: a second stage would change which reset pairs count as a full reset
       and would hold the clear over the first event after the core reset. The value left is one
       that recovery corrects, and the RTL comment no longer claims every bit or none.
     - proof recovery (clear register free); unit bench upsets of full_reset_n
   * - E24
     - A core reset during recovery.
     - none
     - The lead is kept, the buffers and input register restart, and no take pairs another event.
       The bound counts from the last reset.
     - proof recovery; unit bench (core resets during recovery)
   * - E25
     - A correction in the same cycle as a take, a drop, a skip, a buffer release, a buffer freed after
       its fetches, a hit_last or a core reset.
     - none
     - Take and the forced drop are now exclusive, which closes E14. A freed buffer holds an older
       event and counts as open. A hit_last in the same cycle is counted, and a core reset cancels
       the head and the hit, so the lead is kept.
     - proofs recovery and same_1_7
   * - E26
     - hresetn alone while the hits are held: hit_ready stays low for as long as CTRL.run is 0,
       which the interface did not say.
     - minor
     - The interface says it.
     - unit bench (hresetn alone at a lead of 3)
   * - E27
     - In test mode the clear register and the synchronizer's output reach only the unselected input
       of the test multiplexer, so scan cannot test the functional clear. The synchronizer is reset
       by hresetn, so shift also needs hresetn high.
     - minor
     - The interface says that both reset pins stay inactive during shift, as the shift constraints
       assume. The functional clear is covered by the functional checks.
     - scan shift check; reset X check; unit bench (full resets)
   * - E28
     - The lead is unknown until the first core_clk edge with both resets asserted.
     - minor
     - The reset table asks for at least one core_clk edge while both are asserted, as power-on gives.
     - reset X check
   * - E29
     - Within the rules the model showed the register equal to the true lead in every state, and every
       port as release 1.7. cand_ready now also depends on the other buffer's state.
     - minor
     - The logic ahead of cand_ready is registered and stays within its output budget.
     - proof same_1_7; sign-off slack on cand_ready
   * - E30
     - The bound as designed (the first take) had no limit for E20's case.
     - serious
     - With E20's fix the bound is stated from the perturbation or the last reset after it, in events
       and cycles, as the proof finds it.
     - proofs recovery_progress_single (one beat, to a depth) and recovery_progress (two beats, undecided); unit bench bound check
   * - E31
     - Synthesis warns that test_mode reaches the lead's clear by two paths of opposite sense, the
       select of the test multiplexer. A change of test_mode while core_rst_n and the clear register
       are both released can pulse the clear.
     - minor
     - test_mode is static in operation and changes only on entry to and exit from test, as for the
       test multiplexers of the other reset synchronizers. A pulse clears the lead to 0, a value
       that recovery puts right like any other.
     - proof recovery (any lead value); reset X check
   * - E32
     - A transfer that a source counts and the block does not (E3) leaves the buffers without that
       event, so until the candidate stream passes it the measurement reads the lead one below the
       sources' count. In traffic sent every cycle the recovery bench saw the lead right 29 cycles
       after the loss with events of one beat and 35 with two, against 9 and 17 after an upset.
     - medium
     - The measurement sees whether the other buffer is closed, not how far apart the two buffers'
       events lie. No take pairs another event meanwhile, because the take still needs a distance of
       0. The interface gives the bound after such a transfer apart, as measured and not proved.
     - unit bench E3 cases, whose recoveries past the upset bound are listed
