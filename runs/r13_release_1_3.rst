R13, F10, M04, L07 and G05: release 1.3 run
============================================

R13 (base), F10 (``ncm_sinr``), M04 (``ncm_sinr_m1``), L07
(``ncm_sinr_lp``) and G05 (``ncm_sinr_184``) are one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit 8f4fc9d, under the
project's own parent folder, on 15 cores. It is the first run of all five
revisions, and the first since the three design repairs of this release
(the FFT input's block exponent with the 30-bit peak, the AXI handshake,
and the core reset held off five ``clk`` edges). It started at 01:28 and
ended at 04:45, after 3 h 17 min.

Flows and own checks took 36 minutes. Every own check passed but one: the
spare test of the speed grade failed, because ``tests/spares/run.sh`` held
every revision's layout to the final revision's utilization band (0.625 to
0.645) and the grade's reads 0.666. Commit 7245071 gives each revision its
own band; the fixed script, run on this run's grade layout, passed 11 of 11.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Revision
     - ``6_final.v``
     - ``6_final.def``
   * - base
     - b5d55563
     - f63259ab
   * - ``ncm_sinr``
     - 71321081
     - 0745e06b
   * - ``ncm_sinr_m1``
     - 11073f85
     - 339232bd
   * - ``ncm_sinr_lp``
     - 0dffcd02
     - 9482b1c9
   * - ``ncm_sinr_184``
     - 31217017
     - b045ae6f

The metal change started from the final layout of this run, whose digests
``make m1-start-record`` had written into ``eco/m1/start.sha256`` from a
build of the same commit (0745e06b), and its start check passed. It mapped
the clamp onto 21 spare gates and rerouted 33 nets, as in release 1.1,
with no spare diode. The global router left an overflow
of 282 on Metal2 and Metal4 in ``ncm_sinr`` (13 in ``ncm_sinr_lp``, 1 in
the grade, 0 in the base), which detailed routing cleared: every layout
ended with no router violation.

Verdicts
--------

