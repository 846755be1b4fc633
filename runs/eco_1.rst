===========================================
Runs eco-1 to eco-5: BIST_RESULT gating ECO
===========================================

The files that this record names are those of release 1.3, commit ``028c29c``. From release 1.4
the patches are applied to the sources, and main keeps only the patches and the two routing
scripts.

Release 1.3 makes BIST_RESULT read 0 whenever STATUS.bist_done reads 0 (design review R20). The
change is an ECO on the routed database of run top-21, which ``make`` rebuilds bit for bit. The
RTL change is ``eco/rtl.patch``, which gates the result word in the core's control with the done
flag. The layout change is the written list ``eco/cells.csv`` with the pins that it moves in
``eco/nets.csv``, laid by ``eco/scripts/add_cells.tcl``, routed by ``eco/scripts/route_nets.tcl``
in a scratch session that holds every other wire as special wiring, spliced into the start DEF by
``eco/splice_routes.py``, and extracted and timed by ``eco/scripts/finish.tcl`` (``make
eco-final``). The ECO's layout, GDS and views are written under ``build/rtf_top_eco/``.

Where the gate goes
===================

Synthesis merged the lowest-failing-partition mux into the read mux, so the netlist has no net
that carries the result word. The read address decode of BIST_RESULT is one net (the AND4 of
the read address bits that drives ``_09620_``), and in run eco-1 one AND2 gated it with the done
flag. The router and the equivalence check accepted it (the netlist was proved equal to the
patched RTL in 14 s), but the done flag is a ``clk_core`` register and the decode enters the deep
end of the ``clk_cfg`` read mux. Setup at SS read -222.6 ps::

    u_core_control.bist_done_flag$_DFFE_PP_/QN        1472.6
    eco_bist_result_gate/Y (AND2x2_ASAP7_75t_R)       1601.3
    ... 11 cells of the read mux ...
    u_axil_registers.s_axil_rdata[22]$_DFFE_PP_/D     2300.2   required 2077.6

The crossing into the read data registers is timed as one ``clk_core`` cycle less the
inter-clock uncertainty (889 - 105 ps), and the mux alone takes 700 ps there. The gate has to sit
at the read data registers, so the ECO clears each of the 19 bits that BIST_RESULT can set (0 to
10 and 16 to 23) at its D pin, after the hold pad, with a keep signal that is low while a read
of address 0x0c is taken (read_ready high) before the test is done.

Cells added
===========

=====================================  =====================  ===========================================
cell                                   type                   use
=====================================  =====================  ===========================================
``eco_bist_result_keep``               NAND3x1                keep signal from the decode, the delayed
                                                              done flag's QN and read_ready, beside the
                                                              west read data registers
``eco_bist_result_done_delay``         HB4xp67                delays the done flag into the keep gate
``eco_bist_result_keep_buffer``        BUFx4                  drives the keep signal down the west edge
``eco_bist_result_keep_repeater``      BUFx4                  repeats it halfway, at (2.5, 196.8) um
``eco_bist_result_gate_0`` to ``_23``  AND2x2 (19)            clear one read data bit each
=====================================  =====================  ===========================================

Twenty-three cells were added and none was moved, resized or removed. Each took the sites of a run
of filler and decap cells of exactly its width, the nearest to the start cell (or point) that its
row names, so that no row is left with a gap. The 27 filler and decap cells taken out are listed
in ``runs/eco_1/removed_cells.csv``, a copy of the list that ``eco/scripts/add_cells.tcl`` writes. Sign-off's frozen check does not count them as cells.

Nets rerouted
=============

