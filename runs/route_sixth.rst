Sixth route of the lane (stopped)
=================================

``make lane-gds lane-views THREADS=9`` with the lane flow of commit 1468da2:
the fifth route's floorplan, with three changes.

* The flow SDC takes scan_en's budget from capture mode. Capture mode
  leaves 1,000 ps from the tester's change to every SE pin, and the flow now
  allows 870 ps, where the fifth route's -300 ps budget let the repairs
  build a 1,242 ps tree (``signoff_lane_third``, -241.7 ps in capture).
* The flow SDC leaves test_mode free. Under func's constant the repairs
  skipped the SRAM guard (test_mode and scan_en into each SRAM's enable),
  and one AND2x2 drove six SRAM enables over 125 um at 0.376 ns of slew,
  the four slew misses of ``signoff_lane_third``.
* Every hold cell kept a free site on each side in the legalisations after
  hold repair. On the fifth route's global-route database that took the
  rows above the pin field from 97-99% to 87-93% full.

Figures at SS with the flow SDC, from the stage reports.

==============  ========  =========  ==========
stage           WNS (ps)  hold (ps)  cells
==============  ========  =========  ==========
placement       -103.3    -19.8      \-
clock tree      -3.6      +8.2       \-
global route    -31.9     +8.2       28,425
==============  ========  =========  ==========

Placement reads -103.3 ps against the fifth route's -11.2 ps, on the scan_en
paths that the new budget times, and global route -31.9 ps against -0.4 ps.
The detailed router converged far more slowly than on the earlier routes:

=========  =======  =====  =====  =====  =====  =====  =====
iteration  0        4      8      12     14     15     25
=========  =======  =====  =====  =====  =====  =====  =====
third      15,546   935    528    121    86     38     8
sixth      20,540   4,371  3,551  1,550  1,279  \-     \-
=========  =======  =====  =====  =====  =====  =====  =====

It was stopped after 2 h 33 min, at 1,279 markers, since the stage fails
above 500 and nothing suggested it would reach the fifth route's 6. Two of
the changes act on placement, and this run cannot tell which caused the
slow route. The padding is the one that spreads cells across the whole
lane, so the seventh route drops it and keeps both constraint changes.
The router wrote no marker report, so where the markers stood is not known.
