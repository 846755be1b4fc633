=================================
top-6: a clock trunk on the spine
=================================

Run top-6 rebuilt ``rtf_top`` with a clock structure drawn from the floorplan in place of the
tree builder's own tree, and with the north strip's denser straps (``hotspot_north_strip.rst``).
It reached GDS and the hold ECO and got a sign-off run of slack, clocks, electrical, power, ir,
placement and grid (``build/signoff/rtf_top.closing``). It was not taken. The script is kept in
the history at commit 6361611 (``flow/scripts/top_clock_trunk.tcl``).

Cause
=====

In top-5 the tree builder brought ``clk_core`` to the partition pins at 303 to 330 ps and to the
top registers at 484 ps at SS, and a chain of 20 small buffers brought the 128 ``clk_cfg``
registers to the same latency. Every path between the two clocks, and every port budget, pays
5% of both latencies in derates, about 48 ps. The 6,487 top flops needed 8,381 hold cells.

Structure tried
===============

* A tap buffer (BUFx16f) in the spine at each of the four columns drives the two partition
  clock pins there and every top register and clock gate nearest that column.
* The taps are joined in pairs up to the middle of the spine, with a repeater wherever two
  buffers lie over 150 um apart, and the port feeds the middle the same way. Each column is
  then five stages from the port. The trunk nets get a rule of double width and spacing on M6
  and M7 and are kept from the repairs.
* Each clock gate whose registers lie in more than one column is split, one copy a column
  placed amid its registers. One probe ingress gate had clocked 528 registers over 490 um of
  the strip, and its tree alone took 270 ps.
* The trees behind the gates are built first, then those below the taps, so that each tap's
  tree is balanced against its gated branches and the partitions' insertion delay.
* The ``clk_cfg`` trunk copies the way from the port to the west column, buffer for buffer,
  and 4 small buffers at its port close the rest (20 before).

Results
=======

The routed trunk takes 45 to 65 ps a stage at SS on M6 of double width, so the column taps
come at 280 to 291 ps and the registers no earlier than before. The latency floor is the
partitions' own 173 ps to their registers plus the way from a west pin to the far column.

=================================  =======================  =======================
figure, SS unless named            top-5                    top-6
=================================  =======================  =======================
clk_core registers, mean           484 ps (top-3)           491.2 ps
register spread, flow              44.2 ps (top-3)          88.0 ps
partition pins                     303 to 330 ps (top-3)    313 to 352 ps
clk_cfg registers, mean            505.0 ps (sign-off)      482.1 ps
clk_core registers, mean, FF       313.1 ps (sign-off)      319.8 ps
register spread, FF                not kept                 88.5 ps
partition pins, FF                 not kept                 209 to 233 ps
clk_cfg registers, mean, FF        290.2 ps (sign-off)      319.5 ps
clk_cfg delay buffers              20                       4
hold cells                         8,381                    5,959
repair buffers                     5,022                    4,498
placed instances of the top        36,476                   33,636
clock power, sign-off              3.28 mW                  4.96 mW
setup, flow                        -13.9 ps                 -14.7 ps
hold at FF, flow                   +2.1 ps                  +5.3 ps
setup, sign-off                    +7.1 ps                  -17.8 ps
hold at FF, sign-off               +1.4 ps                  -0.1 ps
clock skew figure, sign-off        42.4 ps                  101.4 ps, clocks passed
=================================  =======================  =======================

Figures without a source are the flow's, with its own extraction. Counts of hold cells and
repair buffers are by instance name in the final DEF. The sign-off
setup miss is on ``clear_toggle`` into the ``core_control`` counters, 7 endpoints::

    fail setup/func/SS: -0.017781 ns (at least 0), u_axil_registers.clear_toggle$_DFFE_PP_/QN
         to u_core_control.mask_beat_count[22]$_DFFE_PP_/D; 7 of 15657 endpoints miss

The trunk saved 2,840 cells and most of the ``clk_cfg`` chain, but it left the latency where it
was, doubled the register spread and more than doubled sign-off's skew figure. The next run went
back to the tree builder's tree and moved the crossing instead (``top_7.rst``).
