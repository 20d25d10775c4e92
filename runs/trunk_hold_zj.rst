Trial ZJ: trunks on Metal4 and Metal5, the other nets routed around them
=========================================================================

Trial ZH (``runs/trunk_access_zh.rst``) showed that the detailed router keeps every clock
trunk on Metal4 and Metal5 when it routes the trunks alone with those two layers as its
planar range: each pin is then reached by a via stack on the pin. It stalled at about 390
violations, because the stacks landed on the Metal3 and Metal4 wires of other nets, which a
Metal4-Metal5 session cannot move. Trial ZJ removes that cause. After the trunks' own route,
the trunks are held as fixed metal and the other nets in the markers are routed again on
every layer around them. The sessions below start from the finished databases of release
1.1, before the final stage: run ZF's ``6_11_opens.odb`` (821 trunk nets, 158 failing in its
final database) and top run R's ``5_opens6.odb`` (456 trunk nets, 238 failing).

How the trunks are held
-----------------------

Three ways of holding the trunks were tried in one session each. Only the third one worked:

- Trunk nets made special, with their shapes as special wires and their terminals kept.
  The router ends with a corrupted heap (``Signal 6``, "out of memory" on the partition,
  ``munmap_chunk(): invalid pointer`` on the top), and a later session stops on the written
  database with ``DRT-1011 Access Point not found`` for a trunk's clock pin. The router
  keeps no pin access for a special net's terminals.
- As above, with the ports' terminals taken off their nets too: the router stops at once
  in ``TopLayerBTermHandler::processBTermsAboveTopLayer`` (``Signal 11``).
- The shapes of every trunk copied onto one new special net without terminals; each trunk's
  wire detached and kept, its guides kept aside, and its instance terminals disconnected
  (a port stays connected). After the route, the held net is destroyed, and the terminals,
  wire and guides are given back. A session that only holds and gives back, with no route
  in between, writes a database whose checker report is the same, marker for marker
  (823 and 823).

The checker
-----------

The router's own count after a session is no guide here. It counts 610 after the first
trunk route, where ``drt::check_drc`` in a new session finds 823, 251 of them one-net
spacing on a trunk's Metal4; after a later trunk route it counts 142 where the check finds
117. The check was compared with the kit's deck (``signoff run --only drc``, 1,442 s at
``-j 3``) on the database after the first hold (B below), on which the check gives 295
markers. The deck fails 26 places: Metal2 space 4, Metal3 space 1, Metal4 space or notch
20, Metal5 space 1. Shorts, which the deck does not see, stand among the check's markers
(10 trunk to supply on Metal4, 14 trunk to signal on Metal3). Most one-net spacing markers
lie wholly inside the trunk's merged metal, where a wide wire jogs by less than its width:
of the 251, 246 do. A filter that left those out kept 49 markers, but 15 of the deck's 26
places lie next to a marker that it left out, and those are notches at the jogs. The filter
therefore does not stand. The flow counts every marker, which is stricter than the deck.

Sessions
--------

Partition, from run ZF's ``6_11_opens.odb``; trunk routes on Metal4-Metal5 with
``-via_access_layer Metal1``; holds route on Metal1-Metal5; markers from ``drt::check_drc``:

.. list-table::
   :header-rows: 1

   * - Session
     - What it routes
     - Router's count
     - Checker's markers
     - Failing trunks
     - Wall time
   * - A
     - all 821 trunks, iterations 0 to 2
     - 610
     - 823
     - 0 of 821
     - 642 s, 4 threads
   * - B
     - A held; 291 other nets in A's markers
     - 0
     - 295 (deck: 26 places)
     - 0
     - 333 s, 6 threads
   * - C
     - B's 139 trunks in markers, iterations 0 to 8
     - 399, 111, 81, 15, 7, 7, then iteration 6 stalled at 30% (stopped after 10 minutes)
     - not written
     - not written
     - stopped
   * - C
     - the same, iterations 0 to 5
     - 7
     - 162 (114 one-net spacing, 42 minimum area on lone Metal4 and Metal5 via pads)
     - 0
     - 506 s, 6 threads
   * - D
     - C held; other nets in C's markers
     - 0
     - 159 (42 minimum area)
     - 0
     - 300 s, 6 threads
   * - E
     - D's 29 trunks in markers, iterations 0 to 2
     - 142
     - 117 (3 outside merged metal: 2 trunk-to-trunk shorts, 1 trunk-to-supply short)
     - 0
     - 398 s, 6 threads

