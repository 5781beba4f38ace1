Bench for the event lead (release 1.7 ECO)

The block now counts hit events minus candidate events completed at the ports, keeps that lead
over a core reset alone and over hresetn alone, clears it only when both resets overlap, holds
hit_ready at 3 and cand_ready at -2, and drops the head beat at once at 3. The bench's reference
model follows it: lead_step counts the port transfers, resolve_candidates drops the head at 3, an
always block clears the lead where core_rst_n and hresetn overlap, and a core reset keeps it.
Every cycle checks both holds, that hit_ready and cand_ready follow no input within a cycle
(inputs flipped in mid-cycle and restored), and that a candidate is taken within 1500 cycles once
both sources send with res_ready high.

A full reset now restarts both sources from one event, as at power-on ("both resets" and the
random-phase resets). The wrap case in +test=resets has a known outcome, so allow_unknown and the
source restart after it are gone. +test=ahb balances each event that one stream jumps over with
one on the other stream, since an unbalanced stream now moves the lead. New cases in
+test=resets (lead_resets): candidates stalled over 20 core resets, one candidate beat between 20
core resets, a core reset in the cycle of a candidate accept and of a hit_last write (before and
after the edge), in the cycle in which a cand_empty beat that frees a buffer is accepted and in
each of the four cycles after it, empty events around a core reset, the hit source stalled over
six core resets (lead -2), hresetn alone with the hits held, and a full reset in mid-traffic.
A chi-square clamp case (+test=edges) and a reset with test_mode at 1 (+test=resets) close two
coverage gaps.

--- a/tb/yecla_lrr_tb.sv
+++ b/tb/yecla_lrr_tb.sv
@@ -141,8 +141,6 @@
   int      errors;
   int      results_checked;
   int      truths_checked;
-  int      unknown_results;
-  bit      allow_unknown;
   bit      finished;
   int      accept_total;
   int      roads_for_ahb;
@@ -162,6 +160,11 @@
 
   task automatic finish_run();
     finished = 1;
+    $display("[%0t] %s: event lead %0d to %0d, %0d forced drops, hits held %0d cycles, candidates held %0d cycles, %0d full resets",
+             $time, test_name, lead_low, lead_high, forced_drops, hits_held_cycles, cands_held_cycles,
+             full_resets);
+    $display("[%0t] %s: %0d cycles held by the lead alone, longest candidate wait %0d cycles, %0d ready probes",
+             $time, test_name, lead_only_holds, cand_wait_max, ready_probes);
     $display("[%0t] %s: %0d results checked, %0d against track truth, %0d as an allowed alternative, %0d errors",
              $time, test_name, results_checked, truths_checked, other_results, errors);
     if (errors == 0)
@@ -493,6 +496,16 @@
   bit           ctrl_run;
   bit           ready_forbidden;
 
+  // Event lead: hit events minus candidate events completed at the ports since the last
+  // full reset. Hits are held at 3, candidates at -2, and at 3 the head beat is dropped.
+  localparam int LEAD_HITS_HELD  = 3;
+  localparam int LEAD_CANDS_HELD = -2;
+
+  int           event_lead;
+  int           lead_low;
+  int           lead_high;
+  int           forced_drops;
+
   // Inputs of each checked candidate, printed on a mismatch
   logic [127:0] input_road [int];
   logic [79:0]  input_radii [int];
@@ -591,9 +604,20 @@
     cand_beat_t cand;
     buffer_t    buffer;
     int         distance;
-    while (pending_q.size() > 0 && closed_q.size() > 0) begin
+    while (pending_q.size() > 0 && (closed_q.size() > 0 || event_lead == LEAD_HITS_HELD)) begin
       cand = pending_q[0];
+
+      // Drop the head at once while the hits are held; the read pointer stays
+      if (event_lead == LEAD_HITS_HELD) begin
+        void'(pending_q.pop_front());
+        dropped_count++;
+        forced_drops++;
+        count_change_cycle = core_cycle;
+        continue;
+      end
+
       buffer = closed_q[0];
