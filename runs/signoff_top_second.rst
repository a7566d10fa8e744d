Second whole sign-off run of the top
====================================

``signoff run signoff/chamoli_pmu.toml -j 7`` on the top of
``top_route_second`` (its build folder, with the fifth lane route's GDS and
views), from a clean clone of commit 6762844, with nothing left out. It took
51 minutes, most of it in DRC, and ended::

    SIGNOFF FAIL chamoli_pmu (not signed off): 21 passed; failed: gatesim,
    ir, lvs, slack, clocks, electrical, record; open: levels

LVS and the port-buffer item of electrical failed only because their
pending rows had nothing left to cover: both are clean now, and the rows
are gone. Every other miss has its row in ``signoff/pending``.

=============  ======  ====================================================
check          result  figure or cause
=============  ======  ====================================================
routing        pass    0 markers (the lane's short of ``top_route_first``
                       is gone with that lane)
drc            pass    0 markers
lvs            pass    no short (one VDD short seen through three lanes in
                       ``signoff_top_first``)
slack          fail    func setup -4.2 ps at 3 stream inputs (-8.5 ps
                       before); func hold -19.1 ps (SS) on one scan path;
                       shift hold -37.1 ps at group 0's crossings (-202 ps
                       before); capture setup -55.3 ps at test_clkgen
                       (-179.7 ps), capture hold -74.1 ps on scan_en into
                       lane 3
clocks         fail    clock-pin slew 80.0 ps at 18 pins at TT (104.7 ps
                       at 11 before); port-register skew 67.8 ps against
                       50
electrical     fail    up to 3.35 ns at the clock muxes' test selects and
                       other test-mode logic; the tie cells meet (6.87 ns
                       before)
ir             fail    1.815% on VDD against 1.8% at the skip SRAM b
gatesim        fail    test mode, 3 result packets lost: the scan_en
                       branch gave one inverted load the true scan_en
levels         open    the lane of these views has no PASS of its own
record         fail    figures differ from those recorded for the first run
mutants        pass    30 of 30, 20 of 20 in control logic
goals          pass    die area 124,480.5 um2
=============  ======  ====================================================

The own scripts on the same build (``flat_timing.sh`` from the same clone):
flat setup -45.8 ps at SS in func on top-to-lane paths, hold as above, the
reset-assertion paths to the stream handshakes at 481.8 to 502.7 ps against
550 ps (670 to 687 ps before), core_clk skew 181.9 ps at SS over the die,
all in the top's own registers, lane means -14.6 to +47.1 ps from the top's,
and every group offset within 2.0 +- 0.2 ns (1.894 to 2.133 ns; group 0 to
1 was 1.654 to 1.889 ns). The shift simulation
(``shift_sim.sh``) fails at zero delay already (11,811 of 34,680 bits, 9,990
chain flops wrong after the load), and at SS and FF with SDF. That is
consistent with test_clkgen's gate-enable logic, which the scan_en branch
inverted, but it was not traced further.
