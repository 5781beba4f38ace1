Yecla-LRR checks beside the sign-off
====================================

The sign-off command times the layout, simulates the testbench and runs the decks, but it does not
trace scan chains, look for unknown values after reset, read the slew at each pin of a clock tree,
follow clock wires layer by layer, ask whether the constraints carry the aging derate, time the
SRAM reads hot, show that every clock gate's enable is timed against the gate's own clock, or
measure how far each register lies from a spare cell cluster. The project checks these eight
properties with scripts of its own in ``checks/``.
Each one is a make target, prints its progress as it runs, and exits non-zero on a miss, on a
missing input and on anything it cannot parse. Output goes to ``build/checks/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Property
     - Reads
     - Time
   * - check-scan-shift
     - every chain shifts a pattern at 25 MHz with both clocks in phase
     - stitched netlist, scan stitch log
     - 5 s
   * - check-reset-x
     - no control output is unknown after both resets from an unknown state
     - RTL, synthesized netlist
     - 2 s
   * - check-clock-slew
     - no clock tree pin has a slew over 0.5 ns, at three corners in two modes
     - layout, constraints
     - 2.5 min
   * - check-clock-trunks
     - trunk nets on met4 and met5 under their non-default rule, leaf nets on met1 to met3, no other
       net on met5
     - routed DEF
     - seconds
   * - check-aging
     - the derates that the sign-off reads, at three corners in two modes
     - layout, constraints
     - 1 min
   * - check-face-hot
     - face register slack with every SRAM read 13 times slower than its typical view
     - layout, constraints
     - 20 s
   * - report-gate-enable
     - no negative setup or hold slack at the enable of any clock gate, at three corners in two
       modes
     - layout, constraints
     - six timer sessions
   * - check-spare-cells
     - every register within 200 um of a spare cell cluster, every spare cell within 60 um of its
       cluster's position
     - routed DEF, cell LEF
     - 2 s

Run the first six with ``make checks``. The gate enable and spare cell checks run with the project
checks of ``make signoff``, and on their own with ``make report-gate-enable`` and ``make
check-spare-cells``. None of them rebuilds the flow, so you run ``make place`` (or the route stage)
first, and a check stops with a message naming the file that it misses.

Scan shift
----------

``checks/scan_shift.py`` writes a testbench and a file list, the simulator runs them, and the same
script judges the output. The testbench holds test_mode and scan_en at 1 and both resets released,
and drives core_clk and hclk from one 25 MHz clock. Each cycle it sets scan_in on the falling edge
and samples scan_out just before the rising edge. Chain n receives a one, then 4 + n zeros, then
0011 repeated, so that every chain carries a pattern of its own. The run lasts the longest stitched
chain plus 160 cycles.

Cells run from the kit's functional models, with a unit delay on flip-flop outputs so that a flop
behind a clock gate or a clock buffer never sees its neighbour's new value. The sdlclkp gates and
the dlxtn lockup latch are the kit's latch models. A gate passes the clock in shift only through its
test enable (SCE), which the scan stage (``flow/scan_swap.tcl``) connects to scan_en on every gate,
those that synthesis inferred as well as the RTL's. The SRAMs are empty boxes, because shift never
reads them. Every flip-flop starts unknown, so the first known bit at scan_out is the walking one,
and its cycle is the chain length. The check then compares every later bit with the pattern.

A chain passes when its length lies within the range that the scan stitch log reports, and every
compared bit matches. The lengths must add up to the stitched flip-flop count, which must also be
the number of scan flip-flops in the netlist, and the netlist must hold as many dlxtn latches as the
log reports lockup latches. Spare flip-flops (named spare_*) are counted apart: they stand off the
chains, and each must have its scan enable on a spare tie cell's low output. ``SCAN_NETLIST`` selects
the netlist. It defaults to
the routed netlist once that exists, and to ``build/flow/6_place.v`` before.

Capture is not simulated, so a fault in the scan mux's functional input or in the test_mode reset
bypass stays hidden, and the unit delay shows no hold problem between flip-flops.