The flow's final stage on B (fill added in a scratch session, three antenna violations left unrepaired)
gave setup +0.018 ns and hold +0.030 ns against run ZF's +0.022 and +0.039 ns, with the
insertion delay within 0.002 ns.

Top, from top run R's ``5_opens6.odb``:

.. list-table::
   :header-rows: 1

   * - Session
     - What it routes
     - Router's count
     - Checker's markers
     - Failing trunks
     - Wall time
   * - tA
     - all 456 trunks, iterations 0 to 2
     - 1003
     - not run
     - 0 of 456
     - 670 s, 4 threads
   * - tB
     - tA held; 353 other nets in tA's markers
     - 0
     - 529
     - 0
     - 340 s, 6 threads
   * - tC
     - tB's 164 trunks in markers, iterations 0 to 8
     - 2070, 360, 315, then iteration 3 stalled at 20% (stopped)
     - not written
     - not written
     - stopped
   * - tC
     - the same, iterations 0 to 2
     - 315
     - 328
     - 0
     - 496 s, 6 threads
   * - tD
     - tC held; 39 other nets in tC's markers
     - 0
     - 279 (65 trunk to trunk, 16 trunk to a cell's shape)
     - 0
     - 518 s, 6 threads

What the trial shows: holding the trunks lets the router clear every marker between a trunk
and another net in one session (B, D, tB and tD all end at 0 in the router's count, and the
shorts and spacing to signal nets fall from 380 to 24 on the partition). What is left is
between trunks, or between a trunk and itself: wide Metal4 jogs next to the stacks, and lone
via pads once the router runs past iteration 2. A trunk-only route on Metal4-Metal5 cannot
clear those in every case. No trial database got LVS or a full sign-off.

The flow stage
--------------

``flow/trunk_stage.sh`` runs ``flow/trunk_hold.tcl`` step by step, one session each, on the
database after the last open-net stage (partition ``6_12_trunks``, top ``5_trunks``):

1. route every trunk on Metal4-Metal5, iterations 0 to 2;
2. one round: check, hold (the other nets in the markers routed again around the held
   trunks), check, route the trunks in the markers again on Metal4-Metal5 with every other
   trunk held;
3. last resort, up to three times: the trunks still in a marker routed on Metal1-Metal5 with
   every other trunk held, check, and a hold round for the other nets in the markers, check;
4. fill, supply connections and the antenna check.

It fails unless the checker ends at 0 markers, and the open-net check of the extraction must
find no open net after it. The trunks that are not routed in a step are held in that step
too: in the first run of the stage they were not, and the last resort's route, which reads
them from the database and writes them back, left 46 lone via pads under the minimum area
on 27 trunks that it did not route. Holding them removed that.

Run ZK: run ZF's ``6_11_opens.odb`` through the stage (``NUM_THREADS=6``). The stage ran in
three parts: ``make trunks`` up to the first last resort, which showed the lone via pads and
was stopped; the same steps from round 1's hold with the kept trunks held; and the last-resort
loop as committed from the hold after that. Each part's steps are the committed script's,
under other names (``runs/trunk_stage_zk.txt``).

.. list-table::
   :header-rows: 1

   * - Step
     - Nets routed
     - Router's count
     - Checker's markers
     - Wall time
   * - route, all trunks on Metal4-Metal5
     - 821 trunks
     - 610
     - 823
     - 521 s
   * - hold
     - 279 other nets, one antenna round
     - 0
     - 296
     - 692 s
   * - route, trunks in the markers on Metal4-Metal5
     - 139 trunks, 682 held
     - 22
     - 154
     - 308 s
   * - last resort, Metal1-Metal5
     - 69 trunks, 752 held
     - 0
     - 4 (a trunk-to-trunk short on Metal3, two trunks spaced to a trunk, one trunk to itself)
     - 358 s
   * - hold
     - no other net (the four markers are between trunks)
     - 0
     - 4
     - 306 s
   * - last resort, Metal1-Metal5
     - 6 trunks, 815 held
     - 0
     - 0
     - 250 s
   * - finish
     - fill
     - 0 antenna violations
     -
     - 4 s

Open nets after the stage: 0 of 40,668. Trunk rule: 29 of 821 fail (run ZF: 158), by kind
Metal2 12, Metal3 26, Metal2-Metal3 vias 11, Metal3-Metal4 vias 23; the trunks' Metal4 in the
LUT band is 3,938 um (run ZF 3,844 um). All 29 failing trunks are among the 72 that the last
resort routed on every layer. The flow's final stage reads setup +0.019 ns and hold +0.034 ns
(run ZF +0.022 and +0.039 ns), insertion 1.876 to 2.034 ns at the slow corner.

Sign-off of run ZK (``signoff run`` through ``make corr-signoff``, ``runs/signoff_corr_zk.txt``):
SIGNOFF FAIL with 28 checks passed. LVS, antennas, IR, power, timing (setup +0.019 ns, hold
+0.034 ns), clocks and electrical pass. ``routing`` fails 3 Metal4 spacings between two
trunks (``clknet_0_clk`` and ``clknet_1_1_0_u_regs/commit_clk`` at 885.890, 735.605 um; two
``u_regs`` slope clocks at 1135.870, 635.275 um; a gated clock's root and ``clknet_leaf_2_clk``
at 342.430, 695.755 um), and ``drc`` fails Metal4 space or notch (M4.b) 6 times at the same
three places. The stage's checker passes the same database, and so does a check of the
final DEF read back with the kit's LEFs. The cause of one of the three is given at the end
of this record. The trunk stage is therefore not switched on in the flow
(``TRUNK_STAGE ?= 0``).

Top, top trial RK: top run R's ``5_opens6.odb`` through the same steps, outside make in a scratch
folder (``NUM_THREADS=6``). The stage's route step did not hold the kept trunks in the first
part, as on the partition; the part from round 1's hold on did.

.. list-table::
   :header-rows: 1

   * - Step
     - Nets routed
     - Router's count
     - Checker's markers
     - Wall time
   * - route, all trunks on Metal4-Metal5
     - 456 trunks
     - 1003
     - 1250
     - 601 s
   * - hold
     - 337 other nets, one antenna round
     - 0
     - 529
     - 723 s
   * - route, trunks in the markers on Metal4-Metal5
     - 164 trunks, 292 held
     - 221
     - 372
     - 374 s
   * - last resort, Metal1-Metal5
     - 107 trunks, 349 held
     - 0
     - 10 (9 one-net spacing on a trunk, 1 trunk to trunk)
     - 559 s
   * - hold, then a second last resort
     - no other net, then 6 trunks
     - each spun on 1 violation for over 10 minutes with the router's default iterations;
       both stopped
     -
     -

Trunk rule on the database after the first last resort: 86 of 456 trunk nets fail (top run R:
238). The hold step and the last resort now stop after iteration 9. Continued from there with
the committed last-resort loop (held copies with their patches, iterations 0 to 9,
``NUM_THREADS=6``): the first last resort routed the 6 trunks in the markers (router 1,
checker 2, 319 s), its hold had no other net to route (2 left, 263 s), and the second last
resort routed the one trunk left, ``clknet_1_0_0_u_solver/u_engine/u_regfile/g_word[10].u_gate/gated_clk``
(router 1, checker 2: Metal4 spacing within that net at 798.62, 1415.55 um, 281 s); the
loop was stopped there, so the stage would have ended failing on that net. Trunk rule after
it: 86 of 456. The top trial got no final stage, no open-net check and no sign-off.

ECO trial ZK2 on run ZK: the three trunks that sign-off names second at the three places
(``clknet_1_1_0_u_regs/commit_clk``, ``u_regs/g_curve[0].g_knot[4].slope_clk`` and
``clknet_leaf_2_clk``) routed again on Metal1-Metal5 by the stage's route step with the
other 818 trunks held (``NUM_THREADS=8``, iterations 0 to 9), then ``finish``, ``final``,
``gds`` and ``signoff run --only routing,drc,lvs`` in a scratch folder. The router counted
0, the stage's checker 1 (Metal4 spacing between the two slope clocks at 1135.58,
635.24 um). Sign-off's ``routing`` then finds 2 of the 3 places again (885.890, 735.605 um
unchanged, and 1135.680, 635.275 um, 0.19 um from before); the third is gone. LVS passes.
Trunk rule: 30 of 821 fail. The place at 885.890, 735.605 um stays where it was although
one of its two nets was routed anew, so its cause lies in the held net ``clknet_0_clk``.
The deck fails Metal4 space or notch (M4.b) 3 times at the two places left.

