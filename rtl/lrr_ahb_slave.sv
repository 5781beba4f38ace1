// AHB-Lite slave

module lrr_ahb_slave (
  input  logic         hclk,
  // hresetn rises in step with hclk, and the macro reset samples it
  /* verilator lint_off SYNCASYNCNET */
  input  logic         hresetn,
  /* verilator lint_on SYNCASYNCNET */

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

  localparam logic [31:0] ID_VALUE = 32'h594c_5201;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_REG_READ,
    PHASE_CUT_WRITE,
    PHASE_CTRL_WRITE,
    PHASE_RUN_WAIT,
    PHASE_GEOMETRY_ADDRESS,
    PHASE_GEOMETRY_MACRO,
    PHASE_GEOMETRY_DATA,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_LAST
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic [2:0]  data_select;
  logic [2:0]  select_next;

  // Decode the address phase
  logic        transfer;
  logic        word_access;
  logic        geometry_access;
  logic        road_access;
  logic        register_access;
  logic [1:0]  register_index;
  logic [2:0]  geometry_index;
  logic        config_open;
  logic        geometry_enable;
  logic        geometry_write;

  logic        unused_sequential;

  assign unused_sequential = htrans[0];
  assign transfer        = hsel && hready && htrans[1];
  assign word_access     = hsize == 3'd2 && haddr[1:0] == 2'd0;
  assign geometry_access = !haddr[13];
  assign road_access     = haddr[12];
  assign register_access = haddr[13] && haddr[12:4] == 9'd0;
  assign register_index  = haddr[3:2];
  assign geometry_index  = road_access ? {1'b0, haddr[3:2]} + 3'd2 : {2'b00, haddr[11]};
  assign config_open     = !reg_run && status_stopped;
  assign geometry_enable = transfer && word_access && geometry_access && (!hwrite || config_open);
  assign geometry_write  = geometry_enable && hwrite;

  // Decide the CTRL write in its data phase, where hwdata is known
  logic        ctrl_refused;
  logic        ctrl_starts;

  assign ctrl_refused = status_core_reset || (hwdata[0] && !reg_run && !status_stopped);
  assign ctrl_starts  = hwdata[0] && !reg_run && status_stopped && !status_core_reset;

  // Drive the response
  always_comb begin
    hreadyout = 1'b1;
    hresp     = 1'b0;
    unique case (phase)
      PHASE_CTRL_WRITE: begin
        hreadyout = !(ctrl_refused || ctrl_starts);
        hresp     = ctrl_refused;
      end
      PHASE_RUN_WAIT: begin
        hreadyout = !status_stopped;
      end
      PHASE_GEOMETRY_ADDRESS,
      PHASE_GEOMETRY_MACRO: begin
        hreadyout = 1'b0;
      end
      PHASE_ERROR_FIRST: begin
        hreadyout = 1'b0;
        hresp     = 1'b1;
      end
      PHASE_ERROR_LAST: begin
        hresp     = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Pick the next data phase
  always_comb begin
    phase_next  = PHASE_IDLE;
    select_next = data_select;
    if (!hreadyout) begin
      unique case (phase)
        PHASE_CTRL_WRITE:       phase_next = ctrl_refused ? PHASE_ERROR_LAST : PHASE_RUN_WAIT;
        PHASE_RUN_WAIT:         phase_next = PHASE_RUN_WAIT;
        PHASE_GEOMETRY_ADDRESS: phase_next = PHASE_GEOMETRY_MACRO;
        PHASE_GEOMETRY_MACRO:   phase_next = PHASE_GEOMETRY_DATA;
        PHASE_ERROR_FIRST:      phase_next = PHASE_ERROR_LAST;
        default:                phase_next = PHASE_IDLE;
      endcase
    end else if (transfer) begin
      phase_next = PHASE_ERROR_FIRST;
      if (word_access && geometry_access) begin
        if (!hwrite) begin
          phase_next  = PHASE_GEOMETRY_ADDRESS;
          select_next = geometry_index;
        end else if (config_open) begin
          phase_next = PHASE_IDLE;
        end
      end else if (word_access && register_access) begin
        select_next = {1'b0, register_index};
        if (!hwrite) begin
          phase_next = PHASE_REG_READ;
        end else if (register_index == 2'd1) begin
          phase_next = PHASE_CTRL_WRITE;
        end else if (register_index == 2'd3 && config_open) begin
          phase_next = PHASE_CUT_WRITE;
        end
      end
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase       <= PHASE_IDLE;
      data_select <= 3'd0;
    end else begin
      phase       <= phase_next;
      data_select <= select_next;
    end
  end

  // Strobe the register writes
  assign run_write      = phase == PHASE_CTRL_WRITE && !ctrl_refused;
  assign cut_write      = phase == PHASE_CUT_WRITE;
  assign reg_write_data = hwdata;

  // Copy hresetn with its assertion synchronized to hclk
  logic hresetn_sync;
  logic macro_reset;

  lrr_sync u_macro_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (hresetn_sync)
  );

  // The release follows hresetn itself, which rises in step with hclk, so a transfer in
  // the first cycle after hresetn reaches the macros. The assertion waits for the copy.
  assign macro_reset = !hresetn_sync && !hresetn;

  // Register the macro controls without asynchronous reset, so an hresetn edge never
  // moves a select or address that a macro is sampling
  logic [5:0] csb_next;

  always_comb begin
    csb_next = 6'h3f;
    if (geometry_enable)
      csb_next[geometry_index] = 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (macro_reset) begin
      geometry_csb0 <= 6'h3f;
      geometry_web0 <= 1'b1;
    end else begin
      geometry_csb0 <= csb_next;
      geometry_web0 <= !geometry_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (geometry_enable)
      geometry_addr0 <= road_access ? {1'b0, haddr[11:4]} : haddr[10:2];
  end

  assign geometry_wmask0 = 4'hf;
  assign geometry_din0   = hwdata;

  // Register the read data at the macro faces
  logic [191:0] geometry_face;

  always_ff @(posedge hclk) begin
    geometry_face <= geometry_dout0;
  end

  // Select the read data
  logic [31:0] register_data;

  always_comb begin
    unique case (data_select[1:0])
      2'd0:    register_data = ID_VALUE;
      2'd1:    register_data = {31'd0, reg_run};
      2'd2:    register_data = {8'd0, status_skipped, status_dropped, 6'd0, status_core_reset, status_stopped};
      default: register_data = {8'd0, reg_cut};
    endcase
  end

  logic [31:0] face_data;

  always_comb begin
    unique case (data_select)
      3'd0:    face_data = geometry_face[31:0];
      3'd1:    face_data = geometry_face[63:32];
      3'd2:    face_data = geometry_face[95:64];
      3'd3:    face_data = geometry_face[127:96];
      3'd4:    face_data = geometry_face[159:128];
      default: face_data = geometry_face[191:160];
    endcase
  end

  always_comb begin
    hrdata = 32'd0;
    if (phase == PHASE_REG_READ)
      hrdata = register_data;
    else if (phase == PHASE_GEOMETRY_DATA)
      hrdata = face_data;
  end

endmodule
