Chaozhou-NCM implementation plan
================================

Chaozhou-NCM is the neighbor-cell measurement engine of an NB-IoT modem. It is
built flat, as one level named ``ncm``, in IHP SG13G2 with the kit's
single-port SRAMs, and runs at 153.6 MHz. What the block does at its ports and
registers is given in the interface specification. This plan gives the units,
their boundaries, the clocking, the floorplan and the power grid.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - Unit
     - Module
     - Memories
     - Clock
   * - RE capture
     - ``ncm_capture``
     - 3 x RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``clk``
   * - Read-data distribution
     - ``ncm_bcast``
     - none
     - ``clk``
   * - Correlator lane (``LANES`` copies)
     - ``ncm_lane``
     - 4 x RM_IHPSG13_1P_64x64_c2_bm_bist each
     - ``clk``, gated
   * - NRS channel estimator
     - ``ncm_nrs_est``
     - none
     - ``clk``
   * - RSRP/RSRQ averager
     - ``ncm_averager``
     - none
     - ``clk``
   * - Sequencer and register file
     - ``ncm_seq``
     - 1 x RM_IHPSG13_1P_64x64_c2_bm_bist
     - ``clk``
   * - AXI4-Lite slave
     - ``ncm_axil``
     - none
     - ``axi_clk``

Wrappers: ``ncm_sram_64x64`` and ``ncm_sram_256x32`` hold a macro, its clock
gate and the flip-flops that take its read data at the pins, so a read
address in cycle *t* gives data in cycle *t* + 2. ``ncm_clock_gate`` holds
``sg13g2_slgcp_1``, and ``ncm_reset_sync`` the two reset flip-flops and the
scan bypass.

Unit boundaries
---------------

All signals below are on ``clk`` unless they are marked otherwise. Pulses
last one cycle.

Capture (``ncm_capture``)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Dir
     - Meaning
   * - ``re_*``
     - in/out
     - the RE link ports
   * - ``freeze``
     - in
     - an occasion is running (``BUSY``)
   * - ``subframe_tag0..2[3:0]``, ``arm[2:0]``
     - in
     - ``SUBFRAME_TAGS`` and ``ARM``
   * - ``error_clear``
     - in
     - pulse, clears ``RE_ERRORS``
   * - ``complete[2:0]``, ``buffer_done[2:0]``, ``re_errors[15:0]``
     - out
     - ``COMPLETE`` flags, a pulse when a buffer completes, the counter
   * - ``read_enable[2:0]``, ``read_address0..2[7:0]``
     - in
     - read ports of the three buffers, used only while ``freeze`` is 1
   * - ``read_data0..2[31:0]``
     - out
     - the wrappers' registered read data, two cycles after the address

