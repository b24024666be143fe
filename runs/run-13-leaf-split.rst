Run 13: the double-spacing trunk with split leaves, routed and signed off
=========================================================================

Run 13 is the first layout with the clock trunk at double spacing. It ran in
the checkout's build folder from the floorplan on (synthesis is the cached
result of the same netlist, whose stage key did not change), as the commits
below landed, and ended with ``make signoff SIGNOFF_ARGS=--record`` there.
It is not a run from an empty build folder.

What changed since run 12
-------------------------

- The flow's SDC counts the core reset's outside delay as 100 ps from the
  mean arrival once the tree is built (commits f66c319 and 7e6074d). The
  reference pin that gives the reset its shift-mode hold check had moved
  the functional 400 ps there as well, and left the reset wire about 90 ps
  against the functional mode's 570 (design review row F3).
- Far flops are split off their clock leaves between the balancing's two
  steps (``flow/leaf_split.tcl``, commits c0636ea and 5f9918e, design
  review row F2). A review pass of a first version, which split after the
  padding, found that its siblings could hang off BUFx2 padding buffers and
  that it moved clock gates; the committed version runs before the padding
  and moves flop clock pins only.
- The balancing's incremental routes after the split may leave congestion
  (its first try stopped there with GRT-0116); they only measure the
  groups, and global routing routes afresh.
- The ECO stage repairs hold on the routed database and routes again in
  windows around the changed nets (commit cfcba89).

Clock tree and global routing
-----------------------------

The move step brought the latest group from 519.4 to 494.2 ps at SS in its
first pass; its second pass made it later (523.9 ps) and was undone. The
split then moved 139 flops of 23 leaves onto 27 buffers, five of them
leaves of the free registers of ``core_clk`` and four of
``u_cov.u_vector_gate``.

======================  ==========  ===============================================
stage                   time        figures
======================  ==========  ===============================================
clock tree              16.7 min    1,010 balancing buffers in six passes, groups
                                    480.7 to 506.2 ps at SS on global routes;
                                    setup -41.4 ps and hold -91.3 ps before
                                    repair, +18.3 ps and 0.0 ps after 1,768
                                    hold buffers (placement parasitics)
global routing          30.4 min    overflow 0 (19.4% of tracks); setup -7.3 ps
                                    on 4 endpoints repaired to +4.1 ps; 1,032
                                    endpoints under the 10 ps hold margin (worst
                                    -20.4 ps), 1,188 hold buffers, hold +7.8 ps
                                    over SS and FF; no endpoint left for the
                                    delay buffers; 2,998 hold buffers in the
                                    block
======================  ==========  ===============================================

The groups ended 25.5 ps apart, against 31.8 ps for run 12's second tree on
the same rule, and global routing started from -7.3 ps of setup, against
-40.0 ps there. Its pin access took 13.6 of its 30.4 minutes.

Detailed routing
----------------

The router ran on 14 threads from 07:57 and ended clean after seven passes,
in 3 hours 12 minutes with a peak of 32.2 GB (run 10: seven passes, 2 hours
34 minutes on 12 threads). Scratch sessions and a CI run shared the machine
during its first two passes.

=====  ==========  ====================
pass   run 13      run 10
=====  ==========  ====================
0      25,293      24,635
1      3,591       3,603
2      2,804       2,751
3      89          n.r. in its record
4      1
5      1
6      0           0 after pass 6
=====  ==========  ====================

The trunk at double spacing left no ``Rect Only`` violation, which run 12's
double width had left by the thousand.

Timing ECO
----------

The ECO stage timed the router's result on its own extraction with the
flow's constraints::

    eco routed, SS: setup -37.8 ps (1 endpoints under 0), hold 9.0 ps (0 under 0, 0 under 0 ps)
    eco routed, FF: setup 309.7 ps (0 endpoints under 0), hold -2.6 ps (4 under 0, 4 under 0 ps)
    eco: 9 cells swapped to SLVT
    eco after the Vt swap, SS: setup 18.4 ps (0 endpoints under 0), hold 9.0 ps (0 under 0, 0 under 0 ps)
    eco after hold repair, FF: setup 309.7 ps (0 endpoints under 0), hold 0.5 ps (0 under 0, 0 under 0 ps)
    eco: 3 cells added, 0 resized
    eco: 6 routing windows, 3153 signal nets in them, 74342 set aside

Setup on extracted wires came out 41.9 ps worse than global routing's
estimate on one endpoint, and the Vt swap of nine cells took it to
+18.4 ps (run 10 needed 58 cells for -58.6 ps). Hold at FF was 2.6 ps
short on four endpoints, against +7.8 ps at global routing, and three hold
buffers mended them.

The ECO routed in windows 5 um around the six changed nets, with every
other net's wire set aside, to keep the router's memory down. The router
itself reported no violation, but it re-routed nets that it was shown
beyond the windows, across wires that it could not see, and the sign-off
run's LVS found 8 shorts (below). The windows are therefore off by default
now (``ECO_ROUTE_HALO`` unset), so that the ECO's router sees the whole
block. That version has not been run.

Clocks on the extracted layout
------------------------------

