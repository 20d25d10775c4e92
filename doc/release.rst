Releases
========

Release 1.2
-----------

Release 1.2 carries the reset change of the ring-to-core crossing (commit ``c22e6c1``):
each side of ``top_cdc`` now sees the other side's reset through a two-flop synchroniser
and clears its handshake at its own clock edge, and the interface contract gives the new
flag window after ``rst_n`` falls (``runs/reset_crossing.rst``). The change touches only the
top, so the partition is run ZF again, with the same sign-off figures, and the top is top
run S, rebuilt on run ZF's views from an empty ``build/`` (``runs/rebuild_zf_s.rst``). The
rebuild was made in the working copy in three make commands, the last at commit
``e7aef94``, and not in one pass from a clean clone.

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run``
     - ``signoff run --release``
   * - ``cmc_corr``, run ZF
     - SIGNOFF PASS, 30 checks (``runs/signoff_corr_zf_rebuild_s.txt``)
     - SIGNOFF PASS, 30 checks (``runs/signoff_corr_zf_rebuild_s_release.txt``)
   * - ``cmc_top``, top run S
     - SIGNOFF PASS, 30 checks, with ``--record`` after the first run failed only
       ``record`` on top run R's figures; setup +0.112 ns, hold +0.031 ns
       (``runs/signoff_top_s.txt``)
     - SIGNOFF PASS, 31 checks, ``record`` among them (``runs/signoff_top_s_release.txt``)

Release 1.2 is not signed off. Both levels pass ``signoff``, and every own check passes
but the clock trunk rule, which fails on 158 of the partition's 821 trunk nets and on 188
of the top's 377 (``runs/own_checks_zf_s.txt``). The flow's trunk stage, off by default,
took the partition to 24 of 821 in run ZL with sign-off passing, but no top has been
built on it (``runs/trunk_hold_zj.rst``). Flat timing passes 8 of 8 sessions and names
the solver's conditioning shift by its own paths since commit ``f4983b3``.

Release 1.1
-----------

Release 1.1 is the rebuild of both levels by ``make signoff`` in a clean clone of commit
``59f99cb``, in one pass with no stop (``runs/rebuild_zf_r.rst``). Its partition is run ZF,
which the rebuild repeated byte for byte, and its top is top run R. The release's first
rebuild, of commit ``eeaaaea`` (``runs/rebuild_zf_n.rst``), gave run ZF with top run N,
which missed setup on the solver and the fanout limit on two ``ring_clk`` buffers. Commit
``9a51b58`` added a sixth top ECO round (``flow/top_fix.tcl``), which buffers the one-size
stages of the failing paths, splits the clock buffers over the fanout limit and gives the
trunk rule to the nets that the fifth round leaves narrow. Run on top run N's database it
gave top run Q (``runs/top_fix_q.rst``), and the rebuild of ``59f99cb`` then gave top run R
from scratch.

Release 1.1 carries the review's fixes: the trunk rule as the plan now states it and its
check, the trunks' guides clipped before every ECO reroute in the partition, the top's hub
nets at double width, the top's scan chains in placement order, antenna areas in both
abstracts, the derate correction in the top's Liberty views (matched by clock since commit
``a808e47``, ``runs/top_views_derate.rst``), and the ring station's FIFO read mux.

Release 1.1 is not signed off. Both levels pass ``signoff`` in the one clean ``make
signoff``, and every own check passes but the clock trunk rule.

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run``
     - ``signoff run --release``
   * - ``cmc_corr``, run ZF
     - SIGNOFF PASS, 28 checks (``runs/signoff_corr_zf_rebuild_r.txt``)
     - SIGNOFF PASS, 29 checks (``runs/signoff_corr_zf_rebuild_r_release.txt``)
   * - ``cmc_top``, top run R
     - SIGNOFF PASS, 29 checks, setup +0.070 ns and hold +0.056 ns
       (``runs/signoff_top_r.txt``)
     - SIGNOFF PASS, 30 checks (``runs/signoff_top_r_release.txt``)
   * - ``cmc_top``, top run Q
     - SIGNOFF PASS, 30 checks (``runs/signoff_top_q.txt``)
     - not run
   * - ``cmc_top``, top run N
     - fails ``slack`` (setup -0.738 ns on 43 solver endpoints) and
       ``electrical`` (two ``ring_clk`` buffers at a fanout of 16)
       (``runs/signoff_top_n.txt``)
     - not run

In the clean clone, which lies outside the folder of the locked limits, every run reads
``lock`` as not applicable, so the counts of top run R are one lower than top run Q's.
``signoff lock`` passes in the working copy.

The own checks of the rebuild pass except the trunk rule, which fails on 158 of the
partition's 821 trunk nets and on 238 of the top's 456 (``runs/own_checks_zf_r.txt``). Flat
timing passes 8 of 8 sessions. The hand-off wrote every view of both levels, the top's
Liberty at all three corners among them, and its view check passes 31 checks
(``runs/handoff_summary_zf_r.txt``). The trunk rule stands in ``signoff/pending`` with its
figures and cause.

