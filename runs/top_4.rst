=====================================
top-4 and top-5: first whole sign-off
=====================================

Run top-4 rebuilt ``rtf_top`` with the ``clk_cfg`` delay chain stopped 30 ps short of the
``clk_core`` latency, and was the first top layout to get a whole sign-off run. Run top-5 took
the fixes that run called for, added the hold ECO on the routed database, and got the second
whole run. Both read the partition of run partition-3 through its views.

Cause
=====

The whole run on top-4 failed four checks::

    FAIL  slack        hold/func/FF: -0.002595 ns, u_probe_ingress.main_keys[34]$_DFF_P_/QN to
                       u_spine.g_partition[0].stage_key[22]$_DFF_P_/SI; 3 of 15794 endpoints miss
    FAIL  crossings    unlisted/func: 128 crossings with no [[crossing]] entry: scan_in[127]
                       (asynchronous) to g_partition[7].u_partition.scan_in[15] (clk_core)
    FAIL  constrained  crossings/func: clk_core to clk_cfg: no bound on the paths to
                       u_axil_registers.write_address[1]$_DFFE_PP_/SI
    FAIL  levels       rtf_partition: no run of its own has judged this GDS

The hold misses were scan paths between neighbours on a chain, left after the router's
extraction. The partition scan inputs count as asynchronous outside shift, because their setup
is cut at speed, and the crossing check does not see through the partition's pins to the
registers' SI pins. The ``clk_cfg`` chain's input (port 147) was timed on ``clk_core``, which
made an unbounded crossing into its first register. The partition's GDS had been streamed again
with new date stamps after its sign-off run, so its bytes no longer matched the judged GDS.

Fix
===

* A hold ECO after the final stage pads each endpoint under 5 ps of hold at SS or FF with a
  delay cell, where setup keeps 100 ps of room, and routes only the touched nets again.
* The constraints time scan port 147 on ``clk_cfg``, and the configuration lists the scan inputs
  into the partitions as scan data.
* The GDS merge now clears the date stamps, so a level streams to the same bytes each time. The
  partition was streamed again and passed a new whole run (SIGNOFF PASS) on the same layout.

Results
=======

=============================  =====================  =====================
figure                         top-4                  top-5
=============================  =====================  =====================
sign-off verdict               FAIL (4 checks)        FAIL (ir)
setup at SS, sign-off          +9.3 ps                +7.1 ps
hold, worst corner, sign-off   -2.9 ps                +1.4 ps
setup at SS, flow              +2.2 ps                -13.9 ps
hold at SS / FF, flow          -8.8 / -7.8 ps         +11.2 / +2.1 ps
ECO delay cells                none                   11
clock skew, sign-off           51.8 ps                42.4 ps
static IR drop VDD, sign-off   1.591%, no partitions  1.973%
power of the block, virus      19.2 mW (top alone)    351.2 mW
placed instances of the top    37,237                 36,468
router violations              0                      0
=============================  =====================  =====================

The top-4 drop figure leaves out the partitions' current, because the level check did not find
their run. In top-5 each partition counts with the 41.5 mW of its own run, and the VDD drop
misses the top's 1.9% by 0.07%. The worst points lie along the bottom of the north strip, at its
east end (539.4, 274.6 um), among the bus and repair buffers that sit at each column's middle. The
drop along the strip's lower edge grows from 7 mV at the west to 17 mV at the east at 1.25 times
the virus power, while the top 2 um of the strip stay under 5 mV. The strip's M5 and M6 straps
keep the top grid's 5.4 um pitch, which the partition had to halve for the same reason
(partition-3). A trial layout with the top's M5 and M6 straps at 2.7 um over the whole die,
built from top-5's inputs outside the main build, routed without violations but came out with
41,285 cells and -54.1 ps of setup at SS in the flow, against 32,726 and -13.9 ps, because the
straps took the strip's routing tracks. Its drop was not measured. It was not taken. Denser
straps only where the strip's cells draw most, and fewer cells in the strip, are the next fixes.

The flow reads the top-5 crossings between ``clk_core`` and ``clk_cfg`` 14 ps worse than sign-off
does, and the project's flat timing agrees with the flow: -13.9 ps of setup at SS from
``clear_toggle`` into the probe beat count, and -10.3 ps of hold at FF from ``rst_core_n`` into
a ``clk_cfg`` register. Both rest on the port budgets' reference arrival, which the flow takes
at the clock tree and a fresh read takes from the routed tree. They are listed as open.

The top-5 run's DRC and mutant results are in its report (``build/signoff/rtf_top``). Nine
mutants survive, as recorded in ``mutants_1.rst``.

Correction: an earlier version of this record gave the north strip "82% use". That figure is the
utilization of the whole top with the partitions counted as macros (82.4% in the sign-off run).
The strip's own cells of run top-5, 12,758 of them with 2,341 um2 including taps, fill 13.4% of
its 17,455 um2, counted from the final DEF. The strip is crowded in its routing, not its rows.
