// Reference model self-test

module lrr_model_selftest;
  import lrr_model_pkg::*;

  typedef struct {
    int z [8];
    int w [8];
    logic [127:0] road;
    logic [79:0] radii;
    logic [127:0] positions;
    logic [7:0] signs;
    logic [7:0] live;
    int outlier;
    real reference;
  } candidate_t;

  localparam logic [23:0] CUT = 24'd4;
  localparam real MARGIN = 1024.0;

  longint unsigned rng;
  int errors;
  int reported;
  longint patterns_walked;
  int tracks;
  int rejected;
  real worst_chi2_error;
  real worst_chi2_bound;
  real worst_exact_chi2;
  real worst_offset_error;
  real worst_slope_error;

  // ---------------------------------------------------------------------------
  // Bookkeeping

  function automatic void fail(input string message);
    errors++;
    if (reported < 20)
      $display("[selftest] FAIL %s", message);
    reported++;
  endfunction

  function automatic longint unsigned next_random();
    rng ^= rng >> 12;
    rng ^= rng << 25;
    rng ^= rng >> 27;
    return rng * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int pick(input int low, input int high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + int'((next_random() >> 16) % span);
  endfunction

  function automatic real abs_real(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // ---------------------------------------------------------------------------
  // Real-arithmetic fit of one pattern, positions relative to P

  function automatic real measurement(input candidate_t cand, input logic [7:0] x, input int i);
    real p;
    real r;
    p = real'(cand.positions[16 * i +: 16]);
    r = real'(cand.radii[10 * i +: 10]);
    return p + r - 2.0 * r * (x[i] ? 1.0 : 0.0) - cand.reference;
  endfunction

  function automatic real line_fit(input candidate_t cand, input logic [7:0] x, input int skip,
                                   output real offset, output real slope);
    real s0;
    real s1;
    real s2;
    real sm;
    real szm;
    real det;
    real residual;
    real chi2;
    real m [8];

    s0 = 0.0;
    s1 = 0.0;
    s2 = 0.0;
    sm = 0.0;
    szm = 0.0;
    for (int i = 0; i < 8; i++) begin
      m[i] = measurement(cand, x, i);
      if (cand.w[i] > 0 && i != skip) begin
        s0 += cand.w[i];
        s1 += cand.w[i] * cand.z[i];
        s2 += cand.w[i] * cand.z[i] * cand.z[i];
        sm += cand.w[i] * m[i];
        szm += cand.w[i] * cand.z[i] * m[i];
      end
    end
    det = s0 * s2 - s1 * s1;
    offset = (s2 * sm - s1 * szm) / det;
    slope = (s0 * szm - s1 * sm) / det;
    chi2 = 0.0;
    for (int i = 0; i < 8; i++) begin
      if (cand.w[i] > 0 && i != skip) begin
        residual = m[i] - offset - slope * cand.z[i];
        chi2 += cand.w[i] * residual * residual;
      end
    end
    return chi2;
  endfunction

  // Chi-square of the full set with the road's own k in place of 1/det.
  function automatic real road_scale_chi2(input candidate_t cand, input logic [7:0] x);
    real s0;
    real s1;
    real s2;
    real sm;
    real szm;
    real smm;
    real m;
    real k;

    s0 = 0.0;
    s1 = 0.0;
    s2 = 0.0;
    sm = 0.0;
    szm = 0.0;
    smm = 0.0;
    for (int i = 0; i < 8; i++) begin
      m = measurement(cand, x, i);
      s0 += cand.w[i];
      s1 += cand.w[i] * cand.z[i];
      s2 += cand.w[i] * cand.z[i] * cand.z[i];
      sm += cand.w[i] * m;
      szm += cand.w[i] * cand.z[i] * m;
      smm += cand.w[i] * m * m;
    end
    k = real'(cand.road[103:80]) * (2.0 ** (-(real'(cand.road[108:104]) + 23.0)));
    return smm - k * (s2 * sm * sm - 2.0 * s1 * sm * szm + s0 * szm * szm);
  endfunction

  function automatic real min_set_chi2(input candidate_t cand, input int set_index,
                                       input logic [7:0] except_signs, input logic [7:0] compare);
    real best;
    real chi2;
    real offset;
    real slope;
    logic [7:0] x;

    best = 1.0e30;
    for (int g = 0; g < lrr_set_size(set_index); g++) begin
      x = lrr_gray_signs(set_index, g);
      if (compare == 0 || ((x ^ except_signs) & compare) != 0) begin
        chi2 = line_fit(cand, x, set_index - 1, offset, slope);
        if (chi2 < best)
          best = chi2;
      end
    end
    return best;
  endfunction

  // ---------------------------------------------------------------------------
  // Candidates

  // Build an exact track through staggered straws. The line has integer
  // position and slope, so every radius is exact and the true fit is perfect.
  function automatic bit make_track(output candidate_t cand);
    int masked;
    int offset;
    int slope;
    int stagger;
    int position;
    int straw;
    int radius;
    bit farther;

    masked = (pick(0, 2) == 0) ? pick(0, 7) : -1;
    offset = pick(6000, 58000);
    slope = pick(-150, 150);
    cand.live = '0;
    cand.outlier = -1;
    cand.signs = '0;
    for (int i = 0; i < 8; i++) begin
      cand.z[i] = -28 + 8 * i + pick(-2, 2);
      cand.w[i] = (i == masked) ? 0 : pick(1, 7);
      cand.live[i] = (cand.w[i] > 0);
      stagger = pick(0, 511);
      position = offset + slope * cand.z[i];

      // take the nearer or the farther straw, never one within 16 units
      straw = stagger + 512 * ((position - stagger) / 512);
      farther = (pick(0, 1) == 1);
      if (farther != (position - straw > 256))
        straw += 512;
      radius = (position > straw) ? position - straw : straw - position;
      if (radius < 16) begin
        straw += (position >= straw) ? -512 : 512;
        radius = (position > straw) ? position - straw : straw - position;
      end
      cand.positions[16 * i +: 16] = 16'(straw);
      cand.radii[10 * i +: 10] = 10'(radius);
      cand.signs[i] = (position < straw);
    end
    cand.road = lrr_make_road(cand.z, cand.w);
    cand.reference = real'(lrr_reference(cand.road, cand.positions));
    return lrr_candidate_valid(cand.road, cand.positions);
  endfunction

  // Clean tracks must leave every other pattern of the full set far above zero.
  function automatic bit clean_is_clear(input candidate_t cand);
    return min_set_chi2(cand, 0, cand.signs, cand.live) > MARGIN;
  endfunction

  // Push one usable live hit away from its straw by 200 units or more.
  function automatic bit add_outlier(inout candidate_t cand);
    int j;
    int radius;
    lrr_table_t drop;

    j = pick(0, 7);
    radius = int'(cand.radii[10 * j +: 10]);
    if (cand.w[j] == 0 || radius > 823)
      return 0;
    drop = lrr_drop_table(cand.road, cand.radii, cand.positions, j);
    if (!drop.usable)
      return 0;
    cand.radii[10 * j +: 10] = 10'(radius + pick(200, 1023 - radius));
    cand.outlier = j;

    // every full pattern fails the cut, only the true pattern fits without j
    if (min_set_chi2(cand, 0, '0, '0) <= real'(int'(CUT) + 1) * 256.0 + MARGIN)
      return 0;
    if (min_set_chi2(cand, 1 + j, cand.signs, cand.live & ~(8'd1 << j)) <= MARGIN)
      return 0;
    for (int i = 0; i < 8; i++)
      if (i != j && cand.w[i] > 0 && min_set_chi2(cand, 1 + i, '0, '0) <= MARGIN)
        return 0;
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Checks

  // Walk every lane of every set, comparing each visited pattern with the closed form.
  function automatic void check_walks(input candidate_t cand);
    lrr_table_t tab;
    logic signed [30:0] y [8];
    logic signed [30:0] y_closed [8];
    logic signed [34:0] chi2;
    logic signed [34:0] closed;
    logic signed [34:0] best_chi2;
    logic signed [34:0] lane_chi2;
    logic [7:0] best_signs;
    logic [7:0] lane_signs;
    logic [7:0] x;
    int lanes;
    int first;
    int last;

    for (int set_index = 0; set_index < 9; set_index++) begin
      if (set_index == 0)
        tab = lrr_full_table(cand.road, cand.radii, cand.positions);
      else
        tab = lrr_drop_table(cand.road, cand.radii, cand.positions, set_index - 1);
      for (int option = 0; option < 2; option++) begin
        lanes = 4 + option;
        for (int lane = 0; lane < lanes; lane++) begin
          first = lrr_lane_first(set_index, lane, lanes);
          last = lrr_lane_last(set_index, lane, lanes);
          x = lrr_gray_signs(set_index, first);
          lrr_start_state(tab, set_index, lane, lanes, y, chi2);
          for (int g = first; g <= last; g++) begin
            if (g > first)
              lrr_flip(tab, lrr_gray_hit(set_index, $clog2((g & -g) + 1) - 1), x, y, chi2);
            if (x != lrr_gray_signs(set_index, g))
              fail($sformatf("set %0d lane %0d/%0d index %0d pattern %b", set_index, lane, lanes, g, x));
            closed = lrr_closed_chi2(tab, x);
            if (chi2 != closed)
              fail($sformatf("set %0d lane %0d/%0d index %0d walked chi2 %0d closed %0d",
                             set_index, lane, lanes, g, chi2, closed));
            lrr_closed_y(tab, x, y_closed);
            for (int i = 0; i < 8; i++)
              if (y[i] != y_closed[i])
                fail($sformatf("set %0d lane %0d/%0d index %0d y%0d walked %0d closed %0d",
                               set_index, lane, lanes, g, i, y[i], y_closed[i]));
            if (g == first || closed < best_chi2) begin
              best_chi2 = closed;
              best_signs = x;
            end
            patterns_walked++;
          end
          lrr_walk_lane(tab, set_index, lane, lanes, lane_chi2, lane_signs);
          if (lane_chi2 != best_chi2 || lane_signs != best_signs)
            fail($sformatf("set %0d lane %0d/%0d best %0d %b, expected %0d %b", set_index, lane,
                           lanes, lane_chi2, lane_signs, best_chi2, best_signs));
        end
      end
    end
  endfunction

  // Compare the true pattern of an exact track with real arithmetic.
  function automatic void check_exact_chi2(input candidate_t cand);
    lrr_table_t tab;
    real model;
    real expected;
    real bound;
    real linear;
    real spread;
    real u;
    real r;
    int flips;

    tab = lrr_full_table(cand.road, cand.radii, cand.positions);
    model = real'(lrr_closed_chi2(tab, cand.signs));
    expected = road_scale_chi2(cand, cand.signs);

    // rounding of c0, y0, T, v and M
    flips = 0;
    linear = 0.0;
    spread = 0.0;
    for (int i = 0; i < 8; i++) begin
      if (cand.w[i] > 0) begin
        flips += cand.signs[i];
        u = measurement(cand, '0, i);
        r = real'(cand.radii[10 * i +: 10]);
        linear += abs_real(u - 4.0 * r * (cand.signs[i] ? 1.0 : 0.0));
        spread += abs_real(measurement(cand, cand.signs, i));
      end
    end
    bound = 0.5 + flips + 0.5 * flips * flips + linear * (2.0 ** -9) + spread * spread * (2.0 ** -29);

    if (abs_real(model - expected) > worst_chi2_error)
      worst_chi2_error = abs_real(model - expected);
    if (bound > worst_chi2_bound)
      worst_chi2_bound = bound;
    if (abs_real(model) > worst_exact_chi2)
      worst_exact_chi2 = abs_real(model);
    if (abs_real(model - expected) > bound)
      fail($sformatf("exact track chi2 %0d, real %f, bound %f", lrr_closed_chi2(tab, cand.signs),
                     expected, bound));
  endfunction

  function automatic void check_resolve(input candidate_t cand);
    lrr_result_t result;
    lrr_result_t other;
    lrr_table_t tab;
    logic [7:0] compare;
    logic [3:0] dropped;
    real theta [2];
    real offset;
    real slope;
    real chi2;

    result = lrr_resolve(cand.road, cand.radii, cand.positions, CUT, 4);
    other = lrr_resolve(cand.road, cand.radii, cand.positions, CUT, 5);
    if (result.signs != other.signs || result.dropped != other.dropped || result.offset != other.offset
        || result.slope != other.slope || result.chi2 != other.chi2 || result.pass != other.pass
        || result.chi2_full != other.chi2_full || result.chi2_internal != other.chi2_internal)
      fail($sformatf("LANES 4 and 5 differ: signs %b %b dropped %b %b chi2 %0d %0d", result.signs,
                     other.signs, result.dropped, other.dropped, result.chi2_internal,
                     other.chi2_internal));

    // dropped hit and signs
    dropped = (cand.outlier < 0) ? 4'b0000 : {1'b1, 3'(cand.outlier)};
    compare = cand.live;
    if (cand.outlier >= 0)
      compare[cand.outlier] = 1'b0;
    if (result.dropped != dropped)
      fail($sformatf("dropped %b, expected %b (chi2 full %0d)", result.dropped, dropped, result.chi2_full));
    else if (((result.signs ^ cand.signs) & compare) != 0)
      fail($sformatf("signs %b, expected %b on %b", result.signs, cand.signs, compare));
    if (cand.outlier >= 0 && result.signs[cand.outlier])
      fail($sformatf("sign of dropped hit %0d set", cand.outlier));
    if (!result.pass)
      fail($sformatf("chi2 %0d does not pass the cut", result.chi2));

    // line parameters against a real-arithmetic fit of the chosen pattern
    if (result.dropped[3])
      tab = lrr_drop_table(cand.road, cand.radii, cand.positions, int'(result.dropped[2:0]));
    else
      tab = lrr_full_table(cand.road, cand.radii, cand.positions);
    for (int n = 0; n < 2; n++) begin
      theta[n] = real'(tab.theta[n]);
      for (int k = 0; k < 8; k++)
        if (result.signs[k])
          theta[n] -= real'(tab.steps[2 * k + n]);
    end
    chi2 = line_fit(cand, result.signs, result.dropped[3] ? int'(result.dropped[2:0]) : -1, offset, slope);
    if (abs_real(theta[0] - 256.0 * offset) > worst_offset_error)
      worst_offset_error = abs_real(theta[0] - 256.0 * offset);
    if (abs_real(theta[1] - 256.0 * slope) > worst_slope_error)
      worst_slope_error = abs_real(theta[1] - 256.0 * slope);
    if (abs_real(theta[0] - 256.0 * offset) > 256.0)
      fail($sformatf("theta0 %f, real fit %f", theta[0], 256.0 * offset));
    if (abs_real(theta[1] - 256.0 * slope) > 16.0)
      fail($sformatf("theta1 %f, real fit %f", theta[1], 256.0 * slope));
    if (abs_real(real'(result.offset) - real'(lrr_reference(cand.road, cand.positions)) - offset) > 1.0)
      fail($sformatf("offset %0d, real fit %f", result.offset,
                     offset + real'(lrr_reference(cand.road, cand.positions))));
    if (abs_real(real'(result.slope) - 16.0 * slope) > 1.0)
      fail($sformatf("slope %0d, real fit %f", result.slope, 16.0 * slope));
  endfunction

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    candidate_t cand;
    int count;
    longint unsigned seed;

    count = 200;
    seed = 1;
    void'($value$plusargs("candidates=%d", count));
    void'($value$plusargs("seed=%d", seed));
    rng = seed * 64'h9E37_79B9_7F4A_7C15 + 1;
    errors = 0;
    reported = 0;
    patterns_walked = 0;
    tracks = 0;
    rejected = 0;
    worst_chi2_error = 0.0;
    worst_chi2_bound = 0.0;
    worst_exact_chi2 = 0.0;
    worst_offset_error = 0.0;
    worst_slope_error = 0.0;
    $display("[selftest] %0d tracks, seed %0d", count, seed);

    for (int n = 0; n < count; n++) begin
      // clean exact track
      while (!make_track(cand) || !clean_is_clear(cand))
        rejected++;
      check_walks(cand);
      check_exact_chi2(cand);
      check_resolve(cand);
      tracks++;

      // same track with one displaced hit
      begin
        candidate_t displaced;
        displaced = cand;
        while (!add_outlier(displaced)) begin
          rejected++;
          displaced = cand;
        end
        check_walks(displaced);
        check_resolve(displaced);
        tracks++;
      end

      if ((n + 1) % 20 == 0 || n + 1 == count)
        $display("[selftest] %0d/%0d tracks, %0d patterns walked, %0d errors", n + 1, count,
                 patterns_walked, errors);
    end

    $display("[selftest] candidates checked %0d, rejected while generating %0d", tracks, rejected);
    $display("[selftest] exact tracks: largest |chi2| %0.2f LSB^2, largest error against real arithmetic %0.2f LSB^2 (largest bound %0.2f)",
             worst_exact_chi2, worst_chi2_error, worst_chi2_bound);
    $display("[selftest] chosen pattern: largest theta0 error %0.2f, theta1 error %0.2f (units of 2^-8)",
             worst_offset_error, worst_slope_error);
    if (errors == 0)
      $display("SELFTEST PASS");
    else
      $display("SELFTEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
