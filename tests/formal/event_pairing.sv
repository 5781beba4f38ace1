// Event pairing proofs

// input units between the ports and the event buffers
module event_units #(
  parameter int RELEASE = 20
) (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        hresetn,

  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [3:0]  hit_event,
  input  logic [8:0]  hit_addr,
  input  logic [31:0] hit_data,
  input  logic        hit_last,
  input  logic        hit_empty,

  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [3:0]  cand_event,
  input  logic [7:0]  cand_road,
  input  logic [71:0] cand_hits,
  input  logic        cand_last,
  input  logic        cand_empty,

  input  logic        run_core,
  input  logic        record_free,
  input  logic        fetch_idle,
  input  logic [1:0]  fetch_pending,

  output logic        take,
  output logic [3:0]  take_event,
  output logic [7:0]  take_road,
  output logic [71:0] take_hits,
  output logic        take_last,
  output logic        take_empty,
  output logic        take_buffer,
  output logic        read_release,
  output logic [7:0]  dropped_gray,
  output logic [7:0]  skipped_gray,
  output logic        core_busy,

  output logic [1:0]  store_csb0,
  output logic [1:0]  store_web0,
  output logic [17:0] store_addr0,
  output logic [63:0] store_din0,

  output logic [41:0] unit_state,
  output logic [2:0]  event_lead
);

  logic       write_pointer;
  logic       write_open;
  logic       write_beat;
  logic       write_last;
  logic [3:0] write_event;
  logic       read_pointer;
  logic       read_closed;
  logic [3:0] read_event;
  logic       next_closed;
  logic [3:0] distance;

  // Give the checks one name for each internal decision, whichever units are read. The lead is
  // given in two's complement for every release.
  logic       drop;
  logic       skip;
  logic       hits_held;
  logic       head_passed;
  logic       none_closed;
  logic       passed_drop;
  logic       cands_held;
  logic [2:0] lead;
  logic       lead_coded;
  logic [1:0] ahb_state;
  logic       lead_clear_n;
  logic       discarding;
  logic [1:0] closed;
  logic [1:0] released;
  logic [3:0] buffer_event [2];
  logic [4:0] hit_state;
  logic [22:0] cand_state;

  // hit receiver and candidate input
  if (RELEASE == 16) begin : g_inputs
    lrr_hit_rx u_hit_rx (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .hit_valid     (hit_valid),
      .hit_ready     (hit_ready),
      .hit_event     (hit_event),
      .hit_addr      (hit_addr),
      .hit_data      (hit_data),
      .hit_last      (hit_last),
      .hit_empty     (hit_empty),
      .write_pointer (write_pointer),
      .write_open    (write_open),
      .write_beat    (write_beat),
      .write_last    (write_last),
      .write_event   (write_event),
      .store_csb0    (store_csb0),
      .store_web0    (store_web0),
      .store_addr0   (store_addr0),
      .store_din0    (store_din0)
    );

    lrr_cand_in u_cand_in (
      .clk          (clk),
      .rst_n        (core_reset_n),
      .cand_valid   (cand_valid),
      .cand_ready   (cand_ready),
      .cand_event   (cand_event),
      .cand_road    (cand_road),
      .cand_hits    (cand_hits),
      .cand_last    (cand_last),
      .cand_empty   (cand_empty),
      .run_core     (run_core),
      .read_pointer (read_pointer),
      .read_closed  (read_closed),
      .read_event   (read_event),
      .read_release (read_release),
      .record_free  (record_free),
      .fetch_idle   (fetch_idle),
      .take         (take),
      .take_event   (take_event),
      .take_road    (take_road),
      .take_hits    (take_hits),
      .take_last    (take_last),
      .take_empty   (take_empty),
      .take_buffer  (take_buffer),
      .dropped_gray (dropped_gray),
      .skipped_gray (skipped_gray),
      .core_busy    (core_busy)
    );
  end else if (RELEASE == 17) begin : g_inputs
    lrr_hit_rx u_hit_rx (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .hit_valid     (hit_valid),
      .hit_ready     (hit_ready),
      .hit_event     (hit_event),
      .hit_addr      (hit_addr),
      .hit_data      (hit_data),
      .hit_last      (hit_last),
      .hit_empty     (hit_empty),
      .hits_held     (hits_held),
      .write_pointer (write_pointer),
      .write_open    (write_open),
      .write_beat    (write_beat),
      .write_last    (write_last),
      .write_event   (write_event),
      .store_csb0    (store_csb0),
      .store_web0    (store_web0),
      .store_addr0   (store_addr0),
      .store_din0    (store_din0)
    );

    lrr_cand_in u_cand_in (
      .clk          (clk),
      .rst_n        (core_reset_n),
      .cand_valid   (cand_valid),
      .cand_ready   (cand_ready),
      .cand_event   (cand_event),
      .cand_road    (cand_road),
      .cand_hits    (cand_hits),
      .cand_last    (cand_last),
      .cand_empty   (cand_empty),
      .run_core     (run_core),
      .cands_held   (cands_held),
      .hits_held    (hits_held),
      .read_pointer (read_pointer),
      .read_closed  (read_closed),
      .read_event   (read_event),
      .read_release (read_release),
      .record_free  (record_free),
      .fetch_idle   (fetch_idle),
      .take         (take),
      .take_event   (take_event),
      .take_road    (take_road),
      .take_hits    (take_hits),
      .take_last    (take_last),
      .take_empty   (take_empty),
      .take_buffer  (take_buffer),
      .dropped_gray (dropped_gray),
      .skipped_gray (skipped_gray),
      .core_busy    (core_busy)
    );
  end else begin : g_inputs
    lrr_hit_rx u_hit_rx (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .hit_valid     (hit_valid),
      .hit_ready     (hit_ready),
      .hit_event     (hit_event),
      .hit_addr      (hit_addr),
      .hit_data      (hit_data),
      .hit_last      (hit_last),
      .hit_empty     (hit_empty),
      .hits_held     (hits_held),
      .write_pointer (write_pointer),
      .write_open    (write_open),
      .write_beat    (write_beat),
      .write_last    (write_last),
      .write_event   (write_event),
      .store_csb0    (store_csb0),
      .store_web0    (store_web0),
      .store_addr0   (store_addr0),
      .store_din0    (store_din0)
    );

    lrr_cand_in u_cand_in (
      .clk          (clk),
      .rst_n        (core_reset_n),
      .cand_valid   (cand_valid),
      .cand_ready   (cand_ready),
      .cand_event   (cand_event),
      .cand_road    (cand_road),
      .cand_hits    (cand_hits),
      .cand_last    (cand_last),
      .cand_empty   (cand_empty),
      .run_core     (run_core),
      .cands_held   (cands_held),
      .hits_held    (hits_held),
      .head_passed  (head_passed),
      .read_pointer (read_pointer),
      .read_closed  (read_closed),
      .read_event   (read_event),
      .none_closed  (none_closed),
      .hit_valid    (hit_valid),
      .read_release (read_release),
      .record_free  (record_free),
      .fetch_idle   (fetch_idle),
      .take         (take),
      .take_event   (take_event),
      .take_road    (take_road),
      .take_hits    (take_hits),
      .take_last    (take_last),
      .take_empty   (take_empty),
      .take_buffer  (take_buffer),
      .distance     (distance),
      .dropped_gray (dropped_gray),
      .skipped_gray (skipped_gray),
      .core_busy    (core_busy)
    );
  end

  // event lead
  if (RELEASE == 16) begin : g_lead
    assign hits_held  = 1'b0;
    assign cands_held = 1'b0;
    assign head_passed = 1'b0;
    assign lead       = 3'b000;
    assign lead_coded   = 1'b1;
    assign ahb_state    = 2'b11;
    assign lead_clear_n = 1'b1;
  end else if (RELEASE == 17) begin : g_lead
    lrr_event_lead u_event_lead (
      .clk        (clk),
      .rst_n      (core_reset_n),
      .hresetn    (hresetn),
      .hit_valid  (hit_valid),
      .hit_ready  (hit_ready),
      .hit_last   (hit_last),
      .cand_valid (cand_valid),
      .cand_ready (cand_ready),
      .cand_last  (cand_last),
      .hits_held  (hits_held),
      .cands_held (cands_held)
    );

    assign head_passed = 1'b0;

    // Decode the Johnson code, with the unused codes as -4
    always_comb begin
      case (u_event_lead.lead)
        3'b000:  lead = 3'd0;
        3'b001:  lead = 3'd1;
        3'b011:  lead = 3'd2;
        3'b111:  lead = 3'd3;
        3'b100:  lead = -3'd1;
        3'b110:  lead = -3'd2;
        default: lead = -3'd4;
      endcase
    end

    assign lead_coded   = u_event_lead.lead != 3'b010 && u_event_lead.lead != 3'b101;
    assign ahb_state    = {u_event_lead.u_ahb_reset.q, u_event_lead.u_ahb_reset.meta};
    assign lead_clear_n = u_event_lead.full_reset_n;
  end else begin : g_lead
    lrr_event_lead u_event_lead (
      .clk         (clk),
      .rst_n       (core_reset_n),
      .hresetn     (hresetn),
      .test_mode   (1'b0),
      .hit_valid   (hit_valid),
      .hit_ready   (hit_ready),
      .hit_last    (hit_last),
      .cand_valid  (cand_valid),
      .cand_ready  (cand_ready),
      .cand_last   (cand_last),
      .head_valid  (core_busy),
      .head_last   (take_last),
      .distance    (distance),
      .read_closed (read_closed),
      .next_closed (next_closed),
      .hits_held   (hits_held),
      .cands_held  (cands_held),
      .head_passed (head_passed)
    );

    assign lead         = u_event_lead.lead;
    assign lead_coded   = lead != 3'b100 && lead != 3'b101;
    assign ahb_state    = {u_event_lead.u_ahb_reset.held_n, u_event_lead.u_ahb_reset.meta};
    assign lead_clear_n = u_event_lead.full_reset_n;
  end

  // event buffers
  if (RELEASE >= 20) begin : g_buffers
    lrr_event_buffers u_event_buffers (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .write_beat    (write_beat),
      .write_last    (write_last),
      .write_event   (write_event),
      .write_pointer (write_pointer),
      .write_open    (write_open),
      .read_release  (read_release),
      .read_pointer  (read_pointer),
      .read_closed   (read_closed),
      .read_event    (read_event),
      .next_closed   (next_closed),
      .none_closed   (none_closed),
      .fetch_pending (fetch_pending)
    );
  end else begin : g_buffers
    lrr_event_buffers u_event_buffers (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .write_beat    (write_beat),
      .write_last    (write_last),
      .write_event   (write_event),
      .write_pointer (write_pointer),
      .write_open    (write_open),
      .read_release  (read_release),
      .read_pointer  (read_pointer),
      .read_closed   (read_closed),
      .read_event    (read_event),
      .fetch_pending (fetch_pending)
    );

    assign next_closed = 1'b0;
  end

  assign drop            = g_inputs.u_cand_in.drop;
  assign skip            = g_inputs.u_cand_in.skip;
  // Drop of a head whose event the hit stream has passed, below a lead of 3, with the read buffer not
  // closed, no buffer closed since the core reset and the hit source paused, which only the RTL's lead makes
  assign passed_drop     = head_passed && !read_closed && !hits_held && none_closed && !hit_valid;
  assign discarding      = g_inputs.u_hit_rx.discarding;
  assign closed          = g_buffers.u_event_buffers.closed;
  assign released        = g_buffers.u_event_buffers.released;
  assign buffer_event[0] = g_buffers.u_event_buffers.buffer_event[0];
  assign buffer_event[1] = g_buffers.u_event_buffers.buffer_event[1];

  assign hit_state  = {g_inputs.u_hit_rx.running, g_inputs.u_hit_rx.wrote, discarding,
                       g_inputs.u_hit_rx.u_memory_reset.meta, g_inputs.u_hit_rx.u_memory_reset.q};
  assign cand_state = {g_inputs.u_cand_in.head_valid, g_inputs.u_cand_in.dropped_count,
                       g_inputs.u_cand_in.skipped_count,
                       g_inputs.u_cand_in.head_valid ? {g_inputs.u_cand_in.head_event, g_inputs.u_cand_in.head_last,
                                                        g_inputs.u_cand_in.head_empty} : 6'd0};

  // Gather the state that every release shares, for the miters
  assign unit_state = {hit_state, closed, released, write_pointer, read_pointer,
                       buffer_event[0], buffer_event[1], cand_state};
  assign event_lead = lead;

endmodule

// reset rules
module event_resets #(
  parameter bit CORE_RESETS = 1,
  parameter bit FREE_START  = 0
) (
  input  logic clk,
  input  logic core_reset_n,
  input  logic hresetn,
  output logic full_reset
);

  logic       started = FREE_START;
  logic       core_released = 1'b0;
  logic [3:0] core_low = '0;
  logic [2:0] ahb_low = '0;
  logic       core_whole = !FREE_START;
  logic       ahb_whole = !FREE_START;

  // Count the low cycles of each reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (core_reset_n) begin
      core_released <= 1'b1;
      core_whole    <= 1'b1;
      core_low      <= '0;
    end else if (core_low != 4'd8) begin
      core_low <= core_low + 4'd1;
    end
    if (hresetn) begin
      ahb_whole <= 1'b1;
      ahb_low   <= '0;
    end else if (ahb_low != 3'd6) begin
      ahb_low <= ahb_low + 3'd1;
    end
  end

  // Start with both resets, and end each only after its minimum length. A reset that is already
  // low in the first cycle of a free start may end at any time.
  always_comb begin
    if (!started) begin
      assume (!core_reset_n && !hresetn);
    end
    if (core_reset_n && core_whole) begin
      assume (core_low == 4'd0 || core_low == 4'd8);
    end
    if (hresetn && ahb_whole) begin
      assume (ahb_low == 3'd0 || ahb_low == 3'd6);
    end
    if (!CORE_RESETS && core_released) begin
      assume (core_reset_n);
    end
  end

  assign full_reset = !core_reset_n && !hresetn;

endmodule

// one event stream at its port
module event_source #(
  parameter int WIDTH = 1,
  parameter int BEATS = 0
) (
  input  logic             clk,
  input  logic             restart,
  input  logic [7:0]       restart_index,
  input  logic             valid,
  input  logic             ready,
  input  logic             last,
  input  logic             empty,
  input  logic [WIDTH-1:0] data,
  output logic [7:0]       index
);

  logic             held;
  logic             held_last;
  logic             held_empty;
  logic [WIDTH-1:0] held_data;
  logic [3:0]       sent;

  // Move to the next event on its last beat, and restart with the other stream on a full reset
  always_ff @(posedge clk) begin
    held_last  <= last;
    held_empty <= empty;
    held_data  <= data;
    if (restart) begin
      index <= restart_index;
      sent  <= '0;
      held  <= 1'b0;
    end else begin
      held <= valid && !ready;
      if (valid && ready) begin
        if (last) begin
          index <= index + 8'd1;
          sent  <= '0;
        end else if (sent != 4'd15) begin
          sent <= sent + 4'd1;
        end
      end
    end
  end

  // Hold a beat until it is transferred
  always_comb begin
    if (held) begin
      assume (valid && last == held_last && empty == held_empty && data == held_data);
    end
  end

  // Send an empty event as one beat
  always_comb begin
    if (valid && empty) begin
      assume (last && sent == 4'd0);
    end
  end

  // Bound the event length where asked
  always_comb begin
    if (BEATS != 0 && valid && sent >= 4'(BEATS - 1)) begin
      assume (last);
    end
  end

endmodule

// wide indices of the head register and the buffers
module event_shadow (
  input  logic       clk,
  input  logic       accept,
  input  logic [7:0] cand_index,
  input  logic       close,
  input  logic       write_pointer,
  input  logic [7:0] hit_index,
  output logic [7:0] head_index,
  output logic [7:0] buffer_index [2]
);

  always_ff @(posedge clk) begin
    if (accept) begin
      head_index <= cand_index;
    end
    if (close) begin
      buffer_index[write_pointer] <= hit_index;
    end
  end

endmodule

// sources, resets and units, with free inputs
module event_bench #(
  parameter int RELEASE     = 20,
  parameter bit CORE_RESETS = 1,
  parameter int BEATS       = 0,
  parameter bit DATA        = 0,
  parameter bit SYNCED      = 0,
  parameter bit FREE_START  = 0
) (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        hresetn,
  input  logic        hit_valid,
  input  logic [8:0]  hit_addr,
  input  logic [31:0] hit_data,
  input  logic        hit_last,
  input  logic        hit_empty,
  input  logic        cand_valid,
  input  logic [7:0]  cand_road,
  input  logic [71:0] cand_hits,
  input  logic        cand_last,
  input  logic        cand_empty,
  input  logic        run_core,
  input  logic        record_free,
  input  logic        fetch_idle,
  input  logic [1:0]  fetch_pending,
  output logic [7:0]  hit_index,
  output logic [7:0]  cand_index,
  output logic        full_reset
);

  logic [40:0] hit_payload;
  logic [79:0] cand_payload;
  logic        hit_ready;
  logic        cand_ready;
  logic [1:0]  ahb_sync;
  logic        restart;
  logic [1:0]  core_run;

  event_resets #(.CORE_RESETS(CORE_RESETS), .FREE_START(FREE_START)) u_resets (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .hresetn      (hresetn),
    .full_reset   (full_reset)
  );

  // Restart the sources on a full reset. With SYNCED, as the interface asks, a core reset that starts
  // in the two cycles after hresetn ends, while the synchronized copy is still low, is one too.
  always_ff @(posedge clk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_sync <= '0;
    end else begin
      ahb_sync <= {ahb_sync[0], 1'b1};
    end
  end

  assign restart = SYNCED ? !core_reset_n && !ahb_sync[1] : full_reset;

  // Leave the payload out where no check reads it
  assign hit_payload  = DATA ? {hit_addr, hit_data} : '0;
  assign cand_payload = DATA ? {cand_road, cand_hits} : '0;

  event_source #(.WIDTH(41), .BEATS(BEATS)) u_hit_source (
    .clk           (clk),
    .restart       (restart),
    .restart_index (hit_index),
    .valid         (hit_valid),
    .ready         (hit_ready),
    .last          (hit_last),
    .empty         (hit_empty),
    .data          (hit_payload),
    .index         (hit_index)
  );

  event_source #(.WIDTH(80), .BEATS(BEATS)) u_cand_source (
    .clk           (clk),
    .restart       (restart),
    .restart_index (hit_index),
    .valid         (cand_valid),
    .ready         (cand_ready),
    .last          (cand_last),
    .empty         (cand_empty),
    .data          (cand_payload),
    .index         (cand_index)
  );

  // Keep the run copy low during a core reset and two cycles after, as its synchronizer does
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_run <= '0;
    end else begin
      core_run <= {core_run[0], 1'b1};
    end
  end

  always_comb begin
    if (!core_run[1]) begin
      assume (!run_core);
    end
  end

  event_units #(.RELEASE(RELEASE)) u_units (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .hresetn       (hresetn),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_event     (hit_index[3:0]),
    .hit_addr      (hit_payload[40:32]),
    .hit_data      (hit_payload[31:0]),
    .hit_last      (hit_last),
    .hit_empty     (hit_empty),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_event    (cand_index[3:0]),
    .cand_road     (cand_payload[79:72]),
    .cand_hits     (cand_payload[71:0]),
    .cand_last     (cand_last),
    .cand_empty    (cand_empty),
    .run_core      (run_core),
    .record_free   (record_free),
    .fetch_idle    (fetch_idle),
    .fetch_pending (fetch_pending),
    .take          (),
    .take_event    (),
    .take_road     (),
    .take_hits     (),
    .take_last     (),
    .take_empty    (),
    .take_buffer   (),
    .read_release  (),
    .dropped_gray  (),
    .skipped_gray  (),
    .core_busy     (),
    .store_csb0    (),
    .store_web0    (),
    .store_addr0   (),
    .store_din0    (),
    .unit_state    (),
    .event_lead    ()
  );

endmodule

// (a) pairing in wide indices, (b) progress, (g) recovery from an upset lead
module event_pairing #(
  parameter int RELEASE    = 20,
  parameter bit SYNCED     = 0,
  parameter bit INVARIANTS = 1,
  parameter bit PROGRESS   = 0,
  parameter bit RECOVERY   = 0,
  parameter int BEATS      = 0,
  parameter int CYCLES     = 255,
  parameter int EVENTS     = 255,
  parameter int HITS       = 255,
  parameter int CANDIDATES = 255,
  parameter bit FREE_START = 0,
  parameter bit PASSED_CORE_RESETS = 0
) (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        hresetn,
  input  logic        hit_valid,
  input  logic        hit_last,
  input  logic        hit_empty,
  input  logic        cand_valid,
  input  logic        cand_last,
  input  logic        cand_empty,
  input  logic        run_core,
  input  logic        record_free,
  input  logic        fetch_idle,
  input  logic [1:0]  fetch_pending,
  input  logic        upset
);

  logic [7:0] hit_index;
  logic [7:0] cand_index;
  logic       full_reset;
  logic [7:0] head_index;
  logic [7:0] buffer_index [2];
  logic [7:0] read_index;
  logic       head_valid;
  logic       read_pointer;
  logic       read_closed;
  logic [1:0] closed;
  logic [1:0] released;
  logic [1:0] unread;
  logic       head_before_all;
  logic       head_before_read;
  logic       read_before_head;
  logic       write_pointer;
  logic [7:0] lead_value;
  logic       lead_coded;
  logic       take;

  event_bench #(.RELEASE(RELEASE), .SYNCED(SYNCED), .BEATS(BEATS), .FREE_START(FREE_START)) u_bench (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .hresetn       (hresetn),
    .hit_valid     (hit_valid),
    .hit_addr      ('0),
    .hit_data      ('0),
    .hit_last      (hit_last),
    .hit_empty     (hit_empty),
    .cand_valid    (cand_valid),
    .cand_road     ('0),
    .cand_hits     ('0),
    .cand_last     (cand_last),
    .cand_empty    (cand_empty),
    .run_core      (run_core),
    .record_free   (record_free),
    .fetch_idle    (fetch_idle),
    .fetch_pending (fetch_pending),
    .hit_index     (hit_index),
    .cand_index    (cand_index),
    .full_reset    (full_reset)
  );

  event_shadow u_shadow (
    .clk           (clk),
    .accept        (cand_valid && u_bench.cand_ready),
    .cand_index    (cand_index),
    .close         (u_bench.u_units.write_beat && u_bench.u_units.write_last),
    .write_pointer (u_bench.u_units.write_pointer),
    .hit_index     (hit_index),
    .head_index    (head_index),
    .buffer_index  (buffer_index)
  );

  assign take          = u_bench.u_units.take;
  assign head_valid    = u_bench.u_units.core_busy;
  assign read_pointer  = u_bench.u_units.read_pointer;
  assign read_closed   = u_bench.u_units.read_closed;
  assign closed        = u_bench.u_units.closed;
  assign released      = u_bench.u_units.released;
  assign write_pointer = u_bench.u_units.write_pointer;
  assign read_index    = buffer_index[read_pointer];
  assign unread        = closed & ~released;

  // Compare wide indices as signed distances
  assign head_before_read = read_closed && $signed(head_index - read_index) < 0;
  assign read_before_head = read_closed && $signed(read_index - head_index) < 0;
  assign head_before_all  = $signed(head_index - hit_index) < 0
                            && !(closed[0] && !released[0] && $signed(head_index - buffer_index[0]) >= 0)
                            && !(closed[1] && !released[1] && $signed(head_index - buffer_index[1]) >= 0);

  assign lead_value = {{5{u_bench.u_units.event_lead[2]}}, u_bench.u_units.event_lead};
  assign lead_coded = u_bench.u_units.lead_coded;

  // (g) one upset of the lead's registers
  logic upset_done = 1'b0;
  logic upset_seen;
  logic upset_past = 1'b0;
  logic corrected = 1'b0;

  // Mark the upset, and the first take from the second cycle with the upset values on. A take in
  // the first cycle can be lost to a clear that the upset set in full_reset_n.
  always_ff @(posedge clk) begin
    if (upset) begin
      upset_done <= 1'b1;
    end
    upset_past <= upset_seen;
    if (upset_past && take) begin
      corrected <= 1'b1;
    end
  end

  // Keep the mark a constant without upsets, for the induction
  assign upset_seen = RECOVERY && upset_done;

  // Allow one upset, and only where the lead's registers are abstracted
  always_comb begin
    if (!RECOVERY || upset_seen) begin
      assume (!upset);
    end
  end

  // invariants of pairing
  logic lead_holds;
  logic synchronizer_holds;
  logic head_holds;
  logic head_event_holds;
  logic buffer_event_holds;
  logic buffer_last_holds;
  logic buffer_before_holds;
  logic discard_holds;
  logic released_holds;
  logic read_order_holds;
  logic read_single_holds;
  logic none_closed_holds;
  logic units_hold;

  assign lead_holds          = lead_coded && lead_value == hit_index - cand_index;
  assign synchronizer_holds  = u_bench.ahb_sync == u_bench.u_units.ahb_state;
  assign head_holds          = !head_valid || head_index == cand_index - {7'd0, u_bench.u_units.take_last};
  assign head_event_holds    = !head_valid || u_bench.u_units.take_event == head_index[3:0];
  assign buffer_event_holds  = (!closed[0] || u_bench.u_units.buffer_event[0] == buffer_index[0][3:0])
                               && (!closed[1] || u_bench.u_units.buffer_event[1] == buffer_index[1][3:0]);
  assign buffer_last_holds   = !closed[!write_pointer] || buffer_index[!write_pointer] == hit_index - 8'd1;
  assign buffer_before_holds = !closed[write_pointer] || buffer_index[write_pointer] == hit_index - 8'd2;
  assign discard_holds       = !u_bench.u_units.discarding || closed == 2'b00;
  assign released_holds      = (released & ~closed) == 2'b00;
  assign read_order_holds    = !(unread == 2'b00 || unread == 2'b11) || read_pointer == write_pointer;
  assign read_single_holds   = unread == 2'b00 || unread == 2'b11 || (read_pointer != write_pointer && unread[read_pointer]);
  assign none_closed_holds   = RELEASE < 20 || !u_bench.u_units.none_closed || closed == 2'b00;
  assign units_hold          = head_holds && head_event_holds && buffer_event_holds && buffer_last_holds
                               && buffer_before_holds && discard_holds && released_holds && read_order_holds
                               && read_single_holds && none_closed_holds;

  // Check the invariants of the lead from power-on to an upset, and those of the head and the
  // buffers in every cycle
  always_comb begin
    if (RELEASE != 16 && INVARIANTS && u_bench.u_resets.started && !upset_seen) begin
      invariant_coded: assert (lead_coded);
      invariant_lead: assert (lead_holds);
      if (SYNCED) begin
        invariant_synchronizer: assert (synchronizer_holds);
      end
    end
    if (RELEASE != 16 && INVARIANTS && u_bench.u_resets.started) begin
      invariant_head: assert (head_holds);
      invariant_head_event: assert (head_event_holds);
      invariant_buffer_event: assert (buffer_event_holds);
      invariant_buffer_last: assert (buffer_last_holds);
      invariant_buffer_before: assert (buffer_before_holds);
      invariant_discard: assert (discard_holds);
      invariant_released: assert (released_holds);
      invariant_read_order: assert (read_order_holds);
      invariant_read_single: assert (read_single_holds);
      invariant_none_closed: assert (none_closed_holds);
    end
  end

  // With FREE_START, begin at the upset, from any state in which pairing's invariants hold. Pairing
  // proves them in every reachable state, so this covers an upset at any time.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (FREE_START && first) begin
      assume (upset);
      assume (lead_holds && synchronizer_holds && units_hold);
    end
  end

  // Mark the event that the hit receiver discarded last, and a core reset alone since the last
  // full reset. The tail of a full reset after the sources restart does not count as one.
  logic [7:0] discarded_index;
  logic       core_reset_before;
  logic       core_alone;

  always_ff @(posedge clk) begin
    if (hit_valid && u_bench.hit_ready && hit_last && u_bench.u_units.discarding) begin
      discarded_index <= hit_index;
    end
    core_reset_before <= !core_reset_n;
    if (u_bench.restart) begin
      core_alone <= 1'b0;
    end else if (!core_reset_n && !core_reset_before) begin
      core_alone <= 1'b1;
    end
  end

  // Check each decision of the candidate input; after an upset only the take. Without a core reset
  // alone, a head that the hit stream has passed is dropped below a lead of 3 only if the hit
  // receiver discarded its event.
  always_comb begin
    if (take) begin
      decision_take: assert (head_index == read_index);
    end
    if (u_bench.u_units.drop && !upset_seen) begin
      decision_drop: assert (head_valid && (head_before_read || head_before_all));
    end
    if (u_bench.u_units.skip && !upset_seen) begin
      decision_skip: assert (read_before_head);
    end
    if (u_bench.u_units.passed_drop && (!core_alone || PASSED_CORE_RESETS) && !upset_seen) begin
      decision_passed: assert (head_index == discarded_index);
    end
  end

  // Bound the lead's error after the upset, with the unused codes read as -2
  logic [7:0] lead_used;
  assign lead_used = $signed(lead_value) < -8'sd2 ? -8'd2 : lead_value;

  always_comb begin
    if (RECOVERY) begin
      recovery_marks: assert ((!corrected || upset_past) && (!upset_past || upset_seen));
    end
    if (RECOVERY && u_bench.u_resets.started && upset_seen) begin
      recovery_drift: assert ($signed(hit_index - cand_index - lead_used) >= -8'sd8
                              && $signed(hit_index - cand_index - lead_used) <= 8'sd8);
    end
  end

  // Check the lead against the streams from the first take after the upset on
  always_comb begin
    if (RECOVERY && u_bench.u_resets.started && corrected) begin
      recovery_coded: assert (lead_coded);
      recovery_lead: assert (lead_value == hit_index - cand_index);
    end
  end

  // (b) progress after the last reset, and (g) the bound after the upset
  logic       quiet;
  logic       counting;
  logic       taken;
  logic       miss;
  logic       hit_done;
  logic       cand_done;
  logic [7:0] waiting;
  logic [7:0] missed;
  logic [7:0] hits_passed;
  logic [7:0] cands_passed;

  assign quiet      = core_reset_n && hresetn;
  assign counting   = RECOVERY ? upset_seen : quiet;
  assign miss       = (u_bench.u_units.drop && u_bench.u_units.take_last) || u_bench.u_units.skip;
  assign hit_done   = hit_valid && u_bench.hit_ready && hit_last;
  assign cand_done  = cand_valid && u_bench.cand_ready && cand_last;

  // Count the cycles, the events dropped or skipped and the events at the ports from the upset, or
  // until the first take after the last reset
  always_ff @(posedge clk) begin
    if (!counting) begin
      taken        <= 1'b0;
      waiting      <= '0;
      missed       <= '0;
      hits_passed  <= '0;
      cands_passed <= '0;
    end else if (!taken || RECOVERY) begin
      taken <= take;
      if (waiting != 8'd255) begin
        waiting <= waiting + 8'd1;
      end
      if (missed != 8'd255 && miss) begin
        missed <= missed + 8'd1;
      end
      if (hits_passed != 8'd255 && hit_done) begin
        hits_passed <= hits_passed + 8'd1;
      end
      if (cands_passed != 8'd255 && cand_done) begin
        cands_passed <= cands_passed + 8'd1;
      end
    end
  end

  // Keep both sources sending, the fetch side free and the resets off while counting
  always_comb begin
    if (PROGRESS && counting) begin
      assume (quiet);
      assume (hit_valid && cand_valid);
      assume (run_core == u_bench.core_run[1]);
      assume (record_free && fetch_idle && fetch_pending == 2'b00);
    end
  end

  // After a reset, bound the first take. After the upset, bound the cycles from the upset and the
  // events up to the last cycle with the lead wrong, that cycle's own included.
  always_comb begin
    if (PROGRESS && !RECOVERY && counting && !taken) begin
      progress_cycles: assert (waiting <= 8'(CYCLES));
      progress_events: assert (missed <= 8'(EVENTS));
    end
    if (PROGRESS && RECOVERY && counting && !lead_holds) begin
      bound_cycles: assert (waiting < 8'(CYCLES));
      bound_events: assert (missed + 8'(miss) <= 8'(EVENTS));
      bound_hits: assert (hits_passed + 8'(hit_done) <= 8'(HITS));
      bound_candidates: assert (cands_passed + 8'(cand_done) <= 8'(CANDIDATES));
    end
    if (PROGRESS && RECOVERY && counting && waiting >= 8'(CYCLES)) begin
      settled_synchronizer: assert (synchronizer_holds && u_bench.u_units.lead_clear_n);
    end
  end

endmodule

// (d) ready outputs of two copies that differ only in this cycle's inputs
module event_ready (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        run_core,
  input  logic        split,
  input  logic [1:0]  hresetn,
  input  logic [1:0]  hit_valid,
  input  logic [7:0]  hit_event,
  input  logic [17:0] hit_addr,
  input  logic [63:0] hit_data,
  input  logic [1:0]  hit_last,
  input  logic [1:0]  hit_empty,
  input  logic [1:0]  cand_valid,
  input  logic [7:0]  cand_event,
  input  logic [15:0] cand_road,
  input  logic [143:0] cand_hits,
  input  logic [1:0]  cand_last,
  input  logic [1:0]  cand_empty,
  input  logic [1:0]  record_free,
  input  logic [1:0]  fetch_idle,
  input  logic [3:0]  fetch_pending
);

  logic       started = 1'b0;
  logic       split_seen = 1'b0;
  logic       own;
  logic [1:0] hit_ready;
  logic [1:0] cand_ready;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (split) begin
      split_seen <= 1'b1;
    end
  end

  // Start both copies from a full reset, and split their inputs only after it
  always_comb begin
    if (!started) begin
      assume (!core_reset_n && hresetn == 2'b00 && !split);
    end
  end

  assign own = split || split_seen;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    localparam int S = c;
    logic i;

    // Give the second copy the first copy's inputs until the split
    assign i = own ? S[0] : 1'b0;

    event_units u_units (
      .clk           (clk),
      .core_reset_n  (core_reset_n),
      .hresetn       (hresetn[i]),
      .hit_valid     (hit_valid[i]),
      .hit_ready     (hit_ready[c]),
      .hit_event     (hit_event[4*i +: 4]),
      .hit_addr      (hit_addr[9*i +: 9]),
      .hit_data      (hit_data[32*i +: 32]),
      .hit_last      (hit_last[i]),
      .hit_empty     (hit_empty[i]),
      .cand_valid    (cand_valid[i]),
      .cand_ready    (cand_ready[c]),
      .cand_event    (cand_event[4*i +: 4]),
      .cand_road     (cand_road[8*i +: 8]),
      .cand_hits     (cand_hits[72*i +: 72]),
      .cand_last     (cand_last[i]),
      .cand_empty    (cand_empty[i]),
      .run_core      (run_core),
      .record_free   (record_free[i]),
      .fetch_idle    (fetch_idle[i]),
      .fetch_pending (fetch_pending[2*i +: 2]),
      .take          (),
      .take_event    (),
      .take_road     (),
      .take_hits     (),
      .take_last     (),
      .take_empty    (),
      .take_buffer   (),
      .read_release  (),
      .dropped_gray  (),
      .skipped_gray  (),
      .core_busy     (),
      .store_csb0    (),
      .store_web0    (),
      .store_addr0   (),
      .store_din0    (),
      .unit_state    (),
      .event_lead    ()
    );
  end

  // Compare the ready outputs in the cycle of the split
  always_comb begin
    if (split && !split_seen) begin
      assert (hit_ready[0] == hit_ready[1]);
      assert (cand_ready[0] == cand_ready[1]);
    end
  end

endmodule

`ifdef EVENT_MITER
// units of the earlier release, read and renamed before this file
(* blackbox *)
module event_units_release (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        hresetn,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [3:0]  hit_event,
  input  logic [8:0]  hit_addr,
  input  logic [31:0] hit_data,
  input  logic        hit_last,
  input  logic        hit_empty,
  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [3:0]  cand_event,
  input  logic [7:0]  cand_road,
  input  logic [71:0] cand_hits,
  input  logic        cand_last,
  input  logic        cand_empty,
  input  logic        run_core,
  input  logic        record_free,
  input  logic        fetch_idle,
  input  logic [1:0]  fetch_pending,
  output logic        take,
  output logic [3:0]  take_event,
  output logic [7:0]  take_road,
  output logic [71:0] take_hits,
  output logic        take_last,
  output logic        take_empty,
  output logic        take_buffer,
  output logic        read_release,
  output logic [7:0]  dropped_gray,
  output logic [7:0]  skipped_gray,
  output logic        core_busy,
  output logic [1:0]  store_csb0,
  output logic [1:0]  store_web0,
  output logic [17:0] store_addr0,
  output logic [63:0] store_din0,
  output logic [41:0] unit_state,
  output logic [2:0]  event_lead
);
endmodule

// (c) and (f) the earlier release's units beside the bench's, on the same inputs
module event_miter #(
  parameter bit CORE_RESETS = 1,
  parameter bit SYNCED      = 1,
  parameter bit EVERY_CYCLE = 1
) (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        hresetn,
  input  logic        hit_valid,
  input  logic [8:0]  hit_addr,
  input  logic [31:0] hit_data,
  input  logic        hit_last,
  input  logic        hit_empty,
  input  logic        cand_valid,
  input  logic [7:0]  cand_road,
  input  logic [71:0] cand_hits,
  input  logic        cand_last,
  input  logic        cand_empty,
  input  logic        run_core,
  input  logic        record_free,
  input  logic        fetch_idle,
  input  logic [1:0]  fetch_pending
);

  logic        hit_ready;
  logic        cand_ready;
  logic        take;
  logic [3:0]  take_event;
  logic [7:0]  take_road;
  logic [71:0] take_hits;
  logic        take_last;
  logic        take_empty;
  logic        take_buffer;
  logic        read_release;
  logic [7:0]  dropped_gray;
  logic [7:0]  skipped_gray;
  logic        core_busy;
  logic [1:0]  store_csb0;
  logic [1:0]  store_web0;
  logic [17:0] store_addr0;
  logic [63:0] store_din0;
  logic [41:0] unit_state;
  logic [2:0]  event_lead;
  logic [7:0]  lead_value;
  logic        started;
  logic        core_released;

  event_bench #(.RELEASE(20), .CORE_RESETS(CORE_RESETS), .SYNCED(SYNCED), .DATA(1)) u_bench (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .hresetn       (hresetn),
    .hit_valid     (hit_valid),
    .hit_addr      (hit_addr),
    .hit_data      (hit_data),
    .hit_last      (hit_last),
    .hit_empty     (hit_empty),
    .cand_valid    (cand_valid),
    .cand_road     (cand_road),
    .cand_hits     (cand_hits),
    .cand_last     (cand_last),
    .cand_empty    (cand_empty),
    .run_core      (run_core),
    .record_free   (record_free),
    .fetch_idle    (fetch_idle),
    .fetch_pending (fetch_pending),
    .hit_index     (),
    .cand_index    (),
    .full_reset    ()
  );

  event_units_release u_release (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .hresetn       (hresetn),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_event     (u_bench.hit_index[3:0]),
    .hit_addr      (hit_addr),
    .hit_data      (hit_data),
    .hit_last      (hit_last),
    .hit_empty     (hit_empty),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_event    (u_bench.cand_index[3:0]),
    .cand_road     (cand_road),
    .cand_hits     (cand_hits),
    .cand_last     (cand_last),
    .cand_empty    (cand_empty),
    .run_core      (run_core),
    .record_free   (record_free),
    .fetch_idle    (fetch_idle),
    .fetch_pending (fetch_pending),
    .take          (take),
    .take_event    (take_event),
    .take_road     (take_road),
    .take_hits     (take_hits),
    .take_last     (take_last),
    .take_empty    (take_empty),
    .take_buffer   (take_buffer),
    .read_release  (read_release),
    .dropped_gray  (dropped_gray),
    .skipped_gray  (skipped_gray),
    .core_busy     (core_busy),
    .store_csb0    (store_csb0),
    .store_web0    (store_web0),
    .store_addr0   (store_addr0),
    .store_din0    (store_din0),
    .unit_state    (unit_state),
    .event_lead    (event_lead)
  );

  assign started       = u_bench.u_resets.started;
  assign core_released = u_bench.u_resets.core_released;
  assign lead_value    = {{5{u_bench.u_units.event_lead[2]}}, u_bench.u_units.event_lead};

  // Start the registers without a reset equal in both copies. These are the head and store
  // registers, which reach the ports directly, and the store select's reset synchronizer.
  always_comb begin
    if (EVERY_CYCLE && !started) begin
      assume (unit_state == u_bench.u_units.unit_state);
      assume (take_event == u_bench.u_units.take_event);
      assume (take_road == u_bench.u_units.take_road);
      assume (take_hits == u_bench.u_units.take_hits);
      assume (take_last == u_bench.u_units.take_last);
      assume (take_empty == u_bench.u_units.take_empty);
      assume (store_csb0 == u_bench.u_units.store_csb0);
      assume (store_web0 == u_bench.u_units.store_web0);
      assume (store_addr0 == u_bench.u_units.store_addr0);
      assume (store_din0 == u_bench.u_units.store_din0);
    end
  end

  // Leave out the traces in which the RTL drops a head that the hit stream has passed, below a lead
  // of 3. The earlier releases keep that beat in the input register, so that the ports differ from
  // the next cycle on. Pairing checks which beats these drops take.
  always_comb begin
    assume (!u_bench.u_units.passed_drop);
  end

  // Check the lead of the bench's units against the streams. Without core resets it stays inside
  // -1 to 3, because the event discarded after power-on counts and the candidates have not started.
  always_comb begin
    if (started) begin
      assert (u_bench.u_units.lead_coded);
      assert (lead_value == u_bench.hit_index - u_bench.cand_index);
      if (!CORE_RESETS) begin
        assert ($signed(lead_value) >= -8'sd1 && $signed(lead_value) <= 8'sd3);
      end
      if (EVERY_CYCLE) begin
        assert (event_lead == u_bench.u_units.event_lead);
      end
    end
    if (core_released || EVERY_CYCLE) begin
      assert (unit_state == u_bench.u_units.unit_state);
    end
  end

  // Compare the ports. With equal starting registers they are equal in every cycle of the traces
  // kept. Without, as for release 1.6, they are compared once power-on has ended, the take fields
  // with take and a store's address and data while it is selected.
  always_comb begin
    if (core_released || EVERY_CYCLE) begin
      assert (hit_ready == u_bench.u_units.hit_ready);
      assert (cand_ready == u_bench.u_units.cand_ready);
      assert (take == u_bench.u_units.take);
      assert (read_release == u_bench.u_units.read_release);
      assert (dropped_gray == u_bench.u_units.dropped_gray);
      assert (skipped_gray == u_bench.u_units.skipped_gray);
      assert (core_busy == u_bench.u_units.core_busy);
      assert (store_csb0 == u_bench.u_units.store_csb0);
      assert (store_web0 == u_bench.u_units.store_web0);
      if (take || EVERY_CYCLE) begin
        assert (take_event == u_bench.u_units.take_event);
        assert (take_road == u_bench.u_units.take_road);
        assert (take_hits == u_bench.u_units.take_hits);
        assert (take_last == u_bench.u_units.take_last);
        assert (take_empty == u_bench.u_units.take_empty);
        assert (take_buffer == u_bench.u_units.take_buffer);
      end
      for (int b = 0; b < 2; b++) begin
        if (!store_csb0[b] || EVERY_CYCLE) begin
          assert (store_addr0[9*b +: 9] == u_bench.u_units.store_addr0[9*b +: 9]);
          assert (store_din0[32*b +: 32] == u_bench.u_units.store_din0[32*b +: 32]);
        end
      end
    end
  end

endmodule
`endif