Two bad inputs show that the check sees a broken chain. ``make check-scan-shift-bad`` swaps the scan
data nets of two flip-flops. ``make check-scan-shift-gate-bad`` runs ``checks/scan_shift.py
tie-gate``, which follows the gated clock of each inferred gate, in netlist order, through the tree
buffers to the stitched scan flip-flops, and ties the test enable of the first gate with such
flip-flops behind it to 0, as synthesis leaves it. That gate then stays closed in shift, its
flip-flops hold, and a chain must fail.
``make check-scan-shift-spare-bad`` puts the scan enable of the first spare flip-flop on scan_en, and
the check must fail on it before any simulation.

Control outputs after reset
---------------------------

``checks/reset_x.py`` writes a four-state testbench, which runs twice: on the RTL and on the
synthesized netlist (``RESET_NETLIST``, default ``build/flow/synth/yecla_lrr.v``), with the kit's
cell and SRAM models. Both clocks run at their functional periods with a 3.1 ns offset, scan_en and
test_mode are 0, and every input is idle (valids low, res_ready low, AHB IDLE with hready high).
Both resets leave the unknown start together and are held for their minimum lengths from the
Yecla-LRR interface (section "Resets"): 8 core_clk edges and 4 hclk edges. hresetn is released
just after an hclk edge and core_rst_n between edges.

From the release on, cand_ready, hit_ready, res_valid and scan_out are sampled before every
core_clk edge, and hreadyout and hresp before every hclk edge, for 100 core_clk cycles. Any X or Z
fails the run. res_ready is held low, so a result flag without a reset keeps its unknown value
instead of being cleared by the handshake.

The check does not cover the values during reset or the data outputs. It runs on the RTL and the
synthesized netlist by default. In the stitched netlists each chain's end is gated with scan_en, so
scan_out is 0 in the functional mode (``make check-reset-x-netlist RESET_NETLIST=build/flow/6_place.v``
passes on the placed netlist of commit 1506b65).

Clock pin slew
--------------

``checks/clock_slew.tcl`` runs in one OpenROAD session for each mode and corner, as the sign-off
does. The session reads the cell and SRAM views of the corner, the layout and its parasitics, sets
SIGNOFF_CORNER, SIGNOFF_ROLE and SIGNOFF_MODE, and sources the mode's SDC. The script then walks
each clock from its port through buffers, inverters, muxes and the clock pin of each gate, down to
the register, latch and macro pins, and reads the worst slew of every pin on the way, inputs and
outputs. The timer marks only the sinks as clock pins, which is why the script walks the tree
itself. A pin over 0.5 ns fails. Each summary line also gives the margin of the worst pin against
0.5 ns, which you compare with the trees' design target of 0.45 ns (0.05 ns of margin).

The layout is the routed DEF once it exists (``build/flow/8_route.def``), else the placed DEF. With
``CHECK_SPEF_DIR`` set to a folder of ``CORNER.spef`` files, such as the sign-off's ``parasitics``
folder, the wires come from extraction. Without it they are estimated from the placement. ``make
signoff`` runs the sign-off command first and then every project check with the parasitics that the
sign-off extracted at each corner, because the estimate reads the wide trunk wires light: on the
layout of commit ce9f42e the worst clock slew at ss_100C_1v60 was 0.490 ns estimated (on a rib
with 52 leaf drivers) and 0.498 ns extracted (on the west half net of core_clk, which read
0.392 ns estimated). A loaded
net that the SPEF leaves without parasitics, wholly or in part, stops the session, since the timer
would otherwise guess its wires. The same holds for the derate and hot read checks, which load the
layout the same way. The report of each session, ``build/checks/clock_slew/MODE.CORNER.rpt``, lists
every pin with its cell and slew, worst first. The enable pins of the clock gates and the scan_en
tree are not clock pins and are not read, and the slews are the timer's, without crosstalk.

Clock trunks and leaves
-----------------------

