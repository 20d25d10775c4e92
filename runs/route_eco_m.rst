ECO rounds and open clock trunks, runs M and N
==============================================

Runs M and N start from run J's detailed route (``6_1_route.odb``, the same
database as run K) and replace run K's single ECO. Run M is the first ECO round
with the resizer's estimates fixed, run N the second round on run M's result,
each followed by the stage that finds open nets in the extracted parasitics and
routes them again.

Why run K's ECO made timing worse
---------------------------------

Run K's ECO read the extracted parasitics but gave the resizer no estimate for
the nets it changed. Every new or split net was then timed with no wire at all
(``EST-0027 no estimated parasitics``), which is why ``repair_design`` drove
0.24 pF through ``sg13g2_buf_1`` and the path through the knot read select lost
1.2 ns in one cell. The ECO now runs ``estimate_parasitics -placement`` after its
own edits and reads the extracted parasitics again on top, so only changed nets
carry the estimate. Two ordering traps came with it. The estimate must follow the
clock-buffer edits, or the first repair command stops with ``EST-0104
inconsistent parasitics state``. The incremental global route must start after the
repair, or ``repair_timing`` stops with ``GRT-0703``. Each changed net is then
marked for the incremental route by connecting one of its pins again.

Run M also takes the 33 registers that the tree builder had hung on trunk nets
(among them ``u_lut3d/p9_product[2][0]``, whose clock pin slewed at 221 ps at
the typical corner behind 190 fF of trunk wire) onto a small buffer each.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner ``func``, extracted
     - run J routed
     - run K after its ECO
     - run M after round 1
   * - setup WNS
     - -1.36 ns
     - -1.45 ns (sign-off)
     - -0.36 ns
   * - setup TNS
     - -127 ns
     - -73 ns
     - -14.8 ns
   * - worst path
     - ``access_address`` to ``knot_read``
     - the same
     - ``reg_valid`` to a knot clock gate's enable
   * - hold
     - +0.04 ns
     - met
     - +0.23 ns

The paths left after round 1 end at the enables of the knot clock gates. Their
clock pins sit early by design, at about 0.97 ns against 1.77 ns for the
registers behind them, and the ring port's input budget takes 3.6 ns of the
period. The ``o21ai_1`` at the end of each enable also drives its long wire
itself, with a 0.72 ns transition that raises the gate's setup time to 0.35 ns.
A buffer at that driver brings the slew to 0.1 ns and the setup time to 0.14 ns:
on the same database the worst enable path went from -0.36 ns to +0.07 ns in a
trial session. The ECO now adds such a buffer at the driver of every clock-gate
enable over 0.3 ns and every SRAM input over 0.5 ns (the hold delay cells in
front of ``u_bank0`` drove its data pins at 1.2 ns). Run M's round ran before
that step existed, so only run N has it.

Open clock trunks
-----------------

Runs K, L and M each ended with 38 open clock nets, always the same ones, while
the router reported 0 violations. The global-route guides of these nets did not
change between the stages, and run J's own extraction found none of them open.
They are opened by a detailed route that reads their wires from the database:
routed again on their own (pass 1 of the open-net stage), all 38 were closed,
and the next pass, which routed only one other net, opened 21 of them again. A
long Metal5 segment goes missing each time. Every net with a non-default rule
(the clock trunks) now loses its wires ahead of each later detailed route, in the
ECO and in the open-net stage, and is routed again within that session.

The open-net stage (``make eco``, after each round) extracts the database, lists
the nets whose RC network leaves a pin unconnected (``scripts/open_nets.py``),
routes those again and repeats, at most four passes. It fails if a net is still
open after the last pass.

Run N
-----

Run N is run M's round 1 (flow of commit ``b556e7a``) followed by the open-net
stage, round 2 and the open-net stage again with the flow of commit
``009ef0a``, then ``make final gds views``. The first open-net pass, which
routed all 579 trunk nets anew, left no net open. Round 2 added 159 buffers at
clock-gate enables and SRAM inputs, routed 477 changed nets and 617 trunk nets
again (3,187 violations after the first pass, 0 after the ninth) and one antenna
round, and its open-net check found no open net.

