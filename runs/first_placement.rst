First placement
===============

The flow took commit 1b1e7a3 through synthesis, floorplan, pins, power grid, scan swap, global
placement and scan stitch in about 40 seconds of tool time on 8 threads, then proved the placed
netlist equal to the RTL (scan_en held at 0) and passed the early sign-off (lock, sdc, constrained,
exceptions and taps) and the floorplan check.

The floorplan sizes the core from the synthesized area: 869,520 um2 of cells, 15% for the tree and
repair buffers, 104,295 um2 for the scan flip-flops and 74,166 um2 of taps, with the macros' 1.901
mm2, at 48% give a core of 3,105.0 x 2,061.8 um. The logic band between the macro rows is about
1,100 um high. Utilization after placement is 47.1%, before the tree and repair.

::

    placed, slow corner ss_100C_1v60 with the aging derate
    core_clk   WNS   -0.012 ns  TNS     -0.012 ns
    hclk       WNS    2.166 ns  TNS      0.000 ns

The worst path runs inside one setup multiplier, from its registered operand a_q[28] to the upper
part of its product, with ideal clocks and estimated wires. An earlier placement of the same flow,
before setup was rebuilt, missed by 0.245 ns in the merge (closed_steps to the low sum of theta).
The miss is within the 5% of the period that the trial allows (0.67 ns), and no slew, capacitance
or fanout limit was broken. Hold was not repaired at this stage, and hresetn removal read -0.141 ns
until hold repair.

Scan: eight chains of 2,083 and 2,084 flip-flops, one lockup latch from hclk to core_clk, and no
chain ending on a synchronizer's first stage.

Not checked at this stage: clock trees, routing, parasitics, the fast corner.
