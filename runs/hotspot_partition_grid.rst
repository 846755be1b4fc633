============================
Hot spot: the partition grid
============================

The partition's worst static drop lies beside the banks, on the rails that their clock buffers
and the arbiters draw from. The fix of run partition-3 halved the pitch of the partition's own
M5 and M6 straps. Its cause and the run's figures are in ``partition_3.rst``. This record gives
what a chip integrator needs: the drop per rail before and after, the map after, and the cost.

Drop per rail
=============

=============================  ============================  ===========================
figure, sign-off               before (partition-2 layout)   after (partition-3)
=============================  ============================  ===========================
feed                           336 M7 crossings              336 M7 crossings
M5 / M6 strap pitch            5.4 / 10.8 um                 2.7 / 5.4 um
VDD at the virus power         0.673%                        0.349%
VSS at the virus power         0.610%                        0.249%
VDD at 1.25 times              0.841%                        0.436%
VSS at 1.25 times              0.763%                        0.311%
share at 1.25 times            0.625%                        0.625%
=============================  ============================  ===========================

The "before" figures come from a sign-off drop run (``--only power,ir``) of the partition-2
layout with the feeds at the crossings, as ``partition_3.rst`` gives them. That run's voltage
files were not kept, so no map of it exists. The 1.25 times figures are those of the virus
power scaled, because a static drop is linear in current. The partition-3 layout was signed off
again as run partition-4 with the partition's own bench, and its drop is unchanged.

Map after
=========

``doc/images/ir_rtf_partition.png`` is the VDD and VSS drop of run partition-4 at 1.25 times
the virus power, drawn by ``scripts/ir_maps.py`` from that run's voltage files. The worst points
lie on the row at y = 85.05 um beside bank clock buffer 5 (VDD, 3.05 mV) and bank clock buffer
7 (VSS, 2.18 mV), at 1.25 times.

Cost
====

=============================  ==================  ==================
figure                         partition-2         partition-3
=============================  ==================  ==================
M5 tracks taken by the grid    4.4%                8.9%
cells                          23,221              23,519
hold buffers                   754                 964
setup at SS, sign-off          +33.3 ps            +40.1 ps
hold at FF, sign-off           +4.4 ps             +5.8 ps
=============================  ==================  ==================

The M5 share is the straps' width (two straps of 0.12 um a pair) over the pair pitch. The M6
straps are the partition's supply pins and take tracks the partition does not route on. Setup
came out better, within the run-to-run spread of a rebuilt placement, so the fix cost no slack
that the runs can show.

The project's earlier drop map
==============================

The project's own drop run on the same partition layout read 3.12 mV of VDD at the virus power
against sign-off's 2.44 mV, 29% more (36% on VSS). Runs of both solvers on partition-3 with the
same inputs showed the cause. Feeds made as sign-off makes them, sign-off's instance powers and
sign-off's layer resistances each moved the router's figure by 0.03 mV or less, and OpenROAD's
solver, which sign-off uses, gave 2.44 mV with sign-off's recipe. With the metal made nearly
lossless the two solvers agree to the microvolt, so the vias are not the cause. With only M1
resistive the router reads 0.40 mV and OpenROAD 0.03 mV: the router's solver builds the grid with
139,963 resistors where OpenROAD's builds 367,338, puts its M1 nodes 0.6 to 0.74 um apart
against 0.216 um on the worst row, and joins M1 to M2 only at those nodes, so cell current runs
further along the 18 nm M1 rail. The maps at 1.25 times are therefore now drawn from the sign-off
run's own voltages (``scripts/ir_maps.py``), scaled by 1.25.
