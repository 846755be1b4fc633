================================
Barmouth-RTF ports and registers
================================

``rtf_top`` has four AXI4-Stream ports on its north edge, clocked by ``clk_core``. Two slaves
take build and probe beats, and two masters return pass masks and build bounds. An AXI4-Lite
slave on ``clk_cfg``, the clocks, the resets and the test ports are on the west edge. Keys are
unsigned 64-bit numbers. Inside the top, eight ``rtf_partition`` copies connect to the spine
through the ports listed at the end of this document.

Clocks
======

========  ==========  ==========  ===================================================
clock     1.25 GHz    1.125 GHz   source
========  ==========  ==========  ===================================================
clk_core  800 ps      888.9 ps    from the integration
clk_cfg   1.6 ns      1,777.8 ps  ``clk_core`` divided by 2 outside the block, rising
                                  edges aligned
========  ==========  ==========  ===================================================

The block is signed off at both grades, 1.25 GHz and the standard 1.125 GHz, on one layout.
The port budgets below are the same at both.

Each rising edge of ``clk_cfg`` is aligned with a rising edge of ``clk_core``, and all paths
between the two clocks are synchronous and timed. The integration must keep an aligned pair
of edges within 80 ps of each other at the two clock ports, in either direction. The SDC adds
these 80 ps to the
uncertainty between the two clocks, in both directions and in every mode, which gives 105 ps
for setup and 88 ps for hold. In scan shift the tester drives both clock ports at 100 MHz.

Top ports
=========

================  ====  =====  =========  ==========================================================
name              dir   width  clock      description
================  ====  =====  =========  ==========================================================
clk_core          in    1                 core clock
clk_cfg           in    1                 control clock, ``clk_core`` / 2
rst_core_n        in    1      clk_core   resets the core alone, active low
rst_cfg_n         in    1      clk_cfg    resets the AXI4-Lite block alone, active low
s_build_tvalid    in    1      clk_core   build beat valid
s_build_tready    out   1      clk_core   build beat ready, registered
s_build_tdata     in    256    clk_core   key i in [64i+63:64i], i = 0 to 3
s_build_tlast     in    1      clk_core   last beat of a build
s_probe_tvalid    in    1      clk_core   probe beat valid
s_probe_tready    out   1      clk_core   probe beat ready, registered
s_probe_tdata     in    512    clk_core   key k in [64k+63:64k], k = 0 to 7
s_probe_tuser     in    16     clk_core   row tag
m_mask_tvalid     out   1      clk_core   mask beat valid
m_mask_tready     in    1      clk_core   mask beat ready
m_mask_tdata      out   8      clk_core   bit k is 1 when key k of the beat is in the set
m_mask_tuser      out   16     clk_core   row tag of the probe beat
m_bounds_tvalid   out   1      clk_core   bounds valid
m_bounds_tready   in    1      clk_core   bounds ready
m_bounds_tdata    out   128    clk_core   maximum in [127:64], minimum in [63:0]
s_axil_awvalid    in    1      clk_cfg    write address valid
s_axil_awready    out   1      clk_cfg    write address ready
s_axil_awaddr     in    8      clk_cfg    byte address
s_axil_wvalid     in    1      clk_cfg    write data valid
s_axil_wready     out   1      clk_cfg    write data ready
s_axil_wdata      in    32     clk_cfg    write data
s_axil_wstrb      in    4      clk_cfg    byte strobes, used by SCRATCH only
s_axil_bvalid     out   1      clk_cfg    write response valid
s_axil_bready     in    1      clk_cfg    write response ready
s_axil_bresp      out   2      clk_cfg    OKAY (00) or SLVERR (10)
s_axil_arvalid    in    1      clk_cfg    read address valid
s_axil_arready    out   1      clk_cfg    read address ready
s_axil_araddr     in    8      clk_cfg    byte address
s_axil_rvalid     out   1      clk_cfg    read data valid
s_axil_rready     in    1      clk_cfg    read data ready
s_axil_rdata      out   32     clk_cfg    read data, 0 with SLVERR
s_axil_rresp      out   2      clk_cfg    OKAY (00) or SLVERR (10)
test_mode         in    1                 mode select, set by the tester
scan_en           in    1                 scan shift enable, test enable of the clock gates
scan_in           in    148    per chain  chain 16i + j is chain j of partition i, 128 + j is top chain j
scan_out          out   148    per chain  as ``scan_in``, tied to 0 in the RTL and stitched by the flow
================  ====  =====  =========  ==========================================================

