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
