Chaozhou-NCM interface
======================

Chaozhou-NCM takes the demodulator's frequency-domain resource elements (REs)
of three downlink subframes, tests all 504 NB-IoT cell identities against the
captured NSSS, measures NRSRP and NRSRQ of the strongest detected cells on the
NRS, and leaves a table of up to 32 cells that you read over AXI4-Lite. This
page gives everything that is seen at the ports and registers, exactly enough
to build a model or a testbench from it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     -
     - Core clock, 153.6 MHz (6.510 ns)
   * - ``axi_clk``
     - in
     -
     - AXI4-Lite clock, 76.8 MHz, ``clk`` divided by 2 with rising edges aligned
   * - ``rst_n``
     - in
     -
     - Core domain reset, active low
   * - ``axi_rst_n``
     - in
     -
     - AXI domain reset, active low
   * - ``test_mode``
     - in
     -
     - 0 in operation. 1 during scan test: the reset synchronizers are bypassed
   * - ``scan_en``
     - in
     -
     - Scan shift enable, 0 in operation. Opens every clock gate
   * - ``scan_in[15:0]``
     - in
     -
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     -
     - Scan chain outputs
   * - ``re_valid``
     - in
     - ``clk``
     - RE valid
   * - ``re_ready``
     - out
     - ``clk``
     - RE ready, registered
   * - ``re_i[15:0]``, ``re_q[15:0]``
     - in
     - ``clk``
     - RE in-phase and quadrature parts, two's complement
   * - ``re_subframe[3:0]``
     - in
     - ``clk``
     - Subframe number of the RE within its radio frame (0 to 9)
   * - ``re_subcarrier[3:0]``
     - in
     - ``clk``
     - Subcarrier of the RE within the NB-IoT carrier (0 to 11)
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - ``axi_clk``
     - Write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - ``axi_clk``
     - Write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - ``axi_clk``
     - Write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - ``axi_clk``
     - Read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - ``axi_clk``
     - Read data channel
   * - ``irq_done``
     - out
     - ``axi_clk``
     - Done interrupt, active high level, registered

The AXI4-Lite port has no AWPROT or ARPROT, because the block ignores
protection. Every output is driven by a flip-flop.

Clocks and resets
-----------------

``axi_clk`` must be ``clk`` divided by 2, with its rising edges on rising edges
of ``clk``. Either phase of the divider is accepted, and the phase may change
across a core reset. The two clocks must run whenever a reset is asserted or
released.

Each reset is taken into its domain by two flip-flops, so that a domain
enters and leaves reset on clock edges. The core then holds off its reset for
five more ``clk`` edges, while the AXI side and the RE link stop taking
transfers, and leaves it one edge after the synchronizer. Hold a reset low
for at least four ``axi_clk`` cycles. Below, ``clk`` edge 1 is the first
``clk`` edge after ``rst_n`` changes. The block makes the following
guarantees.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Behaviour
   * - ``rst_n`` low alone
     - ``re_ready`` falls at ``clk`` edge 2, and the core enters reset at
       ``clk`` edge 7. Every register returns to its reset value, the
       occasion in progress stops without a done interrupt, ``CAND_COUNT``
       reads 0 and every capture buffer is marked incomplete. The AXI side
       raises no ready from its first ``axi_clk`` edge after ``clk`` edge 2,
       and on that edge answers each transfer that it had taken but not
       answered with SLVERR (read data 0). The last RE is therefore taken at
       ``clk`` edge 2, the last address handshake falls at ``clk`` edge 4,
       and if you take every response on the first ``axi_clk`` edge where it
       is valid, the last response is taken by ``clk`` edge 6, so no
       handshake on any channel falls while the core is in reset. A response
       that you leave waiting is held, and can be taken during the core
       reset. ``irq_done`` falls.
   * - ``rst_n`` released
     - The core leaves reset at ``clk`` edge 3 and ``re_ready`` rises at the
       same edge, so the first RE is taken at ``clk`` edge 4. The AXI side
       sees the release at its first ``axi_clk`` edge after ``clk`` edge 2,
       and takes the first transfer at ``clk`` edge 5 or 6. A transfer
       presented in the first cycle after ``rst_n`` rises is taken then, and
       completes normally.
   * - ``axi_rst_n`` low alone
     - The AXI side returns to idle: ready and valid outputs fall and
       ``irq_done`` falls. A transfer in progress is dropped without a
       response, since the master is taken to be in reset too. A register
       write that the core had already taken stays done. A write or read
       whose ready had risen but whose valids the master dropped on entering
       reset was never taken, and has no effect. The core keeps running: an
       occasion in progress completes, and ``DONE`` is kept.
   * - ``axi_rst_n`` released
     - The AXI side accepts transfers within four ``axi_clk`` cycles of
       ``axi_rst_n`` rising, and a transfer presented in the first cycle
       completes normally. ``irq_done`` again shows
       ``DONE`` and ``IRQ_ENABLE``.