Distribution (``ncm_bcast``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``nsss_start`` (pulse from the sequencer) makes it read buffer 0 words 36 to
167 in order, one a cycle. It carries the words through ``BCAST_STAGES``
(2) register stages, with a last stage of its own for each lane, to
``lane_valid[l]`` and ``lane_data[l][31:0]``: 132 consecutive valid cycles.
Buffers 1 and 2 are read by the estimator's addresses, and their data reach
``nrs_data1`` and ``nrs_data2`` ``2 + BCAST_STAGES`` cycles after the address.

Lane (``ncm_lane``)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Dir
     - Meaning
   * - ``round_start``, ``candidate_id[8:0]``
     - in
     - pulse: the next 132 valid words belong to this identity
   * - ``threshold[15:0]``
     - in
     - ``THRESHOLD``, constant during an occasion
   * - ``data_valid``, ``data[31:0]``
     - in
     - the NSSS words from the distribution unit
   * - ``ready``
     - out
     - a ``round_start`` may be given in this cycle
   * - ``idle``
     - out
     - no round in progress and no result waiting
   * - ``result_valid``, ``result_ack``
     - out, in
     - the result is held until acknowledged
   * - ``result_id[8:0]``, ``result_detected``, ``result_peak[29:0]``, ``result_bin[7:0]``
     - out
     - the round's outcome, its peak shifted left by twice the block exponent

NRS estimator and averager (``ncm_nrs_est``, ``ncm_averager``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The averager is instantiated inside the estimator (``u_est.u_averager``), so
the signals below are the estimator's ports. The estimator holds a
candidate's Gold bits and index until its result is out, so the sequencer
gives the next ``measure_start`` only after ``measure_valid``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Dir
     - Meaning
   * - ``rssi_start``
     - in
     - pulse: measure RSSI on buffers 1 and 2
   * - ``rssi_valid``, ``rssi_code[7:0]``
     - out
     - pulse and ``D(RSSI_lin)``, kept for the candidates that follow
   * - ``measure_start``, ``measure_id[8:0]``, ``measure_index[4:0]``
     - in
     - pulse: measure one table entry
   * - ``measure_valid``, ``measure_index_out[4:0]``, ``rsrp_code[7:0]``, ``rsrq_code[7:0]``
     - out
     - pulse with the entry's results
   * - ``subframe_tag1[3:0]``, ``subframe_tag2[3:0]``
     - in
     - subframe numbers of buffers 1 and 2
   * - ``read_enable[2:1]``, ``read_address1..2[7:0]``, ``nrs_data1..2[31:0]``
     - out, in
     - buffer reads through the distribution unit

Sequencer and AXI slave (``ncm_seq``, ``ncm_axil``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI slave runs on ``axi_clk`` and the register file on ``clk``. The
crossing between them is a toggle handshake, and every signal that crosses is
held stable from one toggle to the next, so each request is taken exactly once
and no response is lost, whichever phase ``axi_clk`` has.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Signal
     - From
     - Meaning
   * - ``request_toggle``, ``request_write``, ``request_address[11:2]``, ``request_data[31:0]``, ``request_strobe[3:0]``
     - AXI slave
     - a new request when the toggle changes
   * - ``response_toggle``, ``response_error``, ``response_data[31:0]``
     - sequencer
     - the answer, when the toggle equals the request toggle
   * - ``core_reset_n``
     - core reset synchronizer
     - the core domain's reset, sampled by the AXI slave
   * - ``axi_reset_n``
     - AXI reset synchronizer
     - the AXI domain's reset, sampled by the sequencer
   * - ``irq_level``
     - sequencer
     - ``DONE`` and ``IRQ_ENABLE``, registered again on ``axi_clk`` to ``irq_done``

While either side sees the other in reset, it holds its toggles at 0, so the
two sides agree when both are out of reset.

Search schedule
---------------

Every lane works on a different identity in the same cycle, so one read of
buffer 0 serves all lanes. The sequencer gives identity ``round * LANES +
lane`` to each lane. A round is the load of the 132 NSSS words (plus the
distribution latency) and three FFT passes: the load of the next identity
starts as soon as pass 3 has read its last word, and pass 4 feeds the peak
search while that load runs. At no more than 360 cycles a round, the 126
rounds at four lanes take at most about 45,500 cycles, and the measurement of 32 candidates
about 1,500 more, against the bound of 56,700. The final revision's SINR
needs no second pass over the NRS: it is taken in the same reads as RSRP and
adds no cycle.

Identities of 504 and above, which occur in the last round at ``LANES`` = 5,
are computed but give no result.

The lanes as built take about 300 cycles a round, because pass 1 reads the
12 subcarrier sums straight from registers and the next load starts once
pass 1 has read them. The workload case takes 38,606 cycles from ``START``
to ``irq_done`` at four lanes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 46

   * - Clock
     - Port
     - Period
     - Source
   * - ``clk``
     - ``clk``
     - 6.510 ns (153.6 MHz)
     - modem clock controller, 80 times the 1.92 Msps sample rate
   * - ``axi_clk``
     - ``axi_clk``
     - 13.020 ns (76.8 MHz)
     - the same controller, ``clk`` divided by 2, rising edges within
       0.2 ns of ``clk``'s at the pins
   * - shift
     - both pins
     - 50 ns (20 MHz)
     - tester

The two functional clocks are synchronous and are timed together as related
clocks. Every path between them is a single-cycle path of 6.51 ns, so no
synchronizer and no exception is needed.

The block accepts ``axi_clk``'s rising edge up to 0.2 ns before or after
``clk``'s at its pins, at every corner, and the SDC holds that skew as
inter-clock uncertainty in both directions, on top of the 0.2 ns (setup) and
50 ps (hold) within one clock. The figure follows from a divider that the
chip's clock controller builds from one flip-flop on ``clk``: the kit's
``sg13g2_dfrbpq_1`` takes about 0.39 ns from clock to output at the slow
corner, 0.26 ns at the typical and 0.18 ns at the fast one (0.1 ns input
slew, 20 fF), so a chip tree that balances the two pins at the typical corner
leaves up to +0.13 and -0.08 ns across corners, and 0.2 ns also covers 70 ps
of the chip tree's own skew between the two pins. The crossing paths are few
(the handshake toggles, held data and the resets' states); before the budget
their worst hold slack was +0.16 ns at the fast corner and their worst setup
slack +1.5 ns at the slow one (run R03), so the budget costs hold buffers on
some of them and no setup. Inside the block the two trees are balanced to
0.1 ns by the ``axi_clk`` delay chain, which the clock report checks; a
clock-tree target for ``axi_clk`` would not widen the margin, since the
budget at the pins, not the balance inside, sets what the crossing paths
must meet. The crossing between the AXI slave
and the register file is a toggle handshake whose data are held between
toggles, so each request is taken once and each response is seen, on either
phase of the divider.

Each reset is taken into its domain by ``ncm_reset_sync``, two flip-flops
that assert and release on clock edges. Synchronous assertion lets each domain
read the other's reset state as an ordinary timed signal: an asynchronous
assertion would clear the AXI side's record of a transfer in the middle of a
cycle, while the master still saw it accepted. The AXI side reads the core's
reset and answers outstanding transfers with SLVERR, and the register file
reads the AXI side's reset and holds its handshake state at rest.

The AXI slave's readies and responses are registered on ``axi_clk``, so a
ready or a response raised on one ``axi_clk`` edge is taken two ``clk`` edges
later at the earliest. The slave and ``re_ready`` read the synchronizer's
second stage, and the core's own reset falls five ``clk`` edges after it,
from a hold chain, and rises one edge after it. The slave sees the second
stage fall at its next ``axi_clk`` edge, one or two ``clk`` edges later,
stops raising readies and answers the transfer in hand with SLVERR on that
edge, and a master that takes the answer at once does so before the core
enters reset.

``test_mode`` bypasses both synchronizers, so that the tester drives every
reset during scan shift. In mode ``shift`` both clock pins carry the 20 MHz
shift clock, ``scan_en`` opens every clock gate, and ``test_mode`` is 1.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 38 20 12 15

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 17
     - 0.858
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 3
     - 0.148

The count is for ``LANES`` = 4: four working buffers a lane and the
candidate table. The macros total 1.007 mm2. Every signal pin lies on the
macro's bottom edge, and Metal1 to Metal4 are blocked over the macro, so the
macros are never turned by 90 degrees and their pin edges face the logic.

At the slow corner a macro gives read data 5.13 to 5.46 ns after its clock,
so its data go straight into flip-flops at the pins. Its input hold is 0.85 ns
(address) and 1.05 ns (data and mask) at the slow corner and 0.34 and 0.41 ns
at the fast one, and is repaired with delay cells on the short paths from the
neighboring flip-flops.

Scan
----

Every flip-flop is a scan flip-flop, in 16 chains stitched by placement,
but for the final revision's spare flip-flops (Spare cells below). A
chain never mixes the ``clk`` and ``axi_clk`` trees without a lockup latch and
never ends on a synchronizer's first stage. Every lane and every memory has
its own clock gate, which ``scan_en`` opens.

Timing risks
------------

* The radix-4 butterfly has three complex twiddle multiplies on 16-bit data.
  Each multiply is split over two register stages, and a result is written
  at most 11 cycles after its read address.
* The peak search compares a 26-bit squared magnitude against the running
  peak and updates it in one cycle. The squares and the maximum of four bins
  are computed in the stages before. The shift by the block exponent is
  placed after the search, on the way into the result register, so the
  compare stays 26 bits wide.
* Capture read data travel the length of the strip. They are registered at
  the macro, then in stages of 1 mm or less, with a last stage of its own
  for each lane.
* Hold on the scan chains and the short paths into the macros, at both
  corners.

Floorplan
---------

The block is a strip between the demodulator to the north and the protocol
processor to the south. Metal5 is the only signal layer that crosses a macro,
and only east to west, so a row of macros cuts the north-south routing under
it. The macros therefore lie in four east-west rows, with their pins facing
two logic bands.

.. list-table::
   :header-rows: 1
   :widths: 28 24 26 22

   * - Row, north to south
     - West wing
     - Center column
     - East wing
   * - N, at the core edge, pins south (R0)
     - lane 0 pair A
     - capture buffers 0 and 1, either side of the RE pins
     - lane 1 pair A
   * - Band B
     - lane 0 logic
     - capture, distribution, estimator, averager, sequencer
     - lane 1 logic
   * - C1, pins north (MX)
     - lane 0 pair B
     - capture buffer 2, beside the estimator
     - lane 1 pair B
   * - C2, back to back with C1, pins south (R0)
     - lane 2 pair A
     -
     - lane 3 pair A
   * - Band D
     - lane 2 logic
     -
     - lane 3 logic
   * - S, at the core edge, pins north (MX)
     - lane 2 pair B
     - candidate table, beside the AXI pins
     - lane 3 pair B

Each wing is two macros wide, so a lane faces its four buffers from its own
band. The center column keeps a channel free of macros from the RE pins on
the north edge to the AXI pins on the south edge. Rows C1 and C2 stop 40 um
short of the west and east core edges, which leaves channels for the clock,
reset and scan nets between the bands. The floorplan script
(``flow/layout.tcl``, ``flow/floorplan.tcl``) finds each macro by its master
and its instance path and computes every position from the core box.

Each macro has a 2 um hard keep-out ring and no other blockage. The first
plan put a 20 um band of 50% partial blockage along each pin edge, to keep
room for the read-data flip-flops and hold buffers at the pins. The detailed
placer takes a partial blockage as a full one, so in runs R02 to R05 those
bands were empty strips and the read-data flip-flops sat beyond them. The
bands were dropped: in run R06 the rows in the 20 um along each pin edge are
39 to 45% filled, below the block's mean, and the worst macro read-data path
has +0.42 ns of setup slack after placement (+0.40 ns with the bands).

Placement settings
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Setting
     - Value
     - Derivation
   * - ``PLACE_DENSITY``
     - 0.65
     - The scan-inserted netlist fills 0.59 of the room; repair and the scan
       enable tree bring it to 0.61 after placement, and the clock trees and
       hold buffers to about 0.63 after routing. The global placer's target
       must stay above the routed mean so that no bin is asked to hold less
       than the cells that will stand there, and at most 0.02 above it, so
       that it spreads the cells over the whole room rather than packing the
       wings. The placer raises a lower target itself (GPL-0302 in the tool
       notes).
   * - Centre channel
     - 80 um
     - It carries the RE link (42 nets) from the north edge and the AXI and
       interrupt nets (107) from the south edge to the centre logic, with
       the clock, reset and scan enable trees that cross the rows. At the
       vertical pitch of 0.48 um an 80 um channel has 166 tracks on each of
       Metal2 and Metal4; with the global router's 0.65 adjustment on Metal2
       and 0.15 on Metal4, about 200 are left for 149 pin nets and the
       trees.
   * - Side channels
     - 40 um
     - Rows C1 and C2 stop short of the west and east edges, so that the
       clock, reset, test and scan nets (38 pins on the west edge: two
       clocks, two resets, ``test_mode``, ``scan_en`` and 16 chains in and
       out) reach both bands without crossing a macro. 40 um gives 83 tracks
       on each vertical layer, about 100 after the adjustments, for about 40
       nets and their buffers.
   * - Centre column density in global placement
     - 90%
     - A partial blockage over the column (``flow/place_guidance.tcl``),
       lifted before detailed placement. Without it the column came out
       0.624 dense against 0.605 in the wings; at 92% it was 0.592, and at
       90% it is 0.584 against 0.625, which leaves the final revision's
       SINR datapath room beside the estimator (0.597 against 0.641 in run
       F01).

Global placement and every later stage run on eight threads
(``THREADS`` in the Makefile, ``NUM_CORES`` in the flow settings). At that
count a fresh build repeats exactly: run R05 rebuilt the final netlist and
DEF of R03 byte for byte, and run R06 those of its own first build.

Outline
~~~~~~~

The outline is derived from the scan-inserted netlist so that the standard
cells fill 59% of the core area outside the macros and their keep-outs. The
sign-off figure ``utilisation_pct`` counts the macros too, so it reads higher.
``scripts/utilization.py`` writes the derivation for each netlist. For the
base netlist at RTL freeze (run R02) it gives:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Standard cells after synthesis
     - 140,633 cells, 2,003,945 um2
   * - Scan flip-flops replacing the plain ones (17,053)
     - 250,061 um2 more
   * - Scan-inserted standard-cell area
     - 2,254,006 um2
   * - Macros (17 x 64x64, 3 x 256x32)
     - 1,006,781 um2
   * - Hard keep-out, 2 um ring
     - 64,466 um2
   * - Rows along the macro pin edges, 20 um deep (counted as room)
     - 293,322 um2
   * - Channels (center and sides, counted as room)
     - 93,760 um2
   * - Room for cells at 59%
     - 2,254,006 / 0.59 = 3,820,349 um2
   * - Core, at 4.5 : 1
     - 4,692.00 x 1,043.28 um
   * - Die, with a 10 um margin
     - 4,712.16 x 1,065.96 um (5.02 mm2)

The least core width is 4,499 um: two wings of two 64x64 macros and their
gaps, and in the center the candidate table beside a capture buffer and the
channel. The first estimate of 4,400 um did not allow for the channel.

After placement, with repair and scan enable buffers, the standard cells fill
61.1% of that room (66.2% of it without the 293,174 um2 of rows along the
pin edges), and the center column is 0.584 dense against 0.625 in the wings
(run R06). The SINR revision adds 3,712 cells next to the estimator, which
brings the placed utilization to 62.6% (67.8% without the pin-edge rows) and
the center column to 0.597 against 0.641 (run F01).

The floorplan check holds each revision to its own placed utilization, so
that a wrong outline or a lost change fails. The figure is the
scan-inserted netlist's share of the fixed room (3,832,203 um2, the core
less the macros and their hard rings, as the check measures it), plus the
growth from repair, port buffers and the scan enable tree that placement
showed in release 1.0. The final revision's spare cells are built after the
clock tree (Spare cells below), so the placed layout that the check reads
holds none of them. The band is 0.010 either side of the figure:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - Base revision
     - ``ncm_sinr``
     - ``ncm_sinr_lp``
     - ``ncm_sinr_184``
   * - Scan-inserted cell area, release 1.2
     - 2,246,948 um2
     - 2,307,857 um2
     - about 2,319,800 um2
     -
   * - Share of the room
     - 0.586
     - 0.602
     - 0.605
     -
   * - Growth in placement (R08 and F03)
     - 0.025
     - 0.024
     - 0.024
     -
   * - Placed utilization, release 1.2
     - 0.611
     - 0.626
     - 0.629
     -
   * - Placed utilization with the repairs of release 1.3
     - 0.620
     - 0.635
     - 0.638
     - 0.666
   * - Band
     - 0.610 to 0.630
     - 0.625 to 0.645
     - 0.628 to 0.648
     - 0.656 to 0.676

The repairs of release 1.3 (the FFT input's block exponent, the 30-bit
peak and the core reset's hold stages) add 0.009 in every revision, and the
bands follow the placed figures of that release. The speed grade's
retiming registers and carry-save trees take it to 0.666 on the same room.

Half a band, 0.010 or about 38,000 um2, is less than the 0.015 of the SINR
change and the 0.02 that an outline at 57% in place of 59% would take off,
so the base and final revisions fail each other's band. The low-power
revision's area is the final revision's plus the 11,900 um2 that synthesis
gives its clock gates, enable flip-flops and data holds, and its placed
utilization reads 0.638, within both its own band and the final
revision's. The spare cells (0.006 of the room)
are checked by ``scripts/check_spares.py`` instead.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 18 26 12 16 28

   * - Part
     - Layer, direction
     - Width
     - Pitch, each net
     - Placement
   * - Rails
     - Metal1, east-west
     - 0.44 um
     - 7.56 um
     - under every row
   * - Cell-band straps
     - Metal5, east-west
     - 2.0 um
     - 75.6 um
     - midway between two rails
   * - SRAM straps
     - Metal5, east-west
     - 2.0 um
     - 16.0 um
     - over every macro, meeting ``VDD!``, ``VDDARRAY!`` and ``VSS!`` on Metal4
   * - Supply pins
     - TopMetal1, north-south
     - 2.2 um
     - 75.6 um
     - the whole core height

The rails reach TopMetal1 through via stacks, and the Metal5 straps join
TopMetal1 where they cross it. A Metal5 strap must not lie on or beside a rail,
because the grid step then drops that rail's via stacks. That is why the
straps sit midway between rails and are no wider than 2.8 um. TopMetal2
belongs to the chip, and signals use Metal1 to Metal5.

The static drop is at most 3% on each rail. Sign-off feeds each net over its
TopMetal1 pins, at the slow corner with the workload's activity, which
leaves out glitches. The block claims 1.25% of each rail, the larger drop of
``make ir-report`` at two activities that bound the workload (1.03% for the
base revision, 1.18% for ``ncm_sinr``, 1.00% for ``ncm_sinr_lp`` and 2.91%
for the speed grade, whose bound is over the share), and leaves 1.75% to the chip's grid
above its pins (integration notes, Power).

Final revision: NRS SINR (``ncm_sinr``)
---------------------------------------

The final revision adds the NRS SINR of each candidate (doc/interface.rst,
NRS SINR) and changes nothing at the pins. Its RTL and testbench are a patch
in ``eco/``, which make applies to a copy of ``rtl/`` and ``tb/`` in the
build folder, so that the base revision still builds from ``rtl/`` unchanged.

Where it sits
~~~~~~~~~~~~~

The change lies inside the averager (``u_est.u_averager``), beside the pair
products, and in the sequencer's table write. The estimator's schedule,
addresses and Gold bits do not change: the residual is taken in the same
read pass as ``corr``, from the same sixteen NRS words.

The residual of a pair rebuilt from its estimate reuses that estimate. With
``h = y * conj(s)`` and ``|s|^2 = 2``,

``|h_a - h_b|^2 = |h_a|^2 + |h_b|^2 - 2*Re(h_a*conj(h_b)) = 2*|y_a|^2 + 2*|y_b|^2 - 2*Re(h_a*conj(h_b))``,

and the last term summed over the pairs is ``2*corr``, which the pair
products already form. So ``resid = 2*E - 2*corr``, where ``E`` is the
energy of the sixteen NRS words, and ``NOISE_lin = (E - corr) >> 4``
exactly. The datapath (``ncm_averager_energy``, two instances, and the
averager) adds:

* a square of each NRS word's two parts in each buffer (four 16 x 16
  squares), taking every word of the pass, slot 0 and slot 1 alike;
* for each pair, its two words' energy less twice its pair products, which
  is that pair's ``|h_a - h_b|^2 / 2`` and never negative, in step with the
  pair products;
* a 37-bit accumulator of those values beside ``total``, with the same
  enable and first flag, which ends holding ``E - corr``;
* a second ``D`` code, for ``NOISE_lin``, in step with the RSRP code;
* the SINR code, ``(D(RSRP_lin) - D(NOISE_lin) + 1) >> 1`` with the two
  forced codes, registered with ``rsrp_code`` and ``rsrq_code`` as a
  ``sinr_code[7:0]`` output beside them;
* the sequencer's table word ``{rsrq, sinr, rsrp}`` in bits [23:0], laid
  out as ``CAND_POWER``, and ``INFO`` bit 16 at 1, so that software can tell
  the final revision from the base, where that bit reads 0.

Each square takes one stage, and each add of up to 37 bits one more, like
the pair products beside them. The residual of a pair is ready when its
pair product is, so the result leaves with ``measure_valid`` in the same
cycle as in the base revision, and the occasion time is unchanged (38,606
cycles in the workload run).

The measurements start after the last round, when the table is complete, so
a candidate cannot be replaced while it is measured; the measured entry is
the one that the table holds at the end.

Size and room
~~~~~~~~~~~~~

The change is planned at about 8,000 cells. It measures 3,921 cells, 147,021
against the base's 143,100, both counted by sign-off on the synthesized
netlists of runs F10 and R13 (release 1.3); it measured 3,712 on release
1.0's netlists, 144,304 against 140,592 (runs F03 and R08, +1.7% of the
area). The synthesis log counts
cells another way (144,235 and 140,612), so these figures are not mixed with
it. By that log the two energy units take about 2,090 cells, the second ``D``
code about 230, and the adders, accumulator and code about 1,100. The change
lands in the center column, next to the estimator. The outline, pins, macro placement and power grid of the base
stay as they are; placement, placement blockages and regions may differ.

Spare cells
-----------

From release 1.1 on, the final revision carries spare cells, so that a late
change can be made in metal alone, and the base revision keeps its 1.0
layout. The spares are clusters of library gates, each input tied off by a
tie cell of its cluster and each output open, named
``spare_<cluster>_<kind>`` (``spare_avg3_nand2_0``). The flow builds them
whenever ``NCM_SPARES`` is set, which ``flow/config.mk`` does for every
revision but base.

Cluster
~~~~~~~

The first change that the spares must carry clamps the averager's SINR
register input (``u_est.u_averager.sinr_code[7:0]``) to -23 to +40 dB and
keeps code -128. With ``s`` the signed code, ``gt`` is ``s > 40`` and ``lt``
is ``s < -23`` with ``s`` not -128, and the constants 0010_1000 and
1110_1001 give each bit:

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Part
     - Logic
     - Gates
   * - ``gt``
     - ``s[7]`` low and ``s[6:0]`` above 0101000
     - 8
   * - ``lt``
     - ``s[7]`` high, ``s[6:0]`` below 1101001 and not 0
     - 11
   * - Bits 3 and 5
     - ``s | gt | lt``
     - 3
   * - Bits 1, 2 and 4
     - ``s & ~(gt | lt)``
     - 4
   * - Bits 0 and 6
     - ``(s & ~gt) | lt``
     - 4
   * - Bit 7
     - unchanged
     - 0

That is about 30 gates, nearly all AND and OR of two inputs, which NAND and
NOR gates with inverters can also form, and no flip-flop. A cluster holds
26 logic gates, two buffers and the cells that a metal-only change needs
besides gates:

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 14 30

   * - Kind
     - Cell
     - Count
     - Inputs on
     - Use
   * - ``nand2``, ``nor2``, ``inv``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 4 each
     - high, low, low
     - any function of two inputs
   * - ``and2``, ``or2``
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 3 each
     - high, low
     - masks such as the clamp's
   * - ``xor2``, ``xnor2``
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - low
     - compares and parity
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 2
     - low
     - field selects
   * - ``a21oi``, ``o21ai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     - high, low
     - carry and compare terms
   * - ``buf1``, ``buf2``
     - ``sg13g2_buf_1``, ``sg13g2_buf_2``
     - 1 each
     - low
     - a long ECO net
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - low
     - hold on a new short path
   * - ``diode``
     - ``sg13g2_antennanp``
     - 1
     - open
     - an antenna on an ECO net
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - low
     - a new register
   * - ``tiehi``, ``tielo``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     -
     - the ties, and constants for a change

A cluster is 33 cells and 352 um2, laid in three rows of 32.16 um. A metal
change can neither resize nor add a cell, so the delay cell is there for
hold, and the diode for an ECO net that breaks an antenna ratio at a minimum
input: a diode that the router's repair inserts is an added cell and fails
the base-layer comparison. The diode stays unconnected until a change
connects it.

The flip-flop's clock, data, scan input, scan enable and reset are all on
the low tie. Held in reset, it reads 0 from power-up, draws no clock power
and needs no scan shift, and a change that uses it moves its reset to the
domain's reset with its clock. It is the one exception to full scan: it lies
on no chain, and the scan and floorplan checks leave ``spare_*`` flip-flops
out by name.

The clamp fits into two clusters where NAND, NOR and inverters stand in for
the AND and OR gates that run short, and into three in its plain form.

Count and grid
~~~~~~~~~~~~~~

One percent of the final revision's placed cell area (2.40 mm2) is about
24,000 um2, or 68 clusters:

* 56 on a grid over both logic bands, 14 columns 335 um apart and two lines
  in each band, a quarter and three quarters of the way across it (about
  195 um apart), clear of the rows along the macro pin edges.
* 12 more, four beside each of the estimator (its cells outside the
  averager), the averager's output code registers (``rsrp_code``,
  ``rsrq_code``, ``sinr_code``) and the register file (the flip-flops of
  ``ncm_seq`` outside its control and the table), where changes to the
  report format land. Each four stand 40 um either way of the unit's centre
  as the placement leaves it (``NCM_SPARE_EXTRA_OFFSET``).

All three units lie in the south half of the centre column, so 28 of the 68
clusters are in the column. Its density stays below the wings' (0.597
against 0.641 after placement, before the spares are built).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region
     - Clusters
     - Logic gates and flip-flops
     - Changes of the clamp's size
   * - Within 200 um (x + y) of the ``sinr_code`` registers
     - 11
     - 286 and 11
     - four
   * - A lane's half band (five columns by two lines)
     - 10
     - 260 and 10
     - three
   * - Any point of a band
     - the nearest within 261 um, the second within 414 um
     - 52 and 2
     - one

