Trial ZH: trunk pins reached by via stacks
==========================================

The partition's clock trunks must run on Metal4 and Metal5, and only wire within 2 um of a
pin may take another layer. In run ZF's main route 89 of the 467 trunk nets break that
rule, nearly all with a Metal2 or Metal3 jog from a Metal1 pin to their Metal4 track.
Trial ZH asks whether the detailed router can be made to reach those pins with via stacks
only, so that no planar wire of a trunk is left below Metal4.

Every run starts from run ZF's ``6_1_route.odb`` (the main detailed route, before any ECO).
As in trial ZG, the session reads it the way ``flow/detail_route.tcl`` does (``flow/common.tcl``,
``read_db``), removes the fill, destroys the wires of the 467 nets with the ``clock_trunk``
rule and keeps every other net's wires, then runs ``detailed_route -verbose 1`` at 2 threads.
The routing layers are set by ``set_routing_layers -signal``, because this OpenROAD refuses
``-bottom_routing_layer`` (DRT-0509). With Metal4-Metal5 the router has planar edges only on
Metal4 and Metal5 but via edges on every layer, so a Metal1 pin can only be joined by a stack
at a Metal2 and Metal3 track crossing (all five layers share one track grid here). The pins
keep via access on Metal1 (``-via_access_layer Metal1``). The trunk rule comes
from ``scripts/check_clock_rule.py`` and the routing violations from
``drt::detailed_route_num_drvs``. Non-trunk wires were compared net by net (every segment and
via, decoded from the database) against ``6_1_route.odb``. That comparison was a scratch script. ``scripts/trunk_access_trial.tcl`` is the session
script cleaned up. Run again in that form with ZH-c's first-pass settings, it gave the same
394 violations and 0 failing trunk nets.

