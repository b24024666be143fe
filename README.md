# Silicate-MVBF

Silicate-MVBF is an eigenspace minimum-variance receive beamformer engine for
a research ultrasound imaging processor, built as one flat ASAP7 hard macro
(`mvbf`) at 1.0 GHz. It takes delay-aligned, apodized RF data for a 32-channel
aperture on a 256-bit AXI4-Stream port, forms the subarray-averaged 8x8
covariance for every depth, diagonalizes it with five sweeps of parallel
Jacobi rotations, and applies the projected minimum-variance weight to give
one 24-bit sample a depth on a 32-bit AXI4-Stream port. Registers are on a
32-bit APB port with its own 100 MHz clock.

![routed layout](runs/layout_run24.png)

Run 24's final layout (414 x 83 um), the layout of release 1.2, cells
only, with the registers of each unit highlighted: the four SRAMs at the
south edge on the west with the ring and covariance unit around them, the
column banks and lanes in the middle, and the weight unit on the east.

## Releases

Each release run is one `make signoff SIGNOFF_ARGS=--record` in a fresh
clone of the release commit whose `build/` folder began empty. It runs
synthesis to GDS, the timing ECO, the hand-off views, the whole sign-off
run and the project's own checks in one call of make. Runs 15 and 22
also set `SIGNOFF_JOBS=12`, which only sets how many checks of the
sign-off run go at once.

| release | commit | release run | status |
|---|---|---|---|
| 1.2 | ea46c44 | run 24 (`runs/run-24-release.rst`) | signed off |
| 1.1 | 074b002 | run 22 (`runs/run-22-release.rst`) | SIGNOFF PASS and every project check passed, but the shift mode was timed only on the registers outside the clock gates |
| 1.0 | 6ff42d8 | run 15 (`runs/run-15-release.rst`) | not signed off: `core_clk` insertion 461.5 ps at SS against the specification's 400 ps |

Release 1.2 is signed off in the sense of the requirements. Its release
run gave SIGNOFF PASS with all 27 applicable checks passed, every project
check passed in the same run, and make ended without an error. The lock
check had nothing to compare in the clone's folder, and `signoff lock`
in the checkout passed on the same locked files. The hand-off views, the
figures below and the hand-off note come from that run.

Release 1.2's shift constraints hold `scan_en` at 1 on the scan flops' SE
pins, so that the clock gates pass the clock in the shift mode and every
scan flop is timed for setup and hold there. Release 1.1's held it at the
port, which OpenSTA reads as a stopped clock at every clock gate, so
about 430 of the 9,613 scan flops were timed in that mode (run 23's
record).

The placed-cell count is over the requirement's estimate of about 50,000
(71,390 cells after placement, against about 71,300 in the
specification's corrected plan, and 78,694 in the final layout with the
clock tree and the hold buffers). It stays listed in `signoff/pending`,
and the design is neither padded nor cut to move it.

## Targets and results

Figures are those of run 24, the release run of release 1.2 (commit
ea46c44), on extracted parasitics, unless the row says otherwise.