.. list-table::
   :header-rows: 1

   * - Figure, flow's own extraction (``reports/6_final_timing.rpt``)
     - slow
     - fast
   * - setup WNS, TNS, failing endpoints
     - -0.140 ns, -0.35 ns, 7 (all in ``u_regs``)
     - +1.98 ns
   * - hold WNS
     - +0.225 ns
     - +0.068 ns
   * - clock insertion, 5,770 sinks
     - 1.675 to 2.203 ns
     - 0.729 to 1.000 ns

The seven paths left start at the ``reg_valid`` port, whose input budget is
3.6 ns, and end at ``u_regs/access_wdata`` and at three knot clock-gate enables.
A third round was not run.

The trunk rule (``scripts/check_clock_rule.py`` on run N) now fails on 134 of
647 trunk nets, against 23 on run J: 19 carry Metal4 in the LUT band, and the
rest carry short Metal2 or Metal3 pieces away from a pin, which the trunks took
when they were routed again among the finished signal wires.

Sign-off of run N
-----------------

The whole run (``runs/signoff_corr_n.txt``) passes DRC, antennas, clocks,
electrical, gatesim, equivalence, power and IR among 20 checks. Setup misses by
-0.14 ns on the seven paths above, and the ``rtl`` check fails on the register
naming of ``u_curves`` as before. Routing, parasitics and LVS find 399 signal
nets without any wire, for example the port net from ``reg_valid`` to its input
buffer and the nets of the buffers at clock-gate enables. The ECO had created
them before the incremental global route started, and a pin connected again did
not make that route give them guides, so the detailed route never saw them.
Extraction writes nothing for a net without wires, so ``scripts/open_nets.py``
did not count them either.

Both gaps are closed in the flow after run N: ``flow/extract.tcl`` lists the nets
without wires, ``scripts/open_nets.py`` counts them as open, and the ECO and the
open-net stage destroy and create each such net again while the incremental
route runs. Run P applies this to run N's second round (``make eco final gds
views`` from ``6_4_eco.odb`` with the flow of commit ``67688a3``). Its first
open-net check listed the 399 nets, one pass routed them with the 617 trunk nets
(0 violations, 0 antenna violations), and the second check found all 47,964 nets
routed and none open. With the 399 nets now wired, the flow's final report reads
-0.214 ns of setup at the slow corner on 45 endpoints (42 in ``u_regs``), hold
+0.226 ns slow and +0.064 ns fast, and clock insertion 1.674 to 2.210 ns.

Sign-off of run P
-----------------

The whole run (``runs/signoff_corr_p.txt``, figures in ``runs/signoff.csv``)
passes routing, parasitics and LVS now, with DRC, antennas, clocks, gatesim,
equivalence, power (50.07 mW) and IR, 22 checks in all. Setup misses by
-0.213 ns on 45 endpoints in ``func`` and by -0.047 ns on 3 in ``func_fresh``,
five pins are 14 ps over the 1 ns slew limit, and the ``rtl`` check still pairs
the ``u_curves`` arrays wrongly.

All the setup paths start at ``reg_valid``. In ``corr_regs`` the write strobe is
``reg_valid & reg_ready``, and it reaches the enables of the 153 knot and 9
matrix clock gates in the same cycle. The gates' clock pins arrive at 1.34 to
1.60 ns, while the port budget counts from the registers' mean arrival of about
2.0 ns, so these enables have about 0.5 ns less than a register path of the same
budget. The logic itself is 14 cells deep through two fanout trees across the
LUT band.

Run R tried a third ECO round on run P (``6_6_eco`` and an open-net stage,
``ECO_ROUND=3``). Its repair took the slack from -0.68 ns (with placement
estimates on the changed nets) to -0.14 ns with 18 buffers and 28 resizes, and
its route and open-net check were clean, but the final extraction read -0.213 ns
again, now on 69 endpoints, and moved the slew misses to five ``u_curves`` pins
at 1.02 ns. The round gained nothing, so the flow keeps two rounds and run P
stays the partition's result. The enables need a registered term in place of the
live ``reg_valid``, which is an RTL change with a full layout run after it.
