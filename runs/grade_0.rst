===============================================
grade-0: release 1.5's layouts timed at 800 ps
===============================================

Run grade-0 times release 1.5's signed-off layouts at the 1.25 GHz grade and lays nothing out
again. Partition-8 is timed with ``signoff/rtf_partition_1250.toml``, and eco-6 (the metal-only
ECO on top-30) with a copy of ``signoff/rtf_top_1250.toml`` whose files are eco-6's. Only
sign-off's timing group ran (``--only timing``), in a clone of the repository at commit 4f4e97c
whose ``build`` is release 1.5's signed-off build, into two new sign-off folders
(``build/signoff/grade0_partition`` and ``build/signoff/grade0_top_eco``) beside release 1.5's
own. The extraction of both levels at every corner is release 1.5's byte for byte (the SPEF date
aside), so the figures below move with the period alone.

Eco-6's configuration
=====================

Release 1.5's sign-off of eco-6 read the partition views in ``build/rtf_partition/views``:
its ``report.json`` lists them among its inputs, and ``signoff/rtf_top_eco.toml`` at commit
2e49dc6 sets ``partition_views`` to that folder. The copy in ``build/rtf_top_eco/partition_views``
holds the same five files, equal byte for byte. The scratch configuration for grade-0 differs
from ``signoff/rtf_top_1250.toml`` only in these entries, and it is not committed:

* ``[files]`` names ``build/rtf_top_eco/synth.v``, ``final.def`` and ``final.gds``;
* ``design`` is a copy of ``designs/rtf_top_eco.json`` with ``clk_core`` at 0.8 ns and
  ``clk_cfg`` at 1.6 ns (only the timing group reads it here);
* the partition macro's ``report`` is grade-0's partition folder.

``partition_views`` stays ``build/rtf_partition/views``, and the modes pass
``core_period_ps = 800`` to the committed ``constraints/rtf_top.sdc``.

Results
=======

Both runs fail ``slack`` at SS in ``func`` and ``bist``, and pass ``parasitics``,
``electrical``, ``corners``, ``constrained``, ``exceptions``, ``clocks`` and ``sdc``. The
partition's run printed the first lines below and the top's the others::

    FAIL  slack        52 of 54 items passed, 188 s
            fail setup/func/SS: -0.021285 ns (at least 0), g_bank[0].u_bank.u_ram/rd_out[1] to g_stage[2].u_stage.next_base[2]$_DFF_P_/D; 74 of 10083 endpoints miss, by 0.4831 ns in all
    FAIL  slack        50 of 54 items passed, 172 s
            fail setup/func/SS: -0.043932 ns (at least 0), rst_core_n to u_axil_registers.bist_toggle$_DFFE_PP_/D; 17 of 15655 endpoints miss, by 0.295 ns in all
            fail min_period/func/SS: -0.027053 ns (at least 0), g_partition[0].u_partition/clk_core; 8 of 8 endpoints miss, by 0.2164 ns in all

Sign-off's figures in ps, release 1.5's runs at 888.9 ps beside grade-0 at 800 ps:

=================================  ===========  ===========  ===========  ===========
figure                             partition-8  partition-8  eco-6        eco-6
                                   888.9 ps     800 ps       888.9 ps     800 ps
=================================  ===========  ===========  ===========  ===========
setup at SS, func and bist         +67.6        -21.3        +45.0        -43.9
setup endpoints missing, func      0            74           0            17
total negative setup, func         0            -483.1       0            -295.0
setup at TT                        +173.9       +131.9       +149.9       +61.0
setup at FF                        +216.8       +181.3       +209.5       +120.6
hold at FF                         +9.0         +9.0         +4.9         +4.9
hold at SS                         +16.7        +16.7        +19.0        +19.0
setup at SS, shift (10 ns)         +3,744.7     +3,744.7     +5,645.3     +5,645.3
partition clock pins, min period   none         none         +61.8        -27.1
=================================  ===========  ===========  ===========  ===========

Endpoint by endpoint against release 1.5's sign-off tables, 9,763 of the partition's 10,132
setup endpoints lose exactly 88.9 ps, 293 lose 53.3 ps (spine-edge ports, whose 40% outside
budget shrinks with the period) and 32 lose 35.6 ps (test ports, 60% outside). At the top,
15,592 of 15,852 lose 88.9 ps and 260 lose 177.8 ps: these are the AXI4-Lite paths, whose 890 ps
stays fixed in a ``clk_cfg`` cycle that is 177.8 ps shorter. Their worst reads +277.1 ps
(``s_axil_wvalid`` into ``u_axil_registers.write_data[11]``). Every hold slack at FF and SS is
unchanged at both levels.

The top's ``min_period`` failure comes from the partition's timing view: its Liberty gives
``clk_core`` a minimum period of 827.05 ps, the partition's own worst path as the view writer
timed it. It clears only when the partition meets 800 ps and its views are written again.

Failing paths by class
======================

