Trial ZG: trunks routed again on their own
==========================================

Trial ZG asks whether the trunks keep to Metal4 and Metal5 when the detailed router takes
them alone, with their pin-access guides clipped tighter. It starts from run ZD's detailed
route (the database of run ZB's route), removes the fill, takes the wires off all 467 trunk
nets, clips their Metal1 to Metal3 guides to the pins grown by a given reach
(``clip_trunk_guides`` of ``flow/route_again.tcl``, the reach made a setting for the trial)
and routes again at 4 threads. Every other net keeps its wires.

=====================================  ===================  ============  ============
                                       ZD, main route       ZG, 1.5 um    ZG, 0.5 um
=====================================  ===================  ============  ============
access guides clipped to               1.5 um               1.5 um        0.5 um
guides dropped (no pin within reach)   0                    0             87
routing violations                     0                    0             0
failing trunk nets                     89 of 467            98 of 467     108 of 467
=====================================  ===================  ============  ============

Routed after the signal nets, the trunks fail more often than in the main route, where they
are routed with everything else, and a tighter reach makes it worse. The router then finds the
tracks near the clock cells' pins taken and reaches its Metal4 track with a longer Metal3 jog.
Typical is ``clkbalance_57_net23100`` on ZD: its Metal4 run takes one track 2.6 um west of the
load pin, and the Metal3 jog from the pin to that track reaches 0.6 um past the 2 um allowed.

The clipping in the ECO rounds is kept: after the first ECO round of the release 1.1 rebuild
(run ZF), 112 of 564 trunk nets fail against 147 of 564 on run ZD's first round, which
reroutes the changed trunks without clipping.
