Seventh route of the lane
=========================

``make lane-gds lane-views THREADS=8`` with the lane flow of commit 6762844:
the sixth route's two constraint changes (scan_en's budget from capture mode,
test_mode free in the flow SDC) without its hold-cell padding
(``route_sixth``).

Figures at SS with the flow SDC, from the stage reports. The rows from
``routed`` on use parasitics extracted with the kit's rules, the others
estimates.

==================  ========  =========  ==========  ==========  ===========  ============
stage               WNS (ps)  hold (ps)  cells       area (um2)  utilization  hold buffers
==================  ========  =========  ==========  ==========  ===========  ============
placement           -103.3    -19.8      24,374      3,777       58.9%        0
clock tree          +27.4     +13.6      28,289      4,232       66.0%        7.91%
global route        +12.3     +8.5       28,435      4,248       66.2%        7.97%
routed              -26.9     +8.9       28,435      4,248       66.2%        7.97%
after the ECO       +5.5      +8.9       28,435      4,248       66.2%        7.97%
==================  ========  =========  ==========  ==========  ===========  ============

Placement reads -103.3 ps on the scan_en paths, which the new budget times
with ideal clocks, and the clock stage closes them (+27.4 ps). The ECO stage
applied 8 threshold-voltage swaps and touched no net.

The detailed router took 1 h 55 min at 8 threads and converged like the
third route, not the sixth:

=========  =======  =====  =====  =====  =====  =====  =====
iteration  0        4      8      12     15     20     25
=========  =======  =====  =====  =====  =====  =====  =====
third      15,546   935    528    121    38     8      8
sixth      20,540   4,371  3,551  1,550  \-     \-     \-
seventh    17,268   1,097  411    44     9      6      5
=========  =======  =====  =====  =====  =====  =====  =====

So the sixth route's slow convergence came with the padding, since the
seventh differs from it only there. Five markers remain
(``detail_route.drc.rpt``)::

    Metal Spacing  M3  net6386 and VSS                                (70.04, 12.94) um
    Metal Spacing  M3  VDD and clknet_leaf_0_u_result.g_slot[2].slot_clk  (44.41, 12.67) um
    Metal Spacing  M5  clknet_0_u_merge.u_prefetch_a.g_slot[0].slot_clk  (58.39, 117.83) um
    Cut spacing    V4  the same clock net                              (58.39, 117.84) um
    Short          M5  net3278 and net7858                             (48.29, 12.18) um

Three of them are again beside strap columns just above the pin escape
band, as in the fifth route, and the short is again on M5 there. This is the
fourth build in a row that misses a clean route; its 5 markers are the best
figure so far.
