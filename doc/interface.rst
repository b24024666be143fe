Silicate-MVBF interface
=======================

The block has a 256-bit AXI4-Stream input for channel data, a 32-bit
AXI4-Stream output for beamformed samples, a 32-bit APB port for its
registers and eight scan chains. Every port is registered at the block edge.
Where a ready is registered a skid buffer stands behind it, so a port path
has at most a buffer and one gate inside the block.

Ports
-----

===================  ===  =====  ==========  ==================================================
port                 dir  width  clock       description
===================  ===  =====  ==========  ==================================================
``core_clk``         in   1                  core clock, 1.0 GHz
``core_rst_n``       in   1      async       core reset, active low
``s_axis_tdata``     in   256    core_clk    16 channels of 16-bit two's complement, channel 0
                                             (or 16) in bits 15:0
``s_axis_tvalid``    in   1      core_clk    beat valid
``s_axis_tready``    out  1      core_clk    beat accepted when valid and ready are both high
``s_axis_tuser``     in   1      core_clk    first beat of a receive line
``s_axis_tlast``     in   1      core_clk    last beat of a receive line
``m_axis_tdata``     out  32     core_clk    24-bit sample in bits 23:0, sign-extended
``m_axis_tvalid``    out  1      core_clk    sample valid
``m_axis_tready``    in   1      core_clk    sample accepted when valid and ready are both high
``m_axis_tuser``     out  1      core_clk    first sample of a receive line
``m_axis_tlast``     out  1      core_clk    last sample of a receive line
``apb_pclk``         in   1                  APB clock, 100 MHz
``apb_presetn``      in   1      async       APB reset, active low
``apb_paddr``        in   12     apb_pclk    byte address, word aligned
``apb_psel``         in   1      apb_pclk
``apb_penable``      in   1      apb_pclk
``apb_pwrite``       in   1      apb_pclk
``apb_pwdata``       in   32     apb_pclk
``apb_prdata``       out  32     apb_pclk
``apb_pready``       out  1      apb_pclk
``apb_pslverr``      out  1      apb_pclk
``scan_en``          in   1                  scan shift enable, also the test enable of every
                                             clock gate
``scan_mode``        in   1                  static 1 in test, bypasses the reset synchronizers
``scan_in``          in   8                  chains 0 to 6 on core_clk, chain 7 on apb_pclk
``scan_out``         out  8                  as scan_in
===================  ===  =====  ==========  ==================================================

In functional operation ``scan_en`` and ``scan_mode`` are held at 0. The scan
chains are stitched in the layout, so in the RTL ``scan_in`` is unused and
``scan_out`` is 0.

Channel input
-------------

A depth sample is two beats. The even beat carries channels 0 to 15 and the
odd beat channels 16 to 31. A receive line starts with ``s_axis_tuser`` on its
first (even) beat and ends with ``s_axis_tlast`` on its last (odd) beat, and
holds at least one depth sample. There is no upper bound on its length.

Beats outside a line, between a ``tlast`` and the next ``tuser``, are accepted
and dropped. A line with ``tlast`` on an even beat, or a ``tuser`` inside an
open line, is a protocol error. The outputs of such a line are undefined, and
the block recovers at the next ``tuser`` that follows a ``tlast``.

The ring holds 64 depth samples. ``s_axis_tready`` is low while the ring is
full, while both entries of the line queue are in use and a first beat waits,
during a core reset, and after a core reset until the core holds a
configuration set.

Sample output
-------------

Each input depth gives one output sample, in order. ``m_axis_tuser`` is set
on the first sample of a line and ``m_axis_tlast`` on its last. A line of one
depth has both on its only sample. ``m_axis_tvalid`` stays high with stable
data until the sample is accepted. ``tuser`` always starts a new line at the
receiver, even where the line before it had no ``tlast`` because a core reset
cut it.

Registers
---------

APB transfers have no wait states while the APB domain is out of reset.
``apb_pslverr`` is set for an unmapped address and for a write to a read-only
register, and such a write changes nothing. Unused register bits read 0.

=======  =========  ======  ===========  ============================================================
offset   name       access  reset        description
=======  =========  ======  ===========  ============================================================
0x000    ID         RO      0x4D564246   block identifier
0x008    LOADING    RW      0x00000400   bits 15:0: diagonal loading as a fraction of 2^16 of trace/8
0x00C    KEEP       RW      0x00000800   bits 15:0: keep threshold as a fraction of 2^16 of the largest
                                         eigenvalue
0x010    APPLY      RW      0x00000000   write: send LOADING and KEEP to the core as one set.
                                         read: bit 0 is 1 while an apply is pending
0x014    STATUS     RO      0x00000000   bit 0: a crossing is pending or in progress.
                                         bit 1: the core holds a configuration set
0x018    SAMPLES    RO      0x00000000   output samples accepted since the last core reset, modulo 2^32
0x01C    LINES      RO      0x00000000   samples with tlast accepted since the last core reset, modulo 2^32
=======  =========  ======  ===========  ============================================================

Writes to LOADING and KEEP take effect in the core only through APPLY. A
write to APPLY while a crossing is in progress is kept pending, and the
crossing that follows carries the register values at its start, so a set is
always sent whole. The release of either reset also starts one crossing of the
register values. A line takes the set that the core holds when its first beat
is accepted.

SAMPLES and LINES are copies of core counters that cross to the APB domain
continuously. A read returns a value that was current at most one crossing
time earlier.

Resets
------

Both resets are active low and asynchronous at the port. Each enters its
domain through a two-stage synchronizer that asserts and releases on a clock
edge of its domain, so every output of the block changes only on a clock edge.
The clock must run during a reset. ``scan_mode`` bypasses both synchronizers.

A core reset alone discards every line in progress, empties the ring, the
engine and the output register, clears the SAMPLES and LINES counters and
leaves the APB registers as they are. While it is asserted and until the core
holds a configuration set, ``s_axis_tready`` and ``m_axis_tvalid`` are low.
After it, input beats are dropped until the next ``s_axis_tuser``.

An APB reset alone returns the APB registers to their reset values and does
not disturb the core, which keeps its set until the crossing started by the
release delivers the reset values. ``apb_pready`` is low while the APB domain
is in reset, so no transfer completes then.

Minimum reset lengths are derived in the control section of the specification
from the synchronizers and handshakes that each reset must clear.
