Hold passes of the ECO stage, tried on the routed lane (eco_hold_passes)
========================================================================

``scripts/trials/eco_hold_passes.sh build/merge_lane SCRATCH``, the
script of this record's commit with the flow of commit 720078d, outside
make, on the lane of this build folder after its detailed route. That lane
was built from an empty folder at commit 411a706 up to its detailed route
(``make lane-detail-route``), and its detailed route gave route_fourteenth's
violation count at every one of its 17 iterations (9,470 s at eight
threads). The trial ran its ECO stage at four threads, its hold searches
three at a time at two threads each, beside the top's place, clock and
global-route stages. Every figure below is from this trial.

What the trial is for
---------------------

The top's ECO stage times hold once, in its main pass, before that pass's
route. The route gives new wires to every net that the pass's chains
touched and to every net whose M1 or M2 wires cross a new cell, so the hold
slack at pins on those nets, the chained pins included, is not the one
that the search read. The stage now ends with hold passes
(``flow/lib/eco_passes.tcl``): each extracts the routed result of the pass
before and runs the level's hold repair (``flow/chamoli_pmu/eco_hold.tcl``)
on it alone, up to three times, until a pass makes no edit.

The lane's own ECO stage has no hold repair and no passes. The trial gives
a copy of the lane's level folder the top's hold settings, hold repair in
its main pass at the top's target of +8 ps, and a target of +12 ps in its
hold passes, so that its passes have pins to repair; the lane's worst hold
after its detailed route is +2.3 ps.

Result
------

Worst hold and setup at FF on each database, extracted and timed in a
session of its own for each mode with the mode's sign-off SDC:

=========  ====================  ====================  ====================  ===============
database   hold, func (ps)       hold, shift (ps)      hold, capture (ps)    setup, func
=========  ====================  ====================  ====================  ===============
5_2_route  +2.33 (a)             +2.33 (a)             +2.33 (a)             +166.39 ps
5_3_main   +4.85 (a)             +4.85 (a)             +4.85 (a)             +166.39 ps
5_3_eco    +12.13 (b)            +12.34 (c)            +12.13 (b)            +166.39 ps
=========  ====================  ====================  ====================  ===============

(a) ``u_result1.u_macro/addr_in[7]``; (b)
``u_merge.u_prefetch_a.g_slot[0].data[30]_reg/SI``; (c)
``u_result1.u_macro/wd_in[25]``. The worst setup at FF is at
``scan_out[0]`` on all three.

The passes, from their logs and hold reports:

* main pass (target +8 ps): one BUFx2 before
  ``u_result1.u_macro/addr_in[7]`` (+2.33 ps at FF; the search measured a
  BUFx2 at 13.30 ps early at FF) and three slew buffers; 13 nets routed
  (6 touched, 7 crossing), no marker. After the route the pin read +4.85
  ps: the chain gained 2.52 ps at the SRAM's address pin, not 13.30.
* hold pass 1 (target +12 ps): 9 pins under the target, that address pin
  at +4.85 ps, six write-data pins of ``u_result1``'s SRAM at +9.21 to
  +11.87 ps and two scan inputs at +11.24 and +11.57 ps; 9 BUFx2, 25 nets
  routed in two rounds, no marker.
* hold pass 2: ``u_result1.u_macro/wd_in[30]`` at +11.57 ps, a pin that
  the first hold pass's search had read at or over +12 ps before its
  route; one BUFx2, 2 nets, no marker.
* hold pass 3: no pin under +12 ps in any mode or corner; its database is
  the stage's ``5_3_eco``.

The hold reports of the four passes (``reports/eco_hold.txt`` and
``reports/eco_hold_1.txt`` to ``eco_hold_3.txt`` of the trial's build
folder), shortened to the pin, its hold slack, the chain and the result::

    main    u_result1.u_macro/addr_in[7]            FF 2.33   BUFx2  repaired
            _30236_/B2, ...entry[0][202]_reg/SI,
            _29820_/A (slew 294.6 to 302.7 ps)                BUFx2  buffered for slew
    hold 1  u_result1.u_macro/addr_in[7]            FF 4.85   BUFx2  repaired
            u_result1.u_macro/wd_in[29]             FF 9.21   BUFx2  repaired
            u_result1.u_macro/wd_in[13]             FF 9.42   BUFx2  repaired
            u_result1.u_macro/wd_in[15]             FF 10.70  BUFx2  repaired
            u_load.b_in_data[207]_reg/SI            FF 11.24  BUFx2  repaired
            u_result1.u_macro/wd_in[14]             FF 11.36  BUFx2  repaired
            u_result1.u_macro/wd_in[32]             FF 11.38  BUFx2  repaired
            u_load.b_in_data[210]_reg/SI            FF 11.57  BUFx2  repaired
            u_result1.u_macro/wd_in[10]             FF 11.87  BUFx2  repaired
    hold 2  u_result1.u_macro/wd_in[30]             FF 11.57  BUFx2  repaired
    hold 3  # 0 delay cells at 0 pins, 0 short of the target, 0 left

No layout picture was committed for the trial: its database is the lane of
route_fourteenth (``merge_lane_final.png``) with 11 BUFx2 and 3 slew
buffers added, and it is not a flow result.

The ECO stage took 2,706 s (the lane's own, without hold repair: 284 s).
Setup at FF did not move; setup at SS was not timed here beyond the hold
searches' own reading, whose setup slack at every chained pin was 667 ps or
more at SS.

What it shows, and what it does not
-----------------------------------

Both effects that the hold passes are there for showed on this lane: a
chain that gained far less than its cell's measured delay at an SRAM input
(the hold search plans a chain from the cell's delay alone), and a pin that
fell under the target after a pass's route without any chain of its own.
The passes found both and repaired them; the stage ended with hold at or
over the hold passes' target in every mode at FF.

The script extracts ``5_2_route`` and ``5_3_main`` again after the
stage, although the stage's main pass and first hold pass had written their
parasitics with the same ``flow/lib/extract.tcl``; the repeat costs about a
minute each and stays, so that the script is the one that ran.

The trial does not show the top's figures: the top's ECO stage with hold
passes has not run. The hold miss that a sign-off of a build of commit
411a706 made elsewhere read, -2.9 ps at FF at
``u_skip_store.u_sram_a.u_macro/addr_in[3]``, is an SRAM address pin on
the top; which of the two effects, or what else, put it there was not read,
since that build is not here.
