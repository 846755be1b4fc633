==========================
Barmouth-RTF specification
==========================

Barmouth-RTF is the IN-list runtime filter that sits beside the column engine in each query
pipeline. You load a set of up to 1,024 unsigned 64-bit keys over a build stream. The block
sorts the keys, removes duplicates, holds the set in SRAM and returns its minimum and maximum
for pruning. It then answers probe beats of eight keys with an exact pass mask, one bit a key,
in probe order and with the row tag of each beat. The block is built in ASAP7 as one top
level, ``rtf_top``, over eight copies of one hardened partition, ``rtf_partition``, and runs at
1.25 GHz or at the standard 1.125 GHz (section Clocks).
Each partition keeps a sorted copy of the set in eight ``fakeram_256x64`` banks and answers
one key of each probe beat. The block has about 236,700 placed instances (205,000 in the first
plan, see Sizes and margins) and 64 SRAM macros.
Its ports and registers are specified in *Barmouth-RTF ports and registers*.

Function
========

Build
-----

Each build beat carries four keys. The top registers the beat at the north edge, sorts its
keys into an ascending run with a pipelined four-input sorting network, and updates the running
minimum and maximum. The runs are broadcast in lockstep to all partitions over the spine through
two register stages.

A partition writes the runs into half A of its banks (banks 0 to 3). The key of raw rank r goes
to bank r mod 4 at address r / 4. Keys are counted as they arrive, before duplicates are
removed, because half A holds the raw keys during the load. If you send more than 1,024 keys,
the rest are dropped and the overflow flag is set until the next build or memory test
starts (section Control and memory test gives the cycles).

After the last run the partition merges runs of 4, 8, 16 and more keys in two-way merge passes
between half A and half B (banks 4 to 7), at one key a cycle. A build of n runs takes
max(1, ceil(log2 n)) passes. The final pass drops duplicates by comparing each key with the
last one written, writes the search layout into the half that it does not read, and loads the
32 fence registers (fence[0] is rank 0 and fence[s] is rank 32 x s). After the last distinct
key it continues to rank 1,023 and writes the largest key into every remaining slot, so that
no slot or fence keeps a key of an older build. A copy pass (four banks in parallel, 256
cycles) then duplicates that half into the other one, and the set is searchable.

Probe
-----

Each probe beat carries eight keys and a 16-bit row tag. Key k goes to partition k and the tag
to the tag FIFO of the top (32 beats). In the partition a key passes through an input register
or a FIFO of depth 8, the fence index, five search stages and a result register:

* The fence index compares the key with the 32 fence registers (key >= fence[s] and
  key == fence[s]) and registers the results. In its second cycle it picks segment s, the
  largest s with fence[s] <= key, and registers whether the key equals a fence.
* Search stage L (L = 1 to 5) reads offset base + (16 >> (L - 1)) of segment s, with base
  starting at 0. In its first cycle the stage forms the address, and the arbiter of the bank
  pair grants one copy and drives its address and chip enable. In its second cycle the bank
  reads and the stage registers key >= word and key == word. When key >= word, base grows by
  16 >> (L - 1).
* The match bit is the OR of the equal flag of the index and those of the five stages.

An empty set answers 0 to all keys, and a set with overflow answers 1. A key below fence[0]
fails all compares and does not match. A stage that finds no free copy of its bank pair stalls
together with the stages behind it. With the search layout below no stall occurs.

Outputs
-------

Each partition returns its match bits in probe order, with their lane numbers. The mask
collector of the top (32 beats) emits a mask and its tag once all eight lanes of the oldest beat
are in. Holding ``m_mask_tready`` low loses no result, because the top accepts a probe beat only
while every partition holds a credit for it and fewer than 32 beats are waiting for their masks.
After the last beat of a build has been sorted, the top offers {max, min} of all keys of the
build on the bounds port, dropped keys included.

Control and memory test
-----------------------

The AXI4-Lite register block runs on ``clk_cfg``. It holds the identification, control, status,
event counter, memory test and scratch registers. The event counters count on ``clk_core`` and
are read over the timed path between the two clocks. Commands to the core cross as toggles,
because a one-cycle ``clk_cfg`` pulse lasts two core cycles. Each partition has a memory test
engine that runs March C- on its eight banks in parallel and records pass or fail together with
the first failing bank and address.

The memory test result register is gated by the done flag of the core's status, so it reads 0
while that flag is clear and a read sees an accepted start at the same point as a read of the
status register. It holds the result of a finished test until the next accepted start or a core
reset. Release 1.2 read the partitions' fail flags without the gate, and these clear a few
cycles after the start because they return over the spine's status registers.

Overflow and the key count return from partition 0 over the same registers. They change 9
cycles after the build beat that sets or clears them and 8 cycles after a memory test start,
while the state changes 2 cycles after the start. Status bit 8 (overflow_seen) is the overflow
flag ORed with a sticky bit in the core's control. The sticky bit is set while overflow is 1 and
is cleared with the event counters, by COUNTER_CLEAR and by the core reset, the clear taking
precedence. The next build and a memory test leave it, so bit 8 tells you whether the set that
was current at the last COUNTER_CLEAR or core reset, or any build since, has overflowed. Bit 8
came in release 1.5 as a metal-only change of the top, and from release 2.0 it is part of the
RTL.
The read timing of every field is given in *Barmouth-RTF ports and registers*, section
Registers.

Pipeline and latency
====================

A probe beat passes these registers on its way to the pass mask. The partition's share, from
``probe_valid`` at its pin to ``result_valid`` at its pin, is 14 cycles.

=============================================  ======  ==========
step                                           cycles  where
=============================================  ======  ==========
north ingress register                         1       top
spine distribution                             2       top
partition input register or FIFO bypass        1       partition
fence index                                    2       partition
five search stages                             10      partition
result register at the partition edge          1       partition
return over the spine                          2       top
mask collect and output register               2       top
total, beat accepted to ``m_mask_tvalid``      21      limit 22
=============================================  ======  ==========

