Yecla-LRR verification plan
===========================

The top-level testbench ``yecla_lrr_tb`` drives ``yecla_lrr`` at its ports only, as the track
finder, the track output serializer and the AHB master would, and checks every result beat against
the reference model (package ``lrr_model_pkg``). It was written from the Yecla-LRR interface and
specification, not from the RTL, and it instantiates the design once, as ``dut``, with its default
parameters.

How the testbench works
-----------------------

Each run starts both clocks at random phases to each other (core_clk at the period given by
``+period_ns``, hclk at 20 ns), asserts both resets from time 0 and checks nothing at the ports
until the resets have acted. It then loads only the wire positions and road words that the run
uses over AHB, starts the core with a CUT and sends events on the hit and candidate streams.

The testbench keeps its own image of everything that it has written:

- the wire positions and road words, updated only by AHB writes that got OKAY,
- both hit stores, written by the hit beats that the block took, with the discard after every
  core reset and the buffer order of the interface document,
- the closed buffers and their event numbers, the candidates taken, dropped and skipped, and the
  STATUS counts,
- CTRL.run, CUT and the CUT that the core copied when it was last started.

When the block takes a candidate beat, the testbench pairs it with the buffer under its own read
pointer by the event comparison of the interface document. A taken candidate gets its radii,
straw IDs, wire positions and road word from the image, and ``lrr_resolve`` gives the expected
result. Results are compared in order, field by field, including res_event, res_road, res_last
and res_empty. Where the documents allow two results, the testbench accepts either. Candidates
accepted on a start whose CUT copy an hresetn meets within three core_clk cycles may use either
CUT value. For this the testbench also accepts the result with CUT 0 for a candidate accepted
within three core_clk cycles of an hresetn. An invalid candidate (see "Valid inputs" in the
specification) may give the result of four or of five lanes.

Stimuli are generated in the testbench from ``+seed``, with its own generator, so a run does not
depend on the simulator's seeding and reads or writes no file. Tracks are straight lines through
the straw layout. A hit's radius is its distance to the wire, so the true sign of every hit is
known. Each run draws a pool of tracks before it loads the geometry, and events take their
candidates from that pool, with fresh hit addresses, stale hit writes to the same address ahead of
the real one, unreferenced hits and candidates that reuse another candidate's hits with a
different road.

A run prints its progress, a summary line and, last, ``BENCH PASS`` or ``BENCH FAIL``. A watchdog
ends a run after 5 ms of simulated time.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Results
     - every field against the model, in candidate order; no result beyond those expected; all
       expected results arrive
   * - Back-pressure
     - res_valid stays high and every result field holds while res_ready is low
   * - Core reset
     - cand_ready, hit_ready and res_valid are low during it, and cand_ready and hit_ready are
       low at the first core_clk edge after it
   * - Hit buffers
     - hit_ready is low while the buffer under the write pointer is closed, and in the cycle after
       a hit was written
   * - Run control
     - cand_ready stays low once CTRL.run = 0 has had 12 core_clk cycles to cross
   * - AHB responses
     - OKAY transfers with the documented wait states, ERROR as the two-cycle response, no
       response to unselected transfers, hreadyout high and OKAY during hresetn
   * - STATUS
     - dropped and skipped match the model once the counts have crossed, stopped is 0 while
       running
   * - Track truth
     - for generated physics cases, the signs, res_dropped and res_pass of the track itself

Runs
----

The sign-off command runs each line below, adds ``+period_ns=13.333`` and builds the testbench
with Verilator. Together the runs take about 30 s of simulation.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it drives
     - What it checks beyond the checks in every run
     - Review items
   * - ``+test=workload +seed=1``
     - 40 roads spread over IDs 0 to 255, 64 noisy tracks with 10% outliers, 36 events of one to
       four candidates back to back with res_ready high and both streams running ahead, then 20
       events with random gaps on both streams, res_ready 75% and empty events mixed in. It is
       also the activity run for power.
     - prints ``FIGURE candidate_cycles``, the mean core_clk cycles between accepted candidates
       from the fourth to the last of the back-to-back part
     - R2, R8, S6
   * - ``+test=latency +seed=1``
     - ten isolated candidates over eight roads with none, one or two masked layers, one in the
       block at a time, res_ready high
     - prints ``FIGURE latency_cycles``, the longest time from acceptance to res_valid, and
       fails above 400
     - R8
   * - ``+test=physics +seed=1``, ``+seed=2``
     - noise-free tracks whose line parameters are integers (exact lines) across the whole wire
       range with CUT 3; noise-free tracks and tracks with one hit displaced by 150 to 400 units on
       each layer with CUT 4; candidates with hits scattered over 200 to 13,000 units
     - exact lines: true signs, res_dropped 0, res_pass 1, res_chi2 at most 2; displaced hit:
       res_dropped names it, the other signs are true, res_pass 1
     - R3, S1
   * - ``+test=edges +seed=1``, ``+seed=2``
     - back-to-back one-candidate events, events with hits and no candidate, events with neither,
       hit stream at full rate; res_ready at 30%; zero radius on each layer; zero weight on each
       layer; layers whose M_jj lies near M_MIN and a lone far layer; collinear wires with equal
       radii; two identical layers displaced alike (a tie between drop-one sets); slope, offset and
       chi-square clamps; roads with one z and with every layer masked; roads with two live layers
       and K set 1/128 below 1/det, whose full set fails the cut with no usable drop-one set; an
       event split by a core reset
     - counts the results that fail the cut with res_dropped 0000 and fails if there are none
     - R1, R7
   * - ``+test=ahb +seed=1``, ``+seed=2``
     - ID, masks of CTRL and CUT, writes to ID and STATUS, unmapped and unaligned addresses, every
       hsize other than 2, IDLE and BUSY, an unselected transfer, a transfer held by hready;
       geometry load and readback; geometry and CUT writes while running and during a core reset;
       CTRL writes during a core reset; stop with res_ready held low, restart before stopped,
       reload of the wire and road of a candidate waiting on cand_valid, restart; a candidate
       stream that leaves three events in four out (135 skipped buffers), then sends a beat of
       an older event ahead of each event (48 dropped beats)
     - refused writes change nothing (read back), geometry reads take exactly two wait states,
       run = 0 completes with no wait state, run = 1 waits at least one cycle, STATUS in a core
       reset, stopped stays 0 while results are held, the waiting candidate's result uses the new
       geometry and CUT, STATUS.skipped and STATUS.dropped after every 27 skipped buffers and
       every 24 dropped beats, and the run fails below 128 and 32
     - R4, S3
   * - ``+test=resets +seed=1``, ``+seed=2``
     - core reset alone in the hits of an event, with a candidate waiting, with results held back,
       during a walk, with beats offered across it; mostly hitless events around the four-bit wrap
       with a core reset; a candidate source stalled over four core resets until the event numbers
       wrap; hresetn alone with traffic, in the wait states of a geometry read, in the data phase of
       a geometry write and in an ERROR response; both resets together; resets at random phases of
       both clocks; a core reset and an hresetn in every cycle of a CTRL.run = 1 transfer. Every
       reset has its minimum length.
     - results and STATUS counts after each reset; an AHB read or write in the first hclk cycle
       after hresetn (ID, STATUS with stopped 0, CTRL run = 0 OKAY, WIRE write and run = 1 ERROR);
       every other geometry word survives hresetn; CTRL reads what the response of its write
       implied
     - R5, R6, S4, S5

