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

=================  ========================================================  ================================
net                function                                                  driver, place (um)
=================  ========================================================  ================================
``_06263_``        overflow, inverted (QN of ``u_spine.north_overflow``)     the flop, (9.3, 219.4)
``_10220_``        run enable of the event counters, ``core_reset_n`` AND    ``_21074_``, (10.0, 275.8)
                   NOT ``counter_clear``
``_10219_``        its complement, which holds the core reset: ``net10390``  ``_21073_``, (11.9, 276.6)
                   is QN of ``u_reset_pipeline.core_reset_n``
``_09697_``        ``read_address`` equals STATUS (0x08)                     ``_20551_``, (5.4, 267.4)
``net7618``        ``read_ready``, the read data registers' load enable,     ``rebuffer7639``, (39.1, 140.0)
                   at the spine
``_09645_``        ``read_ready`` inverted, at the spine                     ``_20499_``, (92.2, 139.7)
``_09665_``        ``core_available``, the core's availability flag          ``_20519_``, (101.4, 140.0)
``eco_hold12725``  D of ``s_axil_rdata[8]``, after the load-enable mux       ``eco_hold12724``, (90.7, 139.7)
                   ``_20660_`` and its hold pad
``net499``         ``s_probe_tdata[23]`` after its port buffer               ``input519``, (75.3, 287.1)
=================  ========================================================  ================================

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

=================  =======  ====================  ========================
spare              cell     inputs (tie net cut)  output
=================  =======  ====================  ========================
spare_c15_flop_0   SDFHx1   D (tie low)           QN ``eco_sticky_n``
spare_c15_nand2_0  NAND2x1  A, B (tie high)       ``eco_overflow_seen``
spare_c15_and2_0   AND2x2   A, B (tie high)       ``eco_sticky_next``
spare_c15_and2_1   AND2x2   A, B (tie high)       ``eco_status_seen``
spare_c19_buf_0    BUFx4    A (tie low)           ``eco_counters_run_1``
spare_c16_buf_0    BUFx4    A (tie low)           ``eco_counters_run_2``
spare_c15_buf_1    BUFx4    A (tie low)           ``eco_counters_run_3``
spare_c19_buf_1    BUFx4    A (tie low)           ``eco_status_select_1``
spare_c16_buf_1    BUFx4    A (tie low)           ``eco_status_select_2``
spare_c15_inv_0    INVx1    A (tie low)           ``eco_status_select_n``
spare_c15_inv_1    INVx1    A (tie low)           ``eco_status_select_3``
spare_c15_buf_0    BUFx4    A (tie low)           ``eco_status_seen_1``
spare_c00_buf_0    BUFx4    A (tie low)           ``eco_status_seen_2``
spare_c04_buf_0    BUFx4    A (tie low)           ``eco_core_available_1``
spare_c04_buf_1    BUFx4    A (tie low)           ``eco_core_available_2``
spare_c02_buf_0    BUFx4    A (tie low)           ``eco_core_available_3``
spare_c02_buf_1    BUFx4    A (tie low)           ``eco_core_available_4``
spare_c01_nand2_0  NAND2x1  A, B (tie high)       ``eco_status_read_n``
spare_c03_nor2_0   NOR2x1   A, B (tie low)        ``eco_status_bit``
spare_c03_or2_0    OR2x2    A, B (tie low)        ``eco_rdata_8_next``
spare_c23_buf_0    BUFx4    A (tie low)           ``eco_probe_key_23``
spare_c23_buf_1    BUFx4    A (tie low)           ``eco_probe_key_21``
spare_c23_and2_0   AND2x2   A, B (tie high)       ``eco_probe_key_17``
spare_c23_and2_1   AND2x2   A, B (tie high)       ``eco_probe_key_19``
spare_c23_or2_0    OR2x2    A, B (tie low)        ``eco_probe_key_22``
spare_c23_or2_1    OR2x2    A, B (tie low)        ``eco_probe_key_24``
spare_c23_inv_0    INVx1    A (tie low)           ``eco_probe_key_29_n``
spare_c23_inv_1    INVx1    A (tie low)           ``eco_probe_key_29``
spare_c24_buf_0    BUFx4    A (tie low)           ``eco_probe_key_281``
spare_c24_buf_1    BUFx4    A (tie low)           ``eco_probe_key_282``
spare_c24_and2_0   AND2x2   A, B (tie high)       ``eco_probe_key_49``
=================  =======  ====================  ========================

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

