CHAMOLI-PMU integration notes
=============================

CHAMOLI-PMU is delivered as one hard block, ``chamoli_pmu``, of 498.96 x
249.48 um in ASAP7 (``runs/rtl_freeze.rst``). It holds the top's own logic in
a band along the south edge and four placements of the hardened partition
``merge_lane`` (``u_lane0`` to ``u_lane3``, 114.588 x 180.63 um each) in a
row above it, with 26 SRAM macros in all. Ports, registers and behaviour are
specified in *CHAMOLI-PMU interface*, and the sizes, clocking and budgets
behind them are derived in *CHAMOLI-PMU plan*. These notes give what the chip
needs to place, connect, time, power and test the block.

The block is not signed off yet. The section *Sign-off status* at the end
says what is closed and what is open, and every figure here names the run
record in ``runs/`` that made it.

Pins
----

Every signal pin is on the south or the west edge, and the north and east
edges have none. The pin script reads the memory hub's order from
``flow/chamoli_pmu/hub_pins.txt``, one port a line, and places each bus in
ascending bit order at a pitch of four tracks (0.192 um). The south pins are
M5 and the west pins M4, each 0.24 um long from the die edge. The spans below
are from the abstract LEF of the routed top (``runs/top_route_first.rst``).

South edge, west to east:

=======================  =====  =========  ====================
ports                    pins   direction  x (um)
=======================  =====  =========  ====================
``s_axis_a_tdata``       256    in         165.276 to 214.236
``s_axis_a_tkeep``       32     in         214.428 to 220.380
``s_axis_a_tuser``,      4      in, out    220.572 to 221.148
``tlast``, ``tvalid``,
``tready``
``m_axis_tdata``         256    out        221.340 to 270.300
``m_axis_tkeep``         32     out        270.492 to 276.444
``m_axis_tuser``,        4      out, in    276.636 to 277.212
``tlast``, ``tvalid``,
``tready``
``core_clk``             1      in         277.404
``core_rst_n``           1      in         277.596
``s_axis_b_tdata``       256    in         277.788 to 326.748
``s_axis_b_tkeep``       32     in         326.940 to 332.892
``s_axis_b_tuser``,      4      in, out    333.084 to 333.660
``tlast``, ``tvalid``,
``tready``
=======================  =====  =========  ====================

West edge, south to north:

=====================================  =====  =========  ==================
ports                                  pins   direction  y (um)
=====================================  =====  =========  ==================
``reg_clk``, ``reg_rst_n``,            4      in         12.012 to 12.588
``reg_req``, ``reg_we``
``reg_addr``                           8      in         12.780 to 14.124
``reg_wdata``                          32     in         14.316 to 20.268
``reg_ack``                            1      out        20.460
``reg_rdata``                          32     out        20.652 to 26.604
``test_clk``, ``test_mode``,           3      in         26.796 to 27.180
``scan_en``
``scan_in``                            66     in         27.372 to 39.852
``scan_out``                           66     out        40.044 to 52.524
``test_frame``                         1      out        52.716
=====================================  =====  =========  ==================

That is 878 pins on the south edge and 213 on the west edge. Within each
stream the order is ``tdata``, ``tkeep``, ``tuser``, ``tlast``, ``tvalid``,
``tready``. The supply pins are the block's M9 straps (see *Power*).

Clocks, resets and modes
------------------------

==============  ========  ==============================================================
pin             clock     notes
==============  ========  ==============================================================
``core_clk``    1.0 GHz   mission clock, enters at the south centre
``reg_clk``     200 MHz   asynchronous to ``core_clk``
``test_clk``    500 MHz   scan only, and may be stopped in mission mode
``core_rst_n``            asynchronous, low for at least 16 ``core_clk`` cycles
``reg_rst_n``             asynchronous, low for at least 4 ``reg_clk`` cycles
``test_mode``             static, 0 in mission mode and 1 throughout scan test
==============  ========  ==============================================================

Both clocks must run during either reset, and at power-up both resets must be
low together. Either domain can then be reset alone. The block synchronizes
each release itself, and its stream and register handshakes drop as soon as a
reset pin falls. ``test_mode`` switches six clock muxes, which are plain
gates, so a change while the clocks run can glitch a clock. Changing it with
both resets low avoids any effect of such a glitch.