R9 to R11 and S2 concern timing, the electrical checks and the layout, and are not covered by the
testbench.

Running the testbench
---------------------

You can run every line above with the sign-off command (``--only bench``). To run one line by
hand, build with Verilator from the repository root, with the models that the sign-off command
uses for the macros and the clock gate cell (it writes them into its bench folder as
``models.sv``)::

    verilator --timing --timescale 1ns/1ps -Wno-fatal --cc --main --exe --build -j 2 \
      --top-module yecla_lrr_tb -o bench --output-split-cfuncs 1000 \
      models.sv $(cat rtl/yecla_lrr.f) model/lrr_model_pkg.sv tb/lrr_tb_pkg.sv tb/yecla_lrr_tb.sv
    obj_dir/bench +test=physics +seed=1 +period_ns=13.333

The simulator runs the same sources with ``--top yecla_lrr_tb`` and the same plusargs.

Note that Verilator copies every called task into its caller. The testbench therefore runs all
AHB transfers in one agent process, runs each test in a process of its own, and calls the model
through functions that are never inlined. A new test should keep to that, or the generated code
grows to tens of megabytes. It should also avoid ``fork ... join``, which Verilator cannot split
into functions with the options that the sign-off command uses (``join_none`` is fine). AHB inputs
change 1 ns after the hclk edge, because a non-blocking write made at the edge by a suspended
process can reach flip-flops clocked by the same edge in Verilator.

Showing that the testbench fails
--------------------------------

A copy of the reference model with one rounding changed was built into the testbench instead of
the real one. With the offset rounded down (``theta0 >>> 8`` in place of ``rnd(theta0, 8)``), the
physics run reported 28 result errors and the latency run 3, both ending in ``BENCH FAIL``. With
y0 truncated instead of rounded, every run still passed: a one-LSB^2 change of an internal value
moves res_chi2 (units of 256 LSB^2) or a pattern choice only rarely, so the testbench sees internal
rounding only through the result fields. The lane and setup unit testbenches check those values
bit for bit.

A copy of the RTL with the lane's tie rule changed (``chi2 <= best_chi2`` in place of the strict
comparison, so that the last of equal patterns wins) failed the edges run with 31 result errors and
the physics run with 17, all in res_signs: the zero radii, masked layers and noise-free tracks give
exact ties.

Mutants
-------

The sign-off command's mutant check runs the testbench with one mutant at a time in the RTL and
counts the mutant as caught when any run in the table above fails or hangs. The figures below come
from the sign-off of the release 2.2 run (commit 7b9bf94), which drew its mutants on the 2.2 RTL.
Coverage there was 99.767% of lines and 99.434% of branches.

.. list-table::
   :header-rows: 1

   * - Draw
     - Counted
     - Caught
     - Survived
     - Proved equivalent
     - Set aside
     - Score
     - Bar
   * - all modules
     - 30
     - 28
     - 2 (numbers 11, 32)
     - 2 (numbers 5, 15)
     - 2 (numbers 13, 17)
     - 93.3%
     - 85%
   * - control logic
     - 20
     - 18
     - 2 (numbers 99, 101)
     - 0
     - 1 (number 90)
     - 90.0%
     - 70%

Surviving mutants
-----------------

Three survivors are in the event lead's logic, where the top-level testbench never pauses the hit
source after a core reset and never holds the candidate stream two events ahead with both buffers
closed. The input unit benches catch each of them on a copy of the RTL with the mutant written in by
a sed script, and run.sh expects the failure. No run can catch survivor 32, or mutant 110, which
survived the draw on the 2.1 RTL and was not drawn on 2.2, because the bit that each one changes
never reaches an output in functional use. The sign-off's own proof leaves both undecided, so they
stay in its count as survivors when drawn. ``make check-formal`` proves both claims, as described
below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by, or why no run sees it
   * - 11
     - ``none_closed`` inverted (rtl/lrr_event_buffers.sv, line 81)
     - the stop after a core reset bench, cases 1 to 3, on tests/cases/event_buffers_none_closed_inverted.sed
   * - 99
     - ``next_closed`` stuck at 0 in the candidate hold (rtl/lrr_event_lead.sv, line 105)
     - the event lead recovery bench, on tests/cases/event_lead_hold_stuck.sed
   * - 101
     - ``write_last`` stuck at 1 in the clear of ``none_closed`` (rtl/lrr_event_buffers.sv, line 84)
     - the stop after a core reset bench, case 3, on tests/cases/event_buffers_close_any_beat.sed
   * - 32
     - bit 8 of the walk count ``ahead`` of lane 2 stuck at 0 (rtl/lrr_lane.sv, line 171)
     - Lane 2 walks Gray indices 128 to 191 of the full set and 64 to 95 of a drop-one set. Its
       count starts two indices ahead and the walk stops when the count reaches the last index
       plus one, so the count never exceeds 193 and bit 8 is always 0. The lane reads the count
       only while it walks, because its clock gate opens only for a walk or a set switch while
       scan_en is 0, and a set switch loads the count without reading it.
   * - 110
     - ``stage_t[0]`` stuck at 1 as the condition of the write of ``c0_full`` (rtl/lrr_setup.sv,
       line 1166)
     - The full set sums c0 over two issues, at steps 33 and 34 of its program. The mutant also
       writes the sum of the first half, one cycle before the whole sum replaces it. Only the
       drop-one downdate (OP_DROP_TC) reads ``c0_full``, and no drop-one set is built while the
       full set runs. After a core reset, the next full set writes c0 again before any drop-one set
       starts.

