E01 placement estimates of the low-power changes
================================================

The implementation plan (section Low-power revision) asked that each power
change of ``ncm_sinr_lp`` be estimated at placement with the workload's
activity, before the layout was built. Only RTL estimates were made (run
L01, in "L01 and L02: first layouts of the low-power revision", section
Changes and their estimates). E01 adds the means to make the placement
estimates and runs them. These estimates come after the full run, not before it. Both
revisions were already routed and through sign-off's power check when E01
started, so the estimates cannot have guided the changes, and they do not
show that the plan was followed.

E01 ran at commit 6cc0ddc on the placed databases of the release build at
8ec7158, with the activity of that release's sign-off power runs of
``ncm_sinr_m1`` and ``ncm_sinr_lp``. Both sign-offs were still running, so
their figures here come from their power tables (211.47 and 172.01 mW,
the figures of runs P01 and L04). ``make signoff`` at bcb3e60 had stopped
before any sign-off ("L04: clock lead and routed repair of the low-power
revision").

Method
------

``make power-estimate`` runs ``flow/power_estimate.tcl`` through the flow's
run target, once for each revision, and then ``scripts/power_estimate.py``.

* The metal revision's database is ``3_place.odb`` of ``ncm_sinr``, since
  its change is in metal alone. The low-power revision's is its own.
* Both are read with the slow corner's Liberty of the cells and both SRAM
  macros (1.08 V, 125 C), and the constraints of mode ``func``.
* Wires come from ``estimate_parasitics -placement`` with the flow's layer
  values, which give clock nets no wire. The clocks are ideal, with the
  built tree's slew of 0.1 ns.
* The activity is ``activity/activity.tcl`` of each revision's sign-off
  power folder, read line by line and set pin by pin in transitions per
  second. The run checks that ``clk`` toggles twice a period. It counts
  and leaves out the pins of cells that came after placement, such as the
  tree, hold buffers and spares. A pin without a setting takes propagated
  activity.
* Each macro's power is taken again with ``A_DIN`` held still, and the
  difference is the data pins' share.

The script gives every cell to one change, in this order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cells
   * - Read-data registers
     - the wrappers' ``read_data`` registers, and in the low-power revision
       their ``read_done`` flags and ``u_read_gate`` gates
   * - Register groups
     - the 16 new gates and the 1,932 registers behind them, and the
       registers of the same names in the metal revision (all 1,932 found)
   * - ``A_DIN`` hold
     - the macros' data-pin share, and every cell whose only loads are
       data pins or such cells, which are the lanes' write-data selection
       and the hold in front of the pins
   * - Peak search
     - the ``u_peak_search`` cells by name, with the stage gate and the
       ``last_pass`` flags, and each unnamed cell whose nets reach peak
       search alone, as run P01 gives cells to units
   * - Clock tree
     - the gates and buffers reached from ``clk`` and ``axi_clk``
   * - Everything else
     - all other cells and the nets of the other input ports

A clock net's switching power goes to its loads by pin capacitance. So a
register keeps its clock charge whether a port, the lane gate or a new gate
drives it, and the clock tree keeps only what its own gates draw.

The flow's power engine reads a clock pin's table without a condition only
for the states that no conditional table covers. The sign-off's timer adds
it on top, which nearly doubles the clock pin of a register whose data is
still ("P01 power breakdown of the metal revision", section Register clock
pins). The script prices that difference per register from the same
activity and Liberty at 0.1 ns, and gives each change at both readings.

Some power has no change to go to. The clock tree does not exist at
placement, where the ports drive the ungated clock pins, and the routed
tree drew 31.3 mW in P01. No clock net has a wire. And 508 unnamed cells
of the metal revision (437 of the low-power one, 0.001 and 0.002 mW) reach
peak search and other units alike, so they stay in everything else.

Figures
-------

Negative figures are savings of the low-power revision. The flow's reading
prices the clock pins as the flow's engine does, the sign-off's reading as
the sign-off's timer and L01's RTL estimates do.

.. list-table:: Change to the low-power revision, slow corner, workload activity (mW)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Change
     - RTL estimate (L01)
     - Placement, flow's reading (E01)
     - Placement, sign-off's reading (E01)
   * - ``A_DIN`` held at zero outside writes
     - -16.5
     - -17.28
     - -17.28
   * - Read-data registers behind a gate on the delayed read enable
     - -3.2
     - -2.07
     - -3.34
   * - Peak search stages gated
     - -6.9
     - -6.26
     - -8.68
   * - Register groups outside the lanes behind 16 gates
     - -8.6
     - -5.89
     - -9.66
   * - New gates and flip-flops (24 flip-flops, 40 gates), within the rows above
     - +0.3
     - +0.45
     - n/a
   * - Clock tree (the old gates)
     - n/a
     - 0.00
     - 0.00
   * - Everything else
     - n/a
     - -0.31
     - -0.31
   * - Total
     - -34.9
     - -31.80
     - -39.27

.. list-table:: Totals (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``ncm_sinr_m1``
     - ``ncm_sinr_lp``
     - Change
   * - Placement, flow's reading (E01)
     - 153.81
     - 122.01
     - -31.80
   * - Placement, sign-off's reading (E01)
     - 182.65
     - 143.38
     - -39.27
   * - Sign-off power tables of the release (P01 and L04 figures)
     - 211.47
     - 172.01
     - -39.46

The macros' data pins alone fall from 25.99 to 9.45 mW, the 16.54 mW by
which sign-off's macro power fell in L01. The write-data logic in front of
them draws 0.74 mW less with the hold. At the sign-off's reading, each
gating change saves more than its RTL estimate, by 0.1 to 1.8 mW, and the
total comes within 0.2 mW of sign-off's change. At the flow's reading the
gating changes save 14.2 mW against 18.7 mW estimated. The placement
totals lie 28.8 and 28.6 mW below sign-off at its reading, about the
routed clock tree's 31.3 mW of P01, which no placement holds.

Runs
----

At commit 6cc0ddc, with two threads, ``make power-estimate`` ran on the
release build's placements (158,795 and 160,394 instances). No pin of the
activity was missing from a placement whose cell it holds.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ``ncm_sinr_m1``
     - ``ncm_sinr_lp``
   * - Activity settings
     - 583,206
     - 587,650
   * - Placement pins set from them
     - 565,339
     - 565,326
   * - Settings on cells added after placement
     - 17,867
     - 22,324
   * - ``A_DIN`` hold (logic cells)
     - 3,083
     - 4,089
   * - Read-data registers, flags and gates
     - 971
     - 1,011
   * - Peak search
     - 16,429
     - 17,063
   * - Register groups and gates
     - 1,932
     - 1,948
   * - Clock tree (gates)
     - 24
     - 24

Each placement took 11 s and the table 45 s in 0.7 GB. At f9fc7bd the same
scripts ran on activity made up for the test, which set every pin of each
placement at arbitrary rates and is not kept.

At 6868234, ``make power-estimate-faults`` passed the same inputs as they
are and failed each faulty copy with its message::

    power-estimate-faults: missing-table: failed as it should: ... instances.tsv is missing
    power-estimate-faults: no-settings: failed as it should: ... activity.tcl: no activity settings
    power-estimate-faults: garbled-activity: failed as it should: ... activity.tcl:1000: unparsed line ...
    power-estimate-faults: no-match: failed as it should: ... (peak_search) matches nothing in ncm_sinr_lp
    power-estimate-faults: garbled-row: failed as it should: ... instances.tsv:1000: unparsed row ...
    power-estimate-faults: other-activity: failed as it should: ... was estimated with ... (583206 settings) ...
    power-estimate-faults: placement run failed as it should

To run it on other layouts, give ``make power-estimate`` the placed
databases as ``ESTIMATE_M1_DB`` and ``ESTIMATE_LP_DB`` and the two sign-off
folders of the power runs as ``ESTIMATE_M1_POWER`` and
``ESTIMATE_LP_POWER``.

What did not run
----------------

The sign-off runs had not written their reports when E01 read them, so
their verdicts are not known here. The sign-off's reading of the clock pins
leaves out P01's calibration of the tables (x 1.0154). The plan's order,
estimates before the layout, could not be kept.
