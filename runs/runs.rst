Runs
====

Every run goes through synthesis, floorplan, global placement, repair_design,
detailed placement and repair_timing on 4 threads, with scan flops, clock
gates, 5% derates and the specification's uncertainty in place. Up to run 6
the timing is the func mode at SS (setup) and at SS and FF (hold), with ideal
clocks and placement parasitics, and overflow is from a global route of the
placed database. Runs 7 to 9 go on to the clock tree and routing, and their
row gives the last stage reached. The SRAM views are typical only and carry
the 10% derate.

=====  ======================  ==========  =======  =================  ========  ======  ============
run    stage reached           WNS (ps)    TNS      hold SS / FF (ps)  overflow  DRC     cell area
=====  ======================  ==========  =======  =================  ========  ======  ============
2      placement, repaired     +2.2        0        +10.3 / n.r.       0         n.r.    14,817 um2
3      placement, repaired     +1.4        0        +13.0 / n.r.       0         n.r.    14,860 um2
4      placement, repaired     +19.3       0        +12.0 / +0.9       0         n.r.    14,778 um2
5      global placement        stopped     n.r.     n.r.               n.r.      n.r.    n.r.
6      placement, repaired     +46.3       0        +10.0 / +1.2       0         n.r.    14,782 um2
7      placement, repaired     +74.2       0        +1.0 / n.r.        n.r.      n.r.    14,787 um2
7      global routing          +1.4        0        +10.0 / n.r.       0         n.r.    16,224 um2
8      global routing          +0.1        0        +10.0 / n.r.       0         n.r.    n.r.
8      detailed routing        stopped     n.r.     n.r.               n.r.      30,578  n.r.
9      global routing          +0.2        0        +10.0 / n.r.       0         n.r.    n.r.
9      routed, after ECO       +1.2        0        n.r. / -5.4        n.r.      0       n.r.
10     global routing          +4.0        0        +20.0 / n.r.       0         n.r.    n.r.
10     routed, after ECO       +5.1        0        n.r. / +0.4        n.r.      0       11,662 um2
11     clock tree              +2.0        0        -5.2 (SS and FF)   n.r.      n.r.    n.r.
11     global routing          +3.5        0        stopped at -37.4   0         n.r.    n.r.
12     clock tree              +14.9       0        -2.2 (SS and FF)   n.r.      n.r.    n.r.
12     global routing          +1.7        0        +5.0 (SS and FF)   0         n.r.    n.r.
12     detailed routing        stopped     n.r.     n.r.               n.r.      6,028   n.r.
13     clock tree              +18.3       0        0.0 (SS and FF)    n.r.      n.r.    n.r.
13     global routing          +4.1        0        +7.8 (SS and FF)   0         n.r.    n.r.
13     routed, after ECO       +18.3       0        +9.0 / +0.5        n.r.      0       10,825 um2
14     routed, after ECO       +18.4       0        +9.0 / +0.5        n.r.      0       10,825 um2
15     global routing          +4.1        0        +7.8 (SS and FF)   0         n.r.    n.r.
15     routed, after ECO       +18.4       0        +9.0 / +0.5        n.r.      0       10,825 um2
16     clock tree              +16.2       0        0.0 (SS and FF)    n.r.      n.r.    n.r.
16     global routing          +8.0        0        +5.8 (SS and FF)   0         n.r.    n.r.
17     clock tree              +18.7       0        0.0 (SS and FF)    n.r.      n.r.    n.r.
17     global routing          +11.2       0        +0.5 (SS and FF)   0         n.r.    n.r.
17     detailed routing        stopped     n.r.     n.r.               n.r.      11      n.r.
18     routed, after ECO       +1.6        0        +9.4 / -7.4        n.r.      0       n.r.
18     ECO, 10 ps hold target  +1.6        0        +11.7 / +10.0      n.r.      25      n.r.
19     clock tree              +30.1       0        0.0 (SS and FF)    n.r.      n.r.    n.r.
19     global routing          +2.2        0        +7.6 (SS and FF)   0         n.r.    n.r.
20     routed, after ECO       +1.6        0        +9.4 / +0.1        n.r.      0       n.r.
21     routed, after ECO       +10.3       0        +14.0 / +1.3       n.r.      0       11,119 um2
22     global routing          +2.2        0        +7.6 (SS and FF)   0         n.r.    n.r.
22     routed, after ECO       +10.3       0        +14.0 / +1.3       n.r.      0       11,119 um2
23     global routing          +2.2        0        +7.6 (SS and FF)   0         n.r.    n.r.
23     routed, after ECO       +7.9        0        +12.7 / +1.3       n.r.      0       11,119 um2
24     global routing          +2.2        0        +7.6 (SS and FF)   0         n.r.    n.r.
24     routed, after ECO       +10.3       0        +14.0 / +1.3       n.r.      0       11,119 um2
=====  ======================  ==========  =======  =================  ========  ======  ============