+
       distance = event_distance(cand.event_no, buffer.event_no);
       if (distance == 0) begin
         void'(pending_q.pop_front());
@@ -645,7 +669,7 @@
     resolve_candidates();
   endfunction
 
-  // State lost at a core reset
+  // State lost at a core reset; the event lead stays
   function automatic void core_reset_model();
     closed_q.delete();
     pending_q.delete();
@@ -659,6 +683,35 @@
       core_cut = cut_reg;
   endfunction
 
+  // Count an event completed at a port
+  function automatic void lead_step(input bit hit_done, input bit cand_done);
+    event_lead += int'(hit_done) - int'(cand_done);
+    if (event_lead < lead_low || event_lead > lead_high)
+      $display("[%0t] event lead reaches %0d, %0d buffers closed", $time, event_lead,
+               closed_q.size() + int'(hit_done && !hit_discard));
+    if (event_lead < lead_low)
+      lead_low = event_lead;
+    if (event_lead > lead_high)
+      lead_high = event_lead;
+    if (event_lead < LEAD_CANDS_HELD || event_lead > LEAD_HITS_HELD)
+      fail($sformatf("event lead %0d outside %0d to %0d", event_lead, LEAD_CANDS_HELD,
+                     LEAD_HITS_HELD));
+  endfunction
+
+  // Clear the event lead where both resets overlap, as at power-on
+  int full_resets;
+  bit in_full_reset;
+
+  always @(core_rst_n or hresetn)
+    if (core_rst_n === 0 && hresetn === 0) begin
+      if (!in_full_reset)
+        full_resets++;
+      in_full_reset = 1;
+      event_lead = 0;
+    end else begin
+      in_full_reset = 0;
+    end
+
   // ---------------------------------------------------------------------------
   // Result checks
 
@@ -713,12 +766,8 @@
         fields = "";
         other_results++;
       end
-    if (!entry.known) begin
-      if (allow_unknown)
-        unknown_results++;
-      else
-        fields = {fields, " (inputs not known to the bench)"};
-    end
+    if (!entry.known)
+      fields = {fields, " (inputs not known to the bench)"};
     results_checked++;
     if (fields == "" && entry.known && !got.empty && got.dropped == 4'b0000 && !got.pass)
       full_set_failures++;
@@ -756,6 +805,19 @@
   bit         source_clear;
   bit         hit_written;
 
+  // A candidate is taken within this bound once both sources send and res_ready is high. It
+  // covers the discarded rest of a hit event, three stalled events and a full record queue.
+  localparam int CAND_WAIT_LIMIT = 1500;
+
+  int         cand_wait;
+  int         cand_wait_max;
+  int         hits_held_cycles;
+  int         lead_only_holds;
+  int         cands_held_cycles;
+  bit         reset_accept_pending;
+  int         first_edge_offers;
+  longint     reset_release_cycle;
+
   function automatic void drive_idle_hit();
     hit_valid <= 0;
     hit_event <= 4'(rng_range(0, 15));
@@ -791,6 +853,8 @@
                      cand_ready, hit_ready, res_valid));
     if (core_first_edge && core_rst_n) begin
       core_first_edge = 0;
+      if (cand_valid && hit_valid)
+        first_edge_offers++;
       if (cand_ready !== 0 || hit_ready !== 0)
         fail("ready high in the first core_clk cycle after the core reset");
     end
@@ -805,6 +869,34 @@
         fail("cand_ready high while CTRL.run is 0");
     end
 
