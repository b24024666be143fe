Placement run 2: the whole block through timing repair
======================================================

This was the first run of the committed top with every unit in place, through
global placement, repair_design, detailed placement and repair_timing, on
4 threads. The pins were where pins.tcl put them, and no region or guide was
given to the placer.

=====================================  ================================
figure                                 value
=====================================  ================================
cells after synthesis                  74,423 (6,426 ABC buffers, 9,584 flops)
die, core                              414.45 x 82.89 um, 410.13 x 78.57 um
utilization at the floorplan           46.1% (scan flops counted)
cells after placement                  71,542
SLVT share                             3.8%
func setup at SS, ideal clocks         WNS +2.2 ps, TNS 0
hold at SS                             +10.3 ps
global route                           0 overflow, 16.6% of the tracks
=====================================  ================================

The placer built the zones of the floorplan by itself once the pins were
right: the control unit sits under the west pins, the beat register under
the channel pins, the covariance unit between and above the SRAMs, and the
weight unit above the sample pins. The eight banks form one block about
75 um wide in the eigen zone, and the exchange has plenty of room::

    u_eig.g_bank[5]...value[2]/QN    118.9  118.9 ^
    place10225/Y (BUFx2)              78.5  197.4 ^
    _084773_/Y (OA222x2)              60.0  257.4 ^
    _084774_/Y (OAI21x1)              12.8  270.2 v
    u_eig.g_bank[3]...value[2]/D             270.2   slack 677.0

The worst stage of the angle unit (g_vector[0] to g_vector[1], 20 levels,
929 ps) began with a scan flop driving 13 loads at 239 ps of slew::

    u_eig.u_pivot.u_angle.g_vector[0].g_step.y_held[6]/QN (SDFHx1)  154.7
    _088745_/Y (INVx1, fanout 13)                                   126.6
    ...
    u_eig.u_pivot.u_angle.g_vector[1].g_step.x_held[23]/D   929.0   slack 16.8

Every SDF cell was in DONT_USE_CELLS, so repair could not size the scan
flops that replace DFFHQN. Only SDFL and the SLVT flops are barred now;
synthesis never maps to a scan flop, so the list only binds repair.

In the flow's own view the worst endpoints were the SE pins, because the
flow leaves scan_en free at the 1 GHz clock with a 400 ps input delay::

    0* | ... |  -33.161 | ... | u_cov.channel\[261\]$_DFF_P_/SE

scan_en changes only in shift, at the tester's 10 ns, so the flow's
constraints now give its setup ten core periods. Sign-off's modes are not
affected. The routability loop of global placement found nothing to mend,
and it was kept for the next run only to compare.
