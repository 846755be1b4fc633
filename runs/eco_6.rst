=====================================
Runs eco-6 on: STATUS bit 8 in metal
=====================================

Release 1.5 adds STATUS bit 8, ``overflow_seen``, to release 1.4's top (run top-30) from the
top's spare cells, in the metal and via layers alone, and brings the top's hold at FF on
``s_probe_tdata[23]`` into ``u_probe_ingress.main_keys[23]`` above +4 ps in the same change. The
bit reads overflow OR a sticky bit that overflow sets and that COUNTER_CLEAR and a core reset
clear. This record gives the change at gate level as it was written on top-30's netlist before
any ECO script ran, and then the runs that applied it.

The change at gate level
========================

Existing nets
-------------

These nets of top-30's netlist carry the signals that the change needs. They were traced from
the D pin of ``u_axil_registers.s_axil_rdata[8]$_DFFE_PP_`` and from the named registers, and
each function was read off the gates that drive it.

=======================  ======================================================  =======================
net                      function                                                driver, place (um)
=======================  ======================================================  =======================
``_06263_``              overflow, inverted (QN of ``u_spine.north_overflow``)   the flop, (9.3, 219.4)
``_10220_``              run enable of the event counters, ``core_reset_n`` AND  ``_21074_``, (10.0, 275.8)
                         NOT ``counter_clear``
``_10219_``              its complement, which holds the core reset: ``net10390``  ``_21073_``, (11.9, 276.6)
                         is QN of ``u_reset_pipeline.core_reset_n``
``_09697_``              ``read_address`` equals STATUS (0x08)                   ``_20551_``, (5.4, 267.4)
``net7618``              ``read_ready``, the read data registers' load enable,   ``rebuffer7639``, (39.1, 140.0)
                         at the spine
``_09645_``              ``read_ready`` inverted, at the spine                   ``_20499_``, (92.2, 139.7)
``_09665_``              ``core_available``, the core's availability flag        ``_20519_``, (101.4, 140.0)
``eco_hold12725``        D of ``s_axil_rdata[8]``, after the load-enable mux     ``eco_hold12724``, (90.7, 139.7)
                         ``_20660_`` and its hold pad
``net499``               ``s_probe_tdata[23]`` after its port buffer             ``input519``, (75.3, 287.1)
=======================  ======================================================  =======================

The register ``s_axil_rdata[8]`` sits at (90.9, 140.0) on the spine, with the reset pipeline's
availability gates beside it, while overflow, the counters' clear, the clear receiver and the
address decode sit in the west margin between 207 and 277 um. The sticky register and the read
select are therefore made in the west margin, and one signal travels to the spine.

Logic
-----

The sticky register is the spare flop ``spare_c15_flop_0`` (SDFHx1, on ``clknet_leaf_49_clk_core``),
whose scan enable and scan input stay on its cluster's tie-low net, so it is on no chain. Its QN
and overflow's QN give bit 8 through a NAND, so no inverter is needed on QN. Its next state is
bit 8 AND the counters' run enable, which holds the core reset and COUNTER_CLEAR. The read term
joins the D pin of ``s_axil_rdata[8]`` after the load-enable mux and its hold pad:

* ``eco_overflow_seen`` = NAND(``_06263_``, QN) = overflow OR sticky;
* ``eco_sticky_next`` = ``eco_overflow_seen`` AND ``_10220_``;
* ``eco_status_seen`` = ``eco_overflow_seen`` AND ``_09697_``;
* ``eco_status_read_n`` = NAND(``eco_status_seen``, ``_09665_``);
* ``eco_status_bit`` = NOR(``eco_status_read_n``, ``_09645_``) = load enable AND STATUS select
  AND core availability AND bit 8;
* D of ``s_axil_rdata[8]`` = ``eco_hold12725`` OR ``eco_status_bit``.

For an address other than STATUS the term is 0, and for STATUS the old D carries 0 in bit 8 when
the register loads, so the OR gives the RTL's new read mux. With ``read_ready`` low the term is 0
and the register holds, and a read in the core reset window loads 0.

Spare cells
-----------

The list ``eco/overflow_seen/connections.csv`` gives each pin with its net and reason. Each
spare input below leaves its cluster's tie net, and each spare output was unconnected.

