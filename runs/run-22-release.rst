Run 22: the release run of release 1.1, one make signoff from a clean checkout
==============================================================================

Run 22 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in a
fresh clone of commit 074b002 whose ``build/`` folder began empty. Every
stage from synthesis to GDS, the ECO in rounds, the hand-off views, the
whole sign-off run and the project's own checks ran in one call of make,
in the order that the Makefile gives, from 19:08 to 00:19, in 5 hours 10
minutes.
Beside it ran only reads of its result files: comparisons with run 19's
and 21's, two dumps of the global routing databases (about two minutes
each) and the two pictures. It is the run of release 1.1.

The commit's flow is the one that run 19 took to global routing (gates
split at global placement, commit 5fbdfba) with the ECO in rounds of
commit cc1fe3e, which run 21 took through detailed routing, the ECO, the
final stage and a sign-off run in a working copy. The commits after
cc1fe3e changed only the documents, the run records and the pending list.

Stages
------

=========================  ==========  ==========================================
stage                      time        figures
=========================  ==========  ==========================================
synthesis                  6 min       74,279 cells
floorplan                  2 min
global placement           24 min      28 clock gates split, 87 copies
                                       added; 8 chains stitched
placement and repair       4 min       71,390 cells
clock tree                 15 min      928 balancing buffers, groups 397.5
                                       to 434.2 ps at SS on global routes
                                       (stopped after six passes), 1,840
                                       hold buffers
global routing             41 min      overflow 0; setup +2.2 ps, hold +7.6 ps
                                       over SS and FF, 4,334 hold buffers in
                                       the block
detailed routing           2 h 49 min  0 violations after six passes, peak
                                       31.3 GB, 14 threads
ECO                        11 min      20 cells to SLVT, setup -21.2 to
                                       +10.3 ps at SS, hold +1.3 ps at FF,
                                       no cell added, nothing routed
final stage                7 min       fill, final report and GDS
hand-off views             10 min      beside the sign-off run
project's checks           19 min      four at a time, beside the sign-off run
sign-off run               24 min      from 23:48 to 00:12, SIGNOFF PASS
hand-off read-back         2 min       after the project's checks
=========================  ==========  ==========================================

The stage times are the result files' times, to the minute.

Repeatability
-------------

The synthesis, floorplan, global and detailed placement and clock tree
databases (``1_synth.odb``, ``2_floorplan.odb``, ``3_3_place_gp.odb``,
``3_place.odb``, ``4_cts.odb``) are equal, byte for byte, to run 19's in
its working copy. The global routing database (``5_1_grt.odb``) is not:
the two files first differ 40.9 MB in, where one count reads 2,019 in run
19 and 2,018 here, and run 22's file is 8 bytes shorter. Its routing
guides (``route.guide``) are equal, and so are its log, line for line
apart from run times, and a dump of every instance (cell, location,
orientation, status), every net (type, rule, pins, wire length, guides)
and every pin's access points from both files. Run 15 had met the same,
untraced, against run 13. The detailed router's database
(``5_route_drt.odb``) is equal, byte for byte, to run 21's, so the ECO
started from run 21's routed block.

Detailed routing
----------------

The router went through the same six passes with the same violation
counts as in run 21, from 20:40 to 23:30 on 14 threads, and ended with no
violation. With the machine to itself its passes took less time than run
21's, which shared the machine with run 20's ECO trials:

=====  ==========  ==========  ==========
pass   violations  run 22      run 21
=====  ==========  ==========  ==========
0      16,604      36.4 min    50.5 min
1      3,201       55.2 min    67.6 min
2      2,589       39.7 min    49.7 min
3      102         23.5 min    27.1 min
4      7           7.3 min     8.4 min
5      0           0.4 min     0.4 min
=====  ==========  ==========  ==========

The router's own time was 2 h 43 min (peak 31.3 GB), and the stage
2 h 49 min with its pin access.

ECO
---

The ECO stage (23:30 to 23:41) gave the same lines as run 21's:

