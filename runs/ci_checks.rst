CI checks of the lane flow, shown failing
=========================================

``make ci-lane`` synthesizes and places ``merge_lane`` and then runs
``scripts/check_floorplan.tcl`` on the placed lane. The flow stops on four
faults of its own. We gave each one a broken copy of an input in the build
folder, with everything else as committed, and each stopped the floorplan
stage before it wrote a database.

=============================  ==========================================================
fault                          broken input
=============================  ==========================================================
unconstrained endpoint         func SDC without the tap outputs' output delays
constraint matching nothing    func SDC with a false path to ``u_merge.no_such_reg/D``
illegal macro                  floorplan script moving ``u_bank3`` down by 0.07 um
unconnected supply pin         grid script leaving VSS off every ``u_*`` instance
=============================  ==========================================================

In the same order, the flow printed::

    FLOW-ERROR: 266 unconstrained endpoint(s), listed in build/merge_lane/reports/floorplan.check_setup.txt

    [WARNING STA-0363] pin 'u_merge.no_such_reg/D' not found.
    FLOW-ERROR: SDC build/merge_lane/scratch/bad/not_found.sdc: 1 object(s) not found

    macro: u_bank3.u_macro is off the grid (521 pins off their tracks)
    macro: u_bank3.u_macro overlaps u_bank2.u_macro
    FLOW-ERROR: 2 illegal macro placement(s)

    FLOW-ERROR: 4263 unconnected supply pin(s)

A macro counts as on the grid when its origin is on the manufacturing grid and
every signal pin lies on a track of its layer. The kit's manufacturing grid is
one database unit, so the track test is the one that can fail.

check_floorplan
---------------

We broke a copy of the placed lane once for each of its checks: a list bank
turned to R0, ``clk`` moved to the north edge, one scan input cut loose and a
VDD strap on M7, with a floorplan copy that lost a tenth of its rows. Each of
these checks failed.

::

    utilization  FAIL 57.8% of 5715 um2 of rows (target 52 +- 2%)
    keep-out     FAIL 6 macros, halo 5.0 um, 7245 intrusions
    pin-sides    FAIL 818 signal pins, 1 off their edge
    orientation  FAIL 6 macros, 1 facing away
    chains       FAIL 10 chains of 467, 468, 468, 468, 468, 458, 468, 468, 468, 468 flops, 10 scannable flops outside them
    layers       FAIL signals to M6, supply to M6, 1 above

The top's own placed database fails the chain length and the balance as it
stands (``place_first.rst``)::

    chain-length FAIL longest 1254 flops (limit 500)
    balance      FAIL 467 to 1254 flops over 48 chains, 62.8% apart (limit 5%)

A copy of the top with two ``m_axis_tdata`` pins swapped, the east lane moved
1 um east and the die 1 um taller failed the top's own checks::

    hub-order    FAIL 878 south pins, 1 out of order
    outline      FAIL 497.664 x 249.832 um, 1.992:1
    lanes        FAIL 4 lanes west to east, widest channel 12.610 um (limit 12)

On the committed inputs the lane passes every check, so ``make ci`` passes.

Run time
--------

From an empty build folder, with 6 threads, the lane took 12 s to synthesize,
10 s for the floorplan, 84 s to place and 2 s to check, under two minutes in
all. That leaves most of CI's 20 minutes to the other jobs.
