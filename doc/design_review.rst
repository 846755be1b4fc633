==========================
Barmouth-RTF design review
==========================

This table records the faults found by reading the requirements and the specification, first
as written (R1 to R15) and again after those fixes (R16 to R19), each with its fix. R20 comes
from a reading of the change after the RTL freeze that samples each command toggle in the core
domain. It worked 331 reset and command cases through the register block, the reset pipeline,
the core control and the old and new receivers side by side, and found the new receiver equal
to the old one a core cycle later. R21 to R25, R26 to R30 and R31 to R36 come from readings of
the plans of releases 1.1, 1.2 and 1.3, R37 to R42 from the plan of release 1.4, R43 to R47
from the plan of release 1.5 and R48 to R52 from the plan of release 2.0, each before its work
was started. R53 to R55 come from a reading of release 2.0's RTL, constraints and own checks
after its layouts were built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A build of 1,024 keys followed by a build of 12 leaves the first build's keys in 31
       fences and 1,012 slots. A probe of an old key passes, and a probe of a new key can fail.
     - serious
     - The final pass writes up to rank 1,023, repeating the largest key past the last distinct
       one, and all 32 fences are loaded on each build. The slowest build takes 9,631 cycles.
     - bench run ``+test=rebuild``
   * - R2
     - A probe equal to the lowest key or to a fence key (offset 0 of a segment) is read by no
       stage. These 32 of 1,024 members get mask 0.
     - serious
     - 32 fence registers (2,048 flops) hold rank 0 and the 31 fences. The index registers
       key == fence and ORs it into the result.
     - bench run ``+test=fences``
   * - R3
     - With 7 partitions, key 7 of each beat has no partition. The collector waits for it and
       the probe port stops.
     - serious
     - Keys are dealt round-robin with a lane number when P is below 8, and the collector
       rebuilds each mask in order. P is now fixed at 8 (R19).
     - bench run ``+test=workload`` at 6 and 7 partitions, outside sign-off
   * - R4
     - An IR split of 1.6% for the top and 0.8% for the partition. Each VDD bump feeds about
       5,000 um2 at about 2 W/mm2, twice the current of a measured ASAP7 case whose top grid
       alone dropped 1.3 to 2.7%.
     - serious
     - The split is 1.9% for the top and 0.5% for the partition at virus power. M8 and M9 carry
       wide straps, and the M7 pitch comes from a drop run of the top at floorplan, fed at
       pad-sized groups of points.
     - signoff ir at both levels, and the floorplan drop run in runs/
   * - R5
     - A cfg reset alone after a memory test clears the command toggle on the cfg side, and the
       core sees a change and starts a test that empties the live set. A core reset alone gives
       a false start or done the same way, and a start written during a core reset is lost with
       OKAY.
     - serious
     - While either domain is in reset, the receiver of each toggle loads the sender's value.
       Core-side registers answer SLVERR during a core reset, which also clears the busy flag.
     - bench run ``+test=resets``, each reset alone in mid-traffic and an access in the first
       cycle after it
   * - R6
     - A power virus from uniform random keys toggles key bits at about 0.5 and fence compares
       at about 0.34. The logic load of the IR run is then about half the required one.
     - moderate
     - The virus is a phase of the workload run in which each lane alternates 0 and all ones.
       The power window is that phase, and the bank clocks run throughout (3.03 mW a bank).
     - bench run ``+test=workload`` (virus phase), then signoff power and ir on its window
   * - R7
     - Choosing P from synthesized cells alone misses the hold buffers on 592 bank inputs and
       the scan hold repair, about 4,000 cells a partition.
     - moderate
     - None needed since R19 fixes P at 8. The growth from synthesis to placement is still
       recorded to confirm the 205,000 estimate.
     - the cell counts at synthesis and placement in runs/
   * - R8
     - A memory test start written during a build waits for idle and then empties the new set.
       Under sustained probing it never runs.
     - moderate
     - A start is accepted only if the core is idle in that cycle, and is otherwise dropped
       with the rejected flag set.
     - bench run ``+test=bist``, starts during a build, during probes and when idle
   * - R9
     - Case analysis on the bank-source select in ``func`` and ``bist`` leaves the select, which
       switches at speed, timed in no mode.
     - moderate
     - The select is not held. ``bist`` is ``test_mode`` 1 with ``scan_en`` 0 at the ports,
       and ``func`` times both sources.
     - signoff timing in ``func`` and ``bist``
   * - R10
     - ``clk_cfg`` comes from a divider outside the block with a phase error (80 ps in the
       example) that timing analysis does not see. A core-to-cfg hold path passes in analysis
       and fails in silicon.
     - moderate
     - The interface states an 80 ps phase window between the clock ports, and the SDC adds it
       as uncertainty between the clocks in every mode.
     - signoff timing in every mode
   * - R11
     - Event counters on ``clk_cfg`` fed by pulses or toggles count half or none of events
       that come every core cycle.
     - moderate
     - The counters count on ``clk_core`` and are read over the timed path.
     - bench run ``+test=registers``, counters against the bench's own counts
   * - R12
     - Dropping ``s_probe_tready`` while ``s_build_tvalid`` is high makes a port-to-port path
       with 888.9 - 320 - 320 - 25 = 224 ps.
     - moderate
     - Each north output comes from a flop, and both TREADY outputs are registered behind skid
       buffers.
     - signoff timing (port budgets) and the port check of the placed design
   * - R13
     - The fence flop count of 1,984 leaves out rank 0, and the top has nearer 6,000 flops
       than 4,500.
     - minor
     - The sizes give 2,048 fence flops and about 6,000 top flops in 16 top chains.
     - the synthesis report of each level
   * - R14
     - Stream valids stay high through the reset pipeline after the pin is asserted, and a pulse
       shorter than the pipeline leaves partitions out of step.
     - minor
     - Valids drop in the cycle after the pin is sampled low, and the reset is held for at least
       8 cycles.
     - bench run ``+test=resets`` with a one-cycle core reset
   * - R15
     - The depth of the tag FIFO and the mask collector is not given, against a loop of about 24
       cycles.
     - minor
     - Both hold 32 beats.
     - bench runs ``+test=workload`` (sustained rate) and ``+test=backpressure``
   * - R16
     - A probe beat and the first build beat accepted in the same cycle meet in the banks, where
       the probe reads words that the build is overwriting.
     - serious
     - The two slave readies are not high together and a build has priority. Probes accepted
       before the first build beat are answered from the old set and leave the partitions
       before that beat is accepted.
     - bench run ``+test=collide``
   * - R17
     - A build queued behind waiting probes replaces the set before those probes are answered,
       and they are answered from the wrong set.
     - serious
     - The interface has a rule for the master. The next build's ``s_build_tvalid`` may rise
       only after the current bounds are taken and the last probe beat for the current set is
       accepted.
     - bench run ``+test=collide``, with the rule asserted on the bench's stimulus
   * - R18
     - The partition's drop run is fed at its M6 straps, and the top's run stops at M7. The drop
       along M6 between the M7 crossings falls in neither budget.
     - serious
     - The partition's drop run is fed only at the M7-to-M6 crossings of the top's strap
       pattern. The M6 drop then counts in the partition's 0.5%.
     - signoff ir of the partition fed at the crossings, 0.349% in run partition-3
   * - R19
     - The partition-count rule can choose 7 or 6. The floorplan is drawn for four columns of
       two and the latency budget for eight lanes, and neither supports those counts.
     - moderate
     - P is fixed at 8. The RTL still deals keys correctly for 6 and 7, which need a new
       floorplan and are not implemented.
     - bench run ``+test=workload`` at 8 in sign-off, and at 6 and 7 outside it
   * - N1
     - The 1,024-key limit counts keys before duplicates are removed. A build of more than
       1,024 keys with fewer distinct ones sets overflow.
     - none
     - Half A holds the raw keys during the load. The specification states the limit this way.
     - bench run ``+test=rebuild`` (overflow build)
   * - N2
     - The bank Liberty is typical only (218 ps clock-to-output, 50 ps setup and hold). Slow
       and fast corner figures through a bank use typical data.
     - none
     - The kit has no other bank Liberty. Every figure that rests on it is marked as an
       estimate.
     - signoff timing, figures through a bank reported as estimates
   * - R20
     - A read of BIST_RESULT up to three ``clk_cfg`` cycles after a memory test start returns
       the previous test's result, while STATUS already shows the test busy. The register
       returns over the spine from the partitions and is not cleared at acceptance.
     - minor
     - Release 1.3 gates the word with the done flag by an ECO on the routed top, so that
       BIST_RESULT reads 0 whenever STATUS.bist_done reads 0. Release 1.2's RTL is unchanged.
     - bench run ``+test=bist_result`` of the ECO's bench, which fails on release 1.2's RTL
       (``make eco-bench-stale``) and passes on the ECO's
   * - R21
     - A hold cell taken back on the flow's extraction can leave the north inputs about 2 ps
       clear on sign-off's parasitics, which read them about 5 ps worse (run top-8).
     - moderate
     - The hold ECO keeps a 12 ps margin on the flow's extraction at the top and 10 ps in the
       partition, and flat timing now runs on sign-off's extraction as a target of its own.
     - ``make flat-timing-signoff`` in ``make signoff``; signoff timing of both levels
   * - R22
     - Moving ``clk_core`` away from ``clk_cfg`` would break the phase window that integration
       holds at the adjacent west pins, and moving both would take the AXI4-Lite clock off the
       west edge.
     - moderate
     - The clock pins stay where release 1.0 put them, and this release sets no latency target.
     - clock arrival at the pins in the integration notes, compared with release 1.0
   * - R23
     - The block's virus power is dominated by the partitions' own runs, so a target on the
       whole figure would be met by doing nothing at the top.
     - minor
     - The top's own share (the block's figure less eight partitions) is reported before and
       after, with the top's cell area.
     - signoff power of both levels, in the release's record
   * - R24
     - The top's worst VSS drop lies at a partition's feed and follows the partition's current,
       so savings at the top cannot widen that margin.
     - minor
     - No grid change in this release; the grid job is left for a later one.
     - signoff ir of the top
   * - R25
     - The release run fails ``record`` unless the final figures are recorded first, and
       ``make handoff`` would name release 1.0's runs.
     - moderate
     - The final runs of both levels are recorded with ``--record`` and committed before the
       release run, ``make signoff RELEASE=--release`` passes the release bars, and the hand-off
       names default to this release's runs.
     - the release run from a clean checkout
   * - R26
     - If sign-off feeds a hardened copy at the centre of each supply pin, the copy's current runs
       2.5 and 7.5 um along its M6 pins to the nearest M7 straps, which is partition metal that the
       partition's own run already counts from the crossings. Straps moved toward the copies'
       middles would then gain in the check and nothing in silicon.
     - serious
     - The feed was measured from sign-off's own current files (it is at the pin centres, and the
       M6 leg is 6.1 mV of the 13.0 mV at copy 5), the leg is given apart in every comparison, no
       strap or cut was moved toward a pin centre, and the integration notes state the double count.
     - ``make drop-breakdown`` and the hot-spot record of the partition feeds
   * - R27
     - Copies that draw the same current through the same feeds read different drops, and the worse
       rail of each south copy is the one with a single bump in the column through its middle, so
       part of the drop lies on the bump side, which the fixed bump plan sets.
     - serious
     - Copies and rails are compared by the breakdown, and the M8 and M9 straps and their cuts are
       among the candidates. The change taken widens the bump straps, which cut the M9 share at the
       worst copy from 4.9 to 4.0 mV with the bump plan unchanged.
     - ``make drop-breakdown`` before and after, in the hot-spot record
   * - R28
     - The partition's drop run is fed at the crossings of the top's M7 straps over it, so a change
       to those straps changes the partition's signed-off drop, which would show first in the
       release run.
     - serious
     - Each candidate that changed the M7 straps wrote the partition's feeds again and ran the
       partition's drop check with its own output folder. The change taken leaves M7 as it was,
       so the partition's feeds and drop are those of run partition-5.
     - partition drop run of trial G2; both levels' release runs
   * - R29
     - Making one level lossless at a time counts the spreading twice, so the shares add to more
       than the total and rank the fixes wrongly.
     - serious
     - The levels are made nearly lossless one after another from the bumps down, so that the
       shares add to sign-off's figure.
     - ``make drop-breakdown``
   * - R30
     - 1.71% at the virus power is 2.1375% at 1.25 times, not 2.14%, so the two forms of the target
       disagree near 1.711%.
     - minor
     - The target is held at the virus power only.
     - the targets check
   * - R31
     - The stale word is seen only by a read whose address transfer comes a few ``clk_core``
       cycles after the start write, and the port takes one read address every 3 ``clk_cfg``
       cycles, so a read placed at random passes on release 1.2.
     - moderate
     - The new bench run steps one read's address transfer from 0 to 5 ``clk_cfg`` cycles after
       the start write, with delays off and ``rready`` held high.
     - bench run ``+test=bist_result``, seen to fail on release 1.2
   * - R32
     - The own checks and the top's synthesis default to release 1.2's files, so a check can pass
       on the old layout.
     - serious
     - Every own check takes the ECO's netlist, DEF, parasitics, sign-off folder and RTL by
       variable and prints a hash of each file it read. The patched RTL is synthesized in a
       folder of its own.
     - the targets check's fault run on release 1.2's DEF, ``make eco-equivalence-fault``
   * - R33
     - A configuration might need locked limits of its own name.
     - none
     - Not a fault: the ECO's configuration includes the top's locked limits and passes the
       lock check.
     - ``signoff run signoff/rtf_top_eco.toml --only lock``
   * - R34
     - CI on the patched copy without mutants and coverage lets a weakened run land.
     - moderate
     - CI runs the ECO configuration's lock, design, bench, mutants and coverage.
     - ``make function-top-eco`` in ``make test``
   * - R35
     - Copying the read-data registers' fan-in cones and sweeping the dead gates removes start
       cells and the crossing's hold pads.
     - serious
     - The ECO adds cells from a written list and removes only the filler and decap cells in
       the sites that they take.
     - sign-off's frozen check (no cell moved), ``eco/cells.csv``
   * - R36
     - An incremental route moves clock trunks and neighbouring wires.
     - serious
     - The touched nets are routed in a scratch session that holds every other wire as special
       wiring, and their wiring is spliced into the ECO's DEF. The splice compares every other
       net with the start.
     - the splice's comparison, the targets check (skew and spread within 0.5 ps)
   * - R37
     - Spare scan flops fail the own checks that count every scan flop (chain coverage after
       placement, the targets check, scan shift). The stitcher takes every scan flop, and its
       clock tracer stops at a tie cell. Clusters made before global placement are removed by
       the dead-logic and buffer removal.
     - serious
     - The clusters are created after global placement and scan stitching, ahead of the design
       repair. The floorplan, scan shift, targets and hold-cell checks leave ``spare_``
       instances out and fail on a spare flop in a chain.
     - ``make floorplan-check-spare-fault``, ``make scan-shift-spare-fault``
   * - R38
     - The merged bench differs from the locked one, the ``bist_result`` run lives only in the
       ECO's design file, and the stale-word fault run simulates ``rtl/``, which now holds the
       fix.
     - serious
     - The patches are applied to ``rtl/``, ``model/`` and ``tb/``, the run is in the top's
       design file, the ECO's configuration is retired, and the fault run takes the RTL patch
       back in a copy. The README names each release's bench by its SHA-256.
     - ``signoff lock``, ``make bench-stale-fault``
   * - R39
     - A dont_touch spare flop stops the tree builder, and a tied clock makes a later use of a
       spare flop a clock-net change next to the top's +5.2 ps hold at FF.
     - serious
     - Spare flops are free of dont_touch and sinks of the tree builder on the ungated tree of
       the nearest working flop's clock, at both levels. Spare gates and tie nets are
       dont_touch. A metal-only use keeps the flop's clock.
     - the targets check's spare list (no spare moved or resized), run top-30
   * - R40
     - A cluster of two NAND, two NOR and two inverters makes about two AND functions, where
       release 1.3's change needed 19 AND gates at read data registers along the west margin.
     - moderate
     - Each cluster has two AND2 and two OR2 besides, and the read data registers take a finer
       pitch. The specification works release 1.3's change through the clusters of run top-30.
     - *Barmouth-RTF specification*, section Spare cells
   * - R41
     - The top's drop (1.691% against 1.71%) follows the partitions' current, and spare flops
       on clock leaves add clock power.
     - moderate
     - The specification gives the spares' power at each level (54.5 uW a partition, 100.7 uW at
       the top, at the typical corner), and the drop target stands.
     - sign-off's ``ir`` check, the targets check
   * - R42
     - Delay cells among spares would count as hold cells. A layout without spares can no
       longer be built for a fault run. The placed netlist's equivalence proof with spares is
       untried. The clock latency table follows top-21's tree.
     - minor
     - The spares hold no delay cell. The fault runs take the spares out of a copy of the
       final DEF. CI's proof reads the placed netlist, which holds the spares. Sign-off's
       ``design``, ``equiv`` and ``rtl`` were run alone on the partition's first layout with
       spares (run partition-6) and on the top's sixth (run top-27), and passed. The latency
       table is restated from run top-30.
     - ``make partition-equivalence``, the ``--only design,equiv,rtl`` runs of partition-6 and
       top-27
   * - R43
     - A read term of the STATUS decode AND bit 8 at the D pin of ``s_axil_rdata[8]`` changes a
       read held with ``s_axil_rready`` low while ``s_axil_rvalid`` is high, and a read loaded in
       the core reset window answers SLVERR with bit 8 at 1, because the sticky bit clears two
       cycles after the reset pin.
     - serious
     - The term is the load enable AND the STATUS select AND core availability AND bit 8, ORed
       in after the load-enable mux and its hold pad. Core availability crosses from
       ``clk_core`` through four spare buffers for hold at FF.
     - the patched bench's held read and reset-window reads; ``equiv`` and ``rtl`` of the ECO's
       sign-off, run eco-6
   * - R44
     - The interface says that overflow and key_count clear at the next build's first beat and
       that a CONTROL write's outcome shows from the second ``clk_cfg`` cycle, while the RTL
       clears them 9 and 8 ``clk_core`` cycles later, so placed reads would fail on the ECO as on
       release 1.4.
     - serious
     - The latencies were measured in simulation, the interface gives them, and the patched
       bench's reference follows them. The RTL does not change.
     - the patched bench's STATUS reads placed across a start and a first beat
   * - R45
     - A sticky register set from overflow loads one cycle after overflow rises, and one set
       from the level reloads after a clear while overflow is 1.
     - moderate
     - Bit 8 reads overflow OR the sticky bit, so a clear shows only once overflow reads 0, and
       the clear is tested after the next build's first beat.
     - the patched bench's reads at the rise and after the clear
   * - R46
     - Mutants and coverage on both the base and the ECO's top would bring back release 1.3's
       23.1-minute CI.
     - moderate
     - CI runs lock, design and bench on the base top and adds mutants and coverage on the
       ECO's configuration alone.
     - CI's measured time
   * - R47
     - Release 1.4's reconnection takes only a spare buffer that splits a net of four loads or
       more, so it refuses a flop, gates, single-pin moves and a long link.
     - minor
     - A pin-level list of any spare cell, each row checked by kind and pin, one driver a net,
       every segment within reach or listed as a long link with its length.
     - ``make eco-reconnect-fault`` (FLW-1106, FLW-1103, FLW-1121 and FLW-1124)
   * - R48
     - A drop split of 0.45% and 1.95% leaves the top 3.7% of growth in virus power over
       release 1.5's figure scaled to 1.25 GHz (1.881%) and the partition 25.7%, so a closure
       that adds 4% of power fails the top's limit while the sum meets 2.4%.
     - serious
     - The 1.25 GHz limits split 2.4% as 0.4% and 2.0% (11.7% and 6.3% of growth), and the
       drop runs at both grades.
     - the drop checks of the four sign-off runs and ``make ir-map``
   * - R49
     - The ECO method's fault runs take release 1.5's list, whose names are top-30's, and its
       timing fault edits a period line that the period variable removes, so ``make signoff``
       fails on a new layout.
     - serious
     - Each level's one-spare trial list is written from its final layout by
       ``eco/trial_list.py``, the faults run on it, and the timing fault sets
       ``CORE_PERIOD_PS`` to 700.
     - ``make eco-reconnect-fault eco-timing-fault``
   * - R50
     - A spare latency cycle at the north inputs or the spine makes the 8-credit loop 9 cycles.
       The bench passes at 8/9, and the virus phase idles every partition one cycle in nine, so
       about 2 mW a copy goes unmeasured.
     - serious
     - No latency cycle was added. A watch on every partition's probe input counts the idle
       cycles in the virus window, and the targets check reads it. The check's fault run needed
       two added cycles, not one, to idle the partitions, so the loop as built is one cycle
       shorter than the plan's count.
     - ``make virus-phase virus-phase-fault`` and the targets check
   * - R51
     - The top's power check takes the partition copies' power from a partition run, and the
       1.125 GHz run would do, so the top's drop at 1.25 GHz would read about 1.70% where it is
       about 1.88%.
     - moderate
     - Each top configuration names its own grade's partition report, and the targets check
       fails when the partition power that a top run counted differs from that grade's run.
     - the targets check and its grade mix-up fault run
   * - R52
     - A layout from the sources lacks release 1.5's ten spare delays, so the flow's 12 ps hold
       margin gives the north inputs about +3.5 ps at FF in sign-off again.
     - moderate
     - The hold ECO keeps 15 ps behind the north inputs.
     - the hold at FF of runs top-41's sign-off and flat timing on sign-off's extraction
   * - R53
     - A master that shares ``rst_cfg_n`` drops AWVALID and WVALID as the pin falls, one cycle
       after it presented a CONTROL write with BIST_START. The block raises its readies at that
       edge, so nothing is transferred, but the command toggles and SCRATCH act on the ready
       pulse alone and change one edge before the registered reset clears them. The memory test
       runs and empties the set.
     - serious
     - The toggles and SCRATCH act on the ready pulse with both valids high. The write response
       is cleared by the pin at that edge and needs no change.
     - bench run ``+test=resets`` and ``make bench-withdrawn-write-fault``
   * - R54
     - Both levels' constraints hold ``test_mode`` and ``scan_en`` by case analysis in every
       sign-off mode, so the scan enable tree into every SE pin, the clock gates' test enables
       and the bank-source select are timed only by the flow, on estimated wiring, and the
       hand-off constraints carry nothing for them.
     - moderate
     - ``shift`` leaves both pins free at 100 MHz with their input budget, and the integration
       notes give the tester's rule for changing them.
     - shift timing of the four sign-off runs, flat timing in shift
   * - R55
     - The targets check leaves open any failing item that a pending row names, whatever its
       figure, so the top's hold cells grew from the row's 3,071 to 3,233 with nothing failing.
     - moderate
     - A pending row starts with the figure of its miss, and the check fails an item whose
       count is worse than that figure.
     - the targets check and its pending row fault run
