===========================================
Run top-44: the top with the write transfer
===========================================

The register block took a write when it saw both valids and acted on it in the cycle of its
ready pulse without looking at them again. A master that drops AWVALID and WVALID as
``rst_cfg_n`` falls never transfers the write, but the command toggles and SCRATCH changed at
that edge, one edge before the registered reset clears them. The locked top bench shows it in its
resets run::

    BENCH FAIL resets at cycle 3135 (2787.0 ns): resets after a withdrawn CONTROL write, STATUS:
    register 08 reads 0000000b, expected 01000002 (mask ffffffff, bits 01000009 differ)

The toggles and SCRATCH now act on the ready pulse with both valids high
(``eco/write_transfer/rtl.patch`` holds the change, and ``make bench-withdrawn-write-fault``
runs the bench on the RTL without it). The change puts two input ports into the enables of 34
``clk_cfg`` flops, which synthesis merges with the address decode, so the top was laid out again
from the sources with release 2.0's flow and settings (six minutes) rather than changed in the
metal from its spares. The partition is not touched: its layout rebuilt from the same sources is
bit for bit partition-10's (GDS SHA-256 ``eac16e8d630e``), and its sign-off figures equal
partition-10's but for the endpoints that the shift mode now times.

The same release leaves ``test_mode`` and ``scan_en`` free in shift, so sign-off times their
paths into every SE pin, clock gate test enable and the bank-source select at 100 MHz. The
timed endpoints rise from 47,855 to 54,455 at the top and from 30,396 to 35,163 in the
partition. Flat timing at 1.25 GHz on the flow's extraction reads the worst setup from these
pins in shift at +4,470.8 ps (``scan_en`` into an SE pin of partition 3).

Sign-off of both grades, recorded with ``--record``, against top-43:

====================================  ======================  ======================
figure                                top-43                  top-44
====================================  ======================  ======================
setup at SS, 1.25 GHz                 +31.3 ps                +21.3 ps
hold at FF, both grades               +4.9 ps                 +7.8 ps
setup at SS, 1.125 GHz                +120.2 ps               +110.2 ps
setup at SS, flow                     +35.0 ps                +30.3 ps
drop VDD / VSS, 1.25 GHz              1.895% / 1.844%         1.895% / 1.844%
power, virus window, 1.25 GHz         393.7 mW                393.6 mW
cell area, sign-off                   4,450.8 um2             4,495.1 um2
hold cells                            3,233                   3,120
repair buffers                        5,385                   4,588
timed endpoints                       47,855                  54,455
====================================  ======================  ======================

The worst setup path at 1.25 GHz is now ``rst_core_n`` into the command toggles, whose enable
takes the core's command_available and, since this change, the two valids::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_axil_registers.bist_toggle$_DFFE_PP_
                                            0.0213   slack (MET)

The hold cells went down by 113 and the repair buffers by 797 with no setting changed, so both
counts move by that much between layouts of the same flow. The repair buffers are now under
release 1.1's 4,811 and their pending row is gone; the hold cells stay over 3,000 and listed.
Flat timing and the other own checks are in the README's release section.
