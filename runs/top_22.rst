===================================================
top-22 to top-30: spare cells in the top
===================================================

Runs top-22 to top-30 lay out ``rtf_top`` again from the RTL of release 1.4, which holds release
1.3's BIST_RESULT gating, with spare-cell clusters designed in. Outline, pins, pin order, bumps,
grid and straps are those of release 1.3, and the footprint check compares them with release
1.3's layouts. The spare plan is given in *Barmouth-RTF specification*, section Spare cells.
Top-26 ran in a scratch copy over partition-6's views; the others ran over the partition of the
same day (partition-6 for top-22 to top-25, partition-7 for top-27, partition-8 for top-28 to
top-30).

Top-22: the first layout with spares
====================================

46 clusters over the north strip, the spine and the two halves of the west margin, 2.53% of the
top's own cells, with the AXI4-Lite read data registers at a 10 um pitch (three clusters over
the spine's group, four over the west margin's). Setup at SS read +22.5 ps in the flow, against
+51.8 ps in run top-21, on the probe ready flop::

    22.5  s_probe_tvalid    u_probe_ingress.s_probe_tready$_SDFF_PP0_/D

Two causes add up. The repair after the tree left the input's full-adder chain on the
low-threshold cells where top-21 had the super-low ones (about 40 ps), and the hold ECO put an
HB1 at the flop's D pin for a short path from ``s_build_tvalid``, which cost 29 ps of setup for
12 ps of hold. The ECO allowed it because the endpoint kept its 36 ps of room before the cell,
with no floor after it.

Top-23: hold cells up the hold path
===================================

The hold ECO now keeps each level's setup floor after a cell (35 ps at the top, the 25 ps asked
plus the 10 ps by which sign-off read the top below the flow in release 1.3). Where the endpoint
has no room, the cell moves up the worst hold path to the first cell input whose paths keep the
room and the floor, so it delays only the branch that the short path takes::

    eco: u_probe_ingress.s_probe_tready$_SDFF_PP0_/D padded at _28151_/A up its hold path, setup slack 140.1 ps there

Setup rose to +37.8 ps. The registers' clock spread 49.9 ps at SS against 42.5 ps in top-21,
from 426.1 ps (``u_build_ingress.layer_two_keys``) to 476.0 ps (the spine registers of partition
0), and the flat spread would pass 50 ps with the partitions' flops. The spare flops were not the
extremes.

Top-24 and top-25: spare flops hung after the tree
==================================================

Top-24 took the spare flops off the clock before the tree and hung each on the nearest ungated
leaf of its clock after it. The working registers spread 44.6 ps, but the spare flops at the
east ends of the north strip and the spine and in the south half of the west margin reached
their leaves over 100 to 156 um of wire, and arrived up to 487.5 ps. Top-25 left out the six
grid points with no working flop within 30 um (40 clusters, 2.20%), and the longest wire was
still 94 um. Its tree put the north input registers later against the budgets' reference, so
the probe skid keys and build beat keys needed a cell each (462 and 251, against 227 and 59 in
top-21) and the top took 3,127 hold cells against the 3,000 allowed. Its whole sign-off run was
stopped.

Top-26 and top-27: the pruned grid with spare flops as sinks
============================================================

Top-26 (scratch copy) keeps the pruned grid of top-25 and gives the spare flops back to the
tree builder as sinks. With no flop in the strips without logic, the tree stays among the
registers: they spread 44.0 ps at SS, the hold ECO padded 468 north inputs behind their port
buffers, and the top took 2,956 hold cells. Flat timing read the block's setup at +22.3 ps, on
partition-6's merge stream path (``runs/partition_6.rst``), which partition-7 repairs with a
setup margin. Top-27 is top-26's flow over partition-7.

Top-28 and top-29: over partition-8
===================================

Partition-8 moves its clock buffers off the row ends for its drop (``runs/partition_6.rst``), and
its new views laid the top out again. At the 30 um cut, top-28 kept 42 clusters, among them
points kept for a few flops at their edge, and its registers spread 50.1 ps at SS, with 3,220
hold cells. The partition's views were not stamped into the top's stages until then, so a
partition with a new tree had left the top built over the old views; they are now. Top-29 leaves
out every grid point with no working flop within 20 um, the clusters' spacing along the strips:
38 clusters, 2.10% of the top's own cells, every flop within 27.5 um of a cluster, and the
registers spread 39.5 ps.

Top-30: the crossing's sample
=============================

Top-29's whole sign-off run failed ``slack`` on hold at FF, on the sample of the ``clk_cfg`` reset
flag in the memory test's command receiver, in every mode::

    hold/func/FF  -0.000355 ns (at least 0), u_axil_registers.cfg_in_reset$_DFF_P_/QN to
                  u_bist_receiver.sampled_in_reset$_DFF_P_/D; 2 of 15802 endpoints miss