The top sends a key to a partition only while it holds a credit for that partition. It starts
with 8 credits, the depth of the probe FIFO, and gets one back with each ``probe_credit`` pulse.
The loop from spending a credit to spending it again has 8 cycles: ingress 1, spine 2, partition
input 1, credit register 1, return 2 and the registered ``s_probe_tready`` 1. With a loop of L
cycles the rate is 8 / L keys a partition a cycle, and the planned loop gives 1.0. One more
register on this loop gives 8 / 9 = 0.889, just above the required 0.88, and two give 0.8. The
tag FIFO and the collector free a slot 23 cycles after its beat was accepted (21 cycles of
latency, the mask transfer and the registered ready). With 32 slots the port stays open at full
rate with 9 to spare.

Build sequence
==============

The time a build takes is counted from its last beat at the top until the set is searchable.
The requirement is 12,000 cycles. A 1,024-key build arrives as 256 runs of four, which need
log2(256) = 8 merge passes. Each pass reads 1,024 keys at one a cycle and is given 16 cycles
more for the bank read latency, the compare and the turn between passes. The 32 cycles cover the
ingress, the sorting network and the spine ahead of the partition, and the change to idle after
the copy pass.

=========================================  ===================  ================
step                                       1,024 distinct keys  slowest build
=========================================  ===================  ================
ingress, sorting network, spine, idle      32                   32
8 merge passes of 1,024 + 16 cycles        8,320                8,320
fill after the last distinct key           0                    1,023
copy pass                                  256                  256
total                                      8,608                9,631
margin against 12,000                      3,392                2,369
=========================================  ===================  ================

The slowest build has 1,024 raw keys and one distinct key. Its final pass reads all 1,024 keys
and then fills ranks 1 to 1,023, one a cycle, because the fill can start only after the last
key has been read. A build of fewer raw keys needs fewer passes and is faster. The testbench
measures the 1,024-key figure.

Search layout
=============

Rank r lies in segment s = r / 32 at offset o = r mod 32. Offset 0 of each segment is held in
the fence registers only. The remaining 31 offsets form the five levels of a binary search
through the segment:

=====  ===============  =======================
level  offsets          keys (all 32 segments)
=====  ===============  =======================
1      16               32
2      8 and 24         64
3      4 mod 8          128
4      2 mod 4          256
5      odd              512
=====  ===============  =======================

Bank k of half A and bank k + 4 of half B form bank pair k, and after the copy pass both halves
hold the same words. Levels are placed so that no pair holds more than two of them:

====  =========================  ==============================
pair  contents                   address
====  =========================  ==============================
0     level 1, all segments      s
0     level 5, s = 0 to 13       32 + 16 x s + (o >> 1)
1     level 2, all segments      2 x s + (o >> 4)
1     level 5, s = 14 to 25      64 + 16 x (s - 14) + (o >> 1)
2     level 3, all segments      4 x s + (o >> 3)
2     level 4, s = 0 to 15       128 + 8 x s + (o >> 2)
3     level 4, s = 16 to 31      8 x (s - 16) + (o >> 2)
3     level 5, s = 26 to 31      128 + 16 x (s - 26) + (o >> 1)
====  =========================  ==============================

Pair 3 does not use addresses 224 to 255. Stage L reads only level L. At most two stages ask one
pair for a read in a cycle, and the pair has two copies, so the pipeline does not stall in
steady probing.

Ordering and modes
==================

After reset the set is empty and all mask bits are 0. Builds and probes do not meet in the
banks, because the two slave streams are not ready in the same cycle. A build has priority.
Once ``s_build_tvalid`` is seen high, ``s_probe_tready`` falls, and the first build beat is
accepted only after the probes accepted before it have left the partitions, all partitions are
idle, no memory test runs and the previous bounds have been taken. Probes accepted before the
first build beat are answered from the old set. From the first build beat until the new set is
searchable, ``s_probe_tready`` stays low.

You must raise ``s_build_tvalid`` for the next build only after you have taken the bounds of
the current build and your last probe beat for the current set has been accepted. This is a
rule of the interface. Without it a build queued behind waiting probes would replace the set
before those probes were answered, and a build waiting for untaken bounds would stall the port.

A memory test start is accepted only if the core is idle in the cycle that the command reaches
it. Idle means that no build is in progress, no build or probe beat is transferred in that
cycle, every earlier probe beat has its results back from the partitions (its mask may still
wait on ``m_mask_tready``), all partitions are idle and no test runs. Otherwise the start is
dropped and the rejected flag is set. From acceptance until the test is done both
slave streams refuse beats, and the test leaves the set empty.

The modes are set at the test ports. The constraints hold the pins by case analysis in ``func``
and ``bist``, and leave them free in ``shift``, which times their paths at 100 MHz:

=====  =============  ===========  =============================================
mode   ``test_mode``  ``scan_en``  use
=====  =============  ===========  =============================================
func   0              0            normal operation, memory test through AXI4-Lite
shift  1              1            scan shift at 100 MHz on both clock ports
bist   1              0            memory test at speed, banks held on the engine
=====  =============  ===========  =============================================

In ``func`` the select between the functional and the test source of the banks is not held, so
both paths into the banks are timed at speed. In ``bist`` only the AXI4-Lite port is used.

Resets
======

Both resets are synchronous and active low, and each one resets the logic of its clock alone. No
port accepts a transfer while the logic behind it is in reset.

``rst_core_n`` resets the ingress, the partitions, both master streams, the event counters and
the status of the core. It is registered at the west edge and piped to each partition, where it
is registered again. The pipeline holds the core in reset for at least 8 cycles after the pin is
sampled low, and a one-cycle pulse resets all partitions in step. The stream valids and readies
drop in the cycle after the pin is sampled low, and the stream ports refuse transfers until
all partitions have been released. While the core is in reset, writes to CONTROL and reads of
STATUS to PROBE_STALLS complete with SLVERR and have no effect, and the memory test busy flag is
cleared.

``rst_cfg_n`` resets the AXI4-Lite block alone. The block refuses transfers while it is in
reset, and the core keeps working, including a running memory test.

While either domain is in reset, the receiving side of each toggle crossing loads the value of
the sending side. The release of a reset therefore does not look like a command. The windows,
and what each register holds after each reset, are given in *Barmouth-RTF ports and
registers*, section Resets.

Partition count
===============

