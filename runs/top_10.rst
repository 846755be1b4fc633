===================================================================
top-10 to top-20: hold repaired on the routed tree, flops sized
===================================================================

Runs top-10 to top-20 recover the top's hold cells and repair buffers at the causes that
``runs/hold_census_1.rst`` found: hold repaired before routing on estimated clock arrivals, setup
repair that took the smallest delay cell as a buffer, and scan flops that repair could not size.
The RTL, clock pins, constraints, port budgets and floorplan are those of release 1.0 (run top-9).
Runs top-13 to top-20 stand on the partition of run partition-5 (``partition_5.rst``).
Trials E1 to E12 ran in a scratch copy of the repository, E1 to E4 and E6 to global route only,
and are not layouts of the project.

Changes and what each gave
==========================

* **top-10**: hold repaired only in the ECO on the routed layout; setup alone after the tree and at
  global route, with the delay cells barred there. The ECO ran the timer's own hold repair on the
  extracted layout: 5,766 buffers before the 1,690 endpoints under the 12 ps margin, 3.4 an
  endpoint. The ECO then stopped on an error of its own script before writing a layout. Not taken.
* **top-11**: the ECO pads each endpoint under the margin with one delay cell grown from HB1 to
  HB4, and a second where the largest is short (at most three), beside the register: 1,731 cells
  for the 1,690 endpoints. After routing and extraction hold at FF read +3.3 ps, because the
  estimates of the new wires had read the padded paths a few ps long.
