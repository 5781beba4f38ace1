RTL freeze
==========

Release 2.2
-----------

The RTL is frozen again at commit 5187480, which release 2.2 builds. The freeze of a03ac40 was lifted
for one fault alone, found by a test that now fails on the 2.1 RTL (the setup and merge bench,
Yecla-LRR verification plan). While the result sink held a result, a candidate finished its last
set, three empty jobs filled the merge's queue behind its job, and the next candidate's job was
refused. The switch that would close the last set also handed over the next full set, which waited
for that job, so the queue never drained and the block stopped for good.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 5187480
     - the switch that closes a candidate's last set is made without waiting for the next full
       set's job, with set_next_valid low, and the full set follows in a switch of its own once its
       job is queued

Synthesis builds the 2.2 RTL into 80,445 cells and 16,310 flip-flops (the trial build of the 2.2
flow inputs) against 79,225 and 16,310 for 2.1. By the unit counts of the release run the setup
unit grew by 613 cells to 49,418. Synthesis draws every unit anew after a change of the text, so the
other units moved too (lanes +604, merge +163, fetch -146, top level -21, AHB slave and
configuration +6, input units +1).

Release 2.1
-----------

The RTL is frozen again at commit a03ac40, which release 2.1 builds. The freeze of fc376d1 was lifted
for one fault alone, found by a test that now fails on the 2.0 RTL (the stop after a core reset
bench, Yecla-LRR verification plan): a candidate whose hits a core reset lost waited in the input
register until more traffic came, so a stop never completed.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 91d93dc
     - the event lead tells the candidate input when the hit stream has completed the head's event
       (head_passed), and the input drops such a head while the read buffer is not closed
   * - a03ac40
     - that drop limited to the time before any buffer has closed since the core reset (none_closed in
       lrr_event_buffers) and to cycles with hit_valid low, so that an upset of the lead costs no
       more events than in release 2.0

Synthesis at high effort builds the 2.1 RTL into 79,225 cells and 17,429 registers (the trial build
of the 2.1 flow inputs), against 79,659 and 17,428 for 2.0. The input units come to 638 cells against
656, and synthesis draws every unit anew after a change of the text, so the other units moved too
(setup +186, fetch +162, merge -296, lanes -485, AHB slave and configuration -6, top level +23).

Release 2.0
-----------

The RTL is frozen again at commit fc376d1, the last change to rtl/, which release 2.0 builds. The
freeze of 6712aed was lifted for the event lead alone, in two commits, each naming the design review
rows that call for it:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Design review
   * - 97cdfc6
     - release 1.7's event lead patch taken into rtl/ (lrr_event_lead, and its ports on lrr_cand_in,
       lrr_hit_rx and the top level)
     - E1 to E19
   * - fc376d1
     - the lead measured at every compare and held within -2 to 3, the unused codes read as -2, the
       candidate hold released while both buffers wait, the forced drop limited to a head whose
       buffer is not closed, and the hresetn synchronizer with the test bypass
     - E8, E14, E20 to E22, E25, E27, E30

After it an RTL change again needs a reason from a report, a review or a failing test.

Synthesis at high effort (commit ab523f6) builds the 2.0 RTL into these cells. The placed netlist is
build/flow/6_place.v, after scan swap, global placement, scan stitch and the scan enable tree.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized cells
     - Placed cells
     - Registers
   * - input (u_cand_in, u_event_buffers, u_event_lead, u_hit_rx)
     - 656
     - 784
     - 230
   * - fetch
     - 2,223
     - 3,118
     - 1,057
   * - setup
     - 48,619
     - 54,483
     - 11,046
   * - lanes (four)
     - 21,464
     - 24,582
     - 2,400
   * - merge
     - 6,045
     - 6,448
     - 2,372
   * - AHB slave and configuration
     - 420
     - 1,500
     - 310
   * - top level
     - 232
     - 61,158
     - 13
   * - total
     - 79,659
     - 152,073
     - 17,428

The lead's own unit, u_event_lead, holds 63 cells and 6 registers. The outline is release 1.6's,
unchanged.

First freeze
------------

The RTL was frozen at commit 6712aed, the last change to rtl/. After it an RTL change needs a reason
from a report, a review or a failing test. Every figure below comes from that RTL.

Synthesized and placed cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cells count with the unit of the first register they feed (flow/unit_counts.py). The synthesized
netlist is build/flow/synth/yecla_lrr.v, the placed one build/flow/6_place.v after scan swap,
global placement, scan stitch and the scan enable tree. The placed top level holds the tap cells,
the port and scan enable buffers, the lockup latch and the chain-end gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized cells
     - Placed cells
     - Registers
   * - input (u_cand_in, u_event_buffers, u_hit_rx)
     - 583
     - 688
     - 224
   * - fetch
     - 2,339
     - 3,224
     - 1,057
   * - setup
     - 55,517
     - 61,514
     - 10,147
   * - lanes (four)
     - 21,457
     - 24,293
     - 2,400
   * - merge
     - 9,191
     - 9,917
     - 2,190
   * - AHB slave and configuration
     - 425
     - 1,525
     - 310
   * - top level
     - 233
     - 61,144
     - 2
   * - total
     - 89,745
     - 162,305
     - 16,330

The sign-off counts 109,222 placed cells without taps and fill on the first routed layout, with
1.081 mm2 of cell area.

Outline
~~~~~~~

The floorplan stage derives the core from the synthesized area at 48% utilization:

::

    Die derivation
      flip-flops to scan                      16303
      synthesized cells                      855094 um2
      tree and repair buffers, 15%           128264 um2
      scan flip-flops over plain ones        101993 um2
      taps                                    73496 um2
      macros                                1901004 um2
      core at 48% utilization               6374690 um2
      core                                  3096.72 x 2056.32 um
      die                                   3116.96 x 2078.08 um, ratio 1.500

The core is (0.855 + 0.128 + 0.102 + 0.073 + 1.901) / 0.48 = 6.37 mm2, and its width is the square
root of 1.5 times that, rounded to the site and row grid. The die adds a 10 um margin on each side.
The first routed layout measured 48.0% utilization (cells 1.081 mm2 and macros 1.901 mm2 over the
6.37 mm2 core), so the allowances held.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 3,116.96 x 2,078.08 um (6.477 mm2), ratio 1.500, long side east-west
   * - core
     - 3,096.72 x 2,056.32 um (6.368 mm2)
   * - macro area
     - 1.901 mm2 (eight macros)
   * - standard-cell area, routed
     - 1.081 mm2
   * - utilization, routed
     - 48.0%