Each scan chain holds flops of one clock. Chain 147 holds the ``clk_cfg`` flops of the top, and
the other chains hold ``clk_core`` flops. The modes are ``func`` (``test_mode`` 0, ``scan_en``
0), ``shift`` (1 and 1) and ``bist`` (1 and 0). In ``bist`` the banks are held on the memory
test engines, and only the AXI4-Lite port is used.

Port timing
===========

=============================  ==========  ===========  ============
ports                          mode        input delay  output delay
=============================  ==========  ===========  ============
``s_build_*``, ``s_probe_*``   func, bist  320 ps       320 ps
``m_mask_*``, ``m_bounds_*``   func, bist  320 ps       320 ps
``rst_core_n``                 func, bist  320 ps
``s_axil_*``, ``rst_cfg_n``    func, bist  890 ps       890 ps
all data ports                 shift       3.0 ns       3.0 ns
=============================  ==========  ===========  ============

Minimum delays are 0. Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output drives
4 fF. No path runs from a north input to a north output, because every north output comes
straight from a flop.

Streams
=======

The four streams follow AXI4-Stream, without TKEEP.

**Build.** A build is a sequence of beats that ends with ``s_build_tlast``. Each beat carries
four keys in any order. To end a build whose key count is not a multiple of four, you repeat
one of its keys in the last beat. The block keeps the first 1,024 keys of a build, counted
before duplicates are removed. Further keys are dropped and set the overflow flag. The port can
take one beat a cycle. ``s_build_tready`` rises only after ``s_build_tvalid`` has been seen
high.

**Probe.** Each beat carries eight keys and a row tag. The block answers each accepted beat
with one mask beat, in acceptance order and with the same tag. Bit k of the mask is 1 when key
k is in the current set. With an empty set (after a core reset or a memory test) all bits are
0, and after a build with overflow all bits are 1. The port can take one beat a cycle. Besides
the cases under Where requests meet, it refuses beats while 32 beats are waiting for their
masks, a beat counting as waiting until the cycle after its mask transfer, and while a partition
has no room.

**Bounds.** Each build gives one bounds beat, {max, min} over all keys of the build, dropped
keys included. It is offered after the last beat of the build has been sorted and stays offered
until it is taken.

**Master rule.** You may raise ``s_build_tvalid`` for the next build only after the bounds of
the current build have been taken and the last probe beat for the current set has been
accepted. The testbench asserts this rule for its own stimulus.

Registers
=========

The AXI4-Lite port follows AXI4-Lite without the protection signals. Registers are 32 bits wide
at 4-byte aligned addresses. An address whose bits [1:0] are not zero is unmapped. The port
has at most one write
and one read in progress. It takes a new write address or data only after the previous write
response has been taken, and a new read address only after the previous read data have been
taken. The write address and data may arrive in either order or together.

A write takes effect at the ``clk_cfg`` edge that ends the cycle of its later address or data
transfer. A read returns the value that the register holds in the cycle of its address
transfer, and the response follows in a later cycle. An unmapped address completes with SLVERR,
read data 0 and no effect. A write to a read-only register completes with OKAY and has no
effect.

=======  ============  ======  ====  ==============================================================
address  name          access  side  contents
=======  ============  ======  ====  ==============================================================
0x00     ID            RO      cfg   5254_4601
0x04     CONTROL       WO      core  [0] BIST_START, [1] COUNTER_CLEAR, reads 0
0x08     STATUS        RO      core  state and flags, below
0x0C     BIST_RESULT   RO      core  result of the last finished memory test, below
0x10     BUILD_COUNT   RO      core  builds accepted, counted at the TLAST transfer
0x14     PROBE_BEATS   RO      core  probe beats accepted
0x18     MASK_BEATS    RO      core  mask beats sent
0x1C     PROBE_STALLS  RO      core  cycles with ``s_probe_tvalid`` high and ``s_probe_tready`` low
0x20     SCRATCH       RW      cfg   any value, byte strobes honoured
0x24     CONFIG        RO      cfg   [3:0] partition count (8)
=======  ============  ======  ====  ==============================================================

