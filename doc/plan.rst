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
   * - ``result_id[8:0]``, ``result_detected``, ``result_peak[25:0]``, ``result_bin[7:0]``
     - out
     - the round's outcome

NRS estimator and averager (``ncm_nrs_est``, ``ncm_averager``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
search while that load runs. At about 360 cycles a round, the 126 rounds at
four lanes take about 45,500 cycles, and the measurement of 32 candidates
about 1,500 more, against the bound of 56,700. The final revision's second
pass over the NRS fits in the difference.

Identities of 504 and above, which occur in the last round at ``LANES`` = 5,
are computed but give no result.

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
     - the same controller, ``clk`` divided by 2, rising edges aligned
   * - shift
     - both pins
     - 50 ns (20 MHz)
     - tester

The two functional clocks are synchronous and are timed together as related
clocks. Every path between them is a single-cycle path of 6.51 ns, so no
synchronizer and no exception is needed. The crossing between the AXI slave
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

Every flip-flop is a scan flip-flop, in 16 chains stitched by placement. A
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
  are computed in the stages before.
* Capture read data travel the length of the strip. They are registered at
  the macro, then in stages of 1 mm or less, with a last stage of its own
  for each lane.
* Hold on the scan chains and the short paths into the macros, at both
  corners.
