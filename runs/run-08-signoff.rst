Run 8: the committed flow from a clean checkout
================================================

Run 8 is ``make final`` in a fresh clone of the repository with an empty
build folder, followed by ``make signoff``. It took the frozen RTL and the
committed flow with the scan chains in clock gate order. It reached
detailed routing, which had not finished when the session's time for
landing ran out, so the whole sign-off run and the project's checks of the
routed layout did not run on it.

Clock tree and global routing
-----------------------------

Keeping each gate group together in the chains nearly halved the hold
repair.

=====================================  ==================  ==================
figure                                 run 7               run 8
=====================================  ==================  ==================
placement, setup                       no violation        no violation
gate groups before balancing (SS)      465 to 655 ps       468 to 642 ps
balancing buffers                      1,583               1,421
hold buffers at the tree               10,975              6,099
hold buffers at global routing         1,809               1,615
setup after repair at global routing   +1.4 ps             +0.1 ps
global routing overflow                0 (17.8%)           0 (18.1%)
=====================================  ==================  ==================

The layout report on the globally routed database (placement parasitics,
clocks propagated)::

    utilization                      49.2 %      46.0 +- 5.0 %  pass
    SLVT share                        4.8 %             35.0 %  pass
    core_clk skew          slow      56.7 ps              60 ps  pass
    core_clk insertion     slow     696.4 ps             300 ps  FAIL
    core_clk skew          fast      47.8 ps              60 ps  pass
    core_clk insertion     fast     464.0 ps             300 ps  FAIL
    exchange slack         slow     635.2 ps          >= 0.0 ps  pass
    exchange wire share    slow       2.8 %                  -  pass

The exchange path runs from bank 5 to bank 3 in 236.7 ps from the launch
clock pin, of which 6.7 ps is wire.

Detailed routing
----------------

The first pass of the detailed router took 43 minutes on 8 threads and 27 GB
and left 30,578 violations, 70% of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   1857      0    288      0    154      0     15
    Metal Spacing      334    752      0   1463      0    467      0     78
    Recheck             21   5183      0   3032      0    608      0    101
    Short                0   2724     99    599     13    360     20     75
    eolKeepOut           0   9900      0    996      0    785      0     63

Global routing had put 35% of M2's tracks to use and under 8% of M5 to M7,
with the platform's flat adjustment of 0.25 on every layer, and the second
pass was still at 23,437 violations after 24 minutes. The next run holds
back M2 (0.6) and M3 (0.4) and frees M4 to M7 (0.15) in global routing
(``flow/pre_grt.tcl``), so that the detailed router starts from guides that
it can keep. Global routing of run 8's clock-tree database with these
settings was tried beside the detailed route:

=========  ==================  ==================
layer      demand, 0.25 flat   demand, 0.6/0.4/0.15
=========  ==================  ==================
M2         270,492             169,788
M3         255,743             236,727
M4         151,409             230,857
M5         56,372              84,520
M6         74,345              90,163
M7         6,979               12,081
=========  ==================  ==================

Overflow stayed at 0 and the wire grew from 607.6 to 614.8 mm. Setup after
repair was +0.2 ps, and hold took 1,417 buffers. Its first detailed-routing
pass (44.7 minutes on 8 threads) left 24,424 violations, a fifth fewer than
30,578, but M2 still holds most of them::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   1073      0    128      0    170      0     11
    Metal Spacing      309    460      0   1040      0    619      0     86
    Recheck             23   4639      0   2857      0    729      0    125
    Short                0   1170     24    253     11    541     18    124
    eolKeepOut           0   7722      0    508      0   1031      0     72

So the M2 violations come mostly from the cells' own pin access rather than
from through traffic. What is dense there has still to be found from the
violation map (the eigen engine's middle band, with the lanes' multipliers,
the balancing and the hold buffers, is the first place to look). The run was
stopped after that pass.

What was not run
----------------

On run 8's layout the following did not run: detailed routing to the end,
fill, GDS, extraction, the hand-off views, the whole sign-off run (timing
with extracted parasitics, power and IR drop, DRC, LVS, antenna, routing
checks, gatesim on the final netlist) and the project's checks of the final
netlist (scan shift and the layout report with extracted parasitics). The
logic checks that need no routing passed on run 7's clock-tree database
(see its record), and the scan shift simulation passed on the clock gate
order of the chains with run 6's placement.
