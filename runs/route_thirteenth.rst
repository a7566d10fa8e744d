The top's ECO stage with gate clocks moved above the split gates and setup edits (route_thirteenth)
====================================================================================================

``make top-views THREADS=14`` at commit 21ff1a4, in a copy of
route_twelfth's build folder: the top's ECO stage ran again from
route_twelfth's routed database (``5_2_route``), then finish and views; the
lane and every top stage before the ECO stage are route_twelfth's, since
none of their inputs changed. The top's GDS (``make top-gds``) followed, and
``signoff run signoff/chamoli_pmu.toml -j 11`` and the own scripts ran on
this build. The lane's sign-off is route_twelfth's second one (commit
47dba81; the lane is route_eleventh's).

What changed, and why
---------------------

route_twelfth's top missed setup in func at SS by 43.6 ps into the enables
of split clock gates, and by 19.1 ps at the lanes' scan outputs. A session
on its finished database (``6_final``, its parasitics) showed why the
enables miss: the split gates of ``u_stream_b`` took their clock 255 ps
before their registers, because the ECO stage's port-register step had put
one BUFx2 (34.4 ps at SS) before each of the four leaf drivers under each
gate, below the gate; the path from ``u_distributor.u_fanout_b``'s stage
registers to the gates is about 750 ps of logic and long wires, already in
SLVT; and the worst launching register,
``u_distributor.u_fanout_b.stage_above[7]_reg``, takes its clock two buffer
levels below its own gate's output, 4 um from the gate.

The ECO stage's clock pass (``flow/chamoli_pmu/eco_clock.tcl``) now

* puts a chain that every register net under one clock gate takes once
  before the gate's clock pin instead (nine split gates of ``u_stream_b``:
  spare gates 1, 3, 5 and 7, main gates 1, 4, 5, 6 and 7), so that a gate
  takes its clock as late as its registers do;
* runs a trial swap search of the main pass's kind (func at SS, 12 ps of
  margin; its list serves only the next session) and then a setup edit
  session (``flow/lib/eco_setup_edits.tcl``), which moves the clock pin of
  a register that launches into a gate's enable onto the gate's output
  where the enable gains, and gives cells on paths into output ports and
  gate enables the larger drive that gains most.

On route_twelfth's finished database, with a reach of 30 um, the session
alone took the worst setup slack at SS from -43.6 to -18.2 ps and every
scan output over zero (``stage_above[7]_reg`` onto its gate: -43.6 to
-31.5 ps at ``u_stream_b.u_spare_gate.u_icg_split7/ENA``; 28 larger
drives). A first session in the clock pass without the trial swaps read
-152.9 ps at SS before any swap and chose edits for that timing; that run
was stopped. In this run, after the trial swaps, the session read -50.0 ps,
moved no clock pin (``stage_above[7]_reg`` gained nothing there, and three
other stage registers lost setup at their own data pins) and gave 11 cells
larger drives, 9 of them on gate enables of ``u_stream_b``, the
distributor and the drain, to -39.6 ps in its own reading. It gave no
scan-output path a larger drive: after the trial swaps those read over its
margin.

The first attempt of this run stopped in the main pass when its route
checker session was killed for memory (31 GB) while the own IR script of
route_twelfth's second sign-off ran beside it; the stage was started again
from the start.

Result
------

=====================  ========  ========  =========  ===  ==========
stage (top)            WNS (ps)  TNS (ns)  hold (ps)  DRC  area (um2)
=====================  ========  ========  =========  ===  ==========
routed ECO (flow SDC)  -24.8     -0.14     \-         0    7,333
final (flow SDC)       -27.6     -0.13     +3.3       0    7,333
sign-off (func, SS)    -9.5      \-        +3.3       0    7,333
=====================  ========  ========  =========  ===  ==========

route_twelfth read -43.5 ps at the routed ECO and -43.6 ps (TNS -0.38 ns)
in the final report. The ECO stage took 3,059 s, finish 314 s. The main
pass's route left no marker (route_twelfth: 3); the clock pass's left 5 at
one place on ``net8655`` (247.39, 10.40 um), the same after its third round.

The first sign-off of this build read route_twelfth's GDS: ``make
top-views`` builds no GDS, and that run was stopped after its LVS check
failed on 1,578 cells that differ between that GDS and this database.
``make top-gds`` followed, and the sign-off ran again from the start. It
ends ``SIGNOFF FAIL``: 25 checks passed; failed ``record``, and open
``slack``, ``clocks``, ``ir`` and ``levels`` under their pending rows. The
record failed on setup slack (-20.2 ps, the scan outputs, against the -43.6
ps recorded from route_twelfth): ``signoff run --only
power,slack,exceptions --record`` on this build ran beside the sign-off and
wrote ``runs/signoff.csv`` (power 261.24 mW, setup -20.2 ps, hold +3.3 ps,
10,545 excepted endpoints) after the sign-off had compared it; no sign-off
ran on the new record. LVS, DRC (the kit deck on 250 of 1,250 windows),
routing, equivalence, crossings, the bench and mutants, gate-level
simulation, electrical, exceptions and hold (+3.3 ps; capture setup +4.0
ps) pass.

