R12, F09, M03 and L05: release 1.2
==================================

R12 (base), F09 (``ncm_sinr``), M03 (``ncm_sinr_m1``) and L05
(``ncm_sinr_lp``) are one ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of commit 8ec7158, on 15 cores, which took 145 minutes. It built
the four revisions to GDS and ran the project's own checks in 29 minutes
(scan shift, four-state reset, equivalence, IR bound, clock reports at each
corner on that corner's parasitics and the hand-off views on each revision,
the floorplan check on all but the metal revision, the spare-cell check on
the final, metal and low-power revisions, the metal change's start check
and front-end XOR, identity of the four, and the release record). The four
sign-offs then ran against the release bars, four threads each and at most
two at a time, in 43, 51, 49 and 50 minutes.

An earlier ``make signoff`` of the same kind at bcb3e60 stopped at the
low-power revision's clock report, before any sign-off, and run L04 records
the two changes of the low-power revision's settings that followed.

Builds
------

The base, final and metal revisions rebuilt with release 1.1's checksums,
and the low-power revision with run L04's.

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
   * - ``ncm_sinr_lp``
     - 594cf5d3
     - bd787075

``runs/release_views.txt`` is the release record that ``make
release-record`` wrote in this run: the SHA-256 of each revision's GDS, LEF,
Liberty by corner and mode, netlist, SPEF by corner, SDC by mode and pin
table. Against the record of 2a51aa1 the three earlier revisions' views are
byte for byte the same, but for the dates that the flow writes into a GDS.

Verdicts
--------

::

   SIGNOFF PASS ncm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ncm_sinr: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ncm_sinr_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ncm_sinr_lp: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone stood outside the folder that holds the specification's locked
files, so ``lock`` had nothing to compare. ``signoff run --only lock`` of
each revision in the project's own folder, on the same locked files at
6942946, passed 3 of 3 items for all four. ``signoff/pending`` held two rows
of the project's own, which the sign-off does not judge: the low-power
revision's sign-off, removed after this run, and the extra DRC rule set on
the 1.1 layouts. The release leaves out the kit's extra DRC rule set for a
block of over 10,000 cells, so DRC ran the 590 main rules on each layout.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Figure
     - R12
     - F09
     - M03
     - L05
   * - Setup, slow (ns)
     - +0.387
     - +0.398
     - +0.398
     - +0.178
   * - Hold, slow / typical / fast (ns)
     - +0.160 / +0.104 / +0.069
     - +0.169 / +0.104 / +0.052
     - +0.169 / +0.104 / +0.052
     - +0.329 / +0.185 / +0.093
   * - Scan shift setup, slow (ns)
     - +21.52
     - +21.81
     - +21.81
     - +22.28
   * - Power, slow, workload (mW)
     - 216.27
     - 211.47
     - 211.47
     - 172.01
   * - Workload energy (nJ)
     - 58,959
     - 57,651
     - 57,651
     - 46,893
   * - IR drop at the workload
     - 0.142%
     - 0.128%
     - 0.128%
     - 0.154%
   * - Cells synthesized / placed
     - 140,592 / 158,323
     - 144,304 / 165,834
     - 144,325 / 165,834
     - 145,842 / 167,059
   * - ``rtl`` compare points on random cycles
     - 2,936 of 56,410
     - 3,066 of 57,517
     - 3,068 of 57,517
     - 3,049 of 57,589

The low-power revision meets the target of at most 180.0 mW, with
``workload_ns`` 272,617 (at most 273,000) and ``bench_occasion_cycles``
38,606 (at most 38,606), and records ``workload_energy_nj`` 46,893. Its
``frozen`` check passed on the base revision's final DEF with the final
revision's keeps.

Worst paths
-----------

``scripts/worst_paths.py`` wrote ``runs/worst_paths_l05.txt`` from the
low-power sign-off. The other three layouts are 1.1's, whose paths are in
``runs/worst_paths_r11.txt``, ``_f07.txt`` and ``_m02.txt``. The low-power
revision's worst setup path crosses from ``axi_clk`` to ``clk``, from the
AXI request address to the sequencer's ``threshold[7]`` (+0.178 ns, 14
cells and two hold delay cells of 0.72 and 0.62 ns, with the 0.4 ns of
uncertainty between the clocks). Next is lane 3's last-pass register
(+0.241 ns), the path of run L04, and the butterfly's multiplies no longer
lead. The worst hold path at the fast corner is the capture buffer's write
data into ``g_buffer[1]`` ``A_DIN[16]`` (+0.093 ns), as in the other
revisions.

Own checks
----------

Every own check passed. On the low-power revision the floorplan check read
0.629 against its band of 0.619 to 0.639 and a centre column of 0.601
against wings of 0.644 and 0.643; the scan shift compared 18,480 bits on 16
chains; the IR bound reads 0.98% and 1.18%, under the block's claim of
1.25%. Its clock report passed at the three corners, with the macros' lead
over their read registers 0.356 to 0.448 ns at the slow corner, ``clk`` and
``axi_clk`` +0.009, +0.061 and +0.059 ns apart and a ``clk`` flip-flop skew
of 0.188 ns at the slow corner.

Not run or not judged
---------------------

The kit's extra DRC rule set and the density rules were not run on any
layout of this release. The sign-off's mutant check on the low-power
revision leaves two survivors, 7 and 20, at the places of the earlier
revisions' 7 and 20, which ``make REVISION=ncm_sinr_lp mutant-tests``
catches on its sources (doc/verification.rst, Unit checks for mutants).
