===============================================
Flat timing: why it read worse, and its closing
===============================================

The project's flat timing reads both levels' final netlists and the flow's parasitics (eight
partition copies with ``read_spef -path``), one corner a session, and checks setup, hold and the
clock spread of each domain over every flop of the hierarchy. On run top-5 it failed where
sign-off, which times the partitions by their views, passed::

    FLAT TIMING slow FAIL: func setup -13.9 ps   (clear_toggle into the probe beat count)
    FLAT TIMING fast FAIL: func hold -10.3 ps    (rst_core_n into a clk_cfg register)

Cause
=====

Two things made the difference, and neither was a derate.

* **Parasitics.** Flat timing of top-5 with sign-off's own extraction of both levels
  (``build/signoff/LEVEL/parasitics/SS.spef``) in place of the flow's gave setup +7.1 ps at SS,
  the figure of sign-off itself. With the flow's extraction the ``clk_core`` flops arrived at
  474.3 ps on average, with sign-off's at 484.8 ps, while the ``clk_cfg`` flops read 504.6 and
  505.0 ps. The flow's extractor reads the many-staged ``clk_core`` tree about 10 ps earlier than
  sign-off's, and a ``clk_cfg`` to ``clk_core`` path loses those 10 ps. Giving the cuts the
  platform's via resistance in the flow's extraction changed none of its figures, so that was
  not the cause, and the setting was not kept.
* **Port budgets' reference.** The constraints count port budgets from the registers' mean clock
  arrival when they are read. The flow read them once after the tree was built, with estimated
  wires, and kept those arrivals to the end, while sign-off and flat timing read them on the
  routed tree. The final report and the hold ECO now read the constraints again on the extracted
  layout. In run top-6 that moved hold at FF on ``rst_core_n`` into the ``clk_cfg`` registers
  from -20.8 to -15.9 ps in the flow, which the ECO then padded.

The ``clk_cfg`` side keeps taking ``rst_core_n`` from the pin. The register block answers a
command with OKAY only while the pin is high, so that no command accepted in the cycle where the
core samples the reset is lost: the reset pipeline's first register would show that reset one
core cycle too late. The path is timed with the 80 ps window and padded for hold.

Fix and results
===============

The crossings themselves were moved (``top_8.rst``): each command toggle is sampled by one
``clk_core`` register before its pulse fans out, and the hold ECO takes back the hold cells that
a setup miss does not need. The hold margin of the ECO was then raised from 5 to 12 ps, because
flat timing on sign-off's parasitics read hold at a north input 5.5 ps below the flow's reading
(run top-8, ``s_probe_tuser[15]`` into ``skid_tag[15]``: +0.6 ps with the flow's parasitics,
-4.9 ps with sign-off's).

=================================  ===========  ===========  ===========
flat timing, func                  top-5        top-8        top-9
=================================  ===========  ===========  ===========
setup at SS, flow's parasitics     -13.9 ps     +26.9 ps     +26.9 ps
hold at SS, flow's parasitics      +11.2 ps     +7.4 ps      +13.5 ps
setup at FF, flow's parasitics     not kept     +244.0 ps    +235.1 ps
hold at FF, flow's parasitics      -10.3 ps     +0.6 ps      +6.4 ps
setup at SS, sign-off's            +7.1 ps      +35.0 ps     +35.0 ps
hold at SS, sign-off's             +23.2 ps     +11.6 ps     +16.5 ps
setup at FF, sign-off's            not run      not run      +229.3 ps
hold at FF, sign-off's             not run      -4.9 ps      +4.5 ps
clk_core spread at SS, flow's      58.9 ps      65.4 ps      65.4 ps
clk_core spread at FF, flow's      not kept     48.8 ps      48.8 ps
clk_core spread at SS, sign-off's  61.7 ps      71.8 ps      71.8 ps
=================================  ===========  ===========  ===========

The flow's reading is what ``make flat-timing`` checks, and it passes on top-9 in every mode.
The reading with sign-off's parasitics was run by hand with the same script and the same
constraints, in func at top-5 and top-8 and in every mode at top-9. The worst setup of top-8 and
top-9 lies inside partition 5 (the probe FIFO into the fence compare). The worst hold at FF on
sign-off's parasitics is a north input again, ``s_probe_tuser[3]`` into ``skid_tag[3]``.
