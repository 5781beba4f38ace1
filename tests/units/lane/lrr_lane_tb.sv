// Lane unit testbench

module lrr_lane_tb;

  import lrr_model_pkg::*;

  parameter int LANES = 4;
  parameter int TRIALS = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Stimulus of the setup side
  logic [36*26-1:0]      table_read;
  logic [36*26-1:0]      table_fill;
  logic                  set_switch;
  logic                  set_next_valid;
  logic [3:0]            set_next_index;
  logic [LANES*8*31-1:0] start_y;
  logic [LANES*35-1:0]   start_chi2;
  logic                  scan_en;
  logic [LANES-1:0]      lane_done;
  logic [LANES*35-1:0]   lane_best_chi2;
  logic [LANES*8-1:0]    lane_best_signs;

  // Bench view of the set being walked
  lrr_table_t walk_table;
  int         walk_set;
  bit         walk_active;
  int         walk_cycle;
  int         errors;
  int         checked_patterns;
  int         closed_patterns;
  bit         walk_exact;

  // Load the read bank at the switch
  always @(posedge clk) begin
    if (set_switch) begin
      table_read <= table_fill;
    end
  end

  // Instantiate the lanes and check each visited pattern against the closed form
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
      .lane_done       (lane_done[L]),
      .lane_best_chi2  (lane_best_chi2[L*35 +: 35]),
      .lane_best_signs (lane_best_signs[L*8 +: 8])
    );

    // Follow the walk step by step as the model does
    logic [7:0]         follow_x;
    logic signed [30:0] follow_y [8];
    logic signed [34:0] follow_chi2;
    int                 follow_index;

    always @(negedge clk) begin
      int first;
      int last;
      int index;
      logic [7:0] expect_signs;
      logic signed [34:0] closed_chi2;
      logic signed [30:0] closed_y [8];
      if (walk_active) begin
        first = lrr_lane_first(walk_set, L, LANES);
        last  = lrr_lane_last(walk_set, L, LANES);
        index = first + walk_cycle;
        if (index > last) begin
          index = last;
        end
        if (walk_cycle == 0) begin
          follow_x = lrr_gray_signs(walk_set, first);
          lrr_start_state(walk_table, walk_set, L, LANES, follow_y, follow_chi2);
          follow_index = first;
        end
        while (follow_index < index) begin
          follow_index++;
          lrr_flip(walk_table, lrr_gray_hit(walk_set, lowest_set_bit(follow_index)),
                   follow_x, follow_y, follow_chi2);
        end
        expect_signs = lrr_gray_signs(walk_set, index);
        if (u_lane.pattern !== expect_signs || follow_x !== expect_signs) begin
          $error("lane %0d set %0d cycle %0d: pattern %b, expected %b", L, walk_set, walk_cycle,
                 u_lane.pattern, expect_signs);
          errors++;
        end
        if (u_lane.chi2 !== follow_chi2) begin
          $error("lane %0d set %0d pattern %b: chi2 %0d, model walk %0d", L, walk_set,
                 u_lane.pattern, u_lane.chi2, follow_chi2);
          errors++;
        end
        for (int i = 0; i < 8; i++) begin
          if (u_lane.y[i*31 +: 31] !== follow_y[i]) begin
            $error("lane %0d set %0d pattern %b: y%0d %0d, model walk %0d", L, walk_set,
                   u_lane.pattern, i, $signed(u_lane.y[i*31 +: 31]), follow_y[i]);
            errors++;
          end
        end

        // Without wrap the walk must equal the closed form
        if (walk_exact) begin
          closed_chi2 = lrr_closed_chi2(walk_table, u_lane.pattern);
          lrr_closed_y(walk_table, u_lane.pattern, closed_y);
          if (u_lane.chi2 !== closed_chi2) begin
            $error("lane %0d set %0d pattern %b: chi2 %0d, closed form %0d", L, walk_set,
                   u_lane.pattern, u_lane.chi2, closed_chi2);
            errors++;
          end
          for (int i = 0; i < 8; i++) begin
            if (u_lane.y[i*31 +: 31] !== closed_y[i]) begin
              $error("lane %0d set %0d pattern %b: y%0d %0d, closed form %0d", L, walk_set,
                     u_lane.pattern, i, $signed(u_lane.y[i*31 +: 31]), closed_y[i]);
              errors++;
            end
          end
          closed_patterns++;
        end

        if (lane_done[L] !== (index == last)) begin
          $error("lane %0d set %0d index %0d: lane_done %b", L, walk_set, index, lane_done[L]);
          errors++;
        end
        checked_patterns++;
      end
    end
  end

  // Make a random table: full width, bounded so that nothing wraps, or tiny for ties
  function automatic lrr_table_t random_table(input int kind);
    lrr_table_t tab;
    for (int n = 0; n < 36; n++) begin
      case (kind)
        0:       tab.t[n] = 26'($urandom);
        1:       tab.t[n] = 26'($signed(20'($urandom)));
        default: tab.t[n] = 26'($urandom_range(2) - 1);
      endcase
    end
    for (int i = 0; i < 8; i++) begin
      case (kind)
        0:       tab.y0[i] = 31'($urandom);
        1:       tab.y0[i] = 31'($signed(26'($urandom)));
        default: tab.y0[i] = 31'($urandom_range(2) - 1);
      endcase
    end
    case (kind)
      0:       tab.c0 = 35'({$urandom, $urandom});
      1:       tab.c0 = 35'($signed(32'($urandom)));
      default: tab.c0 = 35'($urandom_range(4));
    endcase
    tab.theta[0] = $urandom;
    tab.theta[1] = $urandom;
    for (int n = 0; n < 16; n++) begin
      tab.steps[n] = $urandom;
    end
    tab.usable = 1'b1;
    return tab;
  endfunction

  // Make the nine tables of a random track candidate
  function automatic void candidate_tables(output lrr_table_t tabs [9]);
    int z [8];
    int w [8];
    logic [127:0] road;
    logic [79:0] radii;
    logic [127:0] positions;
    int masked;
    real offset;
    real slope;
    real track;
    int straw;
    masked = $urandom_range(11);
    for (int i = 0; i < 8; i++) begin
      z[i] = -28 + 8 * i + $urandom_range(2) - 1;
      w[i] = (i == masked) ? 0 : $urandom_range(7, 1);
    end
    road = lrr_make_road(z, w);
    offset = 8000.0 + $urandom_range(40000);
    slope = ($urandom_range(2000) - 1000.0) / 100.0;
    for (int i = 0; i < 8; i++) begin
      track = offset + slope * z[i];
      straw = int'(track / 512.0) * 512 + 256;
      if (i == 3 && $urandom_range(1)) begin
        track = track + 300.0;
      end
      positions[16*i +: 16] = 16'(straw);
      radii[10*i +: 10] = 10'(int'((track > straw) ? track - straw : straw - track));
    end
    tabs[0] = lrr_full_table(road, radii, positions);
    for (int j = 0; j < 8; j++) begin
      tabs[1 + j] = lrr_drop_table(road, radii, positions, j);
    end
  endfunction

  // Drive one switch, with the next set's table and start states or none
  task automatic switch_to(input bit valid, input int set_index, input lrr_table_t tab);
    logic signed [30:0] y [8];
    logic signed [34:0] chi2;
    set_switch     = 1'b1;
    set_next_valid = valid;
    set_next_index = 4'(set_index);
    if (valid) begin
      for (int n = 0; n < 36; n++) begin
        table_fill[n*26 +: 26] = tab.t[n];
      end
      for (int L = 0; L < LANES; L++) begin
        lrr_start_state(tab, set_index, L, LANES, y, chi2);
        for (int i = 0; i < 8; i++) begin
          start_y[(L*8 + i)*31 +: 31] = y[i];
        end
        start_chi2[L*35 +: 35] = chi2;
      end
    end
    @(posedge clk);
    #1;
    set_switch  = 1'b0;
    walk_active = valid;
    walk_set    = set_index;
    walk_table  = tab;
    walk_cycle  = 0;
    scramble();
  endtask

  // Put noise on the inputs that the lanes must ignore outside a switch
  task automatic scramble();
    set_next_valid = 1'($urandom);
    set_next_index = 4'($urandom);
    for (int n = 0; n < 36; n++) begin
      table_fill[n*26 +: 26] = 26'($urandom);
    end
    for (int n = 0; n < LANES * 8; n++) begin
      start_y[n*31 +: 31] = 31'($urandom);
    end
    for (int n = 0; n < LANES; n++) begin
      start_chi2[n*35 +: 35] = 35'({$urandom, $urandom});
    end
  endtask

  // Compare each lane's best with the model's walk
  task automatic check_bests();
    logic signed [34:0] expect_chi2;
    logic [7:0] expect_signs;
    for (int L = 0; L < LANES; L++) begin
      lrr_walk_lane(walk_table, walk_set, L, LANES, expect_chi2, expect_signs);
      if (lane_best_chi2[L*35 +: 35] !== expect_chi2 || lane_best_signs[L*8 +: 8] !== expect_signs) begin
        $error("lane %0d set %0d: best %0d %b, model %0d %b", L, walk_set,
               $signed(lane_best_chi2[L*35 +: 35]), lane_best_signs[L*8 +: 8],
               expect_chi2, expect_signs);
        errors++;
      end
    end
  endtask

  // Walk the nine sets of one table family, with optional idle cycles between sets
  task automatic walk_sets(input lrr_table_t tabs [9], input bit gaps);
    int cycles;
    int longest;
    for (int s = 0; s < 9; s++) begin
      switch_to(1'b1, s, tabs[s]);
      cycles = 1;
      longest = (lrr_set_size(s) + LANES - 1) / LANES;
      while (!(&lane_done)) begin
        @(posedge clk);
        #1;
        walk_cycle++;
        cycles++;
      end
      if (cycles != longest) begin
        $error("set %0d: all lanes done after %0d cycles, expected %0d", s, cycles, longest);
        errors++;
      end
      check_bests();
      if (gaps) begin
        repeat ($urandom_range(3)) begin
          @(posedge clk);
          #1;
          walk_cycle++;
          check_bests();
        end
      end
    end
  endtask

  initial begin
    lrr_table_t tabs [9];
    logic signed [34:0] held_chi2;
    errors = 0;
    checked_patterns = 0;
    closed_patterns = 0;
    walk_active = 1'b0;
    scan_en = 1'b0;
    set_switch = 1'b0;
    scramble();
    table_read = '0;
    $display("lane bench: LANES=%0d", LANES);
    repeat (3) @(posedge clk);
    #1;
    if (lane_done !== '1) begin
      $error("lane_done not high in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    // Walk full-width random tables, which wrap at the widths
    walk_exact = 1'b0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      for (int s = 0; s < 9; s++) begin
        tabs[s] = random_table(0);
      end
      walk_sets(tabs, trial % 2 == 1);
    end
    $display("wrapping tables: %0d patterns checked, %0d errors", checked_patterns, errors);

    // Walk bounded random tables and tables full of ties
    walk_exact = 1'b1;
    for (int trial = 0; trial < TRIALS; trial++) begin
      for (int s = 0; s < 9; s++) begin
        tabs[s] = random_table(1);
      end
      walk_sets(tabs, trial % 2 == 0);
    end
    $display("bounded tables: %0d patterns checked, %0d errors", checked_patterns, errors);
    for (int trial = 0; trial < TRIALS; trial++) begin
      for (int s = 0; s < 9; s++) begin
        tabs[s] = random_table(2);
      end
      walk_sets(tabs, 1'b0);
    end
    $display("tie tables: %0d patterns checked, %0d errors", checked_patterns, errors);

    // Walk the tables of track candidates
    for (int trial = 0; trial < TRIALS; trial++) begin
      candidate_tables(tabs);
      walk_sets(tabs, trial % 2 == 0);
    end
    $display("candidate tables: %0d patterns checked, %0d errors", checked_patterns, errors);

    // Go idle and hold the best
    switch_to(1'b0, 0, tabs[0]);
    held_chi2 = lane_best_chi2[34:0];
    repeat (5) @(posedge clk);
    #1;
    if (lane_done !== '1 || lane_best_chi2[34:0] !== held_chi2) begin
      $error("idle lanes changed: done %b", lane_done);
      errors++;
    end

    // Restart after idle
    candidate_tables(tabs);
    walk_sets(tabs, 1'b1);
    switch_to(1'b0, 0, tabs[0]);

    $display("lane bench: %0d patterns checked, %0d of them against the closed form, %0d errors",
             checked_patterns, closed_patterns, errors);
    if (errors == 0) begin
      $display("LANE TEST PASS");
    end else begin
      $display("LANE TEST FAIL");
      $error("lane bench failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $error("watchdog expired");
    $finish;
  end

endmodule
