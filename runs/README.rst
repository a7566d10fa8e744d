Runs
====

One row for each run that decided something, with a short record beside this
file. Timing is setup at the slow corner (SS, 0.63 V, 100 C) with the func
SDC, or from the clock stage on with the flow SDC (func with the scan inputs
free), and hold is at the stage's worst corner. Before the clock stage the clocks are ideal and parasitics are placement
estimates, and any slack through an SRAM rests on its typical-only view. Area
is standard-cell area without taps. A dash marks a figure that the stage does
not produce yet.

===================  ===========  ============  =========  ========  =========  ========  ===  ==========
record               level        stage         WNS (ps)   TNS (ns)  hold (ps)  overflow  DRC  area (um2)
===================  ===========  ============  =========  ========  =========  ========  ===  ==========
synth_width          merge_lane   synthesis     \-         \-        \-         \-        \-   2,961
place_first          merge_lane   placement     -132.4     -17.2     \-         \-        \-   3,514
place_first          chamoli_pmu  placement     -1,408.5   -50.6     \-         \-        \-   5,829
clock_first          merge_lane   clock tree    +0.8       0         \-         \-        \-   3,692
ci_checks            merge_lane   placement     -132.4     -17.2     \-         \-        \-   3,514
place_second         merge_lane   placement     -12.7      -0.02     \-         \-        \-   3,550
place_second         chamoli_pmu  placement     -49.0      -0.76     \-         \-        \-   5,829
bench_first          chamoli_pmu  RTL bench     \-         \-        \-         \-        \-   \-
mutants_first        both         RTL bench     \-         \-        \-         \-        \-   \-
place_third          merge_lane   placement     -19.8      -0.11     \-         \-        \-   3,562
place_third          chamoli_pmu  placement     -28.4      -0.17     \-         \-        \-   5,826
clock_second         merge_lane   clock tree    -1.5       -0.002    +3.7       \-        \-   3,975
route_first          merge_lane   global route  -7.3       -0.008    +0.6       0         \-   3,984
route_first          merge_lane   detail route  \-         \-        \-         \-        4    \-
rtl_freeze           chamoli_pmu  trial clock   -89.6      -0.32     -1.2       \-        \-   \-
route_second         merge_lane   placement     -20.1      -0.05     \-         \-        \-   3,578
route_second         merge_lane   clock tree    -4.5       -0.005    +4.5       \-        \-   3,989
route_second         merge_lane   global route  -2.7       -0.003    -6.3       0         \-   4,008
route_second         merge_lane   routed        -89.7      -4.31     -7.1       \-        0    4,008
shift_first          both         shift sim     \-         \-        \-         \-        \-   \-
ir_first             both         IR, trial     \-         \-        \-         \-        \-   \-
signoff_lane_first   merge_lane   sign-off      -89.7      -4.29     -42.9      \-        0    4,008
top_first            chamoli_pmu  placement     -5,038.5   -6,037.8  \-         \-        \-   5,884
top_first            chamoli_pmu  clock tree    -2,622.8   -139.2    +3.8       \-        \-   6,542
eco_first            merge_lane   routed ECO    +6.3       0         -7.1       \-        0    4,008
top_split_trial      chamoli_pmu  clock tree    +7.0       0         +4.0       \-        \-   6,541
top_split_trial      chamoli_pmu  global route  -56.5      -1.4      -20.2      \-        \-   6,630
route_third          merge_lane   placement     -21.8      -0.10     \-         \-        \-   3,671
route_third          merge_lane   clock tree    +8.6       0         +9.9       \-        \-   4,125
route_third          merge_lane   global route  +3.5       0         +13.4      \-        \-   4,133
route_third          merge_lane   routed        -37.6      -0.24     +7.8       \-        8    4,133
route_third          merge_lane   routed ECO    +5.5       0         +7.8       \-        8    4,133
route_third          merge_lane   sign-off (1)  0 (2)      0         -2.9       \-        8    4,133
signoff_lane_second  merge_lane   sign-off      +5.5       0         +7.8       \-        8    4,133
top_route_first      chamoli_pmu  placement     -39.6      -1.13     \-         \-        \-   5,933
top_route_first      chamoli_pmu  clock tree    +4.6       0         +13.6      \-        \-   6,661
top_route_first      chamoli_pmu  global route  -42.1      -0.85     -3.1       \-        \-   6,753
top_route_first      chamoli_pmu  routed        -72.2      -1.96     -11.2      \-        0    6,753
top_route_first      chamoli_pmu  routed ECO    -31.2      -0.11     -11.2      \-        0    6,753
top_route_first      both         flat timing   -55.5      -0.87     -201.6     \-        \-   \-
signoff_top_first    chamoli_pmu  sign-off      -8.5       -0.009    -201.6     \-        0    6,753
rc_fit               both         estimate fit  \-         \-        \-         \-        \-   \-
ir_second            both         static IR     \-         \-        \-         \-        \-   \-
route_fourth         merge_lane   global route  +16.1      0         +10.6      \-        \-   4,255
route_fourth         merge_lane   detail route  \-         \-        \-         \-        186  \-
top_clock_trials     chamoli_pmu  clock tree    -35.0      \-        -46.9      \-        \-   \-
top_clock_trials     chamoli_pmu  global route  -70.7      \-        -0.3       \-        \-   \-
route_fifth          merge_lane   global route  -0.4       -0.0004   +11.9      \-        \-   4,247
route_fifth          merge_lane   routed        -29.3      \-        +5.8       \-        6    4,247
route_fifth          merge_lane   routed ECO    +5.5       0         +5.8       \-        6    4,247
signoff_lane_third   merge_lane   sign-off      +5.6 (3)   0         +5.8       \-        6    4,247
top_clock_trials     chamoli_pmu  global route  -51.3      \-        -61.7      \-        \-   \-
top_clock_trials     chamoli_pmu  global route  -167.6     -2.15     +0.9       \-        \-   \-
route_sixth          merge_lane   global route  -31.9      -0.06     +8.2       \-        \-   \-
route_sixth          merge_lane   detail route  \-         \-        \-         \-        (5)  \-
route_seventh        merge_lane   global route  +12.3      0         +8.5       \-        \-   4,248
route_seventh        merge_lane   routed ECO    +5.5       0         +8.9       \-        5    4,248
signoff_lane_fourth  merge_lane   sign-off      +2.9       0         +8.9       \-        5    4,248
top_route_second     chamoli_pmu  global route  -125.9     -2.36     -1.2       \-        \-   6,910
top_route_second     chamoli_pmu  routed ECO    -11.2      -0.01     -20.3      \-        0    6,910
signoff_top_second   chamoli_pmu  sign-off      -55.3(4)   -0.22     -74.1      \-        0    6,910
top_hold_trials      chamoli_pmu  global route  -228.9     -16.98    -26.5      \-        \-   \-
top_route_third      chamoli_pmu  global route  -47.9      -1.18     +9.5       \-        \-   6,920
top_route_third      chamoli_pmu  routed ECO    +3.8       0         +6.9       \-        0    6,920
signoff_top_third    chamoli_pmu  sign-off      -55.5(6)   -0.22     -60.8      \-        0    6,920
ir_third             both         IR            \-         \-        \-         \-        \-   \-
top_route_fourth     chamoli_pmu  clock tree    -98.6      -12.56    -101.7     \-        \-   6,850
top_route_fourth     chamoli_pmu  global route  -70.4      -0.53     -1.9       \-        \-   7,256
top_route_fourth     chamoli_pmu  routed ECO    -31.8      -0.16     +1.6       \-        0    7,256
signoff_top_fourth   chamoli_pmu  sign-off      -42.0(7)   -0.17     -33.7      \-        0    7,256
ir_fourth            both         IR            \-         \-        \-         \-        \-   \-
top_leaf_trials      chamoli_pmu  clock tree    -119.3     -8.85     +6.2       \-        \-   6,823
top_leaf_trials      chamoli_pmu  clock tree    -86.7      -8.16     -65.5      \-        \-   6,828
prerelease_1_0       merge_lane   sign-off      +7.3       0         +1.5       \-        5    4,247
prerelease_1_0       chamoli_pmu  sign-off      -29.2(8)   -0.11     -57.9      \-        0    7,220
lane_marker_trials   merge_lane   routed ECO    \-         \-        \-         \-        2    \-
lane_marker_trials   merge_lane   global route  -1.5       \-        +5.9       \-        \-   \-
lane_marker_trials   merge_lane   detail route  \-         \-        \-         \-        7    \-
release_1_0          merge_lane   sign-off      +7.3       0         +1.5       \-        5    4,247
release_1_0          chamoli_pmu  sign-off      -29.2(8)   -0.11     -57.9      \-        0    7,220
lane_marker_trials   merge_lane   global route  +11.0      0         +13.9      \-        \-   \-
lane_marker_trials   merge_lane   detail route  \-         \-        \-         \-        3    \-
top_hold_trials      chamoli_pmu  routed ECO    \-         \-        \-         \-        \-   \-
route_eighth         merge_lane   global route  +13.5      0         +12.3      \-        \-   \-
route_eighth         merge_lane   sign-off      +8.4       0         +2.3       \-        0    4,247
route_eighth         chamoli_pmu  global route  -74.7      -2.80     -3.2       \-        \-   \-
route_eighth         chamoli_pmu  sign-off      -42.6(9)   -0.17     -71.3      \-        0    7,280
top_eco_first        chamoli_pmu  routed ECO    -42.7(10)  \-        +2.9       \-        6    7,284
route_ninth          merge_lane   global route  +14.6      0         +8.4       \-        \-   4,247
route_ninth          merge_lane   sign-off      +5.2       0         +9.6       \-        0    4,247
route_ninth          chamoli_pmu  global route  -52.3      -2.18     +2.3       \-        \-   7,282
route_ninth          chamoli_pmu  sign-off      -4.8(11)   -0.005    -3.3       \-        8    7,287
top_eco_second       chamoli_pmu  sign-off      +4.5(12)   0         +5.4       \-        0    7,288
route_tenth          merge_lane   sign-off      +10.3      0         +3.2       \-        0    4,331
route_tenth          chamoli_pmu  sign-off      -16.2(13)  \-        +6.6       \-        0    7,409
route_eleventh       merge_lane   sign-off      +3.4       0         +3.3       \-        0    4,331
route_eleventh       chamoli_pmu  global route  -104.7     -5.47     -18.9      \-        \-   \-
route_eleventh       chamoli_pmu  sign-off      -5.4(14)   -0.012    +6.1       \-        1    7,313
route_twelfth        chamoli_pmu  global route  -163.6     -6.82     -12.6      \-        \-   \-
route_twelfth        chamoli_pmu  sign-off      -43.6(15)  \-        +3.3       \-        0    7,334
route_thirteenth     chamoli_pmu  routed ECO    -27.6      -0.13     +3.3       \-        0    7,333
route_thirteenth     chamoli_pmu  sign-off      -9.5(16)   \-        +3.3       \-        0    7,333
route_fourteenth     merge_lane   global route  +13.5      0         +12.3      \-        \-   4,247
route_fourteenth     merge_lane   routed        -22.0      -0.29     +2.3       \-        0    4,247
route_fourteenth     merge_lane   routed ECO    +7.1       0         +2.3       \-        0    4,247
route_fourteenth     merge_lane   sign-off      +8.4(17)   0         +2.3       \-        0    4,247
route_fourteenth     chamoli_pmu  global route  -112.7     -3.31     -5.8       \-        \-   \-
eco_hold_passes      merge_lane   ECO trial     \-         \-        +12.1(18)  \-        0    \-
route_fifteenth      merge_lane   sign-off      +8.4(19)   0         +2.3       \-        0    4,247
route_fifteenth      chamoli_pmu  global route  -112.7     -3.31     -5.8       \-        \-   7,258
route_fifteenth      chamoli_pmu  routed        -109.9     -2.91     -3.9       \-        0    7,258
===================  ===========  ============  =========  ========  =========  ========  ===  ==========

