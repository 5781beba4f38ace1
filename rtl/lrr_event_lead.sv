// Event lead of the hit stream

module lrr_event_lead (
  input  logic clk,
  // The core reset is sampled as data here, for the lead's clear
  // verilator lint_off SYNCASYNCNET
  input  logic rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic hresetn,
  input  logic test_mode,

  // ends of events at the ports
  input  logic hit_valid,
  input  logic hit_ready,
  input  logic hit_last,
  input  logic cand_valid,
  input  logic cand_ready,
  input  logic cand_last,

  // candidate input and event buffers
  input  logic       head_valid,
  input  logic       head_last,
  input  logic [3:0] distance,
  input  logic       read_closed,
  input  logic       next_closed,

  output logic hits_held,
  output logic cands_held,
  output logic head_passed
);

  logic              ahb_reset_n;
  logic              full_reset_n;
  logic              clear_n;
  logic              hit_done;
  logic              cand_done;
  logic              lead_low;
  logic              compare;
  logic signed [4:0] measured;
  logic signed [2:0] lead;
  logic signed [2:0] lead_now;
  logic signed [2:0] reload;

  // Synchronize hresetn to the core clock
  lrr_reset_sync u_ahb_reset (
    .clk       (clk),
    .rst_n     (hresetn),
    .test_mode (test_mode),
    .rst_n_out (ahb_reset_n)
  );

  // A core reset alone keeps the lead, because neither source restarts with it. The clear is taken from a
  // register, so that it lasts whole cycles. A reset that asserts close to an edge while the other is held
  // can still leave this register unresolved, and with it any lead, which the measurement below corrects.
  always_ff @(posedge clk) begin
    full_reset_n <= rst_n || ahb_reset_n;
  end

  // Clear with the core reset pin in test mode, as every other core_clk register
  assign clear_n = test_mode ? rst_n : full_reset_n;

  assign hit_done  = hit_valid && hit_ready && hit_last;
  assign cand_done = cand_valid && cand_ready && cand_last;

  // Read the unused codes -4 and -3 as -2
  assign lead_low = lead[2] && !(lead[1] && lead[0]);
  assign lead_now = lead_low ? -3'sd2 : lead;

  // Measure the lead whenever the head meets a closed buffer at a distance that the streams can have
  // within the rules. The hit stream has then completed the read buffer's event, and the next one if the
  // other buffer holds it or closes now. The candidate stream has completed the events before the head's,
  // and the head's own if the beat is its last.
  assign compare  = head_valid && read_closed && ($signed(distance) >= -4'sd3) && ($signed(distance) <= 4'sd4);
  assign measured = 5'(next_closed || hit_done) + 5'(!head_last) - 5'($signed(distance));

  // Keep a measured lead beyond the range at its end, where it holds the stream that is ahead
  always_comb begin
    if (measured > 5'sd3) begin
      reload = 3'sd3;
    end else if (measured < -5'sd2) begin
      reload = -3'sd2;
    end else begin
      reload = measured[2:0];
    end
  end

  // Count hit events minus candidate events, from -2 to 3, and set the count to the measured lead
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      lead <= 3'sd0;
    end else if (compare) begin
      lead <= reload;
    end else if (hit_done && !cand_done) begin
      lead <= lead_now + 3'sd1;
    end else if (cand_done && !hit_done && !lead_low) begin
      lead <= lead_now - 3'sd1;
    end else begin
      lead <= lead_now;
    end
  end

  // Hold the hit stream three events ahead and the candidate stream two events ahead. With both buffers
  // waiting for a candidate the hits cannot go on, so the candidates are let in whatever the lead says.
  assign hits_held  = lead == 3'sd3;
  assign cands_held = lead_low && !(read_closed && next_closed);

  // The hit stream has completed the event of the beat in the input register: the candidate stream has
  // completed the events before it, and the beat's own when it is the last, so the lead is at least 1, or
  // at least 0 for a last beat
  assign head_passed = head_valid && !lead_now[2] && (lead_now != 3'sd0 || head_last);

endmodule
