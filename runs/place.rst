Placement runs
==============

Every run goes through synthesis, floorplan, global placement, repair_design,
detailed placement and repair_timing on 4 threads, with scan flops, clock
gates, 5% derates and the specification's uncertainty in place. Timing is
the func mode at SS (setup) and at SS and FF (hold), with ideal clocks and
placement parasitics, so it is an estimate before the clock tree. The SRAM
views are typical only and carry the 10% derate. Overflow is from a global
route of the placed database, and no run was routed in detail.

=====  ======================  ==========  =======  =================  ========  =====  ============
run    stage reached           WNS (ps)    TNS      hold SS / FF (ps)  overflow  DRC    cell area
=====  ======================  ==========  =======  =================  ========  =====  ============
2      placement, repaired     +2.2        0        +10.3 / n.r.       0         n.r.   14,817 um2
3      placement, repaired     +1.4        0        +13.0 / n.r.       0         n.r.   14,860 um2
4      placement, repaired     +19.3       0        +12.0 / +0.9       0         n.r.   14,778 um2
5      global placement        stopped     n.r.     n.r.               n.r.      n.r.   n.r.
=====  ======================  ==========  =======  =================  ========  =====  ============

n.r. is not run. Run 1 tried the scripts on the units of that afternoon and
is described in its own record only.

=====  =================  ============  =====  ===============  ==================
run    cells synthesized  cells placed  SLVT   exchange slack   angle unit slack
=====  =================  ============  =====  ===============  ==================
2      74,423             71,542        3.8%   +677 ps          +16.8 ps
3      74,762             71,769        4.5%   +688 ps          +71.7 ps
4      73,883             70,918        4.2%   +702 ps          +37.3 ps
=====  =================  ============  =====  ===============  ==================

The records are place-01 to place-05. The RTL changed between runs 2, 3 and
4, so their figures also follow the units' own changes.
