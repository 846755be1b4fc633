====
Runs
====

Each row is one run of the flow or the bench that decided something. A run is named by its
level and a number, and every figure in the other documents names the run that gave it. Setup
is the worst slack at the SS corner and hold the worst slack at the FF corner, both from the
flow's own reports with 5% derates and the specification's uncertainty. Area is the standard-cell
area with taps, without the banks.

Layout runs
===========

==============  ===============  ==================  ==========  ========  ==========  ===================  =====  ===========
run             level            stage reached       setup ps    TNS       hold ps     overflow             DRC    area um2
==============  ===============  ==================  ==========  ========  ==========  ===================  =====  ===========
partition-1     rtf_partition    detailed placement  +43.4       0         not timed   not routed           none   3,606
partition-2     rtf_partition    GDS and views       +20.8       0         +6.1        0 edges short        0      3,723
partition-3     rtf_partition    GDS, sign-off pass  +26.9       0         +4.8        0 edges short        0      3,755
top-1           rtf_top          detailed placement  -199        not kept  not timed   not routed           none   not kept
top-2           rtf_top          detailed placement  -34.6       not kept  not timed   not routed           none   not kept
top-3           rtf_top          GDS                 -17.6       -159      -17.2       0 edges short        0      not kept
top-4           rtf_top          GDS, sign-off       +2.2        0         -7.8        0 edges short        0      4,655
top-5           rtf_top          GDS, ECO, sign-off  -13.9       -22.3     +2.1        0 edges short        0      4,556
partition-4     rtf_partition    sign-off pass       +26.9       0         +4.8        0 edges short        0      3,755
top-6           rtf_top          GDS, ECO, part      -14.7       -40.7     +5.3        0 edges short        0      4,576
top-7           rtf_top          GDS, ECO            -41.8       -849      +5.1        0 edges short        0      not kept
top-8           rtf_top          GDS, sign-off pass  +69.7       0         +5.7        0 edges short        0      4,592
top-9           rtf_top          GDS, sign-off       +57.1       0         +12.0       0 edges short        0      4,595
top-10          rtf_top          ECO, stopped        +64.5       0         not timed   0 edges short        none   not kept
top-11          rtf_top          GDS, ECO            +64.2       0         +3.3        0 edges short        0      not kept
top-12          rtf_top          GDS, ECO            +64.2       0         +12.0       0 edges short        0      4,371
partition-5     rtf_partition    GDS, sign-off pass  +26.7       0         +10.0       0 edges short        0      3,710
top-13          rtf_top          GDS, ECO            +55.1       0         +11.8       0 edges short        0      4,352
top-14          rtf_top          GDS, ECO            +55.1       0         +11.8       0 edges short        0      4,352
top-15          rtf_top          GDS, ECO            +55.2       0         +11.9       0 edges short        0      4,350
top-16          rtf_top          GDS, sign-off part  +53.6       0         +11.9       0 edges short        0      4,321
top-17          rtf_top          GDS, flat timing    +46.3       0         +12.0       0 edges short        0      4,296
top-18          rtf_top          GDS, sign-off part  +53.6       0         +11.9       0 edges short        0      4,320
top-19          rtf_top          GDS, sign-off pass  +53.6       0         +11.9       0 edges short        0      4,321
top-20          rtf_top          GDS, sign-off pass  +53.6       0         +11.8       0 edges short        0      4,343
top-21          rtf_top          GDS, sign-off pass  +51.8       0         +12.0       0 edges short        0      4,344
eco-1           rtf_top          ECO, extraction     -222.6      not kept  +12.0       scratch route        0      not kept
eco-2           rtf_top          ECO, extraction     +41.0       0         +12.0       scratch route        0      not kept
eco-3           rtf_top          ECO, extraction     +51.8       0         -28.3       scratch route        0      not kept
eco-4           rtf_top          ECO, sign-off       +51.8       0         +12.0       scratch route        0      not kept
eco-5           rtf_top          ECO, sign-off pass  +51.8       0         +12.0       scratch route        0      4,346
partition-6     rtf_partition    GDS, sign-off pass  +22.3       0         +10.0       0 edges short        0      3,751
top-22          rtf_top          GDS                 +22.5       0         +12.0       0 edges short        0      4,517
top-23          rtf_top          GDS                 +37.8       0         +12.0       0 edges short        0      not kept
top-24          rtf_top          GDS                 +82.4       0         +12.0       0 edges short        0      not kept
top-25          rtf_top          GDS, sign-off part  +74.4       0         +10.8       0 edges short        0      not kept
top-26          rtf_top          GDS, flat timing    +40.2       0         +11.4       0 edges short        0      4,520
partition-7     rtf_partition    GDS, sign-off       +59.2       0         +10.0       0 edges short        0      3,750
top-27          rtf_top          GDS, flat timing    +39.4       0         +12.0       0 edges short        0      4,521
partition-8     rtf_partition    GDS, sign-off pass  +61.8       0         +10.0       0 edges short        0      3,756
top-28          rtf_top          GDS                 +40.5       0         +12.0       0 edges short        0      4,520
top-29          rtf_top          GDS, sign-off       +40.8       0         +11.8       0 edges short        0      4,501
top-30          rtf_top          GDS, sign-off pass  +40.8       0         +11.8       0 edges short        0      4,501
metal-trial-1   rtf_partition    metal ECO, part     +61.8       0         +10.0       scratch route        0      3,756
metal-trial-2   rtf_top          metal ECO, part     +40.8       0         +11.8       scratch route        0      4,501
eco-6           rtf_top          ECO, sign-off pass  +39.5       0         +11.8       scratch route        0      4,501
partition-10    rtf_partition    GDS, sign-off pass  +42.7       0         +10.1       0 edges short        0      3,769
top-44          rtf_top          GDS, sign-off pass  +30.3       0         +9.0        0 edges short        0      4,604
==============  ===============  ==================  ==========  ========  ==========  ===================  =====  ===========

