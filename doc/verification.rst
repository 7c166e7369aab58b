Verification plan
=================

The block is verified by a self-checking top-level testbench (``tb/ncm_tb.sv``)
against cases that the bit-accurate reference model (``model/``) writes. The
testbench is written from the interface specification alone. It runs in
Verilator, which sign-off uses, and in the four-state simulator.

Case files
----------

``python3 model/gen_cases.py`` writes each case of the base revision into
``tests/cases/NAME/``, each case of the final revision, ``ncm_sinr``, into
``tests/cases_sinr/NAME/`` and each case of the metal revision,
``ncm_sinr_m1``, into ``tests/cases_m1/NAME/``. ``--revision`` with one of
these names writes one folder, and ``--check`` regenerates the cases and
compares them with all three folders byte for byte. A case folder holds:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Contents
   * - ``stream.hex``
     - One RE a line, 10 hex digits: bits [39:36] subframe tag, [35:32]
       subcarrier tag, [31:16] ``re_q``, [15:0] ``re_i``. The REs are sent
       in file order.
   * - ``setup.hex``
     - 32-bit words, one a line: 0 the number of lines in ``stream.hex``,
       1 the ``SUBFRAME_TAGS`` value, 2 the ``THRESHOLD`` value, 3 the
       expected ``CAND_COUNT``, 4 the expected ``RSSI``, 5 the expected
       ``RE_ERRORS`` after the stream, 6 the expected ``STATUS`` after the
       stream and before ``START``, 7 the expected ``STATUS`` after the
       occasion with ``DONE`` cleared again (bit 2 is ``ERROR``), 8 a
       second ``THRESHOLD`` value (0 when the case has none), 9 the
       expected ``CAND_COUNT`` of an occasion at that value.
   * - ``table.hex``
     - 96 words: ``CAND_ID[i]``, ``CAND_PEAK[i]`` and ``CAND_POWER[i]`` for
       *i* = 0 to 31, zero beyond ``CAND_COUNT``.

The testbench resets both domains, writes ``SUBFRAME_TAGS`` and
``THRESHOLD``, leaves ``ARM`` at its reset value, sends the stream, checks
``RE_ERRORS`` and ``STATUS``, writes ``START``, waits for ``irq_done`` with
``IRQ_ENABLE`` set, and compares ``CAND_COUNT``, ``RSSI``, ``STATUS`` and the
whole table. When word 8 is not 0, it then writes that ``THRESHOLD``, starts
the occasion again on the same buffers and compares ``CAND_COUNT``.

Final revision cases
--------------------

``tests/cases_sinr/`` holds every base case again under the same name, with
the same ``stream.hex`` and ``setup.hex``; its ``table.hex`` differs only in
``CAND_POWER[i]`` bits [15:8], which hold the SINR code. Five cases exist
only there:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Contents
   * - ``sinr_snr``
     - Six cells, each on its own NRS subcarriers, with NRS at 0, 5, 10, 15,
       20 and 30 dB above the noise.
   * - ``sinr_offsets``
     - Five cells at 15 dB with timing offsets from -4.7 to +4.7 us and all
       four frame positions.
   * - ``sinr_cells``
     - Twelve cells on the six NRS shifts, so that most share their NRS
       subcarriers, at ``THRESHOLD`` 96: a full table of cells and identities
       without a cell, one cell with ``RSRP_lin`` 0.
   * - ``sinr_limits``
     - Two cells without noise, one without NRS: the codes 127 and -128.
   * - ``sinr_full_scale``
     - One cell whose NRS words sit at full scale: a descrambled element
       reaches +65536, and three pairs with opposite slots give the largest
       residual, 2^34; SINR -5.

The base case ``many_cells_default`` holds twelve cells spread over 13 dB at
the default ``THRESHOLD``, which keeps the strongest three and no identity
without a cell; its second ``THRESHOLD``, 192, keeps four cells.

The generator prints each case's table and checks what the case was built to
show. In ``sinr_snr``, ``sinr_offsets`` and ``sinr_cells`` each cell with its
own NRS subcarriers reads within 4 dB of its true SINR, and ``sinr_limits``
gives exactly 127 and -128.

Metal revision cases
--------------------

``tests/cases_m1/`` holds every case of the final revision except
``strong_cell`` and ``lone_full_scale``, under the same names and with the
same ``stream.hex`` and ``setup.hex``. Its ``table.hex`` differs only in SINR bytes outside -23 to +40 dB, one entry each in
``many_cells``, ``sinr_cells`` and ``sinr_limits``. Two cases exist only
there. Their cells have no noise, and each cell's NRS words are set so that
every pair gives ``h_a = 2a`` and ``h_b = 2(a + jr)``, which makes
``RSRP_lin = 2a^2`` and ``NOISE_lin = r^2`` exactly and places each code
where the case needs it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Contents
   * - ``clamp_low``
     - Six cells with the codes -128 (no NRS), -60, -40, -24, -23 and -22,
       which read -128, -23, -23, -23, -23 and -22.
   * - ``clamp_high``
     - Six cells with the codes 127 (no noise), 55, 41, 40, 39 and 0, which
       read 40, 40, 40, 40, 39 and 0.

Both run at ``THRESHOLD`` 96, so 26 identities without a cell fill the table
beside the six cells, and the testbench compares all of it. Bits [15:8] of
``CAND_ID`` lie outside -23 to +40 in both cases: frame position 3 reads 48
or 49 there, and in the table word, which holds timing bits [4:0], the frame
position and identity bit 8 in those bits, most entries lie outside. A clamp
on the table word or on the read path therefore changes an identity, a
frame position or a timing, and the comparison fails. The generator checks
each cell's code and these bits.

The metal revision's testbench reads ``tests/cases_m1/``, runs ``clamp_low``
and ``clamp_high`` after the final revision's SINR cases in ``+test=sinr``,
and fails any SINR byte other than -128 outside -23 to +40.