With ``test_mode`` at 1 the synchronizers are bypassed and each domain's
reset follows its pin directly. That serves scan test only.

RE link
-------

An RE is transferred on a ``clk`` edge where ``re_valid`` and ``re_ready`` are
both 1. ``re_ready`` is 1 whenever the core domain is out of reset, except in
the five ``clk`` cycles before it enters reset, so the link never stalls
otherwise. The demodulator must deliver the 168 REs of a subframe in
order, subcarrier 0 to 11 within each of the 14 symbols, symbol 0 first. The
link has no symbol tag: the capture unit counts symbols itself.

Capture rules
~~~~~~~~~~~~~

The capture unit follows the position of every accepted RE, whatever its
subframe.

1. An RE whose subframe tag differs from that of the previous accepted RE
   starts a new subframe at symbol 0. It must have subcarrier tag 0.
2. Any other RE must carry the next position: the next subcarrier, or
   subcarrier 0 of the next symbol after subcarrier 11. Symbol 13,
   subcarrier 11 is the last position of a subframe.
3. An RE that breaks rule 1 or 2, or whose subcarrier tag is above 11, is
   an error. It is dropped, ``RE_ERRORS`` counts it, and the rest of its
   subframe is not written anywhere. Following REs of the same subframe are
   dropped without being counted.
4. A subframe is written to capture buffer *b* when its tag equals
   ``SUBFRAME_TAGS`` field *b*, the ``ARM`` bit *b* is set, it started
   while no occasion was running, and it started after the core left
   reset. The first RE after a reset only sets the reference tag, so that
   subframe is never written. It starts a subframe under rules 1 to 3, so
   one off subcarrier 0 counts as an error. If two fields hold the same
   tag, the lowest armed buffer takes the subframe. ``ARM`` and
   ``SUBFRAME_TAGS`` are sampled at a subframe's first RE. A later write
   does not stop its capture.
5. The first write of a subframe clears the buffer's ``COMPLETE`` flag. The
   RE at symbol *s* and subcarrier *k* is written at word ``12*s + k``. When
   the 168th RE has been written, ``COMPLETE`` *b* is set and ``ARM`` *b*
   is cleared, so that the buffer keeps that subframe until you arm it
   again.
6. While an occasion runs (``BUSY`` = 1), REs are accepted and followed but
   nothing is written. A subframe in progress when ``BUSY`` is set is not
   written further. A ``START`` that ends at once leaves capture as it was.
   A subframe that is in progress when the occasion ends is not written,
   because it did not start while no occasion was running.

A buffer therefore holds either one whole subframe, in order, or is marked
incomplete. Each buffer word holds ``{re_q, re_i}``. An RE's effect on
``RE_ERRORS``, ``COMPLETE`` and ``ARM`` shows within 4 ``clk`` cycles of the
edge that transfers it.

Occasion
--------

Writing 1 to ``COMMAND.START`` while ``BUSY`` is 0 starts an occasion, which
clears ``DONE`` and ``ERROR``. If a buffer's ``COMPLETE`` flag is 0, the
occasion ends at once: ``ERROR`` and ``DONE`` are set, and ``CAND_COUNT``,
``RSSI`` and ``OCCASION_CYCLES`` are set to 0.
Otherwise ``BUSY`` is set, and the block:

1. tests every identity from 0 to 503 on buffer 0 (the NSSS subframe),
2. keeps the 32 detected candidates with the largest ``CAND_PEAK``, the peak
   on the scale of block exponent 0 (see NSSS detection),
3. measures RSSI once on buffers 1 and 2, and NRSRP and NRSRQ of every kept
   candidate,
4. writes the table, sets ``CAND_COUNT``, clears ``BUSY`` and sets ``DONE``.

