R01 trial synthesis and the lane count
======================================

The first synthesis of the full RTL at ``LANES`` = 4 (commit 99b3d7c,
``make synth``, slow corner, registers kept) gave:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Item
     - Cells
     - Area (um2)
   * - Whole level
     - 140,653
     - 3,010,726
   * - 20 macros
     - 20
     - 1,006,781
   * - Standard cells
     - 140,633
     - 2,003,945
   * - Flip-flops (all kept)
     - 17,053
     - 836,030

One lane synthesized alone is 28,800 cells with 3,416 flip-flops, against
the 16,000 that the plan estimated. The three complex twiddle multiplies take
about 40% of it, the peak search's eight squarers 22% and the stripping
multiply and sums 21%. The other units come to about 25,000 cells, of which
the sequencer is 11,200 (the sorted candidate list in flip-flops) and the
estimator with the averager 7,700.

Choice of ``LANES``
-------------------

With lanes of about 29,000 cells, three lanes would come nearest the planned
100,000 cells (about 111,000 synthesized). Three lanes need only 16 macros,
0.806 mm2, which is below the specification's goal of at least 1.0 mm2 of
macro area and the 20 macros of the requirements. ``LANES`` therefore stays at
4, and the block is 140,653 cells synthesized, 41% above the estimate. That is
inside the size bar of the sign-off (1.5 times the planned cells) and the
machine's reach for a whole sign-off run at 130 nm.

Occasion time at four lanes: 38,606 cycles (testbench ``workload`` run),
against the bound of 56,700. At five lanes it is 31,158 against 45,450
(``scripts/bench_lanes.sh``).
