==========================================================
BIST_RESULT read beside a memory test start, 1.2 and 1.3
==========================================================

Release 1.3 gates BIST_RESULT with bist_done in the core's control, so that a read of BIST_RESULT
sees an accepted start at the same point as a read of STATUS. The ECO's bench adds one run to the
top's bench to hold the RTL to that rule::

    +test=bist_result +bank_fault=4,3,150,9

The bank fault holds bit 9 of address 150 of bank 3 in partition 4 at 1, so every memory test
fails with BIST_RESULT 0x00960310 and the previous test's word is never 0. The run ends one test,
then starts six more. Each start is written without delay, with one BIST_RESULT read beside it
whose address transfer comes 0 to 5 ``clk_cfg`` cycles after the edge at which the write takes
effect, ``rready`` held high. A read 2 or more cycles after that edge must return 0, because
STATUS shows bist_done cleared from there on (*Barmouth-RTF ports and registers*, section
Registers). A read at 0 must return the previous word, and a read at 1 may return either. Each
test's word is checked once bist_done is set. The run also writes a start while a test runs and
one during probes after a finished test, both dropped, and resets the core while a test runs.

Release 1.2's RTL
=================

``make eco-bench-stale`` runs the patched bench's new run in the simulator (seed 1) on the unpatched
``rtl/`` and passes only when every failure that the run reports is the stale word. It failed at
offsets 2, 3 and 4::

    BENCH FAIL bist_result at cycle 16149 (14356.5 ns): bist_result offset 2: BIST_RESULT reads
    00960310 2 clk_cfg cycles after an accepted start, where bist_done reads 0
    BENCH FAIL bist_result at cycle 21535 (19144.6 ns): bist_result offset 3: ...
    BENCH FAIL bist_result at cycle 26737 (23769.2 ns): bist_result offset 4: ...
    BENCH FAIL bist_result: 3 errors

Built in Verilator as sign-off builds the bench, the same run stopped at the first of these
(offset 2, cycle 16169), and with ``+verilator+error+limit+10`` it reported the same three
offsets. The same target run by hand on the patched RTL failed, as it must, because the
simulation passed.

The STATUS column below comes from a trial copy of the bench that read STATUS in place of
BIST_RESULT on the 1.2 RTL (the simulator, seed 1). That copy is not kept. It confirms that bist_done
clears at offset 2, as the ports and registers document states.

======  ===================  ================  ================
offset  STATUS, 1.2          BIST_RESULT, 1.2  BIST_RESULT, 1.3
======  ===================  ================  ================
0       0x30, done and fail  00960310          00960310
1       0x30, done and fail  00960310          00960310
2       0x0B, test running   00960310, fails   00000000
3       0x0B, test running   00960310, fails   00000000
4       0x0B, test running   00960310, fails   00000000
5       0x0B, test running   00000000          00000000
======  ===================  ================  ================

The ports and registers document had said that a read four or more cycles after the write edge
sees BIST_RESULT cleared. The run shows the previous word at four, so the document now gives 2
to 4 cycles for release 1.2.

Sign-off of the ECO
===================

``make function-top-eco`` ran ``signoff/rtf_top_eco.toml`` with ``--only
lock,design,bench,mutants,coverage`` and passed all five checks. Release 1.2's figures come from
``make function-top`` on ``signoff/rtf_top.toml``, run the same day with its own output folder.

=========================  ====================  ====================
figure                     1.2, rtf_top          1.3, rtf_top_eco
=========================  ====================  ====================
bench runs passed          11 of 11              12 of 12
probe rate                 1.000                 1.000
build to searchable        8,534 cycles          8,534 cycles
probe latency              21 cycles             21 cycles
mutants, all               27 of 30 (90%)        27 of 30 (90%)
mutants, control           18 of 20 (90%)        18 of 20 (90%)
survivors                  4, 10, 12, 90, 101    4, 10, 12, 90, 101
coverage, lines            97.34% (877 of 901)   97.36% (884 of 908)
coverage, branches         94.58% (349 of 369)   94.61% (351 of 371)
=========================  ====================  ====================

The check ran twice with the same figures, the second time after one comment line was added to
the bench's patch. The new run took 0.6 and 1.0 s of processor time, and the twelve runs 3.0 and
3.9 s together. ``make function-top-eco`` took 728 and 755 s with four threads, against 807 s
for ``make function-top``, most of it in the mutant check. Both arms of the gate are covered.
The mutant draw put no mutant in the gate, so four were made by hand in a copy of the patched
RTL and run in the simulator against all twelve runs. Each was caught:

==========================  =============================================================
gate mutant                 caught by
==========================  =============================================================
bist_done_flag stuck at 1   ``bist_result`` alone, at offset 2 (the 1.2 behaviour)
bist_done_flag stuck at 0   the four runs with a bank fault, on the finished word
bist_done_flag inverted     the four runs with a bank fault, on the finished word
bit 0 of the 0 word at 1    ``registers`` and every ``bist`` run, on a read while running
==========================  =============================================================

Not checked here: the new run on the synthesized or routed netlist of the ECO (gatesim was not
run), and the ECO's layout.
