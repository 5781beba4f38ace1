Runs
====

One row a run that decided something. WNS and TNS are core_clk setup at ss_100C_1v60 with the aging
derate, hold at ff_n40C_1v95; a dash is a figure the stage does not give. Area is standard-cell area
without macros. Each record below gives the reports and the diagnosis.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
   * - trial synthesis, eight multipliers
     - e74eeee to fc33b5d
     - synthesis
     - -0.57 (estimate)
     - -
     - -
     - -
     - -
     - 152,287
     - 1.29
   * - first placement
     - 1b1e7a3
     - global placement with scan
     - -0.012
     - -0.012
     - -
     - -
     - -
     - 89,840
     - 0.870
   * - synthesis after the setup rebuild
     - 4c0481b
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 88,822
     - 0.846
   * - first routed sign-off, run 1
     - 83b971e
     - sign-off, stopped before DRC
     - -
     - -
     - -0.106 (func), -1.693 (shift)
     - 0
     - not run
     - -
     - -
   * - first routed sign-off, run 2
     - 3138a2a
     - sign-off, both modes, all corners
     - +0.247
     - 0
     - +0.070
     - 0
     - 0
     - 109,222
     - 1.081
   * - layout rebuilt with the slew repair (electrical and slack only)
     - f1666da
     - routed, GDS
     - +0.253
     - 0
     - +0.061
     - 0
     - not run
     - -
     - -
   * - placement from the data flow, density 0.45
     - 2ec44d8
     - global route with repair
     - +0.826
     - 0
     - +0.095
     - 0
     - not run
     - -
     - -
   * - planned clock trees, sign-off (clock_trunks)
     - bd0d546
     - sign-off, both modes, all corners
     - +0.730
     - 0
     - +0.094
     - 0
     - 2 (m5.2, one trunk step)
     - 106,939
     - 1.085
   * - planned trees with 120 um columns, release layout (clock_trunks)
     - 561ce38
     - sign-off, both modes, all corners
     - +0.563
     - 0
     - +0.090
     - 0
     - 0
     - 108,801
     - 1.130
   * - release 1.0 run, make signoff from a clean checkout (release_1_0)
     - 65a46f5
     - sign-off, both modes, all corners; SIGNOFF OPEN
     - +0.563
     - 0
     - +0.090
     - 0
     - 0
     - 108,801
     - 1.130

   * - balanced trees, trunk routing rounds, sign-off items on a copy (clock_balance)
     - b36381e
     - routed; slack, clocks and electrical
     - +0.601
     - 0
     - +0.086
     - 0
     - 0 (router)
     - -
     - -
   * - balanced trees, make signoff from a clean checkout; a signal net on met5 (signoff_6bcf7ac)
     - 6bcf7ac
     - sign-off, both modes, all corners; SIGNOFF PASS
     - +0.601
     - 0
     - +0.086
     - 0
     - 0
     - 108,921
     - 1.131
   * - release 1.1 run, make signoff from a clean checkout (release_1_1)
     - ce9f42e
     - sign-off, both modes, all corners; SIGNOFF PASS
     - +0.601
     - 0
     - +0.086
     - 0
     - 0
     - 108,921
     - 1.131
   * - release 1.1 layout rebuilt from a clean checkout, --release; clock slew read with the
       extracted parasitics (clock_slew_extracted)
     - 6896550
     - sign-off, both modes, all corners; SIGNOFF PASS
     - +0.601
     - 0
     - +0.086
     - 0
     - 0
     - 108,921
     - 1.131
   * - release 1.2 run, make signoff --release from a clean checkout (release_1_2)
     - 0e0cf44
     - sign-off, both modes, all corners; SIGNOFF PASS
     - +0.601
     - 0
     - +0.086
     - 0
     - 0
     - 108,921
     - 1.131
   * - trial 1, quarter drivers halfway (clock_slew_extracted)
     - 602ac5f with runs/trials/quarter_drivers_halfway.patch
     - routed; 4 trunk nets fail the trunk check
     - +0.644 (global route)
     - -
     - +0.095 (global route)
     - 0
     - 0 (router)
     - -
     - -
   * - trial 2, quarter drivers halfway and ribs capped (clock_slew_extracted)
     - 602ac5f with runs/trials/quarter_drivers_and_rib_cap.patch
     - routed; slack, clocks, electrical; 1 trunk net fails the trunk check
     - +0.560
     - 0
     - +0.087
     - 0
     - 0 (router)
     - -
     - -
   * - trial 3, as trial 2 with rib drivers never mirrored (clock_slew_extracted)
     - 028517c with runs/trials/quarter_drivers_rib_cap_unmirrored_ribs.patch
     - routed; slack, clocks, electrical; 1 trunk net fails the trunk check
     - +0.492
     - 0
     - +0.087
     - 0
     - 0 (router)
     - -
     - -
   * - attempt A, rib tracks planned for the input drops (clock_slew_margin)
     - 9cebc45 with runs/trials/rib_tracks_first_plan.patch
     - routed; slack, clocks, electrical; all trunk nets pass; hclk slew 0.538 ns at ss
     - +0.344
     - 0
     - +0.089
     - 0
     - 0 (router)
     - -
     - -
   * - attempt B, balancing slew limits by level and hclk quarter drivers (clock_slew_margin)
     - af37565
     - routed; slack, clocks, electrical; all trunk nets pass; slew 0.421 and 0.432 ns at ss
     - +0.369
     - 0
     - +0.102
     - 0
     - 0 (router)
     - -
     - -
   * - release 1.3 candidate, make signoff --release from a clean checkout (release_1_3)
     - 6ed6f2e
     - sign-off, both modes, all corners; SIGNOFF PASS; view timing check failed
     - +0.369
     - 0
     - +0.102
     - 0
     - 0
     - 108,799
     - 1.126
   * - release 1.3 run, make signoff --release from a clean checkout (release_1_3)
     - 3235b27
     - sign-off, both modes, all corners; SIGNOFF PASS; every project check passed
     - +0.369
     - 0
     - +0.102
     - 0
     - 0
     - 108,799
     - 1.126
   * - layout 1, inferred gates as sinks, copies by 60 um squares (clock_gating)
     - working tree after 8293b3f
     - routed; slack, power; 5 trunk nets fail the trunk check
     - +0.102
     - 0
     - +0.076
     - 0
     - 0 (router)
     - -
     - -
   * - layout 2, gate groups of 80 um, trunk planned from the registers (clock_gating)
     - 80ef4f0
     - routed; slack, clocks, electrical, power; port skew 0.537 ns and 157 ps at tt fail; 2 trunk nets fail
     - +0.659
     - 0
     - +0.090
     - 0
     - 0 (router)
     - -
     - -
   * - layout 3, gates weighed in leaf clusters (clock_gating)
     - 6645645
     - routed; slack, clocks, electrical, power; port skew 0.591 ns fails; all trunk nets pass
     - +0.370
     - 0
     - +0.086
     - 0
     - 0 (router)
     - -
     - -
   * - layout 4, port registers clustered apart, delay cells on four sinks (clock_gating)
     - working tree after 34a6271
     - routed; slack, clocks, electrical, power; port skew 0.541 ns fails; 1 trunk net fails
     - +0.517
     - 0
     - +0.086
     - 0
     - 0 (router)
     - -
     - -
   * - layout 5, a met5 track for each clock's quarter nets (clock_gating)
     - working tree after 34a6271
     - stopped in the route stage with 7 to 9 trunk nets failing
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
   * - layout 6, port clusters of three (clock_gating)
     - 8dcf342 with eleven rounds
     - routed; slack, clocks, electrical, power all pass; 1 trunk net fails
     - +0.332
     - 0
     - +0.083
     - 0
     - 0 (router)
     - -
     - -
   * - release 1.4 confirmation, signoff --release of the same build after the record (release_1_4)
     - 278f3a7 on the build of da57eb4
     - sign-off, both modes, all corners; SIGNOFF PASS, record 19 of 19
     - +0.332
     - 0
     - +0.083
     - 0
     - 0
     - 100,393
     - 1.093
   * - release 1.4 run, make signoff --release from a clean checkout (release_1_4)
     - da57eb4
     - sign-off, both modes, all corners; every check passed but the record (SIGNOFF FAIL); 1 trunk net fails the trunk check
     - +0.332
     - 0
     - +0.083
     - 0
     - 0
     - 100,393
     - 1.093
   * - layout A, release 1.4 trees with the targeted trunk tries (trunk_tries)
     - working tree after 2ac20cd (the route stage of 0ac063c without its bar check), on the release 1.4 build
     - routed; slack, clocks, electrical, power all pass; every trunk net passes after one try
     - +0.325
     - 0
     - +0.083
     - 0
     - 0 (router)
     - -
     - -
   * - layout B, hclk feed repeater moved, root net on the global router's guides (trunk_tries)
     - working tree after 2ac20cd
     - stopped in the route stage with 2 trunk nets failing after four tries
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
   * - layout C, moved repeater, root net on a track 27.2 um south of the lanes (trunk_tries)
     - working tree after 2ac20cd
     - routed, parasitics extracted; 0.400 ns at the hclk half drivers; 5 trunk nets fail after four tries
     - -
     - -
     - -
     - 0
     - 2 (router)
     - -
     - -
   * - layout D, moved repeater, root net on a track 40.8 um south of the lanes (trunk_tries)
     - working tree after 2ac20cd
     - stopped in the route stage with 12 trunk nets failing after four tries
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
     - -
   * - layout E, moved repeater, root net on a track at the south edge (trunk_tries)
     - working tree after d965c3f
     - stopped in the route stage with 2 trunk nets failing after two tries
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
     - -
   * - release 1.4.1 run, make signoff --release from a clean checkout (release_1_4_1)
     - d965c3f
     - sign-off, both modes, all corners; SIGNOFF PASS, record 19 of 19; every project check passed
     - +0.325
     - 0
     - +0.083
     - 0
     - 0
     - 100,393
     - 1.093
   * - layout 1, balanced gated tree, trunk still routed by the router (clock_rework)
     - working tree after 193e08b
     - sign-off parasitics, clocks, slack, electrical, power; clocks failed on 3 register clock pins at tt
     - +0.705
     - 0
     - +0.083
     - 0
     - 0 (router)
     - -
     - -
   * - layout 2, far clusters on clkbuf_16 (clock_rework)
     - working tree after 193e08b
     - the same checks, all passed
     - +0.654
     - 0
     - +0.085
     - 0
     - 0 (router)
     - -
     - -
   * - layout 3, fixed trunk, delay ladder from clkbuf_2 (clock_rework)
     - working tree after 193e08b
     - stopped in the global route stage: a section drop beside a delay link
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - layout 4, gate copies in consecutive rows (clock_rework)
     - working tree after 193e08b
     - stopped in the global route stage on one edge over
     - -
     - -
     - -
     - 1 edge
     - -
     - -
     - -
   * - layout 5, leaf drivers two rows apart (clock_rework)
     - working tree after 193e08b
     - stopped in the route stage on 2 cut spacing violations at met5 vias
     - -
     - -
     - -
     - 0
     - 2 (router)
     - -
     - -
   * - layout 6, shared drops, met1 reserve counted (clock_rework)
     - working tree after 193e08b
     - routed, trunk check passed; sign-off antenna failed on 4 nets
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
     - -
   * - layout 7, delay cells beside the section track, antennas repaired on routed wiring (clock_rework)
     - a7942c6
     - sign-off parasitics, clocks, slack, electrical, power, routing and antenna all passed
     - +0.838
     - 0
     - +0.076
     - 0
     - 0 (router)
     - -
     - -
   * - release 1.5 run, make signoff --release from a clean checkout (release_1_5)
     - 764551b
     - sign-off, both modes, all corners; every check passed but the record (power and setup moved); every project check passed
     - +0.838
     - 0
     - +0.076
     - 0
     - 0
     - 100,233
     - 1.082
   * - release 1.5 record and second sign-off of the same build (release_1_5)
     - 764551b
     - record of nine figures; second sign-off with the release bars: SIGNOFF PASS, 30 passed, record 19 of 19
     - +0.838
     - 0
     - +0.076
     - 0
     - 0
     - 100,233
     - 1.082
   * - spares and decaps, first release run, make signoff --release (spares_decaps)
     - 6faabfb
     - sign-off, both modes, all corners; electrical failed (1.059 ns slew)
     - +0.769
     - 0
     - +0.073
     - 0
     - 0
     - 102,278
     - 1.100
   * - release 1.6 run, make signoff --release from a clean checkout (release_1_6)
     - e514d08
     - SIGNOFF PASS, project checks passed
     - +0.769
     - 0
     - +0.073
     - 0
     - 0
     - 102,330
     - 1.100
   * - event lead fix, trials of the fix stage and the fix's sign-off on the release 1.6 build
       (event_lead_fix)
     - working copies that became 901e2ea to a6d1df7
     - fix stage and partial sign-offs, eight tries
     - +0.769
     - 0
     - +0.073
     - 0
     - 0
     - 102,330
     - 1.100
   * - release 1.7 run, make signoff --release from a clean checkout (release_1_7)
     - a6d1df7
     - SIGNOFF PASS of the release layout; fix's layout 30 passed, record not yet written; project
       checks passed but the view timing check, passed after its correction (ba19e53); after the
       record, SIGNOFF PASS of both
     - +0.769
     - 0
     - +0.073
     - 0
     - 0
     - 102,330
     - 1.100
   * - 2.0 trial, medium-effort netlist, to detailed route
     - a1c8772 to 5dc75f5
     - routed after the rib antenna floor; 82,065 synthesized cells, over the 82,000 goal
     - +1.244 (global route)
     - -
     - +0.098 (global route)
     - 0
     - 0
     - -
     - -
   * - 2.0 trial, high-effort netlist, full sign-off (release_2_0)
     - 913bc82, ab523f6
     - SIGNOFF FAIL: slew 1.024 ns on three pins of a scan enable branch, power 143.74 mW
     - +1.137
     - 0
     - +0.083
     - 0
     - 0
     - 102,034
     - 1.111
   * - 2.0 trial of the release flow, record written (release_2_0)
     - ced988e
     - partial sign-off: electrical, slack, power and the record's checks passed; 143.81 mW
     - +1.155
     - 0
     - +0.079
     - 0
     - -
     - -
     - 1.114
   * - 2.0 power tries: setup repair margins 0.6/0.6, 0.9/none, none/none (release_2_0)
     - ced988e with the margins changed
     - partial sign-off; 144.16, 143.17 and 143.20 mW, all over 143
     - +1.161, +0.452, +0.433
     - -
     - +0.070, +0.067, +0.073
     - 0
     - -
     - -
     - -
   * - release 2.0 run, make signoff --release from a clean checkout (release_2_0)
     - 343d732
     - SIGNOFF FAIL, 29 passed, failed goals (power 143.81 mW, pending); record 19 of 19; every project
       check passed; layout byte for byte the trial of ced988e
     - +1.155
     - 0
     - +0.079
     - 0
     - 0
     - 102,358
     - 1.114
   * - trial of the first stop mend, proofs and recovery bench (release_2_1)
     - 91d93dc
     - proofs: recovery_progress_single failed (a fourth event), short_cycles_single passed; recovery
       bench missed its two-beat bounds; the drop limited in a03ac40
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - trial build of the 2.1 flow inputs, partial sign-off with --record (release_2_1)
     - a03ac40
     - 10 checks passed; runs/signoff.csv recorded; withdrawal missed at ss (cand_ready 12.029 ns
       against 5.933)
     - +1.314
     - 0
     - +0.076
     - 0
     - 0
     - 101,711
     - 1.120
   * - release 2.1 run, make signoff --release from a clean checkout (release_2_1)
     - a7d884c
     - SIGNOFF FAIL, 29 passed, failed goals (power 143.79 mW, pending); record 19 of 19; project
       checks failed: check-reset-withdrawal (pending) and check-views, passed on views rewritten
       at d654e39
     - +1.314
     - 0
     - +0.076
     - 0
     - 0
     - 101,711
     - 1.120