Both proofs run SymbiYosys with its PDR engine on the RTL files as they are. A checker module is
bound into the unit, and the kit's clock gate cell is replaced by a model in tests/formal that
latches enable or test enable while the clock is low. Clocks and inputs are free, reset is held
until the first clock edge, and registers without a reset start at any value.

.. list-table::
   :header-rows: 1

   * - Target and task
     - Property
     - Assumed
     - Result
   * - ``check-formal-lane``, lanes 0, 1 and 2
     - while a lane walks, its count is at most its stop value, and bit 8 of the count is 0
       whenever the lane's clock would step the walk
     - scan_en is 0
     - proved, under 1 s each
   * - ``check-formal-setup``, design
     - the downdate never takes c0 while the last c0 write at the setup's gated clock was a first
       half
     - nothing. The usable flags and the reciprocal handshake are cut free, so the proof holds
       for any values of them.
     - proved in 18 s

``make check-formal-bad`` runs the same proofs on three inputs on which they must fail. Each
failed with a counterexample on commit 0902d66.

.. list-table::
   :header-rows: 1

   * - Task
     - Input
     - Counterexample
   * - lane3
     - lane 3, whose full-set count reaches 256 at its stop
     - step 127, a full-set walk of lane 3 from its first index to its stop (the proofs take two
       steps for each clock cycle)
   * - lane2_scan
     - lane 2 with scan_en left free
     - step 0. With scan_en at 1 the gate clocks an idle lane, and the count, which has no reset,
       is read at any value.
   * - second_half_dropped
     - a copy of the setup that issues only the first half of c0, made by
       tests/cases/setup_c0_second_half_dropped.sed
     - step 141, where drop-one set 0 of the first candidate reaches its downdate

Event pairing
-------------

``make check-formal-fix`` proves the event lead and the decisions of the candidate input
(tests/formal/event_pairing.sby) on the input units of the RTL, lrr_hit_rx, lrr_event_buffers,
lrr_cand_in and lrr_event_lead, with the SRAMs left out, test_mode at 0 and the fetch side
(record_free, fetch_idle, fetch_pending, run_core) free. Both sources are free inputs that keep the
interface's rules: every event in order, beats held until they are transferred, empty events as one
beat with the last flag, and an eight-bit event index whose low four bits are the port's number, so
that events 16 apart differ. Core resets of at least eight cycles and hresetn of at least six
core_clk cycles may start in any cycle, alone or together. Time is counted in core_clk cycles.
Copies of the input units of releases 1.6 and 1.7 are kept under tests/cases for the comparisons
and for the bad cases.

Resets that are low together in a cycle, or a core reset that starts in the two cycles after
hresetn ends, while the lead's synchronized copy of hresetn is still low, make a full reset and
restart both sources from one event. Any other pair of resets is separate, and the sources go on.
This covers both cases of the rule in the Yecla-LRR interface, section "Event lead". A core reset
and hresetn make a full reset when they overlap by at least one core_clk cycle, and are separate
when four or more core_clk cycles lie between the release of the one and the assertion of the
other, measured at the pins. The band between must be avoided. pairing_close_resets below shows
what a source that goes on after a core reset in the two cycles after hresetn does to pairing.

The lead counts hit events less candidate events at the ports, from -2 to 3, and holds the stream
that runs ahead. It also measures itself. Whenever the head meets a closed buffer at a distance of
-3 to 4 events, it reloads from that distance and from whether the other buffer is closed, so that a
wrong value does not wait for a take to be set right.

The candidate input drops a head that is older than its closed buffer. While the buffer under the
read pointer is not closed, it also drops the head in two cases:

- at a lead of 3 (hits_held),
- when the lead shows that the hit stream has completed the head's event (head_passed: a lead of 1
  or more, or 0 or more for the last beat of the event) while no buffer has closed since the core
  reset (none_closed) and hit_valid is low.

The register none_closed of lrr_event_buffers is set by the core reset and cleared when a buffer
closes. The proofs call the second case passed_drop. It finishes a candidate whose hits a core
reset lost, or that the hit receiver discarded, without further traffic. It cannot fire while the
hit source sends in every cycle, as the progress tasks and the recovery bounds assume while they
count.

The pairing, progress, ready and miter tasks run PDR, so a result that closes holds at every depth.
The progress tasks take the invariants and decisions that pairing proves as assumptions. Recovery
and the bounds after an upset run BMC, to the depths given below. All nine tasks passed in the run
on commit a03ac40, four at a time on four cores, and the times are its wall-clock times.

.. list-table::
   :header-rows: 1

   * - Task
     - Property
     - Result
   * - pairing
     - a take pairs the head with the buffer of its own event, a drop only takes a head older than
       its buffer or every buffer to come, a skip only frees a buffer older than the head, and,
       without a core reset alone since the last full reset, passed_drop only takes a beat of the
       event that the hit receiver discarded last (decision_passed). The invariants are that the
       lead equals hit events less candidate events at the ports, that the buffers hold the last two
       hit events, that the read pointer selects the older unread buffer and that no buffer is
       closed while none_closed is set.
     - proved unbounded (PDR), 14 s
   * - progress, progress_single
     - after the last reset, with both sources sending in every cycle and the fetch side free, a
       candidate is taken within 24 cycles (events of up to two beats) or 13 (one beat), with at
       most four events dropped or skipped before
     - proved unbounded (PDR), 407 s and 63 s
   * - ready
     - two copies with equal registers and independent inputs give equal hit_ready and cand_ready,
       so neither has a path from an input port
     - proved unbounded (PDR), 3 s
   * - normal
     - with one full reset at power-on and no core reset after it, every output of release 1.6's
       units and of the RTL's is equal in every cycle of every trace in which passed_drop never
       fires
     - proved unbounded (PDR), 213 s
   * - same_1_7
     - with resets and sources within the rules, as for pairing, every output of the RTL's units
       (hit_ready, cand_ready, take and its fields, read_release, the STATUS counts, core_busy and
       the store ports) equals that of release 1.7's units in every cycle of every trace in which
       passed_drop never fires, from equal values in the registers that have no reset
     - proved unbounded (PDR), 421 s
   * - recovery
     - after an upset of the lead, with resets and sources within the rules, every take pairs the
       head with the buffer of its own event, the buffer invariants of pairing hold, the lead is
       off by at most eight events, and from the first take in the second cycle after the upset
       on the lead equals hit events less candidate events at the ports
     - proved to 36 cycles from power-on (BMC, depth 36), 285 s
   * - recovery_any
     - as recovery, with the upset in any state that meets pairing's invariants (see the recovery
       bound below) and resets and sources within the rules after it
     - proved to cycle 22 after the upset (BMC, depth 24), 241 s
   * - recovery_progress_single
     - after an upset in any state that meets pairing's invariants, with the progress rules and
       events of one beat, the lead equals hit events less candidate events from the cycle of the
       bound on, and no more events than the bound are dropped, skipped or transferred while it is
       wrong (table below)
     - proved to cycle 12 after the upset (BMC, depth 14), 307 s
   * - recovery_progress
     - as recovery_progress_single, with events of up to two beats and the bounds of 17 cycles
       and three events
     - not decided and not part of ``make check-formal-fix``, see below

