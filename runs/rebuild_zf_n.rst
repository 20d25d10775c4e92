Release 1.1 rebuild: run ZF and top run N
=========================================

``make -j 2 NUM_THREADS=7 TOP_SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record signoff`` ran in a clean
clone of commit ``eeaaaea`` with an empty ``build/``, from 15:54 UTC. The clone took in later
commits before the stages that read them (records, ``scripts/flat_timing.*``,
``scripts/strict_antenna.py``; none is an input of a layout stage). It did not run through in
one pass: the top's first ECO round stopped at 17:27 on the new guide clipping, and ``make``
was started again at 17:50 on commit ``87a8196``, which gives the top its own trunk reroute.
The partition's stages, whose inputs that commit does not touch, were kept by their digests.

Partition, run ZF
-----------------

The flow is release 1.0's with the trunks' access guides clipped before every ECO reroute.
Up to the detailed route the database equals runs ZB and ZD byte for byte.

============================  ======================  ======================
figure                        run ZB (release 1.0)    run ZF
============================  ======================  ======================
sign-off                      PASS, 28 checks         PASS, 28 checks
``--release``                 PASS, 29                PASS, 29
setup, slow, aged             +0.025 ns               +0.022 ns
hold, fast                    +0.034 ns               +0.039 ns
clock skew, insertion         0.170 ns, 2.005-2.175   0.173 ns, 2.002-2.175
power                         53.7 mW                 53.5 mW
trunk rule (revised check)    not run                 158 of 821 fail
trunk rule (release 1.0's)    336 of 829 fail         not run
============================  ======================  ======================

Every own check of the partition passes except the trunk rule
(``runs/own_checks_zf_n.txt``). The failing trunks are tabled in
``runs/trunk_census_zf.txt``: 112 of the 158 are driven by tree buffers over 30 um and more,
and 92 have less than 2 um of wire past the pin reach.

Top, top run N
--------------

The top's flow adds the hub branches on separate tracks with the hub nets at double width,
scan chains ordered by placement (``runs/top_hub_scan.rst``), the partition's antenna areas in
its abstract and the top's trunks rerouted on whole guides in the ECO rounds.

Top run N misses setup. The flow's final report reads -0.738 ns on 43 endpoints, all in the
solver, and flat timing the same (``func`` slow; -0.421 ns fresh). The worst path runs from the
sequencer's state register through the divider's control fanout to ``numerator_reg[23]``, and
two of its stages are ``sg13g2_a22oi_1`` gates, a cell the kit has in one size, each driving
about 53 fF at 0.71 to 0.74 ns of transition:

::

     1    0.052    0.707    0.617    7.838 ^ u_solver/_18835_/Y (sg13g2_a22oi_1)
     1    0.054    0.737    0.686    8.783 ^ u_solver/_18843_/Y (sg13g2_a22oi_1)
                   0.093    0.000   10.639 v u_solver/u_engine/u_divider/numerator_reg[23]$_DFFE_PP_/D
                                    -0.738   slack (VIOLATED)

The top's ECO rounds started at -0.776, -0.699, -0.631 and -0.562 ns on extracted parasitics.
Only the first round may buffer, and the later ones can only resize, which cannot help a
one-size gate on a long wire (as on run ZB's worst path, ``runs/worst_path_zb.rst``). Top run
M met setup on release 1.0's RTL, which differs only in the ring station's FIFO read mux.
Its solver was placed with the old chain order. The order by placement moves the solver's
flops, and the hub change moves its clock branches, and no run has separated the two, so the
cause of the longer wires is not known. A scripted ECO round that buffers such
stages on failing paths, before the incremental route as the partition's fourth round does,
is the next step. It was not run.

The top's clock rule check fails on 247 of 464 trunk nets (188 of 441 after the route). Eleven
of them are narrow on Metal4 and Metal5: leaf nets (``clknet_leaf_*_clk_regs``) whose registers
the fifth ECO round moved onto isolation buffers, so that they now drive only buffers, and
which keep the default width that they had as leaves. None was narrow after the route.

Stage times
-----------

``runs/rebuild_zf_n_times.txt`` (``scripts/stage_times.py``): 2.71 h from the first
synthesis to the top's GDS, with 1.96 h of partition stages and 1.86 h of top stages. The
stop between 17:27 and 17:50 is in that span. Both sign-off runs, the own checks and the
hand-off came after it.
