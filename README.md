# Chaozhou-NCM

Chaozhou-NCM is the neighbor-cell measurement engine of an NB-IoT modem. It
captures three downlink subframes of frequency-domain resource elements from
the demodulator, tests all 504 cell identities against the captured NSSS in
four correlator lanes (a 256-point radix-4 FFT each), measures NRSRP and
NRSRQ on the NRS of the 32 strongest detected cells, and leaves the table for
the protocol processor to read over AXI4-Lite, with a done interrupt. It is
built flat, as the level `ncm`, in IHP SG13G2 at 153.6 MHz, with 20
single-port SRAM macros.

It comes in two revisions with the same pins, outline, macros and power
grid. The base revision is the block as first planned. The final revision,
`ncm_sinr`, adds each candidate's NRS SINR in 1 dB steps to the spare field
of its power register (doc/interface.rst, NRS SINR) and sets `INFO` bit 16.

![Placed layout of ncm_sinr: four rows of SRAMs with two logic bands between them](runs/ncm_sinr_layout.png)

## Status

**Both revisions are signed off.** Run R08 and F03, `make signoff
SIGNOFF_FLAGS=--release` from a clean build at commit 38e7187, built both
revisions to GDS, passed the project's own checks on both (scan shift,
four-state reset, equivalence, utilization and floorplan, identity, clock
and IR reports, hand-off views), and ended in `SIGNOFF PASS` for `ncm` (30
checks passed) and for `ncm_sinr` (31 passed, the frozen floorplan
included) against the release bars. `signoff/pending` is empty. Release 1.0
is commit 38e7187, the commit that this `make signoff` ran at. The commits
after it change documents, run records and the line that prints the two
verdicts at the end of `make signoff`, and no input of the build or of the
sign-off.

The RTL of the base revision is frozen (commit 4e5037d), and so are its
outline, pins, macro placement and power grid. The final revision's RTL and
testbench changes are patches in `eco/`, and it is placed and routed again
on the base floorplan.

## Targets and results

Every figure below comes from run R08 (base) and F03 (`ncm_sinr`), one
`make signoff SIGNOFF_FLAGS=--release` from a clean build at commit 38e7187.
Runs R06 and F01 built the same layouts (same netlist and DEF checksums) and
recorded the sign-off figures that the release compares with, and runs R07
and F02 at 8416dcc gave the same figures (runs/index.rst).

| Target | Specification | Base revision (R08) | `ncm_sinr` (F03) |
|---|---|---|---|
| Core clock `clk` | 153.6 MHz (6.510 ns), slow corner, 5% OCV, 0.2 ns uncertainty | +0.387 ns worst setup slack, TNS 0 | +0.523 ns, TNS 0 |
| AXI clock `axi_clk` | 76.8 MHz, `clk` / 2, timed together with `clk` | met with 0.2 ns of skew between the pins held in the SDC | met, as base |
| Scan shift | 20 MHz, both clock pins | +21.52 ns worst setup slack | +22.15 ns |
| Hold | 50 ps uncertainty, 0.2 ns more between the clocks, every corner | +0.160 / +0.104 / +0.069 ns (slow / typical / fast) | +0.149 / +0.091 / +0.045 ns |
| Skew between `clk` and `axi_clk` | trees within 0.1 ns inside the block | -0.050 / +0.026 / +0.055 ns mean insertion apart (slow / typical / fast) | -0.057 / +0.034 / +0.067 ns |
| RE link budget, north | 2.9 ns in and out | held in the SDC, `sdc` passes | as base |
| AXI and interrupt budget, south | 5.2 ns in and out | held in the SDC, `sdc` passes | as base |
| Pins | RE north, AXI south, clocks, resets and test west, none east | floorplan check passes | identical to base (`make identity`) |
| Outline | 4,712.16 x 1,065.96 um, at most 5,022,975 um2 | 5,022,975 um2 | identical to base |
| Utilization | about 59% of the room outside the macros, about 64% with the SINR drop | 61.1% placed (66.2% without the 20 um rows along the macro pin edges) | 62.6% (67.8%) |
| Centre column | no denser than the wings | 0.584 against 0.625 | 0.597 against 0.641 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, `routing` passes | as base |
| Power | slow corner, workload activity | 216.3 mW | 211.6 mW |
| Static IR drop | 3% per rail, slow corner | 0.109% / 0.142% (VDD / VSS) | 0.094% / 0.128% |
| Occasion time | at most ceil(504/4) x 450 = 56,700 cycles | 38,606 cycles (testbench workload run) | 38,606 cycles |
| Macro area | at least 1.0 mm2 | 1,006,781 um2 (20 macros) | as base |
| Size | about 100,000 placed cells, about 108,000 with the SINR drop | 140,612 cells synthesized, 158,343 placed | 144,235 synthesized (3,623 more), 163,555 placed |
| Scan | full scan, 16 chains, a clock gate on every lane and buffer | 17,053 scan flops, shift simulation passes (18,080 bits) | 17,422 scan flops, passes (18,448 bits) |
| RTL to netlist | equivalence | `equiv` passes; `rtl` passes with 2,936 of its 56,410 compare points resting on random runs of 20,000 cycles, not on a proof; `make equiv` proves the final netlist equal with `scan_en` at 0 | `rtl` with 3,067 of 57,517 on random runs; `make equiv` passes |
| DRC and LVS | kit decks, no waiver | DRC 0 markers over the kit's 590 main rules, and over all 862 with the extra rule sets in a separate run on the same layout (density rules not run, see Open items); LVS 0 opens, shorts and port faults | as base |