=============  =========  ===================================================
mode           condition  clocks seen by the registers
=============  =========  ===================================================
``func``       test_mode  ``core_clk`` and ``reg_clk``
               = 0
``shift``      test_mode  one ``test_clk`` pulse per 10 ns frame for each
               = 1,       scan group, group k in slot k
               scan_en
               = 1
``capture``    test_mode  one pulse per frame for every group, all in slot 0
               = 1,
               scan_en
               = 0
=============  =========  ===================================================

Group 0 is the top's own registers of both domains, and group k + 1 is lane
k. ``core_clk`` and ``reg_clk`` are not used while ``test_mode`` is 1.

Port timing budgets
-------------------

The per-mode SDC files of the hand-off (``sdc/func.sdc``, ``sdc/shift.sdc``,
``sdc/capture.sdc``) hold these budgets, and the chip's constraints must give
the block at least as much. Every delay counts from the clock edge at the
domain's register nearest the domain's mean clock arrival, so the chip's tree
has to deliver the block's clock pins early by the block's own insertion
delay, as for any hard macro. The SDCs assume a ``BUFx2`` driving each input and 5 fF
on each output.

Mission mode (``func.sdc``):

================================================  =========  =====================  ====================
ports                                             clock      input delay, max/min   output delay,
                                                                                    max/min
================================================  =========  =====================  ====================
stream inputs (``s_axis_*`` data, ``tvalid``,     core_clk   400 ps / 0
``m_axis_tready``)
stream outputs (``s_axis_*_tready``, ``m_axis``   core_clk                          450 ps / 0
data, ``tvalid``)
``reg_req``, ``reg_we``, ``reg_addr``,            reg_clk    2.0 ns / 0
``reg_wdata``
``reg_ack``, ``reg_rdata``                        reg_clk                           2.0 ns / 0
``test_frame``                                    test_clk                          1.0 ns / 0
``scan_out`` (read by nothing in this mode)       core_clk                          100 ps / 0
================================================  =========  =====================  ====================

Setup uncertainty is 30 ps on ``core_clk``, 150 ps on ``reg_clk`` and 300 ps
on the test clocks, and hold uncertainty is 8 ps. The reset pins have no
clock. The assertion of ``core_rst_n`` must reach the block's synchronizers
and handshake gates within 1.0 ns, and that of ``reg_rst_n`` within 5.0 ns.
Each reset also takes ``reg_ack`` and ``reg_rdata`` low within 5.0 ns less
their 2.0 ns output budget.
Their release is retimed inside, so no hold is checked at either pin.

Scan test (``shift.sdc`` and ``capture.sdc``). Here each port is timed
against its own group's pulse:

================================================  ==================  =====================  ====================
ports                                             clock               input delay, max/min   output delay,
                                                                                             max/min
================================================  ==================  =====================  ====================
``scan_in[k]``                                    its group's clock   4.0 ns / 1.0 ns
``scan_out[k]``                                   its group's clock                          4.0 ns / 0
functional inputs (resets too, in capture)        group 0             4.0 ns / 1.0 ns
functional outputs                                group 0                                    4.0 ns / 0
``test_frame``                                    test_clk                                   1.0 ns / 0
``scan_en`` (capture)                             test_clk            500 ps / 500 ps
================================================  ==================  =====================  ====================

``scan_en`` is held at 1 in shift and at 0 in mission mode, so only capture
mode times its change. The tester changes it 0.5 ns after the rising
``test_clk`` edge of slot 4, and capture mode takes that 500 ps as its input
delay, minimum and maximum. From the pin the change must reach the frame and
gate enable registers of ``test_clkgen`` by the falling edge 0.5 ns later,
and every scan flop, clock gate and SRAM guard before the first pulse of the
next frame. The chip's route from the tester pad must therefore give
``scan_en`` the same delay as ``test_clk``, so that the change still arrives
500 ps after the edge.

Scan test
---------

Scan test runs with ``test_mode`` at 1 throughout. A ring counter on
``test_clk`` divides time into 10 ns frames of five 2 ns slots, and
``test_frame`` is 1 in slot 0 (and always while ``test_mode`` is 0). Each
group gets one 1 ns pulse a frame from its own clock gate.

