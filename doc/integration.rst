CHAMOLI-PMU integration notes
=============================

CHAMOLI-PMU is delivered as one hard block, ``chamoli_pmu``, which contains
four placements of the hardened partition ``merge_lane``. Ports, registers and
behaviour are specified in *CHAMOLI-PMU interface*, and the sizes, clocking
and budgets behind them are derived in *CHAMOLI-PMU plan*. These notes cover
what the chip needs to place, connect and test the block.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the last routed
databases and collects them under ``build/handoff/chamoli_pmu/`` and
``build/handoff/merge_lane/``. Each folder holds the files below, named after
its level (``LEVEL``).

=====================  ==================================================  ===============================================
view                   files                                               notes
=====================  ==================================================  ===============================================
GDS                    ``LEVEL.gds``                                       the top's GDS contains the four lanes
LEF                    ``LEVEL.lef``                                       outline, pins and obstructions
Liberty                ``LEVEL_slow.lib``, ``LEVEL_typical.lib``,          one view per corner
                       ``LEVEL_fast.lib``
netlist                ``LEVEL.v``                                         final netlist, scan chains included
SPEF                   ``LEVEL.spef``                                      ASAP7 has one set of extraction rules
SDC                    ``func.sdc``, ``shift.sdc``, ``capture.sdc``        one per mode
IR maps                ``ir/func/``, ``ir/shift/``                         voltage of each supply net, union workload at
                                                                           1.25 times its power and shift
shift simulation log   ``shift_sim.log``                                   staggered load, capture and unload of all chains
scan chains            ``scan_chains.txt``                                 each chain's group, length and flop order
=====================  ==================================================  ===============================================

The views come from the run recorded last in ``runs/``. Whatever that run
left open is listed in ``signoff/pending`` with its figure.

Pins
----

All stream pins are on the south edge, in the memory hub's order from west to
east:

1. ``s_axis_a_*``
2. ``m_axis_*``
3. ``core_clk``, ``core_rst_n``
4. ``s_axis_b_*``

Within each stream the signals run ``tdata``, ``tkeep``, ``tuser``, ``tlast``,
``tvalid``, ``tready``, and each bus is in ascending bit order. That is 292
pins per stream and 878 on the edge. The register port (``reg_*``, 77 pins)
and the test pins (``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``,
``scan_out``, ``test_frame``, 136 pins with 66 chains) are on the west edge.
The north and east edges have no pins. The LEF gives the coordinates.

Clocks and resets
-----------------

==============  =====================  ================================================================
pin             supply                 notes
==============  =====================  ================================================================
``core_clk``    1.0 GHz                mission clock, enters at the south centre
``reg_clk``     200 MHz                asynchronous to ``core_clk``
``test_clk``    500 MHz                scan only, may be stopped in mission mode
``core_rst_n``  low for at least 16    asynchronous, both clocks running
                ``core_clk`` cycles
``reg_rst_n``   low for at least 4     asynchronous, both clocks running
                ``reg_clk`` cycles
``test_mode``   0 in mission mode      static, change it only while both resets are low
==============  =====================  ================================================================

Either domain can be reset alone. The block synchronizes the release of each
reset itself, and the stream and register handshakes are held low from the
moment the pin falls. ``test_mode`` switches the clock muxes, which are plain
gates, so changing it while the clocks run can glitch a clock. Holding both
resets low across the change avoids any effect from such a glitch.

Running a tile
--------------

Software describes each tile through the register port before its data
arrives. Up to four tiles can be described ahead.

1. Write the operator to ``TILE_OP`` and the two list lengths to
   ``TILE_LEN_A`` and ``TILE_LEN_B``. These staging registers keep their
   values, and only the ones that change need writing.
2. Write any value to ``QUEUE_PUSH``. Check first that ``QUEUE_LEVEL`` is
   below 4, or read ``STATUS`` afterwards for ``PUSH_FULL`` and ``BAD_DESC``.
3. Let the memory hub send both lists of the tile, each as its skip table and
   then its postings, in the same tile order as the pushes.

The block returns one result packet per tile, in tile order, on ``m_axis``.
``TILE_COUNT`` counts the packets sent.

Recovery after a framing error
------------------------------

A framing error finishes the tile at once and flags its last result beat with
``m_axis_tuser``. ``STATUS`` shows ``FRAME_A`` or ``FRAME_B`` and ``HALTED``.
From then on the block takes and discards every beat on both inputs and starts
no tile. To recover:

1. Stop the memory hub on both streams.
2. Write 1 to CLEAR (``CONTROL`` bit 0). This empties the tile queue and
   clears ``HALTED``, and each input takes its next beat as the first beat of
   a tile. Write 1 to the ``FRAME_A`` and ``FRAME_B`` bits of ``STATUS`` to
   clear them.
3. Push the descriptors again, starting with the tile that was flagged,
   because the queue was emptied.
4. Restart both streams at the start of that tile.

The hub must be stopped before CLEAR. A beat that arrives after CLEAR is taken
as the start of a new tile, and one sent from the middle of a list would
misalign the two inputs.

Scan
----

Scan testing runs with ``test_mode`` at 1 throughout. A mod-5 counter on
``test_clk`` divides time into 10 ns frames of five 2 ns slots, and
``test_frame`` is 1 in slot 0. Before raising ``test_mode``, run ``test_clk``
for at least one frame with ``test_mode`` at 0, which leaves the counter at
slot 0. The reset pins act directly on the logic while ``test_mode`` is 1.

Each group gets one clock pulse a frame. Group 0 is the top's registers and
group k + 1 is lane k.

=============  ===========  ================================================
``scan_en``    mode         pulses
=============  ===========  ================================================
1              shift        group k in slot k, 2k ns after the frame starts
0              capture      all groups in slot 0
=============  ===========  ================================================

A change of ``scan_en`` takes effect at a frame boundary. Made during slot 0,
which ``test_frame`` marks, it applies from the next frame on. The first shift
frame after a capture starts with group 0. Change a chain's ``scan_in`` after its group's pulse and
hold it until the next one, and read its ``scan_out`` before its group's next
pulse. A chain shifts one bit a frame.

The planned chains are 8 in the top (``scan_in[7:0]``) and 10 per lane
(bits 8 + 10k to 17 + 10k for lane k), each of at most 500 flops. The final
count and lengths come from the flow after synthesis and are given in
``scan_chains.txt``. The ASAP7 scan flop has only an inverting output. Each
flop of a chain therefore inverts the bit passing through it, and patterns
must account for the inversions listed there.

Power
-----

The block is fed from bumps in a checkerboard of VDD and VSS at a 50 um pitch
over its whole outline, onto an M8 and M9 mesh. On the planned die of about
500 x 250 um that is about 50 bump sites, half of each supply. The block's
static drop stays within 3% of each rail at 1.25 times the power of
back-to-back union tiles, and within 3% in shift. The IR maps show where the
drop lies.
