===================================================================
partition-6 to partition-8: spare cells in the partition
===================================================================

Runs partition-6 to partition-8 lay out ``rtf_partition`` again from the RTL of release 1.4
with spare-cell clusters designed in. The partition's RTL, floorplan, pins, grid, constraints
and clock settings are those of release 1.3 (run partition-5). The spare plan is given in
*Barmouth-RTF specification*, section Spare cells.

Spare cells
===========

``flow/scripts/spare_cells.tcl`` runs before the design repair of the placement stage
(``PRE_RESIZE_TCL``), after global placement and scan stitching. It finds the standard-cell
rows as four rectangles (the logic area above the banks and the three channels between them),
lays 20 clusters on the grid that keeps every point within 24 um of a cluster, places each on
the nearest free sites as fixed cells, ties their inputs and puts the spare flops on
``clk_core``. Detailed placement then legalizes the logic around them::

    spares: 20 clusters over 4 rectangles
    spares: 40 spare flops on clk_core
    spares: 20 clusters, 360 cells, 42.3 um2, 1.20% of the level's own 3529.9 um2

Sign-off's ``design``, ``equiv`` and ``rtl`` checks were run alone on the first layout with
spares (``--only design,equiv,rtl``, its own ``--out``) before any timing work, and passed. The
first try failed in ``equiv``: the tie cells and the tie nets had the same names, and the
netlist reader refused the second (``Cannot add cell `\spare_c00_tie_high' because a signal with
the same name was already created``). The tie cells are now ``spare_cNN_tielo`` and
``spare_cNN_tiehi``.

Setup margin
============

Partition-6 met sign-off (SIGNOFF PASS, 29 checks, setup +32.6 ps at SS), but the flow read its
setup at +22.3 ps, on the merge stream's rank flag (``u_merge_engine.u_stream_b.count[0]`` to
``rank_last``). Flat timing of the top on the flow's extraction takes the partition's paths as
they are, and read the whole block at +22.3 ps against the +25 ps that the release asks (run
top-26). The cause is the timing repair after the tree, which had no margin and turned cells to
slower thresholds where the slack allowed::

    3r |       0 |    1911 |        0 |      0 |     8 |    +0.0% |   14.499 |        0.0 |      0 | ...
    [INFO RSZ-0051] Resized 1911 instances: 399 up, 0 up match, 177 down, 1335 VT

Partition-7 keeps 30 ps of setup margin in the repair after the tree and at global route
(``SETUP_SLACK_MARGIN``).

Drop at the row ends
====================

Partition-7's sign-off read the VDD drop at 0.477% (limit 0.5%, the release's target 0.40%),
at a leaf buffer that the tree builder had put at the end of a row beside bank 5's keep-out::

    drop/VDD  0.47671 % (at most 0.5), 3.34 mV at clkbuf_leaf_36_clk_core (80.244, 70.47)

The M5 straps run at a 2.7 um pitch, and the last one before a bank's keep-out (x = 80.922 um
there) joins no rail, so the buffer's current ran along 2.7 um of the 18 nm M1 and M2 rails from
the strap before it. Partition-8 moves every clock buffer that the tree puts within 2.7 um of a
row's end inward, after the tree and before its repair (31 buffers, ``CLOCK_BUFFER_ROW_END_UM``).
Its drop reads 0.322% on VDD and 0.262% on VSS, now at a bank clock buffer.

Partition-8's views laid the top out again (run top-28), which then missed its hold cells and
clock spread; the top's grid rule was changed for that (``runs/top_22.rst``), and partition-8 was
kept. An attempt to leave partition-7 in place and move only the hot buffer in the hold ECO was
written and stopped at a script error before it ran; it was not tried again.

Results
=======

Flow figures from the final report. Sign-off figures are in ``runs/signoff.csv`` and the
README.

======================================  ===========  ===========  ===========  ===========
figure                                  partition-5  partition-6  partition-7  partition-8
======================================  ===========  ===========  ===========  ===========
spare cells                             none         360          360          360
setup at SS, flow                       +26.7 ps     +22.3 ps     +59.2 ps     +61.8 ps
hold at FF / SS, flow                   +10.0/+18.1  +10.0/+21.2  +10.0/+20.9  +10.0/+20.2
register clock spread at SS, flow       22.9 ps      16.1 ps      23.2 ps      15.7 ps
cell area, taps included                3,710.0 um2  3,751.3 um2  3,749.7 um2  3,755.9 um2
setup at SS, sign-off                   +32.3 ps     +32.6 ps     +69.7 ps     +67.6 ps
hold at FF / SS, sign-off               +9.3/+17.4   +8.9/+20.5   +9.0/+20.9   +9.0/+16.7
drop VDD / VSS, sign-off                0.348/0.249  not kept     0.477/0.270  0.322/0.262
======================================  ===========  ===========  ===========  ===========

Partition-8's whole sign-off run passed (SIGNOFF PASS, 28 checks) and is recorded in
``runs/signoff.csv``: clock skew 17.4 ps, virus power 41.71 mW, cell area 3,679.7 um2 in
sign-off's count.

The cell area grew by the spares' 42.3 um2 and nothing more. The spare flops are sinks of the
tree builder and lie among the registers' arrivals. The spares take 54.5 uW at the typical
corner, nearly all of it the spare flops' clock power
(``reports/6_final.spare_power.summary.txt``).

Not checked here: the partition's hold cells against 1.3's by endpoint class (the targets check
counts them), and the spare flops' own hold, since no path reaches them.
