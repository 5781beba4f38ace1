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
  logic        [48:0] high_part;
  logic        [51:0] low_part;
  logic               negate_p;
  logic        [63:0] high_term;
  logic        [63:0] low_term;
  logic        [63:0] addend_q;

  // Register the operands
  always_ff @(posedge clk) begin
    a_q      <= a;
    b_q      <= b;
    negate_q <= negate;
  end

  // Split b into two slices so that each part product closes in one cycle,
  // and invert them here for a downdate; the sum is taken modulo 2^64, so the
  // high part keeps only the bits below 2^64
  always_ff @(posedge clk) begin
    high_part   <= 49'(a_q * $signed(b_q[29:15])) ^ {49{negate_q}};
    low_part    <= 52'(a_q * $signed({1'b0, b_q[14:0]})) ^ {52{negate_q}};
    negate_p    <= negate_q;
    addend_q    <= addend;
  end

  // Add the parts to the addend
  assign high_term   = {high_part, {15{negate_p}}};
  assign low_term    = {{12{low_part[51]}}, low_part};
  assign result      = addend_q + high_term + low_term;

endmodule
