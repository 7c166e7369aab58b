F04 and F05 spare cells in the final revision
=============================================

F04 and F05 rebuilt the final revision ``ncm_sinr`` with 68 clusters of
spare cells (doc/plan.rst, Spare cells) on the frozen floorplan, and judged
each with ``signoff run signoff/ncm_sinr.toml --only
timing,placement,routing,antenna,grid,frozen,structure,crossings`` (F04) or
``--only timing,placement,routing,antenna,frozen`` (F05). The base revision
rebuilt byte for byte in both (SHA-1 of ``6_final.v`` 8315d05d, of
``6_final.def`` 93b02745).

F04: spares before detailed placement
-------------------------------------

F04 (313efb5) built the clusters after global placement and fixed them
before detailed placement. Every spare was present, unmoved, tied and open
at the end, the floorplan and scan checks passed with the spare flip-flops
left out by name, and sign-off's 15 checks passed with no router violation.
The project's clock report failed at the slow corner:

::

   clock: clk      flops    17341   2.537   2.629   2.730   0.193   0.097
   clock: clk      macros      20   2.061   2.177   2.230   0.168   0.086
   clock: FAIL  g_lane[0].u_lane.u_pair_a0.u_macro/A_CLK leads its read registers by 0.546 ns, outside 0.300 to 0.500

Every block's flip-flops were clocked about 0.5 ns later than in F03, and
the tree builder reported 22 levels and 2,296 to 2,835 ps where F03 had 17
levels and 1,820 to 2,335 ps. The extra levels are single-fanout buffer
chains with 9 to 19 fF loads, which pad the flip-flops' branches.

Up to the resized placement (``3_4_place_resized.odb``) F03 and F04 are the
same file. Detailed placement then moved most cells a little round the
clusters, and the tree's first branch moved from x = 1,952 um to x = 3,003
um. The west wing's macros were then reached over a trunk that runs east and
back, their branch became the longest, and with the macros' clock lead of
0.46 ns the tree builder delayed every flip-flop to match. The same tree
step on copies of F04's placement, one change at a time, showed that no
spare pin is taken for a sink, that tie nets and dont-touch change nothing,
and that the spare cells act as obstructions (a blockage of a spare
flip-flop's box acts as the flip-flop):

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Placement and change
     - Levels
     - Latency (ps)
   * - F04, as built
     - 22
     - 2,296 to 2,835
   * - F03
     - 17
     - 1,820 to 2,335
   * - F04, every spare deleted
     - 22
     - 2,156 to 2,677
   * - F04, spare flip-flops deleted or unplaced
     - 18
     - 2,049 to 2,582
   * - F04, spare flip-flops replaced by blockages of their boxes
     - 22
     - 2,296 to 2,835
   * - F03 with the spares built, then detailed placement
     - 19
     - 2,173 to 2,712

Only the placement of F03, untouched, gives F03's tree.

F05: spares after the clock tree
--------------------------------

F05 (59fb5aa) builds the clusters in the hook after the clock tree, before
the ``axi_clk`` delay chain and that stage's repair, and detailed placement
then moves the cells under them, by 20.5 um at most. They are still created
after global placement and fixed before the detailed placement that makes
room for them, but the tree no longer sees them. It came out as F03's, 17
levels and 1,820 to 2,335 ps. For every revision after base the routed
hold margin is also 0.07 ns in place of 0.05 ns: sign-off's fast corner
takes 0.88 of the capacitance that the routed repair extracts with, which
left F03's worst fast hold path at +0.045 ns (run R09).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - F03 (1.0)
     - F04
     - F05
   * - ``clk`` tree levels
     - 17
     - 22
     - 17
   * - Mean ``clk`` arrival, slow (ns)
     - 2.216
     - 2.725
     - 2.204
   * - Macro lead, slow (ns)
     - 0.369 to 0.477
     - 0.402 to 0.546
     - 0.368 to 0.479
   * - Setup, slow (ns)
     - +0.523
     - +0.383
     - +0.398
   * - Hold, slow / typical / fast (ns)
     - +0.149 / +0.091 / +0.045
     - +0.114 / +0.064 / +0.041
     - +0.169 / +0.104 / +0.052
   * - Router violations
     - 0
     - 0
     - 0

In F05 the clock report passes at all three corners, the floorplan check
passes (utilization 0.626, centre column 0.597 against 0.641 in the wings,
measured before the spares are built), ``make final-spares-test`` sees every
expected pass and failure, the scan shift passes over 18,448 bits and
``make identity`` passes.

Setup did not come back to F03's +0.523 ns. The repair after the tree starts
from the same worst slack in both (-0.556 against -0.554 ns) but ends at
+0.402 ns where F03's reached +0.584 ns. The worst paths are lane 1 and lane
3 butterfly multiplies (28 cells, capture clock 0.21 ns ahead of launch), and
a spare cluster stands about 80 um from lane 1's third multiplier. Whether
the clusters in the lane bands or the repair's own spread cost the 0.125 ns
was not isolated. The slack is above the limit of 0, and the release run
gives the figure that counts (runs/index.rst).

Run F08 isolated it later: without the spares the same repair ends at
+0.584 ns and the routed slack is 0.18 ns higher, so the clusters cost the
difference (runs/f08_setup_spares.rst).
