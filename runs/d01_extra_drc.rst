D01: the kit's extra DRC rule sets on the 1.1 layouts
=====================================================

A release of over 10,000 cells runs the kit's 590 main DRC rules, and the
272 rules of the extra set (the kit's maximal rule deck) are run apart with
``signoff run ... --only drc``. On release 1.0's layouts all 862 ran clean
in 1 h 46 min to 2 h 27 min. On the 1.1 layouts of ``ncm_sinr`` and
``ncm_sinr_m1`` such a run was stopped in an earlier session after 3 h
50 min of CPU in the extra set, unfinished.

Layouts
-------

The three layouts were rebuilt from a clean clone of 26c0337 with release
1.1's checksums (SHA-1 of ``6_final.def`` 93b02745, 02d88450 and
9d7981d5). The sign-off runs the main rules in three decks beside the extra
deck (``-j 2``), and the extra deck flat on one thread, as in 1.0.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Layout
     - Started
     - Extra deck started
     - Outcome
   * - base
     - 17:46
     - 17:57
     - extra deck killed by the kernel for lack of memory at 18:22, run
       stopped
   * - ``ncm_sinr``
     - 17:49
     - 18:00
     - extra deck still running at 22:47, after 4 h 47 min, in rule Act.c, the
       17th of its 272; the session ended it
   * - ``ncm_sinr_m1``
     - 17:53
     - 18:05
     - extra deck killed for lack of memory at 18:33, run started again
   * - ``ncm_sinr_m1``, again
     - 18:44
     - 18:55
     - extra deck still running at 22:47, after 3 h 52 min, in the same rule;
       the session ended it
   * - base, extra deck alone
     - 21:41
     - 21:41
     - still deriving its layers at 22:47, after 1 h 06 min, before its first
       rule; the session ended it

Three sign-off runs at once did not fit in 47 GB: each extra deck grows to
about 10 GB on this die, each main-rule deck takes up to 5 GB and each
sign-off process holds about 3.7 GB while it waits, and two clipped runs of
the extra deck (below) took 4 GB more. The base run was given up, and the
metal revision's was started again. From then on a watchdog stopped other
work whenever less than 3 GB was free, which ended two whole sign-off runs
of the low-power revision (run L02) and kept both DRC runs alive.

The main-rule decks of ``ncm_sinr`` and ``ncm_sinr_m1`` finished with
report databases that hold no marker (wells, front-end and back-end decks,
ended 19:03 and 19:53).

Why the extra deck is slow
--------------------------

The final revision's 1.1 layout differs from its 1.0 layout by the 68
spare clusters, each with a tie-high, a tie-low and an antenna diode, and
by the placement that made room for them. The extra deck has no rule that
follows nets, so ties and diodes matter to it only as shapes. To compare
the two layouts rule by rule, a copy of the kit's deck with KLayout's
per-operation timing turned on (outside the repository) ran on the same
700 um by full-height window (x from 1,000 to 1,700 um, eight grid
clusters) of the base and the final layout. Over their first 13 minutes
the two windows ran the same operations at the same pace (291 operations in
156 s and 150 s, 1,045 in 805 s and 805 s). At 26 minutes the final
layout's window was 142 operations behind (1,797 against 1,939), since one
enclosure check took 324 s against 287 s. They were then stopped for
memory, so the deck's later rules were not compared. The deck's longest
loops are its stepwise growths inside a layer (contacts within active by
6 um in 0.21 um steps, and NWell ties within NWell by 20 um in 0.1 um
steps for rule LU.a), whose cost follows the shapes and not the nets.

The runs of this session shared the machine with CI, flows and power runs,
with a load of about ten and memory near its limit, while the 1.0 runs had
it to themselves. The base layout's extra deck was started alone at 21:41
to be timed beside the other two under the same load.

Where the time goes
-------------------

A stack sample of each running deck (the Ruby backtrace, printed by a
debugger attached for a moment) placed both 1.1 runs at 22:29 and again at
22:45 in rule Act.c (``GatPoly`` enclosed by ``Activ`` outside the SRAMs by
0.23 um), the 17th output of the deck, after 4 h 29 min and 3 h 35 min. Both
processes had held the same 10.1 and 10.2 GB since about 21:15. The base
deck was at 22:45 still deriving layers (the contacts on active), 1 h 04
min after its start.

The same enclosure check alone, on the whole die with only the layers it
reads, took 506 s on the base layout and 526 s on the final one, run side
by side. So on its own the rule costs the final layout 4% more, and the spare
clusters do not make it slow. What
holds the full deck in it for over half an hour was not found: the deck
keeps every derived layer of the die in memory (10 GB) and marks its
inputs for minimum coherence before the check, which the check alone did
not repeat, and it ran with the machine's memory near its limit and a load
of about ten.

Not claimed
-----------

No result is claimed for the extra rule sets on the 1.1 layouts of
``ncm_sinr`` and ``ncm_sinr_m1``: 256 of the 272 extra rules have not run
on them. The item stays in ``signoff/pending`` (``extra_drc_1_1``). The
next attempt runs the final and base layouts' extra decks side by side at
the start of a session with nothing else on the machine, with the deck's
per-operation timing, so that the two can be compared rule by rule.
