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
macro data pins gated, at 172.0 mW against a target of 180 mW (doc/plan.rst,
Low-power revision). The speed grade, `ncm_sinr_184`, does what the
low-power revision does at 184.32 MHz; it is in work and not signed off
(doc/plan.rst, Speed grade).

![Routed layout of ncm_sinr_lp, the newest signed-off layout: four rows of SRAMs with two logic bands between them](runs/ncm_sinr_lp_routed.png)

## Status

**Release 1.3 is in work.** Its first step, the kit's extra DRC rule set on
the released layouts (run D03, runs/d03_extra_drc.rst), passed all 272
rules with no marker on `ncm_sinr_m1` (4 h 05 min, 15.3 GB) and
`ncm_sinr_lp` (4 h 11 min, 15.9 GB). On `ncm_sinr` the out-of-memory killer
ended the extra deck after 2 h 40 min, when the free memory fell beside the
three runs; its run started again and had not finished when this work
landed, so that row stays in `signoff/pending`. The released layouts'
transitions are reported in run T01 (doc/integration.rst, Transitions).

The speed grade's RTL (`eco/184/rtl.patch`, commit c5fbe31) passes the
locked bench at 5.425 ns with a 39,209-cycle workload occasion (target at
most 40,536), the comparison test beside the low-power revision (`make
compare`, five seeds, each occasion exactly 508 + 3 x `CAND_COUNT` cycles
longer, as doc/interface.rst states) and its unit benches (`make
grade-unit-tests`, loop count 11 of 11). Its first layouts (runs G01 and
G02, runs/g01_speed_grade.rst) missed the macro read paths and the hold
into the table macro, because the macro clock lead lay outside its 0.8 to
1.0 ns window. Since run G03 (runs/g03_macro_branches.rst, commit 9a0e0ef)
each macro clock gate has a clock branch of its own from the tree's trunk,
the routed leads lie at 0.858 to 0.947 ns at the slow corner, and the
sign-off checks slack, clocks and electrical pass (+0.071 ns worst setup,
+0.133 ns on the macro read data). It is not signed off
(`signoff/pending`, row `grade_signoff`), the five-revision `make signoff`
has not run, and the figures in its column come from G03.

**All four revisions are signed off, as release 1.2 (commit 8ec7158).**
Runs R12, F09, M03 and L05, one `make signoff SIGNOFF_FLAGS=--release` from
a clean clone of that commit, built the four revisions to GDS, passed the
project's own checks (scan shift, four-state reset, equivalence, IR and
clock reports and hand-off views on each, the floorplan check on all but
the metal revision, the spare-cell check on the final, metal and
low-power revisions, the metal change's start and front-end XOR, and
identity), and ended in `SIGNOFF PASS` for `ncm` (29 checks), `ncm_sinr`
(30), `ncm_sinr_m1` (30) and `ncm_sinr_lp` (30) against the release bars
(runs/r12_release_1_2.rst). The clone stood outside the folder that holds
the specification's locked files, so the `lock` check had nothing to
compare there; run on the same files in the project's own folder, it
passed for all four. The base, final and metal revisions rebuilt with
release 1.1's checksums, and their figures are 1.1's.

Release 1.1 is commit 81c388d (runs R11, F07 and M02), and release 1.0
commit 38e7187 (runs R08 and F03). A release is always named by the commit
that its `make signoff` ran at.

Release 1.2 adds

* the low-power revision, at 172.01 mW against the metal revision's 211.47
  mW over the same 272,617 ns workload run (46,893 nJ against 57,651 nJ),
  with the same 38,606-cycle occasion. Its RTL patch runs beside the metal
  revision's in a lockstep test, its spare clusters sit at sites chosen by
  query (0.009 ns of setup against a build without them, run L03), and
  its macros' clock lead and routed repair were set for its gated
  read-data registers and weak drivers (run L04). Its changes were
  estimated at placement after the run (run E01);
* the metal change's guards: a start that must be release 1.1's final
  layout, an XOR of the front-end layers, and antenna, slack, clock and
  spare-cell checks that fail, each seen failing on a faulty input
  (doc/verification.rst, Metal change checks);
* clock reports on each corner's own parasitics (run C01), hand-off views
  named after their revision with a release record of their SHA-256 (run
  V01, `runs/release_views.txt`), the extraction rule comparison (run X01)
  and the power breakdown of the metal revision (run P01);
* CI that runs the function checks beside the layout checks, with the new
  revision's and the metal change's checks (see Using the repository).

`signoff/pending` lists two open items of the project's own: the kit's
extra DRC rule set on `ncm_sinr`'s layout and the speed grade's sign-off
(see Open items).