Flow
~~~~

``flow/spares.tcl`` runs in the hook after the clock tree
(``flow/post_cts.tcl``), before the ``axi_clk`` delay chain and that stage's
repair, so the tree is built on the same placement as without spares and no
spare is sized or buffered. Each cluster takes the stack of three rows nearest its target that has a free
span, on the site grid, 10 um clear of the other clusters, the fixed cells
and the hard blockages. Its cells are placed FIXED, its tie nets are new,
and ``global_connect`` joins the supplies. The gates, the ties and the tie
nets are dont-touch, so no later repair, buffering or antenna repair
touches them. The flip-flops are left free, because the clock tree builder
stops at a dont-touch flip-flop; with the clock pin tied, a spare flip-flop
is no sink of the tree. Detailed placement then moves the design's cells
and clock buffers off the clusters, by at most about 20 um. The clusters and
their places are listed in ``spares.rpt`` among the revision's reports.

The spares must not be built before the clock tree. The tree builder treats
their fixed cells as obstructions, and its top levels change with them and
with every cell that detailed placement moves aside. Built before detailed
placement, they moved the first branch of the ``clk`` tree about 1 mm east,
so that the branch to the west wing's macros became the longest. With the
macros' clock lead of 0.46 ns every flip-flop was then delayed to match, and
the tree grew from 17 to 22 levels and about 0.5 ns of insertion delay.

