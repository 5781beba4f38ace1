Clock gating census
===================

Release 1.3 of Yecla-LRR draws 162.5 mW in the sign-off's workload run (``test=workload,seed=1``,
mode func, corner tt_025C_1v80). Most of its registers hold their value through an enable, and most
of those are already behind the RTL's instantiated gates. The new synthesis infers sdlclkp_4 gates
below them, each for 5 to 8 bits that share an enable. The estimate of their saving at the end of
this record was written before the first layout with them, so that you can hold that layout's
sign-off against it.

All figures come from the census script (flow/power_census.py), run on release 1.3's sign-off
folder and on the synthesized netlist of commit 8293b3f (MD5 sum 48aba5708c146e5c3fe877bb7c035a49),
before any layout of it.

Release 1.3 power
-----------------

Each instance of the sign-off's power table is put in a row by its name. Registers and named cells
take the unit of their name. Every other cell takes the unit of the first register it feeds, as in the
cell counts by unit. Tree buffers (``clock_*``), port buffers (``input*``, ``output*``), the SRAM
macros and the fill, tap and diode cells have rows of their own. Each cell is then put in a group.
Tree buffers, the instantiated gates and their copies (``...u_cell_N``) are clock. Flip-flops and
latches are sequential, the SRAMs are macro, and all else is combinational. Figures are in mW, except
leakage, which is in uW.

.. list-table::
   :header-rows: 1

   * - Row
     - Cells
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Internal
     - Switching
     - Leakage (uW)
     - Total
   * - input
     - 794
     - 0.00
     - 0.70
     - 0.03
     - 0.00
     - 0.70
     - 0.02
     - 0.00
     - 0.73
   * - u_fetch
     - 3,392
     - 0.11
     - 2.61
     - 0.05
     - 0.00
     - 2.73
     - 0.05
     - 0.02
     - 2.78
   * - u_setup
     - 64,624
     - 17.92
     - 28.27
     - 18.26
     - 0.00
     - 40.93
     - 23.53
     - 0.29
     - 64.45
   * - u_lane[0]
     - 6,950
     - 1.25
     - 2.64
     - 3.05
     - 0.00
     - 3.63
     - 3.31
     - 0.03
     - 6.94
   * - u_lane[1]
     - 6,383
     - 1.34
     - 2.59
     - 3.15
     - 0.00
     - 3.70
     - 3.37
     - 0.02
     - 7.07
   * - u_lane[2]
     - 6,101
     - 1.41
     - 2.55
     - 3.29
     - 0.00
     - 3.78
     - 3.47
     - 0.02
     - 7.24
   * - u_lane[3]
     - 5,928
     - 1.43
     - 2.57
     - 2.99
     - 0.00
     - 3.73
     - 3.25
     - 0.02
     - 6.99
   * - u_merge
     - 10,527
     - 0.95
     - 1.06
     - 0.26
     - 0.00
     - 1.95
     - 0.32
     - 0.05
     - 2.28
   * - u_ahb
     - 1,115
     - 0.00
     - 0.44
     - 0.01
     - 0.00
     - 0.44
     - 0.01
     - 0.01
     - 0.44
   * - u_config
     - 344
     - 0.02
     - 0.10
     - 0.01
     - 0.00
     - 0.13
     - 0.01
     - 0.00
     - 0.13
   * - top
     - 1,728
     - 0.00
     - 0.00
     - 0.06
     - 0.00
     - 0.01
     - 0.05
     - 0.01
     - 0.06
   * - clock tree
     - 474
     - 12.43
     - 0.00
     - 0.00
     - 0.00
     - 4.07
     - 8.36
     - 0.00
     - 12.43
   * - port buffers
     - 293
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - SRAM macros
     - 8
     - 0.00
     - 0.00
     - 0.00
     - 10.96
     - 10.85
     - 0.00
     - 108.97
     - 10.96
   * - fill, taps, diodes
     - 521,405
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - total
     - 630,066
     - 36.87
     - 43.52
     - 31.15
     - 10.96
     - 76.64
     - 45.75
     - 109.44
     - 122.50

