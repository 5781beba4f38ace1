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

  localparam int PAIRS = (LANES + 1) / 2;

  // Job queue
  logic [3:0]  queue_event     [4];
  logic [7:0]  queue_road      [4];
  logic        queue_last      [4];
  logic        queue_empty     [4];
  logic [15:0] queue_reference [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        head_empty;

  assign job_ready  = (queue_count != 3'd4);
  assign head_empty = (queue_count != 3'd0) && queue_empty[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (job_push && job_ready) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, job_push && job_ready} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (job_push && job_ready) begin
      queue_event[queue_tail]     <= job_event;
      queue_road[queue_tail]      <= job_road;
      queue_last[queue_tail]      <= job_last;
      queue_empty[queue_tail]     <= job_empty;
      queue_reference[queue_tail] <= job_reference;
    end
  end

  // Track the set that the lanes walk
  logic       walked;
  logic [3:0] walked_index;
  logic       closing;

  assign closing = set_switch && walked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walked       <= 1'b0;
      walked_index <= '0;
    end else if (set_switch) begin
      walked       <= set_next_valid;
      walked_index <= set_next_index;
    end
  end

  // Hold the switch that would close drop-one set 7 until the result register is free and the
  // candidate's own job heads the queue, so the result can always be written when it is formed.
  assign merge_hold = walked && (walked_index == 4'd8) &&
                      (res_valid || head_empty || queue_count == 3'd0);

  // Keep the set information of the walked set and of the set being closed
  logic              bank_clk;
  logic              walked_usable;
  logic [2*32-1:0]   walked_theta;
  logic [8*2*32-1:0] walked_steps;
  logic [3:0]        closed_index;
  logic              closed_usable;
  logic [2*32-1:0]   closed_theta;
  logic [8*2*32-1:0] closed_steps;
  logic [LANES*35-1:0] closed_chi2;
  logic [LANES*8-1:0]  closed_signs;

  lrr_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (set_switch),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (set_next_valid) begin
      walked_usable <= set_usable;
      walked_theta  <= set_theta;
      walked_steps  <= set_steps;
    end
    closed_index  <= walked_index;
    closed_usable <= walked_usable;
    closed_theta  <= walked_theta;
    closed_steps  <= walked_steps;
    closed_chi2   <= lane_best_chi2;
    closed_signs  <= lane_best_signs;
  end

  // Pipeline valid bits
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;
  logic stage5_valid;
  logic final_valid;
  logic work_clk;

  lrr_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // Reduce the lanes in pairs, the lower lane winning a tie
  logic signed [34:0] pair_chi2  [PAIRS];
  logic [7:0]         pair_signs [PAIRS];
  logic [3:0]         stage2_index;
  logic               stage2_usable;

  always_ff @(posedge work_clk) begin
    if (stage1_valid) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (2 * p + 1 < LANES &&
            $signed(closed_chi2[(2*p+1)*35 +: 35]) < $signed(closed_chi2[2*p*35 +: 35])) begin
          pair_chi2[p]  <= closed_chi2[(2*p+1)*35 +: 35];
          pair_signs[p] <= closed_signs[(2*p+1)*8 +: 8];
        end else begin
          pair_chi2[p]  <= closed_chi2[2*p*35 +: 35];
          pair_signs[p] <= closed_signs[2*p*8 +: 8];
        end
      end
      stage2_index  <= closed_index;
      stage2_usable <= closed_usable;
    end
  end

  // Reduce the pairs to the set's best
  logic signed [34:0] set_chi2;
  logic [7:0]         set_signs;
  logic [3:0]         stage3_index;
  logic               stage3_usable;
  logic signed [34:0] pick_chi2;
  logic [7:0]         pick_signs;

  always_comb begin
    pick_chi2  = pair_chi2[0];
    pick_signs = pair_signs[0];
    for (int p = 1; p < PAIRS; p++) begin
      if (pair_chi2[p] < pick_chi2) begin
        pick_chi2  = pair_chi2[p];
        pick_signs = pair_signs[p];
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (stage2_valid) begin
      set_chi2      <= pick_chi2;
      set_signs     <= pick_signs;
      stage3_index  <= stage2_index;
      stage3_usable <= stage2_usable;
    end
  end

  // Sum the steps of the pattern in two halves, exactly in 36 bits. The closed bank is read directly,
  // because it holds until the next switch and every set lasts far longer than this pipeline.
  logic signed [35:0] low_sum  [2];
  logic signed [35:0] high_sum [2];
  logic signed [35:0] low_next [2];
  logic signed [35:0] high_next [2];
  logic signed [34:0] stage4_chi2;
  logic [7:0]         stage4_signs;
  logic [3:0]         stage4_index;
  logic               stage4_usable;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      low_next[n]  = 36'($signed(closed_theta[n*32 +: 32]));
      high_next[n] = '0;
      for (int k = 0; k < 4; k++) begin
        if (set_signs[k]) begin
          low_next[n] = low_next[n] - 36'($signed(closed_steps[(2*k+n)*32 +: 32]));
        end
      end
      for (int k = 4; k < 8; k++) begin
        if (set_signs[k]) begin
          high_next[n] = high_next[n] + 36'($signed(closed_steps[(2*k+n)*32 +: 32]));
        end
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (stage3_valid) begin
      low_sum       <= low_next;
      high_sum      <= high_next;
      stage4_chi2   <= set_chi2;
      stage4_signs  <= set_signs;
      stage4_index  <= stage3_index;
      stage4_usable <= stage3_usable;
    end
  end

  // Form theta(x) of the set's best pattern
  logic signed [35:0] theta0;
  logic signed [35:0] theta1;
  logic signed [34:0] stage5_chi2;
  logic [7:0]         stage5_signs;
  logic [3:0]         stage5_index;
  logic               stage5_usable;

  always_ff @(posedge work_clk) begin
    if (stage4_valid) begin
      theta0        <= low_sum[0] - high_sum[0];
      theta1        <= low_sum[1] - high_sum[1];
      stage5_chi2   <= stage4_chi2;
      stage5_signs  <= stage4_signs;
      stage5_index  <= stage4_index;
      stage5_usable <= stage4_usable;
    end
  end

  // Advance the valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      final_valid  <= 1'b0;
    end else begin
      stage1_valid <= closing;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      final_valid  <= stage5_valid && (stage5_index == 4'd8);
    end
  end

  // Round and clamp the set's fields, offset still without P
  logic signed [28:0] offset_round;
  logic signed [32:0] slope_round;
  logic signed [26:0] chi2_scaled;
  logic [23:0]        chi2_field;
  logic [15:0]        slope_field;
  logic               within_cut;

  assign offset_round = 29'((37'(theta0) + 37'sd128) >>> 8);
  assign slope_round  = 33'((37'(theta1) + 37'sd8) >>> 4);
  assign chi2_scaled  = stage5_chi2[34:8];
  assign within_cut   = (chi2_scaled <= $signed({3'b000, cut_core}));

  always_comb begin
    if (chi2_scaled < 0) begin
      chi2_field = '0;
    end else if (chi2_scaled > 27'sd16777215) begin
      chi2_field = 24'hff_ffff;
    end else begin
      chi2_field = chi2_scaled[23:0];
    end
    if (slope_round < -33'sd32768) begin
      slope_field = 16'h8000;
    end else if (slope_round > 33'sd32767) begin
      slope_field = 16'h7fff;
    end else begin
      slope_field = slope_round[15:0];
    end
  end

  // Keep the full set's best and the best usable drop-one set, an earlier set winning a tie
  logic               full_pass;
  logic [23:0]        full_chi2;
  logic [7:0]         full_signs;
  logic signed [28:0] full_offset;
  logic [15:0]        full_slope;
  logic               drop_valid;
  logic signed [34:0] drop_compare;
  logic               drop_pass;
  logic [23:0]        drop_chi2;
  logic [7:0]         drop_signs;
  logic [2:0]         drop_layer;
  logic signed [28:0] drop_offset;
  logic [15:0]        drop_slope;
  logic               drop_take;

  assign drop_take = stage5_usable && (!drop_valid || stage5_chi2 < drop_compare);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else if (stage5_valid) begin
      if (stage5_index == 4'd0) begin
        drop_valid <= 1'b0;
      end else if (drop_take) begin
        drop_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (stage5_valid) begin
      if (stage5_index == 4'd0) begin
        full_pass   <= within_cut;
        full_chi2   <= chi2_field;
        full_signs  <= stage5_signs;
        full_offset <= offset_round;
        full_slope  <= slope_field;
      end else if (drop_take) begin
        drop_compare <= stage5_chi2;
        drop_pass    <= within_cut;
        drop_chi2    <= chi2_field;
        drop_signs   <= stage5_signs;
        drop_layer   <= 3'(stage5_index - 4'd1);
        drop_offset  <= offset_round;
        drop_slope   <= slope_field;
      end
    end
  end

  // Select, add P and clamp the offset
  logic               use_full;
  logic signed [28:0] chosen_offset;
  logic signed [29:0] offset_total;
  logic [15:0]        offset_field;

  assign use_full      = full_pass || !drop_valid;
  assign chosen_offset = use_full ? full_offset : drop_offset;
  assign offset_total  = 30'(chosen_offset) + $signed({14'd0, queue_reference[queue_head]});

  always_comb begin
    if (offset_total < 0) begin
      offset_field = '0;
    end else if (offset_total > 30'sd65535) begin
      offset_field = 16'hffff;
    end else begin
      offset_field = offset_total[15:0];
    end
  end

  // Load the result register in job order
  logic emit_empty;

  assign emit_empty = head_empty && !final_valid && (!res_valid || res_ready);
  assign queue_pop  = final_valid || emit_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (queue_pop) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid) begin
      res_event   <= queue_event[queue_head];
      res_road    <= queue_road[queue_head];
      res_last    <= queue_last[queue_head];
      res_empty   <= 1'b0;
      res_signs   <= use_full ? full_signs : drop_signs;
      res_dropped <= use_full ? 4'b0000 : {1'b1, drop_layer};
      res_offset  <= offset_field;
      res_slope   <= use_full ? full_slope : drop_slope;
      res_chi2    <= use_full ? full_chi2 : drop_chi2;
      res_pass    <= use_full ? full_pass : drop_pass;
    end else if (emit_empty) begin
      res_event   <= queue_event[queue_head];
      res_road    <= '0;
      res_last    <= 1'b1;
      res_empty   <= 1'b1;
      res_signs   <= '0;
      res_dropped <= '0;
      res_offset  <= '0;
      res_slope   <= '0;
      res_chi2    <= '0;
      res_pass    <= 1'b0;
    end
  end

  assign core_busy = (queue_count != 3'd0) || res_valid;

  // Check the set handshake, the reset term being the usual disable of an assertion
  /* verilator lint_off SYNCASYNCNET */
  property switch_after_lanes;
    @(posedge clk) disable iff (!rst_n) closing |-> &lane_done;
  endproperty

  property closed_bank_stable;
    @(posedge clk) disable iff (!rst_n) closing |-> !stage1_valid && !stage2_valid && !stage3_valid;
  endproperty

  property result_slot_free;
    @(posedge clk) disable iff (!rst_n) final_valid |-> !res_valid && !head_empty && queue_count != 3'd0;
  endproperty

  assert property (switch_after_lanes);
  assert property (closed_bank_stable);
  assert property (result_slot_free);
  /* verilator lint_on SYNCASYNCNET */

endmodule
