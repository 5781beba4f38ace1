Yecla-LRR interface
===================

This document gives what you can see at the ports and registers of ``yecla_lrr``, fully enough to
verify the block from it. The arithmetic that produces a result is in the Yecla-LRR specification,
section "Arithmetic".

Ports
-----

Every port is synchronous to the clock named in its row. Inputs are sampled on the rising edge.
A transfer on a valid/ready interface happens in a cycle in which both are high. A source holds a
beat, valid included, until it is transferred.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - north
     - core clock, 75 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - hclk
     - in
     - 1
     -
     - south
     - AHB clock, 50 MHz, asynchronous to core_clk
   * - hresetn
     - in
     - 1
     - hclk
     - south
     - AHB reset, active low, released in step with hclk
   * - cand_valid, cand_ready
     - in, out
     - 1, 1
     - core_clk
     - west
     - candidate handshake
   * - cand_event
     - in
     - 4
     - core_clk
     - west
     - event number of the candidate
   * - cand_road
     - in
     - 8
     - core_clk
     - west
     - road ID, 0 to 255
   * - cand_hits
     - in
     - 72
     - core_clk
     - west
     - hit address of layer i in bits 9i+8 to 9i (address in the event's hit buffer)
   * - cand_last
     - in
     - 1
     - core_clk
     - west
     - last candidate of the event
   * - cand_empty
     - in
     - 1
     - core_clk
     - west
     - the event has no candidate; the beat carries no candidate and must have cand_last set
   * - hit_valid, hit_ready
     - in, out
     - 1, 1
     - core_clk
     - west
     - hit write handshake
   * - hit_event
     - in
     - 4
     - core_clk
     - west
     - event number of the hit
   * - hit_addr
     - in
     - 9
     - core_clk
     - west
     - hit address in the event's buffer
   * - hit_data
     - in
     - 32
     - core_clk
     - west
     - hit word (table "Hit word")
   * - hit_last
     - in
     - 1
     - core_clk
     - west
     - last hit of the event
   * - hit_empty
     - in
     - 1
     - core_clk
     - west
     - the event has no hit; the beat writes nothing and must have hit_last set
   * - res_valid, res_ready
     - out, in
     - 1, 1
     - core_clk
     - east
     - result handshake
   * - res_event, res_road
     - out
     - 4, 8
     - core_clk
     - east
     - event number and road of the candidate
   * - res_signs
     - out
     - 8
     - core_clk
     - east
     - bit i set when hit i is taken on its minus side (u = p - r)
   * - res_dropped
     - out
     - 4
     - core_clk
     - east
     - bit 3 set when a hit is dropped, bits 2 to 0 its layer
   * - res_offset
     - out
     - 16
     - core_clk
     - east
     - line position at z = 0, in position units
   * - res_slope
     - out
     - 16
     - core_clk
     - east
     - line slope, signed, in 1/16 position unit per z unit
   * - res_chi2
     - out
     - 24
     - core_clk
     - east
     - chi-square in units of 256 position units squared, clamped to 0 and 2^24 - 1
   * - res_pass
     - out
     - 1
     - core_clk
     - east
     - chi-square within CUT
   * - res_last, res_empty
     - out
     - 1, 1
     - core_clk
     - east
     - last result of the event; result beat of an event without candidates
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready
     - in
     - 1, 14, 2, 1, 3, 32, 1
     - hclk
     - south
     - AHB-Lite slave inputs
   * - hreadyout, hresp, hrdata
     - out
     - 1, 1, 32
     - hclk
     - south
     - AHB-Lite slave outputs
   * - scan_en, test_mode
     - in
     - 1, 1
     -
     - north
     - scan shift enable; test mode (bypasses the reset synchronizers); both 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 8, 8
     -
     - north
     - scan chain inputs and outputs

Word formats
------------

.. list-table:: Hit word (hit_data, hit store)
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - drift radius r, unsigned, in position units
   * - 15:10
     - reserved, stored and ignored
   * - 25:16
     - straw ID, 0 to 1,023
   * - 31:26
     - reserved, stored and ignored

.. list-table:: Wire position word (AHB 0x0000 + 4 x straw)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - wire position p, unsigned, in position units (512 units are about one straw)
   * - 31:16
     - reserved, stored and read back, ignored by the fit

.. list-table:: Road word (128 bits, slice n at AHB 0x1000 + 16 x road + 4 x n holds bits 32n+31 to 32n)
   :header-rows: 1

   * - Bits
     - Field
   * - 10i+6 to 10i (i = 0 to 7)
     - z_i, signed, the layer's position along the track in z units (derivative row a_i = (1, z_i))
   * - 10i+9 to 10i+7
     - w_i, unsigned weight, 0 masks the layer
   * - 103:80
     - K, unsigned mantissa of the covariance scale
   * - 108:104
     - E, exponent of the covariance scale; the scale is k = K x 2^-(E+23) = 1/det(A^T W A)
   * - 127:109
     - reserved, stored and ignored

Candidate and hit streams
-------------------------

Every event is sent on both streams, in the same order, with event numbers that count up by one
modulo 16. An event without hits is one beat with hit_empty and hit_last. An event without
candidates is one beat with cand_empty and cand_last.

Hits are written into one of two event buffers, each a 512-word hit store. A buffer is empty,
filling or closed. The write pointer selects the buffer that hits go into. The beat with hit_last
closes that buffer, records its event number and moves the write pointer to the other buffer.
hit_ready is low while the buffer under the write pointer is closed, so the stream waits until
that buffer is freed. It is also low in the cycle after a hit is written, so a hit store is written
at most every second cycle, because the kit gives no hot view of a write. Beyond these, it is low at a lead
of 3 (section "Event lead"), while the core is in reset and in the first core_clk cycle after it
leaves reset (section "Resets"), and high in every other cycle. The last write to an address within one event wins.

The hit stream never waits for the candidate stream. The hit source sends the hits of the next
events whether or not the candidates of earlier events have been taken, and only hit_ready holds it
back. A source that held its hits back for candidates could deadlock the block after a core reset
alone, because the candidate input then waits for a closed buffer.

cand_ready is high when the core runs (CTRL.run seen as 1 in the core_clk domain) and the candidate
input register, which holds one beat, is empty. An accepted beat waits in that register until the buffer under the
read pointer is closed, and it is then compared with that buffer (table below). A beat that matches
is taken once a record is free, while an older beat is dropped and an older buffer skipped at once.
A beat can also wait for hits that a core reset lost, or that the hit receiver discarded as the rest
of the event that a reset cut. The next buffer to close drops it as older, and if the hit source
stops first, the event lead drops it (section "Event lead"), so every accepted beat is taken or
dropped without further traffic on either stream.
The read pointer moves when a beat with cand_last or cand_empty is taken. A buffer is freed when
the fetch of the last candidate that read it has ended, or at once when a cand_empty beat is taken
for it. A cand_empty beat gives its res_empty beat once it is taken.

A hit buffer can therefore never be written and read at the same time, and the order of a hit
write and a candidate read of the same buffer is fixed: every hit of an event is written before any
candidate of that event is read.

Event numbers are compared as d = (cand_event - buffer event) modulo 16, read as a signed number from
-8 to 7:

.. list-table::
   :header-rows: 1

   * - d
     - Outcome
   * - 0
     - the candidate is taken
   * - -8 to -1
     - the beat (candidate or cand_empty) is older than the buffer. It is dropped, STATUS.dropped
       counts it, and no result is sent. The read pointer does not move, even on cand_last.
   * - 1 to 7
     - the buffer is older than the beat. The buffer is freed, the read pointer moves and
       STATUS.skipped counts the freed buffer. The beat stays in the input register and is compared
       with the next buffer once that is closed.

After the first event that follows a full reset, d is 0 for every beat in traffic without a core
reset. The other rows occur after a reset: a core reset empties both buffers and the input register,
and the hit receiver then discards the rest of the event that the reset cut, so the hit stream can
run up to three events further ahead of the candidate stream with each core reset alone.

Event lead
~~~~~~~~~~

The block keeps the two streams close enough for the four-bit event numbers to tell their events
apart, whatever the sequence of resets. It counts the events completed at its ports: each
transferred hit beat with hit_last, written or discarded, counts one for the hit stream, and each
transferred candidate beat with cand_last, cand_empty beats included, one for the candidate stream.
The lead is the hit count less the candidate count. It is held between -2 and 3 and acts as follows:

.. list-table::
   :header-rows: 1

   * - Lead
     - hit_ready
     - cand_ready
     - Beat in the input register
   * - 3
     - low
     - as above
     - dropped at once while the buffer under the read pointer is not closed. Once that buffer is
       closed, the beat is compared with it as above.
   * - 0 to 2
     - as above
     - as above
     - compared with its buffer as above. At a lead of 1 or 2, and at 0 for the last beat of its
       event, dropped in a cycle in which no buffer has closed since the last core reset and
       hit_valid is low.
   * - -1
     - as above
     - as above
     - compared with its buffer as above
   * - -2
     - as above
     - low, except while both buffers are closed and neither has been passed by the read pointer
     - compared with its buffer as above

At these leads the hit stream has completed the beat's event: the candidate stream has completed the
events before it, and its own event too when the beat is the last. With no buffer closed since the
core reset, that event's hits were lost in the reset or discarded after it, and a beat waits only
until the next buffer closes, so the block drops it early only once the hit source pauses. Such a
drop is counted in STATUS.dropped, gives no result, and leaves the read pointer where it is. With
both sources sending in every cycle it never happens, so the recovery bounds below hold as they
are.

A core reset alone and hresetn alone keep the lead. A full reset clears it, as at power-on, and both
sources must then start again from one event, because the block cannot tell a full reset from
power-on. A core reset and hresetn make a full reset when they overlap by at least one core_clk
cycle, and are separate when they lie four or more core_clk cycles apart, measured at the pins from
the release of the earlier to the assertion of the later. Keep them out of the band between, where
either can happen: each reaches the lead through its own synchronizer and path (Yecla-LRR
microarchitecture, section "Event buffers and event lead").

The block also measures the lead. In every cycle in which a beat waits in the input register and
the buffer under the read pointer is closed at a d of -3 to 4, the lead is set to m = n + e - d,
where n is 1 if the other buffer is closed and not yet passed by the read pointer, or if a beat with
hit_last is transferred in that cycle, and e is 1 if the beat in the input register is not the last
of its event. Both are 0 otherwise. An m above 3 is taken as 3 and one below -2 as -2. The lead is
thus measured at every comparison that the rules allow, whether the beat is then taken, dropped or
skips the buffer, or waits for a record.

Within the rules of this document m always equals the count, so the measurement changes nothing at
the ports, which behave cycle for cycle as in release 1.7, where the lead was only counted, until
the block drops a beat whose hits were lost or discarded because the hit source paused (above).
Release 1.7 kept such a beat until the next buffer closed. With the
lead right, the event of a beat in the input register lies between three events before and four
events after the event of the buffer that it is compared with, so d has the sign and value of the
true difference, and a candidate is taken only against the buffer that holds its own event. A beat
that the block drops without a closed buffer to compare it with is then older than every buffer
still to come. No hit beat is
turned away by the lead: hit_ready only stays low.

In traffic without a core reset after a full reset the lead stays between -1 and 3. Once the lead
is right, it reaches 3 in such traffic only while both buffers are closed, when hit_ready is low
anyway and a beat in the input register is older than both buffers. Every port then behaves exactly
as it would without the lead, except that a beat of the event discarded after the full reset is
dropped as soon as that event's hits are complete, if the hit source pauses then, rather than when
the next buffer closes.

Within the rules, after the last reset, once both sources send in every cycle, CTRL.run is 1 and
res_ready is high, at most four events are dropped or skipped before a candidate is taken again.
The first candidate that gives a result is accepted no later than 13 core_clk cycles after the
release of the last reset or, after hresetn, after the cycle in which the core sees CTRL.run = 1
again, whichever is later, with events of one beat (an event of one beat has one hit beat and one
candidate beat), 24 with events of up to two beats, and about 11 more for each further beat of an
event.

When the lead is wrong
^^^^^^^^^^^^^^^^^^^^^^

The lead can be wrong after an upset of one of its flip-flops, after a transfer that a source counts
and the block does not (section "Resets"), after a full reset that the sources do not follow, or
after a restart of the sources without one, as a core reset and hresetn in the band between a full
reset and separate resets (section "Event lead") can give. It can then take any
value. After an upset or a reset, the next measurement that finds an m of -2 to 3 puts it right, and
it stays right as long as the rules are kept. A measurement at a take always does, because d is 0
there. A measurement beyond -2 to 3, which only a wrong lead allows, sets the lead to the end of the
range, one or two off, and the correction waits for a later one. A transfer that the block does not
see leaves the buffers without that event, so the measurements read the lead one low until the
candidate stream has passed the lost event.

Until the lead is right, the block can drop candidate beats, those whose hits are still to come
included, skip buffers, and hold hit_ready or cand_ready low. It never takes a candidate against
another event's hits, so a wrong lead costs candidates but gives no wrong result.

The table gives the bounds with both sources sending in every cycle, CTRL.run at 1 and res_ready
high. Cycles are core_clk cycles, counted from the first cycle with the wrong lead or, where a reset
follows, from the release of the last reset or, after hresetn, from the cycle in which the core sees
CTRL.run = 1 again, whichever is later. Events are those dropped or skipped while the lead
is wrong. Only the first row is proved, and only to the depth given in the Yecla-LRR verification
plan, section "Event pairing". The other figures are the worst that the recovery bench saw in 32
runs, and the verification plan lists them as measured.

.. list-table::
   :header-rows: 1

   * - Cause
     - Events of one beat
     - Events of up to two beats
   * - Upset, no reset after it
     - right from cycle 9, at most 3 events
     - right from cycle 17, at most 4 events (measured; the proof finds a case of 16 cycles and
       leaves 17 undecided)
   * - Full reset that the sources do not follow, or a core reset during recovery
     - 14 cycles, at most 5 events
     - 22 cycles, at most 5 events
   * - Transfer that the block does not see
     - 29 cycles, at most 3 events
     - 35 cycles, at most 3 events

The first take after a core reset during recovery can come six events after the release.

Results
-------

Each taken candidate gives one result beat, and each taken cand_empty beat gives one beat with
res_empty, res_last and the event's res_event, all other fields 0. Results leave in the order in which candidates were
accepted. res_last copies cand_last. res_event and res_road copy the candidate's. res_valid, once
high, stays high until the result is transferred or a core reset drops it, and every result field
holds meanwhile.

A result's fields follow the section "Selection" of the specification. Latency to the cycle in
which a candidate's res_valid rises, counted from the later of its acceptance and the transfer of
its event's hit_last, is at most 400 core_clk cycles when res_ready is high and no earlier candidate
is in the block.

Registers
---------

The AHB-Lite slave accepts 32-bit transfers (hsize = 2) only, with aligned addresses. A transfer
with another size, an unaligned address, an address outside the table below, or a write to a
read-only register gets an ERROR response and changes nothing. IDLE and BUSY transfers get OKAY with no wait state.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x0000 - 0x0FFF
     - WIRE
     - RW
     - wire position of straw s at 0x0000 + 4s
   * - 0x1000 - 0x1FFF
     - ROAD
     - RW
     - road constants, slice n of road r at 0x1000 + 16r + 4n
   * - 0x2000
     - ID
     - R
     - 0x594C_5201
   * - 0x2004
     - CTRL
     - RW
     - bit 0 run; other bits read 0
   * - 0x2008
     - STATUS
     - R
     - bit 0 stopped, bit 1 core in reset, bits 15:8 dropped, bits 23:16 skipped; other bits read 0
   * - 0x200C
     - CUT
     - RW
     - bits 23:0 chi-square cut, in res_chi2 units; other bits read 0

The hclk domain sees the core's reset state through a synchronizer, so STATUS bit 1 and the rules
that depend on it follow a core reset one hclk edge after it asserts, and three after the core
leaves reset, two core_clk edges after core_rst_n rises (the fourth or fifth hclk edge after
core_rst_n rises, when it is driven from a core_clk register). A run = 1 write in the first hclk
cycle after hresetn gets ERROR, because STATUS.stopped reads 0 then. A WIRE, ROAD or CUT write,
which is decided in its address phase, gets ERROR in the first two. Reads and a write of run = 0
succeed.

STATUS.stopped is 1 when the core sees CTRL.run as 0 and holds no candidate, record, set or result.
It is 0 while the core is in reset and in the first hclk cycle after hresetn. After a core reset
with CTRL.run at 1, STATUS.stopped can read 1 for one hclk cycle after bit 1 falls, while the core's
copy of run restarts. STATUS.dropped and STATUS.skipped count modulo 256 from the last core reset.
They are not defined while STATUS bit 1 is set, for three hclk cycles after it falls, and for two
hclk cycles after hresetn, because the counters cross the clocks bit by bit and a reset clears them
at once.

Access rules
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - Condition
     - Response
   * - write WIRE, ROAD or CUT
     - CTRL.run is 0 and STATUS.stopped is 1
     - OKAY, no wait state
   * - write WIRE, ROAD or CUT
     - otherwise
     - ERROR, nothing written
   * - read WIRE or ROAD
     - always
     - OKAY after two wait states
   * - write CTRL with run = 0
     - core not in reset
     - OKAY at once; run is 0 from the next cycle. Poll STATUS.stopped.
   * - write CTRL with run = 1, run was 1
     - core not in reset
     - OKAY, no change
   * - write CTRL with run = 1, run was 0
     - STATUS.stopped is 1
     - run is set, and the transfer waits until the core has seen it (stopped falls)
   * - write CTRL with run = 1, run was 0
     - STATUS.stopped is 0
     - ERROR, nothing written (the core has not yet stopped)
   * - write CTRL
     - core in reset
     - ERROR, nothing written
   * - read ID, CTRL, STATUS, CUT
     - always
     - OKAY, no wait state

The core copies CUT only when its copy of CTRL.run rises, on a run = 1 write or after a core reset
with CTRL.run at 1, so a result uses the CUT that was in force when the core was started, except on
a start that an hresetn meets (section "Resets"). A write of 0 to CTRL.run stops new candidates from
being taken. Candidates already accepted are finished and their results sent before stopped rises.

Resets
------

core_rst_n is asserted asynchronously and released through a two-stage synchronizer on core_clk.
hresetn is applied directly to the AHB slave and the registers and is released in step with hclk.
Memory contents survive both resets, but not a scan shift (section "Scan"). Every register that
drives an SRAM's chip select, write enable, mask or address is reset synchronously by a copy of its
domain's reset whose assertion is synchronized to that domain's clock, so a reset cannot cut an SRAM
access short.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - core_rst_n
     - 8 core_clk cycles
     - empties both hit buffers, both pointers select buffer 0, frees the records, stops every set
       and drops every result not yet sent. cand_ready, hit_ready and res_valid are low during the
       reset. After it the hit receiver discards beats up to and including the first one with
       hit_last. The core's copy of CTRL.run restarts from the hclk domain's CTRL.run, and the core
       copies CUT when that copy rises. STATUS.dropped and STATUS.skipped restart at 0. The event lead
       is kept.
   * - hresetn
     - 4 hclk cycles
     - clears CTRL.run to 0 and CUT to 0, and ends any AHB transfer. The core sees run fall and
       stops taking candidates once the synchronizer passes it on; results of candidates already
       accepted are still sent. The event lead is kept.
   * - both together
     - 8 core_clk cycles and 4 hclk cycles, overlapping by at least one core_clk cycle
     - as both rows above, and clears the event lead. Both sources must start again from one event.
       If they go on instead, the lead is wrong until the block measures it again (section "Event
       lead").

The event lead is cleared at a core_clk edge and holds no defined value before its first clear, so
power-on must be a full reset, with core_clk running. hresetn alone clears CTRL.run, and while run
is 0 no candidate is accepted. If the lead is 3 or both buffers are closed, hit_ready therefore
stays low until CTRL.run is written to 1 again.

During hresetn the slave drives hreadyout high and hresp OKAY, as AHB-Lite requires, and the master
is expected to share hresetn, so that no transfer is started into a slave in reset. An AHB transfer
in the first hclk cycle after hresetn rises is taken. The synchronized copy of hresetn that clears
the SRAM selects is released together with hresetn, so that transfer reaches the macros.

A core reset withdraws cand_ready, hit_ready and res_valid asynchronously, without a transfer, so
that no port takes a beat into logic in reset. A neighbour that is not reset with the core must
therefore sample them only in its own clock domain's timing, as for any reset of another domain.
Drive core_rst_n from a register on core_clk, so that it falls early in a cycle. The withdrawal
still takes longer than a core_clk cycle at the slow corner (Yecla-LRR integration guide, section
"Port budgets"), so the three signals can read high at the first core_clk edge after core_rst_n
falls. A source must not count a beat as transferred at that edge, nor a sink take a result there.
A source that does, or a reset that falls just before an edge, can leave the lead counting a
transfer that the block did not take, or the lead's flip-flops with a mix of their old and new
values. The lead is then wrong until the block measures it again (section
"Event lead"), and candidates can be lost until then.

Every core reset, power-up included, makes the hit receiver discard the hit stream up to and
including the first beat with hit_last, because the block cannot tell whether the hit source was in
the middle of an event. A source that starts from reset together with the core therefore begins
with one event without hits (a hit_empty beat), and the candidate stream with the matching
cand_empty beat. That cand_empty beat is then older than the first closed buffer and is dropped
(STATUS.dropped counts it). After a core reset alone, in mid-traffic, both streams simply go on.

A candidate or hit beat in the first core_clk cycle after the core leaves reset is not taken,
because cand_ready and hit_ready rise only once the synchronized reset has been released and, for
cand_ready, the run copy is 1.

A geometry write whose data phase is cut by hresetn may leave its own word undefined. Every other
word survives. Candidates accepted on a start whose CUT copy (section "Registers") an hresetn meets
within three core_clk cycles may use either CUT value.

Scan
----

In functional use scan_en and test_mode are 0. With test_mode at 1 the reset synchronizers are
bypassed, so core_rst_n and hresetn act directly, and core_rst_n clears the event lead as it clears
every other core_clk register. With scan_en at 1 every flip-flop, the event lead's included, shifts
from scan_in[n] to scan_out[n] along eight chains, on both clocks driven in phase at 25 MHz. Hold
core_rst_n and hresetn high during shift, because both reach flip-flops of the chains through their
asynchronous resets. Shifting writes the SRAMs at random addresses, so write the wire positions and
road words again after any scan operation.