Cause of the place at 885.89, 735.61 um, found afterwards in the GDS and the final DEF: the
held trunk ``clknet_0_clk`` has a patch rectangle on Metal4 at its via stack, written in the
DEF as ``NEW Metal4 TAPER ( 886080 735000 ) RECT ( -100 0 100 570 )``, which runs 0.57 um up
from the stack and ends 0.07 um below the other trunk's 0.4 um wire (885.40 to 885.80 um
from y 735.64 um). ``flow/trunk_hold.tcl`` copies a held trunk from the wire's paths
(``dbWirePathItr``), which give its segments and vias but not these patch rectangles, so the
router routed the other trunk without seeing the patch, and the router's checker did not
mark the gap either. The held copy needs the patches; the Tcl and Python bindings of this
OpenROAD give the decoder's ``getRect`` no usable form (its four results are output
arguments), so they have to be taken another way, for instance from the DEF. That was not
done in this session.

Held copies with their patches
------------------------------

``flow/trunk_hold.tcl`` now writes a DEF of the block before it holds trunks, reads every
patch rectangle of the held trunks from it and adds them to the held copy. On run ZK's
database that gives 5,524 patch rectangles on 817 of the 821 trunks, the same count as the
wire decoder finds there, and the copy of ``clknet_0_clk`` has the rectangle from 885.98,
735.00 to 886.18, 735.57 um on Metal4. A line with ``RECT`` that the reader cannot parse
stops the step (FLW-76); that guard has not been seen failing.