The partition count P is the parameter ``PARTITIONS`` of ``rtf_top``. It is fixed at 8, because
the floorplan, the lane wiring under the north pins and the latency table are planned for 8.
The RTL still deals keys correctly with 6 or 7 partitions. Key i of beat b then goes to
partition (8b + i) mod P with its lane number. A beat that gives two keys to one partition takes
two cycles, because a partition takes one key a cycle, and the collector rebuilds each mask in
order. A short testbench run checks 6 and 7 outside
sign-off. These counts are not implemented, because they need a new floorplan and a new latency
check.

Floorplan
=========

Top
---

The top is a rectangle of about 612 x 306 um with its long edge north. Its final size is fixed
from the measured partition. From north to south it holds:

* a north strip about 30 um high with the ingress registers, the sorting network, the minimum
  and maximum, the tag FIFO, the mask collector and the output registers, under the north pins,
* four partitions mirrored about the x axis (MX), pins facing south,
* the spine, a 12 um channel with the distribution and return registers,
* four partitions in R0 along the south edge, pins facing north.

The channels between partition columns are at most 12 um wide. The west margin holds the
AXI4-Lite block, the reset registers and the west pins. Column c holds partitions c and c + 4,
and probe lanes c and c + 4 sit on the north edge above it, so that their wires run straight
down. The build bus runs along the north strip and drops to each column on M7 over the north
partition, together with the two probe lanes of that column. The spine carries the scan chains,
the memory test control and status, and the clock trunk horizontally. The top routes signals on
M1 to M7. M8 and M9 carry power only.

Partition
---------

The partition core is about 139 x 130 um at a starting utilization of 52%, counted as cell and
macro area over core area. All signal pins are on the spine edge, and the partition routes on
M1 to M6. A bank has its pins on one long edge (the west edge in R0), and the two banks of a
pair are stacked along that edge. The pairs form a U away from the spine edge, with their pins
facing the centre:

* pairs 0 and 1 along the far edge, pair 0 in MY and pair 1 in R0, facing each other across a
  pin channel,
* pair 2 on the west edge in MY,
* pair 3 on the east edge in R0.

The arbiter and the address multiplexer of each pair sit in its pin channel. The fence index
sits next to the spine edge, and the search stages run from there toward the far banks.

Clocks
======

Both levels are laid out once, at 800 ps, and the same layout is signed off at two grades:

=========  ========  ======================
grade      clk_core  clk_cfg
=========  ========  ======================
1.25 GHz   800 ps    1.6 ns (625 MHz)
1.125 GHz  888.9 ps  1,777.8 ps (562.5 MHz)
=========  ========  ======================

Every other requirement of this specification holds at both grades. The top's port budgets are
fixed in ps, so they are the same at both, while the partition's are shares of the period
(section Timing budgets). Only the drop budget is split differently (section Power grid and
bumps). The constraints take the period of ``clk_core`` from the grade, and each level has one
sign-off run a grade.

``clk_core`` enters on the west edge at the height of the spine. The top's tree is built by the
tree builder from that pin, with each partition's clock pin (at the centre of its spine edge) as
a sink whose insertion delay is the 173 ps that the partition's own tree takes at SS (run
partition-4). The tree builder balances the partition pins against the top's registers, so the
partition pins come about 170 ps ahead of the top registers, at 281 to 323 ps against 469 ps at
SS (runs top-8 and top-9). Inside a partition the tree is balanced to the flops and the bank
clock pins, and the clock buffers near the banks are spread along the pin channels to avoid a
hot spot. Skew is at most 100 ps in each domain, measured flat across the hierarchy (65 ps at
SS in run top-9). The uncertainty is 25 ps for setup and 8 ps for hold.

The latency floor is set by the floorplan. A west pin is about 530 um from the east column, and
on ASAP7 at SS a stage of a large buffer driving 150 um of double-width M6 takes 45 to 65 ps, so
the far partition pins cannot come much before 280 ps, and the top registers must then wait
for the partitions' own 173 ps. A balanced trunk along the spine, drawn from the floorplan with
clock gates split by column, was built and signed off in part (run top-6). It saved 2,840 cells
but reached the registers no earlier (491 ps), doubled the register spread and read worse on
the crossings between the two clocks, so the tree builder's tree was kept.

``clk_cfg`` is ``clk_core`` divided by 2 outside the block, and its rising edges line up with
every other rising edge of ``clk_core``. Its 128 registers get a small tree of their own, about
150 ps long, and a chain of buffers at the ``clk_cfg`` pin brings them to the ``clk_core``
registers' latency less 30 ps (471 ps against 478 ps at SS in sign-off, runs top-8 and top-9).

Each command from ``clk_cfg`` to the core, and the ``clk_cfg`` reset flag beside it, is sampled
by a ``clk_core`` register before the command's pulse is formed. Only these registers take a
path between the clocks, so the phase window and the hold cells that it needs stay off the
pulse's fanout, and a command acts one core cycle after its sample. The phase window allowed between the two clock ports is given in *Barmouth-RTF
ports and registers*, section Clocks, and the constraints add it as uncertainty between the two
clocks in every mode. In ``shift`` the tester drives both clock ports at 100 MHz with the
divider bypassed, and each scan chain holds flops of one clock only.

Power grid and bumps
====================

Bumps at 50 um pitch cover the whole die, alternating VDD and VSS in a checkerboard on M9.
Over 612 x 306 um that is 12 x 6 = 72 bumps, 36 of each. Each VDD bump feeds about
187,272 / 36 = 5,200 um2. M9 and M8 carry power only, as straps of 2.0 um, the widest that the
deck allows, at the 1 um spacing that it asks of straps that wide. Their 6.25 um pitch divides
the bump pitch, so that three straps of each net lie under every 16 um pad in each direction
and each bump feeds the grid at nine crossings. M7 straps reach down to the M6 grid of the
partitions. Their pitch is chosen together with the tracks of the buses from
a drop run of the top at floorplan, fed at pad-sized groups of points on the straps under each
bump. Each partition has M1 and M2 rails, M5 straps that cross the M4 supply pins of the banks,
and M6 straps that are its supply pins.

The static drop limit is 3% of VDD at 1.25 times virus power, which is 3% / 1.25 = 2.4% at
virus power, because static drop is linear in current. The top's grid carries the current of
each bump 50 to 70 um sideways to the partitions and gets the larger share. The split depends
on the grade:

=========  ==========  ===========  ==========  ===========
level      1.125 GHz,  1.125 GHz,   1.25 GHz,   1.25 GHz,
           virus       1.25 times   virus       1.25 times
=========  ==========  ===========  ==========  ===========
top        1.9%        2.375%       2.0%        2.5%
partition  0.5%        0.625%       0.4%        0.5%
total      2.4%        3.0%         2.4%        3.0%
=========  ==========  ===========  ==========  ===========

The drop run of a partition is fed only at the points where the M7 straps of the top cross its
M6 straps, at the pitch and offset of the top's pattern over it. The drop along M6 between
these crossings is therefore counted in the partition's share. The top's drop check feeds each
copy at the centres of its M6 supply pins instead, 2.5 and 7.5 um from the nearest M7 straps of
each net, so the top's figure at a copy also counts that stretch of the partition's M6, about
6.1 mV at the virus power at 1.125 GHz (run top-21). The sum of both levels' figures at a copy
counts it twice, and the top's figure is met with that stretch inside.

The power virus is a phase of the testbench's workload run, after its sustained phase on
uniform random keys. All partitions probe in each cycle, and each lane alternates between 0
and the largest 64-bit key (all ones), so that each key bit and each fence and stage compare
toggles in each cycle. The bank clocks run in each cycle. The bank Liberty of the kit
(``fakeram_256x64``) gives the clock pin an internal energy of 1.345 pJ on each rising and each
falling edge, the same at both input slews of its table, at its only operating condition
(typical, 0.7 V and 25 degrees). Its capacitance unit is the pF and its voltage unit the V, so
its energies are in pJ. A bank therefore takes 2 x 1.345 pJ times the clock frequency:

=========  ====================================  ========  ===============
grade      a bank                                64 banks  required a bank
=========  ====================================  ========  ===============
1.125 GHz  2 x 1.345 pJ x 1.125 GHz = 3.03 mW    194 mW    3.0 mW
1.25 GHz   2 x 1.345 pJ x 1.25 GHz = 3.36 mW     215 mW    3.33 mW
=========  ====================================  ========  ===============

The required 3.0 mW a bank at 1.125 GHz scales to 3.33 mW at 1.25 GHz, and the Liberty covers
it at both grades, so sign-off adds nothing to it. Sign-off of run partition-8 reads 3.03 to
3.04 mW of internal power in each bank at 1.125 GHz, and 128.9 uW of leakage from the same
Liberty. The bank figures are estimates, because that Liberty is typical only. The power window
is the virus phase.

=============  =========  ==========  =============
virus power    1.125 GHz  1.25 GHz    run
=============  =========  ==========  =============
partition      41.7 mW    46.2 mW     partition-8
top's own      18.3 mW    20.3 mW     eco-6
whole block    352.0 mW   390.1 mW    eco-6
=============  =========  ==========  =============

