Run 24: the release run of release 1.2, one make signoff from a clean checkout
==============================================================================

Release 1.2's layout had come from run 23, two calls of make in one build
folder (``make route`` at 289a314, then ``make signoff`` at ea46c44, which
went on from the ECO). The requirements sign a design off on one ``make
signoff`` from a clean checkout, so that run was still owed.

Run 24 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ea46c44 whose ``build/`` folder began empty. Every stage from
synthesis to GDS, the ECO in rounds, the hand-off views, the whole
sign-off run and the project's own checks ran in one call of make, from
15:36 to 18:25, in 2 hours 48 minutes, and make ended without an error
(exit 0). The sign-off run used the Makefile's default of 8 jobs. Beside
it ran only reads of its result files: DEF dumps of its placement, clock
tree and global routing databases and of run 23's (about a minute each,
two at a time), and the layout picture after the final stage.

Stages
------

=========================  ==========  ==========================================
stage                      time        figures
=========================  ==========  ==========================================
synthesis                  3 min       74,279 cells
floorplan                  1 min
global placement           15 min      28 clock gates split, 87 copies
                                       added; 8 chains stitched
placement and repair       2 min       71,390 cells
clock tree                 8 min       928 balancing buffers, 1,840 hold
                                       buffers
global routing             26 min      overflow 0; setup +2.2 ps, hold
                                       +7.6 ps over SS and FF, 4,334 hold
                                       buffers in the block
detailed routing           1 h 21 min  0 violations after six passes, peak
                                       30.8 GB, 14 threads
ECO                        7 min       20 cells to SLVT, setup -21.2 to
                                       +10.3 ps at SS, hold +1.3 ps at FF,
                                       no cell added, nothing routed
final stage                5 min       fill, final report and GDS
hand-off views             6 min       beside the sign-off run
project's checks           11 min      four at a time, beside the sign-off run
sign-off run               19 min      from 18:04 to 18:23, SIGNOFF PASS
hand-off read-back         1 min       after the sign-off run
=========================  ==========  ==========================================

The stage times are the result files' times, to the minute.

Detailed routing
----------------

The router's passes are those of run 22, the release run of release 1.1,
and not those of run 23 (violations at the end of each pass):

=====  ============  ============  ============
pass   run 24        run 22        run 23
=====  ============  ============  ============
0      16,604        16,604        16,770
1      3,201         3,201         3,374
2      2,589         2,589         2,431
3      102           102           78
4      7             7             5
5      0             0             5
6      -             -             0
=====  ============  ============  ============

Runs 23 and 24 ran on the same machine from the same files at every
stage. Their placement (``3_3_place_gp.odb``) and clock tree
(``4_cts.odb``) databases, written out as DEF, are equal. Their global
routing databases (``5_1_grt.odb``) have equal routing guides, and as DEF
they differ only in the order of the VDD and VSS pins of eight buffers
(``wire7534`` to ``wire7538``, ``wire7541``, ``load_slew7539`` and
``load_slew7540``) in those nets' pin lists. The cells, their places and
every signal connection are equal:

.. code-block:: text

   <       ( wire7538 VDD ) ( wire7534 VDD ) ( load_slew7539 VDD ) ( wire7535 VDD ) ...
   >       ( wire7534 VDD ) ( wire7538 VDD ) ( wire7535 VDD ) ( load_slew7539 VDD ) ...

The router's first pass already differs at 30% (5,067 violations here,
5,159 in run 23). That pin order is the only difference that the dumps
show; whether it steers the router was not tested. Run 22's databases
were not kept, so run 24 was compared with run 22 only through their
figures.

Sign-off
--------

The sign-off command (signoff 1.6d, ``-j 8 --record``) ended in SIGNOFF
PASS. The clone's folder gives its lock check nothing to compare, and
``signoff lock`` in the checkout passed on the same locked files.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 156 s
   PASS  clocks       16 of 16 items passed, 496 s
   PASS  constrained  19 of 19 items passed, 496 s
   figures: bench_cycles_per_sample=1757 synth_cells=74279 die_area_um2=34354 core_area_um2=32224 cell_area_um2=11119 wire_length_um=4.7198e+05 power_mw=36.814 period_ns=1 setup_slack_ns=0.010283 hold_slack_ns=0.001284 timed_endpoints=40793 exceptions=13 excepted_endpoints=644 max_delays_ns=11
   SIGNOFF PASS mvbf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

====================================  ========================  ========================
item                                  run 23                    run 24
====================================  ========================  ========================
setup, func, SS                       +7.9 ps                   +10.3 ps
hold, func and shift, SS / TT / FF    +12.7 / +9.7 / +1.3 ps    +14.0 / +9.4 / +1.3 ps
setup, shift, SS                      +4,343.1 ps               +4,353.9 ps
core_clk port skew, SS / TT / FF      20.4 / 18.9 / 17.1 ps     22.6 / 21.0 / 19.1 ps
clock slew at TT                      22.9 ps                   22.9 ps
IR drop VDD / VSS                     0.47% / 0.51%             0.47% / 0.52%
power, sustained workload, FF         36.8 mW                   36.8 mW
wire                                  471.9 mm                  472.0 mm
====================================  ========================  ========================

The func figures of run 24 are those that run 22's sign-off run gave
(``runs/run-22-release.rst``). The shift mode is timed on every scan
flop, and its worst hold path at each corner is that of func (at FF
``u_eig.u_pivot.u_angle.g_rotate[6].bypass_held`` into the SI pin of
``u_eig.g_lane[1].u_lane.cosine_held[5]``). The worst shift setup is
``scan_en`` into the SE pin of a clock gate in bank 5. The record check
wrote the run's figures to ``runs/signoff.csv``.

Project checks
--------------

All 15 project checks passed in the same ``make signoff``, and so did
``handoff-readback``.

- ``report-layout`` passed: ``core_clk`` insertion 386.8 ps at SS and
  253.5 ps at FF against the specification's 400 ps, skew 53.9 ps and
  41.5 ps against 60 ps, utilization 48.9%, SLVT 5.1% (3,993 of 78,694
  cells), exchange slack +627.6 ps with 6.8% of it wire.
- ``scan-shift`` passed: 1,605 shift cycles through 8 chains of 9,613
  flops, every bit right.
- ``handoff-readback`` passed: 9,614 case analyses in the shift SDC, all
  12,413 of its object queries and all 2,799 of the func SDC matched, and
  the Liberty arcs lie within 15.0 ps at SS and 10.9 ps at FF of the
  sign-off run (limit 20 ps).
- ``check-hold-nets`` passed (10,288 of 78,923 routed nets compared, none
  held, since the ECO routed nothing), and every bad case of the
  ``test-`` targets failed as expected.

``runs/layout_run24.png`` is ``make image`` of the final database.

What was not run
----------------

- A comparison of run 24's databases with run 22's, which were not kept.
- A detailed route of run 23's global routing database with its supply
  pins in run 24's order, which would tell whether that order steers the
  router.
- The ECO's slew buffers and the checker of its routing did not act,
  since the ECO routed nothing.
