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

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS | not yet measured | |
| cycles per sample (sustained run) | at most 4,096 | not yet measured | |
| placed cells | about 50,000 | not yet measured | |
| SLVT share of cells | at most 35% | not yet measured | |
| static IR drop per rail | at most 3% | not yet measured | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, and the SRAM models in `rtl/macros/` |
| `model/` | bit-exact reference model in Python, and the generator of the test cases |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated test inputs and expected outputs |
| `flow/` | constraints by mode and the Tcl flow (setup, floorplan, clock, ECO) |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review and integration notes |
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
