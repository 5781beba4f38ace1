// Pattern lane

module lrr_lane #(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // tables and set start
  input  logic [36*26-1:0]         table_read,
  input  logic [36*26-1:0]         table_fill,
  input  logic                     set_switch,
  input  logic                     set_next_valid,
  input  logic [3:0]               set_next_index,
  input  logic [LANES*8*31-1:0]    start_y,
  input  logic [LANES*35-1:0]      start_chi2,

  // own best, the top packs lane LANE into bit LANE and slice LANE of the buses
  output logic                     lane_done,
  output logic [34:0]              lane_best_chi2,
  output logic [7:0]               lane_best_signs
);

  assign lane_done       = 1'b1;
  assign lane_best_chi2  = '0;
  assign lane_best_signs = '0;

endmodule