The commits after 8ec7158 add run records, the low-power revision's clock
report to CI, the placement estimate (`make power-estimate`, run E01) and
the mutant unit check's place for the low-power wrapper. None of them
changes a layout or a sign-off input (the CI runs below), except commit
d7d63e0, which trims the low-power revision's and the speed grade's clock
leaves and AXI chain on the routed wires (runs L06 and G04). The
low-power layout that it builds differs from release 1.2's.

The RTL of the base revision is frozen (commit 4e5037d), and so are its
outline, pins, macro placement and power grid, and its 1.0 layout, which
rebuilds byte for byte. The final revision's RTL and testbench changes are
patches in `eco/`, and it is placed and routed again on the base
floorplan. The metal revision's changes are patches in `eco/m1/` on top of
those, and its layout is made by a scripted change on the final revision's
routed layout (`make m1-flow`).

## Targets and results

Every figure below comes from runs R12, F09, M03 and L05 of release 1.2 at
commit 8ec7158. The base, final and metal revisions' layouts are release
1.1's, byte for byte, and so are their figures (runs R11, F07 and M02); the
skew row of those three comes from run C01, which ran the clock reports on
the same layouts with each corner's own parasitics. The sign-off's figures
are recorded in `runs/signoff.csv`.

| Target | Specification | Base revision (R12) | `ncm_sinr` (F09) | `ncm_sinr_m1` (M03) | `ncm_sinr_lp` (L05) | `ncm_sinr_184` (G03, not signed off) |
|---|---|---|---|---|---|---|
| Core clock `clk` | 153.6 MHz (6.510 ns), slow corner, 5% OCV, 0.2 ns uncertainty | +0.387 ns worst setup slack, TNS 0 | +0.398 ns, TNS 0 | +0.398 ns, TNS 0 | +0.178 ns, TNS 0 | 184.32 MHz (5.425 ns): +0.071 ns worst setup slack, +0.133 ns on the macro read data |
| AXI clock `axi_clk` | 76.8 MHz, `clk` / 2, timed together with `clk` | met with 0.2 ns of skew between the pins held in the SDC | met, as base | met, as base | met, as base | 92.16 MHz, `clk` / 2; not judged apart |
| Scan shift | 20 MHz, both clock pins | +21.52 ns worst setup slack | +21.81 ns | +21.81 ns | +22.28 ns | not run |
| Hold | 50 ps uncertainty, 0.2 ns more between the clocks, every corner | +0.160 / +0.104 / +0.069 ns (slow / typical / fast) | +0.169 / +0.104 / +0.052 ns | +0.169 / +0.104 / +0.052 ns | +0.329 / +0.185 / +0.093 ns | +0.272 / +0.197 / +0.106 ns; into the table macro +0.379 / +0.221 / +0.106 ns |
| Skew between `clk` and `axi_clk` | trees within 0.1 ns inside the block | -0.003 / +0.026 / +0.032 ns mean insertion apart (slow / typical / fast, run C01) | -0.036 / +0.020 / +0.038 ns (C01) | as `ncm_sinr` (C01) | +0.009 / +0.061 / +0.059 ns (`make lp-clock-report`, L05) | +0.036 / +0.047 / +0.024 ns (`make grade-clock-report`, G03) |
| RE link budget, north | 2.9 ns in and out | held in the SDC, `sdc` passes | as base | as base | as base | held in the SDC, not judged |
| AXI and interrupt budget, south | 5.2 ns in and out | held in the SDC, `sdc` passes | as base | as base | as base | held in the SDC, not judged |
| Pins | RE north, AXI south, clocks, resets and test west, none east | floorplan check passes | identical to base (`make identity`) | identical (`make identity`) | identical to base (`make identity`) | identical to base (`check_identity.py` on G01; not run on G03) |
| Outline | 4,712.16 x 1,065.96 um, at most 5,022,975 um2 | 5,022,975 um2 | identical to base | identical | identical | identical |
| Utilization | about 59% of the room outside the macros, about 64% with the SINR drop | 61.1% placed (66.2% without the 20 um rows along the macro pin edges) | 62.6% (67.8%) before the spares | as `ncm_sinr` | 62.9% placed | not judged |
| Centre column | no denser than the wings | 0.584 against 0.625 | 0.597 against 0.641 | as `ncm_sinr` | 0.601 against 0.644 and 0.643 | not judged |
| Spare cells | about 1% of the cell area, in the final revision | none | 68 clusters, 2,244 cells, 23,936 um2 | 21 gates used, no cell added, removed, moved or resized, 33 nets rerouted | 68 clusters at sites chosen by query | 68 clusters at sites chosen by query |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, `routing` passes | as base | every layer below Metal1 as `ncm_sinr` (`frozen` passes) | as base, `routing` passes | not judged |
| Power | slow corner, workload activity | 216.3 mW | 211.5 mW | 211.5 mW | 172.0 mW (target at most 180.0 mW); 46,893 nJ over the 272,617 ns workload run | not run |
| Workload energy | slow corner, over the whole workload run; the speed grade at most 51,500 nJ | not recorded | 57,650 nJ (211.47 mW over 272,617 ns) | 57,651 nJ | 46,893 nJ | not run |
| Static IR drop | 3% per rail, slow corner; the block claims 1.25% | 0.109% / 0.142% (VDD / VSS) at the workload; bound 1.03% / 1.04% | 0.128% (VSS, sign-off); bound 1.17% / 1.21% | 0.128%; bound 1.17% / 1.21% | 0.154% (sign-off); bound 0.98% / 1.18% | not run |
| Occasion time | at most ceil(504/4) x 450 = 56,700 cycles | 38,606 cycles (testbench workload run) | 38,606 cycles | 38,606 cycles | 38,606 cycles | 39,209 cycles (target at most 40,536) |
| Macro area | at least 1.0 mm2 | 1,006,781 um2 (20 macros) | as base | as base | as base | as base |
| Size | about 100,000 placed cells, about 108,000 with the SINR drop | 140,592 cells synthesized, 158,323 placed | 144,304 synthesized (3,712 more, planned 8,000), 165,834 placed | 144,325 in its comparison netlist, 165,834 placed | 145,842 synthesized, 167,059 placed | 145,165 synthesized |
| Scan | full scan, 16 chains, a clock gate on every lane and buffer | 17,053 scan flops, shift simulation passes (18,080 bits) | 17,422 scan flops, passes (18,448 bits); the 68 spare flip-flops are on no chain | passes (18,448 bits) | 17,446 scan flops, passes (18,480 bits) | not run |
| RTL to netlist | equivalence | `equiv` passes; `rtl` passes with 2,936 of its 56,410 compare points resting on random runs; `make equiv` proves the final netlist equal with `scan_en` at 0 | `rtl` with 3,066 of 57,517 on random runs; `make final-equiv` passes | `equiv` against the final revision's netlist with the clamp, `rtl` with 3,068 of 57,517 on random runs; `make m1-equiv` proves the layout against the comparison netlist | `equiv` passes; `rtl` with 3,049 of 57,589 on random runs; `make lp-equiv` passes | not run |
| DRC and LVS | kit decks, no waiver | DRC 0 markers over the kit's 590 main rules, and over all 862 with the extra rule sets in a separate run on the same layout (density rules not run, see Open items); LVS clean | DRC 0 over the 590 main rules; LVS clean | DRC 0 over the 590 main rules; LVS clean | DRC 0 over the 590 main rules; LVS clean | not run |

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
| `make signoff` | the five revisions from a clean build to GDS, the project's own checks on each, and the sign-off of each (`SIGNOFF_FLAGS=--release` for the release bars); not yet run with five |

