Design review
=============

The plan was reviewed before design work began, by reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete
cases through it by hand, recomputed its budgets and reported only faults that
they could show. A second review of the same kind found four more cases (S1 to
S4). The overlapped step schedule of the eigen engine (A1) and the reset
distribution (A2) changed the plan after these reviews and were worked
through in the same way. Each row gives the failing case, its severity, the fix that the plan or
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
     - LANES is chosen only among 2 and 3, the values that meet 4,096.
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
