# Silicate-MVBF

Silicate-MVBF is an eigenspace minimum-variance receive beamformer engine for
a research ultrasound imaging processor, built as one flat ASAP7 hard macro
(`mvbf`) at 1.0 GHz. It takes delay-aligned, apodized RF data for a 32-channel
aperture on a 256-bit AXI4-Stream port, forms the subarray-averaged 8x8
covariance for every depth, diagonalizes it with five sweeps of parallel
Jacobi rotations, and applies the projected minimum-variance weight to give
one 24-bit sample a depth on a 32-bit AXI4-Stream port. Registers are on a
32-bit APB port with its own 100 MHz clock.

![routed layout](runs/layout_run23.png)

Run 23's final layout (414 x 83 um), the layout of release 1.2, cells
only, with the registers of each unit highlighted: the four SRAMs at the
south edge on the west with the ring and covariance unit around them, the
column banks and lanes in the middle, and the weight unit on the east.

## Release 1.2

Release 1.2 is commit ea46c44. Its shift constraints hold `scan_en` at 1
on the scan flops' SE pins, so that the clock gates pass the clock in the
shift mode and every scan flop is timed for setup and hold there; CI's
constraint check counts unconstrained endpoints in that mode as in func.
Run 23 built the block from an empty `build/` folder in the checkout, in
two calls of make: `make route` at commit 289a314, whose files for every
flow stage equal ea46c44's, and `make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=12` at ea46c44, which went on from the ECO
(`runs/run-23-shift-timed.rst`). It took 2 hours 58 minutes and make
ended without an error. The sign-off run ended in SIGNOFF PASS with all
28 applicable checks passed, the lock check among them, and every project
check passed in the same run. The shift mode's hold is +12.7 ps at SS,
+9.7 ps at TT and +1.3 ps at FF on every scan flop, the figures of func.

Run 23 did not run in a fresh clone of ea46c44, as the release runs of
releases 1.0 and 1.1 did, and the requirements sign a design off on one
`make signoff` from a clean checkout. Each stage is keyed by the content
of its inputs alone, so such a run would start from the same files at
every stage, but it has not been run for release 1.2. Run 23's detailed
routing differs from run 22's (the design and the cells are the same),
for a cause that was not traced.

## Release 1.1

