// Full-set c0 write proof

module setup_c0_check (
  input logic work_clk,
  input logic c0_stage,
  input logic first_half,
  input logic c0_read
);

  // Track whether the last c0 stage at the store clock was a first half
  logic half_last = 1'b0;

  always_ff @(posedge work_clk) begin
    if (c0_stage) begin
      half_last <= first_half;
    end
  end

  // Check that the drop-one downdate never takes c0 after a first half
  always_comb begin
    if (c0_read) begin
      assert (!half_last);
    end
  end

endmodule

bind lrr_setup setup_c0_check u_c0_check (
  .work_clk   (work_clk),
  .c0_stage   (stage_op == OP_FULL_C0),
  .first_half (!stage_t[0]),
  .c0_read    (operand_op == OP_DROP_TC)
);

module setup_c0_top (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         rec_road_valid,
  input logic         rec_valid,
  input logic         rec_empty,
  input logic [3:0]   rec_event,
  input logic [7:0]   rec_road,
  input logic         rec_last,
  input logic [127:0] rec_road_word,
  input logic [79:0]  rec_radius,
  input logic [127:0] rec_position,
  input logic         job_ready,
  input logic [3:0]   lane_done,
  input logic         merge_hold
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

  lrr_setup #(
    .LANES (4)
  ) u_setup (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rec_road_valid (rec_road_valid),
    .rec_valid      (rec_valid),
    .rec_empty      (rec_empty),
    .rec_event      (rec_event),
    .rec_road       (rec_road),
    .rec_last       (rec_last),
    .rec_road_word  (rec_road_word),
    .rec_radius     (rec_radius),
    .rec_position   (rec_position),
    .rec_release    (),
    .job_push       (),
    .job_ready      (job_ready),
    .job_event      (),
    .job_road       (),
    .job_last       (),
    .job_empty      (),
    .job_reference  (),
    .table_read     (),
    .table_fill     (),
    .set_switch     (),
    .set_next_valid (),
    .set_next_index (),
    .start_y        (),
    .start_chi2     (),
    .set_usable     (),
    .set_theta      (),
    .set_steps      (),
    .lane_done      (lane_done),
    .merge_hold     (merge_hold),
    .core_busy      ()
  );

endmodule