``checks/clock_trunks.py`` reads the routed DEF with the technology, cell and SRAM LEFs. It follows
each clock from its port, and a net that reaches at least one register, latch or macro clock pin, or
the CLK pin of a clock gate that synthesis inferred, is a leaf, while every other clock net belongs
to the trunk. An inferred gate stands beside its registers, whereas the RTL's gates (``u_cell``) and
their copies stand on the ribs as leaf drivers, so a net that feeds only those still belongs to the
trunk. Antenna diodes are no sinks. A trunk net must name a non-default rule whose met4 and met5
width and spacing are twice the LEF minimum (0.6 um and 3.2 um), and every wire of it on met4 or
met5 must be drawn at that width: a wire that the DEF tapers to the default width fails, except a
met4 taper within 8 um of a pin of the net, where the router narrows the trunk onto the pin, which
counts as pin access. A trunk wire on met1 to met3 is accepted only as pin access, within 8 um of a
pin of the net (a cell pin or the port), and listed with its length and the pin. Every other trunk
wire below met4 fails. A leaf net may have wires on met1 to met3 only, except a step onto met4
within 8 um of an SRAM clock pin, which is counted.

The met5 trunk is then measured as drawn at its full width, with the line ends extended by half
the width as in the DEF, against every met5 supply strap of the DEF's special nets and every met5
wire of another trunk net. Each gap must be at least the rule's met5 spacing (3.2 um). A layout
with a met5 trunk but no met5 strap fails, since the spacing can't be measured.

The report ``build/checks/clock_trunks.rpt`` gives every clock net with its wire length by layer and
its pin-access length, followed by each of its wires and vias, the pieces at pins marked with the
pin. Until the routed DEF exists, the check fails with "no routed database". It reads only geometry,
not the router's own record of rule violations.

The check keeps a ``--guides`` mode that judges routing guides in place of wires. The flow no longer
runs it, because the trunk is laid as fixed wiring before global routing and the global router
routes no trunk net (see Trunk wiring in the specification).

The route stage runs the check once, on its final wiring, and writes ``reports/clock_trunks.rpt``.
The trunk check must pass at this first reading, and the stage stops on any failing net, as it does
when the check does not run. The check of the final layout in ``make signoff`` reads the same
geometry again.

The check also reads every other net of the routed layout: met5 carries only the supply straps and
the clock trunk, so a signal net with wire or a via on met5 fails.

The bad inputs are ``tests/cases/clock_trunks_bad.def`` (a 201 um trunk wire on met2 and a leaf wire
on met4), ``tests/cases/clock_trunks_close.def`` (a met5 strap 1.4 um from the met5 trunk) and
``tests/cases/clock_trunks_signal_met5.def`` (a signal net with 20 um of met5) and
``tests/cases/clock_trunks_nested_leaf_met4.def`` (the leaf net from a gate copy to a nested inferred
gate on met4). The check passes ``tests/cases/clock_trunks_good.def``, which holds a strap and a 1.5
um pin-access step, and ``tests/cases/clock_trunks_gate_on_rib.def``, in which an inferred gate fed by
a rib driver is a leaf driver on a met4 rib, which the check before the rule for such gates failed.

Derates
-------

``checks/aging.tcl`` loads the layout as the slew check does and wraps set_timing_derate before the
SDC is sourced, so that each derate is recorded, with its later settings replacing earlier ones as
in the timer, and then applied. After the SDC it compares what was set with the specification:

.. list-table::
   :header-rows: 1

   * - Derate
     - Slow corner
     - Typical and fast corners
   * - cell delay, early and late
     - 0.95, 1.1025
     - 0.95, 1.05
   * - net delay, early and late
     - 0.95, 1.05
     - 0.95, 1.05
   * - SRAM cell delay, early and late
     - 0.855, 1.21275
     - 0.855, 1.155

A macro's derate counts when it is set on its master or on every instance of it, and both SRAM
masters must be placed. A derate with an empty object list stops the check, because the timer would
apply it to the whole design. Derates on checks and on clock or data paths alone are recorded but
not judged.

Hot SRAM reads
--------------

``checks/face_hot.tcl`` times the functional mode at ss_100C_1v60. For each SRAM it sets the delay
of every clk1 to dout1 arc to 13 times the arc's delay in the typical view, the ratio of the kit's
older 32x256 macro between its 100 C and typical views. The SDC's macro derate of 1.21275 still
applies on top, so the check is conservative. It follows each dout1 pin through buffers and
inverters, past antenna diodes, to the face registers and reports the worst setup slack among them, which must not be
negative. Logic other than buffers in front of a face register fails the check too.