``make m1-clamp-tests`` first runs the unit bench
``tests/unit/clamp/clamp_tb.sv``, which drives all 256 codes into
``ncm_averager_clamp`` and checks each result against the interface
specification (Metal revision), on the module and on four mutated copies of
it. It then runs ``+test=sinr`` on the
metal revision's RTL and on three copies of the final revision's RTL: one
without the clamp, one with the clamp on bits [15:8] of every table word and
one with it on bits [15:8] of every table read. The RTL must pass and every
copy must fail. It takes about five minutes in an empty build folder,
mostly to build the four testbenches, and under a minute after that.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - Result
     - Mismatches or first error
   * - unit bench, clamp module
     - passes
     - 256 codes
   * - unit bench, lower bound -24
     - fails
     - code -127 reads -24
   * - unit bench, upper bound +41
     - fails
     - code 41 reads 41
   * - unit bench, -128 not kept
     - fails
     - code -128 reads -23
   * - unit bench, unsigned compare
     - fails
     - code 0 reads -23
   * - ``+test=sinr``, ``ncm_sinr_m1``
     - passes
     - 0 in every case
   * - ``+test=sinr``, no clamp
     - fails
     - 10 in ``clamp_low``, 8 in ``clamp_high``
   * - ``+test=sinr``, clamp on the table word
     - fails
     - 21 and 18
   * - ``+test=sinr``, clamp on the table read
     - fails
     - 38 and 37

The other final revision cases catch both misplaced clamps as well, since
bits [15:8] of ``CAND_ID`` and ``CAND_PEAK`` often lie outside the range.

Strong cell cases
-----------------

``lone_full_scale`` holds one cell (identity 107, frame position 0, timing
-0.06 us, phase 6.16 rad) whose NSSS REs all have amplitude 32,000, with no
noise on the NSSS and noise at RMS 1,000 on the other subframes, at the
default ``THRESHOLD`` of 384. Its largest ``(S(k) + 2) >> 2`` exceeds 2,047,
so its sums need block exponent 2, and the generator checks that its
normalized peak lies within 50 of 2,110. Without the block exponent the FFT
input clipped, the metric fell to 311 and the cell was missed. Every bench
runs it after ``no_cell``, with ``+extra_case=lone_full_scale``, or
``+extra_case=../cases_sinr/lone_full_scale`` in the benches that read
``tests/cases_m1/``.

``strong_cell`` holds a strong cell (identity 107, frame position 0, timing
-0.06 us) and 40 weak cells at amplitude 1,500, at ``THRESHOLD`` 32, with no
noise on the NSSS and noise at RMS 1,000 on the other subframes. The strong
cell reaches amplitude 32,000 on its NSSS but is faded to gains 0.4, 0.8 and
0.4 on subcarriers 4 to 6 and to nothing elsewhere. Its largest
``(S(k) + 2) >> 2`` is 4,430 in magnitude, so its sums need block exponent 2,
and of the other identities 88 take exponent 1. Of the 436 identities
detected, 36 are weak cells.

The fade is what lets the case tell the two ranking scales apart. On its own
scale the strong cell's peak, 27,693, is beaten by 402 detected identities,
while on the scale of exponent 0 (443,088) it leads the table. Without the
fade, 32 cells each above a sixteenth of a flat strong cell's peak would need
far more power than 16-bit REs can carry. The generator checks the strong
cell's exponent, that more than 32 weak cells are detected, that the strong
cell leads the table and falls out of it on its own scale, and that the table
holds more than one exponent.

Both cases are written into ``tests/cases/`` and ``tests/cases_sinr/`` only,
because ``tests/cases_m1/`` is locked. Every SINR code in their tables lies inside the
metal revision's clamp, so their table words are the same in both formats, and
the generator checks that too. Every bench runs it after ``bad_tags``, with
``+extra_case=strong_cell``, or ``+extra_case=../cases_sinr/strong_cell`` in
the benches that read ``tests/cases_m1/``.

Spare cells
-----------

``make final-spares-test`` checks the final revision's spare cells and the
checks that leave them out. ``scripts/check_spares.py`` compares the final
DEF with the clock tree stage's, where the clusters are first placed: every
cluster holds its full set, every spare is kept, unmoved and FIXED, every
input is on a tie of its own cluster, and outputs and diodes are open. The
test then runs it, the scan trace and the floorplan check on the layout as
built, where all pass, and on copies where each must fail: a design
flip-flop left off its chain (scan trace and floorplan check), the other
revision's utilization band, cells removed, and a spare moved, removed,
given an output net or untied (spare check). In run F05 every expected pass
and failure was seen (11 passed).

Metal change checks
-------------------

``make m1-flow`` makes the metal revision from the final revision's
released layout and judges each step of the change. It fails when one of
these fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - start, first of all
     - the start DEF or GDS differs from ``eco/m1/start.sha256``, the
       digests of the released final layout, which ``make
       m1-start-record`` writes for a new release. The GDS is hashed with the dates of its library
       and structure records set to zero, since every merge writes its time
       there.
   * - antennas, in ``eco-route``
     - a net of the change is over the antenna ratios after it has been
       given the nearest free spare diode and routed again, or the
       router's antenna report and its count disagree
   * - slack, in ``eco-after``
     - setup or hold at a D pin of the changed register is below
       ``ECO_MIN_SLACK`` (0 ns) at any corner, or a D pin is unconstrained
   * - clock, in ``eco-after``
     - a clock check of a corner fails after the change where it passed
       before, a check is missing after the change, or a report did not
       finish. A check that failed before as well is reported only.
   * - front-end XOR, last
     - Activ, GatPoly, Cont, NWell or pSD differ between the final and the
       metal GDS, flat over the whole die, or one of them is drawn in
       neither. The wells, buried layers, nSD and the other implant and
       block layers of the kit's table are compared where either layout
       draws them. The kit's cells draw none of them.

``make m1-spares-test`` checks the metal layout's spare cells against the
final layout's and the change's record: the spares that the record lists
are in use and every pin of them and every D pin of the register is on the
net the record gives, and every other spare is kept, unmoved, FIXED, tied
to its own cluster and open at its output. ``make m1-frontend-xor`` runs
the XOR again when either GDS has changed.

``make m1-faults-test`` (``tests/eco/run.sh``) runs each check on faulty
copies of its input, in a build folder of its own under
``build/ncm_sinr_m1/faults/``, after ``make m1-flow``. Each must fail on

* a start DEF with one cell moved by a site (``make m1-flow`` stops at the
  start and makes nothing), and a start GDS with one point moved by 5 nm,
* a metal GDS with a 2 um square added on Activ,
* the kit's technology LEF with every antenna ratio cut a hundredfold, where
  the route gives the nets over the ratios a spare diode each, routes again
  and still finds them over,
* a slack bar at the slow corner 0.5 ns above the worst setup slack that
  the change recorded at the register's D pins,
* a copy of the slow corner's clock report with one passing check turned to
  a failure, and one without its closing line,
