P01 power breakdown of the metal revision
=========================================

The metal revision's 1.1 layout (SHA-1 of ``6_final.def`` 9d7981d5, runs
M01 and M02) draws 211.47 mW at the slow corner (1.08 V, 125 C) over the
bench's workload run of 272,617 ns, in a sign-off run of the power check
alone (``signoff run signoff/ncm_sinr_m1.toml --only power``). P01 splits
that figure by group and by unit, and counts the macros' accesses in a
simulation of the same run, as the base for a low-power revision.

Run
---

At commit 473ad9a, with the sign-off folder of that power run as
``POWER_DIR`` and the layout's routed netlist as ``POWER_NETLIST``:

* ``make power-breakdown REVISION=ncm_sinr_m1`` read the sign-off's
  per-instance power table (317,997 rows with fill and diodes), the routed
  netlist, the register pins' activity and the slow-corner Liberty, in
  23 s. It checks that the netlist's ``6_final.def`` is the layout the run
  read and that the rows, the groups and the units each add up to the
  report's 211.472 mW within 0.1%.
* ``make macro-accesses REVISION=ncm_sinr_m1`` ran the bench's workload
  test on the metal revision's RTL in the simulator (3 s), with a monitor
  bound to each SRAM wrapper (``tests/power/``), and priced the counts
  with the macros' slow-corner Liberty.
* ``make power-faults`` ran both scripts on copies of the run with a
  garbled row, a missing table, a total 0.2% high, another layout's
  checksum, a dropped row, a cut access log, a run of another length and
  wrong clock edge counts. Each failed with its message, and the run as
  it is passed.

Power by group
--------------

.. list-table:: Groups (mW, slow corner)
   :header-rows: 1
   :widths: 34 12 12 12 12 10

   * - Group
     - Cells
     - Internal
     - Switching
     - Power
     - Share
   * - Clock tree (buffers, inverters, clock gates, AXI root chain)
     - 2,933
     - 9.116
     - 22.162
     - 31.278
     - 14.8%
   * - Register clock pins (estimate, see below)
     - 17,423
     - 71.482
     - 0
     - 71.482
     - 33.8%
   * - Other register power
     - 17,423
     - 20.504
     - 4.812
     - 25.316
     - 12.0%
   * - Logic (synthesized gates and repair buffers)
     - 137,055
     - 8.684
     - 19.951
     - 28.635
     - 13.5%
   * - Macros
     - 20
     - 54.567
     - 0.053
     - 54.620
     - 25.8%
   * - Fill, diodes, ties and unused spares
     - 160,566
     - 0
     - 0
     - 0.000
     - 0.0%
   * - Leakage, all cells
     - 317,997
     -
     -
     - 0.140
     - 0.1%
   * - Total
     -
     - 164.353
     - 46.979
     - 211.472
     - 100%

The clock tree is every buffer, inverter and clock gate that the netlist
reaches from ``clk`` and ``axi_clk``. Of its 31.278 mW, the ``clk`` tree's
2,862 buffers and inverters take 30.890 mW, the ``axi_clk`` tree's 39 take
0.279 mW, the 24 clock gates 0.086 mW and the eight cells of the AXI root
chain 0.023 mW. Its switching power includes the charge of the registers'
clock pins, which the timer books on the driving buffer.

Register clock pins
-------------------

The table gives a register's internal power as one figure. Its clock-pin
share was rebuilt as the timer computes it: each register's clock-pin
toggle rate from the sign-off's activity (a gated register's rate is its
gate's output rate, which equals the clock rate times the enable's duty
for all 24 gates) times the Liberty's clock-pin tables, read at 0.1 ns.
Each conditional table is weighted by the probability of its condition
from the pins' duties taken as independent, and the table without a
condition is added on top. The 933 registers whose data, scan data and
reset never move have their clock pin as their only internal power, and
they set the scale of the tables (x 1.0154, 1.0094 to 1.0235 among them).
The ``sdfrbpq_2`` registers and the scan lock-up latch take that scale.
On 2,108 registers whose other pins move at under a thousandth of their
clock, the table's internal power lies between 0.9815 and 1.0170 times the
estimate (median 1.0007), so the estimate holds within 1.9%, or
+-1.3 mW on the 71.5 mW. An estimate above a register's internal power
is cut to it, which took 0.007 mW from 1,196 registers.

A register with static data thus costs the timer twice the Liberty's
clock-pin energy per edge. If the table without a condition applies only
to the states that no condition covers, as Liberty's state-dependent
tables are usually read, the same clock pins draw 42.2 mW, and the
sign-off's figure carries about 29 mW more than the tables state. The
data pins have the same pair of tables, and that share was not measured.

Power by unit
-------------

Registers, macros and clock gates keep their hierarchical names and go to
their unit by name. The clock tree stands apart. Each unnamed cell goes to
the units that its nets reach forward through other unnamed cells up to
the first named cell or output port. Where that is more than one unit or
none, it goes to the unit that it reaches backward, when that is one. A
lane's control holds its sequencing, identity, twiddle index, read
pipeline and result registers and its threshold compare. Register clock
pins sit in each unit's row, and the clock rate is the mean over the
unit's registers against ``clk``.