On the placed layout the clocks stay ideal (``CHECK_CLOCKS=ideal``), since there is no tree yet.
Once the routed DEF exists they are propagated. The report also holds the worst read path in full.

Clock gate enables
------------------

Synthesis infers clock gates (sky130_fd_sc_hd__sdlclkp_4) in the setup and merge units, as the
Yecla-LRR specification describes in "Inferred clock gates". ``checks/gate_enable.tcl`` loads the
layout as the slew check does, in one session for each of the func and shift modes at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95. It sorts every sdlclkp instance by its name into two classes, the
inferred gates (``clockgate$_N``, with a further ``_N`` on the clock stage's copies) and the RTL's
gates (``u_cell`` and its copies ``u_cell_N``). For each gate it reads the worst setup and hold
check at the GATE pin, which must be against a clock that reaches the gate's own CLK pin. As in the
derate and hot read checks, the clocks stay ideal on the placed layout.

Each session prints one line for each class with its gate count and its worst setup and hold slack,
and the pin of each. A session fails on any of these:

- a negative setup or hold slack in either class,
- a GATE pin without timing, because its gate's CLK pin has no clock, it has no setup or hold check,
  or it is checked against another clock,
- a class with no gate, or with no timed enable,
- an sdlclkp instance that fits neither name.

The report of each session, ``build/checks/gate_enable/MODE.CORNER.rpt``, lists every timed enable
with its setup and hold slack, class and clock, worst setup first.

The figures below come from the release 1.5 run (commit 764551b), on the sign-off's parasitics. The
worst inferred enables are u_merge.clockgate$_4 for setup and clockgate$_901 on the candidate input
for hold, at every corner. On release 1.4.1 they were 1.794 ns of setup at ss and 0.146 ns of hold
at ff, with the gates fed from leaf drivers.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Inferred gates, setup (ns)
     - Inferred gates, hold (ns)
     - RTL's gates, setup (ns)
     - RTL's gates, hold (ns)
   * - func, ss_100C_1v60
     - 1.931
     - 0.467
     - 3.006
     - 1.020
   * - func, tt_025C_1v80
     - 4.110
     - 0.299
     - 7.963
     - 0.557
   * - func, ff_n40C_1v95
     - 4.869
     - 0.169
     - 9.786
     - 0.344
   * - shift, ss_100C_1v60
     - 25.298
     - 0.467
     - 26.164
     - 1.020
   * - shift, tt_025C_1v80
     - 27.477
     - 0.299
     - 27.804
     - 0.557
   * - shift, ff_n40C_1v95
     - 28.236
     - 0.169
     - 28.367
     - 0.344

The bad input is ``tests/cases/gate_enable_bad.sdc``, the functional constraints with a setup
uncertainty of 40 ns, three core_clk periods, on the CLK pins of the inferred gates. Every inferred
enable then misses setup while every other endpoint keeps its margin. ``make
report-gate-enable-bad`` runs the check with it in the functional mode at ss_100C_1v60, writes to
``build/checks/gate_enable_bad`` and passes only when the inferred class fails with a negative worst
setup slack (``FAIL inferred func ss_100C_1v60: ... setup worst -``).

Spare cell clusters
-------------------

``checks/spare_cells.py`` reads the components of the routed DEF (``build/flow/8_route.def``) and
the cell sizes of the kit's merged LEF (``--lef`` takes several files). Every spare cell is named
``spare_xNNyNN_ROLE``, in which ``xNNyNN`` gives the column and row of its cluster in the spare
grid, with two digits or more each, and ROLE names the cell's function (inv, nand2, mux2, flop,
rflop, clkbuf, tie0 and so on). The cells that share the prefix ``spare_xNNyNN`` form one cluster,
whose position is the centre of the bounding box of their outlines. A register is a sky130_fd_sc_hd
flip-flop, any master with ``df`` after the library prefix (dfxtp, dfrtp, sdfxtp, sdfrtp, edfxtp,
sedfxtp, dfbbp and the others), that is not a spare. Its position is the centre of its outline.
Distances are Manhattan distances in um, taken from the DEF's database units and the LEF sizes, with
width and height swapped for the turned orientations (E, W, FE and FW).

