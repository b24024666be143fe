Run 14: the timing ECO with every other net held, on run 13's routed block
============================================================================

Run 14 takes run 13's routed database (the detailed router's own result,
``5_route_drt.odb``) through the timing ECO again, then fill, GDS and
``make signoff SIGNOFF_ARGS=--record`` in the checkout's build folder.
Run 13's sign-off run had failed LVS and the routing rules on shorts that
the ECO's routing in windows had left (see the run record of run 13). Run
14 is not a run from an empty build folder.

A clean clone started as well
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` started at 12:45 in a fresh clone of
b63fc38 with an empty build folder, beside the ECO below. Its synthesis,
floorplan and placement databases came out byte for byte equal to run 13's
(``2_floorplan.odb``, ``3_3_place_gp.odb``, ``3_5_place_dp.odb`` and
``3_place.odb`` have the same SHA-1 in both folders; the synthesized
netlist differs only in the source paths of its attributes). It was stopped
in the clock tree stage at 13:36: with the ECO's routing as it then was
(below), the whole run would have taken about seven hours, beyond the time
left to record it.

A second fresh clone, of 6798122, ran ``make grt`` from 15:38 to 16:57,
beside the ECO and final stages of the checkout for its first 25 minutes.
Its databases are not all byte for byte equal to run 13's, although every
stage key is:

- The floorplan databases are equal. From global placement on, 56 bytes of
  each database differ (internal object references), while the DEF
  written from it is the same as run 13's, placement for placement, for
  ``3_3_place_gp.odb``, ``3_place.odb`` and ``4_cts.odb``. Global
  placement's log is the same but for its run times.
- After global routing, the DEF differs only in the order in which eight
  repair buffers (``wire7534`` to ``wire7541``) are listed on the supply
  nets, and the routing guides of four nets (``net7529`` to ``net7532``)
  differ, 55 guide boxes on each side; the other 793,600 guide boxes are
  equal.

The flow is therefore not exactly repeatable at a fixed thread count here:
something in global placement's or global routing's repair depends on the
order of work between threads. A release run from a clean checkout will
start detailed routing from a nearly equal database, but its detailed
routing, ECO and figures are not known in advance and may differ a little
from run 13 and run 14's.

The whole-block ECO route
-------------------------

The committed ECO of run 13 (b63fc38) routed the whole block after its
three hold buffers, without the windows. On run 13's routed database it
ran as follows (14 threads, on 8 cores for about its first 25 minutes and
on 15 after that):

- Pin access over the whole block took 8 min 49 s.
- The first pass of the router went over every part of the block again:
  595 violations at 30% after 17 minutes. At 40%, after 22 min 40 s, it
  stopped with ``DRT-1231`` (``u_wgt.u_div.divisor_high[15]$_DFF_P_/SE``
  has no access point), on a net that the ECO had not touched.
- The ECO took that net's wire off and ran the router again, as
  ``flow/eco.tcl`` then did on ``DRT-1231``: pin access took 5 min 11 s,
  and the first pass stood at 1,195 violations at 30% after 11 min 21 s,
  with a peak of 30.8 GB.

Its first pass went slower than the detailed router's own first pass in
run 13 (30% after 11 min 21 s, against 5 min 25 s), with violations to
clear after it, and it was stopped at 13:47. The router does not keep a
routed block as it is: it works over every region again, and it reported
violations far from the six changed nets.

The ECO with every other net held
---------------------------------

The ECO now routes in a session of its own (``flow/eco_route.tcl``):

- ``flow/eco.tcl`` repairs as before, then runs pin access over the whole
  block with the new cells in place and every net still plain, and writes
  the placed database and the list of nets to route.
- ``flow/eco_route.tcl`` writes a DEF of the block, and holds every other
  routed signal net as a special net whose special wires have the shapes
  of its wire, read from the DEF (``flow/hold_nets.tcl``). The router then
  reads only the nets to route and their pins, sees the held shapes as
  fixed, and runs without its own pin access, which stops with a crash
  while it writes access points for the pins of held nets. Afterwards each
  held net gets its wire and guides back.

The DEF is read because the database's path iterator leaves out the
patches (``RECT``) that the router adds, and the wire decoder cannot return
them in Tcl. On run 13's database the DEF gave 1,602,713 shapes for all
77,419 routed nets in 48 s; for 4,284 of them, every clock net included,
each of their 52,978 segments and 71,160 vias matched the path iterator's.
The same procedure was first tried on a small routed block, where holding
the nets in the same session as pin access let the router route every net
again (pin access loads the design that the router then uses), and where
the router crashed writing access points when it ran its own pin access on
held nets.

On run 13's routed database the ECO gave::

    eco routed, SS: setup -37.8 ps (1 endpoints under 0), hold 9.0 ps (0 under 0, 0 under 0 ps)
    eco routed, FF: setup 309.7 ps (0 endpoints under 0), hold -2.6 ps (4 under 0, 4 under 0 ps)
    eco: 9 cells swapped to SLVT
    eco after hold repair, FF: setup 309.7 ps (0 endpoints under 0), hold 0.5 ps (0 under 0, 0 under 0 ps)
    eco: 3 cells added, 0 resized
    eco: 0 existing cells moved in legalization
    hold_nets: 77416 nets held as special wires, 1602653 shapes
    eco_route: detailed routing left 0 violations
    hold_nets: 77416 nets released, 0 of them with another wire length
    eco_route: 6 nets routed with 77416 nets held
    eco extracted, SS: setup 18.4 ps (0 endpoints under 0), hold 9.0 ps (0 under 0)
    eco extracted, FF: setup 309.7 ps (0 endpoints under 0), hold 0.5 ps (0 under 0)

The held clock trunk nets reach the router as special wires, and whether
it keeps their double-spacing rule against the new nets was not checked;
the nearest wire of the six new nets lies 0.61 um from a wire of a net
with the rule (M2, where double spacing is 0.036 um), measured on the
final database.

The router read 79 plain nets (the six to route and 73 nets of a single
pin, such as unused APB data inputs and leaf clock nets left without
loads), ended its three passes with 2, 1 and 0
violations and took 57 s in all. The antenna check found no violation.
The whole ECO stage took about 15 minutes: 1.5 for the extraction, 8 for
the repair and pin access (4.5 of them pin access), 3 for the routing and
the rest for the final extraction and timing.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` then ran the final
stage (fill, final report and GDS, 10 minutes from 14:04), the sign-off
command (30 minutes from 14:14), and beside it the hand-off views and the
project's checks one after the other, which ended at 15:17. The sign-off
command (signoff 1.6d) ended in SIGNOFF PASS::

    SIGNOFF PASS mvbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed

====================================  ===============================================
item                                  run 14
====================================  ===============================================
setup, func, SS                       +18.4 ps (``u_cov.u_load.adding_trace`` to
                                      ``u_cov.u_load.part[39]``)
hold, func and shift, SS / TT / FF    +9.0 / +5.4 / +0.5 ps
clock slew at TT                      36.9 ps, 0 of 9,613 pins over 60 ps
port-register skew, func, core_clk    19.0 / 12.4 / 14.7 ps at SS / TT / FF (mean
                                      arrival 404.3 / 305.5 / 249.8 ps)
routing                               0 opens, 0 shorts, 0 rule violations, wire
                                      471.0 mm, 825,035 vias
LVS                                   0 shorts and 0 opens of 77,497 nets
IR drop                               0.61% VDD (4.7 mV), 0.71% VSS (5.5 mV)
power, sustained workload, FF         35.4 mW (17.3 mW in the four SRAMs)
cells without buffers and ties        67,887
====================================  ===============================================

Against run 13 the routing and LVS failures are gone. The three hold
buffers and nine SLVT cells are the same in both runs, but run 13's
windowed routing had re-routed other nets as well, so the extracted
figures differ a little: setup +18.4 ps against +18.3 ps, and hold at TT
+5.4 ps (at the ``m_axis_tready`` input) against +7.1 ps; which path run
13's TT figure came from was not kept.

The project's checks in the same ``make signoff``:

- ``report-layout`` failed on insertion only: ``core_clk`` 461.5 ps at SS
  against 400 ps (287.6 ps at FF); skew 49.1 ps at SS and 41.1 ps at FF,
  utilization 47.9%, SLVT 5.1% and the exchange passed.
- ``report-exchange`` passed: worst exchange bank 5 to bank 3, slack
  598.7 ps, 271.9 ps from the launch clock pin, 13.8 ps of it wire (5.1%),
  66.6 um.
- ``scan-shift`` passed: 1,605 shift cycles through 8 chains of 9,613
  flops, every bit right.
- ``handoff-readback`` passed: the LEF, both Liberty models (310 arcs
  within 14.8 ps at SS and 8.0 ps at FF of the sign-off run), both
  netlists, both SDCs and the GDS.
- ``test-report-layout``, ``test-report-exchange``, ``test-scan-shift``,
  ``xcheck``, ``test-xcheck``, ``test-bench-faults``,
  ``test-power-sources``, ``test-handoff-readback``, ``mutant-proofs`` and
  ``test-mutant-proofs`` passed, each bad case failing as expected; two
  cases of ``test-report-layout`` (skew detour and tight insertion) fail
  as the flow's own database does.
- ``check-hold-nets`` and ``test-hold-nets`` were added after this run
  started and ran on its final database by hand: 77,422 routed nets, 9,988
  compared with 90,870 segments and 122,266 vias, all found; both bad DEFs
  failed as expected.

Time for a whole run
--------------------

A whole ``make signoff`` from a clean checkout would take, from today's
clean clone and run 13 and 14's stages: 41 minutes to the end of
placement (the clone, on 7 cores), 17 for the clock tree, 30 for global
routing, 3 h 12 min for detailed routing, 15 for the ECO, 10 for the
final stage and about an hour for the sign-off command, the hand-off views
and the checks. That is about 6 h 5 min. The project's checks now run four
at a time (``make own-checks``). Run so on this layout after the sign-off
run, with a CI run sharing the machine for its first minutes, they took
15.8 minutes, and only ``report-layout`` failed, on insertion as above.
Beside the sign-off command they should bring the last part to about 40
minutes and the whole run to about 5 h 45 min; that has not been timed in
a whole run.

The ECO at a later commit
-------------------------

``flow/hold_nets.tcl`` changed after run 14's ECO (38d5136: a net without
routing in the DEF is no longer held with no shapes). ``make eco`` at
6798122 on the same routed database wrote a ``5_route.odb`` with the same
SHA-1 as run 14's (``e738f4ea``), and the same placed database before the
routing (``b7ac0128``).

What follows
------------

- One whole ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout,
  for release 1.0. Up to detailed routing the flow is unchanged since
  run 13, and a clean clone came to global routing with the same cells and
  places and all but four nets' guides equal (above), so a result close
  to run 14's is likely but not certain.
- Insertion at SS stays 61.5 ps over the specification's 400 ps (see the
  run record of run 13 for the next attempts).
