Third route of the lane
=======================

``make lane-gds lane-views`` (14 threads in routing) on the RTL of the
freeze, with the flow of commit d5f9911 up to the detailed route, and the ECO
stage of commit ec3b78f. The flow changes came from
``route_second`` and ``signoff_lane_first``:

* the flow SDC repairs hold against capture mode's port budgets (inputs may
  change 50 ps before the clock's mean, outputs must hold 90 ps after it),
  and limits fanout to 16, so that ``scan_en`` becomes a tree of buffers;
* the repairs ahead of routing keep 30 ps of setup margin and 20 ps of slew
  margin, and hold repair 15 ps, with the HB delay cells free for hold
  repair alone;
* the lane's clock leaves start at BUFx8;
* the ECO stage swaps threshold voltages on the extracted routed database
  (``eco_first``).

Figures at SS with the flow SDC, from the stage reports in
``build/merge_lane/reports``. The rows from ``routed`` on use parasitics
extracted with the kit's rules, the others estimates.

==================  ========  ========  =========  ==========  ===========  ============
stage               WNS (ps)  TNS (ns)  hold (ps)  area (um2)  utilization  hold buffers
==================  ========  ========  =========  ==========  ===========  ============
placement           -21.8     -0.10     \-         3,671       55.9%        0
clock tree          +8.6      0         +9.9       4,125       62.8%        8.09%
global route        +3.5      0         +13.4      4,133       62.9%        8.17%
routed              -37.6     -0.24     +7.8       4,133       62.9%        8.17%
after the ECO       +5.5      0         +7.8       4,133       62.9%        8.17%
==================  ========  ========  =========  ==========  ===========  ============

The gap between global route and extraction fell from 87 ps to 41 ps, and
23 swaps (RVT to LVT or SLVT, 0.1% of the cells) closed it. Hold after
routing kept 7.8 ps of its 15 ps margin. The fanout limit added about 100
um2 at placement (3,671 against 3,578 um2).

Routing did not end clean. The detailed router stood at 4 to 8 markers from
its 20th iteration; in the first attempt its stubborn-tile iterations past
the 40th took over ten minutes each, and that run was stopped. With the
router capped at 25 iterations, it ended after 66 minutes with 8 markers,
all on M3 within 6 um of each other near x = 44 to 50 um, y = 6 to 9 um:
six spacing markers and two shorts between signal wires and the VDD and VSS
shapes there. The ECO stage then tried to route those seven nets again, first
on fresh guides (the router tore up far more: 895 markers after its first
pass, 190 after 25 passes, 51 minutes) and then on the stored guides; both
attempts stopped on DRT-1231 (``dr_data[73]_reg/SI`` without an access
point), and the second was stopped after 20 minutes. The ECO stage now
leaves those nets as routed and names them, and the markers stay for
sign-off's routing check.

That stage (commit d65d10d) did not finish either. After its 23 swaps it
found six nets touched by the edits and their new route stopped on the same
DRT-1231 pin. Printing the changed cells showed why: the resizer counts an
HB delay cell and a buffer of the same footprint as flavours of one cell, and
had turned three hold cells (``hold10291``, ``hold10491``, ``hold10668``,
HB4xp67 in RVT) into BUFx4 in SLVT, with other pins and less delay. The stage
now keeps every delay cell's master (``set_dont_touch``) and prints each cell
that it changes in a way that needs new wires. With that, 22 swaps and no
net touched, the stage took 90 s, and ``make`` went on to the final
database, GDS and the three views:

==================  ========  ========  =========  ============  ======
stage               WNS (ps)  TNS (ns)  hold (ps)  hold buffers  SLVT
==================  ========  ========  =========  ============  ======
after the ECO       +5.5      0         +7.8       8.17%         0.1%
final (extracted)   +7.4      0         -0.5       8.17%         0.1%
==================  ========  ========  =========  ============  ======

The final stage extracts the database with its fillers and reads hold
0.5 ps short.

A whole sign-off run of this database (``signoff run signoff/merge_lane.toml
-j 12``, flow of commit ec3b78f) was stopped after 281 s, once it had shown
55 open nets; the drc, ir, power, clocks, gatesim, bench, coverage and
mutants checks had not ended. What it had reported::

    PASS  lock, placement, grid, size, structure, design, macros, equiv,
          corners, crossings, rtl
    FAIL  parasitics   55 of 29504 loaded nets have no or partial parasitics
    OPEN  electrical   slew/*/SS: 16 pins over; worst
                       u_load.a_in_data[111]_reg/D 0.3579 ns (at most 0.32)
    FAIL  slack        53 of 59 items passed: setup met in every mode and
                       corner; hold/capture/FF -2.9 ps at 2 endpoints
                       (ld_b_mask[1] to u_load.b_in_mask[1]_reg/D); the
                       other fails were pending rows of route_second under
                       which nothing failed any more
    FAIL  lvs          1 short (VDD to ld_a_data[103] to net10279), 55 opens

These figures were read with 55 nets open and without parasitics, so they
are not sign-off figures of a finished lane; ``signoff/pending`` carries
them with that caveat. The ``scan_en`` pins no longer appear among the slew
misses. A run of ``signoff run --only
lvs,routing,parasitics`` (its own ``--out``) then read::

    fail opens: 55 of 29504 signal nets open: _00008_ (place5926/A on M1 at
        61.533 90.855 um does not reach _19615_/A), _08039_ (...), net5981 (...)
    fail rules/Metal_Spacing/M3: 6 ...   fail rules/Short/M3: 2 ...
    fail SS: 55 of 29504 loaded nets have no or partial parasitics

The 8 markers are the router's. The 55 opens are not explained yet. The same
55 nets came back after a rebuild of the ECO stage without its closing
``global_route -end_incremental``, so that step is not their cause (the
stage was restored). Left to check: whether the routed database of the
detailed-route stage already has them (the router was capped at 25
iterations in this build), or whether the ECO session's fresh global route
over the routed wires drops them. Until then this lane is not a sign-off
candidate, and the README gives the figures of that stopped run beside
those of ``signoff_lane_first``.
