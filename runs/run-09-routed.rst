Run 9: the first routed layout and the whole sign-off run
==========================================================

Run 9 is run 8's clean clone taken on with the committed flow. Its stages
up to the clock tree were built in that clone for run 8 and are kept, since
their content keys did not change (the clock-tree section of
``flow/config.mk`` reads as it did). Global routing was redone with M2 and
M3 held back (``flow/pre_grt.tcl``), then detailed routing (at most 30
passes), the new ``eco`` stage, fill, GDS, the hand-off views and
``make signoff SIGNOFF_ARGS=--record``. Global routing and the stages
after routing ran on 4 threads, detailed routing and the ECO on 8.

Global routing
--------------

=====================================  ==================
figure                                 run 9
=====================================  ==================
overflow                               0 (19.5% of the tracks)
wire                                   614.8 mm
setup after repair (SS)                +0.2 ps
hold buffers added                     1,417
cells after repair                     82,180
time on 4 threads                      28.8 min
=====================================  ==================

Detailed routing
----------------

The router converged in five passes and 3 hours 12 minutes on 8 threads,
with a peak of 29.9 GB:

=====  ==============  ==========
pass   violations      time
=====  ==============  ==========
0      24,424          42 min
1      3,740           61 min
2      2,775           48 min
3      55              31 min
4      0               under 2 min
=====  ==============  ==========

Pin access took 6 minutes before the first pass. After pass 1 the
violations were mostly M2 end-of-line keep-outs (1,362) that passes 2 and 3
cleared. The routed block has 477.5 mm of wire and 849,550 vias, and
antenna checking found no violation, so no antenna repair ran.

ECO
---

The ``eco`` stage (its first version, in commit 4679287) extracted the routed
block and timed it with the flow's
constraints at SS and FF::

    eco routed: worst setup -43.1 ps, total -111.4 ps, worst hold -5.4 ps, over SS and FF
    eco: Vt pass 1, 7 violating endpoints, 47 cells to SLVT
    eco after the Vt swap: worst setup 1.2 ps, total 0.0 ps, worst hold -5.4 ps, over SS and FF

Setup lost 43 ps between global routing and extraction on seven endpoints,
and swapping 47 LVT cells on their paths to SLVT (same footprint, no wire
change) closed it. Hold was missed by up to 5.4 ps at FF on six endpoints
(two in the covariance unit's queue, ``u_cov.u_queue.held[11]`` and
``[13]``, and a scan input in the angle unit among them); the stage reports
hold and does not repair it, for the reason given in ``flow/eco.tcl``.

Layout report
-------------

``make report-layout`` on the final database with the extracted SPEF (func
constraints, clocks propagated)::

    utilization                                    49.1 %      46.0 +- 5.0 %  pass
    SLVT share                                      4.9 %             35.0 %  pass
    core_clk skew                slow             105.2 ps              60 ps  FAIL
    core_clk insertion           slow             617.4 ps             300 ps  FAIL
    core_clk skew                fast              61.5 ps              60 ps  FAIL
    core_clk insertion           fast             371.1 ps             300 ps  FAIL
    apb_pclk skew                slow              18.4 ps             600 ps  pass
    apb_pclk insertion           slow             162.4 ps            3000 ps  pass
    exchange slack               slow             593.5 ps          >= 0.0 ps  pass
    exchange wire share          slow               4.9 %                  -  pass

The exchange runs from bank 2 to bank 4 in 288.3 ps from the launch clock
pin, of which 14.2 ps is wire. The skew of core_clk, 56.7 ps at SS on
run 8's placement parasitics, came out at 105.2 ps once extracted: the gate
groups were balanced with the clock wire estimated as M5.

Sign-off
--------

