Run 17: the split gates with a fixed padding target, routed
===========================================================

Run 17 is run 16's clock tree with the balancing's padding target fixed at
the first pass's latest group (commit 2c659a1). It ran in a working copy of
that commit whose build folder held run 15's synthesis, floorplan and
placement results, with their stage keys unchanged, and went on from the
clock tree with ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12``. It
is not a run from an empty build folder.

After the clock tree and global routing stages had run, the comments of
``flow/balance.tcl``, ``flow/gate_split.tcl`` and the clock tree part of
``flow/config.mk`` were reworded, and ``flow/gate_split.tcl`` gained two
guards (a gate without flops is skipped, and a failed net creation stops
the stage). No gate of this netlist lacks flops and no net creation
failed, so the two stages' results stand for the committed files, and
their stamps were renamed to the new stage keys by hand rather than run
again.

Clock tree and global routing
-----------------------------

The split and the move step went as in run 16 (96 copies of 28 gates,
latest group 422.9 then 418.0 ps). The padding passes measured the groups
against the fixed target of 412.8 ps on the global route:

=====  ==================  ==============================  =================
pass   groups (ps)         groups within 10 ps / below /   buffers added /
                           above                           removed
=====  ==================  ==============================  =================
5      394.5 to 432.6      337 / 35 / 17                   5 / 4
6      394.5 to 427.4      337 / 35 / 17                   4 / 4
7      396.7 to 432.6      339 / 34 / 16                   4 / 3
8      394.5 to 427.4      339 / 34 / 16                   3 / 4
=====  ==================  ==============================  =================

The histogram's middle bin holds the groups from 10 ps below to 10 ps
above the target, and the others those 10 to 20 ps away. The passes no
longer settle by themselves: the pass limit ended them, with 811
balancing buffers, and the groups ended from 396.7 to 432.6 ps, 35.9 ps
apart (run 15: 480.7 to 506.2 ps). A copy of ``u_eig.u_pivot.u_pivot_gate``
without padding stayed at 425.3 ps, above the target.

==============  ==========  ===================================================
stage           time        figures
==============  ==========  ===================================================
clock tree      18.4 min    811 balancing buffers; setup -7.0 ps and hold
                            -72.3 ps before repair, +18.7 ps and 0.0 ps after,
                            1,884 hold buffers (placement parasitics)
global routing  47.7 min    overflow 0 (19.4% of tracks); setup +11.2 ps, hold
                            +0.5 ps over SS and FF; 4,887 hold buffers in the
                            block (run 15: 2,998)
==============  ==========  ===================================================

Hold repair took most of global routing's time. Scan chains were stitched
by gate group at global placement, and the split then put 632 shift paths
between two copies of one gate, 151 of which took hold buffers at the
clock tree stage (design review row G2).

Detailed routing
----------------

The router started at 03:10 on 14 threads, beside a CI run at the lowest
priority for its first hour.

=====  ==========  ========
pass   run 17      run 15
=====  ==========  ========
0      25,492      25,293
1      3,800       3,591
2      2,945       2,804
3      81          89
4      18          1
5      13          1
6      11          0
7      11          not run
=====  ==========  ========

The first three passes took about as long as run 15's (38.6 minutes for
the first). From the fourth pass on, the violations fell more slowly than
run 15's, and the run was stopped at 06:03, 30% into its ninth pass
(the first of its stubborn-tile passes), to end the working session. The
ECO, the final stage and the sign-off run did not run, so the tree has no
extracted figures. Which nets hold the last violations was not read.

``runs/clock_tree_run17.png`` (``make clock-image``) shows run 17's clock
tree stage as ``runs/clock_tree.png`` shows run 11's.

What follows
------------

- Route this tree to the end and extract it: the groups' spread of 35.9 ps
  on global routes and the latest group at 432.6 ps (run 15's tree: 506.2
  ps there, 461.5 ps extracted) are the figures to judge it by.
- Design review rows G2, G3, G5 and G6: split the gates ahead of the scan
  stitching, leave parts of 16 flops or fewer unsplit for their span,
  legalize the copies before the tree is built, and let the padding
  target follow a late unpadded group upward.
- Then one ``make signoff`` from a clean checkout.