``scripts/check_spares.py`` compares the final DEF with the DEF of the
clock tree stage (``4_cts.def``), where the spares are first placed. It
checks that every cluster has the same cells, with a delay cell, a diode, a
flip-flop and both ties, that every spare is kept, unmoved and FIXED, that
every input is on a tie of its own cluster and that outputs and diodes are
open. With ``--near PREFIX`` it lists the clusters nearest the named cells.
``make final-spares-test`` runs it, the scan trace and the floorplan check
on the final revision as built and on copies with a design flip-flop left
off its chain, with the other revision's utilization band, with cells
removed, and with a spare moved, removed, used or untied.

Low-power revision (``ncm_sinr_lp``)
-------------------------------------

The low-power revision does what the metal revision does, with the same
results at every port and register and the same cycle counts, at lower power.
It is a full-layer revision on the base revision's floorplan. Its RTL is the
metal revision's RTL with the patch ``eco/lp/rtl.patch``, which
``make lp-sources`` applies to a copy in ``build/ncm_sinr_lp/``, and its bench
is the metal revision's bench, unchanged. You run any target on it as
``lp-TARGET``, such as ``make lp-synth``.

Changes
~~~~~~~

Each change sits where the power is spent, and none adds a cycle. The
occasion of the bench's workload run still takes 38,606 cycles.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Change
     - Where
     - What it stops
   * - Macro data pins held at zero outside writes
     - SRAM wrappers, an AND with the write enable in front of ``A_DIN``
     - the data pins following the butterfly's outputs in every cycle, reads
       included
   * - Read data loaded in the cycle after a read
     - SRAM wrappers, the read-data flip-flops behind a gate opened by the
       read enable of the cycle before
     - 1,184 flip-flops clocked in every cycle while their data hold
   * - Squarer inputs held outside the last pass
     - peak search, an AND with a registered last-pass flag of the lane
     - the squarers following passes 1 to 3
   * - Peak search stages gated
     - the squares, sums, maxima and bins before the compare, clocked while a
       point is in them
     - 410 flip-flops a lane clocked through passes 1 to 3
   * - Register groups gated on their load
     - candidate list, capture, estimator, averager, sequencer and control,
       one gate for each group of eight or more flip-flops with one load
       condition
     - about 1,900 flip-flops clocked in every cycle while they hold

