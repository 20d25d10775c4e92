Runs
====

Every run of ``cmc_corr`` at 137.5 MHz, slow corner, ``func`` mode (late cell
derate 1.092, 5% on nets, 0.22 ns setup uncertainty), timed after placement with
estimated wire parasitics. Hold, overflow and DRC are not measured before the
clock tree and routing, so those columns are empty. Area is standard cells and
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - A
     - placement
     - -0.78
     - -19
     -
     -
     -
     - 43,539 (no scan)
     - 955,764
     - :doc:`place_a_to_d`
   * - B
     - placement
     - -3.00
     - -4,880
     -
     -
     -
     - about 48,000
     - not kept
     - :doc:`place_a_to_d`
   * - C
     - placement
     - -1.95
     - -3,018
     -
     -
     -
     - about 48,000
     - not kept
     - :doc:`place_a_to_d`
   * - D
     - placement
     - -1.01
     - -978
     -
     -
     -
     - 44,836 synthesised
     - 975,038 synthesised
     - :doc:`place_a_to_d`
   * - E
     - placement
     - -0.28
     - -21.8
     -
     -
     -
     - 37,113 synthesised
     - 1,059,844
     - :doc:`place_e_to_h`
   * - F
     - placement
     - -0.40
     - -43.2
     -
     -
     -
     - 37,148 synthesised
     - 1,059,933
     - :doc:`place_e_to_h`
   * - G
     - placement
     - -0.10
     - -0.40
     -
     -
     -
     - 37,148 synthesised
     - 1,052,980
     - :doc:`place_e_to_h`
   * - H
     - placement
     - -0.01
     - -0.01
     -
     -
     -
     - 37,114 synthesised, 42,395 placed
     - 1,050,862
     - :doc:`place_e_to_h`, ``cmc_corr_place_h.txt``
   * - I
     - global route
     - -0.01
     - -0.01
     - 1,619 hold buffers, not judged at fast
     - 0
     -
     - about 44,000 placed
     -
     - :doc:`cts_gr_i`
   * - J
     - global route
     - 0.00
     - 0.00
     - +0.05 at both corners, 2,112 + 89 hold buffers
     - 0
     -
     - about 44,000 placed
     -
     - :doc:`cts_gr_j`
   * - K
     - routed, ECO, GDS
     - -1.45 (extracted)
     - -73
     - +0.23 slow, +0.05 fast
     - 0
     - 0 (router)
     - see sign-off excerpt
     -
     - :doc:`route_eco_k`
   * - M
     - routed, ECO round 1 on run J's route
     - -0.36 (extracted)
     - -14.8
     - +0.23 slow
     - 0
     - 0 (router), 38 open clock nets
     - 37,102 synthesised
     -
     - :doc:`route_eco_m`
   * - N
     - run M, open nets routed, ECO round 2, GDS, views
     - -0.14 (extracted)
     - -0.35
     - +0.23 slow, +0.07 fast
     - 0
     - 0 (router), DRC clean; 399 nets without wires
     - see sign-off excerpt
     -
     - :doc:`route_eco_m`, ``signoff_corr_n.txt``
   * - P
     - run N's second round, nets without wires routed, GDS, views
     - -0.21 (extracted)
     - -3.35
     - +0.23 slow, +0.06 fast
     - 0
     - 0 (router), every net routed, no open net
     - 47,964 nets
     -
     - :doc:`route_eco_m`, ``signoff_corr_p.txt``
   * - R
     - run P with a third ECO round and open-net stage, GDS, views
     - -0.21 (extracted)
     - -6.0
     - +0.23 slow, +0.06 fast
     - 0
     - 0 (router), no open net
     - 47,982 nets
     -
     - :doc:`route_eco_m` (no gain, not kept)
   * - S
     - registered coefficient strobe: synthesis to GDS and views, two ECO rounds
     - -0.29 (extracted)
     - -1.90
     - +0.19 slow, +0.065 fast
     - 0
     - 0 (router), sign-off DRC clean
     - 37,150 synthesised
     -
     - :doc:`strobe_s_to_v`
   * - T
     - run S with a third ECO round that moves hold delay cells off failing setup paths
     - -0.097 (extracted)
     - -0.20
     - +0.19 slow, +0.065 fast
     - 0
     - 0 (router), sign-off DRC clean, no open net
     - 48,102 nets
     -
     - :doc:`strobe_s_to_v`, ``signoff_corr_t.txt``
   * - U
     - run T with a fourth ECO round
     - -0.066 (extracted)
     - -0.59
     - +0.19 slow, +0.065 fast
     - 0
     - 0 (router), no open net
     - 48,119 nets
     -
     - :doc:`strobe_s_to_v` (not kept)
   * - V
     - run S's netlist with chains balanced: synthesis to GDS and views, three ECO rounds
     - -0.053 (extracted)
     - -0.053
     - +0.19 slow, +0.066 fast
     - 0
     - 0 (router), no open net
     - 48,052 nets
     -
     - :doc:`strobe_s_to_v`, ``signoff_corr_v.txt``
   * - W
     - run V with a fourth ECO round: SRAM outputs buffered, setup repaired to 0.1 ns
     - +0.036 (extracted)
     - 0
     - +0.19 slow, +0.066 fast
     - 0
     - 0 (router), no open net
     - 48,075 nets
     -
     - :doc:`eco_w_to_x2`
   * - X
     - run W with a fifth round for slew alone, trunks left as routed
     - -0.156 (extracted)
     - -2.21
     - +0.19 slow, +0.066 fast
     - 0
     - 0 (router), 57 clock nets open and routed again
     - 48,094 nets
     -
     - :doc:`eco_w_to_x2` (not kept)
   * - X2
     - run W with a fifth round: slew margin 15%, setup to 0.1 ns, trunks routed anew
     - +0.022 (extracted)
     - 0
     - +0.19 slow, +0.066 fast
     - 0
     - 0 (router), no open net
     - 48,096 nets
     -
     - :doc:`eco_w_to_x2`, ``signoff_corr_x2.txt``
   * - Y
     - ``KNOTS`` = 9 from synthesis: fitted clock estimate, clock balance, Metal5 core straps
       (taken out again by a scripted ECO after they shorted), derated views
     - +0.060 (sign-off)
     - 0
     - +0.175 slow, +0.036 fast (sign-off)
     - 0
     - 0 (router), no open net; whole sign-off SIGNOFF PASS, 29 checks; clock skew 0.201 ns
     - 40,620 timed endpoints
     -
     - :doc:`rebuild_y_k`, ``signoff_corr_y.txt``, ``own_checks_y.txt``
   * - Z
     - clean rebuild of run Y's flow with the Metal5 core straps centred on their own rails,
       the trunk guides clipped and sizing alone from the third ECO round
     - +0.092 (sign-off)
     - 0
     - +0.133 slow, +0.035 fast (sign-off)
     - 0
     - 0 (router), no open net; whole sign-off SIGNOFF PASS, 29 checks; clock skew 0.174 ns
     - 40,620 timed endpoints
     -
     - :doc:`rebuild_z_l`, ``signoff_corr_z.txt``, ``own_checks_z.txt``
   * - ZB
     - release 1.0: ``make signoff`` in one pass from a clean clone, with the clock balance's
       stubs given the trunk rule (its DEF equals trial ZA's)
     - +0.025 (sign-off)
     - 0
     - +0.133 slow, +0.034 fast (sign-off)
     - 0
     - 0 (router), no open net; SIGNOFF PASS, plain and ``--release``; clock skew 0.170 ns;
       trunk rule 336 of 829 fail
     - 40,620 timed endpoints
     -
     - :doc:`rebuild_zb_m`, ``signoff_corr_zb.txt``, ``signoff_corr_zb_release.txt``,
       ``own_checks_zb_m.txt``
   * - ZC
     - trial: run ZB's route and five ECO rounds with the trunk guides clipped before every
       reroute, 4 threads
     - +0.02 (flow, last round)
     -
     - +0.04 (flow, last round)
     - 0
     - 0 (router), no open net; trunk rule 212 of 821 fail; no sign-off
     -
     -
     - :doc:`rebuild_zb_m`, ``trunk_guides_zc.txt``
   * - ZD
     - ``make`` of commit ``8ec3231`` in a clean clone, through detailed routing and three of
       the five ECO rounds, then stopped; its top through detailed routing
     - -0.02 (flow, third round)
     -
     - +0.04 (flow, third round)
     - 0
     - 0 (router); route identical to run ZB's; trunk rule (revised check) 89 of 467 fail at
       the route
     -
     -
     - ``clock_rule_base.txt``, :doc:`tree_trial_ze`
   * - ZE
     - trial on run ZD's placement: clock gates without root buffers, balance buffers that
       leave their drivers halfway back; through detailed routing
     - -0.31 after the tree (estimate)
     -
     - +0.04 after the tree (estimate)
     - 0
     - 0 (router); trunk rule 101 of 624 fail; not kept
     -
     -
     - :doc:`tree_trial_ze`
   * - ZF
     - release 1.1 rebuild: ``make signoff`` from a clean clone of ``eeaaaea``, trunk guides
       clipped before every ECO reroute
     - +0.022 (sign-off)
     - 0
     - +0.133 slow, +0.039 fast (sign-off)
     - 0
     - 0 (router), no open net; SIGNOFF PASS, 28 checks; clock skew 0.173 ns; trunk rule
       158 of 821 fail
     - 40,487 placed
     - 675,668 cells, 1,008,556 with macros
     - :doc:`eco_rounds_zf`, ``signoff_corr_zf.txt``, ``trunk_census_zf.txt``
   * - ZG
     - trial on run ZD's route: the trunks alone routed again, guides clipped to 1.5 and 0.5 um
     -
     -
     -
     -
     - 0 (router); trunk rule 98 and 108 of 467 fail; not kept
     -
     -
     - :doc:`trunk_reroute_zg`
   * - ZH
     - trial on run ZF's main route: the trunks alone routed again on Metal4-Metal5, pins
       reached by via stacks
     -
     -
     -
     -
     - 394 (router, stalled); trunk rule 0 of 467 fail; not kept
     -
     -
     - :doc:`trunk_access_zh`
   * - ZI
     - trial on ZH's first pass: the 134 trunks in its markers routed again on Metal1-Metal5
     -
     -
     -
     -
     - 0 (router); trunk rule 79 of 467 fail; after two short rounds 13 violations and 55 of 467 fail;
       not kept
     -
     -
     - :doc:`trunk_access_zh`
   * - ZJ
     - trials on run ZF's ``6_11_opens.odb``: trunks on Metal4-Metal5, then held as fixed metal
       while the other nets in the markers are routed around them
     -
     -
     - +0.018 slow, +0.030 fast (flow's final stage, after the first hold)
     -
     - trunk rule 0 of 821 fail after each step; 26 places in the kit's deck after the first
       hold; not kept
     -
     -
     - :doc:`trunk_hold_zj`
   * - ZK
     - run ZF's ``6_11_opens.odb`` through the trunk stage (``flow/trunk_stage.sh``, run in
       three parts), then ``final``, ``gds``, ``views`` and sign-off
     - +0.019 (sign-off)
     - 0
     - +0.136 slow, +0.034 fast (sign-off)
     - 0
     - 0 (checker), no open net; SIGNOFF FAIL, 28 passed: ``routing`` and ``drc`` fail at 3
       places of Metal4 spacing between trunks; trunk rule 29 of 821 fail
     - as run ZF
     -
     - :doc:`trunk_hold_zj`, ``signoff_corr_zk.txt``, ``trunk_stage_zk.txt``
   * - ZK2
     - ECO trial on run ZK: the three trunks that sign-off names second routed again on
       Metal1-Metal5 with the others held
     -
     -
     -
     -
     - 1 (checker); sign-off ``routing`` 2 places, ``drc`` M4.b 3; LVS pass; trunk rule 30 of
       821 fail; not kept
     -
     -
     - :doc:`trunk_hold_zj`
   * - ZK3
     - ECO trial on run ZK as ZK2, the held trunks with their patch rectangles
     - +0.019 (sign-off)
     - 0
     - +0.033 fast (sign-off)
     - 0
     - 0 (checker); SIGNOFF PASS, 30 checks; trunk rule 30 of 821 fail
     - as run ZF
     -
     - :doc:`trunk_hold_zj`, ``signoff_corr_zk3.txt``
   * - ZL
     - run ZF's ``6_11_opens.odb`` through ``make TRUNK_STAGE=1 trunks`` (the whole stage in
       one pass), ``final``, ``gds``, ``views`` and ``corr-signoff``
     - +0.019 (sign-off)
     - 0
     - +0.032 fast (sign-off)
     - 0
     - 0 (checker), no open net; SIGNOFF PASS, 29 checks; trunk rule 24 of 821 fail
     - as run ZF
     -
     - :doc:`trunk_hold_zj`, ``trunk_stage_zl.txt``, ``signoff_corr_zl.txt``

