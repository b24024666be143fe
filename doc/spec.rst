Silicate-MVBF specification
===========================

Silicate-MVBF is one eigenspace minimum-variance receive beamformer engine of a
research ultrasound imaging processor. It takes delay-aligned, apodized RF data
for a 32-channel aperture and produces one beamformed 24-bit sample for every
depth sample. For each depth it forms the subarray-averaged 8x8 covariance,
averages it over nine depths, diagonalizes it with five sweeps of parallel
Jacobi rotations, keeps the dominant eigenvectors and applies the projected
minimum-variance weight to the subarray-averaged data vector. It is closed as
one flat ASAP7 hard macro named ``mvbf`` at 1.0 GHz, and the chip places 16
copies of it side by side in one row.

This document is the specification. It refines the architecture plan and takes
precedence over it. Ports and registers are specified in the interface
document, and the review of the plan is kept in the design review table.

Data path overview
------------------

.. code-block:: text

   s_axis (256 b) -> beat register -> channel ring (2 SRAMs, 64 depths)
                                          |
                         covariance MACs (4) -> window store (2 SRAMs)
                                          |
             window sum -> diagonal loading -> block scaling -> staging register
                                          |
             eigen engine: 8 column banks, angle unit, LANES rotation lanes,
                           permutation network, 5 sweeps of 7 steps
                                          |
             weight unit: selection, one divider, dot products -> m_axis (32 b)

The core runs on ``core_clk`` (1.0 GHz). The APB registers run on
``apb_pclk`` (100 MHz), asynchronous to the core.

Number formats
--------------

Every operation below is defined on integers, so the RTL and the reference
model (``model/mvbf_model.py``) agree bit for bit. ``rne(v, n)`` is ``v / 2^n``
rounded to the nearest integer with ties to even, for signed ``v``.
``sat(v, w)`` clamps ``v`` to the range of a ``w``-bit two's complement
number. A right shift ``>>>`` is arithmetic (rounds toward minus infinity).

======================  ==========  ==============================================
quantity                format      range or scale
======================  ==========  ==============================================
input sample x          s16         two's complement
per-depth term R        s37         sum of 25 products
window sum S            s41         sum of 9 terms
trace T                 u44         sum of 8 diagonal window sums
bank entry (A and V)    s20         V is Q2.18, so 1.0 is 262144
cosine, sine            s16         Q1.14, so 1.0 is 16384
averaged vector a       s16         input sample units
eigenvalue lambda       s20         bank diagonal after the last sweep
quotient u              s40         beta * 2^16 / lambda
output y                s24         sign-extended to 32 bits at the port
======================  ==========  ==============================================

Covariance
----------

A depth sample holds channels x[0] to x[31]. For depth d the unit forms the 36
terms with i <= j of

    R_d(i, j) = sum over l = 0..24 of x[l+i] * x[l+j]

exactly (37 bits). Four 16x16 MACs do the 900 products in 225 cycles.

The window sum of output depth d is

    S_d(i, j) = sum over k = d-4..d+4 of R_k(i, j)

where a depth outside the receive line counts as zero. A line of N depths
therefore gives N outputs, and its first and last four windows are shorter.

Diagonal loading and block scaling
----------------------------------

With ``loading`` the line's 16-bit loading value (a fraction of 2^16)::

    T  = sum over i of S(i, i)
    L  = rne(T * loading, 19)          (loading/2^16 of trace/8)
    S'(i, i) = S(i, i) + L,  S'(i, j) = S(i, j) for i != j
    T' = T + 8 L