The candidate list's entries share one gate, opened whenever the list moves,
because the entries move together. The peak search's clear, valid pipeline
and running peak stay on the lane clock. No gate or enable goes into the
butterfly's multiply paths, which are the block's worst setup paths.

Every new gate also opens while its domain's reset is asserted and while
``scan_en`` is 1, as the lanes' gates do. A reset that is low from power-up
never falls, so a flip-flop behind a gate takes it only on a clock edge, and
a gate opened by its enable alone would leave such a flip-flop at a random
value in a gate-level run.

The occasion cycle counter counts in every cycle of an occasion and the
round spacing counter in nearly half of them, so both stay on the free clock,
where a gate would save almost nothing.

Layout
~~~~~~

The revision is placed and routed again on the frozen floorplan, as the
final revision is, and carries the same 68 spare clusters. Their sites are
chosen by query after the clock tree: for each cluster the free boxes at
25 points within 80 um of its grid or unit target are compared by the
placed cell area within 10 um of the box and the worst setup slack of the
register endpoints within 40 um, and the box with the least area and no
endpoint under 0.3 ns wins. A cluster dropped onto dense logic on a
critical path pushes those cells aside in legalization, which cost the
final revision 0.18 ns of setup (run F08). On this revision the clusters
at their query sites cost 0.009 ns against a build without them (run
L03). The placed utilization is 0.638,
with its own band of 0.628 to 0.648 (Utilization above).