========  =========  ==============================  ==============================
slot      time (ns)  pulse in shift                  pulse in capture
========  =========  ==============================  ==============================
0         0 to 2     group 0 (top), 0 to 1 ns        every group, 0 to 1 ns
1         2 to 4     group 1 (``u_lane0``)           none
2         4 to 6     group 2 (``u_lane1``)           none
3         6 to 8     group 3 (``u_lane2``)           none
4         8 to 10    group 4 (``u_lane3``)           none
========  =========  ==============================  ==============================

A tester runs the block as follows.

1. With ``test_mode`` at 0 and both resets low, run ``test_clk`` for at
   least one cycle, which puts the ring in slot 0.
2. Raise ``test_mode`` just after a rising ``test_clk`` edge. That edge
   opens frame 0, which gives no pulses, and ``test_frame`` marks slot 0 of
   every frame from then on. Release both resets, which now act directly on
   the logic.
3. Set ``scan_en`` for the next frame in slot 4, half a nanosecond after
   the rising edge that gives group 4 its pulse (8.5 ns into the frame), as
   the shift simulation does. The ring samples it on the falling edge at
   9 ns, and the value holds for the whole next frame, so a change never
   adds or drops a pulse and the first frame after a capture starts with
   group 0. Hold both resets high through shift frames.
4. Drive each chain's ``scan_in`` between 1 ns and 4 ns after its group's
   pulse rises, and strobe its ``scan_out`` in the last 4 ns before the
   group's next pulse. A chain moves one bit a frame.
5. For a capture, set ``scan_en`` to 0 for one frame. Every group then runs
   one functional cycle on the slot 0 pulse, and the functional inputs are
   driven and strobed as group 0's scan ports.

There are 66 chains (``runs/place_second.rst``). ``scan_in[0]`` to
``scan_in[21]`` are group 0, with 456 or 457 flops each, and bits 22 + 11k to
32 + 11k are the eleven chains of lane k, with 453 or 454 flops each. No chain crosses a group, so there are no
lockup latches. A load of the longest chain takes 457 frames, 4.57 us. The
ASAP7 scan flop has only an inverting output, so every flop of a chain
inverts the bit that passes it. The flow lists each chain's length, first
and last flop in ``build/LEVEL/reports/scan_chains.txt``, and the order of a
chain follows its ``SI`` pins in the final netlist.

Power
-----

The block is fed from bumps in a checkerboard of VDD and VSS at a 50 um pitch
over its whole outline, the first half a pitch in from the south-west corner,
VDD where the bump's column and row numbers add up to an even number. On this
die that is 50 sites, 25 of each net (``runs/ir_second.rst``). Each bump lands
on the M9 strap of its own net that runs under it. The supply pins are the
block's vertical M9 straps, 2 um wide in VDD and VSS pairs every 12.5 um,
with a pair on each bump line, over an M8 mesh of the same pitch
(``runs/top_route_first.rst``). Below the mesh the top has M7 straps every
5.4 um over the whole die, which feed the lanes' M6 supply pins and the
band's M5 and M6 straps.

Static drop of the two levels adds, and the specification's 3% of each rail
is shared between them.

=======  =====================  =======================
level    share at the workload  share at 1.25 times it
=======  =====================  =======================
lane     0.6%                   0.75%
top      1.8%                   2.25%
both     2.4%                   3.0%
=======  =====================  =======================

The workload is back-to-back union tiles in steady state, where load, merge
and drain run at once in different lanes, with every list and result SRAM
at 5 mW and each skip SRAM at 2 mW. Sign-off checks each level's share at
that power, and ``make ir`` checks both levels added at 1.25 times it and in
scan shift, where half of every chain's flops toggle each shift cycle and
the SRAMs idle at 0.2 mW.

In the build of ``top_eco_second`` both sums were inside the limit
(``runs/top_eco_second.rst``, static drop at TT, 0.7 V), as they are in
that of ``route_thirteenth`` (1.689% VDD and 1.857% VSS functional,
0.265% and 0.265% in shift, ``runs/route_thirteenth.rst``). The table is
top_eco_second's, whose record gives the split by level. The block drew
180.6 mW in the functional window there, 124 mW of it in the SRAMs, and
23.0 mW in shift.

