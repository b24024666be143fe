Placement run 3: sized scan flops, relaxed scan_en
==================================================

This run took the RTL as it stood a little later, with the scan flops free
for repair and the flow's scan_en setup at ten periods. Synthesis gave 74,762
cells with 9,602 flops, and the die came to 415.80 x 83.16 um.

The internal paths gained about 55 ps. The angle unit's worst stage went from
+16.8 to +71.7 ps, with repair choosing SDFHx2 and SDFHx3 for its high
fanout bits, and the SLVT share stayed at 4.5%. The worst endpoints were now
the scan outputs, since chain 6 took the east end of the block and its last
flop drove a pin on the west edge under the 400 ps that func mode gives every
port::

    scan_out[6] (output)    570.0  568.6    1.4 (MET)
    scan_out[4] (output)    570.0  504.2   65.8 (MET)
    u_eig.u_pivot.u_angle.g_rotate[5].y_held[18]/D   939.6  867.9   71.7 (MET)

Repair had met scan_out[6] only by buffering it (-31.5 ps before). The chains
were cut in seven bands west to east, so the eastern chains began and ended
far from their pins. They are now cut in seven bands south to north, each
running east along its north half and back west along its south half, so
every chain starts and ends within 60 um of the west edge.

Global placement took 24 of its 26 minutes in the routability loop, which
ended on "could not reach target" after five rounds, while global routing of
the placed block showed no overflow and 17% of the tracks in use. The next
run places without the routability mode.
