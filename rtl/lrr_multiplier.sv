// Pipelined setup multiplier

module lrr_multiplier (
  input  logic               clk,
  input  logic signed [35:0] a,
  input  logic signed [29:0] b,
  input  logic signed [35:0] source,
  input  logic        [3:0]  shift,
  input  logic               round,
  input  logic               negate,
  output logic        [63:0] result
);

  logic signed [35:0] a_q;
  logic signed [29:0] b_q;
  logic signed [35:0] source_q;
  logic        [3:0]  shift_q;
  logic               round_q;
  logic               negate_q;
  logic        [43:0] high_part;
  logic        [45:0] middle_part;
  logic        [45:0] low_part;
  logic               negate_p;
  logic        [63:0] high_term;
  logic        [63:0] middle_term;
  logic        [63:0] low_term;
  logic        [63:0] addend;
  logic        [63:0] addend_q;

  // Register the operands
  always_ff @(posedge clk) begin
    a_q      <= a;
    b_q      <= b;
    source_q <= source;
    shift_q  <= shift;
    round_q  <= round;
    negate_q <= negate;
  end

  // Place the rounding constant, and for a downdate the source above it:
  // src 2^s + 2^(s-1) + 2 less the product, with -x = ~high + ~middle + ~low + 3,
  // gives src - floor((x + 2^(s-1)) / 2^s) in bits s and up; every s is at
  // least 3, so the three parts never overlap
  function automatic logic [63:0] place(input logic signed [35:0] value, input logic subtract,
                                        input logic half, input int s);
    if (subtract) begin
      return (64'(value) << s) | (64'd1 << (s - 1)) | 64'd2;
    end
    return half ? (64'd1 << (s - 1)) : 64'd0;
  endfunction

  always_comb begin
    case (shift_q)
      4'd0:    addend = place(source_q, negate_q, round_q, 3);
      4'd1:    addend = place(source_q, negate_q, round_q, 11);
      4'd2:    addend = place(source_q, negate_q, round_q, 19);
      4'd3:    addend = place(source_q, negate_q, round_q, 27);
      4'd4:    addend = place(source_q, negate_q, round_q, 8);
      4'd5:    addend = place(source_q, negate_q, round_q, 16);
      4'd6:    addend = place(source_q, negate_q, round_q, 20);
      4'd7:    addend = place(source_q, negate_q, round_q, 24);
      4'd8:    addend = place(source_q, negate_q, round_q, 28);
      default: addend = place(source_q, negate_q, round_q, 32);
    endcase
  end

  // Split b into three slices so that each part product closes in one cycle,
  // and invert them here for a downdate; the sum is taken modulo 2^64, so the
  // high part keeps only the bits below 2^64
  always_ff @(posedge clk) begin
    high_part   <= 44'(a_q * $signed(b_q[29:20])) ^ {44{negate_q}};
    middle_part <= 46'(a_q * $signed({1'b0, b_q[19:10]})) ^ {46{negate_q}};
    low_part    <= 46'(a_q * $signed({1'b0, b_q[9:0]})) ^ {46{negate_q}};
    negate_p    <= negate_q;
    addend_q    <= addend;
  end

  // Add the parts to the addend
  assign high_term   = {high_part, {20{negate_p}}};
  assign middle_term = {{8{middle_part[45]}}, middle_part, {10{negate_p}}};
  assign low_term    = {{18{low_part[45]}}, low_part};
  assign result      = addend_q + high_term + middle_term + low_term;

endmodule