`build/` may be a link to a cache folder. CI runs `.ci/run`, which installs
what it uses, stops at once when the build folder's file system has less
than 30 GB free (`scripts/disk_check.sh`; the CI run below took 18 GB),
and calls `make check`. Its function checks (the testbench with
coverage and mutants, the unit tests and proofs, the port reset tests,
each later revision's bench, the clamp tests, the low-power unit tests and the lockstep test)
run beside its layout checks: the base, final and low-power flows through
detailed routing, the floorplan, scan, reset, equivalence and spare-cell
checks, the low-power revision's clock report, the base layout's sign-off
checks, `make identity` with the metal change itself, and the metal
change's checks on faulty inputs. The low-power revision's sign-off checks
beyond `lock,design,bench` do not run in CI. For the speed grade CI runs
its sources, its bench (`lock,design,bench`), its unit benches, the port
reset tests and the comparison test with its planted copies, and builds its layout in `make
identity`; its clock report and sign-off checks do not run. On a clean
clone of df92f65, with an empty home folder and a DRC run on the machine,
CI passed 46 steps and failed none in 25 minutes on 15 cores, and its
flows rebuilt the four released revisions with the checksums of release
1.2 (SHA-1 of `6_final.def` 93b02745, 02d88450, 9d7981d5, bd787075).

`make signoff` runs the sign-offs four threads each and at most two at a
time, since each needs up to about 17 GB. With `SIGNOFF_FLAGS=--release`,
which leaves out the kit's extra DRC rule set, it took 145 minutes
on 15 cores for the four revisions in release 1.2 (flows and own checks
29 minutes, the four sign-offs 43, 51, 49 and 50 of them). Without it, the extra
rule set runs on one thread for over two hours in each, and grows to
about 10 GB.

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
* The low-power revision's `clk` flip-flop skew was 0.188 ns at the slow
  corner in release 1.2, 12 ps inside the clock report's 0.2 ns, after its
  macros were asked for less clock lead (run L04). The grown RTL gave
  0.242 ns, and since run L06 a routed trim of early leaves gives 0.161 ns. Its lead is built as skew: the tree
  builder delays the flip-flops to put the macros ahead, and the read-data
  registers behind their wrapper's gate come out later still, so the
  gated and free branches part. The speed grade gives its macro gates
  branches of their own from a balanced tree instead (design review S3).
* The low-power revision's worst setup path (+0.178 ns) runs from
  `axi_clk` to `clk`, from `u_axil.request_address[5]` through the register
  decode into `u_seq.threshold[7]`, a single-cycle path at the shared edge.
  The late `axi_clk` launch costs setup and gives hold credit, and the hold
  repair put two delay cells (1.34 ns) on the address segment that is
  shared with a short branch (design review S4). The speed grade removes it
  at its cause: the core takes the request fields into `clk` registers when
  it sees the toggle and decodes them from there.
* The speed grade: its clock report failed the `clk` flip-flop skew at the
  slow and typical corners (0.347 and 0.257 ns against 0.2, run G03). Since
  run G04 (runs/l06_clock_leaves.rst) early clock leaves are trimmed on the
  routed wires, and the report passes at all corners (0.184 / 0.109 / 0.095
  ns). Its worst logic path keeps +0.071 ns, where
  G01 had +0.308 ns, for a cause not yet traced. Its whole sign-off,
  energy, IR, scan, reset and equivalence tests, placement estimates and
  views have not run, nor has the five-revision `make signoff`. CI does not run its flow apart from
  `make identity`, which builds it. The comparison test holds the occasion
  count to a formula but not the response latencies (doc/verification.rst,
  Comparison test).
* Only the low-power revision's routed repair extracts with the slow
  corner's capacitance. The base, final and metal revisions keep the repair
  on nominal wires, which would otherwise move their released layouts; their
  sign-off setup slack is +0.387 and +0.398 ns. The low-power revision's
  worst setup path (+0.178 ns) crosses from `axi_clk` to `clk` through two
  hold delay cells (runs/worst_paths_l05.txt).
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
* Release 1.1's floorplan check held the final revision to a band of 0.622
  to 0.642, which still counted the spare cells. Commit ea00478 set it to
  0.616 to 0.636, since the spares are not in the placed layout, and the
  check and the spare test pass with it on the same layout (0.626).
* The final revision's setup slack came out +0.398 ns, against +0.523 ns in
  release 1.0, with 1.0's clock tree. Run F08 rebuilt it from the tree on
  without spare cells: the repair then ended at 1.0's figure and the routed
  slack was 0.18 ns higher (+0.599 against +0.422 ns in the flow), so the
  spare clusters in the lane bands cost about that much. The limit of 0 is
  met (runs/f08_setup_spares.rst).
* The block is 140,592 cells synthesized and 158,323 placed, against the
  planned 100,000, because a lane is 28,800 cells against the 16,000
  estimated. `LANES` stays at 4 for the 20 macros and the specification's
  macro-area goal (runs/r01_trial_synthesis.rst).
* Four drawn mutants survive the top-level testbench in each revision (28 of
  30 and 18 of 20 caught, above the bars), because their effect never
  reaches the ports. Unit testbenches catch three of them and a proof shows
  that the fourth changes nothing that the lane reads (doc/verification.rst,
  Unit checks for mutants and Mutant proofs; `make mutant-tests` and `make
  mutant-proofs`, both in CI). The sign-off's own count still lists all four
  as survivors, since it runs only the top-level bench. No mutant of the
  clamp survives.
* The sign-off's RTL comparison rests on 20,000 random cycles for some
  compare points in every revision (the low bits of the butterfly
  multipliers' partial products; counts in the table). The project's own
  equivalence check proves the base and final netlists equal to their RTL
  with `scan_en` at 0. For the metal revision it proves the layout equal to
  its comparison netlist; its proof of the RTL against that netlist, guided
  by the final revision's synthesis stages, was undecided after 600 s and is
  left out (runs/m01_metal_revision.rst).
* A release of over 10,000 cells leaves the kit's extra DRC rule set out
  of the sign-off, so the release runs the 590 main rules. All 862 rules ran
  clean on the 1.0 layouts of the base and final revisions, and in run D03
  on the released layouts of `ncm_sinr_m1` and `ncm_sinr_lp`. On
  `ncm_sinr`'s layout the extra set has not finished: D01 and D02 stopped it
  after up to 4 h 47 min, and in D03 the out-of-memory killer ended it after
  2 h 40 min, beside the other two runs and two simulations; it was started
  again alone and was still running when this work landed
  (`signoff/pending`, row `extra_drc_1_1`; runs/d03_extra_drc.rst). The
  cause of D01's slow runs was not found. The density rules were not run:
  the block has no metal or active fill, which the chip adds
  (doc/integration.rst, Fill).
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