The check fails on any of these:

- a register more than 200 um from its nearest cluster,
- a spare cell whose centre lies more than 60 um from its cluster's position,
- a component whose name begins with ``spare_`` but does not follow the pattern,
- a spare cell or register that is unplaced, or whose master is in none of the LEFs,
- a DEF with no cluster or no register,
- a DEF that cannot be read, which includes a missing UNITS line and a COMPONENTS section that is
  cut short or holds another count than its header.

Other macros that are missing from the LEFs, such as the SRAMs, are skipped. The DEF is read as a
stream and only up to the end of its COMPONENTS section, and the clusters are sorted into tiles of
200 um, which each register searches in rings outward from its own.

The check prints the spare cells by master, then the register count with the largest and the mean
distance to the nearest cluster, naming the farthest register and its cluster. It lists the first
20 failing registers, worst first, and the count of the rest. Its last line begins with ``spare
cells:``. The report ``build/checks/spare_cells.rpt`` holds the same lines, and in addition every
cluster with its position, cell count and farthest cell, the registers counted in 50 um bands of
distance, and every failing register.

The check also reads the NETS section, where the DEF has one, and lists the spares that a fix uses by
cluster and role: a spare is used when any of its pins lies on a net other than its own cluster's
ties (``spare_xNNyNN_tie``). That list is a report, not a pass or fail.

``make check-spare-cells-bad`` first runs the check on ``tests/cases/spare_cells_near.def``, which
must pass. Its register u_lane3.hold_q[5] lies exactly 200 um from its nearest cluster, and it holds
two spare flip-flops, a latch and an SRAM, none of which counts as a register. The bad input,
``tests/cases/spare_cells_far.def``, is the same pair of clusters on a die of 800 by 400 um with that
register moved 250 um from both, and the check must fail with ``FAIL register``.

Metal-only fix splice
---------------------

``flow/fix_splice.py`` joins the nets that the fix stage routed to the patched routed DEF, and is the
stage's check that nothing else moved. It compares the patched DEF with the release's routed DEF
(``8_route.def``): every section before and after NETS must be equal byte for byte, which holds the
cells, their places, the pins and the supply wiring, and every net that the stage did not touch must
keep its text, pins and wiring. A new net must be among the touched ones, and a touched net with two
pins or more must come back routed. It prints the nets kept, the new and the rerouted nets, and the
wire of the touched nets and of all signal nets before and after, and fails with ``FAIL`` on any
difference. ``make check-fix-splice-bad`` runs it on ``tests/cases/fix_splice_start.def``, first with
``fix_splice_patched.def``, which must pass, then with ``fix_splice_moved.def``, in which the wire of
a net that the fix did not touch has moved, and it must fail with ``FAIL net kept changed``.

Hand-off pins
-------------

Four more checks compare the hand-off views of ``make handoff`` with each other and with the
layout. Run them with ``make check-views`` after ``make handoff``, and their bad inputs with ``make
check-views-bad``. The timing check writes its reports to ``build/checks/view_timing``.

``checks/view_pins.py`` reads the abstract ``yecla_lrr.lef``, the routed DEF, the hand-off netlist
and the pin order file ``flow/pin_order.txt``. The netlist's ports, bit by bit, must be exactly the
signal pins of the abstract, those of the DEF and the names in the order file. In both views, every
pin must have one shape, on the side and layer that the order file gives it, and the pins of a side
sorted by their centre must come in the order of the file (south to north on the west and east
sides, west to east on the north and south sides). The abstract and the DEF must give each pin the
same rectangle and the die the same outline.

The check also reads the supply pins and the obstructions of the abstract. VDD and VSS must be on
met5 only, and met1 to met5 must each be obstructed. The top joins the supply straps on met5 from
the block edge, so no met5 obstruction may overlap a strap, while both ends of every met5 wire of
the routed DEF (the clock trunks) must lie under one. ``flow/handoff.tcl`` writes the abstract with
whole-die obstructions and then cuts the met5 one into the bands between the straps.

The bad input is ``tests/cases/pin_order_swapped.txt``, the pin order with hit_ready and hit_valid
swapped, against which the west side of both views fails.