Release 1.1 is commit 074b002. Run 22 is one `make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` in a fresh clone of that commit
whose `build/` folder began empty: synthesis to GDS, the timing ECO, the
hand-off views, the whole sign-off run and the project's own checks in
one call of make, which ended without an error, in 5 hours 10 minutes
(`runs/run-22-release.rst`). Its sign-off run ended in SIGNOFF PASS, with
all 27 applicable checks passed (the lock check had nothing to compare in
the clone's folder, and the record check wrote the run's figures to
`runs/signoff.csv` instead of comparing them); `signoff lock` in the
checkout passed. Every project check passed in the same run, the layout
report among them: `core_clk` insertion is 386.8 ps at SS against the
specification's 400 ps. Its shift constraints held `scan_en` at 1 at the
port, which OpenSTA reads as a stopped clock at every clock gate, so its
sign-off run timed the shift mode only on the registers outside the
gates, about 430 of 9,613 scan flops (run 23's record).

The placed-cell count stays over the requirement's estimate of about
50,000: 71,390 cells after placement (the specification's corrected plan
is about 71,300) and 78,694 in the final layout with the clock tree and
the hold buffers. It stays listed in `signoff/pending`; the design is
neither padded nor cut to move it.

## Release 1.0

Release 1.0 is commit 6ff42d8. Run 15 is one `make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` in a fresh clone of that commit
whose `build/` folder began empty: synthesis to GDS, the timing ECO, the
hand-off views, the whole sign-off run and the project's own checks in one
call of make (`runs/run-15-release.rst`). Its sign-off run ended in
SIGNOFF PASS, with all 27 applicable checks passed (the lock check had
nothing to compare in the clone's folder; `signoff lock` passed in the
checkout), and its figures are in `runs/signoff.csv`.

Release 1.0 was not signed off. The requirements sign a design off when such
a run gives SIGNOFF PASS and the project's scripts pass, and one of them
did not: the layout report failed on the `core_clk` insertion delay,
461.5 ps at SS against the specification's 400 ps, which three different
attempts had missed (run 13's record gives the cause), and `make signoff`
ended with an error for it. Release 1.0 went out from that routed
database, as the requirements allow for such a target. Every other
project check passed in the same run. Its placed-cell count was 77,057.

## Targets and results

Figures are run 23's at commit ea46c44 (release 1.2), on extracted
parasitics, unless the row says otherwise; release 1.1's (run 22, commit
074b002) follow in brackets where they differ.

| target | limit | measured | run and commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz | +7.9 ps (after the ECO's Vt swap of 20 cells; -22.7 ps before it in the flow's own extraction) [+10.3 ps] | run 23, ea46c44 |
| hold in func and shift at SS, TT and FF | 0 | +12.7 ps at SS, +9.7 ps at TT, +1.3 ps at FF in both modes, the shift mode on every scan flop, no ECO hold buffer [+14.0, +9.4, +1.3 ps, the shift mode on the registers outside the clock gates only] (run 10: -45.9 ps in shift) | run 23, ea46c44 |
| shift mode at 100 MHz, every endpoint constrained | 0 unconstrained | 0; setup +4,343.1 ps at SS [14,118 unconstrained endpoints at global placement] | run 23, ea46c44 |
| exchange, one cycle at SS | 1.0 ns | 281.8 ps, slack +627.8 ps, wire 6.8% of the path [281.9 ps, +627.6 ps] | run 23, ea46c44 |
| cycles per sample, sustained run | at most 4,096 | 1,757 (bench `test=workload`) | run 23, ea46c44 |
| placed cells | about 50,000 (requirement) | 78,694 standard cells in the final layout (layout report), 67,887 without buffers and ties (sign-off size check), not met | run 23, ea46c44 |
| cells, the specification's corrected plan at LANES = 2 | about 74,300 synthesized, 71,300 placed | 74,279 synthesized, 71,390 placed | run 23, ea46c44 |
| SLVT share of cells | at most 35% | 5.1% | run 23, ea46c44 |
| utilization | 46% at the floorplan | 48.9% routed | run 23, ea46c44 |
| core_clk skew (project's target) | 60 ps | 52.3 ps at SS, 39.5 ps at FF [53.9, 41.5 ps] (run 10: 108.2 ps at SS) | run 23, ea46c44 |
| core_clk insertion (specification's target) | 400 ps at SS (300 ps before the derivation in the specification, Clock tree) | 385.3 ps at SS, 251.1 ps at FF, met [386.8 and 253.5 ps] (release 1.0: 461.5 and 287.6 ps, not met) | run 23, ea46c44 |
| clock slew at TT (sign-off) | 60 ps | 22.9 ps (run 10: 67.6 ps) | run 23, ea46c44 |
| port-register skew in func (sign-off) | 50 ps | 20.4 ps at SS, 18.9 ps at TT, 17.1 ps at FF [22.6, 21.0, 19.1 ps] (run 10: 51.9 ps at SS) | run 23, ea46c44 |
| detailed routing | no violation | 0 after seven passes (1 h 30 min on 14 threads) [six passes, 2 h 43 min]; the ECO routed nothing | run 23, ea46c44 |
| DRC, routing rules and LVS | sign-off | pass (run 13: 8 LVS shorts and 61 routing violations from the ECO's windowed routing) | run 23, ea46c44 |
| static IR drop per rail | at most 3% | 0.47% VDD, 0.51% VSS [0.47%, 0.52%] | run 23, ea46c44 |
| power, sustained workload at FF | - | 36.8 mW | run 23, ea46c44 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; the 2 survivors proved equivalent (`make mutant-proofs`) | run 23, ea46c44 |
| line and branch coverage | 90% | 100% of lines, 99.4% of branches | run 23, ea46c44 |
| gatesim, equiv, rtl, crossings, size, power, IR, electrical, DRC, LVS | sign-off | pass | run 23, ea46c44 |

The record of each run is in `runs/` (`runs/runs.rst` lists them); run
23's is `runs/run-23-shift-timed.rst`; run 22's is
`runs/run-22-release.rst`, and runs 16 to 21 give the fourth
attempt at the insertion target that led to it; run 15's is
`runs/run-15-release.rst`, and runs 10 to 14 give the attempts and fixes
that led to release 1.0.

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

## Status

RTL freeze is declared with this state of the repository: the RTL is the
one that runs 7 to 10 were built from, and later changes need a reason from
a report, a review or a failing test. The outline is fixed with it: die
414.45 x 82.89 um, core from (2.16, 2.16) to (412.29, 80.73) um.

The testbench (twelve runs), coverage, mutants and the four-state check pass
in CI, which took 34.4 and 35.0 minutes on clean checkouts of earlier
commits, 43 minutes on a clone of c0636ea while run 13 shared the
machine, 31.5 minutes on a clone of b0b6580 while run 14's sign-off
and checks shared it (global placement 21.5 minutes of it, on 11 cores),
39.3 minutes on a clone of aa3faa8 with no other run on the machine
(global placement 24.9 minutes), 63.7 minutes on a clone of 2c659a1
at the lowest priority beside run 17's detailed routing on 14 threads,
and 27.7 minutes on a clone of 862b73c with no other run on the machine,
22.1 minutes on a clone of ea46c44 beside run 23's global and
detailed routing, and 19.5 minutes on a clone of aa5ac69 with no other
run on the machine. Run 10 ran `make signoff SIGNOFF_ARGS=--record` once,
uninterrupted, in a fresh clone whose `build/` folder began empty, in
5 hours 11 minutes (`runs/run-10-release.rst`).

Run 13 closed the clock and hold misses of run 10 at their causes:

- The trunk nets of the clock tree are routed at double spacing, so that
  the balance of the gate groups survives the next global route (run 11's
  registers spread over 73.8 ps on a fresh route).
- Leaf buffers that reach flops farther than 35 um have those flops split
  off onto sibling buffers before the padding. That was the clock slew
  miss of run 10 (67.6 ps at TT on a leaf of `u_cov.u_vector_gate`).
- The flow's SDC times the reset ports' hold as the shift mode does, and
  counts their setup from the mean arrival with 100 ps, which starts no
  earlier than the functional 400 ps from the edge. Run 12 had shown that
  the old bound left the core reset's wire 90 ps and made hold and setup
  conflict.
- The ECO stage repairs hold on the routed database as well as setup.

Its sign-off run failed only LVS and the routing rules, on shorts that the
ECO's routing in windows had left. Run 14 took run 13's routed block
through the ECO again, which now routes its new nets in a session of its
own with every other routed net held as special wires of its own shapes
(`flow/eco_route.tcl`, `flow/hold_nets.tcl`): the six nets of three hold
buffers routed clean in 3 minutes, every held wire came back unchanged,
the ECO stage took about 15 minutes, and the sign-off run passed. A
whole-block route in the ECO, tried first, went over every region of the
block again and was stopped after 35 minutes at 1,195 violations in its
first pass. `make check-hold-nets` compares the held shapes with the
database's own wires, and `make test-hold-nets` runs the bad DEFs that it
must fail.

Run 15, the release run, is one `make signoff` from a clean checkout of
6ff42d8, whose flow up to detailed routing is run 13's and whose ECO is
run 14's. It took 5 hours 4 minutes in all (`runs/run-15-release.rst`):
30 minutes to the end of placement, 13 for the clock tree, 27 for global
routing, 2 h 54 min for detailed routing, 12 for the ECO and 10 for the
final stage, then 38 for the sign-off run (30 minutes) with the hand-off
views and the project's checks beside it and the read-back after it. Its
routed and final databases are equal, byte for byte, to run 14's, and so
are its sign-off figures. The sign-off command's lock check had nothing to
compare in the clone's folder (N/A); `signoff lock` in the checkout at the
same locked files passed.

In release 1.0 insertion was still 461.5 ps at SS against the
specification's 400 ps, after three attempts, and the placed-cell count
was over the requirement's estimate. The fourth attempt below met the
insertion target in release 1.1; the placed-cell count stays in
`signoff/pending`.

The flow after release 1.0 (commit 2c659a1) makes a fourth attempt, so it
no longer builds release 1.0's clock tree. It splits the clock gates of
more than 64 flops or 60 um by location into copies with the same enable,
builds the tree of BUFx16f up to 100 um apart, and pads the groups to a
fixed target (specification, Clock tree). On run 15's placement the
balanced groups came to 396.7 to 432.6 ps at SS on global routes, against
480.7 to 506.2 ps for release 1.0's tree, and global routing ended without
overflow at setup +11.2 ps and hold +0.5 ps over SS and FF, but with 4,887
hold buffers against 2,998 (run 17, `runs/run-17-fixed-target.rst`).
Run 18 routed that tree to the end in the same working copy: the router
cleared its last 11 violations in its ninth pass (3 h 29 min on 14
threads). On the ECO's final database the layout report passed, with
`core_clk` insertion at 375.5 ps at SS and 254.5 ps at FF against the
specification's 400 ps, and skew at 50.4 ps and 47.3 ps against 60 ps
(`runs/run-18-split-routed.rst`). That layout is not signed off: after
the ECO's own routing one shift path missed hold at FF by 7.4 ps in the
ECO's extraction, and a repeat of the ECO with a 10 ps hold target added
468 cells whose routing left 25 violations, so the sign-off run did not
run.
Run 18 is not a run from a clean checkout either.

The flow now splits the gates at the end of global placement, ahead of the
scan stitching, so that each copy's flops make a scan chain group of their
own and the copies are legalized before the tree is built; it leaves parts
of 16 flops or fewer unsplit, and stops the padding once a pass would only
undo the one before (design review rows G2, G3, G5 and G6). Run 19 took
this flow from global placement to global routing: 93 shift paths between
copies of one gate against 632, the groups at 397.5 to 434.2 ps at SS on
global routes, and global routing without overflow at setup +2.2 ps and
hold +7.6 ps, with 4,334 hold buffers
(`runs/run-19-split-at-placement.rst`).

The ECO now repairs in rounds, each from the extraction of the routing
before, and after each routing attempt the router's own checker goes over
the routed nets, in a session of its own, for violations against held
nets that the router does not see. It also buffers any net that the
router's wires took over a slew or capacitance limit (design review rows
F5 to F7). Run 20 took run 18's routed block through the rounds (hold
+0.1 ps at FF after the second) and through a sign-off run, which failed
only on one slew pin that the router had left and one corner spacing pair
of the ECO's own routing, the two misses that the checker and the slew
buffers now answer (`runs/run-20-eco-rounds.rst`).

Run 21 routed run 19's global routing in its working copy (3 h 30 min,
no violation after six passes) and took it through that ECO, the final
stage and a sign-off run on 14 cores (`runs/run-21-split-signoff.rst`).
The ECO swapped 20 cells to SLVT (setup -21.2 ps to +10.3 ps at SS) and
found hold met (+1.3 ps at FF). The sign-off run passed all 27 checks of
the design and failed only the record check, since the split tree's cell
area (11,119 um2) and power (36.8 mW) differ from release 1.0's recorded
figures and the run did not renew them. The layout report passed with
`core_clk` insertion at 386.8 ps at SS and 253.5 ps at FF against 400 ps,
and skew at 53.9 ps and 41.5 ps. That was not yet a signed-off layout.

Run 22, the release run of release 1.1, is one `make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` from a clean checkout of 074b002
(`runs/run-22-release.rst`): 5 hours 10 minutes in all, 2 h 49 min of it
in detailed routing. Its databases up to the clock tree, its routing
guides, the router's passes and its routed and final databases are those
of runs 19 and 21, and its sign-off run ended in SIGNOFF PASS with the
figures of run 21's.

Run 23, the run of release 1.2, built the block again from an empty build
folder with the shift constraints that time every scan flop
(`runs/run-23-shift-timed.rst`). The flow needed no change for them: its
own SDC leaves `scan_en` free, so its hold repair has always covered the
shift paths behind the clock gates, and on run 23's clock tree and global
routing databases the shift mode's hold equalled the flow's, endpoint by
endpoint, but for seven reset paths of the control unit with at least
+11.9 ps.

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
- CI took 19.5 minutes on the machine of run 23, within the 20-minute
  aim, but 28 to 40 minutes on earlier machines, most of it in global
  placement, whose timing repair runs on one thread.
- The ECO's router does not hold special wires to the corner spacing
  rule, so the held nets rest on the checker that follows each routing
  attempt. It looks only 1 um around the guides of the nets that it
  routed, and the stage fails after three attempts that each find a new
  held net in a violation.
- The ECO's slew buffers have run only in a scratch session up to the
  estimate (run 20), and in runs 21 to 23 the ECO routed nothing, so
  neither they nor the checker have acted in a whole run with the
  sign-off run after it.
- The ECO's hold target is 0 ps on the flow's extraction, which equalled
  the sign-off run's figures in runs 14, 15, 20 to 23; there is no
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
