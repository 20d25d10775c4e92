Run ZB and top run M: release 1.0 rebuilt in one pass
=====================================================

Run ZB (partition) and top run M are the rebuild of both levels behind release
1.0. A clean clone of commit ``33f8a22`` with an empty ``build/`` ran::

    make -j 2 NUM_THREADS=7 TOP_SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record signoff

from 02:33 UTC on 2026-12-25 to 06:32 UTC, with no stop and no stage run twice.
At 03:04, while the partition was in its first ECO round and the top in its tree
step, commit ``88071dc`` was pulled into the clone. It adds the short-segment
stage to the top bench and changes only ``tests/``, ``runs/``, the README and
``signoff/pending``, which no layout stage reads, so every stage ran on the
inputs that it has at that commit. The top's sign-off read the new bench.

The partition's flow is that of trial ZA (commit ``67e03ba``, trunk rule on the
clock balance's stubs), and run ZB's final DEF equals run ZA's byte for byte.
The top's flow adds the fifth ECO round's buffers for registers on trunk nets
(``abb51f7``), which had only been tried on top run L's database before.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run``, with ``--record``
     - ``signoff run --release``
   * - ``cmc_corr``, run ZB
     - SIGNOFF PASS, 28 checks, 24 minutes at ``-j 4`` (``signoff_corr_zb.txt``)
     - SIGNOFF PASS, 29 checks, 13 minutes at ``-j 4`` (``signoff_corr_zb_release.txt``)
   * - ``cmc_top``, top run M
     - SIGNOFF PASS, 29 checks, 36 minutes at ``-j 8`` (``signoff_top_m.txt``)
     - SIGNOFF PASS, 30 checks, 15 minutes at ``-j 7`` (``signoff_top_m_release.txt``)

A release run adds the ``record`` check, which compares the main figures with
``runs/signoff.csv``. The partition's release run started once its plain run had
recorded run ZB's figures. The top's started at 05:19, beside the plain run's DRC,
so it compared top run M's figures with top run L's recorded ones, and they agree
within the check's bounds. The top's release run left the
kit's extra DRC rules out, as a release above 10,000 cells does, and its DRC
ended 11 minutes into the run, against 36 in the plain run. The clone had no locked limits beside
it, so ``lock`` was not applicable in its runs, and that line is left out of the
excerpts. ``signoff lock`` in the repository passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run Z, top run L
     - Run ZB, top run M
   * - partition setup, slow, aged; fresh
     - +0.092 ns; +0.263 ns
     - +0.025 ns; +0.301 ns
   * - partition hold, fast
     - +0.035 ns
     - +0.034 ns
   * - partition skew and insertion, own check
     - 0.174 ns, 2.001 to 2.175 ns
     - 0.170 ns, 2.005 to 2.175 ns
   * - partition IR drop, VDD and VSS
     - 0.064%, 0.162%
     - 0.065%, 0.164%
   * - partition power; utilisation routed
     - 54.0 mW; 58.6%
     - 53.7 mW; 58.3%
   * - top setup on the views, slow, aged; fresh
     - 0.000 ns (latch borrow); +0.118 ns
     - 0.000 ns (latch borrow); +0.126 ns
   * - top hold, fast
     - +0.057 ns
     - +0.058 ns
   * - top clock slew at typical, worst pin
     - 164.56 ps, failed
     - 89.61 ps
   * - top IR drop, VDD and VSS
     - 0.48%, 0.46%
     - 0.48%, 0.46%
   * - top power on the workload
     - 271.9 mW
     - 271.0 mW
   * - top mutants, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - verdicts
     - partition PASS, top FAIL (``clocks``)
     - PASS on both levels, plain and release

Top clock pin
-------------

Top run L failed ``clocks`` on ``u_regs/reg_valid[1]``, a register that the
tree builder had hung on a trunk net 630 um from its driver. The fifth ECO round
now gives every register on a trunk net a buffer of its own, placed at the
register. On top run M it took 38 registers off trunk nets, and the worst clock
pin slew at the typical corner is 89.61 ps against the 150 ps limit. The flow's
final report puts the top's 3,183 registers at 2.962 to 3.248 ns and the flat
spread over every register at 0.470 ns.