The sign-off's slack, power and IR figures are at the slow corner (1.08 V,
125 C) unless a corner is named. Placed cells count the macros and leave out
fill and decap cells. Power takes its activity from the testbench's workload
run, a simulation without cell delays, so glitch power is left out.

## Using the repository

You need the installed design tools (see [tools/README.rst](tools/README.rst)
for the programs, their versions and which runs each step) and the installed
`signoff` command, which is the project's sign-off and which this project
needs. The IHP SG13G2 kit is read from `$PDK_ROOT`, and the flow scripts from
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make check` | the test command: everything that CI runs, for both revisions, ending with `N passed, N failed` |
| `make flow`, `make final-flow` | synthesis to GDS of the base and the final revision, in `build/` |
| `make views`, `make final-views` | GDS, abstract LEF, netlist, SPEF and Liberty of each corner, SDC of each mode and the pin table, in `build/views/` and `build/ncm_sinr/views/` |
| `make identity` | checks that both revisions' final DEFs have the same die, pins, macros and supply wires |
| `make signoff` | both revisions from a clean build to GDS, the project's own checks on both, and the sign-off of each (`SIGNOFF_FLAGS=--release` for the release bars) |

`build/` may be a link to a cache folder. CI runs `.ci/run`, which installs
what it uses and calls `make check`. On a clean clone of 4270b74, with an
empty home folder, it passed 22 steps and failed none in about 25 minutes,
and its flow built both revisions with the same netlist and DEF checksums
as run R08. `make signoff` runs the two sign-offs side by side, four threads each. With
`SIGNOFF_FLAGS=--release`, which leaves out the kit's extra DRC rule sets,
it took about 70 minutes on 15 cores in run R08; without it, the first
extra rule set runs on one thread for over two hours in each.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the plan (units, clocking, floorplan, grid, final revision), the interface specification, the design review, the verification plan and the integration notes with the pin table |
| `rtl/` | the base revision's SystemVerilog RTL, one module per file |
| `eco/` | the final revision's RTL and testbench changes as patches, and its design description |
| `tb/`, `tests/` | the top-level testbench, the cases that the model writes for each revision, unit testbenches, and the scan, reset and identity tests |
| `model/` | the bit-accurate reference model and the case generator |
| `constraints/` | the SDC by mode |
| `flow/` | floorplan, frozen floorplan, power grid, scan, clock tree, routing and view scripts and the flow settings |
| `tools/` | the tool layer: make include, synthesis script, hooks and notes |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration of each revision, its locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, the recorded sign-off figures and the layout pictures |

## Open items

* The block is 140,612 cells synthesized and 158,343 placed, against the
  planned 100,000, because a lane is 28,800 cells against the 16,000
  estimated. `LANES` stays at 4 for the 20 macros and the specification's
  macro-area goal (runs/r01_trial_synthesis.rst). The SINR change came out
  at 3,623 cells against the 8,000 planned, and the plan counts it at that.
* Four drawn mutants survive the top-level testbench in each revision (28 of
  30 and 18 of 20 caught, above the bars), because their effect never
  reaches the ports. Unit testbenches catch three of them (the result
  table's read enable during writes, lane 1's clock-gate test input, the
  threshold multiply's operand reload), and a proof shows that the fourth
  (the lane's pending butterfly index) changes nothing that the lane reads
  (doc/verification.rst, Unit checks for mutants and Mutant proofs; `make
  mutant-tests` and `make mutant-proofs`, both in CI). Mutants 95 and 102
  are also proved equivalent inside one lane. The sign-off's own count still
  lists all four as survivors, since it runs only the top-level bench.
* The sign-off's RTL comparison rests on 20,000 random cycles for 2,936 of
  its 56,410 compare points in the base revision (the low bits of the
  butterfly multipliers' partial products) and on 3,067 of 57,517 in `ncm_sinr`. The project's own
  equivalence check proves each final netlist equal to its RTL with
  `scan_en` at 0.
* A release of over 10,000 cells leaves the kit's extra DRC rule sets out
  of the sign-off, so R08 and F03 ran its 590 main rules. `signoff run
  CONFIG --only drc` on the same layouts then ran all 862 rules with the
  extra sets, with no marker in either revision (1 h 46 min and 1 h 50
  min). The density rules were not run: the block has no metal or active
  fill, which the chip adds (doc/integration.rst, Fill).
* Power takes its activity from a simulation without cell delays, so glitch
  power is left out. `make ir-report` takes the timer's default activity
  (781 mW at the slow corner, 916 mW for `ncm_sinr`) and gives 1.03% and
  1.04% (1.16% and 1.22%), a bound far above the workload. The block's IR
  figures are the sign-off's in the table above.
* The `many_cells` workload case sets `THRESHOLD` to 64 against the default
  384, so that the table fills. Its extra entries are identities that carry
  no cell: the detection metric is normalized to the total NSSS energy, and
  the other cells' cross-correlation leaks into their bins. From about eight
  cells of equal power on, no threshold separates the weakest cells from
  those entries (doc/interface.rst, Choosing the threshold). The case
  `many_cells_default` holds twelve cells over 13 dB at the default
  threshold, which keeps the strongest three and no identity without a
  cell, and the testbench checks its table against the model.
