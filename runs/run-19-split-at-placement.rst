Run 19: the gates split at global placement, judged at global routing
=====================================================================

Run 19 takes the fourth clock tree attempt's design review rows G2, G3,
G5 and G6 through placement, the clock tree and global routing. It ran in
a working copy of the commit that carries the change, whose build folder
held the checkout's synthesis and floorplan results with their stage keys
unchanged, as ``make grt``, at the lowest priority beside run 18's
detailed routing on 14 threads. It is not a run from an empty build
folder, and it was not routed further.

What changed
------------

- ``flow/gate_split.tcl`` runs from ``flow/scan_stitch.tcl`` at the end
  of global placement instead of from ``flow/pre_cts.tcl`` (G2, G5), and
  leaves parts of 16 flops or fewer unsplit for their span (G3).
- ``flow/balance.tcl`` stops the padding once every change that a pass
  would make undoes one of the pass before, and its histogram bins round
  down (G6).

The first try stopped in global placement: ``flow/gate_split.tcl`` read
the new limit through ``global`` inside a procedure, and the flow sources
its hook scripts inside a procedure of its own, so the variable was not
global (``can't read "gate_split_min_flops": no such variable``). The
limit is now an argument. The corrected script was first sourced from a
procedure on run 15's global placement in a scratch session (87 copies of
28 gates), then the run started again.

Figures
-------

=====================  ==================  ==================
                       run 17              run 19
=====================  ==================  ==================
copies of gates        96 of 28            87 of 28
shift paths between    632                 93
copies of one gate
groups after the       396.7 to 432.6 ps   397.5 to 434.2 ps
padding (SS, global    (8 passes, limit)   (6 passes, stopped
route)                                     by the new rule)
balancing buffers      811                 928
hold endpoints at the  1,223               1,172
clock tree stage
hold buffers, clock    1,884               1,840
tree stage
global routing         overflow 0, setup   overflow 0, setup
                       +11.2 ps, hold      +2.2 ps, hold +7.6
                       +0.5 ps, 4,887      ps, 4,334 hold
                       hold buffers        buffers
=====================  ==================  ==================

Run 17's 632 paths are from the review of its clock tree database. Run
19's 93 were counted on its placed database, by following each scan flop's
SI pin to the flop that drives it and comparing the gates that drive their
clock nets; the same count on run 15's placement with the gates split
after the stitching, as run 17 did, gives 618 (a scratch script, not
committed).

Global placement took 24.3 minutes, the clock tree stage 15.1 minutes and
global routing 44.9 minutes, all beside detailed routing.

Reading
-------

The split ahead of the stitching removed most of the shift paths between
copies, but the hold endpoints at the clock tree stage fell only from
1,223 to 1,172 and the hold buffers after global routing from 4,887 to
4,334, against 2,998 for release 1.0's tree. So most of the extra hold
buffers of the fourth attempt come from elsewhere. One likely source, not
checked: paths between flops of one gate that now sit behind two copies
share the clock only down to the tree node above both copies, and the 5%
derates act on the rest. Setup after global routing came out 9 ps lower
than run 17's, on a placement that differs from run 17's after global
placement; its worst paths were not read.

The padding rule stopped the passes after six, with the groups where run
17's had ended after eight.

What follows
------------

- Route this tree, extract it and compare with run 18, which routes run
  17's tree.
- Trace where the hold buffers of the split tree come from.
