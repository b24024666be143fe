Integration notes
=================

The chip places 16 copies of ``mvbf`` side by side in one row, between the
delay-and-apodization engine to the north and the envelope and scan-conversion
block to the south. Each copy is one flat hard macro with its own core clock,
APB clock and resets.

Outline and pins
----------------

The outline was set by placement run 2 and is fixed from RTL freeze on,
which was declared with the first routed run (run 8). The core lies 2.16 um
inside the die on every side, from (2.16, 2.16) to (412.29, 80.73) um.

============================  ==========================================
item                          value
============================  ==========================================
die                           414.45 x 82.89 um
core                          410.13 x 78.57 um
utilization at the floorplan  46.1% (cells, taps and macros over core)
channel pins (``s_axis_``)    north edge, M5, over the input zone
sample pins (``m_axis_``)     south edge, M5, over the output zone
APB, clocks, resets, scan     west edge, M4 and M6
routing layers                M1 to M7, nothing on M8 or M9
============================  ==========================================

The die grew from the plan's 345 x 69 um because trial synthesis gave 74,400
cells and 14,060 um^2 of cell area, against the plan's 50,000 cells. The
aspect ratio stays at 5:1.

Power
-----

The block's grid has M1 and M2 rails under the cell rows, M5 and M6 straps,
and M7 straps every 10.8 um that are its supply pins (VDD and VSS
alternating). The chip's M8 straps run across them and feed the block through
vias where they cross. The block's drop analysis assumes M8 straps 1.6 um
wide that alternate VDD and VSS every 5.4 um, with VDD centred at
y = 3.6 + 10.8k um and VSS at y = 9.0 + 10.8k um from the block's lower edge,
and the chip must align its straps so. The feed points are then the 304 VDD
and 266 VSS crossings (``signoff/mvbf.power.toml``, written by
``scripts/power_sources.tcl``). Each SRAM is counted at 1.5 mW, and the
static drop must stay within 3% on each rail.

Timing at the boundary
----------------------

Every port is registered inside the block, with a skid buffer behind each
registered ready, so a port path has at most a buffer and one gate inside.
The constraints give the outside of each path the budget that the
specification states.

=============  ==============  ===============
interface      outside, func   outside, shift
=============  ==============  ===============
``s_axis_``    400 ps          4.0 ns
``m_axis_``    380 ps          4.0 ns
``apb_``       5.0 ns          4.0 ns
``scan_``      held static     4.0 ns
=============  ==============  ===============

Port delays count from the mean clock arrival at the block's registers, so
the chip must balance its clock to the block's inputs against that arrival.
The ``core_clk`` insertion delay inside the block is large, about 690 ps at
SS on the clock tree of run 7, because every clock gate group is padded to
the latest one (see the specification, section Clock tree). The hand-off
Liberty models carry it in their clock-to-output and setup arcs.

Resets and test
---------------

``core_rst_n`` must be low for at least 45 ns and ``apb_presetn`` for at least
54 ns, with both clocks running (see the interface document, section Resets).
In test, ``scan_mode`` is held at 1 and bypasses the reset synchronizers,
``scan_en`` selects shift and opens every clock gate, and the eight chains run
from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 are on ``core_clk`` and
chain 7 on ``apb_pclk``. The flops are SDFHx1, whose only output is QN, so
each chain inverts data an odd or even number of times, which the test program
must take from the chain description.
