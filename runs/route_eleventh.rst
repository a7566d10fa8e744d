Clock-tree slew trials, the lane's clock swaps and the top rebuilt (route_eleventh)
===================================================================================

``make signoff THREADS=11 SIDE_CORES=3`` at commit 398bd22, in the build
folder of route_tenth. The lane's stages up to its detailed route were
route_tenth's, since none of their inputs changed; the lane ran again from
its ECO stage, and the top from its floorplan (its flow SDC had changed at
125d96b).

What route_tenth's clock slew was
---------------------------------

Read on route_tenth's routed databases with their own parasitics, at SS in
mission mode (a session of OpenROAD a level, every clock-network input pin,
each with its net's driver and load count):

* top: ``clknet_3_5_0_clk_regs``, one BUFx16f (SLVT after the ECO stage)
  over 15 leaf and 6 span buffers of BUFx12f and BUFx16f across the band,
  read 374.5 ps at ``clkbuf_leaf_94_clk_regs/A``; the other nets of the
  tree's third level read 217 to 285 ps with 19 to 28 such loads. The leaf
  span step of the clock stage (``flow/chamoli_pmu/clock.tcl``) hangs each
  copy of a wide leaf on the net above the leaves, and 93 copies went there.
* lane: each prefetch slot's gated tree had one BUFx12f over 12 to 15 leaf
  buffers, up to 101.2 ps at SS (80.2 ps at TT); the lane's ``clk`` net read
  135.9 ps, but that is the lane SDC's BUFx2 drive on the port, which the top
  replaces. The three register clock pins that sign-off read at 64.9 ps at
  TT sit on ``clknet_leaf_166_clk_regs``, a BUFx16f over ten of
  ``u_bank2``'s write-data registers.

Trials on route_tenth's placed top (clock stage alone)
------------------------------------------------------

Each trial ran the top's clock stage on route_tenth's ``3_place.odb`` in a
scratch folder and read the clock-network slew at SS on the placement
estimate (the worst clock net before the group balance):

====  ================================================  ===========  =========  ==========
case  tree                                              worst (ps)   setup      hold
====  ================================================  ===========  =========  ==========
\-    route_tenth: BUFx12f/16f leaves, clusters of ten  \-           -66.5 ps   -152.4 ps
a     route_tenth's tree and rounds of driver copies    1,222.9      \-         \-
b     route_ninth's tree and rounds of driver copies    1,222.9      \-         \-
t1    route_ninth's tree, a buffer every 40 um          371.4        -83.4 ps   -71.8 ps
t2    t1 and rounds of driver copies beside the driver  371.4        \-         \-
t3    route_tenth's tree, 40 um, rounds beside driver   598.3        \-         \-
t4    t1, a branch level, four rounds of copies         265.0        \-         \-
t5    t1 and a branch level (this commit)               265.0        -46.1 ps   -6.4 ps
====  ================================================  ===========  =========  ==========

Setup and hold are the clock stage's own figures after its repairs; a dash
marks a trial stopped before them. The driver copies split a net's loads by
place, each part with a copy of the driver on the driver's own input net:
placed at the parts' middles (a, b) they pulled the nets above across the
band, until the port net ``core_clk`` read 1,222.9 ps; placed beside the
driver (t2, t3, t4) they left the wire, which is what sets the slew on these
nets, as it was, and added loads to the net above. The branch level (t5)
gives every net above the leaves with more than six loads, or loads over
more than 60 um, a BUFx12f at the middle of each part of at most six loads
within 60 um; the third level's nets then read 150 to 265 ps, still wire
over some 170 um of the band with the flow's fitted clock-wire RC. No trial
met 60 ps at SS; t5 is the best and the one that this commit builds.

Trial on route_tenth's routed lane (ECO stage)
----------------------------------------------

Copies of each over-limit clock driver (28 nets, 30 new cells, each beside
its driver) made by a clock pass of the lane's ECO stage, and the 47 touched
nets routed alone with every other net held: the router stood at about 380
markers (shorts and spacing on M2 to M5 against held wires) after 12 of its
passes and was stopped. The lane's ECO stage instead puts the driver of every
clock-network pin over 57 ps at SS in SLVT, which keeps every wire. On
route_tenth's routed lane, read with the ECO stage's parasitics:

==========================================  ===============  ===============
figure (func, own reading)                  route_tenth      with the swaps
==========================================  ===============  ===============
clock-network pins over 57 ps at SS         224              112
worst register clock pin at SS              74.3 ps          66.7 ps
worst register clock pin at TT              \-               61.4 ps
setup at SS                                 +0.3 ps          +2.8 ps
hold at FF                                  \-               +3.3 ps
==========================================  ===============  ===============

(Sign-off read route_tenth's lane at +10.3 ps setup and +3.2 ps hold; this
reading, from the ECO stage's extraction, is lower.) Swapping at TT instead
changed 13 drivers instead of 18 and left the same register pins.

Checks seen to fail on a bad input
----------------------------------

* ``scripts/cell_report.tcl`` on route_tenth's routed top with one
  ``hold_eco_`` cell renamed ``hold_chain_1`` stops with ``ERROR: ...
  hold_chain_1 (BUFx2_ASAP7_75t_R) looks like a hold cell but matches no
  hold pattern`` and exit status 1; on the unchanged database it counts
  4,339 hold buffers in the top (5.96%), where the pattern of eeb9ebc
  (``hold<N>`` alone) counted 4,217 (5.81%), without the ECO stage's 122.
* ``scripts/timing/clock_slew.tcl`` failed on route_tenth's layout in every
  mode and corner (``runs/route_tenth.rst``).

A further trial on the routed lane, with the ECO step's limit at 45 ps
instead of 57 (drivers up the tree to SLVT too), left the same register
pins at 61.3 ps at TT and took setup at SS to -7.6 ps (hold at FF +2.3 ps,
own reading), so the step stays at 57 ps.

Result
------

The make run took 15,511 s (the top's clock stage 940 s, global route
2,131 s). Both levels end ``SIGNOFF FAIL``:

* lane: 27 passed; failed ``clocks`` (clock-pin slew 61.44 ps at TT against
  60 ps at 3 of 4,989 pins, ``u_bank2.wd_q[93]``, ``[84]`` and
  ``[81]_reg/CLK`` on ``clknet_leaf_166_clk_regs``, 64.9 ps on
  route_tenth) and ``record`` (power 58.256 mW against 56.926 recorded,
  written again by ``signoff run --only power --record``). Setup +3.4 ps,
  hold +3.3 ps.
* top: 24 passed; failed ``slack`` (output setup -5.4 ps at SS in func,
  ``u_lane3/scan_out[3]`` to ``scan_out[58]``, 3 of 392 output endpoints),
  ``clocks`` (clock-pin slew 92.5 ps at TT at 7 of 10,068 pins,
  ``u_distributor.u_fanout_b.g_tap[0].u_tap.in_data[16]_reg/CLK``; and the
  port-skew pending row, under which nothing failed: port-register skew
  passed at every corner), ``routing`` (one Corner_Spacing marker on M2 at
  (324.653, 30.105) um), ``levels`` and ``record`` (power 261.67 mW against
  255.42, excepted endpoints 10,542 against 10,543); open ``ir`` (tool row:
  2.27% VDD, 2.30% VSS at u_lane0 (59.454, 154.257) um, signoff 1.6d).
  Hold +6.1 ps.
* own scripts: flat timing fails (func SS setup -42.1 ps, FF hold -6.7 ps);
  the reset paths meet their bounds (``core_rst_n`` to ``reg_ack`` 651.2
  ps and to ``reg_rdata`` 794.9 ps against 3,000 ps at SS); the clock
  report fails (``core_clk`` skew over the die 161.2 ps at SS, 124.4 ps at
  FF; group 0 skew 144.5 ps at SS; capture arrivals 150.6 ps); the
  clock-slew script fails in every mode and corner (func at SS: 425 pins
  over 60 ps, the top's own tree 248.2 ps at ``clkbuf_branch_145/A``, the
  lanes 145.5 ps at ``u_lane1/clkbuf_0_clk/A``; at TT 241.4 and 103.7 ps;
  at FF 240.9 and 84.5 ps); the cell report passes (hold buffers 8.27% of
  the lane's cell area, 4.67% of the top's own, 7.20% over the whole
  design); the own IR script passes (1.917% VDD, 1.857% VSS functional over
  both levels, 0.310% and 0.226% in shift; the top's share 1.475% and
  1.402%); the shift simulations pass.

So the branch level lowered the slew of the nets that it split at the
clock stage, but its own buffers' input nets, long wires over the band,
read up to 248.2 ps at SS on the routed top, and the top's register clock
pins read 92.5 ps at TT, against 61.1 ps with route_ninth's tree. The next
run goes back to route_ninth's tree at the top (buffer distance and branch
level kept as settings, off); the lane keeps this run's layout.
