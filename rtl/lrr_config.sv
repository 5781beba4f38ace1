// Configuration registers and crossings

module lrr_config (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,

  // Core side
  input  logic [3:0]   core_busy,
  input  logic [7:0]   dropped_gray,
  input  logic [7:0]   skipped_gray,
  output logic         run_core,
  output logic [23:0]  cut_core,

  // Slave side
  input  logic         run_write,
  input  logic         cut_write,
  input  logic [31:0]  reg_write_data,
  output logic         reg_run,
  output logic [23:0]  reg_cut,
  output logic         status_stopped,
  output logic         status_core_reset,
  output logic [7:0]   status_dropped,
  output logic [7:0]   status_skipped
);

  logic unused_write_data;

  assign unused_write_data = ^reg_write_data[31:24];

  // CTRL.run
  logic run_clk;

  lrr_clock_gate u_run_gate (
    .clk         (hclk),
    .enable      (run_write),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk or negedge hresetn) begin
    if (!hresetn)
      reg_run <= 1'b0;
    else
      reg_run <= reg_write_data[0];
  end

  // CUT
  logic cut_clk;

  lrr_clock_gate u_cut_gate (
    .clk         (hclk),
    .enable      (cut_write),
    .test_enable (scan_en),
    .gated_clk   (cut_clk)
  );

  always_ff @(posedge cut_clk or negedge hresetn) begin
    if (!hresetn)
      reg_cut <= 24'd0;
    else
      reg_cut <= reg_write_data[23:0];
  end

  // Pass run to the core
  lrr_sync u_run_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (reg_run),
    .q     (run_core)
  );

  // Copy CUT when run_core rises. CUT is held then, because the slave refuses CUT
  // writes unless the core has stopped.
  logic run_core_last;
  logic cut_load;
  logic cut_core_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      run_core_last <= 1'b0;
    else
      run_core_last <= run_core;
  end

  assign cut_load = run_core && !run_core_last;

  lrr_clock_gate u_cut_core_gate (
    .clk         (core_clk),
    .enable      (cut_load),
    .test_enable (scan_en),
    .gated_clk   (cut_core_clk)
  );

  always_ff @(posedge cut_core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      cut_core <= 24'd0;
    else
      cut_core <= reg_cut;
  end

  // Flag a stopped core
  logic stopped_core;
  logic stopped_hclk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      stopped_core <= 1'b0;
    else
      stopped_core <= !run_core && !(|core_busy);
  end

  lrr_sync u_stopped_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (stopped_core),
    .q     (stopped_hclk)
  );

  // Follow the core reset in hclk
  logic core_active_n;
  logic core_reset_hclk;

  lrr_reset_sync u_core_reset_sync (
    .clk       (hclk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_active_n)
  );

  // Sample the reset state once more, so its asynchronous assertion reaches the slave's
  // decisions and the STATUS bits through one flop and they all agree
  always_ff @(posedge hclk) begin
    core_reset_hclk <= !core_active_n;
  end

  assign status_core_reset = core_reset_hclk;
  assign status_stopped    = stopped_hclk && !core_reset_hclk;

  // Synchronize the Gray counts bit by bit
  logic [7:0] dropped_hclk;
  logic [7:0] skipped_hclk;

  for (genvar i = 0; i < 8; i++) begin : g_count_sync
    lrr_sync u_dropped_sync (
      .clk   (hclk),
      .rst_n (hresetn),
      .d     (dropped_gray[i]),
      .q     (dropped_hclk[i])
    );

    lrr_sync u_skipped_sync (
      .clk   (hclk),
      .rst_n (hresetn),
      .d     (skipped_gray[i]),
      .q     (skipped_hclk[i])
    );
  end

  // Convert the counts to binary
  logic [7:0] dropped_binary;
  logic [7:0] skipped_binary;

  for (genvar i = 0; i < 8; i++) begin : g_count_binary
    assign dropped_binary[i] = ^dropped_hclk[7:i];
    assign skipped_binary[i] = ^skipped_hclk[7:i];
  end

  assign status_dropped = core_reset_hclk ? 8'd0 : dropped_binary;
  assign status_skipped = core_reset_hclk ? 8'd0 : skipped_binary;

endmodule
