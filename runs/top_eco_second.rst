The top's ECO stage, second form (top_eco_second)
=================================================

Run ``top_eco_second`` is the ECO stage and everything after it, run again
on the routed top of ``route_ninth`` (its ``5_2_route.odb``, kept in the
build folder) with the flow of commit 2d5358e: ``make signoff THREADS=12
SIDE_CORES=3``, which reran the lane's ECO, finish and view stages (their
scripts had changed), the top from its ECO stage on, both sign-offs and
every own script. The lane came out as route_ninth's: its DEF, abstract LEF
and three Liberty views byte for byte, its SPEF but for the header's date.
The top's placement, clock tree and routing are route_ninth's. A first start
of the same command at cd1d512 was stopped in the top's hold search, to add
the clock step for late nets; its results were not used.

What changed in the stage, and why
----------------------------------

Each change comes from a reading of route_ninth's top
(``runs/route_ninth.rst``, ``runs/top_eco_first.rst``).

**The router's checker in a session of its own** (``flow/lib/eco_check.tcl``).
On route_ninth, the checker pass that ran in the route's own session, after
the held nets were made regular again, found 5 markers in its first round;
sign-off's routing check then found 8 others, between nets that the stage
routed and nets that it held. Read into a new session from the stage's
database, the same boxes gave those 8 as well (and the 5), in 170 s. Each
round's route now writes a DEF, and a session of the checker reads it,
finds the round's markers and asks for the next round; the last such
session checks the held nets and writes ``5_3_eco.odb``.

**Hold-chain delays at the load a chain cell sees** (``flow/lib/eco_hold.tcl``).
The chain estimate took the 90th percentile of the late delay over all of
the design's ``BUFx2``: 91.2 ps at SS, so three endpoints with 62.8 to 87.0
ps of setup slack took no chain, and the route after the search moved them
from +2.4 ps to -3.3 ps at FF. Measured on the instances that drive one pin
within 5 um, as a chain cell beside its endpoint does, the figures are
25.8 ps early and 49.7 ps late at SS for ``BUFx2`` and 73.7 and 107.3 ps for
``HB4xp67`` (12.7, 22.3, 36.5 and 47.9 ps at FF), from 200 instances each.

**Clock drivers to SLVT** (``flow/lib/eco_clock_swaps.tcl``, three steps in
``flow/chamoli_pmu/eco.tcl``, each a session at one corner in mission mode,
before the hold search, which then times their effect in every mode and
corner):

* slew, at TT: the drivers of flip-flop clock pins over 57 ps. One driver,
  ``clkbuf_2_3__f_u_distributor.u_fanout_b.stage_clk_split2`` (BUFx12f, 12
  loads 22 um away), whose pins read 61.1 ps; worst pin 58.9 ps after it.
  ``report_check_types`` listed none of these pins under a clock-path limit
  in that session, so the step reads every clock pin's slew itself.
* late, at SS: the drivers of clock nets whose flip-flops all arrive more
  than 40 ps after the mean of the top's own flip-flops on ``core_clk``
  (mean 841.4 ps as that session reads the arrivals). Eleven: the span
  buffers under ``clknet_3_5_0_clk_regs`` and one leaf buffer, which clock
  the lane-facing control registers; the latest arrival went from 931.1 to
  881.2 ps. Each was kept only with the setup slack at its registers' data
  pins above the lower of its figure before and 5 ps (the least, 154.7 ps).
* setup, at SS: the clock drivers that launch paths still under 5 ps.
  None after the late step; before it, on the same database,
  ``clkbuf_span_24`` alone took ``u_lane3/dr_ready`` from -4.8 to +46.0 ps.