The 1.125 GHz figures are sign-off's on release 1.5's layouts. The 1.25 GHz figures scale all
but the leakage (1.04 mW in a partition, 0.02 mW in the top's own cells) by 1.25 / 1.125. The
layouts of release 2.1 measure them at both grades:

=============  =========  ==========  =============
virus power    1.125 GHz  1.25 GHz    run
=============  =========  ==========  =============
partition      42.1 mW    46.7 mW     partition-10
top's own      18.1 mW    20.1 mW     top-44
whole block    355.0 mW   393.6 mW    top-44
=============  =========  ==========  =============

The drop grows with the current. Release 1.5's worst drop (VDD) at virus power, scaled whole by 1.25 / 1.125, which
slightly overstates it, leaves this growth before each level reaches its share:

=========  =========  ======  =========  ======  ===========
level      1.125 GHz  growth  1.25 GHz   growth  run
=========  =========  ======  =========  ======  ===========
partition  0.322%     55%     0.357%     11.9%   partition-8
top        1.693%     12.3%   1.881%     6.3%    eco-6
=========  =========  ======  =========  ======  ===========

Under the standard grade's 1.9%, the top's figure at 1.25 GHz would leave only 1.0% of growth.
Both levels added at a copy, at 1.25 times the virus power, read 2.518% at 1.125 GHz (copy 6,
runs partition-8 and eco-6) and about 2.80% at 1.25 GHz, against 3%. Runs partition-10 and
top-44 measure 0.348% and 1.895% at 1.25 GHz (0.313% and 1.709% at 1.125 GHz), and the sum at
copy 6 reads 2.804% at 1.25 GHz and 2.528% at 1.125 GHz.

Test
====

The design has full scan. Flops are swapped for scan flops after the floorplan, and the chains
are stitched after the first global placement, in placement order and balanced to at most 400
flops each. Each partition has 16 chains, which leave on its spine edge and run along the spine
to the west pins. The top has 20 further chains. Clock gates are ICGs behind the wrapper
``rtf_clock_gate``, with the test enable on ``scan_en``.

The memory test runs March C- on all eight banks of a partition in parallel: write 0 in either
order, read 0 and write 1 ascending, read 1 and write 0 ascending, read 0 and write 1
descending, read 1 and write 0 descending, and read 0 in either order. It runs once with a solid
background (0 is all zeros) and once with a checkerboard (0 is 5555_5555_5555_5555 at even and
AAAA_AAAA_AAAA_AAAA at odd addresses). That is 10 operations x 256 addresses x 2 backgrounds =
5,120 cycles. The engine records the first failing bank and address. When several banks fail
in the same cycle, the lowest bank number is recorded. The simulation model of the bank has the
pins of the kit's LEF, writes correctly and can hold one bit of one address stuck at 1 for the
memory test run.

Spare cells
===========

Both levels carry clusters of spare cells, so that a late fix can be made in the metal and via
layers alone. A cluster is two rows of 19 cells from the library that the flow uses, 145 sites
and 2.114 um2 in all. The figures below are those of runs partition-8 and top-30, whose placement is that of run top-29.

====================  =====  ========================================================================
cell                  count  why it is there
====================  =====  ========================================================================
NAND2x1_ASAP7_75t_R   2      the general gate, and an AND with an inverter
NOR2x1_ASAP7_75t_R    2      an OR with an inverter, or a gate on active-low terms
AND2x2_ASAP7_75t_R    2      gates a data bit with an enable or a synchronous reset in one cell
OR2x2_ASAP7_75t_R     2      merges a new condition into an enable or a select
INVx1_ASAP7_75t_R     2      fixes a polarity, or completes a NAND or NOR
XOR2x2_ASAP7_75t_R    1      a compare or parity bit, or an inverter that a second input can set
AOI22x1_ASAP7_75t_R   1      a two-way select, and a multiplexer with an inverter
BUFx4_ASAP7_75t_R     2      a repeater on a long new wire, or a split of a net's loads
SDFHx1_ASAP7_75t_R    2      a new state bit, of the type of the design's other scan flops
TIELOx1_ASAP7_75t_R   1      holds the flops' inputs and the OR, NOR, XOR, inverter and buffer inputs
TIEHIx1_ASAP7_75t_R   1      holds the NAND, AND and AOI inputs
====================  =====  ========================================================================

The gates are of the regular threshold voltage, whose leakage at rest is the lowest that the flow
uses. Every input is tied and every output is left open. The tie level is of no consequence for
the function, and the split keeps each tie cell to 12 or 20 loads (14 on the low tie of a cluster
without flops). A fix cuts the tie wire from
the input that it takes and routes the new net there. There are no delay cells among the spares,
so they never count as hold cells, and hold on a changed path is met with the spare buffers or
the route.

The scan flop has no reset pin and the design's resets are synchronous. A spare flop that needs a
reset takes it through the cluster's AND2 at its D pin (data AND the active-low reset), as the
design's own flops do. Its output is QN, so a spare inverter gives the true value.

Clusters and reach
------------------

The clusters lie on a grid over each rectangle of standard-cell rows: the partition's logic area
above the banks and its three channels between them, and the top's north strip, spine and two
halves of the west margin. Never over a bank or a partition copy. Each rectangle of width w and
height h takes the fewest clusters nx x ny for which w / 2nx + h / 2ny is at most the level's
reach, so that every point of it, and every cell placed there, lies within the reach of a cluster
centre:

=========  ======  ========  =====  ========  ======================  ==========  ===========
level      reach   clusters  cells  area      share of own cell area  worst flop  run
=========  ======  ========  =====  ========  ======================  ==========  ===========
partition  24 um   20        360    42.3 um2  1.16% of 3,637.5 um2    23.7 um     partition-8
top        28 um   38        684    80.3 um2  1.86% of 4,311.6 um2    27.1 um     top-30
=========  ======  ========  =====  ========  ======================  ==========  ===========

The partition's reach is set by its share: at 28 um it would take 17 clusters, under 1% of its own
cells, so 24 um gives 20. At the top the reach binds. Every grid point takes a cluster, because
the strips without registers (the east ends of the north strip and the spine, and the south half
of the west margin) still hold port buffers, repeaters and the buffers that repair places after
the spares. Run top-30 left out the nine grid points with no working flop within 20 um, and 604
cells of its final layout lay beyond the reach, the farthest 157 um from a cluster. The clusters
at such points now carry no flops (section Spare flops below). A level's own cell area is its
standard-cell area without
taps, fill, decap, banks, partition copies and spares, and the worst flop is the farthest flop's
Manhattan distance to the centre of its nearest cluster. The share and the worst flop in the
table are the targets check's figures, read from each final layout.

The AXI4-Lite read data registers take a finer pitch of 10 um over the span of their flops plus
10 um at each end. Release 1.3's change is the worked case. It gated 19 read data bits with the
memory test's done flag through 19 AND2 cells at the registers' D pins, a NAND3 that forms the
keep signal near the done flag, a delay cell for hold at FF, and two BUFx4 along the 210 um
wire to the registers. In the layout of run top-30 those registers lie in two groups, and each
cluster offers four AND functions (two AND2, and two NAND2 with an inverter):

=============================  =========  =================================  ===========
registers                      bits       clusters within 30 um              AND functions
=============================  =========  =================================  ===========
west margin, y 239 to 261 um   0 to 7     4 or 5                             16 to 20
spine, x 90 to 96 um           8 to 10,   4 or 5                             16 to 20
                               16 to 23
=============================  =========  =================================  ===========

So all 19 gates, the keep signal (an AND2 and a NAND2 of the one cluster within 30 um of the done
flag, in the north strip) and both buffers could be made from spares. The delay cell could not, since no
spare is a delay cell; its 28 ps at FF would have to come from a spare BUFx4 and the wire, and
where that falls short the fix needs a base-layer cell.

Spare flops
-----------

The spare flops are sinks of the tree builder, each on the clock of the nearest working flop,
traced through buffers and clock gates to its port, so that it joins the ungated tree of that
clock: all 40 of a partition and 71 of the top's on ``clk_core``, and 5 of the top's on
``clk_cfg``. They are free of dont_touch, because a dont_touch flop stops the tree builder; the
spare gates and the tie nets are dont_touch. With flops in the logic-free strips the top's tree
drew branches into them, and its registers spread 49.9 ps at SS against 42.5 ps in release 1.3
(run top-23). Taken off the tree builder and hung on the nearest ungated leaf after it, the
flops needed clock wires up to 156 um long, and the top took 3,127 hold cells (runs top-24 and
top-25). With no spare flops in those strips and the flops as sinks, the registers spread 39.5 ps
(run top-29, which left the strips' grid points out). A grid point with no working flop within
20 um, the clusters' spacing along the strips, therefore takes a cluster without its two flops,
17 cells and 1.385 um2, and no branch of the tree goes into a strip without registers.

Each spare flop adds one clock pin of 0.48 fF to the tree: 19.0 fF in the partition and 36.2 fF
at the top. At the typical corner, where sign-off reads power, the spares take 54.5 uW in a
partition (436 uW in the eight copies) and 100.7 uW at the top, nearly all of it the flops'
clock power (leakage is 0.05 and 0.09 uW).

A metal-only change uses a spare flop on the clock that it already has. Its arrival lies among
the working flops' (run top-30: 440 to 483 ps at SS against 439 to 485 ps in flat timing), so its hold is met
as theirs is, and a short path takes a spare buffer.
No spare flop is in a scan chain in this release: a change that uses one leaves it off the
chains, and it is then a non-scan flop that the test coverage lacks. Joining a chain would change
the chain's order and length and the tester's patterns, so that is left to a base-layer change.

A partition's spares are in each of its eight copies, since the copies share one layout: a
metal-only fix of the partition changes all eight alike.

Release 1.5 is the plan's first use. STATUS bit 8 and the hold of ten north inputs took 31 of
the top's 684 spares in 10 clusters (run eco-6): the sticky flop and its gates in cluster 15 of
the west margin beside overflow, buffers and an inverter pair as repeaters and delay, and the
read term in cluster 3 beside the read data register of bit 8. The reach held for every load of
the change but two links from the west margin to the spine (89.0 and 42.3 um). The grid now
keeps the west margin's point between cluster 15 and the spine, which splits the longer link.
Neighbouring clusters still stand up to 46 um apart along the spine and the west margin, since the
reach bounds the distance from a cell to a cluster and not a link between two clusters.

Sizes and margins
=================

Cells and flops
---------------

The placed-instance count covers standard cells (taps, buffers and clock buffers included, fill
and decap excluded) and macros. The first plan took eight partitions of about 24,000 cells and a
top of about 13,000, which gives 8 x 24,000 + 13,000 = 205,000 with 64 SRAM macros. Release 1.0
(runs partition-4 and top-9) counted 26,138 and 35,331, 244,435 in all. Release 1.1 repairs hold
only on the routed layout, lets repair size the top's scan flops and pads the north inputs and
scan_en ahead of their port buffers (runs/hold_census_1.rst,
runs/top_10.rst, runs/partition_5.rst): its levels (runs partition-5 and top-20) count 25,716
and 31,090, so the plan is now 8 x 25,700 + 31,100 = 236,700, 15% over the first estimate.
Release 1.2 (run top-21) adds 16 hold cells at the top, 31,106 and 236,834 in all. The
function is unchanged, and the difference is what the first estimate left out:

=====================  =========  =======  =========  =======  ================================================
kind                   partition  top      partition  top      cause
                       1.0        1.0      1.1        1.1
=====================  =========  =======  =========  =======  ================================================
logic, banks           15,790     10,927   15,791     10,929   top logic of 17,455 synthesized cells with flops
flops                  4,735      6,491    4,735      6,491
taps                   2,611      3,742    2,611      3,742    the kit's tap rule over every row, left out
hold cells             964        7,312    540        2,902    80 ps phase window on the crossings, 5% derates
                                                               on a 450 ps tree at the north inputs, scan
                                                               links between clock gates; at 1.0 also repair
                                                               on the estimated tree
repair buffers         1,323      4,811    1,324      4,849    nets from the spine to the column drops and the
                                                               far partition pins, scan_en's tree
bus drop buffers       0          1,033    0          1,033    one a column register, off the spine
clock cells            320        746      320        744      trees, clock gates, partition clock pins
port buffers           395        269      395        400      one a switching port, scan ports included
total                  26,138     35,331   25,716     31,090
=====================  =========  =======  =========  =======  ================================================

The top's hold cells count every delay cell (``HB*``), the 768 north input port buffers sized as
delay cells among them, and every buffer named by hold repair; the partition's count the cells
named by hold repair. At 1.0, 815 of the top's delay cells were setup buffers; at 1.1 setup repair
takes no delay cell, so those are repair buffers now. At 1.0, 154 port buffers were HB1 delay
cells and counted as hold cells; at 1.1 they are buffers. The 134 cells that the hold ECO puts
between a north input or scan_en pin and its port buffer count as hold cells.

The flops of a partition are estimated as follows and are replaced by the first synthesis report:

=============================================================  ======
group                                                          flops
=============================================================  ======
fence registers, 32 x 64 bits                                  2,048
probe FIFO, 8 entries of 68 bits (key, lane, valid)            544
index and stage registers, 12 of about 80 bits                 960
build input, merge, copy and memory test engines, status       1,150
total                                                          4,702
=============================================================  ======

The top has about 6,300 flops (6,275 in the first trial synthesis), most of them in the ingress
registers of the 768 data bits, the sorting network, the spine registers, the tag storage and
the collector. About 120 of them are ``clk_cfg`` flops in the AXI4-Lite block (the held address,
data and responses, SCRATCH, the command toggles and the reset register). A chain holds flops of
one clock only, so one top chain carries the ``clk_cfg`` flops and 19 carry the rest. Chains of
at most 400 flops give these margins:

======================  ======  ======  =========  ==============  ======
chains                  flops   chains  per chain  capacity        margin
======================  ======  ======  =========  ==============  ======
partition               4,700   16      294        6,400           27%
top, ``clk_core``       6,150   19      324        7,600           19%
top, ``clk_cfg``        125     1       125        400             69%
======================  ======  ======  =========  ==============  ======

Sixteen ``clk_core`` chains would hold only 6,400 flops against 6,150, which leaves too little
room for growth, so the top has 20 chains of its own.

Area
----

A bank is 16.72 x 42.0 um, and the eight banks of a partition take 8 x 702.24 = 5,618 um2. The
core of 139 x 130 = 18,070 um2 at 52% holds 9,396 um2 of cells and macros, which leaves
3,778 um2 for cells. At 0.3645 um2 a scan flop, 4,700 flops take 1,713 um2, and the other 19,300
cells may average 0.107 um2, between a NAND2x1 (0.087 um2) and an AO22x1 (0.131 um2).

The top is 20 + 4 x 139 + 3 x 12 = 612 um wide, with the west margin of 20 um. It is
30 + 130 + 12 + 130 = 302 um high, and 4 um of edge margin make 306 um. The partitions take
8 x 18,070 = 144,560 um2 of its 187,272 um2. The cells of the top itself take about 2,900 um2
(6,000 scan flops and 7,000 other cells at the averages above). That is less than a fifth of
the north strip alone (30 x 592 = 17,760 um2) and leaves room for the buffers of the buses.

Pins and routing
----------------

=====================  =====  ======  ===============================
edge                   pins   length  pins at 0.192 um (4 M5 tracks)
=====================  =====  ======  ===============================
partition spine edge   396    139 um  76 um, 55%
top north edge         945    612 um  181 um, 30%
top west edge          392    306 um  75 um on M4, 25%
=====================  =====  ======  ===============================

A partition has 258 build pins, 69 probe pins, 5 result pins, 28 memory test and status pins,
34 test pins, the clock and the reset. The north edge has 259 build, 530 probe, 26 mask and 130
bounds pins, which sit over the 592 um of the partition columns. The west edge has 98
AXI4-Lite pins, 288 scan pins, two clocks, two resets and two test pins.

Each column needs about 408 wires on M7 over its north partition: the build bus (258), two
probe lanes (136), the results and credits of two partitions (12) and two idle flags. That is
19% of the 139 / 0.064 = 2,171 M7 tracks, and the M7 strap pitch must leave them free. At the
west end the spine carries about 384 horizontal wires: 256 partition scan wires, 112 memory
test status wires, the key count and overflow of partition 0, the memory test start, the reset
and the two test controls. The 12 um spine has 250 M4 and 187 M6 tracks and is about 88% full
there. M2 carries only local wiring. This is the tightest region of the top, and its global
route is checked first.

Timing budgets
--------------

A cycle of ``clk_core`` is 800 ps at the 1.25 GHz grade, which leaves 775 ps after the setup
uncertainty. The 1.125 GHz grade gives every path within a cycle 88.9 ps more, and the budgets
below are therefore set at 800 ps. The 5% derates are paid twice. The cell delays at SS carry
the late derate, and the clock pays it as skew, because the launch clock is derated late and the
capture clock early and only their common branch is given back. On the partition's tree of
about 170 ps this costs about 25 ps between two registers. On the top's tree of about 470 ps it
costs 10 to 60 ps between two registers, depending on where their branches part, and about
60 ps on a port path, because a port budget counts from the registers' mean arrival and shares
no branch with the capturing register (run grade-0: 504.8 ps against 444.5 ps at SS).

* North ports have 320 ps of input and output delay at both grades, and 800 - 320 - 25 = 455 ps
  remain for the logic and wire between each pin and its register. For an output this includes
  the clock latency to the register. For an input, the derate on the clock takes about 60 ps of
  the 455 ps. A clock gate's enable from a north input has about 130 ps, because the gate's
  clock arrives about 250 ps before the registers' mean.
* A path across the partition boundary starts and ends at a flop, because each partition output
  comes from a flop and each input is registered next to the pin. Up to 100 ps of skew leaves
  675 ps. The partition's constraints give the outside 40% of the period (320 ps of input and
  output delay on its spine-edge ports, 355.6 ps at 888.9 ps), because the top's spine register
  stands in the channel at the pin edge, and leave 60% inside. The test ports get 60% outside,
  because they run from the west pins with no register on the way. For hold the same skew plus
  8 ps must be covered by path delay at the fast corner. Hold buffers are expected on these
  paths.
* AXI4-Lite ports have 890 ps of delay at both grades, in a 1,600 ps cycle, which leaves 685 ps
  (862.8 ps at 888.9 ps).
* Between the two clocks the nearest edges are one core period apart. With the 80 ps phase
  window added to the uncertainty, 800 - 25 - 80 = 695 ps remain for setup, and 88 ps must be
  covered for hold. The ``clk_cfg`` registers reach their clock about 80 ps before the
  ``clk_core`` registers' mean at SS with the derates, so ``rst_core_n``, which keeps its 320 ps
  into the register block, leaves 295 ps for its buffer, logic, wire and setup.
* A bank read gives data 218 ps after the bank clock (240 ps at SS with the bank's 10% derate),
  which leaves 557 ps for the wire to the stage, the 64-bit compare and the setup of its
  register. A bank request must reach the bank pins 50 ps before its clock, which leaves 725 ps
  for the clock-to-output of the stage register, the arbiter, the address multiplexer and the
  wire. These two figures are estimates, because the bank Liberty is typical only. The same
  holds for each slow and fast corner figure through a bank.

Each class of path has this budget at SS, in ps, with the 25 ps uncertainty (105 ps between the
clocks) and the derate's skew in the clock column. The last columns give the worst path of the
class in run grade-0, which timed partition-8 and eco-6 at 800 ps, as its logic (port buffer
included) and its slack. For an output the port column holds the 320 ps output delay and the
register's clock-to-Q. Sign-off read these layouts at +67.6 ps (partition-8) and +45.0 ps
(eco-6) at 888.9 ps.

========================================  =====  ==========  =====  ====  =====  =======  =======
class                                     clock  clock to Q  setup  wire  logic  logic    slack
                                                 or port                         grade-0  grade-0
========================================  =====  ==========  =====  ====  =====  =======  =======
partition, register to register           50     100         35     20    595
merge streams                                                                    623.8    -18.5
fence compare                                                                    626.4    -14.7
stall into the probe FIFO's enables                                              658.6    -17.5
partition, bank data out                  50     240         35     20    455    483.2    -21.3
partition, arbiters into bank addresses   35     100         50     20    595    637.9    -4.5
top, register to register                 65     100         35     40    560
mask collector                                                                   595.4    -10.7
event counters                                                                   673.9    -41.8
top, spine broadcast                      85     100         50     120   445    399.7    +49.0
north inputs into a register              85     320         35     20    340    382.3    -26.0
north outputs                             25     420         0      40    315    223.8    +74.4
crossings, register into ``clk_cfg``      195    100         35     40    430    457.0    -14.3
crossings, ``rst_core_n``                 185    320         25     30    240    286.3    -43.9
========================================  =====  ==========  =====  ====  =====  =======  =======

A north input into a clock gate's enable has 800 - 320 - 25 - 257 - 66 = 132 ps for its buffer,
logic and wire, against 150.3 ps in run grade-0 (-18.3 ps). The AXI4-Lite paths read +277.1 ps
in run grade-0 and need no lever. The top also reads the partition's own worst path through its
view, as the minimum period of the partition clock pins (827.05 ps in release 1.5's views), and
meets 800 ps there only when the partition does.

A path that misses its budget takes the cheapest lever that closes it, in this order:

1. SLVT cells on the paths that need them. Release 1.5 has 2.6% of partition-8's cells and 2.2%
   of eco-6's own cells on SLVT.
2. Sizing and buffering, and taking back hold cells that sit on a setup path where the hold
   margin allows it.
3. Placement of macros and registers along the data flow.
4. Useful skew, where the tree allows it.
5. RTL restructuring that keeps every port cycle and every cycle of the latency table.
6. At the top only, the one spare cycle of probe latency (21 cycles against the limit of 22).

========================================  ===========================================================
class                                     levers, cheapest first
========================================  ===========================================================
merge streams, fence compare              SLVT: no gate of their worst paths is SLVT (17 each in run
                                          grade-0), then sizing
stall into the probe FIFO's enables       sizing of the pop's fanout (one BUFx6f drives 47 loads),
                                          the 33.7 ps hold cell at the D pin (+19.8 ps of hold at
                                          FF), SLVT (6 of 18 gates), then a FIFO whose pop moves a
                                          read pointer instead of loading every entry
bank data out                             placement of the compare beside its pair's pin channel,
                                          useful skew between the bank clocks and the stage
                                          registers, then a word select that holds only the banks
                                          of the stage's level (section Search layout); SLVT is
                                          already on 13 of 18 gates
arbiters into bank addresses              sizing of the gate that drives the bank pin (107 ps slew,
                                          90.2 ps), SLVT (4 of 18 gates)
mask collector                            placement (39.3 ps of wire), then the spare latency cycle
event counters                            a lookahead carry in the RTL, because 9 of 17 gates are
                                          SLVT already
north inputs                              SLVT (6 of 12 gates), the 28.9 ps hold cell, then a
                                          waiting count whose next value is formed from registers
                                          and selected last by ``s_probe_tvalid``
north inputs into clock gates             useful skew: a gate placed lower in the tree gets its
                                          clock later
crossings                                 sizing of the hold cells (a 76.8 ps HB3 on
                                          ``rst_core_n`` with +39.4 ps of hold at FF), then useful
                                          skew on the ``clk_cfg`` tree
========================================  ===========================================================

The bank's two sides share one shortfall. The bank clocks arrive 36.9 ps after the stage
registers at SS (run grade-0), which helps the request (-4.5 ps) and costs the read data
(-21.3 ps), so useful skew can only share the shortfall between them. Stage L reads level L
alone, so its word select needs two banks for levels 1 to 3, four for level 4 and six for
level 5, against the eight that the RTL selects. In run grade-0, six of the nine failing read
data endpoints have their worst path from a bank that holds no word of the stage's level. The
worst path from a bank of the level reads -19.9 ps (bank 3 into the stage of level 4).

Useful skew on ``clk_cfg`` moves its registers toward the ``clk_core`` mean, which the crossings
from ``clk_core`` and ``rst_core_n`` need. It costs the crossings into ``clk_core`` (+139.6 ps in
run grade-0), the AXI4-Lite paths (+277.1 ps) and, ps for ps, the hold of the crossings into
``clk_cfg`` (+25.9 ps at FF), so it goes together with the sizing of their hold cells.
The register block keeps taking ``rst_core_n`` from the pin, so that path has no RTL lever.

The spare latency cycle may go only after the credit return, in the mask collector or the
output register. The credit loop has 8 cycles with 8 credits, and one more register on it would
drop the rate to 8 / 9 = 0.889. A register in the collector makes the latency 22 cycles, at the
limit, and frees a tag slot 24 cycles after its beat, which 32 slots still cover at full rate.

SLVT has two costs. Its leakage counts against the drop budget, because the drop check runs at
the virus power, leakage included. In the kit's typical Liberty an SLVT cell leaks about 10
times an LVT cell and 100 times an RVT cell (INVx1: 1.09 nW, 0.108 nW and 0.011 nW), and the 611
SLVT cells of partition-8 give about half of its standard cells' leakage (4 of 8 uW by that
Liberty), against 1.04 mW of leakage in all, most of it the banks'. Each further 1% of the
partition's cells on SLVT adds about 1.5 uW. SLVT also speeds the short paths through the same
cells, against a hold margin that the period does not move: +9.0 ps at FF in partition-8 and
+4.9 ps in eco-6 at both grades. A hold cell added for it may land on a setup path again, as
on four of the classes' worst paths in run grade-0.

The layouts of release 2.0 took these levers (``runs/top_31.rst``). The partition met 800 ps
with a netlist synthesized against 800 ps and 3.8% SLVT (run partition-10, +47.2 ps of setup at
SS in sign-off). At the top, the two probe ingress clock gates take the SLVT cell, the count of
beats waiting and the ready flag take one clock buffer after the tree (three on the count's last
bit), and each of the two gates two, which moves its registers with it. The ``clk_cfg`` delay
chain is built of regular-threshold buffers, which slow from FF to SS as the ``clk_core`` tree
does, so that the crossings from ``rst_core_n`` keep their hold at FF. Run top-41 reads +30.6 ps
of setup and +4.6 ps of hold at 800 ps in sign-off, with 7.5% SLVT. No RTL was changed and the
spare latency cycle is not used.

The flow's own margins at 800 ps:

=====================================  =======  ==============================================
margin                                 value    reason
=====================================  =======  ==============================================
setup margin of the partition's        30 ps    the merge stream's rank flag ended at +22.3 ps
repair                                                without it (run partition-6)
setup margin of the top's repair       25 ps    the grade's 10 ps, and the +2.8 to +26.0 ps
                                                spread of the routed top without it (runs top-31
                                                to top-37)
detailed-route entry                   -16 ps   2% of 800 ps, judged at global route
hold margin of the ECO, general        12 ps    partition 10 ps; sign-off reads hold up to
                                                7.5 ps below the flow at the top
hold margin behind the north inputs    15 ps    sign-off read ``s_probe_tdata[23]`` 8.3 ps below
                                                the flow at FF (run top-30)
hold margin at scan inputs             16 ps    a scan link between two clock gates read 8.5 ps
                                                below the flow (run top-19)
hold margin at ``clk_cfg`` samples     26 ps    the reset flag's sample read 17.7 ps below the
                                                flow at FF (run top-29)
setup floor of the top's hold ECO      35 ps    the grade's 10 ps, the 17 ps by which sign-off
                                                read the ``rst_core_n`` crossings' setup below
                                                the flow (runs top-32 to top-34), and 8 ps in
                                                hand
=====================================  =======  ==============================================
