Silicate-MVBF hand-off note
===========================

Silicate-MVBF is delivered as one flat hard macro, ``mvbf``, that the chip
places 16 times side by side in one row. Each copy takes its own core clock
(``core_clk``, 1.0 GHz), APB clock (``apb_pclk``, 100 MHz) and resets, and
connects to the chip's power grid through its M7 supply pins. How the block
is placed in the row, clocked and tested is explained in the integration
notes. This note lists what is delivered, from which run, how far it is
signed off and the figures that integration needs.

.. note::

   Every view and figure in this note comes from run 24 (see its run
   record), the release run of release 1.2: one ``make signoff
   SIGNOFF_ARGS=--record`` in a fresh clone of commit ea46c44 whose build
   folder began empty.

Delivered views
---------------

``make handoff`` writes the views into ``build/flow/handoff/base/`` from
the final database of the run (``6_final.odb``).

===================  ======================================================
file                 content
===================  ======================================================
``mvbf.gds``         layout, top cell ``mvbf``, with the four SRAMs as
                     black boxes (the kit has no layout for them)
``mvbf.lef``         abstract: outline, signal pins, M7 supply pins and
                     obstructions on M1 to M7
``mvbf_SS.lib``      timing model at SS (0.63 V, 100 C), func mode
``mvbf_FF.lib``      timing model at FF (0.77 V, 0 C), func mode
``mvbf.v``           netlist for timing and simulation, without taps, fill
                     and decaps
``mvbf_pg.v``        netlist of every cell with VDD and VSS, for LVS and
                     power connectivity
``mvbf_SS.spef``     parasitics. ASAP7 has one set of extraction rules, so
``mvbf_FF.spef``     the two files differ only in their corner name
``mvbf_func.sdc``    constraints of the func mode, resolved on the layout
``mvbf_shift.sdc``   constraints of the scan shift mode, resolved on the
                     layout
===================  ======================================================

The timing models are written in the func mode only. For the shift mode the
chip must time the block from its netlist, its SPEF and ``mvbf_shift.sdc``.
That file sets 9,614 case analyses: ``scan_mode`` at 1 at its port, and
``scan_en`` at 1 on the SE pins of the 9,613 scan flops rather than at its
port. The ``scan_en`` port also drives the test enable of every clock
gate, and OpenSTA stops a gate's clock once that pin is a constant 1. Left
free at the gates, ``scan_en`` opens them as it does on the tester, so
every scan flop is clocked and timed. The port has an input delay on both
clocks, because it opens the gates of both domains, and its paths into the
gates are timed from that delay. A chip that times the shift mode in
OpenSTA must hold ``scan_en`` in the same way, on the scan flops and not
at a port.

Sign-off status
---------------

Release 1.2 is signed off in the sense of the requirements. Its release
run, run 24, ended in SIGNOFF PASS with all 27 applicable checks passed
in both modes at SS, TT and FF (design, size, structure, placement, grid,
crossings, macros, equiv, bench, coverage, electrical, parasitics,
corners, slack, lvs, power, exceptions, constrained, clocks, sdc,
gatesim, ir, drc, rtl, routing, mutants and goals), and every project
check passed in the same run. The lock check had nothing to compare in
the clone's folder, and ``signoff lock`` passed in the checkout on the
same locked files. The record check wrote the run's figures rather than
comparing them. The layout report gives ``core_clk`` insertion at
386.8 ps at SS and 253.5 ps at FF against the specification's 400 ps. One
target stays open:

==============================  ==========================  =================
item                            measured                    limit
==============================  ==========================  =================
placed cells                    78,694 in the final         about 50,000
                                layout                      (requirement)
==============================  ==========================  =================

The read-back of the views (section Read-back of the views) adds these
items for integration:

- The timing models carry the 5% derates of the sign-off run in their
  setup and hold arcs. ``write_timing_model`` leaves the derates out, so
  the hand-off script moves each check arc by the derated minus the
  underated requirement at its port. On run 24's layout the setup arcs
  moved by 1.4 to 32.5 ps at SS and 0.7 to 20.4 ps at FF, and the hold
  arcs by 4.2 to 25.2 ps and 2.6 to 16.2 ps. The setup arcs then agree
  with the sign-off run within 6.5 ps at SS and 5.2 ps at FF (both on
  ``s_axis_tdata``). The clock-to-output arcs are left as written, since
  the chip derates them as it derates any cell delay, and lie 9.2 to
  15.0 ps under the sign-off run's figures at SS and 9.6 to 10.9 ps at
  FF, on the pessimistic side.
- Hold at FF closes inside the block by +1.3 ps. A chip that times the
  block flat, with its own wires at the boundary, may find hold inside
  the block a few picoseconds worse than the block's own sign-off run
  did; that difference was not measured here.
- The timing models give VDD and VSS as plain input pins without arcs,
  not as supply pins.