**Via resistance in extraction** (``flow/lib/extract_rc.tcl``). The
technology LEF gives the cut layers no resistance; the stages' own sessions
carry the kit's values (``setRC.tcl``'s ``set_layer_rc -via``) in the
database, but the ECO route reads its database from a DEF with the LEFs,
and route_ninth's ``5_3_eco.odb`` had every cut layer (and metal layer) at
0 ohms. Its final parasitics, extracted from that database, gave
``clknet_3_5_0_clk_regs`` 4,954 ohms where the routed stage's and
sign-off's gave 7,143 (97 resistors against 134), and the lane port
``u_lane3/dr_ready`` read +35.5 ps at SS on them where sign-off read -4.8
ps (launch clock 874.4 ps against 921.7). So every figure of route_ninth's
top that was read on ``6_final.spef`` (the finish stage's report, the own
flat-timing, clock-report and IR scripts, the top's views) was read without
via resistance; the ECO stage's own searches used ``5_2_route.spef``, which
had it. Every extraction now sets the cut layers that have no resistance
from the kit's file first (a value that disagrees stops the flow), and the
checker's last session sets them before it writes its database. Extracted
again that way, route_ninth's final database gave the routed stage's and
sign-off's figures for the three clock nets compared. The lane's databases had carried the
values all along, so its extraction did not change.

The stage, in this run
----------------------

From the log of the ECO stage (1,212 s at 12 threads):

* 30 mission-mode swaps, none in shift, 3 in capture, then 1 (slew), 11
  (late) and 0 (setup) clock drivers to SLVT: 45 swaps;
* hold: 52 endpoints under +8 ps in some mode and corner; 54 cells at 50
  pins, none short of the target; 2 left, ``u_skip_store.slot_a[1]_reg/D``
  (+5.4 ps at FF, 42.6 ps of setup slack at SS) and
  ``u_splitter.start_high_b[16]_reg/D`` (+7.4 ps, 15.3 ps), whose setup
  slack less the 10 ps margin holds no ``BUFx2``; 12 slew buffers;
* route: 124 touched nets and 100 whose M1 or M2 wires cross a new cell. In
  round 1 (46,222 nets held) the router ended with no marker, and the
  checker's session read 13: the 8 that sign-off had found on route_ninth
  and 5 end-of-line markers on ``net21319`` alone. Round 2 routed the 11
  nets of those markers again and left only ``net21319``'s; rounds 3 and 4
  routed it alone and read the same 7 markers, so the stage stopped there.
  The 46,217 held nets kept their wires.

The finish stage's own report (flow SDC, SS and FF together) reads -4.9 ps
of setup at ``u_reg_cdc.core_write_data[18]_reg`` from the reset
synchronizer and -11.6 ps of hold from ``scan_in[6]``; both paths are open
only under the flow SDC, which leaves the scan inputs free, and the mode
SDCs that sign-off times pass them.

Sign-off
--------

The lane: ``SIGNOFF PASS merge_lane``, 29 checks, setup +5.15 ps, hold
+9.57 ps, as on route_ninth.

The top, first run (beside the own scripts, with route_ninth's pending
list)::

    SIGNOFF FAIL chamoli_pmu (not signed off): 26 passed; failed: routing,
    slack, clocks; open: ir

Every failed item was a pending row with nothing left under it: routing
rules, setup in mission mode at SS, hold in mission mode at FF and
clock-pin slew at TT all passed, and their four rows were removed. DRC,
LVS, electrical, gate-level simulation and the rest passed. Open:

* port-register skew, 79.9 ps at SS, 57.7 ps at TT, 68.5 ps at FF against
  50 ps (32, 27 and 4 of 1,419 port registers). At SS the worst is now on
  the early side, ``u_splitter.state[4]_reg`` 80 ps before the mean (702
  against 782 ps): a look at the port registers' arrivals in a session of
  this run's database put the early ones on leaf buffers of ``clk_regs``
  that are in RVT already, which no flavour swap can make later. At TT and
  FF the worst is ``lane_rst_n[3]_reg``, late (86.5 ps at SS on
  route_ninth);
* IR, as a tool limitation (2.220% VDD, 2.246% VSS, the same figures).

The top, second run, alone at 12 cores with the pending list of this
commit, the run that wrote ``runs/signoff.csv`` (``--record``)::

    SIGNOFF OPEN chamoli_pmu (not signed off): 27 passed; open: ir, clocks;
    not applicable: frozen, antenna, rebuilt, faults, record

Its worst setup is +4.5 ps at SS in mission mode
(``u_splitter.data_b[30]_reg`` to ``u_skip_store.u_sram_a.u_macro/addr_in[5]``),
capture +6.9 ps on scan_en, shift +455.8 ps; its worst hold is +5.4 ps at FF
in every mode, at ``u_skip_store.slot_a[1]_reg/D``, one of the two endpoints
that the hold step left; clock-pin slew 58.9 ps at TT against 60 ps.
Routing, DRC (kit deck), LVS, electrical, gate-level simulation and the
mutants pass. Its record check was not compared, since the run wrote the
figures that the check compares against.

Read-back of the scripts (10fee10)
----------------------------------

A read-back of the diff put the repeated parts of the new scripts into
shared procedures (a mode-and-corner session loader for the hold search and
the clock swaps, readers of the stage's wire lengths and net lists, one
swap session in the top's ``eco.tcl``, one keep-or-undo step in the clock
swaps). The ECO stage of that commit was run again on route_ninth's routed
top in a folder of its own, by its script outside make, at 12 threads: the
swap lists of every step, the hold search's files and report, the edit DEF,
the DEF of each of the four rounds and the last checker's result came out
byte for byte as in this run (DEF headers aside). The finish stage and
sign-off were not run again on it, and the lane's ECO stage, whose scripts
only gained procedures, was not run with it.

Own scripts
-----------

* flat timing: FAIL. Setup -56.4 ps at SS in mission mode, from
  ``u_drain.g_tap[0].u_tap.in_ready_reg`` through the lane's ``dr_ready``
  input, a hold buffer and two ``BUFx2`` of fanout 15 inside the lane into
  ``u_lane0/u_result.g_slot[1].data[15]_reg`` (route_ninth read -29.5 ps on
  its final parasitics without via resistance). Hold -14.8 ps at FF on
  input-port paths (``s_axis_a_tvalid`` into ``u_stream_b.ready_reg``,
  ``m_axis_tready``, ``s_axis_a_tdata[7]``), where the top alone reads +6.7
  to +11.5 ps. The gap is the input delays' reference: the SDC starts them
  at the clock of the register nearest the domain's mean arrival, which in
  the flat run, over the lanes' registers too, is
  ``u_lane3/u_result.g_slot[1].data[210]_reg`` at 373.5 ps at FF, and in
  the top alone ``u_drain.g_tap[2].u_tap.spare_data[111]_reg`` at 395.1 ps;
  the capture clock at ``u_stream_b.ready_reg`` is 501.0 ps in both. Shift and capture
  pass (capture setup +6.9 ps at SS); the reset-assertion paths meet (466.2
  to 484.9 ps at SS against 550 ps).
* clock report: FAIL. ``core_clk`` skew over the die 121.7 ps at SS and
  127.8 ps at FF (139.0 and 112.4 on route_ninth), the top's own registers
  701.1 to 822.3 ps at SS; lane means -63.7 to -33.8 ps from the top's;
  group 0 skew 150.7 ps at SS (162.8); group offsets 1.907 to 2.123 ns, all
  within 2.0 +- 0.2 ns.
* clock slew, cell report, shift simulation and IR: PASS. SLVT 113 of
  158,350 cells over both levels, hold buffers 7.15% of cell area; shift
  simulation of every chain at zero delay, SS and FF at both levels (5,725
  and 34,680 bits); IR of both levels added 1.644% VDD and 1.694% VSS
  functional (top share 1.345% and 1.370% against 2.25%), 0.271% and 0.223%
  in shift.

Left as found
-------------

* ``net21319``'s end-of-line markers stay in the stage's log; sign-off's
  routing check, which leaves out the checker's false markers at its tiles'
  edges, reads none there.
* The early port registers need delay added in their clock nets, not a
  flavour swap; nothing was done for them.
* The flat run's input-port hold misses come from the reference register
  of the input delays (above); the flat check keeps its reading and its
  row, and nothing was changed for them.
* The ECO route's database also loses the metal layers' resistance values
  (the extraction rules carry the wires' own, so the parasitics do not
  depend on them); only the cut layers are set again.