===========================  ========================  ===========  ============
load                         net                       um           within 28 um
===========================  ========================  ===========  ============
spare_c15_nand2_0/A          ``_06263_``               17.8         yes
spare_c19_buf_0/A            ``_10220_``               19.7         yes
spare_c16_buf_0/A            ``eco_counters_run_1``    25.4         yes
spare_c15_buf_1/A            ``eco_counters_run_2``    26.3         yes
spare_c19_buf_1/A            ``_09697_``               11.0         yes
spare_c16_buf_1/A            ``eco_status_select_1``   25.4         yes
spare_c15_inv_0/A            ``eco_status_select_2``   27.9         yes
spare_c00_buf_0/A            ``eco_status_seen_1``     89.0         no
spare_c01_nand2_0/A          ``eco_status_seen_2``     42.3         no
spare_c04_buf_0/A            ``_09665_``               3.8          yes
spare_c02_buf_0/A            ``eco_core_available_2``  15.0         yes
spare_c01_nand2_0/B          ``eco_core_available_4``  19.9         yes
spare_c03_nor2_0/A           ``eco_status_read_n``     23.4         yes
spare_c03_nor2_0/B           ``_09645_``               3.9          yes
spare_c03_or2_0/A            ``eco_hold12725``         4.9          yes
s_axil_rdata[8]/D            ``eco_rdata_8_next``      4.9          yes
spare_c23_buf_0/A            ``net499``                1.9          yes
_23213_/B1                   ``eco_probe_key_23``      4.6          yes
the other nine north bits    port buffer to spare      0.7 to 26.1  yes
the other nine AO32 B1 pins  spare to AO32             2.9 to 24.5  yes
===========================  ========================  ===========  ============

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

=======================================================  ======  ======
path                                                     top-30  change
=======================================================  ======  ======
setup at SS into ``s_axil_rdata[8]``, worst              +103.1  +55.9
hold at FF into ``s_axil_rdata[8]``, worst               +19.1   +39.5
hold at FF into ``s_axil_rdata[8]`` through ``_09665_``  +30.7   +52.5
hold at FF into ``spare_c15_flop_0``                     none    +45.4
hold at FF into ``main_keys[23]``                        +8.6    +23.6
setup at SS into ``main_keys[23]``                       +254.0  +204.0
hold at FF into the other nine ``main_keys``, worst      +4.0    +18.7
setup at SS into the other nine ``main_keys``, worst     +251.6  +127.3
=======================================================  ======  ======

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

Run eco-6
=========

A draft of ``signoff/rtf_top_eco.toml`` passed ``--only lock`` (2 of 2 items) before any script
was written. Eco-6 is the first and only layout of the change: ``make eco-views`` on top-30's
final layout with the list above, 84 rows on 31 spares. The reconnection printed both long links as listed
and stopped on nothing; the scratch route of the 60 touched nets (the tie nets that the spares
left among them) ended with 0 violations after 15 and then 1 in its first passes (15 s), and the
splice found no cell added, removed or changed and exactly the 60 nets changed. Sign-off's
``frozen``, ``equiv`` and ``rtl`` were run alone on it (``--only frozen,equiv,rtl``, its own
``--out``) before any timing work, and passed in 71, 60 and 66 s with ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and ``nets_rerouted`` at 60: the
spare flop is proved as the renamed sticky register, its reset through the AND gate, and the
unused spares stay in the netlist.

::

    reconnect: spare_c00_buf_0/A 89.0 um from the driver spare_c15_buf_0/Y of eco_status_seen_1, beyond the reach of 28 um, a listed link
    reconnect: spare_c01_nand2_0/A 42.3 um from the driver spare_c00_buf_0/Y of eco_status_seen_2, beyond the reach of 28 um, a listed link
    reconnect: finished, 84 rows on 31 spares, 60 nets to route: _06263_ _09645_ _09665_ ...
    splice: cells added 0 (), removed 0 (), changed in place 0
    PASS  frozen       4 of 4 items passed, 71 s

Paths through the changed nets
------------------------------