.. list-table:: Units (mW, slow corner)
   :header-rows: 1
   :widths: 22 9 8 10 10 11 10 9 11

   * - Unit
     - Registers
     - Clock rate
     - Clock pins
     - Other register
     - Logic or tree
     - Macros
     - Leakage
     - Total
   * - capture
     - 229
     - 100%
     - 1.154
     - 0.103
     - 0.020
     - 0.578
     - 0.003
     - 1.858
   * - distribution
     - 304
     - 100%
     - 1.417
     - 0.401
     - 0.015
     - 0.000
     - 0.001
     - 1.833
   * - lane 0 strip
     - 920
     - 90%
     - 3.541
     - 1.848
     - 1.406
     - 0.000
     - 0.006
     - 6.801
   * - lane 0 butterfly
     - 1,312
     - 90%
     - 5.112
     - 2.728
     - 3.620
     - 0.000
     - 0.012
     - 11.473
   * - lane 0 peak search
     - 448
     - 90%
     - 1.913
     - 0.561
     - 0.643
     - 0.000
     - 0.003
     - 3.120
   * - lane 0 buffers
     - 208
     - 100%
     - 0.901
     - 0.373
     - 0.753
     - 13.531
     - 0.003
     - 15.561
   * - lane 0 control
     - 587
     - 90%
     - 2.242
     - 0.637
     - 0.647
     - 0.000
     - 0.003
     - 3.529
   * - lane 1 strip
     - 920
     - 90%
     - 3.541
     - 1.859
     - 1.355
     - 0.000
     - 0.006
     - 6.761
   * - lane 1 butterfly
     - 1,312
     - 90%
     - 5.107
     - 2.797
     - 3.689
     - 0.000
     - 0.012
     - 11.605
   * - lane 1 peak search
     - 448
     - 90%
     - 1.913
     - 0.542
     - 0.629
     - 0.000
     - 0.003
     - 3.087
   * - lane 1 buffers
     - 208
     - 100%
     - 0.906
     - 0.360
     - 0.736
     - 13.518
     - 0.003
     - 15.522
   * - lane 1 control
     - 587
     - 90%
     - 2.239
     - 0.653
     - 0.668
     - 0.000
     - 0.003
     - 3.562
   * - lane 2 strip
     - 920
     - 90%
     - 3.541
     - 1.878
     - 1.354
     - 0.000
     - 0.006
     - 6.779
   * - lane 2 butterfly
     - 1,312
     - 90%
     - 5.108
     - 2.768
     - 3.684
     - 0.000
     - 0.012
     - 11.573
   * - lane 2 peak search
     - 448
     - 90%
     - 1.913
     - 0.555
     - 0.656
     - 0.000
     - 0.003
     - 3.126
   * - lane 2 buffers
     - 208
     - 100%
     - 0.900
     - 0.362
     - 0.757
     - 13.521
     - 0.003
     - 15.543
   * - lane 2 control
     - 587
     - 90%
     - 2.240
     - 0.649
     - 0.659
     - 0.000
     - 0.003
     - 3.551
   * - lane 3 strip
     - 920
     - 90%
     - 3.541
     - 1.889
     - 1.366
     - 0.000
     - 0.006
     - 6.803
   * - lane 3 butterfly
     - 1,312
     - 90%
     - 5.105
     - 2.689
     - 3.592
     - 0.000
     - 0.012
     - 11.397
   * - lane 3 peak search
     - 448
     - 90%
     - 1.913
     - 0.556
     - 0.627
     - 0.000
     - 0.003
     - 3.099
   * - lane 3 buffers
     - 208
     - 100%
     - 0.906
     - 0.380
     - 0.719
     - 13.471
     - 0.003
     - 15.479
   * - lane 3 control
     - 587
     - 90%
     - 2.240
     - 0.643
     - 0.621
     - 0.000
     - 0.003
     - 3.507
   * - estimator
     - 141
     - 100%
     - 0.724
     - 0.006
     - 0.003
     - 0.000
     - 0.001
     - 0.734
   * - averager
     - 931
     - 100%
     - 4.774
     - 0.031
     - 0.038
     - 0.000
     - 0.008
     - 4.851
   * - sequencer
     - 1,914
     - 98%
     - 8.574
     - 0.047
     - 0.032
     - 0.002
     - 0.012
     - 8.667
   * - reset synchronizers
     - 4
     - 75%
     - 0.016
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.017
   * - clock tree
     - none
     - n/a
     - 0.000
     - 0.000
     - 31.278
     - 0.000
     - 0.006
     - 31.283
   * - not attributed
     - none
     - n/a
     - 0.000
     - 0.000
     - 0.348
     - 0.000
     - 0.003
     - 0.350

The four lanes draw 161.9 mW of the 211.5 (40.3 to 40.6 mW each). Over
the four, the buffers take 62.1 mW (54.0 of it in the macros), the
butterflies 46.0, the strips 27.1, the control 14.1 and the peak searches
12.4 mW. Names gave 151.5 mW, the clock tree 31.3, forward reach 27.2 mW
(132,528 cells) and backward reach 1.1 mW (1,781 cells). Not attributed
are 0.349 mW in 2,748 cells that reach several units both ways, mostly
each lane's selection of the read words behind its buffers' read
registers, which starts from the buffers and the lane's control, and
0.001 mW in fill, diodes and unused spares.