A ``START`` while ``BUSY`` is 1 is ignored with an OKAY response. An
occasion ends within ``ceil(504/LANES) * 450`` ``clk`` cycles of the
``START`` write's handshake on the AXI side, counted to the rising edge of
``irq_done`` (56,700 cycles at four lanes). ``LANES`` reads in
``INFO``.

The table is in order of falling ``CAND_PEAK``, and of rising identity where
those are equal. A candidate with a lower identity wins a place in the table
over one with an equal ``CAND_PEAK``.

NSSS detection
~~~~~~~~~~~~~~

For identity *id*, let *u* = (*id* mod 126) + 3 and *q* = floor(*id* / 126).
For element *n* = 0 to 131 of the NSSS, let *n'* = *n* mod 131 and
*m* = *n* mod 128. Element *n* is buffer 0's word 36 + *n* (symbols 3 to 13),
with parts ``y_i`` and ``y_q``.

The reference coefficient is

* phase index ``P = (u * n' * (n'+1) / 2) mod 131``,
* ``Z_i = round(2047 * cos(2*pi*P/131))``, ``Z_q = -round(2047 * sin(2*pi*P/131))``,
  with halves rounded away from zero,
* scrambling sign ``b = (-1)^popcount(m & H[q])`` with ``H = {0, 31, 63, 127}``,
* ``C_i = b * Z_i``, ``C_q = b * Z_q``.

The stripped product ``p(n)`` is the received element times the conjugate of
the coefficient, rounded to 12 bits:

* ``v_i = y_i*C_i + y_q*C_q``, ``v_q = y_q*C_i - y_i*C_q``
* ``p_i = sat12((v_i + 2^14) >> 15)``, ``p_q = sat12((v_q + 2^14) >> 15)``

where ``>>`` is an arithmetic shift and ``satN`` clamps to the range of an
N-bit two's complement number. The block then forms

* the subcarrier sums ``S(k) = sum of p(12*s + k)`` over *s* = 0 to 10, for
  *k* = 0 to 11 (16 bits each part, which cannot overflow),
* the block exponent *e*, the smallest of 0, 1 and 2 for which
  ``(S(k) + 2^(1+e)) >> (2+e)`` lies within -2048 to 2047 for every *k* and
  both parts,
* the FFT input ``x(k) = (S(k) + 2^(1+e)) >> (2+e)`` for *k* = 0 to 11, and
  ``x(k) = 0`` for *k* = 12 to 255,
* the product energy on the scale of the FFT input,
  ``E = (sum of p_i^2 + p_q^2 over all 132 elements) >> 2e``.

A part of ``S(k)`` never exceeds 11 * 2048 in magnitude, so *e* = 2 always
fits, and no sum that 16-bit REs can produce is clipped. Each identity has its
own *e*, and ``E`` follows it, so ``peak * 65536 / E`` is the same measure at
every RE level. The peak is taken back to the scale of *e* = 0 as
``peak * 4^e`` (30 bits), and that value ranks the candidates, orders the
table and reads in ``CAND_PEAK``. Detection still compares the peak on the
identity's own scale with ``E``.

Summing along time first keeps the timing offset: a cell that is late turns
its phase along the subcarriers, and that turn repeats in every symbol.

The FFT is a 256-point radix-4 decimation-in-frequency transform in four
passes, in place. Pass *p* (1 to 4) has span ``s = 4^(4-p)`` (64, 16, 4, 1).
For each group base *g* (a multiple of ``4s``) and each *j* from 0 to
``s-1``, it takes ``a_r = x(g + j + r*s)`` for *r* = 0 to 3 and forms

* ``B0 = a0 + a1 + a2 + a3``
* ``B1 = (a0 - a2) - i*(a1 - a3)``
* ``B2 = (a0 + a2) - (a1 + a3)``
* ``B3 = (a0 - a2) + i*(a1 - a3)``

and writes ``x(g + j + r*s) = scale(B_r * W(r*j*64/s))``, where

* ``W(t) = (round(4096*cos(2*pi*t/256)), -round(4096*sin(2*pi*t/256)))``,
  halves rounded away from zero, so ``W(0) = (4096, 0)``,
* the complex product is exact, and
  ``scale(z) = (sat16((z_i + 4096) >> 13), sat16((z_q + 4096) >> 13))``.

