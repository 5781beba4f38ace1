// Pipelined setup multiplier

module lrr_multiplier (
  input  logic               clk,
  input  logic signed [35:0] a,
  input  logic signed [29:0] b,
  input  logic        [63:0] addend,
  input  logic               negate,
  output logic        [63:0] result
);

  logic signed [35:0] a_q;
  logic signed [29:0] b_q;
  logic               negate_q;
  logic        [63:0] product;
  logic        [63:0] addend_q;

  // Register the operands
  always_ff @(posedge clk) begin
    a_q      <= a;
    b_q      <= b;
    negate_q <= negate;
  end

  // Form the whole product in one cycle, inverted for a downdate; the sum is
  // taken modulo 2^64
  always_ff @(posedge clk) begin
    product  <= 64'(a_q * b_q) ^ {64{negate_q}};
    addend_q <= addend;
  end

  // Add the product to the addend
  assign result = addend_q + product;

endmodule
