// Pattern lane

module lrr_lane #(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // tables and set start
  input  logic [36*26-1:0]         table_read,
  input  logic [36*26-1:0]         table_fill,
  input  logic                     set_switch,
  input  logic                     set_next_valid,
  input  logic [3:0]               set_next_index,
  // Each lane takes only its own slice of the start state
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*8*31-1:0]    start_y,
  input  logic [LANES*35-1:0]      start_chi2,
  /* verilator lint_on UNUSEDSIGNAL */

  // own best, the top packs lane LANE into bit LANE and slice LANE of the buses
  output logic                     lane_done,
  output logic [34:0]              lane_best_chi2,
  output logic [7:0]               lane_best_signs
);

  // Gray index range of this lane
  localparam int FULL_FIRST = (LANE * 256) / LANES;
  localparam int FULL_LAST  = ((LANE + 1) * 256) / LANES - 1;
  localparam int DROP_FIRST = (LANE * 128) / LANES;
  localparam int DROP_LAST  = ((LANE + 1) * 128) / LANES - 1;

  localparam logic [8:0] FULL_AHEAD = 9'(FULL_FIRST + 2);
  localparam logic [8:0] DROP_AHEAD = 9'(DROP_FIRST + 2);
  localparam logic [8:0] FULL_STOP  = 9'(FULL_LAST + 1);
  localparam logic [8:0] DROP_STOP  = 9'(DROP_LAST + 1);

  localparam logic [7:0] FULL_GRAY  = 8'(FULL_FIRST ^ (FULL_FIRST >> 1));
  localparam logic [7:0] DROP_GRAY  = 8'(DROP_FIRST ^ (DROP_FIRST >> 1));

  // Return the table entry T_ik of a packed table
  function automatic logic [25:0] entry(input logic [36*26-1:0] table_bits, input int i, input int k);
    int row;
    int column;
    row    = (i <= k) ? i : k;
    column = (i <= k) ? k : i;
    return table_bits[(8 * row - row * (row - 1) / 2 + (column - row)) * 26 +: 26];
  endfunction

  // Select column k of a table by a one-hot hit mask
  function automatic logic [8*26-1:0] column_of(input logic [36*26-1:0] table_bits, input logic [7:0] hit);
    logic [8*26-1:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++) begin
        result[i*26 +: 26] |= {26{hit[k]}} & entry(table_bits, i, k);
      end
    end
    return result;
  endfunction

  // Select the diagonal entry T_kk by a one-hot hit mask
  function automatic logic [25:0] diagonal_of(input logic [36*26-1:0] table_bits, input logic [7:0] hit);
    logic [25:0] result;
    result = '0;
    for (int k = 0; k < 8; k++) begin
      result |= {26{hit[k]}} & entry(table_bits, k, k);
    end
    return result;
  endfunction

  // Map one-hot Gray bits to one-hot hits; in drop-one set j, Gray bit n is hit n + (n >= j)
  function automatic logic [7:0] hits_of(input logic [7:0] gray_bits, input logic full, input logic [2:0] dropped);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      if (full || i < int'(dropped)) begin
        result[i] = gray_bits[i];
      end else if (i == int'(dropped)) begin
        result[i] = 1'b0;
      end else begin
        result[i] = gray_bits[i-1];
      end
    end
    return result;
  endfunction

  // Return the Gray bit flipped on the way to index g as a one-hot mask
  function automatic logic [7:0] flip_of(input logic [7:0] index);
    return index & ~(index - 8'd1);
  endfunction

  // Lane state
  logic                 walking;
  logic                 full;
  logic [2:0]           dropped;
  logic [8:0]           ahead;
  logic [7:0]           pattern;
  logic [8*31-1:0]      y;
  logic signed [34:0]   chi2;
  logic [7:0]           flip_hit;
  logic [7:0]           next_hit;
  logic [8*26-1:0]      column;
  logic [25:0]          diagonal;
  logic                 back;
  logic signed [34:0]   best_chi2;
  logic [7:0]           best_signs;

  // Gate the lane clock
  logic gated_clk;

  lrr_clock_gate u_gate (
    .clk         (clk),
    .enable      (walking | set_switch),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Decode the set that starts at the switch
  logic       start_full;
  logic [2:0] start_dropped;
  logic [7:0] start_pattern;
  logic [7:0] start_flip;
  logic [7:0] start_next;

  assign start_full    = (set_next_index == 4'd0);
  assign start_dropped = 3'(set_next_index - 4'd1);
  assign start_pattern = start_full ? FULL_GRAY : hits_of(DROP_GRAY, 1'b0, start_dropped);
  assign start_flip    = hits_of(start_full ? flip_of(8'(FULL_FIRST + 1)) : flip_of(8'(DROP_FIRST + 1)),
                                 start_full, start_dropped);
  assign start_next    = hits_of(start_full ? flip_of(FULL_AHEAD[7:0]) : flip_of(DROP_AHEAD[7:0]),
                                 start_full, start_dropped);

  // Flip the hit of the registered column. The column is stored inverted when it is subtracted, so
  // only the carry into each y adder waits on the direction.
  logic [30:0]        y_flip;
  logic [34:0]        twice_y;
  logic [34:0]        chi2_step;
  logic [8*31-1:0]    y_next;
  logic signed [34:0] chi2_next;

  always_comb begin
    y_flip = '0;
    for (int k = 0; k < 8; k++) begin
      y_flip |= {31{flip_hit[k]}} & y[k*31 +: 31];
    end
    twice_y   = {{3{y_flip[30]}}, y_flip, 1'b0};
    chi2_step = back ? twice_y : ~twice_y;
    chi2_next = chi2 + {{9{diagonal[25]}}, diagonal} + chi2_step + {34'd0, ~back};
    for (int i = 0; i < 8; i++) begin
      y_next[i*31 +: 31] = y[i*31 +: 31] + {{5{column[i*26+25]}}, column[i*26 +: 26]} + {30'd0, ~back};
    end
  end

  // Step to the next index of the walk
  logic [8:0] stop;

  assign stop = full ? FULL_STOP : DROP_STOP;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
    end else if (set_switch) begin
      walking <= set_next_valid;
    end else begin
      walking <= (ahead != stop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (set_switch) begin
      if (set_next_valid) begin
        full       <= start_full;
        dropped    <= start_dropped;
        ahead      <= start_full ? FULL_AHEAD : DROP_AHEAD;
        pattern    <= start_pattern;
        y          <= start_y[LANE*8*31 +: 8*31];
        chi2       <= start_chi2[LANE*35 +: 35];
        best_chi2  <= start_chi2[LANE*35 +: 35];
        best_signs <= start_pattern;
        flip_hit   <= start_flip;
        next_hit   <= start_next;
        column     <= column_of(table_fill, start_flip) ^ {8*26{!(|(start_pattern & start_flip))}};
        diagonal   <= diagonal_of(table_fill, start_flip);
        back       <= |(start_pattern & start_flip);
      end
    end else begin
      ahead      <= ahead + 9'd1;
      pattern    <= pattern ^ flip_hit;
      y          <= y_next;
      chi2       <= chi2_next;
      flip_hit   <= next_hit;
      next_hit   <= hits_of(flip_of(ahead[7:0] + 8'd1), full, dropped);
      column     <= column_of(table_read, next_hit) ^ {8*26{!(|(pattern & next_hit))}};
      diagonal   <= diagonal_of(table_read, next_hit);
      back       <= |(pattern & next_hit);
      if (chi2 < best_chi2) begin
        best_chi2  <= chi2;
        best_signs <= pattern;
      end
    end
  end

  // Report the best including the pattern held now
  assign lane_done       = !walking;
  assign lane_best_chi2  = (chi2 < best_chi2) ? chi2 : best_chi2;
  assign lane_best_signs = (chi2 < best_chi2) ? pattern : best_signs;

endmodule
