Yecla-LRR release notes
=======================

Every release of Yecla-LRR is a commit on main, and its figures come from one sign-off run whose
record is in runs/. The newest release comes first.

Release 2.2
-----------

Release 2.2 is built from commit 7b9bf94, with the RTL frozen again at 5187480. A result sink that
holds a result while a candidate finishes, followed by three events without candidates, no longer
stops the block for good: the set switch that closes a candidate's last set no longer waits for the
next candidate's job, which could only enter the merge's queue once the finished candidate's result
had left. Results follow in order once res_ready is high, and a stop completes. Latency and throughput are unchanged
(395 and 337 cycles at four lanes, 349 and 301 at five). The setup and merge bench, run in make ci,
covers the case at both lane counts and fails on release 2.1's setup. Two fixes to the clock tree
stage place the hclk trunk drivers that the new placement crowded out (runs/release_2_2.rst).

Release 2.2 is not signed off. Its release run ended SIGNOFF FAIL with 28 checks passed and the
goals check failed on the workload power goal alone (143.88 mW against 143 mW), with the lock item
not applicable in that run, and the record passed 19 of 19. The withdrawal still misses its bound
at ss, aged (10.217 ns to cand_ready against 5.933 ns, 12.029 ns on 2.1), and is met at tt and ff.
The clock cost report gives a core_clk spread of 0.683 ns at ss against the 0.60 ns target. The
three misses stand in signoff/pending. The hclk tree's worst slew at ss is 0.464 ns, within the
0.50 ns limit and over the trees' 0.45 ns design target. Setup is +1.167 ns and hold +0.070 ns, and
the block has 80,445 synthesized and 103,082 placed cells.

Release 2.1
-----------

Release 2.1 is built from commit a7d884c, with the RTL frozen again at a03ac40. A candidate whose
hits a core reset lost, or that the hit receiver discarded after a reset, is now dropped once the
hit source pauses, so a stop completes without further traffic, and software can reload geometry and
start the block after any sequence of resets within the interface's rules (Yecla-LRR interface,
"Candidate and hit streams" and "Event lead"). The drop never fires while both sources send in every
cycle, so the event lead's proofs and recovery bounds hold as in 2.0. The core reset's withdrawal of
cand_ready, hit_ready and res_valid is now bounded (constraints/reset_withdrawal.sdc), timed at every
corner by make check-reset-withdrawal and carried in the timing views, and the hresetn crossing
entry of the sign-off configuration names the registers it reaches. The documents state the reset
spacing band, STATUS timing after both resets, the five-lane latency and the handshake rules.

Release 2.1 is not signed off. Its release run ended SIGNOFF FAIL with 29 checks passed and the
goals check failed on the workload power goal alone (143.79 mW against 143 mW), and the record passed
19 of 19. The withdrawal misses its bound at ss, aged (12.029 ns to cand_ready against 5.933 ns), and
is met at tt and ff. The clock cost report gives a core_clk spread of 0.616 ns at ss against the
0.60 ns target. The three misses stand in signoff/pending. The view timing check failed in the release
run and passed on views rewritten from the same build (runs/release_2_1.rst). Setup is +1.314 ns and
hold +0.076 ns, and the block has 79,225 synthesized and 101,711 placed cells.

Release 2.0
-----------

Release 2.0 is a full-layer revision, built from commit 343d732. The event lead of release 1.7 is
now in the RTL (frozen again at fc376d1), and it corrects itself: it is measured whenever the
candidate input register meets a closed buffer at a distance that the rules allow, so an upset of
one of its flip-flops, a transfer that the block did not see or a full reset that the sources did
not follow costs a few candidates and no wrong result (Yecla-LRR interface, "Event lead"; design
review E20 to E32). Its six flip-flops, the hresetn synchronizer with its test bypass among them,
are on the scan chains, and the synchronizer stands beside the core reset synchronizer. The block
is laid out again with release 1.6's outline, macro plan and flow, with synthesis at high effort
(79,659 cells), decaps at the corrected target of 8.13 nF at ss, and layout fixes for the clock
root's track, the setup margin, the hresetn bound, the clock tree's antenna rules and slew on long
nets (runs/release_2_0.rst).

Release 2.0 is not signed off: the workload power goal is missed, 143.81 mW against 143 mW, after
three layouts with less setup repair also missed it, and it stands in signoff/pending. Its release
run, one ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of 343d732, rebuilt byte for
byte the layout of the trial build from which the record was written, and ended SIGNOFF FAIL with 29
checks passed and the goals check failed on that figure alone. Every project check passed. Setup is
+1.155 ns and hold +0.079 ns, clock power 34.62 mW, the clock cost report reads a spread of 0.562 ns
over all core_clk registers, the decaps hold 8.130 nF at ss, and the block has 79,659 synthesized
and 102,358 placed cells (runs/release_2_0.rst).

Release 1.7
-----------