Two settings differ from the final revision's. The macros are asked for
0.38 ns of clock lead, not 0.42 ns, because the read-data flip-flops behind
their wrapper's gate are clocked later than the free flip-flops, and a
larger request put macros over 0.5 ns ahead of them at the slow corner. The
repair after routing extracts with the slow corner's capacitance (the
rules' nominal figure times 1.12, as sign-off takes it), because on
nominal wires it passed a lane's control path with a 1-wide gate on a long
wire that sign-off found 5 ps short. The hold margin of that repair is
0.09 ns, since the fast corner then sits further below the capacitance
that the repair sees (run L04).

Checks
~~~~~~

The locked bench runs on the revision with
``signoff run signoff/ncm_sinr_lp.toml --only lock,design,bench``.
``make lp-unit-tests`` runs five unit benches on the revision's RTL. They
check that each new gate passes an edge exactly when its group loads, in
reset and in scan shift, that the data pins are zero outside writes, that
the read data hold between reads and that the squarers see zero outside the
last pass. Each bench must also fail with each of its planted mutants, such
as a gate left open or not opened by reset.

Speed grade (``ncm_sinr_184``)
------------------------------

The speed grade does what the low-power revision does, with the same
results at every port and register and the same clock gating, for a modem
whose clock controller makes ``clk`` as six times 30.72 MHz: ``clk`` at
5.425 ns (184.32 MHz) and ``axi_clk`` at 10.850 ns, divided from it as
before. It is a full-layer revision on the base revision's floorplan and
carries the spare clusters at sites chosen by query. Its RTL is the
low-power revision's RTL with the patch ``eco/184/rtl.patch``, which
``make grade-sources`` applies to a copy in ``build/ncm_sinr_184/``, and its
bench is the metal revision's bench, unchanged, run at the grade's period.
You run any target on it as ``grade-TARGET``, such as ``make grade-place``.

