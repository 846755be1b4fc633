=========================
Barmouth-RTF integration
=========================

Barmouth-RTF is placed beside the column engine of each query pipeline, with its north edge
abutting the engine. You get the block as one hard macro, ``rtf_top``, which holds eight copies
of the hardened partition ``rtf_partition``. This guide gives what you must provide around the
block and what it expects of its neighbours. The ports and registers are specified in
*Barmouth-RTF ports and registers*, and the design in *Barmouth-RTF specification*.

The figures below come from run partition-10 (the partition) and run top-44 (the top), each
named where it is used. One layout of each level serves both grades, and both passed their
whole sign-off runs at 1.25 GHz and at 1.125 GHz. The power and drop
figures, and every slow and fast corner figure through a bank, rest on the bank Liberty of the
kit, which is typical only. They are estimates.

Hand-off views
==============

``make handoff`` writes one folder a level under ``build/handoff/``, ``rtf_partition/`` for the
partition and ``rtf_top/`` for the top. Each folder holds a ``MANIFEST.csv`` with the size, SHA-256, run and commit of every file, and names
the sign-off runs that read the same bytes. The partition's views are the ones that the top's
sign-off read, and each level's GDS is the layout that its own sign-off runs read, one a grade.

==============================  ===========================================================
file                            contents
==============================  ===========================================================
``NAME.gds``                    layout, with its date stamps cleared
``NAME.lef``                    abstract
``NAME_CORNER.lib``             timing view at ``slow``, ``typical`` and ``fast``
``NAME.v``                      final netlist
``NAME.spef``                   parasitics extracted by sign-off, which timed the level on them
``NAME_MODE_CORNER.sdc``        constraints of mode ``func``, ``shift`` or ``bist`` at a corner,
                                at 1.125 GHz
``NAME_1250_MODE_CORNER.sdc``   the same at 1.25 GHz
``NAME_spare_cells.csv``        spare cells, placed as in the final DEF (lower-left corner, um),
                                with the used ones marked and each used pin's net
``pin_order.csv``               pin order of ``rtf_top``, described below
``bump_plan.csv``               bump plan of ``rtf_top``, described below
==============================  ===========================================================

``NAME`` is ``rtf_partition`` or ``rtf_top``, so the top's netlist is ``rtf_top.v`` and its
constraints in ``func`` at the slow corner are ``rtf_top_func_slow.sdc`` at 1.125 GHz and
``rtf_top_1250_func_slow.sdc`` at 1.25 GHz. The pin order and the
bump plan are in the top's folder, and each folder has its own table of spare cells. Each SDC is
the level's constraints with ``timing_mode`` and ``core_period_ps`` set (888.9 or 800 ps), as
sign-off times that mode at that grade, and reads no other file. The other views serve both
grades. Sign-off counts every port budget from the
clock pin of the register nearest the mean clock arrival, which differs by corner, so each SDC
names the register that sign-off chose at its corner as ``-reference_pin``, on the final netlist
and sign-off's own extraction. ``NAME.spef`` is that extraction, the same bytes at every corner.
``make handoff`` times each level, grade, mode and corner in OpenSTA from the hand-off folder and the
kit's Liberty alone, with clocks propagated, and holds the worst setup and hold slack to within
1 ps of sign-off's. Like sign-off, it reads the kit's clock gates without the condition on their
falling arc, which in ``shift`` stops OpenSTA passing a rising edge through a gate held open. A
timer that counts an output budget from the reference pin's early clock arrival in setup reads
up to 22 ps less setup slack than sign-off on the partition and up to 51 ps less on the top.

Clocks
======

The block is signed off at two grades on one layout. Time it with the constraints of the grade
that you run (section Hand-off views). The port budgets are the same at both.

=========  ==========  ======================
grade      clk_core    clk_cfg
=========  ==========  ======================
1.25 GHz   800 ps      1.6 ns (625 MHz)
1.125 GHz  888.9 ps    1,777.8 ps (562.5 MHz)
=========  ==========  ======================

``clk_cfg`` must be ``clk_core`` divided by 2, with
its rising edges on rising edges of ``clk_core``. The block times every path between the two
clocks as synchronous and has no synchronizers, so your divider must keep the two clock ports
in phase.

The phase window between the two clock ports is 80 ps. The rising edge of ``clk_cfg`` may
arrive up to 80 ps before or after the rising edge of ``clk_core`` on which it lies, measured at
the west pins of the block. The constraints add the window to the uncertainty between the two
clocks in every mode, which gives 105 ps for setup and 88 ps for hold. A divider with a larger
phase error breaks hold between the domains in silicon even though the block's timing passes.

