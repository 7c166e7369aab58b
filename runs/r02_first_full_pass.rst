R02 first full pass: flow to GDS and a whole sign-off run
=========================================================

Commit 99b3d7c, ``make flow`` from an empty build (2 minutes with 8
threads), then ``signoff run signoff/ncm.toml -j 8``.

The flow placed 140,653 synthesized cells on the derived outline
(4,712.16 x 1,065.96 um), stitched 16 scan chains of 1,065 to 1,067 flops,
built the clock trees, repaired hold with 509 buffers, and routed with no
router violation and no antenna violation.

Sign-off result
---------------

Every check that ended passed, except two:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 128 s
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup
           fail unread_input: 17 unread inputs not listed under [[allow]] ...
   PASS  slack        39 of 39 items passed, 428 s
   PASS  routing      6 of 6 items passed, 1211 s
   PASS  gatesim      22 of 22 items passed, 1313 s
   PASS  ir           2 of 2 items passed, 1407 s
   PASS  lvs          11 of 11 items passed, 1618 s
   FAIL  mutants      1 of 2 items passed, 1696 s
           fail all: 76.667 % (at least 85), 23 of 30 caught

The run was then ended by the machine after 60 minutes, for lack of memory,
while the DRC deck's extra rules were still running: a CI run and two flow
runs were on the machine at the same time. DRC, goals, faults and record
were therefore not judged. The DRC rule sets that had finished (front end,
back end, and three of the five extra sets) reported no violation.

.. list-table:: Worst slack in ns, from the run's timing reports
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - 0.183
     - 0.184
   * - func
     - typical
     - 2.527
     - 0.124
   * - func
     - fast
     - 2.966
     - 0.072
   * - shift
     - slow
     - 23.242
     - 0.184
   * - shift
     - fast
     - 24.199
     - 0.072

Static drop at the workload's power: 1.23 mV (0.10%) on VDD.

Fixes that followed
-------------------

* ``structure``: the lockup latch of chain 0 and the 17 input bits that the
  register map ignores (address bits 1 and 0, write data above bit 19, the
  top write strobe) are listed under ``[[allow]]`` with their reasons.
* ``mutants``: the testbench now checks ``OCCASION_CYCLES`` tightly,
  saturates ``RE_ERRORS``, tests the reset bypass in test mode, and runs two
  boundary cases of the detection threshold. The check then passed with 28 of
  30 and 18 of 20 (commit eaf15b4).
* The next whole run is made alone on the machine.
