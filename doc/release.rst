Release 1.1
===========

Release 1.1 is run ZF with top run Q. Run ZF and top run N come from the rebuild of both
levels from commit ``eeaaaea`` by ``make signoff`` in a clean clone, with commit
``87a8196`` taken in after the top's first ECO round stopped (``runs/rebuild_zf_n.rst``).
Top run N missed setup on the solver and the fanout limit on two ``ring_clk`` buffers. Top
run Q is top run N with a sixth top ECO round (commit ``9a51b58``, ``flow/top_fix.tcl``),
which buffers the one-size stages of the failing paths, splits the clock buffers over the
fanout limit and gives the trunk rule to the nets that the fifth round leaves narrow
(``runs/top_fix_q.rst``).

Release 1.1 carries the review's fixes: the trunk rule as the plan now states it and its
check, the trunks' guides clipped before every ECO reroute in the partition, the top's hub
nets at double width, the top's scan chains in placement order, antenna areas in both
abstracts, the derate correction in the top's Liberty views (matched by clock since commit
``a808e47``, ``runs/top_views_derate.rst``), and the ring station's FIFO read mux.

Release 1.1 is not signed off. Both levels pass ``signoff``, and the clock trunk rule
fails among the own checks.

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run``
     - ``signoff run --release``
   * - ``cmc_corr``, run ZF
     - SIGNOFF PASS, 28 checks (``runs/signoff_corr_zf.txt``)
     - SIGNOFF PASS, 29 checks (``runs/signoff_corr_zf_release.txt``)
   * - ``cmc_top``, top run Q
     - SIGNOFF PASS, 30 checks, setup +0.042 ns and hold +0.052 ns
       (``runs/signoff_top_q.txt``)
     - not run
   * - ``cmc_top``, top run N (before the sixth round)
     - fails ``slack`` (setup -0.738 ns on 43 solver endpoints) and
       ``electrical`` (two ``ring_clk`` buffers at a fanout of 16)
       (``runs/signoff_top_n.txt``)
     - not run

The partition's own checks pass except the trunk rule (158 of 821 trunk nets fail,
``runs/own_checks_zf_n.txt``). The top's pass except the trunk rule (245 of 467), and
flat timing passes 8 of 8 sessions (``runs/own_checks_zf_q.txt``). The hand-off wrote
every view of both levels, the top's Liberty at all three corners among them, and its
view check passes 31 checks (``runs/handoff_summary_zf_q.txt``). The trunk rule stands in
``signoff/pending`` with its figures and cause.

Top run Q is not the product of one clean ``make signoff``: its sixth round ran on top run
N's database after the rebuild. A clean rebuild of commit ``59f99cb`` was started to give
that.

The clock trunk rule belongs to the 15-year service grade. Clock nets above the
leaf buffers switch every cycle for the whole service life, so they must run on
Metal4 and Metal5 at double width, and only the pin access within 2 um of a pin
shape may use a lower layer or the default width. Seven attempts have each moved the
count, and the failing nets that remain reach their Metal4 track from a pin with a
short jog on Metal2 or Metal3 that runs past the 2 um reach, or run on Metal2 and
Metal3 alone between neighbouring cells (``runs/trunk_census_zf.txt``). Routed alone on Metal4 and Metal5 with via stacks
to their pins, every trunk keeps the rule, but the router left 394 violations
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

Either release is rebuilt from the committed files with the tools that the README
names and the IHP SG13G2 kit in ``$PDK_ROOT``, release 1.1 from commit
``59f99cb`` (with the sixth top round) and release 1.0 from ``88071dc``::

    git checkout 59f99cb
    make -j 2 NUM_THREADS=7 TOP_SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record signoff

On this 15-core machine release 1.0 took 4.0 hours (``runs/rebuild_zb_m_times.txt``),
and release 1.1's run ZF and top run N reached the top's GDS after 2.7 hours, with a
stop of 23 minutes in that span (``runs/rebuild_zf_n_times.txt``).
It writes both levels' layouts, the sign-off reports into ``build/signoff/``, the
own checks' logs into ``build/own_checks/`` and the hand-off views and reports
into ``build/handoff/`` (:doc:`integration`). ``make signoff`` ends with a
non-zero status while the trunk rule fails. The release runs are then::

    signoff run signoff/cmc_corr.toml -D build=build/cmc_corr -j 4 --release \
      --out build/signoff/cmc_corr_release
    signoff run signoff/cmc_top.toml -D build=build/cmc_top -D corr=build/cmc_corr \
      -D corr_report=build/signoff/cmc_corr/report.json -j 7 --release \
      --out build/signoff/cmc_top_release
