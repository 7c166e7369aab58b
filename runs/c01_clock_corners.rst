C01: clock reports on each corner's own parasitics
===================================================

Up to release 1.1, ``make clock-report`` read the layout's nominal
parasitics (``6_final.spef``) at all three corners, while the sign-off and
the metal change's timing scale the capacitance per corner (1.12 at slow,
0.88 at fast). The two disagreed on the same layout. At the slow corner the
release tables gave the final revision's macro lead as 0.368 to 0.479 ns
and ``clk`` against ``axi_clk`` as -0.071 ns, while run M01 read 0.380 to
0.497 ns and -0.036 ns.

Since commit b6a5685 the report extracts each corner's parasitics with the
same rules and scale as the hand-off views and the metal change, reads
them, and prints the macro lead's margin to its window. A missing
parasitics file now fails the report.

Run
---

``make clock-report``, ``make final-clock-report`` and
``make m1-clock-report`` at b6a5685, on layouts rebuilt from 26c0337 with
release 1.1's checksums (``6_final.def`` SHA-1 93b02745, 02d88450 and
9d7981d5). Every check passed at every corner in the three revisions.

.. list-table:: Macro lead over the read registers, and the clocks' mean insertion
   :header-rows: 1
   :widths: 18 10 22 14 20 16

   * - Revision
     - Corner
     - Macro lead (ns)
     - Window (ns)
     - Margin to the window (ns)
     - ``clk`` minus ``axi_clk`` (ns)
   * - base
     - slow
     - 0.379 to 0.479
     - 0.300 to 0.500
     - 0.021
     - -0.003
   * - base
     - typical
     - 0.242 to 0.310
     - 0.000 to 0.500
     - 0.190
     - +0.026
   * - base
     - fast
     - 0.166 to 0.220
     - 0.000 to 0.500
     - 0.166
     - +0.032
   * - ``ncm_sinr``
     - slow
     - 0.380 to 0.497
     - 0.300 to 0.500
     - 0.003
     - -0.036
   * - ``ncm_sinr``
     - typical
     - 0.251 to 0.314
     - 0.000 to 0.500
     - 0.186
     - +0.020
   * - ``ncm_sinr``
     - fast
     - 0.173 to 0.214
     - 0.000 to 0.500
     - 0.173
     - +0.038

``ncm_sinr_m1`` reads exactly as ``ncm_sinr`` at every corner, since the
metal change touches no clock net. The flip-flop skew of ``clk`` is 0.190,
0.115 and 0.061 ns in the base and 0.131, 0.106 and 0.102 ns in the other
two (slow, typical, fast), within 0.2 ns.

Findings
--------

The final revision's slow-corner lead ends 3 ps inside its window. The
window serves the macros' read paths, which the sign-off times at the same
corner with the same parasitics, and those paths pass there, so the margin
is a warning for the next layout rather than a fault of this one. The
low-power revision's tree has to be judged against the same window.

The nominal parasitics had moved ``clk`` against ``axi_clk`` by 0.03 to
0.05 ns at slow and fast. The README, run R11 and run M01 now give the
figures above.
