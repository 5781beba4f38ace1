// Stop after a core reset bench

`timescale 1ns / 1ps

module tb_stop_after_reset;

  localparam real         PERIOD      = 13.333;
  localparam real         HPERIOD     = 20.0;
  localparam logic [13:0] ADDR_WIRE   = 14'h0000;
  localparam logic [13:0] ADDR_CTRL   = 14'h2004;
  localparam logic [13:0] ADDR_STATUS = 14'h2008;
  localparam logic [1:0]  IDLE        = 2'd0;
  localparam logic [1:0]  NONSEQ      = 2'd2;

  int bound_busy_cycles = 1;
  int poll_interval = 20;
  int watch_polls = 60;

  // Clocks at their rated frequencies, hclk offset from core_clk
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  initial begin
    #3.1;
    forever #(HPERIOD / 2.0) hclk = !hclk;
  end

  // Resets and modes
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n;

  // streams
  logic        cand_valid = 1'b0;
  logic        cand_ready;
  logic [3:0]  cand_event = '0;
  logic [7:0]  cand_road = '0;
  logic [71:0] cand_hits = '0;
  logic        cand_last = 1'b0;
  logic        cand_empty = 1'b0;
  logic        hit_valid = 1'b0;
  logic        hit_ready;
  logic [3:0]  hit_event = '0;
  logic [8:0]  hit_addr = '0;
  logic [31:0] hit_data = '0;
  logic        hit_last = 1'b0;
  logic        hit_empty = 1'b0;

  // between the units
  logic        hits_held;
  logic        cands_held;
  logic        head_passed;
  logic        run_core;
  logic        write_pointer;
  logic        write_open;
  logic        write_beat;
  logic        write_last;
  logic [3:0]  write_event;
  logic        read_pointer;
  logic        read_closed;
  logic        next_closed;
  logic        none_closed;
  logic [3:0]  read_event;
  logic        read_release;
  logic [1:0]  fetch_pending;
  logic        record_free;
  logic        fetch_idle;
  logic        take;
  logic [3:0]  take_event;
  logic [7:0]  take_road;
  logic [71:0] take_hits;
  logic        take_last;
  logic        take_empty;
  logic        take_buffer;
  logic [3:0]  distance;
  logic [7:0]  dropped_gray;
  logic [7:0]  skipped_gray;
  logic        input_busy;
  logic        fetch_busy;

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

  // Memory ports; the bench checks pairing and the stop, not the fetched words, so the read data is 0
  logic [1:0]   store_csb0;
  logic [1:0]   store_web0;
  logic [17:0]  store_addr0;
  logic [63:0]  store_din0;
  logic [1:0]   store_clk1;
  logic [1:0]   store_csb1;
  logic [17:0]  store_addr1;
  logic [63:0]  store_dout1 = '0;
  logic [1:0]   wire_clk1;
  logic [1:0]   wire_csb1;
  logic [17:0]  wire_addr1;
  logic [63:0]  wire_dout1 = '0;
  logic [3:0]   road_clk1;
  logic [3:0]   road_csb1;
  logic [31:0]  road_addr1;
  logic [127:0] road_dout1 = '0;

  // AHB-Lite
  logic        hsel = 1'b0;
  logic [13:0] haddr = '0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  assign hready = hreadyout;

  // registers
  logic         run_write;
  logic         cut_write;
  logic [31:0]  reg_write_data;
  logic         reg_run;
  logic [23:0]  reg_cut;
  logic [23:0]  cut_core;
  logic         status_stopped;
  logic         status_core_reset;
  logic [7:0]   status_dropped;
  logic [7:0]   status_skipped;
  logic [5:0]   geometry_csb0;
  logic         geometry_web0;
  logic [3:0]   geometry_wmask0;
  logic [8:0]   geometry_addr0;
  logic [31:0]  geometry_din0;

  lrr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  lrr_event_lead u_event_lead (.*, .head_valid (input_busy), .head_last (take_last));

  lrr_hit_rx u_hit_rx (.*);

  lrr_event_buffers u_event_buffers (.*);

  lrr_cand_in u_cand_in (.*, .core_busy (input_busy));

  lrr_fetch u_fetch (.*, .core_busy (fetch_busy));

  lrr_config u_config (
    .core_clk          (clk),
    .core_rst_n        (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .core_busy         ({2'b00, fetch_busy, input_busy}),
    .dropped_gray      (dropped_gray),
    .skipped_gray      (skipped_gray),
    .run_core          (run_core),
    .cut_core          (cut_core),
    .run_write         (run_write),
    .cut_write         (cut_write),
    .reg_write_data    (reg_write_data),
    .reg_run           (reg_run),
    .reg_cut           (reg_cut),
    .status_stopped    (status_stopped),
    .status_core_reset (status_core_reset),
    .status_dropped    (status_dropped),
    .status_skipped    (status_skipped)
  );

  lrr_ahb_slave u_ahb (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .geometry_csb0     (geometry_csb0),
    .geometry_web0     (geometry_web0),
    .geometry_wmask0   (geometry_wmask0),
    .geometry_addr0    (geometry_addr0),
    .geometry_din0     (geometry_din0),
    .geometry_dout0    (192'd0),
    .run_write         (run_write),
    .cut_write         (cut_write),
    .reg_write_data    (reg_write_data),
    .reg_run           (reg_run),
    .reg_cut           (reg_cut),
    .status_stopped    (status_stopped),
    .status_core_reset (status_core_reset),
    .status_dropped    (status_dropped),
    .status_skipped    (status_skipped)
  );

  // Bookkeeping
  int    cycle = 0;
  int    hcycle = 0;
  int    errors = 0;
  string phase = "power-on";

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    $display("ERROR at cycle %0d (%s): %s", cycle, phase, message);
  endtask

  function automatic int binary(input logic [7:0] gray);
    logic [7:0] value;
    for (int i = 0; i < 8; i++) value[i] = ^(gray >> i);
    return int'(value);
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Return just after the edge that starts core_clk cycle c
  task automatic to_cycle(input int c);
    if (cycle >= c) fail($sformatf("cycle %0d already passed", c));
    while (cycle < c) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #1;
  endtask

  // Handshakes seen at the edge, for the sources
  logic hit_handshake = 1'b0;
  logic cand_handshake = 1'b0;

  always_ff @(posedge clk) begin
    hit_handshake  <= hit_valid && hit_ready;
    cand_handshake <= cand_valid && cand_ready;
  end

  // Sources: beats presented just after an edge, held until transferred. send_hit_beats sends number beats
  // from beat first of an event, so that the hit source can pause inside an event and finish it later.
  task automatic send_hit_beats(input int event_number, input int beats, input int first, input int number);
    int count;
    count = beats == 0 ? 1 : beats;
    for (int b = first; b < first + number; b++) begin
      #1;
      hit_valid = 1'b1;
      hit_event = 4'(event_number);
      hit_addr  = 9'(16 * b + event_number);
      hit_data  = $urandom;
      hit_last  = b == count - 1;
      hit_empty = beats == 0;
      do begin
        @(posedge clk);
        #0.5;
      end while (!hit_handshake);
      hit_valid = 1'b0;
    end
  endtask

  task automatic send_hits(input int event_number, input int beats);
    send_hit_beats(event_number, beats, 0, beats == 0 ? 1 : beats);
  endtask

  task automatic send_candidate(input int event_number, input bit empty);
    #1;
    cand_valid = 1'b1;
    cand_event = 4'(event_number);
    cand_road  = empty ? 8'd0 : 8'(event_number);
    cand_hits  = empty ? '0 : {$urandom, $urandom, $urandom};
    cand_last  = 1'b1;
    cand_empty = empty;
    do begin
      @(posedge clk);
      #0.5;
    end while (!cand_handshake);
    cand_valid = 1'b0;
  endtask

  // Setup model: release each record as soon as it is presented
  always @(posedge clk) begin
    #1;
    rec_release = rst_n && rec_valid;
  end

  // Monitor of the input side
  int takes = 0;
  int records = 0;
  int accepts = 0;
  int last_take_event = -1;
  int last_record_event = -1;
  int last_accept_cycle = -1;
  int hit_beat_cycle = -1;
  int hit_last_cycle = -1;
  int hit_last_event = -1;
  bit watching = 1'b0;
  int watch_writes = 0;
  int watch_takes = 0;
  int watch_records = 0;
  int accept_cycle = -1;
  int busy_cycles = 0;
  int busy_fall_cycle = -1;
  bit busy_reported = 1'b0;
  int run_fall_cycle = -1;
  logic run_core_before = 1'b0;
  bit stopping = 1'b0;
  int stopped_hcycle = -1;

  always @(posedge clk) begin
    if (hit_valid && hit_ready) hit_beat_cycle = cycle;
    if (hit_valid && hit_ready && hit_last) begin
      hit_last_cycle = cycle;
      hit_last_event = int'(hit_event);
    end
    if (watching && write_beat) watch_writes++;
    if (cand_valid && cand_ready) begin
      accepts++;
      last_accept_cycle = cycle;
    end
    if (take) begin
      takes++;
      last_take_event = int'(take_event);
      if (!take_empty && take_event != read_event) begin
        fail($sformatf("candidate of event %0d taken against the buffer of event %0d", take_event, read_event));
      end
      if (watching) begin
        watch_takes++;
        fail($sformatf("take of a candidate of event %0d after the core reset and before the restart", take_event));
      end
    end
    if (rec_valid && rec_release) begin
      records++;
      last_record_event = int'(rec_event);
      if (watching) begin
        watch_records++;
        fail($sformatf("record of event %0d after the core reset and before the restart", rec_event));
      end
    end
    // The held beat in the input register after its acceptance
    if (watching && accept_cycle >= 0 && cycle > accept_cycle && busy_fall_cycle < 0) begin
      if (input_busy) begin
        busy_cycles++;
        if (busy_cycles == bound_busy_cycles + 1 && !busy_reported) begin
          busy_reported = 1'b1;
          fail($sformatf("event 12 beat still in the input register %0d cycles after its acceptance, bound %0d",
                         busy_cycles, bound_busy_cycles));
        end
      end else begin
        busy_fall_cycle = cycle;
      end
    end
    if (run_core_before && !run_core && run_fall_cycle < 0 && stopping) run_fall_cycle = cycle;
    run_core_before = run_core;
  end

  // First hclk cycle with STATUS.stopped high after the stop
  always @(posedge hclk) begin
    if (stopping && hresetn && status_stopped && stopped_hcycle < 0) stopped_hcycle = hcycle;
  end

  // AHB-Lite master: one transfer, started just after a rising hclk edge on an idle bus; returns just
  // after the edge that ends it
  task automatic ahb(input bit write, input logic [13:0] addr, input logic [31:0] wdata, output bit error,
                     output int waits, output logic [31:0] rdata);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = NONSEQ;
    hwrite = write;
    hsize  = 3'd2;
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'd0;
    waits  = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout) break;
      waits++;
    end
    error = hresp;
    rdata = hrdata;
    @(posedge hclk);
    #1;
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    int waits;
    ahb(1'b0, ADDR_STATUS, 32'd0, error, waits, status);
    if (error || waits != 0) fail($sformatf("STATUS read: ERROR %0b, %0d wait states", error, waits));
  endtask

  // Poll STATUS every poll_interval hclk cycles; return the polls until stopped read 1, 0 if never
  task automatic poll_stopped(input int limit, output int polls, output logic [31:0] status);
    polls = 0;
    for (int p = 1; p <= limit; p++) begin
      hclk_cycles(poll_interval - 2);
      read_status(status);
      if (status[0]) begin
        polls = p;
        return;
      end
    end
  endtask

  // Both resets together, as at power-on; both sources start again from event 8
  task automatic full_reset();
    @(posedge clk);
    #1;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    core_cycles(10);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(posedge clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  // Start the block: wait until STATUS.stopped reads 1, then write CTRL.run = 1
  task automatic start(input string what, output bit started);
    int          polls;
    logic [31:0] status;
    bit          error;
    int          waits;
    started = 1'b0;
    @(posedge hclk);
    #1;
    poll_stopped(watch_polls, polls, status);
    if (polls == 0) begin
      fail($sformatf("%s: STATUS.stopped still 0 after %0d polls, so the block cannot be started (STATUS %h)",
                     what, watch_polls, status));
      return;
    end
    ahb(1'b1, ADDR_CTRL, 32'd1, error, waits, status);
    if (error) begin
      fail($sformatf("%s: CTRL.run = 1 write got ERROR", what));
      return;
    end
    started = 1'b1;
    core_cycles(4);
  endtask

  // One case: by_hresetn selects hresetn alone in place of the run = 0 write, and hits_after_reset lets the
  // hit source send event 13 and part of event 14 after the core reset, before the event 12 candidate
  task automatic run_case(input int number, input bit by_hresetn, input bit hits_after_reset);
    string       name;
    string       stop_name;
    bit          started;
    bit          error;
    int          waits;
    int          polls;
    int          t;
    int          stop_cycle;
    int          stop_hcycle;
    int          takes_before;
    int          records_before;
    int          lead_before;
    int          present_cycle;
    logic [31:0] status;
    logic [31:0] rdata;

    name      = by_hresetn ? "hresetn alone" :
                hits_after_reset ? "CTRL.run = 0, hits paused in event 14" : "CTRL.run = 0";
    stop_name = by_hresetn ? "rise of hresetn" : "end of the run = 0 write";
    phase = $sformatf("case %0d, %s", number, name);
    watching        = 1'b0;
    watch_writes    = 0;
    accept_cycle    = -1;
    busy_cycles     = 0;
    busy_fall_cycle = -1;
    busy_reported   = 1'b0;
    run_fall_cycle  = -1;
    stopping        = 1'b0;

    full_reset();
    start("start after the full reset", started);
    if (!started) return;

    // Event 8 without hits, the first after the reset, then events 9 to 11
    takes_before   = takes;
    records_before = records;
    fork
      begin
        send_hits(8, 0);
        for (int e = 9; e <= 11; e++) send_hits(e, 3);
      end
      begin
        send_candidate(8, 1'b1);
        for (int e = 9; e <= 11; e++) send_candidate(e, 1'b0);
      end
    join
    for (int waited = 0; waited < 500 && (records - records_before < 3 || fetch_busy || input_busy); waited++) begin
      core_cycles(1);
    end
    if (takes - takes_before != 3 || records - records_before != 3 || last_take_event != 11 ||
        last_record_event != 11) begin
      fail($sformatf("events 9 to 11: %0d takes and %0d records, last of events %0d and %0d, 3 of each expected",
                     takes - takes_before, records - records_before, last_take_event, last_record_event));
    end
    if (binary(dropped_gray) != 1 || binary(skipped_gray) != 0) begin
      fail($sformatf("events 8 to 11: dropped %0d, skipped %0d, 1 and 0 expected", binary(dropped_gray),
                     binary(skipped_gray)));
    end
    $display("stop_after_reset bench: case %0d (%s): events 9 to 11 taken, %0d records released, dropped %0d",
             number, name, records - records_before, binary(dropped_gray));

    // Event 12: its 12 hit beats, the candidate held back
    send_hits(12, 12);
    t = hit_last_cycle;
    if (hit_last_event != 12) fail($sformatf("last hit_last of event %0d, 12 expected", hit_last_event));

    // Core reset from t + 22 for 8 cycles
    to_cycle(t + 22);
    core_rst_n = 1'b0;
    watching   = 1'b1;
    to_cycle(t + 30);
    core_rst_n = 1'b1;

    // Event 13, discarded as the first after the core reset, and 2 of the 4 beats of event 14; the hit source
    // then pauses with event 14 open, so no buffer has closed since the core reset
    if (hits_after_reset) begin
      send_hits(13, 3);
      send_hit_beats(14, 4, 0, 2);
      core_cycles(4);
    end else begin
      to_cycle(t + 41);
    end

    // Check the beats written and the lead. The hit stream has completed events 8 to 12, and 13 in case 3, and
    // the candidate stream 8 to 11.
    if (watch_writes != (hits_after_reset ? 2 : 0)) begin
      fail($sformatf("%0d hit beats written since the core reset, %0d expected", watch_writes, hits_after_reset ? 2 : 0));
    end
    lead_before = int'(u_event_lead.lead);
    if (lead_before != (hits_after_reset ? 2 : 1)) begin
      fail($sformatf("lead %0d before the event 12 candidate, %0d expected", lead_before, hits_after_reset ? 2 : 1));
    end

    // The event 12 candidate, accepted in the cycle in which it is presented
    present_cycle = cycle;
    if (!cand_ready) fail($sformatf("cand_ready low in cycle t + %0d", present_cycle - t));
    send_candidate(12, 1'b0);
    accept_cycle = last_accept_cycle;
    if (accept_cycle != present_cycle) begin
      fail($sformatf("event 12 candidate accepted in cycle t + %0d, t + %0d expected", accept_cycle - t,
                     present_cycle - t));
    end
    if (hits_after_reset) begin
      $display("stop_after_reset bench: case %0d (%s): event 13 and 2 beats of event 14 sent by t + %0d, %0d beats written, lead %0d before the event 12 candidate",
               number, name, hit_beat_cycle - t, watch_writes, lead_before);
    end

    // Nothing more is sent; 50 cycles after the acceptance, the stop
    to_cycle(accept_cycle + 50);
    @(posedge hclk);
    #1;
    stop_cycle     = cycle;
    stopping       = 1'b1;
    stopped_hcycle = -1;
    if (by_hresetn) begin
      hresetn = 1'b0;
      hclk_cycles(5);
      hresetn = 1'b1;
    end else begin
      ahb(1'b1, ADDR_CTRL, 32'd0, error, waits, rdata);
      if (error || waits != 0) fail($sformatf("CTRL.run = 0 write: ERROR %0b, %0d wait states", error, waits));
    end
    stop_hcycle = hcycle;
    poll_stopped(watch_polls, polls, status);
    if (busy_fall_cycle >= 0) begin
      $display("stop_after_reset bench: case %0d (%s): t = cycle %0d, core reset t + 22 to t + 30, event 12 candidate accepted at t + %0d, in the input register %0d cycle(s), core_busy low from t + %0d (bound %0d)",
               number, name, t, accept_cycle - t, busy_cycles, busy_fall_cycle - t, bound_busy_cycles);
    end else begin
      fail($sformatf("event 12 beat still in the input register at the end of the watch, %0d cycles after its acceptance, core_busy high",
                     cycle - accept_cycle));
    end
    if (run_fall_cycle < 0) begin
      fail("run_core did not fall");
    end else begin
      $display("stop_after_reset bench: case %0d (%s): stop at t + %0d, run_core low from t + %0d",
               number, name, stop_cycle - t, run_fall_cycle - t);
    end
    if (polls == 0) begin
      fail($sformatf("STATUS.stopped still 0 after %0d polls every %0d hclk cycles (STATUS %h, core_busy %b, fetch idle %b)",
                     watch_polls, poll_interval, status, input_busy, fetch_idle && !fetch_busy));
    end else begin
      if (polls > 1) fail($sformatf("STATUS.stopped read 1 at poll %0d, the first expected", polls));
      $display("stop_after_reset bench: case %0d (%s): STATUS.stopped 1 at poll %0d, %0d hclk cycles after the %s",
               number, name, polls, stopped_hcycle - stop_hcycle, stop_name);
    end
    if (status[1]) fail("STATUS bit 1 (core in reset) set");
    if (int'(u_event_lead.lead) != lead_before - 1) begin
      fail($sformatf("lead %0d after the event 12 candidate, %0d expected", int'(u_event_lead.lead), lead_before - 1));
    end
    if (status[15:8] != 8'd1 || binary(dropped_gray) != 1) begin
      fail($sformatf("STATUS.dropped %0d, candidate input count %0d, after the core reset; 1 expected (the event 12 beat, once)",
                     status[15:8], binary(dropped_gray)));
    end
    if (status[23:16] != 8'd0) fail($sformatf("STATUS.skipped %0d, 0 expected", status[23:16]));
    $display("stop_after_reset bench: case %0d (%s): STATUS %h, dropped %0d, skipped %0d, %0d takes and %0d records since the core reset",
             number, name, status, status[15:8], status[23:16], watch_takes, watch_records);

    // Reload geometry and start again
    ahb(1'b1, ADDR_WIRE, 32'h0000_1234, error, waits, rdata);
    if (error) fail("WIRE write got ERROR after the stop, so geometry cannot be reloaded");
    ahb(1'b1, ADDR_CTRL, 32'd1, error, waits, rdata);
    if (error) begin
      fail("CTRL.run = 1 write got ERROR after the stop, so the block cannot be started");
      watching = 1'b0;
      stopping = 1'b0;
      return;
    end
    watching = 1'b0;
    stopping = 1'b0;
    core_cycles(4);

    // Events 13 and 14, and 15 in case 3: event 13 lost its hits after the core reset, so its candidate is dropped
    takes_before   = takes;
    records_before = records;
    fork
      begin
        if (hits_after_reset) begin
          send_hit_beats(14, 4, 2, 2);
          send_hits(15, 2);
        end else begin
          send_hits(13, 2);
          send_hits(14, 2);
        end
      end
      begin
        send_candidate(13, 1'b0);
        send_candidate(14, 1'b0);
        if (hits_after_reset) send_candidate(15, 1'b0);
      end
    join
    for (int waited = 0; waited < 500 && (records - records_before < (hits_after_reset ? 2 : 1) || fetch_busy ||
                                          input_busy); waited++) begin
      core_cycles(1);
    end
    if (hits_after_reset) begin
      if (takes - takes_before != 2 || last_take_event != 15 || records - records_before != 2) begin
        fail($sformatf("after the restart: %0d takes and %0d records, last of event %0d; events 14 and 15 expected",
                       takes - takes_before, records - records_before, last_take_event));
      end
    end else if (takes - takes_before != 1 || last_take_event != 14 || records - records_before != 1) begin
      fail($sformatf("after the restart: %0d takes and %0d records, last of event %0d; one of event 14 expected",
                     takes - takes_before, records - records_before, last_take_event));
    end
    if (binary(dropped_gray) != 2) fail($sformatf("after the restart: dropped %0d, 2 expected", binary(dropped_gray)));
    if (int'(u_event_lead.lead) != 0) fail($sformatf("lead %0d after the restart, 0 expected", int'(u_event_lead.lead)));
    $display("stop_after_reset bench: case %0d (%s): restarted, event 13 dropped, %s taken, dropped %0d, %0d errors",
             number, name, hits_after_reset ? "events 14 and 15" : "event 14", binary(dropped_gray), errors);
  endtask

  initial begin
    void'($value$plusargs("bound_busy_cycles=%d", bound_busy_cycles));
    void'($value$plusargs("watch_polls=%d", watch_polls));
    $display("stop_after_reset bench: candidate of an event whose hits a core reset lost, then a stop");
    run_case(1, 1'b0, 1'b0);
    run_case(2, 1'b1, 1'b0);
    run_case(3, 1'b0, 1'b1);
    if (errors == 0) begin
      $display("stop_after_reset bench: PASS");
    end else begin
      $display("stop_after_reset bench: FAIL, %0d errors, the first: %s", errors, first_error);
      $fatal(1, "stop_after_reset bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 100000);
    $display("stop_after_reset bench: FAIL, watchdog in %s", phase);
    $fatal(1, "watchdog");
  end

endmodule
