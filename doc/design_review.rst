Design review
=============

The plan was reviewed before design work began, by reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete
cases through it by hand, recomputed its budgets and reported only faults that
they could show. A second review of the same kind found four more cases (S1 to
S4). The overlapped step schedule of the eigen engine (A1) and the reset
distribution (A2) changed the plan after these reviews and were worked
through in the same way. The changed clock plan, with its 400 ps insertion
target and the balancing of the gate groups, got the same review (C1 onward),
and so did the split of large clock gates with the tree of BUFx16f (G1
onward). Rows F1 onward were found by runs of the flow, not by a review.
Each row gives the failing case, its severity, the fix that the plan or
the specification now carries, and the test or run that covers it. Bench runs
are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An on-axis echo makes every entry of R equal. The first 45 degree
       rotation writes twice the entry, which saturates, and the largest
       eigenvalue should reach eight times the entry.
     - high
     - The block shift puts the trace after loading in [2^18, 2^19), which
       bounds every entry and eigenvalue below 2^19.
     - bench ``test=cases`` (coherent echo and noise against the model);
       ``model/mvbf_model.py --check`` finds no saturation on them (largest
       entry 524,217 at zero loading, 70 below the limit)
   * - R2
     - a_pp = 300,000, a_qq = 200,000, a_pq = 10,000 gives a rotation of
       84.3 degrees instead of -5.7, which nearly swaps the columns and
       leaves much of the norm off the diagonal after five sweeps.
     - high
     - The angle unit vectors on (abs(a_qq - a_pp), sign(a_qq - a_pp) 2 a_pq),
       so abs(theta) is at most pi/4.
     - ``model/mvbf_model.py --check`` (off-diagonal norm after five sweeps
       at most 9.8e-5 of the total on 200 random windows); bench
       ``test=cases`` (a_pp > a_qq)
   * - R3
     - At full input rate line n+1 starts while about 60 depths of line n
       are still in the ring, so those outputs would use line n+1's
       configuration. A single averaged-vector register and last flag are
       overwritten long before they are used.
     - high
     - A two-entry line queue carries each line's configuration, and the
       staging register carries the averaged vector, the flags and the keep
       value to the weight unit.
     - bench ``test=config`` (configuration changed between lines at full
       rate)
   * - R4
     - Nine all-zero depths give trace 0 and divisions by zero. A rank-one
       target at low loading can round eigenvalues to 0 or -1 and make D
       cancel.
     - high
     - A zero trace gives output 0, each eigenvalue is clamped to at least
       1, D of 0 or below gives 0, and the divider saturates in its fixed
       cycle count.
     - bench ``test=cases`` (all-zero line, constant-channel line at zero
       loading)
   * - R5
     - With the output stalled, a core reset alone leaves the gated output
       valid flop unreset, and a stale sample leaves after release. A
       registered ready also accepts a beat at the first edge in reset.
     - high
     - Clock gates are open while their reset is asserted, the synchronized
       reset forces the port handshakes low, and after a core reset beats are
       dropped until the next ``s_axis_tuser``.
     - bench ``test=reset`` (each reset alone in mid-traffic with the
       output stalled, first-cycle access after each reset) and
       ``test=reset_sweep`` (minimum-length resets in every cycle of a
       crossing)
   * - R6
     - After an APB reset alone no crossing starts, so the core keeps old
       values. After a core reset alone the core loses its copy while the
       register still shows the written value.
     - medium
     - The release of either reset starts one crossing, and
       ``s_axis_tready`` stays low until the core holds a set.
     - bench ``test=reset`` and ``test=reset_sweep``
   * - R7
     - Two chained CORDIC iterations take about 965 ps at SS in LVT with
       setup, uncertainty and OCV, before any wire.
     - high
     - The second iteration of a stage is computed for both directions
       beside the first one's sign.
     - placed timing of the angle unit at SS, SLVT share from the same run
   * - R8
     - Lane results of a step would be written back after their banks had
       moved, and the exchange sits between the pivot write-back and the next
       angle read.
     - medium
     - The exchange waits for the lane drain and is the first cycle of the
       22-cycle angle loop, so a step is 22 + 96/LANES + 4 cycles.
     - bench ``test=workload`` (cycles per sample)
   * - R9
     - About 415 SRAM inputs need hold buffers at every corner and the eigen
       engine counts about 32,000 cells, so two lanes come out near 55,000
       placed cells.
     - medium
     - The count was corrected, the ring SRAMs share one write data and
       address net, and trial synthesis sets LANES from measured counts.
     - cell counts at trial synthesis and placement
   * - S1
     - The LANES rule of coming nearest 50,000 cells picks one lane, which
       gives 4,678 cycles a sample against the acceptance limit of 4,096.
     - high
     - LANES is chosen only among 2 and 3, because the sizing decision must
       not rest on the overlapped step schedule (A1) alone. With that
       schedule one lane would give 3,437 cycles a sample (specification,
       Throughput table, computed and not measured), which also meets
       4,096.
     - bench ``test=workload``
   * - S2
     - A core reset that asserts asynchronously drops ``m_axis_tvalid`` and
       ``s_axis_tready`` at any time in the cycle, inside the running
       neighbor's setup window.
     - high
     - The reset synchronizers assert on a clock edge as well as release, and
       the handshakes come from registers cleared by that reset.
     - bench ``test=reset``; port timing of the handshake outputs
   * - S3
     - After a core reset cuts a line, the receiver gets no ``tlast`` for it
       and counts the next line's samples into the cut one.
     - medium
     - ``m_axis_tuser`` marks the first sample of every line and starts a
       new line at the receiver.
     - bench ``test=reset`` (tuser after a cut line)
   * - S4
     - A line that starts between two APB writes uses the new loading with
       the old keep value.
     - medium
     - An APPLY register sends LOADING and KEEP as one set, and an APPLY
       during a crossing is kept pending.
     - bench ``test=config``
   * - A1
     - The overlapped schedule starts the next step's angles before the
       current step ends. A pivot entry read before its row rotation is
       final, or a lane result written to a bank after it has moved, gives a
       wrong matrix with no visible error.
     - high
     - The lanes finish the next pivots' entries first, the pivot register
       takes them at fixed phases derived for angle latency 18 and lane
       latency 4, and a result in flight at the exchange is written to its
       column's new bank.
     - every bench run compares each output bit for bit with the model,
       which runs the plan's step order
   * - A2
     - The synchronized core reset drives every clock-gate enable and the
       stream port masks from one flop. At placement that net crossed the
       block within one cycle and was the worst path (+19 ps), and the
       ``m_axis_tvalid`` mask came from a flop about 200 um from its pin,
       through a buffer chain.
     - medium
     - Each core unit registers the reset once more and acts on its own
       copy, and each stream port mask has a copy of its own. The units
       follow the control unit's core side by one cycle, and the reset
       lengths were checked against that.
     - bench ``test=reset`` and ``test=reset_sweep`` (port behaviour and
       first access after each reset); placement timing of the next run
   * - C1
     - The 400 ps target is below the plan's own figures. The tree builder
       brings every gate to about the far end's arrival (286 to 317 ps at SS
       on run 10), and the tree behind a gate of several hundred flops took
       143 ps, so the latest group is at 286 + 143 = 429 ps to
       317 + 143 = 460 ps before any padding. The derivation stops at 320 ps
       because it takes two buffer levels as the deepest group, while
       ``u_cov.u_matrix_gate`` (720 flops, 45 leaves of 16) needs three, as
       ``flow/balance.tcl`` itself notes. Even on the derivation's own
       figures, with its gate at the far end's 220 ps, that group is at
       220 + 30 + 3 x 35 = 355 ps.
     - high
     - The derivation now ends at about 320 ps for the farthest one-level
       register and about 313 ps for ``u_cov.u_matrix_gate`` with its three
       levels, and the target is 400 ps. The builder's tree does not reach
       it: on run 11's placement the groups were balanced at 421.7 to
       451.3 ps at SS. A repeated trunk ahead of the builder and more gates
       for the large groups are not done, and the target stays open.
     - insertion target of the layout report on the next placement run,
       with the latest group of each move pass in the log of
       ``flow/balance.tcl``
   * - C2
     - The inputs of the floor do not match the floorplan or the flow. On the
       414.45 x 82.89 um outline a register at the east end lies at least
       410 + 38 = 448 um from the clock pin along a Manhattan route (38 um is
       half the core height, which is the best pin position), not 400 um.
       This alone puts the repeated line at 187 x 448 / 400 = 209 ps. The
       line is of BUFx16f on M7, while the buffer list holds BUFx4 to
       BUFx12 and the tree is estimated on M6. From the SS Liberty tables
       and the layer RC, BUFx12 on M6 over 448 um takes about 32% longer
       than BUFx16f on M7 over 400 um. A gate and one leaf come to 78 ps
       (ICGx1 into one BUFx12 about 38 ps, a BUFx12 with 16 flops about
       40 ps), which agrees with run 10's 77 ps, not the 65 ps assumed. With
       the line at about 1.32 x 187 = 247 ps, the farthest one-level
       register is near 247 + 35 + 78 = 360 ps, not 290 ps.
     - medium
     - The floor is reworked for about 450 um from the pin and 78 ps for a
       gate and its leaf. The tree itself stays of BUFx12 estimated on M6,
       and the specification says that it is slower than the ideal line.
     - gate arrivals at SS from ``report_clock_skew`` after the balancing, on
       the next placement run
   * - C3
     - A 60 ps spread does not bound what the derivation and the sign-off
       need. The derivation lets a register lie one setup uncertainty
       (30 ps) either side of the mean, and the sign-off command holds port
       registers within 50 ps of the mean at every corner. With every
       register at 370 ps except the output register at 430 ps, the spread
       is 60 ps and meets the target, yet the output register is
       almost 60 ps after the mean and fails both. The 600 ps spread of
       ``apb_pclk`` has the same gap.
     - medium
     - The specification now states both limits: a spread of 60 ps and every
       port register within 50 ps of the mean, which the sign-off command
       checks at every corner. The layout report checks the spread only.
     - layout report at each corner, and the port skew figure of the
       sign-off command
   * - C4
     - The boundary consequence is understated. The derivation gives the
       same 30 ps setup uncertainty both to the offset of a register from
       the mean and to the derate. At 400 ps an ``s_axis_`` register 30 ps
       before the mean loses 1.05 x 400 - 0.95 x 370 = 68.5 ps against ideal
       clocks, which is 38.5 ps more than the uncertainty, not 10 ps
       (87.5 ps at the sign-off's 50 ps). Hold is not stated at all. The
       ports' minimum delay is 0, and the 40 ps of derate meets only the
       8 ps hold uncertainty, so every ``s_axis_`` input needs
       0.1 x 400 + 8 = 48 ps of minimum delay inside the block at SS, and
       1.05 x 430 - 0.95 x 400 + 8 = 79.5 ps into a register 30 ps after the
       mean.
     - medium
     - The specification now says that the 40 ps of derate comes on top of a
       port register's offset from the mean and that the chip's port
       budgets must leave room for both. The hold consequence is not
       written into the budgets yet, and hold repair inside the block
       covers the channel inputs.
     - setup and hold of the sign-off command at SS and FF on the
       ``s_axis_`` and ``m_axis_`` paths
   * - C5
     - The padding loop raises its own target and can end unbalanced. A
       BUFx2 adds 20 to 25 ps at SS, but every group more than 13 ps short
       gets at least one, so a group 14 ps short ends 6 to 11 ps after the
       latest group. The leaf that is split off for free registers counts as
       one step, yet its BUFx8 adds about 34 ps to its flops. Each pass takes
       the latest group afresh as its target, and the groups that the last
       pass left up to 13 ps short are then more than 13 ps short again. The
       latest group can climb by up to 12 ps a pass (21 ps with a split),
       up to 72 ps over the six passes. After pass 6 the loop ends without
       an error, and the buffers of that pass are legalized but never
       measured.
     - high
     - The padding target is fixed at the latest group without padding, a
       group that overshoots by more than the tolerance loses its last
       buffer, and the groups are measured and reported once more after
       the last pass. The count still rounds down with at least one buffer,
       and the loop reports rather than stops when its last pass changed
       buffers.
     - latest group and buffers added per pass in the log of
       ``flow/balance.tcl``, and the insertion target of the layout report,
       on the next placement run
   * - C6
     - The SRAM clocks do not follow their registers through the balancing.
       The specification has each SRAM join a register leaf net, but the flow
       gives each SRAM a BUFx4 of its own on the net above that leaf. Into
       the 25 fF SRAM clock pin this buffer takes 66 ps at SS, against 41 to
       44 ps for a leaf buffer with 16 flops, so the SRAM is 22 to 25 ps
       later than those flops. The balancing then moves that leaf up a level
       or pads it (run 10's groups spread from 363 to 460 ps). The SRAM
       buffer is padded with it only if ``flow/balance.tcl`` finds the SRAM
       clock pin as a clocked pin, and the SRAM macros' LEF declares that pin
       USE SIGNAL.
     - low, medium if the SRAMs are left out of the padding
     - The specification now says that each SRAM gets a BUFx4 of its own on
       the net above the nearest leaf and is balanced like a group. The
       SRAM clock pin is a register clock pin to the timer, so the balancing
       pads ahead of the SRAM's buffer as for a free leaf (seen on run 10's
       placement). The BUFx8 is not taken up.
     - setup and hold of the sign-off command on the SRAM pins at SS and
       FF, on the next routed run
   * - G1
     - The builder takes its root buffer as its sink buffer too, so the
       leaves and the trees behind the gates are BUFx16f as well (2.44 fF of
       input capacitance against 1.25 fF for BUFx12, and 1.37 times the
       area), while the first text of the Clock tree section kept them at
       BUFx4 to BUFx12. The clock power and the IR drop grow with it.
     - low
     - The specification (Clock tree) states the tree as built. A leaf
       buffer of BUFx12 (``-sink_clustering_buffer``) has not been tried.
     - run 17's clock tree log (CTS-0051, sink buffer BUFx16f)
   * - G2
     - Scan chains are stitched at global placement by gate group, and the
       split then cuts those groups: 632 shift paths in run 17 run between
       two copies of one gate, and 151 of them took hold buffers, against
       none of the 7,864 paths within one copy. The clock tree stage found
       1,223 hold endpoints, against 794 in run 15.
     - medium
     - The gates are split at the end of global placement, ahead of the
       scan stitching, so each copy's flops make a chain group of their own
       (specification, Clock tree). 93 shift paths still join two copies of
       one gate, where two such groups follow each other in a half band.
     - run 19: 93 shift paths between copies (618 with the split after the
       stitching, counted the same way on run 15's placement); 1,172 hold
       endpoints at the clock tree stage and 4,334 hold buffers in the
       block after global routing (run 17: 1,223 and 4,887). Most of the
       extra hold buffers against run 15's 2,998 come from elsewhere (G7).
   * - G3
     - The span rule splits small gates further than the depth needs:
       ``u_eig.u_pivot.u_angle.g_gate[7]`` (55 flops) became seven parts of
       13, 28, 7, 3, 2, 1 and 1 flops. The builder builds no tree on a net of
       one flop (CTS-0041), so such a copy drives its flop directly, arrives
       early and is padded.
     - medium
     - A part of 16 flops or fewer is no longer split for its span.
     - run 19: ``g_gate[7]`` in 3 parts; the 87 copies gate 8 to 64 flops
       each
   * - G4
     - A gate with no flop among its loads gives the bisection an empty
       list, and the stage stops with a Tcl error.
     - low
     - ``flow/gate_split.tcl`` skips such a gate.
     - not tested: no gate of this netlist lacks flops
   * - G5
     - The copies are placed at their parts' centroids before the tree is
       built and legalized only after it, so the builder plans for places
       that move: one copy ended 17.3 um from its centroid.
     - low
     - The copies are made at global placement, so the placement stage's
       detailed placement legalizes them before the tree is built.
     - run 19's placement log (no error from detailed placement; the
       copies' distance from their centroids was not measured)
   * - G6
     - The padding does not settle: passes 4 to 8 of run 17 each added and
       removed 3 to 10 buffers, so the pass limit ends it, and a group
       without padding that drifts above the fixed target gets no answer
       (a copy of ``u_eig.u_pivot.u_pivot_gate`` at 425.3 ps against the
       412.8 ps target).
     - medium
     - The padding stops when every change that a pass would make undoes
       one of the pass before. The target stays fixed: raising it to a late
       group without padding would add insertion to all the others, and
       the spread is within the 60 ps skew target. Such a group is still
       left above the target.
     - run 19: stopped after six passes with the groups at 397.5 to 434.2
       ps on global routes (run 17: 396.7 to 432.6 ps at the limit of
       eight)
   * - G7
     - The split tree needs more hold buffers than release 1.0's: 4,334
       in run 19 against 2,998 in run 15, 1,306 of the 1,336 more added at
       global routing. Copies of one gate share less of the tree, so less
       pessimism is removed on the paths between them (about 15 ps against
       33 ps at FF) and their skew rises (21 ps at FF against about 1 ps
       within one copy). Counted by the worst hold path through each
       buffer, run 19 against run 15: paths between two copies of one
       gate 351 against 58, between gates where either side is split 625
       against 391, into the ring SRAMs (written from registers behind a
       split gate) 575 against 223, between unsplit gates 670 against
       462, and from input ports 1,662 against 1,505. The input ports'
       share moved to global routing (526 against 18), because the port
       budgets' reference pin, taken before the padding, now arrives
       11.6 ps before the registers' mean at FF where run 15's arrived
       13.9 ps after it.
     - medium
     - None yet. The buffers cost area and leakage (about 6% of the
       cells) but no timing. Taking the reference pin from the padded
       tree, which the README lists as a weakness, should remove most of
       the 508 more that global routing adds on input ports; not tried.
     - scratch sessions on run 19's and run 15's databases at placement,
       clock tree and global routing, with the flow's constraints and
       global-route parasitics (not committed); the stage logs give the
       counts (run 19: 42, 1,798 and 2,494 added; run 15: 42, 1,768 and
       1,188)
   * - F1
     - The balance of the gate groups does not survive a fresh global route.
       Run 11 balanced them to within 24 ps at SS on the clock tree stage's
       own route, but the global routing stage routes the block afresh and
       took some branch nets another way: the registers spread over 74 ps
       at SS, one branch reached its leaf buffer through 59 ps of wire with
       178 ps of slew at FF, and hold repair then stalled on about 6,000
       endpoints.
     - high
     - Every ``core_clk`` net above the leaves is routed at double spacing,
       before each global route (specification, Clock tree). Double width
       as well held the balance closer, but is not a legal width in ASAP7.
     - run 12 (double width and spacing): groups at 461.0 to 481.9 ps at SS
       on the clock tree stage's route and 459.5 to 484.6 ps on a fresh
       route, detailed routing not clean; double spacing alone, same
       placement: 469.3 to 501.1 ps and 462.6 to 498.0 ps, registers
       spread over 50.8 ps at SS on the fresh route (74 ps in run 11).
       Run 13 (double spacing, routed): core_clk skew 49.1 ps at SS and
       41.1 ps at FF in the layout report, and the sign-off run's clocks
       check passed. Run 15 (the release run, from a clean checkout):
       the same skew, and the clocks check passed.
   * - F2
     - A leaf buffer of the tree reaches flops far from it. In run 10 one
       leaf of ``u_cov.u_vector_gate`` drove five flops 75 um away (clock
       slew 67.6 ps at TT on 9 clock pins against the sign-off limit of
       60 ps), and the balancing's own leaf for the free registers of a
       shared leaf spanned 130 um in run 12 (71.9 ps at TT on placement
       parasitics).
     - medium
     - Between the balancing's two steps, the flops of a leaf beyond 35 um
       from its buffer are taken in clusters of 25 um about a seed, and each
       cluster gets a sibling buffer of its own, which is then padded like
       any group; clock gates stay (specification, Clock tree). A first
       version split after the padding, where a sibling could hang off a
       BUFx2 padding buffer and move its group by up to 30 ps or more, and
       moved clock gates too; a review pass of the Clock tree section found
       both before any run used it.
     - run 12's second tree on placement parasitics: 130 flops of 21 leaves
       split onto 25 buffers, worst register clock slew at TT 42.3 ps;
       run 13: 139 flops of 23 leaves onto 27 buffers, and the sign-off
       run's clock slew check passed (at most 42.2 ps at TT in a scratch
       timing of the extracted layout, against 67.6 ps in run 10); run 15
       (the release run): the same split and the clocks check passed
       (36.9 ps at TT)
   * - F3
     - The flow's SDC gives the reset ports their shift-mode hold check at
       the mean clock arrival through a reference pin, and OpenSTA moves
       the setup start there too. Under the functional bound of 1000 ps,
       which ignores clock latency, the core reset's wire then had about
       90 ps instead of 570, and hold and setup conflicted on its
       synchronizer's first stage (run 12: hold +9.1 ps and setup -52.7 ps
       with three delay buffers).
     - medium
     - Once the tree is built, the flow counts the core reset's outside
       delay as 100 ps from the mean arrival, which starts no earlier than
       the functional 400 ps from the edge wherever the mean lies 300 ps or
       more after the edge.
     - run 12's global routing database re-timed: setup +275.1 ps and hold
       +19.3 ps on that path; run 13: the sign-off run's slack check passed
       in shift at SS, TT and FF (run 10: -45.9 ps at SS on the two reset
       synchronizers), and the flow's own timing of the final layout gave
       the core reset +281.9 ps of setup; run 15 (the release run): the
       slack check passed in both modes at every corner
   * - F4
     - The timing ECO's routing changes wires that it should keep. Run 13's
       ECO showed the router only the nets in windows 5 um around its six
       changed nets, with every other wire set aside: the router re-routed
       nets that it was shown across wires that it was not, and sign-off
       found 8 LVS shorts and 61 routing violations. Routing the whole
       block instead made the router go over every region again (1,195
       violations at 30% of its first pass after 35 minutes, and a
       ``DRT-1231`` stop on a pin of a net that the ECO had not touched).
     - high
     - The ECO routes in a session of its own, with every other routed net
       held as special wires of its own shapes (read from a DEF of the
       block), so that the router sees the whole block and moves nothing
       else; access points come from a pin access pass over the whole
       block before the nets are held (``flow/eco_route.tcl``,
       ``flow/hold_nets.tcl``). The run fails if a held net comes back
       with another wire length, if the router leaves a violation or a
       net to route without a wire, or on an antenna violation.
     - run 14 on run 13's routed database: 6 nets routed with 77,416
       held, 0 violations, every held wire back with its length, ECO
       stage about 15 minutes; its sign-off run passed routing (0 shorts,
       0 rule violations) and LVS (0 shorts, 0 opens); ``make
       check-hold-nets`` on its final database found every compared
       segment and via among the held shapes, and ``make test-hold-nets``
       saw both bad DEFs fail; run 15 (the release run, from a clean
       checkout): the same 6 nets routed with 77,416 held and 0
       violations, routed database equal to run 14's byte for byte,
       routing and LVS passed, and both checks passed again
   * - F5
     - The ECO repairs hold on an estimate of its new wires and stops
       there. In run 18 its buffer in the middle of a 68 um shift path took
       load off the launching flop and sharpened the slew at the scan
       input, and the path went from -6.8 ps to -7.4 ps at FF once routed,
       where the estimate had given +0.1 ps.
     - high
     - The ECO repairs in rounds (``flow/eco_rounds.sh``): each round
       starts from the extraction of the routing before, and the rounds
       end at the first extraction with nothing to repair, after at most
       three repairs.
     - run 20 on run 18's routed database: round 1 added 27 buffers,
       round 2 found the one path at -7.4 ps and added one buffer, round 3
       found setup +1.6 ps at SS and hold +0.1 ps at FF, nothing to
       repair; its sign-off run passed the slack check in both modes at
       every corner; runs 21 and 22 (22 the release run): round 1 swapped
       20 cells to SLVT, round 2 confirmed setup +10.3 ps at SS and hold
       +1.3 ps at FF on a new extraction, and the sign-off run gave the
       same figures
   * - F6
     - A net can come out of the router over its slew limit that the
       global route's estimate, with the 20% slew margin, kept under it,
       and no stage after the router looked at slew. Run 18's router left
       a 73 um scan hop from an SDFHx1 at 322.7 ps at SS against 320 ps.
     - high
     - The ECO counts pins over their slew or capacitance limit on the
       extracted wires as a violation, and gives each such net a BUFx4
       beside its driver for its loads more than 10 um away.
       repair_design, tried first, found the pin and changed nothing.
     - run 20's sign-off run (electrical failed on that pin); a scratch
       session of the ECO up to that step: one buffer, 24.9 ps at the pin
       on the estimate; in runs 21 and 22 (22 the release run) the count
       found 0 pins over either limit on the router's wires, so no slew
       buffer has yet been placed in a whole run
   * - F7
     - The ECO's router holds special wires to its spacing rules but not
       to the corner spacing rule. In run 20 a net of a new hold buffer
       came within the M3 corner spacing of a held net, which the
       sign-off run's routing check found and the router's count of 0 did
       not.
     - high
     - After each routing attempt the router's own checker goes over a
       window 1 um around every routed net's guides, with all nets plain
       again, in a session of its own (``flow/eco_check.tcl``). A held
       net that shares a marker with a routed net becomes a plain net,
       with its wire, in another attempt, up to three, each in a new
       session.
     - run 20's first-round routing: the checker found that pair and no
       other (2 markers on 54 nets); in the router's own session it found
       nothing, and a second routing in one session stopped with
       ``DRT-0053``; the second attempt routed 55 nets, the checker then
       found nothing, and the pair was gone (with the held net ripped up
       instead, the checker found another one beside it); in runs 21 to
       23 the ECO routed nothing, so the checker did not run there
   * - F8
     - The shift constraints held ``scan_en`` at 1 at its port, which also
       drives the SE pin of every clock gate, and OpenSTA disables a
       gate's CLK to GCLK arc when SE is a constant 1. In the shift mode
       only the registers outside the gates were clocked, and CI's
       constraint check on the shift SDC did not count unconstrained
       endpoints.
     - high
     - The shift SDC holds SE at 1 on the scan flops' own SE pins, and
       ``scan_en`` gets an input delay on both clocks. ``make ci-place``
       counts unconstrained endpoints in the shift mode as in func.
     - run 23's placed database: 14,118 unconstrained endpoints under the
       old shift SDC (the check fails) and none under the new one; run
       23's sign-off run: shift hold +12.7, +9.7 and +1.3 ps at SS, TT and
       FF with every scan flop clocked
