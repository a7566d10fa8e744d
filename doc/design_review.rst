CHAMOLI-PMU design review
=========================

The plan was reviewed before design work by working concrete cases through
it, and reviewed again after its first fixes. Each row below records a fault
that a review showed, with its failing case, its severity, the fix or the
reason for none, and the test or run that covers it. DR rows come from the
first review and SR rows from the second.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Three tiles queued back to back as AND, OR and AND-NOT, with one
       operator register. Software that writes OR while queueing the second
       tile turns the first into a union of up to 3,840 entries, with no error.
     - serious
     - A four-deep queue of tile descriptors (operator and both lengths) on
       ``core_clk``, written through the register port and popped when the
       tile starts. A tile waits for its descriptor.
     - ``queue`` run, with mixed operators queued ahead and a starved queue
   * - DR-2
     - Two full lists with A dense in the first and third quarters put 384 A
       and 607 B postings in lane 1. With each list in its own banks, both
       lists wrote one bank for 24 cycles twice, and the tile took 1,060 to
       1,064 cycles against 1,050.
     - serious
     - Both lists striped over all four banks (A word j in bank j mod 4, B in
       bank (j + 2) mod 4), a one-cycle hold of list B on a bank clash,
       two-word prefetch, and a merge
       start per lane. The largest lane is budgeted at 992/width + 20 cycles,
       about 640 cycles a tile.
     - ``lopsided`` run, its cycles printed beside the even case of the
       ``intersect`` run
   * - DR-3
     - Macro pins all lie on M4 along one side edge, and a macro on the north
       edge could not face the logic. Three columns in a 99 x 172 um lane left
       15.8 um for all the logic, and with macros counted the lane started at
       75% utilization.
     - serious
     - Utilization defined as cell area over the core less macros and halos.
       Macros in west and east columns facing a centre strip, the lane height
       set by the 177.6 um columns, and sizes derived again after the first
       synthesis.
     - floorplan check in CI (utilization, macro orientation, keep-outs) and
       the placed lane's picture
   * - DR-4
     - Test trunks matched to ±100 ps give a 2.2 ns mean offset, 2.3 ns flop
       to flop with in-group skew, and up to 300 ps between groups in capture.
       Group 0 spans the ``core_clk`` and ``reg_clk`` trees, which one mux per
       group cannot serve.
     - serious
     - Six clock muxes. Group skew at most 50 ps and each group's mean within
       ±25 ps of its slot at both corners, which gives offsets of
       2.0 ± 0.1 ns and capture groups within 100 ps.
     - ``make clock-report`` and ``make flat-timing`` on the routed design,
       both corners
   * - DR-5
     - A lane that passes alone with 90 ps of skew inside it, plus 20 ps
       between lane pins, gives 110 ps over the ``core_clk`` domain, and only
       a flat view shows it.
     - serious
     - 50 ps inside a lane and ±25 ps between the lanes' mean arrivals and the
       top's flops.
     - ``make flat-timing`` and ``make clock-report`` on the routed design,
       domain skew at both corners
   * - DR-6
     - ``core_rst_n`` falls between two edges, and a synchronous two-stage
       synchronizer resets ``tready`` and ``tvalid`` only at the third edge.
       Up to three beats per input are taken and lost after reset asserts, and
       a stopped clock never enters reset.
     - serious
     - Synchronizers that assert at once, built from the kit's
       asynchronous-clear flops and kept out of the chains, and that force
       ``tready``, ``tvalid`` and ``reg_ack`` low at once. Minimum reset
       lengths stated in the interface.
     - ``reset`` run: each reset alone in mid-traffic, both resets at their
       minimum lengths at power-on and from a running state, resets stepped
       over every cycle of a register transfer, and an access in the first
       cycle after each reset
   * - DR-7
     - After a capture at time C on phase 0, each group's mux is switched back
       to its own phase. A switch in [C + 4, C + 10) ns gives some group an
       extra edge, and in (C, C + 4) ns groups 2 to 4 shift before group 0, so
       a chain crossing into group 0 loses its captured bit.
     - serious
     - Group clocks are ``test_clk`` pulses gated per slot by enables retimed
       on ``test_clk``. ``scan_en`` takes effect only at frame boundaries, and
       the first frame after a capture starts with group 0.
     - ``make shift-sim``, the staggered shift simulation of the final
       netlists (load, capture and unload through all chains, at zero delay
       and with SDF at SS and FF)
   * - DR-8
     - Back-to-back union tiles ran load with drain, then drain alone, then
       merge alone. No cycle had all three, and sign-off's power fell below the
       basis that the IR limit states.
     - moderate
     - Per-lane pipelining (DR-2) overlaps the three. The IR workload's power
       window covers only the steady state, with each SRAM at its accessed
       figure.
     - ``workload`` run's window markers, and ``make ir`` at 1.25 times
   * - DR-9
     - Result word w at address w of bank w mod 2 gives one valid word per
       paired read, two entries a cycle and 960 cycles for 1,920 results, and
       wraps past row 255 on an OR lane of 991 results.
     - moderate
     - Result word w at row w/2 of bank w mod 2.
     - ``workload`` run (union with a lane near 992 results, drain at four
       entries a cycle)
   * - DR-10
     - With N = nA + nB of 3 or less, a rank t_k can reach N (for N = 2 the
       ranks are 1, 1 and 2), the last read runs past both skip tables and
       D1 < D2 < D3 fails.
     - moderate
     - D_k beyond all doc IDs where t_k is N or more. Equal boundaries are
       allowed, and an entry goes to lane j, where j counts the boundaries at
       or below it.
     - ``short`` run (N = 0 to 4, empty lists, lengths 1, 31, 32 and 33)
   * - DR-11
     - A missing ``tlast`` on list A runs tile N+1 into tile N, sends about
       2,400 postings to lane 3 and wraps its store, with nothing in status.
     - moderate
     - Framing checked against the descriptor's lengths, and the tile ended
       and flagged by ``m_axis_tuser`` on its last beat (extended by SR-1).
       Lane writes stop where the lists meet and flag an overflow.
     - ``framing`` run, each error followed by a good tile
   * - DR-12
     - Choosing width 4 to reach 24,000 cells per lane was argued to be logic
       added to reach a size.
     - not accepted
     - None. MERGE_WIDTH is a sizing parameter within its accepted range, and
       the requirements set it to come nearest the planned size. Width 1
       misses the throughput, and the striping gives width 4 its read
       bandwidth.
     - first synthesis record in ``runs/``, with the cell count of each width
       tried and the choice
   * - SR-1
     - A missing ``tlast`` on A's tile 5, under the rule of dropping data up
       to the next ``tlast``, swallows A's tile 6. Every later descriptor then
       pairs A's tile n+1 with B's tile n, with no flag, and an early
       ``tlast`` shifts them the other way.
     - serious
     - After a framing error the tile is finished with its flag, then the
       block halts and discards all beats on both inputs until software
       writes CLEAR and restarts both streams at a tile boundary.
     - ``framing`` run
   * - SR-2
     - The scan ports run on 10 ns group clocks divided from ``test_clk`` with
       no phase output, and the mod-5 counter has no stated reset, so a frame
       can start on any of five ``test_clk`` edges. The counter would also
       sit in a chain.
     - serious
     - A ``test_frame`` output, 1 in slot 0. The counter is held at slot 0
       while ``test_mode`` is 0, and the flops of ``test_clkgen`` are kept out
       of the chains.
     - ``testmode`` run and the staggered shift simulation
   * - SR-3
     - The stream format of an empty list and of an empty result is not
       defined, and the hub and the block can disagree and lose tile
       alignment.
     - moderate
     - An empty list is one beat with no entries (``tkeep`` 0), ``tuser`` 0
       and ``tlast``. An empty result is one such beat whose ``tuser`` carries
       the tile's error flag.
     - ``short`` run
