Third IR run, both levels routed
================================

``make ir`` at 6 threads on the databases of ``top_route_third`` and the
seventh lane route, in one build folder (commit fd3870b). The workloads are
made as in ``runs/ir_second.rst``. The functional one is the bench's
``workload`` window, 1,317 to 7,050 ns, replayed on both final netlists,
with each SRAM at its stated power and everything scaled by 1.25. In the
shift one, half of every chain's flops toggle each shift cycle and drive
the logic behind them.

::

    workload rail lane mV    lane %   top mV     top %    sum %    limit    verdict
    func     VDD  2.079      0.297    15.578     2.225    2.522    3.0%     PASS
    func     VSS  2.252      0.322    14.872     2.125    2.446    3.0%     PASS
    shift    VDD  0.256      0.037    2.214      0.316    0.353    3.0%     PASS
    shift    VSS  0.262      0.037    1.651      0.236    0.273    3.0%     PASS

Power by part in mW, before the 1.25 scale:

===========================  ======  ===========  =====  ===========
part                         lane    lane         top    top
                             func    shift        func   shift
===========================  ======  ===========  =====  ===========
flops                        4.114   0.941        5.264  1.619
logic that they drive        2.827   1.915        5.329  2.867
clock trees                  2.739   0.307        6.331  0.432
test_clk tree, group gates   \-      \-           0.000  0.110
SRAMs (5, 2 and 0.2 mW)      30.000  1.200        4.000  0.400
lanes, each at its own run   \-      \-           158.9  17.45
total                        39.68   4.36         179.8  22.88
===========================  ======  ===========  =====  ===========

The lane column is ``u_lane0``'s run; the other three lanes read 39.72 to
39.77 mW. The lane's worst point is under ``clkbuf_1_1_0_clk_regs`` and the
top's at ``u_lane0`` (59.45, 154.26) um for VDD and ``u_lane3`` (439.18,
153.87) um for VSS. Against ``ir_second`` the top's share is nearly the same (2.225% on VDD
against 2.218%), and the lane's fell from 0.598% to 0.297% on the lane's
seventh route (the lane of ``ir_second`` was ``signoff_lane_second``'s), so the sums fell from 2.82% and 2.90% to 2.52% and 2.45%.

The sign-off command's own IR check judges the top alone against 1.8% and
counts each lane at the 56.93 mW of the lane's sign-off run, which is more
than this script's 49.7 mW at the 1.25 scale. It read 2.808% on VDD
(``runs/signoff_top_third.rst``), so that check stays open. Both read their worst
point at the same spot, ``u_lane0`` at (59.454, 154.257) um on M1, which is
the lane's centre line. The top's map (``runs/chamoli_pmu_ir_func_vdd.png``)
shows the drop along that line in every lane, where the solver draws the
lane's current as that of one instance. How well this stands for the lane's
real spread of current over its M6 supply pins was not checked.

Maps of the worst rail of each workload and level are in ``runs/``:
``merge_lane_ir_func_vss.png``, ``merge_lane_ir_shift_vss.png``,
``chamoli_pmu_ir_func_vdd.png`` and ``chamoli_pmu_ir_shift_vdd.png``.
