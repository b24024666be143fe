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
inside the die on every side, from (2.16, 2.16) to (412.29, 80.73) um, and
the cells, taps and macros filled 46.1% of it at the floorplan. The channel
pins face the delay-and-apodization engine on the north edge and the sample
pins face the envelope and scan-conversion block on the south edge, while
APB, clocks, resets and scan enter on the west edge. The die, the pins by
edge and layer and the routing layers, as read back from the delivered
abstract, are given in the hand-off note, section Outline and pins.

The die grew from the plan's 345 x 69 um because trial synthesis gave 74,400
cells and 14,060 um^2 of cell area, against the plan's 50,000 cells. The
aspect ratio stays at 5:1.

Power
-----

The block's grid has M1 and M2 rails under the cell rows, M5 and M6 straps,
and M7 straps that are its supply pins (VDD and VSS alternating). The chip's
M8 straps run across them and feed the block through vias where they cross.
The block's drop analysis takes its feed points at those crossings, so the
chip must size and place its M8 straps as the hand-off note gives (section
Power grid). The feed points are written by ``scripts/power_sources.tcl``
into ``signoff/mvbf.power.toml``. Each SRAM is counted at 1.5 mW, and the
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
The ``core_clk`` insertion delay inside the block is large, because the
clock crosses most of the 414 um block from the west pin and the gate groups
are balanced to the latest of them (specification, section Clock tree). Its
figures at SS and FF, and the clock tree paths of the timing models, are in
the hand-off note, section Clocks. The hand-off Liberty models carry it in
their clock-to-output and setup arcs.

Resets and test
---------------

Each reset must stay low for its minimum length with both clocks running,
as the interface document derives it (section Resets). The lengths are
listed in the hand-off note, section Resets and scan chains. In test,
``scan_mode`` is held at 1 and bypasses the reset synchronizers, and
``scan_en`` selects shift and opens every clock gate. The chains, their
clocks, lengths and inversion are given in the hand-off note, and the test
program must take each chain's inversion from there.
