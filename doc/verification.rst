Verification plan
=================

The block is verified by a self-checking top-level testbench (``tb/ncm_tb.sv``)
against cases that the bit-accurate reference model (``model/``) writes. The
testbench is written from the interface specification alone. It runs in
Verilator, which sign-off uses, and in the four-state simulator.

Case files
----------

``python3 model/gen_cases.py`` writes each case into ``tests/cases/NAME/``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Contents
   * - ``stream.hex``
     - One RE a line, 10 hex digits: bits [39:36] subframe tag, [35:32]
       subcarrier tag, [31:16] ``re_q``, [15:0] ``re_i``. The REs are sent
       in file order.
   * - ``setup.hex``
     - 32-bit words, one a line: 0 the number of lines in ``stream.hex``,
       1 the ``SUBFRAME_TAGS`` value, 2 the ``THRESHOLD`` value, 3 the
       expected ``CAND_COUNT``, 4 the expected ``RSSI``, 5 the expected
       ``RE_ERRORS`` after the stream, 6 the expected ``STATUS`` after the
       stream and before ``START``, 7 the expected ``STATUS`` after the
       occasion with ``DONE`` cleared again (bit 2 is ``ERROR``), 8 a
       second ``THRESHOLD`` value (0 when the case has none), 9 the
       expected ``CAND_COUNT`` of an occasion at that value.
   * - ``table.hex``
     - 96 words: ``CAND_ID[i]``, ``CAND_PEAK[i]`` and ``CAND_POWER[i]`` for
       *i* = 0 to 31, zero beyond ``CAND_COUNT``.

The testbench resets both domains, writes ``SUBFRAME_TAGS`` and
``THRESHOLD``, leaves ``ARM`` at its reset value, sends the stream, checks
``RE_ERRORS`` and ``STATUS``, writes ``START``, waits for ``irq_done`` with
``IRQ_ENABLE`` set, and compares ``CAND_COUNT``, ``RSSI``, ``STATUS`` and the
whole table. When word 8 is not 0, it then writes that ``THRESHOLD``, starts
the occasion again on the same buffers and compares ``CAND_COUNT``.
