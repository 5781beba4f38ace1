// Setup unit testbench

`timescale 1ns/1ps

module lrr_setup_tb;

  import lrr_model_pkg::*;

  parameter int LANES = 4;

  // ---------------------------------------------------------------------------
  // Design under test

  logic                     clk;
  logic                     rst_n;
  logic                     rec_road_valid;
  logic                     rec_valid;
  logic                     rec_empty;
  logic [3:0]               rec_event;
  logic [7:0]               rec_road;
  logic                     rec_last;
  logic [127:0]             rec_road_word;
  logic [79:0]              rec_radius;
  logic [127:0]             rec_position;
  logic                     rec_release;
  logic                     job_push;
  logic                     job_ready;
  logic [3:0]               job_event;
  logic [7:0]               job_road;
  logic                     job_last;
  logic                     job_empty;
  logic [15:0]              job_reference;
  logic [36*26-1:0]         table_read;
  logic [36*26-1:0]         table_fill;
  logic                     set_switch;
  logic                     set_next_valid;
  logic [3:0]               set_next_index;
  logic [LANES*8*31-1:0]    start_y;
  logic [LANES*35-1:0]      start_chi2;
  logic                     set_usable;
  logic [2*32-1:0]          set_theta;
  logic [8*2*32-1:0]        set_steps;
  logic [LANES-1:0]         lane_done;
  logic                     merge_hold;
  logic                     core_busy;

  lrr_setup #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .rec_road_valid (rec_road_valid),
    .rec_valid      (rec_valid),
    .rec_empty      (rec_empty),
    .rec_event      (rec_event),
    .rec_road       (rec_road),
    .rec_last       (rec_last),
    .rec_road_word  (rec_road_word),
    .rec_radius     (rec_radius),
    .rec_position   (rec_position),
    .rec_release    (rec_release),
    .job_push       (job_push),
    .job_ready      (job_ready),
    .job_event      (job_event),
    .job_road       (job_road),
    .job_last       (job_last),
    .job_empty      (job_empty),
    .job_reference  (job_reference),
    .table_read     (table_read),
    .table_fill     (table_fill),
    .set_switch     (set_switch),
    .set_next_valid (set_next_valid),
    .set_next_index (set_next_index),
    .start_y        (start_y),
    .start_chi2     (start_chi2),
    .set_usable     (set_usable),
    .set_theta      (set_theta),
    .set_steps      (set_steps),
    .lane_done      (lane_done),
    .merge_hold     (merge_hold),
    .core_busy      (core_busy)
  );

  initial begin
    clk = 1'b0;
    forever #6.6665 clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Records and expectations

  typedef struct {
    logic [127:0] road_word;
    logic [79:0]  radii;
    logic [127:0] positions;
    logic [3:0]   event_number;
    logic [7:0]   road;
    logic         last;
    logic         empty;
    int           valid_delay;
    int           gap;
    int           serial;
  } record_t;

  record_t to_present [$];
  record_t expect_job [$];
  record_t expect_sets [$];
  record_t expect_release [$];
  record_t walking_record;

  int cycle;
  int passed;
  int failed;
  int serial;
  int idle_switches;
  int valid_switches;
  int full_switch_cycle [int];
  int valid_seen_cycle [int];
  int switch7_seen [int];
  int job_seen [int];
  int last_switch_cycle;
  int last_walk;
  int stall_total;
  int stall_worst;
  int measure_from;
  int first_switch_worst;
  int first_switch_best;
  int cold_switch_worst;
  int rate_worst;
  int rate_total;
  int rate_count;
  int set_expected;
  bit check_read_bank;
  logic [36*26-1:0] fill_at_switch;
  int job_stall_percent;
  int hold_stall_percent;

  function automatic void fail(input string what);
    failed++;
    $display("lrr_setup_tb: FAIL at cycle %0d: %s", cycle, what);
  endfunction

  // ---------------------------------------------------------------------------
  // Candidates

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  typedef enum int {
    KIND_TRACK,
    KIND_MASKED,
    KIND_ZERO_RADIUS,
    KIND_SPARSE,
    KIND_OUTLIER,
    KIND_RANDOM,
    KIND_NO_LIVE
  } kind_t;

  function automatic record_t make_record(input kind_t kind);
    record_t rec;
    int z [8];
    int w [8];
    int x0;
    int slope;
    int x;
    int straw;
    int radius;
    int layer;

    serial++;
    rec.serial       = serial;
    rec.event_number = 4'(pick(0, 15));
    rec.road         = 8'(pick(0, 255));
    rec.last         = 1'(pick(0, 1));
    rec.empty        = 1'b0;
    rec.valid_delay  = 0;
    rec.gap          = 0;

    if (kind == KIND_RANDOM) begin
      for (int n = 0; n < 4; n++) begin
        rec.road_word[32*n +: 32] = $urandom;
        rec.positions[32*n +: 32] = $urandom;
      end
      rec.radii = {$urandom, $urandom, $urandom};
      return rec;
    end

    // Lay out the layers and the road
    for (int i = 0; i < 8; i++) begin
      z[i] = -28 + 8 * i + pick(-2, 2);
      w[i] = pick(1, 7);
    end
    if (kind == KIND_MASKED) begin
      w[pick(0, 7)] = 0;
    end
    if (kind == KIND_SPARSE) begin
      for (int i = 0; i < 8; i++) begin
        w[i] = 0;
      end
      w[pick(0, 2)] = pick(1, 7);
      w[pick(3, 5)] = pick(1, 7);
      w[7] = pick(0, 1);
    end
    if (kind == KIND_NO_LIVE) begin
      for (int i = 0; i < 8; i++) begin
        w[i] = 0;
      end
    end
    rec.road_word = lrr_make_road(z, w);
    rec.road_word[127:109] = 19'($urandom);

    // Put a straight track through the straws
    x0    = pick(12000, 52000);
    slope = pick(-60, 60);
    for (int i = 0; i < 8; i++) begin
      x      = x0 + slope * z[i];
      straw  = (x + pick(-200, 200)) / 512;
      radius = x - (512 * straw + 256);
      if (radius < 0) begin
        radius = -radius;
      end
      if (radius > 1023) begin
        radius = 1023;
      end
      rec.positions[16*i +: 16] = 16'(512 * straw + 256);
      rec.radii[10*i +: 10]     = 10'(radius);
    end
    if (kind == KIND_ZERO_RADIUS) begin
      layer = pick(0, 7);
      rec.radii[10*layer +: 10] = '0;
    end
    if (kind == KIND_OUTLIER) begin
      layer = pick(0, 7);
      rec.radii[10*layer +: 10] = 10'(pick(0, 1023));
    end
    return rec;
  endfunction

  function automatic record_t make_empty();
    record_t rec;
    serial++;
    rec.serial       = serial;
    rec.event_number = 4'(pick(0, 15));
    rec.road         = '0;
    rec.last         = 1'b1;
    rec.empty        = 1'b1;
    rec.road_word    = '0;
    rec.radii        = '0;
    rec.positions    = '0;
    rec.valid_delay  = 0;
    rec.gap          = 0;
    return rec;
  endfunction

  task automatic submit(input record_t rec);
    to_present.push_back(rec);
    expect_job.push_back(rec);
    expect_release.push_back(rec);
    if (!rec.empty) begin
      expect_sets.push_back(rec);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Fetch model: one record at a time, held until released

  initial begin
    record_t rec;
    int waited;
    rec_road_valid = 1'b0;
    rec_valid      = 1'b0;
    rec_empty      = 1'b0;
    rec_event      = '0;
    rec_road       = '0;
    rec_last       = 1'b0;
    rec_road_word  = '0;
    rec_radius     = '0;
    rec_position   = '0;
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      if (to_present.size() == 0) begin
        continue;
      end
      rec = to_present.pop_front();
      repeat ((rec.gap > 0) ? rec.gap : 0) @(posedge clk);
      rec_road_valid <= 1'b1;
      rec_valid      <= rec.empty || (rec.valid_delay == 0);
      rec_empty      <= rec.empty;
      rec_event      <= rec.event_number;
      rec_road       <= rec.road;
      rec_last       <= rec.last;
      rec_road_word  <= rec.road_word;
      rec_radius     <= rec.empty ? 80'($urandom) : rec.radii;
      rec_position   <= rec.empty ? 128'($urandom) : rec.positions;
      waited = 0;
      forever begin
        @(posedge clk);
        if (rec_release) begin
          break;
        end
        waited++;
        if (waited >= rec.valid_delay) begin
          rec_valid <= 1'b1;
        end
      end
      // Scramble the record lines once released
      rec_road_valid <= 1'b0;
      rec_valid      <= 1'b0;
      rec_road_word  <= {$urandom, $urandom, $urandom, $urandom};
      rec_radius     <= {$urandom, $urandom, $urandom};
      rec_position   <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // ---------------------------------------------------------------------------
  // Lane and merge models

  int remaining [LANES];

  function automatic int lane_share(input int set_index, input int lane);
    return lrr_lane_last(set_index, lane, LANES) - lrr_lane_first(set_index, lane, LANES) + 1;
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_done[lane] = (remaining[lane] == 0);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        remaining[lane] <= 0;
      end
      job_ready  <= 1'b1;
      merge_hold <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (set_switch) begin
          remaining[lane] <= set_next_valid ? lane_share(int'(set_next_index), lane) - 1 : 0;
        end else if (remaining[lane] > 0) begin
          remaining[lane] <= remaining[lane] - 1;
        end
      end
      job_ready  <= ($urandom % 100) >= job_stall_percent;
      merge_hold <= ($urandom % 100) < hold_stall_percent;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks at every edge

  task automatic check_set(input record_t rec, input int set_index);
    lrr_table_t tab;
    logic signed [30:0] y [8];
    logic signed [34:0] chi2;
    int errors;
    errors = 0;
    if (set_index == 0) begin
      tab = lrr_full_table(rec.road_word, rec.radii, rec.positions);
    end else begin
      tab = lrr_drop_table(rec.road_word, rec.radii, rec.positions, set_index - 1);
    end
    for (int e = 0; e < 36; e++) begin
      if (table_fill[e*26 +: 26] !== tab.t[e]) begin
        errors++;
        if (errors < 4) begin
          $display("  record %0d set %0d T[%0d] %0d, expected %0d", rec.serial, set_index, e,
                   $signed(table_fill[e*26 +: 26]), tab.t[e]);
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lrr_start_state(tab, set_index, lane, LANES, y, chi2);
      for (int i = 0; i < 8; i++) begin
        if (start_y[(lane*8+i)*31 +: 31] !== y[i]) begin
          errors++;
          if (errors < 4) begin
            $display("  record %0d set %0d lane %0d y[%0d] %0d, expected %0d", rec.serial, set_index,
                     lane, i, $signed(start_y[(lane*8+i)*31 +: 31]), y[i]);
          end
        end
      end
      if (start_chi2[lane*35 +: 35] !== chi2) begin
        errors++;
        if (errors < 4) begin
          $display("  record %0d set %0d lane %0d chi2 %0d, expected %0d", rec.serial, set_index,
                   lane, $signed(start_chi2[lane*35 +: 35]), chi2);
        end
      end
    end
    for (int n = 0; n < 2; n++) begin
      if (set_theta[n*32 +: 32] !== tab.theta[n]) begin
        errors++;
        if (errors < 4) begin
          $display("  record %0d set %0d theta%0d %0d, expected %0d", rec.serial, set_index, n,
                   $signed(set_theta[n*32 +: 32]), tab.theta[n]);
        end
      end
    end
    for (int n = 0; n < 16; n++) begin
      if (set_steps[n*32 +: 32] !== tab.steps[n]) begin
        errors++;
        if (errors < 4) begin
          $display("  record %0d set %0d step %0d %0d, expected %0d", rec.serial, set_index, n,
                   $signed(set_steps[n*32 +: 32]), tab.steps[n]);
        end
      end
    end
    if (set_usable !== tab.usable) begin
      errors++;
      $display("  record %0d set %0d usable %0b, expected %0b", rec.serial, set_index, set_usable,
               tab.usable);
    end
    if (errors == 0) begin
      passed++;
    end else begin
      fail($sformatf("record %0d set %0d differs from the model in %0d values", rec.serial,
                     set_index, errors));
    end
  endtask

  function automatic int walk_cycles(input int set_index);
    return (lrr_set_size(set_index) + LANES - 1) / LANES;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;

      // Read bank holds the table of the last switch
      if (check_read_bank) begin
        check_read_bank = 1'b0;
        if (table_read !== fill_at_switch) begin
          fail("read bank did not load the fill bank at the switch");
        end
      end

      // Jobs in record order
      if (job_push) begin
        if (expect_job.size() == 0) begin
          fail("job pushed without a record");
        end else begin
          record_t rec;
          rec = expect_job.pop_front();
          if (job_event !== rec.event_number || job_road !== rec.road || job_last !== rec.last
              || job_empty !== rec.empty
              || job_reference !== (rec.empty ? 16'd0 : lrr_reference(rec.road_word, rec.positions))) begin
            fail($sformatf("job of record %0d has wrong fields", rec.serial));
          end else begin
            passed++;
          end
          job_seen[rec.serial] = cycle;
        end
      end

      // First cycle in which the record is complete
      if (rec_road_valid && rec_valid && expect_release.size() > 0) begin
        if (!valid_seen_cycle.exists(expect_release[0].serial)) begin
          valid_seen_cycle[expect_release[0].serial] = cycle;
        end
      end

      // Releases in record order, a candidate only after its last table is built
      if (rec_release) begin
        if (expect_release.size() == 0) begin
          fail("release without a record");
        end else begin
          record_t rec;
          rec = expect_release.pop_front();
          if (!rec.empty && !switch7_seen.exists(rec.serial)) begin
            fail($sformatf("record %0d released before its drop-one set 6 was switched in", rec.serial));
          end
        end
      end

      // Sets in order, each compared with the model
      if (set_switch) begin
        if (lane_done !== '1 || merge_hold) begin
          fail("switch while a lane walks or the merge holds");
        end
        if (last_switch_cycle >= 0 && last_walk > 0) begin
          int stall;
          stall = cycle - last_switch_cycle - last_walk;
          if (cycle >= measure_from) begin
            stall_total += stall;
            if (stall > stall_worst) begin
              stall_worst = stall;
            end
          end
        end
        if (set_next_valid) begin
          valid_switches++;
          if (set_next_index == 4'd0) begin
            if (expect_sets.size() == 0) begin
              fail("full set without a record");
            end else begin
              walking_record = expect_sets.pop_front();
              set_expected = 0;
              if (!job_seen.exists(walking_record.serial)) begin
                fail($sformatf("record %0d walked before its job was pushed", walking_record.serial));
              end
              if (full_switch_cycle.exists(walking_record.serial - 1)
                  && full_switch_cycle[walking_record.serial - 1] >= measure_from) begin
                int interval;
                interval = cycle - full_switch_cycle[walking_record.serial - 1];
                rate_total += interval;
                rate_count++;
                if (interval > rate_worst) begin
                  rate_worst = interval;
                end
              end
              full_switch_cycle[walking_record.serial] = cycle;
              if (valid_seen_cycle.exists(walking_record.serial) && walking_record.gap < 0) begin
                int delay;
                delay = cycle - valid_seen_cycle[walking_record.serial];
                if (walking_record.valid_delay > 0) begin
                  if (delay > first_switch_worst) begin
                    first_switch_worst = delay;
                  end
                  if (delay < first_switch_best) begin
                    first_switch_best = delay;
                  end
                end else if (delay > cold_switch_worst) begin
                  cold_switch_worst = delay;
                end
              end
            end
          end
          if (int'(set_next_index) != set_expected) begin
            fail($sformatf("set %0d switched in where set %0d was due", set_next_index, set_expected));
          end
          if (set_next_index == 4'd7) begin
            switch7_seen[walking_record.serial] = 1;
          end
          check_set(walking_record, int'(set_next_index));
          set_expected = int'(set_next_index) + 1;
          fill_at_switch  = table_fill;
          check_read_bank = 1'b1;
          last_walk = walk_cycles(int'(set_next_index));
        end else begin
          idle_switches++;
          if (set_expected != 9) begin
            fail("lanes sent idle in the middle of a candidate");
          end
          set_expected = 0;
          last_walk = 0;
        end
        last_switch_cycle = cycle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test sequence

  task automatic wait_idle();
    int timeout;
    timeout = 0;
    while ((to_present.size() != 0 || expect_sets.size() != 0 || expect_release.size() != 0
            || core_busy || rec_road_valid) && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 200000) begin
      fail("setup did not finish");
    end
    repeat (4) @(posedge clk);
  endtask

  initial begin
    record_t rec;
    int seed;
    int count;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    count = 24;
    void'($value$plusargs("count=%d", count));

    cycle              = 0;
    passed             = 0;
    failed             = 0;
    serial             = 0;
    idle_switches      = 0;
    valid_switches     = 0;
    last_switch_cycle  = -1;
    last_walk          = 0;
    stall_total        = 0;
    stall_worst        = 0;
    measure_from       = 1 << 30;
    first_switch_worst = 0;
    first_switch_best  = 1 << 30;
    cold_switch_worst  = 0;
    rate_worst         = 0;
    rate_total         = 0;
    rate_count         = 0;
    set_expected       = 0;
    check_read_bank    = 1'b0;
    job_stall_percent  = 0;
    hold_stall_percent = 0;

    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Isolated candidates, road word 18 cycles ahead of the rest of the record,
    // then with the whole record at once; a negative gap marks them for timing
    $display("lrr_setup_tb: LANES=%0d seed %0d, isolated candidates", LANES, seed);
    for (int n = 0; n < 6; n++) begin
      rec = make_record(KIND_TRACK);
      rec.valid_delay = (n < 3) ? 18 : 0;
      rec.gap         = -1;
      submit(rec);
      wait_idle();
    end
    $display("lrr_setup_tb: record complete to full set switched in: %0d to %0d cycles",
             first_switch_best, first_switch_worst);
    $display("lrr_setup_tb: whole record at once to full set switched in: %0d cycles",
             cold_switch_worst);
    $display("lrr_setup_tb: latency estimate 24 + %0d + %0d + 6 = %0d cycles", first_switch_worst,
             walk_cycles(0) + 8 * walk_cycles(1),
             30 + first_switch_worst + walk_cycles(0) + 8 * walk_cycles(1));

    // Back-to-back candidates with different roads, nothing stalled
    $display("lrr_setup_tb: back-to-back candidates");
    measure_from = cycle + 1;
    for (int n = 0; n < count; n++) begin
      submit(make_record(KIND_TRACK));
    end
    wait_idle();
    measure_from = 1 << 30;
    $display("lrr_setup_tb: full set to full set: mean %0d, worst %0d cycles (walk %0d)",
             rate_count ? rate_total / rate_count : 0, rate_worst,
             walk_cycles(0) + 8 * walk_cycles(1));
    $display("lrr_setup_tb: lane cycles lost at switches: %0d in total, worst %0d", stall_total,
             stall_worst);

    // Special candidates with empty tokens between them, merge and job stalls
    $display("lrr_setup_tb: special candidates with stalls");
    job_stall_percent  = 30;
    hold_stall_percent = 20;
    for (int n = 0; n < count; n++) begin
      kind_t kind;
      kind = kind_t'(n % 7);
      rec = make_record(kind);
      rec.valid_delay = pick(0, 20);
      rec.gap         = pick(0, 3);
      submit(rec);
      if (n % 3 == 1) begin
        submit(make_empty());
      end
      if (n % 5 == 2) begin
        submit(make_empty());
        submit(make_empty());
      end
    end
    wait_idle();

    // Zero radius on every layer and fully random words
    $display("lrr_setup_tb: zero radius on each layer, random words");
    job_stall_percent  = 10;
    hold_stall_percent = 5;
    for (int layer = 0; layer < 8; layer++) begin
      rec = make_record(KIND_TRACK);
      rec.radii[10*layer +: 10] = '0;
      submit(rec);
    end
    for (int n = 0; n < count; n++) begin
      submit(make_record(KIND_RANDOM));
    end
    submit(make_empty());
    wait_idle();

    $display("lrr_setup_tb: %0d valid switches, %0d idle switches", valid_switches, idle_switches);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("SETUP TEST PASS");
    end else begin
      $display("SETUP TEST FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(13.333 * 400000);
    $display("lrr_setup_tb: watchdog expired");
    $display("SETUP TEST FAIL");
    $finish;
  end

endmodule