Bench runs
==========

==========  ===============================  ===========  ============================================
run         RTL                              result       figures (workload run)
==========  ===============================  ===========  ============================================
bench-1     first complete RTL               7 of 10      build 8,533 cycles, rate 1.000, latency 21
bench-2     with the 32-beat port limit      10 of 10     build 8,534 cycles, rate 1.000, latency 21
bench-3     three banks faulty at once       11 of 11     build 8,534 cycles, rate 1.000, latency 21
function-2  frozen RTL, own partition bench  10 of 10     build 8,524 cycles, rate 1.000, latency 14
==========  ===============================  ===========  ============================================

Rows bench-1 to bench-3 are measured at the top's pins, and function-2 at the partition's pins.
Partition-4 is the layout of partition-3, signed off again with the partition's own bench. Top-6
had a partial sign-off run (slack, clocks, electrical, power, ir, placement and grid). Top-10
stopped in its ECO before writing a layout (its setup is the figure before the ECO). The sign-off
runs of top-16 (failed ``electrical``) and top-18 (passed up to ``drc``) were stopped, top-17
failed flat timing, and top-19 passed sign-off with hold at +3.4 ps, below this release's +4 ps. Twelve trials of release 1.1 ran in a scratch copy and are described, not
listed, in ``top_10.rst``.
Top-21 is top-20's flow with the bump straps of release 1.2 laid by its ECO. Trials G1 to G3 of
that release ran in scratch copies, two of them with sign-off's drop check alone, and are
described in ``hotspot_partition_feeds.rst``.
Runs partition-6 to partition-8 and top-22 to top-30 are release 1.4's layouts with spare cells.
Partition-6 passed sign-off but read +22.3 ps of setup in the flow, and partition-7's sign-off
read its drop above the release's target; top-25's sign-off run was stopped when its hold cells
were counted, top-26 ran in a scratch copy, and top-27 and top-28 were judged on the flow's
reports and flat timing, and top-29's sign-off run failed hold at FF on one crossing. Runs metal-trial-1 and metal-trial-2 are release 1.5's metal-only ECO
tried on copies of partition-8's and top-30's final layouts, judged by sign-off's ``frozen`` and
``equiv`` checks, and are not released.
Run eco-6 is release 1.5's metal-only ECO on top-30's routed layout, from spare cells alone,
routed in the same way; its figures are the flow's extraction of the ECO's layout (``eco_6.rst``).
Runs partition-9, partition-10 and top-31 to top-43 are release 2.0's layouts at 800 ps, described
with their figures in ``top_31.rst``; partition-10 is the partition of releases 2.0 and 2.1, and its
figures above are those of its rebuild for release 2.1, bit for bit the same layout. Run grade-0
timed release 1.5's layouts at 800 ps (``grade_0.rst``). Top-44 is release 2.1's top
(``top_44.rst``).
Runs eco-1 to eco-5 are release 1.3's functional ECO on top-21's routed layout, each routed in a
scratch session that holds every other wire. Eco-4's whole sign-off run failed ``electrical``
(slew at the far end of the keep wire) and eco-5's passed; the others were judged on the flow's
extraction and are described in ``eco_1.rst``.