Release 1.7 is a metal-only fix on release 1.6's routed layout, built from commit a6d1df7. It adds
the event lead (eco/rtl.patch; Yecla-LRR interface, "Event lead"), which counts the events completed
at the two stream ports, holds hit_ready at a lead of 3 and cand_ready at -2, and drops the
candidate that waits while the hits are held. A candidate is then taken only against the buffer
that holds its own event, over any sequence of core resets, hresetn and stalls, which a proof shows
on the input units without bound. The rule on the system's reset sequence is withdrawn; a full
reset (both resets together) must restart both sources. The RTL stays frozen at 6712aed, and the
patch is applied to a copy. The fix reconnects 41 spare cells of 14 clusters and reroutes the 91
nets it touches; no cell is added, moved or removed, and every other wire, the clock trunk among
them, stays as it was (runs/event_lead_fix.rst; design review E1 to E19).

Its release run, one ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of a6d1df7, signed
off the release layout and passed 30 checks on the fix's, whose record was then written; a second
sign-off of both against their records ended SIGNOFF PASS. On the fix's layout setup is +0.769 ns
and hold +0.073 ns, as in release 1.6, workload power 142.08 mW and clock power 34.20 mW, and the
clock cost report reads a spread of 0.564 ns over all core_clk registers (runs/release_1_7.rst).

Release 1.6
-----------

Release 1.6 is the layout of commit e514d08. It keeps the RTL frozen at 6712aed and release 1.5's
netlist, placement and clock trees, and adds 154 clusters of spare cells for metal-only fixes
(every register within 186.9 um of one), 4.84 nF of decap cells beside the tree drivers and in the
lane and setup columns, and a netlist with supply pins for chip LVS with its check (Yecla-LRR
specification, "Spare cells" and "Power grid"; design review S1 to S16). Its release run ended
SIGNOFF PASS, with setup at +0.769 ns, hold at +0.073 ns, 141.78 mW of workload power and 34.15 mW
in the clock network (runs/release_1_6.rst, runs/spares_decaps.rst).

Release 1.5
-----------

Release 1.5 is commit 648180b. It holds the RTL frozen at 6712aed and the
synthesized netlist, floorplan and placement of releases 1.4 and 1.4.1, and rebuilds the clock trees
and their wiring (Yecla-LRR specification, "Clock trees"; design review G1 to G17):

- Every register of a clock passes the same number of cells. A gate that synthesis infers on the
  free clock stands on its rib as the leaf driver of its registers. A gate nested under an RTL gate
  hangs below a copy of that gate on a nested rib, and every other rib of core_clk takes a delay cell
  ahead of its driver, which balancing steps. Leaf buffers are clkbuf_4, which drives like the gate.
  No port cluster needs a delay cell any more.
- The trunk is laid from the plan as fixed wiring in the global route stage and turned into routed
  wiring after detailed routing. The re-route rounds and targeted tries are gone, and the trunk check
  passes at its first reading.
- The hclk feed repeater stands where the root net and the feed carry equal capacitance, which
  brings hclk's worst tree pin from 0.453 to 0.381 ns.

Its figures come from ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit 764551b
with an empty build folder (runs/release_1_5.rst, which gives the sha256 of the synthesized netlist,
the routed DEF, netlist and GDS). Every check passed but the record, which failed on the power and
setup figures that this release moves. runs/signoff.csv was recorded from the same build, and a
second sign-off of that build with the release bars against the new record ended SIGNOFF PASS,
30 checks passed, in 42 minutes.
Every project check passed. The ECO round ran once on the same routed database and left every trunk
net's wiring as it was. The test command, ``make ci`` by way of .ci/run, passed on a clean clone of
commit 61bff00 in 631 seconds, and on one of commit 648180b, which adds the release documents, in 556
seconds. The commits after 764551b change the ECO round's port buffer check,
add a slew estimate to the global route stage's log and add test cases, records and documents; the
routed DEF is unchanged by them.

Release 1.4.1
-------------

Release 1.4.1 is commit d65fa2b. It holds the RTL, the netlist, the
placement and the clock trees of release 1.4, and changes only the route stage: after its twelve
rounds, up to four targeted tries bar met1 to met3 over each trunk piece still failing, route those
nets again alone and check, and stop at the first try that does not lower the count
(doc/specification.rst, "Trunk wiring"; design review F6 to F9). On this layout the rounds ended as
on release 1.4, with section_core_clk_23 failing by a 7.8 um met1 link between two abutting rib
drivers' inputs and a 4.8 um met3 jog, and the first try cleared both. A move of the hclk feed
repeater, which would bring hclk's worst tree pin from 0.453 to 0.400 ns, was tried in four layouts
and not kept, because none of them routed every trunk net clean (runs/trunk_tries.rst; design
review F1 to F5).

