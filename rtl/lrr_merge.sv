// Result merge

module lrr_merge #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // jobs from setup
  input  logic                     job_push,
  output logic                     job_ready,
  input  logic [3:0]               job_event,
  input  logic [7:0]               job_road,
  input  logic                     job_last,
  input  logic                     job_empty,
  input  logic [15:0]              job_reference,

  // sets from setup
  input  logic                     set_switch,
  input  logic                     set_next_valid,
  input  logic [3:0]               set_next_index,
  input  logic                     set_usable,
  input  logic [2*32-1:0]          set_theta,
  input  logic [8*2*32-1:0]        set_steps,
  output logic                     merge_hold,

  // lane bests
  input  logic [LANES-1:0]         lane_done,
  input  logic [LANES*35-1:0]      lane_best_chi2,
  input  logic [LANES*8-1:0]       lane_best_signs,

  // configuration
  input  logic [23:0]              cut_core,
  output logic                     core_busy,

  // result stream
  output logic                     res_valid,
  input  logic                     res_ready,
  output logic [3:0]               res_event,
  output logic [7:0]               res_road,
  output logic [7:0]               res_signs,
  output logic [3:0]               res_dropped,
  output logic [15:0]              res_offset,
  output logic [15:0]              res_slope,
  output logic [23:0]              res_chi2,
  output logic                     res_pass,
  output logic                     res_last,
  output logic                     res_empty
);

  assign job_ready   = 1'b1;
  assign merge_hold  = 1'b0;
  assign core_busy   = 1'b0;
  assign res_valid   = 1'b0;
  assign res_event   = '0;
  assign res_road    = '0;
  assign res_signs   = '0;
  assign res_dropped = '0;
  assign res_offset  = '0;
  assign res_slope   = '0;
  assign res_chi2    = '0;
  assign res_pass    = 1'b0;
  assign res_last    = 1'b0;
  assign res_empty   = 1'b0;

endmodule
