=====================================================
Runs metal-trial-1 and metal-trial-2: metal-only ECO
=====================================================

Release 1.5 will change the function with release 1.4's spare cells and with wires and vias
alone. These two runs try the method on scratch copies of each level's final layout and are not
released: in each, the spare buffer ``spare_cNN_buf_0`` of the cluster nearest a data net's loads
leaves its tie net, joins the net, and drives a new net that takes the half of the loads nearest
the spare, so the function is unchanged. The touched nets were routed in a scratch session that
held every other net, the clock nets too, as special wiring, and their wiring was spliced into
the DEF, as in runs eco-1 to eco-5. ``make metal-trial-partition`` gave run metal-trial-1 and
``make metal-trial-top`` run metal-trial-2, from the lists ``eco/metal/rtf_partition.csv`` and
``eco/metal/rtf_top.csv``.

=============  ==============  ==================  ===========================================
run            level           start's SHA-256     spare, net and new net
=============  ==============  ==================  ===========================================
metal-trial-1  rtf_partition   ``e82b53ce7225``    ``spare_c11_buf_0`` on ``_16846_``,
                                                   ``eco_fence_key_11``
metal-trial-2  rtf_top         ``966161383f8c``    ``spare_c24_buf_0`` on ``_13893_``,
                                                   ``eco_layer_one_key_3``
=============  ==============  ==================  ===========================================

The trial was first made on runs partition-6 and top-22 to top-25 while the layouts were being
closed, and metal-trial-2 took four attempts there. Both trials were then run again, with the
same lists, on the released layouts of runs partition-8 and top-30, whose start digests the
table above gives; the figures below are those of that last run.

=======  ==================  ===================================  ======================================
attempt  start's SHA-256     spare                                result
=======  ==================  ===================================  ======================================
1        ``9d036ef03b67``    ``spare_c28_buf_0``, 0.9 um away     ``frozen``, ``equiv`` and ``routing``
                                                                  passed
2        ``2d8962bb1213``    ``spare_c28_buf_0``, 0.9 um away     ``frozen``, ``equiv`` and ``routing``
                                                                  passed
3        ``2f909ff31da7``    ``spare_c28_buf_0``, 114.7 um away   the timing script stopped: setup at SS
                                                                  -3.1 ps (``FLW-0994``)
4        ``2f909ff31da7``    ``spare_c24_buf_0``, 1.0 um away     ``frozen``, ``equiv`` and ``routing``
                                                                  passed
=======  ==================  ===================================  ======================================

Attempt 3 is the one failure of the trial. The third layout has 40 clusters in place of 46, so
the spare rules numbered them anew: the cluster beside the loads became cluster 24, and cluster 28
stands 114.7 um away, while the list still named it. The reconnection's checks then compared the
loads only with each other, so the three near loads moved to that buffer. The router added
232.6 um of wire (``_13893_`` from 26.76 to 142.82 um, the new net 117.09 um), and the path from
``layer_one_keys[3]`` to layer-two key register 34 missed setup at SS by 3.1 ps::

    metal timing: slow: setup -3.1 ps, hold 21.0 ps
    [ERROR FLW-0994] The trial layout misses timing at slow.

The list now names cluster 24, which stands beside the loads in that layout, and the reconnection
also stops (``FLW-0995``) when a listed load lies beyond the spare rules' reach from the spare, so
that such a list stops before routing. Both fault runs show it.

The nets
========

Each net was picked from the nets of four to twelve loads with no clock, scan, reset or macro pin
among them, whose loads lie nearest a cluster's buffer, and then by slack. Both carry one key bit
(not a control or reset), both have their loads beside a cluster and their driver far from it,
and both leave setup and hold room far above the buffer's delay.

