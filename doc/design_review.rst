Design review
=============

The plan was reviewed before design work by engineers who had no part in it,
with only the requirements and the plan in hand. Each finding below has a
failing case that they worked through, and the fix that the plan and the
interface specification now carry. A second review of the plan added R1 to
R4. The last column names the testbench run (``+test=NAME``) or the flow run
that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - ``rst_n`` falls while a read address is being taken. The AXI side
       learns of the core reset only through a synchronizer, keeps
       ``arready`` high, and the accepted read never gets a response.
     - serious
     - The AXI side samples the core's reset state every cycle, keeps its
       readies low while the core is in reset, and answers every accepted
       transfer with SLVERR.
     - ``core_reset``
   * - DR2
     - Identity 42 replaces identity 17 in a table slot while 17 is being
       measured, and 17's RSRP lands in 42's entry. Serial Gold generation
       needs about 58,000 cycles for 32 candidates.
     - serious
     - The table is measured only after the search has ended. The Gold
       bits come from a jump-ahead on ``c_init`` (four parities).
     - ``workload``
   * - DR3
     - With the serving cell and one neighbor, the 30 strongest noise peaks
       fill the table. A start before capture fills it from stale data.
     - serious
     - Detection threshold against the product energy, a valid-entry count,
       lower identity first on ties, capture complete flags and an error
       status, lowest RSRQ code when RSSI is 0.
     - ``no_cell``, ``one_cell``, ``workload``, ``ties``, ``registers``
   * - DR4
     - A neighbor 4 us late turns its NRS by 0.377 rad per subcarrier, and a
       coherent sum across subcarriers reads 8.9 dB low.
     - serious
     - Each NRS pair is combined along time on its own subcarrier, and
       powers are added across subcarriers. The pair product removes the
       noise bias.
     - ``offsets``, and the case generator's 1.5 dB check
   * - DR5
     - Four lane macros and three capture buffers in the north row take
       4,388 um against a core of about 4,330 um.
     - serious
     - Two capture buffers in the north row, the third in the center column
       beside the estimator.
     - floorplan check in CI
   * - DR6
     - The center column holds a third of the cells in 30% of the free area,
       84 to 95% dense once the SINR drop is added.
     - serious
     - The center column is held no denser than the wings at base, and the
       averager and sequencer control move to the band ends if needed.
     - floorplan check in CI (density by region)
   * - DR7
     - Subcarrier tag 13 in symbol 3 writes word 49 and corrupts every
       correlation. A subframe arriving during an occasion overwrites a
       buffer that is being read.
     - moderate
     - REs with a tag out of range or out of order are dropped and counted,
       and capture is frozen while ``BUSY`` is 1.
     - ``bad_tags``, ``late_re``
   * - DR8
     - A one-cycle core pulse launched between two ``axi_clk`` edges is never
       seen on the AXI side, and a divider restarted by ``rst_n`` comes back
       on either phase.
     - moderate
     - The crossing is a toggle handshake with held data, which works on
       either phase. Both clocks are timed together.
     - ``core_reset`` (release on both phases)
   * - DR9
     - The load of a candidate takes about 140 cycles, longer than pass 4,
       so starting pass 1 when pass 4 ends finds only 78 of 132 points
       loaded.
     - moderate
     - Pass 1 starts when the load has finished, and a round is the load
       plus three passes.
     - ``workload`` (``occasion_cycles``)
   * - DR10
     - At ``LANES`` = 5, round 100 gives lane 4 identity 504, whose
       scrambling wraps, so cell 0 can appear twice.
     - moderate
     - Identities of 504 and above give no result, and the occasion bound
       follows ``LANES``.
     - ``workload`` built at ``LANES`` = 5 in CI
   * - DR11
     - The customer's link has no symbol tag, and a ``re_symbol`` pin tied
       low would put every RE in words 0 to 11.
     - moderate
     - No symbol pin. The capture unit counts symbols from the subcarrier
       tag and the subframe tag, and the link must deliver in order.
     - ``bad_tags``, ``one_cell``
   * - DR12
     - Keep-outs along 14,600 um of macro pin edges take 0.3 to 0.6 mm2 that
       the 59% counts as free, and a count before scan insertion misses
       13% of the area.
     - moderate
     - The 59% is taken on the scan-inserted netlist, pin edges get soft
       blockages, and the outline's derivation states the halo area.
     - utilization script in CI
   * - R1
     - A neighbor 2 us late turns its phase by 0.03 cycle per subcarrier,
       and the turn restarts in every symbol. Over the 132 elements in
       order, its spectrum has lines only every 21.3 bins, so the peak stays
       at bin 0 and no timing is reported.
     - serious
     - The 11 products of each subcarrier are summed first, and the 12 sums
       go into the FFT (0.26 us a bin). The peak is normalized by the energy
       of all 132 products.
     - ``offsets`` (timing codes), model self-test
   * - R2
     - ``rst_n`` falls 2 ns before an ``axi_clk`` edge while ``arready`` is
       high. An asynchronous reset clears the AXI side's record of the read,
       but the master still samples ``arready`` high, and the bus hangs.
     - serious
     - Both domains enter reset on clock edges. The AXI side sees the core
       reset as a registered signal, and answers every transfer that it has
       taken with SLVERR.
     - ``core_reset``
   * - R3
     - An occasion ends 0.2 ms into the subframe that buffer 1 captures.
       Capture resumes in mid-subframe and marks a mixed buffer complete.
     - moderate
     - A subframe is written only if it started while no occasion was
       running. ``COMPLETE`` is cleared on the first write and set after 168
       in-order REs.
     - ``late_re``
   * - R4
     - A write address is taken, and ``rst_n`` falls before its data. A
       SLVERR now would precede the data handshake, and waiting hangs the
       bus during the reset.
     - moderate
     - Write address and data are taken only together, in one cycle.
     - ``core_reset``, ``registers``