The miters leave out the traces with passed_drop because releases 1.6 and 1.7 keep that beat in
the input register until the next buffer closes, so their ports differ from the cycle after the
drop on. Pairing covers those traces instead. Without a core reset alone, decision_passed limits
the drop to the beat of the event that the hit receiver discarded. After a core reset alone the
drop can also take a beat of another event, as passed_core_resets below shows. That is the case
that the drop is for, a candidate whose buffer the reset emptied.

The recovery tasks let the lead's flip-flops (lead, full_reset_n, and meta and held_n of the
hresetn synchronizer) load any value, the unused codes -4 and -3 included, at the clock edge that
ends one cycle that the solver picks. The script does this with the ``abstract -state -enable``
pass of Yosys on those four flip-flops, after the asynchronous resets are made synchronous, so
that an active clear or hresetn still holds its flip-flops as in silicon. The event numbers of the
harness go on unchanged, so the upset stands for a flipped flip-flop, for a transfer that a source
counts and the block does not, and for a full reset that the sources do not follow. The resets and
sources keep the rules before and after the upset. Until the upset, pairing's invariants of the
lead and its decisions, decision_passed included, are taken as assumptions.

Recovery runs from power-on and is proved only to a depth of 36 cycles. The depth covers an upset
in any of the first 35 cycles, the power-on reset of eight cycles included, with every cycle up to
the 36th checked. A take in the first cycle after the upset is not checked against the lead. If the
upset clears full_reset_n, the clear holds the lead at 0 through that take's edge, and the next
measurement sets it right. recovery_any covers a later upset, for 23 cycles from the cycle with the
upset values. Neither shows that pairing holds for every cycle after an upset. Both run as BMC
because PDR closed neither in 15 minutes in the runs on the release 2.0 input units. PDR was not
tried on them again on commit a03ac40.

Recovery bound
~~~~~~~~~~~~~~

The bound tasks start in the cycle of the upset, from any state in which pairing's invariants hold
(``FREE_START``). Pairing proves these invariants in every reachable state, so the upset may fall
at any time after power-on, in mid-traffic, in a core reset or in its last cycle. A reset that is
already low in that cycle may end in any later cycle. From the first cycle with the upset values,
which is cycle 0, both sources send in every cycle, run_core is 1 once its synchronizer allows, the
fetch side is free and no reset starts. passed_drop therefore never fires in the counted cycles. An
event counts as dropped when its last beat is dropped, and a skip counts the buffer's event. The
event counts include the last cycle in which the lead is wrong.

.. list-table::
   :header-rows: 1

   * - Events
     - Lead right from cycle
     - Dropped or skipped
     - Hit events transferred
     - Candidate events transferred
     - Result
   * - one beat
     - 9
     - 3
     - 3
     - 3
     - proved to cycle 12 (BMC)
   * - up to two beats
     - 17 or later
     - 3 or more
     - 3 or more
     - 3 or more
     - lower limits only

Each bound one lower fails, as the short tasks of ``make check-formal-fix-bad`` show (table below).
Within the depth of recovery_progress_single the lead stays right from cycle 9 on. No bound is
proved beyond its depth. On the release 2.0 RTL (commit fc376d1), PDR did not close the
one-beat bound from power-on in 15 minutes. For events of two beats, BMC did not decide in 18
minutes whether the lead is right in cycle 17, and PDR did not in 15. With three events as the
bound, BMC reached only cycle 10 in seven minutes. None of these attempts was repeated on commit
a03ac40, and recovery_progress stays out of ``make check-formal-fix`` until it closes.

The slowest cases start in a core reset that cleared both buffers while the lead was at or near 3,
with the upset setting it lower. The hit stream then runs further ahead than the lead can count,
the reload at each compare stops at 3, and the lead is right only once enough candidates have been
dropped. With events of two beats the same case takes at least 17 cycles.

Findings on the lead
~~~~~~~~~~~~~~~~~~~~

The lead does not wait for a take to be set right, because every compare of the head with a closed
buffer measures it, the buffer that the head skips included. For events of one beat, the bound
above rules out, within its depth, a loop in which the drop at a lead of 3 removes each candidate
before its buffer closes. For events of two beats no upper bound is proved, so such a loop is not
ruled out there.

Resets closer than the interface allows still break pairing. pairing_close_resets lets the sources
go on after a core reset that starts in the two cycles after hresetn ends, and the block can then
drop a head that is neither older than its buffer nor older than every buffer to come. The
interface's reset rule is therefore still needed.

``make check-formal-fix-bad`` runs the inputs below, on which the proofs must fail. In the run on
commit a03ac40 all 13 failed on the check given, at these steps of their counterexamples.

.. list-table::
   :header-rows: 1

   * - Task
     - Input
     - Failed check
     - Step, time
   * - pairing_1_6
     - release 1.6's units, whose comparison reads the sign wrong once core resets let the hit
       stream run far enough ahead
     - decision_drop
     - 123, 60 s
   * - pairing_close_resets
     - the RTL, with the sources going on after a core reset in the two cycles after hresetn ends
     - decision_drop
     - 38, 17 s
   * - close_resets_1_7
     - the same resets on release 1.7's units, whose lead then no longer equals hit events less
       candidate events
     - invariant_lead
     - 20, 5 s
   * - passed_core_resets
     - pairing, with decision_passed checked after core resets alone as well
     - decision_passed
     - 44, 11 s
   * - recovery_1_7
     - the recovery task on release 1.7's units, whose lead is never set right again after an
       upset
     - recovery_lead
     - 14, 4 s
   * - short_cycles_single, short_events_single, short_hits_single, short_candidates_single
     - the one-beat bound with 8 cycles, or with 2 events dropped or skipped, 2 hit events or 2
       candidate events
     - bound_cycles, bound_events, bound_hits, bound_candidates
     - 9, 4, 3 and 6, each in 7 s or less
   * - short_cycles, short_events, short_hits, short_candidates
     - the two-beat bound with 16 cycles, or with 2 events of each kind
     - bound_cycles, bound_events, bound_hits, bound_candidates
     - 17, 4, 3 and 6, short_cycles in 111 s and the others in 2 s or less

