X01 extraction rule sets on the final revision
==============================================

The block's SPEF views and its sign-off extract with the flow's OpenRCX
rules. ``flow/extract.tcl`` said that the kit's nominal rule set gives two
and a half times the flow's capacitance on this block, but no run had
measured it. X01 measured it on the final revision's routed layout of
release 1.1, as rebuilt at commit 26c0337 (SHA-1 of ``6_final.def``
02d88450, F07's), with ``make final-extraction-rules`` at commit 921b1bc,
and again at 2a51aa1 with the same figures.

Rule sets
---------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Set
     - File
     - Origin
   * - flow
     - ``$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules``, a link to
       ``IHP_rcx_patterns.rules`` beside it
     - The kit ships the same file (same SHA-256) as
       ``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, and its own
       flow configuration reads it for the nominal corner, as generated with
       a reference extractor.
   * - kit nom, min, max
     - ``$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/``
       ``ihp-sg13g2.nom.magic.rules``, ``.min.`` and ``.max.``
     - The kit's configuration names them as generated with open tools and
       leaves them commented out.

The kit ships no other OpenRCX rules. Its ``libs.tech/parasitics/itf``
describes the layer stack for other extractors, and the flow can't read it.

How it was measured
-------------------

``flow/extract.tcl`` ran four times on ``6_final.odb`` at the typical
corner, with its factor of 1.0, once with the flow's rules and once with
each kit set given as ``RCX_RULES``. Every run set the layer and via
resistances of ``flow/parasitics.tcl``, so only the rule file differed. Four
threads, about 15 s an extraction. The SPEF of the flow's rules came out
byte for byte as the flow's own ``6_final.spef``.

``scripts/spef_compare.py`` read the 164,812 signal nets of each SPEF (the
supply nets are not extracted) and compared each net's total capacitance,
which is its wire capacitance to ground and to other nets without pin
capacitance, its coupling part, and the sum of its wire resistances. Beside
all nets it reports these groups:

.. list-table::
   :header-rows: 1
   :widths: 24 46 12 18

   * - Group
     - Nets
     - Count
     - Mean, flow
   * - clock nets
     - ``clk``, ``axi_clk`` and every ``clknet_*``
     - 2,903
     - 17.2 fF
   * - table bus
     - ``u_seq.u_table.read_data[*]``, the longest bus
     - 43
     - 117.7 fF
   * - broadcast bus
     - ``u_bcast.shared_word[*][*]``
     - 32
     - 61.0 fF
   * - local registers
     - ``g_lane[0].u_lane.u_butterfly.g_multiply[*].u_multiply.low_*[*]``
     - 378
     - 10.3 fF
   * - short nets
     - every net under 2 fF with the flow's rules
     - 77,951
     - 1.06 fF

The script fails on a line it can't read, on a net found in one SPEF only
and on a group that matches no net. Each of these faults was planted once
by hand in a cut-down copy of the SPEF and made it fail.

Results
-------

The kit's nominal set against the flow's rules:

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 12 18 12

   * - Group
     - Flow (pF)
     - Kit nom (pF)
     - Ratio
     - Per net, 5% / 50% / 95%
     - Coupling, flow / kit
   * - all nets
     - 1,038.2
     - 2,611.2
     - 2.52
     - 1.90 / 2.39 / 2.95
     - 46% / 70%
   * - clock nets
     - 50.0
     - 107.1
     - 2.14
     - 1.83 / 2.04 / 2.40
     - 33% / 54%
   * - table bus
     - 5.06
     - 14.58
     - 2.88
     - 2.33 / 2.96 / 3.17
     - 67% / 85%
   * - broadcast bus
     - 1.95
     - 4.72
     - 2.42
     - 2.18 / 2.40 / 2.72
     - 46% / 67%
   * - local registers
     - 3.89
     - 9.70
     - 2.49
     - 1.93 / 2.34 / 2.93
     - 47% / 70%
   * - short nets
     - 82.3
     - 195.5
     - 2.37
     - 1.84 / 2.31 / 2.93
     - 31% / 59%

The summed wire resistance differs by 0.5% or less in every group. The
kit's min and max sets against its nominal set:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Group
     - Capacitance, min / max
     - Resistance, min / max
   * - all nets
     - -11.6% / +11.6%
     - -1.9% / +2.0%
   * - clock nets
     - -11.9% / +11.9%
     - -2.2% / +2.3%
   * - table bus
     - -9.5% / +11.0%
     - -8.2% / +8.2%
   * - broadcast bus
     - -10.8% / +11.5%
     - -5.6% / +5.6%
   * - local registers
     - -11.9% / +11.6%
     - -2.4% / +2.5%
   * - short nets
     - -12.4% / +11.7%
     - -0.6% / +0.7%

What it means
-------------

The claim holds. The kit's nominal set gives 2.52 times the flow's
capacitance over all signal nets, and between 1.9 and 3.0 times on nine nets
in ten. Most of the difference is coupling, which the kit's set puts at 70%
of the total against 46%. The long buses rise most, the clock nets least.
Resistance is the same in both.

The views' slow and fast SPEFs scale the flow's capacitance by 1.12 and
0.88, which is the kit sets' own spread of 11.6% each way, and keep the
nominal resistance. The kit sets move resistance by 2% each way over all
nets, but by 8% on the table bus, so on the longest wires the slow SPEF
is about 8% short of the kit's max set in resistance.

The views and the sign-off therefore stand on the flow's rules, which the
kit's own configuration takes as its nominal set. A chip team that extracts
the block with the kit's other sets sees about two and a half times the
wire capacitance, and the block's timing and power were never checked
against that. The comment in ``flow/extract.tcl`` now gives the measured
figures and names this record.

Not run
-------

* No timing, power or IR run used the kit's sets, so their effect on the
  block's slack is not known.
* No reference extraction was run, and X01 does not say which set is nearer
  to silicon.
* Only the final revision's layout was measured. The base and metal
  revisions use the same rules and the same scaling, but their ratios were
  not taken.
