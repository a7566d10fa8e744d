Third whole sign-off run of the lane
====================================

``signoff run signoff/merge_lane.toml -j 10 --record`` on the lane of
``route_fifth`` (commit 591d691, pending rows of commit 96ec879), with
nothing left out. It ended::

    SIGNOFF OPEN merge_lane (not signed off): 24 passed; open: routing, lvs,
    slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

and took 12 minutes. A first run on the same database a few minutes earlier
ended with SIGNOFF FAIL, only because the IR drop had come under its limit
and the pending row for it had nothing left to cover; the row is gone.

=============  ======  ====================================================
check          result  figure or cause
=============  ======  ====================================================
slack          open    func and shift: setup +5.6 ps (SS), hold +5.8 ps
                       (FF); capture: setup -241.7 ps at SS, scan_en to
                       ``u_load.a_in_data[46]_reg/SE``, 249 of 16,317
                       endpoints
ir             pass    0.348% (2.44 mV) at the workload, against the
                       lane's 0.6% share (0.623% in
                       ``signoff_lane_second``)
routing        open    6 router markers: 5 M3 spacings to VDD or VSS
                       beside the strap columns at x 44.1 and 49.6 um, y
                       10.8 to 13.5 um, and 1 M5 short between net10014
                       and net7680
lvs            open    the one short of the routing row
electrical     open    4 pins over 0.32 ns at SS, worst ``_32163_/B`` at
                       0.376 ns; the 16 loader D pins of the second run
                       meet
drc            pass    0 markers
gatesim        pass    24 of 24
mutants        pass    100% of the draw, controls 95%
goals          pass    die area 20,698 um2 against 20,699 um2
=============  ======  ====================================================

The other checks pass as before.

Capture setup is new in this run: capture mode now times scan_en instead
of holding it at 0 (commit 0bdd105). The tester changes it 8.7 ns into the
lane's frame, which leaves 1.3 ns to every SE pin, and capture mode counts
300 ps of uncertainty there. The flow still builds the scan_en tree against
its own constraints, where scan_en has a -300 ps budget on core_clk with
30 ps of uncertainty, so the repairs aimed about 270 ps too loose. The next
lane build should take the flow's scan_en budget from capture mode.

The four slew misses were not traced.
