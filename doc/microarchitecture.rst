Yecla-LRR microarchitecture
===========================

The block is one flat level. Each unit is a module in rtl/, and this document gives the signals
between units so that each can be built and tested on its own. All of them are in the core_clk
domain except where a row names hclk. Packed arrays hold element n in bits (n+1)W-1 to nW.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
   * - Input
     - lrr_cand_in, lrr_hit_rx, lrr_event_buffers, lrr_event_lead
     - candidate input register and event compare, hit write stream, event buffer ownership, event
       lead
   * - Fetch
     - lrr_fetch
     - reads eight hit words, eight wire positions and the road word into one of two records
   * - Setup
     - lrr_setup
     - road part, full-set and drop-one tables, lane start states, parameter steps, fill and read
       banks, four pipelined multipliers and a divider
   * - Lanes
     - lrr_lane (LANES copies)
     - Gray-code walk, one flip per cycle, best pattern of each set
   * - Merge
     - lrr_merge
     - best over lanes and sets, cut, parameters, job order, result stream
   * - Configuration
     - lrr_ahb_slave, lrr_config
     - AHB-Lite slave, registers, geometry port 0, crossings
   * - Wrappers
     - lrr_sram_512x32, lrr_sram_256x32, lrr_clock_gate, lrr_sync, lrr_reset_sync
     - macros and kit cells

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Contents
   * - lrr_sram_512x32
     - clk0, csb0, web0, wmask0[3:0], addr0[8:0], din0[31:0], dout0[31:0], clk1, csb1, addr1[8:0],
       dout1[31:0]
     - one sky130_sram_2kbyte_1rw1r_32x512_8 named u_macro
   * - lrr_sram_256x32
     - as above with addr0[7:0] and addr1[7:0]
     - one sky130_sram_1kbyte_1rw1r_32x256_8 named u_macro
   * - lrr_clock_gate
     - clk, enable, test_enable, gated_clk
     - one sky130_fd_sc_hd__sdlclkp_1 named u_cell (GATE = enable, SCE = test_enable)
   * - lrr_sync
     - clk, rst_n, d, q
     - two flip-flops, reset to 0 by rst_n
   * - lrr_reset_sync
     - clk, rst_n, test_mode, rst_n_out
     - two flip-flops asserted asynchronously by rst_n and released on clk; rst_n_out is rst_n
       itself when test_mode is 1

Event buffers and event lead
----------------------------

lrr_event_buffers owns the two hit buffers. A buffer closes on the hit event's last beat and records
its event number, is released when the read pointer leaves it (a take of the event's last beat, or
a skip), and is freed once the fetches that read it have ended. A released buffer that still drains
its fetches can be neither written nor read.

lrr_cand_in holds one candidate beat (the head) and compares it with the buffer under the read
pointer while that buffer is closed and not released. The distance is the head event less the
buffer event, modulo 16, read as signed. A distance of 0 is a take once a record, and for a
candidate the fetch engine, is free. A negative distance drops the head and a positive one skips the
buffer. The head is also dropped while read_closed is low in two cases (the forced drop): while
hits_held is high, and while head_passed and none_closed are high and hit_valid is low.
lrr_event_lead raises head_passed while the head is valid and the lead is at least 1, or at least 0
for the last beat of its event, so the hit stream has completed the head's event. lrr_event_buffers
sets none_closed at a core reset and clears it when a buffer closes. With no buffer closed since the
reset, the head's buffer was emptied by the reset or never written, because the hit receiver
discarded its event. The next buffer to close would drop the head as older, so this drop waits for
the hit source to pause, and a lead set wrong by an upset drops no beat through it while hits
arrive in every cycle. Because a closed read buffer decides by its own event, the forced drop never falls in the
cycle of a take or a skip. cand_ready is run_core, an empty head and cands_held low.

lrr_event_lead counts the lead, hit events less candidate events completed at the ports, in a
three-bit two's complement register (lead) with the valid range -2 to 3. The codes -4 and -3 are
unused and act as -2, which they leave at the next edge. The next value is, by priority:

.. list-table::
   :header-rows: 1

   * - Condition
     - Next lead
   * - clear_n low (asynchronous)
     - 0
   * - head_valid, read_closed and distance within -3 to 4
     - (next_closed or hit_done) + (1 if head_last is 0) - distance, held within -2 to 3
   * - hit_done and not cand_done
     - lead + 1
   * - cand_done and not hit_done, lead above -2
     - lead - 1
   * - otherwise
     - lead

In the last three rows an unused code counts as -2. hit_done is hit_valid, hit_ready and hit_last
together at the ports, and cand_done the same for the candidate stream. The second row is the measurement. It takes the lead from the buffers and the
head: the hit stream has completed the read buffer's event and, if next_closed or hit_done, the one
after it, and the candidate stream has completed the events before the head's and the head's own if
head_last is set.

hresetn enters core_clk through u_ahb_reset, an lrr_reset_sync, as core_rst_n does through
u_core_reset at the top level. The register full_reset_n, which has no reset, loads core_reset_n or
the synchronized hresetn, so it falls only at an edge at which both synchronized resets are
asserted. A synchronizer asserts as soon as its pin's assertion reaches it and holds the reset for
the first two edges after its pin's release reaches it. The lead is therefore cleared only if the
later reset's assertion reaches its synchronizer before the second edge after the earlier reset's
release reaches its own, and that edge comes one to two cycles after the release, by the phase of
core_clk. With s the spacing at the pins, from the release of the earlier reset to the assertion of
the later, and the paths from pin to synchronizer bounded at 20.0 ns (1.5 cycles) for hresetn and
6.0 ns (0.45 cycle) for core_rst_n (constraints/func.sdc), the lead is cleared at every phase and
delay when s is below one cycle minus the later reset's bound, and kept when s is at least two
cycles plus the earlier reset's bound:

.. list-table::
   :header-rows: 1

   * - Earlier reset
     - Always cleared
     - Always kept
   * - hresetn
     - s below 0.55 cycle
     - s of 3.5 cycles or more
   * - core_rst_n
     - s below -0.5 cycle (an overlap of more than half a cycle)
     - s of 2.45 cycles or more

The interface widens this band to an overlap of one cycle and a spacing of four cycles, which leaves
margin for the first synchronizer stage and full_reset_n to resolve near its ends. clear_n is
full_reset_n, or core_reset_n in test mode. The lead, full_reset_n and the two synchronizer
flip-flops are on the scan chains.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - head_valid
     - candidate input to lead
     - 1
     - the head holds a beat (core_busy of the candidate input)
   * - head_last
     - candidate input to lead
     - 1
     - the head beat has cand_last (take_last)
   * - distance
     - candidate input to lead
     - 4
     - head event less read_event, modulo 16, signed; meaningful while head_valid and read_closed
   * - read_closed
     - buffers to candidate input and lead
     - 1
     - the buffer under read_pointer is closed and not released
   * - next_closed
     - buffers to lead
     - 1
     - the other buffer is closed and not released, so it holds the event after the read buffer's
   * - hits_held
     - lead to hit receiver and candidate input
     - 1
     - the lead is 3. hit_ready is low, and the head is dropped while read_closed is low.
   * - cands_held
     - lead to candidate input
     - 1
     - the lead is -2 or an unused code, and read_closed and next_closed are not both high.
       cand_ready is low.

The lead also reads hit_valid, hit_ready, hit_last, cand_valid, cand_ready and cand_last at the
ports, core_reset_n, hresetn and test_mode. hits_held and cands_held come from registers alone, so
neither ready output depends combinationally on an input port.

Record, fetch to setup
----------------------

Fetch holds two records and presents the oldest one that setup has not released.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - rec_road_valid
     - fetch to setup
     - 1
     - rec_road_word, rec_event, rec_road, rec_last and rec_empty of the presented record are valid
       and hold until rec_release
   * - rec_valid
     - fetch to setup
     - 1
     - the whole record is valid (rec_radius and rec_position too); never before rec_road_valid
   * - rec_empty
     - fetch to setup
     - 1
     - the record is the token of an accepted cand_empty beat; it carries no hits, and rec_valid
       rises with rec_road_valid
   * - rec_event, rec_road, rec_last
     - fetch to setup
     - 4, 8, 1
     - the candidate's event, road and cand_last
   * - rec_road_word
     - fetch to setup
     - 128
     - the road word as stored
   * - rec_radius
     - fetch to setup
     - 8 x 10
     - r_i, hit word bits 9:0
   * - rec_position
     - fetch to setup
     - 8 x 16
     - p_i, wire word bits 15:0
   * - rec_release
     - setup to fetch
     - 1
     - one-cycle pulse; setup no longer needs the presented record

