=====================================
Hot spot: the top's partition feeds
=====================================

Release 1.1 (run top-20) signed off the top's static drop at 1.774% on VDD and 1.864% on VSS at
the virus power, against the top's share of 1.9%. Both worst points lie at partition copies'
supply pins: copy 6 on VDD (380.736, 67.344 um) and copy 5 on VSS (230.976, 66.960 um). This
record finds where that drop is taken, with sign-off's own inputs, and gives the fix that release
1.2 takes, with the drop per rail before and after, the map after and the cost.

Where sign-off feeds a copy
===========================

Sign-off's drop check solves the top with each partition copy as one load of 41.63 mW (its own
run's power, 59.47 mA at 0.7 V). Its current file of run top-20 (``ir/VSS.current.csv``) shows
where that load enters the grid. At copy 5, 48 M6 segments meet at x = 230.976 um, which is
69.12 um from the copy's west edge, the centre of its 24 M6 supply pins, and carry the copy's
59.47 mA in all. From there the current runs along each pin to the nearest VSS straps of the
top's M7, 2.496 um east (233.472 um) and 7.488 um west (223.488 um), and up through the V6 cuts
under them:

=====================  =========  =========  =========================
M7 strap (top x, um)   from pin   V6 (mA)    V7 (mA)
                       centre
=====================  =========  =========  =========================
223.488                -7.488 um  15.42      19.89
233.472                +2.496 um  37.36      38.88
the other 12 straps               8.38       55.89
=====================  =========  =========  =========================

Copy 6 on VDD is the mirror case: 38.10 mA at 378.240 um (2.496 um west) and 13.65 mA at
388.224 um (7.488 um east). The V7 column also carries current that passes the copy on its way
to other loads, so it sums to more than the copy draws.

So sign-off feeds each copy at the centres of its supply pins, and counts the M6 between those
centres and the nearest M7 straps as top-level drop. That metal is the partition's own, and the
partition's drop run, which is fed at the 336 crossings of the top's M7 straps over its M6 pins,
already counts it. The top's figure at a copy therefore counts that leg twice. The integration
notes state it, so that the top's figure is read as the check's figure, with the leg inside.

The breakdown
=============

``make drop-breakdown`` (``scripts/drop_breakdown.py``) runs OpenROAD's drop solver, which the
sign-off check runs, on the layout and the inputs of the sign-off run: the instance powers, layer
resistances and bump feed boxes that the run's own drop script holds. Its first run reproduces
the signed-off figure to the microvolt (13.048 mV at copy 5 on VSS). Each further run makes one
more level nearly lossless (resistance times 0.001), cumulatively from the bumps down: M9 (with
V9 and the pad layer), then M8 and V8, V7, M7, V6 and M6. Each level's share is the fall in
drop from the run before, so the shares add up to sign-off's figure, which one level at a time
would not.

Run top-20, drop at each copy's terminal at the virus power, in mV:

====  ====  ======  =====  =====  =====  =====  =====  ======  =====  ===============
copy  rail  total   M9     M8,    V7     M7     V6     M6      rest   rail's bumps
                           V8                          leg            over the copy
====  ====  ======  =====  =====  =====  =====  =====  ======  =====  ===============
0     VDD   11.218  3.452  0.443  0.210  0.403  0.581  6.115   0.014  3
1     VDD   11.616  4.050  0.242  0.210  0.404  0.581  6.115   0.014  3
2     VDD   11.307  3.646  0.337  0.211  0.403  0.581  6.115   0.014  3
3     VDD   12.053  4.267  0.461  0.211  0.404  0.580  6.115   0.015  3
4     VDD   12.349  4.527  0.468  0.208  0.435  0.581  6.115   0.015  5
5     VDD   10.411  2.822  0.237  0.208  0.435  0.581  6.115   0.013  4 (2 mid)
6     VDD   12.421  4.695  0.372  0.208  0.435  0.580  6.116   0.015  5
7     VDD   10.900  3.094  0.453  0.209  0.435  0.580  6.116   0.013  4 (2 mid)
0     VSS   12.166  3.938  0.957  0.211  0.349  0.581  6.115   0.015  3
1     VSS   12.407  4.367  0.768  0.211  0.350  0.581  6.115   0.015  3
2     VSS   11.658  3.853  0.534  0.212  0.349  0.580  6.116   0.014  3
3     VSS   11.787  4.277  0.239  0.211  0.350  0.580  6.116   0.014  3
4     VSS   11.727  3.448  0.968  0.222  0.379  0.581  6.115   0.014  4 (2 mid)
5     VSS   13.048  4.947  0.788  0.223  0.378  0.581  6.115   0.016  5
6     VSS   11.141  3.313  0.518  0.222  0.379  0.580  6.115   0.014  4 (2 mid)
7     VSS   12.287  4.737  0.238  0.222  0.379  0.580  6.116   0.015  5
====  ====  ======  =====  =====  =====  =====  =====  ======  =====  ===============

