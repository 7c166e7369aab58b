Integration notes
=================

This page is for you if you place ``ncm`` in the modem. It covers what the
block expects from the chip around it. The behaviour at the ports is in the
interface specification, and the floorplan, clocking and grid in the plan.

Revisions
---------

The block comes in three revisions with the same pins, outline, macros and
power grid:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Revision
     - What differs
   * - base
     - ``CAND_POWER[i]`` bits [15:8] and ``INFO`` bit 16 read 0.
   * - ``ncm_sinr``
     - ``CAND_POWER[i]`` bits [15:8] hold the candidate's NRS SINR in dB
       (interface specification, NRS SINR), and ``INFO`` bit 16 reads 1.
       Its netlist, placement and routing are its own, and it carries 68
       clusters of spare cells (``spare_*``) for metal-only changes. Its
       die, rows, pins (name, layer, shape, position), macros (instance,
       master, place, orientation) and supply wires on Metal5 and TopMetal1
       are the base revision's, which ``make identity`` checks on the two
       final DEFs.
   * - ``ncm_sinr_m1``
     - The SINR field is clamped to -23 to +40 dB, with -128 kept
       (interface specification, Metal revision). It is ``ncm_sinr`` with
       21 spare gates connected in metal: every cell, place and layer below
       the first metal is the final revision's, and ``INFO`` reads the same.
       ``make identity`` checks it against ``ncm_sinr`` as above.

The spare flip-flops lie on no scan chain, and their clock, data and reset
pins are tied low. The chip's test program sees the same 16 chains of the
same lengths in ``ncm_sinr`` and ``ncm_sinr_m1``.

Your software can't tell the later revisions apart from the block. ``INFO``
reads the same in ``ncm_sinr`` and ``ncm_sinr_m1``, with bit 16 at 1, and
so will the low-power revision ``ncm_sinr_lp``, which has the metal
revision's function. The chip's own identification register must therefore
carry the block's revision, and software must read the revision there. The
hand-off views name the revision in every file and library (Views below),
and the release record gives each file's checksum.

Views
-----

Each revision's hand-off views carry its name in every file name and
Liberty library name, so that the views of two revisions can't be taken for
each other or loaded under one library name.
The cell in them is ``ncm`` in every revision: the LEF macro, the netlist's
module, the SPEF's design, the GDS's top structure and the Liberty cell.
The base revision's files carry the block's name alone, as its sign-off
does.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Revision
     - Command
     - Folder
     - Name in the files (*NAME*)
   * - base
     - ``make views``
     - ``build/views/``
     - ``ncm``
   * - ``ncm_sinr``
     - ``make final-views``
     - ``build/ncm_sinr/views/``
     - ``ncm_sinr``
   * - ``ncm_sinr_m1``
     - ``make m1-views``
     - ``build/ncm_sinr_m1/views/``
     - ``ncm_sinr_m1``

A later revision is named by the same rule: ``ncm_sinr_lp``'s views are
``ncm_sinr_lp.gds``, ``ncm_sinr_lp_slow_func.lib`` with ``library
(ncm_sinr_lp_slow_func)``, and so on. ``make signoff`` rebuilds the
revisions from a clean build, runs the project's own checks on each and the
sign-off of each.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - *NAME*\ ``.gds``
     - layout, with the kit's SRAM and cell layouts merged in
   * - *NAME*\ ``.lef``
     - abstract: pins, and every layer in use blocked over the die
   * - *NAME*\ ``.v``
     - netlist, with scan chains and clock trees
   * - *NAME*\ ``_slow.spef``, *NAME*\ ``_typ.spef``,
       *NAME*\ ``_fast.spef``
     - parasitics of each corner, extracted from the final layout
       (Parasitics below)
   * - *NAME*\ ``_slow_func.lib``, *NAME*\ ``_typ_func.lib``,
       *NAME*\ ``_fast_func.lib``
     - timing models of operation (mode ``func``) at 1.08 V and 125 C,
       1.20 V and 25 C, and 1.32 V and -40 C, each written in a session of
       its own from its own corner's parasitics, without input driving
       cells, each with the library named as its file
   * - *NAME*\ ``_slow_shift.lib``, *NAME*\ ``_fast_shift.lib``
     - timing models of scan shift (mode ``shift``) at the slow and fast
       corners, written the same way
   * - *NAME*\ ``_func.sdc``, *NAME*\ ``_shift.sdc``
     - the constraints of each mode as the block's timing read them, with
       the driving cells named without a library
   * - *NAME*\ ``_pins.csv``, *NAME*\ ``_pins.rst``
     - pin table generated from the final DEF by ``scripts/pin_table.py``:
       name, direction, edge, layer, centre and size in um, one row for
       each pin shape

