Run 12: the clock trunk on a wide rule, routed and signed off
=============================================================

Run 12 takes run 11's placement through a rebuilt clock tree, global and
detailed routing, the ECO, the hand-off views and the whole sign-off run.
The clock tree and global routing ran in the checkout's build folder as a
flow variant of their own. Their results were then moved into a fresh clone
of commit 38989d5, where ``make signoff SIGNOFF_ARGS=--record`` ran the rest
(detailed routing onwards). Synthesis, floorplan and placement are run 11's,
whose stage keys the commit still gives. It is not a run from an empty
build folder.

What changed since run 11
-------------------------

- Every ``core_clk`` net above the leaves (174 at the clock tree stage, 198
  after the balancing) is routed at double width and spacing, on the rule
  ``clock_trunk`` that ``flow/pre_grt.tcl`` sets before each global route.
- Hold is repaired to 10 ps over at global routing, 20 ps before.
- ``flow/post_grt.tcl`` puts BUFx2 delay buffers at the pin of any endpoint
  that global routing's repair leaves under 0 ps.
- Detailed routing runs on 14 threads.

Why the balance did not hold
----------------------------

A global route of run 11's clock tree database in a scratch session gave
the worst hold path at FF into the scan input of
``u_eig.g_bank[5].u_bank.g_entry[6].value[17]``, 48.2 ps under the 0 ps
line. Its capture clock reached the leaf ``clkbuf_leaf_37_core_clk``
through 59.3 ps of wire from ``clkbuf_2_3__f_core_clk``, a BUFx12 with 15
loads, with a slew of 178 ps at the leaf's input. The launch side crossed
the same level in 6.3 ps. The balancing had measured another route of that
net. With the wide rule the same branch on run 12's tree took 29.2 ps with
90 ps of slew.

Two ways of carrying the balance to global routing were tried on the same
placement:

- Balancing again on the global routing stage's own route, with the
  stage's repair moved after it, stopped twice in a scratch variant:
  once in repair_design with EST-0104 (inconsistent parasitics state)
  right after the balancing, and once in the balancing's buffer removal
  (``invalid command name "NULL"``). It was dropped.
- The wide rule alone, applied before the clock tree stage's own global
  route and again before the global routing stage's, kept the groups in
  place: 461.0 to 481.9 ps at SS on the first and 459.5 to 484.6 ps on
  the second, against 475 to 498 and 456 to 527 ps in run 11.

Clock tree and global routing
-----------------------------

======================  ==========  ===============================================
stage                   time        figures
======================  ==========  ===============================================
clock tree              15.7 min    957 balancing buffers in six passes, groups
                                    461.0 to 481.9 ps at SS on global routes;
                                    setup -34.5 ps and hold -72.6 ps before
                                    repair, +14.9 ps and -2.2 ps after 1,457
                                    hold buffers (placement parasitics)
global routing          26.4 min    overflow 0 (19.3% of tracks), 603.2 mm;
                                    setup -19.3 ps repaired to +1.7 ps; 997
                                    endpoints under the 10 ps hold margin,
                                    1,084 hold buffers, hold +5.0 ps over SS
                                    and FF; 2,583 hold buffers in the block
======================  ==========  ===============================================

At the 20 ps margin, a first pass of global routing's repair found 6,248
endpoints to mend. A histogram of hold slack at FF on the fresh route
(scratch session) shows why: 270 endpoints under 0 ps, 279 from 0 to 5 ps,
462 from 5 to 10, 1,291 from 10 to 15 and 4,079 from 15 to 20 ps, since
most register-to-register paths hold by 15 to 20 ps. The repair mended
about 70 endpoints a minute, so that pass was stopped after 660 iterations,
and the margin was set to 10 ps. Both passes held the worst endpoint,
``u_eig.g_bank[0].u_bank.g_entry[2].value[17]/SI`` (a scan hop from
``u_cov.u_scale.coarse[14]``, with 898 ps of setup slack), at -4.7 ps for
hundreds of iterations; the second pass ended with none under 0 ps, so
``flow/post_grt.tcl`` added no delay buffer. A scratch test of that step on
the clock tree database without repair gave 553 buffers to 270 endpoints
and took the worst hold at FF from -18.6 to -1.2 ps.

Detailed routing
----------------