Setup releases a candidate's record once it has built the table of drop-one set 7, and an empty
token at once after pushing its job.

Jobs, setup to merge
--------------------

Setup pushes one job for each record, for a candidate once its reference P is formed and for an
empty token at once, so the merge sends results in record order. The merge queues up to four jobs
and pops the head when it writes the head's result.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - job_push
     - setup to merge
     - 1
     - one-cycle pulse, pushes the job below
   * - job_ready
     - merge to setup
     - 1
     - the merge can take a job this cycle
   * - job_event, job_road, job_last, job_empty
     - setup to merge
     - 4, 8, 1, 1
     - copied from the record
   * - job_reference
     - setup to merge
     - 16
     - P of the candidate, 0 for an empty token

Sets, setup to lanes and merge
------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - table_read
     - setup to lanes
     - 36 x 26
     - read bank, entry T_ik (i <= k) at index 8i - i(i-1)/2 + (k - i)
   * - table_fill
     - setup to lanes
     - 36 x 26
     - fill bank, the table of the next set, valid in the cycle of set_switch
   * - set_switch
     - setup to lanes and merge
     - 1
     - one-cycle pulse. At its edge the read bank loads the fill bank, each lane loads its start
       state and the set information, and the merge closes the set that was walked.
   * - set_next_valid
     - setup to lanes and merge
     - 1
     - with set_switch: a new set starts. Without it the lanes go idle.
   * - set_next_index
     - setup to lanes and merge
     - 4
     - with set_switch: 0 for the full set, 1 + j for drop-one set j
   * - start_y
     - setup to lanes
     - LANES x 8 x 31
     - y_i of each lane's first pattern, valid with set_switch
   * - start_chi2
     - setup to lanes
     - LANES x 35
     - chi-square of each lane's first pattern, valid with set_switch
   * - set_usable
     - setup to merge
     - 1
     - with set_switch: the new set is usable
   * - set_theta
     - setup to merge
     - 2 x 32
     - with set_switch: theta0(0), theta1(0) of the new set
   * - set_steps
     - setup to merge
     - 8 x 2 x 32
     - with set_switch: d0_k, d1_k of the new set, element 2k + n
   * - lane_done
     - lanes to setup
     - LANES
     - the lane has visited the last pattern of its share, or is idle
   * - lane_best_chi2, lane_best_signs
     - lanes to merge
     - LANES x 35, LANES x 8
     - the lane's best chi-square and its pattern as a hit mask, valid while lane_done is high
   * - merge_hold
     - merge to setup
     - 1
     - setup must not raise set_switch in this cycle

Setup raises set_switch when every lane_done is high, merge_hold is low, and either the next set
can be handed over or the walked set is a candidate's last (drop-one set 7). The next set can be
handed over once its table and start states are complete and, for a full set, once the candidate's
job is queued, because setup releases the record before the last set is walked.

A switch that closes a candidate's last set does not wait for the next candidate's job. The queue
can be full of empty jobs queued behind the walked candidate's job, and they leave only after its
result, which that switch releases. Such a switch has set_next_valid low, the lanes go idle, and the
next full set follows in a switch of its own once its job is queued.

The merge raises merge_hold while the walked set is drop-one set 7 and the result register is
occupied, the queue is empty or an empty job heads it. The candidate's result is then written in
the cycle it is formed.

Core status and configuration
-----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - run_core
     - configuration to input
     - 1
     - CTRL.run synchronized into core_clk
   * - cut_core
     - configuration to merge
     - 24
     - CUT copied when run_core rises
   * - core_busy
     - input, fetch, setup, merge to configuration
     - 1 each
     - the unit holds a candidate, record, set, job or result
   * - dropped_gray, skipped_gray
     - input to configuration
     - 8, 8
     - Gray-coded counts for STATUS, synchronized bit by bit into hclk