The ECO's timing step extracts the start and the ECO alike and times the worst path through
each touched net at both corners (flow's extraction, ``build/rtf_top_eco/layout/logs/``). Slack in
ps:

==========================================  ========  =======  ========  =======
paths through                               setup SS  hold SS  setup FF  hold FF
==========================================  ========  =======  ========  =======
overflow, sticky bit, read select, link     +186.0    +237.8   +461.6    +94.5
core availability chain (clusters 4 and 2)  +101.1    +313.6   +435.5    +111.0
read select repeaters                       +909.3    +606.6   +1339.3   +291.4
counters' run enable into the sticky flop   +374.9    +284.3   +606.6    +131.8
sticky flop's next state                    +374.9    +105.7   +606.6    +46.2
old D net into the OR (``eco_hold12725``)   +82.8     +128.4   +394.6    +35.4
ten delayed north bits, worst               +114.9    +94.5    +340.7    +23.7
==========================================  ========  =======  ========  =======

Against the start, the read data register of bit 8 lost 50 ps of setup at SS (+132.8 to +82.8)
to the OR gate and gained 21.3 ps of hold at FF (+14.1 to +35.4). The worst of the ten north
bits gained 11.9 ps or more of hold at FF (bit 23 from +11.8 to +32.1 through its new net) and
kept at least +114.9 ps of setup (bit 49, routed through cluster 24). The level's worst setup at SS
on the flow's extraction fell from +40.8 to +39.5 ps, and its worst hold stayed +11.8 ps at FF
and +19.8 ps at SS. The longest new wires are the two listed links (88.6 and 42.2 um); the
rerouted existing nets grew by up to 17 um (overflow's inverted output from 5.8 to 23.2 um).

Sign-off
--------

A whole sign-off run of eco-6 with the ECO's configuration passed every check but ``record``,
whose figures stood for release 1.3's ECO (run eco-5) under the same configuration name
(``cell_area_um2`` 4,391.9 against 4,236.9). The run with ``--record`` then wrote eco-6's figures
to ``runs/signoff.csv`` and passed all checks. Its timing reads, in ps:

========================================================  ======  =========
figure                                                    top-30  eco-6
========================================================  ======  =========
setup at SS, worst (``bist_toggle`` from ``rst_core_n``)  +43.2   +45.0
hold at FF, worst                                         +3.5    +4.9
hold at SS, worst                                         +16.1   +19.0
hold at FF, ``main_keys[23]``                             +3.5    +23.3
clock skew                                                43.3    43.3
========================================================  ======  =========

The worst hold at FF is now ``s_probe_tdata[298]`` into ``u_probe_ingress.skid_keys[298]`` at
+4.9 ps, a path that the change does not touch (+4.876 ps in top-30). The worst setup at SS is
the same path as in top-30 with the same cell delays: sign-off's reference register of the port
budgets at SS moved from ``u_build_ingress.run_data[212]`` (clock arrival 506.7 ps) to
``u_spine.g_partition[5].stage_key[26]`` (504.8 ps), so the input's budget starts 1.9 ps earlier.
The ten delayed north bits read +22.1 to +37.0 ps of hold at FF on sign-off's extraction (bit 23
+23.3 ps, bit 21 +23.0, bit 17 +22.3, bit 19 +22.1, bits 281 and 282 +33.2 and +32.3, now from
their skid registers) and at least +81.9 ps at SS.

The patched bench on release 1.4
--------------------------------

``make bench-overflow-fault`` runs the patched bench's rebuild run on release 1.4's RTL in the
simulator. It fails with 10 errors, each on bit 8 alone, first at the read placed after the
overflow's rise:

::

    BENCH FAIL rebuild at cycle 27331 (24297.3 ns): rebuild overflow, after the rise: STATUS reads 00000005 at cycle 27329, 22 cycles after cycle 27307, expected 00000105 (bits 00000100 differ)
    BENCH FAIL rebuild at cycle 35927 (31939.1 ns): rebuild clear with overflow, offset 2: STATUS reads 04000006 at cycle 35925, 4 cycles after cycle 35921, expected 04000106 (bits 00000100 differ)
    BENCH FAIL rebuild: 10 errors

On the ECO's copy all twelve runs pass, in sign-off's bench, gatesim on the synthesized and the
final netlist, and the ECO configuration's function checks (coverage 97.4% of lines and 94.7%
of branches, mutants 27 of 30 and 18 of 20 caught, the five survivors of release 1.4).

Before and after
----------------

=====================================  ================  ====================
figure                                 top-30            eco-6
=====================================  ================  ====================
STATUS bit 8                           reads 0           overflow_seen
cells added, moved, removed, resized   none              0, 0, 0, 0
nets rerouted                          none              60, the touched list
wire                                   733,260.6 um      733,745.2 um
spares used / left                     0 / 684           31 / 653
top's own virus power                  18.28 mW          18.30 mW
top drop VDD / VSS                     1.693% / 1.648%   1.693% / 1.648%
flat setup at SS, flow's / sign-off's  +40.8 / +35.0 ps  +39.5 / +34.2 ps
flat hold at FF, flow's / sign-off's   +10.0 / +7.2 ps   +10.0 / +7.2 ps
flat clk_core spread at SS             45.4 / 42.6 ps    45.5 / 42.6 ps
=====================================  ================  ====================

What failed or went unchecked
-----------------------------

* The two long links exceed the spare plan's reach, as written above; they are listed, not met.
* The flat ``clk_core`` spread leaves out every spare flop, the used one too, because the flat
  timing script is release 1.4's.
* The draw of sign-off's mutants put none in the new register's logic. Eight hand-made mutants
  of the sticky bit were each caught by the rebuild run in the simulator, outside any make
  target.
* The hold fixes were sized on the estimate and judged on both extractions afterwards, as the
  hold ECO's decisions are. No margin was kept beyond the +4 ps target on the untouched
  ``skid_keys[298]``.
