R09 worst paths of the release layouts
======================================

R09 reads where the margin of the two signed-off layouts sits. It runs
``scripts/worst_paths.py`` on the sign-off folders of the release build, one
for each revision, and commits the excerpts as ``runs/worst_paths_r08.txt``
(base) and ``runs/worst_paths_f03.txt`` (``ncm_sinr``). Each excerpt names
the run folder and the layout's DEF checksum it was made from, and gives the
three worst setup paths (``func``, slow corner) and the three worst hold
paths (``func`` and ``shift``, fast and slow corners), with the clock
latencies at both ends, the adjustments of the required time and the
largest steps of the data path.

The layouts are those of R06 and F01 (SHA-1 of ``6_final.def`` 93b02745 and
a36b41fb), which ``make flow`` and ``make final-flow`` at this commit built
again byte for byte. The kept sign-off folders are those of runs R07 and F02 (commit 8416dcc):
the final revision's ends in ``SIGNOFF FAIL`` on ``record`` alone
(``sinr_change_cells`` not yet in ``runs/signoff.csv``), and the folders of
R08 and F03 were not kept. The layouts and every slack are the same in both
pairs of runs, so the excerpts, named after R08 and F03, give the release
layouts' margins, and each excerpt's header shows the verdict of the folder
it was read from.

Where the margin sits
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 13 33 32

   * - Check
     - Worst (ns)
     - Path
     - What limits it
   * - Base, setup, slow
     - +0.387
     - lane 2 twiddle multiply ``scaled_q`` to the peak search's
       ``square_q``
     - logic depth: 27 cells and 5.47 ns of data in the 6.51 ns period,
       with the capture clock 0.25 ns ahead of the launch clock. The next
       paths are the same lane's low partial products (29 cells).
   * - Base, hold, fast
     - +0.069
     - capture ``write_data[16]`` to ``g_buffer[0]`` ``A_DIN[16]``
     - hold into a macro: 0.343 ns of SRAM hold, a macro clock 0.087 ns
       ahead of the flip-flop's, 0.33 ns of data with one delay cell. 133
       checks lie within 50 ps of it, nearly all into macros.
   * - Base, hold, slow
     - +0.160
     - ``u_bcast.read_address0[7]`` to ``g_buffer[0]`` ``A_ADDR[7]``
     - hold into a macro: 0.80 ns of SRAM hold at the slow corner
   * - ``ncm_sinr``, setup, slow
     - +0.523
     - lane 2 ``back_state[0]`` to ``issue[5]``
     - weak drivers on a control path: 11 cells, of which an
       ``sg13g2_o21ai_1`` into 79 fF (1.07 ns, 1.30 ns slew), an
       ``sg13g2_nand2b_1`` into 152 fF (0.94 ns) and the flip-flop into
       105 fF (0.80 ns). The multiplier paths follow at +0.541.
   * - ``ncm_sinr``, hold, fast
     - +0.045
     - capture ``write_data[14]`` to ``g_buffer[1]`` ``A_DIN[14]``
     - hold into a macro: 0.331 ns of SRAM hold, a macro clock 0.107 ns
       ahead of the flip-flop's, 0.27 ns of data through two buffers and
       no delay cell
   * - ``ncm_sinr``, hold, slow
     - +0.149
     - capture ``write_data[21]`` to ``g_buffer[2]`` ``A_DIN[21]``
     - hold into a macro: 0.82 ns of SRAM hold, macro clock 0.27 ns ahead

The macro clock leads on purpose, by about 0.4 ns at the slow corner
(``NCM_MACRO_CLOCK_LEAD`` in the flow settings), since it buys setup on the
read data. The price is hold on the write data and addresses. In ``shift`` the worst hold
paths are the same paths as in ``func``, because both modes run the same
trees and no scan path comes close. Reset removal, the ``asynchronous``
group, is no limit: +0.57 ns (base) and +0.44 ns (``ncm_sinr``) at the fast
corner, from ``u_reset_core.stage2``.

Why the flow left +0.045 ns
---------------------------

The routed repair holds ``NCM_ROUTED_HOLD_MARGIN`` = 0.05 ns. Its last
report in ``5_2_route.log`` reads hold slack 0.064 (final revision) and
0.081 (base), against sign-off's 0.045 and 0.069. The path was timed again
in the router's timer, with the fast corner's libraries, the final layout and
``constraints/func.sdc``:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Parasitics, corners
     - Slack (ns)
     - Launch clock, capture clock, data arrival (ns)
   * - sign-off's fast SPEF, fast corner alone
     - +0.0452
     - 0.9569, 0.8628, 1.2264
   * - flow's ``6_final.spef`` (nominal), fast corner alone
     - +0.0638
     - 1.0027, 0.9057, 1.2813
   * - flow's ``6_final.spef``, slow and fast corners together
     - +0.0638
     - as above
   * - ``ncm_fast.spef`` of ``make final-views`` (capacitance x0.88)
     - +0.0484
     - 0.9609, 0.8667, 1.2330

The flow extracts with its nominal rules at every corner, while sign-off
scales the fast corner's capacitance by 0.88. The smaller capacitance speeds
up both clock paths, but the launch path is the longer one (the macro's
clock leads), so it gains 46 ps against the capture path's 43 ps, and the
data path gains 9 ps more. The flow therefore saw the path 19 ps better than
sign-off does, above its margin, and left it. Loading both corners at once
changes nothing here, and clock reconvergence pessimism is taken in both
timers (0.066 and 0.063 ns). The cause lies in the flow: its routed repair
times the fast corner on nominal capacitance. The flow was not changed in
this run, since a change would rebuild both layouts.

Unchecked
---------

* The excerpts hold the paths of the timer's reports, five for each path
  group, so a path group's sixth path and below are not shown. The script
  checks that the worst slack of each report equals the one in the run's
  ``sta.tsv`` and stops otherwise, which a report cut before its ``clk``
  group showed (+0.1088 against +0.0694).
* The typical corner is not excerpted.
