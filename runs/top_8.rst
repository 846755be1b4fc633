========================================================
top-7 to top-9: strip grid, crossing sample and sign-off
========================================================

Run top-7 rebuilt ``rtf_top`` with the tree builder's own clock tree again (after top-6, see
``top_6.rst``), the north strip's denser straps (``hotspot_north_strip.rst``) and the
constraints read again on the extracted layout. Run top-8 took a change to the command
receivers and a new step of the hold ECO, and passed its whole sign-off run. Run top-9 raised
the ECO's hold margin and is the signed-off layout of the top.
Both read the partition of run partition-3 through its views, signed off again as run
partition-4 with the partition's own bench.

Cause
=====

Every setup miss of top-7 in the flow's report lay on the two command toggles into the core::

    -41.8  u_axil_registers.clear_toggle$_DFFE_PP_/QN  u_core_control.mask_beat_count[2]$_DFFE_PP_/D
    -36.7  u_axil_registers.bist_toggle$_DFFE_PP_/QN   u_bist_receiver.seen_toggle$_DFF_P_/D

The receiver compared the ``clk_cfg`` toggle with its own copy and sent the pulse straight into
the counters and the memory test start. So the 80 ps phase window, the derates of two trees of
about 480 ps, and the hold cells that these call for at the fast corner all sat on the pulse's
fanout of about 130 registers. Top-6 missed the same paths by 17.8 ps in sign-off, and top-5 had
met them by 7.1 ps.

Fix
===

* Each receiver now samples the toggle, and the ``clk_cfg`` reset flag beside it, in a register
  of its own, and forms the pulse from that sample. Only the sampling registers take a path from
  ``clk_cfg``, and commands act one core cycle later. The top bench passes all 15 runs. This is
  the only RTL change since the freeze, and its reason is the report above.
* The first layout with the change still missed by 23.4 ps in the flow (10.1 ps in a sign-off
  run of slack alone), now on the sample registers themselves: hold repair before routing had put
  nine hold cells (600 ps at SS) on ``cfg_in_reset`` into both samples for clock arrivals that the
  routed tree no longer has, which left 127 ps of hold to spare at FF. The hold ECO now first
  takes back such cells, nearest the register first, while hold keeps its 5 ps margin and a
  10 ps guard at every register behind them. It took back 12.
* The constraints are read again on the extracted layout in the final report and the ECO, so
  port budgets count from the routed tree and not from the estimates of the tree stage.

Results
=======

=============================  ================  ================  ================
figure                         top-5             top-7             top-8
=============================  ================  ================  ================
setup at SS, flow              -13.9 ps          -41.8 ps          +69.7 ps
hold at FF, flow               +2.1 ps           +5.1 ps           +5.7 ps
hold at SS, flow               +11.2 ps          +28.6 ps          +7.4 ps
clk_core registers, SS mean    about 484 ps      473.9 ps          468.6 ps
register spread, SS            44.2 ps (top-3)   46.4 ps           36.0 ps
partition pins, SS             303 to 330 ps     293 to 328 ps     281 to 323 ps
hold cells                     8,381             8,672             7,251
placed instances of the top    36,476            36,739            35,278
global route                   0 edges short     0 edges short     0 edges short
router violations              0                 0                 0
=============================  ================  ================  ================

Counts of hold cells are by instance name in the final DEF, placed instances with the eight
partitions. The sign-off figures of top-8 follow.

Sign-off
========

The whole sign-off run of top-8 (``build/signoff/rtf_top``, 39 minutes at ``-j 8``) passed::

    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS rtf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ================  ================
figure, sign-off               top-5             top-8
=============================  ================  ================
setup at SS                    +7.1 ps           +72.4 ps
hold at FF                     +1.4 ps           +3.3 ps
hold at SS                     +23.2 ps          +11.9 ps
clock skew                     42.4 ps           52.0 ps
port register skew             19.8 ps           13.2 ps
clk_core / clk_cfg at SS       496.5 / 505.0 ps  478.3 / 471.4 ps
clk_core / clk_cfg at FF       313.1 / 290.2 ps  297.1 / 268.5 ps
static IR drop, VDD / VSS      1.973% / 1.860%   1.777% / 1.867%
power of the block, virus      351.2 mW          352.3 mW
clock power of the top         3.28 mW           3.36 mW
mutants caught, all / control  90% / 90%         90% / 90%
=============================  ================  ================

Its figures are recorded in ``signoff.csv``. The drop and power figures rest on the typical-only
bank Liberty and are estimates. The five top mutants that survived this draw (4, 10, 12, 90 and
101) are discussed in ``mutants_2.rst``. The project's own checks on top-8 passed: flat timing
(``flat_timing_1.rst``), the layout targets against the corrected plan, scan shift through all
164 chains and four-state after reset.

top-9
=====

Flat timing of top-8 with sign-off's parasitics read hold at FF 4.9 ps short at a north input
(``flat_timing_1.rst``), where the flow's parasitics gave +0.6 ps. Run top-9 is top-8 with the
hold ECO's margin raised from 5 to 12 ps, which padded 66 endpoints with delay cells. Its whole
sign-off run (35 minutes at ``-j 8``) passed::

    SIGNOFF PASS rtf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ================  ================
figure                         top-8             top-9
=============================  ================  ================
setup at SS, sign-off          +72.4 ps          +52.0 ps
hold at FF, sign-off           +3.3 ps           +10.3 ps
hold at SS, sign-off           +11.9 ps          +16.6 ps
setup at SS, flow              +69.7 ps          +57.1 ps
hold at FF / SS, flow          +5.7 / +7.4 ps    +12.0 / +13.5 ps
flat hold at FF, flow's /      +0.6 / -4.9 ps    +6.4 / +4.5 ps
sign-off's parasitics
static IR drop, VDD / VSS      1.777% / 1.867%   1.777% / 1.867%
placed instances of the top    35,278            35,339
=============================  ================  ================

The clock arrivals, power and drop of top-9 equal those of top-8 to the figures given above, and
its figures are recorded in ``signoff.csv``.
