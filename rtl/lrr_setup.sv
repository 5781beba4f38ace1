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
  // ---------------------------------------------------------------------------
  // Operations of the multiplier bank

  typedef enum logic [4:0] {
    OP_NONE,
    OP_ROAD,
    OP_FULL_T,
    OP_FULL_V,
    OP_FULL_C0,
    OP_FULL_Y0,
    OP_FULL_TH0,
    OP_FULL_TH1,
    OP_FULL_D0,
    OP_FULL_D1,
    OP_DROP_G,
    OP_DROP_ZU,
    OP_DROP_H,
    OP_DROP_TC,
    OP_DROP_Y0,
    OP_DROP_T,
    OP_DROP_D0,
    OP_DROP_D1
  } operation_t;

  // Four multipliers take a row of eight in two halves (t = 0, 1), element
  // 4 t + n on multiplier n, and a table of 36 entries in nine issues
  localparam int MULTIPLIERS = 4;

  // Last steps of the programs
  localparam logic [4:0] ROAD_LAST = 5'd19;
  localparam logic [5:0] FULL_LAST = 6'd41;
  localparam logic [4:0] DROP_LAST = 5'd26;

  // The full set may start this many steps before the road part ends, since
  // its first three steps only fetch radius products
  localparam logic [4:0] ROAD_OVERLAP = 5'd16;

  // First step of the start-state pass in each program
  localparam logic [5:0] FULL_PASS = 6'd30;
  localparam logic [4:0] DROP_PASS = 5'd15;

  // Drop-one step at which the table of the set is written
  localparam logic [4:0] DROP_TABLE = 5'd18;

  // Place the rounding constant, and for a downdate the source above it:
  // src 2^s + 2^(s-1) plus the inverted product, which is -x - 1, gives
  // src - floor((x + 2^(s-1)) / 2^s) in bits s and up
  function automatic logic [63:0] place(input logic signed [35:0] value, input logic subtract,
                                        input logic half, input int s);
    if (subtract) begin
      return (64'(value) << s) | (64'd1 << (s - 1));
    end
    return half ? (64'd1 << (s - 1)) : 64'd0;
  endfunction

  // The scale of a road product is rounded at bit 3, 11, 19 or 27
  function automatic logic [63:0] road_addend(input logic signed [35:0] value,
                                              input logic subtract, input logic [1:0] code);
    case (code)
      2'd0:    return place(value, subtract, 1'b1, 3);
      2'd1:    return place(value, subtract, 1'b1, 11);
      2'd2:    return place(value, subtract, 1'b1, 19);
      default: return place(value, subtract, 1'b1, 27);
    endcase
  endfunction

  function automatic int entry_index(input int i, input int k);
    int row;
    int column;
    row    = (i <= k) ? i : k;
    column = (i <= k) ? k : i;
    return 8 * row - row * (row - 1) / 2 + (column - row);
  endfunction

  function automatic int entry_row(input int e);
    int row;
    row = 0;
    for (int i = 0; i < 8; i++) begin
      if (e >= entry_index(i, i)) begin
        row = i;
      end
    end
    return row;
  endfunction

  function automatic int entry_column(input int e);
    return e - entry_index(entry_row(e), entry_row(e)) + entry_row(e);
  endfunction

  // Find the drop-one items of the dropped hit; with a zero operand and a
  // zero source the multiplier gives their zero values itself
  function automatic logic dropped_item(input operation_t op, input logic [3:0] t, input int n,
                                        input logic [2:0] j);
    logic hit;
    hit = 1'b0;
    if (op == OP_DROP_Y0 || op == OP_DROP_D0 || op == OP_DROP_D1) begin
      hit = (j == 3'(MULTIPLIERS * int'(t[0]) + n));
    end
    if (op == OP_DROP_T) begin
      for (int k = 0; k < 9; k++) begin
        if (t == 4'(k)) begin
          hit = (j == 3'(entry_row(table_entry(n, k)))) || (j == 3'(entry_column(table_entry(n, k))));
        end
      end
    end
    return hit;
  endfunction

  // Negate the road items of M, not those of c0 and c1
  function automatic logic road_negate(input int n, input logic [3:0] t);
    for (int k = 0; k < 13; k++) begin
      if (t == 4'(k)) begin
        return road_column(MULTIPLIERS*k+n) < 8;
      end
    end
    return 1'b0;
  endfunction

  // Entry of the T table that multiplier n takes at issue t. Each entry goes
  // to the multiplier of its row or its column modulo four, which already
  // reads that entry of M for M u and G, to keep its M operand to 16 entries.
  function automatic int table_entry(input int n, input int t);
    int entries [4][9];
    entries = '{
      '{0, 3, 4, 7, 11, 17, 22, 26, 29},
      '{1, 5, 8, 12, 13, 18, 23, 27, 30},
      '{2, 6, 9, 15, 19, 24, 28, 31, 33},
      '{10, 14, 16, 20, 21, 25, 32, 34, 35}
    };
    return entries[n % 4][t % 9];
  endfunction

  // Place T entry e of multiplier n in the M operand of that multiplier:
  // bits 2:0 give the other index, bit 3 the half of its own index
  function automatic int table_other(input int n, input int t);
    int row;
    int column;
    row    = entry_row(table_entry(n, t));
    column = entry_column(table_entry(n, t));
    if (column % MULTIPLIERS == n) begin
      return row + 8 * (column / MULTIPLIERS);
    end
    return column + 8 * (row / MULTIPLIERS);
  endfunction

  // Road part: row i of M from (i, i) to (i, 7), then c0_i and c1_i, for
  // each row in turn, four items to an issue; item p goes to multiplier p % 4
  function automatic int road_row(input int p);
    int start;
    start = 0;
    for (int i = 0; i < 8; i++) begin
      if (p < start + 10 - i) begin
        return i;
      end
      start += 10 - i;
    end
    return 7;
  endfunction

  function automatic int road_row_start(input int i);
    int start;
    start = 0;
    for (int k = 0; k < i; k++) begin
      start += 10 - k;
    end
    return start;
  endfunction

  // Return the column of an M item, 8 for c0 and 9 for c1
  function automatic int road_column(input int p);
    return road_row(p) + p - road_row_start(road_row(p));
  endfunction

  function automatic operation_t road_operation(input logic [4:0] step);
    return (step >= 5'd7 && step <= 5'd19) ? OP_ROAD : OP_NONE;
  endfunction

  function automatic logic [3:0] road_index(input logic [4:0] step);
    return 4'(step - 5'd7);
  endfunction

  // Full set: T while the reference settles, M u by rows, then y0 and c0 as
  // soon as their rows of v are in, with theta and d in the gaps
  function automatic operation_t full_operation(input logic [5:0] step);
    case (step)
      6'd3, 6'd4, 6'd5, 6'd6, 6'd7,
      6'd8, 6'd9, 6'd10, 6'd11:         return OP_FULL_T;
      6'd24, 6'd32:                      return OP_FULL_Y0;
      6'd29, 6'd30:                      return OP_FULL_TH0;
      6'd31, 6'd35:                      return OP_FULL_D0;
      6'd33, 6'd34:                      return OP_FULL_C0;
      6'd36, 6'd37:                      return OP_FULL_TH1;
      6'd38, 6'd39:                      return OP_FULL_D1;
      default:                           return (step >= 6'd12 && step <= 6'd28) ? OP_FULL_V : OP_NONE;
    endcase
  endfunction

  function automatic logic [3:0] full_index(input logic [5:0] step);
    if (step >= 6'd3 && step <= 6'd11) begin
      return 4'(step - 6'd3);
    end
    if (step >= 6'd12 && step <= 6'd23) begin
      return 4'(step - 6'd12);
    end
    if (step >= 6'd25 && step <= 6'd28) begin
      return 4'(step - 6'd13);
    end
    case (step)
      6'd24, 6'd29, 6'd31, 6'd33, 6'd36, 6'd38: return 4'd0;
      default:                                  return 4'd1;
    endcase
  endfunction

  // Drop-one set: G, then Z and U, then H, then everything that needs them.
  // The full-set d is formed again into the step registers before its
  // downdate, which takes fewer cells than keeping a copy of it.
  function automatic operation_t drop_operation(input logic [4:0] step);
    case (step)
      5'd0, 5'd1:    return OP_DROP_G;
      5'd2:          return OP_DROP_ZU;
      5'd3, 5'd4:    return OP_DROP_H;
      5'd5:          return OP_DROP_TC;
      5'd6, 5'd7:    return OP_DROP_Y0;
      5'd8, 5'd9, 5'd10, 5'd11, 5'd12,
      5'd13, 5'd14, 5'd15, 5'd16:
                     return OP_DROP_T;
      5'd17, 5'd18:  return OP_FULL_D0;
      5'd19, 5'd20:  return OP_FULL_D1;
      5'd21, 5'd22:  return OP_DROP_D0;
      5'd23, 5'd24:  return OP_DROP_D1;
      default:       return OP_NONE;
    endcase
  endfunction

  function automatic logic [3:0] drop_index(input logic [4:0] step);
    case (step)
      5'd1, 5'd4, 5'd7, 5'd18, 5'd20, 5'd22, 5'd24:
              return 4'd1;
      default:                        return (step >= 5'd8 && step <= 5'd16) ? 4'(step - 5'd8) : 4'd0;
    endcase
  endfunction


  // ---------------------------------------------------------------------------
  // Clock gates

  logic work_enable;
  logic work_clk;
  logic read_clk;

  lrr_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  lrr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (set_switch),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // ---------------------------------------------------------------------------
  // Record fields

  logic signed [6:0]  road_z [8];
  logic        [2:0]  road_w [8];
  logic signed [9:0]  road_wz [8];
  logic        [23:0] road_k;
  logic        [1:0]  road_shift_code;
  logic        [3:0]  road_fine_shift;
  logic        [9:0]  radius [8];
  logic        [15:0] position [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      road_z[i]   = signed'(rec_road_word[10*i +: 7]);
      road_w[i]   = rec_road_word[10*i+7 +: 3];
      road_wz[i]  = 10'(road_z[i] * signed'({1'b0, road_w[i]}));
      radius[i]   = rec_radius[10*i +: 10];
      position[i] = rec_position[16*i +: 16];
    end
  end

  // The scale 2^-E is split as 2^-(8 E_hi + 8) 2^(8 - E_lo); the fine part
  // shifts the road operands, so a product is rounded at 3, 11, 19 or 27 bits
  assign road_k          = rec_road_word[103:80];
  assign road_shift_code = rec_road_word[108:107];
  assign road_fine_shift = 4'd8 - {1'b0, rec_road_word[106:104]};
  // ---------------------------------------------------------------------------
  // Sequencer

  logic       rec_taken;
  logic       rec_is_empty;
  logic       job_done;
  logic       release_q;

  logic       road_run;
  logic [4:0] road_step;
  logic       road_done;
  logic       prep_run;
  logic [3:0] prep_step;
  logic       prep_done;
  logic       full_run;
  logic [5:0] full_step;
  logic       full_started;
  logic       drop_run;
  logic       drop_wait;
  logic [4:0] drop_step;
  logic [2:0] drop_j;
  logic       drop_usable;

  logic       next_ready;
  logic [3:0] next_index;
  logic       next_usable;
  logic       walking;
  logic [3:0] walk_index;

  logic       road_run_d;
  logic [4:0] road_step_d;
  logic       full_run_d;
  logic [5:0] full_step_d;
  logic       drop_run_d;
  logic [4:0] drop_step_d;
  logic [2:0] drop_j_d;

  logic       take;
  logic       road_start;
  logic       prep_start;
  logic       full_start;
  logic       road_end;
  logic       full_end;
  logic       drop_end;
  logic       drop_launch;
  logic [2:0] drop_launch_j;
  logic       switch_to_build;
  logic       switch_allowed;
  logic       handover;

  logic [7:0] usable;
  logic       recip_ready;

  operation_t issue_op;
  logic [3:0] issue_t;
  operation_t issue_op_d;
  logic [3:0] issue_t_d;

  assign take        = rec_road_valid && !rec_taken && !release_q;
  assign job_push    = rec_taken && !job_done && (rec_is_empty || prep_done) && job_ready;
  assign road_start  = take && !rec_empty;
  assign prep_start  = rec_taken && !rec_is_empty && rec_valid && !prep_run && !prep_done;
  assign full_start  = rec_taken && !rec_is_empty && rec_valid
                       && (road_done || (road_run && road_step >= ROAD_OVERLAP))
                       && !full_started && !full_run && !next_ready && !drop_run && !drop_wait;
  assign road_end    = road_run && (road_step == ROAD_LAST);
  assign full_end    = full_run && (full_step == FULL_LAST);
  assign drop_end    = drop_run && (drop_step == DROP_LAST);

  // Switch when every lane is done and the next set can be handed over, or
  // close the last set of a candidate at once so that its result is not held
  // back. A full set is handed over only once its job is queued. The closing
  // switch must not wait for that job, because the queue slot it needs may be
  // freed only by the result that this switch releases.
  assign handover        = next_ready && ((next_index != 4'd0) || job_done);
  assign switch_allowed  = handover || (walking && walk_index == 4'd8);
  assign set_switch      = (&lane_done) && !merge_hold && switch_allowed;
  assign switch_to_build = set_switch && handover && (next_index <= 4'd7);
  assign drop_launch_j   = switch_to_build ? next_index[2:0] : drop_j;
  assign drop_launch     = (switch_to_build || drop_wait) && recip_ready;

  // Step the programs
  always_comb begin
    road_run_d  = road_run;
    road_step_d = road_step;
    if (road_start) begin
      road_run_d  = 1'b1;
      road_step_d = '0;
    end else if (road_run) begin
      road_run_d  = !road_end;
      road_step_d = road_step + 5'd1;
    end

    full_run_d  = full_run;
    full_step_d = full_step;
    if (full_start) begin
      full_run_d  = 1'b1;
      full_step_d = '0;
    end else if (full_run) begin
      full_run_d  = !full_end;
      full_step_d = full_step + 6'd1;
    end

    drop_run_d  = drop_run;
    drop_step_d = drop_step;
    drop_j_d    = drop_j;
    if (drop_launch) begin
      drop_run_d  = 1'b1;
      drop_step_d = '0;
      drop_j_d    = drop_launch_j;
    end else if (drop_run) begin
      drop_run_d  = !drop_end;
      drop_step_d = drop_step + 5'd1;
    end

    // The programs never issue in the same cycle: the full set issues only
    // after the last road issue, and a road part only after the last drop-one
    // issue
    issue_op_d = OP_NONE;
    issue_t_d  = '0;
    if (road_run_d && road_operation(road_step_d) != OP_NONE) begin
      issue_op_d = road_operation(road_step_d);
      issue_t_d  = road_index(road_step_d);
    end else if (full_run_d && full_operation(full_step_d) != OP_NONE) begin
      issue_op_d = full_operation(full_step_d);
      issue_t_d  = full_index(full_step_d);
    end else if (drop_run_d) begin
      issue_op_d = drop_operation(drop_step_d);
      issue_t_d  = drop_index(drop_step_d);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_taken    <= 1'b0;
      rec_is_empty <= 1'b0;
      job_done     <= 1'b0;
      release_q    <= 1'b0;
      road_run     <= 1'b0;
      road_step    <= '0;
      road_done    <= 1'b0;
      prep_run     <= 1'b0;
      prep_step    <= '0;
      prep_done    <= 1'b0;
      full_run     <= 1'b0;
      full_step    <= '0;
      full_started <= 1'b0;
      drop_run     <= 1'b0;
      drop_wait    <= 1'b0;
      drop_step    <= '0;
      drop_j       <= '0;
      drop_usable  <= 1'b0;
      next_ready   <= 1'b0;
      next_index   <= '0;
      next_usable  <= 1'b0;
      walking      <= 1'b0;
      walk_index   <= '0;
      issue_op     <= OP_NONE;
      issue_t      <= '0;
    end else begin
      release_q <= 1'b0;

      // Take a record, push its job, release an empty token at once
      if (take) begin
        rec_taken    <= 1'b1;
        rec_is_empty <= rec_empty;
        job_done     <= 1'b0;
        road_done    <= 1'b0;
        prep_done    <= 1'b0;
        full_started <= 1'b0;
      end
      if (job_push) begin
        job_done <= 1'b1;
        if (rec_is_empty) begin
          rec_taken <= 1'b0;
          release_q <= 1'b1;
        end
      end

      // Run the road part, the reference and the full set
      road_run  <= road_run_d;
      road_step <= road_step_d;
      if (road_end) begin
        road_done <= 1'b1;
      end
      if (prep_start) begin
        prep_run  <= 1'b1;
        prep_step <= '0;
      end else if (prep_run) begin
        prep_step <= prep_step + 4'd1;
        if (prep_step == 4'd9) begin
          prep_run  <= 1'b0;
          prep_done <= 1'b1;
        end
      end
      full_run  <= full_run_d;
      full_step <= full_step_d;
      if (full_start) begin
        full_started <= 1'b1;
      end

      // Build the drop-one sets one behind the walk
      drop_run  <= drop_run_d;
      drop_step <= drop_step_d;
      drop_j    <= drop_j_d;
      if (drop_launch) begin
        drop_wait   <= 1'b0;
        drop_usable <= usable[drop_launch_j];
      end else if (switch_to_build) begin
        drop_wait <= 1'b1;
      end

      // Release the record once the table of drop-one set 7 is written; the
      // rest of that set reads no record field
      if (drop_run && drop_step == DROP_TABLE && drop_j == 3'd7) begin
        rec_taken <= 1'b0;
        release_q <= 1'b1;
      end

      // Hand over built sets
      if (set_switch) begin
        walking    <= handover;
        walk_index <= next_index;
        if (handover) begin
          next_ready <= 1'b0;
        end
      end
      if (full_end) begin
        next_ready  <= 1'b1;
        next_index  <= 4'd0;
        next_usable <= 1'b1;
      end
      if (drop_end) begin
        next_ready  <= 1'b1;
        next_index  <= {1'b0, drop_j} + 4'd1;
        next_usable <= drop_usable;
      end

      issue_op <= issue_op_d;
      issue_t  <= issue_t_d;
    end
  end

  assign rec_release = release_q;
  assign work_enable = rec_road_valid || rec_taken || release_q || walking || next_ready
                       || drop_run || drop_wait || full_run;
  assign core_busy   = rec_taken || walking || next_ready || drop_run || drop_wait;


  // ---------------------------------------------------------------------------
  // Job

  logic [15:0] reference;

  assign job_event     = rec_event;
  assign job_road      = rec_road;
  assign job_last      = rec_last;
  assign job_empty     = rec_is_empty;
  assign job_reference = rec_is_empty ? 16'd0 : reference;

  // ---------------------------------------------------------------------------
  // Road sums and operands

  logic        [5:0]  sum_w;
  logic signed [12:0] sum_wz;
  logic        [17:0] sum_wzz;
  logic        [14:0] weight_zz_q [8];
  logic        [2:0]  layer_a_index;
  logic        [2:0]  layer_c_index;
  logic signed [20:0] layer_a;
  logic signed [14:0] layer_b;
  logic signed [28:0] layer_a_shifted;
  logic signed [22:0] layer_b_shifted;
  logic               layer_c_valid;
  logic signed [30:0] newer_alpha;
  logic signed [24:0] newer_beta;
  logic signed [30:0] older_alpha;
  logic signed [24:0] older_beta;
  logic signed [31:0] x_term [MULTIPLIERS];
  logic        [2:0]  x_weight [MULTIPLIERS];

  // Form row i in time for its first issue: S2 - S1 z_i and S0 z_i - S1,
  // then the fine shift, then the weight. An issue spans two rows at most, so
  // the newest row and the one before it are kept.
  always_comb begin
    layer_a_index = '0;
    layer_c_index = '0;
    layer_c_valid = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (int'(road_step) == 2 + road_row_start(i) / MULTIPLIERS) begin
        layer_a_index = 3'(i);
      end
      if (int'(road_step) == 4 + road_row_start(i) / MULTIPLIERS) begin
        layer_c_index = 3'(i);
        layer_c_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge work_clk) begin
    // Step 0 sums the weights and forms w z^2
    if (road_run && road_step == 5'd0) begin
      sum_w  <= sum_w_value(road_w);
      sum_wz <= sum_wz_value(road_wz);
      for (int i = 0; i < 8; i++) begin
        weight_zz_q[i] <= 15'(road_wz[i] * road_z[i]);
      end
    end

    // Step 1 sums w z^2
    if (road_run && road_step == 5'd1) begin
      sum_wzz <= sum_wzz_value(weight_zz_q);
    end

    // Run the layer pipeline
    layer_a         <= 21'(signed'({3'b000, sum_wzz})) - 21'(sum_wz * road_z[layer_a_index]);
    layer_b         <= 15'(signed'({1'b0, sum_w}) * road_z[layer_a_index]) - 15'(sum_wz);
    layer_a_shifted <= 29'(layer_a) <<< road_fine_shift;
    layer_b_shifted <= 23'(layer_b) <<< road_fine_shift;
    if (road_run && layer_c_valid) begin
      older_alpha <= newer_alpha;
      older_beta  <= newer_beta;
      newer_alpha <= 31'(layer_a_shifted * signed'({1'b0, road_w[layer_c_index]}));
      newer_beta  <= 25'(layer_b_shifted * signed'({1'b0, road_w[layer_c_index]}));
    end
  end

  function automatic logic [5:0] sum_w_value(input logic [2:0] w [8]);
    logic [5:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 6'(w[i]);
    end
    return total;
  endfunction

  function automatic logic signed [12:0] sum_wz_value(input logic signed [9:0] wz [8]);
    logic signed [12:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 13'(wz[i]);
    end
    return total;
  endfunction

  function automatic logic [17:0] sum_wzz_value(input logic [14:0] wzz [8]);
    logic [17:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 18'(wzz[i]);
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference and all-plus coordinates

  logic [15:0]        span_low;
  logic [15:0]        span_high;
  logic               span_live;
  logic [2:0]         prep_layer;
  logic signed [17:0] coordinate [8];

  assign prep_layer = prep_step[2:0];

  always_ff @(posedge work_clk) begin
    // Steps 0 to 7 take one layer each into the extremes of the live layers;
    // a layer that is not live gives no lower low and no higher high
    if (prep_run && !prep_step[3]) begin
      span_low  <= lower((prep_step == 4'd0) ? 16'hffff : span_low, live_low(prep_layer));
      span_high <= higher((prep_step == 4'd0) ? 16'h0000 : span_high, live_high(prep_layer));
      span_live <= ((prep_step == 4'd0) ? 1'b0 : span_live) || (road_w[prep_layer] != 3'd0);
    end

    // Step 8 takes the middle of the span
    if (prep_run && prep_step == 4'd8) begin
      reference <= span_live ? 16'(({1'b0, span_low} + {1'b0, span_high}) >> 1) : 16'd0;
    end

    // Step 9 forms u_i = p_i + r_i - P
    if (prep_run && prep_step == 4'd9) begin
      for (int i = 0; i < 8; i++) begin
        coordinate[i] <= 18'({2'b00, position[i]}) + 18'({8'd0, radius[i]}) - 18'({2'b00, reference});
      end
    end
  end

  function automatic logic [15:0] live_low(input logic [2:0] layer);
    return (road_w[layer] != 3'd0) ? position[layer] : 16'hffff;
  endfunction

  function automatic logic [15:0] live_high(input logic [2:0] layer);
    return (road_w[layer] != 3'd0) ? position[layer] : 16'h0000;
  endfunction

  function automatic logic [15:0] lower(input logic [15:0] first, input logic [15:0] second);
    return (second < first) ? second : first;
  endfunction

  function automatic logic [15:0] higher(input logic [15:0] first, input logic [15:0] second);
    return (second > first) ? second : first;
  endfunction

  // ---------------------------------------------------------------------------
  // Stored values of the candidate

  logic signed [31:0] m_store [36];
  logic signed [31:0] c_store [2][8];
  logic signed [27:0] v_store [8];
  logic signed [30:0] y0_full [8];
  logic signed [34:0] c0_full;
  logic signed [31:0] theta_full [2];
  logic        [9:0]  radius_q [8];
  logic signed [25:0] t_chain [MULTIPLIERS][9];
  logic signed [26:0] g_store [8];
  logic signed [30:0] h_store [8];
  logic signed [35:0] z_store [2];
  logic signed [31:0] u_store;
  logic        [21:0] radius_product [MULTIPLIERS];

  // Next set
  logic signed [25:0] fill [36];
  logic signed [30:0] y0_next [8];
  logic signed [34:0] c0_next;
  logic signed [31:0] theta_next [2];
  logic signed [31:0] steps_next [16];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      usable[j] = (road_w[j] != 3'd0) && (m_store[entry_index(j, j)] >= 32'sd16777216);
    end
  end

  // Broadcast values of the dropped hit
  logic        [28:0] recip_j;
  logic signed [27:0] v_j;
  logic signed [31:0] c0_j;
  logic signed [31:0] c1_j;

  assign v_j     = v_store[drop_j];
  assign c0_j    = c_store[0][drop_j];
  assign c1_j    = c_store[1][drop_j];
  // ---------------------------------------------------------------------------
  // Multiplier bank

  logic signed [35:0] operand_a [MULTIPLIERS];
  logic signed [31:0] narrow_a [MULTIPLIERS];
  logic signed [31:0] m_value [MULTIPLIERS];
  logic signed [35:0] wide_a [MULTIPLIERS];
  logic               use_wide [MULTIPLIERS];
  logic signed [29:0] operand_b [MULTIPLIERS];
  logic        [63:0] addend [MULTIPLIERS];
  logic signed [35:0] road_source [MULTIPLIERS];
  logic               shift_a [MULTIPLIERS];
  logic               negate [MULTIPLIERS];
  logic        [63:0] product [MULTIPLIERS];

  operation_t operand_op;
  logic [3:0] operand_t;
  operation_t stage_op;
  logic [3:0] stage_t;

  // Follow each issue through the operand and product stages to its write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_op <= OP_NONE;
      operand_t  <= '0;
      stage_op   <= OP_NONE;
      stage_t    <= '0;
    end else begin
      operand_op <= issue_op;
      operand_t  <= issue_t;
      stage_op   <= operand_op;
      stage_t    <= operand_t;
    end
  end

  for (genvar n = 0; n < MULTIPLIERS; n++) begin : g_mult

    // Select the operands of this multiplier; a row operation works on
    // element 4 t + n. Every product with a radius takes 2^13 r for 2 r, and
    // the drop-one T takes 16 H, so that each value leaves the multiplier in
    // the bits of the other value written to its register.
    always_comb begin
      logic [2:0] m;
      m = 3'(MULTIPLIERS * int'(issue_t[0]) + n);
      narrow_a[n]  = '0;
      wide_a[n]    = '0;
      use_wide[n]  = 1'b0;
      shift_a[n]   = 1'b0;
      operand_b[n] = '0;
      negate[n]    = 1'b0;
      case (issue_op)
        OP_ROAD: begin
          use_wide[n]  = 1'b1;
          wide_a[n]    = 36'(x_term[n] * signed'({1'b0, x_weight[n]}));
          operand_b[n] = 30'(road_k);
          negate[n]    = road_negate(n, issue_t);
        end
        OP_FULL_T: begin
          narrow_a[n]  = m_value[n];
          operand_b[n] = 30'(radius_product[n]);
        end
        OP_FULL_V: begin
          narrow_a[n]  = m_value[n];
          operand_b[n] = 30'(coordinate[m]);
        end
        OP_FULL_C0: begin
          narrow_a[n]  = 32'(v_store[m]);
          operand_b[n] = 30'(coordinate[m]);
        end
        OP_FULL_Y0: begin
          narrow_a[n]  = 32'(v_store[m]);
          operand_b[n] = 30'({radius_q[m], 13'd0});
        end
        OP_FULL_TH0,
        OP_FULL_TH1: begin
          narrow_a[n]  = 32'(c_store[(issue_op == OP_FULL_TH1) ? 1 : 0][m]);
          operand_b[n] = 30'(coordinate[m]);
        end
        OP_FULL_D0,
        OP_FULL_D1: begin
          narrow_a[n]  = 32'(c_store[(issue_op == OP_FULL_D1) ? 1 : 0][m]);
          operand_b[n] = 30'({radius_q[m], 13'd0});
        end
        OP_DROP_G: begin
          narrow_a[n]  = m_value[n];
          operand_b[n] = 30'({radius_q[m], 13'd0});
        end
        OP_DROP_ZU: begin
          if (n == 0) begin
            narrow_a[n] = 32'(c0_j);
          end else if (n == 1) begin
            narrow_a[n] = 32'(c1_j);
          end else if (n == 2) begin
            narrow_a[n] = 32'(v_j);
          end
          operand_b[n] = 30'(recip_j);
        end
        OP_DROP_H: begin
          narrow_a[n]  = 32'(recip_j);
          operand_b[n] = 30'(g_store[m]);
        end
        OP_DROP_TC: begin
          negate[n]    = 1'b1;
          operand_b[n] = 30'(v_j);
          if (n == 2) begin
            narrow_a[n] = 32'(u_store);
          end else begin
            use_wide[n] = 1'b1;
            wide_a[n]   = z_store[n % 2];
          end
        end
        OP_DROP_Y0: begin
          narrow_a[n]  = 32'(h_store[m]);
          operand_b[n] = 30'(v_j);
          negate[n]    = 1'b1;
        end
        OP_DROP_T: begin
          for (int t = 0; t < 9; t++) begin
            if (issue_t == 4'(t)) begin
              narrow_a[n]  = 32'(h_store[entry_column(table_entry(n, t))]);
              operand_b[n] = 30'(g_store[entry_row(table_entry(n, t))]);
            end
          end
          shift_a[n] = 1'b1;
          negate[n]  = 1'b1;
        end
        OP_DROP_D0,
        OP_DROP_D1: begin
          use_wide[n]  = 1'b1;
          wide_a[n]    = z_store[(issue_op == OP_DROP_D1) ? 1 : 0];
          operand_b[n] = 30'(g_store[m]);
          negate[n]    = 1'b1;
        end
        default: begin
        end
      endcase
      if (dropped_item(issue_op, issue_t, n, drop_j)) begin
        operand_a[n] = '0;
      end else if (use_wide[n]) begin
        operand_a[n] = wide_a[n];
      end else if (shift_a[n]) begin
        operand_a[n] = {narrow_a[n], 4'd0};
      end else begin
        operand_a[n] = 36'(narrow_a[n]);
      end
    end

    // Select the addend one cycle after the operands, as the multiplier takes
    // it with its product. It carries the rounding constant, and for a
    // downdate the source, at the fixed rounding position of the operation.
    // The ring has turned by then, so its entry is at the tail.
    always_comb begin
      logic [2:0] m;
      logic       kept;
      m    = 3'(MULTIPLIERS * int'(operand_t[0]) + n);
      kept = !dropped_item(operand_op, operand_t, n, drop_j);
      road_source[n] = '0;
      for (int t = 0; t < 13; t++) begin
        if (operand_t == 4'(t) && road_column(MULTIPLIERS*t+n) == road_row(MULTIPLIERS*t+n)) begin
          road_source[n] = 36'({road_w[road_row(MULTIPLIERS*t+n)], 28'd0});
        end
      end
      addend[n] = place(36'sd0, 1'b0, 1'b1, 8);
      case (operand_op)
        OP_ROAD:      addend[n] = road_addend(road_source[n], road_negate(n, operand_t), road_shift_code);
        OP_FULL_T:    addend[n] = place(36'sd0, 1'b0, 1'b1, 28);
        OP_FULL_V,
        OP_FULL_TH0,
        OP_FULL_TH1:  addend[n] = place(36'sd0, 1'b0, (n == 0) && !operand_t[0], 20);
        OP_FULL_C0:   addend[n] = place(36'sd0, 1'b0, (n == 0) && !operand_t[0], 8);
        OP_FULL_Y0:   addend[n] = place(36'sd0, 1'b0, 1'b1, 20);
        OP_FULL_D0,
        OP_FULL_D1:   addend[n] = place(36'sd0, 1'b0, 1'b1, 32);
        OP_DROP_G:    addend[n] = place(36'sd0, 1'b0, 1'b1, 28);
        OP_DROP_ZU,
        OP_DROP_H:    addend[n] = place(36'sd0, 1'b0, 1'b1, 24);
        OP_DROP_TC:   addend[n] = (n == 2) ? place(36'(c0_full), 1'b1, 1'b1, 16)
                                           : place(36'(theta_full[n % 2]), 1'b1, 1'b1, 28);
        OP_DROP_Y0:   addend[n] = place(kept ? 36'(y0_full[m]) : 36'sd0, 1'b1, 1'b1, 20);
        OP_DROP_T:    addend[n] = place(kept ? 36'(t_chain[n][8]) : 36'sd0, 1'b1, 1'b1, 28);
        OP_DROP_D0:   addend[n] = place(kept ? 36'(steps_next[2*m]) : 36'sd0, 1'b1, 1'b1, 32);
        OP_DROP_D1:   addend[n] = place(kept ? 36'(steps_next[2*m+1]) : 36'sd0, 1'b1, 1'b1, 32);
        default: begin
        end
      endcase
    end

    // Read M once for every operation: entry (x, 4 h + n), with x the row of
    // M u, the dropped hit of G, or the other index of a T entry
    always_comb begin
      logic [2:0] x;
      logic       h;
      x = issue_t[3:1];
      h = issue_t[0];
      if (issue_op == OP_DROP_G) begin
        x = drop_j;
      end
      if (issue_op == OP_FULL_T) begin
        for (int t = 0; t < 9; t++) begin
          if (issue_t == 4'(t)) begin
            x = 3'(table_other(n, t));
            h = 1'(table_other(n, t) >> 3);
          end
        end
      end
      m_value[n] = '0;
      for (int k = 0; k < 16; k++) begin
        if ({x, h} == 4'(k)) begin
          m_value[n] = m_store[entry_index(k / 2, MULTIPLIERS*(k % 2)+n)];
        end
      end
    end

    lrr_multiplier u_multiplier (
      .clk    (work_clk),
      .a      (operand_a[n]),
      .b      (operand_b[n]),
      .addend (addend[n]),
      .negate (negate[n]),
      .result (product[n])
    );

  end

  // Form the road M operands and 4 r_i r_k ahead of their issues
  logic [3:0]         full_next_t;
  logic [3:0]         road_next_t;
  logic signed [30:0] row_alpha [MULTIPLIERS];
  logic signed [24:0] row_beta [MULTIPLIERS];
  logic        [2:0]  column_w [MULTIPLIERS];
  logic signed [6:0]  column_z [MULTIPLIERS];
  logic        [9:0]  row_radius [MULTIPLIERS];
  logic        [9:0]  column_radius [MULTIPLIERS];
  logic        [14:0] radius_low [MULTIPLIERS];
  logic        [14:0] radius_high [MULTIPLIERS];

  assign full_next_t = full_step[3:0];
  assign road_next_t = 4'(road_step - 5'd5);

  // Run these pipelines every cycle, since only the issues read them
  always_ff @(posedge work_clk) begin
    for (int n = 0; n < MULTIPLIERS; n++) begin
      row_alpha[n] <= '0;
      row_beta[n]  <= '0;
      column_w[n]  <= '0;
      column_z[n]  <= '0;
      for (int t = 0; t < 13; t++) begin
        if (road_next_t == 4'(t)) begin
          if (road_column(MULTIPLIERS*t+n) != 9) begin
            row_alpha[n] <= (road_row(MULTIPLIERS*t+n) == road_row(MULTIPLIERS*t+3)) ? newer_alpha : older_alpha;
          end
          if (road_column(MULTIPLIERS*t+n) != 8) begin
            row_beta[n] <= (road_row(MULTIPLIERS*t+n) == road_row(MULTIPLIERS*t+3)) ? newer_beta : older_beta;
          end
          if (road_column(MULTIPLIERS*t+n) < 8) begin
            column_w[n] <= road_w[road_column(MULTIPLIERS*t+n)];
            column_z[n] <= road_z[road_column(MULTIPLIERS*t+n)];
          end else begin
            column_w[n] <= 3'd1;
            column_z[n] <= (road_column(MULTIPLIERS*t+n) == 9) ? 7'sd1 : 7'sd0;
          end
        end
      end
      x_term[n]   <= row_alpha[n] + 32'(row_beta[n] * column_z[n]);
      x_weight[n] <= column_w[n];

      row_radius[n]    <= '0;
      column_radius[n] <= '0;
      for (int t = 0; t < 9; t++) begin
        if (full_next_t == 4'(t)) begin
          row_radius[n]    <= radius_q[entry_row(table_entry(n, t))];
          column_radius[n] <= radius_q[entry_column(table_entry(n, t))];
        end
      end
      radius_low[n]     <= 15'(row_radius[n]) * 15'(column_radius[n][4:0]);
      radius_high[n]    <= 15'(row_radius[n]) * 15'(column_radius[n][9:5]);
      radius_product[n] <= {20'(radius_low[n]) + {radius_high[n], 5'b00000}, 2'b00};
    end
  end

  // ---------------------------------------------------------------------------
  // Results of the multipliers and of the sum unit

  logic [51:0] product_sum;
  logic [51:0] partial_sum;
  // No sum is read below bit 8; the low bits only carry into the rest
  /* verilator lint_off UNUSEDSIGNAL */
  logic [51:0] total_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Take bits 3, 11, 19 or 27 up of a road product
  function automatic logic [31:0] road_slice(input logic [55:0] value, input logic [1:0] code);
    case (code)
      2'd0:    return value[31:0];
      2'd1:    return value[39:8];
      2'd2:    return value[47:16];
      default: return value[55:24];
    endcase
  endfunction

  // Sum a half row; the second half adds the first, taken one cycle before
  always_comb begin
    product_sum = '0;
    for (int n = 0; n < MULTIPLIERS; n++) begin
      product_sum = product_sum + product[n][51:0];
    end
  end

  assign total_sum = partial_sum + product_sum;

  always_ff @(posedge work_clk) begin
    partial_sum <= product_sum;

    for (int n = 0; n < MULTIPLIERS; n++) begin
      for (int h = 0; h < 2; h++) begin
        if (stage_t[0] == 1'(h)) begin
          case (stage_op)
            OP_FULL_Y0: begin
              y0_full[MULTIPLIERS*h+n] <= product[n][50:20];
              y0_next[MULTIPLIERS*h+n] <= product[n][50:20];
            end
            OP_FULL_D0: steps_next[2*(MULTIPLIERS*h+n)]   <= product[n][63:32];
            OP_FULL_D1: steps_next[2*(MULTIPLIERS*h+n)+1] <= product[n][63:32];
            OP_DROP_G: g_store[MULTIPLIERS*h+n] <= product[n][54:28];
            OP_DROP_H: h_store[MULTIPLIERS*h+n] <= product[n][54:24];
            OP_DROP_Y0: y0_next[MULTIPLIERS*h+n] <= product[n][50:20];
            OP_DROP_D0: steps_next[2*(MULTIPLIERS*h+n)] <= product[n][63:32];
            OP_DROP_D1: steps_next[2*(MULTIPLIERS*h+n)+1] <= product[n][63:32];
            default: begin
            end
          endcase
        end
      end
    end

    // Write the single values of the dropped hit
    if (stage_op == OP_DROP_ZU) begin
      z_store[0] <= product[0][59:24];
      z_store[1] <= product[1][59:24];
      u_store    <= product[2][55:24];
    end
    if (stage_op == OP_DROP_TC) begin
      theta_next[0] <= product[0][59:28];
      theta_next[1] <= product[1][59:28];
      c0_next       <= product[2][50:16];
    end

    // Write the road items, each from its own multiplier
    for (int n = 0; n < MULTIPLIERS; n++) begin
      for (int t = 0; t < 13; t++) begin
        if (stage_op == OP_ROAD && stage_t == 4'(t)) begin
          if (road_column(MULTIPLIERS*t+n) < 8) begin
            m_store[entry_index(road_row(MULTIPLIERS*t+n), road_column(MULTIPLIERS*t+n))]
              <= road_slice(product[n][58:3], road_shift_code);
          end else begin
            c_store[road_column(MULTIPLIERS*t+n) - 8][road_row(MULTIPLIERS*t+n)]
              <= road_slice(product[n][58:3], road_shift_code);
          end
        end
      end
    end

    // Write each T entry from the multiplier that the table gives it
    for (int n = 0; n < MULTIPLIERS; n++) begin
      for (int t = 0; t < 9; t++) begin
        if (stage_t == 4'(t)) begin
          if (stage_op == OP_FULL_T || stage_op == OP_DROP_T) begin
            fill[table_entry(n, t)] <= product[n][53:28];
          end
        end
      end
    end

    // Keep the full-set T of each multiplier in a ring in issue order: the
    // full set shifts its entries in, and every drop-one issue reads the head
    // and turns the ring once, so that after nine issues it is back in place
    for (int n = 0; n < MULTIPLIERS; n++) begin
      if (stage_op == OP_FULL_T || issue_op == OP_DROP_T) begin
        for (int t = 0; t < 8; t++) begin
          t_chain[n][t] <= t_chain[n][t+1];
        end
        t_chain[n][8] <= (issue_op == OP_DROP_T) ? t_chain[n][0] : product[n][53:28];
      end
    end

    // Write the sums once both halves are in
    if (stage_t[0]) begin
      case (stage_op)
        OP_FULL_V:   v_store[stage_t[3:1]] <= total_sum[47:20];
        OP_FULL_C0: begin
          c0_full <= total_sum[42:8];
          c0_next <= total_sum[42:8];
        end
        OP_FULL_TH0: begin
          theta_full[0] <= total_sum[51:20];
          theta_next[0] <= total_sum[51:20];
        end
        OP_FULL_TH1: begin
          theta_full[1] <= total_sum[51:20];
          theta_next[1] <= total_sum[51:20];
        end
        default: begin
        end
      endcase
    end
  end


  // Keep the radii for the full set and the drop-one sets, which may run
  // after the release
  always_ff @(posedge work_clk) begin
    if (full_start) begin
      radius_q <= radius;
    end
  end

  // ---------------------------------------------------------------------------
  // Reciprocals

  logic        divide_run;
  logic        divide_pending;
  logic [2:0]  divide_index;
  logic        divide_start;
  logic        divide_done;
  logic [28:0] divide_quotient;
  logic [30:0] divide_divisor;

  // Divide for drop-one set 0 once M is in, and for set j + 1 when set j
  // starts, so that one quotient is kept at a time
  assign divide_start = divide_pending && !divide_run && usable[divide_index];

  always_comb begin
    divide_divisor = '0;
    for (int j = 0; j < 8; j++) begin
      if (divide_index == 3'(j)) begin
        divide_divisor = m_store[entry_index(j, j)][30:0];
      end
    end
  end

  lrr_divider u_divider (
    .clk      (work_clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .divisor  (divide_divisor),
    .done     (divide_done),
    .quotient (divide_quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_run     <= 1'b0;
      divide_pending <= 1'b0;
      divide_index   <= '0;
      recip_ready    <= 1'b0;
    end else if (road_start) begin
      divide_run     <= 1'b0;
      divide_pending <= 1'b0;
      divide_index   <= '0;
      recip_ready    <= 1'b0;
    end else begin
      if (road_end) begin
        divide_pending <= 1'b1;
      end
      if (divide_start) begin
        divide_run <= 1'b1;
      end else if (divide_pending && !divide_run) begin
        divide_pending <= 1'b0;
        recip_ready    <= 1'b1;
      end
      if (divide_run && divide_done) begin
        divide_run     <= 1'b0;
        divide_pending <= 1'b0;
        recip_ready    <= 1'b1;
      end
      if (drop_launch) begin
        recip_ready <= 1'b0;
        if (drop_launch_j != 3'd7) begin
          divide_index   <= drop_launch_j + 3'd1;
          divide_pending <= 1'b1;
        end
      end
    end
  end

  // Take the quotient, or zero for a set that is not usable, as the set starts
  always_ff @(posedge work_clk) begin
    if (drop_launch) begin
      recip_j <= usable[drop_launch_j] ? divide_quotient : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Start states

  logic       pass_valid;
  logic [2:0] pass_column;
  logic [3:0] pass_set;
  logic [8*31-1:0] y0_packed;
  logic [36*26-1:0] fill_packed;

  always_comb begin
    pass_valid  = 1'b0;
    pass_column = '0;
    pass_set    = 4'd0;
    if (full_run && full_step >= FULL_PASS && full_step < FULL_PASS + 6'd8) begin
      pass_valid  = 1'b1;
      pass_column = 3'(full_step - FULL_PASS);
    end
    if (drop_run) begin
      pass_set = {1'b0, drop_j} + 4'd1;
      if (drop_step >= DROP_PASS && drop_step < DROP_PASS + 5'd8) begin
        pass_valid  = 1'b1;
        pass_column = 3'(drop_step - DROP_PASS);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      y0_packed[i*31 +: 31] = y0_next[i];
    end
    for (int e = 0; e < 36; e++) begin
      fill_packed[e*26 +: 26] = fill[e];
    end
  end

  lrr_setup_start #(
    .LANES (LANES)
  ) u_start (
    .clk         (work_clk),
    .step_valid  (pass_valid),
    .step_column (pass_column),
    .set_index   (pass_set),
    .table_fill  (fill_packed),
    .y0          (y0_packed),
    .c0          (c0_next),
    .start_y     (start_y[LANES*8*31-1:8*31]),
    .start_chi2  (start_chi2[LANES*35-1:35])
  );

  // ---------------------------------------------------------------------------
  // Read bank and set outputs

  always_ff @(posedge read_clk) begin
    table_read <= fill_packed;
  end

  assign table_fill        = fill_packed;
  assign start_y[8*31-1:0] = y0_packed;
  assign start_chi2[34:0]  = c0_next;
  assign set_next_valid    = handover;
  assign set_next_index    = next_index;
  assign set_usable        = next_usable;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      set_theta[n*32 +: 32] = theta_next[n];
    end
    for (int n = 0; n < 16; n++) begin
      set_steps[n*32 +: 32] = steps_next[n];
    end
  end

endmodule
