Sixth top ECO round (top runs O, P and Q)
=========================================

Top run N, the top of the release 1.1 rebuild, missed setup by 0.738 ns on 43 solver
endpoints and had two ``ring_clk`` buffers at a fanout of 16. The failing paths ran from the
sequencer's state through the divider's control fanout, and two of their stages were
``sg13g2_a22oi_1`` gates, a cell that the kit has in one size, each driving about 53 fF at
0.71 and 0.74 ns of transition. The top's ECO rounds after the first only resize, so nothing
in the flow could mend those stages.

We added a sixth round, ``flow/top_fix.tcl`` (stage ``5_fix`` and its open-net pass
``5_opens6`` in ``mk/top.mk``). It starts from the fifth round's database and its extracted
parasitics, so the five rounds before it and every partition stage were kept by their digests.
It does four things before its incremental route:

* splits every clock buffer over the Liberty fanout limit of 8 into copies beside it, each
  with a group of loads sorted along the longer side of their spread
* gives the trunk rule to clock nets that drive tree cells only, which the fifth round's
  isolation buffers had left at leaf width
* buffers weak stages of the paths within 0.05 ns of failing: a driver with no larger size in
  the library, which is no buffer or inverter, and whose output slews over a threshold gets an
  ``sg13g2_buf_4`` beside it that takes all its loads
* sizes only, with a setup margin, and repairs hold at 0.05 ns, as the rounds before do

A net whose loads moved to a new buffer keeps its name on the driver's side, so it would also
keep its extracted parasitics, which still hold the whole wire. The script renames those nets,
so that both sides are timed on the placement estimate until they are routed.

Runs
----

All three runs used 7 threads on the same input (top run N's ``5_opens5.odb``, run ZF's views).
Slack is the flow's final report (``func``, slow, extracted), whose worst path matched sign-off's
on top run N to the picosecond.

.. list-table::
   :header-rows: 1

   * - Top run
     - Weak-stage threshold
     - Sizing margin
     - Stages buffered
     - Estimate after repair
     - Routed and extracted
   * - N (before)
     - -
     - -
     - -
     - -0.738 (extracted)
     - -0.738 on 43 endpoints
   * - O
     - 0.4 ns
     - none
     - 38
     - -0.163
     - -0.031 on 1 endpoint (``numerator_reg[26]``, a ``sg13g2_nand3_1`` at 0.35 ns)
   * - P
     - 0.3 ns
     - none
     - 56
     - +0.036
     - -0.195 on 5 endpoints
   * - Q
     - 0.3 ns
     - 0.2 ns
     - 56
     - +0.087
     - +0.042; hold +0.052

Run P met setup on the estimate and missed it once routed: one new buffer on the sequencer's
fanout net was an ``sg13g2_buf_4`` on 111 fF of routed wire, and with no violation on the
estimate the sizing left it and several ``buf_8`` stages as they were. Run Q keeps a margin of
0.2 ns in the sizing, which gives the routed result about 0.13 ns of room against the estimate.

Top run Q's sign-off (``runs/signoff_top_q.txt``) finds nothing failing under the pending rows
``cmc_top:slack`` and ``cmc_top:electrical``, so both rows were taken out. Every clock buffer
now drives 8 loads or fewer, ``clkbuf_5_18_0_clk_regs`` (10 loads) among them. Flat timing
passes 8 of 8 sessions, with +0.022 ns of setup in ``func`` at the slow corner (the LUT
interpolator in the partition) and skew 0.568 ns.

The round took 400 s on top run Q and routed 175 nets again, with no routing or antenna
violation after the first pass and no open net.

What did not change
-------------------

The trunk rule still fails at the top: 245 of 467 trunk nets on top run Q against 247 of 464
on top run N. The 11 nets that took the rule now run on Metal4 and Metal5 at double width
between their pins, and like the other failing nets, they fail on Metal2 and Metal3 jogs past
the 2 um pin reach.

The sixth round makes the top's ECO chain longer. A clean rebuild of the commit that has it
had not ended when this record was written.
