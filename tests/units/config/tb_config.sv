// Configuration unit testbench

`timescale 1ns / 1ps

module tb_config;

  localparam logic [13:0] ADDR_ID     = 14'h2000;
  localparam logic [13:0] ADDR_CTRL   = 14'h2004;
  localparam logic [13:0] ADDR_STATUS = 14'h2008;
  localparam logic [13:0] ADDR_CUT    = 14'h200c;
  localparam logic [1:0]  IDLE        = 2'd0;
  localparam logic [1:0]  BUSY        = 2'd1;
  localparam logic [1:0]  NONSEQ      = 2'd2;
  localparam logic [1:0]  SEQ         = 2'd3;

  // Clocks
  logic hclk = 1'b0;
  logic core_clk = 1'b0;

  always #10 hclk = !hclk;

  initial begin
    #4.1;
    forever #6.6665 core_clk = !core_clk;
  end

  // Resets and modes
  logic hresetn    = 1'b1;
  logic core_rst_n = 1'b1;
  logic scan_en    = 1'b0;
  logic test_mode  = 1'b0;

  // AHB master signals
  logic        hsel   = 1'b0;
  logic [13:0] haddr  = 14'd0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  assign hready = hreadyout;

  // Slave to configuration
  logic         run_write;
  logic         cut_write;
  logic [31:0]  reg_write_data;
  logic         reg_run;
  logic [23:0]  reg_cut;
  logic         status_stopped;
  logic         status_core_reset;
  logic [7:0]   status_dropped;
  logic [7:0]   status_skipped;

  // Geometry port 0
  logic [5:0]   geometry_csb0;
  logic         geometry_web0;
  logic [3:0]   geometry_wmask0;
  logic [8:0]   geometry_addr0;
  logic [31:0]  geometry_din0;
  logic [191:0] geometry_dout0;

  // Core side
  logic [3:0]   core_busy;
  logic [7:0]   dropped_gray;
  logic [7:0]   skipped_gray;
  logic         run_core;
  logic [23:0]  cut_core;

  lrr_ahb_slave u_ahb_slave (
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
    .geometry_dout0    (geometry_dout0),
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

  lrr_config u_config (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .core_busy         (core_busy),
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

  // Geometry macros, port 1 idle
  lrr_sram_512x32 u_wire_pos0 (
    .clk0 (hclk), .csb0 (geometry_csb0[0]), .web0 (geometry_web0), .wmask0 (geometry_wmask0),
    .addr0 (geometry_addr0), .din0 (geometry_din0), .dout0 (geometry_dout0[31:0]),
    .clk1 (core_clk), .csb1 (1'b1), .addr1 (9'd0), .dout1 ()
  );

  lrr_sram_512x32 u_wire_pos1 (
    .clk0 (hclk), .csb0 (geometry_csb0[1]), .web0 (geometry_web0), .wmask0 (geometry_wmask0),
    .addr0 (geometry_addr0), .din0 (geometry_din0), .dout0 (geometry_dout0[63:32]),
    .clk1 (core_clk), .csb1 (1'b1), .addr1 (9'd0), .dout1 ()
  );

  lrr_sram_256x32 u_road_const0 (
    .clk0 (hclk), .csb0 (geometry_csb0[2]), .web0 (geometry_web0), .wmask0 (geometry_wmask0),
    .addr0 (geometry_addr0[7:0]), .din0 (geometry_din0), .dout0 (geometry_dout0[95:64]),
    .clk1 (core_clk), .csb1 (1'b1), .addr1 (8'd0), .dout1 ()
  );

  lrr_sram_256x32 u_road_const1 (
    .clk0 (hclk), .csb0 (geometry_csb0[3]), .web0 (geometry_web0), .wmask0 (geometry_wmask0),
    .addr0 (geometry_addr0[7:0]), .din0 (geometry_din0), .dout0 (geometry_dout0[127:96]),
    .clk1 (core_clk), .csb1 (1'b1), .addr1 (8'd0), .dout1 ()
  );

  lrr_sram_256x32 u_road_const2 (
    .clk0 (hclk), .csb0 (geometry_csb0[4]), .web0 (geometry_web0), .wmask0 (geometry_wmask0),
    .addr0 (geometry_addr0[7:0]), .din0 (geometry_din0), .dout0 (geometry_dout0[159:128]),
    .clk1 (core_clk), .csb1 (1'b1), .addr1 (8'd0), .dout1 ()
  );

  lrr_sram_256x32 u_road_const3 (
    .clk0 (hclk), .csb0 (geometry_csb0[5]), .web0 (geometry_web0), .wmask0 (geometry_wmask0),
    .addr0 (geometry_addr0[7:0]), .din0 (geometry_din0), .dout0 (geometry_dout0[191:160]),
    .clk1 (core_clk), .csb1 (1'b1), .addr1 (8'd0), .dout1 ()
  );

  // Check bookkeeping
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("tb_config: FAIL at %0d ns: %s", $time, what);
    end
  endtask

  // Core model: busy bits toggle while run_core is high and drain for a while after it falls.
  // Once idle with run_core low, the core stays idle.
  int  drain_cycles = 0;
  logic [3:0] stall_mask = 4'd0;
  bit  count_enable = 1'b0;
  int  dropped_count;
  int  skipped_count;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_busy     <= 4'd0;
      drain_cycles  <= 0;
      dropped_count <= 0;
      skipped_count <= 0;
      dropped_gray  <= 8'd0;
      skipped_gray  <= 8'd0;
    end else begin
      if (run_core) begin
        core_busy    <= 4'($urandom) | (4'b1 << ($urandom % 4));
        drain_cycles <= 24 + ($urandom % 40);
      end else if (stall_mask != 4'd0) begin
        core_busy <= stall_mask;
      end else if (drain_cycles > 0 && core_busy != 4'd0) begin
        core_busy    <= 4'($urandom) | (4'b1 << ($urandom % 4));
        drain_cycles <= drain_cycles - 1;
      end else begin
        core_busy <= 4'd0;
      end
      if (count_enable && $urandom % 3 == 0) begin
        dropped_count <= dropped_count + 1;
        dropped_gray  <= 8'(dropped_count + 1) ^ (8'(dropped_count + 1) >> 1);
      end
      if (count_enable && $urandom % 5 == 0) begin
        skipped_count <= skipped_count + 1;
        skipped_gray  <= 8'(skipped_count + 1) ^ (8'(skipped_count + 1) >> 1);
      end
    end
  end

  // Core model: cut_core holds the CUT of the last run_core rise
  logic        run_core_seen = 1'b0;
  int          cut_core_checks = 0;
  int          cut_core_errors = 0;
  logic [23:0] cut_at_rise;

  always @(posedge core_clk) begin
    run_core_seen <= run_core;
    if (run_core && !run_core_seen)
      cut_at_rise <= reg_cut;
    if (core_rst_n && run_core && run_core_seen) begin
      cut_core_checks <= cut_core_checks + 1;
      if (cut_core !== cut_at_rise)
        cut_core_errors <= cut_core_errors + 1;
    end
  end

  // Expected geometry
  logic [31:0] wire_expected [1024];
  logic [31:0] road_expected [4][256];

  function automatic logic [31:0] wire_memory(input int straw);
    if (straw < 512)
      wire_memory = u_wire_pos0.u_macro.mem[straw];
    else
      wire_memory = u_wire_pos1.u_macro.mem[straw - 512];
  endfunction

  function automatic logic [31:0] road_memory(input int slice, input int road);
    unique case (slice)
      0:       road_memory = u_road_const0.u_macro.mem[road];
      1:       road_memory = u_road_const1.u_macro.mem[road];
      2:       road_memory = u_road_const2.u_macro.mem[road];
      default: road_memory = u_road_const3.u_macro.mem[road];
    endcase
  endfunction

  task automatic preload_geometry();
    for (int straw = 0; straw < 1024; straw++) begin
      wire_expected[straw] = $urandom;
      if (straw < 512)
        u_wire_pos0.u_macro.mem[straw] = wire_expected[straw];
      else
        u_wire_pos1.u_macro.mem[straw - 512] = wire_expected[straw];
    end
    for (int road = 0; road < 256; road++) begin
      for (int slice = 0; slice < 4; slice++)
        road_expected[slice][road] = $urandom;
      u_road_const0.u_macro.mem[road] = road_expected[0][road];
      u_road_const1.u_macro.mem[road] = road_expected[1][road];
      u_road_const2.u_macro.mem[road] = road_expected[2][road];
      u_road_const3.u_macro.mem[road] = road_expected[3][road];
    end
  endtask

  // Let the last write land at the macro's falling edge first
  task automatic check_geometry(input string where);
    int wrong = 0;
    @(negedge hclk);
    #1;
    for (int straw = 0; straw < 1024; straw++)
      if (wire_memory(straw) !== wire_expected[straw]) begin
        if (wrong < 4)
          $display("tb_config: WIRE %0d holds %h, %h expected", straw, wire_memory(straw), wire_expected[straw]);
        wrong++;
      end
    for (int road = 0; road < 256; road++)
      for (int slice = 0; slice < 4; slice++)
        if (road_memory(slice, road) !== road_expected[slice][road]) begin
          if (wrong < 4)
            $display("tb_config: ROAD %0d.%0d holds %h, %h expected", road, slice, road_memory(slice, road),
                     road_expected[slice][road]);
          wrong++;
        end
    check(wrong == 0, $sformatf("%s: %0d geometry words differ from the expected contents", where, wrong));
  endtask

  function automatic logic [13:0] wire_address(input int straw);
    wire_address = 14'(4 * straw);
  endfunction

  function automatic logic [13:0] road_address(input int road, input int slice);
    road_address = 14'h1000 + 14'(16 * road + 4 * slice);
  endfunction

  // AHB master: runs a list of transfers back to back, hready looped from hreadyout
  typedef struct {
    logic        write;
    logic [1:0]  trans;
    logic [13:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic        selected;
  } op_t;

  typedef struct {
    logic        error;
    int          waits;
    logic        form_ok;
    logic [31:0] rdata;
  } result_t;

  op_t     op_queue [$];
  result_t result_queue [$];

  function automatic op_t make_op(input logic write, input logic [13:0] addr,
                                  input logic [31:0] wdata = 32'd0, input logic [2:0] size = 3'd2,
                                  input logic [1:0] trans = NONSEQ, input logic selected = 1'b1);
    make_op.write    = write;
    make_op.trans    = trans;
    make_op.addr     = addr;
    make_op.size     = size;
    make_op.wdata    = wdata;
    make_op.selected = selected;
  endfunction

  task automatic drive_address(input int index);
    if (index < op_queue.size()) begin
      hsel   = op_queue[index].selected;
      haddr  = op_queue[index].addr;
      htrans = op_queue[index].trans;
      hwrite = op_queue[index].write;
      hsize  = op_queue[index].size;
    end else begin
      hsel   = 1'b0;
      haddr  = 14'($urandom);
      htrans = IDLE;
      hwrite = 1'($urandom);
      hsize  = 3'd2;
    end
  endtask

  // Start right after a rising hclk edge; returns right after one
  task automatic run_queue();
    int      count = op_queue.size();
    int      address_index = 0;
    int      data_index = -1;
    bit      wait_error;
    result_t result;
    result_queue.delete();
    drive_address(0);
    hwdata = $urandom;
    while (address_index < count || data_index >= 0) begin
      @(posedge hclk);
      if (data_index >= 0) begin
        if (!hreadyout) begin
          result.waits++;
          wait_error = hresp;
          if (hresp && result.waits > 1)
            result.form_ok = 1'b0;
        end else begin
          result.error = hresp;
          result.rdata = hrdata;
          if (hresp && !(result.waits == 1 && wait_error))
            result.form_ok = 1'b0;
          if (!hresp && wait_error)
            result.form_ok = 1'b0;
          result_queue.push_back(result);
        end
      end
      if (hreadyout) begin
        data_index = address_index < count ? address_index : -1;
        if (address_index < count)
          address_index++;
        result.error   = 1'b0;
        result.waits   = 0;
        result.form_ok = 1'b1;
        result.rdata   = 32'd0;
        wait_error     = 1'b0;
      end
      #1;
      drive_address(address_index);
      if (data_index >= 0 && op_queue[data_index].write)
        hwdata = op_queue[data_index].wdata;
      else
        hwdata = $urandom;
    end
    op_queue.delete();
  endtask

  task automatic single(input op_t op, output result_t result);
    op_queue.push_back(op);
    run_queue();
    result = result_queue[0];
  endtask

  // Expect OKAY with the given wait states and, for a read, the data
  task automatic expect_okay(input op_t op, input int waits, input logic [31:0] rdata, input string what);
    result_t result;
    single(op, result);
    check(!result.error && result.form_ok, $sformatf("%s: OKAY expected", what));
    check(result.waits == waits, $sformatf("%s: %0d wait states, %0d expected", what, result.waits, waits));
    if (!op.write && op.trans[1] && op.selected)
      check(result.rdata === rdata, $sformatf("%s: read %h, %h expected", what, result.rdata, rdata));
  endtask

  task automatic expect_error(input op_t op, input string what);
    result_t result;
    single(op, result);
    check(result.error, $sformatf("%s: ERROR expected", what));
    check(result.form_ok, $sformatf("%s: ERROR must take two cycles, hreadyout low in the first", what));
  endtask

  task automatic read_register(input logic [13:0] addr, output logic [31:0] data);
    result_t result;
    single(make_op(1'b0, addr), result);
    check(!result.error && result.waits == 0, $sformatf("register %h read without wait", addr));
    data = result.rdata;
  endtask

  task automatic wait_stopped(input int limit);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls++;
    end while (!status[0] && polls < limit);
    check(status[0], "STATUS.stopped rises once the core drains");
  endtask

  task automatic start_run(input string what);
    result_t result;
    single(make_op(1'b1, ADDR_CTRL, 32'h1), result);
    check(!result.error && result.form_ok, $sformatf("%s: run=1 write from stopped is OKAY", what));
    check(result.waits >= 3 && result.waits <= 8,
          $sformatf("%s: run=1 write waits %0d cycles for stopped to fall", what, result.waits));
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #1;
  endtask

  // Assert the core reset in the middle of a transfer
  event core_reset_request;
  real  core_reset_delay;

  always begin
    @(core_reset_request);
    #(core_reset_delay);
    core_rst_n = 1'b0;
  end

  // Release resets the way the top does
  task automatic release_core_reset();
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input int core_cycles);
    core_rst_n = 1'b0;
    repeat (core_cycles) @(posedge core_clk);
    release_core_reset();
  endtask

  task automatic assert_hresetn();
    hresetn = 1'b0;
    hsel    = 1'b0;
    htrans  = IDLE;
  endtask

  // Call just after a rising hclk edge; hresetn rises there in step with hclk
  task automatic release_hresetn();
    hresetn = 1'b1;
  endtask

  // Tests
  logic [31:0] data;
  result_t     result;
  int          waits;
  logic [31:0] value;
  int          straw;
  int          road;
  int          slice;
  logic [23:0] cut_expected;
  int          seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("tb_config: seed %0d", seed);

    // Power up with a falling edge on both resets, and load the geometry once the macro
    // selects are reset
    $display("tb_config: power up");
    #1;
    hresetn    = 1'b0;
    core_rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    preload_geometry();
    release_core_reset();
    repeat (6) @(posedge hclk);
    #1;

    // First cycle after hresetn: a CTRL write is taken
    $display("tb_config: transfers in the first cycle after hresetn");
    release_hresetn();
    expect_okay(make_op(1'b1, ADDR_CTRL, 32'h0000_0000), 0, 0, "CTRL run=0 write in the first cycle after hresetn");

    // Pulse hresetn again: a geometry read in the first cycle
    assert_hresetn();
    hclk_cycles(4);
    release_hresetn();
    expect_okay(make_op(1'b0, wire_address(700)), 2, wire_expected[700], "WIRE read in the first cycle after hresetn");

    // And a write that stopped still refuses, then STATUS.stopped over the first cycles
    assert_hresetn();
    hclk_cycles(4);
    release_hresetn();
    expect_error(make_op(1'b1, wire_address(5), 32'hdead_0005), "WIRE write while stopped is 0 after hresetn");

    // STATUS.stopped over the first cycles after hresetn
    assert_hresetn();
    hclk_cycles(4);
    release_hresetn();
    op_queue.push_back(make_op(1'b0, ADDR_STATUS));
    op_queue.push_back(make_op(1'b0, ADDR_STATUS));
    run_queue();
    check(result_queue[0].rdata[0] == 1'b0, "STATUS.stopped is 0 in the second cycle after hresetn");
    check(result_queue[1].rdata[0] == 1'b1, "STATUS.stopped is 1 from the third cycle after hresetn");

    assert_hresetn();
    hclk_cycles(4);
    release_hresetn();
    expect_error(make_op(1'b1, ADDR_CTRL, 32'h1), "CTRL run=1 write in the first cycle after hresetn");
    read_register(ADDR_CTRL, data);
    check(data == 32'd0, "refused run=1 leaves CTRL at 0");
    check_geometry("after the first-cycle transfers");

    // Register reads
    $display("tb_config: register reads and refused accesses");
    expect_okay(make_op(1'b0, ADDR_ID), 0, 32'h594c_5201, "ID read");
    expect_okay(make_op(1'b0, ADDR_CTRL), 0, 32'h0, "CTRL read after reset");
    expect_okay(make_op(1'b0, ADDR_STATUS), 0, 32'h1, "STATUS read, stopped and counts 0");
    expect_okay(make_op(1'b0, ADDR_CUT), 0, 32'h0, "CUT read after reset");

    // IDLE, BUSY and unselected transfers
    expect_okay(make_op(1'b1, ADDR_CTRL, 32'h1, 3'd2, IDLE), 0, 0, "IDLE transfer");
    expect_okay(make_op(1'b1, ADDR_CTRL, 32'h1, 3'd2, BUSY), 0, 0, "BUSY transfer");
    expect_okay(make_op(1'b1, ADDR_CTRL, 32'h1, 3'd2, NONSEQ, 1'b0), 0, 0, "unselected transfer");
    read_register(ADDR_CTRL, data);
    check(data == 32'd0, "IDLE, BUSY and unselected writes change nothing");

    // Sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(make_op(1'b0, ADDR_ID, 0, 3'(size)), $sformatf("ID read with hsize %0d", size));
      expect_error(make_op(1'b0, wire_address(3), 0, 3'(size)), $sformatf("WIRE read with hsize %0d", size));
      expect_error(make_op(1'b1, wire_address(3), 32'h1234_5678, 3'(size)), $sformatf("WIRE write with hsize %0d", size));
      expect_error(make_op(1'b1, ADDR_CUT, 32'h77, 3'(size)), $sformatf("CUT write with hsize %0d", size));
      expect_error(make_op(1'b1, ADDR_CTRL, 32'h0, 3'(size)), $sformatf("CTRL write with hsize %0d", size));
    end

    // Unmapped and unaligned addresses
    for (int count = 0; count < 12; count++) begin
      logic [13:0] addr;
      addr = 14'h2010 + 14'(4 * ($urandom % 2044));
      expect_error(make_op(1'b0, addr), $sformatf("read of unmapped %h", addr));
      expect_error(make_op(1'b1, addr, 32'h1), $sformatf("write of unmapped %h", addr));
    end
    expect_error(make_op(1'b0, 14'h3ffc), "read of unmapped 3ffc");
    expect_error(make_op(1'b0, 14'h2010), "read of unmapped 2010");
    expect_error(make_op(1'b0, 14'h2101), "read of unaligned 2101");
    expect_error(make_op(1'b0, 14'h0006), "read of unaligned 0006");
    expect_error(make_op(1'b1, 14'h0002, 32'h99), "write of unaligned 0002");
    expect_error(make_op(1'b1, 14'h2005, 32'h1), "write of unaligned 2005");

    // Read-only registers
    expect_error(make_op(1'b1, ADDR_ID, 32'h0), "ID write");
    expect_error(make_op(1'b1, ADDR_STATUS, 32'hffff_ffff), "STATUS write");
    read_register(ADDR_ID, data);
    check(data == 32'h594c_5201, "ID unchanged");
    read_register(ADDR_CTRL, data);
    check(data == 32'd0, "CTRL unchanged by refused accesses");
    check_geometry("after refused accesses");

    // Geometry and CUT writes while stopped
    $display("tb_config: geometry and CUT writes while stopped");
    foreach (wire_expected[index]) begin
      if (!(index < 3 || index == 511 || index == 512 || index == 1023 || $urandom % 64 == 0))
        continue;
      value = $urandom;
      expect_okay(make_op(1'b1, wire_address(index), value), 0, 0, $sformatf("WIRE write %0d", index));
      wire_expected[index] = value;
    end
    for (int count = 0; count < 40; count++) begin
      road  = count < 4 ? (count == 0 ? 0 : 255) : $urandom % 256;
      slice = count < 4 ? count : $urandom % 4;
      value = $urandom;
      expect_okay(make_op(1'b1, road_address(road, slice), value), 0, 0, $sformatf("ROAD write %0d.%0d", road, slice));
      road_expected[slice][road] = value;
    end
    check_geometry("after single writes");

    // Reads take two wait states
    for (int count = 0; count < 24; count++) begin
      straw = $urandom % 1024;
      expect_okay(make_op(1'b0, wire_address(straw)), 2, wire_expected[straw], $sformatf("WIRE read %0d", straw));
      road  = $urandom % 256;
      slice = $urandom % 4;
      expect_okay(make_op(1'b0, road_address(road, slice)), 2, road_expected[slice][road],
                  $sformatf("ROAD read %0d.%0d", road, slice));
    end

    // Back to back writes and reads without idle cycles
    for (int count = 0; count < 16; count++) begin
      straw = $urandom % 1024;
      value = $urandom;
      op_queue.push_back(make_op(1'b1, wire_address(straw), value, 3'd2, count % 2 ? SEQ : NONSEQ));
      wire_expected[straw] = value;
      op_queue.push_back(make_op(1'b0, wire_address(straw)));
      road  = $urandom % 256;
      slice = $urandom % 4;
      value = $urandom;
      op_queue.push_back(make_op(1'b1, road_address(road, slice), value));
      road_expected[slice][road] = value;
      op_queue.push_back(make_op(1'b1, road_address(road, slice ^ 1), ~value));
      road_expected[slice ^ 1][road] = ~value;
      op_queue.push_back(make_op(1'b0, road_address(road, slice)));
      op_queue.push_back(make_op(1'b0, road_address(road, slice ^ 1)));
      op_queue.push_back(make_op(1'b0, ADDR_ID));
      run_queue();
      check(result_queue.size() == 7, "back to back: seven responses");
      check(!result_queue[0].error && result_queue[0].waits == 0, "back to back: WIRE write OKAY at once");
      check(!result_queue[1].error && result_queue[1].waits == 2 && result_queue[1].rdata === wire_expected[straw],
            "back to back: WIRE read after its write");
      check(!result_queue[2].error && result_queue[2].waits == 0, "back to back: ROAD write OKAY at once");
      check(!result_queue[3].error && result_queue[3].waits == 0, "back to back: second ROAD write OKAY at once");
      check(result_queue[4].rdata === value && result_queue[4].waits == 2, "back to back: ROAD read");
      check(result_queue[5].rdata === ~value && result_queue[5].waits == 2, "back to back: second ROAD read");
      check(result_queue[6].rdata === 32'h594c_5201 && result_queue[6].waits == 0, "back to back: ID read");
    end
    check_geometry("after back to back traffic");

    // CUT and CTRL values
    expect_okay(make_op(1'b1, ADDR_CUT, 32'hffab_cdef), 0, 0, "CUT write");
    expect_okay(make_op(1'b0, ADDR_CUT), 0, 32'h00ab_cdef, "CUT read, upper bits 0");
    expect_okay(make_op(1'b1, ADDR_CTRL, 32'hffff_fffe), 0, 0, "CTRL write run=0 with other bits set");
    expect_okay(make_op(1'b0, ADDR_CTRL), 0, 32'h0, "CTRL reads other bits 0");

    // Run and stop against the core model
    $display("tb_config: run and stop handshake");
    for (int round = 0; round < 6; round++) begin
      cut_expected = 24'($urandom);
      expect_okay(make_op(1'b1, ADDR_CUT, {8'($urandom), cut_expected}), 0, 0, "CUT write before a run");
      start_run("run and stop");
      check(run_core === 1'b1, "run_core is high when the run=1 write completes");
      check(cut_core === cut_expected, "cut_core holds CUT once the run=1 write completes");
      read_register(ADDR_STATUS, data);
      check(data[0] == 1'b0, "STATUS.stopped is 0 after the start");
      read_register(ADDR_CTRL, data);
      check(data == 32'h1, "CTRL reads run=1");

      // Refused while running
      straw = $urandom % 1024;
      expect_error(make_op(1'b1, wire_address(straw), ~wire_expected[straw]), "WIRE write while running");
      road  = $urandom % 256;
      slice = $urandom % 4;
      expect_error(make_op(1'b1, road_address(road, slice), ~road_expected[slice][road]), "ROAD write while running");
      expect_error(make_op(1'b1, ADDR_CUT, ~cut_expected), "CUT write while running");
      expect_okay(make_op(1'b0, ADDR_CUT), 0, {8'd0, cut_expected}, "CUT unchanged by the refused write");
      expect_okay(make_op(1'b0, wire_address(straw)), 2, wire_expected[straw], "WIRE read while running");
      expect_okay(make_op(1'b0, road_address(road, slice)), 2, road_expected[slice][road], "ROAD read while running");
      expect_okay(make_op(1'b1, ADDR_CTRL, 32'h1), 0, 0, "run=1 write while run is 1");
      check(cut_core === cut_expected, "cut_core unchanged by a second run=1 write");
      hclk_cycles($urandom % 30);

      // Stop, with the core held busy on some rounds
      if (round % 2 == 1)
        stall_mask = 4'b1 << (round / 2);
      op_queue.push_back(make_op(1'b1, ADDR_CTRL, 32'h0));
      op_queue.push_back(make_op(1'b0, ADDR_CTRL));
      op_queue.push_back(make_op(1'b1, wire_address(straw), 32'h5a5a_0000));
      op_queue.push_back(make_op(1'b1, ADDR_CTRL, 32'h1));
      op_queue.push_back(make_op(1'b0, ADDR_CTRL));
      run_queue();
      check(!result_queue[0].error && result_queue[0].waits == 0, "run=0 write completes at once");
      check(result_queue[1].rdata == 32'h0, "run is 0 in the cycle after the run=0 write");
      check(result_queue[2].error && result_queue[2].form_ok, "WIRE write before stopped is refused");
      check(result_queue[3].error && result_queue[3].form_ok, "run=1 write before stopped is refused");
      check(result_queue[4].rdata == 32'h0, "refused run=1 write leaves run at 0");
      if (stall_mask != 4'd0) begin
        hclk_cycles(100);
        read_register(ADDR_STATUS, data);
        check(data[0] == 1'b0, $sformatf("busy bit %0d alone keeps STATUS.stopped at 0", round / 2));
        expect_error(make_op(1'b1, ADDR_CUT, 32'h1), "CUT write while the core drains");
        check(run_core === 1'b0, "run_core falls while the core drains");
        stall_mask = 4'd0;
      end
      wait_stopped(100);
      check_geometry("after a run");
      value = $urandom;
      expect_okay(make_op(1'b1, wire_address(straw), value), 0, 0, "WIRE write once stopped");
      wire_expected[straw] = value;
    end
    check(cut_core_checks > 0 && cut_core_errors == 0,
          $sformatf("cut_core held its copy over %0d running core cycles", cut_core_checks));

    // STATUS counts
    $display("tb_config: dropped and skipped counts");
    count_enable = 1'b1;
    for (int count = 0; count < 100; count++) begin
      hclk_cycles($urandom % 20);
      read_register(ADDR_STATUS, data);
      check(8'(dropped_count - int'(data[15:8])) < 8'd4 && 8'(skipped_count - int'(data[23:16])) < 8'd4,
            $sformatf("counts while counting: %0d, %0d near %0d, %0d", data[15:8], data[23:16],
                      dropped_count % 256, skipped_count % 256));
    end
    count_enable = 1'b0;
    hclk_cycles(4);
    read_register(ADDR_STATUS, data);
    check(data[15:8] == 8'(dropped_count) && data[23:16] == 8'(skipped_count),
          $sformatf("counts %0d, %0d, expected %0d, %0d", data[15:8], data[23:16], dropped_count % 256,
                    skipped_count % 256));
    check(dropped_count > 256, "dropped count wrapped");

    // Core reset alone while stopped
    $display("tb_config: core reset alone");
    read_register(ADDR_STATUS, data);
    check(data[0] == 1'b1 && data[15:8] != 8'd0, "stopped with counts before the core reset");
    core_reset_delay = 17.0;
    -> core_reset_request;
    read_register(ADDR_STATUS, data);
    check(data == 32'h2, $sformatf("STATUS in the first cycle of a core reset reads %h, 00000002 expected", data));
    read_register(ADDR_STATUS, data);
    check(data == 32'h2, $sformatf("STATUS during a core reset reads %h, 00000002 expected", data));
    expect_error(make_op(1'b1, ADDR_CTRL, 32'h0), "run=0 write during a core reset");
    expect_error(make_op(1'b1, ADDR_CTRL, 32'h1), "run=1 write during a core reset");
    expect_error(make_op(1'b1, wire_address(9), 32'h9), "WIRE write during a core reset");
    expect_error(make_op(1'b1, road_address(9, 1), 32'h9), "ROAD write during a core reset");
    expect_error(make_op(1'b1, ADDR_CUT, 32'h9), "CUT write during a core reset");
    expect_okay(make_op(1'b0, wire_address(9)), 2, wire_expected[9], "WIRE read during a core reset");
    expect_okay(make_op(1'b0, ADDR_CTRL), 0, 32'h0, "CTRL unchanged by writes during a core reset");
    expect_okay(make_op(1'b0, ADDR_CUT), 0, {8'd0, cut_expected}, "CUT unchanged by writes during a core reset");
    release_core_reset();
    hclk_cycles(1);
    wait_stopped(20);
    read_register(ADDR_STATUS, data);
    check(data == 32'h1, $sformatf("STATUS after a core reset reads %h, 00000001 expected", data));
    check_geometry("after a core reset");

    // Core reset while a run=1 write waits
    cut_expected = 24'($urandom);
    expect_okay(make_op(1'b1, ADDR_CUT, {8'd0, cut_expected}), 0, 0, "CUT write");
    core_reset_delay = 43.3;
    -> core_reset_request;
    single(make_op(1'b1, ADDR_CTRL, 32'h1), result);
    check(!result.error && result.form_ok, "run=1 write that meets a core reset ends OKAY");
    hclk_cycles(4);
    check(run_core === 1'b0, "run_core is 0 during the core reset");
    read_register(ADDR_CTRL, data);
    check(data == 32'h1, "CTRL.run survives a core reset");
    pulse_core_reset(8);
    hclk_cycles(4);
    check(run_core === 1'b1, "run_core restarts from CTRL.run after the core reset");
    check(cut_core === cut_expected, "cut_core copied again when run_core rises after the core reset");

    // Core reset in the middle of geometry reads while running
    count_enable = 1'b1;
    for (int count = 0; count < 24; count++) begin
      straw = $urandom % 1024;
      op_queue.push_back(make_op(1'b0, wire_address(straw)));
    end
    core_reset_delay = 211.1;
    -> core_reset_request;
    run_queue();
    count_enable = 1'b0;
    waits = 0;
    foreach (result_queue[index])
      if (result_queue[index].error || result_queue[index].waits != 2)
        waits++;
    check(waits == 0, "geometry reads unaffected by a core reset");
    read_register(ADDR_STATUS, data);
    check(data[15:8] == 8'd0 && data[23:16] == 8'd0 && data[1] == 1'b1, "counts read 0 during a core reset");
    release_core_reset();
    hclk_cycles(6);
    read_register(ADDR_STATUS, data);
    check(data[15:8] == 8'd0 && data[23:16] == 8'd0 && data[1:0] == 2'b00, "counts restart at 0 after a core reset");
    expect_okay(make_op(1'b1, ADDR_CTRL, 32'h0), 0, 0, "stop after the core reset");
    wait_stopped(100);
    check_geometry("after core resets while running");

    // hresetn while a run=1 write waits
    $display("tb_config: hresetn alone");
    cut_expected = 24'($urandom);
    expect_okay(make_op(1'b1, ADDR_CUT, {8'd0, cut_expected}), 0, 0, "CUT write");
    hsel   = 1'b1;
    haddr  = ADDR_CTRL;
    htrans = NONSEQ;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(posedge hclk);
    #1;
    htrans = IDLE;
    hsel   = 1'b0;
    hwdata = 32'h1;
    hclk_cycles(3);
    check(!hreadyout && !hresp, "run=1 write waits");
    check(run_core === 1'b1, "the core sees run before the wait ends");
    #4.5;
    assert_hresetn();
    #0.1;
    check(hreadyout && !hresp, "hresetn ends the waiting transfer at once");
    check(reg_run === 1'b0 && reg_cut === 24'd0, "hresetn clears CTRL.run and CUT");
    hclk_cycles(4);
    @(posedge hclk);
    #1;
    release_hresetn();
    read_register(ADDR_CUT, data);
    check(data == 32'h0, "CUT reads 0 after hresetn");
    wait_stopped(100);
    check(run_core === 1'b0 && cut_core === cut_expected, "the core saw run fall and kept its CUT");

    // hresetn while the core runs busy
    start_run("start");
    stall_mask = 4'b0100;
    hclk_cycles(5);
    #2.2;
    assert_hresetn();
    hclk_cycles(6);
    check(run_core === 1'b0, "the core sees run fall after hresetn");
    release_hresetn();
    hclk_cycles(20);
    read_register(ADDR_STATUS, data);
    check(data[0] == 1'b0, "a busy core keeps stopped at 0 after hresetn");
    stall_mask = 4'd0;
    wait_stopped(100);

    // hresetn just before the edge at which a macro takes a write
    for (int round = 0; round < 8; round++) begin
      straw = $urandom % 1024;
      road  = $urandom % 256;
      slice = $urandom % 4;
      value = $urandom;
      hsel   = 1'b1;
      haddr  = round % 2 ? road_address(road, slice) : wire_address(straw);
      htrans = NONSEQ;
      hwrite = 1'b1;
      hsize  = 3'd2;
      @(posedge hclk);
      #1;
      htrans = IDLE;
      hsel   = 1'b0;
      hwdata = value;
      #(18.0 + 0.2 * round);
      assert_hresetn();
      @(posedge hclk);
      #1;
      hwdata = $urandom;
      if (round % 2)
        road_expected[slice][road] = value;
      else
        wire_expected[straw] = value;
      hclk_cycles(4);
      release_hresetn();
      check_geometry($sformatf("hresetn just before a write's macro edge, round %0d", round));
      if (round % 2)
        expect_okay(make_op(1'b0, road_address(road, slice)), 2, value, "read back of that write");
      else
        expect_okay(make_op(1'b0, wire_address(straw)), 2, value, "read back of that write");
    end

    // hresetn just before the edge that ends a write's address phase
    for (int round = 0; round < 4; round++) begin
      hclk_cycles(3);
      straw = $urandom % 1024;
      value = $urandom;
      data  = wire_expected[straw];
      hsel   = 1'b1;
      haddr  = wire_address(straw);
      htrans = NONSEQ;
      hwrite = 1'b1;
      hsize  = 3'd2;
      #(17.5 + 0.5 * round);
      assert_hresetn();
      @(posedge hclk);
      #1;
      hwdata = value;
      hclk_cycles(4);
      release_hresetn();
      @(negedge hclk);
      #1;
      check(wire_memory(straw) === data || wire_memory(straw) === value, "a write cut by hresetn lands whole or not");
      wire_expected[straw] = wire_memory(straw);
      check_geometry("hresetn in a write's address phase");
    end

    // hresetn in a geometry read and in an ERROR response
    for (int round = 0; round < 4; round++) begin
      hsel   = 1'b1;
      haddr  = round < 2 ? wire_address(round * 300) : ADDR_STATUS;
      htrans = NONSEQ;
      hwrite = round >= 2;
      hsize  = 3'd2;
      @(posedge hclk);
      #1;
      htrans = IDLE;
      hsel   = 1'b0;
      hclk_cycles(round % 2);
      #3.0;
      assert_hresetn();
      #0.1;
      check(hreadyout && !hresp, "hresetn ends a read or an ERROR response");
      hclk_cycles(4);
      release_hresetn();
      straw = round * 300;
      expect_okay(make_op(1'b0, wire_address(straw)), 2, wire_expected[straw], "read after hresetn");
      check_geometry("hresetn in a read or an ERROR");
    end

    // Both resets together
    $display("tb_config: both resets");
    start_run("start");
    hclk_cycles(3);
    #1.7;
    core_rst_n = 1'b0;
    #5.0;
    assert_hresetn();
    hclk_cycles(6);
    release_core_reset();
    @(posedge hclk);
    #1;
    release_hresetn();
    read_register(ADDR_STATUS, data);
    check(data[0] == 1'b0, "STATUS.stopped is 0 just after both resets");
    read_register(ADDR_CTRL, data);
    check(data == 32'h0, "CTRL.run is 0 after both resets");
    wait_stopped(20);
    check(run_core === 1'b0, "run_core is 0 after both resets");
    check_geometry("after both resets");

    $display("tb_config: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("tb_config: %0d checks failed", failed);
    $finish;
  end

  initial begin
    #5ms;
    $error("tb_config: timeout");
    $finish;
  end

endmodule
