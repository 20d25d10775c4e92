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
