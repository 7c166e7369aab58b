# Chaozhou-NCM

Chaozhou-NCM is the neighbor-cell measurement engine of an NB-IoT modem. It
captures three downlink subframes of frequency-domain resource elements from
the demodulator, tests all 504 cell identities against the captured NSSS in
four correlator lanes (a 256-point radix-4 FFT each), measures NRSRP and
NRSRQ on the NRS of the 32 strongest detected cells, and leaves the table for
the protocol processor to read over AXI4-Lite, with a done interrupt. It is
built flat, as the level `ncm`, in IHP SG13G2 at 153.6 MHz, with 20
single-port SRAM macros.

It comes in five revisions with the same pins, outline, macros and power
grid. The base revision is the block as first planned. The final revision,
`ncm_sinr`, adds each candidate's NRS SINR in 1 dB steps to the spare field
of its power register (doc/interface.rst, NRS SINR), sets `INFO` bit 16 and
carries 68 clusters of spare cells. The metal revision, `ncm_sinr_m1`,
clamps that SINR to -23 to +40 dB (doc/interface.rst, Metal revision), made
in metal alone from 21 of those spare gates. The low-power revision,
`ncm_sinr_lp`, does what the metal revision does with its registers and
macro data pins gated, at 177.6 mW against a target of 180 mW in the
release 1.3 run (doc/plan.rst, Low-power revision). The speed grade, `ncm_sinr_184`, does what the
low-power revision does at 184.32 MHz (doc/plan.rst, Speed grade).

![Routed layout of ncm_sinr_lp of release 1.2: four rows of SRAMs with two logic bands between them](runs/ncm_sinr_lp_routed.png)

## Status

**Release 1.3 is commit 2c5533c, signed off in all five revisions.** One
`make signoff SIGNOFF_FLAGS=--release` from a clean clone of that commit
(runs R14, F11, M05, L08 and G06, runs/r14_release_1_3.rst) built the five
revisions to GDS in 3 h 15 min on 15 cores, passed all 41 of the project's
own checks and the IR tile comparison of each revision, and ended in
`SIGNOFF PASS` for `ncm` (30 checks), `ncm_sinr` (31), `ncm_sinr_m1`
(31), `ncm_sinr_lp` (31) and `ncm_sinr_184` (31) against the
release bars. Its layouts are those of the first release run at 8f4fc9d
(runs R13, F10, M04, L07 and G05, runs/r13_release_1_3.rst), with the same
checksums, and `runs/signoff.csv` holds their figures, written by the
sign-off's own record runs on those layouts. The speed grade signs off
with two items of the project's own open: its IR bound is over the block's
share, and three of its mutant survivors have no unit test (Open items).

Release 1.3 repairs three design faults of the base RTL, and so of all five
revisions, each with a test that failed before the repair:

* A lone cell whose NSSS REs are near full scale was missed: the FFT input
  clipped the coherent subcarrier sums above an RE amplitude of about
  11,900, while the energy was summed before the clip. Each identity now
  takes a block exponent of 0, 1 or 2 for its FFT input, with the energy on
  the same scale, and candidates are ranked and reported on the scale of
  exponent 0 (`CAND_PEAK` [29:0]). Nothing changes where no sum clipped, so
  the locked cases stand. The cases `lone_full_scale` (amplitude 32,000,
  metric 2,118 where it was 311) and `strong_cell` (a strong cell that
  ranking on its own scale would drop from a full table) run in every
  revision's bench (doc/interface.rst, NSSS detection; doc/verification.rst,
  Strong cell cases).
* The AXI slave passed a request to the core after raising its readies even
  when the master had dropped its valids on entering reset. It now passes
  only a transfer whose handshake happened (`make axi-handshake-test`).
* The AXI port could take a transfer while the core was in reset. The
  core now enters reset five `clk` edges after its synchronizer, while the
  AXI side and `re_ready` read the synchronizer's own output, so no address
  handshake falls inside the core reset, nor a response that the master
  takes at once (`make core-reset-sweep`, 64 resets at every `clk` offset;
  doc/interface.rst, Resets).