Guides below the bottom layer did not stop the router: this build reads them without
DRT-0155, so the other nets' Metal1 to Metal3 guides could stay as they were. What did stop
it was a change to the trunks' own guides. With the other nets' guides cleared and the trunks
left with their Metal4, Metal5 and clipped Metal1 guides only (ZH-a), guide processing ended
with ``DRT-0218 Guide is not connected to design`` on 283 trunk nets, because a Metal1 pin
guide no longer touches a Metal4 guide without the Metal2 and Metal3 guides between them.
With every guide left as it was (ZH-b), the trunks' Metal1 to Metal3 guides as
``flow/clock_guides.py`` clipped them, the route started and stalled at about 390
violations. Iteration 3 had done 20% of its work after 5 minutes 40 seconds, so the run was
stopped at 22.5 minutes, because that iteration alone would have taken it past 30 minutes.
ZH-c repeats ZH-b with ``-droute_end_iter 2`` and writes the database after the pass. Then it
routes again on Metal1-Metal5 with ``-droute_end_iter 9`` to clear the violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Layers and guides
     - Failing trunk nets
     - Routing violations
     - Wall time
     - Non-trunk nets changed
   * - ZF, ``6_1_route.odb`` as built
     - Metal1-Metal5, flow's guides
     - 89 of 467
     - 0 (the flow stops on any, FLW-30)
     - 21.8 min (the flow's whole stage in run ZF, at its own thread count)
     - reference
   * - ZH-a
     - Metal4-Metal5, other nets' guides cleared, trunk guides on Metal1, Metal4 and Metal5 only
     - not routed
     - DRT-0218 on 283 trunk nets, 40 times DRT-0229
     - 5.2 min (pin access)
     - no database
   * - ZH-b
     - Metal4-Metal5, every guide kept
     - not written
     - 1387, 388, 394 after iterations 0 to 2, stopped in iteration 3
     - 22.5 min, stopped
     - no database
   * - ZH-c, first pass
     - as ZH-b, ``-droute_end_iter 2``
     - 0 of 467
     - 394
     - 16.2 min
     - 0 of 39,605
   * - ZH-c, second pass
     - Metal1-Metal5 on the first pass's result
     - not written
     - 789, 789, 787 after iterations 0 to 2, stopped in iteration 3
     - 33.9 min in all, stopped
     - no database

So via stacks alone do keep every trunk on Metal4 and Metal5: the first pass of ZH-c passes
the rule on all 467 nets, and it leaves every other net's wires as they were. The trunks'
total wire grows from 64,785 to 65,182 um. The stacks cannot be placed cleanly, though. Each
of the 394 markers involves a trunk net, 134 trunk nets in all. Most are Metal4 spacing
(180) and Metal4 shorts (90) at the 0.4 um trunk wire, and Metal3 shorts (110). A trunk has
no planar Metal3 in this pass, so those are the Metal3 pads of its stacks on another shape.
We take it that the router, with no planar edge on Metal3, can only move a whole stack and
not a pad, and that this is why it stalls once the ripup iterations begin. The second pass
on the full layer range does not repair this either. Its count stays at about twice the
first pass's, with the same mix of layers, and the total wire length stays at 1,865,921 um
over its three iterations, so it changed next to nothing. Why the count doubled was not
found out.

The first pass's report and the rule on its database::

  [INFO DRT-0199]   Number of violations = 394.
  Viol/Layer      Metal2 Metal3   Via3 Metal4 Metal5
  Metal Spacing        2      7      0    180      2
  Short                2    110      1     90      0
  clock rule: LUT band Metal4 in the detailed route: trunks 3486.3 um, every net 54932.6 um, of 789558.8 um of tracks (7.0%)
  clock rule: 0 of 467 trunk nets fail
  clock rule: PASS

The idea does not count, because no run reached 0 routing violations, so nothing is
written into ``flow/``. The following were not checked. The first pass's database was
written before the fill went back in (the rule does not read fill), and it got no antenna,
timing or sign-off check. The second idea (pin access settings such as
``-via_in_pin_bottom_layer``, ``-via_in_pin_top_layer`` and ``-min_access_points``, or the trunk
guides cut to Metal4 and Metal5 plus a pin-sized stack) was not run for lack of time.
The router's source maps every guide onto whole gcells of 7.2 um, so a pin-sized stack
would likely act as the clipped guides of trial ZG did. A variant that might clear the stall
is a second pass that opens only Metal3 for the 134 nets in the markers. This OpenROAD has
no per-net layer range for the detailed router, so that would need those nets routed in a
session of their own.

Settings of the runs (``6_1_route.odb`` of run ZF, ``NUM_THREADS=2``)::

  ZH-a  set_routing_layers -signal Metal4-Metal5; detailed_route -via_access_layer Metal1
  ZH-b  set_routing_layers -signal Metal4-Metal5; detailed_route -via_access_layer Metal1
  ZH-c  set_routing_layers -signal Metal4-Metal5; detailed_route -via_access_layer Metal1 -droute_end_iter 2
        set_routing_layers -signal Metal1-Metal5; detailed_route -droute_end_iter 9

Trial ZI: marker trunks routed again on every layer
---------------------------------------------------

Trial ZI starts from ZH-c's first pass, whose 333 clean trunks already keep the rule, and asks
whether routing only the trunks in its markers again, this time on Metal1-Metal5 with planar
access, clears the 394 violations. The session is ``scripts/trunk_access_trial.tcl`` with
``TRIAL_MARKERS`` set to the first pass's DRC report. The script takes every ``net:`` name from
the report's ``srcs:`` lines, and of those only the 134 trunk nets lose their wires. The other
173 nets in the markers and the 333 clean trunks keep theirs. Then it runs a plain
``detailed_route`` on Metal1-Metal5. The names are taken with their backslashes, because
``findNet`` needs them. Read as a Tcl list, as the cleanup passes of ``flow/top_eco.tcl`` read
them, the escapes are dropped and 79 of the 134 trunks are not found. The figures below come
from the script as committed. A run of the same script before the commit gave the same wires
on every net, in 544 s instead of 530 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Layers and nets routed
     - Failing trunk nets
     - Routing violations
     - Wall time
     - Non-trunk nets changed
   * - ZF, ``6_1_route.odb`` as built
     - Metal1-Metal5, every net
     - 89 of 467
     - 0
     - 21.8 min (whole stage)
     - reference
   * - ZH-c, first pass (ZI's input)
     - Metal4-Metal5, all 467 trunks
     - 0 of 467
     - 394
     - 16.2 min, 2 threads
     - 0 of 39,605
   * - ZI-a
     - Metal1-Metal5, the 134 trunks in ZH-c's markers
     - 79 of 467
     - 0 (390, 96, 94, 5, 0 after iterations 0 to 4)
     - 8.8 min, 3 threads
     - 3 of 39,605
   * - ZI-b, first round
     - as ZI-a, ``-droute_end_iter 2``
     - 44 of 467
     - 94 (390, 96, 94)
     - 9.0 min, 3 threads
     - 0 of 39,605
   * - ZI-b, second round
     - Metal1-Metal5, the 49 trunks in the first round's markers, ``-droute_end_iter 2``
     - 55 of 467
     - 13 (132, 13, 13)
     - 9.3 min, 3 threads
     - 0 of 39,605

In ZI-a the router clears the markers in five iterations, but the rule is nearly back where
run ZF had it. Of the 79 failing nets, 46 are among the 134 that were routed again, and
these took planar Metal2 and Metal3 to their pins once they could. The other 33 come from
the 333 trunks that kept their wires. The router changed the wires of 44 of those, and every
one of the 33 is among them. The failing trunks also carry more off-layer wire than in run
ZF (1,388 um in all against 379 um, median 4.3 um against 1.4 um per failing net), and only
36 of the 79 also fail in run ZF. Three non-trunk nets changed as well. Two of them
(``u_regs/_0531_`` and ``u_regs/net20975``) moved wire from Metal5 to Metal3, and the third,
a clock net without the trunk rule, has the same lengths and via count but different
shapes. ``u_regs/net20975`` now has the one antenna violation of the session (at
``u_regs/_3891_/A1``), where ZH-c had none.

ZI-b stops after iteration 2 to see what the last two iterations did. They are the router's
"guides tiles" iterations. Up to iteration 2 only the 134 trunks changed, no other net, and
44 of them fail. The 94 markers left are spacing on Metal4 (60) and Metal5 (33) and one
Metal4 short, on 52 nets of which 49 are trunks. So it is the last two iterations that clear
those markers by moving 44 kept trunks and three other nets, and that adds 35 failing
trunks. The second round of ZI-b routes those 49 trunks again and leaves 13 markers (12 of
them Metal5 spacing) on 13 nets, 11 of them trunks. Its count does converge, from 394 to 94
to 13, but the failing trunks climb from 0 to 44 to 55 on the way, 12 new failures against
one net repaired. Again no other net changed.

The report and the rule on ZI-a's database::

  [INFO DRT-0199]   Number of violations = 0.
  trial: first pass on Metal1-Metal5, 0 routing violations, 530 s
  trial: 0 routing violations, 1 antenna violations
  clock rule: 79 of 467 trunk nets fail
  clock rule: FAIL

The hybrid does not clean up. On Metal1-Metal5 the router clears the stacks' markers by
giving trunks back the Metal2 and Metal3 jogs that trial ZH removed, on the trunks it routes
again and on kept trunks it moves in repair. The fewer markers are left, the more trunks
fail (0, 44, 55 and 79 at 394, 94, 13 and 0 markers). So neither ZI-a nor ZI-b reaches both
0 violations and 0 failing trunks, and ZI-a with 0 violations is only 10 failing nets better
than run ZF. Nothing is written into ``flow/``. ZI-a needed no second round, because its
first ended at 0 violations. The wall times depend on the load beside the runs (ZI-b's three
iterations took longer than ZI-a's five), so they are not compared. No database of ZI got a
timing or sign-off check. The non-trunk comparison is against ``6_1_route.odb`` with the
same scratch script as ZH.

Settings of the runs (``NUM_THREADS=3``, ``TRIAL_LAYERS=Metal1-Metal5``)::

  ZI-a  TRIAL_IN, TRIAL_MARKERS: ZH-c's first-pass database and DRC report
        set_routing_layers -signal Metal1-Metal5; detailed_route
  ZI-b  as ZI-a, TRIAL_ARGS=-droute_end_iter 2
        second round: TRIAL_IN, TRIAL_MARKERS: the first round's database and DRC report