The setup unit takes 64.5 mW, more than half of the cells' power, and 17.9 mW of it is in the copies of
its two instantiated gates, which drive its leaf nets. The lanes take 7 mW each, and the trees'
buffers 12.4 mW.

The sign-off gives these figures:

::

    162.5 mW on the run test=workload,seed=1, mode func, corner tt_025C_1v80

.. list-table::
   :header-rows: 1

   * - Column
     - Sign-off (mW)
     - Census (mW)
     - Difference (mW)
   * - clock
     - 36.87
     - 36.87
     - 0.00
   * - sequential
     - 43.52
     - 43.52
     - 0.00
   * - combinational
     - 31.15
     - 31.15
     - 0.00
   * - macro
     - 50.96
     - 10.96
     - 40.00
   * - internal
     - 76.64
     - 76.64
     - 0.00
   * - switching
     - 45.75
     - 45.75
     - 0.00
   * - leakage
     - 0.11
     - 0.11
     - 0.00
   * - total
     - 162.50
     - 122.50
     - 40.00

The clock, sequential and combinational columns agree to the microwatt. The sign-off's clock session
lists its groups (16,312 instances as registers, 3,248 with a clock on an output), and each instance
falls in the same group there as here. So register clock pins count as sequential in both, and the
switching of a leaf net counts with the tree buffer or gate copy that drives it. The macro column
and the total differ by exactly 40.00 mW. The sign-off limits (section power) add 5 mW to each of the
eight SRAMs for the static drop analysis, and that allowance goes into the sign-off's macro and total
figures but not into its instance table or its internal, switching and leakage figures:

::

    # static IR assumes 5 mW in each SRAM macro
    macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
    macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

The SRAMs' own Liberty power in the workload is 10.96 mW.

Registers of release 1.3
------------------------

In the synthesized netlist a register named ``...$_DFFE_...`` holds its value through an enable, and
one named ``...$_DFF_...`` loads on every edge of its clock. The 11 ``$_SDFF_PP1_`` registers of the
AHB unit have a synchronous set and no enable, so they count as loading every cycle. A register is
behind an instantiated gate when the net at its CLK pin is driven by an sdlclkp named ``...u_cell``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Hold through an enable
     - Of these, behind a gate
     - Load every cycle
     - Of these, behind a gate
   * - input
     - 216
     - 0
     - 8
     - 0
   * - u_fetch
     - 766
     - 0
     - 275
     - 181
   * - u_setup
     - 7,116
     - 7,083
     - 3,029
     - 2,982
   * - u_lane[0] to u_lane[3], each
     - 590
     - 590
     - 9
     - 9
   * - u_merge
     - 1,426
     - 1,212
     - 762
     - 753
   * - u_ahb
     - 12
     - 0
     - 205
     - 0
   * - u_config
     - 0
     - 0
     - 90
     - 49
   * - top
     - 0
     - 0
     - 2
     - 0
   * - total
     - 11,896
     - 10,655
     - 4,407
     - 4,001

Of the 16,303 registers, 11,896 hold through an enable, and 10,655 of those are behind a gate that
passes the clock whenever any register below it loads. Each one still has its own enable
multiplexer.

Inferred gates
--------------

The new netlist has 1,092 sdlclkp_4 gates that are not named ``...u_cell``. Gates that share one GATE
net form one enable group. Each gate counts with the unit of most of its registers. The top-level
synthesis names 11 of them ``clockgate$_900`` to ``clockgate$_910``, and they clock the candidate
head registers of u_cand_in, with the port cand_valid itself as their enable. The cell counts by unit
list those 11 in top.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Gated bits
     - Enable groups
     - Groups of 5 to 8 bits
     - 9 to 32
     - 33 to 128
     - 129 to 256
     - 257 to 936
     - Gates with 5 bits
     - 6 bits
     - 7 bits
     - 8 bits
   * - input
     - 11
     - 86
     - 1
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - 2
     - 9
   * - u_setup
     - 899
     - 7,091
     - 65
     - 2
     - 17
     - 42
     - 2
     - 2
     - 2
     - 3
     - 89
     - 805
   * - u_merge
     - 182
     - 1,422
     - 13
     - 1
     - 4
     - 6
     - 1
     - 1
     - 1
     - 0
     - 31
     - 150
   * - total
     - 1,092
     - 8,599
     - 79
     - 3
     - 21
     - 49
     - 3
     - 3
     - 3
     - 3
     - 122
     - 964

