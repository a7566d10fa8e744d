Fifth route of the lane
=======================

``make lane-gds lane-views THREADS=14`` with the flow of commit 591d691:
the fourth route's strap columns, pin clearance and 40% slew margin
(``route_fourth``), and a pin escape band. The rows below 6.48 um under the
pin field are removed, so that no cell stands in the 4.32 um above the pins.

Figures at SS with the flow SDC, from the stage reports. The rows from
``routed`` on use parasitics extracted with the kit's rules, the others
estimates.

==================  ========  =========  ==========  ==========  ===========  ============
stage               WNS (ps)  hold (ps)  cells       area (um2)  utilization  hold buffers
==================  ========  =========  ==========  ==========  ===========  ============
placement           -11.2     -20.3      24,306      3,770       58.8%        0
clock tree          +21.9     +8.3       28,226      4,225       65.9%        7.94%
global route        -0.4      +11.9      28,421      4,247       66.2%        8.08%
routed              -29.3     +5.8       28,421      4,247       66.2%        8.08%
after the ECO       +5.5      +5.8       28,421      4,247       66.2%        8.08%
==================  ========  =========  ==========  ==========  ===========  ============

The placed utilization is 53.3% of the remaining 6,412 um2 of rows, within
the floorplan check's 52 +- 2%. The ECO stage applied 11 threshold-voltage
swaps and left out no other change.

The detailed router took 92 minutes at 14 threads. It stood at 601 markers
after its eleventh iteration, as the fourth route did, but then fell to 57
after the sixteenth and 6 after the 22nd, where it stayed to the 25th. The
cells under the pin field moved up: the rows below 12 um hold 201 um2 of
cells in place of 344 um2. The six markers are near the strap columns at
x = 44.1 and 49.6 um, between y = 10.8 and 13.5 um, just above the band::

    Metal Spacing M3   VDD and dr_data[27]; u_result0.rd[5] and VDD;
                       net4079 and VSS; VSS and net9587; _01337_ and VSS
    Short         M5   net7680 and net10014 at (45.65, 12.28) um

Sign-off (``signoff_lane_third``) ends with SIGNOFF OPEN: IR is 0.348%
against the lane's 0.6% share, setup and hold meet in func and shift, and
the markers, one short, four slew misses and capture mode's scan_en setup
stay open.

The staggered shift simulation of this lane passes at zero delay and with
SDF at SS and FF (``scripts/shift_sim.sh --lane-only``; hand-off log in
``build/handoff/shift_sim/merge_lane.log``)::

    shift_sim: PASS, 11 chains, 5725 bits compared, 0 mismatches, log build/shift_sim_lane/zero_delay/shift_sim.log
    shift_sim: PASS, 11 chains, 5725 bits compared, 0 mismatches, log build/shift_sim_lane/sdf_SS/shift_sim.log
    shift_sim: PASS, 11 chains, 5725 bits compared, 0 mismatches, log build/shift_sim_lane/sdf_FF/shift_sim.log
