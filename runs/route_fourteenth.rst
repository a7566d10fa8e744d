Both levels from an empty build folder, lane tree of route_ninth and the top's new ECO clock pass (route_fourteenth)
===================================================================================================================

``make lane-gds lane-views top-synth`` and then ``make top-gds top-views
THREADS=12`` in a build folder that started empty, at commit 71ec2e6 (the
lane's stages at their pinned eight threads). The lane's sign-off record
(``signoff run signoff/merge_lane.toml --only power,slack,exceptions
--record``) ran on the lane as soon as it was built and was committed
(281fee2); the lane's full sign-off (``signoff run signoff/merge_lane.toml
-j 3``) then ran beside the top's build, in the checkout of 71ec2e6 with
the record that 281fee2 commits, and ``make shift-sim-lane`` after it. The
top's build did not finish (below), so no top record, top sign-off or own
script ran on this build. Every figure below is from these runs unless it
names another.

What changed, and why
---------------------

route_thirteenth, the last finished build, lost against top_eco_second
(commit 2d5358e, lane of route_ninth) on top setup at SS, clock-pin slew at
TT at both levels, the lane's verdict, ``core_clk`` skew over the die and
the top's sign-off IR reading. Two changes of the flow since route_ninth
stand behind those losses: the lane's clock tree of route_eleventh (BUFx12f
and BUFx16f leaves over clusters of ten, and an SLVT clock-driver step in
the lane's ECO stage), and the top's register-port mends, whose ECO clock
pass put delay above the split clock gates.

* Lane (commit da0c920): the clock tree is route_ninth's again, leaves of
  BUFx8 and BUFx12f over the default clusters, and the lane's ECO stage
  has no SLVT clock-driver step. route_ninth's lane met 60 ps at every
  register clock pin at TT and drew 56.93 mW; route_eleventh's drew 58.26
  mW and read 61.44 ps at three pins of ``u_bank2``. The top's sign-off IR
  reading at ``u_lane0`` follows the lane's power. The removed step is kept
  outside the flow in ``flow/merge_lane/eco_clock_slew_step.tcl``.
* Top ECO clock pass (commits a2ac6de, 4757335 and 71ec2e6,
  ``flow/chamoli_pmu/eco_clock.tcl``, ``flow/lib/eco_setup_edits.tcl``,
  ``flow/lib/eco_port_clock.tcl``, ``flow/lib/eco_gate_hold.tcl``):

  - a clock gate whose enable misses setup at SS by less than 10 ps of
    margin takes up to three BUFx2 before its clock pin, each kept only
    where the enable gains, the registers under the gate keep 10 ps on the
    paths they launch, none of them arrives later than the domain's latest
    register, a gate over port registers stays within the port target at
    every corner, and the hold that FF sessions of func, shift and capture
    read under the gate leaves 3 ps after the cells;
  - paths into output ports are sized under 30 ps of slack, gate enables
    under 10;
  - a clock net with register pins over 55 ps at TT has its driver moved
    to the middle of its loads where it stands 10 um or more from there.

Trials before this run, on route_twelfth's routed top (those builds were
lost with their machine and are not part of this record's figures): the
setup session with the hold limits delayed 17 gates and sized 21 cells and
took the worst setup slack at SS in its own session from -50.0 to -34.3 ps;
the split4 gate of ``g_tap[3]`` went from -31.0 to -8 ps and
``u_stream_b``'s spare split6 gate from -39.6 to +4.5 ps. The registers
under the delayed gates held 18 to 21 ps at FF in func and capture, room
for one BUFx2 (16.2 ps at FF). Two full ECO stages of that trial were
killed for memory (about 31 GB in the route check) while other runs shared
the machine, so the main pass after the new clock pass first ran in this
record's build.

Lane
----

