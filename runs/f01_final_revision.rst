F01 to F03 final revision ``ncm_sinr`` on the frozen floorplan
==============================================================

F01 is the final revision's layout, built by ``make final-flow`` at commit
962135f and again, with the same SHA-1 checksums of ``6_final.v``
(4d998f1f) and ``6_final.def`` (a36b41fb), by ``make signoff`` at commit
43b09bf. Its sign-off figures were recorded by ``signoff run
signoff/ncm_sinr.toml --only
bench,size,placement,routing,power,slack,exceptions,constrained --record -j
4`` on that build, and committed in ``runs/signoff.csv`` at 8416dcc. F02 is
the final revision's half of run R07, ``make signoff
SIGNOFF_FLAGS=--release`` at 8416dcc from a clean build. Every check passed
but ``record``: the goal's figure ``sinr_change_cells`` had not been
recorded, because the recording run had left out the goals. It was recorded
by ``signoff run signoff/ncm_sinr.toml --only size,goals --record`` and
committed at 38e7187, and F03 is the final revision's half of run R08, the
same ``make signoff`` at 38e7187. F01, F02 and F03 share one layout, and
F02 and F03 gave the same figures.

How it was built
----------------

``make final-sources`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a
copy of ``rtl/`` and ``tb/`` in ``build/ncm_sinr/``, and synthesis reads the
copy. The floorplan is not computed again: ``scripts/frozen_floorplan.py``
takes the die, rows, macros, pins and supply wires from the base revision's
final DEF, and the flow starts at global placement with the same settings,
the centre column's partial blockage included. Placement, scan stitching,
clock trees, routing and repair then run on the final netlist.

The change came out at 3,623 cells at its first synthesis (144,235 against
140,612, by the synthesis log), against the 8,000 planned. Nothing was
padded or cut. Sign-off's own synthesis counts
144,304 cells for the final revision and 140,592 for the base (3,712 more).
In these runs the goal ``sinr_change_cells`` subtracted the synthesis log's
base count, 140,612, from sign-off's count and read 3,692, at most 8,000.
From release 1.1 it subtracts sign-off's own base count, 140,592, and reads
3,712.

The trial placement showed no need to move logic out of the centre column:
with the base's 90% partial blockage the column came out 0.597 dense
against 0.641 in the wings.

Own checks (F02 and F03)
------------------------

.. code-block:: text

   pass  utilization: 0.626 against 0.59 (from 0.57 to 0.69)
     without the 20 um pin-edge strips (293174.4 um2): 0.678
   pass  centre density: west wing 0.641, centre 0.597, east wing 0.641
   pass  pin-edge rows: no blockage in the 20 um along each pin edge, cells fill 0.41 to 0.47 of it
   pass  every flop: 17422 scan flops, all on chains
   scan: PASSED, 18448 bits compared on 16 chains
   reset: PASSED, 9 control outputs known for 64 clk cycles after the release
   equiv: PASSED, 6_final.v equals the RTL, in 41 s
   clock: clk minus axi_clk mean insertion at the flip-flops: -0.057 (slow), +0.034 (typ), +0.067 (fast)
   ir-report: 1.16% VDD, 1.22% VSS (slow corner, 1.08 V, default activity, 916 mW)
   power grid: VDD and VSS, 29580 shapes on Metal5, 144 shapes on TopMetal1, 2 supply pins, PASS
   identity: PASS in 8.2 s

The identity check (``scripts/check_identity.py``) compares the two final
DEFs: die and core, every pin's name, layer, shape and position, every
macro's instance, master, location and orientation, and the supply nets'
shapes on Metal5 and TopMetal1 with the supply pins. ``tests/identity/run.sh``
shows it failing on a copy with one pin moved and on one with a macro
turned; CI runs both.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` at 38e7187 (F03), final revision:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  crossings    4 of 4 items passed, 200 s
   PASS  antenna      1 of 1 items passed, 274 s
   PASS  placement    3 of 3 items passed, 349 s
   PASS  grid         7 of 7 items passed, 397 s
   PASS  frozen       4 of 4 items passed, 480 s
   PASS  parasitics   3 of 3 items passed, 609 s
   PASS  electrical   19 of 19 items passed, 616 s
   PASS  slack        39 of 39 items passed, 629 s
   PASS  corners      12 of 12 items passed, 646 s
   PASS  equiv        6 of 6 items passed, 664 s
   PASS  bench        16 of 16 items passed, 1105 s
   PASS  exceptions   3 of 3 items passed, 1106 s
   PASS  constrained  19 of 19 items passed, 1106 s
   PASS  clocks       16 of 16 items passed, 1106 s
   PASS  sdc          21 of 21 items passed, 1106 s
   PASS  lvs          11 of 11 items passed, 1682 s
   PASS  power        4 of 4 items passed, 1811 s
   PASS  drc          3 of 3 items passed, 1855 s
   PASS  routing      6 of 6 items passed, 2075 s
   PASS  coverage     3 of 3 items passed, 2075 s
   PASS  macros       11 of 11 items passed, 2081 s
   PASS  ir           2 of 2 items passed, 2082 s
   PASS  gatesim      24 of 24 items passed, 2217 s
   PASS  rtl          7 of 7 items passed, 2275 s
   PASS  mutants      2 of 2 items passed, 2530 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ncm_sinr: 31 passed; not applicable: rebuilt, levels, faults

F02 gave the same lines and figures, except ``FAIL record 15 of 16 items
passed``, with ``1 figures are not in runs/signoff.csv (--record writes
them): sinr_change_cells``. The notes are those of the base revision (R08), with
3,067 of 57,517 compare points of ``rtl`` resting on random cycles, and
``frozen`` found no change to ports, pins, pin order or outline against the
base revision's final DEF. ``signoff run signoff/ncm_sinr.toml --only drc
-j 4`` on F03's build then ran the kit's 862 rules with the extra sets,
which a release leaves out: ``PASS drc 3 of 3 items passed, 6626 s``, no
marker.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base (R06 to R08)
     - F01
     - F02 and F03
   * - Setup, func, slow (ns)
     - +0.387
     - +0.523
     - +0.523
   * - Hold, slow / typical / fast (ns)
     - +0.160 / +0.104 / +0.069
     - +0.149 / +0.091 / +0.045
     - +0.149 / +0.091 / +0.045
   * - ``clk`` minus ``axi_clk`` insertion, slow / typical / fast (ns)
     - -0.050 / +0.026 / +0.055
     - -0.057 / +0.034 / +0.067
     - same layout
   * - Power, slow corner, workload (mW)
     - 216.3
     - 211.6
     - 211.6
   * - Static IR drop, VDD / VSS
     - 0.109% / 0.142%
     - not run
     - 0.094% / 0.128%
   * - Synthesized cells (flow)
     - 140,612
     - 144,235
     - same netlist
   * - Placed cells, fill aside
     - 158,343
     - 163,555
     - same layout
   * - Cell area (mm2)
     - 2.408
     - 2.462
     - same layout
   * - Utilization, with / without the pin-edge rows
     - 0.611 / 0.662
     - 0.626 / 0.678
     - same layout
   * - Centre column against wings
     - 0.584 / 0.625
     - 0.597 / 0.641
     - same layout
   * - DRC (kit deck, extra rule sets)
     - 0 markers, 862 rules
     - not run
     - 0 markers, 862 rules
   * - LVS
     - clean
     - not run
     - clean

The final revision's power at the slow corner with its own workload run is
4.7 mW below the base's. Both workload runs drive the same occasion
(38,606 cycles); the final revision's clock trees came out lighter (the own
report at default activity gives 31.6 mW of clock power against 37.5 mW).