Every gate clocks 5 to 8 bits, and 964 of them clock 8. The widest groups have 744 and 936 bits in
the setup unit and 577 in the merge unit. All but two of the setup unit's gates take their clock from
u_setup.u_work_gate. In the merge unit 81 gates are below u_merge.u_work_gate, 73 below
u_merge.u_bank_gate and 28 on core_clk.

Load fractions in the workload
------------------------------

The workload was run on the new netlist at gate level in the simulator, with the kit's cell models
(functional, no delays) and the kit's SRAM models with their per-access messages turned off. The
sequential tables start at random, as in the sign-off's gate-level runs. A monitor generated from the
netlist counts the rising edges of each gate's CLK and GCLK nets through references into the bench.
A GCLK edge comes exactly in a cycle whose rising CLK edge found GATE at 1, as long as the test
enable SCE stays low, and none of the gates' SCE nets rose during the run. Counting the gated clock
avoids a race with the registers that load on the same edge. Runs stopped at 20 and 100 us came
first. The full run ended as follows:

::

    [419483.0 ns] workload: 82 candidates accepted back to back
    FIGURE candidate_cycles 337.0
    [596372.0 ns] workload: 124 results checked, 0 against track truth, 0 as an allowed alternative, 0 errors
    BENCH PASS

The load fraction of a gate is its GCLK edges over its CLK edges. Each gate is weighted by its bits
in the mean and in the distribution, whose columns are counts of bits.

.. list-table::
   :header-rows: 1

   * - Gates
     - Gates
     - Bits
     - Mean load
     - Below 0.01
     - 0.01 to 0.05
     - 0.05 to 0.1
     - 0.1 to 0.2
     - 0.2 to 0.5
     - 0.5 to 1
   * - inferred, input
     - 11
     - 86
     - 0.951
     - 0
     - 0
     - 0
     - 0
     - 0
     - 86
   * - inferred, u_setup
     - 899
     - 7,091
     - 0.073
     - 2,632
     - 2,098
     - 512
     - 0
     - 1,849
     - 0
   * - inferred, u_merge
     - 182
     - 1,422
     - 0.433
     - 205
     - 83
     - 116
     - 0
     - 441
     - 577
   * - inferred, total
     - 1,092
     - 8,599
     - 0.141
     - 2,837
     - 2,181
     - 628
     - 0
     - 2,290
     - 663
   * - instantiated, u_fetch
     - 16
     - 181
     - 0.006
     - 109
     - 72
     - 0
     - 0
     - 0
     - 0
   * - instantiated, u_setup
     - 2
     - 2,984
     - 0.646
     - 0
     - 936
     - 0
     - 0
     - 0
     - 2,048
   * - instantiated, u_lane[0] to u_lane[3], each
     - 1
     - 599
     - 0.883
     - 0
     - 0
     - 0
     - 0
     - 0
     - 599
   * - instantiated, u_merge
     - 2
     - 753
     - 0.028
     - 0
     - 753
     - 0
     - 0
     - 0
     - 0
   * - instantiated, u_config
     - 3
     - 49
     - 0.000
     - 49
     - 0
     - 0
     - 0
     - 0
     - 0
   * - instantiated, total
     - 27
     - 6,363
     - 0.639
     - 158
     - 1,761
     - 0
     - 0
     - 0
     - 4,444

For an instantiated gate only the registers on its own GCLK net count. Those behind an inferred gate
count with that gate. u_setup.u_work_gate passes 92.9% of the core_clk edges, and the inferred gates
below it pass 7.3% of those, so the setup registers that they clock load in about 7% of the cycles
where release 1.3 clocked them in 93%. The input unit's gates pass 95% of the edges, because
cand_valid is high for most of the workload.

Estimate before layout
----------------------

