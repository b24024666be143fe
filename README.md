# Silicate-MVBF

Silicate-MVBF is an eigenspace minimum-variance receive beamformer engine for
a research ultrasound imaging processor, built as one flat ASAP7 hard macro
(`mvbf`) at 1.0 GHz. It takes delay-aligned, apodized RF data for a 32-channel
aperture on a 256-bit AXI4-Stream port, forms the subarray-averaged 8x8
covariance for every depth, diagonalizes it with five sweeps of parallel
Jacobi rotations, and applies the projected minimum-variance weight to give
one 24-bit sample a depth on a 32-bit AXI4-Stream port. Registers are on a
32-bit APB port with its own 100 MHz clock.

![layout after global routing](runs/layout.png)

Run 8 after global routing (414 x 83 um), with the registers of each unit
highlighted: the four SRAMs at the south edge on the west with the ring and
covariance unit around them, the column banks and lanes in the middle, and
the weight unit on the east.

## Targets and results

The block is not signed off. It has been placed, given a balanced clock
tree and routed globally from a clean checkout (run 8), but detailed routing
has not finished, so nothing below rests on extracted parasitics and the
whole sign-off run has not been made.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz | WNS +0.1 ps after repair at global routing, placement parasitics | `runs/run-08-signoff.rst` |
| hold at SS and FF | 0 | repaired to the flow's 10 ps margin at global routing | `runs/run-08-signoff.rst` |
| exchange, one cycle at SS | 1.0 ns | 236.7 ps, slack +635.2 ps, wire 2.8% of the path (global routing, placement parasitics) | `runs/run-08-signoff.rst` |
| cycles per sample, sustained run | at most 4,096 | 1,757 | bench `test=workload` |
| placed cells | about 50,000 | 71,229 (74,283 after synthesis), not met | `runs/run-07-first-layout.rst` |
| SLVT share of cells | at most 35% | 4.8% | `runs/run-08-signoff.rst` |
| utilization at the floorplan | 46% | 46% at the floorplan, 49.2% after the tree and repair | `runs/run-08-signoff.rst` |
| core_clk skew (project's target) | 60 ps | 56.7 ps at SS, 47.8 ps at FF | `runs/run-08-signoff.rst` |
| core_clk insertion (project's target) | 300 ps | 696.4 ps at SS, 464.0 ps at FF, not met | `runs/run-08-signoff.rst` |
| global routing overflow | 0 | 0 (18.1% of the tracks) | `runs/run-08-signoff.rst` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `make ci-function` |
| line and branch coverage | 90% | passes | `make ci-function` |
| gatesim, equiv, rtl, crossings, size | sign-off | pass on run 7's clock-tree database | `runs/run-07-first-layout.rst` |
| static IR drop per rail | at most 3% | not run: needs the routed layout | |
| DRC, LVS, extracted timing, power | sign-off | not run: detailed routing did not finish | `runs/run-08-signoff.rst` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, and the SRAM models in `rtl/macros/` |
| `model/` | bit-exact reference model in Python, and the generator of the test cases |
| `tb/` | self-checking top-level testbench, the four-state check and the scan shift bench |
| `tests/cases/` | generated test inputs and expected outputs, and the bad inputs of the project's checks |
| `flow/` | constraints by mode and the Tcl flow (floorplan, grid, scan, clock tree, balancing) |
| `scripts/` | the project's own checks and reports, and the hand-off view scripts |
| `signoff/` | sign-off configuration, the specification's locked limits, feed points and open items |
| `doc/` | specification (`spec.rst`), interface, design review and integration notes |
| `runs/` | table of runs, run records, recorded sign-off figures and the layout picture |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and the ASAP7 kit. `.ci/run` installs the Debian packages
that it uses and checks that the others are present.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of CI: lock, design, bench, coverage and mutants by `signoff`, the four-state check and its bad inputs, the flow through global placement with its checks, and the early sign-off run |
| `make final` | synthesis, floorplan, placement, clock tree, routing, fill and GDS, each stage redone when the content of its inputs changes |
| `make handoff` | LEF, Liberty at SS and FF, netlists, SPEF and SDC by mode, and the GDS |
| `make signoff` | the whole flow, the hand-off views, the whole sign-off run and every project check with its bad inputs |

The project's own checks, each with bad inputs in `tests/cases/` that it
must fail: `scan-shift` (gate-level shift through all eight chains),
`xcheck` (four-state Icarus run, no control output unknown after reset),
`report-layout` (utilization, SLVT share, clock skew and insertion, the
exchange's slack and wire share, clock slew where an SDC limits it),
`test-bench-faults` (planted RTL faults the bench must catch) and
`test-power-sources` (the feed-point generator).

## Status

RTL freeze is declared with this state of the repository: the RTL is the
one that runs 7 and 8 were built from, and later changes need a reason from
a report, a review or a failing test. The outline is fixed with it: die
414.45 x 82.89 um, core from (2.16, 2.16) to (412.29, 80.73) um.

The testbench (twelve runs), coverage, mutants and the four-state check pass
in CI, and the flow runs from a clean checkout through global routing with
no overflow and no setup or hold miss on placement parasitics. Detailed
routing of run 8 left 30,578 violations after its first pass, 70% of them
on M2, and was stopped with the session. `flow/pre_grt.tcl` now holds M2
and M3 back in global routing, which brought the first pass to 24,424, still
mostly M2 end-of-line keep-outs near cell pins. Until a routed database
exists, the hand-off views, the whole `make signoff`, IR drop, DRC and LVS
have not run.

Open items with their figures are in `signoff/pending`: the cell count over
the plan, and the `core_clk` insertion delay over the project's 300 ps.
The placement stage's own hold repair still picks HB4xp67 buffers (24 on
run 7), although `*xp*` cells are on the don't-use list, because the flow's
placement repair step does not apply that list. Two of the 30 drawn mutants survive, and by reasoning (not by proof) no
port behaviour can tell either from the design: `mac_group[0]` stuck in the
covariance unit's group 10 compare differs only at group 11, where the
operand registers do not load, and the engine's output gate stuck open
changes `eig_data` only in cycles without `eig_valid`, which the weight unit
does not read. `scripts/test_bench_faults.sh` plants two faults that
the bench must catch and runs in `make signoff`.
