Third routed top
================

The first top built by ``make`` on the seventh lane route's views, in the
same build folder as that lane, with the top flow of commit fd3870b. It
carries the clock stage's scan_en branch that follows buffers only (commit
ec20519) and two changes to the top's global-route step:

* Tie cells move to their loads. Placement gives each constant input its own
  tie cell, but the clock stage moves the group gates after that. Their SE
  tie cells had stayed 17.6 to 382.5 um behind, and group gate 4's SE read
  0.505 ns of slew in ``runs/signoff_top_second.rst``.
* One electrical repair runs with test_mode free. The flow's constraints
  hold test_mode at 0, so the nets behind it are constant and the repairs
  skipped them (3.35 ns of slew at the clock muxes' test selects). That
  repair resized 79 cells and added 481 buffers on 267 nets. Its first run
  crashed the stage's timing repair in its buffer removal (signal 11 after
  ``EST-0026 Missing route`` on the new nets and ``RSZ-0075``), so the step
  now routes the guides again before handing back to the stage.

Figures at SS with the flow SDC, from the stage reports. From ``eco before``
on, the parasitics are extracted with the kit's rules.

==================  ========  =========  ======  ==========  ===========  ============
stage               WNS (ps)  hold (ps)  cells   area (um2)  utilization  hold buffers
==================  ========  =========  ======  ==========  ===========  ============
placement           -194.9    +21.6      35,903  5,944       20.6%        0
clock tree          -39.6     -60.8      40,983  6,759       23.4%        4.18%
global route        -47.9     +9.5       41,971  6,920       24.0%        4.59%
eco before          -23.2     +6.9       41,971  6,920       24.0%        4.59%
after the ECO       +3.8      +6.9       41,971  6,920       24.0%        4.59%
==================  ========  =========  ======  ==========  ===========  ============

The clock stage took 20 delay buffers off the core_clk trunk and added 6
buffers to align the mux inputs and 410 to balance the gate groups. The
global-route stage's hold repair added 347 buffers at 360 endpoints. The
detailed router took 68 minutes at 14 threads and ended with no marker
after its 7th stubborn-tile iteration. The ECO stage applied 16
threshold-voltage swaps and touched no net. On the second top the same
stages read -125.9 ps at global route and -11.2 ps after the ECO.

What the sign-off run and the project's own scripts show is in
``runs/signoff_top_third.rst``.