Timing views
------------

``checks/view_timing.tcl`` runs in OpenSTA, twice for each corner. The first session times the
flat block, the hand-off netlist with its SPEF, at the corner's cell library. The second times a
wrapper module that holds the block as its timing view, ``yecla_lrr_slow.lib`` or
``yecla_lrr_fast.lib``, and compares. Both read the functional constraints that the hand-off wrote
for that corner, ``yecla_lrr_func_CORNER.sdc``, without the port budgets, the clock uncertainty and
the driving cells. Each port is instead given a delay of 0 against its own clock, so that the slack
reads the setup and hold constraint of an input and the latest and earliest clock to output of an
output, at a load of 0.020 pF.

The flat session keeps every exception and derate of the constraints, with the clocks propagated.
The wrapper keeps only what applies at the block's boundary: the clocks, loads, case analysis, the
derates on the whole design and the exceptions between clocks and ports. The view's checks already
hold the block's derates, while its delay arcs carry none, as for any library cell, so the top's
derates apply to them. The top must therefore time the view with the corner's derates, as it times
its own cells. The wrapper's clocks are propagated too, because with ideal clocks the timer takes
the block's own clock tree delay off the view's checks.

Every figure must agree within 50 ps. The view holds each arc as a table over clock slew, data slew
and output load, and the flat run falls between its points. The worst difference seen was 26 ps.
The layout tool times the inputs of a gate that carry one signal as switching together, and the
sign-off's timer, like this check, times them one by one. Written that way, the slow view of the
release 1.3 candidate (commit 6ed6f2e) gave hrdata[1] an earliest clock to output 97 ps before the
flat block's and failed this check, so the views are now written with those inputs timed one by one.
A port that is untimed in one run must be untimed in the other. At the slow corner the flat block is
timed a second time with the late cell derates divided by the aging factor 1.05. Wherever that fresh
run and the aged one differ by more than 0.1 ns, the view must lie nearer to the aged run, and at
least one figure must be judged so.

Figures set by a crossing are listed but not compared. The chain head behind scan_in[0] is an hclk
flip-flop, and on the fix's layout hresetn's worst setup path is its bounded crossing into the
event lead's core_clk synchronizer. Both crossing bounds ignore clock latency, which the view holds
inside its arcs. The check finds such inputs itself, as those whose worst setup path, the one with
the least slack over every path group, ends on the other clock.

The bad input is a slow view that the target writes from ``tests/cases/func_no_aging.sdc``, whose
late cell derate is 1.05. Its setup and hold constraints follow the fresh run, so it fails with
``FAIL aging``.

GDS and abstract
----------------

``checks/view_gds.py`` runs in Python with the KLayout module and reads the top cell of the GDS. Its
boundary (235/4) must be the abstract's outline and hold every shape of the cell. Every pin
rectangle of the abstract must be a pin shape (datatype 16) on its layer, with a label of the pin's
name (datatype 5) inside, and the GDS may hold no other pin shape or label. The comparison is exact
to the 1 nm grid.

The bad input is a copy of the abstract with cand_valid moved by one met3 track, which the script
writes itself. The check then finds no GDS pin shape for it and one GDS pin that is not in the
abstract.

Supply netlist
--------------

``checks/view_supply.py`` reads the netlist with supply pins ``yecla_lrr_supply.v``, the hand-off
netlist ``yecla_lrr.v``, the routed DEF, and the cell and SRAM LEFs. The LEFs give the pins of each
cell, and a pin whose USE is POWER or GROUND counts as a supply pin. Each file is streamed once, and
on the 620,989 components of release 1.5 the check takes about 10 s.

The supply netlist must contain each component of the DEF that has devices, with the same cell, and
nothing else. Taps, decaps, antenna diodes, spare cells and the SRAM macros count as such
components. The kit's fill cells (sky130_fd_sc_hd__fill_1, _2, _4 and _8) contain no devices, so
they are left out, and a fill cell in the supply netlist fails. The hand-off netlist must hold the
same instances and can hold the fill cells too.