- The scan chain order and inversion are not yet among the views (section
  Resets and scan chains).

The exchange
------------

The bank-to-bank exchange of the eigen engine closes in its single cycle at
SS with 627.6 ps of slack. Its worst path runs from bank 5 to bank 3
(``g_entry[11].value[5]``, entry 11 as the permutation moves it),
281.9 ps from the launch clock pin to the capture D pin, of which 19.1 ps
is wire, a share of 6.8%. We take the share as the sum of the net delays
along the whole path, from the launch clock pin to the capture D pin, over
that path's delay. The path is 67.0 um long (driver to load, summed over
its nets) and passes through two cells, the OA222x2 of the bank's D mux
and the INVx1 behind it. ``scripts/report_exchange.tcl`` counts every
buffer and inverter on the path as a repeater, so the INVx1 gives the
count of 1; no buffer was added for the distance. The worst exchange is
therefore set by cells and not by wire.

The worst path of each direction between bank pairs differs, so each is
given. Bank pairs lie west to east in the order (0, 1), (2, 3), (4, 5),
(6, 7), but placement has drawn the eight banks together in the middle of
the block: their registers are centred between x = 187.6 and 246.6 um.

=============  ======  ==========  ==========  =============  ===========  =========
direction      banks   slack (ps)  delay (ps)  wire (ps)      length (um)  repeaters
                                                                           (buffers,
                                                                           inverters)
=============  ======  ==========  ==========  =============  ===========  =========
west           5 to 3  627.6       281.9       19.1 (6.8%)    67.0         1
east           2 to 4  639.0       285.7       24.8 (8.7%)    60.2         0
within a pair  6 to 7  687.2       224.8       6.3 (2.8%)     21.9         0
=============  ======  ==========  ==========  =============  ===========  =========

Every one of the eight moves has a path, and no other pair of banks has a
path to a D pin. These figures come from ``scripts/report_exchange.tcl``
on the final database with the hand-off SPEF and the func constraints at
SS, in run 24's ``make signoff``. The layout report gives the same worst
path and share.

Outline and pins
----------------

The outline is the one fixed at RTL freeze, and the abstract carries it
exactly. Every signal pin is 0.2 um deep at the die edge, on the layer's
tracks.

===================  =====  ======  ======  ============================
pins                 count  edge    layer   position along the edge
===================  =====  ======  ======  ============================
``s_axis_``          260    north   M5      x = 20.27 to 174.25 um
``m_axis_``          36     south   M5      x = 353.68 to 411.47 um
``scan_``            18     west    M4, M6  y = 2.56 to 15.50 um
``core_clk``,        2      west    M4, M6  y = 16.28 and 17.04 um
``core_rst_n``
``apb_``             83     west    M4, M6  y = 17.82 to 80.36 um
VDD, VSS             38     M7      M7      straps across the block,
                     each   straps          y = 2.151 to 80.739 um
===================  =====  ======  ======  ============================

The die is 414.45 x 82.89 um with its origin at the lower left. The
obstructions cover M1 to M7 from (0, 0) to (412.29, 82.89) um, and the
abstract has no shape on V7 or above. The east 2.16 um of the die are left
open in the abstract because the layout has nothing there but its outline.

Power grid
----------

The block's supply pins are its M7 straps, 0.544 um wide, vertical, every
10.8 um for each net: VDD centred at x = 5.056 + 10.8k um and VSS at
x = 4.160 + 10.8k um, k = 0 to 37. The drop analysis feeds them from the
chip's M8 straps, which must be 1.6 um wide and lie with VDD centred at
y = 3.6 + 10.8k um (k = 0 to 7) and VSS at y = 9.0 + 10.8k um (k = 0 to 6)
from the block's lower edge. That gives 304 VDD and 266 VSS feed points, and
the read-back finds each of them on a supply pin of its own net. If the
chip's straps lie elsewhere, the feed points and the drop below no longer
hold.

The sustained workload of the testbench (1 GHz, func mode, FF) draws
36.8 mW in run 24's sign-off run, with the static drop at those feed
points:

==========================  =========
figure                      value
==========================  =========
total power                 36.8 mW
internal                    22.6 mW
switching                   7.6 mW
leakage                     0.6 mW
clock network               7.7 mW
four SRAMs                  17.3 mW
static drop, VDD            0.47% (3.6 mV)
static drop, VSS            0.52% (4.0 mV)
==========================  =========

The SRAM views are abstracts with typical-only timing, so the SRAM power
and the drop are estimates. The activity comes from a simulation without
cell delays, so glitch power is left out.

Clocks
------

The port budgets count from the mean clock arrival at the block's
registers (integration notes, section Timing at the boundary).