Each pass thus halves the result. After pass 4 the parts are clamped to
13 bits, ``X_i = sat13(x_i)`` and ``X_q = sat13(x_q)``, and the value at
position *n* belongs to frequency bin ``digit_reverse4(n)``, the base-4 digits
of *n* in reverse order. The squared magnitude of bin *f* is
``M(f) = X_i^2 + X_q^2`` (26 bits).

The peak is the largest ``M(f)``, and its bin the lowest *f* that has it. The
identity is detected when ``peak * 65536 > THRESHOLD * E``. With no signal,
``E`` is 0 and nothing is detected.

The peak's bin *f* gives the NSSS cyclic shift and the timing offset. Let
``w = (256 - f + 32) mod 256``. Then

* ``frame position = w >> 6``, the cyclic shift index of 36.211 (``(nf/2) mod 4``),
* ``timing = (w mod 64) - 32``, in steps of 1/(256 * 15 kHz) = 0.2604 us,
  positive when the cell's frame starts later than the serving cell's, range
  -32 to 31.

Choosing the threshold
^^^^^^^^^^^^^^^^^^^^^^

``peak * 65536 / E`` is normalized to the energy of all the NSSS REs, so it
measures a cell's share of that energy, not its power. A lone cell without
noise gives about 2,110 at any RE level (2,068 to 2,174 at RE amplitude 1,000
and 2,105 to 2,119 at 32,000 in ``python3 model/test_model.py``), and a cell
that holds a share *a* of the energy (cells and noise) gives roughly
2,110 * *a*, moved up or down by the other cells' leakage into its bin. An
identity that carries no cell collects that leakage and the noise. Next to a
lone cell, the identity with the same root *u* whose Hadamard row is 127 where
the cell's is 0, or the reverse (the identity 378 above or below the cell's),
gets a sixth of the cell's value, up to about 350; every other identity stays
below about 270.

The table gives the model's values for cells of equal power on distinct roots
*u*, with random cyclic shifts, phases and timing offsets up to 2 us, over 20
draws per row (``python3 model/gen_cases.py --threshold-study``, seed 500).
SNR is the cells' total power over the noise per RE. The last column is the
range of ``THRESHOLD`` that keeps every cell and no other identity in all
draws of the row.

.. list-table::
   :header-rows: 1
   :widths: 8 8 12 12 14 16 16 14

   * - Cells
     - SNR (dB)
     - Lowest cell
     - Median cell
     - Highest other identity
     - Draws that a threshold separates
     - Cells above 384
     - Separating ``THRESHOLD``
   * - 1
     - 20
     - 2066
     - 2101
     - 353
     - 20 of 20
     - 20 of 20
     - 353 to 2066
   * - 1
     - 0
     - 986
     - 1091
     - 264
     - 20 of 20
     - 20 of 20
     - 264 to 986
   * - 4
     - 20
     - 344
     - 539
     - 262
     - 20 of 20
     - 79 of 80
     - 262 to 343
   * - 8
     - 20
     - 85
     - 280
     - 231
     - 9 of 20
     - 14 of 160
     - none
   * - 16
     - 20
     - 37
     - 146
     - 180
     - 0 of 20
     - 0 of 320
     - none
   * - 40
     - 20
     - 17
     - 81
     - 207
     - 0 of 20
     - 0 of 800
     - none

* The default, 384, kept every identity without a cell out of all draws,
  the same-root identity of a lone cell included, and detects a cell that
  holds more than about a fifth of the NSSS energy: it suits up to three or
  four cells of similar power.
* While no cell holds more than about three quarters of the NSSS energy, a
  value from about 270 up keeps the other identities out and detects cells
  down to about an eighth of the energy.
* From about eight cells of equal power on, no value separates the two: the
  leakage pushes the weakest cells below identities that carry no cell.
  Keep the default to report the strongest cells without false entries, or
  lower ``THRESHOLD`` to fill the table, knowing that its later entries mix
  cells with identities that carry no cell.

NRS measurement
~~~~~~~~~~~~~~~

Buffers 1 and 2 hold two NRS subframes with subframe numbers ``sf1`` and
``sf2`` (the ``SUBFRAME_TAGS`` fields). NRS of antenna port 0 sit in symbols
5, 6, 12 and 13. For a candidate *id*, ``v_shift = id mod 6``. In slot *h* (0
or 1) of subframe ``sf``, symbol *l* (5 or 6 within the slot) has
``v = 0`` for *l* = 5 and ``v = 3`` for *l* = 6, and its two NRS sit on
subcarriers ``k(t) = 6*t + (v + v_shift) mod 6`` for *t* = 0 and 1, at buffer
word ``12*(7*h + l) + k(t)``.