* a metal DEF with one more spare's output on a net, and one with an input
  of a spare of the change moved to its tie,

and must pass on the released start, on a start GDS dated anew, on the
clock reports and on the spare cells as built.

Model self-test
---------------

``python3 model/test_model.py`` checks the model's parts against floating
point and against each other. For the SINR it checks that
``(E - corr) >> 4`` equals ``resid >> 5`` on random words, on full-scale
words and for every identity of every case in ``tests/cases_sinr/``; that the
SINR byte of each table entry there matches the model and every other bit
matches ``tests/cases/``; that the SINR byte of every entry in
``tests/cases_m1/`` is the model's code clamped, that every other bit
matches ``tests/cases_sinr/`` and that the cases reach both bounds from
either side, -128 and 127; the forced codes and the rounding; the error
against ``10*log10(RSRP_lin / NOISE_lin)`` over every value in range; and the
accuracy against the true SINR over 4,000 random draws per SINR, with and
without an interfering cell, within the figures that doc/interface.rst
gives.

Unit checks for mutants
-----------------------

The sign-off's mutant check draws a few mutants whose effect never reaches
the block's ports, so the top-level testbench cannot catch them. The unit
checks in ``tests/unit/mutants/`` hold the behaviour that each of them
breaks, at the unit's boundary or at the macro's pins inside the unit.
``make mutant-tests`` runs each bench in the simulator on the revision's
RTL, where it must pass, and on a copy of the RTL with its mutant, where it
must fail. ``tests/unit/mutants/mutate.py`` makes that copy in the build
folder by an exact text change of one RTL file, and ``rtl/`` stays as it is.
``make final-mutant-tests`` runs the same checks on the final revision's
sources. Continuous integration runs ``make mutant-tests``, which takes
under a minute.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Behaviour it holds
     - Mutant it answers
   * - ``sram_64x64_tb``
     - At each clock edge of the macro with ``A_MEN`` and ``A_WEN`` high,
       ``A_REN`` is low, so a write never reads the macro. Two cycles after
       each read, ``read_data`` holds the word last written there. The bench
       runs 3,000 reads, writes and idle cycles at random.
     - 8, ``rtl/ncm_sram_64x64.sv`` line 27. ``write`` is stuck at 0 in
       ``~write`` at ``A_REN``, so every write also reads.
   * - ``clock_gate_tb``
     - ``gated_clk`` has no rising edge while ``enable`` and ``scan_en`` are
       low, and one in each cycle where either is high at the end of the low
       phase of ``clk``. A change of either while ``clk`` is high gives no
       edge.
     - 18, ``rtl/ncm_clock_gate.sv`` line 9. ``scan_en`` is inverted at pin
       ``SCE`` of the cell, so the gate stays open.
   * - ``lane_threshold_tb``
     - ``detected`` compares ``peak`` with bits 47:16 of ``threshold`` times
       ``energy`` as they were at ``start``, while both inputs change in every
       cycle of the multiply. The bench runs 400 multiplies and probes
       ``peak`` on both sides of each limit.
     - 95, ``rtl/ncm_lane_threshold.sv`` line 51. ``start`` is inverted as
       the condition of the multiplicand's load, so it loads ``energy``
       again while the multiply runs.
   * - ``lane_pending.sby``
     - ``ncm_lane`` reads the same ``pending_k`` with the mutant as without
       it, so the mutant is equivalent in the lane. A proof stands in for a
       bench, as the paragraph below describes.
     - 102, ``rtl/ncm_lane.sv`` line 350. The condition of ``pending_k``'s
       load is inverted, so it loads in every cycle without a high butterfly
       output.

The lane reads ``pending_k`` only while ``write_pending`` is high, in the
cycle after a high butterfly output. The high butterfly leaves the butterfly
one cycle after its low twin, whose tag carries the same pair index, so a
``pending_k`` that loads in every cycle without a high output already holds
that index. No input of ``ncm_lane`` can therefore show mutant 102.
``lane_pending.sby`` proves this with sby and the ``abc pdr`` engine,
without a bound, from reset and for every input sequence. It binds a copy of ``pending_k`` that loads as
the mutant does into the lane's RTL and proves that the copy equals
``pending_k`` whenever ``write_pending`` is high. Its control task loads the
copy only while no butterfly output is valid, and the same proof must fail
there, which shows that the state where the lane reads ``pending_k`` is
reached. The proof reads the clock gate from
``tests/models/sg13g2_slgcp_1.v``, since the formal tools do not read the
kit's cell models. The simulations use the kit's models.

``make mutant-tests`` on the base revision's RTL gives these results. The
last column shows the first error that each run with a mutant printed.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Check
     - RTL
     - Mutant
     - First error with the mutant
   * - ``sram_64x64_tb``
     - passes
     - 8 fails
     - ``error in cycle 1, write to address 0 with A_REN 1``
   * - ``clock_gate_tb``
     - passes
     - 18 fails
     - ``error in cycle 2 (closed), enable 0 scan_en 0, 1 gated edges,
       expected 0``
   * - ``lane_threshold_tb``
     - passes
     - 95 fails
     - ``error in trial 1, peak 1, limit 0, detected 0, expected 1``
   * - ``lane_pending.sby``
     - proved in about 1 s
     - 102 equivalent
     - The control fails at step 455 of its trace, as it must, in about
       35 s.

The sign-off's mutant check on the final revision (``signoff/ncm_sinr.toml``,
after ``make final-sources``) leaves four survivors at the same places with
the same changes. It numbers the first two 7 and 19 where the base revision
has 8 and 18, and 95 and 102 keep their numbers. None of the four files
differs between the revisions, and ``make final-mutant-tests`` gives the
results above on the final revision's sources.

The repairs of release 1.3 added mutants to the draw, so its release run
(runs/r13_release_1_3.rst) numbers the same places 8, 18, 96 and 103 in the
base revision (96 and 103 are the mutants that the proofs call 95 and 102),
and leaves one more survivor, 90, the ``AWREADY`` term of the AXI slave's
``write_taken``, which the port reset tests now catch (Port reset tests).
The final, metal and low-power revisions leave the same five.

On the metal revision (``signoff/ncm_sinr_m1.toml``, after ``make
m1-sources``) the check draws mutant 15 in the clamp, bit 2 of a constant in
its output select (``ncm_averager_clamp.sv`` line 23), which ``+test=workload``
catches. It leaves the same four survivors, numbered 7, 20, 95 and 102, and
``make REVISION=ncm_sinr_m1 mutant-tests`` gives the results above on the
metal revision's sources. Every line of the clamp and of the SINR register's
next state is covered.

