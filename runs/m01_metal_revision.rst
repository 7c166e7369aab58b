M01 metal revision ncm_sinr_m1
==============================

M01 made the metal revision with ``make m1-flow`` at commit 4ea147f, on the
final revision's routed layout of run F05 (SHA-1 of ``6_final.def``
02d88450). The change clamps the averager's SINR register input
(interface specification, Metal revision). Its results: ``6_final.def``
9d7981d5, ``6_final.v`` 4786d394.

Before the change
-----------------

The eight ``u_est.u_averager.sinr_code`` flip-flops stand around (2565,
184) um, in the south half of the centre column. The stage's first step
reports their D pins on the final revision's layout, each corner in a
session of its own on its own extracted parasitics, and lists the free
spares by distance (2,108 free spare cells in the layout):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Worst setup at the D pins (ns)
     - Worst hold at the D pins (ns)
     - Worst in the design, setup / hold (ns)
   * - slow
     - +2.882
     - +0.703
     - +0.304 / +0.168
   * - typical
     - +4.212
     - +0.419
     - +2.551 / +0.107
   * - fast
     - +4.977
     - +0.255
     - +2.853 / +0.056

The nearest spares are cluster ``spare_avg3``, 16 to 43 um away (XNOR2 at
16.0 um, NAND2 at 18.8, the delay cell at 20.1, AND2 at 23.4, NOR2 at
26.5), and ``spare_g0007``, 36 to 60 um away. The path has 2.9 ns of setup
slack at the slow corner for about five gate levels of the clamp, and 0.26
ns of hold at the fast corner, so neither a buffer nor a delay cell was
expected to be needed.

The change
----------

Synthesis of ``ncm_averager_clamp`` onto the free spares' gate types gave
21 gates (bit 7 passes straight through). Each went onto the nearest free
spare of its type:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Cluster
     - NAND2
     - NOR2
     - inverter
     - AND2
     - A21OI, O21AI
   * - ``spare_avg3``
     - 3
     - 4
     - 1
     - 3
     - 2, 1
   * - ``spare_g0007``
     - 1
     - 0
     - 3
     - 0
     - 1, 2

No buffer, delay cell or diode was used. On the first try the router found
the output of ``spare_g0007_inv_2`` shut in under held wires; the stage left
it out, mapped the change again and routed on the second try with no
violation, no open net and no antenna violation.

33 nets were routed while every other net kept its wires: the eight old D
nets (now the clamp's inputs), 14 inner nets ``eco_clamp_n*``, seven output
nets ``eco_clamp_out_*`` (bit 7 keeps its old net) and four tie nets that
lost pins (``spare_avg3_high``, ``spare_avg3_low``, ``spare_g0007_high``,
``spare_g0007_low``). ``scripts/eco_splice.py`` compared every other net's
DEF statement with the final revision's and found them the same, and the
flow's final report wrote the spliced DEF back unchanged. Every tie cell
keeps at least one load, so no cell loses its last connection.

After the change
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Setup at the D pins, before / after (ns)
     - Hold at the D pins, before / after (ns)
     - ``sinr_code`` clock spread, before / after (ns)
     - ``clk`` minus ``axi_clk``, before / after (ns)
   * - slow
     - +2.882 / +0.923
     - +0.703 / +0.883
     - 0.011 / 0.012
     - -0.036 / -0.036
   * - typical
     - +4.212 / +3.065
     - +0.419 / +0.517
     - as slow
     - +0.020 / +0.020
   * - fast
     - +4.977 / +4.282
     - +0.255 / +0.319
     - 0.007 / 0.007
     - +0.038 / +0.038

The design's worst setup and hold at each corner and the whole clock
report (skew, insertion, macro lead 0.380 to 0.497 ns at the slow corner)
are the same before and after, since no clock net or other signal net was
touched. The clamp costs the path about 1.96 ns at the slow corner, and it
ends 0.62 ns above the design's worst.

Checks
------

The sign-off of the metal revision (runs/index.rst) judges it against the
same limits, with ``[frozen]`` on the final revision's DEF keeping its base
layers, pins, pin order and outline. Its comparison netlist,
``build/ncm_sinr_m1/synth/ncm.v``, is the final revision's synthesized
netlist with the same 21 gates in front of the eight flip-flops. The
project's own checks on it passed: scan shift through all 16 chains
(18,448 bits), four-state reset, ``make m1-equiv`` (the layout's netlist
equals the comparison netlist, register by register with ``scan_en`` at 0),
the IR bound (1.17% and 1.21% at the propagated activity, 0.48% and 0.35%
at the uniform one, under the block's share of 1.25%), the clock report at
all three corners and the views.

One own proof failed and is left out of ``make m1-equiv``: the metal
revision's RTL against the comparison netlist, with the final revision's
synthesis stages as hints, was undecided after its 600 s budget, with 2,579
compare points open and 784 registers unpaired, because the stages describe
another RTL. Sign-off's ``rtl`` check compares the layout's netlist with the
metal revision's RTL directly, and its ``equiv`` check with the comparison
netlist.