| target | limit | measured |
|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz | +10.3 ps (after the ECO's Vt swap of 20 cells; -21.2 ps before it in the flow's own extraction) |
| hold in func and shift at SS, TT and FF | 0 | +14.0 ps at SS, +9.4 ps at TT, +1.3 ps at FF in both modes, the shift mode on every scan flop, no ECO hold buffer |
| shift mode at 100 MHz, every endpoint constrained | 0 unconstrained | 0; setup +4,353.9 ps at SS (`scan_en` into a clock gate's SE) |
| exchange, one cycle at SS | 1.0 ns | 281.9 ps, slack +627.6 ps, wire 6.8% of the path |
| cycles per sample, sustained run | at most 4,096 | 1,757 (bench `test=workload`) |
| placed cells | about 50,000 (requirement) | 78,694 standard cells in the final layout (layout report), 67,887 without buffers and ties (sign-off size check), not met |
| cells, the specification's corrected plan at LANES = 2 | about 74,300 synthesized, 71,300 placed | 74,279 synthesized, 71,390 placed |
| SLVT share of cells | at most 35% | 5.1% |
| utilization | 46% at the floorplan | 48.9% routed |
| core_clk skew (project's target) | 60 ps | 53.9 ps at SS, 41.5 ps at FF |
| core_clk insertion (specification's target) | 400 ps at SS (specification, Clock tree) | 386.8 ps at SS, 253.5 ps at FF |
| clock slew at TT (sign-off) | 60 ps | 22.9 ps |
| port-register skew in func (sign-off) | 50 ps | 22.6 ps at SS, 21.0 ps at TT, 19.1 ps at FF |
| detailed routing | no violation | 0 after six passes (1 h 21 min on 14 threads); the ECO routed nothing |
| DRC, routing rules and LVS | sign-off | pass |
| static IR drop per rail | at most 3% | 0.47% VDD, 0.52% VSS |
| power, sustained workload at FF | - | 36.8 mW |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; the 2 survivors proved equivalent (`make mutant-proofs`) |
| line and branch coverage | 90% | 100% of lines, 99.4% of branches |
| gatesim, equiv, rtl, crossings, size, power, IR, electrical, DRC, LVS | sign-off | pass |

The record of each run is in `runs/`, and `runs/runs.rst` lists them.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, and the SRAM models in `rtl/macros/` |
| `model/` | bit-exact reference model in Python, and the generator of the test cases |
| `tb/` | self-checking top-level testbench, the four-state check and the scan shift bench |
| `tests/cases/` | generated test inputs and expected outputs, and the bad inputs of the project's checks |
| `flow/` | constraints by mode and the Tcl flow (floorplan, grid, scan, clock tree, balancing, global-routing layers, timing ECO) |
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
| `make ci` | the test command of CI: lock, design, bench, coverage and mutants by `signoff` and the four-state check with its bad inputs beside synthesis, then the flow through global placement, its checks and the early sign-off run |
| `make final` | synthesis, floorplan, placement, clock tree, routing, the timing ECO, fill and GDS, each stage redone when the content of its inputs changes |
| `make handoff` | LEF, Liberty at SS and FF, netlists, SPEF and SDC by mode, and the GDS |
| `make signoff` | the whole flow, the hand-off views, the whole sign-off run and every project check with its bad inputs |
| `make own-checks` | the project's checks with their bad inputs, four at a time, on the built layout |

The project's own checks, each with bad inputs in `tests/cases/` that it
must fail: `check-hold-nets` (the shapes that the ECO's routing holds,
against the routed wires), `scan-shift` (gate-level shift through all eight chains),
`xcheck` (four-state Icarus run, no control output unknown after reset),
`report-layout` (utilization, SLVT share, clock skew and insertion, the
exchange's slack and wire share, clock slew where an SDC limits it),
`report-exchange` (the exchange paths between bank pairs with their
length, repeaters and wire share), `handoff-readback` (the hand-off views
read back as integration reads them, against the final database and the
sign-off run's port timing), `test-bench-faults` (planted RTL faults the
bench must catch) and `test-power-sources` (the feed-point generator).

## Flow

`make final` runs the stages of OpenROAD-flow-scripts with the hooks in
`flow/`, and `make signoff` adds the hand-off views, the sign-off run and
the project's checks. Beyond the stock flow:

- After the floorplan every flop is swapped for an SDFH scan flop, and
  after global placement the flops are stitched into eight chains by
  location.
- At the end of global placement, clock gates of more than 64 flops or
  60 um are split by location into copies with the same enable, ahead of
  the stitching, so that each copy's flops form a chain group of their
  own. Parts of 16 flops or fewer stay unsplit.
- The clock tree is built of BUFx16f up to 100 um apart with the SRAM
  clock pins taken off it, and each SRAM then gets a leaf of its own from
  the register tree. The latest gate groups are moved up the tree, leaf
  buffers that reach flops farther than 35 um have those flops split off
  onto sibling buffers, and the early groups are padded to the
  specification's insertion target (specification, Clock tree). The
  trunk nets are routed at double spacing, so that the balance survives
  the next global route.
- The flow's SDC leaves `scan_en` free, so that hold repair at every stage
  covers the shift paths behind the clock gates as well. It times the
  reset ports' hold as the shift mode does and counts their setup from
  the mean arrival of the clock pins with 100 ps.
- Global routing holds M2 and M3 back harder than the platform does and
  frees M4 to M7, to ease detailed routing on M2.
- The ECO stage repairs setup and hold on the routed database in rounds,
  each from the extraction of the routing before. Its new nets are routed
  in a session of their own with every other routed net held as special
  wires of its own shapes, and after each routing attempt the router's
  checker goes over the routed nets for violations against held nets.
  Nets that the router's wires took over a slew or capacitance limit are
  buffered.

The design review gives the reason for each of these (rows F1 to F8 and
G1 to G7), and the run records give their effect.

## Status

RTL freeze is declared with this state of the repository: the RTL is the
one that runs 7 to 10 were built from, and later changes need a reason from
a report, a review or a failing test. The outline is fixed with it: die
414.45 x 82.89 um, core from (2.16, 2.16) to (412.29, 80.73) um.

The testbench (twelve runs), coverage, mutants and the four-state check pass
in CI, which took 19.0 minutes on a clean clone of 3f4d9f4 with the
machine to itself.

Weaknesses that are known and not fixed:

- The flow's port budgets take their reference pin when the SDC is first
  read at the clock tree stage, before the balancing, and keep it for
  every later stage; the sign-off command chooses its own on the final
  layout (run 13's record).
- The ECO's routing stops on an antenna violation or on a pin without an
  access point among the nets it routes, rather than repairing them. It
  has met neither.
- The held clock trunk nets reach the ECO's router as special wires, and
  whether it keeps their double-spacing rule against the new nets was not
  checked; the sign-off command holds nets with a non-default rule to the
  LEF's spacing only, so a new net at the default spacing beside a trunk
  would pass unseen. In run 14 (and run 15, whose final database is the
  same) the nearest new wire lay 0.61 um from a
  wire of a net with the rule, on M2, whose double spacing is 0.036 um.
- `check-hold-nets` compares the segments and vias of every tenth net and
  of every clock net; the patches that the router adds are compared only
  through the sign-off run's DRC and LVS.
- CI meets its 20-minute aim only on a fast machine. On earlier
  machines, with no other run beside it, it took 27.7 minutes on a clone
  of 862b73c and 39.3 minutes on a clone of aa3faa8, most of it in global
  placement, whose timing repair runs on one thread.
- The ECO's router does not hold special wires to the corner spacing
  rule, so the held nets rest on the checker that follows each routing
  attempt. It looks only 1 um around the guides of the nets that it
  routed, and the stage fails after three attempts that each find a new
  held net in a violation.
- The ECO's slew buffers have run only in a scratch session up to the
  estimate (run 20), and in runs 21 to 24 the ECO routed nothing, so
  neither they nor the checker have acted in a whole run with the
  sign-off run after it.
- The ECO's hold target is 0 ps on the flow's extraction, which equalled
  the sign-off run's figures in runs 14, 15, 20 to 24; there is no
  margin for a difference between the two. Release 1.2 holds at FF by
  +1.3 ps, so a chip that times the block flat, with its own parasitics
  at the boundary, may see hold inside the block a few picoseconds worse
  than the block's own sign-off run did; that difference was not
  measured here.
- The clock tree of the fourth attempt needs more hold buffers than
  release 1.0's (4,334 against 2,998 after global routing in run 19).
  They sit on paths between copies of one gate, between split and other
  gates, into the ring SRAMs and from the input ports, whose share grew
  because the port budgets' reference pin arrives early on the padded
  tree (design review row G7); 93 shift paths still join two copies of
  one gate. A late group without padding is left above the padding
  target (rows G2 and G6).
- A rebuild from the same files does not always give the same routed
  layout. Runs 22 and 24 gave the same detailed routing passes and the
  same sign-off figures, but run 23, on the same machine as run 24, gave
  another layout (setup +7.9 ps against +10.3 ps at SS). The global
  routing databases of runs 23 and 24, written out as DEF, differ only in
  the order of eight buffers' pins in the VDD and VSS nets. Whether that order
  steers the router was not tested (run 24's record).

Placement's repair step applies the don't-use list. Two of the 30 drawn
mutants survive the sign-off command's mutant check, and `make
mutant-proofs` proves both equivalent with SBY (smtbmc with z3): the stuck
bit of `mac_group[0]` in the covariance unit changes no output of
`mvbf_cov`, and the output gate held open in the eigen engine changes
`eig_data` only in cycles without `eig_valid`. Both proofs cut sub-units
that both copies share (the queue, loading and scaling units, the SRAMs and
each MAC's Booth tree in `mvbf_cov`, the pivot unit and the lanes in
`mvbf_eig`), and the weight unit's use of `eig_data` during its own reset
rests on reasoning, not on a proof. `make test-mutant-proofs` runs the bad
mutants that each proof must fail.
`scripts/test_bench_faults.sh` plants two faults that the bench must catch
and runs in `make signoff`.
