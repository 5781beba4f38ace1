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
and res_empty. Where the documents allow two results, the testbench accepts either: a candidate
taken within three core_clk cycles of an hresetn may use CUT 0, and an invalid candidate (see
"Valid inputs" in the specification) may give the result of four or of five lanes.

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

What is not checked
-------------------

- scan_en, test_mode and the scan chains, which are held at 0.
- Timing: the runs have no delays, and the clock crossings are checked only functionally.
- The exact cycle in which cand_ready falls after CTRL.run = 0 (only that it is low 12 core_clk
  cycles later) and the number of wait states of a CTRL.run = 1 write (only that there is one).
