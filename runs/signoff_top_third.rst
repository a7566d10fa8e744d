Third whole sign-off run of the top
===================================

``signoff run signoff/chamoli_pmu.toml --record -j 8`` on the top of
``top_route_third``, in the build folder that also holds the seventh lane
route, at commit fd3870b with nothing left out. It took 45 minutes, most of
it in DRC, wrote the top's figures to ``runs/signoff.csv``, and ended::

    SIGNOFF FAIL chamoli_pmu (not signed off): 23 passed; failed: gatesim,
    ir, slack, record; open: clocks, electrical, levels

Gatesim, slack and record failed where a pending row had nothing left to
cover (the test-mode gate-level run, mission-mode setup and hold at every
corner, the record's figures), and ir on the new VSS miss. Those rows are
gone or added now, and a run of ``--only gatesim,ir,slack,clocks,electrical,
levels,record`` with the new list is below.

=============  ======  ====================================================
check          result  figure or cause
=============  ======  ====================================================
routing        pass    0 markers
drc            pass    0 markers on 250 of the die's 1,250 windows
lvs            pass    no short
slack          fail    func met at SS, TT and FF (-4.2 ps setup and
                       -19.1 ps hold before); shift and capture hold
                       -60.8 ps (SS), -45.1 ps (TT), -39.3 ps (FF) at 17 to
                       22 endpoints on group 0's crossings, worst
                       ``u_reg_cdc.req_reg`` into its synchronizer; capture
                       setup -55.5 ps on scan_en into
                       ``u_test_clkgen.u_group_gate1.enable_reg``
clocks         open    clock-pin slew 132.6 ps at 35 pins at TT (80.0 ps
                       at 18 before); port-register skew 56.3 ps at 30
                       registers (67.8 ps at 117 before)
electrical     open    up to 0.44 ns at 18 pins at SS on long data nets;
                       the test-mode logic meets (3.35 ns before)
ir             fail    VDD 2.808% at ``u_lane0``, VSS 2.698% at
                       ``u_lane3``, against 1.8%
gatesim        pass    every test, test mode included (three packets lost
                       before), apart from the stale row
levels         open    the lane's own run is OPEN
mutants        pass    30 of 30, 20 of 20 in control logic
goals          pass    die area 124,480.5 um2
=============  ======  ====================================================

With the new list, ``signoff run --only gatesim,ir,slack,clocks,electrical,
levels,record -j 8`` on the same build ended::

    PASS  gatesim      24 of 24 items passed, 314 s
    OPEN  electrical   10 of 19 items passed, 369 s
    OPEN  slack        59 of 66 items passed, 370 s
    OPEN  ir           0 of 2 items passed, 816 s
    OPEN  clocks       20 of 24 items passed, 893 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  record       4 of 4 items passed, 0 s

Every other check passed in the whole run, so the top stands OPEN with this
list. A whole run with it has not been made.

The power check now counts each lane with the 56.93 mW of its own sign-off
run, and the top's total reads 254.6 mW where the second run read 27.2 mW
without the lanes. That is why IR moved from 1.815% at the skip SRAM to
2.81% at the lanes. The drop at the lanes was not traced further.

The clock-pin slew misses are on two leaf nets of the ungated register tree
(``clkbuf_leaf_37_clk_regs`` and ``clkbuf_leaf_31_clk_regs``, BUFx8 with 16
loads each), which reach the distributor's and drain's control registers far
apart, and on split-gate nets of ``u_distributor.u_fanout_b`` at up to 70 ps.
The electrical misses are data nets driven by SDFHx1 outputs and placement
buffers (``place10590``, ``place10008``) whose routed wires are slower than
their global-route estimate. No repair runs after routing.

The project's own scripts on the same build
-------------------------------------------

``make flat-timing``, ``clock-report``, ``clock-slew`` and ``cell-report``
(into a folder of their own), and ``scripts/shift_sim.sh``:

=========================================  =================================
figure                                     result
=========================================  =================================
flat setup, func SS                        -63.0 ps at 20 endpoints, drain
                                           taps' ``in_ready_reg`` into the
                                           lanes' result registers
flat hold, func                            -3.2 ps (SS), -5.5 ps (FF),
                                           ``m_axis_tready`` into
                                           ``u_drain.out_ready_reg``
flat hold, shift and capture               -60.8 ps (SS), -39.3 ps (FF)
scan_en in capture                         setup -55.5 ps, hold +114.2 ps
reset assertion to the handshakes          427.2 to 471.5 ps at SS (550)
core_clk skew over the die, SS             131.7 ps (181.9 ps before)
lane means against the top's, SS           -47.1 to -79.5 ps (+-25)
group 0 skew, shift and capture, SS        135.4 ps
capture arrivals, five groups              135.4 ps at SS, 80.6 ps at FF
group offsets, flop to flop                1.904 to 2.100 ns (2.0 +- 0.2)
clock-path slew limits in the SDCs         none set, nothing to measure
shift simulation                           pass at zero delay, SS and FF
SLVT share, whole design                   48 of 155,711 cells (32%)
hold-buffer area, whole design             6.99% (under 10%)
=========================================  =================================

The shift simulation's hand-off log (excerpt)::

    Netlists: chamoli_pmu (build/chamoli_pmu/6_final.v) with merge_lane
    (build/merge_lane/6_final.v) in u_lane0 to u_lane3

    run          bits compared  mismatches result
    zero_delay   34680          0          PASS
    sdf_SS       34680          0          PASS
    sdf_FF       34680          0          PASS

    frames        load 1..489, capture 490, unload 491..979, last sample 980
                  (10 ns each, test_clk 2 ns)
    Runs: zero_delay sdf_SS sdf_FF, 1066 s
    SHIFT SIM PASS