Both clock pins are on the west edge at the height of the spine (M6). The block balances its
own trees, and ``clk_cfg`` carries a delay chain that brings it to the ``clk_core`` latency.
The latency that the block presents at its clock pins, as the mean clock arrival at the top's
registers, is the same in every mode:

==========  ==========  ==========  ==========
clock       SS          TT          FF
==========  ==========  ==========  ==========
clk_core    496.1 ps    378.2 ps    310.8 ps
clk_cfg     482.2 ps    338.0 ps    254.8 ps
==========  ==========  ==========  ==========

These figures are the sign-off figures ``clock_arrival_*`` of run top-44, which are the same at
both grades. The port budgets below count from this arrival, so your tree must reach the
registers on the other side of each port at the same latency. The ``clk_cfg`` registers lead the
``clk_core`` registers by 13.9 ps at SS, 40.2 ps at TT and 56.0 ps at FF. The partition's own
tree reaches its registers at 184.3, 136.1 and 108.9 ps (run partition-10). A tree that you
matched to an earlier release must be matched to these.

In ``shift`` the tester drives both clock ports at 100 MHz (10 ns) with the divider bypassed.
Each scan chain holds flops of one clock only.

Resets
======

Both resets are active low and synchronous to their own clocks. Each resets its own domain
alone, so you may assert them in any order and either one alone.

============  ========  =========================  ==============================================
reset         clock     shortest pulse             first access after release
============  ========  =========================  ==============================================
rst_core_n    clk_core  one cycle, sampled low     ``s_probe_tready`` rises at most 16 cycles
                        at one rising edge         after the first edge that samples the pin
                                                   high, or ``s_build_tready`` within 2 cycles
                                                   more if ``s_build_tvalid`` is high
rst_cfg_n     clk_cfg   one cycle, sampled low     any AXI4-Lite transfer from at most 4
                        at one rising edge         ``clk_cfg`` cycles after the first edge that
                                                   samples the pin high
============  ========  =========================  ==============================================

The block stretches a core reset to at least 8 ``clk_core`` cycles and releases all partitions
in step. While the core is in reset, its stream readies and valids are low, and AXI4-Lite
writes to CONTROL and reads of STATUS to PROBE_STALLS complete with SLVERR and have no effect.
The set is then empty and the top holds 8 credits a partition. A cfg reset stops the AXI4-Lite
port alone (its readies and valids are low) and clears SCRATCH, while the core keeps working,
including a running memory test.

Port timing
===========

The budgets are input and output delays against the mean clock arrival. Minimum delays are 0.
Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

=============================================  ==========  ========  ===========  ============
ports                                          mode        clock     input delay  output delay
=============================================  ==========  ========  ===========  ============
``s_build_*``, ``s_probe_*``                   func, bist  clk_core  320 ps       320 ps
``m_mask_*``, ``m_bounds_*``                   func, bist  clk_core  320 ps       320 ps
``rst_core_n``                                 func, bist  clk_core  320 ps
``s_axil_*``, ``rst_cfg_n``                    func, bist  clk_cfg   890 ps       890 ps
``scan_in``, ``scan_out`` 0 to 146             func, bist  clk_core  320 ps       320 ps
``scan_in``, ``scan_out`` 147                  func, bist  clk_cfg   320 ps       320 ps
``test_mode``, ``scan_en``                     shift       clk_core  3.0 ns
all data ports                                 shift       own       3.0 ns       3.0 ns
=============================================  ==========  ========  ===========  ============

In ``func`` and ``bist`` only hold is timed on the scan ports, because no scan flop takes its
scan input while ``scan_en`` is 0. No path runs from a north input to a north output, because
every north output comes straight from a flop and both TREADY outputs are registered.

If you time a partition on its own, its spine-edge ports have 40% of the period (320 ps at
1.25 GHz, 355.6 ps at 1.125 GHz) of input and output delay and its test ports 60% (480 ps and
533.3 ps), with the same driver and load.

Abutment and pins
=================

The north edge abuts the column engine. Its 945 pins are on M5 on the die edge (y = 302.400 um),
ordered west to east as in ``pin_order.csv``. That file is written by the top floorplan script
from the partition's abstract and the top's settings. Each row gives the order, the pin, its
direction, edge, interface group, partition column, layer and the centre of the pin in um.
Pins of one group are spread evenly and set on the 0.048 um tracks, so neighbours are 0.192 or
0.240 um apart (about 0.23 um on average) except in the probe lanes.

