T01: transitions of the released layouts
========================================

No SDC of the released revisions sets a maximum transition, so their repair
held transitions only to the cells' Liberty limit of 2.5074 ns (0.5952 ns
on the macros' inputs). ``make transition-report`` reads a layout's slow
corner parasitics and reports the worst data and clock transition and the
pins over the speed grade's limits (0.6408 ns on data, 0.3294 ns on clocks,
doc/plan.rst, Speed grade). It ran on release 1.2's layouts, from the
clone that built them with the release's checksums. The layouts stay as
they are.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 22 18

   * - Revision
     - Worst data transition
     - Data pins over 0.6408 ns
     - Worst clock transition
     - Pins over a Liberty limit
   * - ``ncm``
     - 1.965 ns, ``sg13g2_o21ai_1`` input driven by ``sg13g2_a22oi_1``
     - 3,763
     - 0.177 ns
     - 0
   * - ``ncm_sinr``
     - 1.986 ns, ``sg13g2_nand2b_1`` input driven by ``sg13g2_a22oi_1``
     - 3,970
     - 0.164 ns
     - 0
   * - ``ncm_sinr_m1``
     - as ``ncm_sinr``
     - 3,970
     - 0.164 ns
     - 0
   * - ``ncm_sinr_lp``
     - 1.744 ns, ``sg13g2_o21ai_1`` input driven by ``sg13g2_a22oi_1``
     - 3,828
     - 0.185 ns
     - 0

About 0.7% of the pins carry an edge slower than 0.64 ns, all on data nets
driven by one-wide AOI cells, and no clock pin comes near 0.33 ns. Each
figure is within the Liberty limit, which the sign-off's electrical check
holds, and the timing of those paths includes the slow edges. The worst
data transitions of the sign-off excerpt of run L05 (1.49 ns at a
``nor3_1`` output, 1.02 ns at a ``nand2_2``) are driver outputs; the report
above takes the worst pin of all, input pins at the ends of long wires
included. The spare cells and open pins (6,460 in the later revisions) are
left out. The speed grade's first layout (run G01) meets both limits, which
its SDC sets, and passes the electrical check.