``make release-record`` writes the SHA-256 of every one of these files of
each revision into ``runs/release_views.txt``, and fails if any is missing,
if a Liberty library is not named as its file, or if a view holds no cell
``ncm``. The GDS has two checksums there: one of the file as written, and
one with the dates in its library and structure headers set to zero. The
flow writes the time of writing into those dates, so only the second stays
the same when the same layout is built again. Compare your copies with the
record before you build with them. The two SDC files of ``ncm_sinr_m1`` are
byte for byte those of ``ncm_sinr``, because the metal change left the clock
trees, and with them the register clock pins that the port delays refer to,
as they were. Their names alone tell them apart.

The modes' source constraints are ``constraints/func.sdc`` (operation:
``test_mode`` and ``scan_en`` at 0) and ``constraints/shift.sdc`` (scan
shift at 20 MHz on both clock pins, ``test_mode`` and ``scan_en`` at 1),
which both read ``constraints/ncm.sdc``. The flow's merged ``6_final.sdc``
sets no mode and is not a hand-off view.

Time the chip in operation with the ``func`` views,
*NAME*\ ``_slow_func.lib``, *NAME*\ ``_typ_func.lib`` and
*NAME*\ ``_fast_func.lib``. They are written under ``func.sdc``, so
``scan_en`` and ``test_mode`` are constants there and have no arcs, and the
resets reach only their synchronizers' first stages. ``scan_in`` has no arcs in them
either: with ``scan_en`` at 0 it reaches only the scan data pins of the
chains' first flip-flops, whose setup and hold the cells check whatever the
enable. ``scan_out`` keeps its clock-to-output arc, because the last
flip-flop of each chain also works in operation.

