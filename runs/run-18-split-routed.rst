Run 18: the split gates routed and extracted
============================================

Run 18 takes run 17's global routing result (the flow of commit 2c659a1,
in the same working copy, whose build folder held run 15's synthesis,
floorplan and placement) through detailed routing and the ECO, with
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12``. It is not a run
from an empty build folder, and the stamps of its clock tree and global
routing stages are the ones renamed by hand in run 17. It did not reach
the sign-off run.

Detailed routing
----------------

The router ran from 06:41 to 10:12 on 14 threads (3 h 29 min), for part
of its first three hours beside run 19 (07:25 to 08:54) and a CI run
(09:01 to 09:39), both at the lowest priority, and ended with no
violation. Its passes repeated run 17's, which shows that
the router repeats itself at a fixed thread count, and its first stubborn
pass, where run 17 had been stopped, cleared the last 11.

=====  ==========  ==========  ========
pass   violations  time        run 15
=====  ==========  ==========  ========
0      25,492      34.2 min    25,293
1      3,800       59.8 min    3,591
2      2,945       51.4 min    2,804
3      81          24.7 min    89
4      18          8.0 min     1
5      13          4.2 min     1
6      11          2.4 min     0
7      11          1.9 min     not run
8      0           22.4 min    not run
=====  ==========  ==========  ========

The last 11 (read from the router's report after its fifth pass, which
held 13) were two shorts between clock nets on M4
(``clknet_0_u_eig.g_bank[2].u_bank.g_entry[10].gated_clk`` against
``clknet_leaf_15_core_clk``), a spacing and a cut spacing on the leaf
``clknet_leaf_29_core_clk``, and end-of-line keep-outs between signal
nets on M2.

Extracted clock
---------------

The ECO's own extraction of the routed database (before the ECO), timed
at SS with the func constraints and propagated clocks (a scratch script,
not committed, which gave 412.4 to 461.5 ps on run 15's final layout, the
layout report's figures), put the ``core_clk`` arrivals at the 9,441
register clock pins at 325.1 to 375.5 ps, mean 353.9 ps, late and
derated. Release 1.0's tree: 412.4 to 461.5 ps, mean 434.3 ps. The groups
had been balanced to 396.7 to 432.6 ps on global routes, so extraction
came out about 57 ps below the global route's estimate (run 15: about
45 ps).

ECO
---

The first ECO (hold target 0 ps) found setup at -34.7 ps on two endpoints
at SS and hold at -6.8 ps on 25 endpoints at FF. It swapped 16 cells to
SLVT (setup +1.6 ps) and added 27 hold buffers (hold +0.1 ps at FF on the
estimate), and its router routed the 54 new nets with no violation. The
extraction after that routing put one shift path at -7.4 ps at FF:
``u_eig.u_pivot.pivot[6]$_DFF_P_/SI``, which the estimate had at +0.1 ps
or better.
The ECO's own hold buffer on that path did not help. Timed at FF with the
flow's constraints in scratch sessions, before the ECO the path ran from
``u_wgt.quotient_store[1][20]``'s QN straight to ``pivot[6]``'s SI, 68 um
away, at -6.8 ps (arrival 248.3 ps, QN 48.2 ps into 11.1 fF, slew 70.7 ps
at SI, hold time 0.9 ps). The ECO put a BUFx2 (``hold12503``) at x = 290
um, between the two. Routed and extracted, the flop then drove 4.7 fF
(QN 37.1 ps), the buffer added 22.7 ps, and the sharper slew at SI
(18.3 ps) raised the hold time to 4.9 ps: arrival 251.8 ps against a
required 259.2 ps, -7.4 ps. The repair's estimate of the buffer's new
wires had put the path at +0.1 ps or better; on a long wire, a buffer in the middle
takes load off the launching flop and sharpens the slew at the pin, and
together these ate the buffer's own delay.

The run was stopped in its final stage, since the sign-off run would have
failed on that path, and started again from the ECO with a hold target of
10 ps (``ECO_HOLD_MARGIN=10`` in the working copy). That ECO made the same
Vt swaps, and its hold repair reached +10.0 ps at FF and +11.7 ps at SS on
the estimate with 468 new cells (456 endpoints had been under 10 ps at
FF). Its router, with the other 78,932 nets held, had 13 shorts on M2
left after its fourth pass (430, 49, 41, 13), kept them through its
sixteenth, and ended its 20 passes with 25 violations (9 shorts, 12
end-of-line keep-outs and 4 spacing violations, between new nets and
held ones), so the ECO stage failed. The flow keeps the hold target of
0 ps.

A third ECO, at a hold target of 0 ps, tried the ECO's own delay buffers
at the pin of every short endpoint in place of ``repair_timing -hold``
(a change to ``flow/eco.tcl`` in the working copy, not kept). One BUFx2
at each of the 25 endpoints left 3 of them short at FF on the estimate
(-3.6 ps), and the ECO's router left 2 shorts on M2 between two of the
new nets and held ones, so that ECO stage failed too.

Layout report
-------------

The final stage of the first ECO had written its filled database
(``6_1_fill.odb``) before the run was stopped. ``make report-layout`` on
that database with the ECO's final extraction (in place of the hand-off
SPEF, which was not written):

==============================  ============  ============  ======
figure                          run 18        run 15        limit
==============================  ============  ============  ======
core_clk insertion, SS          375.5 ps      461.5 ps      400 ps
core_clk insertion, FF          254.5 ps      287.6 ps      400 ps
core_clk skew, SS               50.4 ps       49.1 ps       60 ps
core_clk skew, FF               47.3 ps       41.1 ps       60 ps
utilization                     49.0%         47.9%         46 +- 5%
SLVT share                      5.0%          5.1%          35%
standard cells (LVT + SLVT)     79,191        77,057        -
exchange slack, SS              +622.5 ps     +598.7 ps     >= 0
==============================  ============  ============  ======

``report_layout: passed``: the fourth attempt's tree meets the
specification's 400 ps insertion at SS, 86 ps below release 1.0's, with
the skew still inside 60 ps at both corners. The sign-off command did not
run on this layout, which misses hold by 7.4 ps at FF on the one shift
path above, so its sign-off checks (timing in both modes, clock slew,
port-register skew, DRC, LVS and the rest) are not known.

``runs/layout_run18.png`` is ``make image`` of that database
(``PLACED`` set to it), drawn as ``runs/layout.png`` is for run 15.

What follows
------------

- An ECO whose hold buffers go beside the capturing pin rather than along
  a long wire, and that times the layout again after routing its own
  cells and repairs what the routing moved.
- One ``make signoff`` from a clean checkout of the flow that splits the
  gates at global placement (run 19), for a release.
