// Setup unit

module lrr_setup #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // record from fetch
  input  logic                     rec_road_valid,
  input  logic                     rec_valid,
  input  logic                     rec_empty,
  input  logic [3:0]               rec_event,
  input  logic [7:0]               rec_road,
  input  logic                     rec_last,
  input  logic [127:0]             rec_road_word,
  input  logic [79:0]              rec_radius,
  input  logic [127:0]             rec_position,
  output logic                     rec_release,

  // jobs to the merge
  output logic                     job_push,
  input  logic                     job_ready,
  output logic [3:0]               job_event,
  output logic [7:0]               job_road,
  output logic                     job_last,
  output logic                     job_empty,
  output logic [15:0]              job_reference,

  // sets to the lanes and the merge
  output logic [36*26-1:0]         table_read,
  output logic [36*26-1:0]         table_fill,
  output logic                     set_switch,
  output logic                     set_next_valid,
  output logic [3:0]               set_next_index,
  output logic [LANES*8*31-1:0]    start_y,
  output logic [LANES*35-1:0]      start_chi2,
  output logic                     set_usable,
  output logic [2*32-1:0]          set_theta,
  output logic [8*2*32-1:0]        set_steps,
  input  logic [LANES-1:0]         lane_done,
  input  logic                     merge_hold,

  output logic                     core_busy
);

  assign rec_release    = 1'b0;
  assign job_push       = 1'b0;
  assign job_event      = '0;
  assign job_road       = '0;
  assign job_last       = 1'b0;
  assign job_empty      = 1'b0;
  assign job_reference  = '0;
  assign table_read     = '0;
  assign table_fill     = '0;
  assign set_switch     = 1'b0;
  assign set_next_valid = 1'b0;
  assign set_next_index = '0;
  assign start_y        = '0;
  assign start_chi2     = '0;
  assign set_usable     = 1'b0;
  assign set_theta      = '0;
  assign set_steps      = '0;
  assign core_busy      = 1'b0;

endmodule