The bench covers the same behaviour at the ports, in ``+test=resets`` (the wrap case, candidates
stalled over 20 core resets, one candidate beat between 20 core resets, resets in the cycle of a
transfer or a free, empty events around a reset, the hit source stalled over six core resets,
hresetn alone and a full reset in mid-traffic, every reset at its minimum length and both streams
offered in the first cycle after it). It checks the holds in every cycle, that a candidate is taken
within 1500 cycles once both sources send with res_ready high, and, by flipping the inputs in
mid-cycle, that hit_ready and cand_ready follow no input within a cycle.

Event lead recovery bench
-------------------------

The unit bench tests/units/input/tb_event_lead.sv runs the RTL's event lead where it lives, on
lrr_hit_rx, lrr_event_buffers, lrr_cand_in, lrr_event_lead and lrr_fetch together, wired as in
the top. Two sources keep the interface's rules, send events of one beat, two beats or a random
mix, and know the true number of every event that they send. From them the bench keeps the event
of each buffer and of the beat in the input register, and the true lead, the hit source's events
less the candidate source's. It then upsets the lead and the resets around it and watches the
block find its way back. You run it with the other input benches, in both simulators::

    tests/units/input/run.sh event_lead event_lead_1_7 event_lead_bound event_lead_mispair event_lead_hold_stuck

SEED picks the seed (1 by default). Each flip-flop, lead and kind of flip is run 12 times. A run
takes about a minute in both simulators together, prints a line after each group of cases and ends
with ``event_lead bench: PASS`` or ``event_lead bench: FAIL``. On commit a03ac40 the bench passed
with seeds 1, 2 and 3 in both simulators.

The other four are bad inputs, on which the bench must fail with the finding given. In the run on
commit a03ac40 (seed 1) each failed with its finding in both simulators, with the errors below
(Verilator, then the simulator).

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Finding
     - Errors
   * - event_lead_1_7
     - release 1.7's input units (tests/cases/release_1_7), whose lead is only counted
     - a wrong lead register
     - 5,793 and 5,738
   * - event_lead_bound
     - the RTL, with the interface's bound for a reset within the rules (4 events, and 13 or 24
       cycles) in place of the bench's bound to the first take
     - recoveries over the bound
     - 47 and 48
   * - event_lead_mispair
     - the RTL, with the input register given the read buffer's event number once
       (``+mispair``)
     - a candidate taken against another event's hits
     - 1 and 2
   * - event_lead_hold_stuck
     - the RTL, with the candidate hold's other-buffer term stuck at 0
       (tests/cases/event_lead_hold_stuck.sed), the mutant of the lead that the sign-off's mutant
       check leaves alive
     - no take for 3,000 cycles at a lead of -2 with both buffers waiting
     - 246 and 192

The bench perturbs the lead in these cases, one after the other, with traffic between them:

.. list-table::
   :header-rows: 1

   * - Case
     - What the bench does
   * - Flip
     - inverts one of lead[0], lead[1], lead[2], full_reset_n, u_ahb_reset.meta and
       u_ahb_reset.held_n by a deposit on the register, at each lead from -2 to 3 and at -4 and -3,
       which it forces first. Each flip is made from a quiet block in one- and two-beat traffic,
       in random traffic, inside a core reset, and in the first cycle with a beat against a
       closed buffer.
   * - E3 at a late core reset
     - lets the core reset fall 1 ns before an edge at which a source sees ready, so that the
       source counts a beat that the block never took
   * - E3 without a reset
     - a source counts a refused beat as sent
   * - E5
     - a full reset at each lead from -2 to 3 while both sources go on
   * - E19
     - a core reset one, two, three or four cycles after hresetn ends, with the sources going on.
       At three and four the lead must be kept, although three lies in the band that the
       interface tells you to avoid.
   * - Core reset in recovery
     - a core reset after a wrong lead or an E5, before the first take
   * - hresetn at a lead of 3
     - hresetn alone while the hits are held
   * - Scan shift
     - test_mode and scan_en at 1, 3 to 12 random bits shifted through the six flip-flops, then
       back to traffic with the sources going on, or through a core reset in test mode, which
       must clear the lead, with both sources restarting

It checks the following in every run. A miss fails the run, except the listed ones below:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Pairing
     - every take pairs the beat in the input register with the buffer of its own true event
   * - Lead
     - from the first measurement after a perturbation, the lead register equals the true lead in
       every cycle, or the end of the range while the true lead is beyond it
   * - Recovery
     - the lead is still right when a recovery ends, 20 to 60 cycles after the first take with
       the lead right
   * - Bound
     - events dropped or skipped and core_clk cycles from the perturbation, or from the last reset
       after it, to the lead right for good and to the first take, for recoveries in one- and
       two-beat traffic sent every cycle that start with the fetch and the record free
   * - Test mode
     - a core reset in test mode clears the lead at once
   * - Progress
     - a take at least every 3,000 cycles while both sources send

The bounds apply to recoveries in one- and two-beat traffic sent every cycle that start with the
fetch and the record free, and a run that exceeds one fails. In that traffic the hit source sends
in every cycle, so the drop of a passed head cannot fire. None of the bounds is proved for the
bench's recoveries.
Where no reset follows the perturbation, the bench takes the figures of the recovery proof for the
lead right. The proof upsets the lead, the clear register and both synchronizer stages to any value
in one cycle, in any state where the pairing proof's invariants hold, with both sources sending
every cycle, the fetch side free and no reset after. For one-beat events it finds the lead right
from cycle 9 after the upset on, with at most 3 events dropped or skipped, checked only to cycle
12. For two-beat events 16 cycles fail and 17 are undecided, so 17 cycles is a lower limit and not
a bound. Every other figure is the worst that the bench saw over seeds 1 to 16 in both simulators
on the release 2.0 RTL (commit fc376d1):

.. list-table::
   :header-rows: 1

   * - Point
     - One-beat events
     - Two-beat events
     - Source
   * - Lead right, no reset after the perturbation
     - 3 events, 9 cycles
     - 4 events, 17 cycles
     - one-beat events and two-beat cycles from the proof, two-beat events seen
   * - Lead right, from the release of a reset after it
     - 5 events, 14 cycles
     - 5 events, 22 cycles
     - seen
   * - First take
     - 6 events, 18 cycles
     - 6 events, 28 cycles
     - seen

