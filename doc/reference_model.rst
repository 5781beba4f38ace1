Yecla-LRR reference model
=========================

The package ``lrr_model_pkg`` (model/lrr_model_pkg.sv) computes, for one candidate, every value of
the Yecla-LRR specification sections "Arithmetic" and "Selection" bit for bit: the road part, the
full-set and drop-one tables, the lane start states, the Gray walk of each lane and the result
fields. It was written from the specification alone and is meant as the golden model of the unit
and top-level testbenches. It is plain SystemVerilog functions in a package, with no classes and no
DPI, and it runs in Verilator 5 and in the simulator.

Each named quantity is computed exactly from the stored values of its operands in 64-bit signed
arithmetic, rounded with ``lrr_rnd`` where the specification says, and then truncated to its stored
width and sign-extended. Because every operand is a stored value, its width bounds every product and
sum below 2^62 for any input, so 64 bits are exact for wrapped inputs too. Invalid inputs therefore
wrap exactly as the specification prescribes.

Using the model
---------------

Import the package with ``import lrr_model_pkg::*;``. Inputs are packed as at the unit boundaries:
radius i in bits 10i+9 to 10i of ``radii``, wire position i in bits 16i+15 to 16i of ``positions``,
and the road word as in the Yecla-LRR interface document, section "Road word". A set index is 0 for
the full set and 1 + j for drop-one set j. A pattern ``x`` is a hit mask, with bit i set when hit i
is taken on its minus side.

.. list-table::
   :header-rows: 1

   * - Function
     - Returns
   * - ``lrr_make_road(z, w)``
     - a road word for eight z and w values, with K normalized to [2^23, 2^24) and rounded to the
       nearest, K = 0 and E = 0 for a singular road
   * - ``lrr_candidate_valid(road_word, positions)``
     - 1 when the candidate meets the specification section "Valid inputs"
   * - ``lrr_reference(road_word, positions)``
     - the reference P
   * - ``lrr_full_table(road_word, radii, positions)``
     - the full-set table as an ``lrr_table_t``
   * - ``lrr_drop_table(road_word, radii, positions, j)``
     - the table of drop-one set j, with its ``usable`` flag
   * - ``lrr_start_state(tab, set_index, lane, lanes, y, chi2)``
     - y and chi-square of the lane's first pattern, from the closed form
   * - ``lrr_closed_chi2(tab, x)``, ``lrr_closed_y(tab, x, y)``
     - the closed-form chi-square and y values of pattern x, wrapped to s35 and s31
   * - ``lrr_flip(tab, hit, x, y, chi2)``
     - one lane step: flips ``hit`` in x and updates chi2 and y as a lane does
   * - ``lrr_walk_lane(tab, set_index, lane, lanes, best_chi2, best_signs)``
     - the lane's best pattern, walked step by step
   * - ``lrr_walk_set(tab, set_index, lanes, best_chi2, best_signs)``
     - the best pattern over the lanes of one set, a lower lane winning a tie
   * - ``lrr_resolve(road_word, radii, positions, cut, lanes)``
     - the result as an ``lrr_result_t``

The table type ``lrr_table_t`` holds T in ``t`` (entry T_ik with i <= k at index
``lrr_table_index(i, k)`` = 8i - i(i-1)/2 + (k - i)), ``y0``, ``c0``, ``theta`` and ``steps``
(element 2k + n is d_n,k), as the signals table_fill, set_theta and set_steps carry them. The result
type ``lrr_result_t`` holds the result fields and two more values for checking. ``chi2_full`` is
the best full-set chi-square and ``chi2_internal`` that of the chosen pattern, both before the shift
by 8.

The helpers ``lrr_set_size``, ``lrr_gray_hit``, ``lrr_gray_signs``, ``lrr_lane_first``,
``lrr_lane_last``, ``lowest_set_bit``, ``lrr_rnd``, ``lrr_wrap_signed`` and ``lrr_wrap_unsigned``
are exported as well, so that a testbench can follow a lane cycle by cycle.

In Verilator, build with ``--unroll-count 1 --unroll-stmts 1 -CFLAGS -O2``. Without them the fixed
loops of the package are unrolled into about 100 MB of C++, which takes several minutes to compile
and runs about ten times slower.

Self-test
---------

The testbench ``lrr_model_selftest`` (model/lrr_model_selftest.sv) builds exact tracks through
staggered straws. z_i is -28 + 8i plus up to 2 units, w_i is 1 to 7, and one layer in three
candidates is masked. The line has an integer offset and slope (up to 220 units per z unit, which
spans up to 14,000 units), so every radius is exact. Each straw is the nearer or farther one at
random, never within 16 units of the line. Each track is then used again with one live, usable hit
moved 200 units or more away from its wire. The CUT is 4. A candidate is drawn again when it is
invalid, or when in real arithmetic another pattern of its set comes within 1,024 LSB^2 of the true
one. With the moved hit, it is also drawn again when a full-set pattern is less than 1,024 LSB^2
above the cut (5 x 256 LSB^2), or another drop-one set has a pattern below 1,024 LSB^2.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - golden vectors
     - 26 fixed vectors match a second, independent integer implementation of the arithmetic bit
       for bit: P, a hash of each of the nine tables, the result for four and five lanes, and a
       hash of every chi-square that the lanes visit. Eight of them are raw random words, which
       wrap, in five a y value wraps during the walk, and in two the result depends on LANES.
   * - walk against closed form
     - in every set, for four and five lanes, every visited pattern's chi-square and y values,
       walked with ``lrr_flip`` from ``lrr_start_state``, equal the closed form, and
       ``lrr_walk_lane`` returns the first least pattern of its share
   * - exact track chi-square
     - the full-set chi-square of the true pattern is within 512 LSB^2 of zero, and within the
       rounding bound below of the real-arithmetic value computed with the road's own k
   * - outlier and signs
     - ``lrr_resolve`` keeps the full set of a clean track, drops the moved hit of the other, passes
       the cut and returns the true signs on every live hit that is not dropped
   * - LANES 4 against 5
     - every field of ``lrr_resolve`` is the same for four and five lanes
   * - line parameters
     - theta0(x) and theta1(x) of the chosen pattern are within one output unit of a real weighted
       fit of its set (1 position unit for the offset, 1/16 unit per z unit for the slope), and so
       are res_offset and res_slope