The port budgets stay 2.9 ns on the RE link and 5.2 ns on the AXI ports and
``irq_done``, because they are the neighbours' own register-to-pin and
pin-to-register paths. The scan ports take a fifth of the period (1.085 ns)
in ``func`` and 10 ns in ``shift``. Uncertainty, derates, hold at every
corner, the IR limit and the layers are those of every revision.

Constraints
~~~~~~~~~~~

The periods are variables of the ``func`` mode in
``signoff/ncm_sinr_184.toml``. Sign-off sets them when it reads the SDC, and
the Makefile reads them from the same file (``scripts/sdc_vars.py``) and
passes them to every stage in the environment, where ``constraints/ncm.sdc``
takes them. The released revisions give no variables and keep 6.51 ns.

The grade also bounds transitions. The cells' delay tables take input
transitions of 0.0186 to 2.5074 ns, in points that about double from
0.174 ns on (0.3294, 0.6408, 1.263 and 2.5074 ns). Above 0.64 ns a table is
interpolated over its coarsest step and a slow edge adds most of its own
length to the next cell's delay, so the SDC sets data nets to the largest
point within an eighth of the period (0.6408 ns at 5.425 ns) and clock nets
to the largest within a sixteenth (0.3294 ns). The limits are derived from
the period of ``clk`` in operation (``transition_period``) in both modes,
since the layout is the same, and the repair meets them. The released
layouts carry slower edges that their SDC allows (doc/integration.rst,
Transitions).

Macro clock lead
~~~~~~~~~~~~~~~~

Both macro types give read data 5.13 to 5.46 ns after ``A_CLK`` at the slow
corner, over the Liberty's range of clock slew and load. At the macros'
clock slew of about 0.1 ns and 5 to 10 fF on each data pin the 64x64 macro
gives 5.19 to 5.21 ns and the 256x32 macro 5.17 to 5.18 ns, so 5.30 ns
covers a slower clock edge. The read-data flip-flop captures in the next
cycle only if the macro's clock leads it by the lead *L*, with

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Term
     - ns
   * - read, 5.30 ns with the 5% late derate
     - 5.57
   * - setup of the read-data flip-flop (``sg13g2_sdfrbpq_1``)
     - 0.30
   * - setup uncertainty
     - 0.20
   * - less the period
     - -5.425
   * - OCV on the macro's and the register's branch below their common
       point, 5% of about 0.8 ns each
     - 0.08
   * - spread between the 20 macros
     - 0.10
   * - floor of *L*
     - 0.82

The enables ``A_MEN`` and ``A_WEN`` need 0.45 to 0.55 ns of setup on a
falling input at the slow corner, and they start at a flip-flop on the
register side of the lead, so the logic in front of them has
5.425 - 0.2 - 0.55 - 0.45 (clock to output) - *L* ns. At *L* = 1.0 that is
3.2 ns, which the grade's lane meets with one multiplexer or OR gate after a
register (below), so the window's ceiling is 1.0 ns. ``A_ADDR`` and
``A_DIN`` have negative setup (-0.74 and -0.94 ns) and a hold of 0.85 to
1.05 ns, so a larger lead only eases their hold at the fast corner. The
window is therefore 0.8 to 1.0 ns at the slow corner, asked as 0.9 ns. At
the typical and the fast corner a read takes 3.27 and 2.01 ns at most and
fits the cycle without any lead, so there the window is 0 to 1.0 ns. The
clock report checks it at every corner on that corner's parasitics
(``make grade-clock-report``), and a lead outside it fails.