* metal-trial-1: ``_16846_`` is bit 11 of the merge engine's write key
  (``u_merge_engine.write_key[11]``, inverted by ``_32680_``), into the key registers of fences
  16, 18, 20, 26 and 27 and a repair buffer (``rebuffer2126``) that carries it to the other
  fences. Its driver stands 59.0 um from cluster 11 and its six loads within 0.8 to 3.4 um of it.
  The loads of fences 27, 16 and 18 (0.8, 1.3 and 1.4 um) moved to the spare.
* metal-trial-2: ``_13893_`` is bit 3 of the build ingress's first-layer key
  (``u_build_ingress.layer_one_keys[3]``, inverted by ``_24747_``), into the gates of layer-two key
  registers 3 and 131 and into two key compare gates. Its driver stands 23.7 um from cluster 24,
  the three pins of ``_24805_`` and ``_25201_`` 0.8 to 1.0 um from it and the three of the
  compare gates 10.9 to 11.0 um. The first three moved to the spare.

Routing and sign-off
====================

The reconnection found every cell in its place, and the scratch sessions routed the three touched
nets of each level (the net, the new net and the tie net that lost the spare's input) with no
violation left::

    reconnect: spare_c11_buf_0/A from spare_c11_tie_low to _16846_, Y drives eco_fence_key_11 with 3 loads
    reconnect: 65703 cells, none added, removed or moved
    eco: held 23972 nets as special wiring, 542384 shapes
    eco: violations left by detailed routing: 0
    splice: cells added 0 (), removed 0 (), changed in place 0

    reconnect: spare_c24_buf_0/A from spare_c24_tie_low to _13893_, Y drives eco_layer_one_key_3 with 3 loads
    reconnect: 117563 cells, none added, removed or moved
    eco: held 28851 nets as special wiring, 629551 shapes
    eco: violations left by detailed routing: 0

Sign-off ran ``frozen`` and ``equiv`` on each trial (``eco/metal/rtf_partition_trial.toml`` and
``eco/metal/rtf_top_trial.toml``, with ``[frozen]`` keeping ``base_layers``, ``ports``, ``pins``
and ``outline`` against the copied start). Both passed, with ``nets_rerouted`` 3 and no cell
added, removed, resized or moved::

    PASS  equiv        6 of 6 items passed, 34 s
    PASS  frozen       4 of 4 items passed, 39 s
    SIGNOFF PARTIAL rtf_partition_trial (not signed off): 2 passed; not run: lock, design, ...

    PASS  equiv        6 of 6 items passed, 42 s
    PASS  frozen       4 of 4 items passed, 49 s
    SIGNOFF PARTIAL rtf_top_trial (not signed off): 2 passed; not run: lock, design, ...

``equiv`` proved 4,735 of 4,735 registers' next states of the partition and 6,491 of 6,491 of the
top equal to the level's synthesized netlist, with ``scan_en`` at 0, and ``frozen`` found 0
changes in each kept item. ``frozen`` failed in no attempt. The trial's GDS was streamed by the
stock flow's merge from the spliced DEF, but these two checks read the DEFs and the synthesized
netlist alone (and the partition's views at the top), so the GDS was not judged. Sign-off's
``routing`` check, run on each trial of the earlier layouts in a folder of its own, passed with
no open, short or rule violation; it was not run again on the released layouts.

Timing
======

The timing script (``eco/metal/timing.tcl``) extracts the start and the trial alike and times
each at both corners. Its start figures equal the levels' final reports. Worst slack in ps:

========  =================================  ======  ===========  ==========  ===========  ==========
run       paths                              corner  final setup  final hold  trial setup  trial hold
========  =================================  ======  ===========  ==========  ===========  ==========
trial-1   whole partition                    SS      +61.8        +20.2       +61.8        +20.2
trial-1   whole partition                    FF      +203.9       +10.0       +203.9       +10.0
trial-1   through ``_16846_``                SS      +418.3       +211.6      +419.2       +214.1
trial-1   through ``_16846_``                FF      +643.4       +95.2       +645.4       +94.6
trial-1   through ``eco_fence_key_11``       SS      none         none        +465.7       +269.2
trial-1   through ``eco_fence_key_11``       FF      none         none        +669.7       +118.3
trial-2   whole top                          SS      +40.8        +19.8       +40.8        +19.8
trial-2   whole top                          FF      +224.5       +11.8       +224.5       +11.8
trial-2   through ``_13893_``                SS      +128.6       +127.8      +125.4       +175.0
trial-2   through ``_13893_``                FF      +475.3       +58.5       +474.0       +80.7
trial-2   through ``eco_layer_one_key_3``    SS      none         none        +520.9       +175.0
trial-2   through ``eco_layer_one_key_3``    FF      none         none        +696.5       +80.7
========  =================================  ======  ===========  ==========  ===========  ==========

Trial-1 and trial-2 stand for runs metal-trial-1 and metal-trial-2. The levels' worst slacks
did not move, because neither net lies on a worst path. Hold through the top's net gained
47.2 ps at SS and 22.2 ps at FF, because its worst hold path, to layer-two key register 131, now
runs through the buffer; through the partition's net it moved by under 3 ps. Every path
through a new net also passes the original net, since the spare's input is one of its loads.

Setup through the partition's net gained 0.9 ps at SS, but through the top's net it lost 3.2 ps
at SS and 1.3 ps at FF on the released layout (5.3 and 2.4 ps in the last attempt before it),
on the path through the compare gates, which stays on the original net. The top's driver is an ``INVx1``, and the spare's ``BUFx4``
input with its branch loads it more than the three gate pins did: its load at SS rose from 7.2 to
7.7 fF and its output slew from 92.6 to 99.2 ps, so the inverter took 2.0 ps longer and the next
gate 3.2 ps. Attempt 2 lost 13.6 ps there in the same way (6.3 to 8.0 fF), and attempt 1 gained
2.6 ps. A spare buffer behind a weak driver costs the loads that stay.

Reach and tie-offs
==================

Each cut took one pin off its cluster's tie net (``spare_c11_tie_low`` and
``spare_c24_tie_low``, 21 pins to 20), whose tie cell still holds the cluster's other inputs.
The router reached the spare's A and Y pins in both levels: its first pass left 1 violation
(partition) and 3 (top), which the next pass cleared, and sign-off's routing check found no
open. The moved loads lay 0.8 to 1.7 um and 1.4 to 1.6 um from the spares, well inside the spare
rules' reach (24 um at the partition, 28 um at the top), so the new nets are short. Attempt 3
showed the other end: a spare 114.7 um from its loads, four times the reach, cost 232.6 um of
wire and the setup margin of the path. The routed length of the touched nets (odb's wire
lengths, from ``start.timing.txt`` and ``trial.timing.txt``):

=========================  ================  ==============  ==========
net                        start um          trial um        change um
=========================  ================  ==============  ==========
``_16846_``                61.70             61.51           -0.19
``eco_fence_key_11``       none              2.17            +2.17
``spare_c11_tie_low``      7.46              6.96            -0.50
metal-trial-1 total        69.16             70.64           +1.48
``_13893_``                24.66             24.52           -0.14
``eco_layer_one_key_3``    none              2.55            +2.55
``spare_c24_tie_low``      6.72              6.37            -0.35
metal-trial-2 total        31.38             33.44           +2.06
=========================  ================  ==============  ==========

Not checked
===========

The trials ran only ``frozen``, ``equiv`` and ``routing`` of sign-off. Its extraction,
``slack``, ``electrical``, ``antenna``, ``drc`` and ``lvs`` did not judge the new wires or the
GDS, so the timing above is the flow's extraction alone. The fault runs
(``make metal-trial-partition-fault`` and ``make metal-trial-top-fault``) stopped the reconnection
on a list that moves a load farther from the spare than one that stays (``FLW-0991``) and on a
list that names cluster 0, far from the loads (``FLW-0995``). The trials moved loads of one net
to a buffer and tried no other spare gate, no flop and no change of function.
