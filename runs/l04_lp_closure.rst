L04: clock lead and routed repair of the low-power revision
===========================================================

The low-power revision's whole sign-off had not run before this record. A
``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of bcb3e60
rebuilt the base, final and metal revisions with release 1.1's checksums
and passed their own checks, then stopped at the low-power revision's clock
report, before any sign-off had started. Two causes were found and fixed,
each in the low-power revision's settings alone, so that the other three
layouts do not change.

The macros' clock lead
----------------------

The clock report failed at the slow corner on layout L02 (``6_final.def``
aff5ae87)::

   clock: macro lead over its read registers: min 0.429 mean 0.485 max 0.546 (20 macros)
   clock: FAIL  g_lane[3].u_lane.u_pair_b0.u_macro/A_CLK leads its read registers by 0.546 ns, outside 0.300 to 0.500
   clock: macro lead margin -0.046 ns to the window 0.300 to 0.500

Five macros were outside the window. The final revision's layout, asked
for the same 0.46 ns, reads 0.380 to 0.497 ns in the same run. In the
low-power revision the wrappers' read-data registers sit behind their own
clock gate, and at the slow corner they came out 0.025 ns after the mean
flip-flop, while the macros also led the flip-flops by 0.016 ns more than
in the final revision. Commit 21d737a asks the low-power revision's macros
for 0.38 ns of lead. The report then passes at all three corners:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Slow corner
     - Lead 0.46 ns (L02)
     - Lead 0.38 ns
   * - Macro lead over read registers, min / mean / max
     - 0.429 / 0.485 / 0.546 ns
     - 0.355 / 0.396 / 0.448 ns
   * - Margin to the 0.3 to 0.5 ns window
     - -0.046 ns
     - +0.052 ns
   * - ``clk`` flip-flop skew (limit 0.2 ns)
     - 0.157 ns
     - 0.188 ns
   * - ``clk`` and ``axi_clk`` mean insertion apart (limit 0.1 ns)
     - +0.035 ns
     - +0.009 ns

The ``clk`` tree came out about 0.36 ns longer, and its skew is 12 ps
inside its limit.

Setup behind weak drivers
-------------------------

With the new lead the router's extraction read +0.322 ns of setup, but the
sign-off's slack check on that layout failed by 5 ps, on a lane's control
path into the register that marks the FFT's last pass::

   fail setup/func/slow_1p08V_125C: -0.004978 ns (at least 0),
     g_lane[3].u_lane.back_state[0]$_DFF_PP0_/Q to g_lane[3].u_lane.last_pass$_DFF_PP0_/D

   Fanout   Cap      Slew     Delay      Time
        5   222.5436  1.0794   0.9667    6.3592 v _235373_/Y (sg13g2_nand2_2)
        1    77.8083  1.5203   1.2281    8.3420 ^ _253053_/Y (sg13g2_nor3_1)
                                -0.6301             library setup time

The same path was the worst on L02 too, at +0.009 ns. The repair after
routing extracts with the rules' nominal capacitance, while sign-off's slow
corner takes that capacitance times 1.12. On most paths that costs a few
tens of picoseconds (0.024 ns on the final revision), but a 1-wide NOR
driving 78 fF of wire to one pin answers with a 1.5 ns slew, which also
doubles the register's setup time. Commits a0660f5 and 0619197 let the
low-power revision's routed repair extract with every capacitance of the
rules times 1.12, and raise its hold margin from 0.07 to 0.09 ns, since
sign-off's fast corner then takes 0.79 of the capacitance that the repair
sees, against 0.88 before. The repair then saw -0.058 ns before its first
round and +0.092 ns after it, with +0.118 ns of hold.

Results
-------

Each layout's sign-off figures come from ``signoff run --record --only
design,bench,size,placement,routing,power,slack,sdc,constrained,exceptions,corners,parasitics,record``
(the second from a tree with 21d737a's content, the third with 0619197's).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - L02, lead 0.46 ns
     - Lead 0.38 ns
     - Lead 0.38 ns, repair at x1.12
   * - ``6_final.def`` SHA-1
     - aff5ae87
     - f1b42b22
     - bd787075
   * - Clock report, slow corner
     - fails
     - passes
     - passes
   * - Router's setup / hold
     - +0.178 / +0.095 ns
     - +0.322 / +0.105 ns
     - +0.092 / +0.118 ns
   * - Sign-off setup, slow
     - +0.009 ns
     - -0.005 ns
     - +0.178 ns
   * - Sign-off hold
     - +0.089 ns
     - passes
     - +0.093 ns
   * - Sign-off power
     - 172.92 mW
     - not read
     - 172.01 mW
   * - Cell area
     - 2.5026 mm2
     - not read
     - 2.5036 mm2

The third layout is the one that the release's ``make signoff`` builds
(commit 8ec7158 records its figures in ``runs/signoff.csv``).

Breakdown after the changes
---------------------------

``make power-breakdown`` on the third layout's power run, beside run P01
on the metal revision:

.. list-table:: By group (mW)
   :header-rows: 1
   :widths: 34 18 18 18

   * - Group
     - ``ncm_sinr_m1`` (P01)
     - ``ncm_sinr_lp`` (L04)
     - Change
   * - Clock tree
     - 31.28
     - 29.30
     - -1.98
   * - Register clock pins
     - 71.48
     - 54.14
     - -17.34
   * - Other register power
     - 25.32
     - 24.21
     - -1.11
   * - Logic
     - 28.64
     - 26.14
     - -2.50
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
     - 172.01
     - -39.46

By unit, the four lanes' buffers draw 42.7 mW (62.1 in P01), their peak
search 4.0 mW (12.4), the sequencer 0.90 mW (8.67) and the averager 3.93
mW (4.85). Strips, butterflies and the lanes' control are within 0.3 mW of
P01.

What did not run
----------------

The second layout's hold figure was read only as the slack check's pass,
and its power was not read. The clock tree's longer insertion delay was not
examined further than the clock report's checks.
