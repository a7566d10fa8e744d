Parasitic estimate fitted to the extraction
===========================================

In ``top_route_first`` the top read -42.1 ps of setup slack at SS after
global route and -72.2 ps once the routed database was extracted, so the
repairs before routing worked against an estimate that was too kind. We
compared the two net by net on the same databases: the flow's estimate (the
kit's ``setRC.tcl`` and ``estimate_parasitics -global_routing`` on
``5_1_grt``) against the OpenRCX extraction of the routed level
(``6_final.spef``), for the top of ``top_route_first`` and the lane of
``route_third``, all at SS.

Resistance agreed within a few percent at the median, and the clock nets'
capacitance within 10%. Signal nets did not. Their capacitance reads low in
the estimate, the more so the longer the net, because coupling is about two
thirds of the extracted figure on the band's buses and the kit's values were
correlated on other designs. The clock stage has a second gap. Its placement estimate gives the
clock wires M5's own RC, while the routed trunks run 1.5 to 2.2 times their
Steiner length, which puts the top's flops about 80 ps early.

Fit
---

``scripts/rc_fit/rc_fit.sh BUILD LEVEL OUT`` makes both sets of values from
one routed level. It reads every timed net's global-route length on each
layer from the estimate, with 1 fF/um on one layer at a time. It then takes
the total capacitance of each net from the SPEF and its routed length from
the final DEF, and fits one capacitance per layer by least squares on the
relative error, over the signal nets of 20 um or more. The resistances stay
the kit's. A fit of resistance as well made the estimate more optimistic
(top WNS -44.4 ps at global route against -63.5 ps with capacitance alone),
because it pulled M2 to about 60% of the kit's figure.

For the clock wires the script keeps the ratio of resistance to capacitance
of the extracted clock nets of 20 um or more (0.174 kohm/fF at the top), and
scales both until the clock stage's placement estimate gives the mean
extracted arrival of the ``core_clk`` flops at SS (macros and clock gates
aside). ``make rc-fit`` runs it for both levels into ``build/rc_fit``.

Results
-------

Before and after, on the top of ``top_route_first`` at SS. The ratios are
extracted over estimated, per net, as median and 5th to 95th percentile. The
capacitance rows come from ``rc_fit.sh``. The wire delay, slew and WNS rows
come from the comparison sessions that ``scripts/rc_fit`` was cut down from,
which timed each net with the estimate and with the SPEF, and are not
repeated by the script.

================================================  =================  =================  ========
figure                                            kit                fitted             routed
================================================  =================  =================  ========
capacitance, signal nets of 20 um or more         1.10 [0.82..1.36]  1.05 [0.81..1.21]
capacitance, signal nets of 100 um or more        1.16 [0.91..1.38]  1.04 [0.84..1.15]
capacitance, clock nets of 20 um or more          0.94 [0.65..1.18]  0.96 [0.65..1.09]
wire delay, signal nets of 100 um or more         1.28 [0.93..1.80]  1.16 [0.88..1.50]
slew at the load, signal nets of 100 um or more   1.19 [0.95..1.45]  1.08 [0.89..1.24]
WNS after global route                            -42.1 ps           -63.5 ps           -72.2 ps
``core_clk`` flop mean, placement estimate        702.8 ps (M5)      782.0 ps           782.1 ps
================================================  =================  =================  ========

In the lane of ``route_third`` the signal nets of 100 um or more read
1.24 [0.81..1.43] with the kit's values and 1.03 [0.75..1.18] fitted, and
global route's WNS moved from +3.5 to -21.0 ps against -37.6 ps extracted.

The values that ``rc_fit.sh`` prints for the top, in fF/um, are these. The
flow's global route stage carries them with the kit's resistances.

=====  =========  ========  ===================
layer  kit        fitted    fit before rounding
=====  =========  ========  ===================
M2     1.845E-01  1.67E-01  0.166696
M3     1.540E-01  1.59E-01  0.159402
M4     1.894E-01  2.03E-01  0.202702
M5     1.716E-01  1.75E-01  0.174783
M6     1.761E-01  2.27E-01  0.227496
M7     1.470E-01  1.46E-01  0.145732
=====  =========  ========  ===================

The flow has 2.28E-01 on M6, from rounding the four-digit 0.2275 a second
time. The difference is 0.4%, far inside the spread of the fit.

The clock wire comes out at ``set_wire_rc -clock -resistance 3.39E-02
-capacitance 1.95E-01``, which puts the 9,956 ``core_clk`` flops at a mean
of 782.0 ps against 782.1 ps extracted. The flow's clock stage carries it
rounded to 3.4E-02 and 2.0E-01, and with those values the mean is 789.7 ps,
7.6 ps late. The first comparison had counted 100 ``reg_clk`` flops of
``reg_cdc`` with the ``core_clk`` ones and put the rounded values within 2 ps.
The lane's own fit (M2 to M6 at 1.76, 1.89, 1.95, 2.09 and 1.59E-01, clock
wire 2.53E-02 and 1.29E-01) is not used, and the lane's flow keeps the kit's
layer values and M5's clock wire.

Not checked
-----------

* Only SS was compared. The FF extraction and the hold repairs that work
  from it were not looked at.
* The values were fitted and judged on the same build. No later build, and
  no held-out set of nets, has tested them, so the tables above show how well
  they fit, not how well they predict.
* The clock wire was tuned on the mean arrival alone. The spread of
  arrivals, the lane pins and the other clocks were not matched.
* The clock wire was tuned on the tree of ``5_1_grt``, which holds the
  global route stage's repairs, and not on the clock stage's own database.
* Neither set has yet been through a top build. What they change in the
  top's next build is still to be seen.
