// Lane walk count proof

module lane_ahead_check (
  input logic       walking,
  input logic       set_switch,
  input logic       scan_en,
  input logic [8:0] ahead,
  input logic [8:0] stop
);

  // Check the count while the walk reads it
  always_comb begin
    if (walking) begin
      assert (ahead <= stop);
    end
    if ((walking || scan_en) && !set_switch) begin
      assert (!ahead[8]);
    end
  end

endmodule

bind lrr_lane lane_ahead_check u_ahead_check (.*);

module lane_ahead_top #(
  parameter int LANE       = 2,
  parameter bit FUNCTIONAL = 1
) (
  input logic              clk,
  input logic              rst_n,
  input logic              scan_en,
  input logic [36*26-1:0]  table_read,
  input logic [36*26-1:0]  table_fill,
  input logic              set_switch,
  input logic              set_next_valid,
  input logic [3:0]        set_next_index,
  input logic [4*8*31-1:0] start_y,
  input logic [4*35-1:0]   start_chi2
);

  // Hold reset until the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Hold scan_en low, as in functional use
  always_comb begin
    if (FUNCTIONAL) begin
      assume (!scan_en);
    end
  end

  lrr_lane #(
    .LANES (4),
    .LANE  (LANE)
  ) u_lane (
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
    .lane_done       (),
    .lane_best_chi2  (),
    .lane_best_signs ()
  );

endmodule