+    // Check the holds of the event lead
+    if (core_rst_n && !finished) begin
+      if (hit_ready === 1 && event_lead == LEAD_HITS_HELD)
+        fail($sformatf("hit_ready high at event lead %0d", event_lead));
+      if (cand_ready === 1 && event_lead == LEAD_CANDS_HELD)
+        fail($sformatf("cand_ready high at event lead %0d", event_lead));
+      if (hit_valid && hit_ready !== 1 && event_lead == LEAD_HITS_HELD) begin
+        hits_held_cycles++;
+        if (!write_buffer_closed() && !hit_written)
+          lead_only_holds++;
+      end
+      if (cand_valid && cand_ready !== 1 && event_lead == LEAD_CANDS_HELD)
+        cands_held_cycles++;
+    end
+
+    // Check that a candidate is taken once both sources send and results flow
+    if (core_rst_n && ctrl_run && !ready_forbidden && cand_valid && !hit_hold &&
+        (hit_valid || hit_queue.size() > 0) && res_ready_percent == 100 && !finished)
+      cand_wait++;
+    else
+      cand_wait = 0;
+    if (cand_valid && cand_ready === 1)
+      cand_wait = 0;
+    if (cand_wait > cand_wait_max)
+      cand_wait_max = cand_wait;
+    if (cand_wait == CAND_WAIT_LIMIT)
+      fail($sformatf("no candidate taken in %0d cycles with both sources sending", CAND_WAIT_LIMIT));
+
     // Check results
     if (core_rst_n) begin
       if (res_stalled) begin
@@ -837,18 +929,10 @@
       head_seen = 0;
     end
 
-    // Restart both sources, dropping what they still hold
-    if (source_clear) begin
-      source_clear = 0;
-      hit_written = 0;
-      hit_queue.delete();
-      cand_queue.delete();
-      drive_idle_hit();
-      drive_idle_cand();
-    end else begin
-
     // Take transfers, hits first
     hit_written = 0;
+    lead_step(hit_valid && hit_ready === 1 && hit_current.last,
+              cand_valid && cand_ready === 1 && cand_current.last);
     if (hit_valid && hit_ready === 1) begin
       hit_written = !hit_discard && !hit_current.empty;
       hit_transfer(hit_current);
@@ -856,9 +940,23 @@
     end
     if (cand_valid && cand_ready === 1) begin
       cand_transfer(cand_current);
+      if (reset_accept_pending) begin
+        reset_accept_pending = 0;
+        $display("[%0t] first candidate %0d cycles after the core reset", $time,
+                 core_cycle - reset_release_cycle);
+      end
       cand_valid <= 0;
     end
 
+    // Restart both sources, dropping what they still hold
+    if (source_clear) begin
+      source_clear = 0;
+      hit_queue.delete();
+      cand_queue.delete();
+      drive_idle_hit();
+      drive_idle_cand();
+    end else begin
+
     // Offer the next beats
     if (!hit_valid || hit_ready === 1) begin
       if (!hit_hold && hit_queue.size() > 0 && !rng_chance(hit_gap_percent)) begin
@@ -892,6 +990,40 @@
     res_ready <= rng_chance(res_ready_percent);
   end
 
+  // Check that hit_ready and cand_ready follow no input within a cycle: flip the stream inputs
+  // in mid-cycle and restore them well before the next edge, so no transfer changes
+  int          reset_edges;
+  int          ready_probes;
+
+  always @(negedge core_rst_n)
+    reset_edges++;
+
+  always @(posedge core_clk) begin
+    logic [1:0] ready_before;
+    logic [1:0] ready_after;
+    logic [9:0] inputs;
+    int         edges;
+    #(0.3 * core_period);
+    if (core_rst_n && !finished) begin
+      edges = reset_edges;
+      ready_before = {hit_ready, cand_ready};
+      inputs = {hit_valid, hit_last, hit_empty, hit_event[0], cand_valid, cand_last, cand_empty,
+                cand_event[0], res_ready, hit_addr[0]};
+      {hit_valid, hit_last, hit_empty, hit_event[0], cand_valid, cand_last, cand_empty,
+       cand_event[0], res_ready, hit_addr[0]} = ~inputs;
+      #(0.1 * core_period);
+      ready_after = {hit_ready, cand_ready};
+      {hit_valid, hit_last, hit_empty, hit_event[0], cand_valid, cand_last, cand_empty,
+       cand_event[0], res_ready, hit_addr[0]} = inputs;
+      if (core_rst_n && edges == reset_edges) begin
+        ready_probes++;
+        if (ready_after !== ready_before)
+          fail($sformatf("hit_ready, cand_ready %b became %b with the inputs flipped in mid-cycle",
+                         ready_before, ready_after));
+      end
+    end
+  end
+
   function automatic bit streams_idle();
     return hit_queue.size() == 0 && cand_queue.size() == 0 && !hit_valid && !cand_valid &&
            pending_q.size() == 0 && expect_q.size() == 0;
