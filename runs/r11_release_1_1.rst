R11, F07 and M02 release 1.1
============================

R11 (base), F07 (``ncm_sinr``) and M02 (``ncm_sinr_m1``) are one ``make
signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 81c388d, on
15 cores, which took 111 minutes (the three sign-offs 41, 47 and 48 of
them). It built the three revisions to GDS, ran the project's own checks
(scan shift, four-state reset, equivalence, IR bound, clock report and
views on each revision, the floorplan check on the base and final
revisions, the spare-cell check on the final revision, and the identity of
the three), and then the three sign-offs against the release bars, four
threads each and at most two at a time. The metal revision has no placement
of its own, so no floorplan check ran on it, and its spare cells were
first checked at commit cea288b (``make m1-spares-test``), after this run.

Builds
------

The flows repeated exactly: every final netlist and DEF has the SHA-1 of
the runs that recorded the figures (base R08, final revision F06, metal
revision M01) and of CI on a clean clone of 4ea147f.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Revision
     - ``6_final.v``
     - ``6_final.def``
   * - base
     - 8315d05d
     - 93b02745
   * - ``ncm_sinr``
     - beff12aa
     - 02d88450
   * - ``ncm_sinr_m1``
     - 4786d394
     - 9d7981d5

Verdicts
--------

::

   SIGNOFF PASS ncm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ncm_sinr: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ncm_sinr_m1: 31 passed; not applicable: rebuilt, levels, faults

``signoff/pending`` is empty. The release leaves out the kit's extra DRC
rule sets for a block of over 10,000 cells, so DRC ran the 590 main rules on
each layout. The ``rtl`` check rests on random cycles for 2,936 of 56,410
compare points in the base revision, 3,066 of 57,517 in ``ncm_sinr`` and
3,068 of 57,517 in ``ncm_sinr_m1``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - R11
     - F07
     - M02
   * - Setup, slow (ns)
     - +0.387
     - +0.398
     - +0.398
   * - Hold, slow / typical / fast (ns)
     - +0.160 / +0.104 / +0.069
     - +0.169 / +0.104 / +0.052
     - +0.169 / +0.104 / +0.052
   * - Power, slow, workload (mW)
     - 216.3
     - 211.5
     - 211.5
   * - IR drop at the workload, VSS
     - 0.142%
     - 0.128%
     - 0.128%
   * - Cell area (mm2)
     - 2.408
     - 2.481
     - 2.481
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - n/a
     - against the base's DEF: ports, pins, pin order, outline kept
     - 0, 0, 0, 0; 33
   * - Goal ``sinr_change_cells``
     - n/a
     - 3,712 (at most 8,000)
     - n/a

Worst paths
-----------

``scripts/worst_paths.py`` wrote ``runs/worst_paths_r11.txt``,
``runs/worst_paths_f07.txt`` and ``runs/worst_paths_m02.txt`` from the
three sign-off folders. The base's paths are R08's (run R09). In
``ncm_sinr`` and ``ncm_sinr_m1`` the worst setup path is lane 1's
butterfly multiply (``u_twiddle3.w_q[9]`` to ``g_multiply[3]``
``high_qq[18]``, +0.398 ns): 28 cells and 5.56 ns of data, with the capture
clock 0.21 ns ahead of the launch clock, so logic depth limits it as in the
base. The worst hold path at the fast corner is still the capture buffer's
write data into ``g_buffer[1]`` ``A_DIN[14]`` (+0.052 ns, was +0.045 ns),
limited by the SRAM's hold time and the macro clock's intended lead of
0.096 ns at that corner, with three cells of data. At the slow corner it is
``A_DIN[25]`` of ``g_buffer[0]`` (+0.169 ns). The shift mode's worst hold
paths are the same paths. In ``ncm_sinr_m1`` the clamp's path into
``sinr_code`` is not among the worst: +0.923 ns of setup at the slow corner
in run M01.

Own checks
----------

Every own check that ran passed. The floorplan check ran
with the final revision's band of 81c388d (0.622 to 0.642), which still
counted the spare cells; commit ea00478 set it to 0.616 to 0.636, since the
spares are not in the placed layout, and ``make final-check-floorplan`` and
``make final-spares-test`` with it pass on the same layout (0.626). The IR
bound reads 1.03%
and 1.04% for the base and 1.17% and 1.21% for the other two, under the
block's claim of 1.25% (doc/integration.rst, Power). The flow's own final
report, which models the feed as bumps at the router's default pitch at
1.20 V, reads 2.51% and 2.69% (base), 2.92% and 3.30% (``ncm_sinr``) and
2.92% and 3.31% (``ncm_sinr_m1``): the block's claim needs a feed along
every TopMetal1 strap. The clock reports pass at the three corners in each
revision. This run's reports read the nominal parasitics at every corner;
run C01 repeated them on the same layouts with each corner's own
parasitics, as the sign-off uses, and gives ``clk`` and ``axi_clk`` -0.003,
+0.026 and +0.032 ns apart in the base and -0.036, +0.020 and +0.038 ns in
the other two (slow, typical, fast), with the final revision's slow-corner
macro lead at 0.380 to 0.497 ns, 3 ps inside its window.

Not run or not judged
---------------------

The kit's extra DRC rule sets and the density rules were not run on the 1.1
layouts. The sign-off's mutant count lists the four survivors that unit
tests and proofs answer outside it (doc/verification.rst).