On the low-power revision (``signoff/ncm_sinr_lp.toml``) the check leaves two
survivors, 7 and 20, with the changes of the earlier revisions' 7 and 20.
Survivor 7 stands at line 35 of the low-power wrapper, which holds its data
pins ahead of the macro, and ``mutate.py`` accepts that place for mutant 8.
``make REVISION=ncm_sinr_lp mutant-tests`` gives the results above on the
low-power revision's sources (run L05).

Mutant proofs
-------------

Sign-off's mutant check leaves four mutants that the testbench cannot see
at the ports. Two of them, 95 and 102, are proved equivalent in context by
property proofs on one correlator lane (``ncm_lane``). You run them with
``make mutant-proofs``, which calls ``tests/formal/run.sh``. The script
copies the lane's sources into ``build/formal``, applies the proof edits in
``tests/formal/proof.patch`` to the copies and runs the four tasks of
``tests/formal/lane.sby``. The sources in ``rtl/`` stay as they are. CI runs
the target after the five-lane bench, and it takes under a minute.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Mutant
     - Place
     - Change
   * - 95
     - ``rtl/ncm_lane_threshold.sv`` line 51, ``multiplicand``
     - The threshold multiplicand loads the energy in every cycle but the
       start, instead of in the start cycle alone.
   * - 102
     - ``rtl/ncm_lane.sv`` line 350, ``pending_k``
     - The pending butterfly index loads the output tag in every cycle but
       the high butterfly's, instead of in that cycle alone.

Each proof adds a shadow of the mutated register that loads as the mutant
loads it, and asserts that the shadow equals the real register in every
cycle in which the design reads that register. Where the two agree at every
read, the mutated lane behaves as the original one.

The proofs assume one lane whose inputs and macro read data are free, with
its clock gates open (``tests/formal/stubs.v``), and a start from reset,
with ``rst_n`` low in the first cycle. A closed gate only holds the lane's
registers, so it adds no state that the open gate does not reach. Free
inputs cover every lane of ``ncm``, and the mutants sit in lanes 1 and 3.

For mutant 95 the proof asserts that the shadow equals ``multiplicand``
whenever the test is active and not starting, which are the cycles in which
its adders read the multiplicand. Fifteen lemma assertions let the engine
close the proof. Without them it gave no answer after nine minutes. The
lemmas state the following.

* Outside a load the strip takes no elements, and its pipeline is empty.
* In a load the lane is not ready.
* With the front full the lane is not ready, the energy adder holds no
  carry and the shadow equals the energy.
* Once the last element has entered the pipeline, the strip takes no more,
  and no element is left behind it (ten assertions, one for each stage).
* When the last element leaves the pipeline, the energy adder holds no
  carry.
* While the test runs, the lane is in pass 1 with the issue count equal to
  the test's step, the front is idle, the lane is not ready, the energy
  adder holds no carry, and the multiplicand and the shadow both equal the
  energy.

For mutant 102 the proof asserts that the shadow equals ``pending_k``
whenever a write of digits 2 and 3 is pending in passes 2 to 4, which are
the only cycles in which the design reads it. It needs no lemmas.

Each proof has a control in which the shadow loads a wrong value, the
energy or the index with bit 0 inverted, and the control has to fail. The
control of 95 leaves out the lemmas, so that only the comparison can fail.
Its first test starts after a full load, so a bounded check from step 144
to step 150 finds the failure sooner than the proof's engine.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Task
     - Engine
     - Result
     - Time
   * - ``m95``
     - ``abc pdr``
     - PASS, 16 assertions
     - 3 s
   * - ``m102``
     - ``abc pdr``
     - PASS
     - 1 s
   * - ``m95_control``
     - ``smtbmc yices``, steps 144 to 150
     - FAIL at step 146, on the comparison
     - 42 s to 51 s
   * - ``m102_control``
     - ``abc pdr``
     - FAIL, a trace of 230 steps
     - 1 s

The script prints one line for each task and fails if a proof does not
pass or a control does not fail. An undecided proof counts as a failure.

These proofs do not cover the other two survivors, 8 (the result table's
read enable on during writes) and 18 (lane 1's clock-gate test input
inverted), which change behaviour inside a unit and are caught by the unit
checks above. Mutant 95 is both caught at the unit's boundary by
``lane_threshold_tb``, whose inputs change while the multiply runs, and
proved harmless in the lane, whose energy holds while it runs. Mutant 102
is proved twice, by ``lane_pending.sby`` in the unit checks and by ``m102``
here, with different shadows and assumptions.

Lockstep test
-------------

The lockstep test shows that a second RTL version of the block, such as the
low-power revision ``ncm_sinr_lp``, has the metal revision's ports, registers
and cycle timing. ``make lockstep`` simulates the design's RTL
(``LOCKSTEP_DUT``, by default ``build/ncm_sinr_lp/rtl``) beside the
reference RTL (``LOCKSTEP_REF``, by default the metal revision's
``build/ncm_sinr_m1/rtl``) in one testbench,
``tests/lockstep/ncm_lockstep_tb.sv``, written from the interface
specification. ``tests/lockstep/prefix.py`` copies the reference into
``build/lockstep/reference`` with every module renamed ``reference_NAME``,
so that the two versions compile together, and ``tests/lockstep/ports.py``
first checks that both top modules declare the same parameters and ports.
Both instances get the same inputs. At every falling edge of ``clk``, from
the first cycle on and through every reset, the testbench compares each
output port of the two, unknown values included, and the run stops at the
first difference with its cycle, its port and both values.