@@ -1203,11 +1335,17 @@
     offset = (phase < 0.0) ? rng_real(0.1, 0.9) : phase;
     @(posedge core_clk);
     #(offset * core_period);
+    core_reset_now(cycles);
+  endtask
+
+  task automatic core_reset_now(input int cycles);
     core_rst_n = 0;
     core_reset_model();
     #(cycles * core_period);
     core_rst_n = 1;
     core_first_edge = 1;
+    reset_release_cycle = core_cycle;
+    reset_accept_pending = 1;
   endtask
 
   // Assert at a random phase of hclk, release on an hclk edge
@@ -1235,6 +1373,7 @@
     core_rst_n = 0;
     hresetn = 0;
     core_reset_model();
+    event_lead = 0;
     ahb_reset_assert();
     wait_core(12);
     wait_hclk(6);
@@ -1403,6 +1542,20 @@
     cand_queue.push_back(cand);
   endfunction
 
+  // Event on the candidate stream alone: one cand_empty beat that the hit stream jumps over
+  function automatic void candidate_only_event();
+    cand_beat_t cand;
+    cand.event_no = 4'(event_counter);
+    event_counter++;
+    cand.road = 8'(rng_range(0, 255));
+    cand.hits = {rng_word()[7:0], rng_word(), rng_word()};
+    cand.empty = 1;
+    cand.last = 1;
+    cand.id = -1;
+    cand.accept_cycle = 0;
+    cand_queue.push_back(cand);
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Run: workload
 
@@ -1564,6 +1717,20 @@
     void'(add_candidate(road, addresses, no_truth()));
   endfunction
 
+  // Candidate whose hits alternate between two wires span apart, radii zero
+  function automatic void split_candidate(input int road, input int span);
+    int base;
+    int straw;
+    int addresses [8];
+    base = rng_range(500, 64000 - span);
+    for (int i = 0; i < 8; i++) begin
+      straw = straw_near(base + span * (i % 2));
+      track_words[i] = {rng_word()[5:0], 10'(straw), rng_word()[5:0], 10'd0};
+    end
+    add_hits(track_words, addresses);
+    void'(add_candidate(road, addresses, no_truth()));
+  endfunction
+
   task automatic run_physics();
     int roads [$];
     int live [$];
@@ -1834,6 +2001,12 @@
     far_candidate(roads[3], 59000);
     event_close();
 
+    // Chi-square above the range of res_chi2
+    event_open();
+    for (int n = 0; n < 4; n++)
+      split_candidate(roads[4 + n], 16000 + 10000 * n);
+    event_close();
+
     // Roads without a solution: one z only, and every layer masked
     while (road_needed[next_road])
       next_road++;
@@ -2090,18 +2263,24 @@
   endtask
 
   // Candidate stream out of step with the hit stream until both STATUS counts have passed 32,
-  // skipped also 128, with the counts compared after every step
+  // skipped also 128, with the counts compared after every step. Each event that one stream
+  // jumps over moves the event lead, so every group gives the other stream as many events.
+  // The lead then stays within -1 to 3, and at 3 the head beat is older than every buffer, so
+  // no hold or forced drop changes the outcome.
   task automatic out_of_step_events();
     hit_gap_percent = 0;
     cand_gap_percent = 10;
     res_ready_percent = 100;
 
-    // Leave three events in four out of the candidate stream, so each beat skips three buffers
+    // Leave two events on the hit stream alone, so the next beat skips two buffers, then two on
+    // the candidate stream alone, which are dropped against the next buffer
     for (int round = 0; round < 5; round++) begin
-      for (int n = 0; n < 36; n++) begin
-        if (n % 4 != 3)
-          empty_event(rng_chance(40), 0);
-        else if (n % 12 == 11)
+      for (int n = 0; n < 13; n++) begin
+        empty_event(rng_chance(40), 0);
+        empty_event(rng_chance(40), 0);
+        candidate_only_event();
+        candidate_only_event();
+        if (n % 3 == 2)
           pool_event(1);
         else
           empty_event(rng_chance(40));
