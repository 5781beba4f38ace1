// Hit receiver unit bench

`timescale 1ns / 1ps

module tb_hit_rx;

  localparam real PERIOD = 13.333;
  localparam int  EVENTS = 600;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  // hit stream
  logic        hit_valid = 1'b0;
  logic        hit_ready;
  logic [3:0]  hit_event = '0;
  logic [8:0]  hit_addr = '0;
  logic [31:0] hit_data = '0;
  logic        hit_last = 1'b0;
  logic        hit_empty = 1'b0;
  logic        hits_held = 1'b0;

  // buffers
  logic        write_pointer;
  logic        write_open;
  logic        write_beat;
  logic        write_last;
  logic [3:0]  write_event;
  logic        read_release = 1'b0;
  logic        read_pointer;
  logic        read_closed;
  logic        next_closed;
  logic        none_closed;
  logic [3:0]  read_event;
  logic [1:0]  fetch_pending = '0;

  // store port 0
  logic [1:0]  store_csb0;
  logic [1:0]  store_web0;
  logic [17:0] store_addr0;
  logic [63:0] store_din0;

  lrr_hit_rx u_hit_rx (.*);

  lrr_event_buffers u_buffers (.*);

  lrr_sram_512x32 u_store0 (
    .clk0 (clk), .csb0 (store_csb0[0]), .web0 (store_web0[0]), .wmask0 (4'hf),
    .addr0 (store_addr0[8:0]), .din0 (store_din0[31:0]), .dout0 (),
    .clk1 (1'b0), .csb1 (1'b1), .addr1 ('0), .dout1 ()
  );

  lrr_sram_512x32 u_store1 (
    .clk0 (clk), .csb0 (store_csb0[1]), .web0 (store_web0[1]), .wmask0 (4'hf),
    .addr0 (store_addr0[17:9]), .din0 (store_din0[63:32]), .dout0 (),
    .clk1 (1'b0), .csb1 (1'b1), .addr1 ('0), .dout1 ()
  );

  typedef logic [31:0] word_map_t [int];

  typedef struct {
    logic [3:0] event_number;
    logic       buffer;
    word_map_t  words;
  } stored_t;

  // Reference of the receiver
  stored_t    closed_queue [$];
  word_map_t  filling;
  logic       discarding;
  logic       model_write;
  logic [1:0] model_closed;
  logic       model_wrote = 1'b0;

  int errors = 0;
  int beats = 0;
  int written = 0;
  int discarded = 0;
  int events_checked = 0;
  int resets = 0;
  int store_write_edges = 0;
  int ready_low_closed = 0;
  logic handshake = 1'b0;
  logic first_cycle = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  task automatic model_reset();
    closed_queue.delete();
    filling.delete();
    discarding   = 1'b1;
    model_write  = 1'b0;
    model_closed = '0;
    model_wrote  = 1'b0;
  endtask

  // Record each transfer at the edge
  always_ff @(posedge clk) begin
    handshake <= hit_valid && hit_ready;
  end

  // Count writes that reach the stores, from the first release on
  logic counting = 1'b0;

  always @(posedge clk) begin
    if (counting) store_write_edges <= store_write_edges + int'(store_csb0[0] === 1'b0 && store_web0[0] === 1'b0)
                                           + int'(store_csb0[1] === 1'b0 && store_web0[1] === 1'b0);
  end

  // Apply an accepted beat to the reference
  task automatic model_beat(input logic [3:0] event_number, input logic [8:0] addr,
                            input logic [31:0] data, input logic last, input logic empty);
    stored_t s;
    beats++;
    if (discarding) begin
      discarded++;
      if (last) discarding = 1'b0;
      return;
    end
    if (!empty) begin
      filling[addr] = data;
      written++;
      model_wrote = 1'b1;
    end
    if (last) begin
      s.event_number = event_number;
      s.buffer       = model_write;
      s.words        = filling;
      closed_queue.push_back(s);
      model_closed[model_write] = 1'b1;
      model_write = !model_write;
      filling.delete();
    end
  endtask

  // Send one event, holding each beat until it is taken
  task automatic send_event(input logic [3:0] event_number);
    int hits;
    int span;
    hits = ($urandom_range(0, 5) == 0) ? 0 : $urandom_range(1, 24);
    span = ($urandom_range(0, 1) == 1) ? 16 : 512;
    for (int h = 0; h < (hits == 0 ? 1 : hits); h++) begin
      hit_valid = 1'b1;
      hit_event = event_number;
      hit_addr  = 9'($urandom_range(0, span - 1));
      hit_data  = $urandom;
      hit_last  = (hits == 0) || (h == hits - 1);
      hit_empty = (hits == 0);
      do begin
        @(posedge clk);
        #1;
      end while (!handshake);
      model_beat(hit_event, hit_addr, hit_data, hit_last, hit_empty);
      hit_valid = 1'b0;
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 0) begin
        @(posedge clk);
        #1;
      end
    end
  endtask

  // Hit source
  initial begin
    model_reset();
    repeat (10) @(posedge clk);
    #1 rst_n = 1'b1;
    first_cycle = 1'b1;
    counting    = 1'b1;
    $display("hit receiver bench: reset released, %0d events to send", EVENTS);
    for (int e = 0; e < EVENTS; e++) begin
      send_event(4'(e));
      if ((e + 1) % 100 == 0) $display("hit receiver bench: %0d events sent", e + 1);
    end
    repeat (200) @(posedge clk);

    $display("hit receiver bench: %0d beats, %0d hits written, %0d discarded, %0d events checked, %0d resets",
             beats, written, discarded, events_checked, resets);
    $display("hit receiver bench: %0d cycles with hit_ready low on a closed buffer", ready_low_closed);
    if (store_write_edges != written) begin
      fail($sformatf("%0d store writes, expected %0d", store_write_edges, written));
    end
    if (errors == 0) begin
      $display("hit receiver bench: PASS");
    end else begin
      $display("hit receiver bench: FAIL, %0d errors", errors);
      $fatal(1, "hit receiver bench failed");
    end
    $finish;
  end

  // Reader: check each closed buffer, then release it after a while
  initial begin
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      #2;
      if (rst_n && read_closed && closed_queue.size() > 0) begin
        stored_t s;
        int hold;
        int resets_seen;
        s = closed_queue[0];
        resets_seen = resets;
        hold = $urandom_range(0, 2) == 0 ? $urandom_range(2, 80) : 2;
        repeat (hold) begin
          @(posedge clk);
          #2;
        end
        if (!rst_n || resets != resets_seen) continue;
        if (read_pointer !== s.buffer) fail("buffer order");
        if (read_event !== s.event_number) fail($sformatf("event %0d, expected %0d", read_event, s.event_number));
        foreach (s.words[a]) begin
          logic [31:0] got;
          got = s.buffer ? u_store1.u_macro.mem[a] : u_store0.u_macro.mem[a];
          if (got !== s.words[a]) fail($sformatf("buffer %0d address %0d holds %h, expected %h", s.buffer, a, got, s.words[a]));
        end
        events_checked++;
        read_release = 1'b1;
        @(posedge clk);
        #2;
        read_release = 1'b0;
        void'(closed_queue.pop_front());

        // The buffer frees at the edge after the release
        @(posedge clk);
        #2;
        if (rst_n && resets == resets_seen) model_closed[s.buffer] = 1'b0;
      end else if (rst_n && read_closed) begin
        fail("a buffer is closed that the reference does not hold");
      end
    end
  end

  // Check hit_ready against the reference in every cycle, off the whole nanoseconds at which
  // the bench moves the reset
  always @(posedge clk) begin
    #3.5;
    if (rst_n) begin
      logic expect_ready;
      expect_ready = !first_cycle && !model_closed[model_write] && !model_wrote;
      if (hit_ready !== expect_ready) begin
        fail($sformatf("hit_ready %b, expected %b", hit_ready, expect_ready));
      end
      if (!hit_ready && !first_cycle && !model_wrote) ready_low_closed++;
      first_cycle = 1'b0;
      model_wrote = 1'b0;
    end
  end

  // Reset the core now and then, at a random phase, for at least 8 cycles
  initial begin
    @(posedge rst_n);
    forever begin
      repeat ($urandom_range(500, 3000)) @(posedge clk);
      #($urandom_range(1, 12));
      rst_n = 1'b0;
      #1;
      if (hit_ready !== 1'b0) fail("hit_ready high in reset");
      repeat ($urandom_range(8, 12)) @(posedge clk);
      model_reset();
      read_release = 1'b0;
      #1 rst_n = 1'b1;
      first_cycle = 1'b1;
      resets++;
    end
  end

  // Watchdog
  initial begin
    #(PERIOD * 400000);
    $display("hit receiver bench: FAIL, watchdog");
    $fatal(1, "watchdog");
  end

endmodule
