Release 1.1 rebuild with the sixth top round: run ZF and top run R
==================================================================

``make -j 2 NUM_THREADS=7 TOP_SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record signoff`` ran in a clean
clone of commit ``59f99cb`` with an empty ``build/``, from 20:38 to 00:08 UTC. It ran through
in one pass, with no stop and no commit taken in. ``make`` ended with status 2, because the
own check of the clock trunk rule fails at both levels. Everything else that ``make
signoff`` runs passed.

The clone lies outside the folder that holds the locked limits, so sign-off's ``lock`` check
reads "not applicable" in every run below. ``signoff lock`` passes in the working copy.

Partition
---------

The partition is run ZF again, byte for byte: its synthesised netlist, final netlist and DEF
equal those of the rebuild of ``eeaaaea``. Its sign-off passes with 28 checks (and 29 with
``--release``), with the same figures as before: setup +0.022 ns, hold +0.039 ns, skew
0.173 ns. Its own checks pass but the trunk rule, at 158 of 821 trunk nets as before.

Its views are not the same files. The input derate procedure of commit ``a808e47`` matches
the model's values by clock, and it writes the partition's values to within 0.00001 ns of the
earlier procedure. The top's synthesis and power grid come out as in top run N, but its placement, which reads the
views, does not, so top run R is a new top.

Top, top run R
--------------

Top run R has the same flow as top runs N and Q, the sixth ECO round included, on views that
differ in the last digit. It came out better than top run N before the sixth round (-0.370
against -0.562 ns going into the fifth round), and the sixth round then buffered 21 weak
stages, gave the trunk rule to 8 nets that drive tree cells only, and found no clock buffer
over the fanout limit.

============================  ======================  ======================  ======================
figure                        top run N               top run Q               top run R
============================  ======================  ======================  ======================
how made                      rebuild of ``eeaaaea``  top run N + sixth       rebuild of ``59f99cb``
                                                      round
sign-off                      FAIL (slack,            PASS, 30 checks         PASS, 29 checks (lock
                              electrical)                                     not applicable)
``--release``                 not run                 not run                 PASS, 30 checks
setup, slow, aged             -0.738 ns               +0.042 ns               +0.070 ns
setup, slow, fresh            -0.421 ns               +0.328 ns               +0.355 ns
hold, fast                    +0.049 ns               +0.052 ns               +0.056 ns
clock transition, typical     99.3 ps                 99.3 ps                 73.0 ps
power                         261.1 mW                261.1 mW                260.8 mW
flat setup, ``func`` slow     -0.738 ns               +0.022 ns               +0.022 ns
flat skew, insertion          0.568, 3.523 ns         0.568, 3.525 ns         0.422, 3.324 ns
trunk rule                    247 of 464 fail         245 of 467 fail         238 of 456 fail
strict antenna deck           18 within 220           18 within 220           28 within 220
============================  ======================  ======================  ======================

The flat setup of +0.022 ns is the partition's LUT interpolator in every run. The top's own
worst path in top run R is the same solver path as in top run Q, from the sequencer's state
to the divider's numerator, now with 0.070 ns to spare.

Top run R's own checks pass except the trunk rule: floorplan, every flop on a chain (20,474),
the scan shift of all 9 chains, the ``scan_en`` tree, flat timing in 8 of 8 sessions, the
four-state simulation of both netlists and the strict antenna deck
(``runs/own_checks_zf_r.txt``). The hand-off wrote every view, the top's Liberty at all three
corners among them, and its view check passes 31 checks (``runs/handoff_summary_zf_r.txt``).

Stage times
-----------

``runs/rebuild_zf_r_times.txt`` (``scripts/stage_times.py``): 3.50 h from the first synthesis
to the end of the hand-off, 2.28 h of it to the top's GDS. The partition's five ECO rounds
took 58 minutes of stage time, the top's five 45 minutes and its sixth 6.5 minutes. The two
``--release`` runs were made beside the own checks and are left out of that file.

What failed or went unchecked
-----------------------------

* The clock trunk rule, at both levels (``signoff/pending``).
* Flat timing on the kit's own cell Liberty, run after the rebuild, misses setup by
  0.231 ns on 301 endpoints, the worst in the partitions' LUT interpolator, and the
  matrix multipliers by 0.114 ns
  (``runs/flat_timing_kit_r.txt``). Sign-off and the flow read the platform's copy.
* ``flow/top_eco.tcl`` and ``flow/top_fix.tcl`` read the router's marker nets as a Tcl list,
  which drops the backslashes of escaped names, so a cleanup pass would miss such nets
  (found in trial ZI, ``runs/trunk_access_zh.rst``). No cleanup pass ran in top runs N, Q
  or R, each of whose routes ended with no violation.