(1) The whole sign-off run of the third route, stopped after 281 s once it
showed 55 open nets (``route_third.rst``). (2) Setup met in every mode and
corner in that run, read with those nets open and without their parasitics.

(3) Setup in func and shift; capture mode misses by 241.7 ps on scan_en.

(4) Capture mode, scan_en into test_clkgen; func setup -4.2 ps. The top of
``top_route_second`` stands on the fifth lane's views.

(5) Stopped at 1,279 markers after 16 iterations.

(6) Capture mode, scan_en into test_clkgen; func setup and hold met at
every corner. The hold miss is on group 0's crossings in shift and capture.
The trials row is the best of four test-mode hold repairs, none kept
(``top_hold_trials.rst``).

(7) Capture mode, scan_en into test_clkgen; func setup -19.9 ps at SS on the
stream inputs. The hold miss is on group 0's crossings in shift and capture
at FF.

The two ``top_leaf_trials`` rows are its trials B and D, clock stage only,
in scratch folders outside the flow's build.

(8) Func at SS on the stream inputs; capture setup -14.9 ps on scan_en. The
hold miss is on group 0's crossings in shift and capture at SS; func hold
misses by 6.7 ps at FF. These rows are the same flow as ``top_route_fourth``
and ``route_seventh`` built on another machine (``prerelease_1_0.rst``).

