=====================================================
partition-5: hold repaired on the routed partition
=====================================================

Run partition-5 rebuilt ``rtf_partition`` with hold repaired only in an ECO on the routed
layout, the change that ``runs/hold_census_1.rst`` chose for both levels. The RTL, floorplan,
grid, constraints and clock tree settings are those of release 1.0 (run partition-4).

Cause
=====

Partition-4 carried 964 hold buffers, put in after the tree (376) and at global route (588) by
the stock repair with a 10 ps margin, on estimated wires and clock arrivals. Without them about
185 endpoints would miss hold: 171 ports by up to 19 ps at FF, 13 scan endpoints by up to 15 ps,
and no bank input (+6.8 ps at FF on sign-off's extraction).

Change
======

* Setup alone is repaired after the tree and at global route, where the stock step's design
  repair still runs (``GLOBAL_ROUTE_REPAIR_DESIGN = 1``) but its timing repair is the project's
  hook (``flow/scripts/global_route_repair.tcl``). The timer still pads endpoints that miss hold
  outright while it repairs setup: 45 buffers after the tree and 256 at global route.
* The hold ECO (``flow/scripts/eco.tcl``, shared with the top) pads the endpoints under 10 ps at
  SS or FF on the routed and extracted layout with delay cells, HB1 first, and routes and
  extracts again: 239 endpoints, 239 HB1 cells in one round; round two found none under the
  margin. The 10 ps margin covers the 4 to 6 ps by which hold inside the top's flat timing reads
  below the partition's own run.

Results
=======

Flow figures from the final report, sign-off figures from the whole sign-off run of each (both
SIGNOFF PASS, 28 checks).

======================================  ===============  ===============
figure                                  partition-4      partition-5
======================================  ===============  ===============
hold cells                              964              540
  after the tree / at global route      376 / 588        45 / 256
  hold ECO                              0                239
repair buffers                          1,323            1,324
placed instances                        26,138           25,716
cell area, flow, um2, taps included     3,754.5          3,710.0
setup at SS, flow                       +26.9 ps         +26.7 ps
hold at FF, flow                        +7.8 ps          +10.0 ps
setup at SS, sign-off                   +40.1 ps         +32.3 ps
hold at FF, sign-off                    +5.8 ps          +9.3 ps
hold at SS, sign-off                    +18.1 ps         +17.4 ps
clock skew, sign-off                    21.4 ps          21.8 ps
clock arrival SS / TT / FF, sign-off    172.68 / 123.96  172.63 / 123.96
                                        / 97.17 ps       / 97.18 ps
static IR drop, sign-off                0.349%           0.348%
virus power, sign-off                   41.69 mW         41.63 mW
======================================  ===============  ===============

The clock tree is the same; the arrival at FF reads 0.01 ps later, within the 0.1 ps to which
the integration notes give it. Setup in sign-off lost 7.8 ps and stays above the +25 ps that the
release asks for. Its worst path is now bank 0's read data into search stage 1
(``g_bank[0].u_bank.u_ram`` to ``g_stage[1].u_stage.next_base[3]``), where at 1.0 it was the probe
FIFO into the fence compare; the placement and the setup repair differ once no hold buffer stands
before routing, and the loss was not traced further.