Each signal pin must be on the same net in both netlists and in the NETS section of the DEF, bit by
bit on the SRAM buses. A pin that no DEF net lists must be unconnected in both netlists. The ports
that the DEF nets list must be the ports of the netlists, each on the net of its own name. Names are
compared in the DEF's form, in which the brackets of an escaped Verilog name carry a backslash
(the Verilog name ``\u_ahb.geometry_addr0[0]`` is ``u_ahb.geometry_addr0\[0\]`` in the DEF).

Each supply pin that the LEF gives a cell must be present in the supply netlist and on the net of the
table below. A missing pin, a pin on the other supply or on a signal net, and a supply pin in the
hand-off netlist all fail. The SPECIALNETS section of the DEF must contain exactly the nets VDD and
VSS, each with exactly the patterns of its row (``( PIN VDD ) ( * VPWR ) ( * VPB ) ( * vccd1 )``),
and the supply netlist must have VDD and VSS as inout ports.

.. list-table::
   :header-rows: 1

   * - Net
     - Port
     - Standard cell pins
     - SRAM pins
   * - VDD
     - VDD
     - VPWR, VPB
     - vccd1
   * - VSS
     - VSS
     - VGND, VNB
     - vssd1

The check stops on a missing or unreadable input, on a construct that it does not read (an assign, a
constant, a positional connection or a second module), on an empty section or one whose entry count
differs from its header, and on a cell without a LEF.

The bad input is a copy of the supply netlist that the script writes itself (``break``), with the
VNB pin of the first cell that has one moved onto VDD. The check then fails with ``FAIL supply
pins``.

Bad inputs
----------

Each check has a target that runs it on a bad input and passes only when the check fails with the
expected finding. Run them all with ``make checks-bad`` and ``make check-views-bad``.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Expected finding
   * - check-scan-shift-bad
     - the stitched netlist with the scan data nets of two flip-flops swapped, written by the script
     - ``FAIL chain``
   * - check-scan-shift-gate-bad
     - the stitched netlist with the test enable of the first inferred gate that has chained
       flip-flops behind it tied to 0, written by the script
     - ``FAIL chain``
   * - check-scan-shift-spare-bad
     - the stitched netlist with the first spare flip-flop's scan enable on scan_en, written by the
       script
     - ``FAIL spare flip-flop``
   * - check-reset-x-bad
     - the synthesized netlist with the flip-flop behind res_valid made a plain one, written by the
       script
     - ``FAIL res_valid is x``
   * - check-clock-slew-bad
     - ``tests/cases/clock_slew_bad.def``: one clkbuf_1 for 48 flip-flops on a 900 um ring
     - ``FAIL core_clk``
   * - check-clock-trunks-bad
     - ``tests/cases/clock_trunks_bad.def``: a trunk wire on met2 and a leaf wire on met4 (the clean
       ``clock_trunks_good.def`` must pass first)
     - ``FAIL core_clk trunk``
   * - check-clock-trunks-bad
     - ``tests/cases/clock_trunks_close.def``: a met5 strap 1.4 um from the met5 trunk
     - ``FAIL met5 trunk``
   * - check-clock-trunks-bad
     - ``tests/cases/clock_trunks_signal_met5.def``: a signal net with 20 um of wire on met5
     - ``FAIL signal net``
   * - check-clock-trunks-bad
     - ``tests/cases/clock_trunks_nested_leaf_met4.def``: the net from a gate copy to a nested inferred
       gate on met4 (``clock_trunks_gate_on_rib.def``, with an inferred gate on a rib, must pass first)
     - ``FAIL core_clk leaf nested_1``
   * - check-spare-cells-bad
     - ``tests/cases/spare_cells_far.def``: a register 250 um from both of its two spare clusters
       (``spare_cells_near.def``, with a register at exactly 200 um, must pass first)
     - ``FAIL register``
   * - check-fix-splice-bad
     - ``tests/cases/fix_splice_moved.def``: a net outside the fix with its wire moved
       (``fix_splice_patched.def`` must pass first)
     - ``FAIL net kept changed``
   * - check-aging-bad
     - ``tests/cases/func_no_aging.sdc``: the functional SDC with a late cell derate of 1.05 at every
       corner
     - late cell derate 1.05, expected 1.1025
   * - check-face-hot-bad
     - ``tests/cases/func_single_cycle_read.sdc``: the functional SDC without the two-cycle read
     - ``FAIL u_``, a negative face register slack
   * - report-gate-enable-bad
     - ``tests/cases/gate_enable_bad.sdc``: the functional SDC with 40 ns of setup uncertainty on
       the inferred gates' clock pins
     - ``FAIL inferred``, a negative worst setup slack
   * - check-view-pins-bad
     - ``tests/cases/pin_order_swapped.txt``: hit_ready and hit_valid swapped
     - ``FAIL abstract west``
   * - check-view-timing-bad
     - a slow timing view written from ``tests/cases/func_no_aging.sdc``
     - ``FAIL aging``
   * - check-view-gds-bad
     - the abstract with cand_valid one track further north, written by the script
     - ``FAIL cand_valid``
   * - check-view-supply-bad
     - the supply netlist with the VNB pin of one cell on VDD, written by the script
     - ``FAIL supply pins``