Top runs
--------

Runs of ``cmc_top`` on the partition's abstract and views, slow corner ``func``,
extracted. Run A's route was made on run L's views and finished on run P's.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Record
   * - A
     - routed, final, GDS, whole sign-off
     - -1.67
     - -290
     - +0.24 slow, +0.02 fast
     - 0
     - 0 (router), sign-off DRC not finished
     - :doc:`top_layout_a`, ``signoff_top_a.txt``
   * - B
     - run A's route, final and GDS again with renamed scan-out buffers
     - -1.67
     - -290
     - +0.24 slow, +0.02 fast
     - 0
     - as run A
     - :doc:`top_layout_a`, ``signoff_top_b.txt``
   * - C
     - run A's route with the top's ECO, routed, stopped in its antenna round
     - -23 (89 open clock nets)
     -
     - +0.17 slow, +0.01 fast
     -
     - 0 (router), 89 open clock nets
     - :doc:`top_layout_a`
   * - D
     - current netlists, detours round the partitions; routed, ECO, open-net stage, GDS, sign-off without DRC
     - -3.43
     - -677
     - +0.24 slow, +0.05 fast
     - 0
     - 0 (router), sign-off DRC not run
     - :doc:`top_layout_d`, ``signoff_top_d.txt``
   * - E
     - run D's route, ECO with detoured guides routed again, two rounds, run V's views
     - -0.813
     - -126
     - +0.24 slow, +0.049 fast
     - 0
     - 0 (router), no open net
     - :doc:`top_layout_ef` (not kept)
   * - F
     - run D's route, ECO with scaled estimate and slew split, two rounds, run W's views
     - -0.269
     - -0.61
     - +0.24 slow, +0.056 fast
     - 0
     - 0 (router), no open net
     - :doc:`top_layout_ef`
   * - G
     - run F with a third ECO round on run X2's views, GDS with run X2's
     - -0.066
     - -0.066
     - +0.24 slow, +0.04 fast (sign-off)
     - 0
     - 0 (router), no open net; sign-off DRC clean, run alone
     - :doc:`top_layout_ef`, ``signoff_top_g.txt``
   * - H
     - run G with a useful-skew pass: a buffer on the clock pin of sum_reg[49]
     - +0.001 (sign-off; 0.000 at a lockup latch that borrows 0.071 ns)
     - 0
     - +0.24 slow, +0.043 fast (sign-off)
     - 0
     - 0 (router), no open net; whole sign-off SIGNOFF PASS, 30 checks, DRC clean
     - :doc:`top_layout_ef`, ``signoff_top_h_whole.txt`` (``signoff_top_h.txt`` and
       ``signoff_top_drc_h.txt`` are the two earlier runs, without the scan_in hold)
   * - I
     - run H with a fifth ECO round: 0.18 ns more setup margin at the partitions' inputs, and a
       buffer before the second bus stage's clock root (not kept)
     - 0.000 (sign-off, the lockup latch); flat -0.074 on 1 endpoint
     - 0
     - +0.050 fast (sign-off)
     - 0
     - 0 (router); sign-off fails electrical: 4 pins at up to 1.003 ns slew; flat skew 0.570 ns
     - ``top_flat_i.txt``
   * - J
     - run Y's tree views, repair on the scaled estimate, spine at 25% (not kept)
     - -0.90 after the tree (estimate)
     -
     -
     - global route did not converge: clock rules given up net by net
     -
     - :doc:`rebuild_y_k`
   * - K
     - run J with the spine at 21% and Metal4 and Metal5 at 0.1 in global routing
     - +0.657 at global route (estimate)
     - 0
     - +0.188 fast (estimate)
     - 0
     - detailed route at 4,219 violations after 9 iterations; no ECO or sign-off yet
     - :doc:`rebuild_y_k`
   * - L
     - clean rebuild on run Z, placed at a target density of 0.5 with rebuffer chains taken out
     - +0.532 at global route (estimate)
     - 0
     - +0.050 fast (estimate)
     - 0
     - 0 after detailed routing (25 minutes); ECO rounds on run Z's final views
     - :doc:`rebuild_z_l`
   * - M
     - release 1.0 on run ZB, in one pass of ``make signoff``; the fifth ECO round buffers 38
       registers off trunk nets
     - 0.000 at a lockup latch that borrows (sign-off)
     - 0
     - +0.058 fast (sign-off)
     - 0
     - 0; SIGNOFF PASS, plain and ``--release``; clock slew 89.61 ps at typical
     - :doc:`rebuild_zb_m`, ``signoff_top_m.txt``, ``signoff_top_m_release.txt``
   * - HS
     - trial on run ZD's views: hub branches on separate tracks with the hub nets at double
       width, scan chains ordered by placement; through detailed routing
     - -0.291 at detailed route, extracted, before ECO
     -
     - +0.206 (same)
     - 0
     - 0; no trunk net narrow; trunk rule 167 of 419 fail
     - :doc:`top_hub_scan`
   * - N
     - release 1.1 rebuild on run ZF: run HS's changes, antenna areas in the partition's
       abstract, trunks rerouted on whole guides in the ECO rounds
     - -0.738 on 43 solver endpoints (flow's final report, and flat)
     - -9.4
     - +0.049 fast (flow)
     - 0
     - 0 (router); trunk rule 247 of 464 fail, 11 of them narrow; flat skew 0.568 ns
     - :doc:`rebuild_zf_n`
   * - O
     - top run N with a sixth ECO round: weak one-size stages over 0.4 ns buffered (38),
       clock buffers over the fanout limit split, trunk rule on 11 nets (not kept)
     - -0.031 on 1 endpoint (flow's final report)
     -
     - +0.05 fast (flow)
     - 0
     - 0 (router)
     - :doc:`top_fix_q`
   * - P
     - run O's round with a threshold of 0.3 ns (56 stages buffered) (not kept)
     - -0.195 on 5 endpoints (flow's final report)
     -
     - +0.05 fast (flow)
     - 0
     - 0 (router)
     - :doc:`top_fix_q`
   * - Q
     - run P's round with a sizing margin of 0.2 ns (``flow/top_fix.tcl``)
     - +0.042 (flow's final report); flat +0.022 in the partition
     - 0
     - +0.052 fast (flow)
     - 0
     - 0 (router); trunk rule 245 of 467 fail, none narrow; flat skew 0.568 ns
     - :doc:`top_fix_q`
   * - R
     - release 1.1 rebuild of commit ``59f99cb`` on run ZF (repeated byte for byte), in one
       pass of ``make signoff``, with the sixth ECO round
     - +0.070 (sign-off); flat +0.022 in the partition
     - 0
     - +0.056 fast (sign-off)
     - 0
     - 0; SIGNOFF PASS, plain and ``--release``; trunk rule 238 of 456 fail; flat skew 0.422 ns
     - :doc:`rebuild_zf_r`, ``signoff_top_r.txt``, ``signoff_top_r_release.txt``
   * - S
     - release 1.2 rebuild on run ZF (repeated), with the crossing's reset change (commit
       ``c22e6c1``); first sign-off failed ``record`` on the figures of top run R, then
       ``--record``
     - +0.112 (sign-off); flat +0.022 in the partition
     - 0
     - +0.031 fast (sign-off)
     - 0
     - 0; SIGNOFF PASS, 31 checks; trunk rule 188 of 377 fail; flat skew 0.431 ns
     - :doc:`rebuild_zf_s`, ``signoff_top_s.txt``
   * - RK
     - trial: top run R's ``5_opens6.odb`` through the trunk stage's steps outside make, up to the
       first last resort (its later steps spun and were stopped)
     -
     -
     -
     -
     - 10 (checker) after the last resort; trunk rule 86 of 456 fail; no final stage or
       sign-off
     - :doc:`trunk_hold_zj`

Surviving mutants
-----------------

From run V's sign-off (partition) and CI on commit ``66edc50`` (top), with the
fixed draw; the numbers moved with the RTL change, the changes did not. Both
levels pass the bars. Run Y's sign-off (``KNOTS`` = 9) lists partition 24 as a new
survivor, and partition 90 and 95 for the two below. Run Z's sign-off kills 24 and
lists 90 and 95 only (30 of 30, 18 of 20).
Top run L's sign-off lists top 29 as well (28 of 30): the top bench made no
statistics segment under 8 pixels. The interlaced case now cuts lines 4 pixels
into a lane's last patch column on lanes 0 and 3 and checks ``STATUS`` bit 3 on
every lane, and ``signoff run --only mutants`` on commit ``88071dc`` catches it
(29 of 30, 18 of 20, ``runs/top_mutants_short.txt``).

Commit ``2711f1c`` answers the three top survivors left after that run.
``signoff run signoff/cmc_top.toml --only mutants -j 3`` on it catches 29 of 30
and 19 of 20 (``runs/top_mutants_tb.txt``). The new run ``busy`` catches top 91.
Top 104 still survives in sign-off, whose own proof stays undecided, and
``tests/formal/prove_sequencer.sh`` proves it equivalent. Top 19 survives. Its
note names the select net by one alias of the ``test_mode`` net that every
synchroniser shares, and the net it changes, ``u_corr0.u_curves.rst_n``, is the
output of partition 0's own reset synchroniser. The core release sweep added to
``core_reset`` checks the ring side's synchroniser of the core reset
(``u_cdc.u_core_reset_ring``). A scratch bench build with that synchroniser
bypassed fails the sweep in 8 of its 16 trials (answers two ring edges early),
but sign-off's mutant 19 passes it. The crossing's reset change (commit ``c22e6c1``)
moved the top's draw: a check of coverage and mutants on it listed top 21 as a new
survivor, which the ``ring_reset`` run now catches (commit ``e7569c9``,
``runs/reset_crossing.rst``), and top run S's sign-off lists 19 and 104 only (29 of 30,
19 of 20). The rows below give each top survivor as the report names it.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - What catches it, or why nothing does
   * - partition 24 (run Y)
     - the statistics unit's pixel count wraps instead of saturating at 7
     - every kept segment in run Y's cases was a multiple of 8 pixels long. The
       ``short`` test now keeps segments of 12 and 20 pixels cut by ``eol`` and
       catches it (``signoff run --only mutants`` after commit ``2667f4e``: 30 of
       30, 18 of 20)
   * - partition 91
     - SRAM read enable also high during a LUT write
     - changes ``vout_data`` only in cycles with ``vout_valid`` low, which the
       interface leaves free
   * - partition 96
     - ``u_curves.out_valid`` loses its reset
     - the stage before it is held in reset until two edges after the release, so
       the flop is loaded with 0 before anything reads it
   * - top 19: rtl/cmc_reset_sync.sv:23: u_cdc.u_core_reset_ring.test_mode stuck
       at 1 as the condition of 'test_mode ? rst_n : stage2', in the logic of
       u_corr0.u_curves.rst_n
     - partition 0 leaves reset on the edge at which ``rst_n`` rises instead of
       two ``clk`` edges later
     - not caught. Every input of the partition comes from top flops that leave
       reset on the same second edge, and in the two cycles between, the
       partition sees ``vin_valid`` and ``reg_valid`` low, so it stays in its
       reset state. The flags that the top's input registers load without a reset
       reach only logic gated by ``p0_valid``. Not proved equivalent either
   * - top 91: rtl/solver_queue.sv:92: u_solver.u_queue.counter[16] stuck at 0 in
       'counter + 32'd1', in the logic of u_solver.u_queue.counter (Yosys's $add,
       pin A, bit 16 of 32)
     - ``SOLVER_CYCLES`` bit 16
     - caught by run ``busy`` (``+test=busy +seed=10``). All four inputs stay
       queued for 69,090 cycles, and ``SOLVER_CYCLES`` is checked against the
       ring polls, which the mutant's count misses by about 65,536. The run adds 518 us of
       simulation, about 2.3 s of bench time
   * - top, outside sign-off's draw: rtl/solver_sequencer.sv:400: ``if (step[0])`` made
       ``if (step[1])`` in ``UPDATE_READ``
     - the write-back reads the low half of each valid entry 0xC0 + e a third time before
       the update. The data are unchanged. A quiet solve of one input with valid running
       equations takes 135 cycles more, 9 an entry, and the ``workload`` program's longest
       busy period 19,993 to 21,010 cycles
     - caught by run ``foreign``, whose quiet one-patch solve with valid running equations
       must take the 841 cycles of ``doc/solver.rst`` and takes 976 with the fault; every
       run passed it before that check (``runs/solver_fault_400.txt``). The check compares
       counts measured on the RTL, so it shows that the count moved, not which request
       moved it. At the ring the fault shows only as a ``STATS_MEM`` access that waits
       through the update for the solver's next access after its low half, which the
       contract allows
   * - top 104: rtl/solver_sequencer.sv:417: the case match for 'if (completed)
       begin' stuck at 1 as the condition of 'if (completed) begin', in the logic
       of u_solver.u_sequencer.valid
     - the sequencer's ``valid`` set while the last write of the running
       equations still waits for the port
     - equivalent. ``valid`` is read only in ``IDLE`` and ``UPDATE_READ``, which
       the sequencer reaches only after that write completes.
       ``tests/formal/prove_sequencer.sh`` proves the sequencer and its mutant
       equal on every output by k-induction (depth 3, from a start of zeros, all
       inputs free), and its control task, with ``valid`` set while idle, fails
       on an output as it must