"2 mid" marks a copy with two bumps of the rail in the bump column through its middle; every
other copy has one. The M6 leg is the same 6.1 mV at every copy and on both rails, because every
copy's pins and straps are the same: it is almost half of each figure, and it is the part that
the partition's run counts again. V6, V7 and M7 are as even. What differs between copies is the
M9 share, from 2.8 to 4.9 mV, with the bumps: the south copies with two of the rail's bumps in
their middle column read 2.7 to 3.5 mV less than those with one, although every copy draws the
same current through the same feeds. That share is set by the bump plan and by how well M9 and
M8 spread each bump's current. The worst of the top's own cells reads 7.9 mV on VDD and 6.6 mV on
VSS, in the north strip.

Candidates
==========

The shares decide which levels can move the figure. Resistance what-ifs on the top-20 layout
(the solver's run with layers scaled, in place of a changed grid) gave the size of each:

==========================================  ===============  ===========================
what-if at copy 5, VSS                      drop             change
==========================================  ===============  ===========================
as signed off                               13.048 mV
M8 and M9 at 8% less resistance             12.707 mV        -0.34 mV
V7 and V8 at half resistance                12.745 mV        -0.30 mV
M7, V7 and V6 at half resistance            12.289 mV        -0.76 mV
==========================================  ===============  ===========================

The candidates were weighed against the shares and the rules:

* M8 and M9 carry the M9 share, the largest that differs between copies. They were 1.6 um straps
  at 1.0 um spacing and a 5.2 um pair pitch, 61.5% of each layer, and a pad met 9 to 12
  crossings of its net's straps. The deck allows 2.0 um at most (M8.W.5, M9.W.5), and straps of
  1 um or more need 1 um between them (M8.S.8, M9.S.8), so the widest is 2.0 um. A pitch of
  6.25 um, which divides the 50 um bump pitch, gives every pad the same three straps of its net
  each way, and offsets of 1.675 um (M8) and 0.875 um (M9) centre them on the pads of both nets:
  nine feed crossings of 2.0 um under every pad, 64% of each layer. Taken.
* The V7 cuts stand at 78 nm, the deck's 45 nm spacing (V7.S.1-2-3) with the 32 nm cut, so no
  more fit an M7 strap. The V8 cuts keep 114 nm, which sign-off's checks of the drawn layout
  passed; a 100 nm pitch was tried (trial G2).
* The M7 straps are 0.544 um. The deck allows 0.64 um horizontally (M7.W.2) and no even multiple
  of 32 nm (M7.W.3), so 0.608 um is the widest, 12% more (trial G2). Halving the pair pitch to
  4.992 um, which divides the 149.76 um column pitch, would put a strap on the copies' pin centre
  line (69.12 um is 1.728 + 27 x 2.496 um from each copy's west edge), which this release bars,
  and would gain mostly on the double-counted leg. Not tried.
* The partition's supply pins are 0.288 um M6 straps. Wider pins would carry more V6 cuts (the V6
  share, 0.58 mV) and shorten the double-counted leg, but M6 is the partition's only east-west
  layer over its banks, and most of the gain would be on the leg, which is no gain. Not tried.

Trials
======

Each trial ran in a scratch copy of the repository, and its drop in sign-off's own check
(``signoff run --only power,ir`` with an output folder of its own, fed by the partition's
41.63 mW of run partition-5).

=====  ==============================================  ================  =========================
trial  change, on release 1.1's flow                   drop VDD / VSS    outcome
=====  ==============================================  ================  =========================
G1     M8 and M9 at 2.0 um, 6.25 um pitch, in the      1.671% / 1.641%   placement and clock tree
       floorplan's grid, whole flow run again                            moved: clock spread at SS
                                                                         84.3 ps against 42.5 ps,
                                                                         mean arrival +40.5 ps
G2     G1 with V8 at 100 nm pitch and M7 at 0.608 um   1.683% / 1.640%   no further gain, flow's
                                                                         setup +4.7 ps
G3     top-20's routed layout, with the M8 and M9 of   1.691% / 1.644%   taken into the flow
       G1 laid on it by a new script
=====  ==============================================  ================  =========================

G1 met the target, but on another placement. Its global placement parted from top-20's at the
180th iteration, because pdngen ends each M7 strap at its last M8 crossing, so the new M8 pitch
moved the M7 strap ends in the north strip and the spine, and the router's repairs, which move
cells off the rails that sag most, read the new grid too. The tree built on that placement
spread 84.3 ps over the top's registers at SS against 42.5 ps, which breaks the clock margins
that this release keeps. G2's changes gave nothing more on the drop, and G2 changed the M7
straps over the partitions, so the partition's feeds were written again and the partition's drop
check run on partition-5's layout with them: 0.348% / 0.249%, unchanged, because the crossings'
centres do not move with the straps' width. G3 kept top-20's placement, tree and routes and met
the target by the bump straps alone.

Fix
===

The floorplan keeps release 1.1's M8 and M9, which the placer and the repairs see, and the ECO
lays the new bump straps on the routed layout before any repair
(``flow/scripts/top_bump_grid.tcl``, ``PRE_ECO_TCL`` in the top's settings). It takes out the
floorplan's M8 and M9 and every V7 and V8 cut, lays 2.0 um straps over the whole core at the
6.25 um pitch, joins M8 to M9 at each crossing of a net with a 17 x 17 array of V8 cuts at 114 nm,
and joins each M7 strap to every M8 strap of its net that it crosses whole with a 26 x 7 array of
V7 cuts. It then checks each of the bump plan's 648 feed points against the new straps of its
net. No signal uses M8 or M9, and each V7 cut lies inside an M7 strap, so the routed wires are
untouched. The bump plan, M8 and M9 for power only, the top routing to M7 and the partitions to
M6 are as at release 1.1. The M7 straps are unchanged, so the partition's feeds and its signed-off
drop are those of run partition-5.

Drop per rail
=============

Run top-21 is the release's layout: top-20's flow with the new bump straps laid by the ECO. Its
whole sign-off run passed (SIGNOFF PASS, 29 checks).

=================================  ======================  ======================  ==========
figure, sign-off                   before (top-20)         after (top-21)          target
=================================  ======================  ======================  ==========
VDD, worst of the top              1.774% (12.42 mV),      1.691% (11.84 mV),      1.71%
                                   copy 6                  copy 6
VSS, worst of the top              1.864% (13.05 mV),      1.644% (11.51 mV),      1.71%
                                   copy 5                  copy 5
VDD at 1.25 times                  2.218%                  2.114%
VSS at 1.25 times                  2.330%                  2.055%
sum of both levels at 1.25 times   2.653% (copy 6, VDD)    2.548% (copy 6, VDD)    3%
                                   2.641% (copy 5, VSS)    2.366% (copy 5, VSS)
partition drop VDD / VSS           0.348% / 0.249%         0.348% / 0.249%         0.5%, 1.1's
                                   (partition-5)           (partition-5)
=================================  ======================  ======================  ==========

The breakdown of top-21, in mV at the virus power:

====  ====  ======  =====  =====  =====  =====  =====  ======  =====
copy  rail  total   M9     M8,    V7     M7     V6     M6      rest
                           V8                          leg
====  ====  ======  =====  =====  =====  =====  =====  ======  =====
0     VDD   10.926  3.119  0.352  0.213  0.533  0.580  6.115   0.014
1     VDD   11.356  3.523  0.378  0.212  0.533  0.581  6.115   0.014
2     VDD   11.012  3.061  0.496  0.212  0.534  0.580  6.115   0.014
3     VDD   11.466  3.476  0.535  0.212  0.533  0.581  6.115   0.014
4     VDD   11.759  3.951  0.374  0.204  0.520  0.580  6.116   0.014
5     VDD   10.550  2.744  0.374  0.203  0.520  0.581  6.115   0.013
6     VDD   11.836  3.887  0.515  0.204  0.519  0.581  6.116   0.014
7     VDD   10.690  2.727  0.530  0.204  0.520  0.581  6.115   0.013
0     VSS   11.040  3.448  0.138  0.207  0.538  0.580  6.115   0.014
1     VSS   10.949  3.352  0.143  0.207  0.538  0.580  6.115   0.014
2     VSS   11.055  3.477  0.124  0.206  0.539  0.580  6.115   0.014
3     VSS   10.913  3.337  0.122  0.207  0.538  0.580  6.116   0.013
4     VSS   10.234  2.723  0.129  0.225  0.448  0.581  6.115   0.013
5     VSS   11.507  3.964  0.160  0.224  0.449  0.581  6.115   0.014
6     VSS   10.200  2.703  0.115  0.225  0.448  0.581  6.115   0.013
7     VSS   11.452  3.930  0.139  0.224  0.449  0.581  6.115   0.014
====  ====  ======  =====  =====  =====  =====  =====  ======  =====

The M6 leg is unchanged at 6.1 mV on every copy, so none of the gain comes from it. At copy 5
on VSS the M9 share fell from 4.95 to 3.96 mV and the M8 and V8 share from 0.79 to 0.16 mV.
The M7 share rose from 0.38 to 0.45 mV, because each net's M8 straps, where the V7 cuts sit, are
now 6.25 um apart instead of 5.2 um, so current runs further along M7 to a cut. Copy 5 still
takes 38.1 and 15.0 mA through the two straps beside its pin centres. Without the double-counted
leg the top's own share at the worst copy is 5.7 mV on VDD (0.82%) and 5.4 mV on VSS (0.77%).

Map after
=========

``doc/images/ir_rtf_top.png`` (after, run top-21) and ``doc/images/ir_rtf_top_top20.png``
(before, run top-20) show both rails at 1.25 times the virus power, drawn by
``scripts/ir_maps.py`` (``make ir-map``) from the voltage files of the named sign-off runs.
The worst points stay at copies 6 (VDD) and 5 (VSS).

Cost
====

==========================================  ==================  ==================
figure                                      top-20              top-21
==========================================  ==================  ==================
M8 and M9, share of each layer              61.5%               64.0%
V8 arrays, cuts each                        13,340 of 144 to    9,168 of 289
                                            196
V7 arrays                                   7,072               5,536
signal wire length, sign-off                724,524 um          724,534 um
M2 / M3 / M4 wire                           114,667 / 57,420 /  114,671 / 57,426 /
                                            154,897 um          154,897 um
M5 / M6 / M7 wire                           40,361 / 119,353 /  40,361 / 119,353 /
                                            237,826 um          237,826 um
placed instances of the top                 31,090              31,106
hold and delay cells                        2,902               2,918
repair buffers                              4,849               4,849
top's own virus power                       17.87 mW            17.89 mW
top cell area, sign-off                     4,233.9 um2         4,234.8 um2
setup at SS, sign-off / flow                +43.0 / +53.6 ps    +40.7 / +51.8 ps
hold at FF / SS, sign-off                   +4.3 / +20.1 ps     +5.2 / +21.0 ps
clock skew, sign-off                        48.7 ps             48.5 ps
flat clk_core spread at SS, flow's          47.4 ps             47.5 ps
==========================================  ==================  ==================

M8 and M9 carry no signal, so the straps cost no routing track, and the placement, tree and
routes are top-20's. The wider M8 straps lie over the M7 wires, and their coupling makes the
clock wires under them slightly slower: the mean clock arrival of the top's registers rose by
0.4 to 0.7 ps at every corner, the ECO padded 16 more delay cells, and the flat clock spread at SS
rose by 0.1 ps, to 0.1 ps over release 1.1's figure. The V7 arrays are fewer because the M7
straps still end where the floorplan's M8 crossed them, and an M8 strap that such an end crosses
only in part gets no cut there (the floorplan's grid generator put 5,928 on the same straps in
trial G1). The ECO took 47 s.