=========  ====  =========  =========  ======
workload   rail  lane       top        sum
=========  ====  =========  =========  ======
func       VDD   0.299%     1.345%     1.644%
func       VSS   0.324%     1.370%     1.694%
shift      VDD   0.036%     0.235%     0.271%
shift      VSS   0.037%     0.186%     0.223%
=========  ====  =========  =========  ======

At the top, each lane is drawn as tiles of its M6 strap grid, each with
the power that the lane's own run finds under it, because the grid solver
draws a macro's current at one point of each of its supply pin shapes. The
sign-off command draws each lane's current on the lane's centre line, and
reads 2.27% on VDD against the top's 1.8% (``runs/route_twelfth.rst``).
That row stays open as a tool limitation, and the tiled figure above stands
in for it.

Hand-off views
--------------

``make views`` builds both levels to GDS and views, then collects the
hand-off files of each level in ``build/handoff/LEVEL/``. They come from the
routed databases that ``make all`` built last.

==========  =================================================  ==================================================
view        files                                              notes
==========  =================================================  ==================================================
GDS         ``6_final.gds``                                    the top's GDS holds the lanes' layout
abstract    ``LEVEL.lef``                                      outline, signal and supply pins, obstructions
LEF
Liberty     ``LEVEL_slow.lib``, ``LEVEL_typical.lib``,         SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
            ``LEVEL_fast.lib``
netlist     ``6_final.v``                                      final netlist with the scan chains, no fill cells
SPEF        ``6_final.spef``                                   extracted with the kit's rules and via resistance,
                                                               one corner
SDC         ``sdc/func.sdc``, ``sdc/shift.sdc``,               every mode of the level
            ``sdc/capture.sdc``
==========  =================================================  ==================================================

The IR maps and the shift simulation logs are not among these files. ``make
ir`` writes a map of the worst rail of each workload and level to
``build/own/ir/maps/``, with its figures in ``build/own/ir/ir_summary.txt``,
and ``make shift-sim`` writes the log of each level to
``build/handoff/shift_sim/``.

What the views model
--------------------

The abstract LEF of the top gives the outline, every signal pin and the M9
supply pins, and blocks M1 to M9 over the whole block, so nothing of the chip
may route across it. The lane's LEF, which only the top itself reads, has
its supply pins on M6 and blocks M1 to M6. The GDS holds every standard cell and wire, but the 26 SRAM cells
in it are empty, because the kit ships the ``fakeram`` macros as LEF and
Liberty only. Their layout has to be merged in by whoever supplies the real
memories.

The Liberty views are timing models of the boundary, written from the routed
database and its parasitics under the flow's constraints. These are the
mission-mode constraints with ``scan_en`` and ``scan_in`` free, so the views
hold the stream, register and reset arcs on ``core_clk`` and ``reg_clk``,
the scan ports' arcs against ``core_clk``, and each clock pin's insertion
delay as a clock-tree-path arc. They leave out the following.

* Scan test timing. The staggered group clocks exist only in
  ``shift.sdc`` and ``capture.sdc``, and the views' scan arcs against
  ``core_clk`` do not describe them. Chip-level test timing has to use the
  SDC budgets above.
* Power. The views carry no internal or leakage power, and the IR figures
  above are the only power data handed over.
* Anything inside. Paths between the block's own registers, and between the
  top and the lanes, are closed inside the block.
* Real memories. Every arc through an SRAM rests on the macros' typical-only
  view, derated by 10% late at SS and early at FF, and is an estimate.

The ``core_clk`` pin of the top's SS view carries a min clock-tree-path arc
of 606 ps against a max of 518 ps (views of ``runs/top_route_first.rst``).
A minimum above the maximum points to a fault in the model, so the chip
should not balance its tree on these two arcs until it is explained.

Operation
---------

Software describes each tile through the register port before its data
arrives, and up to four tiles can be described ahead. It writes the operator
and both list lengths to ``TILE_OP``, ``TILE_LEN_A`` and ``TILE_LEN_B`` (only
those that change), writes ``QUEUE_PUSH``, and lets the memory hub send both
lists of the tile in the order of the pushes. The block returns one result
packet per tile, in tile order, on ``m_axis``.

