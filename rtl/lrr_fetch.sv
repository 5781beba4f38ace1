// Fetch

module lrr_fetch (
  input  logic         clk,
  // The reset also feeds the synchronizer that makes the SRAM select reset
  // verilator lint_off SYNCASYNCNET
  input  logic         rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic         scan_en,

  // hand-over from candidate input
  input  logic         take,
  input  logic [3:0]   take_event,
  input  logic [7:0]   take_road,
  input  logic [71:0]  take_hits,
  input  logic         take_last,
  input  logic         take_empty,
  input  logic         take_buffer,
  output logic         record_free,
  output logic         fetch_idle,
  output logic [1:0]   fetch_pending,

  // record to setup
  output logic         rec_road_valid,
  output logic         rec_valid,
  output logic         rec_empty,
  output logic [3:0]   rec_event,
  output logic [7:0]   rec_road,
  output logic         rec_last,
  output logic [127:0] rec_road_word,
  output logic [79:0]  rec_radius,
  output logic [127:0] rec_position,
  input  logic         rec_release,

  // port 1 of hit stores 0 and 1
  output logic [1:0]   store_clk1,
  output logic [1:0]   store_csb1,
  output logic [17:0]  store_addr1,
  // Reserved bits of the hit and wire words are not registered
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  store_dout1,

  // port 1 of wire positions 0 and 1
  output logic [1:0]   wire_clk1,
  output logic [1:0]   wire_csb1,
  output logic [17:0]  wire_addr1,
  input  logic [63:0]  wire_dout1,
  // verilator lint_on UNUSEDSIGNAL

  // port 1 of road constants 0 to 3
  output logic [3:0]   road_clk1,
  output logic [3:0]   road_csb1,
  output logic [31:0]  road_addr1,
  input  logic [127:0] road_dout1,

  output logic         core_busy
);

  // Steps of one fetch, counted from the cycle after the hand-over. A read issued in step s
  // drives the macro in step s + 1 and its data is at the face in step s + 4.
  localparam int FACE_DELAY     = 4;
  localparam int LAST_HIT_ISSUE = 14;
  localparam int FIRST_WIRE     = FACE_DELAY;
  localparam int LAST_WIRE      = LAST_HIT_ISSUE + FACE_DELAY;
  localparam int FIRST_POSITION = FIRST_WIRE + FACE_DELAY;
  localparam int LAST_STEP      = LAST_WIRE + FACE_DELAY;

  // Macros in read-slot order: stores 0 and 1, wires 0 and 1, roads 0 to 3
  localparam int MACROS = 8;

  logic               memory_rst_n;
  logic               memory_clear;

  logic               active;
  logic [4:0]         step;
  logic               engine_slot;
  logic               engine_buffer;
  logic [71:0]        engine_hits;
  logic [7:0]         engine_road;
  logic [7:0]         wire_select;

  logic               issue_hit;
  logic               issue_road;
  logic               issue_wire;
  logic               capture_road;
  logic               capture_position;
  logic [2:0]         hit_index;
  logic [2:0]         wire_index;
  logic [2:0]         position_index;

  logic [MACROS-1:0]  select_n;
  logic [MACROS-1:0]  select_n_next;
  logic [MACROS-1:0]  slot_start;
  logic [MACROS-1:0]  face_enable;
  logic [MACROS-1:0]  macro_clk;
  logic [MACROS-1:0]  face_clk;

  logic [19:0]        store_face [2];
  logic [15:0]        wire_face [2];
  logic [31:0]        road_face [4];
  logic [19:0]        hit_word;
  logic [9:0]         straw;

  logic               claim_slot;
  logic               present_slot;
  logic [1:0]         slot_valid;
  logic [1:0]         slot_road_ready;
  logic [1:0]         slot_full_ready;
  logic [1:0]         slot_empty;
  logic [1:0]         slot_last;
  logic [3:0]         slot_event [2];
  logic [7:0]         slot_road [2];
  logic [127:0]       slot_road_word [2];
  logic [79:0]        slot_radius [2];
  logic [127:0]       slot_position [2];

  logic               start;

  // Copy the reset with its assertion synchronized, for the SRAM selects
  lrr_sync u_memory_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (memory_rst_n)
  );

  // Release the copy together with the reset, so that a read right after the reset reaches the macros
  assign memory_clear = !memory_rst_n && !rst_n;

  // Run the fetch engine, one candidate at a time
  assign start = take && !take_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step   <= '0;
    end else if (start) begin
      active <= 1'b1;
      step   <= '0;
    end else if (active) begin
      active <= (step != 5'(LAST_STEP));
      step   <= step + 5'd1;
    end
  end

  // Follow the input register while idle, so that the hand-over enables only a few flip-flops
  always_ff @(posedge clk) begin
    if (!active) begin
      engine_slot   <= claim_slot;
      engine_buffer <= take_buffer;
      engine_hits   <= take_hits;
      engine_road   <= take_road;
    end
  end

  // Decode the schedule
  assign hit_index      = step[3:1];
  assign wire_index     = 3'((step - 5'(FIRST_WIRE)) >> 1);
  assign position_index = 3'((step - 5'(FIRST_POSITION)) >> 1);

  assign issue_road       = active && (step == 5'd0);
  assign issue_hit        = active && !step[0] && (step <= 5'(LAST_HIT_ISSUE));
  assign issue_wire       = active && !step[0] && (step >= 5'(FIRST_WIRE)) && (step <= 5'(LAST_WIRE));
  assign capture_road     = active && (step == 5'(FACE_DELAY));
  assign capture_position = active && !step[0] && (step >= 5'(FIRST_POSITION));

  // Pick the hit word of the tagged store and its straw
  assign hit_word = store_face[engine_buffer];
  assign straw    = hit_word[19:10];

  // Select the macros read in the next cycle
  always_comb begin
    select_n_next    = '1;
    select_n_next[0] = !(issue_hit && !engine_buffer);
    select_n_next[1] = !(issue_hit && engine_buffer);
    select_n_next[2] = !(issue_wire && !straw[9]);
    select_n_next[3] = !(issue_wire && straw[9]);
    for (int n = 0; n < 4; n++) begin
      select_n_next[4 + n] = !issue_road;
    end
  end

  // Drive selects and addresses from flip-flops without asynchronous reset
  always_ff @(posedge clk) begin
    if (memory_clear) begin
      select_n <= '1;
    end else begin
      select_n <= select_n_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      store_addr1[9*b +: 9] <= engine_hits[9*hit_index +: 9];
      wire_addr1[9*b +: 9]  <= straw[8:0];
    end
    for (int n = 0; n < 4; n++) begin
      road_addr1[8*n +: 8] <= engine_road;
    end
  end

  assign store_csb1 = select_n[1:0];
  assign wire_csb1  = select_n[3:2];
  assign road_csb1  = select_n[7:4];

  // Open each face register at the edge that ends its macro's two-cycle read slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start  <= '0;
      face_enable <= '0;
    end else begin
      slot_start  <= ~select_n;
      face_enable <= slot_start;
    end
  end

  // Gate each macro's read clock to one edge per slot, and each face register to the slot end
  for (genvar m = 0; m < MACROS; m++) begin : g_gate
    lrr_clock_gate u_macro_gate (
      .clk         (clk),
      .enable      (!select_n[m]),
      .test_enable (scan_en),
      .gated_clk   (macro_clk[m])
    );

    lrr_clock_gate u_face_gate (
      .clk         (clk),
      .enable      (face_enable[m]),
      .test_enable (scan_en),
      .gated_clk   (face_clk[m])
    );

    // Check the two-cycle path from the macro clock to the face register
    face_after_slot : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
                                       face_enable[m] |-> $past(select_n[m]));
  end

  assign store_clk1 = macro_clk[1:0];
  assign wire_clk1  = macro_clk[3:2];
  assign road_clk1  = macro_clk[7:4];

  // Register the read data at the macro faces, with nothing in front of the flip-flops
  for (genvar b = 0; b < 2; b++) begin : g_store_face
    logic [19:0] face;

    always_ff @(posedge face_clk[b]) begin
      face <= {store_dout1[32*b+16 +: 10], store_dout1[32*b +: 10]};
    end

    assign store_face[b] = face;
  end

  for (genvar w = 0; w < 2; w++) begin : g_wire_face
    logic [15:0] face;

    always_ff @(posedge face_clk[2 + w]) begin
      face <= wire_dout1[32*w +: 16];
    end

    assign wire_face[w] = face;
  end

  for (genvar n = 0; n < 4; n++) begin : g_road_face
    logic [31:0] face;

    always_ff @(posedge face_clk[4 + n]) begin
      face <= road_dout1[32*n +: 32];
    end

    assign road_face[n] = face;
  end

  // Remember which wire macro holds each hit's position
  always_ff @(posedge clk) begin
    if (issue_wire) begin
      wire_select[wire_index] <= straw[9];
    end
  end

  // Hold two records, claimed in order and presented oldest first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_slot      <= 1'b0;
      present_slot    <= 1'b0;
      slot_valid      <= '0;
      slot_road_ready <= '0;
      slot_full_ready <= '0;
      slot_empty      <= '0;
      slot_last       <= '0;
      slot_event[0]   <= '0;
      slot_event[1]   <= '0;
      slot_road[0]    <= '0;
      slot_road[1]    <= '0;
    end else begin
      if (take) begin
        claim_slot                  <= !claim_slot;
        slot_valid[claim_slot]      <= 1'b1;
        slot_road_ready[claim_slot] <= take_empty;
        slot_full_ready[claim_slot] <= take_empty;
        slot_empty[claim_slot]      <= take_empty;
        slot_event[claim_slot]      <= take_event;
        slot_road[claim_slot]       <= take_road;
        slot_last[claim_slot]       <= take_last;
      end
      if (capture_road) begin
        slot_road_ready[engine_slot] <= 1'b1;
      end
      if (active && (step == 5'(LAST_STEP))) begin
        slot_full_ready[engine_slot] <= 1'b1;
      end
      if (rec_release && slot_valid[present_slot]) begin
        present_slot             <= !present_slot;
        slot_valid[present_slot] <= 1'b0;
      end
    end
  end

  // Fill record words
  always_ff @(posedge clk) begin
    if (capture_road) begin
      slot_road_word[engine_slot] <= {road_face[3], road_face[2], road_face[1], road_face[0]};
    end

    // Write each field under a constant part-select. A variable part-select on a word of the
    // slot array elaborates to a shift whose offset falls outside the source, and Verilator then
    // loses every field of that netlist but the first.
    for (int i = 0; i < 8; i++) begin
      if (issue_wire && wire_index == 3'(i)) begin
        slot_radius[engine_slot][10*i +: 10] <= hit_word[9:0];
      end
      if (capture_position && position_index == 3'(i)) begin
        slot_position[engine_slot][16*i +: 16] <= wire_face[wire_select[position_index]];
      end
    end
  end

  // Present the oldest record
  assign rec_road_valid = slot_valid[present_slot] && slot_road_ready[present_slot];
  assign rec_valid      = slot_valid[present_slot] && slot_full_ready[present_slot];
  assign rec_empty      = slot_empty[present_slot];
  assign rec_event      = slot_event[present_slot];
  assign rec_road       = slot_road[present_slot];
  assign rec_last       = slot_last[present_slot];
  // An empty token presents zero words, whatever its slot held before
  assign rec_road_word  = rec_empty ? '0 : slot_road_word[present_slot];
  assign rec_radius     = rec_empty ? '0 : slot_radius[present_slot];
  assign rec_position   = rec_empty ? '0 : slot_position[present_slot];

  // Report claims and the buffer still being read
  assign record_free = !slot_valid[claim_slot];
  assign fetch_idle  = !active;
  assign core_busy   = |slot_valid;

  for (genvar b = 0; b < 2; b++) begin : g_pending
    assign fetch_pending[b] = active && (engine_buffer == b[0]) && (step <= 5'(LAST_WIRE));
  end

endmodule
