// Candidate input bench, with the hit receiver, event buffers, fetch and memories

`timescale 1ns / 1ps

module tb_cand_in;

  localparam real PERIOD = 13.333;
  localparam int  EVENTS = 700;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic run_core = 1'b0;
  logic cands_held = 1'b0;
  logic hits_held = 1'b0;
  logic head_passed = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  // streams
  logic        cand_valid = 1'b0;
  logic        cand_ready;
  logic [3:0]  cand_event = '0;
  logic [7:0]  cand_road = '0;
  logic [71:0] cand_hits = '0;
  logic        cand_last = 1'b0;
  logic        cand_empty = 1'b0;
  logic        hit_valid = 1'b0;
  logic        hit_ready;
  logic [3:0]  hit_event = '0;
  logic [8:0]  hit_addr = '0;
  logic [31:0] hit_data = '0;
  logic        hit_last = 1'b0;
  logic        hit_empty = 1'b0;

  // between the units
  logic        write_pointer;
  logic        write_open;
  logic        write_beat;
  logic        write_last;
  logic [3:0]  write_event;
  logic        read_pointer;
  logic        read_closed;
  logic        next_closed;
  logic        none_closed;
  logic [3:0]  read_event;
  logic        read_release;
  logic [1:0]  fetch_pending;
  logic        record_free;
  logic        fetch_idle;
  logic        take;
  logic [3:0]  take_event;
  logic [7:0]  take_road;
  logic [71:0] take_hits;
  logic        take_last;
  logic        take_empty;
  logic        take_buffer;
  logic [3:0]  distance;
  logic [7:0]  dropped_gray;
  logic [7:0]  skipped_gray;
  logic        input_busy;
  logic        fetch_busy;

  // record
  logic         rec_road_valid;
  logic         rec_valid;
  logic         rec_empty;
  logic [3:0]   rec_event;
  logic [7:0]   rec_road;
  logic         rec_last;
  logic [127:0] rec_road_word;
  logic [79:0]  rec_radius;
  logic [127:0] rec_position;
  logic         rec_release = 1'b0;

  // memory ports
  logic [1:0]   store_csb0;
  logic [1:0]   store_web0;
  logic [17:0]  store_addr0;
  logic [63:0]  store_din0;
  logic [1:0]   store_clk1;
  logic [1:0]   store_csb1;
  logic [17:0]  store_addr1;
  logic [63:0]  store_dout1;
  logic [1:0]   wire_clk1;
  logic [1:0]   wire_csb1;
  logic [17:0]  wire_addr1;
  logic [63:0]  wire_dout1;
  logic [3:0]   road_clk1;
  logic [3:0]   road_csb1;
  logic [31:0]  road_addr1;
  logic [127:0] road_dout1;

  lrr_hit_rx u_hit_rx (.*);

  lrr_event_buffers u_buffers (.*);

  lrr_cand_in u_cand_in (.*, .core_busy (input_busy));

  lrr_fetch u_fetch (.*, .core_busy (fetch_busy));

  // Memories
  lrr_sram_512x32 u_store0 (
    .clk0 (clk), .csb0 (store_csb0[0]), .web0 (store_web0[0]), .wmask0 (4'hf),
    .addr0 (store_addr0[8:0]), .din0 (store_din0[31:0]), .dout0 (),
    .clk1 (store_clk1[0]), .csb1 (store_csb1[0]), .addr1 (store_addr1[8:0]), .dout1 (store_dout1[31:0])
  );

  lrr_sram_512x32 u_store1 (
    .clk0 (clk), .csb0 (store_csb0[1]), .web0 (store_web0[1]), .wmask0 (4'hf),
    .addr0 (store_addr0[17:9]), .din0 (store_din0[63:32]), .dout0 (),
    .clk1 (store_clk1[1]), .csb1 (store_csb1[1]), .addr1 (store_addr1[17:9]), .dout1 (store_dout1[63:32])
  );

  lrr_sram_512x32 u_wire0 (
    .clk0 (1'b0), .csb0 (1'b1), .web0 (1'b1), .wmask0 (4'h0), .addr0 ('0), .din0 ('0), .dout0 (),
    .clk1 (wire_clk1[0]), .csb1 (wire_csb1[0]), .addr1 (wire_addr1[8:0]), .dout1 (wire_dout1[31:0])
  );

  lrr_sram_512x32 u_wire1 (
    .clk0 (1'b0), .csb0 (1'b1), .web0 (1'b1), .wmask0 (4'h0), .addr0 ('0), .din0 ('0), .dout0 (),
    .clk1 (wire_clk1[1]), .csb1 (wire_csb1[1]), .addr1 (wire_addr1[17:9]), .dout1 (wire_dout1[63:32])
  );

  lrr_sram_256x32 u_road0 (
    .clk0 (1'b0), .csb0 (1'b1), .web0 (1'b1), .wmask0 (4'h0), .addr0 ('0), .din0 ('0), .dout0 (),
    .clk1 (road_clk1[0]), .csb1 (road_csb1[0]), .addr1 (road_addr1[7:0]), .dout1 (road_dout1[31:0])
  );

  lrr_sram_256x32 u_road1 (
    .clk0 (1'b0), .csb0 (1'b1), .web0 (1'b1), .wmask0 (4'h0), .addr0 ('0), .din0 ('0), .dout0 (),
    .clk1 (road_clk1[1]), .csb1 (road_csb1[1]), .addr1 (road_addr1[15:8]), .dout1 (road_dout1[63:32])
  );

  lrr_sram_256x32 u_road2 (
    .clk0 (1'b0), .csb0 (1'b1), .web0 (1'b1), .wmask0 (4'h0), .addr0 ('0), .din0 ('0), .dout0 (),
    .clk1 (road_clk1[2]), .csb1 (road_csb1[2]), .addr1 (road_addr1[23:16]), .dout1 (road_dout1[95:64])
  );

  lrr_sram_256x32 u_road3 (
    .clk0 (1'b0), .csb0 (1'b1), .web0 (1'b1), .wmask0 (4'h0), .addr0 ('0), .din0 ('0), .dout0 (),
    .clk1 (road_clk1[3]), .csb1 (road_csb1[3]), .addr1 (road_addr1[31:24]), .dout1 (road_dout1[127:96])
  );

  // Stimulus: every event on both streams
  typedef logic [31:0] word_map_t [int];

  typedef struct {
    logic [8:0]  addr;
    logic [31:0] data;
  } hit_t;

  typedef struct {
    logic [7:0]  road;
    logic [71:0] hits;
  } candidate_t;

  // Hits and candidates of event e start at index first and run for count entries
  hit_t       all_hits [$];
  candidate_t all_candidates [$];
  int         hit_first [EVENTS];
  int         hit_count [EVENTS];
  int         cand_first [EVENTS];
  int         cand_count [EVENTS];

  logic [31:0]  wire_image [1024];
  logic [127:0] road_image [256];

  // Reference of the input side
  typedef struct {
    logic [3:0] event_number;
    word_map_t  words;
  } stored_t;

  typedef struct {
    logic [3:0]  event_number;
    logic [7:0]  road;
    logic [71:0] hits;
    logic        last;
    logic        empty;
    int          accept_cycle;
  } beat_t;

  typedef struct {
    logic         empty;
    logic [3:0]   event_number;
    logic [7:0]   road;
    logic         last;
    logic [127:0] road_word;
    logic [79:0]  radius;
    logic [127:0] position;
    int           accept_cycle;
  } record_t;

  stored_t   stored [$];
  word_map_t filling;
  beat_t     beats [$];
  record_t   expected [$];
  logic      discarding;
  int        model_dropped;
  int        model_skipped;

  int cycle = 0;
  int errors = 0;
  int resets = 0;
  int records = 0;
  int empty_records = 0;
  int total_dropped = 0;
  int total_skipped = 0;
  int latency_min = 1000;
  int counts_checked = 0;
  int hit_position = 0;
  int cand_position = 0;
  bit hits_done = 0;
  bit cands_done = 0;
  bit reset_request = 0;
  logic hit_handshake = 1'b0;
  logic cand_handshake = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  always_ff @(posedge clk) begin
    hit_handshake  <= hit_valid && hit_ready;
    cand_handshake <= cand_valid && cand_ready;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int n = 6; n >= 0; n--) binary[n] = binary[n + 1] ^ gray[n];
    return binary;
  endfunction

  task automatic model_reset();
    stored.delete();
    filling.delete();
    beats.delete();
    expected.delete();
    discarding    = 1'b1;
    model_dropped = 0;
    model_skipped = 0;
  endtask

  // Compare each beat with the oldest closed buffer, as the table of outcomes says
  task automatic model_compare();
    while (beats.size() > 0 && stored.size() > 0) begin
      beat_t      b;
      logic [3:0] distance;
      b = beats[0];
      distance = b.event_number - stored[0].event_number;
      if (distance == 4'd0) begin
        record_t r;
        r.empty        = b.empty;
        r.event_number = b.event_number;
        r.road         = b.road;
        r.last         = b.last;
        r.road_word    = b.empty ? '0 : road_image[b.road];
        r.radius       = '0;
        r.position     = '0;
        r.accept_cycle = b.accept_cycle;
        if (!b.empty) begin
          for (int i = 0; i < 8; i++) begin
            logic [31:0] word;
            word = stored[0].words[b.hits[9*i +: 9]];
            r.radius[10*i +: 10]   = word[9:0];
            r.position[16*i +: 16] = wire_image[word[25:16]][15:0];
          end
        end
        expected.push_back(r);
        void'(beats.pop_front());
        if (b.last || b.empty) void'(stored.pop_front());
      end else if (distance[3]) begin
        model_dropped++;
        total_dropped++;
        void'(beats.pop_front());
      end else begin
        model_skipped++;
        total_skipped++;
        void'(stored.pop_front());
      end
    end
  endtask

  // Apply an accepted hit beat
  task automatic model_hit(input logic [3:0] event_number, input logic [8:0] addr,
                           input logic [31:0] data, input logic last, input logic empty);
    stored_t s;
    if (discarding) begin
      if (last) discarding = 1'b0;
      return;
    end
    if (!empty) filling[addr] = data;
    if (last) begin
      s.event_number = event_number;
      s.words        = filling;
      stored.push_back(s);
      filling.delete();
      model_compare();
    end
  endtask

  // Build the events and the geometry
  task automatic build_stimulus();
    for (int e = 0; e < EVENTS; e++) begin
      int hits;
      int candidates;
      int span;
      hits = ($urandom_range(0, 7) == 0) ? 0 : $urandom_range(1, 20);
      span = ($urandom_range(0, 1) == 1) ? 24 : 512;
      hit_first[e] = all_hits.size();
      hit_count[e] = hits;
      for (int h = 0; h < hits; h++) begin
        hit_t x;
        x.addr = 9'($urandom_range(0, span - 1));
        x.data = $urandom;
        all_hits.push_back(x);
      end
      candidates = (hits == 0 || $urandom_range(0, 5) == 0) ? 0 : $urandom_range(1, 3);
      cand_first[e] = all_candidates.size();
      cand_count[e] = candidates;
      for (int c = 0; c < candidates; c++) begin
        candidate_t x;
        x.road = 8'($urandom_range(0, 255));
        for (int i = 0; i < 8; i++) begin
          x.hits[9*i +: 9] = all_hits[hit_first[e] + $urandom_range(0, hits - 1)].addr;
        end
        all_candidates.push_back(x);
      end
    end
    for (int s = 0; s < 1024; s++) wire_image[s] = $urandom;
    for (int r = 0; r < 256; r++) road_image[r] = {$urandom, $urandom, $urandom, $urandom};
    for (int a = 0; a < 512; a++) begin
      u_wire0.u_macro.mem[a] = wire_image[a];
      u_wire1.u_macro.mem[a] = wire_image[512 + a];
    end
    for (int r = 0; r < 256; r++) begin
      u_road0.u_macro.mem[r] = road_image[r][31:0];
      u_road1.u_macro.mem[r] = road_image[r][63:32];
      u_road2.u_macro.mem[r] = road_image[r][95:64];
      u_road3.u_macro.mem[r] = road_image[r][127:96];
    end
  endtask

  // Hit source: never waits for candidates; asks for a reset in mid-event now and then
  initial begin
    wait (rst_n);
    for (hit_position = 0; hit_position < EVENTS; hit_position++) begin
      int count;
      int cut_at;
      count  = hit_count[hit_position];
      cut_at = ($urandom_range(0, 39) == 0 && count > 2) ? count / 2 : -1;
      for (int h = 0; h < (count == 0 ? 1 : count); h++) begin
        if (h == cut_at) reset_request = 1;
        hit_valid = 1'b1;
        hit_event = 4'(hit_position);
        hit_addr  = count == 0 ? '0 : all_hits[hit_first[hit_position] + h].addr;
        hit_data  = count == 0 ? '0 : all_hits[hit_first[hit_position] + h].data;
        hit_last  = (count == 0) || (h == count - 1);
        hit_empty = (count == 0);
        do begin
          @(posedge clk);
          #1;
        end while (!hit_handshake);
        model_hit(hit_event, hit_addr, hit_data, hit_last, hit_empty);
        hit_valid = 1'b0;
        if ($urandom_range(0, 3) == 0) begin
          repeat ($urandom_range(1, 3)) begin
            @(posedge clk);
            #1;
          end
        end
      end
    end
    hits_done = 1;
  end

  // Candidate source; after some resets it jumps ahead, as a source that lost events would
  int cand_jump = 0;

  initial begin
    wait (rst_n);
    cand_position = 0;
    while (cand_position < EVENTS) begin
      int count;
      int resets_seen;
      count = cand_count[cand_position];
      resets_seen = resets;
      for (int c = 0; c < (count == 0 ? 1 : count); c++) begin
        beat_t b;
        if (resets != resets_seen && cand_jump > 0) break;
        cand_valid = 1'b1;
        cand_event = 4'(cand_position);
        cand_road  = count == 0 ? '0 : all_candidates[cand_first[cand_position] + c].road;
        cand_hits  = count == 0 ? '0 : all_candidates[cand_first[cand_position] + c].hits;
        cand_last  = (count == 0) || (c == count - 1);
        cand_empty = (count == 0);
        do begin
          @(posedge clk);
          #1;
        end while (!cand_handshake);
        b.event_number = cand_event;
        b.road         = cand_road;
        b.hits         = cand_hits;
        b.last         = cand_last;
        b.empty        = cand_empty;
        b.accept_cycle = cycle;
        beats.push_back(b);
        model_compare();
        cand_valid = 1'b0;
        if ($urandom_range(0, 3) == 0) begin
          repeat ($urandom_range(1, 6)) begin
            @(posedge clk);
            #1;
          end
        end
      end
      cand_position++;
      if (resets != resets_seen && cand_jump > 0) begin
        $display("cand_in bench: candidate source jumps %0d events ahead", cand_jump);
        cand_position += cand_jump;
        cand_jump = 0;
      end
    end
    cands_done = 1;
  end

  // Model setup: check each presented record and release it
  initial begin
    wait (rst_n);
    forever begin
      @(posedge clk);
      #2;
      rec_release = 1'b0;
      if (rst_n && rec_valid && !rec_road_valid) fail("rec_valid without rec_road_valid");
      if (rst_n && rec_valid) begin
        record_t e;
        int      hold;
        int      roll;
        int      resets_seen;
        if (expected.size() == 0) begin
          fail("record presented with none expected");
          continue;
        end
        e = expected[0];
        if (rec_empty !== e.empty || rec_event !== e.event_number || rec_last !== e.last ||
            (!e.empty && (rec_road !== e.road || rec_road_word !== e.road_word ||
                          rec_radius !== e.radius || rec_position !== e.position))) begin
          fail($sformatf("record event %0d road %0d empty %b last %b, expected event %0d road %0d empty %b last %b%s",
                         rec_event, rec_road, rec_empty, rec_last, e.event_number, e.road, e.empty, e.last,
                         (rec_radius !== e.radius || rec_position !== e.position) ? ", words differ" : ""));
        end
        if (!e.empty && cycle - e.accept_cycle < latency_min) latency_min = cycle - e.accept_cycle;
        records++;
        if (e.empty) empty_records++;
        void'(expected.pop_front());
        resets_seen = resets;
        roll = $urandom_range(0, 999);
        hold = e.empty ? 0 : (roll < 150) ? 30 + roll : roll % 9;
        repeat (hold) @(posedge clk);
        #2;
        if (resets == resets_seen) rec_release = 1'b1;
      end
    end
  end

  // Stop the core now and then
  initial begin
    wait (rst_n);
    forever begin
      repeat ($urandom_range(200, 2000)) @(posedge clk);
      #1 run_core = 1'b0;
      repeat ($urandom_range(1, 100)) @(posedge clk);
      #1 run_core = rst_n;
    end
  end

  // Sample off the whole nanoseconds at which the bench changes run_core and the reset
  always @(posedge clk) begin
    #3.5;
    if (cand_ready && !run_core) fail("cand_ready while the core does not run");
  end

  // Compare the counters whenever no beat is in flight
  always @(posedge clk) begin
    #3;
    if (rst_n && beats.size() == 0 && !input_busy) begin
      if (gray_to_binary(dropped_gray) !== 8'(model_dropped) ||
          gray_to_binary(skipped_gray) !== 8'(model_skipped)) begin
        fail($sformatf("dropped %0d skipped %0d, expected %0d %0d", gray_to_binary(dropped_gray),
                       gray_to_binary(skipped_gray), model_dropped, model_skipped));
      end
      counts_checked++;
    end
  end

  // Check the head's distance to the read buffer, which the event lead reads
  logic [3:0] head_number = '0;
  int         distances_checked = 0;

  always_ff @(posedge clk) begin
    if (cand_valid && cand_ready) head_number <= cand_event;
  end

  always @(posedge clk) begin
    #3;
    if (rst_n && input_busy) begin
      if (distance !== 4'(head_number - read_event)) begin
        fail($sformatf("distance %0d for a head of event %0d and a read buffer of event %0d", distance,
                       head_number, read_event));
      end
      distances_checked++;
    end
  end

  // Catch a beat that the reference has resolved but the design still holds
  int held_resolved = 0;

  always @(posedge clk) begin
    #3.5;
    held_resolved = (rst_n && input_busy && beats.size() == 0) ? held_resolved + 1 : 0;
    if (held_resolved == 1000) fail("a resolved beat is still held after 1000 cycles");
  end

  // Reset at random phases, in mid-event when the hit source asks, for 8 to 12 cycles
  task automatic core_reset();
    #($urandom_range(1, 12));
    rst_n    = 1'b0;
    run_core = 1'b0;
    #1;
    if (cand_ready !== 1'b0 || hit_ready !== 1'b0) fail("ready high in reset");
    if (cand_jump == 0 && $urandom_range(0, 2) == 0) cand_jump = $urandom_range(1, 2);
    repeat ($urandom_range(8, 12)) @(posedge clk);
    model_reset();
    resets++;
    rec_release = 1'b0;
    #1 rst_n = 1'b1;
    #3;
    if (cand_ready !== 1'b0 || hit_ready !== 1'b0) fail("ready high in the first cycle after reset");
    repeat (2) @(posedge clk);
    #1 run_core = 1'b1;
  endtask

  initial begin
    model_reset();
    build_stimulus();
    repeat (10) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1 run_core = 1'b1;
    $display("cand_in bench: reset released, %0d events on each stream", EVENTS);
    while (!(hits_done && cands_done)) begin
      int wait_cycles;
      wait_cycles = $urandom_range(1500, 5000);
      while (wait_cycles > 0 && !reset_request && !(hits_done && cands_done)) begin
        @(posedge clk);
        wait_cycles--;
      end
      if (hits_done && cands_done) break;
      if (reset_request) $display("cand_in bench: reset in mid-event %0d of the hit stream", hit_position);
      reset_request = 0;
      core_reset();
      $display("cand_in bench: reset %0d done, hit source at event %0d, candidate source at event %0d",
               resets, hit_position, cand_position);
    end

    // Drain
    repeat (2000) @(posedge clk);
    if (expected.size() != 0) fail($sformatf("%0d records never presented", expected.size()));
    if (gray_to_binary(dropped_gray) !== 8'(model_dropped) ||
        gray_to_binary(skipped_gray) !== 8'(model_skipped)) begin
      fail($sformatf("dropped %0d skipped %0d, expected %0d %0d", gray_to_binary(dropped_gray),
                     gray_to_binary(skipped_gray), model_dropped, model_skipped));
    end
    // A beat of an event whose hits a reset cut still waits for a buffer
    if ((input_busy && beats.size() == 0) || fetch_busy) fail("busy after the drain");

    $display("cand_in bench: %0d records (%0d empty tokens), %0d dropped, %0d skipped, %0d resets",
             records, empty_records, total_dropped, total_skipped, resets);
    $display("cand_in bench: counters checked in %0d quiet cycles, distance in %0d busy cycles", counts_checked,
             distances_checked);
    $display("cand_in bench: shortest acceptance to rec_valid %0d cycles", latency_min);
    if (total_dropped == 0 || total_skipped == 0) fail("no drop or no skip was exercised");
    if (errors == 0) begin
      $display("cand_in bench: PASS");
    end else begin
      $display("cand_in bench: FAIL, %0d errors", errors);
      $fatal(1, "cand_in bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 3000000);
    $display("cand_in bench: FAIL, watchdog at hit event %0d, candidate event %0d", hit_position, cand_position);
    $fatal(1, "watchdog");
  end

endmodule