In those runs the bench never came near the two-beat figure: its worst two-beat recovery without a
reset took 14 cycles, where the proof has a trace of 16. The bench did not reach the state of that
trace, so its two-beat figures say less than the proof's. On commit a03ac40 the bench ran seeds 1 to
3 only, within the bounds, and the figures below were not measured again.

Worst recovery seen per case over the same 32 runs on the release 2.0 RTL, in events dropped or
skipped and in core_clk cycles, as lead right for good and first take. A flip counts from the flip,
a case with a reset from the release of its last reset.

.. list-table::
   :header-rows: 1

   * - Case
     - One-beat events
     - Two-beat events
   * - Flip of a lead bit, quiet block
     - 2, 5; 3, 9
     - 4, 14; 4, 18
   * - Flip of full_reset_n, quiet block
     - 2, 4; 3, 8
     - 2, 10; 3, 16
   * - Flip of meta or held_n, quiet block
     - 2, 5; 3, 9
     - 2, 11; 3, 17
   * - Flip of any of the six at a compare
     - 2, 3; 3, 7
     - 2, 5; 3, 11
   * - Flip of any of the six inside a core reset
     - 3, 10; 4, 14
     - 3, 19; 4, 25
   * - E3 at a late core reset
     - 3, 11; 4, 15
     - 3, 17; 4, 23
   * - E3 without a reset
     - 3, 29; 4, 10
     - 3, 35; 4, 16
   * - E5
     - 3, 10; 4, 14
     - 3, 18; 4, 24
   * - E19, one cycle apart
     - 3, 10; 4, 14
     - 3, 17; 4, 23
   * - E19, two cycles apart
     - 0, 0; 4, 16
     - 0, 0; 4, 25
   * - Core reset in recovery
     - 5, 14; 6, 18
     - 5, 22; 6, 28
   * - Scan shift, back to traffic
     - 2, 5; 3, 9
     - 2, 11; 3, 17

In random traffic the lead was right within 82 cycles and 4 events, except after E3 without a
reset (90 cycles), and the first take came within 95 cycles. No take paired a candidate with
another event's hits in any run, E19 at three and four cycles kept the lead, and no flip without a
reset after it exceeded the proof's bound.

Read the table with these points in mind:

- After E3 without a reset, the block never sees the lost beat, and each measurement before the
  read buffer or the input register passes the lost event sets the lead one off the sources'
  numbering. The interface says that the next measurement puts a wrong lead right; here it takes
  the first measurement past the lost event, which waits on the fetch. The lead was then right only
  29 cycles (one-beat) and 35 cycles (two-beat) after the lost beat, beyond the proof's 9, although
  no flip-flop was upset. The bench lists these cycles (about 20 a run) and the recoveries that
  exceed the bound through them (up to two a run) and does not fail them. No take went wrong.
- After a flip or an E5 leaves the true lead beyond -2 to 3, the register holds the end of the
  range, and each event of the stream behind steps it one inward until the next measurement. The
  bench lists these steps (about 350 a run); the interface describes them.
- A core reset in recovery cost up to six events before the first take, two more than the four
  of the interface, which promises four only after a reset within its rules.
- E19 at two cycles kept the lead in every run: the bench releases hresetn 2 ns after a core_clk
  edge, and the synchronizer has passed the release by the time the core reset falls. At other
  phases it may clear the lead, and the bench allows either.

The bench does not cover:

- the scan chain itself. The RTL has no scan multiplexers, so the bench deposits the shift on the
  six flip-flops in an order of its own; the netlist's chains are the scan shift check's.
- an upset of any other register of the input units, or of two lead flip-flops at once, except
  that the -4 and -3 cases force the lead before they flip another bit.
- a flip-flop caught between its old and new value. Each flip is a whole-cycle deposit.
- hclk. hresetn changes on core_clk, 2 ns after its edge.
- the records' contents: the macro reads are held at 0, and only the pairing is checked.
- traffic that breaks the interface's rules in other ways than E3, E5 and E19.
- the hit and candidate events that pass while the lead is wrong, which the proof also bounds.
- which beat a drop takes. The bench counts drops and holds no model of the drop rules, so that is
  left to the pairing proof (decision_drop and decision_passed).

Stop after a core reset bench
-----------------------------

The unit bench tests/units/input/tb_stop_after_reset.sv checks that a candidate accepted for an
event whose hits a core reset alone lost, after the hit stream had completed that event, is dropped
without further traffic, so that a stop completes and the block can be loaded and started again.
It runs lrr_hit_rx, lrr_event_buffers, lrr_cand_in, lrr_event_lead and lrr_fetch with the core
reset synchronizer, lrr_config and lrr_ahb_slave, wired as in the top, with both clocks at their
rated frequencies, and reaches CTRL, STATUS and WIRE over AHB-Lite. Each record is released as soon
as it is presented, in place of setup, lanes and merge, whose core_busy bits are 0, and the
memories read 0.

Each of its three cases starts with a full reset and CTRL.run = 1, then sends event 8 without hits
and events 9 to 11 with three hits and one candidate each, which are taken. The hit source then
sends the 12 beats of event 12, the last in core_clk cycle t, while the candidate source holds that
event's candidate. core_rst_n is low from t + 22 to t + 30, which empties the closed buffer of event
12. The cases differ in what follows:

.. list-table::
   :header-rows: 1

   * - Case
     - After the core reset
     - Stop
   * - 1
     - nothing is sent until the candidate is accepted in t + 41
     - CTRL.run = 0 is written
   * - 2
     - as in case 1
     - hresetn is pulsed alone for 5 hclk cycles
   * - 3
     - the hit source sends event 13 (3 beats), which the hit receiver discards as the first after
       the core reset, then 2 of the 4 beats of event 14, and pauses with event 14 open. The
       candidate is accepted in the fifth cycle after the last hit beat.
     - CTRL.run = 0 is written

Nothing more is sent after the candidate, so no buffer closes and hit_valid stays low. The stop
comes 50 cycles after the acceptance, and STATUS is then read every 20 hclk cycles. Before the
acceptance the hit stream has completed events 8 to 12 (8 to 13 in case 3) and the candidate stream
events 8 to 11, so the lead is 1 (2 in case 3). The acceptance brings it to 0 (1 in case 3), at
which the Yecla-LRR interface, section "Event lead", drops the beat, because it is the last of its
event, no buffer has closed since the core reset and hit_valid is low. The bench checks that:

