// Yecla-LRR top-level testbench

`timescale 1ns/1ps

module yecla_lrr_tb;

  import lrr_model_pkg::lrr_result_t;
  import lrr_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Ports of the design

  logic         core_clk;
  logic         core_rst_n;
  logic         hclk;
  logic         hresetn;

  logic         cand_valid;
  logic         cand_ready;
  logic [3:0]   cand_event;
  logic [7:0]   cand_road;
  logic [71:0]  cand_hits;
  logic         cand_last;
  logic         cand_empty;

  logic         hit_valid;
  logic         hit_ready;
  logic [3:0]   hit_event;
  logic [8:0]   hit_addr;
  logic [31:0]  hit_data;
  logic         hit_last;
  logic         hit_empty;

  logic         res_valid;
  logic         res_ready;
  logic [3:0]   res_event;
  logic [7:0]   res_road;
  logic [7:0]   res_signs;
  logic [3:0]   res_dropped;
  logic [15:0]  res_offset;
  logic [15:0]  res_slope;
  logic [23:0]  res_chi2;
  logic         res_pass;
  logic         res_last;
  logic         res_empty;

  logic         hsel;
  logic [13:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  yecla_lrr dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_event  (cand_event),
    .cand_road   (cand_road),
    .cand_hits   (cand_hits),
    .cand_last   (cand_last),
    .cand_empty  (cand_empty),
    .hit_valid   (hit_valid),
    .hit_ready   (hit_ready),
    .hit_event   (hit_event),
    .hit_addr    (hit_addr),
    .hit_data    (hit_data),
    .hit_last    (hit_last),
    .hit_empty   (hit_empty),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_event   (res_event),
    .res_road    (res_road),
    .res_signs   (res_signs),
    .res_dropped (res_dropped),
    .res_offset  (res_offset),
    .res_slope   (res_slope),
    .res_chi2    (res_chi2),
    .res_pass    (res_pass),
    .res_last    (res_last),
    .res_empty   (res_empty),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Single slave on the bus, except where a test plays another slave's wait state
  logic hready_hold;
  assign hready = hreadyout && !hready_hold;

  // ---------------------------------------------------------------------------
  // Register map

  localparam logic [13:0] ADDR_ROAD   = 14'h1000;
  localparam logic [13:0] ADDR_ID     = 14'h2000;
  localparam logic [13:0] ADDR_CTRL   = 14'h2004;
  localparam logic [13:0] ADDR_STATUS = 14'h2008;
  localparam logic [13:0] ADDR_CUT    = 14'h200C;
  localparam logic [31:0] ID_VALUE    = 32'h594C_5201;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam int LATENCY_LIMIT = 400;

  // AHB inputs change this long after the hclk edge at which outputs are sampled. Driving them
  // at the edge itself lets the simulator show the new value to flops clocked by that edge.
  localparam real DRIVE_DELAY = 1.0;

  // ---------------------------------------------------------------------------
  // Run settings and verdict

  string   test_name;
  int      seed;
  real     core_period;
  real     hclk_period;
  int      errors;
  int      results_checked;
  int      truths_checked;
  bit      finished;
  int      accept_total;
  int      roads_for_ahb;
  int      run_generation;
  bit      branch_done;

  longint  ahb_reset_cycle;
  int      other_results;
  int      full_set_failures;

  localparam logic [13:0] UNMAPPED [6] = '{14'h2010, 14'h2014, 14'h2FFC, 14'h3000, 14'h3800, 14'h3FFC};

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
  endfunction

  task automatic finish_run();
    finished = 1;
    $display("[%0t] %s: event lead %0d to %0d, %0d forced drops, hits held %0d cycles, candidates held %0d cycles, %0d full resets",
             $time, test_name, lead_low, lead_high, forced_drops, hits_held_cycles, cands_held_cycles,
             full_resets);
    $display("[%0t] %s: %0d cycles held by the lead alone, longest candidate wait %0d cycles, %0d ready probes",
             $time, test_name, lead_only_holds, cand_wait_max, ready_probes);
    $display("[%0t] %s: %0d results checked, %0d against track truth, %0d as an allowed alternative, %0d errors",
             $time, test_name, results_checked, truths_checked, other_results, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks

  longint core_cycle;
  longint hclk_cycle;

  task automatic run_core_clock(input real phase);
    #(phase);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_hclk(input real phase);
    #(phase);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  endtask

  always @(posedge hclk) begin
    hclk_cycle++;
    if (!hresetn && hclk_cycle > 2 && (hreadyout !== 1 || hresp !== 0))
      fail($sformatf("hreadyout %b hresp %b during hresetn", hreadyout, hresp));
  end

  task automatic wait_core(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles)
      @(posedge hclk);
  endtask

  // ---------------------------------------------------------------------------
  // Geometry: what the bench plans and what it has written

  logic [31:0]  wire_plan [1024];
  logic [31:0]  wire_image [1024];
  bit           wire_known [1024];
  bit           wire_needed [1024];
  logic [127:0] road_plan [256];
  logic [127:0] road_image [256];
  logic [3:0]   road_slices [256];
  bit           road_needed [256];
  int           road_z [256][8];
  int           road_w [256][8];
  int           custom_straw;

  function automatic int layer_base(input int layer);
    return 64 * layer + 32;
  endfunction

  function automatic int wire_position(input int straw);
    return int'(wire_plan[straw][15:0]);
  endfunction

  function automatic bit road_known(input int road);
    return road_slices[road] == 4'hF;
  endfunction

  // Straws 0 to 119 of each layer hold the regular layout, 120 to 127 are placed by tests
  localparam int REGULAR_STRAWS = 120;

  function automatic void plan_wires();
    int position;
    for (int straw = 0; straw < 1024; straw++) begin
      position = layer_base(straw / 128) + 512 * (straw % 128) + rng_range(-6, 6);
      if (straw % 128 >= REGULAR_STRAWS)
        position = rng_range(0, 65535);
      wire_plan[straw] = {rng_word()[15:0], 16'(position)};
      wire_needed[straw] = 0;
      wire_known[straw] = 0;
      wire_image[straw] = 'x;
    end
    for (int road = 0; road < 256; road++) begin
      road_needed[road] = 0;
      road_slices[road] = 0;
      road_image[road] = 'x;
      road_plan[road] = '0;
    end
    custom_straw = 0;
  endfunction

  // Take a spare straw and place its wire anywhere
  function automatic int custom_wire(input int position);
    int straw;
    if (custom_straw >= 8 * (128 - REGULAR_STRAWS)) begin
      fail("no spare straw left");
      custom_straw = 0;
    end
    straw = 128 * (custom_straw % 8) + REGULAR_STRAWS + custom_straw / 8;
    custom_straw++;
    wire_plan[straw] = {rng_word()[15:0], 16'(position)};
    wire_needed[straw] = 1;
    return straw;
  endfunction

  // Regular straw of a random layer whose wire is close to a position
  function automatic int straw_near(input int position);
    int layer;
    int index;
    int straw;
    layer = rng_range(0, 7);
    index = (position - layer_base(layer) + 256) / 512;
    if (index < 0)
      index = 0;
    if (index > REGULAR_STRAWS - 1)
      index = REGULAR_STRAWS - 1;
    straw = 128 * layer + index;
    wire_needed[straw] = 1;
    return straw;
  endfunction

  function automatic void define_road(input int road, input int z [8], input int w [8]);
    logic [127:0] word;
    word = model_road(z, w);
    word[127:109] = rng_word()[18:0];
    road_plan[road] = word;
    road_needed[road] = 1;
    for (int i = 0; i < 8; i++) begin
      road_z[road][i] = z[i];
      road_w[road][i] = w[i];
    end
  endfunction

  // Standard layer layout with jitter, some layers masked
  function automatic void random_road(input int road, input int masked);
    int z [8];
    int w [8];
    int layer;
    for (int i = 0; i < 8; i++) begin
      z[i] = -28 + 8 * i + rng_range(-2, 2);
      w[i] = rng_range(1, 7);
    end
    for (int n = 0; n < masked; n++) begin
      layer = rng_range(0, 7);
      w[layer] = 0;
    end
    define_road(road, z, w);
  endfunction

  // Pick distinct road IDs spread over 0 to 255
  function automatic void pick_roads(input int count, output int roads [$]);
    bit taken [256];
    int road;
    roads.delete();
    for (int road_id = 0; road_id < 256; road_id++)
      taken[road_id] = road_needed[road_id];
    while (roads.size() < count) begin
      if (roads.size() == 0 && !taken[0])
        road = 0;
      else if (roads.size() == 1 && !taken[255])
        road = 255;
      else
        road = rng_range(0, 255);
      if (!taken[road]) begin
        taken[road] = 1;
        roads.push_back(road);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Events under construction

  hit_beat_t  hit_queue [$];
  cand_beat_t cand_queue [$];
  hit_beat_t  build_hits [$];
  cand_beat_t build_cands [$];
  bit         build_used [512];
  int         event_counter;
  int         cand_counter;
  int         duplicate_percent;
  truth_t     truth [int];

  function automatic void event_open();
    build_hits.delete();
    build_cands.delete();
    for (int a = 0; a < 512; a++)
      build_used[a] = 0;
  endfunction

  function automatic int allocate_address();
    int address;
    do
      address = rng_range(0, 511);
    while (build_used[address]);
    build_used[address] = 1;
    return address;
  endfunction

  function automatic void add_hit(input int address, input logic [31:0] word);
    hit_beat_t beat;
    beat.addr = 9'(address);
    beat.data = word;
    beat.last = 0;
    beat.empty = 0;
    beat.event_no = 0;
    build_hits.push_back(beat);
  endfunction

  function automatic void add_hits(input logic [31:0] words [8], output int addresses [8]);
    for (int i = 0; i < 8; i++) begin
      addresses[i] = allocate_address();
      add_hit(addresses[i], words[i]);
    end
  endfunction

  // Unreferenced hits
  function automatic void add_noise_hits(input int count);
    for (int n = 0; n < count; n++)
      add_hit(allocate_address(), rng_word());
  endfunction

  function automatic int add_candidate(input int road, input int addresses [8], input truth_t expected);
    cand_beat_t beat;
    beat.road = 8'(road);
    for (int i = 0; i < 8; i++)
      beat.hits[9 * i +: 9] = 9'(addresses[i]);
    beat.last = 0;
    beat.empty = 0;
    beat.event_no = 0;
    beat.id = cand_counter;
    beat.accept_cycle = 0;
    truth[cand_counter] = expected;
    cand_counter++;
    build_cands.push_back(beat);
    return beat.id;
  endfunction

  function automatic truth_t no_truth();
    truth_t none;
    none.check = 0;
    none.signs = 0;
    none.mask = 0;
    none.dropped = 0;
    none.pass = 0;
    none.chi2_small = 0;
    return none;
  endfunction

  // Shuffle the hits, put stale writes ahead of some, and queue the event on both streams, or
  // on the hit stream alone for an event that the candidate stream jumps over
  function automatic void event_close(input bit with_candidates = 1);
    hit_beat_t  shuffled [$];
    hit_beat_t  ordered [$];
    hit_beat_t  beat;
    cand_beat_t cand;
    logic [3:0] number;
    int         index;

    number = 4'(event_counter);
    event_counter++;

    shuffled = build_hits;
    for (int n = shuffled.size() - 1; n > 0; n--) begin
      index = rng_range(0, n);
      beat = shuffled[n];
      shuffled[n] = shuffled[index];
      shuffled[index] = beat;
    end
    foreach (shuffled[n]) begin
      if (rng_chance(duplicate_percent)) begin
        beat = shuffled[n];
        beat.data = rng_word();
        ordered.insert(rng_range(0, ordered.size()), beat);
      end
      ordered.push_back(shuffled[n]);
    end

    if (ordered.size() == 0) begin
      beat.addr = 9'(rng_range(0, 511));
      beat.data = rng_word();
      beat.empty = 1;
      ordered.push_back(beat);
    end
    foreach (ordered[n]) begin
      ordered[n].event_no = number;
      ordered[n].last = (n == ordered.size() - 1);
      hit_queue.push_back(ordered[n]);
    end

    if (!with_candidates)
      return;
    if (build_cands.size() == 0) begin
      cand.road = 8'(rng_range(0, 255));
      cand.hits = {rng_word()[7:0], rng_word(), rng_word()};
      cand.empty = 1;
      cand.id = -1;
      cand.accept_cycle = 0;
      build_cands.push_back(cand);
    end
    foreach (build_cands[n]) begin
      build_cands[n].event_no = number;
      build_cands[n].last = (n == build_cands.size() - 1);
      cand_queue.push_back(build_cands[n]);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Model of the event buffers, the candidate order and the results

  logic [31:0]  store [2][512];
  bit           store_known [2][512];
  int           write_buffer;
  bit           hit_discard;
  buffer_t      closed_q [$];
  cand_beat_t   pending_q [$];
  expected_t    expect_q [$];
  int           dropped_count;
  int           skipped_count;
  longint       count_change_cycle;
  logic [23:0]  cut_reg;
  logic [23:0]  core_cut;
  bit           ctrl_run;
  bit           ready_forbidden;

  // Event lead: hit events minus candidate events completed at the ports since the last
  // full reset. Hits are held at 3, candidates at -2, and at 3 the head beat is dropped.
  localparam int LEAD_HITS_HELD  = 3;
  localparam int LEAD_CANDS_HELD = -2;

  int           event_lead;
  int           lead_low;
  int           lead_high;
  int           forced_drops;

  // Inputs of each checked candidate, printed on a mismatch
  logic [127:0] input_road [int];
  logic [79:0]  input_radii [int];
  logic [127:0] input_positions [int];

  function automatic expected_t expect_candidate(input cand_beat_t cand, input int phys);
    expected_t    entry;
    logic [79:0]  radii;
    logic [127:0] positions;
    logic [31:0]  word;
    int           address;
    int           straw;
    lrr_result_t  result;

    entry.known = 1;
    entry.id = cand.id;
    entry.accept_cycle = cand.accept_cycle;
    for (int i = 0; i < 8; i++) begin
      address = int'(cand.hits[9 * i +: 9]);
      if (!store_known[phys][address])
        entry.known = 0;
      word = store[phys][address];
      radii[10 * i +: 10] = word[9:0];
      straw = int'(word[25:16]);
      if (!wire_known[straw])
        entry.known = 0;
      positions[16 * i +: 16] = wire_image[straw][15:0];
    end
    if (!road_known(int'(cand.road)))
      entry.known = 0;

    entry.beat.event_no = cand.event_no;
    entry.beat.road = cand.road;
    entry.beat.last = cand.last;
    entry.beat.empty = 0;
    entry.beat.signs = 0;
    entry.beat.dropped = 0;
    entry.beat.offset = 0;
    entry.beat.slope = 0;
    entry.beat.chi2 = 0;
    entry.beat.pass = 0;
    entry.others = 0;
    if (entry.known) begin
      result = model_resolve(road_image[cand.road], radii, positions, core_cut, 4);
      entry.beat = with_result(entry.beat, result);

      // Invalid inputs may depend on the lane count, and CUT is open around an hresetn
      if (!model_valid(road_image[cand.road], positions)) begin
        result = model_resolve(road_image[cand.road], radii, positions, core_cut, 5);
        entry.other[entry.others] = with_result(entry.beat, result);
        entry.others++;
      end
      if (cand.accept_cycle <= ahb_reset_cycle + 3 && cand.accept_cycle + 3 >= ahb_reset_cycle) begin
        result = model_resolve(road_image[cand.road], radii, positions, 24'd0, 4);
        entry.other[entry.others] = with_result(entry.beat, result);
        entry.others++;
      end
      input_road[cand.id] = road_image[cand.road];
      input_radii[cand.id] = radii;
      input_positions[cand.id] = positions;
    end
    return entry;
  endfunction

  function automatic result_beat_t with_result(input result_beat_t beat, input lrr_result_t result);
    beat.signs = result.signs;
    beat.dropped = result.dropped;
    beat.offset = result.offset;
    beat.slope = result.slope;
    beat.chi2 = result.chi2;
    beat.pass = result.pass;
    return beat;
  endfunction

  function automatic expected_t expect_empty(input logic [3:0] event_no);
    expected_t entry;
    entry.others = 0;
    entry.known = 1;
    entry.id = -1;
    entry.accept_cycle = 0;
    entry.beat.event_no = event_no;
    entry.beat.road = 0;
    entry.beat.signs = 0;
    entry.beat.dropped = 0;
    entry.beat.offset = 0;
    entry.beat.slope = 0;
    entry.beat.chi2 = 0;
    entry.beat.pass = 0;
    entry.beat.last = 1;
    entry.beat.empty = 1;
    return entry;
  endfunction

  // Pair waiting candidates with closed buffers by event number
  function automatic void resolve_candidates();
    cand_beat_t cand;
    buffer_t    buffer;
    int         distance;
    while (pending_q.size() > 0 && (closed_q.size() > 0 || event_lead == LEAD_HITS_HELD)) begin
      cand = pending_q[0];

      // Drop the head at once while the hits are held; the read pointer stays
      if (event_lead == LEAD_HITS_HELD) begin
        void'(pending_q.pop_front());
        dropped_count++;
        forced_drops++;
        count_change_cycle = core_cycle;
        continue;
      end

      buffer = closed_q[0];

      distance = event_distance(cand.event_no, buffer.event_no);
      if (distance == 0) begin
        void'(pending_q.pop_front());
        if (cand.empty) begin
          expect_q.push_back(expect_empty(cand.event_no));
          void'(closed_q.pop_front());
        end else begin
          expect_q.push_back(expect_candidate(cand, buffer.phys));
          if (cand.last)
            void'(closed_q.pop_front());
        end
      end else if (distance < 0) begin
        void'(pending_q.pop_front());
        dropped_count++;
        count_change_cycle = core_cycle;
      end else begin
        void'(closed_q.pop_front());
        skipped_count++;
        count_change_cycle = core_cycle;
      end
    end
  endfunction

  function automatic void hit_transfer(input hit_beat_t beat);
    if (hit_discard) begin
      if (beat.last)
        hit_discard = 0;
      return;
    end
    if (!beat.empty) begin
      store[write_buffer][beat.addr] = beat.data;
      store_known[write_buffer][beat.addr] = 1;
    end
    if (beat.last) begin
      closed_q.push_back('{phys: write_buffer, event_no: beat.event_no});
      write_buffer ^= 1;
    end
    resolve_candidates();
  endfunction

  bit         figure_window;
  longint     accept_times [$];

  function automatic void cand_transfer(input cand_beat_t beat);
    beat.accept_cycle = core_cycle;
    if (figure_window && !beat.empty)
      accept_times.push_back(core_cycle);
    pending_q.push_back(beat);
    resolve_candidates();
  endfunction

  // State lost at a core reset; the event lead stays
  function automatic void core_reset_model();
    closed_q.delete();
    pending_q.delete();
    expect_q.delete();
    write_buffer = 0;
    hit_discard = 1;
    dropped_count = 0;
    skipped_count = 0;
    count_change_cycle = core_cycle;
    if (ctrl_run)
      core_cut = cut_reg;
  endfunction

  // Count an event completed at a port
  function automatic void lead_step(input bit hit_done, input bit cand_done);
    event_lead += int'(hit_done) - int'(cand_done);
    if (event_lead < lead_low || event_lead > lead_high)
      $display("[%0t] event lead reaches %0d, %0d buffers closed", $time, event_lead,
               closed_q.size() + int'(hit_done && !hit_discard));
    if (event_lead < lead_low)
      lead_low = event_lead;
    if (event_lead > lead_high)
      lead_high = event_lead;
    if (event_lead < LEAD_CANDS_HELD || event_lead > LEAD_HITS_HELD)
      fail($sformatf("event lead %0d outside %0d to %0d", event_lead, LEAD_CANDS_HELD,
                     LEAD_HITS_HELD));
  endfunction

  // Clear the event lead where both resets overlap, as at power-on
  int full_resets;
  bit in_full_reset;

  always @(core_rst_n or hresetn)
    if (core_rst_n === 0 && hresetn === 0) begin
      if (!in_full_reset)
        full_resets++;
      in_full_reset = 1;
      event_lead = 0;
    end else begin
      in_full_reset = 0;
    end

  // ---------------------------------------------------------------------------
  // Result checks

  int     max_latency;
  bit     latency_window;
  bit     head_seen;
  bit     res_stalled;
  result_beat_t res_held;

  function automatic result_beat_t result_now();
    result_beat_t beat;
    beat.event_no = res_event;
    beat.road = res_road;
    beat.signs = res_signs;
    beat.dropped = res_dropped;
    beat.offset = res_offset;
    beat.slope = res_slope;
    beat.chi2 = res_chi2;
    beat.pass = res_pass;
    beat.last = res_last;
    beat.empty = res_empty;
    return beat;
  endfunction

  function automatic string differences(input result_beat_t got, input result_beat_t want,
                                        input bit known);
    string fields;
    fields = "";
    if (got.event_no !== want.event_no) fields = {fields, " res_event"};
    if (got.road !== want.road) fields = {fields, " res_road"};
    if (got.last !== want.last) fields = {fields, " res_last"};
    if (got.empty !== want.empty) fields = {fields, " res_empty"};
    if (known) begin
      if (got.signs !== want.signs) fields = {fields, " res_signs"};
      if (got.dropped !== want.dropped) fields = {fields, " res_dropped"};
      if (got.offset !== want.offset) fields = {fields, " res_offset"};
      if (got.slope !== want.slope) fields = {fields, " res_slope"};
      if (got.chi2 !== want.chi2) fields = {fields, " res_chi2"};
      if (got.pass !== want.pass) fields = {fields, " res_pass"};
    end
    return fields;
  endfunction

  function automatic void compare_result(input result_beat_t got, input expected_t entry);
    result_beat_t want;
    string        fields;
    truth_t       physics;
    want = entry.beat;
    fields = differences(got, want, entry.known);
    for (int n = 0; n < entry.others && fields != ""; n++)
      if (differences(got, entry.other[n], 1) == "") begin
        fields = "";
        other_results++;
      end
    if (!entry.known)
      fields = {fields, " (inputs not known to the bench)"};
    results_checked++;
    if (fields == "" && entry.known && !got.empty && got.dropped == 4'b0000 && !got.pass)
      full_set_failures++;
    if (fields != "") begin
      fail($sformatf("result of candidate %0d differs in%s\n    got      %s\n    expected %s",
                     entry.id, fields, result_text(got), result_text(want)));
      if (input_road.exists(entry.id))
        $display("    road word %h radii %h positions %h cut %0d", input_road[entry.id],
                 input_radii[entry.id], input_positions[entry.id], core_cut);
    end

    if (entry.id >= 0 && truth.exists(entry.id) && truth[entry.id].check) begin
      physics = truth[entry.id];
      truths_checked++;
      if ((got.signs & physics.mask) !== (physics.signs & physics.mask) ||
          got.dropped !== physics.dropped || got.pass !== physics.pass ||
          (physics.chi2_small && got.chi2 > 2))
        fail($sformatf("candidate %0d misses the track: signs %02h dropped %h pass %0d chi2 %0d, track signs %02h (mask %02h) dropped %h",
                       entry.id, got.signs, got.dropped, got.pass, got.chi2, physics.signs,
                       physics.mask, physics.dropped));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock domain: stream drivers, result monitor and interface rules

  hit_beat_t  hit_current;
  cand_beat_t cand_current;
  int         hit_gap_percent;
  int         cand_gap_percent;
  int         res_ready_percent;
  bit         hit_hold;
  int         cand_credit;
  bit         core_first_edge;
  bit         source_clear;
  bit         hit_written;

  // A candidate is taken within this bound once both sources send and res_ready is high. It
  // covers the discarded rest of a hit event, three stalled events and a full record queue.
  localparam int CAND_WAIT_LIMIT = 1500;

  int         cand_wait;
  int         cand_wait_max;
  int         hits_held_cycles;
  int         lead_only_holds;
  int         cands_held_cycles;
  bit         reset_accept_pending;
  int         first_edge_offers;
  longint     reset_release_cycle;

  function automatic void drive_idle_hit();
    hit_valid <= 0;
    hit_event <= 4'(rng_range(0, 15));
    hit_addr <= 9'(rng_range(0, 511));
    hit_data <= rng_word();
    hit_last <= rng_chance(50);
    hit_empty <= rng_chance(50);
  endfunction

  function automatic void drive_idle_cand();
    cand_valid <= 0;
    cand_event <= 4'(rng_range(0, 15));
    cand_road <= 8'(rng_range(0, 255));
    cand_hits <= {rng_word()[7:0], rng_word(), rng_word()};
    cand_last <= rng_chance(50);
    cand_empty <= rng_chance(50);
  endfunction

  function automatic bit write_buffer_closed();
    foreach (closed_q[n])
      if (closed_q[n].phys == write_buffer)
        return 1;
    return 0;
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;

    // Check the reset rules; the first edges are left out because a start with the reset
    // already low gives no falling edge, and the flops then reset at the first clock edge
    if (!core_rst_n && core_cycle > 2 && (cand_ready !== 0 || hit_ready !== 0 || res_valid !== 0))
      fail($sformatf("cand_ready %b hit_ready %b res_valid %b during core reset",
                     cand_ready, hit_ready, res_valid));
    if (core_first_edge && core_rst_n) begin
      core_first_edge = 0;
      if (cand_valid && hit_valid)
        first_edge_offers++;
      if (cand_ready !== 0 || hit_ready !== 0)
        fail("ready high in the first core_clk cycle after the core reset");
    end

    // Check the buffer and run rules
    if (core_rst_n && !finished) begin
      if (hit_ready === 1 && write_buffer_closed())
        fail("hit_ready high while the buffer under the write pointer is closed");
      if (hit_ready === 1 && hit_written)
        fail("hit_ready high in the cycle after a hit was written");
      if (cand_ready === 1 && ready_forbidden)
        fail("cand_ready high while CTRL.run is 0");
    end

    // Check the holds of the event lead
    if (core_rst_n && !finished) begin
      if (hit_ready === 1 && event_lead == LEAD_HITS_HELD)
        fail($sformatf("hit_ready high at event lead %0d", event_lead));
      if (cand_ready === 1 && event_lead == LEAD_CANDS_HELD)
        fail($sformatf("cand_ready high at event lead %0d", event_lead));
      if (hit_valid && hit_ready !== 1 && event_lead == LEAD_HITS_HELD) begin
        hits_held_cycles++;
        if (!write_buffer_closed() && !hit_written)
          lead_only_holds++;
      end
      if (cand_valid && cand_ready !== 1 && event_lead == LEAD_CANDS_HELD)
        cands_held_cycles++;
    end

    // Check that a candidate is taken once both sources send and results flow
    if (core_rst_n && ctrl_run && !ready_forbidden && cand_valid && !hit_hold &&
        (hit_valid || hit_queue.size() > 0) && res_ready_percent == 100 && !finished)
      cand_wait++;
    else
      cand_wait = 0;
    if (cand_valid && cand_ready === 1)
      cand_wait = 0;
    if (cand_wait > cand_wait_max)
      cand_wait_max = cand_wait;
    if (cand_wait == CAND_WAIT_LIMIT)
      fail($sformatf("no candidate taken in %0d cycles with both sources sending", CAND_WAIT_LIMIT));

    // Check results
    if (core_rst_n) begin
      if (res_stalled) begin
        if (res_valid !== 1)
          fail("res_valid fell while res_ready was low");
        else if (result_now() !== res_held)
          fail($sformatf("result changed while stalled\n    was %s\n    now %s",
                         result_text(res_held), result_text(result_now())));
      end
      if (res_valid === 1 && !head_seen) begin
        head_seen = 1;
        if (expect_q.size() > 0 && latency_window && !expect_q[0].beat.empty) begin
          $display("[%0t] latency of candidate %0d: %0d cycles", $time, expect_q[0].id,
                   core_cycle - expect_q[0].accept_cycle);
          if (int'(core_cycle - expect_q[0].accept_cycle) > max_latency)
            max_latency = int'(core_cycle - expect_q[0].accept_cycle);
        end
      end
      if (res_valid === 1 && res_ready) begin
        if (expect_q.size() == 0)
          fail($sformatf("unexpected result %s", result_text(result_now())));
        else
          compare_result(result_now(), expect_q.pop_front());
        head_seen = 0;
      end
      res_stalled = (res_valid === 1) && !res_ready;
      res_held = result_now();
    end else begin
      res_stalled = 0;
      head_seen = 0;
    end

    // Take transfers, hits first
    hit_written = 0;
    lead_step(hit_valid && hit_ready === 1 && hit_current.last,
              cand_valid && cand_ready === 1 && cand_current.last);
    if (hit_valid && hit_ready === 1) begin
      hit_written = !hit_discard && !hit_current.empty;
      hit_transfer(hit_current);
      hit_valid <= 0;
    end
    if (cand_valid && cand_ready === 1) begin
      cand_transfer(cand_current);
      if (reset_accept_pending) begin
        reset_accept_pending = 0;
        $display("[%0t] first candidate %0d cycles after the core reset", $time,
                 core_cycle - reset_release_cycle);
      end
      cand_valid <= 0;
    end

    // Restart both sources, dropping what they still hold
    if (source_clear) begin
      source_clear = 0;
      hit_queue.delete();
      cand_queue.delete();
      drive_idle_hit();
      drive_idle_cand();
    end else begin

    // Offer the next beats
    if (!hit_valid || hit_ready === 1) begin
      if (!hit_hold && hit_queue.size() > 0 && !rng_chance(hit_gap_percent)) begin
        hit_current = hit_queue.pop_front();
        hit_valid <= 1;
        hit_event <= hit_current.event_no;
        hit_addr <= hit_current.addr;
        hit_data <= hit_current.data;
        hit_last <= hit_current.last;
        hit_empty <= hit_current.empty;
      end else begin
        drive_idle_hit();
      end
    end
    if (!cand_valid || cand_ready === 1) begin
      if (cand_credit != 0 && cand_queue.size() > 0 && !rng_chance(cand_gap_percent)) begin
        cand_current = cand_queue.pop_front();
        if (cand_credit > 0)
          cand_credit--;
        cand_valid <= 1;
        cand_event <= cand_current.event_no;
        cand_road <= cand_current.road;
        cand_hits <= cand_current.hits;
        cand_last <= cand_current.last;
        cand_empty <= cand_current.empty;
      end else begin
        drive_idle_cand();
      end
    end
    end
    res_ready <= rng_chance(res_ready_percent);
  end

  // Check that hit_ready and cand_ready follow no input within a cycle: flip the stream inputs
  // in mid-cycle and restore them well before the next edge, so no transfer changes
  int          reset_edges;
  int          ready_probes;

  always @(negedge core_rst_n)
    reset_edges++;

  always @(posedge core_clk) begin
    logic [1:0] ready_before;
    logic [1:0] ready_after;
    logic [9:0] inputs;
    int         edges;
    #(0.3 * core_period);
    if (core_rst_n && !finished) begin
      edges = reset_edges;
      ready_before = {hit_ready, cand_ready};
      inputs = {hit_valid, hit_last, hit_empty, hit_event[0], cand_valid, cand_last, cand_empty,
                cand_event[0], res_ready, hit_addr[0]};
      {hit_valid, hit_last, hit_empty, hit_event[0], cand_valid, cand_last, cand_empty,
       cand_event[0], res_ready, hit_addr[0]} = ~inputs;
      #(0.1 * core_period);
      ready_after = {hit_ready, cand_ready};
      {hit_valid, hit_last, hit_empty, hit_event[0], cand_valid, cand_last, cand_empty,
       cand_event[0], res_ready, hit_addr[0]} = inputs;
      if (core_rst_n && edges == reset_edges) begin
        ready_probes++;
        if (ready_after !== ready_before)
          fail($sformatf("hit_ready, cand_ready %b became %b with the inputs flipped in mid-cycle",
                         ready_before, ready_after));
      end
    end
  end

  function automatic bit streams_idle();
    return hit_queue.size() == 0 && cand_queue.size() == 0 && !hit_valid && !cand_valid &&
           pending_q.size() == 0 && expect_q.size() == 0;
  endfunction

  // Wait until every queued beat is in and every expected result is out. A candidate stream
  // left waiting after a core reset (its hits discarded) is moved on with empty events, as
  // the upstream traffic would.
  task automatic drain(input string where, input int limit = 40000);
    int waited;
    int stuck;
    int flushes;
    waited = 0;
    stuck = 0;
    flushes = 0;
    while (!streams_idle() && waited < limit) begin
      @(posedge core_clk);
      waited++;
      if (hit_queue.size() == 0 && !hit_valid && expect_q.size() == 0 && closed_q.size() == 0 &&
          (cand_queue.size() > 0 || cand_valid || pending_q.size() > 0))
        stuck++;
      else
        stuck = 0;
      if (stuck > 400 && flushes < 64) begin
        empty_event(0);
        flushes++;
        stuck = 0;
      end
    end
    if (!streams_idle())
      fail($sformatf("%s: not drained after %0d cycles (hits %0d cands %0d pending %0d results %0d)",
                     where, waited, hit_queue.size() + hit_valid, cand_queue.size() + cand_valid,
                     pending_q.size(), expect_q.size()));
    wait_core(4);
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  logic [31:0] ahb_rdata;
  bit          ahb_error;
  int          ahb_waits;
  bit          ahb_aborted;

  function automatic void drive_ahb_idle();
    hsel = 0;
    htrans = TRANS_IDLE;
    hwrite = rng_chance(50);
    haddr = 14'(rng_range(0, 16383));
    hsize = 3'(rng_range(0, 7));
  endfunction

  // Step to the drive point of the next hclk cycle
  task automatic next_drive_point();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // One transfer; aligned means the address phase starts in the current hclk cycle. A single agent
  // process runs every transfer, because the simulator copies a task into each caller.
  logic [13:0] request_address;
  bit          request_write;
  logic [31:0] request_data;
  logic [2:0]  request_size;
  bit          request_aligned;
  bit          request_busy;

  function automatic void ahb_post(input logic [13:0] address, input bit write, input logic [31:0] wdata,
                                   input logic [2:0] size, input bit aligned);
    request_address = address;
    request_write = write;
    request_data = wdata;
    request_size = size;
    request_aligned = aligned;
    request_busy = 1;
  endfunction

  task automatic ahb_access(input logic [13:0] address, input bit write, input logic [31:0] wdata,
                            input logic [2:0] size, input bit aligned);
    ahb_post(address, write, wdata, size, aligned);
    wait (request_busy == 0);
  endtask

  initial begin
    forever begin
      wait (request_busy == 1);
      ahb_transfer();
      request_busy = 0;
    end
  end

  task automatic ahb_transfer();
    bit error_seen;
    if (!request_aligned)
      @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1;
    haddr = request_address;
    htrans = TRANS_NONSEQ;
    hwrite = request_write;
    hsize = request_size;
    ahb_error = 0;
    ahb_waits = 0;
    ahb_aborted = 0;
    error_seen = 0;
    @(posedge hclk);
    if (!hresetn) begin
      ahb_aborted = 1;
      #(DRIVE_DELAY);
      drive_ahb_idle();
      return;
    end
    #(DRIVE_DELAY);
    drive_ahb_idle();
    hwdata = request_write ? request_data : rng_word();
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_aborted = 1;
        break;
      end
      if (hresp === 1 && !error_seen) begin
        error_seen = 1;
        if (hreadyout !== 0)
          fail($sformatf("ERROR response to %h in one cycle", request_address));
      end else if (error_seen && hresp !== 1) begin
        fail($sformatf("ERROR response to %h dropped hresp in its second cycle", request_address));
      end
      if (hreadyout === 1)
        break;
      if (hreadyout !== 0)
        fail($sformatf("hreadyout is %b", hreadyout));
      ahb_waits++;
      if (ahb_waits > 400) begin
        fail($sformatf("transfer to %h never completes", request_address));
        break;
      end
    end
    ahb_error = error_seen;
    ahb_rdata = hrdata;
  endtask

  task automatic ahb_write(input logic [13:0] address, input logic [31:0] data, input bit expect_error,
                           input int expect_waits = 0, input bit aligned = 0);
    ahb_access(address, 1, data, 3'd2, aligned);
    if (ahb_aborted)
      return;
    if (ahb_error != expect_error)
      fail($sformatf("write %h to %h: %s, expected %s", data, address, ahb_error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    else if (!ahb_error && expect_waits >= 0 && ahb_waits != expect_waits)
      fail($sformatf("write to %h took %0d wait states, expected %0d", address, ahb_waits, expect_waits));
  endtask

  task automatic ahb_read(input logic [13:0] address, input bit expect_error, input int expect_waits,
                          output logic [31:0] data, input bit aligned = 0);
    ahb_access(address, 0, 32'h0, 3'd2, aligned);
    data = ahb_rdata;
    if (ahb_aborted)
      return;
    if (ahb_error != expect_error)
      fail($sformatf("read of %h: %s, expected %s", address, ahb_error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    else if (!ahb_error && expect_waits >= 0 && ahb_waits != expect_waits)
      fail($sformatf("read of %h took %0d wait states, expected %0d", address, ahb_waits, expect_waits));
  endtask

  task automatic ahb_expect(input logic [13:0] address, input logic [31:0] expected, input int waits);
    logic [31:0] data;
    ahb_read(address, 0, waits, data);
    if (!ahb_aborted && !ahb_error && data !== expected)
      fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  // Geometry and registers with the bench's image kept up to date
  task automatic write_wire(input int straw, input logic [31:0] data, input bit expect_error);
    ahb_write(14'(4 * straw), data, expect_error);
    if (!ahb_aborted && !ahb_error) begin
      wire_image[straw] = data;
      wire_known[straw] = 1;
    end
  endtask

  task automatic write_road_slice(input int road, input int slice, input logic [31:0] data,
                                  input bit expect_error);
    ahb_write(ADDR_ROAD + 14'(16 * road + 4 * slice), data, expect_error);
    if (!ahb_aborted && !ahb_error) begin
      road_image[road][32 * slice +: 32] = data;
      road_slices[road][slice] = 1;
    end
  endtask

  task automatic check_wire(input int straw);
    if (wire_known[straw])
      ahb_expect(14'(4 * straw), wire_image[straw], 2);
  endtask

  task automatic check_road(input int road);
    for (int slice = 0; slice < 4; slice++)
      if (road_slices[road][slice])
        ahb_expect(ADDR_ROAD + 14'(16 * road + 4 * slice), road_image[road][32 * slice +: 32], 2);
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, 0, 0, status);
  endtask

  task automatic wait_stopped(input string where, input int limit = 4000);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] !== 1 && polls < limit);
    if (status[0] !== 1)
      fail($sformatf("%s: STATUS.stopped never rose (STATUS %h)", where, status));
  endtask

  // Start the core with a cut; the core copies CUT when its run copy rises
  task automatic start_core(input logic [23:0] cut);
    wait_stopped("start");
    ahb_write(ADDR_CUT, {8'(rng_range(0, 255)), cut}, 0);
    cut_reg = cut;
    core_cut = cut;
    allow_ready();
    ahb_write(ADDR_CTRL, 32'h1, 0, -1);
    if (ahb_waits < 1)
      fail("CTRL.run = 1 completed before the core saw it");
    ctrl_run = 1;
    ahb_expect(ADDR_CTRL, 32'h1, 0);
  endtask

  // Keep cand_ready checked low once the synchronizer has passed run = 0
  task automatic forbid_ready_later();
    int generation;
    generation = run_generation;
    fork
      begin
        wait_core(12);
        if (!ctrl_run && generation == run_generation)
          ready_forbidden = 1;
      end
    join_none
  endtask

  function automatic void allow_ready();
    run_generation++;
    ready_forbidden = 0;
  endfunction

  task automatic stop_core();
    ahb_write(ADDR_CTRL, 32'h0, 0, 0);
    ctrl_run = 0;
    forbid_ready_later();
    wait_stopped("stop");
  endtask

  // Write the planned geometry that differs from the image, then read a sample back
  task automatic load_geometry();
    int written;
    if (ctrl_run)
      stop_core();
    written = 0;
    for (int straw = 0; straw < 1024; straw++)
      if (wire_needed[straw] && (!wire_known[straw] || wire_image[straw] !== wire_plan[straw])) begin
        write_wire(straw, wire_plan[straw], 0);
        written++;
        if (rng_chance(10))
          check_wire(straw);
      end
    for (int road = 0; road < 256; road++)
      if (road_needed[road] && (!road_known(road) || road_image[road] !== road_plan[road])) begin
        for (int slice = 0; slice < 4; slice++)
          write_road_slice(road, slice, road_plan[road][32 * slice +: 32], 0);
        written++;
        if (rng_chance(25))
          check_road(road);
      end
    $display("[%0t] geometry: %0d words and roads written", $time, written);
  endtask

  // Compare STATUS with the model once the Gray counts have crossed
  task automatic check_status(input string where, input bit expect_stopped = 0);
    logic [31:0] status;
    while (core_cycle < count_change_cycle + 12)
      @(posedge core_clk);
    wait_hclk(6);
    read_status(status);
    if (status[1] !== 0)
      fail($sformatf("%s: STATUS shows the core in reset (%h)", where, status));
    if (status[15:8] !== 8'(dropped_count) || status[23:16] !== 8'(skipped_count))
      fail($sformatf("%s: STATUS dropped %0d skipped %0d, expected %0d and %0d", where,
                     status[15:8], status[23:16], dropped_count % 256, skipped_count % 256));
    if (ctrl_run && status[0] !== 0)
      fail($sformatf("%s: STATUS.stopped is 1 while running", where));
    if (expect_stopped && status[0] !== 1)
      fail($sformatf("%s: STATUS.stopped is 0 with the core idle and run 0", where));
    $display("[%0t] %s: STATUS %h, dropped %0d skipped %0d", $time, where, status,
             dropped_count, skipped_count);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Assert at a random phase of core_clk, release the same phase later
  task automatic core_reset(input int cycles, input real phase = -1.0);
    real offset;
    offset = (phase < 0.0) ? rng_real(0.1, 0.9) : phase;
    @(posedge core_clk);
    #(offset * core_period);
    core_reset_now(cycles);
  endtask

  task automatic core_reset_now(input int cycles);
    core_rst_n = 0;
    core_reset_model();
    #(cycles * core_period);
    core_rst_n = 1;
    core_first_edge = 1;
    reset_release_cycle = core_cycle;
    reset_accept_pending = 1;
  endtask

  // Assert at a random phase of hclk, release on an hclk edge
  task automatic ahb_reset_assert();
    hresetn = 0;
    ahb_reset_cycle = core_cycle;
    ctrl_run = 0;
    cut_reg = 0;
    drive_ahb_idle();
    forbid_ready_later();
  endtask

  task automatic ahb_reset(input int cycles, input int first_access, input int straw = 0);
    @(posedge hclk);
    #(rng_real(0.1, 0.9) * hclk_period);
    ahb_reset_assert();
    repeat (cycles)
      @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1;
    first_access_after_ahb_reset(first_access, straw);
  endtask

  task automatic power_on_reset();
    core_rst_n = 0;
    hresetn = 0;
    core_reset_model();
    event_lead = 0;
    ahb_reset_assert();
    wait_core(12);
    wait_hclk(6);
    #(DRIVE_DELAY);
    hresetn = 1;
    @(posedge core_clk);
    #(rng_real(0.1, 0.9) * core_period);
    core_rst_n = 1;
    core_first_edge = 1;
    wait_core(4);
    ahb_expect(ADDR_ID, ID_VALUE, 0);
    wait_stopped("power-on");

    // The hit receiver drops the first event after every core reset, so lead with an empty one
    empty_event(0);
  endtask

  // ---------------------------------------------------------------------------
  // Tracks and candidates

  logic [31:0] track_words [8];
  logic [7:0]  track_signs;
  logic [7:0]  track_mask;

  // Hits of the line x = a + b z through the road's layers, radius the distance to the wire
  function automatic void make_track(input int road, input real a, input real b, input int noise,
                                     input int min_radius = 8);
    real x;
    real distance;
    int  straw;
    int  index;
    int  radius;
    for (int i = 0; i < 8; i++) begin
      x = a + b * road_z[road][i];
      index = int'((x - layer_base(i)) / 512.0);
      if (index < 0)
        index = 0;
      if (index > REGULAR_STRAWS - 1)
        index = REGULAR_STRAWS - 1;
      straw = 128 * i + index;
      wire_needed[straw] = 1;
      distance = x - wire_position(straw);
      radius = int'(distance < 0.0 ? -distance : distance) + rng_range(-noise, noise);
      if (radius < 0)
        radius = 0;
      if (radius > 1023)
        radius = 1023;
      track_signs[i] = distance < 0.0;
      track_mask[i] = road_w[road][i] != 0 && radius >= min_radius;
      track_words[i] = {rng_word()[5:0], 10'(straw), rng_word()[5:0], 10'(radius)};
    end
  endfunction

  // Random line that stays inside the wire range on every layer
  function automatic void random_line(input int road, output real a, output real b,
                                      input real slope_limit = 180.0);
    real low;
    real high;
    bit  in_range;
    do begin
      a = rng_real(1500.0, 60000.0);
      b = rng_real(-slope_limit, slope_limit);
      in_range = 1;
      for (int i = 0; i < 8; i++)
        if (a + b * road_z[road][i] < 300.0 || a + b * road_z[road][i] > 61000.0)
          in_range = 0;
    end while (!in_range);
  endfunction

  function automatic int track_radius(input int i);
    return int'(track_words[i][9:0]);
  endfunction

  function automatic void set_radius(input int i, input int radius);
    track_words[i][9:0] = 10'(radius);
  endfunction

  // Model result from the planned geometry, used to keep generated cases meaningful
  function automatic lrr_result_t plan_result(input int road, input logic [23:0] cut);
    logic [79:0]  radii;
    logic [127:0] positions;
    for (int i = 0; i < 8; i++) begin
      radii[10 * i +: 10] = track_words[i][9:0];
      positions[16 * i +: 16] = wire_plan[track_words[i][25:16]][15:0];
    end
    return model_resolve(road_plan[road], radii, positions, cut, 4);
  endfunction

  function automatic bit plan_valid(input int road);
    logic [127:0] positions;
    for (int i = 0; i < 8; i++)
      positions[16 * i +: 16] = wire_plan[track_words[i][25:16]][15:0];
    return model_valid(road_plan[road], positions);
  endfunction

  // Queue one candidate of the current track in the open event
  function automatic int track_candidate(input int road, input truth_t expected);
    int addresses [8];
    add_hits(track_words, addresses);
    return add_candidate(road, addresses, expected);
  endfunction

  // Tracks of a run, generated before its geometry is loaded
  typedef struct {
    int          road;
    logic [31:0] words [8];
  } track_t;

  track_t track_pool [$];
  int     pool_roads [$];

  function automatic void fill_pool(input int roads [$], input int count, input int noise,
                                    input int outlier_percent);
    real    a;
    real    b;
    track_t track;
    pool_roads = roads;
    for (int n = 0; n < count; n++) begin
      track.road = roads[rng_range(0, roads.size() - 1)];
      do begin
        random_line(track.road, a, b);
        make_track(track.road, a, b, noise);
      end while (!plan_valid(track.road));
      if (rng_chance(outlier_percent))
        set_radius(rng_range(0, 7), rng_range(0, 1023));
      track.words = track_words;
      track_pool.push_back(track);
    end
  endfunction

  // Event with count candidates from the pool; some reuse their hits with another road
  function automatic void pool_event(input int count);
    track_t track;
    int     addresses [8];
    event_open();
    for (int n = 0; n < count; n++) begin
      track = track_pool[rng_range(0, track_pool.size() - 1)];
      add_hits(track.words, addresses);
      void'(add_candidate(track.road, addresses, no_truth()));
      if (n + 1 < count && rng_chance(20)) begin
        void'(add_candidate(pool_roads[rng_range(0, pool_roads.size() - 1)], addresses, no_truth()));
        n++;
      end
    end
    add_noise_hits(rng_range(0, 6));
    event_close();
  endfunction

  function automatic void empty_event(input bit with_hits, input bit with_candidates = 1);
    event_open();
    if (with_hits)
      add_noise_hits(rng_range(1, 5));
    event_close(with_candidates);
  endfunction

  // Candidate or cand_empty beat of an event that is age events older than the next one
  function automatic void stale_beat(input int age);
    cand_beat_t cand;
    cand.event_no = 4'(event_counter - age);
    cand.road = 8'(rng_range(0, 255));
    cand.hits = {rng_word()[7:0], rng_word(), rng_word()};
    cand.empty = rng_chance(50);
    cand.last = cand.empty || rng_chance(50);
    cand.id = -1;
    cand.accept_cycle = 0;
    cand_queue.push_back(cand);
  endfunction

  // Event on the candidate stream alone: one cand_empty beat that the hit stream jumps over
  function automatic void candidate_only_event();
    cand_beat_t cand;
    cand.event_no = 4'(event_counter);
    event_counter++;
    cand.road = 8'(rng_range(0, 255));
    cand.hits = {rng_word()[7:0], rng_word(), rng_word()};
    cand.empty = 1;
    cand.last = 1;
    cand.id = -1;
    cand.accept_cycle = 0;
    cand_queue.push_back(cand);
  endfunction

  // ---------------------------------------------------------------------------
  // Run: workload

  task automatic run_workload();
    int     roads [$];
    int     first;
    real    mean;
    pick_roads(40, roads);
    foreach (roads[n])
      random_road(roads[n], rng_chance(30) ? 1 : 0);

    fill_pool(roads, 64, 2, 10);

    // Sustained back-to-back candidates, res_ready high
    duplicate_percent = 10;
    for (int n = 0; n < 36; n++)
      pool_event(rng_range(1, 4));
    load_geometry();
    start_core(24'd40);
    res_ready_percent = 100;
    hit_gap_percent = 0;
    cand_gap_percent = 0;
    accept_times.delete();
    figure_window = 1;
    drain("workload sustained");
    figure_window = 0;

    // Rate from the fourth accepted candidate on, past the initial fill of the records
    first = 3;
    if (accept_times.size() > first + 1) begin
      mean = real'(accept_times[accept_times.size() - 1] - accept_times[first]) /
             real'(accept_times.size() - 1 - first);
      $display("[%0t] workload: %0d candidates accepted back to back", $time, accept_times.size());
    end else begin
      mean = 0.0;
      fail("workload: too few candidates for the rate");
    end
    check_status("workload sustained");

    // Stalls on every stream, empty events mixed in
    res_ready_percent = 75;
    hit_gap_percent = 20;
    cand_gap_percent = 20;
    for (int n = 0; n < 20; n++) begin
      if (rng_chance(15))
        empty_event(rng_chance(50));
      else
        pool_event(rng_range(1, 3));
    end
    drain("workload stalled");
    check_status("workload stalled");
    $display("FIGURE candidate_cycles %0.1f", mean);
  endtask

  // ---------------------------------------------------------------------------
  // Run: latency

  task automatic run_latency();
    int  roads [$];
    real a;
    real b;
    pick_roads(8, roads);
    foreach (roads[n])
      random_road(roads[n], n % 3);
    duplicate_percent = 0;
    res_ready_percent = 100;
    max_latency = 0;
    cand_credit = 0;
    for (int n = 0; n < 10; n++) begin
      event_open();
      do begin
        random_line(roads[n % 8], a, b);
        make_track(roads[n % 8], a, b, 1);
      end while (!plan_valid(roads[n % 8]));
      void'(track_candidate(roads[n % 8], no_truth()));
      event_close();
    end
    load_geometry();
    start_core(24'd16);

    // One candidate in the block at a time
    latency_window = 1;
    while (cand_queue.size() > 0) begin
      cand_credit = 1;
      while (cand_credit != 0 || cand_valid || expect_q.size() > 0 || pending_q.size() > 0)
        @(posedge core_clk);
      wait_core(20);
    end
    cand_credit = -1;
    drain("latency");
    latency_window = 0;
    if (max_latency == 0)
      fail("latency: no result timed");
    if (max_latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles, limit %0d", max_latency, LATENCY_LIMIT));
    check_status("latency");
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  // ---------------------------------------------------------------------------
  // Run: physics

  int regenerated;

  // Noise-free track, optionally with integer line parameters and one displaced hit
  function automatic void physics_candidate(input int road, input bit exact, input int displaced,
                                            input logic [23:0] cut);
    real         a;
    real         b;
    truth_t      expected;
    lrr_result_t model;
    int          tries;
    bit          good;
    tries = 0;
    do begin
      random_line(road, a, b);
      if (exact) begin
        a = real'(int'(a));
        b = real'(int'(b));
      end
      make_track(road, a, b, 0, 8);
      expected.check = 1;
      expected.signs = track_signs;
      expected.mask = track_mask;
      expected.dropped = 4'b0000;
      expected.pass = 1;
      expected.chi2_small = exact;
      if (displaced >= 0) begin
        set_radius(displaced, track_radius(displaced) + rng_range(150, 400));
        expected.mask[displaced] = 0;
        expected.signs[displaced] = 0;
        expected.dropped = {1'b1, 3'(displaced)};
        expected.chi2_small = 0;
      end
      model = plan_result(road, cut);
      good = plan_valid(road) && (model.signs & expected.mask) == (expected.signs & expected.mask) &&
             model.dropped == expected.dropped && model.pass == expected.pass &&
             (!expected.chi2_small || model.chi2 <= 2);
      tries++;
      if (!good)
        regenerated++;
    end while (!good && tries < 40);
    if (!good)
      $display("[%0t] physics: no clean track for road %0d after %0d tries", $time, road, tries);
    void'(track_candidate(road, good ? expected : no_truth()));
  endfunction

  // Hits scattered over a span of wire positions, radii at random
  function automatic void far_candidate(input int road, input int span);
    int base;
    int straw;
    int addresses [8];
    base = rng_range(500, 61000 - span);
    for (int i = 0; i < 8; i++) begin
      straw = straw_near(base + rng_range(0, span));
      track_words[i] = {rng_word()[5:0], 10'(straw), rng_word()[5:0], 10'(rng_range(0, 1023))};
    end
    add_hits(track_words, addresses);
    void'(add_candidate(road, addresses, no_truth()));
  endfunction

  // Candidate whose hits alternate between two wires span apart, radii zero
  function automatic void split_candidate(input int road, input int span);
    int base;
    int straw;
    int addresses [8];
    base = rng_range(500, 64000 - span);
    for (int i = 0; i < 8; i++) begin
      straw = straw_near(base + span * (i % 2));
      track_words[i] = {rng_word()[5:0], 10'(straw), rng_word()[5:0], 10'd0};
    end
    add_hits(track_words, addresses);
    void'(add_candidate(road, addresses, no_truth()));
  endfunction

  task automatic run_physics();
    int roads [$];
    int live [$];
    int layer;
    pick_roads(12, roads);
    foreach (roads[n])
      random_road(roads[n], (n % 4 == 3) ? 1 : 0);
    duplicate_percent = 5;
    res_ready_percent = 90;
    regenerated = 0;

    // Exact lines across the whole position range, cut 3
    for (int n = 0; n < 12; n++) begin
      event_open();
      physics_candidate(roads[n], 1, -1, 24'd3);
      if (n % 2 == 0)
        physics_candidate(roads[(n + 5) % 12], 1, -1, 24'd3);
      event_close();
    end
    load_geometry();
    start_core(24'd3);
    drain("physics exact");

    // Noise-free lines and one displaced hit each, cut 4
    stop_core();
    for (int n = 0; n < 12; n++) begin
      event_open();
      physics_candidate(roads[n], 0, -1, 24'd4);
      live.delete();
      for (int i = 0; i < 8; i++)
        if (road_w[roads[(n + 3) % 12]][i] != 0)
          live.push_back(i);
      layer = live[rng_range(0, live.size() - 1)];
      physics_candidate(roads[(n + 3) % 12], 0, layer, 24'd4);
      event_close();
    end
    for (int n = 0; n < 8; n++) begin
      event_open();
      physics_candidate(roads[n], 0, (road_w[roads[n]][n] != 0) ? n : (n + 1) % 8, 24'd4);
      event_close();
    end

    // Candidates far from any line
    for (int n = 0; n < 6; n++) begin
      event_open();
      far_candidate(roads[n], 13000);
      far_candidate(roads[n + 6], rng_range(200, 4000));
      event_close();
    end
    load_geometry();
    start_core(24'd4);
    drain("physics lines");
    check_status("physics");
    $display("[%0t] physics: %0d generated tracks replaced as ambiguous", $time, regenerated);
  endtask

  // ---------------------------------------------------------------------------
  // Run: edges

  // Candidate on wires placed at given positions, radii given
  function automatic int placed_candidate(input int road, input int positions [8], input int radii [8],
                                          input truth_t expected);
    int addresses [8];
    int straw;
    for (int i = 0; i < 8; i++) begin
      straw = custom_wire(positions[i]);
      track_words[i] = {rng_word()[5:0], 10'(straw), rng_word()[5:0], 10'(radii[i])};
    end
    add_hits(track_words, addresses);
    return add_candidate(road, addresses, expected);
  endfunction

  // Real-valued M_jj / 2^28 of a road, to find layers that the fit hardly constrains
  function automatic real pivot(input int z [8], input int w [8], input int j);
    real s0;
    real s1;
    real s2;
    s0 = 0.0;
    s1 = 0.0;
    s2 = 0.0;
    for (int i = 0; i < 8; i++) begin
      s0 += w[i];
      s1 += w[i] * z[i];
      s2 += w[i] * z[i] * z[i];
    end
    return w[j] - w[j] * w[j] * (s2 - 2.0 * s1 * z[j] + s0 * z[j] * z[j]) / (s0 * s2 - s1 * s1);
  endfunction

  task automatic run_edges();
    int     roads [$];
    int     z [8];
    int     w [8];
    int     positions [8];
    int     radii [8];
    int     road;
    int     next_road;
    real    a;
    real    b;
    int     found;
    int     tries;
    int     accepted;

    pick_roads(12, roads);
    foreach (roads[n])
      random_road(roads[n], 0);
    fill_pool(roads, 24, 2, 10);
    duplicate_percent = 10;

    // Back-to-back one-candidate and empty events, hit stream at full rate
    for (int n = 0; n < 32; n++) begin
      case (n % 4)
        0, 2: pool_event(1);
        1: empty_event(1);
        default: empty_event(0);
      endcase
    end
    load_geometry();
    start_core(24'd8);
    res_ready_percent = 100;
    hit_gap_percent = 0;
    cand_gap_percent = 0;
    drain("edges back to back");
    check_status("edges back to back");

    // Random stalls on res_ready
    res_ready_percent = 30;
    for (int n = 0; n < 10; n++)
      pool_event(rng_range(2, 3));
    drain("edges stalls");
    res_ready_percent = 100;

    // Dedicated roads from ID 0 upward that the standard picks did not take
    stop_core();
    next_road = 0;

    // Zero radius on each layer, the track through the wire
    for (int layer = 0; layer < 8; layer++) begin
      event_open();
      road = roads[layer];
      random_line(road, a, b);
      make_track(road, a, b, 0);
      a = a - (a + b * road_z[road][layer] - wire_position(int'(track_words[layer][25:16])));
      make_track(road, a, b, 0);
      set_radius(layer, 0);
      void'(track_candidate(road, no_truth()));
      event_close();
    end

    // Zero weight on each layer
    for (int layer = 0; layer < 8; layer++) begin
      while (road_needed[next_road])
        next_road++;
      for (int i = 0; i < 8; i++) begin
        z[i] = -28 + 8 * i;
        w[i] = rng_range(1, 7);
      end
      w[layer] = 0;
      define_road(next_road, z, w);
      event_open();
      random_line(next_road, a, b);
      make_track(next_road, a, b, 1);
      void'(track_candidate(next_road, no_truth()));
      set_radius((layer + 3) % 8, track_radius((layer + 3) % 8) + 300);
      void'(track_candidate(next_road, no_truth()));
      event_close();
    end

    // Nearly unconstrained layers: pivots on both sides of M_MIN, and a far lone layer
    found = 0;
    tries = 0;
    while (found < 4 && tries < 4000) begin
      tries++;
      for (int i = 0; i < 8; i++) begin
        z[i] = -28 + 8 * i + rng_range(-3, 3);
        w[i] = rng_chance(55) ? 0 : rng_range(1, 7);
      end
      for (int j = 0; j < 8; j++)
        if (w[j] != 0 && pivot(z, w, j) > 0.045 && pivot(z, w, j) < 0.085) begin
          while (road_needed[next_road])
            next_road++;
          define_road(next_road, z, w);
          event_open();
          random_line(next_road, a, b);
          make_track(next_road, a, b, 1);
          if (plan_valid(next_road)) begin
            set_radius(j, track_radius(j) + 200);
            void'(track_candidate(next_road, no_truth()));
            set_radius((j + 1) % 8, track_radius((j + 1) % 8) + 200);
            void'(track_candidate(next_road, no_truth()));
            found++;
          end
          event_close();
          break;
        end
    end
    $display("[%0t] edges: %0d roads with a pivot near M_MIN after %0d tries", $time, found, tries);
    while (road_needed[next_road])
      next_road++;
    z = '{-28, -27, 28, 0, 0, 0, 0, 0};
    w = '{7, 7, 1, 0, 0, 0, 0, 0};
    define_road(next_road, z, w);
    event_open();
    random_line(next_road, a, b);
    make_track(next_road, a, b, 1);
    void'(track_candidate(next_road, no_truth()));
    set_radius(2, track_radius(2) + 250);
    void'(track_candidate(next_road, no_truth()));
    event_close();

    // Near tie: collinear wires with equal radii, so all-plus and all-minus both fit and only
    // the rounding separates them. Exact ties come from the zero radii and weights above.
    road = roads[0];
    for (int i = 0; i < 8; i++) begin
      positions[i] = 30000 + 40 * road_z[road][i];
      radii[i] = 100;
    end
    event_open();
    void'(placed_candidate(road, positions, radii, no_truth()));
    event_close();

    // Ties between drop-one sets: two identical layers, both displaced alike
    while (road_needed[next_road])
      next_road++;
    z = '{-28, -20, -12, -4, -4, 12, 20, 28};
    w = '{4, 4, 4, 5, 5, 4, 4, 4};
    define_road(next_road, z, w);
    for (int i = 0; i < 8; i++) begin
      positions[i] = 20000 + 25 * z[i] + ((i % 2 == 0) ? 150 : -150);
      radii[i] = 150;
    end
    radii[3] = 400;
    radii[4] = 400;
    event_open();
    void'(placed_candidate(next_road, positions, radii, no_truth()));
    event_close();

    // Clamps: steep two-layer road, lines that leave the range at z = 0, scattered hits
    while (road_needed[next_road])
      next_road++;
    z = '{0, 1, 0, 0, 0, 0, 0, 0};
    w = '{3, 3, 0, 0, 0, 0, 0, 0};
    define_road(next_road, z, w);
    event_open();
    positions = '{1000, 13000, 5, 5, 5, 5, 5, 5};
    radii = '{10, 20, 0, 0, 0, 0, 0, 0};
    void'(placed_candidate(next_road, positions, radii, no_truth()));
    positions = '{13000, 1000, 60000, 60000, 60000, 60000, 60000, 60000};
    void'(placed_candidate(next_road, positions, radii, no_truth()));
    event_close();
    while (road_needed[next_road])
      next_road++;
    z = '{30, 34, 38, 42, 46, 50, 54, 58};
    w = '{3, 3, 3, 3, 3, 3, 3, 3};
    define_road(next_road, z, w);
    event_open();
    for (int i = 0; i < 8; i++) begin
      positions[i] = 400 + 90 * (z[i] - 30);
      radii[i] = 20 + 7 * i;
    end
    void'(placed_candidate(next_road, positions, radii, no_truth()));
    for (int i = 0; i < 8; i++)
      positions[i] = 65300 - 90 * (z[i] - 30);
    void'(placed_candidate(next_road, positions, radii, no_truth()));
    event_close();
    event_open();
    far_candidate(roads[1], 14336);
    far_candidate(roads[2], 26000);
    far_candidate(roads[3], 59000);
    event_close();

    // Chi-square above the range of res_chi2
    event_open();
    for (int n = 0; n < 4; n++)
      split_candidate(roads[4 + n], 16000 + 10000 * n);
    event_close();

    // Roads without a solution: one z only, and every layer masked
    while (road_needed[next_road])
      next_road++;
    z = '{5, 5, 5, 5, 5, 5, 5, 5};
    w = '{2, 3, 4, 5, 6, 7, 1, 2};
    define_road(next_road, z, w);
    event_open();
    far_candidate(next_road, 3000);
    event_close();
    while (road_needed[next_road])
      next_road++;
    z = '{-28, -20, -12, -4, 4, 12, 20, 28};
    w = '{0, 0, 0, 0, 0, 0, 0, 0};
    define_road(next_road, z, w);
    event_open();
    far_candidate(next_road, 3000);
    event_close();

    // Full set above the cut with no usable drop-one set. Two live layers fit any pair of hits
    // exactly, so K is set 1/128 low: the full set keeps 1/128 of the hits' weight as its
    // chi-square, and every M_jj, w_j/128, stays below M_MIN.
    for (int n = 0; n < 3; n++) begin
      while (road_needed[next_road])
        next_road++;
      z = '{-26, -18, -10, -2, 6, 14, 22, 30};
      w = '{0, 0, 0, 0, 0, 0, 0, 0};
      w[n] = 7;
      w[7 - n] = rng_range(1, 7);
      define_road(next_road, z, w);
      road_plan[next_road][103:80] = road_plan[next_road][103:80] - (road_plan[next_road][103:80] >> 7);
      event_open();
      far_candidate(next_road, 12000);
      far_candidate(next_road, 6000);
      event_close();
    end

    load_geometry();
    start_core(24'd8);
    drain("edges special cases");
    check_status("edges special cases");
    $display("[%0t] edges: %0d results above the cut without a usable drop-one set", $time,
             full_set_failures);
    if (full_set_failures == 0)
      fail("edges: no result above the cut without a usable drop-one set");

    // An event that a core reset splits, then traffic again
    for (int n = 0; n < 4; n++)
      pool_event(3);
    hit_gap_percent = 0;
    cand_gap_percent = 0;
    accepted = accept_total;
    while (accept_total < accepted + 2)
      @(posedge core_clk);
    core_reset(8);
    for (int n = 0; n < 4; n++)
      pool_event(2);
    drain("edges split event");
    check_status("edges split event");
  endtask

  // ---------------------------------------------------------------------------
  // Run: ahb

  // Geometry and CUT writes get ERROR and leave the old values
  task automatic check_refused(input string where);
    $display("[%0t] ahb: refused writes %s", $time, where);
    write_wire(5, rng_word(), 1);
    write_road_slice(roads_for_ahb, 2, rng_word(), 1);
    ahb_write(ADDR_CUT, rng_word(), 1);
    check_wire(5);
    check_road(roads_for_ahb);
    ahb_expect(ADDR_CUT, {8'h0, cut_reg}, 0);
  endtask

  task automatic run_ahb();
    int          roads [$];
    logic [31:0] value;
    logic [31:0] status;
    int          straw;
    real         a;
    real         b;

    pick_roads(6, roads);
    foreach (roads[n])
      random_road(roads[n], 0);
    fill_pool(roads, 12, 1, 0);
    roads_for_ahb = roads[0];
    duplicate_percent = 0;

    // Identity and register masks
    ahb_expect(ADDR_ID, ID_VALUE, 0);
    ahb_expect(ADDR_CTRL, 32'h0, 0);
    ahb_expect(ADDR_CUT, 32'h0, 0);
    ahb_write(ADDR_CUT, 32'hFFFF_FFFF, 0);
    ahb_expect(ADDR_CUT, 32'h00FF_FFFF, 0);
    ahb_write(ADDR_CUT, 32'hA5C3_1234, 0);
    ahb_expect(ADDR_CUT, 32'h00C3_1234, 0);
    cut_reg = 24'hC3_1234;
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFE, 0);
    ahb_expect(ADDR_CTRL, 32'h0, 0);

    // Refused transfers change nothing
    ahb_write(ADDR_ID, 32'h0, 1);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1);
    ahb_expect(ADDR_ID, ID_VALUE, 0);
    foreach (UNMAPPED[n]) begin
      ahb_write(UNMAPPED[n], 32'h1, 1);
      ahb_read(UNMAPPED[n], 1, -1, value);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_access(ADDR_CUT, 1, 32'h0000_0001, 3'(size), 0);
      if (!ahb_error)
        fail($sformatf("write with hsize %0d not refused", size));
      ahb_access(ADDR_ID, 0, 32'h0, 3'(size), 0);
      if (!ahb_error)
        fail($sformatf("read with hsize %0d not refused", size));
      ahb_access(14'h0040, 1, 32'h1234_5678, 3'(size), 0);
      if (!ahb_error)
        fail($sformatf("WIRE write with hsize %0d not refused", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_write(ADDR_CUT + 14'(offset), 32'h0000_0002, 1);
      ahb_read(ADDR_ID + 14'(offset), 1, -1, value);
      ahb_write(14'h0040 + 14'(offset), 32'h0000_0002, 1);
      ahb_read(ADDR_ROAD + 14'(offset), 1, -1, value);
    end
    ahb_expect(ADDR_CUT, {8'h0, cut_reg}, 0);

    // IDLE and BUSY, an unselected transfer, and one held by another slave's wait state
    idle_transfers();
    next_drive_point();
    hsel = 0;
    haddr = ADDR_CUT;
    htrans = TRANS_NONSEQ;
    hwrite = 1;
    hsize = 3'd2;
    next_drive_point();
    drive_ahb_idle();
    hwdata = 32'h0000_7777;
    @(posedge hclk);
    if (hreadyout !== 1 || hresp !== 0)
      fail("an unselected transfer got a response");
    ahb_expect(ADDR_CUT, {8'h0, cut_reg}, 0);

    // The address phase counts only once hready is high
    next_drive_point();
    hready_hold = 1;
    hsel = 1;
    haddr = ADDR_CUT;
    htrans = TRANS_NONSEQ;
    hwrite = 1;
    hsize = 3'd2;
    hwdata = 32'h0000_5555;
    next_drive_point();
    next_drive_point();
    hready_hold = 0;
    next_drive_point();
    drive_ahb_idle();
    hwdata = 32'h0000_1234;
    @(posedge hclk);
    if (hreadyout !== 1 || hresp !== 0)
      fail("a write held by hready got no OKAY");
    cut_reg = 24'h00_1234;
    ahb_expect(ADDR_CUT, {8'h0, cut_reg}, 0);

    // Geometry load and readback with two wait states
    for (int n = 0; n < 6; n++) begin
      event_open();
      random_line(roads[n], a, b);
      make_track(roads[n], a, b, 1);
      void'(track_candidate(roads[n], no_truth()));
      event_close();
    end
    write_wire(5, rng_word(), 0);
    load_geometry();
    for (int straw_id = 0; straw_id < 1024; straw_id++)
      if (wire_known[straw_id])
        check_wire(straw_id);
    foreach (roads[n])
      check_road(roads[n]);

    // Run traffic; geometry and CUT writes refused while running
    start_core(24'd20);
    check_refused("running");
    ahb_write(ADDR_CTRL, 32'h1, 0, 0);
    ahb_expect(ADDR_CTRL, 32'h1, 0);
    drain("ahb traffic");
    check_refused("running idle");

    // Refused during a core reset, STATUS shows it
    branch_done = 0;
    fork
      begin
        core_reset(150);
        branch_done = 1;
      end
    join_none
    wait_hclk(6);
    read_status(status);
    if (status[1:0] !== 2'b10)
      fail($sformatf("STATUS during core reset %h, expected in reset and not stopped", status));
    check_refused("core reset");
    ahb_write(ADDR_CTRL, 32'h0, 1);
    ahb_write(ADDR_CTRL, 32'h1, 1);
    if (branch_done)
      fail("core reset too short for the refused accesses");
    wait (branch_done == 1);
    ahb_expect(ADDR_CTRL, 32'h1, 0);
    wait_core(8);
    check_status("after core reset");

    // Stop with results held back: run = 0 at once, restart refused until stopped
    res_ready_percent = 0;
    for (int n = 0; n < 3; n++)
      pool_event(1);
    while (res_valid !== 1)
      @(posedge core_clk);
    wait_core(40);
    ahb_write(ADDR_CTRL, 32'h0, 0, 0);
    ctrl_run = 0;
    forbid_ready_later();
    ahb_expect(ADDR_CTRL, 32'h0, 0);
    ahb_write(ADDR_CTRL, 32'h1, 1);
    ahb_expect(ADDR_CTRL, 32'h0, 0);
    check_refused("stopping");
    wait_hclk(200);
    read_status(status);
    if (status[0] !== 0)
      fail("STATUS.stopped with results still held");

    // A candidate waits on cand_valid while the geometry is reloaded
    track_words = track_pool[0].words;
    event_open();
    void'(track_candidate(track_pool[0].road, no_truth()));
    event_close();
    res_ready_percent = 100;
    wait_stopped("stop with a waiting candidate");
    wait_core(50);
    if (!cand_valid)
      fail("no candidate waits on cand_valid");
    straw = int'(track_words[2][25:16]);
    wire_plan[straw][15:0] = wire_plan[straw][15:0] + 16'd37;
    random_road(track_pool[0].road, 1);
    load_geometry();
    check_wire(straw);
    check_road(track_pool[0].road);
    start_core(24'd3);
    drain("reload");
    check_status("reload");

    out_of_step_events();
  endtask

  // Candidate stream out of step with the hit stream until both STATUS counts have passed 32,
  // skipped also 128, with the counts compared after every step. Each event that one stream
  // jumps over moves the event lead, so every group gives the other stream as many events.
  // The lead then stays within -1 to 3, and at 3 the head beat is older than every buffer, so
  // no hold or forced drop changes the outcome.
  task automatic out_of_step_events();
    hit_gap_percent = 0;
    cand_gap_percent = 10;
    res_ready_percent = 100;

    // Leave two events on the hit stream alone, so the next beat skips two buffers, then two on
    // the candidate stream alone, which are dropped against the next buffer
    for (int round = 0; round < 5; round++) begin
      for (int n = 0; n < 13; n++) begin
        empty_event(rng_chance(40), 0);
        empty_event(rng_chance(40), 0);
        candidate_only_event();
        candidate_only_event();
        if (n % 3 == 2)
          pool_event(1);
        else
          empty_event(rng_chance(40));
      end
      drain("skipped buffers");
      check_status($sformatf("skipped buffers, round %0d", round));
    end

    // Send a beat of an older event ahead of each event; a stale beat with cand_last ends an
    // event on the candidate stream, so an event on the hit stream alone follows it
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < 24; n++) begin
        stale_beat(rng_range(1, 8));
        if (cand_queue[$].last)
          empty_event(rng_chance(40), 0);
        if (n % 8 == 7)
          pool_event(1);
        else
          empty_event(rng_chance(40));
      end
      drain("dropped beats");
      check_status($sformatf("dropped beats, round %0d", round));
    end
    if (skipped_count < 128 || dropped_count < 32)
      fail($sformatf("ahb: only %0d buffers skipped and %0d beats dropped", skipped_count,
                     dropped_count));
  endtask

  task automatic idle_transfers();
    for (int n = 0; n < 2; n++) begin
      next_drive_point();
      hsel = 1;
      haddr = ADDR_CUT;
      htrans = (n == 0) ? TRANS_IDLE : TRANS_BUSY;
      hwrite = 1;
      hsize = 3'd2;
      next_drive_point();
      drive_ahb_idle();
      hwdata = 32'h0000_0BAD;
      @(posedge hclk);
      if (hreadyout !== 1 || hresp !== 0)
        fail($sformatf("%s transfer got hreadyout %b hresp %b", (n == 0) ? "IDLE" : "BUSY",
                       hreadyout, hresp));
    end
    ahb_expect(ADDR_CUT, {8'h0, cut_reg}, 0);
  endtask

  always @(posedge core_clk)
    if (cand_valid && cand_ready === 1 && core_rst_n)
      accept_total++;

  // ---------------------------------------------------------------------------
  // Run: resets

  // Hits through the buffers while the candidate stream waits, then a reset
  task automatic reset_points(input int roads [$]);
    int accepted;
    // Hits halfway through an event
    for (int n = 0; n < 3; n++)
      pool_event(2);
    hit_gap_percent = 0;
    while (hit_queue.size() > 12)
      @(posedge core_clk);
    core_reset(8);
    for (int n = 0; n < 3; n++)
      pool_event(2);
    drain("reset in the hits");
    check_status("reset in the hits");

    // Candidate waiting on a buffer that is still filling
    hit_gap_percent = 80;
    for (int n = 0; n < 2; n++)
      pool_event(2);
    while (!(cand_valid && closed_q.size() == 0 && hit_queue.size() > 2))
      @(posedge core_clk);
    core_reset(8);
    hit_gap_percent = 0;
    for (int n = 0; n < 2; n++)
      pool_event(2);
    drain("reset with a waiting candidate");
    check_status("reset with a waiting candidate");

    // Results pending behind res_ready
    res_ready_percent = 0;
    for (int n = 0; n < 2; n++)
      pool_event(2);
    while (res_valid !== 1)
      @(posedge core_clk);
    wait_core(30);
    core_reset(8);
    res_ready_percent = 100;
    for (int n = 0; n < 2; n++)
      pool_event(2);
    drain("reset with results pending");
    check_status("reset with results pending");

    // Reset while a candidate walks
    accepted = accept_total;
    for (int n = 0; n < 2; n++)
      pool_event(2);
    while (accept_total == accepted || expect_q.size() == 0)
      @(posedge core_clk);
    wait_core(rng_range(20, 300));
    core_reset(8);
    for (int n = 0; n < 2; n++)
      pool_event(1);
    drain("reset in the walk");
    check_status("reset in the walk");
  endtask

  // Many hitless events around the four-bit wrap with the candidate stream behind, reset in between
  task automatic reset_hitless(input int roads [$]);
    while (event_counter % 16 != 11)
      empty_event(0);
    drain("hitless lead-in");
    cand_gap_percent = 60;
    hit_gap_percent = 0;
    for (int n = 0; n < 24; n++) begin
      if (n % 6 == 5)
        pool_event(1);
      else
        empty_event(0);
    end
    while (cand_queue.size() > 16)
      @(posedge core_clk);
    core_reset(8);
    while (cand_queue.size() > 8)
      @(posedge core_clk);
    cand_credit = 0;
    wait_core(200);
    core_reset(8);
    wait_core(200);
    cand_credit = -1;
    cand_gap_percent = 0;
    for (int n = 0; n < 20; n++) begin
      if (n % 5 == 4)
        pool_event(1);
      else
        empty_event(0);
    end
    drain("hitless events");
    check_status("hitless events");

    // Candidate source stalled over four core resets. The hits are held three events ahead, so
    // the four-bit comparison never wraps and every result reads its own event.
    cand_credit = 0;
    for (int n = 0; n < 12; n++) begin
      if (n % 4 == 3)
        pool_event(1);
      else
        empty_event(0);
    end
    for (int n = 0; n < 4; n++) begin
      wait_core(60);
      core_reset(8);
    end
    wait_core(60);
    cand_credit = -1;
    for (int n = 0; n < 10; n++) begin
      wait_core(300);
      empty_event(0);
    end
    drain("wrapped event numbers");
    check_status("wrapped event numbers");
    $display("[%0t] resets: event lead %0d after the stalled candidates", $time, event_lead);

    // Reset the core alone after it; both streams go on
    wait_core(2);
    core_reset(8);
    empty_event(0);
    for (int n = 0; n < 3; n++)
      pool_event(1);
    drain("after wrapped event numbers");
    check_status("after wrapped event numbers");
  endtask

  // Events until the candidate stream holds at least count beats, a candidate in every third
  function automatic void queue_events(input int count);
    int n;
    n = 0;
    while (cand_queue.size() < count) begin
      if (n % 3 == 2)
        pool_event(rng_range(1, 2));
      else
        empty_event(rng_chance(50));
      n++;
    end
  endfunction

  // Check that a candidate is taken within the bound once both sources send
  task automatic expect_candidate_taken(input string where);
    int accepted;
    int waited;
    accepted = accept_total;
    waited = 0;
    while (accept_total == accepted && waited < CAND_WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (accept_total == accepted)
      fail($sformatf("%s: no candidate taken in %0d cycles", where, waited));
    else
      $display("[%0t] %s: candidate taken after %0d cycles, event lead %0d", $time, where, waited,
               event_lead);
  endtask

  // Check that the port states that a case needs were reached
  function automatic void expect_reached(input string where, input bit reached, input string what);
    if (!reached)
      fail($sformatf("%s: %s never reached", where, what));
  endfunction

  // Wait in a cycle at whose end a beat of the given kind transfers: 0 a candidate beat with
  // cand_last, 1 a hit beat with hit_last that is written, 2 a cand_empty beat
  task automatic wait_transfer_cycle(input int kind, output bit found);
    int waited;
    found = 0;
    waited = 0;
    while (!found && waited < 4000) begin
      @(posedge core_clk);
      #(0.2 * core_period);
      waited++;
      case (kind)
        0: found = cand_valid && cand_ready === 1 && cand_last;
        1: found = hit_valid && hit_ready === 1 && hit_last && !hit_discard;
        default: found = cand_valid && cand_ready === 1 && cand_empty;
      endcase
    end
  endtask

  // Candidate source stalled over many core resets while the hit stream runs. The hits stop
  // three events ahead; the candidates, released before the last reset, offer in its first cycle.
  task automatic stalled_candidates(input int resets);
    string where;
    int    held;
    where = $sformatf("candidates stalled over %0d core resets", resets);
    hit_gap_percent = 0;
    cand_gap_percent = 0;
    cand_credit = 0;
    queue_events(30);
    held = hits_held_cycles;
    for (int n = 0; n < resets; n++) begin
      wait_core(rng_range(20, 80));
      if (n == resets - 1)
        cand_credit = -1;
      core_reset(8);
    end
    expect_reached(where, hits_held_cycles > held, "a hit held at event lead 3");
    expect_candidate_taken(where);
    drain(where);
    check_status(where);
  endtask

  // One candidate beat between core resets, the hit stream running
  task automatic single_beats(input int resets);
    int accepted;
    int waited;
    hit_gap_percent = 0;
    cand_gap_percent = 0;
    queue_events(resets + 6);
    for (int n = 0; n < resets; n++) begin
      accepted = accept_total;
      cand_credit = 1;
      waited = 0;
      while (accept_total == accepted && waited < CAND_WAIT_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
      if (accept_total == accepted)
        fail($sformatf("one beat between resets: beat %0d not taken", n));
      wait_core(rng_range(0, 3));
      core_reset(8);
    end
    cand_credit = -1;
    expect_candidate_taken("one beat between resets");
    drain("one beat between resets");
    check_status("one beat between resets");
  endtask

  // Core reset in the cycle of a port event, asserted before the edge that ends it (the beat is
  // withdrawn) or just after that edge (the beat counts)
  task automatic reset_at_transfer(input int kind, input bit after_edge);
    string where;
    string port;
    string side;
    bit    found;
    port = "candidate accept";
    if (kind == 1)
      port = "hit_last write";
    side = "before";
    if (after_edge)
      side = "after";
    where = $sformatf("reset at a %s, %s its edge", port, side);
    hit_gap_percent = 0;
    cand_gap_percent = 0;
    queue_events(8);
    wait_transfer_cycle(kind, found);
    expect_reached(where, found, "the transfer");
    if (after_edge)
      @(posedge core_clk);
    #(0.5 * core_period);
    core_reset_now(8);
    expect_candidate_taken(where);
    drain(where);
    check_status(where);
  endtask

  // Core reset in each of the first cycles after a cand_empty beat is accepted against a closed
  // buffer while the hits wait on it; the sweep covers the take, the freeing of the buffer and
  // hit_ready's rise
  task automatic reset_at_free(input int delay);
    string where;
    bit    found;
    int    rise;
    where = $sformatf("reset %0d cycles after a cand_empty beat", delay);
    hit_gap_percent = 0;
    cand_gap_percent = 0;
    cand_credit = 0;
    for (int n = 0; n < 4; n++)
      empty_event(1);
    queue_events(8);
    while (!(closed_q.size() == 2 && hit_valid))
      @(posedge core_clk);
    cand_credit = -1;
    wait_transfer_cycle(2, found);
    expect_reached(where, found, "the cand_empty beat");

    // Note the cycle in which hit_ready rises, the one after the buffer is freed
    rise = -1;
    for (int n = 0; n < delay; n++) begin
      @(posedge core_clk);
      #(0.2 * core_period);
      if (rise < 0 && hit_ready === 1)
        rise = n + 1;
    end
    #(0.3 * core_period);
    core_reset_now(8);
    if (rise < 0)
      $display("[%0t] %s: hit_ready still low at the reset", $time, where);
    else
      $display("[%0t] %s: hit_ready rose %0d cycles after the beat", $time, where, rise);
    expect_candidate_taken(where);
    drain(where);
    check_status(where);
  endtask

  // Empty events on both sides of a core reset, which lands while an empty beat is offered
  task automatic empty_events_at_reset(input bit hit_side);
    string where;
    int    waited;
    where = "cand_empty beats around a core reset";
    if (hit_side)
      where = "hit_empty beats around a core reset";
    hit_gap_percent = 20;
    cand_gap_percent = 20;
    for (int n = 0; n < 3; n++) begin
      empty_event(0);
      empty_event(1);
      pool_event(1);
    end
    waited = 0;
    while (!(hit_side ? (hit_valid && hit_empty) : (cand_valid && cand_empty)) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    expect_reached(where, waited < 4000, "an empty beat");
    core_reset(8);
    empty_event(1);
    empty_event(0);
    pool_event(1);
    empty_event(0);
    drain(where);
    check_status(where);
  endtask

  // Hit source stalled over several core resets while the candidate source sends; each reset
  // loses the beat in the head, so the candidates get two events ahead and are held
  task automatic stalled_hits(input int resets);
    int held;
    hit_gap_percent = 0;
    cand_gap_percent = 0;
    queue_events(20);
    hit_hold = 1;
    held = cands_held_cycles;
    for (int n = 0; n < resets; n++) begin
      wait_core(rng_range(30, 90));
      if (n == resets - 1)
        hit_hold = 0;
      core_reset(8);
    end
    expect_reached("hits stalled", cands_held_cycles > held, "a candidate held at event lead -2");
    expect_candidate_taken("hits stalled");
    drain("hits stalled over core resets");
    check_status("hits stalled over core resets");
  endtask

  // hresetn alone with the hits held keeps the lead; hresetn with a core reset is a full reset,
  // which clears it, and both sources restart from one event
  task automatic ahb_resets_with_lead();
    int waited;

    // Hold the hits with the candidate source stalled over a core reset
    hit_gap_percent = 0;
    cand_gap_percent = 0;
    cand_credit = 0;
    queue_events(12);
    wait_core(100);
    core_reset(8);
    while (event_lead != LEAD_HITS_HELD)
      @(posedge core_clk);
    wait_core(20);

    // Apply hresetn alone; the hits stay held until the candidates move
    ahb_reset(4, 2);
    wait_core(40);
    expect_reached("hresetn alone", event_lead == LEAD_HITS_HELD, "event lead 3 after hresetn");
    start_core(24'd12);
    cand_credit = -1;
    expect_candidate_taken("hresetn alone with the hits held");
    drain("hresetn alone with the hits held");
    check_status("hresetn alone with the hits held");

    // Hold the hits again, then restart both sources with a full reset in mid-traffic
    cand_credit = 0;
    queue_events(12);
    wait_core(100);
    core_reset(8);
    while (event_lead != LEAD_HITS_HELD)
      @(posedge core_clk);
    source_clear = 1;
    branch_done = 0;
    fork
      begin
        core_reset(8);
        branch_done = 1;
      end
    join_none
    ahb_reset(4, 0);
    wait (branch_done == 1);

    // Check that two hit events fill the buffers with the candidates still stalled
    empty_event(0);
    queue_events(8);
    waited = 0;
    while (closed_q.size() < 2 && waited < CAND_WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (closed_q.size() < 2)
      fail($sformatf("full reset: %0d buffers closed, the event lead was not cleared", closed_q.size()));
    start_core(24'd12);
    cand_credit = -1;
    expect_candidate_taken("full reset in mid-traffic");
    drain("full reset in mid-traffic");
    check_status("full reset in mid-traffic");
  endtask

  // Resets that move the event lead, every one at its minimum length
  task automatic lead_resets();
    int offers;
    offers = first_edge_offers;
    stalled_candidates(20);
    single_beats(20);
    for (int kind = 0; kind < 2; kind++) begin
      reset_at_transfer(kind, 0);
      reset_at_transfer(kind, 1);
    end
    for (int delay = 0; delay < 5; delay++)
      reset_at_free(delay);
    empty_events_at_reset(0);
    empty_events_at_reset(1);
    stalled_hits(6);
    ahb_resets_with_lead();
    $display("[%0t] resets: event lead %0d to %0d, %0d forced drops, both streams offered in the first cycle after %0d resets",
             $time, lead_low, lead_high, forced_drops, first_edge_offers - offers);
    expect_reached("lead resets", first_edge_offers > offers, "an offer on both streams in the first cycle");
    expect_reached("lead resets", lead_low == LEAD_CANDS_HELD && lead_high == LEAD_HITS_HELD,
                   "both ends of the event lead");
  endtask

  // hresetn alone in the middle of transfers; geometry survives or takes the new word
  task automatic ahb_reset_points(input int roads [$]);
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] value;
    int          straw;

    // During the wait states of a geometry read, then an access in the first cycle after
    for (straw = 0; straw < 1024 && !wire_known[straw]; straw++);
    ahb_post(14'(4 * straw), 0, 32'h0, 3'd2, 0);
    reset_in_data_phase();
    if (!ahb_aborted)
      fail("read not ended by hresetn");
    first_access_after_ahb_reset(0, straw);

    // During the data phase of a geometry write
    stop_core();
    new_word = rng_word();
    old_word = wire_image[straw];
    ahb_post(14'(4 * straw), 1, new_word, 3'd2, 0);
    reset_in_data_phase();
    wire_known[straw] = 0;
    first_access_after_ahb_reset(1, straw);
    ahb_read(14'(4 * straw), 0, 2, value);
    $display("[%0t] resets: wire %0d reads %h after hresetn in its write (old %h, new %h)", $time,
             straw, value, old_word, new_word);
    for (int other = 0; other < 1024; other++)
      if (other != straw && wire_known[other] && rng_chance(20))
        check_wire(other);
    foreach (roads[n])
      check_road(roads[n]);
    wait_stopped("after hresetn in a write");
    write_wire(straw, wire_plan[straw], 0);
    check_wire(straw);

    // During an ERROR response
    ahb_post(ADDR_ID, 1, 32'h0, 3'd2, 0);
    reset_in_data_phase();
    first_access_after_ahb_reset(4, straw);
  endtask

  // hresetn in the first data-phase cycle of the posted transfer, for its minimum length
  task automatic reset_in_data_phase();
    @(posedge hclk);
    @(posedge hclk);
    #(rng_real(0.1, 0.9) * hclk_period);
    ahb_reset_assert();
    repeat (4)
      @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1;
    wait (request_busy == 0);
  endtask

  // Transfer in the first hclk cycle after hresetn rises; the caller stands on the releasing edge
  task automatic first_access_after_ahb_reset(input int kind, input int straw);
    logic [31:0] value;
    case (kind)
      0: begin
        ahb_read(ADDR_ID, 0, 0, value, 1);
        if (value !== ID_VALUE)
          fail($sformatf("ID read right after hresetn gave %h", value));
      end
      1: ahb_write(14'(4 * straw), rng_word(), 1, 0, 1);
      2: ahb_write(ADDR_CTRL, 32'h0, 0, 0, 1);
      4: ahb_write(ADDR_CTRL, 32'h1, 1, 0, 1);
      default: begin
        ahb_read(ADDR_STATUS, 0, 0, value, 1);
        if (value[0] !== 0)
          fail("STATUS.stopped is 1 right after hresetn");
      end
    endcase
    ahb_expect(ADDR_CTRL, 32'h0, 0);
    ahb_expect(ADDR_CUT, 32'h0, 0);
    check_wire(straw);
  endtask

  // Resets in each cycle of a CTRL.run = 1 transfer
  task automatic reset_in_run_transfer(input int roads [$], input bit core_side, input int cycle);
    logic [31:0] value;
    stop_core();
    ahb_write(ADDR_CUT, 32'h0000_0010, 0);
    cut_reg = 24'h10;
    core_cut = 24'h10;
    allow_ready();
    ahb_post(ADDR_CTRL, 1, 32'h1, 3'd2, 0);
    @(posedge hclk);
    repeat (cycle)
      @(posedge hclk);
    #(rng_real(0.1, 0.9) * hclk_period);
    if (core_side) begin
      core_rst_n = 0;
      core_reset_model();
      #(8 * core_period);
      core_rst_n = 1;
      core_first_edge = 1;
    end else begin
      ahb_reset_assert();
      repeat (4)
        @(posedge hclk);
      #(DRIVE_DELAY);
      hresetn = 1;
    end
    wait (request_busy == 0);
    if (core_side && !ahb_aborted && !ahb_error)
      ctrl_run = 1;
    wait_core(10);
    ahb_read(ADDR_CTRL, 0, 0, value);
    if (value[0] !== ctrl_run)
      fail($sformatf("CTRL.run reads %0d after a reset in cycle %0d of its transfer, bench expects %0d",
                     value[0], cycle, ctrl_run));
    ctrl_run = value[0];
    if (!ctrl_run) begin
      forbid_ready_later();
      start_core(24'h10);
    end else begin
      stop_core();
      start_core(24'h10);
    end
    pool_event(1);
    drain($sformatf("%s reset in cycle %0d of the run transfer", core_side ? "core" : "AHB", cycle));
  endtask

  task automatic run_resets();
    int roads [$];
    int transfer_waits;
    int accepted;
    pick_roads(10, roads);
    foreach (roads[n])
      random_road(roads[n], n % 2);
    fill_pool(roads, 24, 2, 5);
    duplicate_percent = 5;
    res_ready_percent = 100;

    // Plan every road's hits up front so one load covers the run
    for (int n = 0; n < 12; n++)
      pool_event(1);
    load_geometry();
    start_core(24'd12);
    drain("resets warm-up");

    // Core reset alone at several points of the traffic
    reset_points(roads);
    reset_hitless(roads);
    lead_resets();

    // Beats offered across a core reset and accepted only later
    pool_event(2);
    while (!(cand_valid && hit_valid))
      @(posedge core_clk);
    core_reset(8);
    pool_event(1);
    drain("beats across a core reset");
    check_status("beats across a core reset");

    // hresetn alone, then both together, with traffic running
    for (int n = 0; n < 3; n++)
      pool_event(2);
    accepted = accept_total;
    while (accept_total < accepted + 2)
      @(posedge core_clk);
    ahb_reset(4, 2);
    start_core(24'd12);
    drain("hresetn with traffic");
    check_status("hresetn with traffic");
    ahb_reset_points(roads);
    start_core(24'd12);
    for (int n = 0; n < 3; n++)
      pool_event(2);
    while (expect_q.size() == 0)
      @(posedge core_clk);

    // Restart both sources with a full reset, as at power-on
    source_clear = 1;
    branch_done = 0;
    fork
      begin
        core_reset(8, rng_real(0.1, 0.9));
        branch_done = 1;
      end
    join_none
    ahb_reset(4, 0);
    wait (branch_done == 1);
    empty_event(0);
    pool_event(2);
    start_core(24'd12);
    drain("both resets");
    check_status("both resets");

    // Resets at random phases of both clocks
    for (int n = 0; n < 4; n++) begin
      pool_event(2);
      wait_core(rng_range(0, 500));
      #(rng_real(0.0, 20.0));
      if (n % 2 == 0)
        core_reset(8 + rng_range(0, 4));
      else begin
        source_clear = 1;
        branch_done = 0;
        fork
          begin
            core_reset(8 + rng_range(0, 4));
            branch_done = 1;
          end
        join_none
        ahb_reset(4 + rng_range(0, 2), 3);
        wait (branch_done == 1);
        empty_event(0);
        start_core(24'd12);
      end
      pool_event(1);
      drain("random-phase reset");
      check_status("random-phase reset");
    end

    // Resets in every cycle of a CTRL.run transfer
    stop_core();
    allow_ready();
    ahb_write(ADDR_CTRL, 32'h1, 0, -1);
    transfer_waits = ahb_waits;
    ctrl_run = 1;
    ready_forbidden = 0;
    $display("[%0t] resets: CTRL.run = 1 took %0d wait states", $time, transfer_waits);
    for (int cycle = 0; cycle <= transfer_waits + 1; cycle++) begin
      reset_in_run_transfer(roads, 1, cycle);
      reset_in_run_transfer(roads, 0, cycle);
    end

    // Reset the core with test_mode at 1, which bypasses the reset synchronizers; the streams
    // are idle, since the first cycle after the release is then not guarded
    drain("before the test-mode reset");
    test_mode = 1;
    @(posedge core_clk);
    #(0.5 * core_period);
    core_rst_n = 0;
    core_reset_model();
    #(8 * core_period);
    core_rst_n = 1;
    wait_core(4);
    test_mode = 0;
    empty_event(0);
    pool_event(1);
    drain("after the test-mode reset");
    check_status("resets done");
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 13.333;
    hclk_period = 20.0;
    rng_seed(seed);

    // Every bench variable gets a value before the design is judged
    errors = 0;
    results_checked = 0;
    truths_checked = 0;
    finished = 0;
    test_id = 0;
    test_done = 0;
    core_cycle = 0;
    hclk_cycle = 0;
    event_counter = rng_range(0, 15);
    cand_counter = 0;
    duplicate_percent = 0;
    hit_gap_percent = 0;
    cand_gap_percent = 0;
    res_ready_percent = 100;
    hit_hold = 0;
    cand_credit = -1;
    source_clear = 0;
    hit_written = 0;
    event_lead = 0;
    lead_low = 0;
    lead_high = 0;
    forced_drops = 0;
    full_resets = 0;
    in_full_reset = 0;
    cand_wait = 0;
    cand_wait_max = 0;
    hits_held_cycles = 0;
    lead_only_holds = 0;
    cands_held_cycles = 0;
    reset_accept_pending = 0;
    first_edge_offers = 0;
    reset_release_cycle = 0;
    reset_edges = 0;
    ready_probes = 0;
    core_first_edge = 0;
    figure_window = 0;
    latency_window = 0;
    max_latency = 0;
    head_seen = 0;
    res_stalled = 0;
    accept_total = 0;
    ahb_reset_cycle = -100;
    other_results = 0;
    full_set_failures = 0;
    ready_forbidden = 0;
    run_generation = 0;
    ctrl_run = 0;
    cut_reg = 0;
    core_cut = 0;
    hready_hold = 0;
    for (int b = 0; b < 2; b++)
      for (int a = 0; a < 512; a++) begin
        store_known[b][a] = 0;
        store[b][a] = 'x;
      end
    plan_wires();

    core_clk = 0;
    hclk = 0;
    core_rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    cand_valid = 0;
    hit_valid = 0;
    res_ready = 0;
    hsel = 0;
    htrans = TRANS_IDLE;
    haddr = 0;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = 0;
    cand_event = 0;
    cand_road = 0;
    cand_hits = 0;
    cand_last = 0;
    cand_empty = 0;
    hit_event = 0;
    hit_addr = 0;
    hit_data = 0;
    hit_last = 0;
    hit_empty = 0;

    $display("[%0t] %s seed %0d, core_clk %0.3f ns, hclk %0.3f ns", $time, test_name, seed,
             core_period, hclk_period);
    fork
      run_core_clock(rng_real(0.0, core_period));
      run_hclk(rng_real(0.0, hclk_period));
    join_none

    power_on_reset();
    case (test_name)
      "workload": test_id = 1;
      "latency": test_id = 2;
      "physics": test_id = 3;
      "edges": test_id = 4;
      "ahb": test_id = 5;
      "resets": test_id = 6;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_id = 99;
      end
    endcase
    wait (test_done == 1);
    drain("end of run");
    finish_run();
  end

  // Each run in its own process, which keeps every generated function of a manageable size
  int test_id;
  bit test_done;

  initial begin
    wait (test_id == 1);
    run_workload();
    test_done = 1;
  end

  initial begin
    wait (test_id == 2);
    run_latency();
    test_done = 1;
  end

  initial begin
    wait (test_id == 3);
    run_physics();
    test_done = 1;
  end

  initial begin
    wait (test_id == 4);
    run_edges();
    test_done = 1;
  end

  initial begin
    wait (test_id == 5);
    run_ahb();
    test_done = 1;
  end

  initial begin
    wait (test_id == 6);
    run_resets();
    test_done = 1;
  end

  initial begin
    wait (test_id == 99);
    test_done = 1;
  end

  // Watchdog
  initial begin
    #(5_000_000.0);
    fail("watchdog: the run did not finish in 5 ms of simulated time");
    finish_run();
  end

endmodule
