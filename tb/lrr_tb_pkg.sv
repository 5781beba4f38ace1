// Yecla-LRR testbench helpers

package lrr_tb_pkg;

  import lrr_model_pkg::*;

  typedef struct {
    logic [3:0]  event_no;
    logic [8:0]  addr;
    logic [31:0] data;
    logic        last;
    logic        empty;
  } hit_beat_t;

  typedef struct {
    logic [3:0]  event_no;
    logic [7:0]  road;
    logic [71:0] hits;
    logic        last;
    logic        empty;
    int          id;
    longint      accept_cycle;
  } cand_beat_t;

  typedef struct packed {
    logic [3:0]  event_no;
    logic [7:0]  road;
    logic [7:0]  signs;
    logic [3:0]  dropped;
    logic [15:0] offset;
    logic [15:0] slope;
    logic [23:0] chi2;
    logic        pass;
    logic        last;
    logic        empty;
  } result_beat_t;

  // Other results that the documents allow for the same candidate
  typedef struct {
    result_beat_t beat;
    result_beat_t other [3];
    int           others;
    bit           known;
    int           id;
    longint       accept_cycle;
  } expected_t;

  typedef struct {
    int          phys;
    logic [3:0]  event_no;
  } buffer_t;

  // Physics truth of a generated candidate
  typedef struct {
    bit          check;
    logic [7:0]  signs;
    logic [7:0]  mask;
    logic [3:0]  dropped;
    bit          pass;
    bit          chi2_small;
  } truth_t;

  // xorshift generator, independent of the simulator's own seeding
  longint unsigned rng_state = 64'h1;

  function automatic longint unsigned rng_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic void rng_seed(input int seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0)
      rng_state = 1;
    repeat (8)
      void'(rng_next());
  endfunction

  function automatic int rng_range(input int low, input int high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return low + int'(rng_next() % span);
  endfunction

  function automatic bit rng_chance(input int percent);
    return rng_range(0, 99) < percent;
  endfunction

  function automatic real rng_real(input real low, input real high);
    real unit;
    unit = real'(rng_next() >> 11) / 9007199254740992.0;
    return low + (high - low) * unit;
  endfunction

  function automatic logic [31:0] rng_word();
    return 32'(rng_next() >> 17);
  endfunction

  // Model entry points. Each is kept as one function so that the simulator does not copy
  // the whole model into every caller.
  function automatic lrr_result_t model_resolve(input logic [127:0] road_word, input logic [79:0] radii,
                                                input logic [127:0] positions, input logic [23:0] cut,
                                                input int lanes);
    /*verilator no_inline_task*/
    return lrr_resolve(road_word, radii, positions, cut, lanes);
  endfunction

  function automatic bit model_valid(input logic [127:0] road_word, input logic [127:0] positions);
    /*verilator no_inline_task*/
    return lrr_candidate_valid(road_word, positions);
  endfunction

  function automatic logic [127:0] model_road(input int z [8], input int w [8]);
    /*verilator no_inline_task*/
    return lrr_make_road(z, w);
  endfunction

  // Distance of two 4-bit event numbers, -8 to 7
  function automatic int event_distance(input logic [3:0] candidate, input logic [3:0] buffer);
    logic [3:0] difference;
    difference = candidate - buffer;
    return int'($signed(difference));
  endfunction

  function automatic string result_text(input result_beat_t beat);
    return $sformatf("ev %0d road %0d signs %02h drop %h off %0d slope %0d chi2 %0d pass %0d last %0d empty %0d",
                     beat.event_no, beat.road, beat.signs, beat.dropped, beat.offset,
                     $signed(beat.slope), beat.chi2, beat.pass, beat.last, beat.empty);
  endfunction

endpackage
