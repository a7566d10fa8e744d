First whole sign-off run of the top
===================================

``signoff run signoff/chamoli_pmu.toml -j 10 --record`` on the top of
``top_route_first`` (flow of commit 48eed65) with the lane of
``signoff_lane_second``, with nothing left out, under the configuration of
commit 83625ae. It ended::

    SIGNOFF OPEN chamoli_pmu (not signed off): 24 passed; open: lvs, slack,
    clocks, electrical, levels; not applicable: frozen, antenna, rebuilt,
    faults, record

and took 40 minutes, most of it in drc. Every miss is on the pending list. A run of the same database one
commit earlier also failed structure (66 unread inputs) and crossings (257
handshake crossings in func, 359 reset-pin crossings in capture), because the
configuration listed neither; 83625ae lists the register handshake's
synchronizers, the qualified data and resets, the test-mode reset bypass and
the unread inputs with their reasons, and both checks then passed.

=============  ======  ====================================================
check          result  figure or cause
=============  ======  ====================================================
slack          open    setup -8.5 ps at SS in func (1 stream input); hold
                       -11.2 ps at FF in func (skip SRAM address); hold
                       -202 ps (SS) to -103 ps (FF) in shift and capture,
                       between group 0's ``core_clk`` and ``reg_clk``
                       branches
clocks         open    104.7 ps of slew at 11 clock pins at TT (limit 60),
                       worst ``lane_rst_n[2]_reg/CLK``
electrical     open    6.87 ns of slew at up to 68 pins fed by one TIELO
                       cell; ``test_frame`` has no port buffer
lvs            open    the lane's M3 short to VDD, in three of its copies
levels         open    the lane's own run is not PASS
ir             pass    1.80% at the workload's power
routing        pass    no marker, 759 mm of wire
drc            pass    on 250 of the die's 1,250 windows
power          pass    26.1 mW (sign-off's power figure)
crossings,     pass    with the entries of 83625ae
structure
gatesim,       pass    on the synthesized and the final netlist
bench,
coverage,
mutants
=============  ======  ====================================================

The causes and the next build's changes are in ``top_route_first.rst``: the
port registers' clock arrival behind split clock gates (stream-input setup
and its hold cells), the test-clock inputs of group 0's two muxes, tie cells
split by load, a port buffer on ``test_frame``, and hold buffering in the ECO
stage for the SRAM address pin.
