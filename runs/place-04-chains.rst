Placement run 4: chains along the rows, no routability loop
===========================================================

The chains now start and end at the west edge, and global placement ran
without its routability mode. The RTL was taken again, with 73,883 cells
after synthesis (6,352 ABC buffers, 9,607 flops, 240 clock gates). The die
is 414.45 x 82.89 um.

=====================================  ================================
figure                                 value
=====================================  ================================
cells after placement                  70,918
SLVT share                             4.2%
func setup at SS, ideal clocks         WNS +19.3 ps, TNS 0
hold at SS, FF                         +12.0 ps, +0.9 ps
global route                           0 overflow, 16.6% of the tracks
exchange, bank 4 to bank 6             226.7 ps, slack +702.1 ps
angle unit, g_vector[4] to [5]         slack +37.3 ps
=====================================  ================================

The scan outputs left the ten worst paths. The new worst group all starts
at the core reset synchronizer, at the west edge::

    u_wgt.u_beta_shift_gate.u_icg/ENA (ICGx1)   927.4  908.1   19.3 (MET)
    u_wgt.u_kept_gate.u_icg/ENA (ICGx1)         929.8  910.2   19.6 (MET)
    m_axis_tvalid (output)                      590.0  569.6   20.4 (MET)

The synchronized reset opens every clock gate and masks the port handshakes
in the cycle after it changes, so it crosses the whole block in one cycle.
The path to the weight unit's gates spends 640 ps in seven buffers::

    u_ctl.u_core_reset_sync.stage[1]/QN        112.7  112.7 ^
    _079366_/Y (AO21x2, test mode bypass)       59.3  172.0 ^
    place8107 ... place8101 (7 buffers)        642.7  814.7 ^
    _129791_/Y (AND3x1)                         81.0  895.6 ^
    _129793_/Y (NAND2x1)                        12.5  908.1 v
    u_wgt.u_beta_shift_gate.u_icg/ENA                  908.1

A clock gating check gets tighter once the tree is built, since a gate sits
early in its branch. The next run places the reset synchronizer in the
middle of the core (a 10 um inclusive region), which halves the longest
reach. The path in from core_rst_n has 600 ps for the added distance.
The RTL fix would be a registered copy of core_reset in each unit.

Global placement took 23 minutes without the routability loop, against 11 in
run 2 on the same settings, while the machine was shared. Its timing-driven
passes report ``worst slack -5e-09`` each time: that is the unbuffered
scan_en net (fanout 9,847) before the first repair, and it is gone after.
