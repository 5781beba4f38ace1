// Setup, lane and merge testbench

`timescale 1ns/1ps

module lrr_setup_merge_tb;

  import lrr_model_pkg::*;

  parameter int LANES = 4;

  localparam int HOLD_CYCLES  = 2000;
  localparam int RESULT_BOUND = 3000;

  // Stalls counted from the switch that gives A2's last set (drop-one set 7) to the lanes
  localparam int LAST_SET_DELAYS [4] = '{10, 50, 70, 200};

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Setup, lanes and merge, connected as in the top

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
  logic                     merge_hold;
  logic [LANES-1:0]         lane_done;
  logic [LANES*35-1:0]      lane_best_chi2;
  logic [LANES*8-1:0]       lane_best_signs;
  logic [23:0]              cut_core;
  logic                     setup_busy;
  logic                     merge_busy;
  logic                     res_valid;
  logic                     res_ready;
  logic [3:0]               res_event;
  logic [7:0]               res_road;
  logic [7:0]               res_signs;
  logic [3:0]               res_dropped;
  logic [15:0]              res_offset;
  logic [15:0]              res_slope;
  logic [23:0]              res_chi2;
  logic                     res_pass;
  logic                     res_last;
  logic                     res_empty;

  lrr_setup #(
    .LANES (LANES)
  ) u_setup (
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
    .core_busy      (setup_busy)
  );

  for (genvar L = 0; L < LANES; L++) begin : g_lane
    lrr_lane #(
      .LANES (LANES),
      .LANE  (L)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .table_read      (table_read),
      .table_fill      (table_fill),
      .set_switch      (set_switch),
      .set_next_valid  (set_next_valid),
      .set_next_index  (set_next_index),
      .start_y         (start_y),
      .start_chi2      (start_chi2),
      .lane_done       (lane_done[L]),
      .lane_best_chi2  (lane_best_chi2[35*L +: 35]),
      .lane_best_signs (lane_best_signs[8*L +: 8])
    );
  end

  lrr_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .job_push        (job_push),
    .job_ready       (job_ready),
    .job_event       (job_event),
    .job_road        (job_road),
    .job_last        (job_last),
    .job_empty       (job_empty),
    .job_reference   (job_reference),
    .set_switch      (set_switch),
    .set_next_valid  (set_next_valid),
    .set_next_index  (set_next_index),
    .set_usable      (set_usable),
    .set_theta       (set_theta),
    .set_steps       (set_steps),
    .merge_hold      (merge_hold),
    .lane_done       (lane_done),
    .lane_best_chi2  (lane_best_chi2),
    .lane_best_signs (lane_best_signs),
    .cut_core        (cut_core),
    .core_busy       (merge_busy),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_event       (res_event),
    .res_road        (res_road),
    .res_signs       (res_signs),
    .res_dropped     (res_dropped),
    .res_offset      (res_offset),
    .res_slope       (res_slope),
    .res_chi2        (res_chi2),
    .res_pass        (res_pass),
    .res_last        (res_last),
    .res_empty       (res_empty)
  );

  // ---------------------------------------------------------------------------
  // Records and expected results

  typedef struct {
    string        name;
    logic [127:0] road_word;
    logic [79:0]  radii;
    logic [127:0] positions;
    logic [3:0]   event_number;
    logic [7:0]   road;
    logic         last;
    logic         empty;
    lrr_result_t  result;
  } record_t;

  typedef enum int {
    STALL_NONE,
    STALL_FIRST,
    STALL_LAST_SET,
    STALL_FIXED
  } stall_t;

  typedef struct {
    int     empties;
    stall_t mode;
    int     delay;
  } case_t;

  record_t records [$];
  record_t to_present [$];
  bit      presenting;
  int      presented_cycle [int];
  int      left_cycle [int];

  int      cycle;
  int      passed;
  int      failed;
  int      case_errors;
  int      case_total;
  int      received;
  stall_t  stall_mode;
  int      stall_delay;
  int      ready_cycle;
  int      first_valid_cycle;
  int      last_switch_cycle;
  int      job_ready_low_cycle;
  int      last_sets;
  int      last_set_cycle [int];
  bit      held;
  logic [82:0] held_fields;
  string   case_name;

  function automatic void fail(input string what);
    case_errors++;
    $display("lrr_setup_merge_tb: FAIL at cycle %0d: %s: %s", cycle, case_name, what);
  endfunction

  // Draw an integer from low to high
  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Make a straight track through the straws, one layer off the track if asked
  function automatic record_t make_candidate(input string name, input int number, input bit last,
                                             input bit outlier, input logic [23:0] cut);
    record_t rec;
    int z [8];
    int w [8];
    int x0;
    int slope;
    int x;
    int straw;
    int radius;
    int layer;

    rec.name         = name;
    rec.event_number = 4'(number);
    rec.road         = 8'(pick(0, 255));
    rec.last         = last;
    rec.empty        = 1'b0;
    do begin
      for (int i = 0; i < 8; i++) begin
        z[i] = -28 + 8 * i + pick(-2, 2);
        w[i] = pick(1, 7);
      end
      rec.road_word = lrr_make_road(z, w);
      rec.road_word[127:109] = 19'($urandom);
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
      if (outlier) begin
        layer = pick(0, 7);
        rec.radii[10*layer +: 10] = 10'(pick(0, 1023));
      end
    end while (!lrr_candidate_valid(rec.road_word, rec.positions));
    rec.result = lrr_resolve(rec.road_word, rec.radii, rec.positions, cut, LANES);
    return rec;
  endfunction

  // Make an event without candidates
  function automatic record_t make_empty(input string name, input int number);
    record_t rec;
    rec.name         = name;
    rec.event_number = 4'(number);
    rec.road         = '0;
    rec.last         = 1'b1;
    rec.empty        = 1'b1;
    rec.road_word    = '0;
    rec.radii        = '0;
    rec.positions    = '0;
    rec.result       = '{default: '0};
    return rec;
  endfunction

  // Pack the result fields and the expected ones alike
  function automatic logic [82:0] result_fields();
    return {res_event, res_road, res_signs, res_dropped, res_offset, res_slope, res_chi2, res_pass,
            res_last, res_empty};
  endfunction

  function automatic logic [82:0] expected_fields(input record_t rec);
    return {rec.event_number, rec.road, rec.result.signs, rec.result.dropped, rec.result.offset,
            rec.result.slope, rec.result.chi2, rec.result.pass, rec.last, rec.empty};
  endfunction

  // ---------------------------------------------------------------------------
  // Show the records one at a time, the next one in the cycle after a release

  always @(posedge clk) begin
    if (!rst_n) begin
      presenting = 1'b0;
      rec_road_valid <= 1'b0;
      rec_valid      <= 1'b0;
      rec_empty      <= 1'b0;
      rec_event      <= '0;
      rec_road       <= '0;
      rec_last       <= 1'b0;
      rec_road_word  <= '0;
      rec_radius     <= '0;
      rec_position   <= '0;
    end else begin
      if (presenting && rec_release) begin
        presenting = 1'b0;
      end
      if (!presenting && to_present.size() > 0) begin
        record_t rec;
        rec = to_present.pop_front();
        presenting = 1'b1;
        presented_cycle[records.size() - to_present.size() - 1] = cycle;
        rec_road_valid <= 1'b1;
        rec_valid      <= 1'b1;
        rec_empty      <= rec.empty;
        rec_event      <= rec.event_number;
        rec_road       <= rec.road;
        rec_last       <= rec.last;
        rec_road_word  <= rec.road_word;
        rec_radius     <= rec.empty ? 80'({$urandom, $urandom, $urandom}) : rec.radii;
        rec_position   <= rec.empty ? {$urandom, $urandom, $urandom, $urandom} : rec.positions;
      end else if (!presenting) begin
        rec_road_valid <= 1'b0;
        rec_valid      <= 1'b0;
        rec_road_word  <= {$urandom, $urandom, $urandom, $urandom};
        rec_radius     <= 80'({$urandom, $urandom, $urandom});
        rec_position   <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result sink and checks at every edge

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle     <= 0;
      res_ready <= (stall_mode == STALL_NONE);
      held = 1'b0;
    end else begin
      cycle <= cycle + 1;

      // Check a held result
      if (res_valid === 1'bx) begin
        fail("res_valid unknown");
      end
      if (held && (res_valid !== 1'b1 || result_fields() !== held_fields)) begin
        fail($sformatf("result changed while stalled: valid %b fields %h, held %h", res_valid,
                       result_fields(), held_fields));
      end
      held        = res_valid && !res_ready;
      held_fields = result_fields();

      // Check the first result to rise against A1
      if (res_valid && first_valid_cycle < 0) begin
        first_valid_cycle = cycle;
        $display("lrr_setup_merge_tb:   res_valid rises at cycle %0d with event %0d road %0d",
                 cycle, res_event, res_road);
        if (result_fields() !== expected_fields(records[0])) begin
          fail($sformatf("first result on res_valid is not %s", records[0].name));
        end
      end

      // Compare each transfer with the next expected result
      if (res_valid && res_ready) begin
        if (received >= records.size()) begin
          fail("result beyond the last record");
        end else begin
          record_t rec;
          rec = records[received];
          left_cycle[received] = cycle;
          $display("lrr_setup_merge_tb:   %s left at cycle %0d: event %0d road %0d last %b empty %b signs %b dropped %b pass %b",
                   rec.name, cycle, res_event, res_road, res_last, res_empty, res_signs,
                   res_dropped, res_pass);
          if (result_fields() !== expected_fields(rec)) begin
            fail($sformatf("%s: event %0d road %0d signs %b dropped %b offset %0d slope %0d chi2 %0d pass %b last %b empty %b; expected event %0d road %0d signs %b dropped %b offset %0d slope %0d chi2 %0d pass %b last %b empty %b",
                           rec.name, res_event, res_road, res_signs, res_dropped, res_offset,
                           $signed(res_slope), res_chi2, res_pass, res_last, res_empty,
                           rec.event_number, rec.road, rec.result.signs, rec.result.dropped,
                           rec.result.offset, $signed(rec.result.slope), rec.result.chi2,
                           rec.result.pass, rec.last, rec.empty));
          end
          received++;
        end
      end

      // Note the switches and the job queue
      if (set_switch) begin
        last_switch_cycle = cycle;
        if (set_next_valid && set_next_index == 4'd8) begin
          last_set_cycle[last_sets] = cycle;
          last_sets++;
        end
      end
      if (job_ready && job_ready_low_cycle >= 0) begin
        job_ready_low_cycle = -1;
      end else if (!job_ready && job_ready_low_cycle < 0) begin
        job_ready_low_cycle = cycle;
      end

      // Raise res_ready as the stall mode says, then keep it high
      if (!res_ready && ready_cycle < 0) begin
        if ((stall_mode == STALL_FIRST && first_valid_cycle >= 0)
            || (stall_mode == STALL_LAST_SET && last_sets >= 2 && cycle + 1 >= last_set_cycle[1] + stall_delay)
            || (stall_mode == STALL_FIXED && cycle + 1 >= stall_delay)) begin
          res_ready <= 1'b1;
          ready_cycle = cycle + 1;
        end
      end else if (res_ready && ready_cycle < 0) begin
        ready_cycle = cycle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cases

  function automatic string stall_name(input stall_t mode, input int delay);
    case (mode)
      STALL_NONE:     return "no stall";
      STALL_FIRST:    return "released at A1";
      STALL_LAST_SET: return $sformatf("released %0d cycles after A2 last set", delay);
      default:        return $sformatf("held %0d cycles", delay);
    endcase
  endfunction

  // Report what the stall covered when res_ready rises
  task automatic report_release(input int empties);
    string covered;
    int    e1;
    e1 = 2 + empties;
    covered = (first_valid_cycle >= 0) ? $sformatf("A1 on res_valid since cycle %0d", first_valid_cycle)
                                       : "no result yet";
    covered = {covered, (last_sets >= 2) ? $sformatf(", A2 last set switched in at cycle %0d", last_set_cycle[1])
                                         : ", A2 last set not switched in"};
    covered = {covered, presented_cycle.exists(e1) ? $sformatf(", E1 shown at cycle %0d", presented_cycle[e1])
                                                   : ", E1 not shown"};
    $display("lrr_setup_merge_tb:   res_ready rises at cycle %0d: %s", ready_cycle, covered);

    // The long hold must cover the stalled state that the case is about
    if (stall_mode == STALL_FIXED) begin
      if (first_valid_cycle < 0 || last_sets < 2 || (empties <= 3 && !presented_cycle.exists(e1))) begin
        fail("the hold ended before A1 was held, A2 was walked and E1 was shown");
      end
    end
  endtask

  task automatic run_case(input int empties, input stall_t mode, input int delay);
    record_t rec;
    string   name;
    int      number;
    int      deadline;
    bit      reported;

    case_name   = $sformatf("%0d empty, %s", empties, stall_name(mode, delay));
    case_errors = 0;
    $display("lrr_setup_merge_tb: case %s", case_name);

    // Reset the blocks with the sink set for the case
    stall_mode  = mode;
    stall_delay = delay;
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    records.delete();
    to_present.delete();
    presented_cycle.delete();
    left_cycle.delete();
    last_set_cycle.delete();
    received            = 0;
    ready_cycle         = -1;
    first_valid_cycle   = -1;
    last_switch_cycle   = -1;
    job_ready_low_cycle = -1;
    last_sets           = 0;
    reported            = 1'b0;

    // Make event 13 with two candidates, the empty events, then event E with three; the
    // model is called from one place only, because Verilator copies a function into every caller
    for (int n = 0; n < empties + 5; n++) begin
      if (n >= 2 && n < 2 + empties) begin
        number = (12 + n) % 16;
        rec = make_empty($sformatf("empty %0d", number), number);
      end else begin
        number = (n < 2) ? 13 : (14 + empties) % 16;
        name   = (n < 2) ? $sformatf("A%0d", n + 1) : $sformatf("E%0d", n - 1 - empties);
        rec = make_candidate(name, number, n == 1 || n == empties + 4, n % 2 == 1, cut_core);
      end
      records.push_back(rec);
      to_present.push_back(rec);
    end
    rst_n <= 1'b1;

    // Wait for every result, within the bound after res_ready rises
    forever begin
      @(posedge clk);
      if (ready_cycle >= 0 && !reported) begin
        report_release(empties);
        reported = 1'b1;
      end
      if (received == records.size()) begin
        break;
      end
      deadline = ((ready_cycle >= 0) ? ready_cycle : 0) + RESULT_BOUND;
      if (cycle > deadline) begin
        fail($sformatf("hang: %0d of %0d results left, %0d owed (next %s); res_ready %b since cycle %0d, res_valid %b, job_ready %b%s, merge_hold %b, lane_done %b, last switch at cycle %0d, setup busy %b, merge busy %b",
                       received, records.size(), records.size() - received, records[received].name,
                       res_ready, ready_cycle, res_valid, job_ready,
                       (job_ready_low_cycle >= 0) ? $sformatf(" since cycle %0d", job_ready_low_cycle) : "",
                       merge_hold, lane_done, last_switch_cycle, setup_busy, merge_busy));
        break;
      end
    end

    // Check that both blocks go idle after the last result
    if (received == records.size()) begin
      repeat (2) @(posedge clk);
      if (setup_busy !== 1'b0 || merge_busy !== 1'b0 || res_valid !== 1'b0 || lane_done !== '1
          || job_ready !== 1'b1) begin
        fail($sformatf("not idle after the last result: setup busy %b, merge busy %b, res_valid %b, lane_done %b, job_ready %b",
                       setup_busy, merge_busy, res_valid, lane_done, job_ready));
      end
    end

    if (case_errors == 0) begin
      passed++;
      $display("lrr_setup_merge_tb: case %s passed, last result at cycle %0d", case_name,
               left_cycle[records.size() - 1]);
    end else begin
      failed++;
      $display("lrr_setup_merge_tb: case %s FAILED", case_name);
    end
  endtask

  initial begin
    case_t cases [$];
    int    seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // List the long hold, then each empty count with shorter stalls. The hold runs up to 15
    // empty events, so that a job queue made deeper but still bounded is caught.
    for (int empties = 0; empties <= 15; empties++) begin
      cases.push_back('{empties, STALL_FIXED, HOLD_CYCLES});
    end
    for (int empties = 0; empties <= 4; empties++) begin
      cases.push_back('{empties, STALL_NONE, 0});
      cases.push_back('{empties, STALL_FIRST, 0});
      foreach (LAST_SET_DELAYS[n]) begin
        cases.push_back('{empties, STALL_LAST_SET, LAST_SET_DELAYS[n]});
      end
    end

    case_total  = 0;
    passed      = 0;
    failed      = 0;
    cut_core    = 24'd3;
    stall_mode  = STALL_FIXED;
    stall_delay = HOLD_CYCLES;
    rst_n       = 1'b0;
    case_total  = cases.size();
    $display("lrr_setup_merge_tb: LANES=%0d seed %0d, %0d cases", LANES, seed, case_total);
    foreach (cases[n]) begin
      run_case(cases[n].empties, cases[n].mode, cases[n].delay);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("SETUP MERGE TEST PASS");
    end else begin
      $display("SETUP MERGE TEST FAIL");
    end
    $finish;
  end

  // Stop the run if a case outlives its own bound
  initial begin
    wait (case_total > 0);
    repeat (case_total) #(10.0 * (HOLD_CYCLES + RESULT_BOUND + 100));
    $display("lrr_setup_merge_tb: watchdog expired");
    $display("SETUP MERGE TEST FAIL");
    $finish;
  end

endmodule
