Verification plan
=================

The block is verified by a self-checking top-level testbench (``tb/ncm_tb.sv``)
against cases that the bit-accurate reference model (``model/``) writes. The
testbench is written from the interface specification alone. It runs in
Verilator, which sign-off uses, and in the four-state simulator.

Case files
----------

``python3 model/gen_cases.py`` writes each case of the base revision into
``tests/cases/NAME/`` and each case of the final revision, ``ncm_sinr``, into
``tests/cases_sinr/NAME/``. ``--revision base`` or ``--revision ncm_sinr``
writes one of the two, and ``--check`` regenerates the cases and compares
them with both folders byte for byte. A case folder holds:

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

Final revision cases
--------------------

``tests/cases_sinr/`` holds every base case again under the same name, with
the same ``stream.hex`` and ``setup.hex``; its ``table.hex`` differs only in
``CAND_POWER[i]`` bits [15:8], which hold the SINR code. Five cases exist
only there:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Contents
   * - ``sinr_snr``
     - Six cells, each on its own NRS subcarriers, with NRS at 0, 5, 10, 15,
       20 and 30 dB above the noise.
   * - ``sinr_offsets``
     - Five cells at 15 dB with timing offsets from -4.7 to +4.7 us and all
       four frame positions.
   * - ``sinr_cells``
     - Twelve cells on the six NRS shifts, so that most share their NRS
       subcarriers, at ``THRESHOLD`` 96: a full table of cells and identities
       without a cell, one cell with ``RSRP_lin`` 0.
   * - ``sinr_limits``
     - Two cells without noise, one without NRS: the codes 127 and -128.
   * - ``sinr_full_scale``
     - One cell whose NRS words sit at full scale: a descrambled element
       reaches +65536, and three pairs with opposite slots give the largest
       residual, 2^34; SINR -5.

The base case ``many_cells_default`` holds twelve cells spread over 13 dB at
the default ``THRESHOLD``, which keeps the strongest three and no identity
without a cell; its second ``THRESHOLD``, 192, keeps four cells.

The generator prints each case's table and checks what the case was built to
show. In ``sinr_snr``, ``sinr_offsets`` and ``sinr_cells`` each cell with its
own NRS subcarriers reads within 4 dB of its true SINR, and ``sinr_limits``
gives exactly 127 and -128.

Model self-test
---------------

``python3 model/test_model.py`` checks the model's parts against floating
point and against each other. For the SINR it checks that
``(E - corr) >> 4`` equals ``resid >> 5`` on random words, on full-scale
words and for every identity of every case in ``tests/cases_sinr/``; that the
SINR byte of each table entry there matches the model and every other bit
matches ``tests/cases/``; the forced codes and the rounding; the error
against ``10*log10(RSRP_lin / NOISE_lin)`` over every value in range; and the
accuracy against the true SINR over 4,000 random draws per SINR, with and
without an interfering cell, within the figures that doc/interface.rst
gives.