The 45 nets in ``runs/eco_1/touched_nets.txt`` (a copy of the script's own list) were routed again: the 19 hold pad outputs that
moved to the new gates, the 19 new D nets, the three keep nets, the delayed done net, and three
start nets that gained a load (the decode ``_09620_``, the done flag's QN ``_06264_`` and
read_ready ``net1157``). The scratch session held 28,631 nets (626,888 shapes, the clock nets
among them) as special wiring, and the router left no violation. The splice compares each section
of the result with the start DEF and found the pins, the special nets (straps included), every
start cell and every other net unchanged. Sign-off's frozen check counted 45 nets rerouted, the
same 45.

Trials
======

=======  ================================================  ====================================
run      change                                            result (flow's extraction)
=======  ================================================  ====================================
eco-1    one AND2 on the BIST_RESULT decode                setup at SS -222.6 ps, not taken
eco-2    keep gate at the west registers, a buffer at      keep gate's output slew 565 ps on
         the middle ones, 19 gates at the D pins           the 190 um wire, setup +41.0 ps
eco-3    the buffer moved beside the keep gate             hold at FF -28.3 ps from the done
                                                           flag to the west registers
eco-4    a delay cell on the done flag into the keep gate  flow clean (setup +51.8, hold +12.0);
                                                           sign-off failed electrical: slew
                                                           377 ps at SS at the far gates
eco-5    a repeater halfway along the keep wire            taken
=======  ================================================  ====================================

Run eco-4's whole sign-off run passed every other check (29 of 31, ``record`` aside): the far
end of the keep wire carries 5.2 kOhm and 41.6 fF in sign-off's extraction, so a stronger driver
alone would not have met the 320 ps limit. The repeater halves both.

Paths through the new cells
===========================

Worst paths through each group of new cells in run eco-5, on the flow's extraction
(``runs/eco_1/new_cell_paths.txt``, written by ``eco/scripts/finish.tcl``):

==========  ======  =======  ===========  ================================================
cells       corner  check    slack ps     path
==========  ======  =======  ===========  ================================================
keep        SS      setup    +59.6        bist_done_flag to s_axil_rdata[21]
keep        SS      hold     +100.6       bist_done_flag to s_axil_rdata[6]
keep        FF      setup    +400.2       bist_done_flag to s_axil_rdata[21]
keep        FF      hold     +15.0        bist_done_flag to s_axil_rdata[6]
west gates  SS      setup    +99.2        core_control.mode[2] to s_axil_rdata[1]
west gates  FF      hold     +15.0        bist_done_flag to s_axil_rdata[6]
mid gates   SS      setup    +59.6        bist_done_flag to s_axil_rdata[21]
mid gates   FF      hold     +30.2        spine north_fail_address[22] to s_axil_rdata[22]
==========  ======  =======  ===========  ================================================

Before and after
================

Sign-off figures are from the whole runs top-21 (release 1.2) and eco-5 (release 1.3), flat
timing from ``make flat-timing`` and ``make flat-timing-signoff`` on each, and the flow's from
the final stage reports.

========================================  ===================  ===================
figure                                    1.2 (top-21)         1.3 (eco-5)
========================================  ===================  ===================
sign-off setup at SS                      +40.7 ps             +42.1 ps
sign-off hold at FF / SS                  +5.2 / +21.0 ps      +5.2 / +20.3 ps
sign-off clock skew                       48.5 ps              48.5 ps
flow's setup at SS, hold at FF            +51.8, +12.0 ps      +51.8, +12.0 ps
flat setup at SS (flow's / sign-off's)    +29.3 / +30.6 ps     +29.3 / +31.7 ps
flat hold at FF (flow's / sign-off's)     +10.0 / +5.2 ps      +10.0 / +5.2 ps
flat hold at SS (flow's / sign-off's)     +20.7 / +20.8 ps     +20.0 / +20.3 ps
flat clk_core spread at SS                47.5 / 46.5 ps       47.5 / 46.5 ps
drop VDD / VSS at the virus power         1.691% / 1.644%      1.691% / 1.644%
block power / top's own power             350.91 / 17.89 mW    350.91 / 17.89 mW
cell area of the top                      4,234.8 um2          4,236.9 um2
wire length                               724,534 um           724,827 um
hold and delay cells / repair buffers     2,918 / 4,849        2,919 / 4,849
placed instances of the top               31,106               31,129
scan flops and chains                     6,491 in 20          6,491 in 20
cells added / moved / nets rerouted       none                 23 / 0 / 45
========================================  ===================  ===================

The worst hold at SS in sign-off is the same path in both runs (``u_spine.g_partition[0].stage_lane[2]`` to
``partition_lane[2]``), which runs through no new cell; its 0.7 ps loss was not traced further. The delay
cell counts among the hold cells. The clock tree, the pins and the straps are those of top-21.

Function
========

``make eco-equivalence`` proves the ECO's netlist equal to the patched RTL (the equivalence checker, scan_en held
at 0, scan outputs left off), and ``make eco-equivalence-fault`` shows the same proof failing on
release 1.2's netlist (first difference at ``s_axil_rdata[18]``). Sign-off's ``equiv`` compares
the ECO's netlist with the patched RTL synthesized alone (``build/rtf_top_eco/synth.v``) and
``rtl`` with the patched RTL. The bench run that fails on release 1.2 is recorded in
``eco_bist_result_bench.rst``.
