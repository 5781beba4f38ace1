Trial synthesis and sizing
==========================

The first synthesis of the whole block at four lanes (RTL of commits e74eeee to fc33b5d, the
project's synthesis script at ss_100C_1v60) gave 152,287 cells and 19,065 registers, four times
the architecture's 36,000. The synthesis estimate missed the clock by 0.57 ns, on a path from the
fetch hand-over into the road-part sums of setup.

::

    [FLOW-040] 152287 cells, 19065 of them registers, area 3195523.1; the clock of 13.33 ns is
    missed by 0.57 ns, by an estimate of the layout

Setup alone held about 95,000 cells: eight 36 x 30 multipliers of about 3,600 cells each, a
start-state unit of 6,600 cells, about 11,000 flip-flops with as many enable multiplexers, and
dedicated road-part units. The lanes came to about 5,400 cells each and the merge to 9,000.

Diagnosis: the arithmetic of the specification is exact to its widths, so the products are wider
than the architecture's 18 x 18, but eight multipliers were more than the schedule needs. The
full-set build has about 150 products and a drop-one build about 80, so four multipliers cover a
drop-one set in 27 steps, within the 32-cycle walk of a set at four lanes.

Fix: setup was rebuilt around four shared multipliers in a fixed schedule, with the road part
streamed through one pipeline, one reciprocal divided just before its set, the full-set T kept in
one ring per multiplier and start states summed only over each lane's first-pattern hits. The unit
bench compared every set with the reference model bit for bit after each step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup cells (synthesized alone, LANES = 4)
     - 96,665
     - 51,665
   * - block cells
     - 152,287
     - 88,822
   * - full set switched in after rec_valid
     - 31 cycles
     - 43 cycles
   * - latency (bench)
     - 381 cycles
     - 395 cycles
   * - sustained rate (bench)
     - 320 cycles
     - 337 cycles

LANES stays at 4: five lanes would add about 8,700 cells for a latency of about 333 cycles. Not
tried: synthesis-inferred clock gating, which removed a further 10,000 cells from setup alone in a
trial, because the scan stitch and the equivalence run do not handle inferred gates yet.
