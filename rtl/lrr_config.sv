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

  assign run_core          = 1'b0;
  assign cut_core          = 24'd0;
  assign reg_run           = 1'b0;
  assign reg_cut           = 24'd0;
  assign status_stopped    = 1'b0;
  assign status_core_reset = 1'b0;
  assign status_dropped    = 8'd0;
  assign status_skipped    = 8'd0;

endmodule
