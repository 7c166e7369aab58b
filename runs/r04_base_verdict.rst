R04 base revision: whole sign-off to a verdict
==============================================

``signoff run signoff/ncm.toml -j 8`` at commit ae29c39, on the layout that
R03 built from commit 6f9b9bf. Every commit between the two changed only
documents, the run records, the layout picture's width, the sign-off
time-outs and the pending list, so the RTL, constraints, flow scripts and
GDS are those of R03. A fresh ``make signoff`` at commit 5470bf7, in an
empty build folder, then rebuilt ``6_final.v`` and ``6_final.def`` with the
same checksums as R03's, so the flow repeats exactly. The run was alone on the machine apart from one CI
run (``.ci/run`` on a clean clone of ae29c39: 14 passed, 0 failed, 23
minutes).

Changes since R03: ``patience = 3`` in the sign-off configuration, since the
kit deck's first extra DRC rule set runs flat on one thread and had not
ended after 134 minutes in R03, close to its own time-out; and the pending
list emptied, since a row under which nothing fails fails the run.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: ncm (block, ihp-sg13g2); logs in build/signoff/ncm
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  bench        15 of 15 items passed, 56 s
   PASS  placement    3 of 3 items passed, 127 s
   PASS  structure    7 of 7 items passed, 154 s
   PASS  antenna      1 of 1 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 227 s
   PASS  crossings    4 of 4 items passed, 257 s
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  grid         7 of 7 items passed, 325 s
   PASS  parasitics   3 of 3 items passed, 362 s
   PASS  electrical   19 of 19 items passed, 370 s
   PASS  corners      12 of 12 items passed, 414 s
   PASS  slack        39 of 39 items passed, 415 s
   PASS  macros       11 of 11 items passed, 636 s
   PASS  exceptions   3 of 3 items passed, 727 s
   PASS  constrained  19 of 19 items passed, 732 s
   PASS  clocks       16 of 16 items passed, 737 s
   PASS  sdc          21 of 21 items passed, 739 s
   PASS  power        4 of 4 items passed, 950 s
   PASS  gatesim      22 of 22 items passed, 1020 s
   PASS  ir           2 of 2 items passed, 1256 s
   PASS  routing      6 of 6 items passed, 1455 s
   PASS  lvs          11 of 11 items passed, 1545 s
   PASS  rtl          7 of 7 items passed, 1700 s
   PASS  mutants      2 of 2 items passed, 1709 s
   PASS  drc          3 of 3 items passed, 8818 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ncm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's DRC deck ran 862 rules (front end, back end, wells and the six
extra rule sets) with no marker; the first extra set alone took 7,998 s,
flat on one thread, and the whole run 2 h 27 min (8,841 s). The deck's
density rules were not run: the configuration leaves ``density`` off, since
the block carries filler cells but no metal or active fill, which the chip
adds. The record check passed against the figures of R03 in
``runs/signoff.csv``, and the goals passed: occasion time 38,606 cycles
(at most 56,700) and macro area 1,006,781 um2 (at least 1,000,000).
``frozen``, ``rebuilt``, ``levels`` and ``faults`` print N/A: this revision
freezes nothing, lists no rebuilt view, no hardened block and no fault
run.

Coverage: 99.0% of lines (1,186 of 1,198) and 97.0% of branches (548 of
565). No run reached the saturation arms of the NSSS strip
(``rtl/ncm_strip.sv`` lines 188, 189, 215 and 216) and of the averager's
ratio (``rtl/ncm_averager.sv`` lines 161 to 164), the ``default`` arms of
five case statements, or a lane's wait in ``BACK_DONE`` for its result to
be taken (``rtl/ncm_lane.sv:196``).

Notes that the run printed and that limit what it shows:

* ``rtl``: 2,945 of 56,410 compare points (the low bits of the butterfly
  multipliers' partial products) rest on 20,000 random cycles, not on a
  proof. The project's own equivalence check (``make equiv``) proves the
  final netlist equal to the RTL, with the scan outputs removed and
  ``scan_en`` at 0.
* ``rtl`` and ``equiv`` compare with ``scan_en`` and ``test_mode`` at 0;
  the scan chains are checked by the project's scan shift simulation.
* ``power``: activity comes from a simulation without cell delays, so
  glitch power is left out.
* ``ir``: static, with ideal supplies at the 72 TopMetal1 pin shapes of
  each rail.

Surviving mutants
-----------------

Four of the 50 drawn mutants survive the testbench: 8 and 18 of the draw
over all modules (28 of 30 caught), 95 and 102 of the draw in control logic
(18 of 20 caught; two more were proved equivalent and replaced). Each was
run against all eleven testbench runs and four more seeds of ``stalls`` in
a side-by-side bench that drove the mutated and the original design from
the same inputs and compared every output in every cycle: no output
differed. Internal probes in that bench (not part of the project's
testbench, which may not reach inside the design) showed that each mutant
changes its register, and that the changed value is never read. No test at
the ports can catch them, for these reasons:

* 8, ``rtl/ncm_sram_64x64.sv:27`` (read enable of the result table during
  writes): a write then also loads the macro's read register. The table is
  read only for the host, two cycles after a host read, and a host read is
  taken only while no occasion runs, while the table is written only during
  an occasion's measurement steps. Every response therefore comes from a
  fresh read.
* 18, ``rtl/ncm_clock_gate.sv:9`` (lane 1's clock gate test input
  inverted): the gate is always open. The extra edges come only while the
  lane is idle, when every state register holds, every valid flag is low
  and no enable loads; the round start opens the gate in the cycle it
  arrives, so both clocks agree from then on.
* 95, ``rtl/ncm_lane_threshold.sv:51`` (the threshold multiplicand loads
  in every cycle but the start): the energy is final before the strip
  reports done and cannot change until the next load, which waits for the
  lane's ready flag; that stays low for at least the 64 read cycles of
  pass 1, well after the 32-cycle multiply.
* 102, ``rtl/ncm_lane.sv:350`` (the pending butterfly index loads in every
  cycle but the high butterfly's): each high butterfly enters one cycle
  after its low twin with the same index, through a tag pipeline of fixed
  depth, so the value held one cycle earlier is the same.