Macro accesses
--------------

The monitors count at each ``clk`` edge whether the wrapper's enable and
write make a read or a write, and the toggles that the data, address and
write pins made in the cycle that the edge ends. Their 404,976 accesses
equal the macro clock edges of the sign-off's gate-level run, and their
11,613,517 data toggles are within 0.01% of its 11,614,207, so the two
runs are the same. The Liberty's clock-pin energies are 32.964 pJ a read
and 41.595 pJ a write for the 64x64 macro, and 21.951 and 28.008 pJ for
the 256x32. The pin toggles are priced by the table of the enable's state
in their cycle. The timer's columns rebuild its figure from its activity
with each condition weighted by its mean probability, which gives its
54.567 mW of macro internal power exactly.

.. list-table:: Macros over the workload run (mW, slow corner)
   :header-rows: 1
   :widths: 20 5 10 10 9 9 9 9 9 10

   * - Macros
     - n
     - Reads
     - Writes
     - Accesses
     - Pins
     - Counted
     - Timer, clock
     - Timer, pins
     - Timer figure
   * - Lane buffers, pair A
     - 8
     - 129,024
     - 129,024
     - 35.287
     - 19.429
     - 54.716
     - 21.836
     - 16.691
     - 38.560
   * - Lane buffers, pair B
     - 8
     - 64,512
     - 64,512
     - 17.644
     - 12.778
     - 30.422
     - 5.680
     - 9.784
     - 15.486
   * - Result table
     - 1
     - 96
     - 64
     - 0.021
     - 0.004
     - 0.026
     - 0.000
     - 0.001
     - 0.002
   * - All 64x64
     - 17
     - 193,632
     - 193,600
     - 52.952
     - 32.212
     - 85.164
     - 27.516
     - 26.477
     - 54.048
   * - Capture buffers, all 256x32
     - 3
     - 17,240
     - 504
     - 1.440
     - 0.019
     - 1.459
     - 0.555
     - 0.019
     - 0.580
   * - Total
     - 20
     - 210,872
     - 194,104
     - 54.392
     - 32.230
     - 86.623
     - 28.071
     - 26.496
     - 54.628

The timer weights each access energy by the product of the enable's,
write's and read's mean probabilities, not by the state at each edge, and
books 28.1 mW where the counted accesses cost 54.4 mW. With the pins, the
macros draw 86.6 mW against the timer's 54.6 mW, 1.59 times its figure.

Data pins of the lane buffers
-----------------------------

The Liberty prices an ``A_DIN`` toggle of the 64x64 macro at 0.7053 pJ
rising and 1.2447 pJ falling while ``A_MEN`` is high (0.975 pJ on
average), and at 0.1787 and 0.0615 pJ while it is low (0.120 pJ). About
1 pJ a toggle therefore holds in read and write cycles, and an idle
toggle costs an eighth of that. The 256x32 macro's data pins cost 0.094
and 0.030 pJ in either state.

.. list-table:: ``A_DIN`` of the 16 lane macros
   :header-rows: 1
   :widths: 40 30 30

   * - Cycles
     - Toggles
     - Power (mW)
   * - Write
     - 3,851,726
     - 13.802
   * - Read
     - 4,657,977
     - 16.632
   * - Idle
     - 3,021,811
     - 1.331
   * - All, as now
     - 11,531,514
     - 31.765
   * - All, held at zero outside writes
     - 3,905,450
     - 13.825

The 7,679,788 toggles outside writes cost 17.96 mW, not the 28.2 mW that
1 pJ each would give. Holding ``A_DIN`` at zero outside writes saves
17.94 mW of counted power. The timer books 25.97 mW on these pins now and
would book about 17.2 mW less, in proportion to the toggles.

What was not measured
---------------------

The activity comes from a simulation without cell delays, so glitch
power is left out of every figure. The clock tree's power is not spread
over the units it feeds. The doubled tables of the registers' data pins
were not priced. The clock-pin tables were read at one slew and scaled,
not at each pin's own slew. A data toggle is priced by the enable of the
cycle in which it settles, while in the layout a toggle near the edge may
meet the enable of the cycle before. The macros' leakage is the timer's.
Only the slow corner was read. The fault runs need a sign-off power
folder and are not part of CI.

Findings
--------

The register clock pins are the largest group. The lanes' registers behind
the lane clock gates see 90% of the clock edges over the run, and the
averager's 931 and the sequencer's 1,914 registers run on ungated clocks
at 4.8 and 8.6 mW of
clock pins while their data moves little (0.03 and 0.05 mW of other
register power). The macros are under-weighted by the timer by 32.0 mW,
and the register clock pins are over-weighted by about 29 mW if Liberty's
usual reading applies, so the two nearly cancel in the 211.5 mW. When you
judge a low-power change by the sign-off's figure, remember that a saved
access counts at about half its energy there and a gated register at its
full timer figure.