``make report-layout`` on the final database with its SPEF (func
constraints, clocks propagated)::

    utilization                                    47.9 %      46.0 +- 5.0 %  pass
    SLVT share                                      5.1 %             35.0 %  pass
    core_clk skew                slow              49.1 ps              60 ps  pass
    core_clk insertion           slow             461.4 ps             400 ps  FAIL
    core_clk skew                fast              41.1 ps              60 ps  pass
    core_clk insertion           fast             287.6 ps             400 ps  pass
    exchange slack               slow             598.7 ps          >= 0.0 ps  pass
    exchange wire share          slow               5.1 %                  -  pass

The exchange runs from bank 5 to bank 3 (``g_entry[11].value[5]``) in
271.9 ps from the launch clock pin, of which 13.8 ps is wire.

A scratch timing of the router's result (before the ECO's three buffers)
on its extraction, one corner at a time, gave these arrivals at the
register and SRAM clock pins of ``core_clk``:

======  ===========  =================  ======================  =================
corner  mean         registers          port registers, worst   worst clock slew
                                        offset from the mean    at a clock pin
======  ===========  =================  ======================  =================
SS      404.3 ps     384.5 to 431.3 ps  19.0 ps                 63.6 ps (SRAMs)
TT      305.5 ps     286.3 to 325.0 ps  12.4 ps                 42.2 ps
FF      249.8 ps     230.7 to 267.7 ps  11.9 ps                 34.7 ps
======  ===========  =================  ======================  =================

The layout report takes the latest arrival with the 5% late derate, and
the scratch timing each pin midway between its early and late arrival, as
the sign-off command does for its mean. On run 10's layout and sign-off
parasitics the same script gave 67.6 ps of
clock slew at TT on 9 pins and a port-register offset of 51.9 ps at SS on
``u_ctl.lines[12]``, as the sign-off run had. The trunk still has one weak
spot: ``clkbuf_2_3__f_core_clk`` (BUFx12) drives 17 loads over about
90 x 50 um, and its farthest leaf buffer sees 140.7 ps of slew at TT at its
input, which the sign-off run does not judge since it is not a register
pin.

Sign-off
--------

The sign-off command (signoff 1.6d, ``-j 12 --record``) ran every check in
both modes at SS, TT and FF, beside the hand-off views and the project's
scripts, and ended in SIGNOFF FAIL after 27 minutes: 26 checks passed, and
routing and LVS failed::

    passed       lock, size, placement, structure, design, grid, equiv, bench, crossings,
                 macros, coverage, electrical, parasitics, slack, corners, power, gatesim,
                 exceptions, constrained, clocks, sdc, drc, mutants, rtl, ir, goals
    lvs          8 shorts: _004938_ to clknet_0_u_cov.channel_clk to net7353,
                 _000677_ to _008261_ to _008266_ to _046883_, and 6 more
    routing      4 of 15 items: 46 short and 15 spacing and cut violations on M2 to M5
                 and V3 to V4, on clock nets such as clknet_0_u_cov.g_mac[2].u_mac.product_clk
                 and clknet_1_1__leaf_u_ring.skid_clk and their neighbors

Its figures (``runs/signoff.csv``): setup slack +18.3 ps, hold slack
+0.5 ps (FF), power 35.4 mW at FF on the sustained workload, IR drop 0.61%
on VDD and 0.71% on VSS, cell area 10,825 um2, wire 471.0 mm, 1,757 cycles
per sample, 67,887 cells without buffers and ties.

Against run 10 the misses in slack and clocks are gone:

================================  ============================  ============================
item                              run 10                        run 13
================================  ============================  ============================
hold in shift, SS / TT / FF       -45.9 / -37.4 / -35.1 ps      +9.0 / +7.1 / +0.5 ps
hold in func, FF                  +0.4 ps                       +0.5 ps
setup in func, SS                 +5.1 ps (58 cells to SLVT)    +18.3 ps (9 cells to SLVT)
clock slew at TT                  67.6 ps, 9 pins over 60       36.9 ps
port-register skew, SS / TT / FF  51.9 ps at SS                 19.0 / 12.4 / 14.6 ps
core_clk mean arrival, SS / FF    557.0 / 334.2 ps              404.3 / 249.8 ps
core_clk skew, SS / FF (layout)   108.2 / 57.6 ps               49.1 / 41.1 ps
core_clk insertion, SS / FF       648.0 / 385.7 ps              461.4 / 287.6 ps
================================  ============================  ============================

The sign-off run names no cause for the routing and LVS failures, but the
detailed router had reported no violation, and the only step that routed
after it is the ECO's windowed routing. Which wires the ECO changed was not
traced. The hand-off views, the read-back and the project's other scripts
ran on this layout in the same ``make signoff``; their results are in the
closing part of its log and were not all read before this record was
written.

What follows
------------

- Run the ECO again with the whole block in view (the committed default)
  and sign off the result; the ECO's hold repair has only 3 buffers to
  route.
- Insertion at SS is 61 ps over the specification's 400 ps. The groups are
  padded to the latest (506 ps at SS on global routes before extraction),
  and one trunk buffer drives 17 leaf buffers over about 90 x 50 um.
  Splitting that level and moving the latest groups up further are the
  next attempts.
- The reference pin of the flow's port budgets is chosen when the SDC is
  read at the clock tree stage, before the balancing, and kept for every
  later stage. The sign-off run chooses its own on the final layout.
