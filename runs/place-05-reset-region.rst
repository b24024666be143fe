Placement run 5: reset synchronizer in a region, stopped in global placement
============================================================================

Run 4's worst paths all started at the core reset synchronizer at the west
edge, whose output opens every clock gate and masks the port handshakes in
the same cycle and so crosses the whole block. This run put the two
synchronizer flops in a 10 x 10 um inclusive region at the middle of the
core, so that no load would be more than half the block away.

Global placement stopped on the region at its first iteration::

    [INFO GPL-0033] ---- Initialize Nesterov Region: core_reset_sync
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

A region that holds two flops gives the placer a density target of zero for
it. The region was not committed, and run 4 stays the reference. The fix
that follows from run 4 is in the RTL instead: a registered copy of the core
reset in each unit, so that the synchronizer drives a handful of loads and
each unit's copy reaches its own gates within the unit's zone. That change
waits for the next RTL round.