`make ir-report` fails when a revision's IR bound exceeds the block's
claimed 1.25% of each rail, unless `signoff/pending` lists the miss, and
`make signoff` compares each bound with its sign-off workload tile by tile
(`make ir-bound`). The speed grade's bound, 2.65% and 2.91%, is listed as a
miss. The sign-off's own `ir_drop_pct` can't be tightened to the share under
the locked limit (`signoff/pending`, row `ir_share_limit`). The interface
specification states the NRSRP accuracy as a statistic, the occasion length
with identity 503 and eleven further rules (doc/interface.rst).

Every revision is laid out on the frozen floorplan. The metal revision's
change starts from this release's final layout, recorded in
`eco/m1/start.sha256` (`make m1-start-record`); it takes 21 spare gates and
reroutes 33 nets. The base, final and metal revisions ask 0.42 ns of macro
clock lead with a skew bound of 0.12 ns, and the low-power revision and the speed
grade trim early clock leaves on the routed wires (run L06). The speed grade
gives each macro clock gate a branch of its own (run G03).

Release 1.2 (commit 8ec7158, runs R12, F09, M03 and L05,
runs/r12_release_1_2.rst) is the previous release: four revisions, without
the speed grade, whose RTL holds the three faults above. Release 1.1 is
commit 81c388d (runs R11, F07 and M02), and release 1.0 commit 38e7187
(runs R08 and F03). A release is always named by the commit that its `make
signoff` ran at.

`signoff/pending` lists no sign-off check. It lists four open items of the
project's own: the kit's extra DRC rule set on release 1.3's layouts, the
sign-off's refusal to tighten its IR limit to the block's share (a `tool:`
row), the speed grade's IR bound over that share, and the speed grade's
mutant survivors without a unit test (see Open items).

The outline, pins, macro placement and power grid of the base revision
are frozen (commit 4e5037d), and its RTL changes only by the repairs of
release 1.3, which every revision carries. The final revision's RTL and testbench changes are
patches in `eco/`, and it is placed and routed again on the base
floorplan. The metal revision's changes are patches in `eco/m1/` on top of
those, and its layout is made by a scripted change on the final revision's
routed layout (`make m1-flow`).

## Targets and results

Every figure below comes from runs R14, F11, M05, L08 and G06, the release
run of release 1.3 at commit 2c5533c (runs/r14_release_1_3.rst). On the same
layouts, their sign-off reports, clock reports and IR bounds give the same
figures as runs R13, F10, M04, L07 and G05 (runs/r13_release_1_3.rst),
whose worst-path excerpts are committed. The sign-off's figures of
release 1.2 are in runs/r12_release_1_2.rst.

