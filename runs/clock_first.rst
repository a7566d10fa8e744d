First clock tree of merge_lane
==============================

A first look at the lane's tree (``make lane-clock``), built on the placed
lane with the kit's tree builder. The clock wire is estimated on M5, because
the platform's clock wire figure (51 ohm/um against M5's 19) sizes the tree
for a load it never sees. Setup is then repaired at the slow corner with RVT
and LVT cells. Hold and the fast corner are not part of this run.

=======================  ==========  ===========
figure                   placement   clock stage
=======================  ==========  ===========
WNS                      -132.4 ps   +0.8 ps
TNS                      -17.2 ns    0
cell area                3,514 um2   3,692 um2
utilization of the rows  55.4%       58.2%
=======================  ==========  ===========

::

    [INFO CTS-0011]  Clock net "clk" for macros has 14 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2623 sinks.
    [INFO RSZ-0094] Found 1463 endpoints with setup violations.
    [INFO RSZ-0051] Resized 70 instances: 9 up, 0 up match, 0 down, 61 VT

    min 339.0 ps  u_merge.u_prefetch_b.g_slot[1].data[128]_reg/CLK
    max 513.0 ps  u_bank2.u_macro/clk
    skew 173.9 ps

The tree builder puts the six SRAMs and the eight clock gates on a macro tree
of their own, and the SRAM clock pins end up 174 ps after the earliest flop.
The plan allows the lane 50 ps of skew at its flops. The next step is to take
the SRAM clock pins off the net before the tree is built and hang them on the
register tree afterwards, which is known to cure this with the kit's tree
builder, and then to measure skew at the flops alone. Hold repair at the fast
corner follows that.
