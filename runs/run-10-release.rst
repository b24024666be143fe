Run 10: one whole make signoff from a clean checkout
====================================================

Run 10 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
3f6e3a9 whose ``build/`` folder began empty, so that every stage from
synthesis to GDS, the hand-off views, the whole sign-off run and the
project's own scripts ran in one call of make, in the order that the
Makefile gives. The stages ran on 4 threads, detailed routing and the ECO
on 12.

What changed since run 9
------------------------

Each change answers one of run 9's misses:

- Hold repair aims 20 ps over (``HOLD_SLACK_MARGIN``, 10 before), since
  run 9 kept 10 ps at global routing and ended 4.8 to 5.4 ps short on
  extracted wires.
- Slew repair aims 20% under every limit (``SLEW_MARGIN``), since run 9's
  extracted wires put 24 scan inputs at up to 0.363 ns against 0.32 ns.
- Each SRAM clock pin gets a leaf buffer of its own beside the SRAM
  (``flow/post_cts.tcl``), driven from the net that drives the nearest
  register leaf. In run 9 two SRAM pins shared one register leaf whose 15
  flops saw 127.9 ps of clock slew at TT against 60 ps.
- The stitcher puts a buffer between each scan output port and its chain's
  last flop (``flow/scan_stitch.tcl``), since the flow had left those 8
  ports without one.
- In shift mode hold is not timed between core_clk and apb_pclk
  (``flow/mvbf_shift.sdc`` gives the reason): no chain crosses between them,
  and every path between them is a functional crossing into a D pin. In
  run 9 these were 35 endpoints missed by up to 0.351 ns.
- Detailed routing runs on 12 threads instead of 8.

Stages
------

=========================  ==========  ==========================================
stage                      time        figures
=========================  ==========  ==========================================
synthesis                  7.0 min     14,052 um2 of cells
floorplan                  1.6 min
global placement           23.6 min    8 chains stitched (7 x 1,348 or 1,349
                                       core_clk flops, 176 apb_pclk flops), each
                                       scan_out port behind its new buffer
placement and repair       3.9 min     71,265 cells
clock tree                 13.9 min    1,536 balancing buffers over 273 groups
                                       (668.5 to 686.7 ps at the last pass),
                                       11,402 hold buffers, 86,194 cells
global routing             39.3 min    overflow 0 (19.8% of the tracks),
                                       627.6 mm, setup +4 ps, hold +20.0 ps
                                       after 2,211 hold buffers, 88,420 cells
=========================  ==========  ==========================================

The hold margin of 20 ps cost more buffers than it was meant to: the clock
tree stage's repair found 7,704 endpoints under the margin (2,926 in
run 9) and added 11,402 buffers (6,099), before global routing added
2,211 (1,417). The margin is set once for both repairs; the misses that it
was meant for were seen only after extraction.

Detailed routing
----------------

The router converged in seven passes and 2 hours 34 minutes on 12 threads,
with a peak of 32.0 GB (run 9: 3 hours 12 minutes on 8 threads):

=====  ==============  ==========
pass   violations      time
=====  ==============  ==========
0      24,635          38 min
1      3,603           51 min
2      2,751           34 min
3      65              21 min
4      9               4 min
5      9               1 min
6      0               5 min
=====  ==============  ==========

Pass 0 to 2 ran no faster than on 8 threads in proportion: for long
stretches one thread worked alone between the batches of the others.

ECO
---

The ``eco`` stage timed the extracted layout with the flow's constraints at
SS and FF and swapped LVT cells to SLVT on the setup-violating paths::

    eco routed: worst setup -58.6 ps, total -135.4 ps, worst hold 0.4 ps, over SS and FF
    eco: Vt pass 1, 7 violating endpoints, 52 cells to SLVT
    eco: Vt pass 2, 1 violating endpoints, 6 cells to SLVT
    eco: 58 cells swapped to SLVT
    eco after the Vt swap: worst setup 5.1 ps, total 0.0 ps, worst hold 0.4 ps, over SS and FF