The stimulus follows from the seed alone, and ``LOCKSTEP_SEEDS`` lists the
seeds to run (1 to 5 by default). Each run goes on until four occasions have
completed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - What the run does
   * - RE link
     - Subframes in radio-frame order, with random valid gaps, random tags,
       shortened subframes and position errors. The subframes that the
       buffers take carry up to four cells. Their NSSS make them detected,
       and their NRS give SINR codes beyond either bound of the clamp, no
       NRS power or no noise.
   * - Occasions
     - Random tags, ``IRQ_ENABLE`` and ``THRESHOLD``. The first three
       occasions to complete use the default threshold, 0, which fills the
       table, and a low one. Some starts come before every buffer is
       complete and end at once with ``ERROR``.
   * - AXI traffic
     - Reads of ``STATUS``, of every register and of table entries while
       ``BUSY`` is 1, writes that the block ignores or answers with SLVERR
       then, random ``WSTRB``, a read and a write presented together, and
       random ``BREADY`` and ``RREADY``. After each occasion every table word and
       every register is read.
   * - Resets
     - A core reset in one occasion and an AXI reset in another, each a few
       cycles into a transfer. Up to three more resets of either domain
       between occasions, mostly during a register write, and core resets
       while the buffers fill. A transfer is presented in the first cycle
       after each reset ends, and every register is read after it.
   * - Clocks and test pins
     - ``axi_clk`` rises on the first or the second ``clk`` edge, as the seed
       gives, and its phase swaps once during the core reset in an
       occasion. ``test_mode`` is 1 for a short stretch that resets each
       domain through its pin. ``scan_en`` stays 0, since at 1 it opens
       every clock gate and the registers that then load are an
       implementation's choice, not a behaviour of the ports.

After each completed occasion, one of the resets between occasions is a
core reset 0 to 40 ``clk`` cycles after the AXI side takes a request, with
every register read after it. The testbench counts the requests taken since
the last reset at the ports and adds a read where needed, so that the
aimed request leaves the request toggle at 1. Each seed's first such reset
follows a ``SUBFRAME_TAGS`` write that changes every tag and comes twice in
a row, the later ones follow a ``THRESHOLD``, ``CTRL`` or ``SUBFRAME_TAGS``
write or a read. A core that takes the last request again after its reset
shows it at the next read.

``make lockstep-faults`` shows that the test finds differences. It runs the
reference's RTL unchanged, which must pass every seed, and copies with one
planted difference each (``tests/lockstep/faults.py``), which must fail at
a mismatch. Every copy runs with every seed, several at once, and the
target prints for each copy how many seeds it failed. It fails if the
unchanged copy fails a seed, if a copy passes every seed or gives no
verdict, or if a copy marked to fail on every seed passes one. Only
``toggle_in_core_reset`` is so marked, since the aimed resets exist for it.

At commit 6c322cb, ``make lockstep THREADS=4`` ran the low-power
revision's RTL beside the metal revision's and passed the five seeds in
49 s, with these figures.

.. list-table::
   :header-rows: 1
   :widths: 10 16 24 16 16 18

   * - Seed
     - ``clk`` cycles
     - Occasions completed, stopped, ended at once
     - Core resets (aimed)
     - AXI resets
     - AXI transfers
   * - 1
     - 217,607
     - 4, 1, 2
     - 12 (5)
     - 7
     - 2,484
   * - 2
     - 207,224
     - 4, 1, 1
     - 12 (5)
     - 5
     - 2,283
   * - 3
     - 204,286
     - 4, 1, 2
     - 10 (5)
     - 8
     - 2,321
   * - 4
     - 203,513
     - 4, 1, 5
     - 13 (5)
     - 4
     - 2,229
   * - 5
     - 189,849
     - 4, 1, 3
     - 11 (5)
     - 4
     - 2,189

The resets include the two of the ``test_mode`` stretch. ``make
lockstep-faults THREADS=4`` at the same commit passed in 2 min 11 s. The
unchanged copy passed all five seeds, and every copy failed all five.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Copy
     - Difference
     - First mismatch, seeds 1 to 5 (``clk`` cycle)
   * - ``status_on_error``
     - ``STATUS`` reads ``COMPLETE`` as 0 while ``ERROR`` is set
     - 46,298, 46,591, 49,963, 1,336, 44,202
   * - ``count_full_table``
     - ``CAND_COUNT`` reads 31 when the table holds 32 entries
     - 163,235, 41,255, 154,662, 152,645, 139,601
   * - ``occasion_end_late``
     - An occasion ends one ``clk`` cycle late
     - 41,538, 41,159, 44,775, 46,342, 40,206
   * - ``irq_rise_late``
     - ``irq_done`` rises one ``axi_clk`` cycle late
     - 42,042, 41,159, 45,815, 1,326, 39,838
   * - ``cycles_in_axi_reset``
     - ``OCCASION_CYCLES`` stops while the AXI side is in reset
     - 16,258, 10,529, 36,385, 79,261, 28,254
   * - ``toggle_in_core_reset``
     - The AXI side keeps its request toggle through a core reset, so the
       core takes the last request again after the reset
     - 44,248, 44,139, 47,557, 48,830, 42,550
   * - ``clamp_high``
     - The SINR clamp's upper bound is +41
     - 41,594, 41,307, 44,909, 109,199, 40,352
   * - ``clamp_low``
     - The SINR clamp's lower bound is -24
     - 41,708, 41,381, 44,837, 109,271, 40,282

``toggle_in_core_reset`` shows only where a core reset comes while the
request toggle is 1 and the last request changes what a later read returns.
Before the aimed resets, the random traffic made that happen in seeds 1, 2
and 5 alone. Now every seed's first aimed reset finds it, at the
``SUBFRAME_TAGS`` read after that reset. Only that first pair is certain
to expose it: a later aimed reset follows a random request, and a reset
that reaches the core before the core sees the request comes only from the
random resets. At commit 0865357, seeds 6 to 10 also failed every copy
and passed the unchanged one, and the low-power RTL passed them.

Free space before continuous integration
----------------------------------------

``.ci/run`` calls ``scripts/disk_check.sh`` on the build folder before
``make check``. The three revisions' flows leave about 13 GB there, and the
check fails unless the file system holds at least ``NCM_MIN_FREE_GB`` (30 by
default), or when ``df`` gives no number, so that a full disk stops the run
at its start instead of failing steps part of the way through. A CI run of
3069b33 ran out of space in the final revision's placement and failed its
later steps for that reason alone. The first step of ``make check``,
``disk-check-fault``, asks for 1,000,000 GB and must see the check fail.

Release record
--------------

``make release-record`` runs ``scripts/release_digest.py`` on the views of
each revision. ``tests/release/run.sh`` runs it on small views of two
revisions that it writes itself, where it must pass, and on copies where it
must fail: a Liberty view missing, a library named as the other revision's
view, an abstract whose macro is not ``ncm``, a listed file without its
revision's name, and a GDS cut before its last record. It also writes one
GDS again with other dates and checks that only the checksum of the file as
written changes. CI runs it as the step ``release-test``.

Comparison test
---------------

