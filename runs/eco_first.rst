First timing ECO on a routed database
=====================================

The ECO stage of commit 39db46d (``flow/lib/eco.tcl``), run by hand on a copy
of ``route_second``'s routed lane (``5_2_route.odb``) with the lane's
mission-mode SDC, four threads less than the flow uses.

Until then every resize on a routed database had crashed in the global
router's database callback (``addDirtyNet``, reached from ``swapMaster``),
whether the parasitics came from placement or from a fresh global route. Two
things were different here:

* the session routes the guides afresh and then enters the router's
  incremental mode (``global_route -start_incremental``) before any edit, and
* the resizer may only swap threshold voltages (``-sequence vt_swap``).

With buffering and sizing allowed as well, the same session reached -35.8 ps
and then stopped on RSZ-0074 (a resized gate's net, whose guide reached one
of its 23 pins). A threshold-voltage swap keeps the cell's outline and pins:
the kit's RVT, LVT and SLVT LEFs differ only in the implant layers, which a
script compared cell by cell. So no wire changes and the extracted
parasitics still hold after the swaps.

Figures at SS, with parasitics extracted by the kit's rules in a session of
their own (extraction drops the router's patches, so that session never
saves its database):

=============  ========  ========  =========  ======================
state          WNS (ps)  TNS (ns)  hold (ps)  cells changed
=============  ========  ========  =========  ======================
routed         -89.7     -4.31     -7.1       \-
after the ECO  +6.3      0         -7.1       34 RVT cells to LVT
=============  ========  ========  =========  ======================

No net needed a new route, and the stage took about two minutes. Hold can't
be mended this way (a slower flavour would serve, but the cells on these
paths are RVT already), so hold keeps its margin ahead of routing.

The flow's ECO stage now does this at both levels, with SLVT cells free for
the swaps (the specification allows up to 32% of the cells in SLVT, and the
flow uses none before this stage).