- the lead register reads 1 before the acceptance (2 in case 3) and one less after the stop, and
  the hit receiver has written no hit beat since the core reset (the 2 beats of event 14 in case 3),
- the beat leaves the input register within one cycle of its acceptance,
- from the core reset to the restart there is no take and no record, STATUS.dropped reads 1 and
  STATUS.skipped 0,
- STATUS.stopped reads 1 at the first read,
- a WIRE write and CTRL.run = 1 then get OKAY, and pairing goes on. In cases 1 and 2 the sources
  send events 13 and 14, and in case 3 the hit source finishes event 14 and sends event 15 while
  the candidate source sends events 13 to 15. The event 13 candidate is dropped, because its hits
  were discarded as the first event after the core reset, the later candidates are taken, and the
  lead reads 0.

Case 3 is the only case in which hit beats are written while no buffer has closed since the core
reset. It therefore alone tells none_closed cleared by the last beat of an event from none_closed
cleared by any beat.

It is one of the input benches, and you can run it alone with its bad inputs, in both simulators::

    tests/units/input/run.sh stop_after_reset stop_after_reset_passed_at_3 \
        stop_after_reset_none_closed_inverted stop_after_reset_close_any_beat

Each bad input is a copy of one RTL file changed by a sed script, and the bench must fail on it with
the beat still in the input register. run.sh reports a script that no longer changes its file as a
failure. The last two are the mutants of none_closed that the sign-off's mutant check left alive
(survivors 11 and 101).

.. list-table::
   :header-rows: 1

   * - Run
     - Input
   * - stop_after_reset_passed_at_3
     - the lead with head_passed set only at a lead of 3 (tests/cases/event_lead_passed_at_3.sed),
       so the candidate input drops a head without a closed buffer only while the hits are held, as
       in release 2.0
   * - stop_after_reset_none_closed_inverted
     - the event buffers with none_closed inverted, so the core reset clears it and the close of a
       buffer sets it (tests/cases/event_buffers_none_closed_inverted.sed). This is survivor 11
       (rtl/lrr_event_buffers.sv, line 81).
   * - stop_after_reset_close_any_beat
     - the event buffers with none_closed cleared by every written hit beat in place of
       ``write_beat && write_last`` (tests/cases/event_buffers_close_any_beat.sed). This is survivor
       101 (rtl/lrr_event_buffers.sv, line 84).

The results below come from the full run of tests/units/input/run.sh with seed 1 on commit 9a39313,
whose RTL is that of commit a03ac40. The run ended with 32 passed and 0 failed. The two simulators
gave the same errors at the same cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Result in each simulator
     - Errors
     - Cases that failed
   * - stop_after_reset
     - PASS
     - 0
     - none
   * - stop_after_reset_passed_at_3
     - FAIL, as it must
     - 18
     - 1, 2 and 3
   * - stop_after_reset_none_closed_inverted
     - FAIL, as it must
     - 18
     - 1, 2 and 3
   * - stop_after_reset_close_any_beat
     - FAIL, as it must
     - 6
     - 3

