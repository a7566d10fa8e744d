Fourth whole sign-off run of the lane
=====================================

``signoff run signoff/merge_lane.toml -j 7`` on the lane of ``route_seventh``
(commit 6762844), with nothing left out, took 18 minutes and ended::

    SIGNOFF FAIL merge_lane (not signed off): 23 passed; failed: drc, slack,
    electrical, record; open: routing, lvs; not applicable: frozen, antenna,
    rebuilt, levels, faults

Slack and electrical failed only because two pending rows had nothing left
to cover (capture setup and slew), and record because the recorded setup
slack was still the third run's -0.242 ns. DRC failed on one V4 spacing,
the router's own cut-spacing marker. With those rows removed and the DRC
miss added to the routing class, the run was repeated with ``--record``
(``-j 6``, 20 minutes beside other runs), which wrote the lane's figures to
``runs/signoff.csv`` and ended::

    SIGNOFF OPEN merge_lane (not signed off): 25 passed; open: routing, drc,
    lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ======  ====================================================
check          result  figure or cause
=============  ======  ====================================================
slack          pass    setup +2.9 ps and hold +8.9 ps, every mode and
                       corner; capture -241.7 ps in the third run
electrical     pass    every pin within 0.32 ns (0.376 ns at four SRAM
                       enables in the third run)
routing        open    5 router markers: M3 spacings to VSS and VDD at
                       (70.04, 12.94) and (44.41, 12.67) um, an M5 spacing
                       and a V4 cut spacing on a prefetch slot's clock net
                       at (58.39, 117.83) um, and an M5 short between
                       net3278 and net7858 at (48.29, 12.18) um
lvs            open    the short of the routing row
drc            open    the V4 spacing of the routing row
ir             pass    0.35% worst rail against the lane's 0.6% share
gatesim        pass    24 of 24
mutants        pass    the lane's draw
goals          pass    die area 20,698 um2 against 20,699 um2
=============  ======  ====================================================

The other checks pass as before. The shift simulation of this lane
(``make shift-sim-lane``) passes at zero delay, SS and FF, 5,725 bits in 11
chains with no mismatch.
