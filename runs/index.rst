Runs
====

Each row is one run of the flow, from the commit named. Slack is the worst
over both modes at the corner named, in ns. Overflow is the global router's
at its last pass, DRC the detailed router's violation count, and area the
standard-cell area after routing. The records beside this file give the
cause and fix of each run that decided something.

A release is named by the commit that its ``make signoff`` ran at. Release
1.0 is commit 38e7187 (runs R08 and F03), release 1.1 commit 81c388d (runs
R11, F07 and M02), release 1.2 commit 8ec7158 (runs R12, F09, M03 and L05).
Release 1.3 is commit 2c5533c (runs R14, F11, M05, L08 and G06), on the
layouts of runs R13, F10, M04, L07 and G05, whose release run at 8f4fc9d
failed only the ``record`` check.

.. list-table::
   :header-rows: 1
   :widths: 6 10 16 9 7 9 8 6 10 19

   * - Run
     - Commit
     - Stage reached
     - WNS (slow)
     - TNS
     - Hold (fast)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - R01
     - 99b3d7c
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2.004 synthesized
     - r01_trial_synthesis.rst
   * - R02
     - 99b3d7c
     - GDS, whole sign-off (ended by lack of memory in DRC)
     - +0.183
     - 0
     - +0.072
     - 0
     - 0
     - n/a
     - r02_first_full_pass.rst
   * - R03
     - 6f9b9bf
     - GDS, whole sign-off from a clean build
     - +0.358
     - 0
     - +0.067
     - 0
     - 0
     - 2.414
     - r03_base_signoff.rst
   * - R04
     - ae29c39
     - whole sign-off on the R03 layout: SIGNOFF PASS
     - +0.358
     - 0
     - +0.067
     - 0
     - 0
     - 2.414
     - r04_base_verdict.rst
   * - R05
     - 5470bf7
     - ``make signoff`` from a clean build to GDS and the own checks; netlist and DEF equal R03's byte for byte, sign-off not run again (R04 judged that layout)
     - +0.358
     - 0
     - +0.067
     - 0
     - 0
     - 2.414
     - r04_base_verdict.rst
   * - R06
     - 962135f
     - GDS and own checks under the slow-corner limits; recorded sign-off figures (partial run)
     - +0.387
     - 0
     - +0.069
     - 0
     - 0
     - 2.408
     - r06_base_closure.rst
   * - F01
     - 962135f
     - final revision ``ncm_sinr`` on the frozen floorplan: GDS, own checks, identity; recorded sign-off figures (partial run)
     - +0.523
     - 0
     - +0.045
     - 0
     - 0
     - 2.462
     - f01_final_revision.rst
   * - R07
     - 8416dcc
     - ``make signoff SIGNOFF_FLAGS=--release``, base revision: SIGNOFF PASS
     - +0.387
     - 0
     - +0.069
     - 0
     - 0
     - 2.408
     - r06_base_closure.rst
   * - F02
     - 8416dcc
     - the same run, final revision: SIGNOFF FAIL on ``record`` alone (a goal's figure not recorded)
     - +0.523
     - 0
     - +0.045
     - 0
     - 0
     - 2.462
     - f01_final_revision.rst
   * - R08
     - 38e7187
     - ``make signoff SIGNOFF_FLAGS=--release``, base revision: SIGNOFF PASS
     - +0.387
     - 0
     - +0.069
     - 0
     - 0
     - 2.408
     - r06_base_closure.rst
   * - F03
     - 38e7187
     - the same run, final revision: SIGNOFF PASS
     - +0.523
     - 0
     - +0.045
     - 0
     - 0
     - 2.462
     - f01_final_revision.rst
   * - R09
     - 8880b97
     - worst-path excerpts of the release sign-off folders, no build
     - +0.387
     - 0
     - +0.069
     - n/a
     - n/a
     - 2.408
     - r09_worst_paths.rst
   * - R10
     - 94c7580
     - flow, final flow, views by mode and IR bound of both revisions; layouts as R06 and F01
     - +0.387
     - 0
     - +0.069
     - 0
     - 0
     - 2.408
     - r10_views_and_ir.rst
   * - F04
     - 313efb5
     - final revision with spares built before detailed placement; sign-off timing and layout groups pass, own clock report fails
     - +0.383
     - 0
     - +0.041
     - 0
     - 0
     - 2.489
     - f04_spare_cells.rst
   * - F05
     - 59fb5aa
     - spares built after the clock tree, routed hold margin 0.07 ns; clock report passes
     - +0.398
     - 0
     - +0.052
     - 0
     - 0
     - 2.481
     - f04_spare_cells.rst
   * - F06
     - 4ea147f
     - final revision with spares, sign-off with ``--record`` over every group but the decks: all 28 pass
     - +0.398
     - 0
     - +0.052
     - 0
     - 0
     - 2.481
     - f04_spare_cells.rst
   * - M01
     - 4ea147f
     - metal revision by ``make m1-flow``, sign-off with ``--record`` over every group but the decks: all 28 pass
     - +0.398
     - 0
     - +0.052
     - n/a
     - 0
     - 2.481
     - m01_metal_revision.rst
   * - R11
     - 81c388d
     - release 1.1, ``make signoff SIGNOFF_FLAGS=--release``, base revision: SIGNOFF PASS
     - +0.387
     - 0
     - +0.069
     - 0
     - 0
     - 2.408
     - r11_release_1_1.rst
   * - F07
     - 81c388d
     - the same run, final revision with spares: SIGNOFF PASS
     - +0.398
     - 0
     - +0.052
     - 0
     - 0
     - 2.481
     - r11_release_1_1.rst
   * - M02
     - 81c388d
     - the same run, metal revision: SIGNOFF PASS
     - +0.398
     - 0
     - +0.052
     - n/a
     - 0
     - 2.481
     - r11_release_1_1.rst
   * - F08
     - 644af14
     - final revision from the clock tree to routing without spare cells, to isolate their cost in setup; flow's figures only, no sign-off
     - +0.599 (flow)
     - 0
     - n/a (flow +0.064)
     - 0
     - 0
     - n/a
     - f08_setup_spares.rst
   * - C01
     - b6a5685
     - clock reports of the three 1.1 layouts on each corner's own parasitics; no flow run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - c01_clock_corners.rst
   * - X01
     - 921b1bc
     - extraction of the final revision's 1.1 layout with the flow's rules and the kit's three OpenRCX sets; the kit's nominal set gives 2.52 times the capacitance; no flow, no sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - x01_extraction_rules.rst
   * - V01
     - 2a51aa1
     - hand-off views of the three 1.1 layouts under their revisions' names, and their release record; base views written twice, byte for byte alike; no flow, no sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_views.txt
   * - P01
     - 473ad9a
     - power breakdown by group and unit of the M02 layout's sign-off power run, and the macros' accesses over the workload run; no flow run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - p01_power_breakdown.rst
   * - L01
     - 0b6d333
     - low-power revision, flow to GDS with the final revision's spare sites; sign-off power check only: 173.01 mW
     - +0.274 (flow)
     - 0
     - n/a (flow +0.109)
     - 0
     - 0
     - n/a
     - l01_low_power.rst
   * - L02
     - 90be22d
     - low-power revision, flow to GDS with spare sites by query; sign-off power check 172.92 mW; whole sign-off started twice and stopped for memory
     - +0.178 (flow)
     - 0
     - n/a (flow +0.095)
     - 0
     - 0
     - n/a
     - l01_low_power.rst
   * - L03
     - 4c108e4
     - low-power revision from the clock tree to routing without spare clusters, on L02's placement; flow figures only, layout not kept
     - +0.187 (flow)
     - 0
     - n/a (flow +0.100)
     - 0
     - 0
     - n/a
     - l03_spare_cost.rst
   * - L04
     - 0619197
     - low-power revision, flow to GDS with 0.38 ns of macro clock lead and the routed repair on the slow corner's capacitance; clock report passes; record run of the sign-off's figures: 172.01 mW, setup +0.178, hold +0.093
     - +0.178
     - 0
     - +0.093
     - 0
     - 0
     - 2.504
     - l04_lp_closure.rst
   * - R12
     - 8ec7158
     - release 1.2: base revision, one make signoff --release from a clean clone; SIGNOFF PASS (29 checks), 1.1's layout
     - +0.387
     - 0
     - +0.069
     - 0
     - 0
     - 2.408
     - r12_release_1_2.rst
   * - F09
     - 8ec7158
     - release 1.2: ncm_sinr, same make signoff; SIGNOFF PASS (30), 1.1's layout
     - +0.398
     - 0
     - +0.052
     - 0
     - 0
     - 2.481
     - r12_release_1_2.rst
   * - M03
     - 8ec7158
     - release 1.2: ncm_sinr_m1, same make signoff; SIGNOFF PASS (30), 1.1's layout
     - +0.398
     - 0
     - +0.052
     - 0
     - 0
     - 2.481
     - r12_release_1_2.rst
   * - L05
     - 8ec7158
     - release 1.2: ncm_sinr_lp, same make signoff; SIGNOFF PASS (30), 172.01 mW, L04's layout
     - +0.178
     - 0
     - +0.093
     - 0
     - 0
     - 2.504
     - r12_release_1_2.rst
   * - D01
     - 26c0337
     - the kit's extra DRC rule sets on the 1.1 layouts of ncm_sinr and ncm_sinr_m1 (and base for comparison); unfinished after 4 h 47 min, in the 17th of 272 rules
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - d01_extra_drc.rst
   * - D02
     - bcb3e60
     - the kit's extra DRC rule set on the 1.1 layouts of ncm_sinr and ncm_sinr_m1 again; main rules clean, extra set stopped for memory after 1 h 34 min and 29 min, then ncm_sinr beside base after 1 h 24 min and 50 min at the same pace, unfinished
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - d02_extra_drc.rst
   * - E01
     - 6cc0ddc
     - placement estimates of the low-power changes on the release's placements with its sign-off activity: -31.80 mW at the flow's reading of the clock pins, -39.27 mW at sign-off's, against -39.46 mW in sign-off and -34.9 mW from the RTL; no flow run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - e01_placement_estimates.rst
   * - D03
     - 8ec7158
     - the kit's extra DRC rule set on the released layouts of ncm_sinr, ncm_sinr_m1 and ncm_sinr_lp, side by side: ncm_sinr_m1 and ncm_sinr_lp pass all 272 extra rules (4 h 05 min and 4 h 11 min); ncm_sinr's extra deck ended by the out-of-memory killer after 2 h 40 min, restarted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - d03_extra_drc.rst
   * - T01
     - df92f65
     - worst transitions of the released layouts at the slow corner: data 1.744 to 1.986 ns, 3,763 to 3,970 pins over 0.6408 ns, clocks 0.164 to 0.185 ns; no flow run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - t01_transitions.rst
   * - G01
     - 8da06b6
     - speed grade ncm_sinr_184 at 5.425 ns to GDS, macro lead 0.009 to 1.105 ns; sign-off slack, clocks and electrical only
     - -0.556 (macro read data; logic +0.308)
     - -130.3
     - -0.363
     - n/a
     - n/a
     - n/a
     - g01_speed_grade.rst
   * - G02
     - 8da06b6 + lead walk
     - as G01 with the lead corrected a tree level a pass: leads -1.146 to 1.160 ns, not judged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - g01_speed_grade.rst
   * - G03
     - 9a0e0ef
     - speed grade to GDS with a clock branch for each macro gate: routed leads 0.858 to 0.947 ns (slow), 0.510 to 0.633 (typical), 0.285 to 0.454 (fast); sign-off slack, clocks and electrical pass
     - +0.071 (macro read data +0.133)
     - 0
     - +0.106
     - n/a
     - 0
     - n/a
     - g03_macro_branches.rst
   * - L06
     - d7d63e0
     - low-power revision to GDS with early clock leaves and the AXI chain trimmed on routed wires at the slow corner's capacitance: clock report passes, ``clk`` skew 0.161 / 0.100 / 0.076 ns, ``clk`` less ``axi_clk`` -0.002 / -0.027 / -0.067 ns
     - +0.344
     - n/a
     - +0.103
     - n/a
     - n/a
     - n/a
     - l06_clock_leaves.rst
   * - G04
     - b22d40d
     - speed grade to GDS with early clock leaves trimmed on routed wires: clock report passes, ``clk`` skew 0.184 / 0.109 / 0.095 ns, clock slew unchanged (0.108 ns typical)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - l06_clock_leaves.rst
   * - R13
     - 8f4fc9d
     - release 1.3 run: base with the repairs; every check but record passes
     - +0.365
     - 0
     - +0.032
     - 0
     - 0
     - 2.442
     - r13_release_1_3.rst
   * - F10
     - 8f4fc9d
     - release 1.3 run: ncm_sinr; every check but record passes
     - +0.467
     - 0
     - +0.057
     - 282 after global route, cleared
     - 0
     - 2.516
     - r13_release_1_3.rst
   * - M04
     - 8f4fc9d
     - release 1.3 run: ncm_sinr_m1, metal change on F10 (21 spares, 33 nets); every check but record passes
     - +0.467
     - 0
     - +0.057
     - n/a
     - 0
     - 2.516
     - r13_release_1_3.rst
   * - L07
     - 8f4fc9d
     - release 1.3 run: ncm_sinr_lp, 177.62 mW; every check but record passes
     - +0.344
     - 0
     - +0.103
     - 13 after global route, cleared
     - 0
     - 2.555
     - r13_release_1_3.rst
   * - G05
     - 8f4fc9d
     - release 1.3 run: ncm_sinr_184 at 5.425 ns; every check but record passes, which finds no row for the grade
     - +0.067
     - 0
     - +0.092
     - 1 after global route, cleared
     - 0
     - 2.643
     - r13_release_1_3.rst
   * - R14
     - 2c5533c
     - release 1.3: base, SIGNOFF PASS; layout of R13
     - +0.365
     - 0
     - +0.032
     - 0
     - 0
     - 2.442
     - r14_release_1_3.rst
   * - F11
     - 2c5533c
     - release 1.3: ncm_sinr, SIGNOFF PASS; layout of F10
     - +0.467
     - 0
     - +0.057
     - 282 after global route, cleared
     - 0
     - 2.516
     - r14_release_1_3.rst
   * - M05
     - 2c5533c
     - release 1.3: ncm_sinr_m1, SIGNOFF PASS; layout of M04
     - +0.467
     - 0
     - +0.057
     - n/a
     - 0
     - 2.516
     - r14_release_1_3.rst
   * - L08
     - 2c5533c
     - release 1.3: ncm_sinr_lp, 177.62 mW, SIGNOFF PASS; layout of L07
     - +0.344
     - 0
     - +0.103
     - 13 after global route, cleared
     - 0
     - 2.555
     - r14_release_1_3.rst
   * - G06
     - 2c5533c
     - release 1.3: ncm_sinr_184 at 5.425 ns, SIGNOFF PASS; layout of G05
     - +0.067
     - 0
     - +0.092
     - 1 after global route, cleared
     - 0
     - 2.643
     - r14_release_1_3.rst

Placed timing (slow corner, scan flip-flops, clock gates, 5% OCV and 0.2 ns
uncertainty, ideal clocks): worst setup slack +0.27 ns in R02, +0.37 ns in
R03 and +0.40 ns in R06, with no negative slack (TNS 0), against the limit
of -0.33 ns. Runs R06 to R08 share one layout, as do F01 to F03, since
the flow repeats exactly.
