Second IR run, both levels routed
=================================

``scripts/ir_drop.sh`` with the arguments of ``make ir`` at 3 threads, on the
routed databases that ``make all`` built last: the lane of
``signoff_lane_second`` and the top of ``top_route_first``. This is the
current build, not the final one. The lane's grid and pin changes of commit
fd4145c are not in these databases yet. The scripts ran from a copy of commit
83d8c43 with this change's IR scripts, and took 2,395 s.

Since ``top_route_first`` the script also counts the power by part, checks
that the shift workload reaches the logic behind the scan flops, and leaves
a small map of the worst rail of each workload at each level. The drops are
the same as in that build's run of ``make ir``, because the databases and the
activity are the same.

How the workloads are made
--------------------------

Functional. The testbench's ``workload`` run (back-to-back union tiles of
distinct doc IDs) runs once on the RTL, which checks it to the end and marks
its steady-state window, 1,317 to 7,050 ns, where load, merge and drain run
at once in different lanes. The same stimulus then runs on both final
netlists in Verilator and records the window's activity (1,391,418 nets).
Each lane is solved with its own activity, and the top with each lane at the
power of its own run. Every list and result SRAM counts at 5 mW and each skip
SRAM at 2 mW. The timer's power of every other instance is taken from the
activity, and everything is scaled by 1.25 before the grid is solved. The
activity covers 95.9% of the lane's pins and 96.8% of the top's, and the
timer's defaults fill the rest.

Shift. The shift SDC of each level sets ``test_mode`` and ``scan_en`` to 1
and defines the clocks, so the lane's clock runs at 100 MHz with a 1 ns pulse,
and at the top ``test_clk`` runs at 500 MHz up to the five group gates and
each group clock at 100 MHz below them. Every scan flop output (4,989 in a
lane, 10,044 in the top) gets a density of 0.5 toggles per shift pulse with a
duty of 0.5, which is half of every chain's flops changing each shift cycle,
and the tester's data inputs toggle as often. ``scan_en`` selects only the
flops' inputs, so these toggles also run into the functional logic behind
them. The timer carries them there by the cells' functions, and the script
now checks the first gates after the scan flops:

=====  ================  ==============  ===============================
level  gates after the   without a       mean toggles a second
       scan flops        toggle          (flop outputs 5.0e7)
=====  ================  ==============  ===============================
lane   6,599             0               5.58e7
top    13,170            0               5.55e7
=====  ================  ==============  ===============================

The SRAMs idle at 0.2 mW each, as their guard holds them while ``scan_en`` is
1, and all four lanes count at the one lane run's power. No power is scaled.

Power by part
-------------

Parts are found from the netlist. Registers are the cells with a register
clock pin. The clock trees are every cell reached from a clock port through
buffers, inverters, muxes and clock gates (a gate only from its clock pin),
down to the register clock pins, and every register must be reached. At the
top the cells reached only from ``test_clk`` form its own part, which is its
tree up to and including the five group gates. The rest is logic. Figures in
mW as counted, before the 1.25 scale.

==========================  ======  ==============  =========  ========  =========
part                        lane    lane func       lane       top       top
                            cells   (lanes 0 to 3)  shift      func      shift
==========================  ======  ==============  =========  ========  =========
flops                       4,989   4.125 to 4.148  0.948      5.249     1.622
logic                       22,042  2.744 to 2.807  1.821      5.201     2.807
clock trees                 650     2.705 to 2.710  0.303      5.643     0.384
``test_clk`` tree and       \-      \-              \-         0.000     0.112
group gates (34 cells)
SRAMs                       6       30.000          1.200      4.000     0.400
lanes                       \-      \-              \-         158.481   17.088
total                               39.575 to       4.272      178.574   22.414
                                    39.665
given to the grid                   49.468 to       4.272      223.218   22.414
                                    49.581
==========================  ======  ==============  =========  ========  =========

The top has 10,067 registers, 28,572 logic cells, 1,945 cells in its mission
and group trees and 2 SRAMs. The SRAMs set the functional figure (124 of
178.6 mW), which is why shift, with every SRAM idle, draws an eighth of it
although it moves half the flops every cycle. The ``test_clk`` tree draws
almost nothing in the functional run, where the testbench holds ``test_clk``
still.

Drop
----

