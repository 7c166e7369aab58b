L01 and L02: first layouts of the low-power revision
=====================================================

The low-power revision ``ncm_sinr_lp`` is the metal revision's RTL with the
clamp written in and the power changes of ``eco/lp/rtl.patch``
(doc/plan.rst, Low-power revision). Its target is the slow corner's power
over the whole workload run at most 180.0 mW, against 211.5 mW for the
metal revision (run P01).

Changes and their estimates
---------------------------

Each change was estimated from toggle and gate rates of an RTL simulation
of the workload run, priced with the clock-pin power of an idle flip-flop in
the metal revision's sign-off power run (4.49 uW at 153.6 MHz) and, for the
macro data pins, the SRAM Liberty's pin energies weighted by each macro's
enable, as the timer weights them. These are RTL estimates, not estimates
at placement with the workload's activity, which the plan asked for and
which were not made.

.. list-table::
   :header-rows: 1
   :widths: 52 16

   * - Change
     - Estimate (mW)
   * - ``A_DIN`` held at zero outside writes (toggles 11.6 M to 3.9 M)
     - 16.5
   * - Wrappers' read-data registers behind a gate opened by the delayed read enable
     - 3.2
   * - Peak search stages before the compare gated outside the last pass
     - 6.9
   * - Register groups of the candidate list, capture, estimator, averager and sequencer behind 16 gates
     - 8.6
   * - New gates and 24 new flip-flops
     - -0.3
   * - Sum
     - 34.9

Runs
----

L01 is ``make lp-flow`` at commit 0b6d333, with the final revision's spare
sites. The whole flow took 3 min 50 s at eight threads. Synthesis gives
145,862 cells (the final revision 144,324) and 3,071,068 um2 against
3,059,171 um2. The router's own extraction reads +0.274 ns of setup and
+0.060 ns of hold after routing (+0.109 ns after its hold round), against
+0.422 and +0.073 ns for the final revision's 1.1 layout, rebuilt in the
same session. ``signoff run signoff/ncm_sinr_lp.toml --only power`` on the
L01 layout (``6_final.def`` SHA-1 bb91a201) read 173.01 mW:

.. list-table:: Sign-off power figures, slow corner, whole workload run (272,617 ns in both)
   :header-rows: 1
   :widths: 34 18 18 18

   * - Figure
     - ``ncm_sinr_m1`` (P01)
     - ``ncm_sinr_lp`` (L01)
     - Change
   * - ``power_mw``
     - 211.47
     - 173.01
     - -38.46
   * - Macros
     - 54.63
     - 38.09
     - -16.54
   * - Sequential
     - 96.85
     - 78.46
     - -18.39
   * - Combinational
     - 28.71
     - 26.21
     - -2.50
   * - Clock network
     - 31.28
     - 30.26
     - -1.03
   * - Leakage
     - 0.140
     - 0.143
     - +0.003
   * - ``workload_energy_nj``
     - 57,651
     - 47,166
     - -10,485

The macro access count of the same workload (``make lp-macro-accesses``)
gives the lane buffers' data pins 13.8 mW held against 31.8 mW before,
17.9 mW saved by count against 16.5 mW in the timer's figure. The monitor
reads the wrapper's data before the hold, so the count's own total
(86.6 mW) is the metal revision's and has to be reduced by those 17.9 mW
(68.7 mW) for this revision, against the timer's 38.1 mW. Where the two
disagree on the target, the timer's figure is the one that sign-off
judges, and 180 mW is met by both readings of the changes.

L02 is ``make lp-flow`` at commit 90be22d, with the spare clusters' sites
chosen by query (doc/plan.rst, Spare cells): each cluster takes the free
box within 80 um of its target with the least placed cell area under it
and no endpoint below 0.3 ns of setup slack within 40 um. The flow repeats
exactly (``6_final.v`` 05e0041b, ``6_final.def`` aff5ae87 from two
builds). The router's extraction reads +0.178 ns of setup and +0.042 ns of
hold (+0.095 ns after the hold round), 0.096 ns of setup below L01. So this
first choice by query does not win back what the clusters cost: moving them
towards sparse, uncritical places moved the placement elsewhere by as much
as the grid did, and the worst paths of both layouts have not been read
yet. Its placed utilization is 0.629, and the floorplan check, the
spare-cell check and the identity check with the base pass on it. The
sign-off's power check on L02 (``6_final.def`` aff5ae87) reads 172.92 mW.

Breakdown after the changes
---------------------------

``make lp-power-breakdown`` on the L02 power run, beside run P01 on the
metal revision. Register clock pins are estimated as in P01.

.. list-table:: By group (mW)
   :header-rows: 1
   :widths: 34 18 18 18

   * - Group
     - ``ncm_sinr_m1`` (P01)
     - ``ncm_sinr_lp`` (L02)
     - Change
   * - Clock tree
     - 31.28
     - 30.26
     - -1.02
   * - Register clock pins
     - 71.48
     - 54.16
     - -17.32
   * - Other register power
     - 25.32
     - 24.24
     - -1.08
   * - Logic
     - 28.64
     - 26.04
     - -2.60
   * - Macros
     - 54.62
     - 38.08
     - -16.54
   * - Leakage
     - 0.14
     - 0.14
     - 0.00
   * - Total
     - 211.47
     - 172.92
     - -38.56

.. list-table:: By unit (mW)
   :header-rows: 1
   :widths: 34 18 18 18

   * - Unit
     - ``ncm_sinr_m1`` (P01)
     - ``ncm_sinr_lp`` (L02)
     - Change
   * - Four lanes' strips
     - 27.1
     - 27.2
     - +0.1
   * - Four lanes' butterflies
     - 46.0
     - 45.9
     - -0.1
   * - Four lanes' peak search
     - 12.4
     - 4.0
     - -8.4
   * - Four lanes' buffers
     - 62.1
     - 42.6
     - -19.5
   * - Four lanes' control
     - 14.1
     - 14.1
     - 0.0
   * - Capture
     - 1.86
     - 1.31
     - -0.55
   * - Distribution
     - 1.83
     - 1.86
     - +0.03
   * - Estimator
     - 0.73
     - 0.49
     - -0.24
   * - Averager
     - 4.85
     - 3.93
     - -0.92
   * - Sequencer
     - 8.67
     - 0.89
     - -7.78
   * - Clock tree
     - 31.28
     - 30.27
     - -1.01

The buffers' saving is the macro data pins (16.5 mW in the timer's
figure) and the read-data registers' clock pins. The averager's 931
registers stay on a clock at 81% of cycles and the lanes' control on one
at 90%, which are the largest clock-pin loads left outside the butterfly.

What did not run
----------------

A whole sign-off of L02 was started twice in this session beside the
extra DRC runs of the 1.1 layouts and was stopped both times to keep
memory for them. Before it stopped it had passed lock, design, size,
placement, structure, antenna, crossings, equiv and frozen. Slack at every
corner, the clock report, the scan, reset and gate-level checks, DRC, LVS
did not run on this revision.
