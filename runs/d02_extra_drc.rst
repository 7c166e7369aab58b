D02: the extra DRC rule set on the 1.1 layouts, second attempt
==============================================================

Run D01 left the kit's extra rule set (its maximal deck, 272 rules) unfinished
on the 1.1 layouts of ``ncm_sinr`` and ``ncm_sinr_m1``. This session ran
``signoff run -j 2 --only drc`` again on both, from a clean clone of bcb3e60
whose flows had rebuilt the layouts with release 1.1's checksums (SHA-1 of
``6_final.def`` 02d88450 and 9d7981d5), each with its own output folder.
Both were started while the release's flows and project checks ran, and
both were marked as the first processes for the kernel to end when memory
ran out, so that the release's sign-offs would keep their memory.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Layout
     - Started
     - Extra deck started
     - Outcome
   * - ``ncm_sinr``
     - 01:28
     - 01:33
     - extra deck ended at 01:39 by a heap fault (``malloc(): invalid
       next->prev_inuse``), the moment a debugger called into its Ruby
       interpreter to print the deck line; run stopped
   * - ``ncm_sinr``, again
     - 01:40
     - 01:45
     - main rule decks ended 02:12 with no marker; extra deck stopped at
       03:19 for memory after 1 h 34 min, 1 h 33 min of it on the CPU
   * - ``ncm_sinr_m1``
     - 02:32
     - 02:38
     - wells and front-end decks ended with no marker; stopped at 03:07 for
       memory, when the release's second sign-off began, after 29 min in the
       extra deck

The base layout ran beside the final one only after the release (below).

Progress of the extra deck
--------------------------

After the heap fault, the running deck was sampled only by reading its
native stack (a debugger attached for a moment, calling nothing), every 15
to 30 minutes:

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Time
     - CPU
     - Memory
     - Innermost operation
   * - 01:56
     - 0 h 11 min
     - 7.5 GB
     - boolean of two flat regions
   * - 02:16
     - 0 h 31 min
     - 6.8 GB
     - merging the polygons of a flat region
   * - 02:32
     - 0 h 46 min
     - 9.5 GB
     - compound region operation (a rule's own check)
   * - 03:01
     - 1 h 16 min
     - 10.0 GB
     - polygon-to-polygon distance check
   * - 03:16
     - 1 h 30 min
     - 10.0 GB
     - local distance check

The deck ran at full use of one core throughout. The earlier sessions'
samples, which called into the interpreter, placed the deck at 31 to 61
minutes of CPU in the stepwise growth of contacts within active
(``ext_enlarge_inside``, 29 steps of 0.21 um), a derivation before the
first rules. This run was past its derivations and in distance checks
after 46 minutes, but the native stack does not name the rule, so how
many of the 272 rules ran is not known.

Base and final side by side
---------------------------

After the release, ``ncm_sinr`` (started 05:13, extra deck from 05:15) and
the base layout (started 05:44, extra deck from 05:49) ran again from the
same clone, while CI ran for the first 25 minutes, and were stopped at
06:43 so that the work could land. Both main rule decks found nothing over
their 590 rules. Sampled every five minutes:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Extra deck
     - base
     - ``ncm_sinr``
   * - CPU at the stop
     - 0 h 50 min
     - 1 h 24 min
   * - Memory about 30 min of CPU in
     - 7.0 GB
     - 7.5 GB
   * - Memory first over 9 GB
     - between 34:53 and 39:54 of CPU
     - between 38:40 and 43:42 of CPU
   * - Memory at the stop
     - 9.3 GB
     - 10.3 GB

Both decks reach the same large derived layer, where memory steps from
about 7 to over 9 GB, after 35 to 44 minutes of CPU, so over their first
40 minutes the final layout runs at the base layout's pace within about a
quarter. This agrees with D01's windows, and nothing in either run points
at the spare clusters. Neither run reached its end.

Not claimed
-----------

No result is claimed for the extra rule set on either 1.1 layout. The
main rule decks of ``ncm_sinr`` ran again with no marker over their 590
rules. The cause of D01's slow runs was not found: these runs did not
stand still where they did, and the base and final layouts kept the same
pace, but none ran long enough to compare with release 1.0's 2 h 13 min
for the first extra set on the base layout.
The item stays in ``signoff/pending`` (``extra_drc_1_1``). A run of this
deck needs about 2 h 30 min and 10 GB beside nothing that needs more than
30 GB, which this session's release sign-off did not leave, and its end
came after the time that this session had left.
