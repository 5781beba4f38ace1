// Yecla-LRR arithmetic reference model

package lrr_model_pkg;

  // Every product and sum below is formed from stored values, whose widths
  // bound it below 2^63 for any input (the largest is Z v_j, under 2^62), so
  // 64 bits compute each quantity exactly, wrapped inputs included.
  typedef logic signed [63:0] lrr_wide_t;

  typedef struct {
    logic signed [25:0] t [36];
    logic signed [30:0] y0 [8];
    logic signed [34:0] c0;
    logic signed [31:0] theta [2];
    logic signed [31:0] steps [16];
    bit usable;
  } lrr_table_t;

  typedef struct {
    logic [7:0] signs;
    logic [3:0] dropped;
    logic [15:0] offset;
    logic signed [15:0] slope;
    logic [23:0] chi2;
    bit pass;
    logic signed [34:0] chi2_full;
    logic signed [34:0] chi2_internal;
  } lrr_result_t;

  // Full-set values that the drop-one downdates start from. Every entry holds
  // the stored value of its quantity, sign-extended (m is kept symmetric).
  typedef struct {
    lrr_wide_t w [8];
    lrr_wide_t r [8];
    lrr_wide_t m [8][8];
    lrr_wide_t c [2][8];
    lrr_wide_t u [8];
    lrr_wide_t v [8];
    lrr_wide_t reference;
    lrr_table_t full;
  } lrr_state_t;

  // ---------------------------------------------------------------------------
  // Integer helpers

  function automatic lrr_wide_t lrr_rnd(input lrr_wide_t x, input int s);
    if (s <= 0)
      return x;
    return (x + (lrr_wide_t'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic lrr_wide_t lrr_wrap_signed(input lrr_wide_t x, input int width);
    lrr_wide_t shifted;
    shifted = x <<< ($bits(lrr_wide_t) - width);
    return shifted >>> ($bits(lrr_wide_t) - width);
  endfunction

  function automatic lrr_wide_t lrr_wrap_unsigned(input lrr_wide_t x, input int width);
    return x & ((lrr_wide_t'(1) <<< width) - 1);
  endfunction

  function automatic int lrr_table_index(input int i, input int k);
    int low;
    int high;
    low = (i < k) ? i : k;
    high = (i < k) ? k : i;
    return 8 * low - low * (low - 1) / 2 + (high - low);
  endfunction

  // ---------------------------------------------------------------------------
  // Road word fields

  // Only bits 108:0 of the road word carry fields.
  function automatic void lrr_unpack_road(input logic [108:0] fields, output lrr_wide_t z [8],
                                      output lrr_wide_t w [8], output lrr_wide_t k, output int e);
    for (int i = 0; i < 8; i++) begin
      z[i] = lrr_wrap_signed({57'd0, fields[10 * i +: 7]}, 7);
      w[i] = {61'd0, fields[10 * i + 7 +: 3]};
    end
    k = {40'd0, fields[103:80]};
    e = int'(fields[108:104]);
  endfunction

  function automatic logic [127:0] lrr_make_road(input int z [8], input int w [8]);
    logic [127:0] road_word;
    lrr_wide_t layer_z;
    lrr_wide_t layer_w;
    lrr_wide_t s0;
    lrr_wide_t s1;
    lrr_wide_t s2;
    lrr_wide_t det;
    int e;

    // pack layers and sum the packed fields
    road_word = '0;
    s0 = 0;
    s1 = 0;
    s2 = 0;
    for (int i = 0; i < 8; i++) begin
      road_word[10 * i +: 7] = z[i][6:0];
      road_word[10 * i + 7 +: 3] = w[i][2:0];
      layer_z = lrr_wrap_signed({57'd0, z[i][6:0]}, 7);
      layer_w = {61'd0, w[i][2:0]};
      s0 += layer_w;
      s1 += layer_w * layer_z;
      s2 += layer_w * layer_z * layer_z;
    end

    // normalize 1/det to a 24-bit mantissa, rounded to nearest
    det = s0 * s2 - s1 * s1;
    if (det <= 0)
      return road_word;
    e = 0;
    while ((lrr_wide_t'(1) <<< e) < det)
      e++;
    road_word[103:80] = 24'(((lrr_wide_t'(1) <<< (e + 24)) + det) / (2 * det));
    road_word[108:104] = 5'(e);
    return road_word;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference position

  function automatic logic [15:0] lrr_reference(input logic [127:0] road_word,
                                                input logic [127:0] positions);
    bit any_live;
    logic [15:0] low;
    logic [15:0] high;
    logic [16:0] sum;

    any_live = 0;
    low = '1;
    high = '0;
    for (int i = 0; i < 8; i++) begin
      if (road_word[10 * i + 7 +: 3] != 0) begin
        any_live = 1;
        if (positions[16 * i +: 16] < low)
          low = positions[16 * i +: 16];
        if (positions[16 * i +: 16] > high)
          high = positions[16 * i +: 16];
      end
    end
    if (!any_live)
      return 16'd0;
    sum = {1'b0, low} + {1'b0, high};
    return 16'(sum >> 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Road part and full set

  function automatic lrr_state_t lrr_full_state(input logic [127:0] road_word,
                                                input logic [79:0] radii,
                                                input logic [127:0] positions);
    lrr_state_t state;
    lrr_wide_t z [8];
    lrr_wide_t p [8];
    lrr_wide_t s0;
    lrr_wide_t s1;
    lrr_wide_t s2;
    lrr_wide_t q;
    lrr_wide_t k;
    lrr_wide_t sum;
    int e;

    // unpack inputs
    lrr_unpack_road(road_word[108:0], z, state.w, k, e);
    for (int i = 0; i < 8; i++) begin
      state.r[i] = {54'd0, radii[10 * i +: 10]};
      p[i] = {48'd0, positions[16 * i +: 16]};
    end

    // sums of the road
    s0 = 0;
    s1 = 0;
    s2 = 0;
    for (int i = 0; i < 8; i++) begin
      s0 += state.w[i];
      s1 += state.w[i] * z[i];
      s2 += state.w[i] * z[i] * z[i];
    end
    s0 = lrr_wrap_unsigned(s0, 6);
    s1 = lrr_wrap_signed(s1, 13);
    s2 = lrr_wrap_unsigned(s2, 18);

    // residual operator M
    for (int i = 0; i < 8; i++) begin
      for (int j = i; j < 8; j++) begin
        q = lrr_wrap_signed(s2 - s1 * (z[i] + z[j]) + s0 * z[i] * z[j], 21);
        state.m[i][j] = lrr_wrap_signed(((i == j) ? (state.w[i] <<< 28) : lrr_wide_t'(0))
                                    - lrr_rnd(32 * state.w[i] * state.w[j] * q * k, e), 32);
        state.m[j][i] = state.m[i][j];
      end
    end

    // hit weights in the line parameters
    for (int i = 0; i < 8; i++) begin
      state.c[0][i] = lrr_wrap_signed(lrr_rnd(32 * state.w[i] * (s2 - s1 * z[i]) * k, e), 32);
      state.c[1][i] = lrr_wrap_signed(lrr_rnd(32 * state.w[i] * (s0 * z[i] - s1) * k, e), 32);
    end

    // reference and all-plus coordinates
    state.reference = lrr_wide_t'(lrr_reference(road_word, positions));
    for (int i = 0; i < 8; i++)
      state.u[i] = lrr_wrap_signed(p[i] + state.r[i] - state.reference, 18);

    // M u and the start of the table
    for (int i = 0; i < 8; i++) begin
      sum = 0;
      for (int j = 0; j < 8; j++)
        sum += state.m[i][j] * state.u[j];
      state.v[i] = lrr_wrap_signed(lrr_rnd(sum, 20), 28);
      state.full.y0[i] = 31'(lrr_wrap_signed(lrr_rnd(2 * state.r[i] * state.v[i], 8), 31));
    end
    sum = 0;
    for (int i = 0; i < 8; i++)
      sum += state.v[i] * state.u[i];
    state.full.c0 = 35'(lrr_wrap_signed(lrr_rnd(sum, 8), 35));

    // increment table
    for (int i = 0; i < 8; i++)
      for (int j = i; j < 8; j++)
        state.full.t[lrr_table_index(i, j)] =
          26'(lrr_wrap_signed(lrr_rnd(4 * state.r[i] * state.r[j] * state.m[i][j], 28), 26));

    // line parameters and steps
    for (int n = 0; n < 2; n++) begin
      sum = 0;
      for (int i = 0; i < 8; i++)
        sum += state.c[n][i] * state.u[i];
      state.full.theta[n] = 32'(lrr_wrap_signed(lrr_rnd(sum, 20), 32));
      for (int i = 0; i < 8; i++)
        state.full.steps[2 * i + n] =
          32'(lrr_wrap_signed(lrr_rnd(2 * state.r[i] * state.c[n][i], 20), 32));
    end
    state.full.usable = 1'b1;
    return state;
  endfunction

  function automatic lrr_table_t lrr_full_table(input logic [127:0] road_word,
                                                input logic [79:0] radii,
                                                input logic [127:0] positions);
    lrr_state_t state;
    state = lrr_full_state(road_word, radii, positions);
    return state.full;
  endfunction

  // ---------------------------------------------------------------------------
  // Drop-one sets

  function automatic lrr_table_t lrr_downdate(input lrr_state_t state, input int j);
    lrr_table_t table_out;
    lrr_wide_t mjj;
    lrr_wide_t scale;
    lrr_wide_t g [8];
    lrr_wide_t h [8];
    lrr_wide_t update;
    lrr_wide_t z_step [2];

    // reciprocal of the pivot
    mjj = state.m[j][j];
    table_out.usable = (state.w[j] > 0) && (mjj >= (lrr_wide_t'(1) <<< 24));
    scale = 0;
    if (table_out.usable)
      scale = (lrr_wide_t'(1) <<< 52) / mjj;
    scale = lrr_wrap_unsigned(scale, 29);

    // column j of M scaled by the radii
    for (int i = 0; i < 8; i++) begin
      g[i] = lrr_wrap_signed(lrr_rnd(2 * state.r[i] * state.m[i][j], 16), 27);
      h[i] = lrr_wrap_signed(lrr_rnd(g[i] * scale, 24), 31);
    end

    // table and start values
    for (int i = 0; i < 8; i++) begin
      for (int k = i; k < 8; k++) begin
        if (i == j || k == j)
          update = 0;
        else
          update = lrr_wrap_signed(lrr_wide_t'(state.full.t[lrr_table_index(i, k)])
                               - lrr_rnd(g[i] * h[k], 24), 26);
        table_out.t[lrr_table_index(i, k)] = 26'(update);
      end
      if (i == j)
        update = 0;
      else
        update = lrr_wrap_signed(lrr_wide_t'(state.full.y0[i])
                                 - lrr_rnd(h[i] * state.v[j], 20), 31);
      table_out.y0[i] = 31'(update);
    end
    update = lrr_wrap_signed(lrr_rnd(state.v[j] * scale, 24), 32);
    table_out.c0 = 35'(lrr_wrap_signed(lrr_wide_t'(state.full.c0)
                                       - lrr_rnd(state.v[j] * update, 16), 35));

    // line parameters and steps
    for (int n = 0; n < 2; n++) begin
      z_step[n] = lrr_wrap_signed(lrr_rnd(state.c[n][j] * scale, 24), 36);
      for (int k = 0; k < 8; k++) begin
        if (k == j)
          update = 0;
        else
          update = lrr_wrap_signed(lrr_wide_t'(state.full.steps[2 * k + n])
                               - lrr_rnd(z_step[n] * g[k], 32), 32);
        table_out.steps[2 * k + n] = 32'(update);
      end
      table_out.theta[n] = 32'(lrr_wrap_signed(lrr_wide_t'(state.full.theta[n])
                                           - lrr_rnd(z_step[n] * state.v[j], 28), 32));
    end
    return table_out;
  endfunction

  function automatic lrr_table_t lrr_drop_table(input logic [127:0] road_word,
                                                input logic [79:0] radii,
                                                input logic [127:0] positions,
                                                input int j);
    lrr_state_t state;
    state = lrr_full_state(road_word, radii, positions);
    return lrr_downdate(state, j);
  endfunction

  // ---------------------------------------------------------------------------
  // Patterns

  function automatic int lrr_set_size(input int set_index);
    return (set_index == 0) ? 256 : 128;
  endfunction

  function automatic int lrr_gray_hit(input int set_index, input int gray_bit);
    if (set_index == 0 || gray_bit < set_index - 1)
      return gray_bit;
    return gray_bit + 1;
  endfunction

  function automatic logic [7:0] lrr_gray_signs(input int set_index, input int g);
    logic [7:0] bits;
    logic [7:0] signs;
    bits = 8'(g ^ (g >> 1));
    signs = '0;
    for (int n = 0; n < 8; n++)
      if (bits[n] && n < ((set_index == 0) ? 8 : 7))
        signs[lrr_gray_hit(set_index, n)] = 1'b1;
    return signs;
  endfunction

  function automatic int lrr_lane_first(input int set_index, input int lane, input int lanes);
    return lane * lrr_set_size(set_index) / lanes;
  endfunction

  function automatic int lrr_lane_last(input int set_index, input int lane, input int lanes);
    return (lane + 1) * lrr_set_size(set_index) / lanes - 1;
  endfunction

  // Sum the table in its stored order, off-diagonal entries twice.
  function automatic logic signed [34:0] lrr_closed_chi2(input lrr_table_t tab,
                                                         input logic [7:0] x);
    lrr_wide_t sum;
    int index;
    sum = lrr_wide_t'(tab.c0);
    index = 0;
    for (int i = 0; i < 8; i++) begin
      if (x[i])
        sum -= 2 * lrr_wide_t'(tab.y0[i]);
      for (int k = i; k < 8; k++) begin
        if (x[i] && x[k])
          sum += ((i == k) ? 1 : 2) * lrr_wide_t'(tab.t[index]);
        index++;
      end
    end
    return 35'(lrr_wrap_signed(sum, 35));
  endfunction

  function automatic void lrr_closed_y(input lrr_table_t tab, input logic [7:0] x,
                                       output logic signed [30:0] y [8]);
    lrr_wide_t sum [8];
    int index;
    for (int i = 0; i < 8; i++)
      sum[i] = lrr_wide_t'(tab.y0[i]);
    index = 0;
    for (int i = 0; i < 8; i++) begin
      for (int k = i; k < 8; k++) begin
        if (x[k])
          sum[i] -= lrr_wide_t'(tab.t[index]);
        if (x[i] && k != i)
          sum[k] -= lrr_wide_t'(tab.t[index]);
        index++;
      end
    end
    for (int i = 0; i < 8; i++)
      y[i] = 31'(lrr_wrap_signed(sum[i], 31));
  endfunction

  function automatic void lrr_start_state(input lrr_table_t tab, input int set_index,
                                          input int lane, input int lanes,
                                          output logic signed [30:0] y [8],
                                          output logic signed [34:0] chi2);
    logic [7:0] x;
    x = lrr_gray_signs(set_index, lrr_lane_first(set_index, lane, lanes));
    lrr_closed_y(tab, x, y);
    chi2 = lrr_closed_chi2(tab, x);
  endfunction

  // Flip one hit as a lane does, with y_k taken before the column update.
  function automatic void lrr_flip(input lrr_table_t tab, input int hit,
                                   inout logic [7:0] x,
                                   inout logic signed [30:0] y [8],
                                   inout logic signed [34:0] chi2);
    lrr_wide_t diagonal;
    lrr_wide_t column;
    lrr_wide_t sign;
    sign = x[hit] ? -1 : 1;
    diagonal = lrr_wide_t'(tab.t[lrr_table_index(hit, hit)]);
    chi2 = 35'(lrr_wrap_signed(lrr_wide_t'(chi2) + diagonal - 2 * sign * lrr_wide_t'(y[hit]), 35));
    for (int i = 0; i < 8; i++) begin
      column = lrr_wide_t'(tab.t[lrr_table_index(i, hit)]);
      y[i] = 31'(lrr_wrap_signed(lrr_wide_t'(y[i]) - sign * column, 31));
    end
    x[hit] = ~x[hit];
  endfunction

  function automatic int lowest_set_bit(input int value);
    for (int n = 0; n < 31; n++)
      if (value[n])
        return n;
    return 31;
  endfunction

  function automatic void lrr_walk_lane(input lrr_table_t tab, input int set_index,
                                        input int lane, input int lanes,
                                        output logic signed [34:0] best_chi2,
                                        output logic [7:0] best_signs);
    // Lint does not see the inout use of y in lrr_flip.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [30:0] y [8];
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [34:0] chi2;
    logic [7:0] x;
    int first;
    int last;

    first = lrr_lane_first(set_index, lane, lanes);
    last = lrr_lane_last(set_index, lane, lanes);
    x = lrr_gray_signs(set_index, first);
    lrr_start_state(tab, set_index, lane, lanes, y, chi2);
    best_chi2 = chi2;
    best_signs = x;
    for (int g = first + 1; g <= last; g++) begin
      lrr_flip(tab, lrr_gray_hit(set_index, lowest_set_bit(g)), x, y, chi2);
      if (chi2 < best_chi2) begin
        best_chi2 = chi2;
        best_signs = x;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Selection

  function automatic void lrr_walk_set(input lrr_table_t tab, input int set_index, input int lanes,
                                       output logic signed [34:0] best_chi2,
                                       output logic [7:0] best_signs);
    logic signed [34:0] lane_chi2;
    logic [7:0] lane_signs;
    for (int lane = 0; lane < lanes; lane++) begin
      lrr_walk_lane(tab, set_index, lane, lanes, lane_chi2, lane_signs);
      if (lane == 0 || lane_chi2 < best_chi2) begin
        best_chi2 = lane_chi2;
        best_signs = lane_signs;
      end
    end
  endfunction

  function automatic lrr_result_t lrr_resolve(input logic [127:0] road_word,
                                              input logic [79:0] radii,
                                              input logic [127:0] positions,
                                              input logic [23:0] cut,
                                              input int lanes);
    lrr_result_t result;
    lrr_state_t state;
    lrr_table_t drop;
    lrr_table_t chosen;
    logic signed [34:0] set_chi2;
    logic [7:0] set_signs;
    logic signed [34:0] drop_chi2;
    logic [7:0] drop_signs;
    int drop_set;
    lrr_wide_t scaled;
    lrr_wide_t theta [2];

    // full set
    state = lrr_full_state(road_word, radii, positions);
    lrr_walk_set(state.full, 0, lanes, result.chi2_full, result.signs);
    result.chi2_internal = result.chi2_full;
    result.dropped = 4'b0000;
    chosen = state.full;

    // drop-one sets, usable ones only, earlier set wins a tie
    drop_set = -1;
    drop_chi2 = '0;
    drop_signs = '0;
    for (int j = 0; j < 8; j++) begin
      drop = lrr_downdate(state, j);
      lrr_walk_set(drop, 1 + j, lanes, set_chi2, set_signs);
      if (drop.usable && (drop_set < 0 || set_chi2 < drop_chi2)) begin
        drop_set = j;
        drop_chi2 = set_chi2;
        drop_signs = set_signs;
        chosen = drop;
      end
    end

    // cut on the full set
    scaled = lrr_wide_t'(result.chi2_full) >>> 8;
    if (drop_set >= 0 && scaled > lrr_wide_t'(cut)) begin
      result.signs = drop_signs;
      result.chi2_internal = drop_chi2;
      result.dropped = {1'b1, 3'(drop_set)};
    end else begin
      chosen = state.full;
    end

    // chi-square fields
    scaled = lrr_wide_t'(result.chi2_internal) >>> 8;
    result.pass = (scaled <= lrr_wide_t'(cut));
    if (scaled < 0)
      result.chi2 = '0;
    else if (scaled > lrr_wide_t'(24'hFF_FFFF))
      result.chi2 = '1;
    else
      result.chi2 = 24'(scaled);

    // line parameters of the chosen pattern
    for (int n = 0; n < 2; n++) begin
      theta[n] = lrr_wide_t'(chosen.theta[n]);
      for (int k = 0; k < 8; k++)
        if (result.signs[k])
          theta[n] -= lrr_wide_t'(chosen.steps[2 * k + n]);
    end
    scaled = lrr_rnd(theta[0], 8) + state.reference;
    if (scaled < 0)
      result.offset = '0;
    else if (scaled > 65535)
      result.offset = '1;
    else
      result.offset = 16'(scaled);
    scaled = lrr_rnd(theta[1], 4);
    if (scaled < -32768)
      result.slope = -16'sd32768;
    else if (scaled > 32767)
      result.slope = 16'sd32767;
    else
      result.slope = 16'(scaled);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Valid inputs

  // The reserved bits 127:109 of the road word are unused.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic bit lrr_candidate_valid(input logic [127:0] road_word,
                                             input logic [127:0] positions);
  /* verilator lint_on UNUSEDSIGNAL */
    lrr_wide_t z [8];
    lrr_wide_t w [8];
    lrr_wide_t s0;
    lrr_wide_t s1;
    lrr_wide_t s2;
    lrr_wide_t det;
    lrr_wide_t k;
    lrr_wide_t weight;
    lrr_wide_t low;
    lrr_wide_t high;
    lrr_wide_t p;
    int e;
    bit spread;

    // live layers at two different z
    lrr_unpack_road(road_word[108:0], z, w, k, e);
    spread = 0;
    s0 = 0;
    s1 = 0;
    s2 = 0;
    low = 65535;
    high = 0;
    for (int i = 0; i < 8; i++) begin
      s0 += w[i];
      s1 += w[i] * z[i];
      s2 += w[i] * z[i] * z[i];
      if (w[i] > 0) begin
        for (int j = 0; j < i; j++)
          if (w[j] > 0 && z[j] != z[i])
            spread = 1;
        p = {48'd0, positions[16 * i +: 16]};
        if (p < low)
          low = p;
        if (p > high)
          high = p;
      end
    end
    if (!spread)
      return 0;

    // wire span of the live layers
    if (high - low > 14336)
      return 0;

    // covariance scale within a relative 2^-24 of 1/det
    det = s0 * s2 - s1 * s1;
    if (2 * (k * det - (lrr_wide_t'(1) <<< (e + 23))) > (lrr_wide_t'(1) <<< e))
      return 0;
    if (2 * ((lrr_wide_t'(1) <<< (e + 23)) - k * det) > (lrr_wide_t'(1) <<< e))
      return 0;

    // hit weights below 8, checked on the rounded value so that it fits s32
    for (int i = 0; i < 8; i++) begin
      weight = lrr_rnd(32 * w[i] * (s2 - s1 * z[i]) * k, e);
      if (weight >= (lrr_wide_t'(1) <<< 31) || -weight >= (lrr_wide_t'(1) <<< 31))
        return 0;
      weight = lrr_rnd(32 * w[i] * (s0 * z[i] - s1) * k, e);
      if (weight >= (lrr_wide_t'(1) <<< 31) || -weight >= (lrr_wide_t'(1) <<< 31))
        return 0;
    end
    return 1;
  endfunction

endpackage
