Run 11: the core_clk tree rebuilt
=================================

Run 11 rebuilds the ``core_clk`` tree and takes the flow from a new
placement through the clock tree to global routing, in the checkout's own
build folder. It was judged at the clock tree stage and at global routing
and was not routed in detail, so it has no sign-off figures. The outline,
the RTL and the synthesized netlist are run 10's.

Why run 10's tree was late
--------------------------

On run 10's placement the tree builder treated the 235 clock gates like
macros. It built one tree to the gates and another to the free registers,
then balanced the two with up to five delay buffers of its own in series
ahead of each gate. The latest group's clock path at SS on placement
parasitics, read level by level:

=====================================  ===========  ==================================
cell                                   delay (ps)   note
=====================================  ===========  ==================================
``core_clk`` port                      45.0         BUFx4 driving cell into 20 fF
``wire7589`` (BUFx12f)                 28.2         placement's repeater, 94 um east
``clkbuf_0_core_clk``                  70.3         root, 85 um further, at x = 179 um
``delaybuf_42``                        30.5         builder's balancing
``clkbuf_1_1_0_core_clk`` (BUFx8)      49.3         fanout 5, 47 fF, slew 86 ps
``delaybuf_24``, ``_19``, ``_18``      161.5        builder's balancing
``clkbuf_leaf_6_core_clk``             56.7         leaf of the gate tree
gate (ICGx1) and two buffer levels     91.1         gate 16 of the angle unit
=====================================  ===========  ==================================

The register reached 532.7 ps before any of the project's own balancing,
and 192 ps of that was the builder's delay buffers. Without them
(``-no_insertion_delay``) the gates were reached at 306 to 359 ps and the
groups ranged from 306 to 500 ps, the spread now coming from the trees
behind the gates (77 ps for 20 flops, 144 ps for 720). Padding every group
to the latest then gave run 10's 690 ps.

What changed
------------

- The builder takes gates and free registers as sinks of one tree, in
  clusters of at most 16 within 30 um, without its own latency balancing,
  estimated as M6 wire.
- ``flow/balance.tcl`` first moves the latest groups up one tree level,
  then pads early groups to the latest group without padding, removes a
  buffer where a group overshoots, and gives free registers a leaf of their
  own where their leaf also drives gates.
- Hold repair keeps 0 ps of margin at the clock tree and 20 ps at global
  routing only. The flow's SDC times hold from the two reset ports at the
  mean arrival, as shift does. Placement's repair step reads the
  don't-use list.
- The flow takes the outline from its settings, not from the netlist.
- Global placement runs on 12 threads (20.2 minutes, against 21.6 minutes
  on 4 threads in CI before).

Attempts
--------

Three balancings were tried, the first two on run 10's placement in a
scratch session and all three judged by the arrival of every register
clock pin (``core_clk``, 9,441 pins).

==============================================  ==============  =========  ===============  ===============
attempt                                         parasitics      corner     min / mean / max  spread
==============================================  ==============  =========  ===============  ===============
run 10's tree and padding                       extracted       SS         skew 108.2, insertion 648.0
run 10's tree and padding                       extracted       FF         skew 57.6, insertion 385.7
A, padding to the latest group each pass        placement       SS         496 / 513 / 540   45 ps
B, fixed target, balanced on M6 estimate        placement       SS         412 / 436 / 468   56 ps
B                                               placement       FF         244 / 258 / 279   35 ps
B                                               global route    FF         253 / 309 / 362   108 ps
C, as B, measured on global routes              global route    SS         509 / 526 / 547   38 ps
C                                               new global      FF         300 / 328 / 357   58 ps
==============================================  ==============  =========  ===============  ===============

Attempt A chased its own target: each pass padded every group to the
latest one, and a buffer can overshoot by half a step, so the latest group
climbed from 454 to 517 ps over six passes (1,727 buffers). Attempt B
fixed the target and needed 617 buffers, but it was balanced on an
estimate that the global route did not bear out: the gates of the angle
unit got the clock about 90 ps after the bank gates at FF once the block
was globally routed. In the flow, B's global routing repaired setup to
+0.2 ps and then found 6,668 endpoints under the 20 ps hold margin (worst
-72.5 ps at ``u_wgt.side_vector[14]``). After 6,653 hold buffers and 70
minutes the worst was still -50.9 ps and the total -4.03 ns, and the run
was stopped. Attempt C measures on global routes and is the flow's
balancing from here on.

