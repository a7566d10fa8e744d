First bench and CI runs on the whole RTL
========================================

The testbench (``tb/chamoli_pmu_tb.sv``) was written from the interface
document, not from the RTL. Its twelve runs were run by ``signoff run
signoff/chamoli_pmu.toml --only lock,design,bench`` and again at the lane
level, where the same bench tests ``merge_lane`` as it stands in the top
(``dut.u_lane0`` to ``u_lane3``). Both pass on the RTL of this commit::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        17 of 17 items passed, 75 s
    figures: bench_steady_start_ns=1317 bench_steady_end_ns=7050
             bench_union_tile_cycles=862 bench_intersect_tile_cycles=621
             bench_even_tile_cycles=600 bench_lopsided_tile_cycles=671

The intersection figure is the largest interval between result ``tlast``\ s
over ten back-to-back full intersection tiles after the first: 621 cycles
against the goal of 1,050. The lopsided tile of the design review (DR-2)
takes 671 cycles beside 600 for the even one. A union of full tiles takes
862 cycles a tile, set by the drain at four entries a cycle.

The first bench build took 17 to 19 minutes, because Verilator inlines every
task at each call site and the bench made a 43 MB C++ file. Tile building now
uses class methods and every register transfer goes through one host
process, and the build takes about a minute.

What failed
-----------

The mutant check first runs every bench run on the RTL as Yosys reads it,
with no mutant switched on. That run fails, at the top and at the lane level::

    error run: with no mutant on, run test=workload of chamoli_pmu_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL (31 errors), after: ERROR at
    1424.500 ns: tile 0: m_axis_tuser set on a good tile

So no mutant was judged in this run. ``mutants_first`` records the cause and
the fix.

Own checks seen failing
-----------------------

``scripts/xcheck.sh`` (four-state Icarus, no control output unknown after
reset) passes on the RTL and fails when neither reset is ever asserted
(``scripts/xcheck.sh +no_reset``)::

    XCHECK FAIL 139 cycles with an unknown control output

The whole CI (``.ci/run`` on a fresh clone, with the mutant item then pending)
took 7 minutes 12 seconds.
