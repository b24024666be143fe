Run 23: the shift mode timed on every scan flop, and the block built again
==========================================================================

Up to release 1.1 the shift constraints set ``scan_en`` to a constant 1
at its port. The port also drives the SE pin of every clock gate
(ICGx1 behind ``mvbf_clock_gate``), and OpenSTA 3.1.0 disables a gate's
CLK to GCLK arc once SE is a constant 1. In the shift mode every flop
behind a gate therefore had no clock, and none of its checks was timed.
Release 1.1's sign-off run timed only the registers outside the gates in
that mode, about 430 of 9,613 scan flops, and its hand-off shift SDC held
the same constant. CI did not see it, because its constraint check on the
shift SDC did not count unconstrained endpoints.

Cause and fix
-------------

On the placed database of this run (``3_3_place_gp.odb``) the CI
constraint check with unconstrained endpoints counted fails on the old
shift SDC (commit 289a314):

.. code-block:: text

   Warning: There are 14118 unconstrained endpoints.
   FAIL .../shift_old.sdc: There are 14118 unconstrained endpoints.
   check_place: 1 failures

They are 9,184 SI pins, 4,248 D pins, 598 SRAM input pins and 75 output
ports, among them ``apb_prdata`` and ``scan_out``. Commit ea46c44 puts
the case analysis on the SE pins of the SDFH scan flops instead of the
port. ``scan_en`` is then free at the gates, they pass the clock, and
their clock gating checks are timed from the port's input delay, which
is now given on both clocks because ``scan_en`` opens the ``apb_pclk``
gates too. The same check then passes with no unconstrained endpoint,
and ``make ci-place`` now counts them for the shift SDC as it does for
func and the flow's SDC.

The repair needed no change of the flow. The flow's own SDC leaves
``scan_en`` free (func mode, gates passing the clock), so hold repair at
the clock tree, at global routing and in the ECO has always worked on
the shift paths inside the gated groups and at the scan ports. The two
modes were compared endpoint by endpoint on this run's databases at FF
with placement parasitics:

==========================  ==================  ==================  ===================================
database                    flow SDC, hold      shift SDC, hold     endpoints worse in shift by 0.5 ps
==========================  ==================  ==================  ===================================
clock tree (``4_cts.odb``)  -14.46 ps           -14.46 ps           7 D pins of the control unit,
                                                                    reached by the resets through the
                                                                    test-mode bypass, at +11.9 ps or
                                                                    more
global routing              -7.24 ps            -7.24 ps            none under +15 ps
==========================  ==================  ==================  ===================================

(The flow times global routing with its own routes' parasitics, on which
hold is +7.6 ps; the table uses placement parasitics for both modes.)

The run
-------

Run 23 is two calls of make in the checkout, whose ``build/`` folder was
empty at the start (a new machine). ``make route`` ran at commit 289a314
from 06:18 to 08:45, and ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=12`` at commit ea46c44 from 08:46 to 09:16. The two commits
differ in no file that a flow stage reads, so the stage keys of ``make
signoff`` matched those of ``make route`` and it started at the ECO. A
clean clone of ea46c44 would run the same stages from the same files, but
that was not run. Beside run 23 ran only CI on a clone of ea46c44 (07:00
to 07:22, during global and detailed routing) and the reads of its
databases that this record gives.

=========================  ==========  ==========================================
stage                      time        figures
=========================  ==========  ==========================================
synthesis                  3 min       74,279 cells
floorplan                  1 min
global placement           13 min      28 clock gates split, 87 copies
                                       added; 8 chains stitched
placement and repair       2 min
clock tree                 8 min       928 balancing buffers, 378 groups
                                       397.5 to 434.2 ps at SS on global
                                       routes (stopped after six passes), 1,840
                                       hold buffers
global routing             27 min      overflow 0; setup +2.2 ps, hold
                                       +7.6 ps over SS and FF, 4,334 hold
                                       buffers in the block
detailed routing           1 h 33 min  0 violations after seven passes,
                                       peak 31.5 GB, 14 threads
ECO                        7 min       20 cells to SLVT, setup -22.7 to
                                       +7.9 ps at SS, hold +1.3 ps at FF,
                                       no cell added, nothing routed
final stage                4 min       fill, final report and GDS
sign-off run               15 min      08:58 to 09:12, SIGNOFF PASS
hand-off views and checks  18 min      beside the sign-off run, read-back
                                       after it
=========================  ==========  ==========================================

The machine ran every stage faster than the one of run 22 (5 h 10 min
then, 2 h 58 min now). Up to global routing the figures are run 22's.
The detailed router's first pass left 16,770 violations against run 22's
16,604, and its passes then differ (3,374, 2,431, 78, 5, 5 and 0), so
run 23's routed layout is not run 22's. The cause was not traced. Its
wire is 471.9 mm against 472.0 mm, and its cells are the same 78,694.

