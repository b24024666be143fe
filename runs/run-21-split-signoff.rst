Run 21: the split-gate flow through the sign-off run
=====================================================

Run 21 takes run 19's global routing (the flow of commit 5fbdfba, gates
split at global placement, in a working copy whose build folder held run
19's stages from synthesis on) through detailed routing, the new ECO stage,
the final stage and one sign-off run on 14 cores, and then through the
hand-off views, the layout report and the project's own checks. The ECO
stage and its scripts are those of commit cc1fe3e, copied into the working
copy before the ECO began (its ``flow/eco.tcl`` lacked only the header
line that names ``ECO_SLEW_CELL``). It is not a run from a clean checkout,
and its figures were not recorded.

Detailed routing
----------------

The router ran from 12:54 to 16:24 on 14 threads (3 h 30 min, peak
31.4 GB), for most of that time beside the ECO trials of run 20 at a lower
priority, and ended with no violation after six passes, fewer than run 18's
nine.

=====  ==========  ==========  ==========
pass   violations  time        run 18
=====  ==========  ==========  ==========
0      16,604      50.5 min    25,492
1      3,201       67.6 min    3,800
2      2,589       49.7 min    2,945
3      102         27.1 min    81
4      7           8.4 min     18
5      0           0.4 min     13
=====  ==========  ==========  ==========

ECO
---

.. code-block:: text

   round 1: eco extracted, SS: setup -21.2 ps (2 endpoints under 0), hold 14.0 ps (0 under 0)
   round 1: eco extracted, FF: setup 353.5 ps (0 endpoints under 0), hold 1.3 ps (0 under 0)
   round 1: eco routed: 0 pins over their slew limit, 0 over their capacitance limit
   round 1: eco: 20 cells swapped to SLVT
   round 1: eco after the Vt swap, SS: setup 10.3 ps (0 endpoints under 0), hold 14.0 ps (0 under 0, 0 under 0 ps)
   round 2: eco extracted, SS: setup 10.3 ps (0 endpoints under 0), hold 14.0 ps (0 under 0)
   round 2: eco extracted, FF: setup 353.5 ps (0 endpoints under 0), hold 1.3 ps (0 under 0)
   round 2: eco: no violation, the routed database goes on unchanged

Hold met at every corner straight from the router, so the ECO added no
cell and routed nothing; the Vt swap needs no routing, and the second round
only confirmed it on a new extraction. The slew buffers and the checker of
the ECO's routing therefore did not act in this run. The stage took 12
minutes.

Sign-off run
------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 317 s
   PASS  slack        36 of 36 items passed, 329 s
   PASS  clocks       16 of 16 items passed, 988 s
   PASS  routing      6 of 6 items passed, 1340 s
   FAIL  record       14 of 16 items passed, 0 s
           fail cell_area_um2: 11119, recorded as 10825 (within 216)
           fail power_mw: 36.814, recorded as 35.353 (within 0.707)
   figures: ... setup_slack_ns=0.010283 hold_slack_ns=0.001284 ...
   SIGNOFF FAIL mvbf (not signed off): 27 passed; failed: record

Every check of the design passed, 27 in all. The record check compares the
run's figures with release 1.0's in ``runs/signoff.csv``, which this run
was not asked to renew (``--record``), and the split tree's larger cell
area and power are outside its tolerance. The run took 28 minutes.

The layout report on the final database passed: ``core_clk`` insertion
386.8 ps at SS and 253.5 ps at FF against 400 ps, skew 53.9 ps and
41.5 ps against 60 ps, utilization 48.9%, 78,694 cells (74,701 LVT and
3,993 SLVT, 5.1%), exchange slack +627.6 ps with 6.8% of it wire.
``runs/layout_run21.png`` is the final layout (``make image``).

Figures
-------

=====================================  ==================  ==================
                                       run 15 (release)    run 21
=====================================  ==================  ==================
core_clk insertion, SS / FF            461.5 / 287.6 ps    386.8 / 253.5 ps
core_clk skew, SS / FF                 49.1 / 41.1 ps      53.9 / 41.5 ps
setup, SS (sign-off)                   +18.4 ps            +10.3 ps
hold, worst corner (sign-off)          +0.5 ps             +1.3 ps
SLVT cells after the ECO               9 swapped           20 swapped
standard cells, final layout           77,057              78,694
cell area (sign-off)                   10,825 um2          11,119 um2
power, workload at FF (sign-off)       35.4 mW             36.8 mW
detailed routing                       2 h 54 min          3 h 30 min
=====================================  ==================  ==================

Project checks
--------------

``make handoff``, ``make own-checks`` and ``make handoff-readback`` then
ran in the working copy on the final database, with the sign-off run's
folder in its usual place, as ``make signoff`` runs them. All fifteen of
the project's checks passed, among them the layout report, the exchange
report, the scan shift simulation of the netlist (1,605 shift cycles
through the 8 chains of 9,613 flops), the four-state simulation and the
mutant proofs, each with the bad inputs that it must fail; the hand-off
read-back passed too (the Liberty models within 10.9 ps of the sign-off
run's port slacks at FF, against a 20 ps limit). ``check-hold-nets``
compared 10,288 of the 78,923 routed nets, but this ECO held none, since
it routed nothing.

The fourth attempt at the insertion target now passes every sign-off check
of the design and every project check in a working copy. The same flow
has yet to run as one ``make signoff`` from a clean checkout. A start of
that run in a fresh clone of commit 47248d9, with an empty build folder,
was stopped after the clock tree stage for want of time; up to there its
databases (synthesis, floorplan, global and detailed placement, clock
tree) were equal, byte for byte, to run 19's, on which this run's routing
rests.
