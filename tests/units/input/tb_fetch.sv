// Fetch unit bench

`timescale 1ns / 1ps

module tb_fetch;

  localparam real PERIOD = 13.333;
  localparam int  RECORDS = 500;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  // hand-over
  logic         take = 1'b0;
  logic [3:0]   take_event = '0;
  logic [7:0]   take_road = '0;
  logic [71:0]  take_hits = '0;
  logic         take_last = 1'b0;
  logic         take_empty = 1'b0;
  logic         take_buffer = 1'b0;
  logic         record_free;
  logic         fetch_idle;
  logic [1:0]   fetch_pending;

  // record
  logic         rec_road_valid;
  logic         rec_valid;
  logic         rec_empty;
  logic [3:0]   rec_event;
  logic [7:0]   rec_road;
  logic         rec_last;
  logic [127:0] rec_road_word;
  logic [79:0]  rec_radius;
  logic [127:0] rec_position;
  logic         rec_release = 1'b0;

  // memory ports
  logic [1:0]   store_clk1;
  logic [1:0]   store_csb1;
  logic [17:0]  store_addr1;
  logic [63:0]  store_dout1;
  logic [1:0]   wire_clk1;
  logic [1:0]   wire_csb1;
  logic [17:0]  wire_addr1;
  logic [63:0]  wire_dout1;
  logic [3:0]   road_clk1;
  logic [3:0]   road_csb1;
  logic [31:0]  road_addr1;
  logic [127:0] road_dout1;
  logic         core_busy;

  // bench writes into the hit stores on port 0
  logic [1:0]   bench_csb0 = '1;
  logic [8:0]   bench_addr0 = '0;
  logic [31:0]  bench_din0 = '0;

  lrr_fetch u_fetch (.*);

  // Memories
  lrr_sram_512x32 u_store0 (
    .clk0 (clk), .csb0 (bench_csb0[0]), .web0 (bench_csb0[0]), .wmask0 (4'hf),
    .addr0 (bench_addr0), .din0 (bench_din0), .dout0 (),
    .clk1 (store_clk1[0]), .csb1 (store_csb1[0]), .addr1 (store_addr1[8:0]), .dout1 (store_dout1[31:0])
  );

  lrr_sram_512x32 u_store1 (
    .clk0 (clk), .csb0 (bench_csb0[1]), .web0 (bench_csb0[1]), .wmask0 (4'hf),
    .addr0 (bench_addr0), .din0 (bench_din0), .dout0 (),
    .clk1 (store_clk1[1]), .csb1 (store_csb1[1]), .addr1 (store_addr1[17:9]), .dout1 (store_dout1[63:32])
  );

  lrr_sram_512x32 u_wire0 (
    .clk0 (1'b0), .csb0 (1'b1), .web0 (1'b1), .wmask0 (4'h0), .addr0 ('0), .din0 ('0), .dout0 (),
    .clk1 (wire_clk1[0]), .csb1 (wire_csb1[0]), .addr1 (wire_addr1[8:0]), .dout1 (wire_dout1[31:0])
  );

  lrr_sram_512x32 u_wire1 (
    .clk0 (1'b0), .csb0 (1'b1), .web0 (1'b1), .wmask0 (4'h0), .addr0 ('0), .din0 ('0), .dout0 (),
    .clk1 (wire_clk1[1]), .csb1 (wire_csb1[1]), .addr1 (wire_addr1[17:9]), .dout1 (wire_dout1[63:32])
  );

  lrr_sram_256x32 u_road0 (
    .clk0 (1'b0), .csb0 (1'b1), .web0 (1'b1), .wmask0 (4'h0), .addr0 ('0), .din0 ('0), .dout0 (),
    .clk1 (road_clk1[0]), .csb1 (road_csb1[0]), .addr1 (road_addr1[7:0]), .dout1 (road_dout1[31:0])
  );

  lrr_sram_256x32 u_road1 (
    .clk0 (1'b0), .csb0 (1'b1), .web0 (1'b1), .wmask0 (4'h0), .addr0 ('0), .din0 ('0), .dout0 (),
    .clk1 (road_clk1[1]), .csb1 (road_csb1[1]), .addr1 (road_addr1[15:8]), .dout1 (road_dout1[63:32])
  );

  lrr_sram_256x32 u_road2 (
    .clk0 (1'b0), .csb0 (1'b1), .web0 (1'b1), .wmask0 (4'h0), .addr0 ('0), .din0 ('0), .dout0 (),
    .clk1 (road_clk1[2]), .csb1 (road_csb1[2]), .addr1 (road_addr1[23:16]), .dout1 (road_dout1[95:64])
  );

  lrr_sram_256x32 u_road3 (
    .clk0 (1'b0), .csb0 (1'b1), .web0 (1'b1), .wmask0 (4'h0), .addr0 ('0), .din0 ('0), .dout0 (),
    .clk1 (road_clk1[3]), .csb1 (road_csb1[3]), .addr1 (road_addr1[31:24]), .dout1 (road_dout1[127:96])
  );

  // Bench images of the memories
  logic [31:0] store_image [2][512];
  logic [31:0] wire_image [1024];
  logic [127:0] road_image [256];

  typedef struct {
    logic         empty;
    logic [3:0]   event_number;
    logic [7:0]   road;
    logic         last;
    logic [127:0] road_word;
    logic [79:0]  radius;
    logic [127:0] position;
    int           take_cycle;
    logic         alone;
  } record_t;

  record_t expected [$];

  int cycle = 0;
  int errors = 0;
  int taken = 0;
  int checked = 0;
  int empties = 0;
  int store_writes = 0;
  int road_latency_min = 1000;
  int road_latency_max = 0;
  int full_latency_min = 1000;
  int full_latency_max = 0;
  int macro_edges [8];
  int expected_edges [8];

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Fill the memories with random words
  task automatic load_memories();
    for (int a = 0; a < 512; a++) begin
      for (int b = 0; b < 2; b++) begin
        store_image[b][a] = $urandom;
      end
      wire_image[a]       = $urandom;
      wire_image[512 + a] = $urandom;
    end
    for (int r = 0; r < 256; r++) begin
      road_image[r] = {$urandom, $urandom, $urandom, $urandom};
    end
    for (int a = 0; a < 512; a++) begin
      u_store0.u_macro.mem[a] = store_image[0][a];
      u_store1.u_macro.mem[a] = store_image[1][a];
      u_wire0.u_macro.mem[a]  = wire_image[a];
      u_wire1.u_macro.mem[a]  = wire_image[512 + a];
    end
    for (int r = 0; r < 256; r++) begin
      u_road0.u_macro.mem[r] = road_image[r][31:0];
      u_road1.u_macro.mem[r] = road_image[r][63:32];
      u_road2.u_macro.mem[r] = road_image[r][95:64];
      u_road3.u_macro.mem[r] = road_image[r][127:96];
    end
  endtask

  // Build the record that a hand-over should give
  function automatic record_t expect_record(input logic [71:0] hits, input logic [7:0] road,
                                            input logic buffer, input logic empty,
                                            input logic [3:0] event_number, input logic last);
    record_t r;
    r.empty        = empty;
    r.event_number = event_number;
    r.road         = road;
    r.last         = last;
    r.road_word    = empty ? '0 : road_image[road];
    r.radius       = '0;
    r.position     = '0;
    r.take_cycle   = cycle;
    r.alone        = 1'b0;
    if (!empty) begin
      for (int i = 0; i < 8; i++) begin
        logic [31:0] word;
        word = store_image[buffer][hits[9*i +: 9]];
        r.radius[10*i +: 10]   = word[9:0];
        r.position[16*i +: 16] = wire_image[word[25:16]][15:0];
      end
    end
    return r;
  endfunction

  // Count read edges on each macro
  always @(posedge store_clk1[0]) if (rst_n) macro_edges[0]++;
  always @(posedge store_clk1[1]) if (rst_n) macro_edges[1]++;
  always @(posedge wire_clk1[0]) if (rst_n) macro_edges[2]++;
  always @(posedge wire_clk1[1]) if (rst_n) macro_edges[3]++;
  always @(posedge road_clk1[0]) if (rst_n) macro_edges[4]++;
  always @(posedge road_clk1[1]) if (rst_n) macro_edges[5]++;
  always @(posedge road_clk1[2]) if (rst_n) macro_edges[6]++;
  always @(posedge road_clk1[3]) if (rst_n) macro_edges[7]++;

  // Drive hand-overs and overwrite hit stores whose fetches have ended
  initial begin
    int gap;
    int hold;
    load_memories();
    repeat (10) @(posedge clk);
    #1 rst_n = 1'b1;
    $display("fetch bench: reset released, %0d records to go", RECORDS);

    gap = 0;
    while (taken < RECORDS) begin
      @(posedge clk);
      #1;
      take       = 1'b0;
      bench_csb0 = '1;

      if (gap > 0) begin
        gap--;
      end else if (record_free) begin
        logic empty;
        empty = ($urandom_range(0, 31) == 0);
        if (empty || fetch_idle) begin
          logic [71:0] hits;
          logic [7:0]  road;
          logic [3:0]  event_number;
          logic        last;
          logic        buffer;
          for (int i = 0; i < 8; i++) hits[9*i +: 9] = $urandom_range(0, 511);
          road         = $urandom_range(0, 255);
          event_number = $urandom_range(0, 15);
          last         = $urandom_range(0, 1);
          buffer       = $urandom_range(0, 1);

          take        = 1'b1;
          take_hits   = hits;
          take_road   = road;
          take_event  = event_number;
          take_last   = last;
          take_empty  = empty;
          take_buffer = buffer;
          expected.push_back(expect_record(hits, road, buffer, empty, event_number, last));
          expected[$].alone = (expected.size() == 1);
          if (!empty) begin
            expected_edges[buffer] += 8;
            for (int n = 0; n < 4; n++) expected_edges[4 + n]++;
            for (int i = 0; i < 8; i++) begin
              expected_edges[2 + int'(store_image[buffer][hits[9*i +: 9]][25])]++;
            end
          end
          taken++;
          if (empty) empties++;
          if (taken % 100 == 0) $display("fetch bench: %0d hand-overs", taken);
          gap = $urandom_range(0, 3) == 0 ? $urandom_range(0, 60) : 0;
        end
      end

      // Overwrite a random word of a store that no fetch reads
      if ($urandom_range(0, 1) == 1) begin
        logic b;
        b = 1'($urandom_range(0, 1));
        if (!fetch_pending[b] && !(take && !take_empty && take_buffer == b)) begin
          bench_addr0   = 9'($urandom_range(0, 511));
          bench_din0    = $urandom;
          bench_csb0[b] = 1'b0;
          store_image[b][bench_addr0] = bench_din0;
          store_writes++;
        end
      end
    end

    @(posedge clk);
    #1;
    take       = 1'b0;
    bench_csb0 = '1;

    // Drain
    hold = 0;
    while ((expected.size() > 0) && (hold < 2000)) begin
      @(posedge clk);
      hold++;
    end
    repeat (30) @(posedge clk);

    if (expected.size() != 0) fail($sformatf("%0d records never presented", expected.size()));
    for (int m = 0; m < 8; m++) begin
      if (macro_edges[m] != expected_edges[m]) begin
        fail($sformatf("macro %0d saw %0d read edges, expected %0d", m, macro_edges[m],
                       expected_edges[m]));
      end
    end
    if (core_busy) fail("core_busy high when empty");

    $display("fetch bench: %0d records checked (%0d empty), %0d store writes between fetches",
             checked, empties, store_writes);
    $display("fetch bench: hand-over to rec_road_valid %0d..%0d cycles, to rec_valid %0d..%0d cycles",
             road_latency_min, road_latency_max, full_latency_min, full_latency_max);
    $display("fetch bench: read edges per macro %0d %0d %0d %0d %0d %0d %0d %0d",
             macro_edges[0], macro_edges[1], macro_edges[2], macro_edges[3],
             macro_edges[4], macro_edges[5], macro_edges[6], macro_edges[7]);
    if (errors == 0) begin
      $display("fetch bench: PASS");
    end else begin
      $display("fetch bench: FAIL, %0d errors", errors);
      $fatal(1, "fetch bench failed");
    end
    $finish;
  end

  // Model setup: check the presented record, then release it after a while
  initial begin
    int wait_cycles;
    logic seen_road;
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      #2;
      rec_release = 1'b0;
      if (rec_valid && !rec_road_valid) fail("rec_valid without rec_road_valid");
      if (rec_road_valid) begin
        record_t e;
        int latency;
        if (expected.size() == 0) begin
          fail("record presented with none expected");
          continue;
        end
        e = expected[0];
        latency = cycle - e.take_cycle;
        if (rec_empty !== e.empty || rec_event !== e.event_number || rec_road !== e.road ||
            rec_last !== e.last || rec_road_word !== e.road_word) begin
          fail($sformatf("road part: got empty %b event %0d road %0d last %b word %h, expected %b %0d %0d %b %h",
                         rec_empty, rec_event, rec_road, rec_last, rec_road_word,
                         e.empty, e.event_number, e.road, e.last, e.road_word));
        end
        if (e.alone && !e.empty && !seen_road) begin
          road_latency_min = latency < road_latency_min ? latency : road_latency_min;
          road_latency_max = latency > road_latency_max ? latency : road_latency_max;
        end
        seen_road = 1'b1;
        if (rec_valid) begin
          if (rec_radius !== e.radius) fail($sformatf("radius %h, expected %h", rec_radius, e.radius));
          if (rec_position !== e.position) fail($sformatf("position %h, expected %h", rec_position, e.position));
          if (e.alone && !e.empty) begin
            full_latency_min = latency < full_latency_min ? latency : full_latency_min;
            full_latency_max = latency > full_latency_max ? latency : full_latency_max;
          end

          // Hold the record a while, checking that it holds
          wait_cycles = e.empty ? 0 : $urandom_range(0, 3) == 0 ? $urandom_range(20, 120) : $urandom_range(0, 4);
          repeat (wait_cycles) begin
            @(posedge clk);
            #2;
            if (!rec_valid || rec_radius !== e.radius || rec_position !== e.position ||
                rec_road_word !== e.road_word) begin
              fail("record changed before release");
            end
          end
          rec_release = 1'b1;
          checked++;
          seen_road = 1'b0;
          void'(expected.pop_front());
        end
      end
    end
  end

  // Watchdog
  initial begin
    #(PERIOD * 200000);
    $display("fetch bench: FAIL, watchdog");
    $fatal(1, "watchdog");
  end

endmodule
