Integration notes
=================

This page is for you if you place ``ncm`` in the modem. It covers what the
block expects from the chip around it. The behaviour at the ports is in the
interface specification, and the floorplan, clocking and grid in the plan.

Views
-----

``make flow`` builds the block from its RTL to GDS, and ``make signoff``
rebuilds it from a clean build and runs the whole sign-off. The results lie
under ``build/flow/results/ihp-sg13g2/ncm/base/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``6_final.gds``
     - layout, with the kit's SRAM and cell layouts merged in
   * - ``6_final.def``
     - placed and routed design
   * - ``6_final.v``
     - netlist, with scan chains and the clock trees
   * - ``6_final.spef``
     - parasitics extracted by the flow
   * - ``6_final.sdc``
     - constraints as the flow last read them

The constraints by mode are ``constraints/func.sdc`` and
``constraints/shift.sdc``, which both read ``constraints/ncm.sdc``.

Outline and pins
----------------

The die is 4,712.16 x 1,065.96 um. The RE link's pins lie on the north edge,
the AXI4-Lite pins and ``irq_done`` on the south edge, and the clocks,
resets and test pins on the west edge. The east edge has no pins. Signals
use Metal1 to Metal5, the block's supply pins are its TopMetal1 straps
(``VDD`` and ``VSS``, north to south, 75.6 um apart for each net), and
TopMetal2 is free for the chip.

Clocks
------

Drive ``clk`` and ``axi_clk`` from one balanced point of the modem's clock
controller, with ``axi_clk`` divided by 2 from ``clk`` and their rising edges
aligned at the pins. The block times every path between the two clocks as a
single-cycle path of 6.51 ns, so a skew between the pins eats directly into
that margin. The two trees inside the block are built to the same insertion
delay.

In scan shift, drive both clock pins with the same 20 MHz test clock and set
``test_mode`` and ``scan_en`` to 1. Chain *k* runs from ``scan_in[k]`` to
``scan_out[k]``. Chain 0 begins with the ``axi_clk`` flip-flops and passes
through a lockup latch before its ``clk`` flip-flops.

Resets
------

Both resets are taken by the block's own two-flop synchronizers, and they
assert and release on clock edges. Keep both clocks running while a reset is
asserted, and hold each reset low for at least four ``axi_clk`` cycles. The
reset wires are bounded to two ``clk`` periods from the pin to the first
synchronizer stage.

Port timing
-----------

Input and output delays count from the mean clock arrival at the block's
registers, and every input is taken to be driven by ``sg13g2_buf_2`` and
every output to drive 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Ports
     - Clock
     - Outside delay, input and output
   * - ``re_*``
     - ``clk``
     - 2.9 ns
   * - ``s_axi_*``, ``irq_done``
     - ``axi_clk``
     - 5.2 ns
   * - ``scan_in[*]``, ``scan_out[*]``
     - ``clk``
     - 1.302 ns in operation, 10 ns in shift

Power
-----

The block's static drop is well under its 3% limit per rail when each net is
fed over all of its TopMetal1 pins. The chip's grid adds its own drop above
the block, so the chip's budget must leave the block's share.

Fill
----

The block holds filler cells in every free row site but no metal, active or
poly fill, and its DRC was run without the kit's density rules. Fill the
block's area with the rest of the chip, and run the density rules there.