====================  ============  ===================================  ==========================
spare                 cell          inputs (tie net cut)                 output
====================  ============  ===================================  ==========================
spare_c15_flop_0      SDFHx1        D (tie low)                          QN ``eco_sticky_n``
spare_c15_nand2_0     NAND2x1       A, B (tie high)                      ``eco_overflow_seen``
spare_c15_and2_0      AND2x2        A, B (tie high)                      ``eco_sticky_next``
spare_c15_and2_1      AND2x2        A, B (tie high)                      ``eco_status_seen``
spare_c19_buf_0       BUFx4         A (tie low)                          ``eco_counters_run_1``
spare_c16_buf_0       BUFx4         A (tie low)                          ``eco_counters_run_2``
spare_c15_buf_1       BUFx4         A (tie low)                          ``eco_counters_run_3``
spare_c19_buf_1       BUFx4         A (tie low)                          ``eco_status_select_1``
spare_c16_buf_1       BUFx4         A (tie low)                          ``eco_status_select_2``
spare_c15_inv_0       INVx1         A (tie low)                          ``eco_status_select_n``
spare_c15_inv_1       INVx1         A (tie low)                          ``eco_status_select_3``
spare_c15_buf_0       BUFx4         A (tie low)                          ``eco_status_seen_1``
spare_c00_buf_0       BUFx4         A (tie low)                          ``eco_status_seen_2``
spare_c04_buf_0       BUFx4         A (tie low)                          ``eco_core_available_1``
spare_c04_buf_1       BUFx4         A (tie low)                          ``eco_core_available_2``
spare_c02_buf_0       BUFx4         A (tie low)                          ``eco_core_available_3``
spare_c02_buf_1       BUFx4         A (tie low)                          ``eco_core_available_4``
spare_c01_nand2_0     NAND2x1       A, B (tie high)                      ``eco_status_read_n``
spare_c03_nor2_0      NOR2x1        A, B (tie low)                       ``eco_status_bit``
spare_c03_or2_0       OR2x2         A, B (tie low)                       ``eco_rdata_8_next``
spare_c23_buf_0       BUFx4         A (tie low)                          ``eco_probe_key_23``
spare_c23_buf_1       BUFx4         A (tie low)                          ``eco_probe_key_21``
spare_c23_and2_0      AND2x2        A, B (tie high)                      ``eco_probe_key_17``
spare_c23_and2_1      AND2x2        A, B (tie high)                      ``eco_probe_key_19``
spare_c23_or2_0       OR2x2         A, B (tie low)                       ``eco_probe_key_22``
spare_c23_or2_1       OR2x2         A, B (tie low)                       ``eco_probe_key_24``
spare_c23_inv_0       INVx1         A (tie low)                          ``eco_probe_key_29_n``
spare_c23_inv_1       INVx1         A (tie low)                          ``eco_probe_key_29``
spare_c24_buf_0       BUFx4         A (tie low)                          ``eco_probe_key_281``
spare_c24_buf_1       BUFx4         A (tie low)                          ``eco_probe_key_282``
spare_c24_and2_0      AND2x2        A, B (tie high)                      ``eco_probe_key_49``
====================  ============  ===================================  ==========================

Eleven working cells change an input: the D pin of ``s_axil_rdata[8]`` moves from
``eco_hold12725`` to ``eco_rdata_8_next``, and the B1 pin of the AO32 ahead of each of ten
``main_keys`` registers moves from the port buffer's net to the delayed bit (``_23213_`` for bit
23, from ``net499`` to ``eco_probe_key_23``, and so on). That is 31 spares of 722 (38 clusters of
19), from clusters 0, 1, 2, 3, 4, 15, 16, 19, 23 and 24. The plan named a spare inverter on the sticky
flop's QN; the NAND takes QN directly, and the two inverters of cluster 15 serve as a repeater of
the read select instead.

Reach
-----

Each segment is measured from the centre of the net's driver to the centre of the listed load,
against the spare plan's reach of 28 um at the top.