The shift is ``s = bitlen(T') - 19``, so that ``T' / 2^s`` lies in
[2^18, 2^19). For ``s > 0`` each entry becomes ``sat(rne(S', s), 20)``, and for
``s <= 0`` it becomes ``S' * 2^-s``, which is exact. Every entry and every
eigenvalue of a positive semidefinite matrix is bounded by its trace, so in
exact arithmetic no bank value reaches 2^19 in any step. A window whose ``T'``
is 0 is flagged as zero. It still runs through the engine, and its output is 0.

The subarray-averaged vector of output depth d is

    a[i] = rne(2621 * sum over l = 0..24 of x[l+i], 16),  i = 0..7

taken from depth d itself (2621 / 2^16 is 1/25 within 0.02%). It fits 16 bits.

Eigen engine
------------

Bank b (b = 0..7) holds column b of the matrix A (entries 0 to 7, A[i][b]) and
column b of the eigenvector matrix V (entries 8 to 15, V[i][b]), 16 entries of
20 bits. The load writes the scaled upper triangle and its mirror into A and
2^18 times the identity into V.

A step has three parts.

1. Angles. For pivot k = 0..3 with p = 2k and q = 2k+1 the angle unit reads
   a_pp = A[p][p], a_qp = A[q][p] (both in bank p) and a_qq = A[q][q].
2. Rotations. Every entry gets one column rotation, and every matrix entry
   then gets one row rotation that reads the column results:

   - column pass, for each i and pivot (p, q):
     (A[i][p], A[i][q]) and (V[i][p], V[i][q]) become (c u - s v, s u + c v)
   - row pass, for each j and pivot (p, q):
     (A[p][j], A[q][j]) become (c u - s v, s u + c v) on the column results

   A lane computes ``u' = sat(rne(c*u - s*v, 14), 20)`` and
   ``v' = sat(rne(s*u + c*v, 14), 20)`` from the exact sums. A step is 96
   such pair rotations (per pivot, 8 column pairs of A, 8 of V and 8 row pairs).
3. Exchange. Whole banks move and, inside each bank, the matrix entries move
   by the same permutation P, while the V entries keep their rows:
   A_new[P(i)][P(b)] = A[i][b] and V_new[i][P(b)] = V[i][b], with

   ====  ===  ===  ===  ===  ===  ===  ===  ===
   b      0    1    2    3    4    5    6    7
   P(b)   0    2    4    1    6    3    7    5
   ====  ===  ===  ===  ===  ===  ===  ===  ===

   This is the Brent and Luk round-robin order. Every move is to the same or a
   neighboring bank pair, and P has order 7, so after the 35 exchanges of five
   sweeps every bank is back in place. Each pair of original indices meets
   once in every sweep of seven steps.

Five sweeps of seven steps (35 steps) always run, with no convergence test.

Angle unit
----------

The angle unit takes (a_pp, a_qp, a_qq) and returns the Q1.14 cosine and sine
of theta, where tan(2 theta) = 2 a_qp / (a_qq - a_pp) and abs(theta) <= pi/4. It
vectors on (abs(a_qq - a_pp), sign(a_qq - a_pp) 2 a_qp), whose x is never
negative, halves the angle and rotates. Here sign(0) is +1.

Vectoring, 16 iterations on signed 26-bit X and Y and signed 19-bit Z (units
of 2^-16 rad)::

    d  = a_qq - a_pp
    X0 = 4 abs(d),  Y0 = 8 a_qp if d >= 0 else -8 a_qp,  Z0 = 0
    for i = 0..15:
        if Y >= 0: X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + ATAN_V[i]
        else:      X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - ATAN_V[i]

Rotation, 16 iterations on signed 21-bit X and Y (units of 2^-18) and signed
19-bit Z. The final vectoring Z, read in units of 2^-17 rad, is theta, so the
halving costs nothing::

    X0 = 159188 (round(2^18 / 1.6467602578654548)),  Y0 = 0,  Z0 = theta
    for i = 0..15:
        if Z >= 0: X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - ATAN_R[i]
        else:      X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + ATAN_R[i]
    c = sat(rne(X, 4), 16),  s = sat(rne(Y, 4), 16)

If a_qp is 0 the result is exactly c = 16384 and s = 0, and the iterations
are not used. This keeps a diagonal block (and the all-zero matrix) unrotated.

The tables are round(atan(2^-i) * 2^16) and round(atan(2^-i) * 2^17)::

    ATAN_V = 51472 30386 16055 8150 4091 2047 1024 512 256 128 64 32 16 8 4 2
    ATAN_R = 102944 60771 32110 16299 8181 4095 2048 1024 512 256 128 64 32 16 8 4

Weight unit
-----------

After the last sweep bank k holds the eigenvalue lambda_k = A[k][k] and the
eigenvector column V[.][k]. With ``keep`` the line's 16-bit keep value::

    lc_k  = max(lambda_k, 1)
    lmax  = max over k of lc_k
    kept  = { k : lc_k * 2^16 > keep * lmax }
    beta_k = sum over i of V[i][k]                         (s23)
    g_k   = sat(rne(sum over i of V[i][k] * a[i], 18), 20)
    u_k   = rne(beta_k * 2^16 / lc_k)                       (s40)
    N     = sum over kept k of u_k * g_k
    D     = sum over kept k of u_k * beta_k
    y     = 0 if the window is zero or D <= 0
            else sat(rne(N * 2^18 / D), 24)

Here rne of a quotient is the exact rational rounded to nearest, ties to even.
The largest eigenvalue is always kept, because keep is below 2^16. This is
the minimum-variance weight w = R^-1 1 / (1' R^-1 1) restricted to the kept
eigenspace and applied to a, since u_k = beta_k / lambda_k, N = w' a D and the
division by D is done once on the result. The unit uses one iterative divider
for the eight quotients u_k and for N / D, and each division takes a fixed
number of cycles.

Lines and configuration
-----------------------

A receive line begins with a beat that has ``s_axis_tuser`` set and ends with
a beat that has ``s_axis_tlast`` set. Each depth sample is two beats, channels
0 to 15 first. Output samples leave in depth order, one per input depth, with
``m_axis_tuser`` on the first sample of a line and ``m_axis_tlast`` on its
last.

The configuration values ``loading`` and ``keep`` are set through APB and
sent to the core as one set by a write to APPLY. The core takes the set that
it holds when a line's first beat is accepted, and stores it in a two-entry
line queue, so every depth of that line uses the same set. The loading is
applied at each window of the line, and the keep value travels in the staging
register with the matrix. A line keeps its queue entry until it has left the
covariance unit.

Throughput
----------

The eigen engine sets the rate. The plan ran each step as the angle loop
(22 cycles with the exchange), then 96 / LANES rotation cycles and a lane
drain of about 4 cycles, which gave 2,998 cycles a sample at two lanes. The
engine overlaps the angle loop with the rotations instead. Inside a step the
lanes first finish the entries that become the next step's pivot blocks, and
the pivot register reads them at their places before the exchange (bank 0
entries 0 and 3 with bank 3 entry 3, bank 1 entries 1 and 5 with bank 5
entry 5, bank 2 entries 2 and 7 with bank 7 entry 7, bank 4 entries 4 and 6
with bank 6 entry 6). The next step's angles then run through the angle unit
while the current step's other rotations go on. A step is therefore
96 / LANES cycles when the angle loop fits inside it, and the angle loop
bounds it otherwise. The last slots of each lane carry V pairs, and a result
that is still in a lane at the exchange is written to the bank where its
column has moved, so no drain is needed before the exchange.

================================================  =======  =======  =======
cycles per output sample                           1 lane  2 lanes  3 lanes
================================================  =======  =======  =======
step                                                   96       48       37
35 steps                                            3,360    1,680    1,295
final lane drain                                        4        4        4
result stream to the weight unit                       72       72       72
load of the next window                                 1        1        1
total, from one load to the next                    3,437    1,757    1,372
================================================  =======  =======  =======

The acceptance limit is 4,096 cycles a sample in the sustained run. LANES is
chosen among 2 and 3 only, since the plan's rule of coming nearest 50,000
placed cells would otherwise pick one lane, and the sizing decision must not
rest on the overlap alone. At two lanes the engine has 48,764 cells in run
10's netlist (see Size), and a third lane would add about 7,100 more, so
LANES is 2. The covariance unit (about 450 cycles a window) and the weight
unit overlap with the engine. The latency from a window's last depth to its
sample is not specified; with the sink ready, samples leave at the rate of the
table.

The angle loop runs from the last write of a pivot entry to its cosine and
sine in the registers that feed the lanes.

=============================================  ======
stage                                          cycles
=============================================  ======
pivot register                                      1
difference, absolute value, doubling                1
CORDIC vectoring, 16 iterations                     8
halving and CORDIC rotation, 16 iterations          8
rounding                                            1
distribution register to both lanes                 1
total                                              20
=============================================  ======

At two lanes the loop fits inside the 48-cycle step with room to spare. At
three lanes it sets the 37-cycle step, so every stage added to the angle unit
costs 35 cycles a sample there. The capture phases of the four pivots inside
a step are constants of the engine that hold for an angle latency of 18 and a
lane latency of 4, and they must be derived again if either changes.

Units and their interfaces
--------------------------

======================  ==================  =====================================================
unit                    module              contents
======================  ==================  =====================================================
input and ring          ``mvbf_ring``       beat register and skid buffer, ring write and read
                                            control, ``u_ring0`` and ``u_ring1``
covariance unit         ``mvbf_cov``        four MACs, window store control with ``u_win0`` and
                                            ``u_win1``, window sum, loading, block scaling,
                                            averaged vector, line queue, staging register
eigen engine            ``mvbf_eig``        eight column banks, operand muxes, angle unit
                                            (``mvbf_eig_angle``), rotation lanes
                                            (``mvbf_eig_lane``), permutation network, sweep
                                            control
weight unit             ``mvbf_wgt``        selection, divider, dot products, output register
                                            and skid buffer
control                 ``mvbf_ctl``        APB registers, configuration and status crossings,
                                            reset synchronizers
======================  ==================  =====================================================

SRAMs, clock gates and synchronizers are only instantiated through the
wrappers ``mvbf_sram_ring``, ``mvbf_sram_window``, ``mvbf_clock_gate``,
``mvbf_sync`` and ``mvbf_reset_sync``. Every register group with an enable is
clocked through ``mvbf_clock_gate``, whose test enable is ``scan_en``, and
every gate is held open while its domain's reset is asserted. Every flop has a
synchronous reset or none.

The units talk over these signals, all on ``core_clk``.

=======================  ============  =========================================================
signal                   from -> to    meaning
=======================  ============  =========================================================
``core_reset``           ctl -> all    synchronized core reset, active high, registered
                                       again in each unit
``cfg_valid``            ctl -> ring   the core holds a configuration set
``cfg_loading[15:0]``    ctl -> cov    loading of the held set
``cfg_keep[15:0]``       ctl -> cov    keep value of the held set
``stage_valid``          cov -> eig    the staging register holds a window
``stage_matrix[719:0]``  cov -> eig    36 scaled terms, term t in bits 20t+19:20t, in the
                                       order (0,0) (0,1) .. (0,7) (1,1) .. (7,7)
``stage_take``           eig -> cov    one-cycle pulse, the engine loads the staging register
``stage_vector[127:0]``  cov -> wgt    averaged vector, a[i] in bits 16i+15:16i
``stage_first``          cov -> wgt    first depth of a line
``stage_last``           cov -> wgt    last depth of a line
``stage_zero``           cov -> wgt    the window's loaded trace is 0
``stage_keep[15:0]``     cov -> wgt    keep value of the window's line
``wgt_ready``            wgt -> eig    the weight unit can take a whole result stream
``eig_valid``            eig -> wgt    eig_data carries the next word of the stream
``eig_data[19:0]``       eig -> wgt    for k = 0..7: A[k][k], then V[0][k] .. V[7][k]
``stat_sample``          wgt -> ctl    one-cycle pulse per output sample accepted at m_axis
``stat_line``            wgt -> ctl    one-cycle pulse per sample with tlast accepted
=======================  ============  =========================================================

The weight unit copies the ``stage_`` side information on ``stage_take``. The
engine starts a result stream only while ``wgt_ready`` is high, sends its 72
words without waiting (``eig_valid`` may have gaps), and loads the next window
only after the stream. The ring and the covariance unit share an internal
interface of their own.

Size
----

At LANES = 2 the block synthesizes to 74,279 standard cells and the four
SRAMs. Placement leaves 71,265 cells, and after the clock tree and the hold
repair at global routing the block has 88,420 (run 10, frozen RTL). These
counts replace the architecture plan's estimate of about 50,500 synthesized
and about 55,000 placed cells. The requirement's figure of about 50,000
placed cells stays as it is, and the block does not meet it.

Cells by unit
~~~~~~~~~~~~~

The flow synthesizes the block flat, and in run 10's netlist only the flops,
clock gates and SRAMs keep their hierarchical names. Flops are counted by
name. We count every other cell with the unit that most of its loads belong
to, so logic counts with the registers that it feeds, and the operand muxes
and the result stream mux count with the lanes. As a check, the same RTL
was synthesized once more with the flow's settings but with every unit kept
as a module of its own. That netlist has 83,494 cells, 12% more, mostly in
the banks and operand muxes, whose selects are decoded in another unit and
cannot be merged into the muxes.

Note that ``-noabc`` in the flow's synthesis arguments only drops the ABC
pass inside the yosys ``synth`` command. The flow maps the netlist with ABC
afterwards all the same, and ABC buffers the nets to a fanout of ten. These
6,390 buffers (8.6%) are part of the synthesized count, and global placement
removes them again.

=======================================  ======  =====  ============  ==========
unit                                     plan    flops  flat netlist  units kept
=======================================  ======  =====  ============  ==========
control                                   1,500    347           995       1,093
input and ring                            3,000    531         1,184       1,469
covariance unit                           9,000  2,857        16,350      18,135
covariance unit, four MACs                         668         8,569       8,124
eigen engine                             32,000  4,472        48,764      55,965
eigen engine, eight banks                 7,600  2,560         9,607      13,319
eigen engine, lanes, operands, stream    12,600    678        15,879      18,710
eigen engine, angle unit                 12,000    965        21,847      22,311
eigen engine, pivots and sweep control             269         1,431       1,625
weight unit                               5,000  1,394         6,476       6,823
top level and port drivers                          12           510           9
total                                    50,500  9,613        74,279      83,494
=======================================  ======  =====  ============  ==========

The plan's row for the lanes is its 6,600 for the operand muxes and 3,000
for each lane. The parts of its engine add up to 32,200 against the 32,000
that it gives the engine. The permutation network is wiring into the bank
muxes, so it counts with the banks.

The counts show where the plan was low:

* The angle unit has 21,847 cells against 12,000. The direction of each
  vectoring stage's second iteration is known late, so vectoring forms both
  outcomes and picks one. Its seven two-iteration stages hold 28 four-operand
  sums of 24 bits and take 14,471 cells and 460 flops. Rotation knows its
  directions a stage ahead, so it has 16 sums of 19 bits and takes 6,867
  cells and 415 flops.
* A lane alone has about 7,100 cells against 3,000. Each of its outputs is
  a radix-4 Booth carry-save tree of 17 rows, 37 bits wide, which comes to
  about 2,000 XOR, XNOR and majority cells a lane besides its 300 flops. The
  operand muxes stay within their 6,600 (4,258 when kept apart).
* The covariance unit has 16,350 cells against 9,000. The four MACs alone
  take 8,569, and the unit holds 2,857 flops, 720 of them in the staging
  register.
* The banks have 9,607 cells against 7,600. Each of the 2,560 bits chooses
  among the load, the exchange and its lane results, and the bank outputs,
  which feed the exchange, both operand muxes and the pivot register, carry
  1,289 fanout buffers.
* The ASAP7 flops have only an inverted output (``DFFHQNx1``), and 3,566
  inverters across all units sit right behind flops.

The control unit and the ring stay under their budgets. Scan flops replace
the plain flops one for one at the floorplan, so scan adds no synthesized
cell, but it adds hold buffers.

From synthesis to routing
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan added about 4,500 cells for the clock tree, repair and the SRAM
hold buffers. Run 10 added these:

==================================================  =======  ======
step in run 10                                        cells   total
==================================================  =======  ======
synthesis                                                    74,279
ABC fanout buffers removed in global placement       -6,390  67,889
buffers of timing-driven global placement            +2,876  70,765
port and scan output buffers                           +372  71,137
tie cells, resizing and hold repair at placement       +128  71,265
clock tree buffers and dummy loads                   +1,991  73,256
balancing buffers ahead of the gate groups           +1,536  74,792
hold buffers at the clock tree                      +11,402  86,194
hold buffers and repair at global routing            +2,226  88,420
==================================================  =======  ======

Most of the growth after placement is hold repair. Of the 13,635 hold buffers, 6,071 end
at scan inputs, 4,355 at flop data inputs (1,526 of them behind the 256
``s_axis_tdata`` inputs, about six a bit), 1,316 at SRAM inputs and 1,893 at
gates. The plan had counted only the SRAM inputs. The count follows the
repair margin. Run 9 repaired hold to 10 ps over and had 82,180 cells after
global routing, while run 10 repaired to 20 ps over and had 88,420.

At LANES = 2 the block is therefore planned at about 74,300 synthesized
cells, about 71,300 placed cells and about 88,400 cells after the clock tree
and hold repair.

Clocks and resets
-----------------

============  =========  ============================================================
clock         period     registers
============  =========  ============================================================
core_clk      1.000 ns   everything but the APB registers, 25 times the 40 MHz
                         front-end sample clock
apb_pclk      10.0 ns    APB registers, the APB half of both crossings
============  =========  ============================================================

The two clocks are asynchronous. Configuration crosses from the APB domain to
the core as a held snapshot behind a request and acknowledge handshake, and
the status counters cross back the same way. Only the request and acknowledge
bits pass through ``mvbf_sync``. The snapshot registers on the far side load
with an enable that follows from the synchronized request, so the data is
stable for at least two destination clock edges before it is taken. The two
clocks may run at any ratio. Bounds are given in periods of both clocks, and
the figures in ns hold at the nominal clocks.

Each reset enters through ``mvbf_reset_sync``, whose output asserts and
releases on the second or third clock edge after the port changes. In test mode
(``scan_mode`` high) the port drives the reset directly. Every other flop has
a synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset. A clock gate is held open while its domain's reset is asserted, so a
gated register still sees its reset.

The synchronized core reset leaves the control unit and is registered once
more in each of the ring, covariance unit, engine and weight unit (``reset``,
kept apart in synthesis), so every clock-gate enable and reset mux of a unit
is driven from a flop inside that unit. On the 400 um core a single
synchronizer output would have to reach the far end and every gate enable
within one cycle, and at placement that was the worst path of the block.
These units therefore enter and leave reset one core cycle after the control
unit's core side, which the reset lengths in the interface document allow
for.

The port handshakes (``s_axis_tready``, ``m_axis_tvalid``, ``apb_pready``)
are a flop ANDed with an inverted reset. For the two stream ports that reset
is a further registered copy (``port_reset``) whose only load is that gate,
and for ``apb_pready`` it is the APB domain's synchronized reset. They
therefore fall at the clock edge where their unit's reset asserts, not one
edge later, and no transfer completes while the logic behind the port is in
reset.

In the ``shift`` mode both clocks are timed as one 10.0 ns tester clock and
every port has 4.0 ns outside. Chains 0 to 6 are on ``core_clk`` and chain 7
on ``apb_pclk``, and no chain crosses between them.

Inside each chain's band the flops of one clock gate are stitched one after
another, because two flops behind the same gate share their clock path down
to the gate's own small tree and their shift path then needs no hold buffer.

Clock tree
~~~~~~~~~~

Both clocks enter on the west edge. ``core_clk`` drives 235 clock gates
(``ICGx1``), about 400 free registers and the four SRAMs. A gate's group
holds from 3 flops to the 720 of ``u_cov.u_matrix_gate``.

The tree builder takes the gates' clock inputs and the free registers as
sinks of one tree, in clusters of at most 16 sinks within 30 um, and builds
a small tree behind each gate. Its latency balancing between gates and
registers is off: on run 10 it put chains of up to five buffers ahead of the
gates, and before the project's own balancing the groups arrived between 466 and
659 ps at SS.
The builder's buffers are LVT BUFx16f, up to 100 um apart, at every level
and behind the gates as well, because run 15's builder put BUFx8 wire
buffers every 35 to 46 um along its branches, at about 40 ps a stage. The
tree is routed on M4 to M7 and estimated as M6 wire, since run 10's
extracted arrivals came out about 6% faster than its M5 estimate.

Large gates are split at the end of global placement, ahead of the scan
stitching (``flow/gate_split.tcl``, from ``flow/scan_stitch.tcl``).
On run 15's final layout the clock took 73 to 97 ps from a gate's clock
input to its flops for gates of up to about 60 flops (a root buffer and one
leaf level), but 119 to 169 ps behind the gates of 128 to 720 flops, and
those gates set the latest group that all others were padded to. A gate's
flops are therefore cut in two at the median of the longer side of their
box, again and again, until every part holds at most 64 flops within a box
of at most 60 um (half perimeter); a part of 16 flops or fewer is not split
for its span, since the builder builds no tree on a net of one flop and the
leaf split below takes far flops. The part nearest to the gate keeps it,
and every other part gets a copy of the gate at its centroid, with the same
enable, test enable and clock input. Each copy gates a subset of the gate's
flops with the gate's own enable, so every flop's clock is the same
function as before. The scan chains are then stitched with each copy's
flops as a group of their own, and the placement stage's detailed
placement legalizes the copies before the tree is built. At the end of run 19's
global placement the split makes 87 copies of 28 gates, 327 gate cells in
all; the copies gate 8 to 64 flops each (run 19). Split at the clock tree
stage instead, after the stitching, the same rules leave 618 shift paths
between two copies of one gate, where split ahead of it they leave 93.

The depth of the tree behind a gate sets its group's latency. On run 10's
placement the builder's tree reached the gates within 31 ps of each other
(286 to 317 ps at SS, estimated as M7 wire), while the trees behind them
took 77 ps for 20 flops and up to 143 ps for several hundred.
``flow/balance.tcl`` evens this out in two steps. It first moves the
latest groups up the tree, joining the gate's clock input to the net above
the buffer that drove it, as long as that brings the latest group down. It
then pads every early group with BUFx2 buffers ahead of its gate, or ahead
of the leaf buffer of free registers, up to the latest group as its first
padding pass finds it, in up to eight passes. A group that overshoots loses
its last buffer again. A leaf buffer of free registers that also drives
gates first gets a buffer of its own for its registers, so that the padding
does not reach the gates. The target stays fixed through the passes.
Taken afresh in each pass from the latest group without padding, it moved
from 412.8 to 436.2 ps and back to 383.8 ps on run 16's first tree,
because an incremental route can move a single group by tens of ps, and
the groups were left spread over 61 ps. With the fixed target the same
tree ended 396.7 to 432.6 ps (run 17), but its last passes only added and
removed a few buffers on the same groups until the pass limit. The padding
therefore stops once every change that a pass would make undoes one of the
pass before (run 19: after six passes, 397.5 to 434.2 ps). A group without
padding that drifts above the target keeps its arrival, since raising the
target to it would add insertion to every other group.

Both steps measure the groups on a global route of the whole block, which
is routed again incrementally after every change. A first version measured
on the M6 estimate and left the groups within 35 ps at FF, but once the
block was globally routed they spread over 108 ps at FF, because the router
took long clock nets partly on M4 and the estimate does not see detours.

Even measured on a global route, the balance did not survive the next one
in run 11: a fresh route of the same database spread the registers over
74 ps at SS, since the router took some branch nets another way (one
reached its leaf buffer through 59 ps of wire with 178 ps of slew at FF).
Every clock net above the leaves (one that drives no flop and spans 10 um
or more, ``apb_pclk``'s few included) is therefore routed at double
spacing (the rule ``clock_trunk``, set in ``flow/pre_grt.tcl`` before each
global route). On the same placement a tree balanced with it to 469.3 to
501.1 ps came to 462.6 to 498.0 ps at SS on a fresh route, with the
registers spread over 50.8 ps. Double width as well held the groups closer
(461.0 to 481.9 ps balanced, 459.5 to 484.6 ps on the fresh route in run
12), but ASAP7 allows only the widths of its width tables, the next above
the minimum being five times it, and detailed routing could not clear
the wide nets. Leaf nets keep the default rule.

The builder's clusters are not always as small as asked. A leaf of
``u_cov.u_vector_gate`` drove five flops 75 um away, which gave them 67.6 ps
of clock slew at TT in run 10 against the sign-off limit of 60 ps, and the
own leaf that the balancing gives the free registers of a shared leaf
spanned whatever that leaf spanned, up to 130 um. Between its two steps the
balancing therefore splits such leaves (``flow/leaf_split.tcl``). Every
leaf buffer keeps the flops within 35 um of it, and the others are taken in
clusters, each seeded at the farthest flop left and holding the flops within
25 um of it. Each cluster gets a BUFx4 of its own (BUFx8 above eight flops)
at its centroid, on the net that drives the leaf buffer, so its flops keep
their number of buffer levels. Behind a gate they stay in the gate's group,
and free flops make a group of their own that is padded like any other.
Clock gates stay where the builder put them. The own leaves of the padding
step are built from the same clusters. Applied to run 12's second tree after
its balancing, the split moved 130 flops of 21 leaves onto 25 buffers, and
the worst register clock slew at TT fell from 71.9 to 42.3 ps on placement
parasitics.

The layout report (``scripts/report_layout.tcl``) holds the tree to two
targets of the project's own. The 5% early and late derates put 10% of
every unshared clock path into a path's skew, and across the block boundary
the whole insertion delay is unshared, so 10% of it should fit in the 30 ps
setup uncertainty: at most 300 ps of insertion. Port budgets count from the
mean arrival and a register may lie one setup uncertainty either side of
it, so the arrivals at the registers may spread over 60 ps. The sign-off
command holds every port register within 50 ps of the mean. For
``apb_pclk`` the same rules give 3,000 ps and 600 ps.

The insertion cannot go below the time the clock takes to cross the block.
The clock pin is at about 17 um on the west edge, and the farthest
registers lie about 450 um away along the rows and columns. A repeated line
of BUFx16f on M7 covers 400 um in 187 ps at SS (three stages of 133 um,
faster than stages of 100 or 200 um and than BUFx12 or BUFx24), which is
about 210 ps for 450 um, and the port adds about 35 ps with the specified
driving cell. A gate and one level of leaf buffers take about 78 ps (77 ps
measured on run 10 for a group of 20), so the farthest register sees the
clock at about 320 ps at the earliest. The large groups lie in the middle
of the block, but they need two or three buffer levels behind their gates
(up to 143 ps): ``u_cov.u_matrix_gate`` at about 220 um from the pin comes
to about 35 + 105 + 30 + 143 = 313 ps. Every group is then balanced to the
latest one, so 300 ps is out of reach for this netlist. The target becomes
400 ps at SS, which leaves 80 ps for the balancing and for a tree of BUFx12
on M4 to M7 that is slower than the ideal line. Across the boundary 10% of
400 ps is 40 ps of derate, which comes on top of a port register's own
offset from the mean arrival, so the chip's budgets for the block's ports
must leave room for both.

The derivation above predates the gate split. With no gate driving more than
64 flops, the deepest group needs about 105 ps behind its gate rather than
143, so the estimate for ``u_cov.u_matrix_gate``'s registers drops to about
313 - 143 + 105 = 275 ps. The builder's stages of 100 um are shorter than
the 133 um of the fastest line, and 100 um is the only distance that was
tried. The target stays at 400 ps. Routed and extracted, the tree of the
split gates came to 375.5 ps at SS and 254.5 ps at FF, with the registers
spread over 50.4 ps at SS (run 18, layout report on the ECO's database).
With the gates split at global placement it came to 386.8 ps at SS and
253.5 ps at FF, spread over 53.9 ps at SS (run 21, layout report on the
final database), and to the same figures in runs 22 and 24, the release
runs of releases 1.1 and 1.2 from a clean checkout, which meet the 400 ps
target.

The SRAM clock pins are taken off ``core_clk`` before the tree is built,
because the builder would give macros a tree of their own and clock them
well ahead of the registers. Afterwards each SRAM gets a BUFx4 of its own,
beside it, on the net above the nearest leaf of free registers, and is
balanced like a group.

Floorplan
---------

The die is a 5:1 rectangle whose long edges face the two neighbors. It was
sized at RTL freeze for 46% utilization (cells and macros over core) of the
frozen netlist, 14,859 um^2, and is fixed at 414.45 x 82.89 um (34,354 um^2)
with the core from (2.16, 2.16) to (412.29, 80.73) um. The flow takes these
figures from its settings, not from the netlist. The plan's 11,000 um^2 of
cells and macros would have given about 345 x 69 um. The four SRAMs take
4,520 um^2 (two of 33.25 x 46.8 um and two of 16.72 x 42.0 um), and the
tallest leaves about 32 um of rows above it.

=========================  ======  ==========================================================
zone, west to east         width   contents
=========================  ======  ==========================================================
control                    15 um   APB registers and synchronizers, under the west pins
input and covariance       130 um  the four SRAMs flush with the south edge in face-to-face
                                   pairs with 12 um channels between their pin edges, input
                                   registers and MACs above them, under the ``s_axis_`` pins
eigen engine               150 um  bank pairs in Brent and Luk order west to east, even
                                   banks in the north rows and odd banks in the south rows,
                                   lanes and angle unit in the middle band
weight and output          50 um   weight unit and output register above the ``m_axis_`` pins
=========================  ======  ==========================================================

The SRAM pins are on one edge (M4), so ``u_ring0`` and ``u_win0`` are placed
mirrored (MY) and face ``u_ring1`` and ``u_win1`` (R0) across their channels.
The ``s_axis_`` pins spread over the input zone on M5 and the ``m_axis_`` pins
over the output zone. APB, clock, reset and scan pins are on the west edge on
M4 and M6. Signals route on M1 to M7. The grid has M1 and M2 rails and M5, M6
and M7 straps, and the M7 straps are the block's supply pins, fed by the
chip's M8 straps where they cross.

The exchange moves every bank to the same or a neighboring bank pair. With
four pairs over about 150 um, a move spans at most about 40 um, which is
about 25 ps of wire at M4 and M5 with repeaters, next to about 80 ps of clock
to output and 60 ps of mux and setup.