The ``lane_marker_trials`` rows are its two trials: a new route of the
marker nets on the prerelease lane's routed database (routed ECO), and an
obstruction over the bank gaps with cells kept off the strap columns
(global and detail route). Neither is in the flow.

The second pair of ``lane_marker_trials`` rows is its trial 3 (via stacks of
one cut on the M3 track grid). Its trial 4 is the flow of ``route_eighth``.

The last ``top_hold_trials`` row is its trial 5: one delay cell on the
routed top; the route of its two nets alone ended at 1,028 markers on a
database whose own route had ended with none, and moved 571 other nets.
Not in the flow.

(9) Capture mode, scan_en into test_clkgen; func setup +6.2 ps at SS, met.
The hold miss is on group 0's crossings in shift and capture at SS; func
hold misses by 3.2 ps at FF at one scan input. The lane of these rows is the
first to end ``SIGNOFF PASS``.

(10) Capture mode, scan_en into test_clkgen, before the ECO stage's swap
search in the test modes existed; hold met in every mode and corner. The
routed top of ``route_eighth`` with the ECO stage's hold repair and its
route of only the touched nets (``top_eco_first.rst``); the DRC column is
sign-off's six routing markers against held nets, which led to the
checker rounds. Its power and IR figures took the lanes at 0 mW and are
not used.

