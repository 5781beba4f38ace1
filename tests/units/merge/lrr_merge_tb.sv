// Merge unit testbench

module lrr_merge_tb;

  import lrr_model_pkg::*;

  parameter int LANES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  typedef struct {
    lrr_table_t         tab;
    logic signed [34:0] lane_chi2  [5];
    logic [7:0]         lane_signs [5];
  } set_t;

  typedef struct {
    bit                 empty;
    logic [3:0]         event_number;
    logic [7:0]         road;
    bit                 last;
    logic [15:0]        reference;
    set_t               sets [9];
    logic [7:0]         signs;
    logic [3:0]         dropped;
    logic [15:0]        offset;
    logic [15:0]        slope;
    logic [23:0]        chi2;
    bit                 pass;
  } job_t;

  // Setup side
  logic                  job_push;
  logic                  job_ready;
  logic [3:0]            job_event;
  logic [7:0]            job_road;
  logic                  job_last;
  logic                  job_empty;
  logic [15:0]           job_reference;
  logic [36*26-1:0]      table_read;
  logic [36*26-1:0]      table_fill;
  logic                  set_switch;
  logic                  set_next_valid;
  logic [3:0]            set_next_index;
  logic [LANES*8*31-1:0] start_y;
  logic [LANES*35-1:0]   start_chi2;
  logic                  set_usable;
  logic [2*32-1:0]       set_theta;
  logic [8*2*32-1:0]     set_steps;
  logic                  merge_hold;
  logic [23:0]           cut_core;
  logic                  core_busy;
  logic                  scan_en;

  // Lane outputs, from the lanes or made up by the bench
  logic                  use_lanes;
  logic [LANES-1:0]      walk_done;
  logic [LANES*35-1:0]   walk_chi2;
  logic [LANES*8-1:0]    walk_signs;
  logic [LANES-1:0]      made_done;
  logic [LANES*35-1:0]   made_chi2;
  logic [LANES*8-1:0]    made_signs;
  logic [LANES-1:0]      lane_done;
  logic [LANES*35-1:0]   lane_best_chi2;
  logic [LANES*8-1:0]    lane_best_signs;

  assign lane_done       = use_lanes ? walk_done : made_done;
  assign lane_best_chi2  = use_lanes ? walk_chi2 : made_chi2;
  assign lane_best_signs = use_lanes ? walk_signs : made_signs;

  // Result side
  logic                  res_valid;
  logic                  res_ready;
  logic [3:0]            res_event;
  logic [7:0]            res_road;
  logic [7:0]            res_signs;
  logic [3:0]            res_dropped;
  logic [15:0]           res_offset;
  logic [15:0]           res_slope;
  logic [23:0]           res_chi2;
  logic                  res_pass;
  logic                  res_last;
  logic                  res_empty;

  // Load the read bank at the switch
  always @(posedge clk) begin
    if (set_switch) begin
      table_read <= table_fill;
    end
  end

  for (genvar L = 0; L < LANES; L++) begin : g_lane
    lrr_lane #(.LANES(LANES), .LANE(L)) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .table_read      (table_read),
      .table_fill      (table_fill),
      .set_switch      (set_switch),
      .set_next_valid  (set_next_valid),
      .set_next_index  (set_next_index),
      .start_y         (start_y),
      .start_chi2      (start_chi2),
      .lane_done       (walk_done[L]),
      .lane_best_chi2  (walk_chi2[L*35 +: 35]),
      .lane_best_signs (walk_signs[L*8 +: 8])
    );
  end

  lrr_merge #(.LANES(LANES)) u_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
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
    .core_busy       (core_busy),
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

  // Scenario state
  job_t jobs [$];
  int   errors;
  int   pushed;
  int   received;
  int   holds;
  int   stall_mode;
  int   gap_limit;
  int   latency_worst;
  int   close_time;
  int   full_cycles;
  int   dropped_count;
  int   passed_count;
  int   empty_count;
  bit   close_pending;

  // Select as the specification says, from the lanes' bests and the set information
  function automatic void select(inout job_t job, input logic [23:0] cut);
    logic signed [34:0] set_chi2 [9];
    logic [7:0]         set_signs [9];
    int                 drop;
    int                 chosen;
    longint             scaled;
    longint             theta [2];
    for (int s = 0; s < 9; s++) begin
      set_chi2[s]  = job.sets[s].lane_chi2[0];
      set_signs[s] = job.sets[s].lane_signs[0];
      for (int L = 1; L < LANES; L++) begin
        if (job.sets[s].lane_chi2[L] < set_chi2[s]) begin
          set_chi2[s]  = job.sets[s].lane_chi2[L];
          set_signs[s] = job.sets[s].lane_signs[L];
        end
      end
    end
    drop = -1;
    for (int s = 1; s < 9; s++) begin
      if (job.sets[s].tab.usable && (drop < 0 || set_chi2[s] < set_chi2[drop])) begin
        drop = s;
      end
    end
    scaled = longint'(set_chi2[0]) >>> 8;
    chosen = (drop < 0 || scaled <= longint'(cut)) ? 0 : drop;
    job.signs   = set_signs[chosen];
    job.dropped = (chosen == 0) ? 4'b0000 : {1'b1, 3'(chosen - 1)};
    scaled      = longint'(set_chi2[chosen]) >>> 8;
    job.pass    = (scaled <= longint'(cut));
    job.chi2    = (scaled < 0) ? 24'd0 : (scaled > 24'hff_ffff) ? 24'hff_ffff : 24'(scaled);
    for (int n = 0; n < 2; n++) begin
      theta[n] = longint'(job.sets[chosen].tab.theta[n]);
      for (int k = 0; k < 8; k++) begin
        if (job.signs[k]) begin
          theta[n] -= longint'(job.sets[chosen].tab.steps[2*k + n]);
        end
      end
    end
    scaled     = ((theta[0] + 128) >>> 8) + longint'(job.reference);
    job.offset = (scaled < 0) ? 16'd0 : (scaled > 65535) ? 16'hffff : 16'(scaled);
    scaled     = (theta[1] + 8) >>> 4;
    job.slope  = (scaled < -32768) ? 16'h8000 : (scaled > 32767) ? 16'h7fff : 16'(scaled);
  endfunction

  // Make an empty job
  function automatic job_t empty_job(input int number);
    job_t job;
    job.empty        = 1'b1;
    job.event_number = 4'(number);
    job.road         = '0;
    job.last         = 1'b1;
    job.reference    = '0;
    job.signs        = '0;
    job.dropped      = '0;
    job.offset       = '0;
    job.slope        = '0;
    job.chi2         = '0;
    job.pass         = 1'b0;
    return job;
  endfunction

  // Make a candidate from made-up lane bests; kind 0 realistic, 1 extreme, 2 ties
  function automatic job_t made_job(input int number, input int kind, input logic [23:0] cut);
    job_t job;
    logic signed [34:0] level;
    bit                 positive;
    bit                 halfway;
    positive         = 1'($urandom);
    halfway          = 1'($urandom);
    job.empty        = 1'b0;
    job.event_number = 4'(number);
    job.road         = 8'($urandom);
    job.last         = 1'($urandom);
    job.reference    = (kind == 1) ? 16'($urandom) : 16'($urandom_range(60000, 4000));
    level            = 35'($signed({1'b0, cut, 8'd0})) + 35'($urandom_range(1024) - 512);
    for (int s = 0; s < 9; s++) begin
      job.sets[s].tab.usable = (s == 0) ? 1'b1 : ($urandom_range(3) != 0);
      for (int n = 0; n < 2; n++) begin
        job.sets[s].tab.theta[n] = (kind == 1) ? 32'($urandom) : 32'($signed(24'($urandom)));
      end
      for (int n = 0; n < 16; n++) begin
        job.sets[s].tab.steps[n] = (kind == 1) ? 32'($urandom) : 32'($signed(20'($urandom)));
      end

      // Put theta(x) exactly halfway between two rounded values
      if (halfway) begin
        job.sets[s].tab.theta[0][7:0] = 8'h80;
        job.sets[s].tab.theta[1][3:0] = 4'h8;
        for (int n = 0; n < 16; n++) begin
          job.sets[s].tab.steps[n][7:0] = 8'h00;
        end
      end
      for (int L = 0; L < 5; L++) begin
        case (kind)
          1:       job.sets[s].lane_chi2[L] = positive ? 35'({$urandom, $urandom} >> 30)
                                                       : 35'({$urandom, $urandom});
          2:       job.sets[s].lane_chi2[L] = level + 35'($urandom_range(1));
          default: job.sets[s].lane_chi2[L] = level + 35'($signed(12'($urandom)))
                                              + ((s == 0) ? 35'($urandom_range(4096)) : 35'd0);
        endcase
        job.sets[s].lane_signs[L] = 8'($urandom);
      end
    end
    if (kind == 2) begin
      for (int s = 1; s < 9; s++) begin
        job.sets[s].lane_chi2 = job.sets[1].lane_chi2;
      end
    end
    select(job, cut);
    return job;
  endfunction

  // Make a random valid track candidate, sometimes with one displaced hit
  function automatic void track_inputs(output logic [127:0] road, output logic [79:0] radii,
                                       output logic [127:0] positions);
    int z [8];
    int w [8];
    int masked;
    int outlier;
    real offset;
    real slope;
    real track;
    int straw;
    do begin
      masked = $urandom_range(11);
      outlier = $urandom_range(11);
      for (int i = 0; i < 8; i++) begin
        z[i] = -28 + 8 * i + $urandom_range(2) - 1;
        w[i] = (i == masked) ? 0 : $urandom_range(7, 1);
      end
      road = lrr_make_road(z, w);
      offset = 2000.0 + $urandom_range(60000);
      slope = ($urandom_range(4000) - 2000.0) / 100.0;
      for (int i = 0; i < 8; i++) begin
        track = offset + slope * z[i];
        straw = int'(track / 512.0) * 512 + 256;
        if (i == outlier) begin
          track = track + (($urandom_range(1) == 1) ? 400.0 : -400.0);
        end
        if (straw < 0) begin
          straw = 0;
        end
        positions[16*i +: 16] = 16'(straw);
        radii[10*i +: 10] = 10'(int'((track > straw) ? track - straw : straw - track));
      end
    end while (!lrr_candidate_valid(road, positions));
  endfunction

  // Make a candidate that the lanes walk, with the model's expectation
  function automatic job_t track_job(input int number, input logic [23:0] cut);
    job_t job;
    job_t check;
    logic [127:0] road;
    logic [79:0] radii;
    logic [127:0] positions;
    lrr_result_t result;
    track_inputs(road, radii, positions);
    job.empty        = 1'b0;
    job.event_number = 4'(number);
    job.road         = 8'($urandom);
    job.last         = 1'($urandom);
    job.reference    = lrr_reference(road, positions);
    job.sets[0].tab  = lrr_full_table(road, radii, positions);
    for (int j = 0; j < 8; j++) begin
      job.sets[1 + j].tab = lrr_drop_table(road, radii, positions, j);
    end
    for (int s = 0; s < 9; s++) begin
      for (int L = 0; L < LANES; L++) begin
        lrr_walk_lane(job.sets[s].tab, s, L, LANES, job.sets[s].lane_chi2[L], job.sets[s].lane_signs[L]);
      end
    end
    result      = lrr_resolve(road, radii, positions, cut, LANES);
    job.signs   = result.signs;
    job.dropped = result.dropped;
    job.offset  = result.offset;
    job.slope   = result.slope;
    job.chi2    = result.chi2;
    job.pass    = result.pass;

    // Check the bench's selection against the model
    check = job;
    select(check, cut);
    if ({check.signs, check.dropped, check.offset, check.slope, check.chi2, check.pass} !==
        {job.signs, job.dropped, job.offset, job.slope, job.chi2, job.pass}) begin
      $error("bench selection differs from the model");
      errors++;
    end
    return job;
  endfunction

  // Put noise on the set inputs outside a switch
  task automatic scramble();
    set_next_valid = 1'($urandom);
    set_next_index = 4'($urandom);
    set_usable     = 1'($urandom);
    for (int n = 0; n < 36; n++) begin
      table_fill[n*26 +: 26] = 26'($urandom);
    end
    for (int n = 0; n < LANES * 8; n++) begin
      start_y[n*31 +: 31] = 31'($urandom);
    end
    for (int n = 0; n < LANES; n++) begin
      start_chi2[n*35 +: 35] = 35'({$urandom, $urandom});
      made_chi2[n*35 +: 35]  = 35'({$urandom, $urandom});
      made_signs[n*8 +: 8]   = 8'($urandom);
    end
    set_theta = {$urandom, $urandom};
    for (int n = 0; n < 16; n++) begin
      set_steps[n*32 +: 32] = $urandom;
    end
  endtask

  // Switch sets: close the walked set and open the next one if any
  task automatic switch_sets(input bit valid, input int index, input set_t next, input set_t closed,
                             input bit last_close);
    logic signed [30:0] y [8];
    logic signed [34:0] chi2;

    // Wait for the lanes, a gap and no hold; made-up sets last at least four cycles
    if (!use_lanes) begin
      repeat (3 + $urandom_range(gap_limit)) begin
        @(posedge clk);
        #1;
      end
    end
    while (!(&lane_done) || merge_hold) begin
      if (merge_hold && &lane_done) begin
        holds++;
      end
      @(posedge clk);
      #1;
    end

    set_switch     = 1'b1;
    set_next_valid = valid;
    set_next_index = 4'(index);
    set_usable     = next.tab.usable;
    set_theta      = {next.tab.theta[1], next.tab.theta[0]};
    for (int n = 0; n < 16; n++) begin
      set_steps[n*32 +: 32] = next.tab.steps[n];
    end
    for (int n = 0; n < 36; n++) begin
      table_fill[n*26 +: 26] = next.tab.t[n];
    end
    if (use_lanes && valid) begin
      for (int L = 0; L < LANES; L++) begin
        lrr_start_state(next.tab, index, L, LANES, y, chi2);
        for (int i = 0; i < 8; i++) begin
          start_y[(L*8 + i)*31 +: 31] = y[i];
        end
        start_chi2[L*35 +: 35] = chi2;
      end
    end
    for (int L = 0; L < LANES; L++) begin
      made_chi2[L*35 +: 35] = closed.lane_chi2[L];
      made_signs[L*8 +: 8]  = closed.lane_signs[L];
    end
    @(posedge clk);
    if (last_close) begin
      close_time    = $time;
      close_pending = 1'b1;
    end
    #1;
    set_switch = 1'b0;
    scramble();
  endtask

  // Push the jobs in order as job_ready allows
  task automatic push_jobs();
    for (int n = 0; n < jobs.size(); n++) begin
      repeat ($urandom_range(3)) begin
        @(posedge clk);
        #1;
      end
      while (!job_ready) begin
        @(posedge clk);
        #1;
      end
      job_push      = 1'b1;
      job_event     = jobs[n].event_number;
      job_road      = jobs[n].road;
      job_last      = jobs[n].last;
      job_empty     = jobs[n].empty;
      job_reference = jobs[n].reference;
      @(posedge clk);
      #1;
      job_push      = 1'b0;
      job_event     = 4'($urandom);
      job_road      = 8'($urandom);
      job_last      = 1'($urandom);
      job_empty     = 1'($urandom);
      job_reference = 16'($urandom);
      pushed++;
    end
  endtask

  // Walk the sets of the candidates in job order
  task automatic walk_jobs();
    set_t previous;
    bit   walking;
    walking = 1'b0;
    for (int n = 0; n < jobs.size(); n++) begin
      if (!jobs[n].empty) begin
        // Close the walked set at once when this job is not yet pushed, as setup does
        if (walking && pushed <= n) begin
          switch_sets(1'b0, 0, previous, previous, 1'b1);
          walking = 1'b0;
        end
        while (pushed <= n) begin
          @(posedge clk);
          #1;
        end
        for (int s = 0; s < 9; s++) begin
          switch_sets(1'b1, s, jobs[n].sets[s], previous, walking && s == 0);
          previous = jobs[n].sets[s];
          walking  = 1'b1;
        end
        if ($urandom_range(3) == 0) begin
          switch_sets(1'b0, 0, previous, previous, 1'b1);
          walking = 1'b0;
        end
      end
    end
    if (walking) begin
      switch_sets(1'b0, 0, previous, previous, 1'b1);
    end
  endtask

  // Run the pusher and the walker of each phase side by side
  int phase_count = 0;
  int push_phase = 0;
  int walk_phase = 0;

  initial begin
    forever begin
      wait (push_phase < phase_count);
      push_jobs();
      push_phase++;
    end
  end

  initial begin
    forever begin
      wait (walk_phase < phase_count);
      walk_jobs();
      walk_phase++;
    end
  end

  // Drive res_ready by the stall mode
  always @(posedge clk) begin
    #1;
    case (stall_mode)
      0:       res_ready = 1'b1;
      1:       res_ready = 1'($urandom);
      2:       res_ready = ($urandom_range(15) == 0);
      default: res_ready = 1'b0;
    endcase
  end

  // Check every result beat in job order, and the fields held while stalled
  logic [82:0] held_fields;
  bit          held;

  always @(posedge clk) begin
    if (rst_n) begin
      if (res_valid === 1'bx) begin
        $error("res_valid unknown");
        errors++;
      end
      if (held && (res_valid !== 1'b1 ||
                   {res_event, res_road, res_signs, res_dropped, res_offset, res_slope, res_chi2,
                    res_pass, res_last, res_empty} !== held_fields)) begin
        $error("result changed while stalled: valid %b fields %h, held %h", res_valid,
               {res_event, res_road, res_signs, res_dropped, res_offset, res_slope, res_chi2,
                res_pass, res_last, res_empty}, held_fields);
        errors++;
      end
      if (!job_ready) begin
        full_cycles++;
      end
      held = res_valid && !res_ready;
      held_fields = {res_event, res_road, res_signs, res_dropped, res_offset, res_slope, res_chi2,
                     res_pass, res_last, res_empty};
      if (res_valid && close_pending) begin
        if (($time - close_time) / 10 > latency_worst) begin
          latency_worst = ($time - close_time) / 10;
        end
        close_pending = 1'b0;
      end
      if (res_valid && res_ready) begin
        if (received >= jobs.size()) begin
          $error("result beyond the last job");
          errors++;
        end else if ({res_event, res_road, res_signs, res_dropped, res_offset, res_slope, res_chi2,
                      res_pass, res_last, res_empty} !==
                     {jobs[received].event_number,
                      jobs[received].road, jobs[received].signs, jobs[received].dropped,
                      jobs[received].offset, jobs[received].slope, jobs[received].chi2,
                      jobs[received].pass, jobs[received].last, jobs[received].empty}) begin
          $error("result %0d: event %0d road %0d signs %b dropped %b offset %0d slope %0d chi2 %0d pass %b last %b empty %b; expected event %0d road %0d signs %b dropped %b offset %0d slope %0d chi2 %0d pass %b last %b empty %b",
                 received, res_event, res_road, res_signs, res_dropped, res_offset, $signed(res_slope),
                 res_chi2, res_pass, res_last, res_empty,
                 jobs[received].event_number, jobs[received].road,
                 jobs[received].signs, jobs[received].dropped, jobs[received].offset,
                 $signed(jobs[received].slope), jobs[received].chi2, jobs[received].pass,
                 jobs[received].last, jobs[received].empty);
          errors++;
        end
        dropped_count += res_dropped[3];
        passed_count  += res_pass;
        empty_count   += res_empty;
        received++;
      end
    end
  end

  // Run one phase: push and walk its jobs, then wait for every result
  task automatic run_phase(input string name, input bit lanes, input int stall, input int gaps);
    int limit;
    use_lanes  = lanes;
    stall_mode = stall;
    gap_limit  = gaps;
    pushed     = 0;
    received   = 0;
    full_cycles   = 0;
    dropped_count = 0;
    passed_count  = 0;
    empty_count   = 0;
    phase_count++;
    limit = 0;
    while (push_phase < phase_count || walk_phase < phase_count) begin
      @(posedge clk);
      #1;
      limit++;
      if (stall == 3 && limit == 300) begin
        stall_mode = 1;
      end
    end
    limit = 0;
    while (received < jobs.size() && limit < 100000) begin
      @(posedge clk);
      #1;
      limit++;
    end
    repeat (2) @(posedge clk);
    #1;
    if (received != jobs.size()) begin
      $error("%s: %0d of %0d results", name, received, jobs.size());
      errors++;
    end
    if (core_busy !== 1'b0 || res_valid !== 1'b0) begin
      $error("%s: core_busy %b res_valid %b after the last result", name, core_busy, res_valid);
      errors++;
    end
    $display("%s: %0d jobs (%0d empty, %0d dropped, %0d passed), %0d hold cycles, %0d cycles with the queue full, %0d errors",
             name, jobs.size(), empty_count, dropped_count, passed_count, holds, full_cycles, errors);
    holds = 0;
    jobs.delete();
  endtask

  initial begin
    int count;
    errors = 0;
    holds = 0;
    latency_worst = 0;
    close_pending = 1'b0;
    held = 1'b0;
    scan_en = 1'b0;
    use_lanes = 1'b0;
    made_done = '1;
    set_switch = 1'b0;
    job_push = 1'b0;
    table_read = '0;
    stall_mode = 0;
    res_ready = 1'b1;
    cut_core = 24'd40;
    scramble();
    $display("merge bench: LANES=%0d", LANES);
    repeat (3) @(posedge clk);
    #1;
    if (res_valid !== 1'b0 || core_busy !== 1'b0 || job_ready !== 1'b1 || merge_hold !== 1'b0) begin
      $error("outputs wrong in reset");
      errors++;
    end
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // Made-up bests, ready results
    count = 0;
    for (int n = 0; n < 30; n++) begin
      jobs.push_back(made_job(count++, 0, cut_core));
    end
    run_phase("made-up, ready", 1'b0, 0, 0);

    // Made-up bests, empty jobs between, random stalls
    for (int n = 0; n < 40; n++) begin
      if ($urandom_range(2) == 0) begin
        jobs.push_back(empty_job(count++));
      end else begin
        jobs.push_back(made_job(count++, 0, cut_core));
      end
    end
    run_phase("made-up with empties, random stalls", 1'b0, 1, 20);

    // Ties over lanes and sets, long stalls
    for (int n = 0; n < 30; n++) begin
      if ($urandom_range(4) == 0) begin
        jobs.push_back(empty_job(count++));
      end else begin
        jobs.push_back(made_job(count++, 2, cut_core));
      end
    end
    run_phase("ties, long stalls", 1'b0, 2, 5);

    // Extreme values for the clamps and the wrap of theta
    cut_core = 24'hff_fff0;
    for (int n = 0; n < 30; n++) begin
      jobs.push_back(made_job(count++, 1, cut_core));
    end
    run_phase("extremes, large cut", 1'b0, 1, 3);
    cut_core = 24'd0;
    for (int n = 0; n < 30; n++) begin
      jobs.push_back(made_job(count++, 1, cut_core));
    end
    run_phase("extremes, zero cut", 1'b0, 1, 3);

    // Empty jobs only, with the queue filled behind a stalled result
    for (int n = 0; n < 12; n++) begin
      jobs.push_back(empty_job(count++));
    end
    run_phase("empties, stalled", 1'b0, 3, 0);

    // Lanes walking track candidates, against the model
    cut_core = 24'd3;
    for (int n = 0; n < 10; n++) begin
      jobs.push_back(track_job(count++, cut_core));
    end
    run_phase("tracks, ready", 1'b1, 0, 0);
    for (int n = 0; n < 12; n++) begin
      if ($urandom_range(3) == 0) begin
        jobs.push_back(empty_job(count++));
      end else begin
        jobs.push_back(track_job(count++, cut_core));
      end
    end
    run_phase("tracks with empties, random stalls", 1'b1, 1, 0);
    cut_core = 24'd100000;
    for (int n = 0; n < 6; n++) begin
      jobs.push_back(track_job(count++, cut_core));
    end
    run_phase("tracks, large cut", 1'b1, 2, 0);

    $display("merge bench: last set to res_valid at most %0d cycles", latency_worst);
    if (errors == 0) begin
      $display("MERGE TEST PASS");
    end else begin
      $display("MERGE TEST FAIL");
      $error("merge bench failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $error("watchdog expired");
    $finish;
  end

endmodule
