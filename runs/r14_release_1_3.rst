R14, F11, M05, L08 and G06: release 1.3 at commit 2c5533c
==========================================================

Record runs
-----------

The first release run of release 1.3, at commit 8f4fc9d (runs R13, F10,
M04, L07 and G05, r13_release_1_3.rst), passed every sign-off check in all
five revisions but ``record``, since ``runs/signoff.csv`` held release 1.2's
figures and had no row for the speed grade. On that run's layouts the
sign-off then wrote the figures itself, one run per revision:

::

   signoff run -j 3 --record --out OUT \
     --only bench,size,placement,routing,power,slack,exceptions,sdc,constrained,goals \
     signoff/NAME.toml

Each ran in a clone of the project's tree whose ``build`` was that run's
build folder, with its own output folder, so that the release run's reports
stayed as they were. Every check that they ran passed. They took 24 to 28
minutes each, four or five side by side. A memory guard stopped the metal
revision's first run after six minutes, when the machine had 2 GB left, and
it ran again once the base revision's run had ended. The final revision's run was stopped and run
again after commit 0299768, which counts the SINR change against the base
revision's synthesized cells of run R13 (143,100, with the same repairs)
where it counted against release 1.0's 140,592: its ``sinr_change_cells``
is 3,921 where R13's run gave 6,429. Every other figure equals the one that
the release run at 8f4fc9d printed, in all five revisions. Commit 2c5533c
holds the five revisions' rows, 71 figures, as the five runs wrote them.

Release run
-----------

R14 (base), F11 (``ncm_sinr``), M05 (``ncm_sinr_m1``), L08
(``ncm_sinr_lp``) and G06 (``ncm_sinr_184``) are one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit 2c5533c, under the
project's own parent folder, on 15 cores. It started at 07:29 and ended at
10:44, after 3 h 15 min. Flows and own checks took 44 minutes, with CI on a
clean clone of the same commit beside them. All 41 own checks passed.

Every layout rebuilt with the checksums of the run at 8f4fc9d (SHA-1 of
``6_final.v`` / ``6_final.def``):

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

The metal change's start check passed on this run's final layout. The IR
bounds of ``make ir-report`` are those of r13_release_1_3.rst. ``make
release-record`` wrote 80 digests of the five revisions' views into
``runs/release_views.txt``.

Verdicts
--------

::

   SIGNOFF PASS ncm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ncm_sinr: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ncm_sinr_m1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ncm_sinr_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ncm_sinr_184: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed all its items in each revision (16, and 17 in ``ncm_sinr``), against the
figures of commit 2c5533c. ``lock`` passed 3 of 3 items in each, since the
clone stood beside the folder that holds the locked files. After the five
sign-offs, ``make ir-bound`` passed on each, with the same least headroom
as in r13_release_1_3.rst (1.56 to 1.65), and ``make signoff`` exited 0.

Comparison with the run at 8f4fc9d
----------------------------------

Each revision's ``report.json`` was compared item by item with that of the
run at 8f4fc9d. Apart from the ``record`` check, the check times and the
folder names in item texts, they differ only in the GDS digests (the flow
writes the time of writing into the GDS), the bench's simulation time, and
``sinr_change_cells`` in ``ncm_sinr`` (3,921, counted against 143,100 since
commit 0299768, where that run gave 6,429). Every other figure and item is
the same, so the figures, clock reports, IR bounds and worst paths of
r13_release_1_3.rst are this release's too.

Not run or not judged
---------------------

The kit's extra DRC rule set and the density rules were not run on any
layout of this release (``signoff/pending``, row ``extra_drc``). The
mutant checks leave the survivors of r13_release_1_3.rst: five in each of
the four earlier revisions (28 of 30 and 17 of 20 caught), and seven in
the speed grade (26 of 30 and 17 of 20), three of them its own without a
unit test: the butterfly multiply at line 72 (survivor 5), the candidate
list at line 62 (11) and the strip's block exponent flags at line 227 (99)
(row ``ncm_sinr_184_mutants``). The speed grade's IR bound stays over the
block's share (row ``ncm_sinr_184_ir_share``).
