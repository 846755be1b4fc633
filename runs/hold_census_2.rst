=========================================================
Hold cells and repair buffers of release 1.1, by cause
=========================================================

The census of ``hold_census_1.rst``, run the same way (``make hold-census``) on the release's
layouts, runs top-20 and partition-5, after the whole sign-off runs wrote their extraction. Its
reports are ``hold_census_2/top-20.txt`` and ``hold_census_2/partition-5.txt``.

Hold cells of top-20
====================

=====================================  =====  ===========  ==========  ============  =====
class                                  1.0    1.1          clock tree  global route  ECO
                                       top-9  top-20
=====================================  =====  ===========  ==========  ============  =====
scan data                              1,920  1,227        9           7             1,211
port buffers sized as delay cells      902    768          768         0             0
north inputs                           1,837  470          12          0             458
top-internal                           2,283  321          4           6             311
AXI4-Lite, resets and test controls    84     58           0           0             58
clk_core and clk_cfg crossings         76     48           0           4             44
partition pins                         182    0            0           0             0
on no timed hold path                  27     10           4           3             3
north outputs                          1      0            0           0             0
total                                  7,312  2,902        797         20            2,085
=====================================  =====  ===========  ==========  ============  =====

The ECO's cells hold 134 put between a north input or scan_en pin and its port buffer, each
serving two endpoints or more; scan_en's are counted with the test controls. The 49 cells put in
before routing, beside the port buffers, are the timer's setup repair padding real misses.

Worst hold slack in ps of each class's endpoints without their cells, and in brackets the
endpoints that would miss, on sign-off's extraction (func; shift and bist read the same):

=====================================  =========  ================  ================
class                                  endpoints  FF                SS
=====================================  =========  ================  ================
north inputs                           468        -62.4 (462)       -74.1 (454)
scan data                              1,218      -34.8 (309)       -27.9 (28)
AXI4-Lite, resets and test controls    57         -19.2 (56)        -23.5 (55)
clk_core and clk_cfg crossings         38         -95.5 (28)        -39.6 (3)
top-internal                           317        -15.0 (171)       +6.7 (0)
port buffers sized as delay cells      830        -62.4 (768)       -74.1 (767)
=====================================  =========  ================  ================

Of the 1,218 scan endpoints with a cell, 309 would miss without it at FF; the others lie within
the ECO's margin, 16 ps at scan inputs and 12 ps elsewhere. Sign-off's extraction reads the north
inputs up to 7 ps below the flow's, and a scan link between two clock gates 8.5 ps below
(run top-19), which the margins cover; the 4 ps margin that this release keeps in sign-off costs
the cells in that band.

Repair buffers of top-20
========================

======================================  =====  =====
class                                   top-9  top-20
======================================  =====  =====
spine, to the partitions and back       2,176  2,245
status and control                      1,023  966
north row                               848    711
scan                                    666    635
north-to-spine bus                      98     292
total                                   4,811  4,849
======================================  =====  =====

4,590 of top-20's stand from placement on (the placer's timing-driven passes and the design
repair after them), and setup repair after the tree adds 259. The ``runs/top_10.rst``
record gives the attempts on them and why the target of fewer than 4,811 is not met.

Hold cells of partition-5
=========================

=============  =====  ===========  ==========  ============  ===
class          1.0    1.1          clock tree  global route  ECO
               p-4    partition-5
=============  =====  ===========  ==========  ============  ===
ports          608    476          43          243           190
scan data      271    64           2           13            49
bank inputs    83     0            0           0             0
internal       1      0            0           0             0
no timed path  1      0            0           0             0
total          964    540          45          256           239
=============  =====  ===========  ==========  ============  ===

Without their cells, on sign-off's extraction: ports -19.8 ps at FF (181 of 332 endpoints miss)
and -20.3 ps at SS (75); scan data -17.1 ps at FF (14 of 53) and -18.6 ps at SS (13). The 301
buffers before routing are the timer's setup repair padding ports and scan links that miss
outright on the estimated tree; the ECO takes none of them back, since each is needed within the
10 ps margin.
