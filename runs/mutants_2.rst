=====================================================
function-2: the partition's own bench and its mutants
=====================================================

The partition level now has a bench at the partition's own ports, module ``rtf_partition_tb``,
in place of the top's bench seen through ``g_partition[0]``. It plays the top's part of the
rules in *Barmouth-RTF ports and registers*, section Partition ports: it holds 8 credits, sends
a build, a probe or a memory test start only to an idle partition, and sends nothing until 2
cycles after the reset pin has risen. It keeps its own copy of the set and checks each result
(match, lane, and a latency of exactly 14 cycles), each credit pulse, the status outputs of a
settled partition, the reset values while the reset acts, and the memory test's length, flags,
bank and address.

========================================================  ===================================================
run                                                       what it covers
========================================================  ===================================================
``+test=workload``                                        1,024-key build, 2,000 uniform probes, power virus
``+test=builds``                                          1 to 700 keys, duplicates, one key 1,024 times,
                                                          overflow up to 2,048 keys, runs with gaps
``+test=fences``                                          every fence, every key and its neighbours after
                                                          ascending and descending builds, extremes, lanes
``+test=credits``                                         credits held back 0 to 13 cycles, rates 8 / L
``+test=resets``                                          reset while loading, merging, padding, copying,
                                                          probing, testing and idle, each followed by an
                                                          access in the first cycle allowed
``+test=bist``                                            memory test idle, over a set, over an overflow,
                                                          twice, then a build
``+test=bist`` with four fault sets                       one bank, ``+mode=bist``, two banks failing at one
                                                          address before a third, and three banks failing
                                                          at one address
========================================================  ===================================================

The workload's virus phase sends a probe in every cycle on lane 0, as partition 0 of the top
gets them, alternating 0 and the largest key over a set of 1,024 keys that holds the largest
key. The window runs from the first virus result to the last virus probe, as the top's window
runs from the first virus mask to the last virus beat. The bank model now gives a partition
simulated without the top the faults listed for partition 0.

Results
=======

Run function-2 is ``signoff run signoff/rtf_partition.toml --only
lock,design,bench,mutants,coverage -j 4`` on the frozen RTL, and run power-2 is ``--only power``
on the layout of run partition-3. Before is the lead's last whole run of the partition, which
tested it through the top's bench::

    PASS  bench        13 of 13 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 48 s
    PASS  mutants      2 of 2 items passed, 116 s
          note: survivor 109 (control): rtl/rtf_merge_engine.sv:123: the case match for
          'if (load_done) begin' stuck at 1, in the logic of u_merge_engine.total

=============================  ===========================  ==============================
figure                         top's bench, whole run       own bench, function-2
=============================  ===========================  ==============================
mutants, all                   28 of 30                     30 of 30
mutants, control               18 of 20                     19 of 20
lines                          96.388%                      96.388%
branches                       92.021%                      92.021%
build cycles                   8,534 (top's pins)           8,524 (partition's pins)
probe latency                  21 (top's pins)              14 (partition's pins)
probe rate                     1.000                        1.000
virus window                   9,658.5 to 10,172.4 ns       9,625.6 to 10,145.7 ns
power                          41.53 mW                     41.69 mW (run power-2)
simulation, all runs           3.2 s                        0.65 s
=============================  ===========================  ==============================

