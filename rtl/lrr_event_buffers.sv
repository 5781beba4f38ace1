// Event buffer ownership

module lrr_event_buffers (
  input  logic       clk,
  input  logic       rst_n,

  // write side, from the hit receiver
  input  logic       write_beat,
  input  logic       write_last,
  input  logic [3:0] write_event,
  output logic       write_pointer,
  output logic       write_open,

  // read side, from candidate input
  input  logic       read_release,
  output logic       read_pointer,
  output logic       read_closed,
  output logic [3:0] read_event,
  output logic       next_closed,
  output logic       none_closed,

  // fetches still reading each buffer
  input  logic [1:0] fetch_pending
);

  logic [1:0] closed;
  logic [1:0] released;
  logic [3:0] buffer_event [2];
  logic [1:0] release_now;
  logic [1:0] free_now;

  // Free a buffer one cycle after its release at the earliest, when the fetch that the same
  // hand-over started is already pending
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      release_now[b] = read_release && (read_pointer == b[0]);
      free_now[b]    = closed[b] && released[b] && !fetch_pending[b];
    end
  end

  // Close on the last beat, free once read and fetched
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed          <= '0;
      released        <= '0;
      buffer_event[0] <= '0;
      buffer_event[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_beat && write_last && (write_pointer == b[0])) begin
          closed[b]       <= 1'b1;
          buffer_event[b] <= write_event;
        end

        if (free_now[b]) begin
          closed[b]   <= 1'b0;
          released[b] <= 1'b0;
        end else if (release_now[b]) begin
          released[b] <= 1'b1;
        end
      end
    end
  end

  // Move the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (write_beat && write_last) begin
        write_pointer <= !write_pointer;
      end
      if (read_release) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Note whether a buffer has closed since the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      none_closed <= 1'b1;
    end else if (write_beat && write_last) begin
      none_closed <= 1'b0;
    end
  end

  // A released buffer still draining its fetches is not readable again
  assign write_open  = !closed[write_pointer];
  assign read_closed = closed[read_pointer] && !released[read_pointer];
  assign read_event  = buffer_event[read_pointer];
  assign next_closed = closed[!read_pointer] && !released[!read_pointer];

endmodule
