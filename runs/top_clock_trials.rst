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

Tracing the fifth lane's top
----------------------------

Read on that top's ``5_1_grt.odb`` with the global-route estimate, the
lanes sat far behind the top's flops at SS::

    core_clk flops (9,956)   mean 803.9 ps, 722.4 to 904.2
    u_lane0..3/clk           680.3  741.8  730.3  654.6 ps
    lane view insertion      300.7 ps

so each lane's mean came 150 to 240 ps after the top's. The tree builder
had balanced the core_clk trunk to the five clock muxes against the core
mux's register tree, with 24 ``delaybuf`` cells before the lane muxes (about
250 ps), and the group balance then added four buffers behind each lane mux,
since it counts every lane from its own mux. Both paid for the same
difference. The lane outputs into the drain taps (-51.3 ps) were the
visible cost, and the top-to-lane paths had the time.

The SRAM b hold miss came from its clock pin. ``join_nearest_leaf`` had put
the macro's 25 fF clock pin on a register leaf 30 um away, which left 17
flops and the SRAM on one BUFx8 and gave the far flops 267 ps of slew and
87 ps of wire delay. The ``doc_b`` hold misses are the same leaf.

The clock stage now takes the trunk's delay buffers out, brings the five
mux inputs to one arrival (within 12 ps, 6 buffers), and only then balances
the groups behind the muxes. Each skip SRAM gets a leaf buffer of its own
beside its clock pin, on the net above the nearest leaf. The flow SDC also
times the reset assertion to the stream handshakes with the clear arcs on,
and the clock stage gives test_clkgen's scan_en loads a buffer of their own
on the root of the scan_en tree (2 loads), since the flow can't time that
path with test_mode at 0.

These trials ran in a scratch build from the fifth top's ``3_place.odb`` at
6 threads. Two earlier attempts stopped: with the clear arcs on and no
false paths, core_rst_n reached ``reg_rdata`` through the reg_clk domain's
clear pins (-1,880 ps), and a scan_en branch made by database edits in the
global-route hook stopped the resizer on ``EST-0104`` (inconsistent
parasitics), so the branch moved to the clock stage.

=========================  =========  =========  ==========  ===============
trial, stage               WNS (ps)   hold (ps)  TNS (ns)    balance buffers
=========================  =========  =========  ==========  ===============
fifth lane's top, clock    -30.4      -15.3      -1.06       20
same, global route         -51.3      -61.7      -2.03       \-
by clock, clock            -118.7     +13.2      -13.71      26
same, global route         -193.5     -1.8       -4.97       \-
by gate, clock             -104.8     +13.0      -11.87      595
same, global route         -167.6     +0.9       -2.15       \-
=========================  =========  =========  ==========  ===============

In both trials the worst paths at global route are scan_en into lanes 3 and
2 (-193.5 and -172.9 ps by clock, -167.6 and -112.2 ps by gate). The fifth
lane's view asks for scan_en about 1.24 ns before its clock, the tree that
missed the lane's own capture check, and the sixth lane's budget of 870 ps
takes about 370 ps off that. Beside them, by clock left the distributor's
``stage_above`` registers into the tap 3 gate copies at -94.2 ps (the
registers behind a split gate clocked about 90 ps after the mean, the gates
about 100 ps before it) and ``lane_tile_start[3]_reg`` into lane 3 at
-72.9 ps. By gate, with every clock gate's flops as a group of their own
behind the aligned muxes, the worst other paths are ``s_axis_b_tvalid``
into ``u_tile_control`` (-45.7 ps), core_rst_n to ``m_axis_tvalid``
(-45.5 ps, 670 to 687 ps in ``top_route_first``), ``lane_tile_start[3]_reg``
into lane 3 (-40.1 ps) and a tap gate's enable (-32.9 ps). The top is built
by gate from here. In the first by-gate trial the mux inputs were aligned by
buffers beside the trunk's driver and the core mux saw 145 ps of slew; here
the trunk's own buffers are gone and the core mux's input ends at 63.6 ps.

At the by-clock trial's clock stage the top's core_clk flops still spread
from 748.5 to 929.8 ps (5% to 95%: 779.0 to 848.5 ps). The late tail is
ungated flops at lane 3's taps (``lane_rst_n[3]_reg``, ``lane_tile_start[3]_reg``)
on far leaves of the ungated tree, which no group balance moves. It is not
fixed.

Not done
--------

No trial was routed in detail or extracted. The port registers are still
clocked early behind their split gates, and the hold repair still reads the
func constraints only: OpenROAD's modes (``read_sdc -mode``) stopped on the
shift SDC with a port delay that OpenSTA can't replace, so repairing hold in
shift and capture inside the flow was not tried further.
