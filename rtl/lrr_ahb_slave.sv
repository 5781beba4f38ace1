// AHB-Lite slave

module lrr_ahb_slave (
  input  logic         hclk,
  input  logic         hresetn,

  // AHB-Lite
  input  logic         hsel,
  input  logic [13:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Geometry port 0, element 0 to 1 u_wire_pos0/1, 2 to 5 u_road_const0..3
  output logic [5:0]   geometry_csb0,
  output logic         geometry_web0,
  output logic [3:0]   geometry_wmask0,
  output logic [8:0]   geometry_addr0,
  output logic [31:0]  geometry_din0,
  input  logic [191:0] geometry_dout0,

  // Registers
  output logic         run_write,
  output logic         cut_write,
  output logic [31:0]  reg_write_data,
  input  logic         reg_run,
  input  logic [23:0]  reg_cut,
  input  logic         status_stopped,
  input  logic         status_core_reset,
  input  logic [7:0]   status_dropped,
  input  logic [7:0]   status_skipped
);

  assign hreadyout       = 1'b1;
  assign hresp           = 1'b0;
  assign hrdata          = 32'd0;
  assign geometry_csb0   = 6'h3f;
  assign geometry_web0   = 1'b1;
  assign geometry_wmask0 = 4'hf;
  assign geometry_addr0  = 9'd0;
  assign geometry_din0   = hwdata;
  assign run_write       = 1'b0;
  assign cut_write       = 1'b0;
  assign reg_write_data  = hwdata;

endmodule
