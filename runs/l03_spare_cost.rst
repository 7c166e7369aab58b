L03 setup slack of the low-power revision without spare cells
=============================================================

Run F08 found that the final revision's spare clusters, on their grid
sites, cost about 0.18 ns of setup slack in the flow. The low-power
revision chooses its sites by query of placed density and endpoint slack
(run L02). L03 measures what its clusters cost, by building the same
revision from the clock tree to routing without them, and reads the worst
paths of both layouts.

Run
---

L03 took L02's placement (``3_place.odb`` of ``make lp-flow`` at 90be22d,
whose ``6_final.def`` is aff5ae87) into a folder of its own and ran the
flow's clock tree, routing and final stages with ``NCM_SPARES=0``, so that
the hook after the tree builds no cluster. Every other input was L02's,
with eight threads. The clock tree stage was also run at four threads, and
gave the same repair table to the last figure. Only the flow's own
figures were taken; L03 had no sign-off run and its layout is not kept.

.. list-table:: Setup slack, slow corner, the flow's figures (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - L01, grid sites
     - L02, sites by query
     - L03, no spares
   * - Worst setup before the repair after the tree
     - +0.207
     - +0.207
     - +0.207
   * - Cells resized by that repair
     - 6,291
     - 8,255
     - 12,863
   * - Worst setup after that repair
     - +0.392
     - +0.440
     - +0.256
   * - Routed, the flow's extraction: setup
     - +0.274
     - +0.178
     - +0.187
   * - Routed hold, before and after the hold round
     - +0.060 / +0.109
     - +0.042 / +0.095
     - +0.047 / +0.100

Against the same revision without spares, the clusters at their query
sites cost 0.009 ns of routed setup slack, and 0.18 ns no longer. The
grid sites of L01 did not cost slack on this revision either: L01 routed
0.087 ns above L03. All three runs start the repair after the tree from
the same +0.207 ns, and end it 0.18 ns apart in an order that is not the
order of the spares' cost. So on this netlist the repair's end state
varies by about 0.1 ns between builds that differ only in a few cells, and
the 0.18 ns of F08 was of that size. The query sites are kept.

Worst paths
-----------

``find_timing_paths`` on the routed database with the flow's parasitics,
200 endpoints at the slow corner, gave the distance from each path's cells
to the nearest spare cluster.

* In L02 the worst endpoint is ``u_seq.u_control.u_list.beats[12]``
  (+0.178 ns), and 31 of the 200 worst endpoints are ``beats`` bits of the
  candidate list. In L03, without spares, the worst is ``beats[5]``
  (+0.187 ns) and 38 of the 200 are ``beats`` bits. In the final
  revision's 1.1 layout no ``beats`` data pin is among the 200 worst
  (worst +0.422 ns, a butterfly multiply).
* L02's path runs from ``new_peak[3]`` through a buffer tree that goes
  500 um west and back, a 26-bit compare of 15 cells, and a hold delay
  cell (``hold44303``, 0.655 ns at the slow corner) in front of the
  ``beats[12]`` flip-flop. The candidate list's registers are behind the
  new clock gates of the low-power revision (``u_insert_gate`` and
  ``u_list_gate``). The nearest cluster, ``spare_g0106``, is 12 um from
  one buffer of this path.
* The hold path into ``beats[12]`` at the fast corner comes from
  ``valid[12]`` through one gate and the delay cell. Its capture clock
  arrives 0.163 ns after the launch clock, and the routed hold slack is
  +0.369 ns with the delay cell, which takes 0.236 ns there. The hold repair
  after global routing inserted the cell (it is in ``5_1_grt.odb``, not
  in ``4_cts.odb``) against its 0.1 ns margin on the global routes'
  parasitics. On the routed wires the path would keep +0.133 ns
  of hold without it, so the cell now costs setup that hold no longer
  needs.

So the low-power revision's worst setup path is the candidate list's
compare behind its new clock gates, with or without spares. It meets the
limit of 0 by 0.18 ns, and no change was made to it. The fast-corner hold
figures above use the flow's nominal parasitics, not the sign-off's
scaled ones.