The comparison test shows that the speed grade ``ncm_sinr_184`` gives the
low-power revision's responses, table and measurements, while its occasions
may take more ``clk`` cycles. The lockstep test cannot show that, because it
compares every output in every cycle. ``make compare`` simulates the grade's RTL (``build/ncm_sinr_184/rtl``) beside the reference,
the low-power revision's RTL (``build/ncm_sinr_lp/rtl``), in one testbench,
``tests/compare/ncm_compare_tb.sv``, written from the interface
specification. Every ``OCCASION_CYCLES`` read may exceed the reference's by
0 to ``COMPARE_DELTA_MAX`` (604) cycles, and each completed occasion must take
exactly ``COMPARE_EXTRA`` more, 508 cycles and 3 for each candidate in its
table, as the interface specification states (Speed grade). As in the lockstep test, ``tests/lockstep/prefix.py`` renames the
reference's modules and ``tests/lockstep/ports.py`` first checks that both
top modules declare the same parameters and ports.

Each design has a stimulus thread of its own, with its own ``axi_clk``,
resets, RE link and AXI4-Lite master, on the shared ``clk``. Both threads run
the same program, which follows from the seed alone. A thread draws its
random numbers in program order and never in a loop whose length depends on
the design's timing, so both threads make the same steps and the same
transfers in the same order. Each thread waits for its own design's
responses, so the two runs drift apart in time. The program holds what the
lockstep test's stimulus holds: subframes with random tags, gaps, shortened
subframes and position errors, occasions with random tags, ``THRESHOLD`` and
``IRQ_ENABLE``, AXI traffic with random ``WSTRB``, delays and ready lags,
resets of either domain in and between occasions, ``test_mode`` stretches and
``axi_clk`` phase shifts. Each seed runs until six occasions have completed.

Each thread writes every transfer of the program and a few other records
into its log, in program order. The testbench compares entry *n* of one log
with entry *n* of the other as soon as both are complete. The run stops at
the first difference with its program step, both values and the ``clk``
cycle at which each design gave its value.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Entry
     - How the two designs must agree
   * - AXI transfer
     - The response code and the read data are equal. A transfer that an
       AXI reset drops must be dropped in both.
   * - Transfer met by a core reset at its handshake
     - Each design may answer OKAY with the value of the same read just
       before, or SLVERR with data 0, because the latencies decide whether
       the AXI side sees the reset first. Each answer is checked on its own.
   * - ``OCCASION_CYCLES`` read
     - After an occasion the grade's value is the reference's plus 0 to N.
       While ``BUSY`` is 1 only the response is compared.
   * - ``STATUS`` polls of one wait
     - The number of polls is not compared. While START is awaited every
       poll must read idle until ``BUSY``, or ``DONE`` with ``ERROR``,
       appears. While ``DONE`` is awaited every poll must read ``BUSY`` until
       ``DONE`` appears. ``COMPLETE`` must keep its value and no other bit may
       be set. The last polls of both designs must be equal.
   * - ``irq_done`` rises
     - The rises counted so far are equal at checkpoints, each 64 ``clk``
       cycles after the bus goes quiet.
   * - Results of an occasion
     - ``CAND_COUNT``, ``RSSI``, ``RE_ERRORS`` and a signature of the 128
       table words are equal, besides each read itself.

Every transfer inside an occasion must meet ``BUSY`` in both designs, or a
table read that one design answers with SLVERR could get OKAY from the
other. The program inside an occasion therefore ends, its closing ``STATUS``
read included, within 37,270 ``clk`` cycles of the poll that saw ``BUSY``.
The reference's shortest occasion takes 37,770 cycles (an empty table), and
the grade's occasions take 0 to N cycles more, so a transfer inside that
window meets ``BUSY`` in both. The 500 cycles of margin cover the poll that
saw ``BUSY`` and the closing read, 10 cycles each on the reference, with
room for far slower AXI responses. The steps start in slots spread over the
window, and the last reads and writes start 500 cycles before its end. The
closing read must find ``BUSY`` on the reference, or the run stops with no
verdict.

Each seed's program reaches every reset kind and every aimed case at least
once. The ten reset kinds (a core reset while the bus is quiet, at a
handshake, with a response waiting, with a transfer presented during the
reset, inside a subframe and just after a write, an AXI reset while the bus
is quiet, inside a transfer and with a response waiting, and the
``test_mode`` stretch) come from a shuffled bag, and the kinds left in it run
after the last occasion. The aimed cases are these:

* an RE error on the first RE of a subframe, between occasions and while
  ``BUSY`` is 1, and an error inside a subframe while ``BUSY`` is 1,
* writes of ``THRESHOLD``, ``ARM``, ``SUBFRAME_TAGS`` and ``START`` that
  ``BUSY`` ignores, in the window and again in its last 500 cycles,
* an AXI reset with ``DONE`` and ``IRQ_ENABLE`` set, after the first
  occasion to complete,
* a ``THRESHOLD`` of 0, which fills the table, in one of the first three
  occasions to complete,
* writes of ``ARM`` and ``SUBFRAME_TAGS`` during a delivery, at least 300 RE
  slots from every RE whose tag a buffer holds, so that the outcome does not
  depend on the cycle at which the write arrives.

The program runs further occasions or deliveries until each aimed case has
come.

``make compare-faults`` shows that the test finds differences. It runs the
reference unchanged and copies with one planted difference each
(``tests/compare/faults.py``), with every seed and an ``OCCASION_CYCLES``
bound of 400. Four copies must pass every seed: the unchanged one, two whose
timing alone differs within the bound, and one whose occasions end one cycle
late. Every other copy must fail every seed. The target fails otherwise, and
when a copy gives no verdict. ``faults.py --slower CYCLES`` writes a further
copy whose occasions end CYCLES cycles late. Run beside the reference, that
copy must pass with N at CYCLES and fail with N one cycle below.

The figures below come from ``tests/compare/run.sh``, which both targets
call, at one job, on the low-power revision's RTL of commit deb1d1c. Run
beside an identical copy with N = 0, the test passed the five seeds in 33 s.