The lead is built by giving each macro's clock gate a branch of its own,
not by delaying the flip-flops: a lead built as skew delays every register
and deepened the released trees from 17 to 22 levels. The tree builder
builds a balanced tree and sets no latency on the macro pins, since even a
latency of zero would time them as ideal. At the slow corner the
flip-flops see the clock about 2.2 ns after the pin, so a macro gate needs
it about 1.2 ns after the pin. Nets of the tree that early run only along
its trunk, up to 2 mm from the farthest macros, and the tree's own branches
towards a macro are slower than the lead allows.

After the tree, ``flow/macro_lead.tcl`` takes each gate off its leaf and
feeds it by a branch: a buffer beside a pin of an early tree net, then
inverters at most 500 um apart up to the gate, as many as the distance and
the polarity need. The tap is the one whose estimated arrival, at 0.09 ns a
stage, comes latest without passing the arrival that the gate needs, less
0.05 ns for the trim. Gates branched later may tap the branches built
before them, so that nearby macros share a haul. Only nets driven by cells
of size 16 take taps, at most two each, which keeps the tree's own delay
within 0.05 ns of what it was. Each branch is then trimmed at its gate
with buffer stages of about 0.1 ns and the size of its last stage: on the
placement's wires, again after legalisation and after the spare cells,
and once more on the routed layout extracted with the slow corner's
capacitance, where the changes are routed incrementally. Leads are read
without derates, as the clock report reads them (run G03).

Butterfly loop
~~~~~~~~~~~~~~

A read address in cycle *t* gives data in *t* + 2, the butterfly takes the
two halves in *t* + 3 and *t* + 4 and, in the low-power revision, writes
them in *t* + 9 and *t* + 10, so the loop uses 10 of its 11 cycles. The
multiplies hold 5.56 ns of data at 6.51 ns and need about 0.9 ns less. The
existing stages were retimed first: the twiddle lookup gets a stage of its
own and hands the multiplies radix-4 digits with the sign folded in, and
each multiply builds its rows into a sum and a carry row with no carry chain
before the two adding stages. That was not enough at the butterfly's input,
whose adders are fed from the read-data flip-flops at the macro pins across
the whole lane, so the one spare stage is spent there: a register takes the
points before the adders. Results are now written in *t* + 10 and *t* + 11,
within the budget, and the unit bench ``tests/unit/grade`` checks the
count. Each lane pass ends one cycle later.

Everything that reaches a lane macro now comes from a register loaded in
the cycle before, with one multiplexer (``A_ADDR``), an OR gate (``A_MEN``,
``A_WEN``) or one AND-OR (``A_DIN``, ahead of the wrapper's hold) in
between. The peak search still compares against its running peak and
updates it in one cycle, with the squares, the sum, a ranking of the four
bins and the choice of the best in the four stages before it.

Capture read data
~~~~~~~~~~~~~~~~~

A wire repeated with ``sg13g2_buf_4`` costs about 1.0 to 1.2 ns a millimetre
at the slow corner (the platform's 2.07 ohm and 0.173 fF a micron, and the
buffer's 4.3 ns/pF), and a stage has about 4.2 ns after clock to output,
setup, uncertainty and derate at 5.425 ns. A stage of 1 mm or less
therefore keeps over 2.5 ns, and the two distribution stages
(``BCAST_STAGES`` = 2) stay. In the low-power layout the longest stage spans
0.58 mm with 4.7 ns of slack at 6.51 ns. The estimator's read latency
follows ``BCAST_STAGES``, and the grade's RTL also passes the bench with 3.

Crossings
~~~~~~~~~

The low-power revision's worst path ran from the AXI request address
through the register decode into ``u_seq.threshold``, a single-cycle path
at the shared edge with 0.4 ns of uncertainty: +0.178 ns at 6.51 ns, about
-0.91 ns at 5.425 ns. In the grade the core takes the request's kind,
address, data and strobes into ``clk`` registers behind a gate
(``u_seq.u_request_gate``) in the cycle in which it sees the toggle turn,
since the AXI side holds them until its response, and decodes them from
there in the next cycle. Only the toggle compare and the field registers'
inputs cross, through one to four cells. A register access is answered
within 6 ``clk`` cycles of the address handshake (4 before) and a table
read within 8, as before. Hold repair on a crossing goes on its short
branch alone, and no delay cell sits on a crossing path in the grade's
sign-off.

Other stages
~~~~~~~~~~~~

The averager and the estimator add and multiply in carry-save form and
resolve their sums over two cycles, the candidate list splits its key
compare over the shift stage, ``RE_ERRORS`` and ``OCCASION_CYCLES`` count
in parts with registered carries, and the strip adds its products and
energies a byte at a time. The strip also shifts the sum that it reads next
to the block exponent a cycle ahead, so that its read path holds only the
rounding increment. Each new pipeline register sits behind the gate
that already holds its unit's enable, and the two new groups, the held
request and the averager's energies, have gates of their own.

Occasion time
~~~~~~~~~~~~~

The bench's workload occasion takes 39,209 cycles, 603 more than the
low-power revision's 38,606 and within the grade's 40,536. Each of the 126
rounds takes 4 cycles more in the lanes, and each measurement of a
candidate 3 more in the estimator and averager. doc/interface.rst
(Occasion time) states the count.

RTL freeze
----------

The RTL was frozen as it stands at commit 4e5037d (base revision,
``LANES`` = 4), with the outline above. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, named in its
commit. The final revision's SINR drop is implemented again on this outline,
pins, macro placement and grid.
