// Reciprocal divider

module lrr_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [30:0] divisor,
  output logic        done,
  output logic [28:0] quotient
);

  logic        busy;
  logic [3:0]  count;
  logic [30:0] remainder;
  logic [30:0] divisor_q;
  logic [32:0] divisor_triple;
  logic [28:0] digits;
  logic [32:0] shifted;
  // Only the sign and the low bits of a difference are read, because a
  // difference that is not negative is below the divisor
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] less_one;
  logic [33:0] less_two;
  logic [33:0] less_three;
  /* verilator lint_on UNUSEDSIGNAL */

  // Compare four times the remainder with one to three divisors
  assign shifted    = {remainder, 2'b00};
  assign less_one   = {1'b0, shifted} - {3'b000, divisor_q};
  assign less_two   = {1'b0, shifted} - {2'b00, divisor_q, 1'b0};
  assign less_three = {1'b0, shifted} - {1'b0, divisor_triple};

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      busy  <= 1'b0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        count <= 4'd15;
        busy  <= 1'b1;
      end else if (busy) begin
        count <= count - 4'd1;
        if (count == 4'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Start from 2^22, which gives floor(2^52 / divisor) after fifteen radix-4
  // digits; the first digit is always below 2 since the divisor is at least 2^24
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q      <= divisor;
      divisor_triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      remainder      <= 31'(1 << 22);
      digits         <= '0;
    end else if (busy) begin
      if (!less_three[33]) begin
        remainder <= less_three[30:0];
        digits    <= {digits[26:0], 2'd3};
      end else if (!less_two[33]) begin
        remainder <= less_two[30:0];
        digits    <= {digits[26:0], 2'd2};
      end else if (!less_one[33]) begin
        remainder <= less_one[30:0];
        digits    <= {digits[26:0], 2'd1};
      end else begin
        remainder <= shifted[30:0];
        digits    <= {digits[26:0], 2'd0};
      end
    end
  end

  assign quotient = digits;

endmodule
