Second routed top
=================

The top flow of commit 1468da2 (``runs/top_clock_trials.rst``: trunk delay
buffers out, mux inputs aligned, every clock gate's flops balanced as a
group, a leaf buffer for each skip SRAM, test_clkgen's scan_en branch, the
reset-assertion arcs timed), built to GDS and views on the views of the
fifth lane route. The lane's seventh route finished later, so the lane's
``make`` targets were held back with ``make -o`` on its stamps::

    make BUILD=/var/cache/chamoli/build7 THREADS=7 -o .../views.* -o .../gds.* -o .../finish.* top-gds top-views

Figures at SS with the flow SDC, from the stage reports. The rows from
``routed`` on use parasitics extracted with the kit's rules.

==================  ========  =========  ==========  ==========  ===========  ============
stage               WNS (ps)  hold (ps)  cells       area (um2)  utilization  hold buffers
==================  ========  =========  ==========  ==========  ===========  ============
placement           -186.6    +21.5      35,871      5,940       20.6%        0
clock tree          -112.6    -47.0      41,369      6,791       23.6%        4.57%
global route        -125.9    -1.2       42,113      6,910       24.0%        4.87%
routed              -89.2     -19.1      42,113      6,910       24.0%        4.87%
after the ECO       -11.2     -20.3      42,113      6,910       24.0%        4.87%
==================  ========  =========  ==========  ==========  ===========  ============

The group balance added 594 buffers and the mux-input balance 6. Every
clock mux stood 1.5 to 1.6 um from its gate at global route. The detailed
router took 1 h 57 min at 7 threads and ended with no marker. The ECO stage
applied 61 threshold-voltage swaps. Its last setup miss in the flow's terms
is scan_en into lane 3 (-11.2 ps), which the fifth lane's view asks for
about 1.24 ns before its clock. The hold misses left after the ECO are on
scan_en and scan_in, whose minimum the flow SDC leaves at 0, and on one
scan path (-19.1 ps), which the ECO stage has no means to mend.

This placement is not the one of the trials: it was made at 2 threads with
the new flow SDC, and reads -186.6 ps against -159.6 ps. At global route
the worst path is a distributor tap's ``in_ready_reg`` into its own gate
copies (-125.9 ps): the register sits on a far leaf of the ungated tree
(clock 857.5 ps at SS) and the gate copies early (537.8 ps). Read again on
``5_1_grt.odb``, the gate groups' mean arrivals spread from 728.6 to
910.1 ps, although the clock stage had balanced them within 12 ps on its
own estimate, so the balance does not survive the global route's wires.

What the sign-off run shows is in ``runs/signoff_top_second.rst``. The
gate-level capture test fails because the scan_en branch followed the
tree through an inverter: ``_25903_/C``, which took the inverted scan_en,
got the true one. The clock script now follows buffers only (commit
ec20519), shown on this top's ``3_place.odb`` to find the inverter's input
and ``_25875_/B2`` instead. The top was not built again.
