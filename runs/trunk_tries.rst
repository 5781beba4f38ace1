Trunk tries and the hclk feed repeater
======================================

Release 1.4 left two misses in the clock trees: one trunk net that failed the trunk check, and
hclk's worst tree pin 3 ps over the design target of 0.45 ns at ss with extracted parasitics. This
record covers the route stage's targeted tries, which cleared the first, and three layouts that
moved the hclk feed repeater to clear the second, none of which was kept. Every trial started from
the placed database of the release 1.4 run (commit da57eb4), so only the clock stage and what
follows it changed.

The failing trunk net
---------------------

On the release 1.4 layout, section_core_clk_23 failed every one of the route stage's twelve rounds
by the same piece, a met1 link between the inputs of two abutting rib drivers of column 24
(clock_rib_core_clk_24_south_0 and _1, both clkbuf_16, 9.2 um apart), and in the last round also by a
met3 jog beside column 23:

::

    wire met3 4.83 um (2776.33, 1015.58) to (2781.16, 1015.58)  FAIL
    wire met1 7.84 um (2897.07, 1002.15) to (2904.91, 1002.15)  FAIL

The section net dropped from met4 onto one input and ran on along met1 to the other, which costs the
router less than a second via stack. Rerouting the net among its neighbours gave the same link each
time. After its rounds the route stage now makes up to four targeted tries. Each bars met1 to met3
over every failing piece so far, less 0.6 um at each end and 0.5 um to each side, routes the failing
trunk nets again alone and checks, and the tries stop at the first that does not lower the count.
The bars are then removed, and the stage stops if any is left.

Layout A, the release 1.4 placement and trees with the tries, is a copy of the release 1.4 build
routed again by the route stage that commit 0ac063c holds, without its check that no bar is left.
Round 12 ended with section_core_clk_23 failing by the two pieces above, and the first try cleared
both:

::

    detailed route: try 1 bars met1-met3 over the met3 piece (2776.33, 1015.58) to (2781.16, 1015.58)
    detailed route: try 1 bars met1-met3 over the met1 piece (2897.07, 1002.15) to (2904.91, 1002.15)
    detailed route: trunk check after try 1: 0 trunk nets fail
    detailed route: 0 violations after widening the trunk, and 7 of the router's own met5 line-end rule

A sign-off run of that layout with ``--only parasitics,clocks,slack,electrical,power`` passed all
five: setup +0.325 ns (+0.332 ns on release 1.4), hold +0.083 ns, 146.07 mW.

The hclk feed repeater
----------------------

The repeater stood under the port, so the root net carried 1,010 um of met4 and the feed 1,007 um of
met5 and 60 um of met4. In the sign-off's extraction at ss_100C_1v60 the root net held 0.174 pF and
gave 0.294 ns at the repeater's input, and the feed held 0.280 pF and gave 0.453 ns at the half
drivers' inputs. Wide met5 carries about 1.5 times the capacitance of the trunk's met4 for each
micron there, which the layout tool's own layer figures (1.04 times) do not show. Moving the
repeater along the feed track towards the middle, to where both nets carry equal capacitance (about
197 um with the pins and drops counted), balances the two. The design review of that change (rows F1
to F5) found that the root net could not share the feed's track at the repeater, so every trial gave
the root net a met5 track of its own, planned in the global route like the other trunk nets.

.. list-table::
   :header-rows: 1

   * - Layout
     - Root net's met5
     - Trunk nets failing: round 12, then each try
     - Outcome
   * - B
     - global router's guides
     - 7, then 2 after four tries (root_hclk with 33.8 um of met3 away from its pins)
     - stopped, the root net off its layers
   * - C
     - planned on the track 27.2 um south of the lanes (984.30 um)
     - 1, then 3, 2 and 5 (four tries)
     - 0.400 ns at the half drivers and 0.386 ns at the repeater, 2 router violations left
   * - D
     - planned on the track 40.8 um south of the lanes (970.70 um)
     - 2, then 1, 2, 2 and 12 (four tries)
     - stopped
   * - E
     - planned next to the root buffer at the south edge (32.30 um)
     - 4, then 1 and 2 (stopped by the new rule)
     - stopped

Layouts B to D ran before the stop rule, which was added because of D. In layout C the slews were
read from the sign-off's extraction at ss (``--only parasitics``) with the clock slew check's
session: the move brings hclk within the design target with 50 ps to spare, and adds 73 ps to
hclk's arrival at the half drivers. Every placement of the repeater's column among the east core_clk
columns, however, changed which trunk nets failed there (section_core_clk_12 to 23 and the hclk
quarters), and no trial ended with every trunk net clean. The repeater therefore stays under the
port, and hclk keeps its 3 ps miss against the design target, with the 0.5 ns limit met.

Not checked: layouts B to E were not run through the rest of the sign-off, and the slews of layouts
D and E were not extracted.
