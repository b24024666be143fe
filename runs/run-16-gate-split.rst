Run 16: split clock gates and a BUFx16f tree, to global routing
===============================================================

Run 16 is the fourth attempt at the ``core_clk`` insertion target of 400 ps
at SS. It ran the clock tree and global routing stages in the checkout's
build folder on run 15's placement (the placement stage keys did not
change), after scratch trials of the tree builder on the same placement.

Where run 15's insertion came from
----------------------------------

A scratch timing of run 15's final database on its SS SPEF (func
constraints, clocks propagated) put the registers of ``core_clk`` between
412.4 and 461.5 ps. The latest register's clock path::

    port core_clk                                         (x um)
    wire7609/Y              BUFx12f (SLVT)       53.3 ps   102
    clkbuf_0_core_clk/Y     BUFx12               95.7 ps   179
    clkbuf_1_1_0_core_clk/Y BUFx8               131.2 ps   214
    clkbuf_1_1_1_core_clk/Y BUFx8               171.8 ps   260
    clkbuf_2_2__f_core_clk/Y BUFx12, 14 loads   212.2 ps   274
    clkbuf_leaf_25_core_clk/Y BUFx12, 13 loads  259.0 ps   253
    clkdelay_175/Y          BUFx2 padding       292.2 ps   235
    u_cov.u_vector_gate.u_icg/GCLK              314.4 ps   235
    clkbuf_0_u_cov.u_vector_gate.gated_clk/Y    344.3 ps   235
    clkbuf_2_2_0_u_cov.u_vector_gate.gated_clk/Y 387.2 ps  267
    clksplit_9/Y            BUFx4               461.2 ps   175

Two things set the level that every group was padded to. The tree above
the leaves took four stages of about 40 ps for the 95 um east of its root
(wire buffers of BUFx8 every 35 to 46 um, then a BUFx12 driving 14 to 17
leaves over about 90 x 50 um), and the gates' clock inputs, padding taken
off, arrived between 218 and 326 ps. Behind the gates the clock took 73 to
97 ps for gates of up to about 60 flops, but 119 to 169 ps for the gates of
128 to 720 flops (``u_cov.u_vector_gate``, whose 128 flops span 127 um,
``u_cov.u_channel_gate``, ``u_cov.u_matrix_gate``, ``u_ring.u_beat_gate``
and ``u_wgt.u_quotient_gate``). With their padding taken off, the eight
latest groups would have reached their flops at 414 to 433 ps, and two of
them, ``u_wgt.u_quotient_gate`` and ``u_eig.u_pivot.u_angle.g_gate[6]``,
had no padding. All arrivals here include the 5% late derate.

Trials on the placed database
-----------------------------

Each trial read run 15's ``3_place.odb`` in a scratch session, took the
SRAM clocks off, ran ``clock_tree_synthesis`` and timed the registers on the
M6 estimate at SS, with no balancing. The latest register gives the level
that balancing would pad to.

=====================================================  ==============  ============  ========
trial                                                  gate inputs     latest        worst
                                                       (ps)            register      setup (ps)
=====================================================  ==============  ============  ========
run 15's settings                                      298 to 331      482.1 ps      -120.7
``-num_static_layers 3``                               304 to 345      495.5 ps      -129.8
gates split                                            311 to 353      449.8 ps      -76.9
split, BUFx16f root and tree buffers                   276 to 316      414.3 ps      -39.4
split, ``-distance_between_buffers 100``               284 to 327      423.7 ps      -52.3
split, BUFx16f, 100 um                                 245 to 287      385.0 ps      -13.5
=====================================================  ==============  ============  ========

With the gates split no gate's tree took more than 107 ps. Building the top
tree and the gates' trees in two calls of ``clock_tree_synthesis`` stopped
in the second call with CTS-0065, so one call builds both, and the root
buffer that it is given is its sink buffer as well (BUFx16f). The last trial's settings went into
the flow (commit 2c659a1).

Clock tree and global routing
-----------------------------

The split made 96 copies of 28 gates. The move step brought the latest
group from 422.9 to 418.0 ps on the global route. The padding then
followed a target that moved as groups were padded: 412.8, 411.3, 413.0,
425.3 and 436.2 ps, and 383.8 ps in the sixth pass, which took 343 buffers
out again. The groups ended from 367.9 to 429.0 ps, 61 ps apart.

==============  ==========  ===================================================
stage           time        figures
==============  ==========  ===================================================
clock tree      14.3 min    834 balancing buffers; setup -7.5 ps and hold
                            -55.8 ps before repair, +16.2 ps and 0.0 ps after,
                            1,651 hold buffers (placement parasitics)
global routing  45 min      overflow 0 (19.4% of tracks); setup +8.0 ps, hold
                            +5.8 ps over SS and FF; 4,250 hold buffers in the
                            block (run 15: 2,998)
==============  ==========  ===================================================

A spread of 61 ps leaves no room for the specification's 60 ps skew, so
run 16 was not routed. The padding target is now fixed at the first pass's
latest group (run 17).
