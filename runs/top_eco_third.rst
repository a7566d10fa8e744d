The top's ECO stage with a port-register clock pass (top_eco_third)
==================================================================

Run ``top_eco_third`` is the top's ECO stage of commit eeb9ebc and
everything after it, on the routed top of ``route_ninth``: ``make signoff
THREADS=8 SIDE_CORES=3`` at commit 3041e33 (the same tree as eeb9ebc) in a
copy of route_ninth's build folder. The lane's stages ran again and gave
route_ninth's lane, byte for byte but for the date records of its GDS. The
top was not synthesized, placed or routed again (route_ninth's 30,137
cells). The build folder is no longer on the machine, so the figures below
are those read off its reports when it ran, and no report excerpt or
picture of it is kept.

Cause
-----

Top_eco_second had left port-register skew open at 79.9 ps against 50 ps
at SS. Its sign-off data, read by clock subtree, put the western subtrees
of the ungated ``clk_regs`` tree (``clkbuf_3_2_0``, ``3_1_0``, ``3_0_0``
and ``3_3_0``, which clock the splitter, the tile control and the tile
queue) 77 to 81 ps before the mean at SS. At TT and FF the worst was
``lane_rst_n[3]_reg``, the last flop of scan chain 20 and so a port
register through ``scan_out[20]``, behind ``clkbuf_span_20`` at the end of a
186 um branch (290 ps of slew at FF).

Fix
---

A clock pass ahead of the ECO stage's main pass
(``flow/chamoli_pmu/eco_clock.tcl``, ``flow/lib/eco_port_clock.tcl``) reads
the port registers' arrivals at each corner the way sign-off does, puts one
to three ``BUFx2`` before the drivers of the early clock nets, tries the
late drivers in SLVT where setup holds, and moves a late driver that
clocks only port registers, with its registers, beside the nearest other
load of its input net. Its edits are routed and extracted before the main
pass, whose hold search then times the new wires with parasitics.

Trials on copies of route_ninth's routed top, outside make:

==========================================  =========================  ==================
trial                                       port skew (SS, TT, FF)     other misses
==========================================  =========================  ==================
one pass, clock edits and hold together     pass, 57.0, 67.9 ps        shift and capture
                                                                       hold -19.4 ps
one pass, span buffer also moved            pass, pass, 53.1 ps        as above
two passes                                  pass, pass, 53.3 ps        output setup
                                                                       -1.9 ps
==========================================  =========================  ==================

In the single pass the hold search timed the new buffers' input wires
without parasitics, which let ``core_data[12]_reg`` to
``u_reg_cdc.core_write_data[12]_reg`` through -19.4 ps at FF.

Result
------

The deciding run: the clock pass made 23 edits (14 early nets, and
``clkbuf_span_20`` with ``lane_rst_n[3]_reg`` moved beside
``clkbuf_span_19``) and routed 67 nets with no marker. The main pass made
25 swaps and put 77 hold cells at 71 pins (one endpoint left,
``u_splitter.start_high_b[16]``), 12 slew buffers, and routed 306 nets,
leaving 7 markers on ``net21319`` that sign-off's routing check did not
count, as before. The ECO stage took 2,061 s and the finish stage 212 s.

==============================  ===================  ====================
figure                          top_eco_second       top_eco_third
==============================  ===================  ====================
port-register skew SS, TT, FF   79.9, 57.7, 68.5 ps  pass at every corner
hold, every mode                +5.4 ps              pass

setup, func SS                  +4.5 ps              pass
output setup, func SS           pass                 -2.6 ps
==============================  ===================  ====================

The lane signed off (``SIGNOFF PASS merge_lane``, 29 checks). The top ended
``SIGNOFF FAIL``: the clocks check passed, but the ``port_skew`` pending row
matched nothing, and output setup at SS failed at -2.6 ps from
``u_lane3/scan_out[2]`` to ``scan_out[57]``. The main pass's swap search,
which times the flow's constraints at both corners, read that path at +7.6
ps and left ``place12499`` (``BUFx5``) in RVT; in route_ninth's ECO stage it
had gone to SLVT. The own flat timing and clock report still failed, the
shift simulation (66 chains, SS and FF) and the IR script passed
(1.609% VDD and 1.694% VSS in mission mode). The IR tool row, tried again
on this run, read 2.220% and 2.246% as before.

The ECO stage now also runs a swap search in mission mode at SS alone,
against the sign-off SDC with 12 ps of margin, for that path.