The window holds 585 cycles against the top's 578, and the power moves by 0.4%. The lines and
branches left uncovered are the same 16 lines and 15 branches as before: every one lies on a
stall path (``hold``, ``hold_ahead``, the probe FIFO's spare entries) or on the merge engine's
``default`` phase, which the search layout and the phase encoding never reach. The bench
figures were written to the record with ``--only lock,design,bench --record``.

The ten runs also pass in the four-state simulator, with the same figures. The top's bench still
passes its eleven runs with the changed bank model, with build 8,534 cycles, latency 21 and the
same virus window (``signoff run signoff/rtf_top.toml --only lock,design,bench``).

Mutants
=======

==========  =============================  =====================================================
mutant      run that catches it            how
==========  =============================  =====================================================
part. 5     every run with a result        result lane 4 for a probe on lane 0
part. 31    as 5                           result lane 1 for a probe on lane 0
part. 91    every run                      ``status_bist_done`` high while the reset acts
part. 0     ``+bank_fault=0,6,77,13:...``  bank 3 recorded for the tie of banks 6 and 1
part. 109   none                           see below
==========  =============================  =====================================================

Run function-2 names one catching run for each mutant, and for 5, 31 and 91 it names the fault
run ``+bank_fault=0,6,77,13:0,1,77,13:0,3,200,40``. Outside sign-off, each of them also failed
the workload run.

Survivor 109 is not what mutants-1 says. In the mutated netlist the stuck term is the match of
the ``PHASE_IDLE`` case item, so ``total`` is reloaded at every ``load_done``, in every phase,
and not only while idle. It shows only when the last run of a build reaches a partition that is
still merging. In a trial outside sign-off, with the bench changed to send a second build of
three runs one or two cycles after the last run of a one-run build, the unchanged partition
ended with 4 keys and the mutant with 8, and the build had 12. Sent later, both ended with 4.
The port rules forbid that stimulus, except that ``status_idle`` still reads 1 at the pins in
the cycle after a first run is taken, so a second build could start there by the rule's words.
The top waits to see every partition busy first, and the rules now say so. No run within the
rules can catch 109, and it is proved unobservable under them (see Proofs).

The surviving top mutants were read against the top's bench again. None of them can be caught
by a new run of that bench, so none was added. Survivor 4 is now proved unobservable, and 10, 12
and 90 stay open:

======  ============================================  =================================================
mutant  mutation                                      why no run at the top's ports sees it
======  ============================================  =================================================
4       stream b ``queue_count`` of partition 6       The reset lasts at least 8 cycles at the partition,
        loses its reset                               and stream a is exhausted in reset, so stream b
                                                      pops one entry a cycle and is empty when it ends.
10      partition 5's ``relay_bist_done`` stuck at 1  It is read only in the AND of all partitions'
                                                      done flags, and all partitions start and end the
                                                      test in the same cycle.
12      fence 17 of partition 4 loads on the falling  The fence takes the same value half a cycle early.
        edge                                          Only a probe in the index in the cycle of that
                                                      write could see it, and the top sends no probe
                                                      during a build.
90      stream b ``queue_last[2]`` of partition 4     Stream b holds 4 entries only in the last run of a
        keeps its value on a pop                      pass. The flag it loses there is that run's last,
                                                      which ``exhausted`` replaces in the same cycle.
======  ============================================  =================================================

For 90, the partition bench was run outside sign-off on a copy of the RTL with this change in
stream b: all ten runs passed. Instrumented, stream b popped with 4 entries 11 times in the
builds run and 7 times in the fences run, each time in the last run of a pass. The arguments for
10 and 12 are reasoning, with no proof.

Proofs
======

Survivors 109 and 4 lie in the merge engine, and each is proved unobservable by k-induction on a
miter. ``scripts/prove_mutants.py`` writes a copy of the engine with the mutation applied to the
RTL text and runs SymbiYosys on the miter, in which the partition's input registers and control
drive the original engine and the copy with the same inputs. The bank read data and the memory
test's busy and finish flags are free inputs. That allows more than the partition does, so a
proof on the miter holds for the partition. The miter starts from zeros in reset, takes the
top's side of the rules in section Partition ports as assumptions, and asserts that every
engine output agrees. Write data is compared only where a bank writes, and the fence key only
with ``fence_write``, because neither is taken otherwise. Assertions that both engines hold the
same state, and for 109 that the original engine leaves idle only while the partition counts as
building, let the induction close.

Each proof comes with a cover showing that the assumptions still reach a merge with both streams
queued, and with a bounded check of depth 24 that drops the rule the proof rests on and must
fail. The script ran all six tasks in 47 s with Yosys 0.69, SymbiYosys 0.68 and Yices 2.7.0:

=========  =================================  ==============================  ==========================
mutant     assumptions                        proof and cover                 without the rule
=========  =================================  ==============================  ==========================
part. 109  port rules, the partition counted  k-induction, depth 12, passed   ``chip_enable`` and
           busy until ``status_idle`` is      in 14 s, cover reached at       ``address`` differ at
           seen low                           step 10                         step 10
top 4      port rules, every reset held 8     k-induction, depth 12, passed   ``chip_enable`` and
           cycles as the top's reset          in 21 s, cover reached at       ``write_enable`` differ
           pipeline does                      step 17                         at step 12 after a
                                                                              1-cycle reset
=========  =================================  ==============================  ==========================

Survivor 90 has no proof. On the same miter, a cover reaches a pop from a full stream b whose last
two flags differ at step 26, which is where the copy keeps a stale flag. Whether the flag is
always that of the pass's final key depends on the ranks queued in both streams, and no invariant
for that was written. The property checker (``abc pdr``) ran 20 minutes on the miter without a
result, and a bounded check (``abc bmc3``) reached depth 20 in 10 minutes, short of step 26, so
neither counts. Survivors 10 and 12 sit in the top's status relay and in a fence's clock gate,
where a miter would need most of the top or the whole partition with its probe pipeline, and no
proof was tried.

Checks seen to fail
===================

The bench was run against the sign-off's mutated netlist of the partition with each mutant on.
All 30 mutants of the first draw and 19 of the second failed at least one run, as run
function-2 reports. The workload run also failed with a stuck bank bit planted
(``+bank_fault=0,1,3,5``)::

    BENCH FAIL workload at cycle 9064 (8057.5 ns): key 7dcba9f1f423850e lane 0: result match 0
    lane 0, expected match 1

Lane fields
===========

With 8 partitions the top drives ``probe_lane`` of partition p with the constant p, and the mask
collector does not read ``result_lane``. The partition's ``result_lane`` therefore reads p from
its first result on, and 0 after a reset before it. The partition still carries the lane through
its FIFO, index, stages and result register, about 63 flops. A sentence for the specification:
"With 8 partitions, partition p answers only lane p, so ``probe_lane`` carries p and
``result_lane`` reads p once a result has left, and the top reads ``result_lane`` only with 6 or
7 partitions."

Open
====

* Top survivors 10, 12 and 90, as above. Survivors 109 and 4 are proved unobservable.
* Run gatesim-2 (``--only gatesim``) passed all 20 items: the ten runs on the synthesised and on
  the final netlist, from three random starts and from all ones. The partition's whole run on
  the new bench, which the top's levels check needs, is still to be made.
