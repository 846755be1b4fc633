=========================================================
Hold cells and repair buffers of release 1.0, by cause
=========================================================

This record counts the hold cells of runs top-9 and partition-4 (release 1.0) by endpoint class
and by the stage that inserted them, gives the hold slack that each class's endpoints would have
without their cells, and counts the top's repair buffers by net class. It was written before
any change of this release, and its tables chose what to attack first.

How the figures were made
=========================

``scripts/hold_census.py`` (``make hold-census``) lists the hold cells of a level's final
netlist: at the top every delay cell (``HB*``) and every buffer that hold repair named
``hold*``, which is the count of 7,312 that the specification gave for top-9; in the partition
the 964 buffers named ``hold*``. The port buffers that the flow sized as delay cells are a class
of their own, since they add no instance. The stage is read from the layouts that the flow kept
after the clock tree stage, after global route and before the ECO. For each cell the timer
(``flow/scripts/hold_census.tcl``, one session a corner and extraction, the level's own
constraints in modes func, shift and bist) finds the worst hold path through it. Its class comes
from that path's ends at FF on the flow's extraction. The slack without the cells is that path's
slack less the delay that the listed cells and the wires between them add on it; the wire from
the driver to the endpoint stays, so the figure is an estimate, and the worst path without the
cells could be another one. Sign-off's extraction is ``build/signoff/LEVEL/parasitics/SS.spef``
and ``FF.spef`` of the same runs.

The census's own reports, with every mode's columns, are ``hold_census_1/top-9.txt`` and
``hold_census_1/partition-4.txt``; the tables below are taken from them.

The class of a top endpoint is, in this order: scan data (an ``SI`` pin, a scan port),
north inputs (from ``s_build_*``, ``s_probe_*``, ``m_*_tready``), north outputs, the
``clk_core`` and ``clk_cfg`` crossings (the launch and capture clocks differ), AXI4-Lite, resets
and test controls, the partitions' pins, and top-internal. In the partition: scan data, bank
inputs, ports and internal.

Hold cells of top-9
===================

=====================================  =====  ==========  ============  ===
class                                  cells  clock tree  global route  ECO
=====================================  =====  ==========  ============  ===
top-internal                           2,283  906         1,375         2
scan data                              1,920  768         1,123         29
north inputs                           1,837  863         972           2
port buffers sized as delay cells      902    902         0             0
partition pins                         182    181         1             0
AXI4-Lite, resets and test controls    84     59          4             21
clk_core and clk_cfg crossings         76     43          21            12
on no timed hold path                  27     27          0             0
north outputs                          1      1           0             0
total                                  7,312  3,750       3,496         66
=====================================  =====  ==========  ============  ===

793 of the top-internal cells and 20 more are ``HB1xp67`` cells named ``rebuffer``: setup repair
took the smallest delay cell as a buffer once the delay cells were freed for hold repair. They
were counted as hold cells at 1.0 and are setup buffers.

Worst hold slack in ps of each class's endpoints without their cells, and in brackets the
endpoints that would miss, on sign-off's extraction (func; shift and bist read the same to
within 2 ps, since the same paths set hold in each mode):

=====================================  =========  ================  ================
class                                  endpoints  FF                SS
=====================================  =========  ================  ================
clk_core and clk_cfg crossings         38         -110.2 (25)       -64.9 (6)
top-internal                           1,195      -39.3 (105)       +10.3 (0)
AXI4-Lite, resets and test controls    59         -33.3 (57)        -49.7 (57)
scan data                              1,032      -50.2 (335)       -33.9 (30)
north inputs                           1,023      -52.7 (1,006)     -72.1 (971)
port buffers sized as delay cells      920        -52.7 (822)       -72.1 (821)
partition pins                         179        +75.8 (0)         +182.4 (0)
north outputs                          1          +110.8 (0)        +254.2 (0)
=====================================  =========  ================  ================

On the flow's extraction the figures are within 3 ps of these, except top-internal at FF
(-8.4 ps, 67 endpoints) and scan data at FF (-39.9 ps, 301), where sign-off's extraction reads
the chains' wires heavier. About 1,500 endpoints need a cell at all: the north inputs, a third of
the scan data, a tenth of the top-internal endpoints, the crossings and the AXI4-Lite and test
controls. The 182 cells before the partitions' pins and 2,000 of the cells before the others pad
for the estimated tree only: the clock tree stage and global route repaired hold on arrivals
that the routed tree no longer has, and the ECO took cells back only ahead of a setup miss.

Hold cells of partition-4
=========================

============  =====  ==========  ============
class         cells  clock tree  global route
============  =====  ==========  ============
ports         608    290         318
scan data     271    61          210
bank inputs   83     25          58
internal      1      0           1
no timed      1      0           1
total         964    376         588
============  =====  ==========  ============

Without their cells, on sign-off's extraction: ports -19.0 ps at FF (171 of 395 endpoints
miss) and -19.0 ps at SS (66); scan data -15.3 ps at FF (13 of 265) and -10.4 ps at SS (8); bank
inputs +6.8 ps at FF and +80.7 ps at SS (none miss); internal +16.6 ps. About 185 endpoints need
a cell, and the partition carries 964: the same cause as at the top, so the partition gets the
same change.

Repair buffers of top-9
=======================

Buffers and inverters named ``rebuffer``, ``load_slew`` and ``max_length`` (4,811), classed by
the registers, ports and partition pins at the two ends of the net they drive, found through
every gate that is not a register:

======================================  =====  =========  ==========  ============
class                                   all    placement  clock tree  global route
======================================  =====  =========  ==========  ============
spine, to the partitions and back       2,176  1,956      48          172
status and control                      1,023  849        64          110
north row                               848    550        51          247
scan                                    666    570        45          51
north-to-spine bus                      98     71         27          0
total                                   4,811  3,996      235         580
======================================  =====  =========  ==========  ============

Most of them come from placement, where the placer's timing-driven passes repair slew,
capacitance and long wires (4,252 ``rebuffer`` and 1,408 more from the design repair after it,
of which setup repair later takes some back), and most sit on nets between the spine's registers
and the partitions, not on the north bits alone. Every top flop is an ``SDFHx1``: the flow bars
all ``SDF*`` cells so that synthesis maps no scan flop, and the bar held through placement and
repair too, so a flop on a long net could only be buffered, never sized up.

What the tables chose
=====================

1. Repair hold only in the ECO on the routed layout, where the arrivals are the routed tree's,
   and take back every hold cell that hold does not need, not only those ahead of a setup miss
   (``top_10.rst``).
2. Keep the delay cells barred while only setup is repaired, so that setup repair takes no
   ``HB1xp67`` as a buffer.
3. Let repair size the top's scan flops (``SDFHx2`` to ``SDFHx4``) once they are swapped in.
4. The same hold change in the partition (``partition_5.rst``).