| Target | Specification | Base revision (R14) | `ncm_sinr` (F11) | `ncm_sinr_m1` (M05) | `ncm_sinr_lp` (L08) | `ncm_sinr_184` (G06) |
|---|---|---|---|---|---|---|
| Core clock `clk` | 153.6 MHz (6.510 ns), slow corner, 5% OCV, 0.2 ns uncertainty | +0.365 ns worst setup slack, TNS 0 | +0.467 ns, TNS 0 | +0.467 ns, TNS 0 | +0.344 ns, TNS 0 | 184.32 MHz (5.425 ns): +0.067 ns, TNS 0 |
| AXI clock `axi_clk` | 76.8 MHz, `clk` / 2, timed together with `clk` | met with 0.2 ns of skew between the pins held in the SDC | met, as base | met, as base | met, as base | 92.16 MHz, `clk` / 2, met as base |
| Scan shift | 20 MHz, both clock pins | +22.12 ns worst setup slack | +22.07 ns | +22.07 ns | +22.64 ns | +22.34 ns |
| Hold | 50 ps uncertainty, 0.2 ns more between the clocks, every corner | +0.120 / +0.078 / +0.032 ns (slow / typical / fast) | +0.194 / +0.113 / +0.057 ns | +0.194 / +0.113 / +0.057 ns | +0.322 / +0.195 / +0.103 ns | +0.288 / +0.195 / +0.092 ns |
| Skew | `clk` flip-flops within 0.2 ns and `clk` and `axi_clk` within 0.1 ns inside the block, slow corner | 0.141 ns; +0.025 ns apart | 0.183 ns; +0.027 ns | as `ncm_sinr` | 0.161 ns; -0.002 ns | 0.184 ns; +0.032 ns |
| Macro clock lead | over the read-data registers, slow corner: 0.3 to 0.5 ns, the speed grade 0.8 to 1.0 ns | 0.376 to 0.453 ns | 0.324 to 0.440 ns | as `ncm_sinr` | 0.365 to 0.468 ns | 0.851 to 0.940 ns |
| RE link budget, north | 2.9 ns in and out | held in the SDC, `sdc` passes | as base | as base | as base | as base |
| AXI and interrupt budget, south | 5.2 ns in and out | held in the SDC, `sdc` passes | as base | as base | as base | as base |
| Pins | RE north, AXI south, clocks, resets and test west, none east | floorplan check passes | identical to base (`make identity`) | identical | identical | identical |
| Outline | 4,712.16 x 1,065.96 um, at most 5,022,975 um2 | 5,022,975 um2 | identical to base | identical | identical | identical |
| Utilization | about 59% of the room outside the macros, about 64% with the SINR drop | 62.0% placed | 63.5% before the spares | as `ncm_sinr` | 63.8% placed | 66.6% placed |
| Spare cells | about 1% of the cell area, in the final revision | none | 68 clusters | 21 gates used, no cell added, removed, moved or resized, 33 nets rerouted | 68 clusters at sites chosen by query | 68 clusters at sites chosen by query |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, `routing` passes | as base | every layer below Metal1 as `ncm_sinr` (`frozen` passes) | as base | as base |
| Power | slow corner, workload activity; the low-power revision at most 180 mW | 211.73 mW | 214.65 mW | 214.65 mW | 177.62 mW | 199.55 mW |
| Workload energy | slow corner, over the whole workload run; the speed grade at most 51,500 nJ | 57,722 nJ | 58,517 nJ | 58,517 nJ | 48,422 nJ | 45,995 nJ |
| Static IR drop | 3% per rail, slow corner; the block claims 1.25% | 0.111% at the workload; bound 1.02% / 1.03% (VDD / VSS) | 0.129%; bound 1.18% / 1.11% | 0.129%; bound 1.18% / 1.11% | 0.143%; bound 0.85% / 1.00% | 0.153%; bound 2.65% / 2.91%, over the share (Open items) |
| Occasion time | at most ceil(504/4) x 450 = 56,700 cycles; the speed grade at most 40,536 | 38,606 cycles (testbench workload run) | 38,606 cycles | 38,606 cycles | 38,606 cycles | 39,209 cycles |
| Macro area | at least 1.0 mm2 | 1,006,781 um2 (20 macros) | as base | as base | as base | as base |
| Size | about 100,000 placed cells, about 108,000 with the SINR drop | 143,100 cells synthesized, 162,926 placed | 147,021 synthesized, 167,333 placed | 147,042 in its comparison netlist, 167,333 placed | 148,184 synthesized, 170,571 placed | 147,832 synthesized, 175,950 placed |
| Scan | full scan, 16 chains, a clock gate on every lane and buffer | shift simulation passes on 16 chains | passes | passes | passes | passes |
| RTL to netlist | equivalence | `equiv` passes; `rtl` with 2,947 of 57,013 compare points on random runs; `make equiv` passes | `rtl` with 3,066 of 58,120; `make final-equiv` passes | `rtl` with 3,068 of 58,120; `make m1-equiv` passes | `rtl` with 3,051 of 58,192; `make lp-equiv` passes | `rtl` with 1,077 of 60,469 on random runs; `make grade-equiv` passes |
| DRC and LVS | kit decks, no waiver | DRC 0 markers over the kit's 590 main rules; LVS clean | as base | as base | as base | DRC 0 over the 590 main rules; LVS clean |

The sign-off's slack, power and IR figures are at the slow corner (1.08 V,
125 C) unless a corner is named. Placed cells count the macros and the spare
cells and leave out fill cells; synthesized cells leave out the spares.
Power takes its activity from the testbench's workload run, a simulation
without cell delays, so glitch power is left out. The IR bound is `make
ir-report`'s, at the activity and feed that doc/integration.rst (Power)
states.

## Using the repository