ECO trial ZK3 repeats ZK2 with that change: the same three trunks routed again on
Metal1-Metal5 from run ZK's database, the other 818 held with their patches
(``NUM_THREADS=8``, iterations 0 to 9), then ``finish``, ``final`` and ``gds`` in a scratch
folder. The router counted 0 and the stage's checker 0. ``signoff run --only
routing,drc,lvs,antenna``: routing 6 of 6, DRC 3 of 3, LVS 11 of 11 and antenna pass. The
whole ``signoff run`` on the same folder (``-j 6``, ``runs/signoff_corr_zk3.txt``) gives
SIGNOFF PASS with 30 checks, lock and record among them: setup +0.019 ns, hold +0.033 ns,
power 53.5 mW. Trunk rule: 30 of 821 fail (Metal2 13, Metal3 26, Metal2-Metal3 vias 12,
Metal3-Metal4 vias 24), against 158 on run ZF.

ZK3 is a trial. Its database comes from the stage run in parts before the patch fix, and
an ECO of three trunks outside make. A ``make TRUNK_STAGE=1`` run of the whole stage with
the fix has not been made, nor the top with the stage after its views changed, so the stage
stays off by default.

Run ZL: the whole stage through make
------------------------------------

Run ZL is ``make TRUNK_STAGE=1 trunks`` on run ZF's ``6_11_opens.odb``, then ``final``,
``gds``, ``views`` and ``corr-signoff``, in a worktree beside the release 1.2 rebuild
(``runs/trunk_stage_zl.txt``, ``runs/signoff_corr_zl.txt``). Its first attempt stopped in
the hold step: the antenna round placed diodes while the trunks were held, and
``check_placement`` then failed on 820 cells (DPL-0010, blocked layers), because the held
copy's pin stacks lie over the clock cells as special wiring. The check now runs once the
trunks are released (commit ``932a3d1``). With it the stage ran through in one pass:

.. list-table::
   :header-rows: 1

   * - Step
     - Markers in the checker
   * - route every trunk on Metal4-Metal5 (610 in the router's count)
     - 823
   * - hold the 821 trunks, route 279 other nets around them, one antenna round
     - 271
   * - route the 120 trunks in markers on Metal4-Metal5, 701 held
     - 127
   * - last resort: the 61 trunks still in markers on Metal1-Metal5, 760 held
     - 0

No net is open, and the partition's sign-off passes with 29 checks (``lock`` reads not
applicable outside the working copy): setup +0.019 ns, hold +0.032 ns, power 53.5 mW,
DRC and LVS clean. The trunk rule fails on 24 of 821 trunk nets (run ZF: 158), by
off-layer Metal2 on 9, off-layer Metal3 on 22, vias Metal2-Metal3 on 9 and Metal3-Metal4
on 19 (a net can fail more than one way). All 24 are among the nets of the 127 markers
that sent 61 trunks to the last resort (their names compared with the marker report
``6_12_trunks_work_c1_check.rpt``), so every trunk that the stage keeps on Metal4 and
Metal5 passes the rule.

The stage stays off by default. The top has not been built on run ZL's views, and the
top trial's last resort (trial RK) did not converge, so ``make TRUNK_STAGE=1 signoff`` has
not been run.