The first whole sign-off run (``make signoff SIGNOFF_ARGS=--record``, 38
minutes) ended in SIGNOFF FAIL: 21 checks passed (placement, size,
structure, grid, design, equiv, bench, crossings, coverage, macros,
parasitics, corners, power, ir, exceptions, constrained, sdc, gatesim,
mutants, rtl, goals) and six failed::

    routing      5 of 23 items: Min_Area on M2 to M6 (23,284 on M2), Corner_Spacing on M2 to M6
                 (4,418 on M3), end-of-line and spacing on M2 to M4
    drc          2 of 8 items: V1.M2.EN.2 24,598, M3.S.6 1,357, M2.S.6 296, V1.S.3 16, M2.S.2 1,
                 and 7 database shapes on M2 missing from the GDS
    lvs          6 of 7 items: the same 7 shapes missing from the GDS
    slack        hold at func SS/TT/FF: -5.4 ps, 4 to 8 of 20,026 endpoints;
                 hold at shift: -350.6 ps (SS), 41 to 45 of 20,067 endpoints
    clocks       clock slew at TT: 127.9 ps against 60 ps on 15 of 9,613 clock pins
                 (u_cov.u_queue.held[2] among them), func and shift
    electrical   data slew at SS: 24 scan inputs over 0.32 ns (worst 0.363 ns), func and
                 shift; 8 scan_out ports with no buffer between port and logic

Its figures: setup slack +1.2 ps, hold slack
-350.6 ps, power 36.6 mW, cell area 11,207 um2, wire 477.5 mm, 1,757 cycles
per sample.

The routing and drc failures do not come from the router, which ended with
no violation: the ECO stage extracted the parasitics in the session that
then wrote the database, and ``extract_parasitics`` rewrites the wires that
it reads. Written out as DEF, the router's database held 1,565,159 routed
segments and 150,250 patches, and the ECO's output 130,023 and none. The
same happened on ORFS's gcd test block (5,216 segments before, 374 after).
The ECO now extracts in a session of its own (``flow/eco_extract.tcl``)
and no longer routes globally before the Vt swap; on the gcd block its
output keeps all 5,216 segments. The KLayout GDS writer also joined short
M2 path segments in 11 places ("Joining path because of short-edged begin
or end segments"), which is where the 7 missing GDS shapes are expected to
come from; that was not followed further.

The hold misses in shift mode are paths between apb_pclk and core_clk,
which the shift constraints time together (the tester's one timing drives
both clocks): handshake data into ``u_config_receive``, the synchronizers'
first stages, and APB inputs into the register file, where core_clk's
insertion (617 ps at SS) lies far behind apb_pclk's (162 ps). No scan chain
crosses between the domains, so these paths end at D inputs that a shift
does not use; constraining them as such needs a written exception in the
shift constraints, which has not been made. The hold misses in func mode
are the ones that the ECO stage reported (-5.4 ps), which it does not
repair.

The project's own scripts on this database: scan shift passed (1,605 shift
cycles through all eight chains of 9,613 flops of the final netlist, in
341 s), and every bad input of scan shift, the layout report, the four-state
check, the bench faults and the feed points failed as it must. The layout
report failed on core_clk skew and insertion, as above.

With the ECO stage fixed (commit d33fbce), the clone redid the ``eco`` and
``final`` stages (the route stamp stood, as its content key had not
changed): the ECO's output kept all 1,565,159 segments and 150,250 patches,
with the same slacks as above, and the GDS writer joined no path. The second
sign-off run (``signoff run signoff/mvbf.toml -j 8 --record``, started by
hand beside ``make handoff`` and the project's scripts, the steps that
``make signoff`` runs one after the other, to save the half hour) gave::

    passed       placement, size, structure, grid, design, crossings, parasitics, corners,
                 lvs (7 of 7), equiv, macros, coverage, bench, power, exceptions,
                 constrained, sdc, routing (6 of 6), gatesim (24 of 24), ir, rtl, drc (3 of 3)
    failed       slack, clocks, electrical, with the same items and figures as the first run
    verdict      SIGNOFF FAIL: 24 passed; failed: slack, clocks, electrical

Its figures are in ``runs/signoff.csv``, which the sign-off command wrote
(``--record``): setup slack +1.2 ps, hold slack -350.6 ps (shift), power
36.6 mW, cell area 11,207 um2, wire 477.5 mm, 1,757 cycles per sample. The
layout report gave the same figures as in the first run, and its bad inputs
failed as they must; scan shift and the other project scripts were still
running beside it when the session's time for landing came, so for them
the first run's results above stand (scan shift reads the netlist, which
the damaged wires did not touch).

The routed layout is therefore clean by the sign-off's DRC, routing and LVS
checks, and what stays open is timing (hold in both modes), clock slew on
one leaf, data slew on 24 scan inputs and the unbuffered scan outputs, each
with its row in ``signoff/pending``, and the project's clock-tree targets.
