G01, G02: first layouts of the speed grade
===========================================

The speed grade ``ncm_sinr_184`` (``clk`` 5.425 ns) was first judged on the
low-power revision's routed sign-off at 6.51 ns (run L05): with 1.085 ns
less, 2,243 of its setup endpoints would miss, the worst by 0.91 ns, in the
AXI crossing into ``u_seq.threshold``, the lane control, the butterfly's
adders and multiplies, the peak search's squares, the strip's products and
the averager's terms, and the macro read paths by 0.21 to 0.34 ns. The RTL of
commit c5fbe31 retimes each class (doc/plan.rst, Speed grade). Synthesis at
5.425 ns was used only to compare structures, since its wire estimate reads
-1.36 ns on the low-power RTL at 6.51 ns where that layout closed at
+0.18 ns. Placement and routing waited for the three DRC runs of D03, as
planned.

RTL and tests
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``ncm_sinr_lp``
     - ``ncm_sinr_184``
   * - cells synthesized
     - 145,842
     - 145,165
   * - registers
     - 17,446
     - 18,083
   * - workload occasion, cycles (bench)
     - 38,606
     - 39,209 (target at most 40,536)
   * - butterfly loop, read address to last write
     - 10
     - 11 (budget 11)

The locked bench passes all 16 items at 5.425 ns
(``signoff run --only lock,design,bench``). ``make compare`` passes five
seeds with every completed occasion exactly 508 + 3 x ``CAND_COUNT`` cycles
longer, and fails with a base of 507. ``make grade-unit-tests`` passes 15 of
15 (three benches and their 12 mutants). The comparison test's planted
copies were run on the low-power RTL (``make compare-faults``).

Layouts
-------

Run G01 is ``make grade-flow`` at 8da06b6's flow with the first version of
``flow/macro_lead.tcl``, which picks each macro gate's tree net once by an
estimate and then corrects it by the same estimate. Run G02 adds walks of one
level up or down the tree per pass. Both reached GDS in about 8 minutes on
eight threads. G01 was judged by ``signoff run --only
slack,clocks,electrical``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - G01
     - G02
   * - macro clock lead at placement (window 0.8 to 1.0)
     - 0.009 to 1.105 ns
     - -1.146 to 1.160 ns
   * - setup, slow corner (sign-off)
     - -0.556 ns, 451 endpoints, all macro read data
     - not judged
   * - worst logic path, slow corner
     - +0.308 ns, peak search square from a multiply
     - not judged
   * - hold, slow / typical / fast
     - -0.796 / -0.517 / -0.363 ns, into the table macro's ``A_DIN``
     - not judged
   * - recovery, gating check
     - +0.626 ns, +0.511 ns
     - not judged
   * - clocks, electrical (transition limits in the SDC)
     - PASS 16 of 16, PASS 19 of 19
     - not judged

Every logic path of G01 meets 5.425 ns with +0.308 ns or more, inside the
5% that the plan asks at placement, and the transition limits hold. What
misses is the macro clock lead. The first pass picked leaf nets for some
macros (the table macro's lead came out 0.009 ns, which also breaks hold
into its data pins) and trunk nets for others. G02's walk up the tree
reached trunk nets whose drivers sit far from the macro, so their wire
undid the gain and the walk went back and forth. A lead built on one net
level moves in steps of one tree buffer and over long wires; the next
attempt gives each macro gate a buffer of its own, placed beside the macro
and driven from the chosen net, sized or chained to land in the window, and
judges the lead by the clock report at every corner.

A per-unit stage of the core reset, tried at RTL to shorten the recovery
paths (eight flip-flops, one clock later release), is not taken: in G01
recovery (+0.626 ns) and the gating checks (+0.511 ns) already pass, and
the stage would leave the interface's four-cycle ``re_ready`` release with
no margin.

Not run: the grade's full sign-off, energy, IR, clock reports, scan and
reset tests, equivalence, spares test, placement estimates
(``make power-estimate``) and views.
