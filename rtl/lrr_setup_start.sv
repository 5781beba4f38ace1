// Lane start states

module lrr_setup_start #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       step_valid,
  input  logic [2:0]                 step_column,
  input  logic [3:0]                 set_index,
  input  logic [36*26-1:0]           table_fill,
  input  logic [8*31-1:0]            y0,
  input  logic [34:0]                c0,
  output logic [(LANES-1)*8*31-1:0]  start_y,
  output logic [(LANES-1)*35-1:0]    start_chi2
);

  localparam int OTHERS = LANES - 1;

  // Return the first pattern of a lane as a hit mask
  function automatic logic [7:0] first_pattern(input int lane, input int set);
    int first;
    logic [7:0] gray;
    logic [7:0] hits;
    first = (set == 0) ? (lane * 256) / LANES : (lane * 128) / LANES;
    gray  = 8'(first ^ (first >> 1));
    hits  = '0;
    for (int n = 0; n < 8; n++) begin
      if (set == 0) begin
        hits[n] = gray[n];
      end else if (n < 7) begin
        hits[(n < set - 1) ? n : n + 1] = gray[n];
      end
    end
    return hits;
  endfunction

  function automatic int entry_index(input int i, input int k);
    int row;
    int column;
    row    = (i <= k) ? i : k;
    column = (i <= k) ? k : i;
    return 8 * row - row * (row - 1) / 2 + (column - row);
  endfunction

  // Count the hits of a lane's first pattern, at most over the sets
  function automatic int lane_terms(input int lane);
    int most;
    int count;
    most = 0;
    for (int set = 0; set < 9; set++) begin
      count = 0;
      for (int n = 0; n < 8; n++) begin
        count += int'(first_pattern(lane, set)[n]);
      end
      if (count > most) begin
        most = count;
      end
    end
    return most;
  endfunction

  function automatic int all_terms();
    int most;
    most = 1;
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_terms(lane) > most) begin
        most = lane_terms(lane);
      end
    end
    return most;
  endfunction

  localparam int TERMS = all_terms();

  // Return the layer of hit p of a first pattern, and whether there is one
  function automatic logic [3:0] term_layer(input int lane, input int set, input int p);
    logic [7:0] hits;
    int seen;
    hits = first_pattern(lane, set);
    seen = 0;
    for (int n = 0; n < 8; n++) begin
      if (hits[n]) begin
        if (seen == p) begin
          return {1'b1, 3'(n)};
        end
        seen++;
      end
    end
    return 4'd0;
  endfunction

  logic [3:0]        set_q;
  logic [7:0]        mask_q [OTHERS];
  logic [3:0]        layer_q [OTHERS][TERMS];
  logic [25:0]       column [8];
  logic [25:0]       column_q [8];
  logic              valid_p2;
  logic              valid_p3;
  logic              valid_p4;
  logic [2:0]        column_p2;
  logic              first_p2;
  logic              first_p3;
  logic              first_p4;
  logic              last_p2;
  logic              last_p3;
  logic              last_p4;
  logic signed [28:0] dot_low [OTHERS];
  logic signed [28:0] dot_high [OTHERS];
  logic signed [28:0] dot_low_q [OTHERS];
  logic signed [28:0] dot_high_q [OTHERS];
  logic signed [34:0] term_q [OTHERS];
  logic signed [34:0] y_k [OTHERS];
  logic signed [30:0] y_q [OTHERS][8];
  logic signed [34:0] chi2_q [OTHERS];
  logic signed [30:0] y0_k;
  logic [OTHERS-1:0]  taken_k;

  // Look up the first pattern of every lane but lane 0 for this set from a
  // copy of the set index, which is steady for some cycles before the first
  // step; the lookup after the register lets synthesis see which layers a
  // lane can take
  always_ff @(posedge clk) begin
    set_q <= set_index;
  end

  always_comb begin
    for (int lane = 1; lane < LANES; lane++) begin
      mask_q[lane-1] = '0;
      for (int p = 0; p < TERMS; p++) begin
        layer_q[lane-1][p] = '0;
      end
      for (int set = 0; set < 9; set++) begin
        if (int'(set_q) == set) begin
          mask_q[lane-1] = first_pattern(lane, set);
          for (int p = 0; p < TERMS; p++) begin
            layer_q[lane-1][p] = term_layer(lane, set, p);
          end
        end
      end
    end
  end

  // Select column k of the fill bank
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      column[i] = '0;
      for (int k = 0; k < 8; k++) begin
        if (int'(step_column) == k) begin
          column[i] = table_fill[entry_index(i, k)*26 +: 26];
        end
      end
    end
  end

  // Sum the column entries of each lane's hits in two halves; a lane takes
  // only as many terms as its first patterns have hits
  always_comb begin
    for (int lane = 0; lane < OTHERS; lane++) begin
      dot_low[lane]  = '0;
      dot_high[lane] = '0;
      for (int p = 0; p < TERMS; p++) begin
        if (p < lane_terms(lane + 1) && layer_q[lane][p][3]) begin
          if (p < (lane_terms(lane + 1) + 1) / 2) begin
            dot_low[lane] = dot_low[lane] + 29'(signed'(column_q[layer_q[lane][p][2:0]]));
          end else begin
            dot_high[lane] = dot_high[lane] + 29'(signed'(column_q[layer_q[lane][p][2:0]]));
          end
        end
      end
    end
  end


  always_comb begin
    for (int lane = 0; lane < OTHERS; lane++) begin
      y_k[lane] = 35'(y0_k) - 35'(dot_low_q[lane]) - 35'(dot_high_q[lane]);
    end
  end

  always_ff @(posedge clk) begin
    // Stage 1 registers the column
    column_q  <= column;
    valid_p2  <= step_valid;
    column_p2 <= step_column;
    first_p2  <= (step_column == 3'd0);
    last_p2   <= (step_column == 3'd7);

    // Stage 2 registers the masked sums with y0_k and x_k
    dot_low_q  <= dot_low;
    dot_high_q <= dot_high;
    y0_k       <= signed'(y0[column_p2*31 +: 31]);
    for (int lane = 0; lane < OTHERS; lane++) begin
      taken_k[lane] <= mask_q[lane][column_p2];
    end
    valid_p3  <= valid_p2;
    first_p3  <= first_p2;
    last_p3   <= last_p2;

    // Stage 3 shifts y_k into the lane's y registers, which hold the columns
    // in order after the last step, and forms the chi-square term
    // x_k (y0_k + y_k), with y_k unwrapped so that the chi-square wraps only at
    // its own width
    for (int lane = 0; lane < OTHERS; lane++) begin
      if (valid_p3) begin
        for (int i = 0; i < 7; i++) begin
          y_q[lane][i] <= y_q[lane][i+1];
        end
        y_q[lane][7] <= 31'(y_k[lane]);
      end
      term_q[lane] <= taken_k[lane] ? 35'(y0_k) + y_k[lane] : '0;
    end
    valid_p4 <= valid_p3;
    first_p4 <= first_p3;
    last_p4  <= last_p3;

    // Stage 4 accumulates the terms and adds c0 with the last one, so that
    // c0 may arrive after the pass has started
    if (valid_p4) begin
      for (int lane = 0; lane < OTHERS; lane++) begin
        chi2_q[lane] <= (first_p4 ? 35'sd0 : chi2_q[lane]) - term_q[lane] + (last_p4 ? signed'(c0) : 35'sd0);
      end
    end
  end

  // Pack the outputs
  always_comb begin
    for (int lane = 0; lane < OTHERS; lane++) begin
      start_chi2[lane*35 +: 35] = chi2_q[lane];
      for (int i = 0; i < 8; i++) begin
        start_y[(lane*8+i)*31 +: 31] = y_q[lane][i];
      end
    end
  end

endmodule
