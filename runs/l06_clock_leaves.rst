L06 and G04: early clock leaves on routed wires
===============================================

Runs L06 and G04 are ``make THREADS=5 lp-flow`` and ``make THREADS=5
grade-flow`` with the change below, each followed by ``make lp-clock-report``
or ``make grade-clock-report``. L06 ran at commit d7d63e0, and G04 at commit
b22d40d, which builds a low-power layout whose DEF and netlist are byte-identical
to L06's. Before is the same flow at commit c346a29,
built again in this work. Each flow took about three minutes from the
floorplan to GDS on five threads.

Cause
-----

At commit c346a29 the low-power revision's routed layout failed two checks
of the clock report at the slow corner. Its ``clk`` flip-flops saw the clock
from 2.682 to 2.924 ns (skew 0.242 ns against 0.2), and the AXI clock's mean
insertion lay 0.108 ns ahead of the core clock's (limit 0.1).

The early end was one leaf. ``clkbuf_leaf_42_clk``, a ``sg13g2_buf_16``,
drives five free-running flip-flops (``u_seq.u_control.u_list.beats[27]`` to
``[30]`` and ``u_reset_core.domain_reset_n``), which arrived at 2.682 ns. The
next flip-flop arrived at 2.762 ns, so without them the skew was 0.162 ns.
The late end was the read-data registers behind the lane macros' read gates
(``g_lane[0].u_lane.u_pair_b1.read_data``, 2.924 ns), which sit inside the
spread of the other gated groups. At the tree stage, on placement wires,
the same leaf was also the earliest, but only 0.05 ns ahead of the mean and
with a skew of 0.089 ns over all flip-flops. Once routed, the branch above
it arrived 0.11 ns earlier than on placement wires, where the tree's mean
moved by 0.06 ns. No setting of the tree builder sees that.

The AXI chain is trimmed on the routed layout, but on wires extracted at the
nominal capacitance. There it saw -0.049 ns at the slow corner and kept 13
stages. The clock report's slow corner takes the capacitance times 1.12,
which slows the long core tree more than the chain's cells, and it read
+0.108 ns.

In the speed grade the early end was a tail of eight free-running leaves of
one to eight flip-flops, 2.158 to 2.235 ns against a mean of 2.339 ns. They
hold the read flags of the lane macros (``read_done`` of lanes 1 and 2),
and registers of ``u_est.u_averager`` and ``u_bcast``. The latest flip-flops
were the table's read data behind ``u_seq.u_table.u_read_gate`` at 2.445 ns.

Fix
---

After detailed routing, ``flow/post_detail_route.tcl`` now trims early
leaves before the AXI chain, where a revision sets ``NCM_CLOCK_LEAF_EARLY``
(``ncm_trim_early_leaves`` in ``flow/clock_balance.tcl``). A leaf buffer
whose earliest flip-flop lies more than that many ns before the clock's mean
takes the size of ``sg13g2_buf_2`` to ``sg13g2_buf_8`` that brings its
flip-flops' mean nearest the clock's mean. A leaf that is still early gets a
buffer after it, sized the same way. No flip-flop may come to arrive after
the clock's latest or see a slower edge than the clock's worst flip-flop.
Arrivals are read at the slow corner without derates.

The low-power revision extracts these wires at the slow corner's
capacitance (``NCM_CLOCK_TRIM_CAP_SCALE`` = 1.12) and trims from 0.1 ns
ahead. Its trim then reads the clock report's own mean (2.839 ns), gives
``clkbuf_leaf_42_clk`` a ``sg13g2_buf_8`` after it, and the chain takes 14
stages. The speed grade trims from 0.07 ns ahead on nominal wires, because
its latest flip-flop lies only 0.106 ns over the mean. It trimmed 18 leaves,
16 of them with an added stage. Its chain is unchanged.

A first build of the grade also offered ``sg13g2_buf_1``, and four such
stages on four to eight flip-flops each gave the same skew but a clock slew
of 0.230 / 0.147 / 0.095 ns (slow / typical / fast), 3 ps inside the
typical limit. The trim reads a stage's new net as bare pins until it is
routed, so it took these edges for fast ones. The smallest cell is now left
out, and the grade's slew stays as it was.

Results
-------

Clock report, each corner on its own extracted parasitics, without derates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, slow / typical / fast
     - before (c346a29)
     - after
   * - low-power ``clk`` flip-flop skew (limit 0.2 ns)
     - 0.242 / 0.140 / 0.092 ns
     - 0.161 / 0.100 / 0.076 ns
   * - low-power ``clk`` less ``axi_clk`` mean (limit 0.1 ns)
     - +0.108 / +0.041 / -0.019 ns
     - -0.002 / -0.027 / -0.067 ns
   * - low-power macro lead, slow (window 0.3 to 0.5 ns)
     - 0.365 to 0.468 ns
     - 0.365 to 0.468 ns
   * - low-power ``clk`` flip-flop slew
     - 0.086 / 0.056 / 0.037 ns
     - 0.086 / 0.056 / 0.037 ns
   * - speed grade ``clk`` flip-flop skew (limit 0.2 ns)
     - 0.287 / 0.170 / 0.118 ns
     - 0.184 / 0.109 / 0.095 ns
   * - speed grade ``clk`` less ``axi_clk`` mean (limit 0.1 ns)
     - +0.032 / +0.038 / +0.009 ns
     - +0.032 / +0.038 / +0.009 ns
   * - speed grade macro lead, slow (window 0.8 to 1.0 ns)
     - 0.851 to 0.940 ns
     - 0.851 to 0.940 ns
   * - speed grade ``clk`` flip-flop slew (typical limit 0.15 ns)
     - 0.165 / 0.108 / 0.071 ns
     - 0.165 / 0.108 / 0.071 ns

Both clock reports pass at all three corners. Lines of the slow corner::

   clock: clk      flops    17566   2.762   2.839   2.924   0.161   0.086
   clock: clk minus axi_clk mean insertion at the flip-flops: -0.002
   clock: clk      flops    18327   2.261   2.339   2.445   0.184   0.165

The speed grade rebuilt at c346a29 gave 0.287 ns at the slow corner, not
G03's 0.347 ns. The flow's code for the grade did not change between the
two, so the difference was not traced.

On the low-power layout, ``signoff run -j 4 signoff/ncm_sinr_lp.toml --only
slack,clocks`` passes both checks (slack 39 of 39 items in 428 s, clocks 16
of 16 in 700 s), with a worst setup slack of +0.344 ns at the slow corner
and a worst hold slack of +0.103 ns at the fast corner::

   figures: period_ns=6.51 setup_slack_ns=0.34441 hold_slack_ns=0.10336

Open and not run
----------------

* The trim's slew bound reads an added stage's output net as bare pins, so
  it stays optimistic for the stages that it builds.
* Where no stage size meets the bounds, the stage keeps the smallest size.
* The low-power revision's AXI clock now lies 0.067 ns behind the core
  clock at the fast corner, where it was 0.019 ns.
* The trims are made on the routed layout, so the tree stage's own estimate
  of skew (0.089 ns) still hides this kind of miss.
* The grade's sign-off and every other check of both revisions were not
  run, nor were the other revisions' flows, whose settings are unchanged.
