# Chaozhou-NCM

Chaozhou-NCM is the neighbor-cell measurement engine of an NB-IoT modem. It
captures three downlink subframes of frequency-domain resource elements from
the demodulator, tests all 504 cell identities against the captured NSSS in
four correlator lanes (a 256-point radix-4 FFT each), measures NRSRP and
NRSRQ on the NRS of the 32 strongest detected cells, and leaves the table for
the protocol processor to read over AXI4-Lite, with a done interrupt. It is
built flat, as the level `ncm`, in IHP SG13G2 at 153.6 MHz, with 20
single-port SRAM macros.

![Placed layout of ncm: four rows of SRAMs with two logic bands between them](runs/ncm_layout.png)

## Status

This is the base revision. The RTL is frozen (commit 4e5037d), and the
outline is fixed at 4,712.16 x 1,065.96 um. The layout and the project's own
checks come from run R03 (commit 6f9b9bf), a `make signoff` from a clean
build: the flow to GDS, the own checks (scan shift, four-state reset,
equivalence, utilization, floorplan, clock and IR reports) and the hand-off
views. The kit's DRC deck did not finish in that run.

**The base revision is signed off.** Run R04 (commit ae29c39) ran the whole
`signoff` command on the R03 layout and ended in `SIGNOFF PASS`: all 30
checks passed, including the kit's DRC deck with its extra rule sets (862
rules, no marker) and LVS, and four were not applicable. The commits between
6f9b9bf and ae29c39 changed only documents, run records, the sign-off
time-outs and the pending list, and a fresh `make signoff` at 5470bf7
rebuilt the final netlist and DEF byte for byte, so R04 judged the layout
that `make signoff` builds. `signoff/pending` is empty.

The final revision with the NRS SINR measurement is not built yet.

## Targets and results

| Target | Specification | Result (runs R03 and R04) |
|---|---|---|
| Core clock `clk` | 153.6 MHz (6.510 ns), slow corner, 5% OCV, 0.2 ns uncertainty | +0.358 ns worst setup slack, TNS 0 (func, slow corner, extracted) |
| AXI clock `axi_clk` | 76.8 MHz, `clk` / 2, timed together with `clk` | met in the same run (single-cycle paths of 6.51 ns) |
| Scan shift | 20 MHz, both clock pins | +23.1 ns worst setup slack (shift, slow corner) |
| Hold | 50 ps uncertainty, slow and fast corners | +0.067 ns worst hold slack (fast corner), +0.141 ns at the slow corner |
| RE link budget, north | 2.9 ns in and out | held in the SDC, sign-off `sdc` passes |
| AXI and interrupt budget, south | 5.2 ns in and out | held in the SDC, sign-off `sdc` passes |
| Pins | RE north, AXI south, clocks, resets and test west, none east | floorplan check passes |
| Utilization | 59% of the room outside the macros on the scan-inserted netlist | 59% at the frozen outline, 61.2% placed |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, sign-off `routing` passes |
| Static IR drop | 3% per rail | 0.11% on VDD, 0.12% on VSS at 230 mW (typical corner, workload activity) |
| Occasion time | at most ceil(504/4) x 450 = 56,700 cycles | 38,606 cycles (testbench workload run) |
| Macro area | at least 1.0 mm2 | 1,006,781 um2 (20 macros) |
| Size | about 100,000 placed cells | 140,653 cells synthesized, 160,305 placed (see runs/r01) |
| Scan | full scan, 16 chains, a clock gate on every lane and buffer | 17,053 scan flops in 16 chains of 1,065 or 1,066, shift simulation passes |
| DRC and LVS | kit decks, no waiver | both pass in R04: DRC 0 markers over 862 rules with the extra sets, LVS 0 opens, shorts and port faults |

## Using the repository

You need the installed design tools (see [tools/README.rst](tools/README.rst)
for the programs, their versions and which runs each step) and the installed
`signoff` command, which is the project's sign-off and which this project
needs. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make check` | the test command: everything that CI runs (model, testbench, coverage and mutants through `signoff`, a five-lane testbench build, the flow through detailed routing, floorplan, scan, reset and equivalence checks, and the sign-off's early, layout and timing checks), ending with `N passed, N failed` |
| `make flow` | synthesis to GDS, in `build/` |
| `make signoff` | the whole sign-off from a clean build, with the project's own checks and the hand-off views |
| `make views` | abstract LEF, Liberty for each corner, netlist, SPEF, GDS and SDCs in `build/views` |

`build/` may be a link to a cache folder. CI runs `.ci/run`, which installs
what it uses and calls `make check`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the plan (units, clocking, floorplan, grid), the interface specification, the design review, the verification plan and integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | the top-level testbench, the cases that the model writes, unit testbenches, and the scan and reset tests |
| `model/` | the bit-accurate reference model and the case generator |
| `constraints/` | the SDC by mode |
| `flow/` | floorplan, power grid, scan, clock tree, routing and view scripts and the flow settings |
| `tools/` | the tool layer: make include, synthesis script and notes |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

* The block is 140,653 cells synthesized and 160,305 placed, against the
  planned 100,000, because a lane is 28,800 cells against the 16,000
  estimated. `LANES` stays at 4 for the 20 macros and the specification's
  macro-area goal (runs/r01_trial_synthesis.rst).
* The final revision with the NRS SINR measurement is not built.
* The `axi_clk` delay chain balances the two clock trees to within 0.09 ns
  at the fast corner, against the clock report's tolerance of 0.1 ns; a
  different tree can exceed it.
* Four drawn mutants survive the testbench (28 of 30 and 18 of 20 caught,
  above the bars). Each changes only a value that nothing reads, so no test
  at the ports can catch it; the reasons are in runs/r04_base_verdict.rst.
* The sign-off's RTL comparison rests on 20,000 random cycles for 2,945 of
  its 56,410 compare points; the project's own equivalence check proves the
  final netlist equal to the RTL with `scan_en` at 0.
* The DRC ran without the kit's density rules: the block has no metal or
  active fill, which the chip adds (doc/integration.rst).
* The `many_cells` workload case holds 8 real cells and fills the rest of the
  table with detections of identities that carry no cell, because with more
  cells each one's share of the NSSS energy drops below the noise floor of
  the other identities.
