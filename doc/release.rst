Release 1.0
===========

Release 1.0 of Fleurus-CMC is the correction partition ``cmc_corr`` and the top
``cmc_top`` at ``KNOTS`` = 9, built from commit ``88071dc``. Its layouts are run ZB
(partition) and top run M, which ``make signoff`` rebuilt in one pass from a
clean clone into an empty ``build/`` (``runs/rebuild_zb_m.rst``). The rebuild
started at commit ``33f8a22`` and took in ``88071dc`` before any stage that
reads the files it changes. The commits after ``88071dc`` add records, documents
and ``scripts/worst_paths.py``, which no stage of the build reads.

Sign-off
--------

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

What stays open
---------------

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

The release is rebuilt from the committed files with the tools that the README
names and the IHP SG13G2 kit in ``$PDK_ROOT``::

    git checkout 88071dc
    make -j 2 NUM_THREADS=7 TOP_SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record signoff

On this 15-core machine it took 4.0 hours (``runs/rebuild_zb_m_times.txt``).
It writes both levels' layouts, the sign-off reports into ``build/signoff/``, the
own checks' logs into ``build/own_checks/`` and the hand-off views and reports
into ``build/handoff/`` (:doc:`integration`). ``make signoff`` ends with a
non-zero status while the trunk rule fails. The release runs are then::

    signoff run signoff/cmc_corr.toml -D build=build/cmc_corr -j 4 --release \
      --out build/signoff/cmc_corr_release
    signoff run signoff/cmc_top.toml -D build=build/cmc_top -D corr=build/cmc_corr \
      -D corr_report=build/signoff/cmc_corr/report.json -j 7 --release \
      --out build/signoff/cmc_top_release