Review of the final revision
----------------------------

The SINR change (doc/plan.rst, Final revision) was reviewed in the same way
before its RTL was built, by an engineer who had no part in it, with only
the requirements and the change's plan and interface text in hand. The
reviewer worked the cases below with small computations of the interface's
arithmetic; the claims that held (the noise on the scale of ``RSRP_lin``,
the residual identity, the accumulator widths, the code's range and error
bound, a candidate replaced while measured, the occasion time) are not
listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The base column is already denser than the wings (0.647 against
       0.632), and 8,000 more cells in it would bring it to 0.75 to 0.79,
       while the floorplan is frozen before the final revision is placed.
     - serious
     - Global placement holds the column below the wings by a partial
       blockage that is lifted before detailed placement; the floorplan
       check holds the column no denser than the wings in both revisions.
       The change came out at 3,712 cells at release 1.0 and 3,921 at release
       1.3 (sign-off's count).
     - runs R06 and F01, ``check-floorplan`` and ``final-check-floorplan``
   * - S2
     - Both parts of an NRS word at -32768 give ``h_i`` = +65536 and
       ``e_i`` = +131072, which do not fit the stated 17 and 18 bits;
       wrapped, pure noise reads as a noiseless cell.
     - minor
     - The interface states 18 and 19 bits. The block forms neither value:
       it multiplies the raw words and takes ``E - corr``, which are exact
       at full scale.
     - model self-test (the identity on words at -32768), ``sinr_full_scale``
   * - S3
     - Cell 305 at the same power as the measured cell 455, on the same
       NRS subcarriers, no noise: the code reads 11 to 13 dB against a true
       0 dB, since part of the interferer is the same in both slots.
     - minor
     - Stated in the interface with the model's figures (mean -0.11 dB,
       90% of draws from -6 to +5 dB); eight pairs allow no cheaper fix.
     - model self-test, ``sinr_cells``
   * - S4
     - A noiseless cell 90 Hz off the demodulator reads 14 dB, because the
       pair turns between the slots.
     - minor
     - The ceiling for a frequency offset is stated in the interface.
     - not tested: the cases carry no frequency offset
   * - S5
     - ``RSRP_lin`` = 100 and a residual of 63 read 20 dB against 17.06 dB:
       ``NOISE_lin`` is truncated to whole units.
     - minor
     - Stated in the interface (up to 3 dB with ``NOISE_lin`` below about
       4); the code stays within 1.5 dB of ``10*log10(RSRP_lin / NOISE_lin)``.
     - model self-test (whole range)
   * - S6
     - At 10 dB SNR one occasion gives codes from 8 to 14 dB, so a test of
       each case against its true SINR within 1.5 dB fails on 40% of
       occasions.
     - minor
     - The 1.5 dB bound is checked against ``10*log10(RSRP_lin / NOISE_lin)``
       of the same case, and the true SINR only as a mean over 4,000 draws
       with the spread stated.
     - model self-test
   * - S7
     - Software cannot tell the revisions apart: a 0 dB SINR reads like the
       base revision's reserved byte.
     - minor
     - ``INFO`` bit 16 reads 1 in the final revision and 0 in the base.
     - final bench, every run (``INFO`` check)
   * - S8
     - The base schedule speaks of a second pass over the NRS, and the
       change of none.
     - minor
     - The schedule now states that the SINR adds no cycle.
     - ``workload`` on the final revision (38,606 cycles)

