F08 setup slack with and without spare cells
============================================

The final revision's setup slack at sign-off is +0.398 ns in release 1.1
(F07) against +0.523 ns in release 1.0 (F03), with the same clock tree.
F08 isolates the spare clusters' share. It took the final revision as built
by CI on a clean clone of 644af14 (SHA-1 of ``6_final.def`` 02d88450, F07's)
and ran the flow again from the clock tree to routing with ``NCM_SPARES=0``,
so that the hook after the tree builds no cluster, with every other input
and the routed hold margin of 0.07 ns unchanged. Eight threads, as in every
flow. The repair's table and the routed slack line of both builds are in
the tool notes' log excerpts. Only the flow's own figures were taken; F08
had no sign-off run and its layout is not kept.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (slow corner, ns)
     - F07, with spares
     - F08, without
   * - Worst setup before the repair after the tree
     - -0.556
     - -0.554
   * - Cells resized in the repair's first pass
     - 2,243
     - 3,042
   * - Worst setup after that repair (placement parasitics)
     - +0.402
     - +0.584
   * - Routed, the flow's extraction: setup / hold
     - +0.422 / +0.073
     - +0.599 / +0.064
   * - Router violations
     - 0
     - 0

Without the spares the repair resizes 800 more cells in its first pass and
ends at F03's figure (+0.584 ns in release 1.0), and the routed slack is
0.18 ns higher. The clusters are built before this repair, and detailed
placement then moves the cells under them by up to 20.5 um
(runs/f04_spare_cells.rst). The spare clusters therefore cost about 0.18 ns
of setup slack in the flow, of the size of the 0.125 ns between F03 and F07
at sign-off. Why the repair resizes fewer cells with the clusters in place
(less room beside the multipliers in the lane bands is the likely cause)
was not measured. The limit of 0 is still
met with +0.398 ns, so the spares stay as planned. The flow's routed hold
slack reads +0.064 ns without the spares (+0.073 ns with them); F08 was not
signed off, so its hold at the sign-off's corners is not known.