@@ -2110,10 +2289,13 @@
       check_status($sformatf("skipped buffers, round %0d", round));
     end
 
-    // Send a beat of an older event ahead of each event
+    // Send a beat of an older event ahead of each event; a stale beat with cand_last ends an
+    // event on the candidate stream, so an event on the hit stream alone follows it
     for (int round = 0; round < 2; round++) begin
       for (int n = 0; n < 24; n++) begin
         stale_beat(rng_range(1, 8));
+        if (cand_queue[$].last)
+          empty_event(rng_chance(40), 0);
         if (n % 8 == 7)
           pool_event(1);
         else
@@ -2242,10 +2424,8 @@
     drain("hitless events");
     check_status("hitless events");
 
-    // Candidate source stalled over four core resets, so the hit stream runs more than eight
-    // events ahead and the four-bit comparison wraps. A wrapped match reads whatever its buffer
-    // holds, which the bench may not know.
-    allow_unknown = 1;
+    // Candidate source stalled over four core resets. The hits are held three events ahead, so
+    // the four-bit comparison never wraps and every result reads its own event.
     cand_credit = 0;
     for (int n = 0; n < 12; n++) begin
       if (n % 4 == 3)
@@ -2263,15 +2443,13 @@
       wait_core(300);
       empty_event(0);
     end
-    wait_core(1000);
+    drain("wrapped event numbers");
     check_status("wrapped event numbers");
-    $display("[%0t] resets: %0d results with inputs the bench cannot know", $time, unknown_results);
+    $display("[%0t] resets: event lead %0d after the stalled candidates", $time, event_lead);
 
-    // The streams stay a multiple of 16 events apart, so restart the sources with the core
-    source_clear = 1;
+    // Reset the core alone after it; both streams go on
     wait_core(2);
     core_reset(8);
-    allow_unknown = 0;
     empty_event(0);
     for (int n = 0; n < 3; n++)
       pool_event(1);
@@ -2279,6 +2457,310 @@
     check_status("after wrapped event numbers");
   endtask
 