Sign-off
--------

The sign-off command (signoff 1.6d, ``-j 12 --record``) ended in SIGNOFF
PASS, in the checkout, so its lock check ran too:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 181 s
   PASS  clocks       16 of 16 items passed, 513 s
   PASS  constrained  19 of 19 items passed, 513 s
   figures: bench_cycles_per_sample=1757 synth_cells=74279 die_area_um2=34354 core_area_um2=32224 cell_area_um2=11119 wire_length_um=4.7191e+05 power_mw=36.812 period_ns=1 setup_slack_ns=0.007921 hold_slack_ns=0.00132 timed_endpoints=40793 exceptions=13 excepted_endpoints=644 max_delays_ns=11
   SIGNOFF PASS mvbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock trees reach 9,617 clock pins in both modes, and the shift
mode's port-register skew takes 631 ``core_clk`` and 136 ``apb_pclk``
port registers. The timed endpoints rose from 40,466 to 40,793 and the
excepted ones from 317 to 644; these counts were not broken down by
mode.

=================================  ======================  ======================
item                               run 22 (release 1.1)    run 23
=================================  ======================  ======================
setup, func, SS                    +10.3 ps                +7.9 ps
hold, func, SS / TT / FF           +14.0 / +9.4 / +1.3 ps  +12.7 / +9.7 / +1.3 ps
hold, shift, SS / TT / FF          +14.0 / +9.4 / +1.3 ps  +12.7 / +9.7 / +1.3 ps
                                   over both modes, shift  on every scan flop
                                   on the free registers
                                   only
setup, shift, SS                   not recorded            +4,343.1 ps (``scan_en``
                                                           into a clock gate's SE)
port-register skew, func,          22.6 / 21.0 / 19.1 ps   20.4 / 18.9 / 17.1 ps
core_clk, SS / TT / FF
clock slew at TT                   22.9 ps                 22.9 ps
IR drop VDD / VSS                  0.47% / 0.52%           0.47% / 0.51%
power, sustained workload, FF      36.8 mW                 36.8 mW
=================================  ======================  ======================

The worst hold paths of the shift mode are those of func at every corner
(at FF ``u_cov.drained[13]`` into the write data of ``u_cov.u_win1``), so
no shift path is the block's worst.

The same final database was timed in a session of its own at FF, with
the hand-off SPEF, under the old and the new shift SDC:

=========================  =============  =============
shift SDC                  old (289a314)  new (ea46c44)
=========================  =============  =============
unconstrained endpoints    14,118         0
timed hold endpoints       1,102          20,520
worst hold                 -4.57 ps       +1.32 ps
=========================  =============  =============

The old SDC's miss is ``apb_presetn`` into ``u_apb_reset_sync.stage[0]``.
The port's budget counts from the mean arrival of the clocked registers,
which under the old SDC were only the free ones, so it started from
another reference pin than under the new one. Run 22's sign-off run, on
its own layout, did not show that miss; this layout was not signed off
under the old SDC.

Project checks
--------------

All 15 project checks passed in the same ``make signoff``, and so did
``handoff-readback``; make ended without an error (exit 0).

- ``report-layout`` passed: ``core_clk`` insertion 385.3 ps at SS and
  251.1 ps at FF against the specification's 400 ps, skew 52.3 ps and
  39.5 ps against 60 ps, utilization 48.9%, SLVT 5.1% (3,993 of 78,694
  cells), exchange slack +627.8 ps with 6.8% of it wire.
- ``scan-shift`` passed: 1,605 shift cycles through 8 chains of 9,613
  flops, every bit right.
- ``handoff-readback`` passed. The hand-off shift SDC now holds 9,614
  case analysis settings (the 9,613 scan flop SE pins and ``scan_mode``),
  and all 12,413 object queries of it match the netlist (2,799 of the
  func SDC). The Liberty arcs lie within 16.8 ps at SS and 9.1 ps at FF
  of the sign-off run (limit 20 ps).
- ``check-hold-nets`` passed (10,288 of 78,923 routed nets compared, none
  held, since the ECO routed nothing), and every bad case of the
  ``test-`` targets failed as expected.

The ECO's slew buffers and the checker of its routing did not act in
this run either, since it routed nothing.

``runs/layout_run23.png`` is ``make image`` of the final database.

What was not run
----------------

- A ``make signoff`` in a fresh clone of the landed commit. Run 23 ran in
  the checkout, in the two calls above.
- Shift timing at SS and TT with the old SDC on this layout; the table
  above is FF only.
- A trace of why the detailed router's first pass differs from run 22's.
