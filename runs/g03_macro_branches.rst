G03: the speed grade's macro clock lead from branches of its own
================================================================

Run G03 is ``make THREADS=6 NUM_CORES=6 grade-flow`` at commit 9a0e0ef,
followed by ``make grade-clock-report`` and ``signoff run -j 4
signoff/ncm_sinr_184.toml --only slack,clocks,electrical``. The flow took
3 min 27 s from the floorplan to GDS on six threads, and the sign-off run
10 min 20 s on four.

Cause
-----

Runs G01 and G02 hung each macro's clock gate on a net higher in the
built tree. Two things went wrong.

The first was in the flow's own timing. The tree stage set a clock
latency of zero on every macro clock pin, as the released revisions set
their negative lead there, and a latency on a pin makes the timer take
that pin as ideal. The flow's repair therefore saw each macro clocked at
0 ns. It chased setup misses into ``A_DIN`` that did not exist (-2.695 ns
at the start of the tree stage's repair in G02) and saw neither the read
paths nor the hold into the table macro that sign-off found. The grade
now sets no latency on the pins, and its repair times the macro clocks as
built.

The second was the tree itself. At the slow corner the flip-flops see the
clock about 2.2 ns after the pin, so a gate needs it about 1.2 ns after
the pin. A probe of the balanced tree before any change (slow corner,
placement wires, no derates) showed that nets that early run only along
the trunk from the clock pin at the west edge to the middle of the die,
with pins up to 2 mm and more from the lane macros. The tree's nets near
a macro arrive at about 1.4 ns and later. A gate moved onto an early trunk net
gets a long unbuffered wire and slows the whole tree below that net: in
G02 one such move left flip-flops up to 3.36 ns and the ``clk`` flip-flop
skew at 1.26 ns.

Fix
---

``flow/macro_lead.tcl`` now builds a branch for each gate, after the tree
and before the spare cells: a ``sg13g2_buf_8`` beside a pin of an early
tree net, then ``sg13g2_inv_16`` stages at most 500 um apart up to the
gate. The tap is chosen by an estimate of 0.09 ns a stage, and later gates
may tap branches already built. At the slow corner an inverter stage took
0.07 to 0.09 ns, where ``sg13g2_buf_16`` stages took 0.13 ns, and a
trial with them left the two farthest gates 0.17 to 0.21 ns short of the
target lead at the tree stage. A trial with branches starting on
``sg13g2_buf_16`` directly on the tree nets, with up to ten on one net,
made the flip-flops' mean insertion 0.55 ns longer. Hence the small buffer
at the tap and at most two taps on each tree net, whose driver must be of
size 16.

Each branch is trimmed at its gate with ``sg13g2_buf_2`` stages and the
size of its last stage, three times at the tree stage (after building,
after legalisation, after the spares) and once on the routed layout.
There the layout is extracted with the nominal capacitance times 1.12,
as the clock report's slow corner is, the trim's changes are routed
incrementally, and the routed repair follows. The tree stage ends with
leads of 0.861 to 0.934 ns on placement wires, and the routed trim
reports 0.858 to 0.946 ns. Between the two, routing moved single leads
by up to 0.125 ns in an earlier trial without the routed trim.

The 20 gates got 118 cells in branches, hung from eight tap buffers on
five trunk nets (``clknet_1_0_0_clk`` to ``clknet_5_0__f_clk``).

Results
-------

Leads are the clock report's, each corner on its own extracted
parasitics, without derates. Before is the flow of commit b6f4d2c (the
G02 version of ``flow/macro_lead.tcl``) built again in this work. Its
sign-off figures are G01's, since G02 was not signed off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - before
     - G03
   * - macro lead, slow (window 0.8 to 1.0 ns)
     - -1.262 to 1.093 ns, 18 of 20 outside
     - 0.858 to 0.947 ns, mean 0.899
   * - macro lead, typical (window 0 to 1.0 ns)
     - -1.814 to 0.694 ns
     - 0.510 to 0.633 ns
   * - macro lead, fast (window 0 to 1.0 ns)
     - -2.129 to 0.467 ns
     - 0.285 to 0.454 ns
   * - ``clk`` flip-flop mean insertion, slow / typical / fast
     - 2.294 / 1.489 / 1.024 ns
     - 2.261 / 1.482 / 1.030 ns
   * - ``clk`` flip-flop skew, slow / typical / fast (limit 0.2 ns)
     - 1.261 / 0.747 / 0.496 ns
     - 0.347 / 0.257 / 0.194 ns
   * - ``clk`` less ``axi_clk`` mean insertion (limit 0.1 ns)
     - +0.034 / +0.026 / -0.005 ns
     - +0.036 / +0.047 / +0.024 ns
   * - worst setup, slow corner (sign-off)
     - -0.556 ns, 451 endpoints, all macro read data
     - +0.071 ns, a peak search square from a multiply
   * - worst macro read data setup, slow corner (971 endpoints)
     - -0.556 ns
     - +0.133 ns
   * - hold, slow / typical / fast
     - -0.796 / -0.517 / -0.363 ns, into the table macro's ``A_DIN``
     - +0.272 / +0.197 / +0.106 ns
   * - hold into the table macro's ``A_DIN``, slow / typical / fast
     - -0.796 / -0.517 / -0.363 ns
     - +0.379 / +0.221 / +0.106 ns
   * - recovery, slow corner
     - +0.626 ns
     - +0.801 ns
   * - sign-off clocks, electrical
     - PASS 16 of 16, PASS 19 of 19
     - PASS 16 of 16, PASS 19 of 19

The sign-off slack check passes 39 of 39 items. Its clocks check gives a
port skew of 0.060 ns at the slow corner (limit 0.5) and a clock slew of
101 ps at the typical corner. The worst macro pin setup is +1.067 ns (into
``A_DIN``), so the enables keep their margin under the lead. Lines of the
slow corner's clock report::

   clock: clk      flops    18002   2.063   2.261   2.409   0.347   0.161
   clock: clk      macros      20   1.342   1.391   1.489   0.147   0.090
   clock: macro lead over its read registers: min 0.858 mean 0.899 max 0.947 (20 macros)
   clock: macro lead margin 0.053 ns to the window 0.800 to 1.000
   clock: pass  20 macro clock pins lead their read registers by 0.800 to 1.000 ns

The other revisions
-------------------

Their layouts were not rebuilt. The make variables that ``flow/config.mk``
sets for ``base``, ``ncm_sinr``, ``ncm_sinr_m1`` and ``ncm_sinr_lp`` were
printed from the file at b6f4d2c and at 9a0e0ef and compared: none
differs. The grade's steps in ``flow/post_cts.tcl`` and
``flow/post_detail_route.tcl`` run only where ``NCM_MACRO_LEAD_TARGET`` is
set, which only the grade's block does, and ``flow/pre_cts.tcl`` takes the
same commands as before for a nonzero lead (0.46 and 0.38 ns). Their
stamps list these files, so their next build runs the clock tree stage
again, which is expected to give the same bytes.

Open and not run
----------------

* The clock report still fails the ``clk`` flip-flop skew at the slow and
  typical corners (0.347 and 0.257 ns against 0.2). A trial of the same
  flow with the branches left out gave 0.236 ns at the slow corner after
  routing, so the balanced tree misses this limit by itself. The branches
  made the mean insertion 0.045 ns longer and moved single flip-flops by
  -0.04 to +0.09 ns, the read registers of the lane 0 macros the most.
  Sign-off's clocks check, which bounds the port registers, passes.
* The worst logic path is +0.071 ns at the slow corner, where G01 had
  +0.308 ns. The cause was not traced.
* The routed trim steps by half a buffer stage, so leads stay up to 0.047
  ns from the target, and the margin to the window is 0.053 ns.
* The common point of a macro and its read registers now lies on the
  trunk, so sign-off's derates act on longer branches than the 0.8 ns each
  that the window's derivation allows for; the read paths still keep
  +0.133 ns.
* When no tap reaches a gate in time, the flow builds the earliest branch
  and goes on; only the clock report fails then.
* The 118 branch cells' power, the grade's full sign-off, energy, IR,
  scan, reset and equivalence tests, views and the five-revision
  ``make signoff`` were not run.