With n hits on the minus side and the sums over the live layers, the rounding bound of an exact
track in LSB^2 is

::

    1/2 + n + n^2/2 + 2^-9 sum abs(u_i - 4 r_i x_i) + 2^-29 (sum abs(u_i(x)))^2

It covers the rounding of c0, y0, T, v and M. The rounding of K is left out because the comparison
uses the road's k, and it is covered by the 512 LSB^2 limit instead.

Run the self-test in Verilator from the repository root:

::

    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
      --unroll-count 1 --unroll-stmts 1 -CFLAGS -O2 --Mdir build/model/selftest \
      model/lrr_model_pkg.sv model/lrr_model_selftest.sv --top lrr_model_selftest
    build/model/selftest/Vlrr_model_selftest +candidates=500 +seed=1

In the simulator, compile the same two files with ``lrr_model_selftest`` as the top. ``+candidates``
sets the number of tracks (500 by default) and ``+seed`` the generator seed, which does not depend
on the simulator's own seed. The test prints its progress every 20 tracks and the error count of
each check, and ends with ``SELFTEST PASS`` or a fatal ``SELFTEST FAIL``, which exits non-zero. It
takes about 2 s in Verilator after a 45 s build and 4 s in the simulator.

The seed-1 figures are the same in both simulators:

.. list-table::
   :header-rows: 1

   * - Run
     - Candidates
     - Largest abs(chi2) of exact tracks
     - Largest error against real arithmetic (bound)
     - Largest theta0, theta1 error
   * - seed 1, 500 tracks
     - 1,000
     - 44 LSB^2
     - 29.2 LSB^2 (84.6)
     - 2 and 3 units of 2^-8
   * - seeds 1 to 3, 1,000 tracks each
     - 6,000
     - 51 LSB^2
     - 33.8 LSB^2 (97.3)
     - 3 and 3 units of 2^-8

The seed-1 run walks 2,560,000 patterns against the closed form. The theta errors come from the
rounding of each step d_k by up to half a unit, so theta(x) can differ from the real fit by a few
units of 2^-8 even though the result fields are within one output unit.

To check that the self-test finds a wrong model, copies of the package with one change each were
run through it. The first row is the example to repeat: it rounds y0 down instead of to the nearest.

::

    sed 's/lrr_rnd(2 \* state.r\[i\] \* state.v\[i\], 8)/((2 * state.r[i] * state.v[i]) >>> 8)/' \
      model/lrr_model_pkg.sv > build/model/bad/lrr_model_pkg.sv

.. list-table::
   :header-rows: 1

   * - Change
     - Checks that fail
   * - y0 rounded down
     - golden vectors (278 errors)
   * - rnd() rounds a half down
     - golden vectors (47)
   * - H_i shifted by 23 instead of 24
     - golden vectors, outlier and signs
   * - T_kk subtracted in a flip
     - golden vectors, walk, outlier and signs, LANES 4 against 5
   * - flip computed from y after the column update
     - golden vectors (8, only where y wraps)
   * - y wrapped at 30 bits in a flip
     - golden vectors (27)
   * - lane start rounded up
     - golden vectors, LANES 4 against 5
   * - M_jj > M_MIN instead of M_jj >= M_MIN
     - none, because no test input has M_jj equal to 2^24
   * - theta(x) wrapped at 32 bits
     - none (see below)

A change of one LSB is found only by the golden vectors. The real-arithmetic checks have tolerances
of tens of LSB^2 and find only larger faults.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the following readings:

- theta(x) in the section "Selection" has no stored width. The model sums it exactly and applies
  rnd() and the clamps to the exact sum. A 32-bit sum would differ only where theta(x) leaves s32,
  which no input reached among 3,000 random vectors.
- The condition that ``abs(c0_i)`` and ``abs(c1_i)`` are below 8 is tested on the rounded value
  before it is stored (below 2^31 in units of 2^-28), so that it fits s32. A value of exactly -8
  is invalid.
- k equals 1/det within a relative 2^-24 when ``2 abs(K det - 2^(E+23)) <= 2^E``, bounds included.
- The full-set table has ``usable`` set. Usability is defined only for the drop-one sets.
- When no drop-one set is usable, the full-set pattern is taken and res_pass still compares its
  chi-square with CUT, so it can be 0.
- T'_ik for i < k uses G_i H_k as written, not G_k H_i, so the downdated table is not symmetric in
  its rounding.
- lrr_make_road returns E = 0 with K = 0 for a singular road.

What the model does not cover
-----------------------------

The model is a function of one candidate. It has no notion of cycles, pipelines, records, jobs or
banks, so it does not model latency, back-pressure, the order of results, res_event, res_road,
res_last or res_empty beats, or the CUT copy at the start of a run. It does not decode hit words or
straw IDs, does not read the macros and does not model the AHB slave or resets. ``lrr_resolve``
accepts any input and wraps as specified, so you should call ``lrr_candidate_valid`` yourself where
a test needs valid candidates. The claim of the specification that no stored value leaves its width
for valid inputs is not checked directly. It is covered only as far as the walk and golden checks
would show a wrap.
