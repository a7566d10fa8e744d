Both levels from an empty build folder with the ECO stage's hold passes (route_fifteenth)
=========================================================================================

A build folder that started empty. The lane to its views and the top
through global route ran at commit 720078d (``make lane-gds lane-views
top-synth`` and ``make top-global-route``, the lane's stages at their pinned
eight threads, the top's at twelve); the top's detailed route and its ECO
stage then ran at commit 34a0e07 (``make top-detail-route THREADS=12``,
then ``make top-gds top-views THREADS=12``). The commits between those two
change documents, ``signoff/pending`` and a trial script, and no input of a
stage. Beside the top's detailed route, the lane's full sign-off
(``signoff run signoff/merge_lane.toml -j 3``) and ``make shift-sim-lane``
ran on this build's lane. Every figure below is from these runs unless it
names another.

The top has not finished in this record (see *Top*): its ECO stage was
still running when the record was written, so no top record, top sign-off
or own script of the top ran on this build.

Lane
----

The lane's stages repeated route_fourteenth's: detailed route 9,470 s at
eight threads with the same marker count at each of its 17 iterations,
ending at 0, and an ECO stage of 284 s with the same 9 threshold-voltage
swaps. Stage times: place 168 s, clock 183 s, global route 336 s, finish
154 s, GDS 13 s, views 56, 66 and 72 s.

The lane's full sign-off (3,972 s at ``-j 3``, beside the top's detailed
route) ends::

    PASS  slack        54 of 54 items passed, 1816 s
    PASS  power        3 of 3 items passed, 1974 s
    PASS  ir           2 of 2 items passed, 2386 s
    PASS  clocks       15 of 15 items passed, 3915 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS merge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are route_fourteenth's: power 56.92 mW, setup +8.42 ps in func
at SS, hold +2.33 ps at FF in every mode, capture setup +100.9 ps at SS,
every register clock pin within 60 ps at TT (57.985 ps at worst),
port-register skew 34.4 ps in func at SS, and the sign-off IR 0.343% VDD
and 0.348% VSS. ``make shift-sim-lane`` passes at zero delay, SS and FF: 11 chains,
5,725 bits, 0 mismatches.

Top
---

Stage times at twelve threads: synthesis 29 s, floorplan 31 s, place 395
s, clock 1,992 s, global route 2,786 s, detailed route 12,289 s. Global
route read setup -112.7 ps (TNS -3.31 ns) and hold -5.8 ps with the flow
SDC, as route_fourteenth's did. Detailed routing ended with no marker after
seven iterations (21,102, 2,928, 1,893, 43, 10, 10, 0 markers); at 80% of
its first optimization iteration it stood at 6,726 markers, as
route_fourteenth's route did when that run ended. The routed top read
setup -109.9 ps (TNS -2.91 ns) and hold -3.9 ps with the flow SDC, cell
area 7,257.6 um2 (the ECO stage's first report).

ECO stage, clock pass (``flow/chamoli_pmu/eco_clock.tcl``):

* five split gates of ``u_stream_b`` took one BUFx2 each before their clock
  pin for the port registers under them (main gates 4, 5 and 6, spare
  gates 5 and 7), and 12 clock edits in all were made for the port
  registers;
* the leaf net of ``u_distributor.u_fanout_b.g_tap[0]``'s split4 gate read
  98.9 ps at TT at ``g_tap[0].u_tap.in_data[83]_reg/CLK``, and its driver
  moved 66.8 um, to the middle of its 7 loads (route_thirteenth's
  sign-off read 82.7 ps at TT at that pin, with no move);
* the setup edit session read -45.2 ps at SS in func before its edits and
  +3.9 ps after them in its own reading: 12 larger drives, one BUFx2 before
  each of three gates of ``u_drain.u_output`` and no clock pin moved; one
  clock driver went to SLVT for late port registers;
* the pass's own report read setup -77.0 ps (TNS -1.70 ns) with the flow
  SDC before any swap, and hold -3.9 ps.

The hold miss of commit 411a706
-------------------------------

A sign-off of commit 411a706, built from an empty folder elsewhere, read
hold at FF -2.856 ps in every mode from ``u_skip_store.address_a[3]_reg``
to ``u_skip_store.u_sram_a.u_macro/addr_in[3]``. That build is not here;
its ECO stage had no hold passes. On this build's routed top
(``5_2_route`` with the parasitics that the ECO stage extracted from it),
``scripts/trials/pin_hold.sh`` in func at FF reads that pin at +8.13 ps,
on the path from ``u_splitter.up_index_a[3]_reg`` through ``_38720_``,
``_38721_`` and ``place8526`` (a BUFx6f). The path from
``u_skip_store.address_a[3]_reg`` to the same pin (the script's seventh
argument) passes a hold buffer, ``hold17325`` (HB4xp67, 41.1 ps), before
``_38721_``, and has +39.85 ps. So on this route the pin stands 0.13 ps
above the ECO stage's hold target of 8 ps, the main pass's hold search does
not take it, and only a later edit or route can move it under zero; in the
411a706 build the worst path to it started at ``address_a[3]_reg``, so
that build's paths to the pin were not this route's. Two hold paths of the
routed top are under zero at FF in func: -3.88 and -0.41 ps, both at scan
inputs of ``u_distributor.u_fanout_a.g_tap[2]``.

Which edit or route of the ECO stage moves the pin, and whether the hold
passes close it, is read on the stage's databases (``5_2_clock``,
``5_3_main`` and each ``5_3_hold_N``) by the same script once the stage has
written them; this record has none of them.

Where the build stood
---------------------

When this record was written, the ECO stage's clock pass was in the last
round of its route: the route checker read 18 markers on the first round's
nets (16 nets into the second round), 5 on the second's (3 nets into the
third) and 5 on the third's (2 nets into the fourth, the last): four
end-of-line markers on ``net14378`` at (438.86, 50.20) um and a short
between VDD and ``clknet_0_u_stream_b.spare_clk`` at (218.60, 17.00) um.
The fourth round was running. The main pass, the hold passes, finish,
views, GDS, the top's record and sign-off and the own scripts had not run.
The build folder keeps the routed top (``5_2_route``) and its stamp, so
``make top-gds top-views THREADS=12`` in the same folder starts at the ECO
stage.
