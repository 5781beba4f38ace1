// Candidate input

module lrr_cand_in (
  input  logic        clk,
  input  logic        rst_n,

  // candidate stream
  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [3:0]  cand_event,
  input  logic [7:0]  cand_road,
  input  logic [71:0] cand_hits,
  input  logic        cand_last,
  input  logic        cand_empty,

  input  logic        run_core,
  input  logic        cands_held,
  input  logic        hits_held,
  input  logic        head_passed,

  // event buffers
  input  logic        read_pointer,
  input  logic        read_closed,
  input  logic [3:0]  read_event,
  input  logic        none_closed,
  input  logic        hit_valid,
  output logic        read_release,

  // hand-over to fetch
  input  logic        record_free,
  input  logic        fetch_idle,
  output logic        take,
  output logic [3:0]  take_event,
  output logic [7:0]  take_road,
  output logic [71:0] take_hits,
  output logic        take_last,
  output logic        take_empty,
  output logic        take_buffer,
  output logic [3:0]  distance,

  // status
  output logic [7:0]  dropped_gray,
  output logic [7:0]  skipped_gray,
  output logic        core_busy
);

  logic        head_valid;
  logic [3:0]  head_event;
  logic [7:0]  head_road;
  logic [71:0] head_hits;
  logic        head_last;
  logic        head_empty;

  logic        accept;
  logic        matched;
  logic        older;
  logic        newer;
  logic        drop;
  logic        skip;

  logic [7:0]  dropped_count;
  logic [7:0]  skipped_count;
  logic [7:0]  dropped_next;
  logic [7:0]  skipped_next;

  // Accept into the empty input register; the beat then waits there for its buffer
  assign cand_ready = run_core && !head_valid && !cands_held;
  assign accept     = cand_valid && cand_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (accept) begin
      head_valid <= 1'b1;
    end else if (take || drop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      head_event <= cand_event;
      head_road  <= cand_road;
      head_hits  <= cand_hits;
      head_last  <= cand_last;
      head_empty <= cand_empty;
    end
  end

  // Compare events as a signed distance modulo 16
  assign distance = head_event - read_event;
  assign matched  = head_valid && read_closed && (distance == 4'd0);
  assign older    = head_valid && read_closed && distance[3];
  assign newer    = head_valid && read_closed && !distance[3] && (distance != 4'd0);

  // Take a match once a record, and for a candidate the fetch engine, is free
  assign take         = matched && record_free && (head_empty || fetch_idle);
  // A head beat while the hits are held is older than every buffer still to come. So is a head whose event the
  // hit stream has completed, by the event lead, while no buffer has closed since the core reset: a core reset
  // emptied its buffer, or the hit receiver discarded its event. That head is dropped once the hit source
  // pauses, because the next buffer to close would drop it only after more traffic. While hits arrive the next
  // buffer decides, so a lead set wrong by an upset drops no beat here in traffic that sends in every cycle. A
  // closed buffer decides by its own event, so that a lead set wrong cannot drop a beat that pairs.
  assign drop         = older || (head_valid && !read_closed && (hits_held || (head_passed && none_closed && !hit_valid)));
  assign skip         = newer;
  assign read_release = (take && (head_last || head_empty)) || skip;

  assign take_event  = head_event;
  assign take_road   = head_road;
  assign take_hits   = head_hits;
  assign take_last   = head_last;
  assign take_empty  = head_empty;
  assign take_buffer = read_pointer;

  // Count drops and skips in binary and Gray
  assign dropped_next = dropped_count + 8'd1;
  assign skipped_next = skipped_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
      dropped_gray  <= '0;
      skipped_count <= '0;
      skipped_gray  <= '0;
    end else begin
      if (drop) begin
        dropped_count <= dropped_next;
        dropped_gray  <= dropped_next ^ (dropped_next >> 1);
      end
      if (skip) begin
        skipped_count <= skipped_next;
        skipped_gray  <= skipped_next ^ (skipped_next >> 1);
      end
    end
  end

  assign core_busy = head_valid;

endmodule