.. list-table::
   :header-rows: 1
   :widths: 10 16 24 16 16 18

   * - Seed
     - ``clk`` cycles
     - Occasions completed, stopped, ended at once
     - Core resets (just after a write)
     - AXI resets
     - AXI transfers
   * - 1
     - 319,523
     - 6, 2, 1
     - 8 (2)
     - 6
     - 1,766
   * - 2
     - 310,899
     - 6, 2, 2
     - 16 (4)
     - 8
     - 2,060
   * - 3
     - 307,795
     - 6, 1, 1
     - 8 (2)
     - 6
     - 1,757
   * - 4
     - 289,526
     - 6, 1, 1
     - 8 (2)
     - 4
     - 1,744
   * - 5
     - 392,531
     - 6, 5, 1
     - 16 (4)
     - 8
     - 1,986

The resets include the two of each ``test_mode`` stretch. In every seed the
closing read of each occasion came at least 832 cycles before ``DONE``. The
copies whose occasions end 300 and 1,900 cycles late, with START three
cycles late and AXI responses two ``axi_clk`` cycles late, passed the five
seeds with N at 300 and 1,900 in 34 s and 38 s, and failed every seed at the
first ``OCCASION_CYCLES`` read with N at 299 and 1,899. The copy whose
``irq_done`` follows four ``axi_clk`` cycles late passed with N = 1.
``make compare-faults`` passed in 3 min 55 s. The four copies marked to pass
passed all five seeds, and every other copy failed all five.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Copy
     - Difference
     - First mismatch, seed 1
   * - ``cycles_over_bound``
     - Occasions end 401 cycles late
     - ``OCCASION_CYCLES`` after occasion 0
   * - ``cycles_short``
     - ``OCCASION_CYCLES`` leaves out the last busy cycle
     - ``OCCASION_CYCLES`` after occasion 0
   * - ``power_bit``
     - ``CAND_POWER`` reads RSRQ bit 0 inverted where RSRP is odd
     - table after occasion 0
   * - ``timing_sign``
     - ``CAND_ID`` reads the sign of the timing as 0
     - table after occasion 0
   * - ``count_full_table``
     - ``CAND_COUNT`` reads 31 when the table holds 32 entries
     - results of occasion 5
   * - ``table_read_in_busy``
     - A table read while ``BUSY`` gets OKAY
     - last reads of occasion 0
   * - ``table_write_okay``
     - A write to the table gets OKAY
     - last reads of occasion 0
   * - ``errors_in_busy``
     - ``RE_ERRORS`` does not count while ``BUSY``
     - subframes in occasion 0
   * - ``errors_at_start``
     - ``RE_ERRORS`` does not count an error that starts a subframe
     - subframes in occasion 0
   * - ``threshold_in_busy``
     - A ``THRESHOLD`` write while ``BUSY`` is taken
     - ignored writes in occasion 0
   * - ``threshold_late_in_busy``
     - A ``THRESHOLD`` write while ``BUSY`` is taken once
       ``OCCASION_CYCLES`` passes 30,000
     - last reads of occasion 0
   * - ``done_before_busy_ends``
     - ``DONE`` rises 300 cycles before ``BUSY`` falls, and
       ``OCCASION_CYCLES`` counts them
     - polls for ``DONE`` of occasion 0
   * - ``irq_after_axi_reset``
     - ``irq_done`` stays low after an AXI reset until ``DONE`` or
       ``IRQ_ENABLE`` changes
     - AXI reset after occasion 0
   * - ``toggle_in_core_reset``
     - The AXI side keeps its request toggle through a core reset
     - core reset in occasion 4

Before the window reached the end of the shortest occasion and the polls
were checked, ``threshold_late_in_busy`` and ``done_before_busy_ends``
passed all five seeds, and ``errors_at_start`` failed only seeds 3 to 5.
Seeds 6 to 10 also failed every copy and passed the unchanged one.

The test has these known weaknesses.

* It has not run on the grade, whose RTL does not exist yet. Every figure
  above comes from copies of the low-power RTL.
* The window's bound of 37,770 cycles is the reference's shortest occasion
  as the runs measured it, not a figure of the interface specification.
* Reads of ``RSSI`` inside the window are compared exactly. In an occasion
  with two candidates the reference set ``RSSI`` about 50 cycles before
  ``DONE``, after its identity search. A grade that sets it earlier than
  37,270 cycles into an occasion fails, although the specification does not
  fix that cycle.
* After the closing read, which comes about 850 cycles before ``DONE`` in the
  shortest occasions and about 1,700 in those with a full table, only the
  pattern of the ``STATUS`` polls is compared. The polls come about every
  210 cycles, so an overlap of ``BUSY`` and ``DONE``, or a gap between them,
  that is shorter than that can pass.
* No planted copy breaks the polls that wait for START. They are checked by
  the same code as the polls for ``DONE``, which ``done_before_busy_ends``
  fails.
* Cases that depend on the exact cycle are not tested: a write of 1 to
  ``DONE`` on the cycle ``DONE`` sets, an RE error on the cycle
  ``RE_ERRORS`` is written, and ``ARM`` or ``SUBFRAME_TAGS`` written near the
  start or end of a subframe that a buffer takes. Beside a delivery the
  program does not read ``STATUS``, ``ARM`` or ``RE_ERRORS``, since their
  values then depend on the timing.
* A transfer met by a core reset at its handshake passes with either answer
  from each design, so a design that always answers such transfers with
  SLVERR passes.
* The latencies themselves are not compared. Responses, ``irq_done`` and
  ``BUSY`` may come at any cycle, and only the order of the transfers and
  the count of ``irq_done`` rises are checked.
* ``OCCASION_CYCLES`` is checked against the formula only for occasions
  that complete; inside an occasion only its response code is compared.
* ``scan_en`` stays 0, as in the lockstep test.

On the grade's RTL at commit c5fbe31, ``make compare THREADS=2`` passed all
five seeds in 42 s. The completed occasions took 508 to 604 cycles more than
the reference's, each exactly 508 plus 3 for each candidate, and with
``COMPARE_EXTRA="507 3"`` seed 1 fails at its first completed occasion.

Speed grade unit tests
----------------------