Layout report
-------------

``make report-layout`` on the final database with the extracted SPEF (func
constraints, clocks propagated)::

    utilization                                    50.5 %      46.0 +- 5.0 %  pass
    SLVT share                                      4.5 %             35.0 %  pass
    core_clk skew                slow             108.2 ps              60 ps  FAIL
    core_clk insertion           slow             648.0 ps             300 ps  FAIL
    core_clk skew                fast              57.6 ps              60 ps  pass
    core_clk insertion           fast             385.7 ps             300 ps  FAIL
    apb_pclk skew                slow              17.9 ps             600 ps  pass
    apb_pclk insertion           slow             162.7 ps            3000 ps  pass
    exchange slack               slow             572.4 ps          >= 0.0 ps  pass
    exchange wire share          slow               0.6 %                  -  pass

The exchange runs from bank 7 to bank 5 in 272.0 ps from the launch clock
pin, of which 1.7 ps is wire.

Sign-off
--------

The sign-off command (signoff 1.6d, ``-j 8 --record``) ran every check in
both modes at SS, TT and FF and ended in SIGNOFF FAIL: 24 checks passed and
three failed, after 36 minutes::

    passed       design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
                 crossings, placement, macros, grid, routing (6 of 6), power, ir, drc (3 of 3),
                 lvs (7 of 7), corners, parasitics, sdc, constrained, exceptions, goals
    slack        hold in shift at SS, TT and FF: -45.9 ps at SS on 2 of 20,028 endpoints,
                 core_rst_n and apb_presetn into the first stage of their reset
                 synchronizers; the pending row for hold in func no longer applied
    clocks       clock slew at TT: 67.6 ps against 60 ps on 9 of 9,613 clock pins
                 (u_cov.stage_vector[116] among them), func and shift; port-register
                 skew at SS in func: 51.9 ps against 50 ps on 3 of 565 port registers
    electrical   only the pending rows for data slew and port buffers, which no longer
                 applied

Its figures are in ``runs/signoff.csv`` (``--record``): setup slack
+5.1 ps, hold slack -45.9 ps (shift), power 37.1 mW at FF on the sustained
workload, IR drop 0.83% on VDD and 0.49% on VSS, cell area 11,662 um2,
wire 487.3 mm, 1,757 cycles per sample. Hold in func passed at every corner,
by 0.4 ps at FF.

Against run 9, the changes above removed hold in func, the 35 cross-domain
hold misses in shift, data slew on scan inputs and the unbuffered scan
outputs. Clock slew fell from 127.9 to 67.6 ps and moved to another leaf:
a leaf buffer of the ``u_cov.u_vector_gate`` tree drives flops 75 to 100 um
away. The port-register skew in func at SS (51.9 ps, 43.4 ps in run 9) is a
new miss. The rows of ``signoff/pending`` now name the misses that remain:
with them, ``signoff run signoff/mvbf.toml --only slack,clocks,electrical``
on run 10's layout (a clone of the same commit beside run 10's build
folder, 16 minutes) gave electrical PASS, and slack and clocks OPEN, with
every failing item under its row.

The project's own scripts, in the same ``make signoff``: scan shift passed
(1,605 shift cycles through all eight chains of 9,613 flops of the final
netlist, in 304 s), the four-state check passed (600 core cycles, 6 APB
reads), and every bad input of scan shift, the layout report, the
four-state check, the bench faults and the feed points failed as it must.
The layout report failed on core_clk skew at SS and insertion at both
corners, and ``make signoff`` ended with an error, as it must while any
part fails. The whole call took 5 hours 11 minutes.

What follows
------------

- Hold repair: the 20 ps margin is wanted only at global routing, where the
  misses that it answers were measured; at the clock tree it doubled the
  hold buffers.
- Clock slew and skew: limit the diameter of the tree builder's sink
  clusters, and balance the gate groups on wire estimated on the clock
  layers, or on a global route of the clock nets.
- Reset ports in shift: the flow's hold repair works on the func
  constraints, where the reset ports carry no hold.
