Second whole sign-off run of the lane
=====================================

``signoff run signoff/merge_lane.toml -j 5 --record`` on the lane of
``route_third`` after a new ECO stage (commit 64a6f03), with nothing left out.
It ended::

    SIGNOFF FAIL merge_lane (not signed off): 19 passed; failed: gatesim, ir,
    parasitics, slack, clocks; open: routing, lvs, electrical

and took 25 minutes. The parasitics, slack and clocks failures are only the
pending rows of the earlier route under which nothing failed any more; those
rows are gone now.

The 55 open nets
----------------

The open nets that the stopped run of ``route_third`` found were made by the
ECO stage. ``signoff run --only routing`` found none in ``5_2_route.odb`` and
55 in ``5_3_eco.odb``, and a dump of every net's wire showed that the 55 had
no wire at all after the ECO. Each sat at a cell that the resizer had tried.
The resizer works on a routed database only inside the global router's
incremental mode, and there the router drops the detailed wires of every net
that a tried swap makes dirty.

The swaps are now chosen in a session of their own (``eco_swaps.tcl``), which
writes them to a list and never saves its database. The ECO stage applies
that list to the routed database with ``swapMaster``, which keeps every wire,
and stops if any routed net that no edit touched lost or changed its wires.
The same 22 swaps then left all 29,504 routed nets as they were:

===========================  ==========  ==========
figure (SS, flow SDC)        before fix  after fix
===========================  ==========  ==========
nets without wires           55          0
final setup WNS (ps)         +7.4        +5.5
final hold WNS (ps)          -0.5        +7.8
sign-off setup slack (ps)    \-          +5.5
sign-off hold slack (ps)     -2.9        +7.8
===========================  ==========  ==========

Results
-------

=============  ======  ====================================================
check          result  figure or cause
=============  ======  ====================================================
slack          pass    setup +5.5 ps, hold +7.8 ps over every mode and
                       corner
clocks         pass    the 64.5 ps slew of the second route is gone
electrical     open    0.358 ns at 16 D pins of the loader's input
                       registers (limit 0.32) at SS in every mode
routing        open    the router's 8 M3 markers, 2 of them shorts to VDD
lvs            open    the same two shorts
ir             fail    0.623% on VSS (limit 0.6) at
                       ``clkbuf_leaf_148_clk_regs``
gatesim        fail    the final netlist fails ``test=testmode`` for three
                       of four initial states
power          pass    56.8 mW
drc            pass    on 46 of 228 windows
bench,         pass
coverage,
mutants
=============  ======  ====================================================

The slew misses are each a BUFx2 input buffer beside its port on the south
edge, driving about 31 fF of wire to a register of ``u_load`` (``input6521``
drives ``u_load.a_in_data[111]_reg/D`` with 262 ps at its output and 358 ps at
the pin). The repairs run on global-route estimates, which read these wires
lighter than the extraction does. The next lane build needs more slew margin
or a limit in the flow SDC below the Liberty figure.

The markers sit where the south-edge pin field (pins on every second M3 and
M5 track) crosses the via stacks that join the M2 rails to the M5 straps at
x = 44.2 and 49.6 um. Those stacks block M3 in every row, and the pins' wires
have to pass between them. The next lane build should keep the stacks out of
the band above the pin field, or move the straps clear of it.

The gate-level failure
----------------------

The failure is in the capture part of the testbench's test-mode test. The
test held both resets for 3 capture pulses, where the interface gives
``core_rst_n`` a minimum of 16 ``core_clk`` cycles. Lane ``k``'s reset passes
``k`` + 1 pipeline stages of ``lane_rst_n`` and the lane's own reset register,
so lanes 2 and 3 were still in reset when the drain's buffers took beats
again. One of them took a stale beat that the random shift had left on lane
2's result port (at 1108 ns with the first initial state), and every later
tile was then one entry off. The synthesized netlist has no scan chains, so
the shift left nothing there, and it passed. The test now holds the resets
for 16 pulses. A rerun of ``--only gatesim`` is recorded in the runs table.

Shift simulation
----------------

``make shift-sim-lane`` on the same netlist passed at zero delay and with SDF
at SS and FF, 11 chains and 5,725 bits each. The capture failure at SS of
``shift_first`` is gone since ``scan_en`` became a buffer tree with its frame
budget.

Rerun after the fixes
---------------------

The same command at ``-j 14``, after the bench fix and the pending update
(commit a54a2a7), on the lane's GDS as the rerun ECO wrote it again::

    SIGNOFF OPEN merge_lane (not signed off): 23 passed; open: routing, ir,
    lvs, electrical

It took 11 minutes. Gatesim passed 24 of 24, and the open checks are those
of the pending rows.
