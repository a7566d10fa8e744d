First placement of both levels
==============================

This is the first run of the whole flow from the RTL to placed databases of
``merge_lane`` and ``chamoli_pmu`` (``make all``). Timing is setup at the slow
corner with the func SDC, ideal clocks and placement parasitics. Every path
through an SRAM rests on the macros' typical-only view, so its slack is an
estimate. The RTL changed several times while the flow was brought up, and
the figures are those of the last run.

Floorplans
----------

The lane's columns hold the result bank at the south end under the two list
banks, 177.6 um in all, with the pin edges in line and facing the strip. The
pocket beside each result bank has no rows. The core width then follows from
the cell area at 52% of the rows.

===========================  ==================  ==================
figure                       merge_lane          chamoli_pmu
===========================  ==================  ==================
die (um)                     113.346 x 180.360   493.776 x 246.888
core (um)                    112.266 x 177.660   489.456 x 242.460
rows (um2)                   6,341               27,442 (band only)
cell area at the start       3,302 um2, 52.1%    5,435 um2, 19.8%
cell area after placement    3,514 um2, 55.4%    5,829 um2, 21.2%
signal pins                  818 south, M3/M5    878 south, 177 west
===========================  ==================  ==================

At the top the lanes stand 125.280 um apart, which leaves channels of
11.934 um, and the band under them is 58.3 um high. The band's utilization is
low by design, since its height is set by the buses that pass through it.

Timing
------

===========  ===========  ========  ==============================================
level        WNS          TNS       violating endpoints
===========  ===========  ========  ==============================================
merge_lane   -132.4 ps    -17.2 ns  532: 347 from one counter, 177 from ld_a_mask
chamoli_pmu  -1,408.5 ps  -50.6 ns  118: 107 from the core reset synchronizer
===========  ===========  ========  ==============================================

Both miss the -50 ps goal at placement. The worst paths point at the RTL, not
at the flow, and these changes would remove them.

* Lane: ``u_merge.u_prefetch_b.next_word`` and ``words`` feed the 9-bit
  compare ``issued_all = (next_word == words)`` in ``lane_prefetch``, and
  from there ``exhausted`` and ``request`` drive the merge loop's pop and
  reservation logic (``b_reserved``, ``b_word_*``, ``u_window_b.entry``) in
  the same cycle. Registering ``issued_all`` and ``exhausted``, computed from
  the next value of ``next_word``, takes the compare out of the loop.

  ::

    u_merge.u_prefetch_b.next_word[1]_reg/QN   91.8
    ... compare, 5 levels                     383.9
    ... pop and reserve, 14 levels           1071.3  u_merge.b_reserved[2]_reg/D
    slack                                    -132.4

* Lane: ``ld_a_mask`` arrives 200 ps into the cycle and goes through the mask
  decode and a select with a fanout of 46 into the list banks' write data
  registers (``u_bank0.wd_q``, -23 ps). The load port wants a register before
  the decode.
* Top: ``reg_port`` gates ``reg_ack`` and ``reg_rdata`` with the core
  domain's reset, so a path runs from ``u_core_reset.stage2_reg`` on
  ``core_clk`` straight to ``reg_clk`` output ports. The SDC bounds core to
  register crossings at 1,000 ps, and the ports' 2,000 ps output delay leaves
  -1,000 ps to meet it (-1,408.5 ps). Either that reset is synchronized into
  ``reg_clk`` before it reaches the ports, or the SDC gives the path its own
  exception. This path alone gives the top's WNS and most of its TNS.
* Top: the same synchronizer output reaches ``s_axis_a_tready`` and
  ``s_axis_b_tready`` through the reset's buffer tree, -252 ps against the
  450 ps output budget. The gate that forces ``tready`` low wants its own copy
  of the synchronized reset, ahead of the tree.
* Top: ``u_splitter.data_b`` (the skip SRAM's read data) to
  ``split_boundary`` goes through the 32-bit compare and a select with a
  fanout of 25 (-14 ps).

Scan
----

The flops were swapped to SDFHx1 (4,679 in the lane, 10,030 in the top, the
synchronizers and ``test_clkgen`` left out) and stitched by location after
global placement. The lane's 10 chains hold 467 or 468 flops. The top's 8 are
too long, as ``synth_width.rst`` explains.

::

    scan: WARNING 10030 flops do not fit 8 chains of 500

The flow stitches them anyway so that later stages can run, and
``check_floorplan`` fails on them (1,254 flops a chain).

Not run
-------

Hold, global routing (overflow) and DRC come with later stages. The SLVT share
is 0%, since placement repairs use RVT and LVT only.
