===============================
Hot spot: the top's north strip
===============================

The top's worst static drop of run top-5 lay along the bottom row of the north strip, at the
east column's middle (539.4, 274.6 um), where the build and probe buses drop to the columns. The
drop buffers and the repair buffers on those nets switch in every cycle of the power virus, and
sit in a few rows at each column's middle. The strip kept the top grid's M5 straps at 5.4 um,
so their current ran up to 2.7 um along the 18 nm M1 rails to the nearest via stack.

Fix
===

The north strip's M5 straps are doubled within 20 um each side of each column's middle: a copy
of each strap pair and its whole via stack, M2 to M6, stands half a pitch (2.7 um) east of it, as
in the partition's grid. ``flow/scripts/top_strip_grid.tcl`` adds them after the grid is laid,
from the partitions' places, and the band width is ``TOP_STRIP_DENSE_UM``. On the top-5 layout
with its own virus power, the router's drop solver gave the same worst drop for bands of 40, 80
and 120 um, so the narrowest was taken. The trial of top-4 with 2.7 um straps over the whole die
(``top_4.rst``) had cost 8,500 cells and 40 ps, and this fix covers 4 bands of 40 um.

Drop per rail
=============

=================================  ==========================  ==========================
figure, sign-off                   before (top-5)              after (top-8)
=================================  ==========================  ==========================
VDD, worst of the top              1.973% (13.81 mV), strip    1.777% (12.44 mV),
                                   at (539.4, 274.6)           partition 6 (380.7, 67.3)
VSS, worst of the top              1.860% (13.02 mV),          1.867% (13.07 mV),
                                   partition 5 (231.0, 67.0)   partition 5 (231.0, 67.0)
VDD, worst in the strip            1.973% (13.81 mV)           1.230% (8.61 mV)
VSS, worst in the strip            1.564% (10.95 mV)           1.106% (7.74 mV)
VDD at 1.25 times                  2.467%                      2.221%
VSS at 1.25 times                  2.325%                      2.334%
share, virus power / 1.25 times   1.9% / 2.375%               1.9% / 2.375%
each partition's virus power       41.53 mW (partition-3)      41.69 mW (partition-4)
=================================  ==========================  ==========================

The worst points of the top now lie at the partitions' feeds, whose current crosses the top's
M7 to M9 grid to the bumps. The strip's VDD drop fell by 38%, and its hot spot is gone. The
partition's own drop (0.349% VDD, 0.249% VSS at the virus power, run partition-4) adds to the
top's at each copy, and the sums stay under the 3% limit at 1.25 times (*Barmouth-RTF
integration*, section Power).

Maps
====

``doc/images/ir_rtf_top_top5.png`` (before) and ``doc/images/ir_rtf_top_top20.png`` (after)
show both rails at 1.25 times the virus power. Each is drawn by ``scripts/ir_maps.py`` from the
voltage files of the sign-off run named in its title. The after map is that of run top-20, which
keeps the strip grid of top-8, because the voltage files of top-8 were not kept.

Cost
====

=================================  ==================  ==================
figure                             top-5               top-8
=================================  ==================  ==================
M5 tracks taken in the 4 bands     4.4%                8.9%
M5 tracks taken in the strip       4.4%                5.6%
global route                       0 edges short       0 edges short
router violations                  0                   0
placed instances of the top        36,476              35,278
setup at SS, sign-off              +7.1 ps             see ``top_8.rst``
=================================  ==================  ==================

The strip fix and the changes of runs top-7 and top-8 went in together, so the cell and slack
figures do not separate its cost. Run top-7, the first with the fix and before the crossing's
change, routed with no edge short and 263 cells more than top-5, and its setup miss lay on the
command toggles, away from the bands. The router's own solver had predicted a larger gain (VDD
1.214% on the top-5 layout) than sign-off found, for the reason given in
``hotspot_partition_grid.rst``.
