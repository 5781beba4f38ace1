// Event buffer unit bench

`timescale 1ns / 1ps

module tb_event_buffers;

  localparam real PERIOD = 13.333;
  localparam int  CYCLES = 20000;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       write_beat = 1'b0;
  logic       write_last = 1'b0;
  logic [3:0] write_event = '0;
  logic       write_pointer;
  logic       write_open;
  logic       read_release = 1'b0;
  logic       read_pointer;
  logic       read_closed;
  logic [3:0] read_event;
  logic       next_closed;
  logic       none_closed;
  logic [1:0] fetch_pending = '0;

  always #(PERIOD / 2.0) clk = !clk;

  lrr_event_buffers u_buffers (.*);

  // Reference: each buffer is empty, closed or released and waiting for its fetches
  typedef enum int {EMPTY, CLOSED, DRAINING} state_t;

  state_t     state [2];
  logic [3:0] stored_event [2];
  logic       model_write;
  logic       model_read;

  int errors = 0;
  int closes = 0;
  int releases = 0;
  int frees = 0;
  int held_by_fetch = 0;
  int both_closed = 0;
  int pending_hold [2];

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  task automatic model_reset();
    state[0]     = EMPTY;
    state[1]     = EMPTY;
    model_write  = 1'b0;
    model_read   = 1'b0;
  endtask

  // Compare the outputs with the reference in every cycle
  task automatic compare();
    if (write_pointer !== model_write) fail("write pointer");
    if (read_pointer !== model_read) fail("read pointer");
    if (write_open !== (state[model_write] == EMPTY)) fail("write_open");
    if (read_closed !== (state[model_read] == CLOSED)) fail("read_closed");
    if (read_closed && read_event !== stored_event[model_read]) fail("read_event");
    if (next_closed !== (state[!model_read] == CLOSED)) fail("next_closed");
  endtask

  initial begin
    model_reset();
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    $display("event buffer bench: reset released, %0d random cycles", CYCLES);

    for (int c = 0; c < CYCLES; c++) begin
      logic [1:0] pending_now;
      logic       do_write;
      logic       do_last;
      logic       do_release;

      // Drive the inputs the way the hit receiver, candidate input and fetch do
      do_write   = write_open && ($urandom_range(0, 2) != 0);
      do_last    = ($urandom_range(0, 5) == 0);
      do_release = read_closed && ($urandom_range(0, 3) == 0);
      // A fetch starts pending in the release cycle or, as in the design, the cycle after
      for (int b = 0; b < 2; b++) begin
        logic late;
        late = 1'($urandom_range(0, 1));
        if (pending_hold[b] > 0) pending_hold[b]--;
        if (late) pending_now[b] = (pending_hold[b] > 0);
        if (do_release && read_pointer == b && $urandom_range(0, 1) == 1) begin
          pending_hold[b] = $urandom_range(1, 25);
        end
        if (!late) pending_now[b] = (pending_hold[b] > 0);
      end
      write_beat    = do_write;
      write_last    = do_last;
      write_event   = 4'($urandom_range(0, 15));
      read_release  = do_release;
      fetch_pending = pending_now;

      // Step the reference to the state after the coming edge
      for (int b = 0; b < 2; b++) begin
        if (state[b] == DRAINING && !pending_now[b]) begin
          state[b] = EMPTY;
          frees++;
        end else if (state[b] == DRAINING) begin
          held_by_fetch++;
        end
      end
      if (do_write && do_last) begin
        state[model_write]        = CLOSED;
        stored_event[model_write] = write_event;
        model_write               = !model_write;
        closes++;
      end
      if (do_release) begin
        state[model_read] = DRAINING;
        model_read        = !model_read;
        releases++;
      end

      @(posedge clk);
      #1;
      compare();
      if (read_closed && next_closed) both_closed++;

      // Reset now and then in mid-traffic
      if ($urandom_range(0, 2999) == 0) begin
        rst_n = 1'b0;
        #(PERIOD * 3);
        model_reset();
        pending_hold[0] = 0;
        pending_hold[1] = 0;
        write_beat      = 1'b0;
        read_release    = 1'b0;
        fetch_pending   = '0;
        compare();
        @(posedge clk);
        #1 rst_n = 1'b1;
        $display("event buffer bench: reset at cycle %0d", c);
      end
    end

    $display("event buffer bench: %0d closes, %0d releases, %0d frees, %0d cycles held by a fetch",
             closes, releases, frees, held_by_fetch);
    $display("event buffer bench: %0d cycles with both buffers closed", both_closed);
    if (both_closed == 0) fail("both buffers never closed together, next_closed not exercised");
    if (errors == 0) begin
      $display("event buffer bench: PASS");
    end else begin
      $display("event buffer bench: FAIL, %0d errors", errors);
      $fatal(1, "event buffer bench failed");
    end
    $finish;
  end

endmodule