Writing 1 to BIST_START requests a memory test, and writing 1 to COUNTER_CLEAR clears the four
event counters. Both bits may be written together, and ``s_axil_wstrb`` does not gate them. The
event counters are 32 bits wide, count on ``clk_core`` and wrap. Each event is registered before
it is counted, so an event in the cycle in which a clear acts is counted after the clear. A clear
acts at the edge 2 ``clk_core`` cycles after the write edge. Events transferred before that edge
are cleared, and events from that edge on are counted.

=======  ==============  ================================================================
bits     STATUS field    meaning
=======  ==============  ================================================================
[1:0]    state           0 empty, 1 building, 2 searchable, 3 memory test running
[2]      overflow        the current set comes from a build of more than 1,024 keys
[3]      bist_busy       a memory test runs
[4]      bist_done       the last accepted memory test has finished
[5]      bist_fail       with bist_done, a mismatch was seen
[6]      bist_rejected   the last start was dropped
[7]      bounds_pending  bounds are offered and not yet taken
[8]      overflow_seen   overflow has been 1 since the last COUNTER_CLEAR or core reset
[26:16]  key_count       distinct keys in the set of partition 0, 0 to 1,024
=======  ==============  ================================================================

Other STATUS bits read 0. The state is building from the edge at which ``s_build_tready`` rises
for a build until the set is searchable, and searchable while probes are answered from a built
set. A memory test leaves the state empty when it ends. bist_rejected is set when a start is
dropped and cleared when a start is accepted. Overflow rises during a build, after the beat
that carries key 1,025.
The first beat of the next build and the start of a memory test clear overflow and key_count,
and key_count takes the count of a new set 2 ``clk_core`` cycles before the state becomes
searchable.

overflow_seen is overflow ORed with a sticky bit, which is set while overflow is 1 and cleared
by COUNTER_CLEAR and by a core reset. The next build and a memory test leave it, so bit 8 tells
you whether the set that was current at the last COUNTER_CLEAR or core reset, or any build since,
has overflowed. Release 1.4 reads bit 8 as 0, release 1.5 added it as a metal-only change of
the top, and from release 2.0 it is part of the RTL.

The core changes STATUS and the counters a fixed number of ``clk_core`` cycles after each event,
counted from the edge of the event to the edge at which the value changes. The edge of a CONTROL
write is the edge at which it takes effect, and the edge of a build beat is the edge at which it
is transferred. A read sees a change when its address transfer comes at a later edge. The last
column gives the first such transfer, in ``clk_cfg`` cycles after a write edge and in
``clk_core`` cycles after a beat, whose edge need not be a ``clk_cfg`` edge. The testbench's
rebuild run reads STATUS at the points of the COUNTER_CLEAR row, the first two rows of an
accepted BIST_START and the two build rows.

===========================================  ===============================  ========  ===========================
event                                        change                           clk_core  first read
===========================================  ===============================  ========  ===========================
CONTROL write with COUNTER_CLEAR             counters and sticky bit cleared  2         2 ``clk_cfg``
CONTROL write with an accepted BIST_START    state, bist_busy, bist_done,     2         2 ``clk_cfg``
                                             bist_fail and bist_rejected
CONTROL write with an accepted BIST_START    overflow and key_count cleared   8         5 ``clk_cfg``
CONTROL write with an accepted BIST_START    state, bist_busy, bist_done,     5,133     2,567 ``clk_cfg``
                                             bist_fail and BIST_RESULT at
                                             the end of the test
CONTROL write with a dropped BIST_START      bist_rejected set                2         2 ``clk_cfg``
first beat of a build                        overflow and key_count cleared   9         10 ``clk_core``
beat that carries key 1,025                  overflow and overflow_seen set   9         10 ``clk_core``
bounds offered or taken                      bounds_pending                   0         follows ``m_bounds_tvalid``
===========================================  ===============================  ========  ===========================

The state becomes searchable at the edge at which ``s_probe_tready`` rises.

A read therefore sees overflow_seen set exactly when it sees overflow set. When overflow is 0,
COUNTER_CLEAR clears bit 8 at the same edge as the counters, so the first read that sees the
counters cleared reads bit 8 as 0. A COUNTER_CLEAR while overflow is 1 leaves bit 8 at 1, and
the sticky bit is set again in the next cycle, so bit 8 stays 1 after the next build clears
overflow. A clear that acts at the edge at which overflow falls leaves bit 8 at 0. A core reset
clears bit 8 with the rest of STATUS. Reads in the core reset window answer SLVERR with data 0,
and the first read after the window reads 0.