The sign-off's own lines (``signoff run signoff/chamoli_pmu.toml -j 11``,
shortened)::

    OPEN  slack        64 of 66 items passed, 461 s
            fail setup/func/SS: -0.009477 ns (at least 0), u_distributor.u_fanout_b.stage_keep[2]_reg/QN
                 to u_distributor.u_fanout_b.g_tap[3].u_tap.u_main_gate.u_icg_split4/ENA; 8 of 22549 endpoints miss
            fail output_setup/func/SS: -0.020172 ns (at least 0), u_lane3/scan_out[8] to scan_out[63];
                 5 of 392 endpoints miss, by 0.05953 ns in all
    PASS  lvs          7 of 7 items passed, 584 s
    PASS  routing      6 of 6 items passed, 1161 s
    PASS  drc          3 of 3 items passed, 1842 s
    FAIL  record       22 of 23 items passed, 0 s
            fail setup_slack_ns: -0.020172, recorded as -0.043635 (within 0.02)
    SIGNOFF FAIL chamoli_pmu (not signed off): 25 passed; failed: record; open: ir, slack, clocks, levels

Sign-off of the top on this build, item by item:

* ``slack``: setup -9.5 ps in func at SS from
  ``u_distributor.u_fanout_b.stage_keep[2]_reg`` to the enable of
  ``u_distributor.u_fanout_b.g_tap[3].u_tap.u_main_gate.u_icg_split4``,
  8 of 22,549 endpoints, 30.5 ps in all (route_twelfth: -43.6 ps, 27
  endpoints, 288.1 ps); output setup -20.2 ps from ``u_lane3/scan_out[8]``
  to ``scan_out[63]``, 5 of 392 endpoints, 59.5 ps in all (route_twelfth:
  -19.1 ps, 56.3 ps).
* ``clocks``: port-register skew 76.7 ps at SS (70.8 TT, 64.1 FF) at
  ``u_stream_b.spare_valid_reg``, and clock-pin slew 82.7 ps at TT at
  ``u_distributor.u_fanout_b.g_tap[0].u_tap.in_data[83]_reg/CLK``, both
  as on route_twelfth: neither the ungated ``spare_valid_reg`` nor that
  tap's leaf is under a moved gate.
* ``ir``: 2.272% VDD and 2.298% VSS at u_lane0, the tool row, as before.

Own scripts on this build:

* flat timing fails on func setup at SS: -15.7 ps from
  ``u_lane3/u_load.b_in_data[206]_reg`` to ``scan_out[63]``, then -11.3 ps
  from ``u_lane0/dr_valid_reg`` into the enable of
  ``u_drain.g_tap[0].u_tap.u_main_gate.u_icg_split5``; flat hold is met in
  every mode (func +15.7 ps at SS, +3.3 ps at FF), shift and capture meet
  setup at SS and FF, and the reset paths meet their bounds
  (``core_rst_n`` to the stream handshakes 488.7 to 508.0 ps against 550
  ps at SS, to ``reg_ack`` 723.7 ps against 3,000 ps);
* the clock-slew script fails in every mode and corner (func at SS: 462
  pins over 60 ps, the top's own tree 203.3 ps at
  ``clkbuf_leaf_30_clk_regs/A``, the lanes 121.7 ps; TT 194.4 and 91.9 ps;
  FF 192.6 and 78.7 ps);
* the cell report passes (hold buffers 5.34% of the top's own cell area,
  7.40% over the whole design; SLVT 324 of 159,225 cells);
* the shift simulations pass at zero delay, SS and FF (lane 5,725 bits in
  11 chains, top 34,678 bits in 66 chains);
* the own IR script passes (1.689% VDD and 1.857% VSS functional over both
  levels, the top's share 1.248% and 1.402% against 2.25%; shift 0.265% on
  each rail);
* the clock report fails as on route_twelfth (``core_clk`` skew over the
  die 133.4 ps at SS, u_lane0's mean 36.0 ps after the top's, group 0
  skew 135.5 ps at SS, capture arrivals 143.0 ps at SS and 101.9 ps at
  FF).

So the ECO stage with the port-register delay above the split gates and
the 11 larger drives took the misses from 27 endpoints to 8 (-43.6 to -9.5
ps); which of the two gave how much was not measured apart. Sign-off's
report names only the worst of the 8, a distributor tap's gate enable;
the flow's final report with the flow SDC reads its misses into gate
enables of the distributor's taps and of ``u_stream_b``, and the flat
check reads one into a drain gate's enable as well. The scan outputs are unchanged, since the setup
edit session, timing the trial swaps' result, saw them met.

Weaknesses of the new clock pass, as landed
-------------------------------------------

* The setup edit session's clock-pin move has not run in a build: it moved
  no pin here, so the stage's handling of a moved pin (taking the old net's
  driver and a buffer on the new net off the stage's list of unchanged
  cells, so that both nets are routed again) has not been exercised.
* The walk from a register or buffer up to its clock gate is written twice,
  in ``eco_setup_edits.tcl`` and in ``eco_clock.tcl``, and the clock pass
  makes its setup edits by odb itself rather than through the shared edit
  list of ``eco_common.tcl``, which the lane's ECO stage also reads; moving
  either there would start the lane's ECO stage again.
* The trial swap search repeats the main pass's search in func at SS; its
  list is used only to choose the edits.
* For a net whose whole chain went above its gate, the port-register
  report (``reports/eco_port.txt``) and the log still print the net's own
  line with ``0 x BUFx2`` before its driver; the gate's line above it gives
  the chain.

