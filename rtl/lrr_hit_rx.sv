// Hit receiver

module lrr_hit_rx (
  input  logic        clk,
  // The reset also feeds the synchronizer that makes the SRAM select reset
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET

  // hit stream
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [3:0]  hit_event,
  input  logic [8:0]  hit_addr,
  input  logic [31:0] hit_data,
  input  logic        hit_last,
  input  logic        hit_empty,
  input  logic        hits_held,

  // event buffers
  input  logic        write_pointer,
  input  logic        write_open,
  output logic        write_beat,
  output logic        write_last,
  output logic [3:0]  write_event,

  // port 0 of hit stores 0 and 1
  output logic [1:0]  store_csb0,
  output logic [1:0]  store_web0,
  output logic [17:0] store_addr0,
  output logic [63:0] store_din0
);

  logic running;
  logic discarding;
  logic accept;
  logic write_hit;
  logic wrote;
  logic memory_rst_n;
  logic memory_clear;

  // Hold hit_ready low in the first cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Write each hit store at most every second cycle, because the kit gives no hot view of a write
  // and its hot read takes longer than half a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrote <= 1'b0;
    end else begin
      wrote <= write_hit;
    end
  end

  assign hit_ready = running && write_open && !wrote && !hits_held;
  assign accept    = hit_valid && hit_ready;

  // Discard the rest of the event that a reset cut
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b1;
    end else if (accept && hit_last) begin
      discarding <= 1'b0;
    end
  end

  assign write_beat  = accept && !discarding;
  assign write_last  = hit_last;
  assign write_event = hit_event;
  assign write_hit   = write_beat && !hit_empty;

  // Copy the reset with its assertion synchronized, for the SRAM selects
  lrr_sync u_memory_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (memory_rst_n)
  );

  // Release the copy together with the reset, so that a write right after the reset reaches the store
  assign memory_clear = !memory_rst_n && !rst_n;

  // Register port 0 of each store; these flip-flops have no asynchronous reset
  for (genvar b = 0; b < 2; b++) begin : g_store
    logic write_store;

    assign write_store = write_hit && (write_pointer == b[0]);

    always_ff @(posedge clk) begin
      if (memory_clear) begin
        store_csb0[b] <= 1'b1;
        store_web0[b] <= 1'b1;
      end else begin
        store_csb0[b] <= !write_store;
        store_web0[b] <= !write_store;
      end
    end

    always_ff @(posedge clk) begin
      if (write_store) begin
        store_addr0[9*b +: 9]  <= hit_addr;
        store_din0[32*b +: 32] <= hit_data;
      end
    end
  end

endmodule