Records
=======

* ``partition_count.rst``: the partition count from the first synthesis and placement.
* ``partition_1.rst``: the first placement of the partition.
* ``partition_2.rst``: the partition's clock tree, routing and views.
* ``partition_3.rst``: the denser partition grid and the partition's first passing sign-off run.
* ``top_1.rst``: the top's first two placements and the three paths that they shortened.
* ``top_3.rst``: the top's clock tree, routing and GDS.
* ``top_4.rst``: the top's first whole sign-off runs, the hold ECO and the drop of the north strip.
* ``top_6.rst``: a clock trunk along the spine, built and signed off in part, and not taken.
* ``top_8.rst``: runs top-7 to top-9, the crossing's sample register, the ECO's take-back of hold
  cells, and the top's first passing sign-off.
* ``flat_timing_1.rst``: why flat timing read worse than sign-off, and its closing.
* ``hotspot_partition_grid.rst`` and ``hotspot_north_strip.rst``: each hot-spot fix with its
  drop per rail, maps and cost.
* ``bench_1.rst``: the probe port that took 33 beats.
* ``mutants_1.rst``: the nine surviving mutants of both levels and why the bench misses them.
* ``mutants_2.rst``: the partition's own bench, the mutants it catches and the five left open.
* ``hold_census_1.rst``: release 1.0's hold cells by endpoint class and stage, the slack
  without them, and its repair buffers by net class.
* ``top_10.rst``: runs top-10 to top-20, hold repaired on the routed tree, the flops sized, the
  input ports padded ahead of their buffers, the partitions' clock pins evened out, and the
  attempts on the repair buffers.
* ``partition_5.rst``: the partition's hold repaired on the routed tree.
* ``hotspot_partition_feeds.rst``: where sign-off feeds the partition copies, the top's drop
  split by level, the candidates and trials G1 to G3, and the wider bump straps of run top-21.
* ``eco_1.rst``: release 1.3's ECO that gates BIST_RESULT with the done flag, runs eco-1 to
  eco-5, the cells added and removed, the nets rerouted and the paths through the new cells,
  with ``eco_1/`` holding the ECO's own lists of them.
* ``eco_bist_result_bench.rst``: the bench run that steps a BIST_RESULT read across a start, and
  where it fails on release 1.2.
* ``partition_6.rst``: the partition's spare cells, its setup margin and the clock buffers at the
  row ends, runs partition-6 to partition-8.
* ``top_22.rst``: the top's spare cells, the hold ECO's setup floor, the spare flops on the clock
  tree, the logic-free grid points, the crossing's hold and the hold cells, runs top-22 to top-30.
* ``metal_trial_1.rst``: the metal-only ECO tried on each level with one spare buffer.
* ``eco_6.rst``: release 1.5's metal-only ECO, STATUS bit 8 and the hold of ten north inputs from
  the top's spare cells, written at gate level before its scripts, and run eco-6.
* ``grade_0.rst``: release 1.5's layouts timed at 800 ps, the misses by class.
* ``top_31.rst``: release 2.0's layouts at 800 ps, runs partition-9, partition-10 and top-31 to
  top-43.
* ``top_44.rst``: release 2.1's top with the write transfer gate, laid out from the sources.
* ``signoff.csv``: the figures of each passing whole sign-off run, written by the sign-off
  command's ``--record``.
