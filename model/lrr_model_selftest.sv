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
  localparam int GOLDEN = 0;
  localparam int WALK = 1;
  localparam int EXACT = 2;
  localparam int SELECT = 3;
  localparam int LANES = 4;
  localparam int LINE = 5;
  localparam string CHECK_NAMES [6] = '{"golden vectors", "walk against closed form",
                                        "exact track chi-square", "outlier and signs",
                                        "LANES 4 against 5", "line parameters"};
  localparam real MARGIN = 1024.0;

  longint unsigned rng;
  int errors;
  int check_errors [6];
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

  function automatic void fail(input int check, input string message);
    errors++;
    check_errors[check]++;
    if (reported < 20)
      $display("[selftest] FAIL %s: %s", CHECK_NAMES[check], message);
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
    span = 64'(high - low + 1);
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
    offset = pick(8000, 57000);
    slope = pick(-220, 220);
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
              fail(WALK, $sformatf("set %0d lane %0d/%0d index %0d pattern %b", set_index, lane, lanes, g, x));
            closed = lrr_closed_chi2(tab, x);
            if (chi2 != closed)
              fail(WALK, $sformatf("set %0d lane %0d/%0d index %0d walked chi2 %0d closed %0d",
                             set_index, lane, lanes, g, chi2, closed));
            lrr_closed_y(tab, x, y_closed);
            for (int i = 0; i < 8; i++)
              if (y[i] != y_closed[i])
                fail(WALK, $sformatf("set %0d lane %0d/%0d index %0d y%0d walked %0d closed %0d",
                               set_index, lane, lanes, g, i, y[i], y_closed[i]));
            if (g == first || closed < best_chi2) begin
              best_chi2 = closed;
              best_signs = x;
            end
            patterns_walked++;
          end
          lrr_walk_lane(tab, set_index, lane, lanes, lane_chi2, lane_signs);
          if (lane_chi2 != best_chi2 || lane_signs != best_signs)
            fail(WALK, $sformatf("set %0d lane %0d/%0d best %0d %b, expected %0d %b", set_index, lane,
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
    if (abs_real(model) > 512.0)
      fail(EXACT, $sformatf("exact track chi2 %0d beyond 512 LSB^2", lrr_closed_chi2(tab, cand.signs)));
    if (abs_real(model - expected) > bound)
      fail(EXACT, $sformatf("exact track chi2 %0d, real %f, bound %f", lrr_closed_chi2(tab, cand.signs),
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

    result = lrr_resolve(cand.road, cand.radii, cand.positions, CUT, 4);
    other = lrr_resolve(cand.road, cand.radii, cand.positions, CUT, 5);
    if (result.signs != other.signs || result.dropped != other.dropped || result.offset != other.offset
        || result.slope != other.slope || result.chi2 != other.chi2 || result.pass != other.pass
        || result.chi2_full != other.chi2_full || result.chi2_internal != other.chi2_internal)
      fail(LANES, $sformatf("LANES 4 and 5 differ: signs %b %b dropped %b %b chi2 %0d %0d", result.signs,
                     other.signs, result.dropped, other.dropped, result.chi2_internal,
                     other.chi2_internal));

    // dropped hit and signs
    dropped = (cand.outlier < 0) ? 4'b0000 : {1'b1, 3'(cand.outlier)};
    compare = cand.live;
    if (cand.outlier >= 0)
      compare[cand.outlier] = 1'b0;
    if (result.dropped != dropped)
      fail(SELECT, $sformatf("dropped %b, expected %b (chi2 full %0d)", result.dropped, dropped, result.chi2_full));
    else if (((result.signs ^ cand.signs) & compare) != 0)
      fail(SELECT, $sformatf("signs %b, expected %b on %b", result.signs, cand.signs, compare));
    if (cand.outlier >= 0 && result.signs[cand.outlier])
      fail(SELECT, $sformatf("sign of dropped hit %0d set", cand.outlier));
    if (!result.pass)
      fail(SELECT, $sformatf("chi2 %0d does not pass the cut", result.chi2));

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
    void'(line_fit(cand, result.signs, result.dropped[3] ? int'(result.dropped[2:0]) : -1, offset, slope));
    if (abs_real(theta[0] - 256.0 * offset) > worst_offset_error)
      worst_offset_error = abs_real(theta[0] - 256.0 * offset);
    if (abs_real(theta[1] - 256.0 * slope) > worst_slope_error)
      worst_slope_error = abs_real(theta[1] - 256.0 * slope);
    if (abs_real(theta[0] - 256.0 * offset) > 256.0)
      fail(LINE, $sformatf("theta0 %f, real fit %f", theta[0], 256.0 * offset));
    if (abs_real(theta[1] - 256.0 * slope) > 16.0)
      fail(LINE, $sformatf("theta1 %f, real fit %f", theta[1], 256.0 * slope));
    if (abs_real(real'(result.offset) - real'(lrr_reference(cand.road, cand.positions)) - offset) > 1.0)
      fail(LINE, $sformatf("offset %0d, real fit %f", result.offset,
                     offset + real'(lrr_reference(cand.road, cand.positions))));
    if (abs_real(real'(result.slope) - 16.0 * slope) > 1.0)
      fail(LINE, $sformatf("slope %0d, real fit %f", result.slope, 16.0 * slope));
  endfunction

  // ---------------------------------------------------------------------------
  // Golden vectors

  // Expected values from a second, independent integer implementation of the
  // arithmetic (model/golden_vectors.py, which prints a line a vector): road, radii, positions, CUT and P, the hashes of the full and
  // drop-one tables, the result fields for LANES = 4 and 5, and the hashes of
  // every chi-square that the lanes visit for LANES = 4 and 5. Vectors 8 to 15
  // are raw random words. In vectors 8 to 12 a y value wraps during the walk,
  // and vectors 8 and 11 give different results for four and five lanes.
  // Vector 24 has no live layer and vector 25 a singular road.
  localparam int GOLDEN_COUNT = 26;

  function automatic string golden_vector(input int n);
    case (n)
      0: return "000012ef19c64701262f869f7f6bac64 56f5298a59f85e1ea978 76988cfd81e465cd6dcd85e764ca6e7b 000064 7558 188589f8d9b0759b 188589f8d9b0759a f4af6a56c53e6f11 95c508348649244d c7b2345b11203fb5 8b53f1f58ab171c2 2ac0d8e8fdc941ad 188589f8d9b0759a b38ba5f316bdfb6d 2b a 6b4e 086b 03930f 0 00f1c0eec 003930f71 2b a 6b4e 086b 03930f 0 00f1c0eec 003930f71 711810509e763100 711810509e763100";
      1: return "000012f0412b06a92e3607de4759bce2 35735e4945ed75923260 7eaf835092bfa0909271911f860089b2 76f860 91f0 3fcfedf827acf773 745eac8e256f8745 f790c2c269c53827 3fcfedf827acf772 5de699883d12d213 11630281a054cd87 94c90371cc5c76be 40b8d038461d777f 3fcfedf827acf772 3c 0 8e43 014c 068ada 1 0068ada8a 0068ada8a 3c 0 8e43 014c 068ada 1 0068ada8a 0068ada8a ed8f1f5c950ea100 ed8f1f5c950ea100";
      2: return "000013ce5e17a6e96637053f771db064 90366291f0e2bc5fb419 9863962595b29daac12abfcd94d09e04 000064 aafd 67a58510e7f587ad 67a58510e7f587ac cfcdd4ab8df7caa2 413236ce7850b1a2 6d9369e554cfe70a 7f34f41bfc99c0da 8429337a216fe948 6309dc504d2aa0bc 83d09d7b4c5032a7 cc 9 aa7c eff3 0380ad 0 01392e593 00380ad77 cc 9 aa7c eff3 0380ad 0 01392e593 00380ad77 4c21b6a719b02600 4c21b6a719b02600";
      3: return "000014f62134c731562803ffbf57ab65 a9cc709e60f1ac6332ce a4b88c4589d3a16c9a5c994d7ca87933 000004 8ef5 61e487e0947239d2 a565d218161c8db4 19f5616c0dbc267c 59401988324e96cf 3fe16096ab2a0656 61e487e0947239d1 fa0ab3ec0180ba86 0ecf7f6cef2d1d28 4161f41b767dccfa 0c e 93ce 0b0a 07e43d 0 00d090de9 007e43d2b 0c e 93ce 0b0a 07e43d 0 00d090de9 007e43d2b 08983bd482e82180 08983bd482e82180";
      4: return "000011e7992d6691763d031fc779a867 ed4e4bed2975cf03682d bef6ae2cce76a903ca94bb97b367b3c9 000064 bbbc 2bf24c82aa7a548e 2bf24c82aa7a548d 07f01381814ce0ad 2bf24c82aa7a548d 2bf24c82aa7a548d 8a340dc73db814de 6e8b29ef10e866f2 5c2208743aa2b95a 99068fecea1e0d33 8b d b268 0181 015c49 0 00638d7ef 0015c4939 8b d b268 0181 015c49 0 00638d7ef 0015c4939 8e6bebdc0bf6e580 8e6bebdc0bf6e580";
      5: return "000012a49f78e709283d03bfc75bb8e4 471fab4a4d5c22feb755 9fc5b8c9a5e7a8e191e398a196a48ace 000064 a1cb d1dfb94ad6cc8cc1 2e654c8034c06ca3 df9106c314f6d196 d1dfb94ad6cc8cc0 425a42d86415ad63 6b1b3ac2262d656d 7d9e54933ff59c5c a165f0f95b9cb0d7 b2f1a2bf5217294e 32 e 9932 0597 023f90 0 00440c070 0023f9077 32 e 9932 0597 023f90 0 00440c070 0023f9077 389be41fc97eca00 389be41fc97eca00";
      6: return "0000128d612387491e31069f8f33aee3 3a817031f12ecb0acb58 45232dd528dc28502b39485220992e63 000001 3475 640fe065f12c6856 f0975477a7c249a3 4f222279c710699b d90dd1e076728370 471c28f33c41aca8 048ec9d068e37c83 095f446e3872444a 0b97ac8f6bef038b 0c4fac6dfcef3fd3 44 f 2c72 fcd7 033469 0 0093d5be1 0033469b1 44 f 2c72 fcd7 033469 0 0093d5be1 0033469b1 a60b6acadf312480 a60b6acadf312480";
      7: return "000012e0040c07613634877f1727bee2 718ee812dd498bdbd5ef 7cb5a23a9d5d84de9a46a08498557ff5 000004 9117 22e5b2a42d222ba5 367a8343a31f675a d73a49eddb329e46 008c127a3bfaf249 85e6300ace7082dc 92e02cdb62ac7600 ac861b41b22dbd9a c663ddb50597a77e 22e5b2a42d222ba4 64 8 9c11 00d3 022254 0 004af1a0c 0022254c9 64 8 9c11 00d3 022254 0 004af1a0c 0022254c9 3ef8392755db7980 3ef8392755db7980";
      8: return "531ce6645e3b8096937a62287cce082b b5967639a44e5de65f8b bf160193e4f9c0e3a7a5a7254eecd2cf 000004 7346 6c247e132e5e3bb5 6c247e132e5e3bb4 59019127050390b5 ff822c5e256eb662 747df98af3624b82 bb6c017411a2dbda 21464978b2a89127 f3ab3951db2bf799 1a0f398bc4e0e72f 0a f 0000 8000 000000 1 03be3e445 4290f1431 33 f 0000 8000 000000 1 03be3e445 41562de5d 0e06d8ebcb76bc00 5ca6326ccb76bc00";
      9: return "34e46e342285e2106a06276a0f45edf2 b7dfc7ef741bed9114a2 d05b4d219e2a797dfba60c06fb79bbdb 000001 83d6 44e00306eff4514e 870ceb0fc543879b ba8549aaa025c056 f5cf54f4d52bad84 e3b55b49eb4d926e 08125f5f4d92e82c 109c39e8cd0289af edd2b84a2b5c9f17 1fc88fbeef91efa5 30 0 ffff 1213 000000 1 5a6a92177 5a6a92177 30 0 ffff 1213 000000 1 5a6a92177 5a6a92177 73cc7871b8d9f700 73cc7871b8d9f700";
      10: return "23c52e5a230f959464b6ed91d161c7ca c56e7ae661249218c3f6 a11ec8e62f35e8ab75e06a0db123b1ee 000001 8bf0 09e18c6218ac870f 86f3db98f3d3aae8 09e18c6218ac870e 47968d371c01a5c4 9678322e02a2b302 5537aeac2757960a 95518f26ddfa5830 6c362991bffdcfbe f6a02113a13b5d6c a0 8 0000 7fff 000000 1 1c9dbd06e 53af7de9d a0 8 0000 7fff 000000 1 1c9dbd06e 53af7de9d 34f9952db8335580 34f9952db8335580";
      11: return "df0da803e23d25236bc7b757d5130af1 e7ea5e84a913d9a8707e d60dcab9e383dd979bda987edc2dfbdb 000001 ca2c 65afeef4d16200b5 bdfd1c5bdef0be0b 5a1767cb56935923 d6be14e171514064 3b1dbad27603f06e 4a954c467ab91156 f286be9a4f4063f6 00457e830b38a66b 72775387d9667e93 42 c ffff 8000 000000 1 110bd0d75 666680344 8e c ffff 8000 000000 1 110bd0d75 6a4c4da41 41a993c2a6252500 86406c7ba6252500";
      12: return "30198af047709acb430084451ddba74a 1a3fc76d206c39761970 c3d16cf807276e23f0b750648433e595 000004 7bef 5056bb1650af0e05 3f0b9a3217120617 d49525a2c41c6fe0 af4612c803a1261f 053f3d9d25e6abf7 3a99f07d27e430b6 b4b6d6ddc76d7748 8c0648b21800841e 10235478d8b7596f 00 8 ffff 7fff 000000 1 0d4bff2e8 533a3bbc9 00 8 ffff 7fff 000000 1 0d4bff2e8 533a3bbc9 676b2ad820d78480 dc115ccc20d78480";
      13: return "04c3405b165c982bd7a7bf5ecc419a5e d1d40f8f95efeb3d7873 3926847b8248f803a97bcc25ea3fa51c 000064 9894 03f6fc79c88cefb7 bfd3aae2faf8a630 03f6fc79c88cefb6 490b2d7b191fbbce c0926292ff7f9092 07c470e4367b0410 6dbb88689173a33a 8711c1cb1a6f6b99 8f5ce5737368743c b4 0 0000 7fff 000000 1 402606e72 402606e72 b4 0 0000 7fff 000000 1 402606e72 402606e72 1dab42f62bc62680 1dab42f62bc62680";
      14: return "c43547b6307186cf2e9115b65d3bbce0 e97b384a54c5bf9f842d 44ac4c11f29c583101b567489b5eaf0a 000004 7a28 f779d2b15d592c57 ceb75f2053b01c6e 7c8ec1fba76b4ab7 2089a1c172e524a5 abf56396f3db6c8c fe930cc372c4e7b4 10787bdede6b5546 3dd355dc62208409 4f1b846cf3d52db8 bd 0 ffff 8000 000000 1 5002ef6dc 5002ef6dc bd 0 ffff 8000 000000 1 5002ef6dc 5002ef6dc dfa9ce54dbdbf280 dfa9ce54dbdbf280";
      15: return "ed52e4caca038457333e46c788f16c36 1929cadb5bec61250888 4fe6a6f6305e3f805a694bcab5d52797 454c66 6baa ada7bafc3296b1a6 ada7bafc3296b1a5 ada7bafc3296b1a5 aebbb7b0fd46f86d 31b4bc09b13bc9ba da72a495996d7788 a6b06606ea9c269f 04933b610e19eabf bbd253b412c40622 44 0 ffff 8000 1d40fc 1 01d40fc69 01d40fc69 44 0 ffff 8000 1d40fc 1 01d40fc69 01d40fc69 4e760bc97c663880 4e760bc97c663880";
      16: return "f9ef15e6b8f51546b137e9e43e2eb3dc 003ff003ffffffffffff ffff0000085fffff000092bf5f0bffff 000064 7fff a3840432e6a1f405 83ac3e2f75eb2543 febd50fffda96739 42d232f67aa186f0 f319b4b1cb87f769 c5ef099a179ee684 a3840432e6a1f404 a3840432e6a1f404 a3840432e6a1f404 11 b aab4 e6c4 c3c384 0 229c9e025 0c3c3845c 11 b aab4 e6c4 c3c384 0 229c9e025 0c3c3845c 822304fb5eac5f00 822304fb5eac5f00";
      17: return "af3d759c2926f1be7e73dd1fc4af0bfd fffffffc00fffff003ff 0000ffff000000f1074cffffffff0000 000001 7fff 5b9b8b6dc64b5260 1ba34f9483983924 71f2abee2e9dd6b6 5b9b8b6dc64b525f 5b9b8b6dc64b525f 1a05188d4d512eeb acee35f3ca712b03 030ca59e38966f82 55207864628a0484 50 0 2f97 e7b4 000000 1 784501203 784501203 50 0 2f97 e7b4 000000 1 784501203 784501203 3256c6c9a6b24900 3256c6c9a6b24900";
      18: return "5d9854a57262e481bea3d21f824fd85f 00000fffffffc0000000 ffff0000ffffffff0000ffffffffaada 000001 ffff 307087f09d0dff07 307087f09d0dff06 763ee506c0262a7a 307087f09d0dff06 307087f09d0dff06 0ac04b64e3372435 43583727efa10786 307087f09d0dff06 895d98984dc93ebb 18 f ffff 0179 0001f5 0 00017d1ec 00001f51f 18 f ffff 0179 0001f5 0 00017d1ec 00001f51f 2bf4d69fedbd8c00 2bf4d69fedbd8c00";
      19: return "9e2853b4594ae8f88ea009e742d12fbe 003fffffffffffffffff 5bd9d236df9fde4e0000ffffffff0000 000004 6fcf a26e54374b9f7f27 0fabbed467f8d781 a26e54374b9f7f26 a26e54374b9f7f26 7fce5d3f4f1b57a6 a26e54374b9f7f26 247e2f78accfb350 1b0c52ba77bc4a4b 76a21961e84de940 51 d c102 c768 ffffff 0 368226490 116ff67da 51 d c102 c768 ffffff 0 368226490 116ff67da 55e238e86bd2da00 55e238e86bd2da00";
      20: return "0ff8958518d8ef46711787f1faa08f9b 0000000000003ff00000 0000ffff00000000f5e49da5af6c1cf8 000004 7af2 00e77bdc693d6783 d633cd523decdb64 00e77bdc693d6782 bbb12decabc23b77 66f73d9f04ac52fb d2072d5755534a58 00e77bdc693d6782 00e77bdc693d6782 24fe87cdc0ea7e79 00 a 5918 ddae e6752c 0 2bbe5d585 0e6752c26 00 a 5918 ddae e6752c 0 2bbe5d585 0e6752c26 88dd900487b8ae80 88dd900487b8ae80";
      21: return "8c4e34a4b5eae1c30f800408b97fefd0 fffffffffffffffffc00 ffffffffffff0000ffff0000fffff18a 000001 7fff c2bd191da398db49 3a099c92759859f0 620052e29d6802b4 ff03aa4cafffae15 c2bd191da398db48 c2bd191da398db48 f20658a690085baa c2bd191da398db48 7026005520eba40c 30 a ffff 0553 009566 0 3135b4d19 000956646 30 a ffff 0553 009566 0 3135b4d19 000956646 65b93e21a548b280 65b93e21a548b280";
      22: return "26c91292d2cae9b9ae5bbc1f4720179c 00000fffffffc00fffff 0000ffff61311f30000000001deaffff 000001 7fff b53f86190e15882e 6e8dbd18852ddd11 b53f86190e15882d b53f86190e15882d b53f86190e15882d 6b007b25a4c4daab 3e7c12d17dffd1ef b54a61b16274b5d7 55abdf0ff4f13a5b 31 0 ffff b342 000000 1 40fe67f24 40fe67f24 31 0 ffff b342 000000 1 40fe67f24 40fe67f24 9ec2d3bf0f5dc480 9ec2d3bf0f5dc480";
      23: return "c6ebf6a1fd8f14b95f1be4ea81ff0ba6 00000003fffffffffc00 0000ffff2d530000c95d000010640000 000064 7fff cc3f40b9f979c3a5 15316f4af46878ae 61630382b37cc4b8 cc3f40b9f979c3a4 fa72c355d5e092cb 7b3706d041cd742b 40d261d54f071d17 2ea79cddd18f1e1f cc3f40b9f979c3a4 0c 0 60bd 1387 000000 1 4c30aa06d 4c30aa06d 0c 0 60bd 1387 000000 1 4c30aa06d 4c30aa06d c4f76d1da28c7080 c4f76d1da28c7080";
      24: return "00000000000000000000000000000000 bde54164d8399f767c45 f1446beab0c11fdecb91ce375bc8fbbc 000004 0000 0000000000000001 0000000000000000 0000000000000000 0000000000000000 0000000000000000 0000000000000000 0000000000000000 0000000000000000 0000000000000000 00 0 0000 0000 000000 1 000000000 000000000 00 0 0000 0000 000000 1 000000000 000000000 0000000000000000 0000000000000000";
      25: return "00000000000081705a15052178501585 a6ebbd69fe29d76d4330 d7210dff076ce2ef87b0b125ec1d7da0 000004 752d 5bb887d07f011197 1a52037c89ff5e5e 5bb887d07f011196 737e3775b34d94eb 98cb1bc113bed9db fad928384e5d6537 24fc5b95b457e2cc 65947f285bef2108 af0f4afbb75910f3 9d e 752d 0000 ffffff 0 3118f4ad6 225130995 9d e 752d 0000 ffffff 0 3118f4ad6 225130995 902bf177fb402d00 902bf177fb402d00";
      default: return "";
    endcase
  endfunction

  function automatic longint unsigned table_hash(input lrr_table_t tab);
    longint unsigned hash;
    hash = 0;
    for (int i = 0; i < 36; i++)
      hash = hash * 1000003 + longint'(tab.t[i]);
    for (int i = 0; i < 8; i++)
      hash = hash * 1000003 + longint'(tab.y0[i]);
    hash = hash * 1000003 + longint'(tab.c0);
    for (int n = 0; n < 2; n++)
      hash = hash * 1000003 + longint'(tab.theta[n]);
    for (int i = 0; i < 16; i++)
      hash = hash * 1000003 + longint'(tab.steps[i]);
    hash = hash * 1000003 + longint'(tab.usable);
    return hash;
  endfunction

  function automatic longint unsigned walk_hash(input logic [127:0] road, input logic [79:0] radii,
                                                input logic [127:0] positions, input int lanes);
    lrr_table_t tab;
    logic signed [30:0] y [8];
    logic signed [34:0] chi2;
    logic [7:0] x;
    longint unsigned hash;

    hash = 0;
    for (int set_index = 0; set_index < 9; set_index++) begin
      if (set_index == 0)
        tab = lrr_full_table(road, radii, positions);
      else
        tab = lrr_drop_table(road, radii, positions, set_index - 1);
      for (int lane = 0; lane < lanes; lane++) begin
        x = lrr_gray_signs(set_index, lrr_lane_first(set_index, lane, lanes));
        lrr_start_state(tab, set_index, lane, lanes, y, chi2);
        hash = hash * 1000003 + longint'(chi2);
        for (int g = lrr_lane_first(set_index, lane, lanes) + 1; g <= lrr_lane_last(set_index, lane, lanes); g++) begin
          lrr_flip(tab, lrr_gray_hit(set_index, $clog2((g & -g) + 1) - 1), x, y, chi2);
          hash = hash * 1000003 + longint'(chi2);
        end
      end
    end
    return hash;
  endfunction

  function automatic void check_golden(input int n);
    logic [127:0] road;
    logic [79:0] radii;
    logic [127:0] positions;
    logic [23:0] cut;
    logic [15:0] reference;
    longint unsigned hash [9];
    logic [7:0] signs [2];
    logic [3:0] dropped [2];
    logic [15:0] offset [2];
    logic [15:0] slope [2];
    logic [23:0] chi2 [2];
    logic [3:0] pass [2];
    logic [34:0] chi2_full [2];
    logic [34:0] chi2_internal [2];
    longint unsigned walk [2];
    lrr_result_t result;
    lrr_table_t tab;

    void'($sscanf(golden_vector(n),
                  "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                  road, radii, positions, cut, reference, hash[0], hash[1], hash[2], hash[3], hash[4],
                  hash[5], hash[6], hash[7], hash[8], signs[0], dropped[0], offset[0], slope[0],
                  chi2[0], pass[0], chi2_full[0], chi2_internal[0], signs[1], dropped[1], offset[1],
                  slope[1], chi2[1], pass[1], chi2_full[1], chi2_internal[1], walk[0], walk[1]));
    if (lrr_reference(road, positions) != reference)
      fail(GOLDEN, $sformatf("golden %0d: P %h, expected %h", n, lrr_reference(road, positions), reference));
    for (int set_index = 0; set_index < 9; set_index++) begin
      if (set_index == 0)
        tab = lrr_full_table(road, radii, positions);
      else
        tab = lrr_drop_table(road, radii, positions, set_index - 1);
      if (table_hash(tab) != hash[set_index])
        fail(GOLDEN, $sformatf("golden %0d: table of set %0d differs", n, set_index));
    end
    for (int option = 0; option < 2; option++) begin
      result = lrr_resolve(road, radii, positions, cut, 4 + option);
      if (result.signs != signs[option] || result.dropped != dropped[option]
          || result.offset != offset[option] || result.slope != slope[option]
          || result.chi2 != chi2[option] || result.pass != pass[option][0]
          || result.chi2_full != chi2_full[option] || result.chi2_internal != chi2_internal[option])
        fail(GOLDEN, $sformatf("golden %0d, LANES %0d: result %h %h %h %h %h %h %h %h", n, 4 + option,
                       result.signs, result.dropped, result.offset, result.slope, result.chi2,
                       result.pass, result.chi2_full, result.chi2_internal));
      if (walk_hash(road, radii, positions, 4 + option) != walk[option])
        fail(GOLDEN, $sformatf("golden %0d, LANES %0d: walk differs", n, 4 + option));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    candidate_t cand;
    int count;
    longint unsigned seed;

    count = 500;
    seed = 1;
    void'($value$plusargs("candidates=%d", count));
    void'($value$plusargs("seed=%d", seed));
    rng = seed * 64'h9E37_79B9_7F4A_7C15 + 1;
    errors = 0;
    reported = 0;
    for (int check = 0; check < 6; check++)
      check_errors[check] = 0;
    patterns_walked = 0;
    tracks = 0;
    rejected = 0;
    worst_chi2_error = 0.0;
    worst_chi2_bound = 0.0;
    worst_exact_chi2 = 0.0;
    worst_offset_error = 0.0;
    worst_slope_error = 0.0;
    $display("[selftest] %0d tracks, seed %0d", count, seed);

    // bit-exact vectors
    for (int n = 0; n < GOLDEN_COUNT; n++)
      check_golden(n);
    $display("[selftest] %0d golden vectors, %0d errors", GOLDEN_COUNT, errors);

    for (int n = 0; n < count; n++) begin
      // clean exact track
      while (!make_track(cand) || !clean_is_clear(cand))
        rejected++;
      check_walks(cand);
      check_exact_chi2(cand);
      check_resolve(cand);
      tracks++;

      // same track with one displaced hit, or a new track after 50 tries
      begin
        candidate_t displaced;
        int tries;
        displaced = cand;
        tries = 0;
        while (!add_outlier(displaced)) begin
          rejected++;
          tries++;
          if (tries % 50 == 0)
            while (!make_track(cand) || !clean_is_clear(cand))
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
    for (int check = 0; check < 6; check++)
      $display("[selftest] %s: %0d errors", CHECK_NAMES[check], check_errors[check]);

    // exit non-zero on a failure
    if (errors != 0)
      $fatal(1, "SELFTEST FAIL (%0d errors)", errors);
    $display("SELFTEST PASS");
    $finish;
  end

endmodule
