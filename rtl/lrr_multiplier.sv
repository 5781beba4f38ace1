// Pipelined setup multiplier

module lrr_multiplier (
  input  logic               clk,
  input  logic signed [35:0] a,
  input  logic signed [29:0] b,
  input  logic        [63:0] addend,
  input  logic               negate,
  output logic        [63:0] result
);

  logic signed [48:0] product_high;
  logic signed [50:0] product_low;
  logic        [63:0] addend_q;
  logic               negate_q;
  logic        [63:0] high_term;
  logic        [63:0] low_term;

  // Split b so that each half product closes in one cycle, and keep the high
  // half modulo 2^49 because the sum is taken modulo 2^64
  always_ff @(posedge clk) begin
    product_high <= a * $signed(b[29:15]);
    product_low  <= a * $signed({1'b0, b[14:0]});
    addend_q     <= addend;
    negate_q     <= negate;
  end

  // Add both halves to the addend, inverted for a downdate
  assign high_term = {product_high, 15'b0} ^ {64{negate_q}};
  assign low_term  = {{13{product_low[50]}}, product_low} ^ {64{negate_q}};
  assign result    = addend_q + high_term + low_term;

endmodule