After a framing error the block flags the tile's last result beat with
``m_axis_tuser``, sets ``HALTED`` and discards every input beat. To recover,
stop the memory hub on both streams, write CLEAR (``CONTROL`` bit 0), clear
``FRAME_A`` and ``FRAME_B`` in ``STATUS``, push the descriptors again
starting with the flagged tile, and restart both streams at the start of
that tile. The hub must stop before CLEAR, because a beat that arrives after
it is taken as the first beat of a new tile.

Sign-off status
---------------

The lane is signed off; the top is not. The lane of run
``route_fifteenth`` (``runs/route_fifteenth.rst``, built from an empty
folder at commit 720078d, whose lane scripts are those of run
``route_fourteenth``) ends ``SIGNOFF PASS``. The last
finished top is that of run ``route_thirteenth``
(``runs/route_thirteenth.rst``, commit 21ff1a4), built and signed on the
lane of run ``route_eleventh`` (commit 398bd22), a lane with another clock
tree: it ends ``SIGNOFF FAIL`` on its power and timing record, which the
record run of that build wrote only after the sign-off had compared it,
with setup, port skew, clock-pin slew and IR open under their pending
rows. No top has yet been finished here on that lane with the current top
scripts (route_fifteenth's top was routed and in its ECO stage when its
record was written), so the two levels' hand-off views of ``make views``
on one build folder are not yet signed off together. A sign-off of commit
411a706 built from an empty folder elsewhere read hold at FF in every mode
-2.9 ps at ``u_skip_store.u_sram_a.u_macro/addr_in[3]`` (2 endpoints) and
power 256.01 mW against the 261.24 mW of route_thirteenth's record; the
ECO stage has since ended with hold passes that time hold again on each
routed result, which no finished top has run yet. On route_fifteenth's
routed top, before the ECO stage, that pin reads +8.13 ps at FF in func.

=======================================  ========  ======================================================  ==============
item                                     state     figure                                                  record
=======================================  ========  ======================================================  ==============
lane sign-off                            closed    ``SIGNOFF PASS``, 29 checks; clock-pin slew 58.0 ps     route_fifteenth
                                                   at TT
lane setup and hold, every mode          closed    +8.4 ps setup, +2.3 ps hold                             route_fifteenth
lane LVS, DRC and IR                     closed    no router marker, IR 0.343% VDD, 0.348% VSS             route_fifteenth
shift simulation, lane                   closed    every chain passes at zero delay, SS and FF             route_fifteenth
shift simulation, top                    closed    every chain passes at zero delay, SS and FF             route_thirteenth
IR, both levels added, own script        closed    1.689% VDD, 1.857% VSS against 3%                       route_thirteenth
top gate-level simulation                closed    every test, test mode included                          route_thirteenth
top hold, every mode                     open      -2.9 ps at FF at an SRAM address pin of                 411a706, built
                                                   ``u_skip_store`` (route_thirteenth: +3.3 ps)            elsewhere
top power record                         open      256.01 mW against the 261.24 mW recorded from           411a706, built
                                                   route_thirteenth                                        elsewhere
top setup                                open      func -9.5 ps at SS into split clock-gate enables;       route_thirteenth
                                                   output -20.2 ps at ``scan_out[63]``
top clock-pin slew                       open      82.7 ps at TT against 60 at 7 pins of one distributor   route_thirteenth
                                                   tap
top port-register skew                   open      76.7 ps at SS against 50 ps,                            route_thirteenth
                                                   ``u_stream_b.spare_valid_reg`` late
top routing, DRC and LVS                 closed    sign-off's routing check, the kit deck and LVS pass     route_thirteenth
reset assertion to the handshakes        closed    488.7 to 508.0 ps against 550 ps at SS                  route_thirteenth
group offsets in test                    closed    1.867 to 2.136 ns against 2.0 +- 0.2 ns                 route_thirteenth
flat timing and clock skew               open      setup -15.7 ps at SS; hold met; ``core_clk`` skew       route_thirteenth
                                                   133.4 ps at SS
clock-tree slew at SS                    open      203.3 ps in the top, 121.7 ps in the lanes, against 60  route_thirteenth
                                                   ps
top IR, sign-off                         open      2.272% VDD, 2.298% VSS against 1.8%; a tool             route_thirteenth
                                                   limitation, with the own script standing in
=======================================  ========  ======================================================  ==============