``make signoff SIGNOFF_ARGS=--record`` started detailed routing on 14
threads at 02:07 and was stopped at 04:33, during the router's fourth
pass, because it could not have ended with a clean layout and sign-off in
this session:

=====  ==============  ==========
pass   violations      time
=====  ==============  ==========
0      31,084          about 35 min
1      7,119           about 50 min
2      6,028           41 min
=====  ==============  ==========

Run 10's router had 3,603 and 2,751 violations after the same passes and
none of them was of the kind ``Rect Only``. Run 12's pass 2 left these,
among others::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
    Metal Spacing      145    115    414      0    374      0     54      0      8      0
    Rect Only            0    433    322      0    997      0    530      0     15      0
    eolKeepOut           0   1149    125      0    275      0     22      0      3      0

The cause is the rule itself. ASAP7's technology LEF allows only the widths
of a width table on each routing layer (0.018, 0.09, 0.162 um and so on on
M2 and M3, 0.024, 0.12, 0.216 um on M4 and M5, 0.032, 0.16, 0.288 um on M6
and M7) and marks every layer rectangle-only, so a wire at twice the
minimum width is not a legal shape, and the router cannot mend the 2,297
``Rect Only`` violations and the extra spacing violations on M4 that the
198 wide nets bring. The rule that kept the balance through global routing
is therefore not one that this kit can route. Run 12 has no detailed
route, extraction or sign-off figure.

Double spacing only
-------------------

The rule was then cut to double spacing at the default width, which the
kit's tables allow and which the tree builder already gives its root nets.
The clock tree stage was run again on the same placement in a variant of
the checkout's build folder, and its database routed afresh in a scratch
session:

=================================  ==============================  ==============================
tree                               groups, balancing's last route  fresh route, SS
=================================  ==============================  ==============================
run 11, default rule               474.8 to 498.5 ps               registers 455.8 / 492.3 /
                                                                   529.6 ps, spread 73.8 ps
run 12, double width and spacing   461.0 to 481.9 ps               groups 459.5 to 484.6 ps
double spacing                     469.3 to 501.1 ps, 875 buffers  groups 462.6 to 498.0 ps,
                                                                   registers 457.3 / 484.7 /
                                                                   508.1 ps, spread 50.8 ps
=================================  ==============================  ==============================

With double spacing alone the balancing's own passes still moved groups by
up to 34 ps from one incremental route to the next (pass 5 found 434.3 to
502.6 ps, pass 6 453.0 to 499.7 ps), so it ended 31.8 ps wide, against
20.9 ps with the wide rule. The clock tree stage's hold repair added 1,941
buffers (1,457 with the wide rule), and left setup at +11.6 ps and hold at
-14.8 ps on placement parasitics. That variant's global routing (26.8 min) had no overflow (19.3% of
tracks, 604.4 mm). Its repair took setup from -40.0 to -1.3 ps and mended
1,030 endpoints under the 10 ps hold margin with 1,201 buffers, but left
the core reset synchronizer's first stage
(``u_ctl.u_core_reset_sync.stage[0]``) 12.5 ps short of hold.
``flow/post_grt.tcl`` then put three delay buffers at that pin, which
brought hold to +9.1 ps over SS and FF and setup to -52.7 ps on the same
pin: the flow's SDC times the reset port's setup from the mean clock
arrival at the 1 ns period. The step now adds no more buffers than a pin's
setup slack takes at 20 ps a buffer (not yet run in the flow). That
database has not been routed in detail.

A third variant with double spacing and the clock on M6 and M7 only
(``MIN_CLK_ROUTING_LAYER = M6`` on make's command line) was started
beside it. Its balancing's first global route disabled the rule on
several nets to relieve congestion (GRT-0273) and had not ended after 30
minutes, against under a minute with M4 to M7, so it was stopped.

What follows
------------

- Route the double-spacing tree in detail and sign it off: if its
  registers keep within about 50 ps of each other once extracted, the
  remaining port skew and hold misses are for the ECO.
- A legal wide rule (0.12 um on M4 and M5, 0.16 um on M6 and M7, with
  matching widths below) is the other way to the balance of run 12's
  global route, at the cost of about three tracks a net.
- The release run waits for a routed and signed-off layout of the chosen
  rule.