Each NRS symbol has its own Gold sequence, with

* ``ns = 2*sf + h``,
* ``c_init = 2^10 * (7*(ns + 1) + l + 1) * (2*id + 1) + 2*id + 1``,
* ``x1(0) = 1``, ``x1(1..30) = 0``, ``x1(k+31) = x1(k+3) xor x1(k)``,
* ``x2(0..30)`` = the bits of ``c_init``, least significant first,
  ``x2(k+31) = x2(k+3) xor x2(k+2) xor x2(k+1) xor x2(k)``,
* ``c(k) = x1(k + 1600) xor x2(k + 1600)``.

The NRS at *t* uses ``c(2*t')`` and ``c(2*t' + 1)`` with ``t' = t + 109``, so
only ``c(218)`` to ``c(221)`` are needed. With ``sr = 1 - 2*c(2t')`` and
``sq = 1 - 2*c(2t'+1)``, the descrambled element is

* ``h_i = y_i*sr + y_q*sq``, ``h_q = y_q*sr - y_i*sq`` (18 bits: 17 hold every
  value but +65536, which both parts at -32768 give).

That is the channel times the square root of 2. The two symbols with the same
*l* in slots 0 and 1 of a subframe share their subcarriers, so each buffer
gives four pairs (two values of *l*, two of *t*), eight in all. For each pair,
with ``h_a`` in slot 0 and ``h_b`` in slot 1, the block adds
``h_a_i*h_b_i + h_a_q*h_b_q`` into ``corr`` (signed, 38 bits). Averaging the
pair along time before taking its power removes the noise bias and keeps the
power of a cell whatever its timing offset.

* ``RSRP_lin = max(corr, 0) >> 4``, the mean power of one NRS RE.
* ``RSSI_lin`` = (sum of ``y_i^2 + y_q^2`` over all 12 subcarriers of
  symbols 5, 6, 12 and 13 of buffers 1 and 2) ``>> 3``, the mean power of one
  such symbol.

Reported values are in half decibels, through the function ``D(x)``:

* ``D(0) = 0``. For ``x >= 1``, ``e`` is the position of the leading one of
  *x*, ``f`` the four bits below it (bits that do not exist read 0), and
  ``L = 16*e + T(f)`` with ``T = {0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13,
  14, 15, 15}``, which is ``round(16*log2(1 + f/16))``.
* ``D(x) = (L*1541 + 2048) >> 12``. One step is 0.5 dB, and ``D(x)`` lies
  between ``20*log10(x) - 1.25`` and ``20*log10(x) + 0.75``, because the
  mantissa is truncated to four bits before the code is rounded.

The candidate reports ``RSRP = D(RSRP_lin)`` (8 bits) and
``RSRQ = D(RSRP_lin) - D(RSSI_lin)`` clamped to -128 to 127 (8 bits, two's
complement). ``RSRQ`` is -128 when ``RSRP_lin`` or ``RSSI_lin`` is 0. The
register ``RSSI`` gives ``D(RSSI_lin)``.

For a lone cell whose NRS are 10 dB above white noise, NRSRP has a standard
deviation of about 0.55 dB about the cell's true power per RE, and errs by
more than 1.5 dB in about 0.8% of draws, since the eight pairs hold sixteen
noise samples. These are the model's figures over 20,000 draws of random
identity, phase, timing offset up to 4.7 us and cell level across the steps
of ``D`` (``python3 model/test_model.py``, seed 11).

Register map
------------

Addresses are byte addresses of 32-bit registers. Address bits 1 and 0 are
ignored. Writes honour ``WSTRB`` per byte. Bits not listed read 0, and
writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Register
     - Access
     - Fields (reset value)
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``IRQ_ENABLE`` (0)
   * - 0x004
     - ``COMMAND``
     - W
     - [0] ``START``: writing 1 starts an occasion. Reads 0
   * - 0x008
     - ``STATUS``
     - R, W1C
     - [0] ``BUSY`` (R), [1] ``DONE`` (W1C), [2] ``ERROR`` (W1C), [10:8]
       ``COMPLETE`` of buffers 0 to 2 (R)
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - [15:0] detection threshold (384)
   * - 0x010
     - ``SUBFRAME_TAGS``
     - RW
     - [3:0] buffer 0 (9), [11:8] buffer 1 (1), [19:16] buffer 2 (4)
   * - 0x014
     - ``ARM``
     - RW
     - [2:0] capture armed, per buffer (0b111). Hardware clears bit *b* when
       buffer *b* completes
   * - 0x018
     - ``CAND_COUNT``
     - R
     - [5:0] number of valid table entries, 0 to 32 (0)
   * - 0x01C
     - ``RE_ERRORS``
     - R, W
     - [15:0] REs dropped by capture rule 3, saturating at 65535 (0). Any
       write clears it, whatever ``WSTRB``
   * - 0x020
     - ``RSSI``
     - R
     - [7:0] ``D(RSSI_lin)`` of the last occasion (0)
   * - 0x024
     - ``OCCASION_CYCLES``
     - R
     - [19:0] ``clk`` cycles for which ``BUSY`` was 1 in the last occasion (0).
       For an occasion that ran, 37,770 + 26 x ``CAND_COUNT``, one more when
       identity 503 is detected
   * - 0x028
     - ``INFO``
     - R
     - [3:0] ``LANES``, [15:8] table size (32)
   * - 0x100 + 16*i
     - ``CAND_ID[i]``
     - R
     - [8:0] identity, [13:12] frame position, [21:16] timing (two's
       complement)
   * - 0x104 + 16*i
     - ``CAND_PEAK[i]``
     - R
     - [29:0] peak ``M * 4^e``
   * - 0x108 + 16*i
     - ``CAND_POWER[i]``
     - R
     - [7:0] ``RSRP``, [15:8] reserved for NRS SINR (reads 0), [23:16]
       ``RSRQ``
   * - 0x10C + 16*i
     - reserved
     - R
     - reads 0

*i* runs from 0 to 31. Table entries at *i* >= ``CAND_COUNT`` read 0.

Writes to ``THRESHOLD``, ``SUBFRAME_TAGS`` and ``ARM`` while ``BUSY`` is 1
are ignored. Writes to read-only registers are ignored with an OKAY
response. While ``BUSY`` is 1, ``CAND_COUNT`` reads 0, ``RSSI`` reads 0 until
it is measured, and ``OCCASION_CYCLES`` counts up.

``irq_done`` is ``DONE`` and ``IRQ_ENABLE``, registered on ``axi_clk``.

AXI4-Lite behaviour
-------------------

The slave handles one transfer at a time. Its ready outputs are registered:

* It raises ``s_axi_awready`` and ``s_axi_wready`` together, for one cycle,
  after it has seen ``s_axi_awvalid`` and ``s_axi_wvalid`` both high. A write
  address is therefore never taken without its data.
* It raises ``s_axi_arready`` for one cycle after it has seen
  ``s_axi_arvalid``, when no write has both ``s_axi_awvalid`` and
  ``s_axi_wvalid`` high.
* When a write and a read are both presented on the same edge, the write is
  taken first.
* The response (``BVALID`` or ``RVALID``) follows some cycles later and is
  held until the master takes it. The next address is taken only after
  that.

The response follows within 4 ``clk`` cycles of the address handshake (6 in
the speed grade), a table read within 8.

Responses:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Case
     - Response
     - Read data
   * - Register or table access
     - OKAY
     - the register
   * - Address not in the map
     - SLVERR
     - 0
   * - Write to the table (0x100 to 0x2FF)
     - SLVERR
     - none
   * - Table read while ``BUSY`` is 1
     - SLVERR
     - 0
   * - Transfer taken but not answered when the core domain's reset
       begins (clk edge 2 above), including one taken just after it
     - SLVERR
     - 0

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - AXI read of the table while the block writes it
     - Not possible: the table is written only while ``BUSY`` is 1, when a
       table read gets SLVERR.
   * - Write and read presented on the same edge
     - The write is taken first, then the read, which sees the written value.
   * - ``START`` while ``BUSY``
     - Ignored, OKAY.
   * - ``ARM``, ``THRESHOLD`` or ``SUBFRAME_TAGS`` written while ``BUSY``
     - Ignored, OKAY.
   * - Write of 1 to ``DONE`` on the cycle the block sets it
     - The set wins, and ``DONE`` stays 1.
   * - ``ARM`` written on the cycle buffer *b* completes
     - ``ARM`` *b* reads 0 and the buffer keeps its subframe. The other bits
       take the written value.
   * - RE transferred while ``BUSY`` is 1
     - Accepted and followed, not written (capture rule 6).
   * - RE error on the cycle ``RE_ERRORS`` is written
     - The clear wins, and the error is not counted.

Final revision
--------------

The final revision, ``ncm_sinr``, fills ``CAND_POWER[i]`` bits [15:8] with
the candidate's NRS SINR in 1 dB steps, and ``INFO`` bit 16 (``SINR``)
reads 1, where the base revision reads 0. Nothing else at the ports or
registers changes, and every other field keeps the arithmetic above.

NRS SINR
~~~~~~~~

The SINR is measured on the same eight NRS pairs and in the same read pass
as ``corr``. Each pair's channel estimate is the mean of its two descrambled
elements, ``(h_a + h_b) / 2``; rebuilding both elements from it leaves the
residuals ``+-(h_a - h_b) / 2``, whose power over the pair is
``|h_a - h_b|^2 / 2``. The block therefore forms, for each pair,

* ``e_i = h_a_i - h_b_i`` and ``e_q = h_a_q - h_b_q`` (19 bits each),

and accumulates ``resid`` = sum of ``e_i^2 + e_q^2`` over the eight pairs
(unsigned, 39 bits, no overflow). The noise of one element is
``n * conj(s)`` with ``|s|^2 = 2``, so ``e`` carries four times the noise
power of one received RE, and

* ``NOISE_lin = resid >> 5``, the mean noise and interference power of one
  NRS RE, on the same scale as ``RSRP_lin``.

The field is ``SINR`` (8 bits, two's complement, dB):

* ``SINR = -128`` when ``RSRP_lin`` is 0 (no usable NRS power),
* otherwise ``SINR = 127`` when ``NOISE_lin`` is 0 (a residual below 32,
  such as a noiseless case),
* otherwise, with ``s = D(RSRP_lin) - D(NOISE_lin)`` in half decibels,
  ``SINR = (s + 1) >> 1`` (arithmetic shift: halves round up), clamped to
  -128 to 127. ``RSRP_lin`` is below 2^33 and ``NOISE_lin`` below 2^34, so
  ``D`` is at most 198 and 204 for them, the code lies between -102 and 99,
  and the clamp is never reached.

Every candidate in the table is measured, so every entry below
``CAND_COUNT`` carries a SINR; entries at *i* >= ``CAND_COUNT`` read 0, as
in the base revision. An interfering cell's NRS on the same subcarriers is
descrambled with the wrong sequence, differs between the two slots, and so
counts as interference in ``NOISE_lin``.

Against ``10*log10(RSRP_lin / NOISE_lin)`` the code errs by at most 1.5 dB:
each ``D`` lies within -1.25 and +0.75 half decibels of ``20*log10``, which
gives at most 1 dB on the difference, and the rounding to whole decibels adds
0.5 dB. Over all values in range the error in fact lies between -0.82 dB
and +1.32 dB. Against a cell's true SINR the estimate itself dominates: the
eight pairs give sixteen real noise samples, so even at high SINR the code
has a standard deviation of about 1.6 dB, and it reads about 0.5 dB high on
average, 0.28 dB because the logarithm of a noise power averaged over sixteen
samples falls short of the logarithm of its mean, and 0.25 dB from rounding
halves up. Over 4,000 draws per row of one cell in white noise, with any
identity and timing offsets up to 4.7 us, the model measured the following;
the errors leave out the draws that give -128.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 24 24

   * - True SINR
     - Mean error
     - Standard deviation
     - Lowest and highest error
     - Draws giving -128
   * - 0 dB
     - +0.15 dB
     - 3.3 dB
     - -28 and +10 dB
     - 23 (0.6%)
   * - 5 dB
     - +0.43 dB
     - 2.1 dB
     - -9 and +9 dB
     - 0
   * - 10 dB
     - +0.55 dB
     - 1.8 dB
     - -5 and +8 dB
     - 0
   * - 20 dB
     - +0.55 dB
     - 1.6 dB
     - -4 and +8 dB
     - 0

A second cell of the same power on the same NRS subcarriers, with noise
30 dB down, reads -0.11 dB on average against the true 0 dB, with 90% of
draws between -6 and +5 dB, the worst at -26 and +33 dB, and 0.75% at -128.
Its descrambled NRS differ between the two slots only in some pairs, so in
rare draws it leaves almost no residual; without noise the code can then
read 127.

Two effects read as noise by design, since the residual is what changes
between the two slots of a pair: a frequency offset ``f`` between the cell
and the demodulator turns each pair by ``phi = 2*pi*f*0.5 ms``, which caps the
code near ``10*log10(cos(phi) / (2*sin(phi/2)^2))`` (about 33 dB at 10 Hz,
20 dB at 50 Hz and 14 dB at 90 Hz); and ``NOISE_lin`` is truncated to whole
units, so with ``NOISE_lin`` below about 4 the code reads up to 3 dB above
``10*log10(32*RSRP_lin / resid)``.

Metal revision
--------------

The first metal revision, ``ncm_sinr_m1``, clamps the SINR field of
``CAND_POWER[i]`` to -23 to +40 dB, the range of the LTE RS-SINR report, so
that you need no range check before mapping it to that report. The code is
formed as in the final revision (NRS SINR) and then limited. Nothing else at
the ports or registers changes.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Final revision's code
     - Meaning
     - ``ncm_sinr_m1`` reads
   * - -128
     - no usable NRS power (``RSRP_lin`` is 0)
     - -128
   * - -102 to -24
     - measured SINR
     - -23
   * - -23 to +40
     - measured SINR
     - the same code
   * - +41 to +99
     - measured SINR
     - +40
   * - +127
     - no measurable noise (``NOISE_lin`` is 0)
     - +40

A noiseless cell therefore reads +40, and -128 keeps its meaning. The clamp
acts on the SINR byte alone. ``CAND_ID[i]`` and ``CAND_PEAK[i]`` read exactly
as in the final revision, also where their bits [15:8] lie outside -23 to
+40, and so do the RSRP and RSRQ bytes. Entries at *i* >= ``CAND_COUNT``
still read 0 in every word.

The field saves you the range check, not the mapping. The RS-SINR report
has 0.5 dB steps and a code of its own for a SINR below -23 dB, while the
field has 1 dB steps, and its -23 stands for -23 dB and every lower value,
as +40 does for +40 dB and above. You still map each code onto the report's
steps, and choose whether -23 reports as the lowest step or as below -23 dB.
A -128 has no counterpart in the report and means that the cell gave no
measurement.

``INFO`` reads as in the final revision, with bit 16 at 1, and no register
tells ``ncm_sinr_m1`` from ``ncm_sinr``. The revision changes metal and vias
only, and only around the SINR register's inputs, so ``INFO`` could change
only through a second metal change in the register read path, outside the
clamp. None is needed, because the clamped range lies inside the final
revision's, so software that clamps the field itself reads both revisions
alike.

Speed grade
-----------

The speed grade ``ncm_sinr_184`` runs ``clk`` at 184.32 MHz (5.425 ns) and
``axi_clk`` at half of it. Every result, register value and response code
reads as in the low-power revision ``ncm_sinr_lp``, and so as in the metal
revision. The grade's longer pipelines move when things happen, by the
amounts below, and nothing else. ``INFO`` reads as in the final revision,
so software that needs to know the grade reads the chip's own
identification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Speed grade, against ``ncm_sinr_lp``
   * - ``OCCASION_CYCLES``
     - 38,278 + 29 x ``CAND_COUNT`` for an occasion that ran, one more when
       identity 503 is detected. That is 508 + 3 x ``CAND_COUNT`` more, because
       each of the 126 search rounds takes 4 more cycles, the occasion's end
       4 more and each measured candidate 3 more. An occasion that ends at
       once reads as before
   * - ``DONE``, ``irq_done``
     - set 508 + 3 x ``CAND_COUNT`` ``clk`` cycles later after ``BUSY`` is
       set, plus the move of ``BUSY`` below
   * - ``BUSY``
     - set one ``clk`` cycle later after the ``START`` write's handshake,
       since the request is decoded from the core's registers in the cycle
       after it is taken (from the design; the comparison test checks the
       order of events, not this latency)
   * - register access
     - answered within 6 ``clk`` cycles of the address handshake (4 in the
       other revisions); a table read within 8, as before

An occasion therefore takes at most 39,207 cycles, 212.7 us at 5.425 ns,
against 38,603 cycles and 251.3 us for ``ncm_sinr_lp`` at 6.51 ns.