=============================  =====  ===================  ==============================  =========
north interface                pins   x (um)               order, west to east             pitch
=============================  =====  ===================  ==============================  =========
``s_build``                    259    2.124 to 61.116      tvalid, tready, tlast,          0.23 um
                                                           tdata[0] to tdata[255]
``s_probe`` control            18     61.356 to 65.244     tvalid, tready, tuser[0] to     0.23 um
                                                           tuser[15]
probe lanes 0 and 4            128    65.580 to 114.348    tdata[0] to [63], then          0.384 um
                                                           tdata[256] to [319]
probe lanes 1 and 5            128    215.340 to 264.108   lane 1, then lane 5             0.384 um
probe lanes 2 and 6            128    365.100 to 413.868   lane 2, then lane 6             0.384 um
probe lanes 3 and 7            128    514.860 to 563.628   lane 3, then lane 7             0.384 um
``m_mask``                     26     563.916 to 569.532   tvalid, tready, tuser[0] to     0.22 um
                                                           [15], tdata[0] to [7]
``m_bounds``                   130    569.724 to 598.668   tvalid, tready, tdata[0] to     0.22 um
                                                           tdata[127]
=============================  =====  ===================  ==============================  =========

Probe lanes c and c + 4 sit over partition column c, centred on the ``probe_key`` pins of its
partitions. Key k of a probe beat is ``s_probe_tdata[64k+63:64k]``.

The west edge (x = 0) holds 400 pins, ordered north to south in ``pin_order.csv``:

=============================  =====  =================  ==============================  =========
west interface                 pins   y (um)             order, north to south           pitch
=============================  =====  =================  ==============================  =========
``s_axil`` on M4               98     300.060 to         aw, w, b, ar, r channels,       0.624 um
                                      238.572            valid and ready first
``rst_cfg_n``, ``test_mode``,  3      237.948 to         as listed                       0.624 um
``scan_en`` on M4                     236.700
``scan_in`` on M4              148    236.076 to         scan_in[147] to scan_in[0]      0.624 um
                                      142.860
``rst_core_n``, ``clk_core``,  3      137.616 to         as listed, at the spine         1 um
``clk_cfg`` on M6                     135.632
``scan_out`` on M4             148    130.236 to 2.412   scan_out[0] to scan_out[147]    0.864 um
=============================  =====  =================  ==============================  =========

A few neighbours on the west edge are 0.048 um further apart than the pitch, where the even
spread rounds to the next track.

Streams
=======

The four streams follow AXI4-Stream, without TKEEP. Each port can take or give one beat a
cycle.

* A build is a sequence of beats of four keys that ends with ``s_build_tlast``. To end a build
  whose key count is not a multiple of four, you repeat one of its keys in the last beat. The
  block keeps the first 1,024 keys and sets the overflow flag for the rest.
* ``s_build_tready`` rises only after ``s_build_tvalid`` has been seen high, and
  ``s_build_tready`` and ``s_probe_tready`` are never high in the same cycle.
* Each accepted probe beat of eight keys and a row tag gets one mask beat, in acceptance order
  and with the same tag. The probe port refuses beats while 32 beats are waiting for their
  masks, a beat counting as waiting until the cycle after its mask transfer.
* Each build gives one bounds beat, {max, min} over all its keys, which stays offered until you
  take it. Holding ``m_mask_tready`` or ``m_bounds_tready`` low loses nothing.
* The next build's ``s_build_tvalid`` may rise only after you have taken the bounds of the
  current build and the set's last probe beat has been accepted. The block does not check this
  rule. Without it a build queued behind waiting probes would replace the set before those
  probes were answered, and a build waiting for untaken bounds would stall the port.

Control
=======

AXI4-Lite runs on ``clk_cfg``. The registers are listed in *Barmouth-RTF ports and registers*,
section Registers. Writes to CONTROL and reads of STATUS to PROBE_STALLS answer SLVERR while
the core is in reset.
Release 1.3 changes one register: BIST_RESULT reads 0 until the memory test that a start began is
done, where release 1.2 could return the previous result for a few cycles after the start. A
driver that polls BIST_RESULT alone therefore reads a finished test's word only. The read data
registers of BIST_RESULT's bits now take a gate from the core's done flag, a ``clk_core`` to
``clk_cfg`` path timed like the other core-side reads.

