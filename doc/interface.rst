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
full, while both entries of the line queue are in use and an accepted first
beat waits for one, for a cycle after a ring read delays a beat write, during
a core reset, and after a core reset until the core holds a configuration
set.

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

The registers sit on a 32-bit APB slave with a registered response. While the
APB domain is out of reset a transfer completes in its first access cycle (no
wait states), and a write takes effect at the end of that cycle. Every bit of
``apb_paddr`` is decoded, so an address that is not in the table, or is not
word aligned, is unmapped. ``apb_pslverr`` is set for an unmapped address and
for a write to a read-only register. Such a write changes nothing, and such a
read returns 0. Unused register bits read 0 and ignore writes.

=======  =========  ======  ===========  ============================================================
offset   name       access  reset        description
=======  =========  ======  ===========  ============================================================
0x000    ID         RO      0x4D564246   block identifier
0x008    LOADING    RW      0x00000400   bits 15:0: diagonal loading as a fraction of 2^16 of trace/8
0x00C    KEEP       RW      0x00000800   bits 15:0: keep threshold as a fraction of 2^16 of the largest
                                         eigenvalue
0x010    APPLY      RW      0x00000000   write (any value): send LOADING and KEEP to the core as one
                                         set. read: bit 0 is 1 while such a write waits for its
                                         crossing to start
0x014    STATUS     RO      see below    bit 0: a crossing is pending or in progress.
                                         bit 1: the core holds a configuration set
0x018    SAMPLES    RO      0x00000000   output samples accepted since the last core reset, modulo 2^32
0x01C    LINES      RO      0x00000000   samples with tlast accepted since the last core reset, modulo 2^32
=======  =========  ======  ===========  ============================================================

Writes to LOADING and KEEP take effect in the core only through APPLY. A
crossing starts at the first ``apb_pclk`` edge at which an APPLY is pending and
no crossing is in progress, and it carries the values that LOADING and KEEP
hold just before that edge. An APPLY that completes while a crossing is in
progress, or at the edge where one starts, is kept pending for the next
crossing. A set is therefore always sent whole, and the values written last
before a crossing starts are the ones that reach the core. For example,
LOADING, APPLY, KEEP and APPLY written back to back give two crossings, the
first with the new LOADING and the old KEEP, and the second with both new
values. A write to LOADING or KEEP that completes at the edge where a crossing
starts goes with the next crossing.

The core holds the set at most 8 ``apb_pclk`` plus 12 ``core_clk`` cycles
(92 ns) after the APPLY write completes, and at most 1 ``apb_pclk`` plus 4
``core_clk`` cycles (14 ns) after it when no crossing was in progress. The
release of either reset also starts one crossing of the register values. A
line takes the set that the core holds when its first beat is accepted.

STATUS bit 0 is set from an APPLY write, or from a reset of either domain,
until the crossing that follows has returned to idle. Bit 1 follows
``cfg_valid`` two or three ``apb_pclk`` cycles late. Until the crossing started
by an APB reset's release has ended, STATUS therefore reads 0x1 or 0x3,
depending on whether the core still holds a set.

A crossing returns to idle at most 7 ``apb_pclk`` plus 8 ``core_clk`` cycles
(78 ns) after it starts.

SAMPLES and LINES are copies of core counters that cross to the APB domain
continuously. Outside a core reset, a read returns a count that was current at
most 12 ``apb_pclk`` plus 8 ``core_clk`` cycles (128 ns) before the edge that
ends the setup phase. After an APB reset they read 0 until the first copy
arrives, at most 7 ``apb_pclk`` plus 4 ``core_clk`` cycles after
``apb_presetn`` rises. During a core reset they keep the last count copied
before it. The first copy after a core reset arrives at most 4 ``apb_pclk``
plus 4 ``core_clk`` cycles (44 ns) after ``core_rst_n`` rises.

Resets
------

Both resets are active low and asynchronous at the port. Each enters its
domain through a two-stage synchronizer that asserts and releases the domain's
reset at the second or third edge of its clock after the port changes, so
every output of the block changes only on a clock edge. The ring, covariance
unit, engine and weight unit act on a registered copy of the core reset, so
they, ``s_axis_tready`` and ``m_axis_tvalid`` follow one edge later, at the
third or fourth edge. The clock must run
during a reset. ``scan_mode`` bypasses both synchronizers.

A core reset alone discards every line in progress, empties the ring, the
engine and the output register, clears the SAMPLES and LINES counters and
leaves the APB registers as they are. While it is asserted and until the core
holds a configuration set, ``s_axis_tready`` and ``m_axis_tvalid`` are low.
After it, input beats are dropped until the next ``s_axis_tuser``. Its release
starts a crossing of the register values, and the core holds that set at most
4 ``apb_pclk`` plus 7 ``core_clk`` cycles (47 ns) after ``core_rst_n`` rises.

An APB reset alone returns the APB registers to their reset values and does
not disturb the core, which keeps its set until the crossing started by the
release delivers the reset values, at most 4 ``apb_pclk`` plus 4 ``core_clk``
cycles (44 ns) after ``apb_presetn`` rises. ``apb_pready`` is low while the APB
domain is in reset, so no transfer completes then. A transfer that completes
before the synchronizer asserts the reset is carried out, and the reset then
clears its register. A transfer held by the reset completes in the second
cycle after the domain leaves it, and a read then returns the register as it
is after the reset. When both resets are applied, the later
release counts, and the core holds the reset values at most 4 ``apb_pclk``
plus 7 ``core_clk`` cycles after it.

Both ends of both crossings are held idle while either domain is in reset, as
far as each end can see it. Each domain's synchronized reset reaches the other
domain through a two-stage synchronizer for this, so a reset of one domain
also clears the other domain's end of both handshakes, and the crossings
restart from idle.

Each reset must last until both ends of both handshakes, and every
synchronizer between them, are idle. A synchronizer output follows its input
within three edges of its clock, and the logic behind it acts at the next
edge, so a step across the domains takes at most four periods of the
receiving clock. With T_core and T_apb the clock periods, the core's
synchronized reset rises at most 3 T_core after ``core_rst_n`` falls and falls
at least T_core after it rises, so it lasts at least the port's low time less
2 T_core. Within it the APB domain must see it (3 T_apb) and clear its request
and acknowledge (T_apb), and the core's synchronizers of those signals must
follow (3 T_core), 4 T_apb + 3 T_core in all. The APB reset is the mirror
image with the clocks exchanged. The other core units clear at the first edge
of their registered copy, one edge after the synchronized reset, and that copy
lasts exactly as long, so these lengths cover them.

=================  =====================  ===================
reset              minimum low time       at nominal clocks
=================  =====================  ===================
``core_rst_n``     4 T_apb + 5 T_core     45 ns
``apb_presetn``    5 T_apb + 4 T_core     54 ns
=================  =====================  ===================

A reset may be applied again at any time after its release.
