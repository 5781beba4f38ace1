// Yecla-LRR top

module yecla_lrr #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // candidate stream
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [3:0]   cand_event,
  input  logic [7:0]   cand_road,
  input  logic [71:0]  cand_hits,
  input  logic         cand_last,
  input  logic         cand_empty,

  // hit stream
  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [3:0]   hit_event,
  input  logic [8:0]   hit_addr,
  input  logic [31:0]  hit_data,
  input  logic         hit_last,
  input  logic         hit_empty,

  // result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [3:0]   res_event,
  output logic [7:0]   res_road,
  output logic [7:0]   res_signs,
  output logic [3:0]   res_dropped,
  output logic [15:0]  res_offset,
  output logic [15:0]  res_slope,
  output logic [23:0]  res_chi2,
  output logic         res_pass,
  output logic         res_last,
  output logic         res_empty,

  // AHB-Lite slave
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

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  // The chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // core reset
  logic                    core_reset_n;

  // event lead
  logic                    hits_held;
  logic                    head_passed;
  logic                    none_closed;
  logic                    cands_held;

  // event buffers
  logic                    write_pointer;
  logic                    write_open;
  logic                    write_beat;
  logic                    write_last;
  logic [3:0]              write_event;
  logic                    read_pointer;
  logic                    read_closed;
  logic [3:0]              read_event;
  logic                    next_closed;
  logic                    read_release;
  logic [1:0]              fetch_pending;

  // hand-over to fetch
  logic                    record_free;
  logic                    fetch_idle;
  logic                    take;
  logic [3:0]              take_event;
  logic [7:0]              take_road;
  logic [71:0]             take_hits;
  logic                    take_last;
  logic                    take_empty;
  logic                    take_buffer;
  logic [3:0]              head_distance;

  // hit store ports
  logic [1:0]              store_csb0;
  logic [1:0]              store_web0;
  logic [17:0]             store_addr0;
  logic [63:0]             store_din0;
  logic [1:0]              store_clk1;
  logic [1:0]              store_csb1;
  logic [17:0]             store_addr1;
  logic [63:0]             store_dout1;

  // geometry ports
  logic [5:0]              geometry_csb0;
  logic                    geometry_web0;
  logic [3:0]              geometry_wmask0;
  logic [8:0]              geometry_addr0;
  logic [31:0]             geometry_din0;
  logic [191:0]            geometry_dout0;
  logic [1:0]              wire_clk1;
  logic [1:0]              wire_csb1;
  logic [17:0]             wire_addr1;
  logic [63:0]             wire_dout1;
  logic [3:0]              road_clk1;
  logic [3:0]              road_csb1;
  logic [31:0]             road_addr1;
  logic [127:0]            road_dout1;

  // record
  logic                    rec_road_valid;
  logic                    rec_valid;
  logic                    rec_empty;
  logic [3:0]              rec_event;
  logic [7:0]              rec_road;
  logic                    rec_last;
  logic [127:0]            rec_road_word;
  logic [79:0]             rec_radius;
  logic [127:0]            rec_position;
  logic                    rec_release;

  // jobs
  logic                    job_push;
  logic                    job_ready;
  logic [3:0]              job_event;
  logic [7:0]              job_road;
  logic                    job_last;
  logic                    job_empty;
  logic [15:0]             job_reference;

  // sets
  logic [36*26-1:0]        table_read;
  logic [36*26-1:0]        table_fill;
  logic                    set_switch;
  logic                    set_next_valid;
  logic [3:0]              set_next_index;
  logic [LANES*8*31-1:0]   start_y;
  logic [LANES*35-1:0]     start_chi2;
  logic                    set_usable;
  logic [2*32-1:0]         set_theta;
  logic [8*2*32-1:0]       set_steps;
  logic                    merge_hold;
  logic [LANES-1:0]        lane_done;
  logic [LANES*35-1:0]     lane_best_chi2;
  logic [LANES*8-1:0]      lane_best_signs;

  // configuration
  logic                    run_core;
  logic [23:0]             cut_core;
  logic [3:0]              core_busy;
  logic [7:0]              dropped_gray;
  logic [7:0]              skipped_gray;
  logic                    run_write;
  logic                    cut_write;
  logic [31:0]             reg_write_data;
  logic                    reg_run;
  logic [23:0]             reg_cut;
  logic                    status_stopped;
  logic                    status_core_reset;
  logic [7:0]              status_dropped;
  logic [7:0]              status_skipped;

  // Port 0 read data of the hit stores is never used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]             store_dout0;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // Synchronize the core reset
  lrr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // Hit stores
  lrr_sram_512x32 u_hit_store0 (
    .clk0   (core_clk),
    .csb0   (store_csb0[0]),
    .web0   (store_web0[0]),
    .wmask0 (4'hf),
    .addr0  (store_addr0[8:0]),
    .din0   (store_din0[31:0]),
    .dout0  (store_dout0[31:0]),
    .clk1   (store_clk1[0]),
    .csb1   (store_csb1[0]),
    .addr1  (store_addr1[8:0]),
    .dout1  (store_dout1[31:0])
  );

  lrr_sram_512x32 u_hit_store1 (
    .clk0   (core_clk),
    .csb0   (store_csb0[1]),
    .web0   (store_web0[1]),
    .wmask0 (4'hf),
    .addr0  (store_addr0[17:9]),
    .din0   (store_din0[63:32]),
    .dout0  (store_dout0[63:32]),
    .clk1   (store_clk1[1]),
    .csb1   (store_csb1[1]),
    .addr1  (store_addr1[17:9]),
    .dout1  (store_dout1[63:32])
  );

  // Wire positions
  lrr_sram_512x32 u_wire_pos0 (
    .clk0   (hclk),
    .csb0   (geometry_csb0[0]),
    .web0   (geometry_web0),
    .wmask0 (geometry_wmask0),
    .addr0  (geometry_addr0),
    .din0   (geometry_din0),
    .dout0  (geometry_dout0[31:0]),
    .clk1   (wire_clk1[0]),
    .csb1   (wire_csb1[0]),
    .addr1  (wire_addr1[8:0]),
    .dout1  (wire_dout1[31:0])
  );

  lrr_sram_512x32 u_wire_pos1 (
    .clk0   (hclk),
    .csb0   (geometry_csb0[1]),
    .web0   (geometry_web0),
    .wmask0 (geometry_wmask0),
    .addr0  (geometry_addr0),
    .din0   (geometry_din0),
    .dout0  (geometry_dout0[63:32]),
    .clk1   (wire_clk1[1]),
    .csb1   (wire_csb1[1]),
    .addr1  (wire_addr1[17:9]),
    .dout1  (wire_dout1[63:32])
  );

  // Road constants, one 32-bit slice of the road word each
  lrr_sram_256x32 u_road_const0 (
    .clk0   (hclk),
    .csb0   (geometry_csb0[2]),
    .web0   (geometry_web0),
    .wmask0 (geometry_wmask0),
    .addr0  (geometry_addr0[7:0]),
    .din0   (geometry_din0),
    .dout0  (geometry_dout0[95:64]),
    .clk1   (road_clk1[0]),
    .csb1   (road_csb1[0]),
    .addr1  (road_addr1[7:0]),
    .dout1  (road_dout1[31:0])
  );

  lrr_sram_256x32 u_road_const1 (
    .clk0   (hclk),
    .csb0   (geometry_csb0[3]),
    .web0   (geometry_web0),
    .wmask0 (geometry_wmask0),
    .addr0  (geometry_addr0[7:0]),
    .din0   (geometry_din0),
    .dout0  (geometry_dout0[127:96]),
    .clk1   (road_clk1[1]),
    .csb1   (road_csb1[1]),
    .addr1  (road_addr1[15:8]),
    .dout1  (road_dout1[63:32])
  );

  lrr_sram_256x32 u_road_const2 (
    .clk0   (hclk),
    .csb0   (geometry_csb0[4]),
    .web0   (geometry_web0),
    .wmask0 (geometry_wmask0),
    .addr0  (geometry_addr0[7:0]),
    .din0   (geometry_din0),
    .dout0  (geometry_dout0[159:128]),
    .clk1   (road_clk1[2]),
    .csb1   (road_csb1[2]),
    .addr1  (road_addr1[23:16]),
    .dout1  (road_dout1[95:64])
  );

  lrr_sram_256x32 u_road_const3 (
    .clk0   (hclk),
    .csb0   (geometry_csb0[5]),
    .web0   (geometry_web0),
    .wmask0 (geometry_wmask0),
    .addr0  (geometry_addr0[7:0]),
    .din0   (geometry_din0),
    .dout0  (geometry_dout0[191:160]),
    .clk1   (road_clk1[3]),
    .csb1   (road_csb1[3]),
    .addr1  (road_addr1[31:24]),
    .dout1  (road_dout1[127:96])
  );

  // Input
  lrr_event_lead u_event_lead (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .hresetn     (hresetn),
    .test_mode   (test_mode),
    .hit_valid   (hit_valid),
    .hit_ready   (hit_ready),
    .hit_last    (hit_last),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_last   (cand_last),
    .head_valid  (core_busy[0]),
    .head_last   (take_last),
    .distance    (head_distance),
    .read_closed (read_closed),
    .next_closed (next_closed),
    .hits_held   (hits_held),
    .cands_held  (cands_held),
    .head_passed (head_passed)
  );

  lrr_hit_rx u_hit_rx (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_event     (hit_event),
    .hit_addr      (hit_addr),
    .hit_data      (hit_data),
    .hit_last      (hit_last),
    .hit_empty     (hit_empty),
    .hits_held     (hits_held),
    .write_pointer (write_pointer),
    .write_open    (write_open),
    .write_beat    (write_beat),
    .write_last    (write_last),
    .write_event   (write_event),
    .store_csb0    (store_csb0),
    .store_web0    (store_web0),
    .store_addr0   (store_addr0),
    .store_din0    (store_din0)
  );

  lrr_event_buffers u_event_buffers (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .write_beat    (write_beat),
    .write_last    (write_last),
    .write_event   (write_event),
    .write_pointer (write_pointer),
    .write_open    (write_open),
    .read_release  (read_release),
    .read_pointer  (read_pointer),
    .read_closed   (read_closed),
    .read_event    (read_event),
    .next_closed   (next_closed),
    .none_closed   (none_closed),
    .fetch_pending (fetch_pending)
  );

  lrr_cand_in u_cand_in (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .cand_event   (cand_event),
    .cand_road    (cand_road),
    .cand_hits    (cand_hits),
    .cand_last    (cand_last),
    .cand_empty   (cand_empty),
    .run_core     (run_core),
    .cands_held   (cands_held),
    .hits_held    (hits_held),
    .head_passed  (head_passed),
    .read_pointer (read_pointer),
    .read_closed  (read_closed),
    .read_event   (read_event),
    .none_closed  (none_closed),
    .hit_valid    (hit_valid),
    .read_release (read_release),
    .record_free  (record_free),
    .fetch_idle   (fetch_idle),
    .take         (take),
    .take_event   (take_event),
    .take_road    (take_road),
    .take_hits    (take_hits),
    .take_last    (take_last),
    .take_empty   (take_empty),
    .take_buffer  (take_buffer),
    .distance     (head_distance),
    .dropped_gray (dropped_gray),
    .skipped_gray (skipped_gray),
    .core_busy    (core_busy[0])
  );

  // Fetch
  lrr_fetch u_fetch (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .take           (take),
    .take_event     (take_event),
    .take_road      (take_road),
    .take_hits      (take_hits),
    .take_last      (take_last),
    .take_empty     (take_empty),
    .take_buffer    (take_buffer),
    .record_free    (record_free),
    .fetch_idle     (fetch_idle),
    .fetch_pending  (fetch_pending),
    .rec_road_valid (rec_road_valid),
    .rec_valid      (rec_valid),
    .rec_empty      (rec_empty),
    .rec_event      (rec_event),
    .rec_road       (rec_road),
    .rec_last       (rec_last),
    .rec_road_word  (rec_road_word),
    .rec_radius     (rec_radius),
    .rec_position   (rec_position),
    .rec_release    (rec_release),
    .store_clk1     (store_clk1),
    .store_csb1     (store_csb1),
    .store_addr1    (store_addr1),
    .store_dout1    (store_dout1),
    .wire_clk1      (wire_clk1),
    .wire_csb1      (wire_csb1),
    .wire_addr1     (wire_addr1),
    .wire_dout1     (wire_dout1),
    .road_clk1      (road_clk1),
    .road_csb1      (road_csb1),
    .road_addr1     (road_addr1),
    .road_dout1     (road_dout1),
    .core_busy      (core_busy[1])
  );

  // Setup
  lrr_setup #(
    .LANES (LANES)
  ) u_setup (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .rec_road_valid (rec_road_valid),
    .rec_valid      (rec_valid),
    .rec_empty      (rec_empty),
    .rec_event      (rec_event),
    .rec_road       (rec_road),
    .rec_last       (rec_last),
    .rec_road_word  (rec_road_word),
    .rec_radius     (rec_radius),
    .rec_position   (rec_position),
    .rec_release    (rec_release),
    .job_push       (job_push),
    .job_ready      (job_ready),
    .job_event      (job_event),
    .job_road       (job_road),
    .job_last       (job_last),
    .job_empty      (job_empty),
    .job_reference  (job_reference),
    .table_read     (table_read),
    .table_fill     (table_fill),
    .set_switch     (set_switch),
    .set_next_valid (set_next_valid),
    .set_next_index (set_next_index),
    .start_y        (start_y),
    .start_chi2     (start_chi2),
    .set_usable     (set_usable),
    .set_theta      (set_theta),
    .set_steps      (set_steps),
    .lane_done      (lane_done),
    .merge_hold     (merge_hold),
    .core_busy      (core_busy[2])
  );

  // Lanes
  for (genvar L = 0; L < LANES; L++) begin : u_lane
    lrr_lane #(
      .LANES (LANES),
      .LANE  (L)
    ) u_lane (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .scan_en         (scan_en),
      .table_read      (table_read),
      .table_fill      (table_fill),
      .set_switch      (set_switch),
      .set_next_valid  (set_next_valid),
      .set_next_index  (set_next_index),
      .start_y         (start_y),
      .start_chi2      (start_chi2),
      .lane_done       (lane_done[L]),
      .lane_best_chi2  (lane_best_chi2[35*L +: 35]),
      .lane_best_signs (lane_best_signs[8*L +: 8])
    );
  end

  // Merge
  lrr_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .job_push        (job_push),
    .job_ready       (job_ready),
    .job_event       (job_event),
    .job_road        (job_road),
    .job_last        (job_last),
    .job_empty       (job_empty),
    .job_reference   (job_reference),
    .set_switch      (set_switch),
    .set_next_valid  (set_next_valid),
    .set_next_index  (set_next_index),
    .set_usable      (set_usable),
    .set_theta       (set_theta),
    .set_steps       (set_steps),
    .merge_hold      (merge_hold),
    .lane_done       (lane_done),
    .lane_best_chi2  (lane_best_chi2),
    .lane_best_signs (lane_best_signs),
    .cut_core        (cut_core),
    .core_busy       (core_busy[3]),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_event       (res_event),
    .res_road        (res_road),
    .res_signs       (res_signs),
    .res_dropped     (res_dropped),
    .res_offset      (res_offset),
    .res_slope       (res_slope),
    .res_chi2        (res_chi2),
    .res_pass        (res_pass),
    .res_last        (res_last),
    .res_empty       (res_empty)
  );

  // AHB slave and registers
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
    .core_rst_n        (core_reset_n),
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

endmodule
