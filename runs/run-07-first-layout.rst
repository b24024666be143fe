Run 7: local reset copies, the first clock tree and the first routing
=====================================================================

This run took the RTL with a registered reset copy in every core unit and
each stream port (review item A2) through the whole flow for the first time.
It was built from the working tree, on 4 threads up to global routing and
on 8 for detailed routing.

Placement
---------

The reset copies removed the worst group of runs 4 and 6, and placement met
setup with room to spare.

=====================================  ==================  ==================
figure (func, SS, ideal clocks)        run 6               run 7
=====================================  ==================  ==================
cells after synthesis                  73,883              74,283
cells after placement                  70,905              71,229
worst setup slack                      +46.3 ps            +74.2 ps
worst hold slack at SS                 +10.0 ps            +1.0 ps
SLVT share                             4.2%                5.2%
exchange slack                         +713.7 ps           +715.9 ps
=====================================  ==================  ==================

Clock tree
----------

A first trial tree on run 6's placement clustered the 235 clock gates by
four, as the tree builder does for macros, and its trunk was six buffers
deep. The register arrivals at SS spread over 278 ps (360 ps at a gate to
638 ps at a flop), and hold repair was stopped after 7,800 buffers with the
scan paths still 124 ps short::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 235 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 ...
    [INFO CTS-0102]  Path depth 6 - 6
      5140 |  0 | 7825 | 0 | +3.8% | -124.624 | ... | u_eig.g_bank[7]...value[19]/SI

Clustering the gates by twelve within 60 um cut the trunk to three levels,
but the gate groups still arrived between 440 and 573 ps, each group within
20 ps. The builder's own latency balancing had put up to six delay buffers
in front of some gates. ``flow/balance.tcl`` now measures each group with
propagated clocks and pads the early ones. On this run::

    balance: pass 1, 270 groups from 464.5 to 654.7 ps
    balance: pass 6, 270 groups from 670.4 to 688.6 ps
    balance: 1583 delay buffers in all

The tree then met setup (WNS +9.6 ps after one resize). Hold needed 10,975
buffers at the tree and 1,809 more at global routing. 3,334 of the endpoints
were scan inputs, because the chains were stitched by location alone and
crossed between gate groups 4,188 times, with 5% derates on about 600 ps of
unshared clock path. For the next run the chains keep each gate group
together (640 crossings on run 6's placement, for 44% more scan wire), and
a gate-level scan shift of that stitching on run 6's database passed all
eight chains.

Global routing
--------------

Global routing left no overflow after two extra iterations, on 17.8% of the
tracks (M2 34.8%, M3 24.9%, M4 18.4%). Repair at global routing left setup at
+1.4 ps.

Detailed routing and what was run
---------------------------------

Detailed routing ran on 8 threads and was stopped at 90% of its first pass
(46 minutes, 26 GB, 16,951 violations so far) to give its memory to run 8,
the clean-checkout build of the committed flow. Run 7 has no routed
database, so none of its figures are after extraction.

Sign-off checks that need no routing were run on its clock-tree database:
size, equiv, rtl, crossings and gatesim passed (gatesim 24 of 24 on the
synthesized and the clock-tree netlists), and structure failed on the
unused upper half of ``apb_pwdata``, which is now listed under
``[[allow]]`` with its reason. The layout report read utilization 49.9%,
SLVT 4.6%, ``core_clk`` skew 51.8 ps at SS and 58.0 ps at FF, insertion
722.6 ps at SS (over the project's 300 ps), and the exchange at +638.9 ps
with 4.0% of its delay in wire, all on placement parasitics.