Cells come from the cell counts by unit of release 1.3 and of the new synthesis. Power is taken
from the Liberty of tt_025C_1v80, the corner of the sign-off's power run, with the edge rates of the
gate-level run above.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, release 1.3
     - Cells, new
     - Change
     - Area, release 1.3 (um2)
     - Area, new (um2)
   * - input
     - 583
     - 594
     - +11
     - 7,432
     - 7,583
   * - u_fetch
     - 2,339
     - 2,202
     - -137
     - 30,379
     - 30,041
   * - u_setup
     - 55,517
     - 51,278
     - -4,239
     - 538,284
     - 506,739
   * - u_lane[0] to u_lane[3]
     - 21,457
     - 21,092
     - -365
     - 180,590
     - 182,978
   * - u_merge
     - 9,191
     - 5,975
     - -3,216
     - 89,482
     - 74,732
   * - u_ahb, u_config
     - 425
     - 430
     - +5
     - 7,287
     - 7,349
   * - top
     - 233
     - 246
     - +13
     - 1,640
     - 1,967
   * - total
     - 89,745
     - 81,817
     - -7,928
     - 855,094
     - 811,389

The counts put each inferred gate in the unit of its name, so the 11 input gates appear in top. The
new block is also synthesized unit by unit, so not all of the change comes from the gates. The lanes,
whose registers are unchanged, moved by 365 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Bits
     - Mean load
     - Clock pins (mW)
     - Multiplexers (mW)
     - Gates (mW)
     - Saving (mW)
   * - input
     - 11
     - 86
     - 0.951
     - 0.013
     - 0.000
     - 0.063
     - -0.051
   * - u_setup
     - 899
     - 7,091
     - 0.073
     - 18.234
     - 0.363
     - 1.993
     - 16.604
   * - u_merge
     - 182
     - 1,422
     - 0.433
     - 0.829
     - 0.011
     - 0.105
     - 0.735
   * - total
     - 1,092
     - 8,599
     - 0.141
     - 19.076
     - 0.375
     - 2.162
     - 17.289

Each gated register saves the internal power of its CLK pin in the edges that its gate now stops,
plus the sign-off's power of its enable multiplexer. Each gate costs its CLK pin's internal power on
every edge of its clock, its GCLK power on each passed edge, its GATE pin's power on each rise of the
enable, and its leakage. The estimate rests on these assumptions, which you should check against the
layout's sign-off:

* Pin energies are read at a clock slew of 0.1 ns, and each register has the cell it has in release
  1.3's routed layout (sdfxtp after the scan swap).
* The enable multiplexer is the cell that feeds the register's output back to its D input within
  three levels in release 1.3's routed netlist (a22o for 5,510 bits, nand2 or inv for most of the
  rest). It is found for 8,573 of the 8,599 bits. Where it was built from more than one cell, only
  that cell is counted.
* The tree is left as it is. The switching of the gated leaf nets' pin capacitance would save another
  1.84 mW. Their wire capacitance, the copies that the tree builder may make of the new gates and the
  extra gate pins on the tree are not counted.
* The rest of the block stays at its release 1.3 power.

The sign-off's own internal power of the 7,077 gated setup registers that keep their names is
20.25 mW in release 1.3, and the estimate takes 18.23 mW of it as clock pin power that no longer
toggles. On these assumptions the sign-off's power falls by about 17.3 mW, from 162.5 mW to about
145 mW. Almost all of that comes from the setup unit. The input unit's gates cost 0.05 mW more than
they save, because they pass 95% of the edges.

Unchecked
---------

* The sign-off's workload run of release 1.3 accepted 101 candidates back to back and checked 147
  results in 694,711 ns. The same test and seed here accept 82 and check 124 in 596,372 ns, both on
  the new netlist and on the RTL, so the rates here are from a different draw of the same workload.
  The cause was not traced.
* The new netlist's equivalence with the RTL was not checked here. The passing gate-level bench is the
  only functional evidence.
* 21 gated registers (14 in u_setup and 7 in u_merge) have no name in release 1.3's routed netlist,
  so their clock pins use the synthesized cell. For 26 bits no multiplexer was found, and none is
  counted.
* In the new netlist 136 of the gated registers still have a cell within three levels that feeds their
  output back to their input. Their multiplexer is counted as gone.
* Glitch power is not counted, as in the sign-off.