Its figures come from ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit d965c3f
with an empty build folder (runs/release_1_4_1.rst, which gives the sha256 of the routed DEF,
netlist and GDS). It ended SIGNOFF PASS with 30 checks passed, the record of release 1.4 at 19 of 19
among them, so runs/signoff.csv was not written again. Every project check passed, the clock trunk
check included. The test command, ``make ci`` by way of .ci/run, passed on a clean clone of commit
d65fa2b, which adds the release documents, in 579 seconds. The commits after d965c3f change only
documents and records.

Release 1.4
-----------

Release 1.4 is commit 8ac2ccf. It holds the RTL frozen at 6712aed and a
new synthesis and layout with clock gates inferred by synthesis. A whole-block synthesis infers no
gate below the RTL's instantiated gates, so the setup and merge units are synthesized apart and the
block with their netlists kept whole (tools/README.rst). Of the 1,092 gates of 5 to 8 bits, 1,081
stand below the setup unit's work gate and the merge unit's gates, and 11 on the candidate input.
The clock stage takes each gate as a sink of the planned tree, splits its registers by place into
2,457 gates and copies, weighs them by their clock pin in the leaf clusters, and clusters the port
registers apart with delay cells on the early ones (doc/specification.rst, "Inferred clock gates";
design review G1 to G12). The census before the first layout estimated 17.3 mW and 7,928 cells
saved, and the release measured 16.4 mW and 7,928 cells (runs/clock_gating_census.rst,
runs/clock_gating.rst).

Its figures come from ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit da57eb4
with an empty build folder (runs/release_1_4.rst, which gives the sha256 of the routed DEF, netlist
and GDS). Every one of the sign-off's checks passed but the record (29 passed; frozen, rebuilt,
levels and faults not applicable), and the two new goals passed. The record failed on the five
figures that this change moves from release 1.3's record, so the run ended SIGNOFF FAIL, and
runs/signoff.csv was then recorded from the same build. A second sign-off of the same build with the
release bars against that record ended SIGNOFF PASS, 30 checks passed and the record 19 of 19. Every
project check passed but the clock trunk check, on one trunk net. The test command, ``make ci``,
passed on a clean clone of commit da57eb4 in 577 seconds. The commits after da57eb4 change only
documents and records.

Release 1.3
-----------

Release 1.3 is commit 721612a. It holds the RTL frozen at 6712aed and a
new layout whose clock trees keep a margin at the slow corner: the ribs' met4 tracks are planned so
that every trunk driver's input drop clears the met4 supply straps, ribs take at most 36 leaf
drivers, quarter drivers stand halfway to the furthest section on both clocks, and balancing limits
the estimated slew by level. With the sign-off's extracted parasitics the worst tree pin sees 0.432
ns at ss_100C_1v60, against 0.498 ns on release 1.2 and the design target of 0.45 ns, and every
trunk net passes the trunk check (runs/clock_slew_margin.rst, design review C1 to C18). Setup fell
to +0.369 ns, for the reason that record gives. The timing views are now written with the inputs of
a gate that carry one signal timed one by one, as the sign-off times them, and the GDS with zero
timestamps.

Its figures come from ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit 3235b27
with an empty build folder: SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels and faults not
applicable), the record 19 of 19, and every project check passed, in 55 minutes
(runs/release_1_3.rst, which gives the sha256 of the routed DEF, netlist and GDS). runs/signoff.csv
was then recorded from the same build. An earlier run of commit 6ed6f2e built the same layout byte
for byte and signed off, but failed the view timing check on hrdata[1], which led to the change in
the timing views. The test command, ``make ci``, passed on a clean clone of commit 3235b27 in 608
seconds. The commits after 3235b27 change only documents and records.

Release 1.2
-----------

Release 1.2 is commit 028517c. It holds the RTL frozen at 6712aed, the
layout of release 1.1, and two changes to how it is built and judged: ``make signoff`` now runs the
sign-off first and the project's checks after it, on the parasitics that the sign-off extracted
(the clock slew check had read estimated wires), and each hold repair keeps the port buffers on
their ports. Its figures come from ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
commit 0e0cf44 with an empty build folder: SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels
and faults not applicable), the record 19 of 19 against runs/signoff.csv, and every project check
passed (runs/release_1_2.rst). Its routed DEF equals that of release 1.1 (commit ce9f42e) byte for
byte, and its GDS record for record but for the header dates. The test command, ``make ci``, passed
on a clean clone of commit 0e0cf44 in 547 seconds. The commits after 0e0cf44 change only documents
and records.

Release 1.1
-----------

Release 1.1 (commit 6896550) was signed off on the same layout from commit ce9f42e, with
runs/signoff.csv recorded by that run (runs/release_1_1.rst). An earlier sign-off of commit 6bcf7ac
also ended SIGNOFF PASS, but its layout held one signal net with a 2.07 um jog on met5 and was not
released (runs/signoff_6bcf7ac.rst).

Release 1.0
-----------

Release 1.0 (commit d86b5c3, figures from 65a46f5) was not signed off: its sign-off was open on the
core_clk port registers, and 5 trunk nets failed the trunk check (runs/release_1_0.rst).