You need the installed design tools (see [tools/README.rst](tools/README.rst)
for the programs, their versions and which runs each step) and the installed
`signoff` command, which is the project's sign-off and which this project
needs. The IHP SG13G2 kit is read from `$PDK_ROOT`, and the flow scripts from
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make check` | the test command: everything that CI runs, ending with `N passed, N failed` |
| `make flow`, `make final-flow`, `make lp-flow` | synthesis to GDS of the base, the final and the low-power revision, in `build/` |
| `make lp-unit-tests`, `make lockstep`, `make lockstep-faults` | the low-power revision's gate and hold unit tests with their mutants, and its RTL run beside the metal revision's on random stimulus, output by output and cycle by cycle, with the same test on planted differences (doc/verification.rst, Lockstep test) |
| `make m1-flow` | the metal revision: a check that the start is the released final layout recorded in `eco/m1/start.sha256` (`make m1-start-record ECO_START_RELEASE=...` records a new one), the clamp synthesized onto the spare cells' types, mapped onto the nearest spares, its nets routed with every other net held and spliced into the final revision's layout, with slack and clock balance before and after, and an XOR of the front-end layers at the end. It fails on a net of the change over the antenna ratios after spare diodes, negative slack at the changed register or a clock check that fails after the change only (doc/verification.rst, Metal change checks) |
| `make m1-spares-test`, `make m1-faults-test` | the metal revision's spare cells against the change's record, and the metal change's checks on faulty copies of their inputs |
| `make views`, `make final-views`, `make m1-views`, `make lp-views` | GDS, abstract LEF, netlist, SPEF and Liberty of each corner in each mode, SDC of each mode and the pin table, in `build/views/` and `build/REVISION/views/`, each remade when its inputs' content changes |
| `make release-record` | the SHA-256 of every revision's views in `runs/release_views.txt`; fails if any view is missing |
| `make stamps-test` | the content stamps of the views, the release record and the metal change on a small copy of the tree: a touched input remakes nothing, a changed byte remakes the stages that read it, and planted faults are found |
| `make identity` | builds the revisions and checks that the final DEFs of all five have the same die, pins, macros and supply wires |
| `make grade-sources`, `make grade-flow`, `make grade-unit-tests`, `make compare`, `make compare-faults` | the speed grade's sources and flow, its loop, peak and gate unit benches, and its comparison test beside the low-power revision with planted differences (doc/verification.rst) |
| `make axi-handshake-test`, `make core-reset-sweep`, `make grade-axi-reset-faults` | the port reset tests on a revision's RTL (`grade-` in front for the speed grade): an AXI reset between the slave's ready and the handshake, and a core reset at every `clk` offset with the bus and the RE link busy, with planted faults on the speed grade (doc/verification.rst, Port reset tests) |
| `make transition-report` | worst data and clock transitions of a revision's layout at the slow corner (run T01) |
| `make power-breakdown POWER_DIR=... REVISION=...` | splits a sign-off power run by group and by unit (runs/p01_power_breakdown.rst); `make macro-accesses` counts the macros' accesses over the workload run and prices them with the Liberty, and `make power-faults` runs both on faulty copies |
| `make power-estimate` | the low-power changes' power at placement, each revision's placed database with the activity of its sign-off power run, grouped by change (runs/e01_placement_estimates.rst); `make power-estimate-faults` runs it on faulty inputs |
| `make signoff` | the five revisions from a clean build to GDS, the project's own checks on each (all of them run, and the target fails at the end if one failed; outcomes in `build/signoff/own_checks.txt`), the sign-off of each (`SIGNOFF_FLAGS=--release` for the release bars) and the IR tile comparison of each |
| `make ir-report`, `make ir-bound`, `make ir-faults` | a revision's IR bound at two activities, failing above the block's 1.25% share unless `signoff/pending` lists the miss; the bound against the sign-off's workload tile by tile; both scripts on faulty inputs (doc/integration.rst, Power) |
| `make m1-start-record ECO_START_RELEASE=...` | records the final revision's layout built from this tree as the metal change's start, in `eco/m1/start.sha256` |

`build/` may be a link to a cache folder. CI runs `.ci/run`, which installs
what it uses, stops at once when the build folder's file system has less
than 30 GB free (`scripts/disk_check.sh`; the CI run below took 18 GB),
and calls `make check`. Its function checks (the testbench with
coverage and mutants, the unit tests and proofs, the port reset tests,
each later revision's bench, the clamp tests, the low-power unit tests and the lockstep test)
run beside its layout checks: the base, final and low-power flows through
detailed routing, the floorplan, scan, reset, equivalence and spare-cell
checks, the IR reports of the base, final and low-power layouts with the
IR scripts on faulty inputs, the low-power revision's clock report, the
base layout's sign-off checks, `make identity` with the metal change
itself, and the metal change's checks on faulty inputs. The low-power
revision's sign-off checks beyond `lock,design,bench` do not run in CI. For
the speed grade CI runs its sources, its bench (`lock,design,bench`), its
unit benches, the port reset tests and the comparison test with its planted
copies, and builds its layout in `make identity`; its clock report and
sign-off checks do not run. On a clean clone of 2c5533c, the
release's commit, with an empty home folder, CI passed 55 steps and failed
none in 41 minutes on 15 cores, beside the release run's flows, and its
flows rebuilt the layouts of the release run (the metal change's start
check passed on its own build of the final revision). The commits after
2c5533c change only README.md, run records and `signoff/pending`.

`make signoff` runs the sign-offs four threads each and at most two at a
time, since each needs up to about 17 GB. With `SIGNOFF_FLAGS=--release`,
which leaves out the kit's extra DRC rule set, it took 3 h 15 min on 15
cores for the five revisions of release 1.3 at 2c5533c (flows and own
checks 44 minutes, with CI beside them). Without it, the extra rule set runs on one thread for over two
hours in each, and grows to about 10 GB.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the plan (units, clocking, floorplan, grid, spare cells, final revision), the interface specification, the design review, the verification plan and the integration notes with the pin table |
| `rtl/` | the base revision's SystemVerilog RTL, one module per file |
| `eco/` | the final revision's RTL and testbench changes as patches and its design description, and in `eco/m1/` the metal revision's |
| `tb/`, `tests/` | the top-level testbench, the cases that the model writes for each revision, unit testbenches, and the scan, reset, spare, clamp and identity tests |
| `model/` | the bit-accurate reference model and the case generator |
| `constraints/` | the SDC by mode |
| `flow/` | floorplan, frozen floorplan, power grid, scan, spare cells, clock tree, routing, metal change and view scripts and the flow settings |
| `tools/` | the tool layer: make include, synthesis scripts, hooks and notes |
| `scripts/` | the project's own checks and the metal change's mapping and splicing |
| `signoff/` | the sign-off configuration of each revision, its locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, the recorded sign-off figures, worst-path excerpts and the layout pictures |

## Open items

* The speed grade's IR bound is 2.65% on `VDD` and 2.91% on `VSS`, over the
  block's 1.25% share of each rail (`signoff/pending`, row
  `ncm_sinr_184_ir_share`). Its carry-save multiplier trees draw about half
  again the low-power revision's logic power at the timer's propagated
  activity, on the same frozen grid. A chip that takes the speed grade must
  leave it that much of its 3% and keep the rest for its own grid. The
  sign-off's workload drop is 0.153%.
* The speed grade's sign-off mutant check passes its bars (26 of 30 and 17
  of 20 caught) but leaves seven survivors, three of them its own (the
  butterfly multiply, the candidate list and the strip's block exponent
  flags), which no unit test holds yet (`signoff/pending`, row
  `ncm_sinr_184_mutants`; runs/r14_release_1_3.rst).
* The sign-off's `ir_drop_pct` can't be set to the 1.25% share under the
  locked 3.0%: signoff (1.6d, tried again for this release) refuses a
  second value for a locked limit
  (`signoff/pending`, row `ir_share_limit`). `make ir-report` holds the
  share in its place.
* The interface changed for the integrator in three places: `CAND_PEAK`
  reads 30 bits, the peak on the scale of block exponent 0; the core enters
  reset five `clk` edges after its synchronizer, with `re_ready` low and the
  AXI side answering SLVERR from the second edge; and a transfer whose
  valids the master dropped after the ready rose has no effect
  (doc/interface.rst).
* The low-power revision's changes were estimated at placement only after
  its full run, with the release's sign-off activity (run E01, `make
  power-estimate`): 31.80 mW saved as the flow's power engine reads the
  registers' clock pins, and 39.27 mW as sign-off reads them, against 39.46
  mW in sign-off and 34.9 mW from the RTL. The plan asked for these
  estimates before the layout was built. The placement totals sit about 29
  mW below sign-off, the clock tree that placement lacks. The macro access
  count reads each wrapper's data before the new hold, so its total for the
  low-power revision is the metal revision's less the 17.9 mW that the
  count gives the hold (run L01).
* Only the low-power revision and the speed grade extract with the slow
  corner's capacitance in their routed repair and clock trims. The base,
  final and metal revisions keep the repair on nominal wires; their
  sign-off setup slack is +0.365 and +0.467 ns.
* The front-end XOR of the metal change fails on a difference in Activ,
  GatPoly, Cont, NWell and pSD and on any of those missing from both
  layouts. The other implant and well layers of the kit's layer table are
  drawn in neither layout, and are reported as absent without failing.
* The hand-off views, the release record and the metal change's stages are
  remade on their inputs' content (`make stamps-test`). The metal change's
  mapping and the frozen floorplan's, placed and clock-tree DEFs and the
  extraction comparison's SPEF files still go by dates, and no stamp holds
  the installed flow, the kit's files other than the cell LEF, or the
  tools' versions. The four-revision `make signoff` of release 1.2 ran with
  these stamps.

* The spare cells are built in the hook after the clock tree, not before
  detailed placement as first planned. Built before detailed placement, they
  made the `clk` tree 0.5 ns later and failed the clock report at the slow
  corner (run F04). They are still created after global placement and fixed
  before the detailed placement that makes room for them, but the tree no
  longer sees them (doc/plan.rst, Spare cells; runs/f04_spare_cells.rst).
* The block is 143,100 cells synthesized and 162,926 placed, against the
  planned 100,000, because a lane is 28,800 cells against the 16,000
  estimated. `LANES` stays at 4 for the 20 macros and the specification's
  macro-area goal (runs/r01_trial_synthesis.rst).
* Five drawn mutants survive the top-level testbench in each revision of
  release 1.3 (93% of 30 and 85% of 20 caught, above the bars), because
  their effect never reaches the ports. Unit testbenches catch three of
  them, the port reset tests a fourth (the `AWREADY` term of the AXI slave's
  `write_taken`, which only a master that breaks the protocol shows), and a
  proof shows that the fifth changes nothing that the lane reads
  (doc/verification.rst, Unit checks for mutants, Mutant proofs and Port
  reset tests; all in CI). The sign-off's own count still lists all five,
  since it runs only the top-level bench. No mutant of the clamp survives.
* The sign-off's RTL comparison rests on 20,000 random cycles for some
  compare points in every revision (the low bits of the butterfly
  multipliers' partial products; counts in the table). The project's own
  equivalence check proves the base and final netlists equal to their RTL
  with `scan_en` at 0. For the metal revision it proves the layout equal to
  its comparison netlist; its proof of the RTL against that netlist, guided
  by the final revision's synthesis stages, was undecided after 600 s and is
  left out (runs/m01_metal_revision.rst).
* A release of over 10,000 cells leaves the kit's extra DRC rule set out
  of the sign-off, so the release runs the 590 main rules. The extra set has
  not run on release 1.3's layouts (`signoff/pending`, row `extra_drc`). On
  release 1.2's layouts all 862 rules ran clean on `ncm_sinr_m1` and
  `ncm_sinr_lp` in run D03, and on `ncm_sinr` the extra set never finished
  (runs/d03_extra_drc.rst). The density rules were not run: the block has no
  metal or active fill, which the chip adds (doc/integration.rst, Fill).
* Power takes its activity from a simulation without cell delays, so glitch
  power is left out. The block's IR claim of 1.25% per rail is a bound at
  a stated activity instead (doc/integration.rst, Power).
* The `many_cells` workload case sets `THRESHOLD` to 64 against the default
  384, so that the table fills. Its extra entries are identities that carry
  no cell: the detection metric is normalized to the total NSSS energy, and
  the other cells' cross-correlation leaks into their bins. The case
  `many_cells_default` holds twelve cells over 13 dB at the default
  threshold, and the testbench checks its table against the model
  (doc/interface.rst, Choosing the threshold).
* The sign-off folders of release 1.0 (runs R08 and F03) were not kept. The
  worst-path excerpts of the 1.0 layouts come from runs R07 and F02, which
  signed off the same layouts with the same slacks (runs/r09_worst_paths.rst).
