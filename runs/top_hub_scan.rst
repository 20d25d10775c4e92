Clock hub at double width and scan chains by placement
======================================================

The top's clock enters at the north end of the channel between the two
partition columns, runs down the channel to a hub at the spine centre and leaves
it in three directions: lines up and down the channel to the splits that feed
the partitions' ``clk`` pins and the video fences, lines along the spine to the
lockup latches at the partitions' outer edges, and the builder's register tree
inside the spine. Every one of these nets above the leaf buffers carries the
``clock_trunk`` rule (double width on Metal4 and Metal5, from
``flow/grade.py``). This record covers two changes to the top's flow, tried
together in one trial (called trial HS below) against a baseline build of
``main`` at ``8ec3231``.

Both builds ran the same partition views (the baseline's ``handoff_4_cts``) and
the same top floorplan and power grid. The baseline ran ``make -j 2
NUM_THREADS=6 eco top-route``. The trial copied the baseline's ``build/cmc_corr`` and
``build/cmc_top`` and ran ``make NUM_THREADS=4 -o build/cmc_corr/3_global.odb``
for each top stage from ``3_place.odb`` to ``5_route.odb``; the ``-o`` keeps the
partition from being placed again, since ``flow/scan_stitch.tcl`` is among its
inputs but leaves its chains as they were.

Clock nets at the hub
---------------------

The route stage took the clock rule off every clock net driven within 60 by
250 um of the hub buffer, because an earlier global route gave the rule up net
by net in the channel mouths and then stopped (GRT-0183). On the baseline that
left 21 trunk nets at default width, among them ``clk_hub``, ``clk_registers``,
the four lockup lines, the lines to both splits, the register tree's upper
levels and the six delay buffers of ``clk_registers``.

The baseline's tree shows why the mouths were crowded. All branches started on
the hub buffer, so they left it through the same gcells, and the lockup lines
ran along one row of the spine. The delay buffers stood above and below their
branch head in turn, so their links overlapped in one column. The builder also
stood the register tree's root buffers in the channel just north of the spine
(``clkbuf_regs_0_clk`` and ``clkbuf_0_clk_regs`` at y = 1,697 and 1,701 um,
against the spine's top edge at 1,677 um), and their nets ran from the hub up
through the north mouth and back, beside the trunk and the north line.

``flow/top_cts.tcl`` now starts each of the hub's branches 30 um out towards its
own side, the lines north and south in the channel's column and the lockup lines
east or west on lanes 90 um north or south of the hub. Delay buffers fill
columns of eight rows on either side of their branch head, so that most links
are one row long. Root buffers within 60 um of the spine in the channel move to
the hub before the tree is balanced. ``flow/top_route.tcl`` no longer takes the
rule off anything. It gives the rule to the 10 nets that drive leaf buffers and
a few registers besides, which ``flow/grade.py`` counts as leaves and
``scripts/check_clock_rule.py`` counts as trunks. The layer adjustments stay as
they were (Metal4 and Metal5 at 0.1), since global routing needed no more room.

Scan chains
-----------

The release's worst setup path was a scan link from
``u_solver/u_engine/term_shift[4]`` through six ``buf_8`` repeaters into
``scan_lockup_24``. A lockup latch opens on the falling edge of a branch that
arrives before the top registers' (1.7 ns before, on that path), so the link
into it has less than half a period. The stitcher cut the chains from a
serpentine order through bands four rows high and appended the partitions'
chains by nearest ``scan_in`` from the segment's end, so the last top flop of a
chain could stand 2 mm from the latch.

A second cause showed in the link list. Each bus bit is a pair of flops, the
first in the fence at the spine's west end and the second in the fence at the
east end, and since the first drives only the second, the stitcher kept the pair
together in the chain as it does a synchroniser's stages. Every pair then needed
a link back across the die to the next one. On the baseline's placement that made
496 links of 3.2 to 3.6 mm, with 4,816 of the 5,226 repeaters on the top's scan
links.

With ``::scan_order nearest`` (set by ``flow/top_place.tcl`` only, so the
partition's chains do not change), ``flow/scan_stitch.tcl`` now

- keeps a Q-to-D pair together only when both flops lie in the same fence or in
  none, so the bus stages are chained apart;
- takes as a chain's first block the partition chain whose ``scan_in`` lies
  nearest the chain's own flops, and the other blocks by nearest ``scan_in`` as
  before;
- orders the chain's flops by nearest neighbour from ``scan_in`` to that block,
  with the first and last flops fixed as those nearest the two ends, and then
  improves the order with 2-opt moves.

Chain counts and lengths are unchanged: eight chains on ``clk`` of
2,537 to 2,542 shift cycles with four partition chains each, and one of 167 on
``ring_clk``. ``scripts/check_scan_chains.py`` passes on the trial's placement.
The stitcher's log now gives each chain's longest link from the top's own
elements, and ``scripts/scan_links.py`` lists the links of a database, pin to pin
and with the routed length of their nets.

Results
-------

Both columns are from the same partition views and floorplan. Timing is at the
slow corner in ``func`` mode. The placement, tree and global route figures are
the flow's own reports (``reports/3_place_timing.rpt``, ``4_cts_timing.rpt``,
``5_global_route_timing.rpt``). The detailed route has no timing report of its
own, so each ``5_route.odb`` was extracted with ``flow/top_extract.tcl`` and
timed in a scratch session on the tree views, as the first ECO round's
``5_eco_before.rpt`` would time it. Clock rule figures are from
``scripts/check_clock_rule.py``, scan link figures from ``scripts/scan_links.py``
(pin to pin; the routed figure in parentheses adds up the whole nets on the
link, functional branches included).

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Trial HS
   * - setup after placement (estimate)
     - WNS -1.929 ns, TNS -881.8 ns
     - WNS -1.048 ns, TNS -231.2 ns
   * - setup after the tree (estimate)
     - WNS -1.053 ns, TNS -144.8 ns
     - WNS -1.032 ns, TNS -33.5 ns
   * - global route overflow, first route and after repair
     - 0 and 0
     - 0 and 0
   * - global route wire length
     - 5,570,769 um
     - 4,462,596 um
   * - setup and hold at global route after repair (estimate)
     - +0.532 ns, hold +0.204 ns slow, +0.050 ns fast
     - +0.875 ns, hold +0.230 ns slow, +0.050 ns fast
   * - trunk nets without the rule after global route
     - 31 (21 at the hub, 10 that drive tree cells and registers)
     - 0
   * - routing and antenna violations after detailed routing
     - 0 and 0, 638 diodes, one antenna round
     - 0 and 0, 619 diodes, one antenna round
   * - detailed route wire length
     - 4,804,544 um
     - 3,778,337 um
   * - trunk nets narrower than the rule on Metal4 or Metal5
     - 23
     - 0
   * - trunk nets that fail the clock rule check
     - 189 of 413 (178 for Metal1 to Metal3 more than 2 um from a pin)
     - 167 of 419, each for Metal1 to Metal3 more than 2 um from a pin
   * - longest top scan link
     - 3,608 um (3,900 um), 11 repeaters, bus stage 2 to bus stage 1
     - 1,604 um (1,658 um), 4 repeaters, ``u_video_out3`` to ``u_video_out2``
   * - longest link into a lockup latch
     - 2,225 um (2,353 um), 6 repeaters, ``term_shift[4]`` to ``scan_lockup_24``
     - 594 um (991 um), 2 repeaters, bus stage 1 to ``scan_lockup_24``
   * - repeaters on the top's scan links
     - 5,371
     - 340
   * - setup and hold at detailed route (extracted)
     - WNS -0.424 ns, TNS -10.776 ns, hold +0.163 ns slow, +0.028 ns fast
     - WNS -0.291 ns, TNS -0.819 ns, hold +0.206 ns slow, +0.027 ns fast
   * - worst path into a lockup latch at detailed route (extracted)
     - 0.000 ns, borrowing 0.081 ns
     - +0.927 ns, no borrowing

Lines from the trial's logs:

.. code-block:: text

   scan chain 0: 398 flops, 4 block chains, longest link 1605 um (u_video_out3/out_data\[11\]$_DFF_P_ to u_video_out2/out_data\[10\]$_DFF_P_)
   cts: 1 root buffers moved from the channel to the hub
   route: trunk rule on 10 clock nets that drive both tree cells and registers
   Total          2970242        531641           17.90%             0 /  0 /  0
   route: 0 routing violations, 0 antenna violations, 619 diodes, 1 repair rounds after routing

The hub's nets now come out of detailed routing at full width on Metal4 and
Metal5. ``clk_registers``, ``clk_north_1``, ``clk_south_1``, the first segment of
each lockup line, ``clknet_0_clk_regs`` and ``ring_clk`` pass the check.
``clk_hub`` fails only on 1.4 um of Metal3, where the baseline's ran at default
width with 47 um on Metal1 to Metal3. Of the 30 lockup line segments, 2 fail
against 11 on the baseline. The delay buffers' links went the other way: one row
long, the router joins many of them on Metal2, and 51 of the 74 fail against 38.

On the baseline's own tree, the route stage without the old step also ended at 0
overflow after 4 extra iterations (a scratch run of the global route alone), so
the stop on GRT-0183 did not come back on this floorplan either way. The layer
adjustments were not changed, because the spread and the shorter scan wiring
left the global route at 17.9% of its resources against the baseline's 22.8%,
with no overflow near the solver on Metal5 or anywhere else.

The trial's stages took 11 minutes to place, 30 for the tree, 2 for the global
route and 49 for detailed routing, at ``NUM_THREADS=4``.

What was not done
-----------------

- The builder's ``clkbuf_regs_0_clk`` stayed in the channel at y = 1,701 um in
  the trial. The move looks at locations before legalisation, where this buffer
  lay outside the window, and only ``clkbuf_0_clk_regs`` moved. Its nets
  (``delaynet_18_clk``, ``clk_regs``) still run 296 and 284 um on Metal4 through
  the north mouth, at full width. A wider window would need a new tree and route
  to judge, about 80 minutes at four threads, so it was left.
- The clock rule check still fails, now on 167 nets, all for Metal1 to Metal3
  wire more than 2 um from a pin (the open ``clock_trunk_rule`` item in
  ``signoff/pending``). Among them are both nets into the partitions' ``clk``
  pins: each split stands in the channel about 20 um from its two pins, and the
  router joins them on Metal2 and Metal3 only. The 10 nets that drive tree
  cells and registers carry the rule now but still reach their registers on
  lower layers, and 51 delay buffer links fail on Metal2 stubs of about 2 um.
- Setup at detailed route is -0.291 ns before the ECO rounds, on
  ``u_solver/u_sequencer/state[1]`` to ``u_mac/operand_x[13]``. The ECO rounds,
  final stage and sign-off were not run on the trial.
- The partition's chains keep the band order (``::scan_order`` is set by the top
  only). On the baseline's partition placement its longest link is 1,636 um,
  from ``scan_in[0]``.
- The first block of six of the eight ``clk`` chains is ``u_corr2``, whose
  ``scan_in`` pins lie nearest the bus stage 1 fence. Their partition tails then
  cross the die twice. These links leave partition ``scan_out`` pins, which are
  timed for hold only, and they add up to 87 mm against the baseline's 84 mm.
