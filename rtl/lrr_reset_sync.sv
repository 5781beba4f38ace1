// Reset synchronizer

module lrr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic held_n;

  // Assert at once, release after two clk edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta   <= 1'b0;
      held_n <= 1'b0;
    end else begin
      meta   <= 1'b1;
      held_n <= meta;
    end
  end

  // Bypass in test mode so the reset pin acts directly
  assign rst_n_out = test_mode ? rst_n : held_n;

endmodule
