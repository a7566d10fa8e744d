Second placement of both levels, after the RTL timing fixes
===========================================================

The first placement (``place_first``) missed the -50 ps goal at both levels,
and its worst paths pointed at the RTL. This run is ``make all`` on the RTL
with those fixes and with the scan chains set from the first synthesis. Timing
is setup at the slow corner with the func SDC, ideal clocks, scan flops, clock
gates, 5% derates and 30 ps of uncertainty. Paths through an SRAM rest on its
typical-only view and are estimates.

What changed
------------

* Lane: ``issued_all`` and ``exhausted`` in ``lane_prefetch`` became flops
  computed from next-state values, every ``ld_*`` input is registered at the
  lane's edge before any decode, and the merge loop's 32-bit compares run a
  cycle ahead on every pair a shift can bring into view. The shared spill
  register went, and list B now waits one cycle on a bank clash.
* Top: the stream handshakes are forced low by their own reset synchronizer
  ahead of the logic's reset tree, the register port's core-reset mask comes
  from a synchronizer on ``reg_clk``, the splitter's pick is retimed (44
  cycles to the boundaries, limit 48), and the per-lane reset and operator
  flops are no longer equal, so synthesis keeps one for each lane.
* Scan: 22 chains in the top and 11 in each lane (66 ports).

Results
-------

===========  =========  =========  ==========  ==========  ===============
level        WNS first  WNS now    TNS first   TNS now     failing now
===========  =========  =========  ==========  ==========  ===============
merge_lane   -132.4 ps  -12.7 ps   -17.2 ns    -0.023 ns   4, all scan_out
chamoli_pmu  -1,408 ps  -49.0 ps   -50.6 ns    -0.761 ns   20
===========  =========  =========  ==========  ==========  ===============

Both levels are within 5% of the 1.0 ns period at placement. The lane's
remaining misses are chain-end flops driving ``scan_out`` pins on the south
edge against the 600 ps budget; the chain order and pin places decide them,
not the logic. The top's worst path runs from ``s_axis_b_tvalid`` (400 ps
input delay) through the tile-start decision into ``u_skip_store.slot_b``::

    Startpoint: s_axis_b_tvalid (input port clocked by core_clk)
    Endpoint: u_skip_store.slot_b[1]_reg
                                -49.0   slack (VIOLATED)

``check_floorplan`` passes at both levels: lane utilization 52.1% of the
rows at the start, 11 chains of 453 to 454 flops; top outline 498.96 x
249.48 um (2:1), channels up to 11.988 um, 22 chains of 456 to 457 flops,
all 66 chains 0.9% apart.

==================  ===========  ===========
figure              merge_lane   chamoli_pmu
==================  ===========  ===========
placed cells        22,096       33,802
flops               4,989        10,067
cell area (um2)     3,550        5,829
SLVT cells          0%           0%
==================  ===========  ===========

Not run here: clock trees, hold, the fast corner, routing.
