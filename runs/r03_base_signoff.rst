R03 base revision: sign-off from a clean build
==============================================

Commit 6f9b9bf, ``make signoff`` in a fresh clone with an empty build
folder: the flow to GDS (about 3 minutes with 8 threads), the project's own
checks, the hand-off views and ``signoff run signoff/ncm.toml -j 8``, alone
on the machine. The recorded figures were then written to
``runs/signoff.csv`` by ``signoff run --only
bench,size,placement,routing,slack,power,exceptions,constrained,sdc,goals,record
--record`` on the same build.

Changes since R02: the clock trees are built to one insertion delay with the
macros early, the flow's via resistances are the kit's, antennas are
repaired with a margin, the Metal5 straps cross the cell bands, the outline
is frozen, and the testbench kills more mutants.

Own checks
----------

.. code-block:: text

   pass  utilization: 0.612 against 0.59 (from 0.57 to 0.69)
   pass  centre density: west wing 0.631, centre 0.647, east wing 0.631
   scan: PASSED, 18080 bits compared on 16 chains
   reset: PASSED, 9 control outputs known for 64 clk cycles after the release
   equiv: PASSED, 6_final.v equals the RTL, in 40 s
   clock: clk minus axi_clk mean insertion at the flip-flops: -0.060 (slow), +0.049 (typ), +0.090 (fast)
   clock: macro lead over its read registers: min 0.337 mean 0.399 max 0.447 (slow)
   ir-report: 1.73% VDD, 1.68% VSS (slow corner, 1.08 V, the flow's power estimate)

Sign-off
--------

.. code-block:: text

   PASS  structure    7 of 7 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 313 s
   PASS  slack        39 of 39 items passed, 474 s
   PASS  clocks       16 of 16 items passed, 761 s
   PASS  gatesim      22 of 22 items passed, 906 s
   PASS  power        4 of 4 items passed, 946 s
   PASS  ir           2 of 2 items passed, 1248 s
   PASS  routing      6 of 6 items passed, 1249 s
   PASS  lvs          11 of 11 items passed, 1546 s
   PASS  mutants      2 of 2 items passed, 1629 s
   PASS  rtl          7 of 7 items passed, 1658 s

Every other check that had ended by then passed as well (lock, design,
size, bench, placement, grid, antenna, crossings, parasitics, electrical,
corners, macros, exceptions, constrained, sdc). The kit's DRC
deck was still running the first of its six extra rule sets, flat and on one
thread (over 95 minutes of CPU), when the revision was handed over. The
front-end, back-end and well sets and the other five extra sets reported no
violation. The record check had not been reached.

.. list-table:: Worst slack in ns
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - 0.358
     - 0.141
   * - func
     - typical
     - 2.508
     - 0.107
   * - func
     - fast
     - 2.820
     - 0.067
   * - shift
     - slow
     - 23.065
     - 0.141
   * - shift
     - typical
     - 23.766
     - 0.107
   * - shift
     - fast
     - 24.175
     - 0.067

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 4,712.16 x 1,065.96 um (5.023 mm2)
   * - Placed cells
     - 160,305 (140,633 synthesized)
   * - Cell area
     - 2.414 mm2, ``utilisation_pct`` 69.9 with the macros
   * - Router violations
     - 0
   * - Wire length
     - 6.87 m, Metal2 to Metal5
   * - Power (typical corner, workload activity)
     - 230.1 mW, of which clock 38.3 mW and macros 40.9 mW
   * - Static drop
     - 0.11% VDD (1.31 mV), 0.12% VSS (1.43 mV)
   * - Mutants
     - 28 of 30 caught, 18 of 20 in control logic (2 proved equivalent)

The two surviving mutants of the whole draw cannot be seen at the ports: the
table SRAM's read enable during writes (the next read overwrites the output
first) and a lane clock gate's test input inverted (the gate is then always
open, which costs only power).
