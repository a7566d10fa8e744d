Fourth route of the lane
========================

``make lane-detail-route THREADS=10`` with the flow of commit fd4145c, which
took three changes from ``signoff_lane_second``:

* the M5 strap pairs stand just inside both ends of the rows (5.184 um
  apart), where the third route's rails ran one-sided for 4.5 to 5.2 um and
  the worst VSS drop sat;
* pins keep 0.1 um clear of each strap pair's via stacks, which spreads the
  820 pins over 37.7 um instead of 33.7 um;
* the repairs keep 40% slew margin, from the 1.45 ratio of extracted to
  estimated slew on the loader's long input nets.

Figures at SS with the flow SDC, from the stage reports.

==================  ========  =========  ==========  ===========  ============
stage               WNS (ps)  hold (ps)  cells       utilization  hold buffers
==================  ========  =========  ==========  ===========  ============
placement           -5.4      -24.8      24,369      57.3%        0
clock tree          +18.0     +3.9       28,297      64.2%        7.96%
global route        +16.1     +10.6      28,590      64.7%        8.23%
==================  ========  =========  ==========  ===========  ============

Global route met setup with 12.6 ps more than the third route (+3.5 ps),
for 909 more cells.

The detailed router did not converge. Its markers went from 15,226 after
the first iteration to 1,966 after the fourth, 561 after the twelfth and 197
after the fifteenth, rose to 1,414 in the seventeenth, and stood at 186 when
it stopped after its 25th. The stage then failed on its limit of 100
markers and saved no database. The router's report lists every marker::

    Lef58EolKeepOut 82, Metal Spacing 36, Short 31, Lef58SpacingEndOfLine 19,
    Lef58CutSpacingTable 17, Cut Short 1
    M3 87, M4 30, M5 26, M2 25, V3 11, V4 5, V2 1, V5 1

All 186 lie below y = 10 um and between x = 40 and 70 um (139 of them
between x = 50 and 60 um), under the pin field. The global-route databases of
the third and fourth routes hold 342 and 344 um2 of cells in the 364 um2 of
rows under the pin field below 12 um, 94 to 95% full, and 1,052 of the
fourth route's 2,586 cells there are HB4xp67 hold cells on the inputs. The capture mode's input budget (a change
50 ps before the clock's mean) and the 15 ps hold margin give each input about
two of them, and the hold repair puts them beside the pins. With the wider pin
field, the pins' wires now meet that crowd across the strip's whole width.

The next build (``route_fifth``) removes the rows below 6.48 um under the pin
field, a 4.32 um band without cells in which the pins' wires can turn (a
placement blockage there failed the placement check, since the taps and end
caps stood in it), which takes the placed utilization from 52.0% to 53.3% of
the rows, within the floorplan check's 52 +- 2%, and
the detailed-route stage keeps up to 500 markers for the ECO stage, so that a
route that stops short still reaches sign-off, where its markers show.

Not kept: the stage's log of the router's iterations was overwritten when the
lane's next build started; the figures above are from the log as it ran and
from the router's report (``detail_route.drc.rpt``), which was kept.
