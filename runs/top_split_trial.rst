Top trial with split clock gates
================================

A trial of the top's clock and global-route stages with the clock gates split
by place (``split_clock_gates`` in ``flow/lib/clock_tree.tcl``, at most 48
flops a gate), on commit 39db46d's flow. It started from ``top_first``'s
placement and the lane views of ``route_second``, in a build folder of its
own, with the top's mission-mode SDC (``func.sdc``) in place of the flow SDC:
those lane views carry the lane's old ``scan_en`` budget, which would have
hidden everything else behind 2 to 5 ns misses on the lanes' ``scan_en``
pins. Its figures are therefore those of mission mode on old lane views, not
of the flow, and are recorded here only for what they decided.

35 gates of 64 to 273 flops became 270 gates (235 copies). The groups came
within 7 ps of each other after 18 balance buffers::

    clock: round 4 group latencies (ps): core_clk 426.2 reg_clk 431.0 lane0 433.0 lane1 423.6 lane2 425.9 lane3 427.1

==============================  ========  ========  =========  ==========  ===========  ============
stage                           WNS (ps)  TNS (ns)  hold (ps)  area (um2)  utilization  hold buffers
==============================  ========  ========  =========  ==========  ===========  ============
tree, before repair             -577.7    -38.6     -129.3     6,368       22.1%        0
clock stage                     +7.0      0         +4.0       6,541       22.7%        2.47%
global route, before repair     -69.7     -5.3      -35.2      6,541       22.7%        2.47%
global route                    -56.5     -1.4      -20.2      6,630       23.0%        2.97%
==============================  ========  ========  =========  ==========  ===========  ============

Before repair the worst paths were still gate enables (-578 ps from
``u_distributor.u_fanout_b.g_tap[3].u_tap.in_ready_reg`` to the eight copies
of ``u_stream_b.u_spare_gate``), now as unbuffered nets to eight gates; the
repairs met them all (+7.0 ps). In ``top_first`` the gate-enable misses had
stayed after the repairs.

At global route, after the repairs and the fresh route that follows them,
the worst paths ran from ``s_axis_b_tvalid`` into the splitter and the tile
control (-56.5 ps), and hold missed at the skip SRAMs' address inputs
(-20.2 ps). The top's setup margin ahead of routing went from 20 to 30 ps
and its hold margin from 6 to 15 ps for the real run.

The trial's detailed route was stopped in its second iteration to free the
cores for the lane: the first iteration took 33 minutes on six threads and
left 20,849 markers.

``runs/chamoli_pmu_split_trial.png`` is the trial's globally routed database
(``scripts/layout_picture.py`` on a DEF written by ``scripts/write_def.tcl``):
it has no detailed wires, so it shows the lanes, the band and the M7 to M9
grid much as the placed picture of ``top_first`` does.