bist_done, bist_fail and BIST_RESULT are set when the test ends. bist_done and bist_fail are
cleared when a start is accepted, and BIST_RESULT reads 0 whenever bist_done reads 0. A read of
BIST_RESULT therefore sees an accepted start at the same point as a read of STATUS does. The
result of a finished test stays readable until the next accepted start or a core reset, and a
dropped start changes neither register. Release 1.2 clears BIST_RESULT only when the partitions
start the test, so there a read whose address transfer comes 2 to 4 ``clk_cfg`` cycles after
the write edge returns the previous test's result while bist_done already reads 0.

=======  =======================================================================
bits     BIST_RESULT field
=======  =======================================================================
[7:0]    bit i is 1 when partition i failed
[10:8]   first failing bank of the lowest failing partition
[23:16]  first failing address of that bank
=======  =======================================================================

Other bits read 0, as do [23:8] when no partition failed. The first failure is the earliest
in time, and the lowest bank number when several banks fail in the same cycle.

Resets
======

The core reset window starts in the cycle after the first ``clk_core`` edge that samples
``rst_core_n`` low. It lasts at least 8 ``clk_core`` cycles and ends at most 16 cycles after the
first edge that samples the pin high again. During the window:

* ``s_build_tready``, ``s_probe_tready``, ``m_mask_tvalid`` and ``m_bounds_tvalid`` are low,
* probe beats without a mask, untaken bounds, the build in progress and a running memory test
  are discarded,
* a CONTROL write and a read of STATUS to PROBE_STALLS complete with SLVERR and have no effect,
* other AXI4-Lite accesses complete normally.

In the first cycle after the window ``s_probe_tready`` rises. If ``s_build_tvalid`` is high,
``s_build_tready`` rises instead, within 2 cycles. A transfer in the first cycle that a ready is
high is handled normally. The set is then empty and the top holds 8 credits a partition.
PROBE_STALLS counts the last cycle of the core window if ``s_probe_tvalid`` is high in it, and no
other cycle of the window.