The hold ECO had padded that D pin with three HB4 cells, the most it gives an endpoint, and read
+17.3 ps there: sign-off read it 17.7 ps lower, where the crossing's 88 ps of hold (the 80 ps
phase window and the 8 ps of uncertainty) runs through three delay cells and the ``clk_cfg``
delay chain. Top-30 gives the D pins of the registers that sample the other clock
(``ECO_CROSSING_PINS``) a hold margin of 26 ps and up to four cells, where setup keeps over 200 ps:
the sample took an HB1 as its fourth cell and reads +26.1 ps in the flow. Nothing else changed;
the placement and the tree are top-29's.

Hold cells
==========

Top-29 takes 3,069 hold cells against the 3,000 allowed (release 1.3: 2,919): 769 north input
port buffers as HB4, 2,227 delay cells of the hold ECO and 73 buffers of hold repair after the
tree. Top-30 adds two at the crossing's samples, 3,071. The ECO's cells go mostly to north input registers, one each (352 probe skid keys and 240
build beat keys, against 227 and 59 in top-21), whose clocks arrive later than the port budgets'
reference register. Three changes were tried for it:

* The spare flops hung on leaves after the tree (top-25): 3,127.
* The logic-free grid points left out with the spare flops as sinks (top-26 and top-27, over
  partitions 6 and 7): 2,956 and 2,969, met, but partition-8's views laid the top out again into
  3,220 (top-28), and the 20 um cut into 3,069 (top-29).
* In a scratch run of top-29's flow, each north input's HB4 port buffer went back to a BUFx2
  wherever every path from the port kept the 12 ps margin without it: none could, so every delay
  port buffer is needed.

What limits it is the skew of the north input registers' gated branches against the reference,
which the tree builder sets; the count stays open in ``signoff/pending``.

Results
=======

Flow figures from each final report; sign-off figures of top-27 are in ``runs/signoff.csv`` and
the README.

===============================  ======  ======  ======  ======  ======  ======  ======  ======
figure                           top-22  top-23  top-24  top-25  top-26  top-27  top-28  top-29
===============================  ======  ======  ======  ======  ======  ======  ======  ======
clusters                         46      46      46      40      40      40      42      38
spare flops on the tree          sinks   sinks   hung    hung    sinks   sinks   sinks   sinks
setup at SS                      +22.5   +37.8   +82.4   +74.4   +40.2   +39.4   +40.5   +40.8
hold at FF                       +12.0   +12.0   +12.0   +10.8   +11.4   +12.0   +12.0   +11.8
register spread at SS, working   49.9    49.9    44.6    44.8    44.0    44.5    50.1    39.5
hold cells (HB and hold repair)  -       -       -       3,127   2,956   2,969   3,220   3,069
===============================  ======  ======  ======  ======  ======  ======  ======  ======

Figures in ps from each final report; "-" where the layout was replaced before its cells were
counted. Flat timing of top-29 with partition-8 on the flow's extraction (``make flat-timing``)
reads setup +40.8 ps at SS, hold +10.0 ps at FF and +23.0 ps at SS, and a ``clk_core`` spread of
45.4 ps over 44,243 working flops. The 396 spare flops of the block arrive from 440.3 to 482.7 ps
at SS, within the working flops' 439.1 to 484.6 ps.

Top-30's flat timing on the flow's extraction reads as top-29's. Its whole sign-off run passed
(SIGNOFF PASS, 29 checks) and is recorded in ``runs/signoff.csv``: setup +43.2 ps at SS, hold
+16.1 ps at SS and +3.5 ps at FF, skew 43.3 ps, drop 1.693% on VDD and 1.648% on VSS. Its hold
at FF misses the release's +4 ps on a north input (``s_probe_tdata[23]`` into
``u_probe_ingress.main_keys[23]``), which the hold ECO had left at its 12 ps margin on the flow's
extraction. That was seen only in the recorded run, and it stays open in ``signoff/pending``.

Sign-off's ``design``, ``equiv`` and ``rtl`` checks were first run alone at the top on run
top-27, the sixth layout with spares, not the first, and passed::

    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed

Not explained: after the partition's views were stamped into the top's stages, the top was built
once more over partition-7 (with the 30 um cut) and came out unlike top-27 (38 clusters, setup
+66.9 ps, spread 45.6 ps, 3,219 hold cells), although the partition, the synthesized netlist and
the scripts of placement were the same. That build was not kept, and its cause was not found.
Top-29 was built twice, in the scratch copy and in the project, with the same DEF bit for bit,
and its global placement once more with the same result.