::

   SIGNOFF FAIL ncm (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL ncm_sinr (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL ncm_sinr_m1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL ncm_sinr_lp (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL ncm_sinr_184 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``record`` compares a run's main figures with ``runs/signoff.csv``, which
held release 1.2's. The layouts are new, so it failed in every revision on
the figures that moved by more than 2%: wire length and excepted endpoints
everywhere, power in the base (211.73 against 216.27 mW) and the
low-power revision (177.62 against 172.01 mW), the SINR change's cell count
(6,429 against 3,712) in ``ncm_sinr``, and the low-power revision's cell
area and setup slack (+0.344 against +0.178 ns). Every other check passed
in all of them. The speed grade had no row in ``runs/signoff.csv``, so its record
check ended in an error. The new figures were not written with ``signoff
run --record`` in this work: one such run of the base's figure-giving
checks, beside the grade's sign-off and CI, had not finished after 40
minutes and was stopped. The speed grade meets its energy goal (45,995 nJ
against at most 51,500) and its occasion bound. After all five sign-offs,
``make ir-bound`` passed on each, the uniform activity exceeding the
workload in every tile by at least 1.56 (base), 1.57 (final, metal and
low-power) and 1.65 (speed grade) times the tile's power outside the clock
tree.

.. list-table::
   :header-rows: 1
   :widths: 26 15 15 15 15 14

   * - Figure
     - R13
     - F10
     - M04
     - L07
     - G05
   * - Setup, slow (ns)
     - +0.365
     - +0.467
     - +0.467
     - +0.344
     - +0.067
   * - Hold, slow / typical / fast (ns)
     - +0.120 / +0.078 / +0.032
     - +0.194 / +0.113 / +0.057
     - +0.194 / +0.113 / +0.057
     - +0.322 / +0.195 / +0.103
     - +0.288 / +0.195 / +0.092
   * - Scan shift setup, slow (ns)
     - +22.12
     - +22.07
     - +22.07
     - +22.64
     - +22.34
   * - Power, slow, workload (mW)
     - 211.73
     - 214.65
     - 214.65
     - 177.62
     - 199.55
   * - Workload energy (nJ)
     - 57,722
     - 58,517
     - 58,517
     - 48,422
     - 45,995
   * - IR drop at the workload
     - 0.111%
     - 0.129%
     - 0.129%
     - 0.143%
     - 0.153%
   * - IR bound, ``VDD`` / ``VSS`` (``make ir-report``)
     - 1.02% / 1.03%
     - 1.18% / 1.11%
     - 1.18% / 1.11%
     - 0.85% / 1.00%
     - 2.65% / 2.91%
   * - Cells synthesized / placed
     - 143,100 / 162,926
     - 147,021 / 167,333
     - 147,042 / 167,333
     - 148,184 / 170,571
     - 147,832 / 175,950
   * - ``rtl`` compare points on random cycles
     - 2,947 of 57,013
     - 3,066 of 58,120
     - 3,068 of 58,120
     - 3,051 of 58,192
     - 1,077 of 60,469

The low-power revision meets its target of at most 180.0 mW with 177.62
mW, 5.6 mW more than in release 1.2: the block exponent, the 30-bit peak
and the reset's hold stages add 2,342 synthesized cells to it. The occasion
is 38,606 cycles in the four earlier revisions, and 39,209 in the speed grade (at most 40,536).

Clock reports
-------------

Slow corner, from ``make clock-report`` on each revision in this run:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Revision
     - ``clk`` flip-flop skew (limit 0.2)
     - ``clk`` minus ``axi_clk`` (limit 0.1)
     - Macro lead (window)
   * - base
     - 0.141 ns
     - +0.025 ns
     - 0.376 to 0.453 ns (0.3 to 0.5)
   * - ``ncm_sinr``, ``ncm_sinr_m1``
     - 0.183 ns
     - +0.027 ns
     - 0.324 to 0.440 ns (0.3 to 0.5)
   * - ``ncm_sinr_lp``
     - 0.161 ns
     - -0.002 ns
     - 0.365 to 0.468 ns (0.3 to 0.5)
   * - ``ncm_sinr_184``
     - 0.184 ns
     - +0.032 ns
     - 0.851 to 0.940 ns (0.8 to 1.0)

The base, final and metal revisions reached these with the macro lead asked
at 0.42 ns and a skew bound of 0.12 ns. With release 1.2's 0.46 and 0.15 on
the repaired RTL, trial layouts gave leads up to 0.528 ns (base) and 0.512
ns with 0.202 ns of skew (final), outside their limits. The low-power
revision and the grade trim early clock leaves on the routed wires (run
L06).

Worst paths
-----------

``scripts/worst_paths.py`` wrote ``runs/worst_paths_r13.txt``, ``_f10.txt``,
``_m04.txt``, ``_l07.txt`` and ``_g05.txt`` from this run. The worst setup
paths are inside the lanes: the butterfly's twiddle multiply in the base
(+0.365 ns), a butterfly difference register in ``ncm_sinr`` (+0.467 ns)
and the strip's product in the low-power revision (+0.344 ns). The
low-power revision's crossing from ``axi_clk`` to ``clk``, its worst path
in release 1.2, is no longer among them. The speed grade's worst setup path
is also the strip's product (+0.067 ns at 5.425 ns). The base's worst hold path at the
fast corner is the scan input into the AXI request address (+0.032 ns).

Not run or not judged
---------------------

The kit's extra DRC rule set and the density rules were not run on any
layout of this release. The sign-off's mutant check leaves five survivors in
each revision: the RAM wrapper's idle write and the clock gate's scan enable,
which ``make mutant-tests`` catches on unit benches, the two lane mutants
that ``make mutant-proofs`` shows equivalent, and the ``AWREADY`` term of
the AXI slave's ``write_taken`` (mutant 90), new with the handshake repair.
A master that keeps to the protocol drops its valids only in reset, so only
one that withdraws ``ARVALID`` shows it; the port reset test does that since
commit 4740565, and ``make grade-axi-reset-faults`` catches the
planted copy.

The speed grade's mutant check passed its bars (26 of 30 and 17 of 20
caught) but leaves seven survivors: besides the RAM wrapper, the clock gate,
the AXI slave's ``AWREADY`` term and the threshold's start, the butterfly
multiply (line 72), the candidate list (line 62) and the strip's block
exponent flags (line 227). No unit test holds the last three yet.