The speed grade ``ncm_sinr_184`` runs the low-power revision's design at
5.425 ns. Its butterfly loop has a budget of 11 cycles from a read address to
the write of its result, its peak search compares and updates the running
peak in one cycle, and it adds two clock gates, ``u_request_gate`` in the
sequencer and ``u_energy_gate`` in the averager. ``make grade-unit-tests``
checks these on the grade's RTL with three unit benches in
``tests/unit/grade/``, after ``make grade-sources``. Each bench must pass on
the RTL and fail with each of its planted mutants. ``tests/unit/grade/mutants.py``
makes each mutant by exact text changes in a copy of one RTL file, and a
change whose text is not found once counts as a failure. The script prints a
line for every run and ends with the number of runs passed and failed.
``SEED`` (1 by default) selects the lane rounds and every random choice of
the benches.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bench
     - What it checks
   * - ``loop_tb``
     - One lane with its four buffer wrappers and the kit's SRAM models runs
       the 50 rounds that ``tests/unit/lane/gen_rounds.py`` writes, and each
       result must match the reference model. The lane works in place, so
       the word that pass 2 or 3 reads at a macro and address is written at
       the same macro and address of the other buffer pair. Every such word
       must be written exactly once, at most 11 cycles after the first read
       of its butterfly pair, since each of its points depends on all four
       words of the pair. Every word that passes 2 to 4 read must be the
       one that the pass before wrote there, with the same data. Pass 4 must
       hand both halves of every butterfly pair to the peak search, at most
       10 cycles after the pair's first read, because it has no holding
       register for digits 2 and 3.
   * - ``peak_tb``
     - ``ncm_peak_search`` takes about 2,600 random butterflies in 63
       segments. At every clock edge the running peak must equal a reference
       that takes each candidate on the edge after the cycle in which it
       stands in the compare stage, with a lower bin winning a tie and
       ``clear`` taking priority. At the end of a segment the peak must be
       the largest magnitude of its points and the lowest bin among those
       that have it. The stimulus has valid gaps, back-to-back points, ties
       within a butterfly and with the running peak, full-scale and zero
       points, points held by ``last_pass``, clears while a candidate is in
       the compare stage, ``scan_en`` at random and a reset with points in
       flight.
   * - ``gate_tb``
     - The sequencer, with the stand-ins of its own unit bench, takes about
       1,100 host requests and two occasions, and the averager takes random
       samples. Each gate must pass a clock edge exactly when its group
       loads, and on every edge in reset or with ``scan_en`` at 1. The bench
       derives each load condition from its own inputs. Requests come with
       the AXI side in reset and with core resets at either toggle value,
       and the run fails unless the load, the reset and ``scan_en`` each open
       each gate alone at least once.

With seed 1 every run gave the expected result, in 10 s for all 15 runs.
Seeds 2 to 5 gave the same results.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Bench
     - Run
     - Result
   * - ``loop_tb``
     - RTL
     - passes, 12,800 writes, 6,400 at 10 cycles and 6,400 at 11, pass 4
       outputs at 10 cycles at most, 50 results right
   * - ``loop_tb``
     - a register stage added at the butterfly's outputs
     - fails, every write at 11 or 12 cycles, while all 50 results stay
       right
   * - ``loop_tb``
     - digits 2 and 3 of pass 3 never written
     - fails, a word of pass 3 read and never written
   * - ``loop_tb``
     - high butterflies of pass 4 not given to the peak search
     - fails, half 1 of every pair missing in pass 4
   * - ``peak_tb``
     - RTL
     - passes, 362 updates, 93 ties won and 505 lost, 23 clears over a
       candidate
   * - ``peak_tb``
     - compare result registered
     - fails, the peak one edge late from the first candidate on, and 10
       segments end wrong
   * - ``peak_tb``
     - a higher bin wins a tie
     - fails, 30 segments end wrong
   * - ``peak_tb``
     - a candidate wins over ``clear``
     - fails, the peak kept over a clear
   * - ``gate_tb``
     - RTL
     - passes, 1,217 request gate edges and 22,827 energy gate edges
   * - ``gate_tb``
     - either gate not opened by reset
     - fails, no edge at the first edge of reset
   * - ``gate_tb``
     - either gate not opened by ``scan_en``
     - fails, no edge with ``scan_en`` at 1
   * - ``gate_tb``
     - either gate always open
     - fails, an edge without a load

On the low-power revision's RTL the loop bench measures 10 cycles from a
pair's first read to its last write, one cycle less than on the grade.

Port reset tests
----------------

Two tests in ``tests/axi_reset/ncm_axi_reset_tb.sv`` hold the reset rules
of the interface specification (Clocks and resets) at the ports of the
whole block, on a revision's RTL in the simulator. ``make
axi-handshake-test`` and ``make core-reset-sweep`` run them on the base
revision, and ``make grade-axi-handshake-test`` and ``make
grade-core-reset-sweep`` on the speed grade, whose sequencer decodes AXI
requests a cycle later. Each prints a line for every reset and fails on any
error. Both also print the register response latency, from the address
handshake to the edge that takes the response: 4 ``clk`` cycles in the
base revision and 6 in the speed grade, for reads and writes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Test
     - What it checks
   * - ``handshake``
     - The master presents a write to ``THRESHOLD`` (or a read of ``ARM``),
       the slave raises its readies, and ``axi_rst_n`` falls before the next
       edge, when the master drops its valids and shows ``ARM``'s address
       with data 0. The AXI reset lasts 4, 5 or 6 cycles, in both
       ``axi_clk`` phases. ``ARM`` must read 7 and ``THRESHOLD`` 384
       afterwards, and no request may reach the core on an edge without a
       handshake. First, a master that breaks the protocol withdraws
       ``ARVALID`` after ``ARREADY`` rose and presents a write instead: no
       request may come from the read, and the write must then complete
       alone.
   * - ``sweep``
     - Reads, then writes, stream back to back with REs, and ``rst_n``
       falls at each of 16 ``clk`` offsets from an address handshake, in
       both ``axi_clk`` phases, for 10 or 11 ``clk`` cycles: 64 core resets.
       No AW, W, AR, B, R or RE handshake may fall on a ``clk`` edge from
       the one where the core enters reset to the one where it leaves it.
       SLVERR is allowed only for a transfer that ``rst_n`` met, with read
       data 0, one transfer is outstanding at most, and transfers must flow
       again after each release.

``make grade-axi-reset-faults`` runs the tests on copies of the speed grade's
RTL with planted faults, each of which must fail: one or three hold stages
in the core's reset instead of four, ``re_ready`` reset by the core's own
reset, readies raised or SLVERR given from the core's own reset instead of
the early one, ``ACCEPT`` passing a request without a handshake, and a
write taken on its valids alone without ``AWREADY`` (the sign-off's mutant
of that term survived the top-level bench, since a master that keeps to the
protocol drops its valids only in reset). It runs
on the speed grade because its register responses take longest. In the
base revision every register response is taken before the early reset
could matter, so SLVERR from the core's own reset passes there. Continuous
integration runs all of these. Each takes a few seconds.