Classes follow the endpoint and the start of its worst path in sign-off's endpoint table of
``func`` at SS. The stage delays of the worst path of each class come from a separate session
of the timer on sign-off's database, SPEF, Liberty list and the committed SDC with
``core_period_ps = 800``, which reads the same slack as sign-off on every path to 0.1 ps. The
clock columns are the clock pins' arrival with the 5% derates (the launch one late, the capture
one early) and the reconvergence credit, and a port's column gives the mean arrival that its
budget counts from. Wire is the interconnect's own delay at the input pins, because the wire's
load is inside the cell delays. The setup uncertainty is 25 ps, and 105 ps between the clocks.
For the outputs the setup column holds the 320 ps output delay.

Partition-8 at 800 ps, slack and delays in ps:

=====================================  =====  =====  ======  ========  =================  ====  =====  =======  ====
class                                  ends   worst  launch  clock to  logic (cells,      wire  setup  capture  CRPR
                                                     clock   Q         SLVT)                           clock
=====================================  =====  =====  ======  ========  =================  ====  =====  =======  ====
bank data out                          9      -21.3  194.6   239.8     483.2 (18, 13)     18.7  31.2   157.7    13.5
merge streams                          8      -18.5  188.7   114.9     623.8 (17, 0)      2.3   34.6   155.6    15.1
others: stall into probe FIFO enables  49     -17.5  184.8   75.3      658.6 (18, 6)      14.2  20.8   152.9    8.2
fence compare                          7      -14.7  187.4   112.3     626.4 (17, 0)      4.2   20.2   152.6    8.2
arbiters into the bank address pins    1      -4.5   184.0   67.5      637.9 (18, 4)      14.3  50.0   166.1    8.2
=====================================  =====  =====  ======  ========  =================  ====  =====  =======  ====

* Bank data out runs from ``g_bank[0].u_bank.u_ram/rd_out[1]`` through the word select and the
  64-bit compare into ``g_stage[2].u_stage.next_base[2]`` (nine ``next_base``, ``next_found``,
  ``held_above`` and ``held_equal`` registers). The bank's 239.8 ps is its 218 ps with the 10%
  derate, its clock comes 36.9 ps after the stage register's, and 13 of the 18 gates are SLVT
  already.
* The merge streams' worst is the rank flag again (``u_stream_b.count[1]`` into ``more``, as in
  run partition-6), with seven ``u_stream_b.queue_*`` registers from ``u_stream_a.queue_key``,
  all on RVT and LVT cells.
* The 49 others are one path shape. A search stage's request (``g_stage[1].u_stage.next_segment[2]``,
  31 endpoints, or ``g_stage[3].u_stage.next_valid``, 18) goes through the layout map and the pair
  arbiter's grant to the stall and hold chain, and back to the probe FIFO, whose pop enables
  every spare and head register. A BUFx6f with 47 loads carries the pop (67.5 ps), and a hold
  cell of 33.7 ps sits at the D pin of the worst endpoint.
* The fence compare runs from ``u_fence_index.g_fence[2].key[1]`` (three endpoints from the
  fences) or ``u_probe_fifo.head_key`` (four) into ``compare_above``, on 17 LVT and RVT gates.
* The arbiter path runs from ``g_stage[2].u_stage.next_segment[2]`` to
  ``g_bank[0].u_bank.u_ram/addr_in[0]``, and its last gate drives the bank pin with a 107 ps slew
  (90.2 ps). It is timed in ``func`` only, because ``bist`` holds the banks on the engine.

Search stage L reads level L alone (*Barmouth-RTF specification*, section Search layout), but
each stage's word select takes all eight banks. Six of the nine failing read data endpoints have
their worst path from a bank that holds no word of the stage's level: bank 0 into the stage of
level 3 (``g_stage[2]``) and bank 3 into those of levels 1 and 2. The same session timed each
stage from its own level's banks alone:

=====  ==================  ===========  ===========
level  banks of the level  from these   from others
=====  ==================  ===========  ===========
1      0, 4                -2.4         -17.1
2      1, 5                +27.1        -5.1
3      2, 6                -19.7        -21.3
4      2, 3, 6, 7          -19.9        -11.3
5      0, 1, 3, 4, 5, 7    +9.9         +29.2
=====  ==================  ===========  ===========

Eco-6 at 800 ps, slack and delays in ps:

===================================  =====  =====  ======  ============  =================  =====  ======  =======  ====
class                                ends   worst  launch  clock to Q    logic (cells,      wire   setup   capture  CRPR
                                                   clock   or input      SLVT)                             clock