Review of the metal revision
----------------------------

The plan for spare cells and the metal revision ``ncm_sinr_m1`` was
reviewed against the released design, and five findings were taken into
the plan. The ECO stage's report and the metal revision's sign-off cover
L1, L3 and L4, the clamp cases cover L2, and the scan and floorplan checks
of the final revision with spares cover L5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - L1
     - No record gives the slack of a SINR path, and every place for the
       clamp (averager, table word, register read) is a single 6.51 ns
       ``clk`` cycle, where 25 to 30 minimum spare gates in several
       clusters may not fit.
     - The routed slow-corner setup and fast-corner hold of the chosen
       register pair, with its nearest spares, are reported before the
       patch is written, and the RTL clamp sits between the same two
       registers as the layout change.
     - run M01 (slack and nearest spares before the change), the metal
       revision's ``rtl`` and ``equiv`` checks
   * - L2
     - Bits [15:8] of the table's even word hold identity, frame position
       and timing. A clamp on the table data or the read path turns
       identity 10 with timing +8 into timing +5, and timing -8 into
       identity 266.
     - The clamp acts on the averager's SINR register input alone
       (``ncm_averager_clamp``).
     - ``clamp_low`` and ``clamp_high`` in ``+test=sinr``, ``make
       m1-clamp-tests``
   * - L3
     - A metal-only change can neither resize nor add cells, the final
       revision has +0.045 ns of hold at the fast corner, and the routed
       repair trims the ``axi_clk`` tree by resizing. The router also moves
       neighbouring wires and clock trunks.
     - Only the ECO nets are routed, with every other net held, and their
       wiring is spliced into the database. The routed repair step is left
       out, and each cluster holds a delay cell.
     - run M01 (33 nets rerouted, hold and clock balance before and after
       at each corner), the ``frozen`` check's ``nets_rerouted`` and
       ``base_layers``
   * - L4
     - An ECO net into a minimum spare input can break an antenna ratio,
       and the diode that repair then inserts is an added cell, which fails
       the base-layer check.
     - Each cluster holds an unconnected antenna diode that the change can
       connect in metal.
     - the router's antenna check in ``make m1-flow`` and the metal
       revision's ``antenna`` check (no diode was needed in M01)
   * - L5
     - Spare scan flip-flops on no chain fail the scan check, and a spare
       flip-flop kept through repair stops the clock-tree builder.
     - The spare flip-flops are the one exception to full scan, excluded
       by name from the scan and floorplan checks, with their clock pins
       tied and left free. The spare gates are kept.
     - ``make final-spares-test`` and ``make final-scan-test`` (run F05)

Lesser points were also raised. Equivalence against a new
synthesis can be undecided on logic outside the clamp, so the comparison
netlist is the final revision's netlist with the new cone. The noiseless
code +127 becomes +40, and the RS-SINR report has 0.5 dB steps and its own
code below -23 dB, so the clamp saves the protocol processor a range check
but not its mapping. The interface specification (Metal revision) states
the last two, and the model self-test and ``clamp_high`` check the +40. The
comparison netlist is the ECO stage's, and the metal revision's sign-off
compares it.
