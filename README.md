# Silicate-MVBF

Silicate-MVBF is an eigenspace minimum-variance receive beamformer engine for
a research ultrasound imaging processor, built as one flat ASAP7 hard macro
(`mvbf`) at 1.0 GHz. It takes delay-aligned, apodized RF data for a 32-channel
aperture on a 256-bit AXI4-Stream port, forms the subarray-averaged 8x8
covariance for every depth, diagonalizes it with five sweeps of parallel
Jacobi rotations, and applies the projected minimum-variance weight to give
one 24-bit sample a depth on a 32-bit AXI4-Stream port. Registers are on a
32-bit APB port with its own 100 MHz clock.

![placed layout](runs/layout.png)

Placement run 4 (414 x 83 um), with the registers of each unit highlighted:
the four SRAMs at the south edge on the west, the bank block in the middle
and the weight unit on the east.

## Targets and results

The block is not signed off. It has been placed, with scan chains, but not
yet given a clock tree, routed or taken through the whole sign-off run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz | WNS +19.3 ps after placement, ideal clocks | `runs/place-04-chains.rst` |
| hold at SS and FF after placement | 0 | +12.0 ps and +0.9 ps | `runs/place-04-chains.rst` |
| exchange, one cycle at SS | 1.0 ns | 226.7 ps, slack +702.1 ps (placed, before routing) | `runs/place-04-chains.rst` |
| cycles per sample, sustained run | at most 4,096 | 1,757 | bench `test=workload` |
| placed cells | about 50,000 | 70,918 (73,883 after synthesis), not met | `runs/place-04-chains.rst` |
| SLVT share of cells | at most 35% | 4.2% | `runs/place-04-chains.rst` |
| global routing overflow | 0 | 0 (16.6% of the tracks) | `runs/place-04-chains.rst` |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `make ci-function` |
| line and branch coverage | 90% | passes | `make ci-function` |
| static IR drop per rail | at most 3% | not yet run | |
| DRC, LVS, routed timing | sign-off | not yet run | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, and the SRAM models in `rtl/macros/` |
| `model/` | bit-exact reference model in Python, and the generator of the test cases |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated test inputs and expected outputs |
| `flow/` | constraints by mode and the Tcl flow (setup, floorplan, clock, ECO) |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification (`spec.rst`), interface, design review and integration notes |
| `runs/` | table of runs, run records and the layout picture |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and the ASAP7 kit. `.ci/run` installs the Debian packages
that it uses and checks that the others are present.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of CI: lock, design, bench and mutants by `signoff`, the flow through global placement, the early sign-off run and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement |
| `make signoff` | the whole flow to GDS and the whole sign-off run |

## Status

The RTL at full size (LANES = 2) passes its eleven-run testbench, coverage and
mutants in CI, and the placed design meets setup and hold at placement. RTL
freeze has not been declared and the outline is not yet fixed. The clock
tree, routing, GDS, the hand-off views and the whole sign-off run are still
to come. Open items are listed in `signoff/pending`. Four mutants survive
(`rtl/mvbf_cov.sv` lines 338 and 402, `rtl/mvbf_cov_scale.sv` line 50,
`rtl/mvbf_ctl_receive.sv` line 42) and still need better tests.