===================================  =====  =====  ======  ============  =================  =====  ======  =======  ====
crossings, ``rst_core_n``            3      -43.9  504.8   320 + 18.9    267.4 (7, 3)       28.5   24.1    424.8    0
crossings, spine into read data      6      -14.3  518.4   88.5          457.0 (10, 2)      43.1   32.1    429.7    0
others: event counter                4      -41.8  506.8   106.9         673.9 (17, 9)      5.4    22.9    442.2    56.9
north inputs, into a register        1      -26.0  504.8   320 + 4.7     377.6 (12, 6)      6.8    31.7    444.5    0
north inputs, into a clock gate      2      -18.3  504.8   320 + 5.3     120.4 (6, 5)       24.6   65.7    247.5    0
mask collector                       1      -10.7  492.6   84.6          595.4 (17, 9)      39.3   27.2    435.8    17.7
spine broadcast                      0      +49.0  507.3   102.2         399.7 (5, 0)       116.6  51.1    433.2    17.7
outputs                              0      +74.4  504.9   93.6          223.8 (4, 0)       63.3   320     504.8    0
===================================  =====  =====  ======  ============  =================  =====  ======  =======  ====

* The worst crossing is ``rst_core_n`` into ``u_axil_registers.bist_toggle``, with
  ``s_axil_bresp[1]`` and ``clear_toggle`` beside it. The register block takes the pin itself,
  for the reason given in the record *Flat timing: why it read worse, and its closing*, section
  Cause. The path holds a 76.8 ps HB3 hold cell and keeps
  +39.4 ps of hold at FF. The ``clk_cfg`` registers reach their clock 80 ps before the
  ``clk_core`` registers' mean, late-derated, that the port budget counts from.
* The other six crossings run from the spine's memory test status (``u_spine.north_fail_bank``,
  ``north_bist_fail``) into ``s_axil_rdata`` bits 8, 16 and 20 to 23. The path of bit 8 holds a
  44.7 ps hold cell and eco-6's OR gate (``spare_c03_or2_0``, 39.3 ps).
* The event counter is ``u_core_control.probe_stall_count``, whose carry from bit 1 ripples
  through a chain of 15 gates into bits 27, 29, 30 and 31. ``mask_beat_count`` follows at
  +8.5 ps.
* ``s_probe_tvalid`` reaches ``s_probe_tready`` through the full-adder chain of the waiting
  count (six FAx1 stages, 225.2 ps) and a 28.9 ps hold cell. The same input enables the skid and
  main clock gates of ``u_probe_ingress``, whose clock arrives at 247.5 ps, 257 ps before the
  mean that the input's budget counts from.
* The mask collector's worst is ``tail[4]`` into ``results_pending``. The spine broadcast's
  worst is a column drop of the build run (``spine_run_data[85]`` into ``g_column[3].data[85]``),
  with 116.6 ps of wire and slews of 90 to 134 ps, and the outputs' is ``m_bounds_tdata[52]``.
* Eight more misses are the partition clock pins' ``min_period`` of the view (-27.1 ps each).

Hold and the test modes
=======================

Hold at FF reads +9.0 ps in partition-8 (scan links in ``u_probe_fifo`` and the fence registers,
with no gate between the two flops) and +4.9 ps in eco-6 (``s_probe_tdata[298]`` into
``u_probe_ingress.skid_keys[298]`` through two hold cells), the same paths and figures as at
888.9 ps. In ``bist`` the partition misses on 73 endpoints (the arbiter path is not timed) and
the top on the same 17 as in ``func``. ``shift`` runs at 10 ns at both grades and does not move.

Commands
========

::

    signoff run signoff/rtf_partition_1250.toml --only timing -j 4 --out build/signoff/grade0_partition
    signoff run rtf_top_eco_1250.toml --only timing -j 4 --out build/signoff/grade0_top_eco

Both ran in a checkout of commit 4f4e97c whose build held release 1.5's layouts. The second
configuration is ``signoff/rtf_top_1250.toml`` with its files on the ECO's layout
(``build/rtf_top_eco/``) and release 1.5's design file with the 1.25 GHz clocks, kept outside
the repository.

The partition run took 8 min 23 s and the top run 16 min 19 s, with no process above 1.2 GB.
The path reports came from ``openroad -no_splash -no_init -threads 1 -exit paths.tcl`` on each
level, at SS for setup and at FF for hold, and the bank table from ``bank_paths.tcl`` on the
partition at SS. Both read the run folder's ``layout/final.odb``, ``parasitics/CORNER.spef`` and
Liberty list, and the committed SDC in ``func`` with ``core_period_ps = 800``. The scripts stay
outside the repository.

What was not run
================

* No layout stage and no sign-off check outside the timing group: ``power``, ``ir``, the
  function and logic checks, ``drc``, ``lvs`` and the project checks were not run, so grade-0
  gives no power or drop at 800 ps.
* The classes rest on sign-off's worst path of each endpoint. An endpoint whose second path is of
  another class counts once.
* Stage delays were read for the worst path of each class only, and only in ``func``.
* The top is timed through release 1.5's partition views, written at 888.9 ps. Flat timing of
  both levels at 800 ps was not run.
* The configuration of eco-6 at 800 ps is a scratch copy, and neither run was recorded
  (``--record``).