(11) Func at SS at the lane port ``u_lane3/dr_ready``; capture setup and
every test-mode hold met. The hold miss is func at FF at three endpoints
that the ECO stage's hold step left. Both levels from an empty build
folder, with the ECO stage (``route_ninth.rst``).

(12) Func at SS into a skip SRAM's address; capture +6.9 ps on scan_en;
hold met in every mode and corner, clock-pin slew and routing clean. The
routed top of ``route_ninth`` with the ECO stage's second form and the lane
of route_ninth, which its last stages rebuilt unchanged
(``top_eco_second.rst``). The run ended ``SIGNOFF OPEN`` on port-register
skew and the tool-limited IR.

(13) Func at SS; the run ended ``SIGNOFF FAIL`` at both levels on clock-pin
slew at TT (lane 64.9 ps, top 89.8 ps) and more (``route_tenth.rst``).

(14) Output setup in func at SS, ``u_lane3/scan_out[3]`` to
``scan_out[58]``; one routing marker; clock-pin slew at TT 92.5 ps at the
top and 61.44 ps in the lane (``route_eleventh.rst``).

(15) Func at SS, enables of the split clock gates; output setup -19.1 ps;
port-register skew 76.7 ps and clock-pin slew 82.7 ps at TT; the lane of
route_eleventh, ``SIGNOFF OPEN`` (``route_twelfth.rst``).

(16) Func at SS, the worst into a split clock gate's enable in a
distributor tap (8 endpoints, from 27); output setup -20.2 ps at ``scan_out[63]``; the top's ECO stage again on
route_twelfth's routed top, with the port-register delay above the split
gates and the setup edit session; the routed ECO row is the final report
with the flow SDC (``route_thirteenth.rst``).

(17) ``SIGNOFF PASS``; the lane scripts of commit da0c920 (route_ninth's
tree) from an empty build folder; clock-pin slew 58.0 ps at TT. The top on
this lane was in detailed route when the record was written
(``route_fourteenth.rst``).

(18) Hold at FF in func after the ECO stage's main pass and three hold
passes at a target of +12 ps, on a copy of the lane's level folder with
the top's hold settings (+2.3 ps after the detailed route, +4.85 ps after
the main pass); a trial of the passes, not a flow result
(``eco_hold_passes.rst``).

(19) ``SIGNOFF PASS``, 29 checks; the lane of an empty build folder at
commit 720078d, which repeated route_fourteenth's lane stage by stage. The
top on it routed with no marker and was in its ECO stage when the record
was written (``route_fifteenth.rst``).