Records
-------
   * - trial build of the 2.2 flow inputs, run 1 (release_2_2)
     - 5187480
     - clock trees: stopped, no met4 track within 150 um of 1718.1 um free for an hclk section driver
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - trial build of the 2.2 flow inputs, run 2 (release_2_2)
     - 4d34dcf
     - detailed route: stopped on one antenna violation, half_hclk_west at clock_section_hclk_0/A
       (met4 side-area ratio 414 against 400)
     - +1.352 (global route)
     - -
     - +0.101 (global route)
     - 0
     - 0
     - -
     - -
   * - trial build of the 2.2 flow inputs, partial sign-off with --record (release_2_2)
     - 333c79e
     - 10 checks passed; runs/signoff.csv recorded; power 143.88 mW
     - +1.167
     - 0
     - +0.070
     - 0
     - 0
     - 103,082
     - 1.118
   * - release 2.2 run, make signoff --release from a clean clone (release_2_2)
     - 7b9bf94
     - SIGNOFF FAIL, 28 passed, failed goals (power 143.88 mW, pending), lock not applicable; record
       19 of 19; project checks failed: check-reset-withdrawal (pending)
     - +1.167
     - 0
     - +0.070
     - 0
     - 0
     - 103,082
     - 1.118

.. toctree::

   release_notes
   release_2_2
   release_2_1
   release_2_0
   spares_decaps
   release_1_6
   event_lead_fix
   release_1_7
   trial_synthesis
   first_placement
   rtl_freeze
   first_routed_signoff
   placement_dataflow
   clock_trunks
   release_1_0
   clock_balance
   signoff_6bcf7ac
   release_1_1
   clock_slew_extracted
   release_1_2
   clock_slew_margin
   release_1_3
   clock_gating_census
   clock_gating
   release_1_4
   trunk_tries
   release_1_4_1
   clock_rework
   release_1_5