Time the chip's scan shift with *NAME*\ ``_slow_shift.lib`` for setup
and *NAME*\ ``_fast_shift.lib`` for hold. Your scan connections to
``scan_in`` and from ``scan_out`` must meet hold whatever the shift clock's
period, and only these views carry the block's side of them. In shift each reset pin reaches
every register of its domain through the synchronizer's bypass, which the
shift views show as setup arcs of ``rst_n`` and ``axi_rst_n``. No mode times
capture (``scan_en`` switching at the tester's clock), so neither set of
views gives ``scan_en`` an arc.

The kit has no SRAM views at -40 C. The block's fast corner reads the SRAMs
at 1.32 V and -55 C beside the cells at 1.32 V and -40 C, in its flow, its
sign-off and its fast views alike, so load the same pair at the chip's fast
corner.

Parasitics
~~~~~~~~~~

The SPEF views are extracted from each revision's final layout with the
flow's OpenRCX rules, ``rcx_patterns.rules`` of the flow's IHP platform.
The kit ships the same file as
``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules`` and reads it for its
own flow's nominal corner. The vias take the
technology LEF's resistances. The typical SPEF is the rules' nominal
extraction. The slow and fast SPEFs take its capacitance times 1.12 and
0.88 and keep its resistance. The 12% is the spread of the kit's max and
min OpenRCX sets about their nominal set, 11.6% each way on the final
revision (run X01). Those sets also move wire resistance, by 2% each way
over all nets and by 8% on the longest buses, which the views leave out.

The block's sign-off extracts afresh with the same rules. As its
documentation states, it times the slow corner with maximum and the fast
corner with minimum RC, about 11% from nominal, with the vias at the kit's
resistances. Its corners are thus close to the views', and the views'
factors are slightly wider.

The kit's other nominal set, ``ihp-sg13g2.nom.magic.rules``, gives 2.5
times the flow's capacitance on this block, and 1.9 to 3.0 times on nine
nets in ten, mostly as coupling (run X01). The kit's own flow leaves it
commented out, and neither the views nor the sign-off use it. The block's
timing was never checked with it, so if you extract your chip with that
set, extract and time the block with it too.

Transitions
-----------

The released revisions' constraints set no maximum transition, so their
data nets are held only to the cells' Liberty limit of 2.5074 ns. At the
slow corner the worst data transition is 1.965 ns in ``ncm``, 1.986 ns in
``ncm_sinr`` and ``ncm_sinr_m1`` and 1.744 ns in ``ncm_sinr_lp``, with 3,763
to 3,970 pins above 0.6408 ns, and the worst clock transition is 0.164 to
0.185 ns (run T01, ``make transition-report``). Every pin is within its
Liberty limit and the block's timing includes these edges, but a chip that
bounds transitions more tightly must take them as they are. The speed grade
``ncm_sinr_184`` sets 0.6408 ns on data and 0.3294 ns on clocks in its SDC,
derived from the cell tables and its period (doc/plan.rst, Speed grade).

Outline and pins
----------------

The die is 4,712.16 x 1,065.96 um. The RE link's pins lie on the north edge,
the AXI4-Lite pins and ``irq_done`` on the south edge, and the clocks,
resets and test pins on the west edge. The east edge has no pins. Signals
use Metal1 to Metal5, the block's supply pins are its TopMetal1 straps
(``VDD`` and ``VSS``, north to south, 75.6 um apart for each net), and
TopMetal2 is free for the chip.

The table below lists every pin shape of the final DEF, with its centre and
size. It was generated from the base revision's DEF by
``scripts/pin_table.py``; the final revision's table is identical, which
``make identity`` checks. Supply shapes have no edge.

.. include:: ncm_pins.rst

Clocks
------

Drive ``clk`` and ``axi_clk`` from the modem's clock controller, with
``axi_clk`` divided by 2 from ``clk``. The block accepts ``axi_clk``'s
rising edge up to 0.2 ns before or after ``clk``'s at its pins, at every
corner: its SDC holds that skew as inter-clock uncertainty in both
directions, for setup and hold, on top of the 0.2 ns and 50 ps within each
clock, and every path between the two clocks is timed as a single-cycle path
of 6.51 ns with it. Deliver the two pins within that budget, with your
divider's clock-to-output and your tree's skew between the pins counted in
(the plan's clocking section gives the derivation). Inside the block the two
trees are balanced to within 0.1 ns of each other.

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
synchronizer stage. In scan shift ``test_mode`` passes each reset pin
straight to every register of its domain, so hold it steady for whole shift
cycles there.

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

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``, 2.2 um
wide, north to south over the whole core, 75.6 um apart for each net. Feed
each strap from TopMetal2 along its length. TopMetal2 is free of the block.

The requirements allow 3% of static drop per rail, shared between the
levels. The block claims 1.25% of each rail and leaves 1.75% for your grid
down to its TopMetal1 pins. The claim is a bound from ``make ir-report``,
not a workload figure. The bound is taken at the
slow corner (1.08 V, 125 C) with the technology LEF's resistances, and each
net is held at its ideal voltage at points every 10 um along its 72
TopMetal1 pin shapes (6,602 points on ``VDD``, 6,599 on ``VSS``), as a
TopMetal2 feed along every strap would hold it. The grid is solved at two
activities, and the block's figure is the larger drop:

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Revision
     - Activity
     - ``VDD``
     - ``VSS``
   * - base
     - propagated from the inputs
     - 1.02%
     - 1.03%
   * - base
     - every signal net once a ``clk`` period
     - 0.48%
     - 0.36%
   * - ``ncm_sinr``, ``ncm_sinr_m1``
     - propagated from the inputs
     - 1.18%
     - 1.11%
   * - ``ncm_sinr``, ``ncm_sinr_m1``
     - every signal net once a ``clk`` period
     - 0.48%
     - 0.39%
   * - ``ncm_sinr_lp``
     - propagated from the inputs
     - 0.85%
     - 1.00%
   * - ``ncm_sinr_lp``
     - every signal net once a ``clk`` period
     - 0.48%
     - 0.39%
   * - ``ncm_sinr_184``
     - propagated from the inputs
     - 2.65%
     - 2.91%
   * - ``ncm_sinr_184``
     - every signal net once a ``clk`` period
     - 0.58%
     - 0.41%

The figures come from the release run of release 1.3 (runs R13, F10, M04,
L07 and G05). The speed grade's bound exceeds the block's share: on a chip
that takes the speed grade, leave the block 2.91% of each rail, so that your
grid above its pins has 0.09%, or feed it more densely than along every
strap. It is listed as a miss in ``signoff/pending``.

The uniform activity switches every signal net once a ``clk`` period, the
most that a net can without glitches, and the clocks as their trees carry
them. Compared in tiles of 75.6 um (the pin pitch) with the testbench
workload's cell powers, it exceeds the workload in every tile by at least
1.5 times the tile's power outside the clock tree (``scripts/ir_bound.py``).
Glitches, which the workload run leaves out, would have to raise that power
more than two and a half times before they reached the bound. The timer's
propagated activity (inputs at 0.1 a period) gives less power in total but
more in the multiplier trees, where its transition densities rise above
one a period as glitches would, and it sets the claim. The sign-off's own
figures (0.111% for the base revision) take the workload's
activity without glitches and are no bound.

``make ir-report`` fails when either rail's bound exceeds 1.25%, unless
``signoff/pending`` lists that revision's miss, and ``make signoff``
compares each revision's uniform bound with its own sign-off workload tile
by tile (``make ir-bound``).

The claim holds only for a feed along every strap. A sparser feed adds
drop inside the block that these figures do not contain, so count it in
your share. The flow's own final report shows how much: it models the feed
as bumps at the router's default pitch on the top layer, at 1.20 V and the
propagated activity, and reads 2.51% and 2.69% for the base revision,
2.92% and 3.30% for ``ncm_sinr`` and 2.92% and 3.31% for ``ncm_sinr_m1``
(run R11).

Fill
----

The block holds filler cells in every free row site but no metal, active or
poly fill, and its DRC was run without the kit's density rules. Fill the
block's area with the rest of the chip, and run the density rules there.