* **top-12**: the ECO pads, routes and extracts in two rounds; round two padded 77 endpoints.
  1,808 ECO cells, setup +64.2 ps at SS, hold +12.0 ps at FF. Delay and hold cells 2,631 (768 of
  them the north inputs' port buffers sized as delay cells), repair buffers 5,633: the 815 setup
  buffers that were delay cells at 1.0 are buffers now.
* **E1** (trial): repair may size the top's scan flops after the swap (``SDFHx2`` to ``SDFHx4``),
  with the partition of release 1.0: 4,763 repair buffers at global route, setup +57.7 ps there.
* **E2** (trial): timing-driven global placement off: 4,496 repair buffers after placement but
  10,745 at global route, with setup at -32.8 ps. Not taken.
* **E3** (trial, on top-11's settings): signal wires priced on M6 and M7 (horizontal and vertical)
  in place of M5 before routing: 5,965 repair buffers after placement and 5,955 at global route,
  against 5,660 and 5,633 on M5. The estimate's layer does not set their number. Not taken.
* **top-13**: flop sizing as in E1, taken, on partition-5's views: 4,849 repair buffers, 485 flops
  sized up. The ECO found 1,984 endpoints under the margin (stronger flops give faster
  clock-to-output) and padded 2,170; delay and hold cells 3,011.
* **E4** (trial, on top-13's settings): power recovery after setup repair at global route, to take
  out buffers that do not pay: 4,847 repair buffers and setup at global route down from +57.7 to
  +23.1 ps. Not taken.
* **top-14**: several endpoints on one net share a delay cell: three groups shared. Delay and hold
  cells 3,006.
* **top-15**: the ECO's take-back guard 0 ps: a hold buffer that the timer put in before routing
  goes where hold keeps the 12 ps margin without it, and the pad pass restores the margin with a
  delay cell where one serves in place of a chain. 31 buffers taken back; 2,168 ECO cells; delay
  and hold cells 2,985. Its whole sign-off run was stopped in its last check once top-16 was
  chosen.
* **E5** (trial, on top-15's settings): the placer keeps none of its timing-driven repairs
  (``-keep_resize_below_overflow 0``), and the design repair after placement buffers for slew and
  capacitance alone: 4,337 repair buffers, but 2,346 endpoints under the hold margin against
  1,984, so 3,383 delay and hold cells, and setup +45.1 ps. The buffers that the placer kept had
  also been delay on short paths.
* **E6** (trial): the placer keeps only its second repair pass (``0.2``): 5,435 repair buffers,
  setup -8.9 ps at global route. Not taken.
* **E7** (trial, top-15 and the north inputs padded behind their port buffers): one cell behind a
  port buffer serves every endpoint of that port: 417 ports, 1,997 ECO cells, delay and hold
  cells 2,814, but setup fell to +40.1 ps where a single-endpoint port's cell took a control
  path's slack.
* **E8** (trial, E7 for ports with two endpoints or more, with scan_en, test_mode and rst_core_n,
  and 60 ps of setup kept on every path from the port): 2,567 delay and hold cells; one delay
  cell behind scan_en's port buffer served 167 scan enable pins of the ``clk_cfg`` registers,
  which the flow times against the 80 ps phase window because scan_en is timed on ``clk_core``.
  Setup fell to +19.3 ps: the cell behind rst_core_n's port buffer drove that net across the top,
  and another endpoint cell followed it on one path.
* **E9** (trial, E5 with the port groups of top-16): 3,115 delay and hold cells, 4,337 repair
  buffers, setup +40.0 ps. It meets the repair target and misses the hold target; top-16 does
  the opposite with 300 fewer cells at the top and 14 ps more setup.
* **top-16**: E8 without test_mode and rst_core_n: the north inputs and scan_en padded behind
  their port buffers where two endpoints or more miss. 130 cells behind 418 ports in round one;
  1,746 ECO cells; delay and hold cells 2,563; setup +53.6 ps, hold +11.9 ps at FF. Its whole
  sign-off run failed ``electrical``: 10 pins over the 320 ps slew limit at SS (397 ps at worst),
  all on scan_en's tree, whose first net the HB4 behind scan_en's port buffer now drove. The run
  was stopped there.
* **E10** (trial, top-16 with the chains stitched by clock net): the scan stitch keeps each clock
  net's flops together within its chain (``SCAN_GROUP_CLOCK_NETS``), since half of top-16's ECO
  cells (875) padded ``SI`` pins on links between flops behind different clock gates, where the
  gated branches arrive up to 55 ps apart. ``SI`` pads fell to 94 and the delay and hold cells to
  1,847, but the longer chain wires took 5,476 repair buffers; setup +44.1 ps.
* **E11** (trial, E5 with the chains stitched by clock net and the port groups): 2,010 delay and
  hold cells, 4,411 repair buffers, setup +46.3 ps. Both targets met.
* **top-17**: E11, with the port cells put between the pin and the port buffer, so that the port
  buffer keeps driving its net. 206 cells ahead of 682 ports in round one; 1,155 ECO cells; delay
  and hold cells 2,004; repair buffers 4,411; setup +46.3 ps, hold +12.0 ps at FF. Not taken: the
  placement without the placer's repairs gave the tree builder another tree, whose registers
  arrive at 486.2 ps on average at SS (top-9: 468.6, top-16: 453.1, flow's reports), the
  partitions' clock pins spread over 80.8 ps (42.6 and 43.7), and flat timing on the flow's
  extraction failed: the ``clk_core`` flops of the whole block spread over 114.5 ps at SS
  (limit 100, release 1.0: 65.4), and hold missed by 0.6 ps at SS and 3.0 ps at FF at the north
  inputs, whose budgets count from the mean arrival of every flop. Its sign-off run was stopped.
  Trial E5 had the same tree (484.6 ps, 62.5 ps over the partitions' pins).
* **top-18**: top-16 with the port cells put between the pin and the port buffer, as in top-17.
  134 cells ahead of 418 ports and scan_en; 1,749 ECO cells; delay and hold cells 2,566; repair
  buffers 4,849; setup +53.6 ps, hold +11.9 ps at FF; the clock tree of top-16 (registers at
  453.1 ps on average at SS, the partitions' pins within 43.7 ps). Flat timing on the flow's
  extraction passed, but its ``clk_core`` spread at SS was 67.6 ps against 65.4 at release 1.0:
  partition 7's clock pin arrives at 266.2 ps and partitions 0 and 4 at 309.9, so partition 7's
  flops set the least arrival of the block. Its sign-off run passed every check up to ``drc``
  and was stopped there for top-19.
* **E12** (trial, top-18 with the partitions' clock pins evened out): before padding, the ECO puts
  clock buffers before each partition clock pin that arrives more than 6 ps before the latest at
  SS. Taking the first cell of the list overshot by up to 10 ps (partition 2 at 319.5 ps), and
  flat timing's spread was 52.1 ps.
* **top-19**: E12 with each clock buffer the cell that brings its pin latest without passing the
  latest by the tolerance (and taken out where none can): six buffers, on partitions 2, 3, 6
  and 7; the pins within 6.2 ps at SS (309.0 to 315.1 ps, the flow's report) and 13.3 ps at FF.
  Flat timing's ``clk_core`` spread 47.4 ps at SS. Setup, hold and the delay cells as top-18:
  +53.6 ps, +11.9 ps at FF, 2,567. Its whole sign-off run passed (29 checks, recorded), but
  read hold at +3.4 ps at FF, below the +4 ps that this release keeps, on a scan link between
  two clock gates (``u_build_ingress.layer_two_keys[34]`` to ``u_probe_ingress.main_keys[315]``)
  that the flow read at +11.9 ps or more. Not taken.
* **top-20**: top-19 with a hold margin of 16 ps at scan inputs in the ECO, 12 ps elsewhere:
  2,085 ECO cells, delay and hold cells 2,902. Sign-off's slack check (its own run, ``--only
  slack``) read hold at +4.3 ps at FF, now on a probe ingress register into the spine, and setup
  at +43.0 ps, and the whole sign-off run then passed (29 checks, recorded) with the same
  figures, skew 48.7 ps and the static drop at 1.864% on VSS. Flat timing read hold at FF at
  +10.0 ps on the flow's extraction and +4.3 ps on sign-off's, and a ``clk_core`` spread of
  47.4 ps at SS. This is the release's top.

Results
=======

Flow figures from each run's final report (setup at SS, hold at FF, 5% derates and the
specification's uncertainty). Delay and hold cells are counted as in ``runs/hold_census_1.rst``:
every HB cell and every buffer named by hold repair. Repair buffers are buffers and inverters
named ``rebuffer``, ``load_slew`` and ``max_length``.

==============================  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
figure                          top-9    top-12   top-13   top-14   top-15   top-16   top-17   top-18   top-19   top-20
==============================  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
setup at SS, ps                 +57.1    +64.2    +55.1    +55.1    +55.2    +53.6    +46.3    +53.6    +53.6    +53.6
hold at FF, ps                  +12.0    +12.0    +11.8    +11.8    +11.9    +11.9    +12.0    +11.9    +11.9    +11.8
delay and hold cells            7,312    2,631    3,011    3,006    2,985    2,563    2,004    2,566    2,567    2,902
  ECO delay cells               66       1,808    2,170    2,165    2,168    1,746    1,155    1,749    1,750    2,085
  port buffers as delay cells   902      768      768      768      768      768      768      768      768      768
  other delay cells             6,344    55       73       73       49       49       81       49       49       49
repair buffers                  4,811    5,633    4,849    4,849    4,849    4,849    4,411    4,849    4,849    4,849
placed instances                35,331   not      not      not      31,167   30,745   29,875   30,748   30,755   31,090
                                         counted  counted  counted
cell area, um2, taps included   4,595.2  4,370.5  4,352.4  4,352.0  4,350.2  4,320.5  4,295.7  4,320.1  4,320.9  4,343.0
==============================  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

The 6,344 other delay cells of top-9 were put in by hold repair after the tree and at global
route, and 815 of them by setup repair. In top-15 to top-20 the others are buffers that the
timer's setup repair put in before routing where hold already missed; it pads real misses even
when asked for setup alone.

Repair buffers
==============

The target of fewer than 4,811 is not met: top-20 keeps 4,849. Against release 1.0 counted alike
(4,811 buffers and 815 delay cells that setup repair used as buffers, 5,626) the top has 777
fewer. What was tried:

1. Pricing signal wires on M6 and M7 before routing (E3): more buffers, not fewer. The estimate's
   layer does not set their number.
2. Timing-driven placement off (E2): fewer at placement, twice as many at global route, and setup
   missed.
3. Stronger drivers (E1, top-13): taken; 784 fewer than top-12.
4. Power recovery at global route (E4): two fewer, setup 34 ps worse.
5. The placer's own repairs not kept (E5, E11, top-17): 4,337 to 4,411, the target met. Those
   buffers had also been delay on short paths, so the hold cells rose (3,383) until the chains
   were stitched by clock net (E10, E11: 2,004 to 2,010). But the tree builder then built a
   slower and wider tree on that placement, and flat timing failed on the clock spread (114.5 ps)
   and on hold at the north inputs, against the margins that this release keeps. Not taken. With
   only the placer's second pass kept (E6), 5,435.

The 4,849 left in top-20 are about 4,250 buffers that the placer's timing-driven passes put in
and kept, less those that setup repair after the tree took back, and the design repair's after
placement. By the registers at the ends of their nets (top-15, the same placement): 698 on 614
nets from the spine's registers to the partitions (220 um to the farthest load at the median),
635 on 246 nets from the spine's registers to the column drops (233 um), 442 on 404 nets from the
spine's registers to other logic of the spine, 335 on scan_en's tree to 6,491 scan flops, and about
500 on the build ingress's nets toward the spine (``hold_census_2.rst`` counts them by class).
What limits them is the placement that the placer's repairs give: without those repairs fewer
remain, but the clock tree on that placement breaks the margins.
