Top clock trials on the first lane views
========================================

These trials ran the top's place, clock and global-route stages in a scratch
build on the lane views of ``signoff_lane_second`` (the floorplan of
``top_route_first``), to judge the clock changes before the lanes were built
again. Figures are at SS with the flow SDC, from the stages' own reports.
None of these databases is in the flow's build.

Group 0 in test mode
--------------------

``top_route_first`` had group 0's reg_clk flops about 360 ps after its
core_clk flops in shift and capture. Its clock report shows why::

    u_test_clkgen.u_group_gate0.u_icg   (275.4, 3.2) um
    u_test_clkgen.u_clk_mux_core.u_mux  (239.8, 32.9) um
    u_test_clkgen.u_clk_mux_reg.u_mux   (13.8, 21.3) um

The clock script had put both muxes beside the gate. Both were still there
after the stage's first detailed placement (0.4 um at most) and had moved by
``4_cts.odb``, with no detailed placement moving anything more than 5 um, so
a later step of the clock stage moved them. The net from the gate to the reg
mux then ran 262 um as a signal net through eight repair buffers. Behind the
muxes the two trees were equal (0.407 and 0.408 ns in the shift simulation's
SDF), so the whole offset sat in front of the muxes. The shift simulation's
failures (241 bits of chain 0, and 59 bits of lane 0's chains 22 to 25 that
load from chain 0's taps) all come from the four places where chain 0 crosses
from the core branch to the reg branch.

The clock stage now fixes the five group gates and six muxes in place while
the trees are built and balanced, with group 0's gate between its two muxes.
Held as dont_touch through the repairs as well, the gates' enables could not
be buffered and global route stopped on ``RSZ-3006``
(``u_test_clkgen.u_group_gate3.u_icg/ENA``), so they are released after the
balance, and the global-route stage moves any mux that is more than 5 um from
its gate back beside it. In the last trial every mux stood 1.5 um from its
gate at global route and none was moved.

Balance by clock gate
---------------------

One trial balanced every clock gate's flops as a group of its own (278
groups), after bringing the five muxes' core_clk inputs to one arrival. At
the clock stage's estimate it held the groups within 20 ps (493 to 513 ps
behind the muxes, lanes 501 to 509 ps), with 342 balance buffers. The stage
then ended at -107.5 ps of setup and -61.9 ps of hold, against +4.6 and
+13.6 ps in ``top_route_first``: the buffers before the core mux's input
stood beside the tree's driver and left a 90 um wire to the mux on a BUFx2
(145 ps of slew), and the hold repair stopped on stream inputs whose flops
now sat later than the ports' reference (``s_axis_a_tvalid`` to
``u_tile_control.open_a_reg``, -61.9 ps). We went back to one group a clock
and left the port registers' arrival open. The balance procedure keeps two
changes from the trial: its buffers are made by database edits (the
resizer's ``insert_buffer`` took 1.5 s a call) and every branch tries each
buffer size on one shared estimate.

Fitted parasitics
-----------------

``rc_fit`` fitted the clock wire RC and the layer capacitances to
``top_route_first``'s extraction. The last trial used both.

==============================  =========  =========  ==========  ============
trial stage                     WNS (ps)   hold (ps)  cells       hold buffers
==============================  =========  =========  ==========  ============
top_route_first, clock          +4.6       +13.6      \-          3.46%
top_route_first, global route   -42.1      -3.1       \-          3.96%
by gate, clock                  -107.5     -61.9      41,260      4.76%
by clock, dont_touch, clock     -49.7      -48.4      40,796      4.54%
by clock, fitted RC, clock      -35.0      -46.9      40,822      \-
same, global route              -70.7      -0.3       41,419      4.84%
==============================  =========  =========  ==========  ============

The global route of the last trial reads -70.7 ps on the fitted
capacitances, where ``top_route_first`` read -42.1 ps on the kit's and then
-72.2 ps once extracted, so the repairs now see what the extraction will
see. They still leave lane outputs into the drain's tap gates
(``u_lane0`` to ``u_drain.g_tap[0].u_tap.u_main_gate.u_icg_split6``,
-69.8 ps) and ``s_axis_b_tvalid`` into ``u_tile_control.u_framing_a``
(-63.0 ps). The clock stage's own figures are worse than in
``top_route_first`` (-35.0 against +4.6 ps) and we have not traced why
beyond the worst paths above.

On the fifth lane's views
-------------------------

The top then ran again through global route in the
flow's own build (``make top-global-route THREADS=4``, commit 96ec879), on
the views of ``route_fifth``. Every clock mux stood 1.5 um from its gate.

==============  ========  =========  ==========
stage           WNS (ps)  hold (ps)  cells
==============  ========  =========  ==========
placement       -159.6    +21.5      35,891
clock tree      -30.4     -15.3      40,553
global route    -51.3     -61.7      41,089
==============  ========  =========  ==========

Setup at global route misses on lane outputs into the drain's taps
(``u_lane0`` to ``u_drain.g_tap[0].u_tap.u_main_gate.u_icg``, -51.3 ps), and
hold on the skip SRAM b's inputs (``u_splitter.dn_index_b[5]_reg`` to
``u_skip_store.u_sram_b.u_macro``, -61.7 ps) and between the ``doc_b``
registers of ``u_skip_store`` (-44.9 ps). The placement figure is far below
the first top's -39.6 ps, on the fifth lane's wider pin field and new views;
neither it nor the hold misses have been traced, and this
top was not routed in detail.

Not done
--------

No trial was routed in detail or extracted. The port registers are still
clocked early behind their split gates, and the hold repair still reads the
func constraints only: OpenROAD's modes (``read_sdc -mode``) stopped on the
shift SDC with a port delay that OpenSTA can't replace, so repairing hold in
shift and capture inside the flow was not tried further.