Own checks
----------

``make signoff`` ran the own checks of both levels after the top's sign-off
(``own_checks_zb_m.txt``). All pass except the clock trunk rule at both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Run ZB
     - Top run M
   * - floorplan
     - 51.9% at global placement, 1.498:1
     - channels 39.84 um, margins and port registers in place
   * - clock skew and insertion
     - 0.170 ns, 2.005 to 2.175 ns
     - flat: 0.435 ns, 3.397 ns over 20,327 sinks
   * - clock trunk rule
     - 336 of 829 fail
     - 218 of 419 fail
   * - every flop on a chain
     - 4,281 of 4,281
     - 20,474 of 20,474
   * - scan shift
     - 8 of 8 chains as stitched
     - 9 of 9 chains as stitched
   * - four-state reset simulation
     - RTL passes
     - both netlists pass
   * - flat timing, 8 sessions
     -
     - all pass; setup 0.000 ns at a borrowing lockup latch, hold +0.034 ns
   * - strict antenna deck
     -
     - 18 ratios within the 220 that may stand, none over

``make handoff`` then wrote both levels' views and reports, and its view check
passed 29 checks (``handoff_summary_zb_m.txt``). ``make signoff`` ended with
status 2 because the trunk rule failed, as it must while that check fails.

``scan_en`` is now timed against half the 40 ns shift period
(``doc/spec.rst``, commit ``eac02c7``): setup +16.434 ns and hold +0.280 ns on run
ZB, setup +13.406 ns and hold +0.214 ns on top run M.

Trunk rule
----------

The clock trunk rule fails on 336 of run ZB's 829 trunk nets and on 218 of top
run M's 419. The partition's failures grow in the ECO rounds. After detailed
routing 120 of 467 trunk nets fail, and the first two ECO rounds' clock balance
adds about 360 trunk nets, which the ECO reroutes from the incremental global
route's guides. Those guides cover the whole gcell of each pin on Metal1 to
Metal3, which is what the main route's clipping (``flow/clock_guides.py``) takes
away. Trial ZC repeated run ZB's five ECO rounds from its route (4 threads, in a
separate work tree) with every trunk net's guides clipped to 1.5 um round its
pins before each reroute. The first round's failures went from 180 to 145 of
564, and the final database has 212 of 821, with no routing violation, no open
net and the flow's last slack at +0.02 ns setup and +0.04 ns hold
(``trunk_guides_zc.txt``). What is left is 158 nets with Metal2 or Metal3 more
than 2 um from a pin, which the detailed router lays off its guides on short
nets, and 65 with Metal4 in the LUT band. The change is not in the release's
flow, and trial ZC had no sign-off.

Stage times
-----------

From the first synthesis to the end of the hand-off the rebuild took 3.98 hours
of wall time (``rebuild_zb_m_times.txt``, written by ``scripts/stage_times.py``).
The partition's stages took 2.19 hours of stage time and the top's 2.86 beside
them. Both figures include the release runs, which ran outside ``make`` beside the
top's ECO and sign-off and were logged by the same wrapper. The own checks and the
hand-off took the last 53 minutes and are not in the stage times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run Z and top run L (with stops)
     - Run ZB and top run M
   * - partition detailed routing
     - 21 min
     - 22 min
   * - partition ECO, five rounds
     - 62 min
     - 59 min
   * - partition sign-off
     - 24 min
     - 24 min, and 13 for the release run
   * - top placement and tree
     - 39 min
     - 25 min
   * - top routing
     - 26 min
     - 33 min
   * - top ECO, five rounds
     - 53 min
     - 54 min
   * - top sign-off
     - 40 min
     - 36 min, and 15 for the release run
   * - wall time to the end of the hand-off
     - 4.4 h
     - 4.0 h