=================================  ======================  ======  ==========================
load                               net                     um      within 28 um
=================================  ======================  ======  ==========================
spare_c15_nand2_0/A                ``_06263_``             17.8    yes
spare_c19_buf_0/A                  ``_10220_``             19.7    yes
spare_c16_buf_0/A                  ``eco_counters_run_1``  25.4    yes
spare_c15_buf_1/A                  ``eco_counters_run_2``  26.3    yes
spare_c19_buf_1/A                  ``_09697_``             11.0    yes
spare_c16_buf_1/A                  ``eco_status_select_1`` 25.4    yes
spare_c15_inv_0/A                  ``eco_status_select_2`` 27.9    yes
spare_c00_buf_0/A                  ``eco_status_seen_1``   89.0    no
spare_c01_nand2_0/A                ``eco_status_seen_2``   42.3    no
spare_c04_buf_0/A                  ``_09665_``              3.8    yes
spare_c02_buf_0/A                  ``eco_core_available_2`` 15.0   yes
spare_c01_nand2_0/B                ``eco_core_available_4`` 19.9   yes
spare_c03_nor2_0/A                 ``eco_status_read_n``   23.4    yes
spare_c03_nor2_0/B                 ``_09645_``              3.9    yes
spare_c03_or2_0/A                  ``eco_hold12725``        4.9    yes
s_axil_rdata[8]/D                  ``eco_rdata_8_next``     4.9    yes
spare_c23_buf_0/A                  ``net499``               1.9    yes
_23213_/B1                         ``eco_probe_key_23``     4.6    yes
the other nine north bits          port buffer to spare     0.7 to 26.1  yes
the other nine AO32 B1 pins        spare to AO32            2.9 to 24.5  yes
=================================  ======================  ======  ==========================

The other segments lie inside one cluster (under 4 um). Two segments of the link from the west
margin to the spine exceed the reach, and no choice of spares avoids them: the top's spare grid
holds no cluster in the west margin between cluster 15 at y = 207.5 um and the spine at
y = 137 um, nor on the spine between cluster 0 at x = 25.9 um and cluster 1 at x = 67.9 um,
because release 1.4 left out grid points without a flop within 20 um. The spare plan's reach
covers logic, not such links. The two segments are driven by BUFx4 repeaters and stay open as a
miss of the reach rule.

Delay budget before routing
---------------------------

The change was applied in a scratch session to top-30's database and timed with wires estimated
from placement, against the same estimate of top-30 itself (slack in ps, flow's corners, 5%
derates, specification's uncertainty, 88 ps of inter-clock uncertainty on hold across the
crossing and 105 ps on setup).

=========================================================  ========  ========
path                                                       top-30    change
=========================================================  ========  ========
setup at SS into ``s_axil_rdata[8]``, worst                +103.1    +55.9
hold at FF into ``s_axil_rdata[8]``, worst                 +19.1     +39.5
hold at FF into ``s_axil_rdata[8]`` through ``_09665_``    +30.7     +52.5
hold at FF into ``spare_c15_flop_0``                       none      +45.4
hold at FF into ``main_keys[23]``                          +8.6      +23.6
setup at SS into ``main_keys[23]``                         +254.0    +204.0
hold at FF into the other nine ``main_keys``, worst        +4.0      +18.7
setup at SS into the other nine ``main_keys``, worst       +251.6    +127.3
=========================================================  ========  ========

The worst setup into ``s_axil_rdata[8]`` is the old read mux path through the new OR gate
(39 ps). The route from the overflow register through the link arrives later than in a first
draft that made the sticky register at cluster 19 and repeated bit 8 through clusters 17 and 16,
which left +27.5 ps: moving the register to cluster 15, beside overflow, took two repeaters out of
that path. Core availability crosses from ``clk_core`` and reaches the D pin through three gates,
so four spare buffers of clusters 4 and 2 delay it; the crossing margin of release 1.4 (26 ps on
the flow's extraction) is met with +52.5 ps on the estimate. On top-30's extraction the same
paths read +132.8 ps setup and +14.1 ps hold (worst) and +26.7 ps through ``_09665_``, so the
estimate reads setup about 30 ps low and hold 4 to 5 ps high.

Top-30's whole sign-off run read hold at FF below +4 ps on six north inputs, not one:
``main_keys`` bits 23 (+3.465 ps), 21 (+3.540), 17 (+3.592), 282 (+3.621), 19 (+3.802) and 281
(+3.867), with bits 24 and 22 at +4.05 and 49 and 29 at +4.2 and +4.4 (the slack table of its
``func`` FF timing). The change delays all ten port bits into their AO32 B1 pins with a spare
of cluster 23 or 24: the two buffers of each cluster, an AND or an OR with both inputs on the bit,
and an inverter pair. On the estimate each gains 11 to 21 ps at FF, which would take the flow's
extraction of bit 23 from +11.8 ps to about +22 ps and sign-off's from +3.5 ps to about +14 ps,
allowing for the estimate's optimism on hold. No other register reads hold below +4.8 ps there.