Results
-------

The placed layout has no clock tree yet, so its clocks reach 16,453 pins straight from the port. The
first routed layout was judged with wires estimated from the placement, before any extraction.

.. list-table::
   :header-rows: 1

   * - Check
     - Placed layout
     - First routed layout
   * - check-scan-shift
     - pass: 16,671 flip-flops in chains of 2,083 and 2,084
     - pass: 16,303 flip-flops in chains of 2,037 and 2,038, one lockup latch
   * - check-reset-x
     - pass on the RTL and the synthesized netlist, 534 samples each
     - same
   * - check-clock-slew
     - fail at every corner and mode, up to 443 ns at ss_100C_1v60
     - pass at every corner and mode, worst 0.484 ns (hclk leaf buffer input, ss_100C_1v60)
   * - check-clock-trunks
     - fail: no routed database
     - fail: all 378 trunk nets, because the rule gives met5 a width of 1.6 um, and 1.5 mm of trunk
       wire lies on met1 to met3 (over 5 um in 101 nets). The 897 leaf nets pass, with 12 via
       stacks onto macro clock pins.
   * - check-aging
     - pass at all six corner and mode pairs
     - same
   * - check-face-hot
     - pass: worst face register slack 10.4 ns, ideal clocks
     - pass: worst 10.3 ns (u_wire_pos0), propagated clocks

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/flow/handoff``, and ``make gds``
the GDS beside it. None of them is committed. The timing views and the constraints of a corner are
written in a session of their own, so that no other corner's delays reach them.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``yecla_lrr.gds`` (in ``build/flow``)
     - layout, with the pins on datatypes 16 and 20 and their labels on 5
   * - ``yecla_lrr.lef``
     - abstract: outline, signal pins, VDD and VSS on the met5 straps, obstructions on every layer in
       use, met5 open along the straps
   * - ``yecla_lrr.v``, ``yecla_lrr.spef``
     - scan-inserted netlist of the final layout and its extracted parasitics
   * - ``yecla_lrr_slow.lib``
     - timing view at ss_100C_1v60 with aging (late cell derate 1.1025)
   * - ``yecla_lrr_fast.lib``
     - timing view at ff_n40C_1v95, fresh
   * - ``yecla_lrr_MODE_CORNER.sdc``
     - constraints of the func and shift modes at the slow and the fast corner, resolved: port budgets
       on their reference registers, the corner's derates, no sourced file and no path
   * - ``model_CORNER.sdc``
     - the functional constraints from which the timing view of the corner was written

The target fails if a constraint file names a path from the root or sources a file. The pin order
comes from ``flow/pin_order.txt``, which the pins stage reads, so you change the pins there and
rebuild from the pins stage on.

On the layout built with the flow of commit b344535 and the pins of cb59f2f (routed with 0
violations), the three checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-view-pins
     - pass: 332 signal pins on 4 sides in file order in both views, 151 supply straps open, both
       met5 wires of the routed nets obstructed
   * - check-view-timing
     - pass: 634 figures at each corner, worst difference 26 ps at the slow corner (cand_valid hold)
       and 12 ps at the fast one, 379 figures showing the aging
   * - check-view-gds
     - pass: 334 pins with 483 shapes and their labels, outline 3,116.96 x 2,078.08 um
