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
register with the matrix. A first beat waits while both queue entries hold
lines that have not yet left the covariance unit.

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
rest on the overlap alone. Trial synthesis gave 33,700 cells for the engine
at two lanes and 40,400 at three, so LANES is 2. The covariance unit (about
450 cycles a window) and the weight unit overlap with the engine.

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
stable for at least two destination clock edges before it is taken.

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
(``ICGx1``), about 400 free registers and the four SRAMs. The tree builder
treats the gates like macros: it builds one tree to the gates and the free
registers, and a small tree behind each gate. The gates are clustered by up
to twelve within 60 um, which kept the trunk three buffers deep. The tree is
of LVT buffers (BUFx4, BUFx8 and BUFx12), estimated as M5 wire and routed on
M4 to M7.

The builder balances the gate groups only coarsely. On run 7 the mean
arrival of a group at SS ranged from 465 to 655 ps, while the flops inside
each group were within 20 ps of each other. After the tree is built,
``flow/balance.tcl`` therefore measures every group's mean arrival with
propagated clocks and puts buffers ahead of each early group's gate (ahead of
the leaf buffer for free registers) until all groups are within about 20 ps.
That took 1,583 buffers in six passes on run 7 and raised the insertion
delay to about 690 ps at SS.

The layout report (``scripts/report_layout.tcl``) holds the tree to two
targets of the project's own. The 5% early and late derates put 10% of every
unshared clock path into a path's skew, and across the block boundary the
whole insertion delay is unshared, so 10% of it should fit in the 30 ps setup
uncertainty: at most 300 ps of insertion. Port budgets count from the mean
arrival and a register may lie one setup uncertainty either side of it, so
the arrivals at the registers may spread over 60 ps. For ``apb_pclk`` the
same rules give 3,000 ps and 600 ps. The balanced tree meets the spread but
not the insertion, which is listed as open.

The SRAM clock pins are taken off ``core_clk`` before the tree is built,
because the builder would give macros a tree of their own and clock them
well ahead of the registers. Afterwards each SRAM joins the nearest leaf net
that drives free registers, so it sees their latency.

Floorplan
---------

The die is a 5:1 rectangle whose long edges face the two neighbors, sized for
46% utilization (cells and macros over core) by the trial netlist. With the
plan's 11,000 um^2 of cells and macros this is a core of about 23,900 um^2, or
about 345 x 69 um. The four SRAMs take 4,520 um^2 (two of 33.25 x 46.8 um and
two of 16.72 x 42.0 um), and the tallest leaves about 22 um of rows above it.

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
