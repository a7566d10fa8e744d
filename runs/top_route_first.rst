First routed top
================

``make all THREADS=11`` (12 from the ECO on) built the top from floorplan to
GDS and views, on the lane views of ``signoff_lane_second`` (flow of commits
64a6f03 to 48eed65). It is the first top with a routed database.

Figures at SS with the flow SDC, from the stage reports in
``build/chamoli_pmu/reports``. The rows from ``routed`` on use parasitics
extracted with the kit's rules, the others estimates.

==================  ========  ========  =========  ==========  ===========  ============
stage               WNS (ps)  TNS (ns)  hold (ps)  area (um2)  utilization  hold buffers
==================  ========  ========  =========  ==========  ===========  ============
placement           -39.6     -1.13     \-         5,933       20.6%        0
clock tree          +4.6      0         +13.6      6,661       23.1%        3.46%
global route        -42.1     -0.85     -3.1       6,753       23.4%        3.96%
routed              -72.2     -1.96     -11.2      6,753       23.4%        3.96%
after the ECO       -31.2     -0.11     -11.2      6,753       23.4%        3.96%
==================  ========  ========  =========  ==========  ===========  ============

The detailed router took 84 minutes at 11 threads and ended clean after
seven iterations (20,478, 2,634, 1,711, 36, 9, 9 and 0 markers). The top
has 40,618 cells of its own and 10,067 flops.

Setup
-----

The ECO's swap search reached -0.9 ps, but five of its changes were size-ups
of input buffers (``input14662`` and four more, BUFx2 to BUFx3), which need
new wires. The stage applies only the 24 threshold-voltage swaps, which give
-31.2 ps. The worst paths are stream inputs into the ``spare`` registers of
``u_stream_a`` and ``u_stream_b``::

    s_axis_b_tdata[239] -> u_stream_b.spare[239]_reg   -31.2 ps
    s_axis_b_tdata[231] -> u_stream_b.spare[231]_reg   -21.5 ps
    s_axis_a_tdata[166] -> u_stream_a.spare[166]_reg   -20.6 ps

Each carries three HB4xp67 hold cells (about 370 ps at SS) after its 400 ps
input budget. Their registers sit behind a split clock gate with a short
subtree: ``u_stream_b.spare[239]_reg`` is clocked at 670 ps at SS, 131 ps
before the tree's mean arrival from which the port budgets count. The flow's
hold repair works at FF, where those cells are short, and the setup cost
shows only at SS. The next top build should bring the port registers'
clocks to the tree's mean, so that the inputs need no hold cells.

The ICG enable paths in ``u_distributor`` that read -42 ps at global route
met after the swaps.

Hold
----

One endpoint misses: ``u_skip_store.u_sram_a.u_macro/addr_in[4]`` by
11.2 ps at FF. The SRAM's clock pin is 108 ps later than the launching
register ``u_splitter.up_index_a[4]_reg``, against a 115 ps data path and
the macro's 50 ps hold time. A threshold-voltage swap can't add that much
(the path's cells are RVT already, but for one LVT buffer), and the ECO
stage has no hold buffering on a routed database yet.

A trial outside the flow tried that buffering on this database. It ran a
fresh global route, the incremental mode, ``repair_hold``, detailed
placement, the end of the incremental mode and ``detailed_route``. The 134
HB cells that it inserted took hold from -11.2 to +15.0 ps against the flow
SDC, with setup unchanged at -31.2 ps. But 319 nets lost their wires, and the
detailed router then worked over the whole die: 1,686 markers after its
first iteration (20 minutes at 10 threads) and 1,236 at 80% of its second,
when it was stopped. A hold ECO at the top needs a smaller edit, or a route
confined to the nets that it touches.

Own scripts on the routed design
--------------------------------

``make flat-timing``, ``make clock-report``, ``make clock-slew``, ``make
cell-report``, ``make ir`` and ``make shift-sim`` on this database and the
lane of ``signoff_lane_second``. Flat timing and the clock report first
stopped on 130 drivers without parasitics, all of them inputs that the design
does not read (and their net in each lane copy); those are now counted apart,
and a driver with loads and no parasitics still stops the run (seen with one
net's section taken out of the top's SPEF).

===============================  =========================================  ======
script                           figure                                     result
===============================  =========================================  ======
flat timing, func SS             setup -55.5 ps (TNS -0.87 ns)              fail
flat timing, func FF             hold -11.2 ps                              fail
flat timing, shift and capture   hold -201.6 ps SS, -103.1 ps FF            fail
clock report, func SS            core_clk skew 154.8 ps (lanes 42.8 ps)     fail
clock report, shift SS           group 0 skew 191.9 ps, offset 0 to 1       fail
                                 1.654 to 1.889 ns
clock report, capture FF         capture arrivals 202.9 ps                  fail
clock report, func/shift FF      skew 67.5 ps, offsets 1.83 to 2.05 ns      pass
clock slew                       no clock-path slew limit in the SDCs       pass
cell report                      SLVT 0.1%, hold buffers 6.95%              pass
IR, func at 1.25 times           2.82% VDD, 2.90% VSS (lane + top)          pass
IR, shift                        0.39% VDD, 0.35% VSS                       pass
shift simulation, zero delay     66 chains, 34,680 bits                     pass
shift simulation, SDF SS and FF  300 mismatches (chain 0, chains 22 to 25)  fail
===============================  =========================================  ======

Flat timing reads the stream inputs 47 ps worse than the top alone. Part of
that is the budgets' reference: they count from the mean over all 29,912
``core_clk`` registers, which the lanes pull 34 ps later than the top's own. The lane means sit 31 to 83 ps after the
top's own at SS, against a budget of 25 ps.

Group 0's registers span the ``core_clk`` and ``reg_clk`` trees. In test
mode its ``reg_clk`` branch reaches its registers about 360 ps after its
``core_clk`` branch at SS. In sign-off's worst shift hold path, the group
gate's output reaches the ``reg_clk`` mux output 374 ps later and the
``core_clk`` mux output 152 ps later, and the trees below the muxes add
432 ps and 366 ps. The worst shift and capture hold paths, the group 0 skew
and the failing bits of chain 0 all sit across that offset; the failing
lane 0 chains have not been traced yet. The next top build has to align the
test-clock inputs of the two muxes of group 0.

IR of the lane alone reads 0.78% on VSS at 1.25 times the workload, over
its 0.75% share, while the sum with the top stays under 3%.

``runs/chamoli_pmu_ir_func_vss.png`` is the top's VSS drop map on M1 from
``make ir`` (functional, 1.25 times the workload, scaled down from
``build/own/ir/chamoli_pmu/func.VSS.M1.png``); the lanes' own drop is added
to it in the figures above.
