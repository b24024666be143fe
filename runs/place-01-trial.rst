Placement run 1: first global placement
=======================================

The first pass through global placement ran on the units as they stood that
afternoon, with the ring and covariance units joined by a local copy of the
top (the committed top did not connect them yet). It was run to try the flow
scripts, so its figures are not in the table.

Synthesis gave 79,149 cells, 6,488 of them ABC buffers, and 9,636 flops.
The floorplan came to 415.8 x 83.2 um at 46% and global placement took
10.6 minutes on 4 threads. Timing at the slow corner was already close::

    tns max -77.07
    wns max -18.03
    u_eig.u_pivot.u_angle.g_rotate[1].y_held[18]$_DFF_P_/D    932.2  950.2  -18.0

Three faults of the flow showed up, none of them in the design.

* The pins were placed by pins.tcl in the floorplan, but ORFS dropped
  ``FOOTPRINT_TCL`` in the placement stage and ran ``place_pins`` again, which
  put the APB pins on M5 along the north edge. The placer then pulled the
  control unit to the middle of the block. pins.tcl now places every pin
  FIXED, which ``place_pins`` leaves alone.
* 3,646 buffers from timing-driven placement had no supply connection
  (``place10733/VDD is not on a POWER net``). ORFS runs ``global_connect``
  only in its final report. The flow now runs it after global placement,
  resizing, detailed placement, timing repair and the clock tree.
* OpenSTA times no path from an input without an input delay, so the reset
  ports' ``set_max_delay`` bound nothing and ``check_setup`` listed the first
  synchronizer stages as unconstrained endpoints. The resets now have an
  input delay that only starts the path, and the maximum delay bounds it.

The check script also found cells of global placement lying across the
SRAM halos, although the rows there are cut. A hard placement blockage now
covers each halo, and the cell test of the keep-out is made on legalized
databases only.
