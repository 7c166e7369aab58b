R10 hand-off views by mode and the block's IR share
===================================================

R10 rebuilt both revisions with ``make flow`` and ``make final-flow`` and
wrote their hand-off views and IR reports again after two changes: the
Liberty views are now written in a mode, and ``make ir-report`` solves the
grid at a stated bounding activity. The layouts came out byte for byte as
R06 and F01 (SHA-1 of ``6_final.def`` 93b02745 and a36b41fb, of
``6_final.v`` 8315d05d for the base), so the views and figures below belong
to the signed-off layouts.

Liberty views by mode
---------------------

The views of release 1.0 were written under ``constraints/ncm.sdc``, which
sets no case analysis. ``scan_en`` and ``test_mode`` were data there, and the
models carried arcs that exist only in scan: ``scan_en`` needed 13.5 ns of
setup to ``clk`` at the slow corner, and each reset reached every register
through its synchronizer's bypass, so ``rst_n`` needed 5.9 ns of setup to
``clk``. A chip timed with them in operation would have met false
violations, and neither mode matched the model.

``flow/views.tcl`` now reads ``constraints/func.sdc`` for the views
``ncm_CORNER.lib`` and ``constraints/shift.sdc`` for the new shift views
``ncm_shift_slow.lib`` and ``ncm_shift_fast.lib``, each still in a session
of its own from its own corner's SPEF. In the functional views it also cuts
the scan data checks that ``scan_in`` reaches (16 flip-flops, one a chain),
because the kit's scan flip-flops check them whatever the enable. The arcs
that changed, as ``scripts/liberty_arcs.py`` lists them (largest table
value, base revision):

.. list-table::
   :header-rows: 1
   :widths: 26 18 14 14 14 14

   * - Pin, arc
     - Related clock
     - 1.0 slow
     - ``func`` slow
     - 1.0 fast
     - ``func`` fast
   * - ``scan_en`` setup
     - ``clk``
     - 13.517
     - none
     - 4.719
     - none
   * - ``scan_en`` hold
     - ``clk``
     - 2.092
     - none
     - 1.011
     - none
   * - ``test_mode`` setup
     - ``clk``
     - 5.962
     - none
     - 2.285
     - none
   * - ``rst_n`` setup
     - ``clk``
     - 5.942
     - -1.382
     - 2.278
     - -0.620
   * - ``rst_n`` setup
     - ``axi_clk``
     - 4.465
     - none
     - 1.734
     - none
   * - ``axi_rst_n`` setup
     - ``axi_clk``
     - 3.409
     - 0.544
     - 1.316
     - 0.170
   * - ``scan_in[*]`` setup
     - ``clk``
     - 1.603
     - none
     - 0.561
     - none
   * - ``scan_in[*]`` hold
     - ``clk``
     - 2.670
     - none
     - 1.220
     - none
   * - arcs in the view
     -
     - 289
     - 247
     - 289
     - 247

Every other arc kept its value, apart from the clocks' minimum period at
the fast corner (2.601 to 2.613 ns) and 1 ps on two AXI outputs at the
typical corner. ``scan_out`` keeps its clock-to-output arc in the functional
views, since the last flip-flop of each chain also works in operation. The
shift views equal the old views but for ``scan_en`` and ``test_mode``, which
are constants there too. The final revision's views changed the same way
(``scan_en`` setup 4.952 ns at the fast corner, none now).

IR share
--------

The integration notes gave the block 0.2% of the 3% per rail, from the
sign-off's figures, which take the workload's activity from a run without
cell delays and so leave out glitches. ``make ir-report`` already gave
1.03% and 1.04% on the base revision at the timer's default activity, but
compared tile by tile with the workload (``scripts/ir_bound.py``, tiles of
75.6 um) that activity falls below the workload's power in 19 of 712 tiles,
down to 0.54 of it, so it is no bound either.

``flow/ir_report.tcl`` now solves each rail at two activities: the timer's
propagated one, and every signal net switching once a ``clk`` period, the
most that a net can without glitches. It states the supply model in its
report (slow corner, 1.08 V, the technology LEF's resistances, ideal
sources every 10 um along the 72 TopMetal1 pin shapes of each net, 6,602
points on ``VDD`` and 6,599 on ``VSS``) and writes every instance's power at
both activities in ``ir_instances.tsv``. ``scripts/ir_bound.py`` compared
these with the instance powers of the release sign-off's workload run:

.. code-block:: text

   base:     workload 216.3 mW, data 178.7 mW, propagated 780.5 mW, uniform 982.3 mW
             propagated: least headroom -0.46 at x 2268.0 y 907.2 um, 102 tiles under 1.0
             uniform: least headroom 1.54 at x 4687.2 y 907.2 um, 0 tiles under 1.0
   ncm_sinr: workload 211.6 mW, data 180.3 mW, propagated 915.6 mW, uniform 990.1 mW
             propagated: least headroom -0.60 at x 2116.8 y 982.8 um, 68 tiles under 1.0
             uniform: least headroom 1.60 at x 4687.2 y 378.0 um, 0 tiles under 1.0

The headroom is the bound's excess over the workload in a tile, in units of
the tile's workload power outside the clock tree, which no glitch raises. At
the uniform activity it is at least 1.54, so glitches would have to raise
that power 2.5 times in some tile before the bound is reached. The check
failed, as it must, on the propagated activity. A first version judged the
ratio of whole tile powers, and one tile of the final revision holding
little but clock buffers failed it at 1.15, which glitches cannot change.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 20 20

   * - Revision
     - Activity
     - Power
     - ``VDD`` drop
     - ``VSS`` drop
   * - base
     - propagated
     - 781 mW
     - 1.03%
     - 1.04%
   * - base
     - uniform
     - 982 mW
     - 0.48%
     - 0.38%
   * - ``ncm_sinr``
     - propagated
     - 916 mW
     - 1.16%
     - 1.22%
   * - ``ncm_sinr``
     - uniform
     - 990 mW
     - 0.48%
     - 0.35%

The uniform activity puts 45% of its power into the SRAMs, whose own straps
lie 16 um apart, while the propagated one crowds the multiplier trees
between the 75.6 um cell-band straps, so the smaller total gives the larger
drop. The block claims the larger figure over both revisions, 1.22%, as
1.25% of each rail, and leaves 1.75% to the chip, which the integration
notes and the plan now say. The previous claim of 0.2% would have let a
chip grid designed to 2.8% exceed 3%.

The IR lines of ``tools/logs/route_final.txt`` came from the stock final
report of run R03, at the platform's 1.20 V with the flow's fitted layer
resistances, and are removed.

Unchecked
---------

* The workload powers come from the release sign-off's run on the same
  layouts, not from a run of this flow. A revision with another layout needs
  its own workload run before ``scripts/ir_bound.py`` can judge it.
* Glitch power itself was not measured: no simulation with cell delays was
  run, and the headroom is an allowance, not a figure.
* The shift views were not read by a chip-level timer, and no view covers
  capture, where ``scan_en`` switches at the tester's clock.