The cfg reset window starts in the cycle after the first ``clk_cfg`` edge that samples
``rst_cfg_n`` low and ends at most 4 ``clk_cfg`` cycles after the first edge that samples it
high. During the window the AXI4-Lite port takes no transfer (``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` are low) and gives no response (``s_axil_bvalid`` and
``s_axil_rvalid`` are low). A write whose response has not been taken when the window starts
may or may not take effect. A transfer in the first cycle after the window is handled
normally, and SCRATCH then reads 0. The core keeps working, and a running memory test
completes.

While either window is open, the receiving side of each command toggle loads the value of the
sending side, so that no command appears when a window closes.

============  ==========================  ==========================  =======================
register      after a core reset          after a cfg reset           during the core window
============  ==========================  ==========================  =======================
ID            5254_4601                   5254_4601                   OKAY
CONTROL       reads 0                     reads 0                     write SLVERR, read OKAY
STATUS        0                           unchanged                   read SLVERR, write OKAY
BIST_RESULT   0                           unchanged                   read SLVERR, write OKAY
counters      0                           unchanged, still counting   read SLVERR, write OKAY
SCRATCH       unchanged                   0                           OKAY
CONFIG        8                           8                           OKAY
============  ==========================  ==========================  =======================

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - A build beat and a probe beat are presented in the same cycle.
     - ``s_build_tready`` and ``s_probe_tready`` are not high in the same cycle. If
       ``s_probe_tready`` is high, the probe beat is accepted and answered from the old set.
       ``s_probe_tready`` falls in the cycle after ``s_build_tvalid`` is first seen high, and
       stays low from the first build beat until the new set is searchable.
   * - A build is presented while probes are in flight, or while the previous bounds are
       untaken.
     - The first build beat waits until all earlier probe beats have their results back from
       the partitions (their masks may still wait on ``m_mask_tready``), all partitions are
       idle, no memory test runs and the previous bounds have been taken. Probe beats
       presented meanwhile wait and are answered from the new set. The master rule above
       keeps such probes out.
   * - A memory test start reaches the core.
     - It reaches the core in the ``clk_core`` cycle that ends 2 edges after the write edge.
       It is accepted only if, in that cycle, no build beat or probe beat is transferred, no
       build is in progress, every earlier probe beat has its results back from the partitions
       (its mask may still wait on ``m_mask_tready``), all partitions are idle and no test runs.
       A build presented on ``s_build_tvalid`` counts as a build in progress. Otherwise it is
       dropped and bist_rejected is set. A probe beat that waits without a transfer does not
       prevent acceptance. From the cycle after acceptance both slave readies are low until the
       test is done, and the set is then empty.
   * - A write and a read of one register have their transfers in the same ``clk_cfg`` cycle.
     - The read returns the value from before the write.
   * - A counter clear acts in the cycle of a counted event.
     - The counter is cleared, and the event is counted after the clear, so it reads 1.
   * - An AXI4-Lite transfer to a core-side register at an edge from the first edge that
       samples ``rst_core_n`` low to 2 ``clk_core`` cycles after it, or within 1 ``clk_core``
       cycle of the edge that ends the window (the edge at which ``s_probe_tready`` rises).
     - Either response may be given. A SLVERR has no effect.
   * - ``m_mask_tready`` or ``m_bounds_tready`` is held low.
     - No mask or bound is lost, and the order is kept. The probe port refuses beats once 32
       beats wait for their masks. The next build is not accepted until the bounds are taken.
   * - Two search stages ask one bank pair for a read in the same cycle.
     - Both are served, one from each copy, and which stage gets which copy is free. Were only
       one copy free, the later stage would be served and the earlier one would stall with the
       stages behind it, so that results keep probe order. The search layout does not leave a
       stage without a copy.

Partition ports
===============

All ports of ``rtf_partition`` are on its spine edge. Each output comes from a flop.

=====================  ====  =====  ========  ===========================================================
name                   dir   width  clock     description
=====================  ====  =====  ========  ===========================================================
clk_core               in    1                core clock
rst_core_n             in    1      clk_core  the piped core reset of the top, registered again inside
build_valid            in    1      clk_core  one run is presented
build_data             in    256    clk_core  four keys in ascending order, the smallest in [63:0]
build_last             in    1      clk_core  with the last run of a build
probe_valid            in    1      clk_core  one key is presented
probe_key              in    64     clk_core  the key
probe_lane             in    3      clk_core  mask bit that the key answers
probe_credit           out   1      clk_core  one-cycle pulse when an entry leaves the probe FIFO
result_valid           out   1      clk_core  one result, in probe order
result_match           out   1      clk_core  the key is in the set
result_lane            out   3      clk_core  lane of the key
bist_start             in    1      clk_core  one-cycle pulse that starts the memory test
status_idle            out   1      clk_core  not loading, merging, copying or testing
status_overflow        out   1      clk_core  the last build had more than 1,024 keys
status_key_count       out   11     clk_core  distinct keys in the set, 0 to 1,024
status_bist_busy       out   1      clk_core  a memory test runs
status_bist_done       out   1      clk_core  the last memory test has finished
status_bist_fail       out   1      clk_core  with done, a mismatch was seen
status_bist_fail_bank  out   3      clk_core  first failing bank
status_bist_fail_addr  out   8      clk_core  first failing address
test_mode              in    1                mode select, set by the tester
scan_en                in    1      clk_core  scan shift enable
scan_in                in    16     clk_core  chain inputs
scan_out               out   16     clk_core  chain outputs
=====================  ====  =====  ========  ===========================================================

The top keeps to these rules at each partition:

* It sends the first run of a build only while ``status_idle`` is high and no probe is inside
  the partition, and the following runs at up to one a cycle. ``status_idle`` falls 2 cycles
  after the partition takes a first run or a ``bist_start``, so the top counts the partition
  busy from the cycle in which it sends either until it has seen ``status_idle`` low.
* It sends a probe only while ``status_idle`` is high and it holds a credit. It starts with 8
  credits after a core reset, spends one for each probe and gets one back for each
  ``probe_credit`` pulse.
* It pulses ``bist_start`` only while the partition is idle and holds no probe.
* It sends nothing until 2 cycles after ``rst_core_n`` has risen at the partition.

With 8 partitions, partition p answers only lane p, so ``probe_lane`` carries p and
``result_lane`` reads p once a result has left. The top reads ``result_lane`` only with 6 or
7 partitions.

After a core reset the set is empty, the probe FIFO is empty, ``status_idle`` is 1 and the
other outputs are 0. Results leave in probe order, and the top takes each result when it
arrives. ``status_bist_done`` is cleared by ``bist_start`` and by reset. A memory test leaves
the set empty, with ``status_key_count`` and ``status_overflow`` at 0.
