Both levels from an empty build folder, with the register-reset fix and trees for SS (route_tenth)
==================================================================================================

``make signoff THREADS=11 SIDE_CORES=3`` at commit bca04cd in a build folder
that started empty on a new machine. The lane's stages up to its views ran
first, from ``make lane-views lane-abstract lane-gds`` at the same lane
scripts (its clock stage and those after it ran again once, when the lane's
tree changed below); ``make signoff`` then found them done.

What changed, and why
---------------------

**A core-register write cut by a register reset.** The register port
dropped its request on ``reg_rst_n`` while the core side might already have
made the access, and masked ``reg_ack``, so a host that repeated the write,
as the interface then asked, queued a descriptor twice whenever the cut push
had taken effect. Now a core access that the port has taken runs on through
a register reset to its end without ``reg_ack`` (``rtl/reg_port.v``,
``rtl/reg_cdc.v``), and is dropped only where the core reset overlaps. The
interface's *Resets* section gives the host's recovery for each case. The
bench's new ``step_reg_reset_push`` steps the fall over a push in thirds of
a ``reg_clk`` cycle (22 steps up to 7 cycles after the request), rewrites
the staging registers, repeats the push only where the port had not taken
it, and checks two tiles against their own descriptors; the register-reset
sweep now expects exactly one outcome. On the register port of eeb9ebc the
reset test failed with 19 errors: a fall in the cycle after the push was
taken lost the push (``QUEUE_LEVEL 0, expected 1``, tile 1 sent flagged and
empty). On this commit the bench passes, and the mutant check passed (30 of
30, control 20 of 20; the three draws in the two files were caught).

Two hand-made mutants of the port's half of the fix pass the bench: the
``keep_access`` term forced to 0, and the ``cut`` flag ignored. At the
specified clocks ``reg_cdc`` holds the request for at least one ``reg_clk``
cycle after the fall, long enough for the core side to make the access, and
a cut access is done by the sixth edge after its request, before the
release of a four-cycle reset, so neither term changes what the ports show.
They matter only with a core clock several times slower than 1 GHz. This is
listed, not tested.

**The clock-tree slew limit.** ``scripts/timing/clock_slew.tcl`` read the
limit only from the mode SDCs, which set none, and passed without timing
anything. It now takes each level's limits from every SDC of the level, so
the top's 60 ps from its flow SDC, and reads every clock-network pin at SS,
TT and FF in each mode. The placed lane read 66.2 ps at SS against 42.9 ps at
TT with BUFx8 leaves over clusters of up to 20 flops, and the routed tree
reads more than the placed one, so both levels' trees now take BUFx12f or
BUFx16f leaves over clusters of ten (the placed lane: 50.7 ps at SS), and
the top's ECO slew step swaps drivers to SLVT at SS over 57 ps, at every
clock-network input pin.

**The core reset's path to ``reg_ack``.** ``func.sdc`` bounds
``core_rst_n`` to ``reg_ack`` and ``reg_rdata`` by 5,000 ps less their output
budget, as ``reg_rst_n``'s path; the flow SDC no longer cuts it, and the
flat check judges both resets to both outputs.

**Hold cells of the ECO stage.** ``scripts/cell_report.tcl`` counts
``hold_eco_<N>`` with ``hold<N>`` and stops on a delay cell or a hold name
that matches neither.

**The ECO stage.** A swap search in mission mode at SS alone against the
sign-off SDC with 12 ps of margin, for the output setup miss of
``top_eco_third``.

Result
------

The make run took 14,398 s (top: global route 1,024 s, detailed route
4,066 s, ECO 2,363 s). Both levels end ``SIGNOFF FAIL``:

* lane: 27 passed; failed ``clocks`` (clock-pin slew 64.9 ps at TT against
  60 ps at 3 of 4,989 pins, ``u_bank2.wd_q[93]_reg/CLK``; route_ninth's lane
  read 54.1 ps) and ``record`` (power 58.25 mW against 56.93 recorded). Port
  skew passes at every corner; setup +10.3 ps, hold +3.2 ps.
* top: 23 passed; failed ``slack``, ``clocks``, ``electrical``,
  ``exceptions`` (the bound of ``core_rst_n`` to ``reg_ack`` in ``func.sdc``
  matches no path in sign-off, whose clear arcs are off; the bound now lives
  in ``reset_paths.sdc``, which only the flow and the flat check read),
  ``levels`` and ``record``; open ``ir`` (tool row).
* own scripts: flat timing fails (func SS setup -43.9 ps); the reset paths
  meet their bounds (``core_rst_n`` to ``reg_ack`` 610.5 ps and to
  ``reg_rdata`` 756.6 ps against 3,000 ps, ``reg_rst_n`` 416.4 and 562.5
  ps); the clock report fails; the clock-slew script fails in every mode and
  corner (374.5 ps at SS in the top's own tree, 110.6 ps in the lanes);
  IR passes.

So the stronger trees did not meet the limit, and the run is worse than
route_ninth's at both levels. The failures were not analysed before this
record was written; the largest top clock slew (374.5 ps) is far beyond any
leaf and points at a net that the tree or the ECO stage left unbuffered,
which is the first thing to read on the next run.