Run 11 in the flow
------------------

The checkout's build folder was run from the floorplan on, since the
outline, the constraints and the placement settings had changed. Synthesis
was run 10's (same key).

======================  ==========  ===============================================
stage                   time        figures
======================  ==========  ===============================================
floorplan               1.3 min     die 414.45 x 82.89 um from the settings
global placement        22.3 min    12 threads, 8 chains stitched
placement and repair    4.1 min     71,289 cells, 42 hold buffers (BUFx2, no
                                    HB4xp67)
clock tree              13.1 min    938 balancing buffers, groups 474.8 to 498.5 ps
                                    at SS on global routes; setup -37.0 ps and
                                    hold -81.5 ps before repair, +2.0 ps and
                                    -5.2 ps after 1,501 hold buffers (placement
                                    parasitics); 75,494 cells
global routing          stopped     overflow 0 (19.2% of tracks), 603.2 mm;
                                    setup -66.9 ps repaired to +3.5 ps; hold
                                    repair stopped after 30 min (see below)
======================  ==========  ===============================================

The balancing moved one group pin up in its first pass and five in its
second, which made the latest group later on the new route (498.6 to
527.4 ps), so the second pass was undone. Padding then started from 312.2
to 501.4 ps and ended at 474.8 to 498.5 ps after six passes.

``runs/clock_tree.png`` (``make clock-image``) shows the clock tree
stage's cells: tree buffers in cyan, clock gates in magenta, balancing
buffers in orange and the SRAM clock buffers in red.

A fresh global route of the clock tree database (in a scratch session, as
the global routing stage does it) gave these arrivals at the 9,441 register
clock pins:

=======  ==============  ==============  =========
corner   min / mean      max             spread
=======  ==============  ==============  =========
SS       455.8 / 492.3   529.6 ps        73.8 ps
FF       265.5 / 301.8   337.0 ps        71.5 ps
=======  ==============  ==============  =========

The group means on that route range from 456 to 527 ps at SS, against 475
to 498 ps on the route that the balancing measured, and both ends are bank
groups of 20 flops whose gates sit side by side. The global router gives
the same clock net a different path from one route to the next, so a
balance measured on one route does not hold on the next. The latest
register at 529.6 ps at SS on global-route parasitics compares with run
10's 648.0 ps on extracted ones (not the same parasitics). It is over the
400 ps target, and the spread is over 60 ps at both corners.

What is open
------------

Global routing repaired setup from -66.9 ps (the reset synchronizer,
whose setup start the shift hold check moved to the mean arrival) to
+3.5 ps. Its hold repair then found 6,352 endpoints under the 20 ps margin
(worst -47.9 ps, total -2.60 ns), against 6,668 (worst -72.5 ps, total
-12.2 ns) for attempt B. After 2,560 buffers in 1,570 iterations and 30
minutes the worst was still -37.4 ps at a bank flop's scan input
(``u_eig.g_bank[5].u_bank.g_entry[6].value[17]``) and the total -0.73 ns,
and between the 889th and the 2,560th buffer the total had gained only
58 ps, so the run was stopped there. Global
routing routes the block afresh, so the clock saw yet another route than
the one the balancing measured.

What is open
------------

- The insertion is over the specification's 400 ps and the spread over
  60 ps on a fresh global route. The balancing itself holds 24 ps on the
  route it measures, so the cause is that the clock nets are not routed the
  same way twice. Next: route the clock nets once at the clock tree stage
  and keep them (or give them a rule of their own) so that the balance
  holds through global and detailed routing; a repeated trunk from the west
  pin; more gates for the groups over about 250 flops.
- Hold repair at global routing does not converge on about 6,000 endpoints
  a few ps under the margin. Its worst endpoints are scan inputs between
  bank groups whose clocks moved apart on the new route.
- Run 11 has no detailed route, extraction or sign-off run. Every sign-off
  figure in the README is still run 10's.
- CI took 34.8 and 35.6 minutes on two clean clones, against 36.1 minutes
  before, with the function checks beside synthesis and global placement on
  12 threads. The first shared the machine with this run's global routing. Global placement
  is most of it and gains little from threads (20.2 against 21.6 minutes),
  so the 20-minute aim is not met.