.. code-block:: text

   round 1: eco extracted, SS: setup -21.2 ps (2 endpoints under 0), hold 14.0 ps (0 under 0)
   round 1: eco extracted, FF: setup 353.5 ps (0 endpoints under 0), hold 1.3 ps (0 under 0)
   round 1: eco routed: 0 pins over their slew limit, 0 over their capacitance limit
   round 1: eco: Vt pass 1, 2 violating endpoints, 20 cells to SLVT
   round 1: eco: 20 cells swapped to SLVT
   round 1: eco after the Vt swap, SS: setup 10.3 ps (0 endpoints under 0), hold 14.0 ps (0 under 0, 0 under 0 ps)
   round 1: eco after the Vt swap, FF: setup 353.5 ps (0 endpoints under 0), hold 1.3 ps (0 under 0, 0 under 0 ps)
   round 2: eco extracted, SS: setup 10.3 ps (0 endpoints under 0), hold 14.0 ps (0 under 0)
   round 2: eco extracted, FF: setup 353.5 ps (0 endpoints under 0), hold 1.3 ps (0 under 0)
   round 2: eco routed: 0 pins over their slew limit, 0 over their capacitance limit
   round 2: eco: no violation, the routed database goes on unchanged

The ECO added no cell and routed nothing, so its slew buffers and the
checker of its routing did not act in this run either. Its routed
database (``5_route.odb``) and the final database, DEF and netlist
(``6_final.odb``, ``6_final.def``, ``6_final.v``) are equal, byte for
byte, to run 21's; the SPEF files differ in their date line and the GDS
in its date records. Run 22's layout is therefore run 21's layout,
rebuilt from an empty build folder. The final stage took 7 minutes (23:41
to 23:48).

Sign-off
--------

The sign-off command (signoff 1.6d, ``-j 12 --record``) ended in SIGNOFF
PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 264 s
   PASS  clocks       16 of 16 items passed, 857 s
   PASS  electrical   13 of 13 items passed, 260 s
   PASS  routing      6 of 6 items passed, 1358 s
   PASS  lvs          7 of 7 items passed, 426 s
   PASS  drc          3 of 3 items passed, 1353 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_sample=1757 synth_cells=74279 die_area_um2=34354 core_area_um2=32224 cell_area_um2=11119 wire_length_um=4.7198e+05 power_mw=36.814 period_ns=1 setup_slack_ns=0.010283 hold_slack_ns=0.001284 timed_endpoints=40466 exceptions=13 excepted_endpoints=317 max_delays_ns=11
   SIGNOFF PASS mvbf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its lock check had nothing to compare, since the clone lay in a folder
without the specification's locked limits beside it; ``signoff lock`` in
the checkout, on the same locked files, gave LOCK PASS. Every figure of
its ``report.json`` is equal to run 21's sign-off run but the RTL
simulation's run time, and every check that failed or passed there gave
the same here, but record: run 21's record check compared the figures with
release 1.0's and failed on cell area and power, and this run, with
``--record``, wrote them to ``runs/signoff.csv`` in their place (cell area
10,825 to 11,119 um2, power 35.35 to 36.81 mW, setup slack 18.4 to
10.3 ps, hold slack 0.5 to 1.3 ps, 40,292 to 40,466 timed endpoints, wire
471.0 to 472.0 mm).

====================================  ===============================================
item                                  run 22 (equal to run 21)
====================================  ===============================================
setup, func, SS                       +10.3 ps (``u_cov.sum_fold`` to
                                      ``u_cov.u_sum0.high[21]``)
hold, func and shift, SS / TT / FF    +14.0 / +9.4 / +1.3 ps
clock slew at TT                      22.9 ps, 0 of 9,613 pins over 60 ps
port-register skew, func, core_clk    22.6 / 21.0 / 19.1 ps at SS / TT / FF (mean
                                      arrival 329.4 / 252.9 / 211.3 ps)
