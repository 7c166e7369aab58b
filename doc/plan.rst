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
