Run 15: the release run, one make signoff from a clean checkout
================================================================

Run 15 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in a fresh
clone of commit 6ff42d8 whose ``build/`` folder began empty. Every stage
from synthesis to GDS, the timing ECO, the hand-off views, the whole
sign-off run and the project's own checks ran in one call of make, in the
order that the Makefile gives, from 18:10 to 23:14, in 5 hours 4
minutes. Nothing else ran on the machine beside it. It is the run of release 1.0.

The commit's flow is run 13's up to detailed routing and run 14's from the
ECO on; the commits after run 14's ECO (b7daac2) changed the project's
checks, ``make own-checks``, the pending list and the documents. A clean
clone had reproduced run 13's placement (see run 14's record), so run 15
was expected to come close to run 14, but not certainly to equal it.

Stages
------

=========================  ==========  ==========================================
stage                      time        figures
=========================  ==========  ==========================================
synthesis                  6 min       74,279 cells
floorplan                  1 min
global placement           20 min      8 chains stitched
placement and repair       3 min       71,285 cells
clock tree                 13 min      1,010 balancing buffers in six passes,
                                       groups 480.7 to 506.2 ps at SS on global
                                       routes; setup -41.4 ps and hold -91.3 ps
                                       before repair, +18.3 ps and 0.0 ps after
                                       1,768 hold buffers (placement parasitics)
global routing             27 min      overflow 0; setup -7.3 ps on 4 endpoints
                                       repaired to +4.1 ps, 1,032 endpoints under
                                       the 10 ps hold margin, 1,188 hold buffers,
                                       hold +7.8 ps over SS and FF, 2,998 hold
                                       buffers in the block
detailed routing           2 h 54 min  0 violations after seven passes, peak
                                       31.2 GiB, 14 threads
ECO                        12 min      9 cells to SLVT, 3 hold buffers, 6 nets
                                       routed with 77,416 held
final stage                10 min      fill, final report and GDS
hand-off views             12 min      beside the sign-off run
project's checks           24 min      four at a time, beside the sign-off run
sign-off run               30 min      from 22:36 to 23:06 (1,820 s)
hand-off read-back         2 min       after the sign-off run
=========================  ==========  ==========================================

The stage times are the result files' times, to the minute. The routing
guides that global routing wrote (``route.guide``) are equal, byte for
byte, to run 13's, where a clean clone of 6798122 had differed from run 13
in four nets' guides (run 14's record).

Detailed routing
----------------

The router went through the same seven passes with the same violation
counts as in run 13, and its database (``5_route_drt.odb``) is equal, byte
for byte, to run 13's (SHA-1 342c16cc). With the machine to itself its
passes took less time than run 13's, whose first pass shared the machine:

=====  ==========  ===========  ===========
pass   violations  run 15       run 13
=====  ==========  ===========  ===========
0      25,293      36 min 47 s  44 min 41 s
1      3,591       58 min 40 s  57 min 35 s
2      2,804       40 min 42 s  44 min 36 s
3      89          21 min 57 s  25 min 10 s
4      1           6 min 47 s   7 min 34 s
5      1           25 s         31 s
6      0           3 min 16 s   3 min 28 s
=====  ==========  ===========  ===========

The router's own time was 2 h 48 min 39 s (run 13: 3 h 3 min 42 s), and
the stage 2 h 53 min 32 s with its pin access.

ECO
---

The ECO stage (22:14 to 22:26) gave the same lines as run 14's::

    eco routed, SS: setup -37.8 ps (1 endpoints under 0), hold 9.0 ps (0 under 0, 0 under 0 ps)
    eco routed, FF: setup 309.7 ps (0 endpoints under 0), hold -2.6 ps (4 under 0, 4 under 0 ps)
    eco: 9 cells swapped to SLVT
    eco after hold repair, FF: setup 309.7 ps (0 endpoints under 0), hold 0.5 ps (0 under 0, 0 under 0 ps)
    eco: 3 cells added, 0 resized
    eco: 0 existing cells moved in legalization
    eco_route: detailed routing left 0 violations
    eco_route: 6 nets routed with 77416 nets held
    eco extracted, SS: setup 18.4 ps (0 endpoints under 0), hold 9.0 ps (0 under 0)
    eco extracted, FF: setup 309.7 ps (0 endpoints under 0), hold 0.5 ps (0 under 0)

Its placed database before the routing (``5_route_eco_placed.odb``) and
its routed database (``5_route.odb``) are equal, byte for byte, to run
14's (SHA-1 b7ac0128 and e738f4ea), and so are the final database
(``6_final.odb``, e738f4ea), its DEF and its netlist. Run 15's layout is
therefore run 14's layout, rebuilt from an empty build folder.