The clock trunk rule belongs to the 15-year service grade. Clock nets above the
leaf buffers switch every cycle for the whole service life, so they must run on
Metal4 and Metal5 at double width, and only the pin access within 2 um of a pin
shape may use a lower layer or the default width. Eight attempts have each moved
the count, and the failing nets that remain reach their Metal4 track from a pin
with a short jog on Metal2 or Metal3 that runs past the 2 um reach, or run on
Metal2 and Metal3 alone between neighbouring cells (``runs/trunk_census_zf.txt``).
Routed alone on Metal4 and Metal5 with via stacks to their pins, every trunk keeps
the rule, but the router left 394 violations, and routing the trunks in those
markers again on every layer cleared them while 79 trunks failed again
(``runs/trunk_access_zh.rst``).

Release 1.0, below, was the first release whose two levels both pass ``signoff``.
Its top, top run M, was built on run ZB's partition, so it is not a top for run ZF.

Release 1.0
-----------

Release 1.0 of Fleurus-CMC is the correction partition ``cmc_corr`` and the top
``cmc_top`` at ``KNOTS`` = 9, built from commit ``88071dc``. Its layouts are run ZB
(partition) and top run M, which ``make signoff`` rebuilt in one pass from a
clean clone into an empty ``build/`` (``runs/rebuild_zb_m.rst``). The rebuild
started at commit ``33f8a22`` and took in ``88071dc`` before any stage that
reads the files it changes. The commits after ``88071dc`` add records, documents
and ``scripts/worst_paths.py``, which no stage of the build reads.

Sign-off of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run``
     - ``signoff run --release``
   * - ``cmc_corr``, run ZB
     - SIGNOFF PASS, 28 checks (``runs/signoff_corr_zb.txt``)
     - SIGNOFF PASS, 29 checks (``runs/signoff_corr_zb_release.txt``)
   * - ``cmc_top``, top run M
     - SIGNOFF PASS, 29 checks (``runs/signoff_top_m.txt``)
     - SIGNOFF PASS, 30 checks (``runs/signoff_top_m_release.txt``)

A release run repeats the checks of the plain run and compares the main figures
with ``runs/signoff.csv``. Above 10,000 cells it leaves the kit's extra DRC rules
out, and the plain runs above include them. Every figure, with the run that made
it, is in the table of targets in ``README.md``.

The own checks ran on the same databases (``runs/own_checks_zb_m.txt``). All pass
except the clock trunk rule, so the release is not signed off (see below).

What stayed open in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock trunk rule belongs to the 15-year service grade. Clock nets above the
leaf buffers switch every cycle for the whole service life, so they must run on
Metal4 and Metal5 at double width (Metal5 only over the LUT band), and only pin
access within 2 um of a pin shape may use a lower layer or the default width.
Release 1.0 fails the rule at both levels, on 336 of the partition's 829 trunk
nets (run ZB) and on 218 of the top's 419 (top run M). Each of them has wire off
Metal4 and Metal5 or narrower than double width, or Metal4 over the LUT band. The clock
skew and slew limits are met at both levels, but they do not stand in for the
rule, which is there for the wires' service life.

Release 1.0 is therefore not signed off in the statement of work's sense, which
asks for one clean ``make signoff`` with SIGNOFF PASS at every level and the
project's own checks passing. Both levels pass ``signoff``, but ``make signoff``
ends with a non-zero status because the own check of the trunk rule fails at
both levels.

Three attempts have each lowered the count. The third, clipping the trunks'
guides again before every ECO reroute, left 212 of 821 on a trial and is not in
the release's flow (``runs/rebuild_zb_m.rst``). The row stays in
``signoff/pending``.

The other known limits for integration are listed in :doc:`integration`.

Rebuilding
----------

Each release is rebuilt from the committed files with the tools that the README
names and the IHP SG13G2 kit in ``$PDK_ROOT``, release 1.2 from commit ``932a3d1``
(whose stages' inputs are those of ``e7aef94``, with the own checks of ``f4983b3``),
release 1.1 from ``59f99cb`` and release 1.0 from ``88071dc``::

    git checkout 932a3d1
    make -j 2 NUM_THREADS=7 TOP_SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record signoff

On this 15-core machine release 1.0 took 4.0 hours (``runs/rebuild_zb_m_times.txt``),
release 1.1 took 3.5 hours, 2.3 of them to the top's GDS (``runs/rebuild_zf_r_times.txt``),
and release 1.2's three make commands 2.9 hours to the end of the top's first sign-off
(``runs/rebuild_zf_s_times.txt``).
It writes both levels' layouts, the sign-off reports into ``build/signoff/``, the
own checks' logs into ``build/own_checks/`` and the hand-off views and reports
into ``build/handoff/`` (:doc:`integration`). ``make signoff`` ends with a
non-zero status while the trunk rule fails. The release runs are then::

    signoff run signoff/cmc_corr.toml -D build=build/cmc_corr -j 4 --release \
      --out build/signoff/cmc_corr_release
    signoff run signoff/cmc_top.toml -D build=build/cmc_top -D corr=build/cmc_corr \
      -D corr_report=build/signoff/cmc_corr/report.json -j 7 --release \
      --out build/signoff/cmc_top_release