==============  ===========  ===========  ================  ================
clock           mean, SS     mean, FF     latest, SS        latest, FF
==============  ===========  ===========  ================  ================
``core_clk``    329.4 ps     211.3 ps     386.8 ps          253.5 ps
``apb_pclk``    129.2 ps     77.7 ps      157.7 ps          95.2 ps
==============  ===========  ===========  ================  ================

The mean arrivals are the sign-off run's, and the latest arrivals the
layout report's (with the 5% late derate). The timing models give
``core_clk`` a longest clock tree path of 343.5 ps (rising) and 366.0 ps
(falling) at SS and 231.4 and 247.2 ps at FF, and a shortest of 268.7 and
281.5 ps at SS and 179.3 and 187.2 ps at FF. A chip tool that balances on
the longest path instead of the mean arrival moves the port budgets by the
difference, 14.1 ps on the rising edge at SS (20.1 ps at FF).

Resets and scan chains
----------------------

===============  ================
reset            minimum low time
===============  ================
``core_rst_n``   45 ns
``apb_presetn``  54 ns
===============  ================

Both lengths hold at the nominal clocks and with both clocks running.
The derivation of these lengths is in the interface document, section
Resets.

The scan flops are SDFHx1, whose only output is QN, so a chain inverts
when it holds an odd number of inversions in all.

=====  ========================================  ============  ======  =========
chain  ports                                     clock         flops   inverting
=====  ========================================  ============  ======  =========
0      ``scan_in[0]`` to ``scan_out[0]``         ``core_clk``  1,348   no
1      ``scan_in[1]`` to ``scan_out[1]``         ``core_clk``  1,348   no
2      ``scan_in[2]`` to ``scan_out[2]``         ``core_clk``  1,348   no
3      ``scan_in[3]`` to ``scan_out[3]``         ``core_clk``  1,348   no
4      ``scan_in[4]`` to ``scan_out[4]``         ``core_clk``  1,348   no
5      ``scan_in[5]`` to ``scan_out[5]``         ``core_clk``  1,348   no
6      ``scan_in[6]`` to ``scan_out[6]``         ``core_clk``  1,349   yes
7      ``scan_in[7]`` to ``scan_out[7]``         ``apb_pclk``  176     no
=====  ========================================  ============  ======  =========

The lengths and inversions are traced from the delivered netlist by
``make scan-shift``, which also shifted 1,605 cycles through all eight
chains in run 24. The chain order that a test program needs is in that
target's chain description (``build/scan-shift/netlist/chains.txt``), which
is not yet copied among the views.

Registers
---------

The APB registers, their offsets, reset values and access rules are those
of the interface document, section Registers.

Read-back of the views
----------------------

``scripts/handoff_readback.tcl`` reads every view back as integration does,
each in an OpenROAD session of its own, and fails on any mismatch or on a
view it cannot read. The GDS is read by ``scripts/handoff_gds.py`` in
KLayout. On run 24's views it gave:

=====================  ===================================================  ======
view                   what was checked                                     result
=====================  ===================================================  ======
LEF                    size against the frozen outline, every pin's edge    pass
                       and layer against the pin plan and its place in the
                       final database, M7 supply straps, every feed point
                       on a strap of its net, obstructions on M1 to M7,
                       nothing on V7 to M9
Liberty, SS and FF     read by OpenSTA, one cell ``mvbf``, ports equal to   pass
                       the LEF pins, the 310 core_clk clock-to-output and
                       setup arcs against the sign-off run's port slacks
                       (largest difference 15.0 ps at SS and 10.9 ps at
                       FF, limit 20 ps)
netlists               both read and linked, the same instances, cells and  pass
                       nets as the final database (``mvbf.v`` leaves out
                       the 3,692 taps and 116,225 fill and decap cells),
                       every supply pin of ``mvbf_pg.v`` on its rail
SDC, func and shift    read on ``mvbf.v``, every one of 2,799 (func) and    pass
                       12,413 (shift) object queries matched
GDS                    top cell ``mvbf``, bounding box equal to the die,    pass
                       metal of M1 to M7 within the LEF obstructions,
                       nothing on V7 to M9, 401 pin labels equal to the
                       LEF pins, only the SRAMs without layout
=====================  ===================================================  ======

The Liberty comparison places each arc into the sign-off run's own budget
(the port delay from the mean arrival, timed late, and the setup
uncertainty) and derates the clock-to-output arcs by 5% as the chip's
timing does for any cell. It compares the 310 core_clk arcs that have a
figure in the sign-off run and holds them within 20 ps. The sign-off run
lists one path an endpoint, so an input's own figure is only an upper
bound where another input's path to the same endpoint is listed instead.
Such an input is held within the interval from the worst listed path of
any endpoint in its fanout cone to its own figure (``s_axis_tvalid``, whose
path into ``u_ring.line_accept`` is listed from ``s_axis_tuser``). It leaves out
``core_rst_n``, which a maximum delay bounds instead of the period, the hold
arcs and the arcs of ``apb_pclk``.
