Placement run 6: reset synchronizer fixed in the middle
=======================================================

Run 5 showed that the placer cannot hold two flops in a small region. This
run fixes the two flops of the core reset synchronizer on a row at the
centre of the core before global placement (guides.tcl), with the RTL of
run 4, so the two runs differ only in that. Synthesis and the floorplan were
reused from run 4, since their inputs had not changed.

=====================================  ==================  ==================
path (func, SS, ideal clocks)          run 4               run 6
=====================================  ==================  ==================
reset to u_wgt.u_beta_shift_gate ENA   +19.3 ps            +197.6 ps (worst)
m_axis_tvalid                          +20.4 ps            +80.6 ps
core_rst_n to the first stage          +536.5 ps           +338.0 ps
worst setup endpoint                   +19.3 ps            +46.3 ps
worst hold, FF                         +0.9 ps             +1.2 ps
scan outputs                           not in the worst    +365 ps or more
=====================================  ==================  ==================

The worst paths are now inside the angle unit and the covariance unit's
load, all with 46 ps or more::

    u_eig.u_pivot.u_angle.g_vector[1].g_step.x_held[20]/D   932.0  885.7  46.3 (MET)
    u_cov.u_load.part[59]/D                                  946.6  895.6  51.0 (MET)

The exchange (bank 2 to bank 4) arrives at 233.2 ps with 713.7 ps of slack.
Its wires add 5 ps of the 233 (the QN's 14.3 fF includes its wire, so the
wire's share of the loading is larger than of the delay)::

    u_eig.g_bank[2]...value[2]/QN (SDFHx1, fanout 4)  132.9  132.9 ^
    _084868_/A2 (OA222x2), wire                          3.7  136.6 ^
    _084868_/Y                                          79.8  216.4 ^
    _084869_/B (OAI21x1), wire                           1.3  217.7 ^
    _084869_/Y                                          15.5  233.2 v
    u_eig.g_bank[4]...value[2]/D                              233.2

Global placement took 21 minutes, global routing of the placed block found
no overflow (16% of the tracks on M2 to M7), and ci-place and its checks
passed. The RTL change named in run 5's record, a registered copy of the
core reset in each unit, would still help once the clock tree is built.

The guide was not kept. Run 7 took the RTL with a registered reset copy in
each unit instead, which met setup at placement by +74.2 ps without fixing
any cell, and the guide script was removed from the flow.
