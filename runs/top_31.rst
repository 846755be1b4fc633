=====================================
Layouts at 800 ps: runs top-31 to top-43
=====================================

Release 2.0 lays both levels out again from the sources at 800 ps, the period of the 1.25 GHz
grade, and signs the same layouts off at 888.9 ps as well. Run grade-0 (``grade_0.rst``) gave the
classes that release 1.5's layouts miss at 800 ps. This record follows the new layouts from the
first at 800 ps to the one that is signed off, partition-10 and top-43. Setup and hold below are
sign-off's timing check of the 1.25 GHz configuration (``--only slack,electrical``) unless a
line says flow, which is the flow's own extraction after the hold ECO.

Partition
=========

The netlist synthesized against 800 ps closed the partition on the first layout. Partition-9
read +63.7 ps of setup and +7.8 ps of hold at 800 ps in sign-off, with 2.5% SLVT, where
partition-8 reads -21.3 ps at the same period. It was not kept, because the planner sized its
core from the new netlist's area and the outline grew from 138.24 to 138.348 um, which moved the
top's outline with it. The planner now keeps release 1.4's core (136.080 x 127.440 um, 52.0% at
the start) and reports the size that 52% would take. Partition-10 is that layout: +47.2 ps of
setup and +7.9 ps of hold at 800 ps, 3.8% SLVT.

Top
===

Every top run missed first on s_probe_tvalid and rst_core_n, the two inputs whose 320 ps budget
counts from the registers' mean clock arrival and whose paths end in logic, not in a register at
the pin.

==========  ================================================  ========  =========  ==========
run         change                                            setup ps  hold ps    flow setup
==========  ================================================  ========  =========  ==========
top-31      first top at 800 ps, on partition-9               +6.2      +5.1       +2.8
top-32      SLVT ingress clock gates, a clock buffer on the   +28.0     +7.1       +26.0
            count and ready registers, 15 ps of hold behind
            the north inputs
top-33      on partition-10 (frozen outline)                  +16.6     +0.6       +11.5
top-34      regular-threshold clk_cfg delay chain             +7.5      +6.9       +5.7
top-35      two clock buffers on all seven registers          not run   not run    +9.8
top-36      three on the count's last bit, one on the rest    not run   not run    +6.5
top-37      valid inputs out of the ECO's port padding        not run   not run    +6.5
top-38      setup margin of 25 ps in the repair               +15.6     +5.2       +32.3
top-39      spare grid that keeps every grid point            stopped   stopped    -50.0 at
                                                                                   global route
top-40      the ingress gates placed beside s_probe_tvalid    stopped   stopped    -26.1 at
                                                                                   global route
top-41      two clock buffers before each ingress gate        +30.6     +4.6       +28.5
top-42      one buffer on each count register, the gates      stopped   stopped    -43.9 at
            placed beside their enables' logic                                     global route
top-43      one buffer on each count register and each        +31.3    +4.9     +35.0
            ingress gate
==========  ================================================  ========  =========  ==========

The count of beats waiting is an adder from s_probe_tvalid, and its registers and the ready flag
hang on the ungated tree. With the 5% derates on a 500 ps tree the port path loses some 60 ps
against a register path (run top-31: launch reference 545 ps, capture 466 ps at SS). One clock
buffer on these seven registers (+29 ps at SS) took top-32 to +28.0 ps. The two ingress clock
gates that s_probe_tvalid enables take the low-threshold cell, whose enable setup is about 24 ps
shorter at SS.

Top-33 read +0.6 ps of hold on rst_core_n's paths into the clk_cfg registers, with 27 ps of
setup. The clk_cfg port's delay chain is sized at SS, and the low-threshold BUFx2 slows from FF
to SS less than the clk_core tree, so the clk_cfg registers came 12 ps after the clk_core
registers at FF where the chain put them 30 ps before at SS. The regular-threshold buffer slows
more: in top-34 those paths read +14.7 ps of setup and no longer lead the hold list.

A second clock buffer on every count register (top-35) took the low bits' hold from
s_probe_tvalid, and the ECO then padded the port itself, which delays every path from it. The
carry's last bit, whose hold comes from the sent flag, now takes three buffers and the others one
(+7.5 ps of setup on that bit in top-34). Top-36 and top-37 still read +6.5 ps in the flow: the
routed layout had it before the ECO, because the repair stopped at zero slack. Top-38 repairs to
a 25 ps margin and read +15.6 ps.

The spare grid of release 2.0 keeps every grid point and gives the points without a working flop
a cluster without flops, so that every placed cell lies within the reach. Its placement moved the
probe ingress, and top-39 stopped at global route on the skid gate's enable (-50.0 ps), the gate
clocked some 280 ps before the registers' mean because it drives 528 flops along the north strip.
Placing the gates beside the pin (top-40) left the enable's logic where it was, and the path
still ran through two long wires (-26.1 ps). Two clock buffers before each ingress gate move the
gate and its registers later together: top-41 reads +30.6 ps of setup, the skid gate's enable no
longer among the worst paths, and the north inputs' hold into the gated registers is padded by the
ECO (+5.2 ps at FF on skid_keys[42]).

Top-41's whole sign-off run failed ``clocks`` on the port skew: sign-off holds every port
register within 5% of the period of the port registers' mean arrival, and the count's last bit
read 62.9 ps after it and 332 of 1,504 port registers, those behind the two gates, were over
44.4 ps at 888.9 ps. Placing the gates beside the gate that drives their enable before the tree
(top-42) did not hold, because the tree builder places a clock gate itself, and its enable read
-43.9 ps at global route. Top-43 gives every count register and each of the two gates one clock
buffer. A trial in a scratch copy with release 1.5's spare grid and the same buffers read
+37.9 ps in the flow, against top-43's +35.0 ps, so the new grid costs about 3 ps there.

Not done
========

* Runs top-35 to top-37 were judged on the flow's reports alone.
* The flow's extraction reads hold on rst_core_n's crossings some 17 ps below sign-off's; the
  chain change moved the window so that both read positive, but the gap itself is not explained.
* Runs top-39 to top-42 show that the skid gate's enable depends on where the tree builder puts
  the gate; top-43's margin there is what its sign-off reads, not a bound.
