Run ZB's worst setup path: a one-size gate on a long wire
=========================================================

Run ZB's worst setup path (+0.025 ns, ``runs/worst_paths.txt``) runs through the LUT
interpolator's product adder and ends at ``u_lut3d/p9_product[1][23]``. Its last stage is an
``sg13g2_xnor2_1`` that drives a single flop over 58.2 fF of wire, with a 0.771 ns transition
and 0.708 ns of delay. The slow transition also raises the flop's setup time to 0.528 ns.

::

     1   58.1666    0.7714    0.7077    8.4728 ^ u_lut3d/_20322_/Y (sg13g2_xnor2_1)
                    0.7716    0.0102    8.4830 ^ u_lut3d/p9_product[1][23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                             -0.5275    8.5079   library setup time

No repair step had a move left for it:

- ``repair_design`` sees no violation. The net's 58 fF is under the cell's 0.3 pF limit in the
  sign-off Liberty, and 0.771 ns is under the 1.0 ns data transition limit, also with the fifth
  round's 15% slew margin (0.85 ns).
- From the third ECO round on, ``repair_timing`` may only resize (``flow/eco.tcl``,
  ``setup_moves``), because buffering stopped those sessions (run Y). The kit has
  ``sg13g2_xnor2`` in one size only, so the gate cannot be resized.
- The first two rounds may buffer, but they repair only to a margin of 0.05 ns. The path's
  slack in those rounds was not recorded, so whether they saw it is not known.

A buffer near the xnor2's output, or the flop placed beside its fan-in, would take about
0.4 ns off this path. It would come from a round that may buffer repairing with a larger
margin, or from a transition limit on nets whose driver has a single size. Neither is in the
release 1.1 flow, and the path is met in sign-off as it stands.
