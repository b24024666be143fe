Run 20: the ECO in rounds on run 18's routed block
===================================================

Run 20 takes run 18's routed database (the router's own result, before any
ECO, in the same working copy of the 2c659a1 flow) through a new ECO stage
that repairs in rounds, then through the final stage and one sign-off run.
It is not a run from a clean checkout, and the sign-off run was not
recorded. It was run to find what stands between the split-gate tree and
SIGNOFF PASS while run 21 was in detailed routing.

ECO in rounds
-------------

Run 18's ECO repaired hold on an estimate of its new wires and stopped
there, and one shift path came out at -7.4 ps at FF once routed. The ECO
stage now repairs in rounds (``flow/eco_rounds.sh``). Each round extracts
the database of the round before in a session of its own, repairs it and
routes the new nets, and the next round starts from that routing's
extraction. The rounds end at the first extraction with nothing left to
repair, after at most three repairs. On run 18's routed database, with the
0 ps hold target and 6 threads:

.. code-block:: text

   round 1: eco extracted, SS: setup -34.7 ps (2 endpoints under 0), hold 9.4 ps (0 under 0)
   round 1: eco extracted, FF: setup 323.5 ps (0 endpoints under 0), hold -6.8 ps (25 under 0)
   round 1: eco: 16 cells swapped to SLVT
   round 1: eco after hold repair, FF: setup 323.5 ps (0 endpoints under 0), hold 0.1 ps (0 under 0, 0 under 0 ps)
   round 1: eco_route: 54 nets routed with 79370 nets held
   round 2: eco extracted, FF: setup 323.5 ps (0 endpoints under 0), hold -7.4 ps (1 under 0)
   round 2: eco: 1 cells added, 0 resized
   round 2: eco_route: 2 nets routed with 79423 nets held
   round 3: eco extracted, SS: setup 1.6 ps (0 endpoints under 0), hold 9.4 ps (0 under 0)
   round 3: eco extracted, FF: setup 323.5 ps (0 endpoints under 0), hold 0.1 ps (0 under 0)
   round 3: eco: no violation, the routed database goes on unchanged

The second round's one buffer took the path of run 18's miss from -7.4 ps
to +0.1 ps in the extraction after its routing. The three rounds took
55 minutes beside run 21's detailed routing.

Sign-off run
------------

The final stage (fill, GDS) and ``signoff run`` on 6 cores followed on
the third round's database. SIGNOFF FAIL, with 26 checks passed, among them
slack (36 of 36 items, both modes at SS, TT and FF), clocks, drc and lvs:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2492 s
           fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: _006617_ and _008726_ at 127.467 66.893 um, _006617_ and _008726_ at 127.791 66.893 um
   FAIL  electrical   11 of 13 items passed, 808 s
           fail slew/func/SS: 1 pins over; worst u_eig.u_control.stream_lane[1]$_DFF_P_/SI 0.3227 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_eig.u_control.stream_lane[1]$_DFF_P_/SI 0.3227 ns (at most 0.32)
   SIGNOFF FAIL mvbf (not signed off): 26 passed; failed: routing, electrical

Both misses are the ECO's to repair, and both are now handled by it.

- Slew. ``angle_index[22]`` in the pivot unit (an SDFHx1) drives the scan
  input of ``stream_lane[1]`` 73 um away, 23.3 fF of wire. The router's
  wire took the slew at SS to 322.7 ps against the Liberty limit of
  320 ps; the global route's estimate, with the 20% slew margin, had kept
  it under. The miss was already in the router's result, before the ECO.
  The ECO now counts pins over their slew or capacitance limit, treats any
  as a violation, and gives each such net a BUFx4 beside its driver for
  the loads more than 10 um away. repair_design, tried first, found the
  violation and changed nothing. In a scratch session of the ECO up to
  that step, the buffer took the pin to 24.9 ps on the estimate.
- Corner spacing. ``_006617_`` is a net of one of the first round's hold
  buffers, and ``_008726_`` a held net. The router holds special wires to
  its spacing rules but not to the corner spacing rule, so its 0 violations
  did not cover this pair. After each routing attempt the ECO now runs the
  router's own checker (``drt::check_drc``) over a window 1 um around
  every routed net's guides, in a session of its own
  (``flow/eco_check.tcl``), and a held net that shares a marker with a
  routed net is routed again with them in another attempt. On the first
  round's routing the checker found this pair, and only this one
  (2 markers on the 54 routed nets, 6 minutes on 6 threads), which is the
  bad input it must fail on. A checker run in the router's own session,
  tried first, saw the held nets as the router did and found nothing, and
  a second ``detailed_route`` in one session stopped with ``DRT-0053``, so
  each attempt is a session of its own.

The attempt after the checker was tried on the same first-round routing.
With the held net's wire ripped up, the router routed it anew and the
checker then found another held net beside it (``_016130_``). With its
wire kept, so that the router sees it as a plain net and mends the
violation where it lies, the second attempt routed the 55 nets with no
violation, the checker found nothing, and a check in a fresh session of a
10 um box around the pair showed it gone. Those two attempts took 24
minutes on 6 threads, half of it in the checker.

Figures
-------

=====================================  ==================  ==================
                                       run 18's ECO        run 20
=====================================  ==================  ==================
setup, SS (flow's extraction)          +1.6 ps             +1.6 ps
hold, FF (flow's extraction)           -7.4 ps             +0.1 ps
hold buffers added by the ECO          27                  28
sign-off run                           not run             FAIL (routing,
                                                           electrical)
sign-off slack check                   not run             pass, 36 of 36
=====================================  ==================  ==================

The ECO with the slew buffer and the checker has not yet run end to end on
this database; run 21 is its first whole run.