routing                               0 opens, 0 shorts, 0 rule violations, wire
                                      472.0 mm, 835,687 vias
LVS                                   0 shorts and 0 opens
IR drop                               0.47% VDD (3.6 mV), 0.52% VSS (4.0 mV)
power, sustained workload, FF         36.8 mW (17.3 mW in the four SRAMs)
cells without buffers and ties        67,887; 78,694 placed
====================================  ===============================================

Project checks
--------------

The project's checks ran in the same ``make signoff``, and it ended
without an error (exit 0). Their logs equal run 21's line for line, run
times and paths aside:

- ``report-layout`` passed: ``core_clk`` insertion 386.8 ps at SS and
  253.5 ps at FF against the specification's 400 ps, skew 53.9 ps and
  41.5 ps against 60 ps, utilization 48.9%, SLVT 5.1% (3,993 of 78,694
  cells), exchange slack +627.6 ps with 6.8% of it wire.
- ``report-exchange`` passed: worst exchange bank 5 to bank 3, slack
  627.6 ps, 281.9 ps from the launch clock pin, 19.1 ps of it wire,
  67.0 um, one repeater.
- ``scan-shift`` passed: 1,605 shift cycles through 8 chains of 9,613
  flops, every bit right.
- ``check-hold-nets`` passed (10,288 of 78,923 routed nets compared; this
  ECO held none, since it routed nothing), and ``test-hold-nets`` saw both
  bad DEFs fail.
- ``xcheck`` passed (600 core cycles after reset, 6 APB reads), and
  ``mutant-proofs`` proved both surviving mutants equivalent.
- ``handoff-readback`` passed: the LEF, both Liberty models (setup and
  clock-to-output arcs within 15.0 ps at SS and 10.9 ps at FF of the
  sign-off run, limit 20 ps), both netlists, both SDCs and the GDS.
- ``test-report-layout``, ``test-report-exchange``, ``test-scan-shift``,
  ``test-xcheck``, ``test-bench-faults``, ``test-power-sources``,
  ``test-handoff-readback`` and ``test-mutant-proofs`` passed, each bad
  case failing as expected.

The hand-off views (LEF, both Liberty models, both netlists, both SDCs)
are equal, byte for byte, to those written from run 21's final database.

``runs/layout_run22.png`` is ``make image`` of the final database, and
``runs/clock_tree_run22.png`` is ``make clock-image`` of the clock tree
stage's database (tree buffers in cyan, clock gates in magenta,
balancing buffers in orange, SRAM clock buffers in red).

Figures
-------

=====================================  ==================  ==================
                                       run 15 (release     run 22 (release
                                       1.0)                1.1)
=====================================  ==================  ==================
core_clk insertion, SS / FF            461.5 / 287.6 ps    386.8 / 253.5 ps
core_clk skew, SS / FF                 49.1 / 41.1 ps      53.9 / 41.5 ps
setup, SS (sign-off)                   +18.4 ps            +10.3 ps
hold, worst corner (sign-off)          +0.5 ps             +1.3 ps
SLVT cells after the ECO               9 swapped           20 swapped
hold buffers after global routing      2,998               4,334
standard cells, final layout           77,057              78,694
cell area (sign-off)                   10,825 um2          11,119 um2
power, workload at FF (sign-off)       35.4 mW             36.8 mW
detailed routing                       2 h 54 min, seven   2 h 49 min, six
                                       passes              passes
whole run                              5 h 4 min           5 h 10 min
layout report                          failed (insertion)  passed
=====================================  ==================  ==================

Release 1.1 is therefore signed off in the requirements' sense: one
``make signoff`` from a clean checkout gave SIGNOFF PASS and every project
script passed.

What follows
------------

- The placed-cell count stays over the requirement's estimate of about
  50,000 (78,694), in ``signoff/pending``.
- The ECO's slew buffers and the checker of its routing have still not
  acted in a whole run; hold at FF is +1.3 ps with no margin against the
  chip's own timing of the block.
- The weaknesses that the README lists stay open.
