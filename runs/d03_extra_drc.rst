D03: the extra DRC rule set on the released layouts
===================================================

The kit's extra rule set (its maximal deck, 272 rules) had never finished on
the 1.1 layouts of ``ncm_sinr`` and ``ncm_sinr_m1``, which release 1.2
keeps, and had not run on ``ncm_sinr_lp``. This session ran
``signoff run -j 1 --only drc`` on all three, each with its own output
folder, from the clone of release 1.2 (8ec7158) whose flows had built the
layouts with the release's checksums (SHA-1 of ``6_final.def`` 02d88450,
9d7981d5 and bd787075). The three started together at 07:26. Beside them
only editing, simulation and synthesis ran, on at most eight threads, until
the last one ended. Peak memory is the largest resident set of the run's
processes, from ``/usr/bin/time``; the deck's last rule is the last
category of its report.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 48

   * - Layout
     - Verdict
     - Run time
     - Peak memory
     - Outcome
   * - ``ncm_sinr_m1``
     - PASS, 3 of 3
     - 4 h 05 min
     - 15.3 GB
     - extra deck finished, 272 rules, last rule LBE.f, no marker; main
       decks (wells, front end, back end) no marker
   * - ``ncm_sinr_lp``
     - PASS, 3 of 3
     - 4 h 11 min
     - 15.9 GB
     - extra deck finished, 272 rules, last rule LBE.f, no marker; main
       decks no marker
   * - ``ncm_sinr``
     - ERROR, 2 of 3
     - 3 h 15 min
     - 13.4 GB
     - extra deck ended by the kernel's out-of-memory killer at 10:12,
       after 2 h 40 min, at 13.3 GB; main decks no marker

The three extra decks grew together from about 6 GB to 9.8 GB each in their
first hour and to 11 to 13 GB in the third, which with the three sign-off
processes (3.8 GB each) left 6 to 8 GB for everything else. At 10:12 two
simulations of the comparison test brought the free memory under 2.5 GB.
The guard stopped them within three seconds, but the kernel had already
ended the ``ncm_sinr`` deck, the largest process without a lower score.
The guard's threshold was set too low for the decks' step in memory.

``ncm_sinr``'s run was started again at 11:47 alone beside the session's
flows (``drc13_sinr2``). It had not finished when the work had to land,
so its row in ``signoff/pending`` stays, now for ``ncm_sinr`` alone. The
metal revision's layout has every base layer of ``ncm_sinr``'s (its
``frozen`` check), and the extra rules found nothing on it, but the extra
rules also read the metal layers that the change rewired, so no result is
claimed for ``ncm_sinr`` from it.

The cause of D01's slow runs is not found: the 1.0 layouts finished in
1 h 46 min to 2 h 27 min alone, and these three ran for over 4 hours
together on one core each. Density rules are not run, as before.