Every failing case gave the same six errors. The beat stayed in the input register, which is
reported once at the bound ("event 12 beat still in the input register 2 cycles after its
acceptance, bound 1") and again at the end of the watch. STATUS.stopped stayed 0 for the 60 reads
watched, STATUS.dropped read 0, and the WIRE and CTRL.run = 1 writes got ERROR.

Cases 1 and 2 catch survivor 11 as well as case 3, because the inverted register reads 0 from the
core reset until a buffer closes, so the forced drop cannot fire before the stop. Only case 3
catches survivor 101.
Cases 1 and 2 pass on it, with event 13 dropped and event 14 taken after the restart. The sign-off's
mutant check runs only the top-level testbench, so these runs leave its count unchanged, and it was
not run for this change.

Setup and merge bench
---------------------

The unit bench tests/units/setup_merge/lrr_setup_merge_tb.sv runs lrr_setup, the LANES lanes and
lrr_merge, wired as in the top, in front of a result sink that may hold res_ready low for as long
as it likes, which the Yecla-LRR interface, section "Results", allows. A model of fetch offers each
record in the cycle after setup releases the one before. Each case starts from a reset and offers
two candidates of event 13 (A1, then A2 with its last flag), then N empty records of the following
events, then the three candidates of the next event (E1 to E3). The expected results come from
``lrr_resolve`` with a CUT of 3.

.. list-table::
   :header-rows: 1

   * - Result sink
     - N
   * - res_ready low from the reset to cycle 2000
     - 0 to 15
   * - res_ready high throughout
     - 0 to 4
   * - res_ready low until A1's result is on res_valid
     - 0 to 4
   * - res_ready low until 10, 50, 70 or 200 cycles after A2's last set is switched in
     - 0 to 4

Once res_ready rises it stays high. The bench checks that:

- A1's result is the first on res_valid, and a result that the sink holds neither changes nor
  falls;
- the results leave in record order (A1, A2, N beats with res_empty, E1 to E3), compared field by
  field;
- every result leaves within 3000 cycles of res_ready rising, or the case fails as a hang, and a
  watchdog ends the run;
- two cycles after the last result, core_busy of setup and merge and res_valid are low, and every
  lane_done and job_ready are high;
- in the cases held to cycle 2000, A1's result was on res_valid, A2's last set was switched in and,
  with N of 3 or less, E1 was offered before res_ready rose.

The 50 and 70 cycle releases bracket the cycle in which E's full set is complete. The hang needs the
queue full behind A2's job with E's full set waiting, which takes exactly three empty records. With
four or more, the fourth is still in setup when the queue fills, E1 is not taken, and setup closes
A2's last set at once with no set to follow. The cases held to cycle 2000 run N up to 15 because a
deeper queue only moves the hang: with the queue made eight deep in a copy of the merge, the
simulator run hung at N = 7.

``make check-units-setup-merge`` runs the bench in Verilator and in the simulator at LANES 4 and 5,
and ``make check-units-setup-merge-bad`` runs it in Verilator at LANES 4 on a setup edited so that
the switch that closes a candidate's last set waits for the next full set's job
(tests/cases/setup_switch_waits_for_job.sed), where it must fail by a hang. Both are part of
``make ci``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - commit 7b9bf94
     - 46 of 46 cases pass in each of the four runs
   * - release 2.1 (the setup of commit a03ac40)
     - 43 of 46 in each of the four runs, and with seeds 2 and 3 in the simulator. The three cases
       with N = 3 held to cycle 2000, or released 70 or 200 cycles after A2's last set, hang with 7
       results owed and job_ready low from cycle 683 at LANES 4 (611 at LANES 5) on
   * - tests/cases/setup_switch_waits_for_job.sed on commit 7b9bf94
     - 43 of 46, the same three cases hang, so check-units-setup-merge-bad passes

The bench has these limits. Records come from a model, back to back, not from the fetch unit. One
pattern of candidates is used, with a CUT of 3, and job_ready holds setup back only when the queue
is full. The release points of 50 and 70 cycles follow the setup's present timing, while the cases
held to cycle 2000 do not depend on it.

Weaknesses of the RTL
---------------------

These findings are recorded here and are not fixed in the RTL.

- Lanes 0, 1 and 2 each keep bit 8 of their walk count in a flip-flop that serves no function. Only
  lane 3 counts to 256. The same bound keeps lane 0's count at 64 or below while it walks, so its
  bit 7 is unused as well. Synthesis keeps every register of the RTL, so these flip-flops are in
  the layout.
- The condition ``stage_t[0]`` on the full-set write of ``c0_full`` has no function, since the
  sum of the first half is never read before the second half replaces it.

Readings of the documents
-------------------------

- Every core reset, power-up included, discards the first hit event. Each run therefore starts
  with an event without hits or candidates, whose cand_empty beat is then dropped, so STATUS.dropped
  reads 1 in a run without later resets.
- After a core reset the testbench keeps both streams going. If candidates are left waiting
  without a closed buffer, it sends further events without hits, as the upstream traffic would.
- STATUS bits other than 0, 1, 15:8 and 23:16 are not specified and are not checked. The counts
  are compared only after they have settled.
- The word of a geometry write cut by hresetn is treated as unknown and written again.
- A transfer held by another slave's wait state (hready low) is a rule of AHB-Lite rather than of
  the interface document. The testbench checks that it is taken once, when hready rises.
- A core reset skips or drops only a few events, so the ahb run reaches counts of 32 and more by
  sending events on the hit stream alone and beats of older events on the candidate stream. The
  event comparison table of the interface document gives the outcome of both, although a source
  in normal operation sends every event on both streams.
- For a valid road, a set of two live layers fits every pair of hits exactly, and a set of three
  or more always has a usable drop-one set. A full set that fails the cut with no usable drop-one
  set therefore needs a road word outside the valid inputs, here one whose K is 1/128 low.
- If the candidate source stalls over three or more core resets while the hit stream runs on, the
  two streams can drift eight or more events apart. The four-bit comparison then skips buffers,
  and once the distance reaches 16 every candidate is taken against the buffer of an event 16
  later and the block does not recover. The resets run reaches that state, checks it against the
  model and then restarts the sources with the core.

Netlists against the RTL
------------------------

The sign-off compares the synthesized netlist with the RTL and the routed netlist with the
synthesized one. In the release 1.2 (commit 0e0cf44), release 1.3 (commit 3235b27), release 1.4
(commit da57eb4) and release 1.4.1 (commit d965c3f) sign-offs both comparisons passed, but the first
is not a full proof. The figures below are those of release 1.4, and release 1.4.1, on the same
netlist, gave the same. With the clock gates that synthesis infers, the sign-off's proof
leaves 1,306 registers' next states to random cycles, 1,165 of them in the setup unit and 138 in the
merge unit, where release 1.3 left 1,066 compare points in the lanes. The share varies from run to
run on the same netlist (1,014 points in release 1.2). The release 1.5 sign-off (commit 764551b), on
the same synthesized netlist with the rebuilt clock trees, passed both comparisons and left 1,308 of
49,807 compare points to random cycles.

The project's own equivalence check, ``make equiv``, runs in ``make ci`` and proves the placed
netlist in steps with the equivalence checker. The setup and merge units, which synthesis builds
apart, are proved first, each unit's netlist against its RTL with that unit's synthesis hints. The
placed netlist is then proved against a reference of the block's RTL with the units' netlists in
place of their RTL, with the block's hints. Each proof holds scan_en at 0, takes the scan outputs
off both sides, and passes only when the checker's certificate of equivalence is accepted, with the
registers left free. Proved in one step against the RTL alone, with the block's hints only, the
search had no answer after 45 minutes and was stopped.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Proved
     - Not proved
   * - synthesized netlist against the RTL
     - the port bits, all 120 outputs, 15,107 of 16,413 registers' next states, every register's
       clock, edge, reset and set, and all 464 macro inputs
     - 1,306 registers' next states (among them u_setup.g_mult, v_store and x_term, u_merge.low_sum
       and high_sum, and three upper chi2 bits of the lanes), which rest on 64 random runs of 20,000
       cycles without a difference
   * - routed netlist against the synthesized netlist
     - the port bits, all outputs compared, every register's next state (16,311), clock, edge, reset
       and set, and all macro inputs, including the copies of the RTL's and the inferred clock gates
     - the behaviour with scan_en at 1, and the eight scan_out outputs
   * - placed netlist against the RTL, in steps (``make equiv``)
     - a full proof in two steps, each unit built apart against its RTL, then the placed netlist
       against the block's RTL with the units' netlists in place
     - the behaviour with scan_en at 1, and the eight scan_out outputs

Every comparison holds scan_en at 0. What they leave open is covered by simulation of the netlists.
The sign-off's gate-level simulation runs every bench line above on the synthesized and on the
routed netlist, each from four initial register states, and compares the results with the
reference model as the RTL runs do. Whether a given chi2 bit toggles in those runs was not
measured on the netlists. The project's scan shift check (Yecla-LRR checks, "Scan shift")
shifts a pattern of its own through each of the eight chains of the routed netlist with scan_en and
test_mode at 1, and reads it at every scan_out. Capture through the scan multiplexers with scan_en
at 0 is the functional path that every comparison covers.

What is not checked
-------------------

- scan_en, test_mode and the scan chains, which are held at 0.
- Timing: the runs have no delays, and the clock crossings are checked only functionally.
- The exact cycle in which cand_ready falls after CTRL.run = 0 (only that it is low 12 core_clk
  cycles later) and the number of wait states of a CTRL.run = 1 write (only that there is one).
- A result sink that holds a result while empty events queue behind a candidate, in the top-level
  testbench. The setup and merge bench covers it at unit level.
- The cycle in which the block drops a passed head, in the top-level testbench. Its model drops a
  waiting candidate without a closed buffer only at a lead of 3, and otherwise when the next buffer
  closes, as older.