Detailed route ended with no marker after 17 iterations (15,869 5,896
6,138 1,768 1,210 982 694 565 464 284 164 99 45 8 7 7 0) in 8,366 s at
eight threads; the same scripts had routed in 4,749 s on another machine,
and route_ninth's lane took 22 iterations: the route does not repeat from
machine to machine at a pinned thread count. The ECO stage made 9
threshold-voltage swaps (setup -22.0 to +7.1 ps in its own reading, hold
+2.3 ps). Stage times: place 213 s, clock 248 s, global route 396 s, finish
121 s, views 46, 41 and 42 s.

The record run wrote power 56.922 mW, setup +8.42 ps and hold +2.33 ps
(route_ninth: 56.92 mW, +5.2 ps, +9.6 ps).

The lane's full sign-off (``signoff run signoff/merge_lane.toml -j 3``,
2,748 s, beside the top's place, clock and global-route stages)::

    PASS  clocks       15 of 15 items passed, 2396 s
    PASS  slack        54 of 54 items passed, 1197 s
    PASS  drc          3 of 3 items passed, 2674 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS merge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==============================  =====================  ======================
lane figure (sign-off)          route_ninth            route_fourteenth
==============================  =====================  ======================
setup (func, SS)                +5.2 ps                +8.4 ps
hold (worst, func at FF)        +9.6 ps                +2.3 ps (an SRAM's
                                                       address pin)
capture setup (SS)              +100.1 ps              +100.9 ps
clock-pin slew at TT            54.1 ps                58.0 ps at
                                                       ``u_merge.u_window_b.entry[0][286]_reg``
port-register skew (SS)         37.0 ps                34.4 ps
IR (sign-off)                   0.343%, 0.348%         0.343%, 0.348%
power                           56.92 mW               56.922 mW
wire length                     363,014 um             3.6289e5 um
cell area                       \-                     4,247.3 um2
==============================  =====================  ======================

Every clock-pin slew at TT is within 60 ps (4,989 pins, 0 over), so the
lane is at ``SIGNOFF PASS`` again. The lane's staggered shift simulation
(``make shift-sim-lane``) passes at zero delay, SS and FF: 11 chains, 5,725
bits, 0 mismatches. ``runs/merge_lane_final.png`` is this lane.

Top
---

Stage times at twelve threads: floorplan 20 s, place 277 s, clock 1,295 s,
global route 2,533 s. Global route read setup -112.7 ps (TNS -3.31 ns) and
hold -5.8 ps with the flow SDC, against route_twelfth's -163.6 ps at the
same stage. Detailed routing took 2,027 s for its first pass (16,016
markers); its first optimization pass stood at 80% with 6,726 markers
after another 2,626 s, when this record was written (route_ninth's top
routed clean in 3,509 s at eleven threads on another machine), and the
run ended there, unfinished; the ECO stage
with the new clock pass, finish, views, GDS, the top's record and sign-off
and the own scripts have not run on this build. Nothing in this record
yet shows whether the new clock pass closes top setup and output setup at
SS, brings the top's clock-pin slew at TT within 60 ps, keeps ``core_clk``
skew over the die within 121.7 ps or brings the top's sign-off IR reading
back to 2.220% and 2.246%.

What stands
-----------

* The lane of this build is signed off (``SIGNOFF PASS``) with the tree of
  route_ninth: clock-pin slew 58.0 ps at TT, setup +8.4 ps, hold +2.3 ps,
  power 56.922 mW.
* The last finished top is route_thirteenth's (commit 21ff1a4, on
  route_eleventh's lane), ``SIGNOFF FAIL``; its rows in ``runs/signoff.csv``
  and ``signoff/pending`` stand until a top of the later scripts is signed
  off.
* The top's ECO clock pass as committed (71ec2e6) has run end to end in no
  build; the gate-delay step's limit for gates over port registers took
  the port limit alone, ignoring the hold room, until 71ec2e6, which this
  build carries.
* The lane's hold at FF is +2.3 ps inside the lane, at an SRAM address pin
  (``u_result1.addr_q[7]_reg`` to ``u_result1.u_macro/addr_in[7]``); flat
  timing has read hold inside a lane up to 6 ps worse than the lane alone,
  which the flat check of the next finished top will show.
