# Silicate-MVBF

Silicate-MVBF is an eigenspace minimum-variance receive beamformer engine for
a research ultrasound imaging processor, built as one flat ASAP7 hard macro
(`mvbf`) at 1.0 GHz. It takes delay-aligned, apodized RF data for a 32-channel
aperture on a 256-bit AXI4-Stream port, forms the subarray-averaged 8x8
covariance for every depth, diagonalizes it with five sweeps of parallel
Jacobi rotations, and applies the projected minimum-variance weight to give
one 24-bit sample a depth on a 32-bit AXI4-Stream port. Registers are on a
32-bit APB port with its own 100 MHz clock.

![routed layout](runs/layout.png)

Run 10's routed layout (414 x 83 um), cells only, with the registers of each
unit highlighted: the four SRAMs at the south edge on the west with the ring
and covariance unit around them, the column banks and lanes in the middle,
and the weight unit on the east.

## Targets and results

The block is not signed off. Run 10 is the last whole `make signoff` from
a clean checkout: synthesis to GDS, the hand-off views, the whole sign-off
run in both modes at SS, TT and FF, and the project's own scripts. It ended
in SIGNOFF FAIL; every miss stands in `signoff/pending` with its figure.
Run 11 rebuilt the `core_clk` tree and was judged at global routing only
(`runs/run-11-clock-tree.rst`). Run 12 routed the tree's trunk at double
width and spacing, which kept the balance through global routing, but that
width is not legal in the kit and detailed routing could not clear it; the
flow now gives the trunk double spacing only (`runs/run-12-wide-trunk.rst`). Figures are run 10's, on extracted
parasitics, unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz | +5.1 ps (after the ECO's Vt swap of 58 cells; -58.6 ps before it) | `runs/run-10-release.rst` |
| hold in func at SS, TT and FF | 0 | +15.1 ps at SS, +9.7 ps at TT, +0.4 ps at FF | `runs/run-10-release.rst` |
| hold in shift | 0 | -45.9 ps at SS on 2 endpoints (reset ports into their synchronizers), not met | `runs/run-10-release.rst` |
| exchange, one cycle at SS | 1.0 ns | 272.0 ps, slack +572.4 ps, wire 0.6% of the path | `runs/run-10-release.rst` |
| cycles per sample, sustained run | at most 4,096 | 1,757 | bench `test=workload` |
| placed cells | about 50,000 (requirement) | 71,265 after placement, 88,420 after repair at global routing (run 10), not met | `runs/run-10-release.rst` |
| cells, the specification's corrected plan at LANES = 2 | about 74,300 synthesized, 71,300 placed | 74,279 synthesized, 71,265 placed (run 10); 71,289 placed and 75,494 after the clock tree (run 11) | `runs/run-11-clock-tree.rst` |
| SLVT share of cells | at most 35% | 4.5% | `runs/run-10-release.rst` |
| utilization | 46% at the floorplan | 50.5% routed | `runs/run-10-release.rst` |
| core_clk skew (project's target) | 60 ps | 108.2 ps at SS, not met; 57.6 ps at FF; run 11: 73.8 ps at SS, 71.5 ps at FF on a global route, not met | `runs/run-10-release.rst`, `runs/run-11-clock-tree.rst` |
| core_clk insertion (specification's target) | 400 ps at SS (300 ps before the derivation in the specification, Clock tree) | 648.0 ps at SS, 385.7 ps at FF, not met; run 11: 529.6 ps at SS, 337.0 ps at FF on a global route | `runs/run-10-release.rst`, `runs/run-11-clock-tree.rst` |
| clock slew at TT (sign-off) | 60 ps | 67.6 ps on 9 of 9,613 clock pins, not met | `runs/run-10-release.rst` |
| port-register skew at SS in func (sign-off) | 50 ps | 51.9 ps on 3 of 565 port registers, not met | `runs/run-10-release.rst` |
| detailed routing | no violation | 0 after seven passes (2 h 34 min on 12 threads) | `runs/run-10-release.rst` |
| static IR drop per rail | at most 3% | 0.83% VDD, 0.49% VSS | `runs/run-10-release.rst` |
| power, sustained workload at FF | - | 37.1 mW | `runs/run-10-release.rst` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; the 2 survivors proved equivalent | `make ci-function`, `make mutant-proofs` |
| line and branch coverage | 90% | 100% of lines, 99.4% of branches | `make ci-function` |
| gatesim, equiv, rtl, crossings, size, power, IR | sign-off | pass | `runs/run-10-release.rst` |
| DRC, routing rules and LVS | sign-off | pass | `runs/run-10-release.rst` |
| data slew, port buffers (sign-off) | sign-off | pass | `runs/run-10-release.rst` |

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

The project's own checks, each with bad inputs in `tests/cases/` that it
must fail: `scan-shift` (gate-level shift through all eight chains),
`xcheck` (four-state Icarus run, no control output unknown after reset),
`report-layout` (utilization, SLVT share, clock skew and insertion, the
exchange's slack and wire share, clock slew where an SDC limits it),
`report-exchange` (the exchange paths between bank pairs with their
length, repeaters and wire share), `handoff-readback` (the hand-off views
read back as integration reads them, against the final database and the
sign-off run's port timing), `test-bench-faults` (planted RTL faults the
bench must catch) and `test-power-sources` (the feed-point generator).

## Status

RTL freeze is declared with this state of the repository: the RTL is the
one that runs 7 to 10 were built from, and later changes need a reason from
a report, a review or a failing test. The outline is fixed with it: die
414.45 x 82.89 um, core from (2.16, 2.16) to (412.29, 80.73) um.

The testbench (twelve runs), coverage, mutants and the four-state check pass
in CI, which took 34.4 and 35.0 minutes on the last two clean checkouts. Run 10 ran `make signoff SIGNOFF_ARGS=--record` once, uninterrupted,
in a fresh clone whose `build/` folder began empty, in 5 hours 11 minutes:
every stage to GDS, the hand-off views, every check of the sign-off command
in both modes at SS, TT and FF, and the project's own scripts with their
bad inputs. Its figures and misses are in `runs/run-10-release.rst`.

Open items with their figures are in `signoff/pending`: the cell count over
the requirement, `core_clk` insertion and skew over their targets, hold in
shift on the two reset ports (45.9 ps at SS), clock slew on one leaf
(67.6 ps at TT against 60 ps) and the skew of three port registers (51.9 ps
at SS against 50 ps), all from run 10. The flow now repairs hold from the
reset ports as shift times it, builds leaves of at most 16 sinks within
30 um, and balances the clock on global routes. Run 11 took these changes
to global routing but not through sign-off, and a fresh global route of its
tree still spread the registers over about 72 ps, because the router gives
the clock nets another path on each route. In run 12 the trunk nets at
double width and spacing kept the gate groups at 459.5 to 484.6 ps at SS
on a fresh global route (461.0 to 481.9 ps where the clock tree stage
balanced them), and global routing repaired hold to +5.0 ps and setup to
+1.7 ps over SS and FF. Detailed routing then left 6,028 violations after
three passes, 2,297 of them `Rect Only`: ASAP7 allows only the widths of
its width tables (five times the minimum is the next one), so twice the
minimum is not a legal wire, and the run was stopped. The flow now gives
the trunk nets double spacing only: on the same placement a tree balanced
with it spread its registers over 50.8 ps at SS on a fresh global route
(73.8 ps in run 11), and it has not yet been routed in detail. This OpenSTA's `write_timing_model` leaves the timing derates out (a
model of run 10's layout written with the clock's late derate at 0.95
instead of 1.05 came out identical), so `scripts/handoff_timing.tcl` moves
each setup and hold arc of the models by the derated minus the underated
requirement at its port, both timed in the same session. On run 10's layout
that moved the setup arcs by 32.9 to 43.3 ps at SS and 19.6 to 26.3 ps at
FF. The read-back judges each input against the interval that the sign-off
table allows, since that table lists one path an endpoint and can hide a
port's own worst path behind another port's (`s_axis_tvalid` into
`u_ring.line_accept`). With both changes the Liberty part of the read-back
passed on run 10's corrected models at SS and FF, where the uncorrected
models fail on 7 ports. The ECO stage mends setup by Vt swaps and hold
with repair_timing and delay buffers, and then routes again only in windows
5 um around the changed nets: the router holds every net that it is shown
in memory, and on the whole block it passed 12 GB within six minutes. In a
scratch session on run 10's routed database it put 6 buffers on the two
reset synchronizers' first stages, took hold from -45.2 to +13.3 ps at SS
and from -35.2 to +0.4 ps at FF (extracted again afterwards), kept setup
at +5.2 ps and left no routing violation, in 31 minutes on 4 threads. The
windows have not been checked by a sign-off DRC run yet.

Placement's repair step now applies the don't-use list, which it had not
read before (it took HB4xp67 hold buffers in run 10). Two of the 30 drawn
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