STATUS bit 8, ``overflow_seen``, is overflow OR a sticky bit that overflow sets and that
COUNTER_CLEAR and a core reset clear. A driver that runs a batch of builds can read STATUS once
at the end, and bit 8 tells it whether the set that was current at its last COUNTER_CLEAR or
core reset, or any build since, has overflowed. Bit 2
still shows the current set alone, and clears 9 ``clk_core`` cycles after the next build's first
beat. Write COUNTER_CLEAR only once overflow reads 0 if you want bit 8 to read 0 after it. Its
path from the core's control to the read data register is timed like the other core-side reads.
Release 1.4 reads bit 8 as 0, release 1.5 added it as a metal-only change of the top, and from
release 2.0 it is part of the RTL.

Test
====

Drive ``test_mode`` and ``scan_en`` as follows.

==========  ===========  =========  ==============================================
mode        test_mode    scan_en    clocks and use
==========  ===========  =========  ==============================================
func        0            0          ``clk_core`` at speed, ``clk_cfg`` divided
shift       1            1          both clock ports at 100 MHz, divider bypassed
bist        1            0          at speed, banks held on the memory test engines
==========  ===========  =========  ==============================================

The constraints hold both pins constant in ``func`` and ``bist``. In ``shift`` they leave both
free, so sign-off times every path from them (into each scan flop's scan enable, each clock
gate's test enable and the bank-source select) with the 3.0 ns input budget, in one 100 MHz
cycle. Change ``test_mode`` and ``scan_en`` only while both clock ports run at 100 MHz, at most
3.0 ns after a rising edge. The next rising edge is the first that may use the new value, so
leave one full 100 MHz cycle between the fall of ``scan_en`` and the first at-speed edge of a
capture. The hand-off constraints of ``shift`` carry this timing.

The design has full scan, with 148 chains between ``scan_in`` and ``scan_out`` on the west edge.

==========  ========  =============================  ==========  ==================
chains      clock     flops                          each        run
==========  ========  =============================  ==========  ==================
0 to 127    clk_core  chain j of partition i is      295 or 296  partition-10
                      chain 16i + j
128 to 146  clk_core  the top                        334 or 335  top-44
147         clk_cfg   the top's AXI4-Lite block      128         top-44
==========  ========  =============================  ==========  ==================

The scan flops of the kit have an inverted output only, so a chain may invert its data. Trace
each chain's polarity from the netlist.

The sticky bit of STATUS bit 8 (``overflow_seen``) is an ordinary ``clk_core`` scan flop of the
top, on one of chains 128 to 146.

The memory test runs March C- with a solid and a checkerboard background on all 64 banks, the
eight banks of each partition in parallel, in 5,120 ``clk_core`` cycles. You reach it over
AXI4-Lite in ``func`` or ``bist``: write 1 to CONTROL bit 0 (BIST_START), poll bist_busy and
bist_done in STATUS, and read the failing partitions, the first failing bank and its address in
BIST_RESULT. A start is accepted only while the core is idle, and the test leaves the set empty.

Spare cells
===========

Both levels carry clusters of spare gates and flops, tied off and placed among the logic, so
that a late fix can be made in the metal and via layers alone. The cells, their pitch and their
reach are given in *Barmouth-RTF specification*, section Spare cells, and each hand-off folder
lists its level's spare cells with their places. Every spare instance is named ``spare_``, so a
fix can be checked against the released base layers by name.

A partition's spares are in each of its eight copies, because the copies share one layout. A
metal-only fix of the partition therefore changes all eight copies alike, and it is released as
a new partition layout with new views under the same footprint. A fix that must differ between
copies is made at the top, with the top's spares.

The spare flops are sinks of the clock trees, so they add 0.48 fF of clock pin each (36.2 fF at
the top and 19.0 fF in each partition). They are in no scan chain, and the chain tables below
count working flops only.

Power
=====

Bumps
-----

The block takes its supply from 72 bumps, 36 VDD and 36 VSS, on M9 at a 50 um pitch in both
directions, 12 columns by 6 rows. The nets alternate in a checkerboard, VDD where row plus
column is even. Each pad is 16 um square and feeds the grid at the nine crossings of its own
net's M9 and M8 straps beneath it, three straps of each layer. ``bump_plan.csv``, written by the bump script from the
top floorplan and the top's settings, gives each bump's name, net, row, column, centre and pad
size. The centres are in um from the die's lower left corner, and the array is centred on the
600.768 x 302.400 um die, from (25.384, 26.200) to (575.384, 276.200). Keep the plan, because
the drop figures below rest on it.

.. image:: images/bumps.png
   :width: 640
   :alt: 72 bumps in a checkerboard over the eight partitions, the north strip and the spine

The picture is drawn by ``scripts/bump_picture.py`` from the plan, the pin order and the top
floorplan.

Grid
----

================  ==============================  ==============================
layer             top (run top-44)                partition (run partition-10)
================  ==============================  ==============================
M9, M8            straps 2.0 um, pairs at 6.25    none
                  um, laid on the routed layout
M7                straps 0.544 um, pairs at       none, fed from the top
                  9.984 um, down to the
                  partitions' M6
M6                straps at 5.4 um                straps at 5.4 um, its supply pins
M5                straps at 5.4 um, and at 2.7    straps at 2.7 um
                  um within 20 um of each
                  column's middle in the north
                  strip
M1, M2            rails at 0.54 um                rails at 0.54 um
================  ==============================  ==============================

Drop
----

The static drop limit is 3% of VDD (0.7 V) at 1.25 times the power-virus power, which is 2.4% at
the virus power itself. It is split between the levels:

=========  ==========  ===========  ==========  ===========
level      1.125 GHz,  1.125 GHz,   1.25 GHz,   1.25 GHz,
           virus       1.25 times   virus       1.25 times
=========  ==========  ===========  ==========  ===========
top        1.9%        2.375%       2.0%        2.5%
partition  0.5%        0.625%       0.4%        0.5%
=========  ==========  ===========  ==========  ===========

================================  ==================  ==================  ==================  ==================
figure                            1.25 GHz, VDD       1.25 GHz, VSS       1.125 GHz, VDD      1.125 GHz, VSS
================================  ==================  ==================  ==================  ==================
virus power, one partition        46.7 mW                                 42.1 mW
virus power, whole block          393.6 mW                                355.0 mW
partition drop, virus power       0.348% (2.44 mV)    0.294% (2.06 mV)    0.313% (2.19 mV)    0.265% (1.86 mV)
top drop, virus power             1.895% (13.26 mV)   1.844% (12.91 mV)   1.709% (11.97 mV)   1.663% (11.64 mV)
partition drop, 1.25 times        0.435%              0.368%              0.392%              0.331%
top drop, 1.25 times              2.368%              2.304%              2.137%              2.079%
sum at a partition, 1.25 times    2.804% (copy 6)     2.673% (copy 5)     2.528% (copy 6)     2.410% (copy 5)
================================  ==================  ==================  ==================  ==================

The partition's figures are those of run partition-10 and the top's those of run top-44, and
both levels meet their shares at both grades. The top's worst
points lie at the partitions' supply pins, whose current crosses the top's M7 to M9 grid to the bumps. Read the top's figure there as the
check's figure: the top's drop check feeds each partition copy at the centres of its M6 supply
pins, 2.5 and 7.5 um from the nearest M7 straps of each net, so the top's figure at a copy also
counts that stretch of the partition's own M6, about 6.1 mV of the 11.8 mV at copy 6 (VDD) and of
the 11.5 mV at copy 5 (VSS), as measured on release 1.2's layout (run top-21). The partition's run, fed at the crossings of the top's M7 over its M6,
counts the same metal, so the sum at a copy counts it twice. Without it the top's share at the
worst copy of that layout was 5.7 mV (0.82%) on VDD and 5.4 mV (0.77%) on VSS. The breakdown by level is in
``runs/hotspot_partition_feeds.rst``. The hot spot that run top-5 had
along the north strip was cleared by denser M5 straps there. Each hot-spot fix has a record with
its drop per rail, maps and cost: the partition's grid in ``runs/hotspot_partition_grid.rst``,
the north strip in ``runs/hotspot_north_strip.rst`` and the partitions' feeds in
``runs/hotspot_partition_feeds.rst``. The last row adds the partition's worst drop to the top's drop at the
supply pins of each copy, and stays under the 3% limit. The figures at 1.25 times scale the
sign-off runs' own voltages, because static drop is linear in current. They are drawn by
``scripts/ir_maps.py`` (``make ir-map``), which also lists the ten worst points of each rail.
The maps below are those of runs top-44 and partition-10 at 1.25 GHz.

.. image:: images/ir_rtf_top_44.png
   :width: 600
   :alt: drop of rtf_top at 1.25 times the virus power, highest at the partitions' supply pins

.. image:: images/ir_rtf_partition_10.png
   :width: 600
   :alt: drop of rtf_partition at 1.25 times the virus power, highest at the bank clock buffers