Static drop at TT (0.7 V) at the worst supply pin of each level, the lane fed
at its M6 supply pins and the top at five points across each 16 um bump pad
on its own net's M9 strap (25 VDD and 25 VSS bumps). ``scripts/ir/judge.tcl``
adds the two levels on each rail::

    workload rail lane mV    lane %   top mV     top %    sum %    limit    verdict
    func     VDD  4.186      0.598    15.528     2.218    2.816    3.0%     PASS
    func     VSS  5.471      0.782    14.817     2.117    2.898    3.0%     PASS
    shift    VDD  0.628      0.090    2.104      0.301    0.390    3.0%     PASS
    shift    VSS  0.974      0.139    1.463      0.209    0.348    3.0%     PASS
    func VSS: merge_lane is over its share of 0.750% at 1.25 times the power
    IR PASS

Against the first estimates on a trial top (``ir_first``):

=========  ====  ===============  ==============
workload   rail  sum, ir_first    sum, ir_second
=========  ====  ===============  ==============
func       VDD   7.28%            2.82%
func       VSS   8.58%            2.90%
shift      VDD   1.00%            0.39%
shift      VSS   0.98%            0.35%
=========  ====  ===============  ==============

Both sums hold the 3% limit, with 0.10% to spare on functional VSS. The lane
alone is over its share on VSS, 0.782% against 0.75% at 1.25 times, at
``clkbuf_leaf_148_clk_regs`` (74.1, 135.0 um) in lane 3's run. That is the
pin where sign-off found 0.623% at the workload's power
(``signoff_lane_second``), and 0.782% divided by 1.25 is 0.626%. The lane's
grid change of fd4145c aims at it.

The top's functional maximum lies at the lanes' supply pins (VDD at
``u_lane0``, 59.5, 154.3 um, and VSS at ``u_lane3``, 439.2, 153.9 um). On the
top's M7 map the drop runs in a strip over each lane's centre line, although
the lane's M6 supply pins span its whole width and its SRAMs stand at its
west and east edges. The solver takes each lane as one instance of 49.5 mW,
and how it spreads that current over the pins was not checked, so the
top's drop over the lanes is less certain than in the band. In shift the top's worst pins
are buffers of the ``test_clk`` tree in the band (218.0, 32.7 um and 337.6,
32.4 um), and the lane's are rail points near its south edge.

Maps
----

``make ir`` now writes a 2 um grid of the drop on M1 for the lane and a 6 um
grid on M7 and M1 for the top (``LEVEL/TAG.NET.LAYER.csv``), a picture of
each, and copies the picture of each workload's worst rail at each level to
``maps/``. The lane's picture is M1 and the top's is M7, which covers the
whole die and shows the bumps as the low spots. These four are in
``runs/``:

============================================  ====  =========  ===========
picture                                       rail  worst      run
============================================  ====  =========  ===========
``runs/merge_lane_ir_func_vss.png``           VSS   5.471 mV   lane 3 func
``runs/chamoli_pmu_ir_func_vdd.png``          VDD   15.528 mV  top func
``runs/merge_lane_ir_shift_vss.png``          VSS   0.974 mV   lane shift
``runs/chamoli_pmu_ir_shift_vdd.png``         VDD   2.104 mV   top shift
============================================  ====  =========  ===========

Checks
------

Each new check was seen to fail on a bad input. A copy of the script that
forces the first gates after the scan flops quiet stopped with ``the scan
flops' toggles do not reach the logic behind them`` (6,599 of 6,599 quiet).
A copy whose clock walk stops at clock gates stopped with ``2314 of 4989
registers are clocked from outside the clock trees``. The judge gave ``IR
FAIL`` on this run's results with one picture removed, with one run's power
by part removed, and with a whole level's removed. The second case passed at
first and was fixed after the run, so the judge was run again on the run's
results, and its summary matched the run's own.

Not covered
-----------

The analysis is static, at TT only, with ideal sources at the bumps (no bump
or package resistance) and the kit's extraction rules for M8 and M9. The
shift densities are a statistical model with independent toggles, and all
four lanes are taken as alike in shift. The SRAM figures are the
specification's, not the macros' own. In the lane's shift run the macros'
typical view gives 2.39 mW for the six, about 0.4 mW each, twice the 0.2 mW
counted. The results of the rebuilt lane of fd4145c are still to come.
