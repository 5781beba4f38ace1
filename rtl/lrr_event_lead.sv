// Event lead of the hit stream

module lrr_event_lead (
  input  logic clk,
  // The core reset is sampled as data here, for the lead's clear
  // verilator lint_off SYNCASYNCNET
  input  logic rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic hresetn,

  // ends of events at the ports
  input  logic hit_valid,
  input  logic hit_ready,
  input  logic hit_last,
  input  logic cand_valid,
  input  logic cand_ready,
  input  logic cand_last,

  output logic hits_held,
  output logic cands_held
);

  logic       ahb_reset_n;
  logic       full_reset_n;
  logic       hit_done;
  logic       cand_done;
  logic [2:0] lead;

  // Synchronize hresetn to the core clock
  lrr_sync u_ahb_reset (
    .clk   (clk),
    .rst_n (hresetn),
    .d     (1'b1),
    .q     (ahb_reset_n)
  );

  // A core reset alone keeps the lead, because neither source restarts with it. The clear is taken from a
  // register, so that resets that meet at a clock edge clear every bit or none.
  always_ff @(posedge clk) begin
    full_reset_n <= rst_n || ahb_reset_n;
  end

  assign hit_done  = hit_valid && hit_ready && hit_last;
  assign cand_done = cand_valid && cand_ready && cand_last;

  // Count hit events minus candidate events in a Johnson code: 000, 001, 011 and 111 for 0 to 3,
  // 100 and 110 for -1 and -2
  always_ff @(posedge clk or negedge full_reset_n) begin
    if (!full_reset_n) begin
      lead <= 3'b000;
    end else if (hit_done && !cand_done) begin
      lead <= {lead[1:0], !lead[2]};
    end else if (cand_done && !hit_done) begin
      lead <= {!lead[0], lead[2:1]};
    end
  end

  // Hold the hit stream three events ahead and the candidate stream two events ahead
  assign hits_held  = lead[2] && lead[0];
  assign cands_held = lead[1] && !lead[0];

endmodule