Sign-off
--------

The sign-off command (signoff 1.6d, ``-j 12 --record``) ended in SIGNOFF
PASS::

    SIGNOFF PASS mvbf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its lock check had nothing to compare: the clone lay in a folder without
the specification's locked limits beside it, so it gave N/A where run 14,
in the checkout, passed it. ``signoff lock`` in the checkout, whose locked
files are those of 6ff42d8, gave LOCK PASS (0 of 1 locked files missing or
changed) after the run. Every other check gave what run 14's gave, and
every figure of its ``report.json`` is equal to run 14's but the RTL
simulation's run time (20.963 s against 20.955 s). ``runs/signoff.csv``,
which the run wrote with ``--record``, is equal to the committed one, line
for line:

====================================  ===============================================
item                                  run 15 (equal to run 14)
====================================  ===============================================
setup, func, SS                       +18.4 ps (``u_cov.u_load.adding_trace`` to
                                      ``u_cov.u_load.part[39]``)
hold, func and shift, SS / TT / FF    +9.0 / +5.4 / +0.5 ps
clock slew at TT                      36.9 ps, 0 of 9,613 pins over 60 ps
port-register skew, func, core_clk    19.0 / 12.4 / 14.7 ps at SS / TT / FF (mean
                                      arrival 404.3 / 305.5 / 249.8 ps)
routing                               0 opens, 0 shorts, 0 rule violations, wire
                                      471.0 mm, 825,035 vias
LVS                                   0 shorts and 0 opens
IR drop                               0.61% VDD (4.7 mV), 0.71% VSS (5.5 mV)
power, sustained workload, FF         35.4 mW (17.3 mW in the four SRAMs)
cells without buffers and ties        67,887; 77,057 placed
====================================  ===============================================

The project's checks in the same ``make signoff`` (logs compared line for
line with run 14's, run times aside):

- ``report-layout`` failed on insertion only, as in run 14: ``core_clk``
  461.5 ps at SS against 400 ps (287.6 ps at FF); skew 49.1 ps at SS and
  41.1 ps at FF, utilization 47.9%, SLVT 5.1% and the exchange passed.
  ``make signoff`` therefore ended with an error (exit 2), as it must
  while any part fails.
- ``report-exchange`` passed: worst exchange bank 5 to bank 3, slack
  598.7 ps, 271.9 ps from the launch clock pin, 13.8 ps of it wire (5.1%),
  66.6 um, one repeater.
- ``scan-shift`` passed: 1,605 shift cycles through 8 chains of 9,613
  flops, every bit right.
- ``check-hold-nets`` passed on the final database, and ``test-hold-nets``
  saw both bad DEFs fail.
- ``handoff-readback`` passed: the LEF, both Liberty models (arcs within
  14.8 ps at SS and 8.0 ps at FF of the sign-off run), both netlists, both
  SDCs and the GDS.
- ``test-report-layout``, ``test-report-exchange``, ``test-scan-shift``,
  ``xcheck``, ``test-xcheck``, ``test-bench-faults``,
  ``test-power-sources``, ``test-handoff-readback``, ``mutant-proofs`` and
  ``test-mutant-proofs`` passed, each bad case failing as expected.

The hand-off views are run 14's: the LEF, both Liberty models, both
netlists and both SDCs are equal byte for byte; the SPEF files differ only
in their date line, and the GDS only in its 156 date records (one library
and 155 structure headers; the 12,001,187 records were compared one by
one).

Repeatability
-------------

The floorplan, global placement, placement and clock tree databases
(``2_floorplan.odb``, ``3_3_place_gp.odb``, ``3_place.odb``,
``4_cts.odb``) have the same SHA-1 as run 13's in the checkout's build
folder. The global routing database (``5_1_grt.odb``) does not, and where
it differs was not traced; its routing guides are equal, and so is the
detailed router's database. This clean clone thus came out equal to runs
13 and 14 in every result that the later stages read, where an
earlier clean clone (of 6798122, run 14's record) had differed from run 13
in four nets' routing guides after global routing. Which of the two is the
usual outcome is not known from two samples; the flow is not shown to be
exactly repeatable.

The layout picture (``runs/layout.png``) was drawn from run 14's final
database, which is equal to run 15's byte for byte, and was not drawn
again.

What follows
------------

- Insertion at SS stays 61.5 ps over the specification's 400 ps, after
  three attempts (see the run record of run 13 for what limits it).
- The placed-cell count stays over the requirement's estimate.