+  // Events until the candidate stream holds at least count beats, a candidate in every third
+  function automatic void queue_events(input int count);
+    int n;
+    n = 0;
+    while (cand_queue.size() < count) begin
+      if (n % 3 == 2)
+        pool_event(rng_range(1, 2));
+      else
+        empty_event(rng_chance(50));
+      n++;
+    end
+  endfunction
+
+  // Check that a candidate is taken within the bound once both sources send
+  task automatic expect_candidate_taken(input string where);
+    int accepted;
+    int waited;
+    accepted = accept_total;
+    waited = 0;
+    while (accept_total == accepted && waited < CAND_WAIT_LIMIT) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (accept_total == accepted)
+      fail($sformatf("%s: no candidate taken in %0d cycles", where, waited));
+    else
+      $display("[%0t] %s: candidate taken after %0d cycles, event lead %0d", $time, where, waited,
+               event_lead);
+  endtask
+
+  // Check that the port states that a case needs were reached
+  function automatic void expect_reached(input string where, input bit reached, input string what);
+    if (!reached)
+      fail($sformatf("%s: %s never reached", where, what));
+  endfunction
+
+  // Wait in a cycle at whose end a beat of the given kind transfers: 0 a candidate beat with
+  // cand_last, 1 a hit beat with hit_last that is written, 2 a cand_empty beat
+  task automatic wait_transfer_cycle(input int kind, output bit found);
+    int waited;
+    found = 0;
+    waited = 0;
+    while (!found && waited < 4000) begin
+      @(posedge core_clk);
+      #(0.2 * core_period);
+      waited++;
+      case (kind)
+        0: found = cand_valid && cand_ready === 1 && cand_last;
+        1: found = hit_valid && hit_ready === 1 && hit_last && !hit_discard;
+        default: found = cand_valid && cand_ready === 1 && cand_empty;
+      endcase
+    end
+  endtask
+
+  // Candidate source stalled over many core resets while the hit stream runs. The hits stop
+  // three events ahead; the candidates, released before the last reset, offer in its first cycle.
+  task automatic stalled_candidates(input int resets);
+    string where;
+    int    held;
+    where = $sformatf("candidates stalled over %0d core resets", resets);
+    hit_gap_percent = 0;
+    cand_gap_percent = 0;
+    cand_credit = 0;
+    queue_events(30);
+    held = hits_held_cycles;
+    for (int n = 0; n < resets; n++) begin
+      wait_core(rng_range(20, 80));
+      if (n == resets - 1)
+        cand_credit = -1;
+      core_reset(8);
+    end
+    expect_reached(where, hits_held_cycles > held, "a hit held at event lead 3");
+    expect_candidate_taken(where);
+    drain(where);
+    check_status(where);
+  endtask
+
+  // One candidate beat between core resets, the hit stream running
+  task automatic single_beats(input int resets);
+    int accepted;
+    int waited;
+    hit_gap_percent = 0;
+    cand_gap_percent = 0;
+    queue_events(resets + 6);
+    for (int n = 0; n < resets; n++) begin
+      accepted = accept_total;
+      cand_credit = 1;
+      waited = 0;
+      while (accept_total == accepted && waited < CAND_WAIT_LIMIT) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      if (accept_total == accepted)
+        fail($sformatf("one beat between resets: beat %0d not taken", n));
+      wait_core(rng_range(0, 3));
+      core_reset(8);
+    end
+    cand_credit = -1;
+    expect_candidate_taken("one beat between resets");
+    drain("one beat between resets");
+    check_status("one beat between resets");
+  endtask
+
+  // Core reset in the cycle of a port event, asserted before the edge that ends it (the beat is
+  // withdrawn) or just after that edge (the beat counts)
+  task automatic reset_at_transfer(input int kind, input bit after_edge);
+    string where;
+    string port;
+    string side;
+    bit    found;
+    port = "candidate accept";
+    if (kind == 1)
+      port = "hit_last write";
+    side = "before";
+    if (after_edge)
+      side = "after";
+    where = $sformatf("reset at a %s, %s its edge", port, side);
+    hit_gap_percent = 0;
+    cand_gap_percent = 0;
+    queue_events(8);
+    wait_transfer_cycle(kind, found);
+    expect_reached(where, found, "the transfer");
+    if (after_edge)
+      @(posedge core_clk);
+    #(0.5 * core_period);
+    core_reset_now(8);
+    expect_candidate_taken(where);
+    drain(where);
+    check_status(where);
+  endtask
+
+  // Core reset in each of the first cycles after a cand_empty beat is accepted against a closed
+  // buffer while the hits wait on it; the sweep covers the take, the freeing of the buffer and
+  // hit_ready's rise
+  task automatic reset_at_free(input int delay);
+    string where;
+    bit    found;
+    int    rise;
+    where = $sformatf("reset %0d cycles after a cand_empty beat", delay);
+    hit_gap_percent = 0;
+    cand_gap_percent = 0;
+    cand_credit = 0;
+    for (int n = 0; n < 4; n++)
+      empty_event(1);
+    queue_events(8);
+    while (!(closed_q.size() == 2 && hit_valid))
+      @(posedge core_clk);
+    cand_credit = -1;
+    wait_transfer_cycle(2, found);
+    expect_reached(where, found, "the cand_empty beat");
+
+    // Note the cycle in which hit_ready rises, the one after the buffer is freed
+    rise = -1;
+    for (int n = 0; n < delay; n++) begin
+      @(posedge core_clk);
+      #(0.2 * core_period);
+      if (rise < 0 && hit_ready === 1)
+        rise = n + 1;
+    end
+    #(0.3 * core_period);
+    core_reset_now(8);
+    if (rise < 0)
+      $display("[%0t] %s: hit_ready still low at the reset", $time, where);
+    else
+      $display("[%0t] %s: hit_ready rose %0d cycles after the beat", $time, where, rise);
+    expect_candidate_taken(where);
+    drain(where);
+    check_status(where);
+  endtask
+
+  // Empty events on both sides of a core reset, which lands while an empty beat is offered
+  task automatic empty_events_at_reset(input bit hit_side);
+    string where;
+    int    waited;
+    where = "cand_empty beats around a core reset";
+    if (hit_side)
+      where = "hit_empty beats around a core reset";
+    hit_gap_percent = 20;
+    cand_gap_percent = 20;
+    for (int n = 0; n < 3; n++) begin
+      empty_event(0);
+      empty_event(1);
+      pool_event(1);
+    end
+    waited = 0;
+    while (!(hit_side ? (hit_valid && hit_empty) : (cand_valid && cand_empty)) && waited < 4000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    expect_reached(where, waited < 4000, "an empty beat");
+    core_reset(8);
+    empty_event(1);
+    empty_event(0);
+    pool_event(1);
+    empty_event(0);
+    drain(where);
+    check_status(where);
+  endtask
+
+  // Hit source stalled over several core resets while the candidate source sends; each reset
+  // loses the beat in the head, so the candidates get two events ahead and are held
+  task automatic stalled_hits(input int resets);
+    int held;
+    hit_gap_percent = 0;
+    cand_gap_percent = 0;
+    queue_events(20);
+    hit_hold = 1;
+    held = cands_held_cycles;
+    for (int n = 0; n < resets; n++) begin
+      wait_core(rng_range(30, 90));
+      if (n == resets - 1)
+        hit_hold = 0;
+      core_reset(8);
+    end
+    expect_reached("hits stalled", cands_held_cycles > held, "a candidate held at event lead -2");
+    expect_candidate_taken("hits stalled");
+    drain("hits stalled over core resets");
+    check_status("hits stalled over core resets");
+  endtask
+
+  // hresetn alone with the hits held keeps the lead; hresetn with a core reset is a full reset,
+  // which clears it, and both sources restart from one event
+  task automatic ahb_resets_with_lead();
+    int waited;
+
+    // Hold the hits with the candidate source stalled over a core reset
+    hit_gap_percent = 0;
+    cand_gap_percent = 0;
+    cand_credit = 0;
+    queue_events(12);
+    wait_core(100);
+    core_reset(8);
+    while (event_lead != LEAD_HITS_HELD)
+      @(posedge core_clk);
+    wait_core(20);
+
+    // Apply hresetn alone; the hits stay held until the candidates move
+    ahb_reset(4, 2);
+    wait_core(40);
+    expect_reached("hresetn alone", event_lead == LEAD_HITS_HELD, "event lead 3 after hresetn");
+    start_core(24'd12);
+    cand_credit = -1;
+    expect_candidate_taken("hresetn alone with the hits held");
+    drain("hresetn alone with the hits held");
+    check_status("hresetn alone with the hits held");
+
+    // Hold the hits again, then restart both sources with a full reset in mid-traffic
+    cand_credit = 0;
+    queue_events(12);
+    wait_core(100);
+    core_reset(8);
+    while (event_lead != LEAD_HITS_HELD)
+      @(posedge core_clk);
+    source_clear = 1;
+    branch_done = 0;
+    fork
+      begin
+        core_reset(8);
+        branch_done = 1;
+      end
+    join_none
+    ahb_reset(4, 0);
+    wait (branch_done == 1);
+
+    // Check that two hit events fill the buffers with the candidates still stalled
+    empty_event(0);
+    queue_events(8);
+    waited = 0;
+    while (closed_q.size() < 2 && waited < CAND_WAIT_LIMIT) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (closed_q.size() < 2)
+      fail($sformatf("full reset: %0d buffers closed, the event lead was not cleared", closed_q.size()));
+    start_core(24'd12);
+    cand_credit = -1;
+    expect_candidate_taken("full reset in mid-traffic");
+    drain("full reset in mid-traffic");
+    check_status("full reset in mid-traffic");
+  endtask
+
+  // Resets that move the event lead, every one at its minimum length
+  task automatic lead_resets();
+    int offers;
+    offers = first_edge_offers;
+    stalled_candidates(20);
+    single_beats(20);
+    for (int kind = 0; kind < 2; kind++) begin
+      reset_at_transfer(kind, 0);
+      reset_at_transfer(kind, 1);
+    end
+    for (int delay = 0; delay < 5; delay++)
+      reset_at_free(delay);
+    empty_events_at_reset(0);
+    empty_events_at_reset(1);
+    stalled_hits(6);
+    ahb_resets_with_lead();
+    $display("[%0t] resets: event lead %0d to %0d, %0d forced drops, both streams offered in the first cycle after %0d resets",
+             $time, lead_low, lead_high, forced_drops, first_edge_offers - offers);
+    expect_reached("lead resets", first_edge_offers > offers, "an offer on both streams in the first cycle");
+    expect_reached("lead resets", lead_low == LEAD_CANDS_HELD && lead_high == LEAD_HITS_HELD,
+                   "both ends of the event lead");
+  endtask
+
   // hresetn alone in the middle of transfers; geometry survives or takes the new word
   task automatic ahb_reset_points(input int roads [$]);
     logic [31:0] old_word;
@@ -2423,6 +2905,7 @@
     // Core reset alone at several points of the traffic
     reset_points(roads);
     reset_hitless(roads);
+    lead_resets();
 
     // Beats offered across a core reset and accepted only later
     pool_event(2);
@@ -2449,6 +2932,9 @@
       pool_event(2);
     while (expect_q.size() == 0)
       @(posedge core_clk);
+
+    // Restart both sources with a full reset, as at power-on
+    source_clear = 1;
     branch_done = 0;
     fork
       begin
@@ -2458,6 +2944,8 @@
     join_none
     ahb_reset(4, 0);
     wait (branch_done == 1);
+    empty_event(0);
+    pool_event(2);
     start_core(24'd12);
     drain("both resets");
     check_status("both resets");
@@ -2470,6 +2958,7 @@
       if (n % 2 == 0)
         core_reset(8 + rng_range(0, 4));
       else begin
+        source_clear = 1;
         branch_done = 0;
         fork
           begin
@@ -2479,6 +2968,7 @@
         join_none
         ahb_reset(4 + rng_range(0, 2), 3);
         wait (branch_done == 1);
+        empty_event(0);
         start_core(24'd12);
       end
       pool_event(1);
@@ -2498,6 +2988,22 @@
       reset_in_run_transfer(roads, 1, cycle);
       reset_in_run_transfer(roads, 0, cycle);
     end
+
+    // Reset the core with test_mode at 1, which bypasses the reset synchronizers; the streams
+    // are idle, since the first cycle after the release is then not guarded
+    drain("before the test-mode reset");
+    test_mode = 1;
+    @(posedge core_clk);
+    #(0.5 * core_period);
+    core_rst_n = 0;
+    core_reset_model();
+    #(8 * core_period);
+    core_rst_n = 1;
+    wait_core(4);
+    test_mode = 0;
+    empty_event(0);
+    pool_event(1);
+    drain("after the test-mode reset");
     check_status("resets done");
   endtask
 
@@ -2519,8 +3025,6 @@
     errors = 0;
     results_checked = 0;
     truths_checked = 0;
-    unknown_results = 0;
-    allow_unknown = 0;
     finished = 0;
     test_id = 0;
     test_done = 0;
@@ -2536,6 +3040,22 @@
     cand_credit = -1;
     source_clear = 0;
     hit_written = 0;
+    event_lead = 0;
+    lead_low = 0;
+    lead_high = 0;
+    forced_drops = 0;
+    full_resets = 0;
+    in_full_reset = 0;
+    cand_wait = 0;
+    cand_wait_max = 0;
+    hits_held_cycles = 0;
+    lead_only_holds = 0;
+    cands_held_cycles = 0;
+    reset_accept_pending = 0;
+    first_edge_offers = 0;
+    reset_release_cycle = 0;
+    reset_edges = 0;
+    ready_probes = 0;
     core_first_edge = 0;
     figure_window = 0;
     latency_window = 0;
