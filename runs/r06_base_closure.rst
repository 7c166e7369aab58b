R06 to R08 base revision: closure under the slow-corner limits
===============================================================

R06 is the base revision's layout after the changes below, built by ``make
flow`` from a clean build at commit 962135f and again, with the same SHA-1
checksums of ``6_final.v`` (8315d05d) and ``6_final.def`` (93b02745), by
``make signoff`` at commit 43b09bf. Its sign-off figures were recorded by
``signoff run signoff/ncm.toml --only
bench,size,placement,routing,power,slack,exceptions,constrained --record -j
4`` on that build, and committed in ``runs/signoff.csv`` at 8416dcc. R07 is
``make signoff SIGNOFF_FLAGS=--release`` at 8416dcc from a clean build: both
revisions to GDS, the project's own checks on both, and the whole sign-off
of each against the release bars. It gave ``SIGNOFF PASS`` for the base
revision, and the final revision's run (F02) failed only its record check.
R08 is the same command at 38e7187, after the final revision's missing
figure was recorded and the mutant unit checks and proofs were added. Each
of the three builds gave the same checksums, and R07 and R08 gave the same
figures.

Changes since R04
-----------------

The specification's limits now hold the frozen outline as a die-area goal
and judge power and static IR drop at the slow corner (1.08 V, 125 C). The
RTL did not change. The layout changed in three ways:

* The SDC holds 0.2 ns of skew between the ``clk`` and ``axi_clk`` pins as
  inter-clock uncertainty, both directions, setup and hold, on top of the
  0.2 ns and 50 ps within each clock (the plan, Clocks and resets). Every
  crossing path closed with it.
* The 20 um bands of partial blockage along the macro pin edges were
  dropped. The detailed placer had taken them as full blockages, so they
  were empty strips. The rows along the pin edges are now 39 to 45% filled,
  and the worst macro read-data path has +0.42 ns of placed setup slack.
* A partial blockage of 90% over the centre column in global placement,
  lifted before detailed placement, holds the column below the wings'
  density, to leave the final revision room beside the estimator.

The router's own repair command moved into a tool hook, and the flow's
routed stage runs OpenROAD's repair when no hook is given. The hook is used,
so the layout is the one that the flow gives with it.

Own checks (R07 and R08)
------------------------

.. code-block:: text

   pass  utilization: 0.611 against 0.59 (from 0.57 to 0.69)
     without the 20 um pin-edge strips (293174.4 um2): 0.662
   pass  centre density: west wing 0.625, centre 0.584, east wing 0.626
   pass  pin-edge rows: no blockage in the 20 um along each pin edge, cells fill 0.39 to 0.45 of it
   scan: PASSED, 18080 bits compared on 16 chains
   reset: PASSED, 9 control outputs known for 64 clk cycles after the release
   equiv: PASSED, 6_final.v equals the RTL, in 36 s
   clock: clk minus axi_clk mean insertion at the flip-flops: -0.050 (slow), +0.026 (typ), +0.055 (fast)
   clock: macro lead over its read registers: min 0.365 mean 0.415 max 0.465 (slow)
   ir-report: 1.03% VDD, 1.04% VSS (slow corner, 1.08 V, default activity, 781 mW)
   identity: PASS

The own IR report takes the timer's default activity at the inputs, carried
through the logic, which gives 781 mW at the slow corner against the
workload's 216 mW. It feeds each net along its TopMetal1 pin shapes, as
sign-off does, and reads the technology LEF's resistances, so its figures
bound the block's drop from above. The block's figures are the sign-off's,
at the slow corner with the workload's activity.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` at 38e7187 (R08), base revision:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  placement    3 of 3 items passed, 131 s
   PASS  antenna      1 of 1 items passed, 209 s
   PASS  grid         7 of 7 items passed, 443 s
   PASS  crossings    4 of 4 items passed, 462 s
   PASS  parasitics   3 of 3 items passed, 745 s
   PASS  electrical   19 of 19 items passed, 745 s
   PASS  corners      12 of 12 items passed, 747 s
   PASS  slack        39 of 39 items passed, 748 s
   PASS  bench        16 of 16 items passed, 1026 s
   PASS  macros       11 of 11 items passed, 1026 s
   PASS  lvs          11 of 11 items passed, 1035 s
   PASS  exceptions   3 of 3 items passed, 1392 s
   PASS  clocks       16 of 16 items passed, 1392 s
   PASS  constrained  19 of 19 items passed, 1392 s
   PASS  sdc          21 of 21 items passed, 1393 s
   PASS  equiv        6 of 6 items passed, 1480 s
   PASS  rtl          7 of 7 items passed, 1583 s
   PASS  power        4 of 4 items passed, 1678 s
   PASS  routing      6 of 6 items passed, 1682 s
   PASS  ir           2 of 2 items passed, 1857 s
   PASS  coverage     3 of 3 items passed, 1882 s
   PASS  gatesim      24 of 24 items passed, 2028 s
   PASS  drc          3 of 3 items passed, 2124 s
   PASS  mutants      2 of 2 items passed, 2381 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ncm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Notes that the run printed and that limit what it shows:

* ``drc`` ran the kit's 590 main rules with no marker. A release of over
  10,000 cells leaves out the kit's extra rule sets, so ``signoff run
  signoff/ncm.toml --only drc -j 4`` then ran on R08's build, with all 862
  rules: ``PASS drc 3 of 3 items passed, 6352 s``, no marker. The density
  rules were not run, since the block carries no metal or active fill.
* ``rtl``: 2,936 of 56,410 compare points (the low bits of the butterfly
  multipliers' partial products) rest on 64 random runs of 20,000 cycles,
  not on a proof. ``make equiv`` proves the final netlist equal to the RTL
  with ``scan_en`` at 0.
* ``mutants``: 28 of 30 and 18 of 20 caught, as in R04. The four survivors
  are answered by the unit checks and proofs of the verification plan.
* ``power``: activity from a run without cell delays, so glitch power is
  left out. ``ir``: static, with ideal supplies at the 72 TopMetal1 pin
  shapes of each rail.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R03 and R04
     - R06
     - R07 and R08
   * - Setup, func, slow (ns)
     - +0.358
     - +0.387
     - +0.387
   * - Hold, slow / typical / fast (ns)
     - +0.141 / +0.107 / +0.067
     - +0.160 / +0.104 / +0.069
     - +0.160 / +0.104 / +0.069
   * - Skew budget between the clock pins in the SDC
     - none
     - 0.2 ns
     - 0.2 ns
   * - ``clk`` minus ``axi_clk`` insertion, slow / typical / fast (ns)
     - -0.060 / +0.049 / +0.090
     - -0.050 / +0.026 / +0.055
     - same layout
   * - Power (mW)
     - 230.1, typical corner
     - 216.3, slow corner
     - 216.3, slow corner
   * - Static IR drop, VDD / VSS
     - 0.11% / 0.12%, typical corner
     - not run
     - 0.109% / 0.142%, slow corner
   * - Utilization, with / without the pin-edge rows
     - 0.612, bands counted as room
     - 0.611 / 0.662
     - same layout
   * - Centre column against wings
     - 0.647 / 0.631
     - 0.584 / 0.625
     - same layout
   * - Cell area (mm2)
     - 2.414
     - 2.408
     - same layout
   * - DRC (kit deck, extra rule sets)
     - 0 markers
     - not run
     - 0 markers, 862 rules with the extra sets
   * - LVS
     - clean
     - not run
     - clean