Run 8's DRC count is the detailed router's after its first pass, when the
run was stopped, and run 12's is the router's after its third pass. The
last rows of runs 9, 10 and 13 are the ECO stage's timing of the extracted
layout with the flow's constraints (setup over SS and FF, hold at FF), and
the DRC count is the detailed router's; the sign-off figures are in their
records, and the cell areas of runs 10 and 13 are the sign-off command's.
Run 13's sign-off run then found shorts that the ECO's own routing had
left, which the router's count does not show. Run 14 is run 13's routed
block through the ECO again, with the other nets held; its DRC count is
the ECO router's over the six nets it routed, and its sign-off run
passed. Run 15 is the whole flow again from an empty build folder; its routing
guides and its routed and final databases are equal to runs 13 and 14's,
so its rows repeat theirs.

n.r. is not run. Run 1 tried the scripts on the units of that afternoon and
is described in its own record only.

=====  =================  ============  =====  ===============  ==================
run    cells synthesized  cells placed  SLVT   exchange slack   angle unit slack
=====  =================  ============  =====  ===============  ==================
2      74,423             71,542        3.8%   +677 ps          +16.8 ps
3      74,762             71,769        4.5%   +688 ps          +71.7 ps
4      73,883             70,918        4.2%   +702 ps          +37.3 ps
6      73,883             70,905        4.2%   +714 ps          +46.3 ps
7      74,283             71,229        5.2%   +716 ps          n.r.
8      74,279             n.r.          4.8%   +635 ps          n.r.
9      74,279             n.r.          4.9%   +594 ps          n.r.
10     74,279             71,265        4.5%   +572 ps          n.r.
11     74,279             71,289        n.r.   n.r.             n.r.
12     74,279             71,289        n.r.   n.r.             n.r.
13     74,279             71,285        n.r.   n.r.             n.r.
14     74,279             71,285        5.1%   +599 ps          n.r.
15     74,279             71,285        5.1%   +599 ps          n.r.
16     74,279             71,285        n.r.   n.r.             n.r.
17     74,279             71,285        n.r.   n.r.             n.r.
18     74,279             71,285        5.0%   +623 ps          n.r.
19     74,279             71,390        n.r.   n.r.             n.r.
21     74,279             71,390        5.1%   +628 ps          n.r.
22     74,279             71,390        5.1%   +628 ps          n.r.
23     74,279             71,390        5.1%   +628 ps          n.r.
24     74,279             71,390        5.1%   +628 ps          n.r.
=====  =================  ============  =====  ===============  ==================

The records are place-01 to place-06, run-07-first-layout,
run-08-signoff, run-09-routed, run-10-release, run-11-clock-tree,
run-12-wide-trunk, run-13-leaf-split, run-14-held-eco, run-15-release,
run-16-gate-split, run-17-fixed-target, run-18-split-routed,
run-19-split-at-placement, run-20-eco-rounds, run-21-split-signoff,
run-22-release, run-23-shift-timed and run-24-release. The RTL changed between runs 2, 3 and 4, and again for run 7
(a registered reset copy in each unit), so their figures also follow the
units' own changes. Runs 4 and 6 used the same RTL, and runs 7 to 10 the
frozen RTL. At global routing the hold figure is the repair's own, against
its margin (10 ps, and 20 ps in run 10), and in run 11 the clock tree
stage repairs to 0 ps and global routing to 20 ps (10 ps in runs 12 and
13, whose figure is the worst hold slack itself). Run 10 is one whole
``make signoff`` from a clean checkout. Run 11 stopped in global routing's
hold repair. Run 12 took run 11's placement through a new clock tree
and global routing, and was stopped in detailed routing. Run 13 ran from
the floorplan in the checkout's build folder, and run 14 from run 13's
routed database there. Run 14's synthesis and placement figures are run
13's, which a clean clone reproduced byte for byte. Run 15 is one whole
``make signoff`` from a clean checkout of 6ff42d8, the release run of
release 1.0. Runs 16 and 17 took run 15's placement, in the checkout's build
folder and in a working copy of commit 2c659a1, through the clock tree of
the split gates. Run 18 took run 17's global routing through detailed
routing and the ECO in the same working copy. Its first row is the ECO's
extracted timing after its routing, which misses hold at FF on one shift
path; its second is the repeat of the ECO with a hold target of 10 ps,
whose hold figures are the repair's estimate and whose router left 25
violations. Run 19 ran from global placement to global routing in a
working copy of the commit that splits the gates at global placement.
Run 20 took run 18's routed database through the ECO in rounds, the final
stage and a sign-off run in the same working copy; its row is the
extraction after the last round, and its DRC count the ECO router's.
Run 21 took run 19's global routing through detailed routing, the ECO, the
final stage and a sign-off run in run 19's working copy; its row is the
sign-off run's, whose every check of the design passed. Run 22 is one
whole ``make signoff`` from a clean checkout of 074b002, the release run
of release 1.1; its global routing row is the flow's own, as run 19's,
and its routed row the sign-off run's. Run 23 is the whole flow again from an empty
build folder, in the checkout, in two calls of make (to detailed routing
at 289a314, then ``make signoff`` at ea46c44), with the shift constraints
that time every scan flop; its rows are the flow's own and the sign-off
run's, as run 22's. Run 24 is one whole ``make signoff`` from a clean
checkout of ea46c44, the release run of release 1.2; its rows are the
flow's own and the sign-off run's, as run 22's.
