Fleurus-CMC specification
=========================

Fleurus-CMC matches the colour of up to four live studio cameras in an HD
production router. Each input carries SMPTE 292 video (1080i or 1080p30, 74.25
Mpixel/s) as 30-bit RGB with valid and frame flags, one pixel per cycle. Every
input passes through its own correction partition, ``cmc_corr``, which applies a
3x3 matrix, per-channel curves and a 3D LUT, and sums the input over a colour
chart's patches. Once per frame a solver in the top, ``cmc_top``, fits each
input's matrix and curves to the chart and loads them for the next frame.

The design is built on IHP SG13G2 at a 15-year, 24/7 service grade. The four
partitions are one hardened block placed four times. The top also carries the
register ring station and the two pipeline stages of a 256-bit bus that only
passes through.

Ports, registers, number formats and the behaviour seen at the ports are
specified in :doc:`interface`. The solver's arithmetic is in :doc:`solver`.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Work
   * - ``cmc_corr``
     - ``corr_input``
     - input register, pixel and line counters
   * -
     - ``corr_matrix``
     - nine 10x12 multipliers, sums, rounding and clamping
   * -
     - ``corr_curves``
     - ``KNOTS`` knots per channel, segment select, ``y + slope * (x - x_k)``
   * -
     - ``corr_lut3d``
     - four 256x48 banks, tetrahedral interpolation
   * -
     - ``corr_output``
     - output register
   * -
     - ``corr_regs``
     - register port, shadow and active coefficients, commit, LUT writes
   * -
     - ``corr_stats``
     - patch sums into the 256x32 macro, half-word access for the port
   * - ``cmc_top``
     - ``u_corr0`` to ``u_corr3``
     - the four partitions
   * -
     - ``top_video_io``
     - one register on every lane's input and output
   * -
     - bus stages
     - the two stages of the 256-bit bus, no reset
   * -
     - ``top_ring``
     - register ring station (``ring_clk``)
   * -
     - ``top_cdc``
     - four-phase request and acknowledge between ``ring_clk`` and ``clk``
   * -
     - ``top_regs``
     - solver settings, arbitration of the partition register ports
   * -
     - ``top_solver``
     - normal equations, 3x3 least squares, curve fit

Wrappers hold every kit cell that the RTL names: ``cmc_sram_256x48`` and
``cmc_sram_256x32`` for the SRAMs, ``cmc_clock_gate`` for ``sg13g2_slgcp_1``,
``cmc_sync`` and ``cmc_reset_sync`` for synchronisers.

Clocks and modes
----------------

``clk`` runs at 137.5 MHz (7.272 ns). The pixel rate is 74.25 MHz, so a lane
carries 27 pixels in every 50 cycles on average and at least 46% of the cycles
are free for LUT writes and statistics traffic. ``ring_clk`` runs at 25 MHz and
has no phase relation to ``clk``. In scan shift ``clk`` runs at 25 MHz (40 ns).

.. list-table::
   :header-rows: 1

   * - Mode
     - Use
     - Cell derate (early, late)
     - Net derate (early, late)
   * - ``func``
     - functional, end of life
     - 0.95, 1.092
     - 0.95, 1.05
   * - ``func_fresh``
     - functional, new silicon
     - 0.95, 1.05
     - 0.95, 1.05
   * - ``shift``
     - scan shift, end of life
     - 0.95, 1.092
     - 0.95, 1.05
   * - ``shift_fresh``
     - scan shift, new silicon
     - 0.95, 1.05
     - 0.95, 1.05

The late cell derate of 1.092 is the 5% on-chip variation times the 4% ageing
derate. Setup is closed at the slow corner (``slow_1p08V_125C``) in ``func`` and
``shift``. Hold is closed at the fast corner (``fast_1p32V_m40C``) in all four
modes, which covers hold with and without the ageing derate. Setup uncertainty is
0.22 ns and hold uncertainty 0.05 ns on every clock. Transitions are limited to
1.0 ns on data nets and 0.5 ns on clock nets. Clock nets above the leaf buffers
route on Metal4 and Metal5 at double width. Only wiring within 2 um of a pin
shape, which is the via stack of the pin access, may use another layer or the
default width.

Resets
------

``rst_n`` and ``ring_rst_n`` assert asynchronously and release through two-flop
synchronisers. A reset of one domain clears that domain's logic. Each side of the
ring-to-core crossing sees the other side's reset through a two-flop synchroniser
and clears its handshake at its own clock edge, so neither side runs a stale
access and no logic sees a flop change between its clock edges except through its
own reset. The core reset also clears the request toward the core at once, which
only the core's synchroniser reads, so a request is never taken twice. The ring station keeps
its own state through a core reset, so it answers a request that the reset cut
with the outcome-unknown flag and never repeats it. The bus pipeline
has no reset, so a core reset leaves the bus running. The statistics and LUT
macros are not cleared by any reset. The minimum reset lengths are given in
:doc:`interface`.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - P0
     - ``corr_input``
     - input register, line and pixel counters
   * - P1 to P3
     - ``corr_matrix``
     - products of the low and high five pixel bits, sum of six terms a row and
       round, clamp
   * - P4 to P6
     - ``corr_curves``
     - knot compare, segment select, linear segment, clamp
   * - P7
     - ``corr_lut3d``
     - cell index, fractions, fraction sort, four bank addresses, four corner
       weights rotated to the banks
   * - P8
     - ``corr_lut3d``
     - SRAM read, data registered at the macro pins
   * - P9 to P12
     - ``corr_lut3d``
     - weighted pair sums, total and round, clamp, LUT bypass select
   * - P13
     - ``corr_output``
     - output register

A pixel sampled at P0 on edge n leaves the partition from edge n+13. With one
register on each side in the top, the latency from the top's input to its output
is 15 cycles on every lane, against the limit of 16.

P8 holds no logic because the SRAM's clock-to-output is 5.3 ns at the slow
corner and 5.8 ns with the ageing derate. After the 0.22 ns uncertainty 7.05 ns
remain, which leaves about 1.2 ns for the wire to the capturing flop and its setup
time.

The interpolation is computed per corner rather than per difference. With the
corner weights (128 - fa), (fa - fb), (fb - fc) and fc, the sum of weight times
node value equals the formula in :doc:`interface` exactly, and because P7 already
knows which bank holds which corner, the weights are rotated to the banks there.
That removes the 192-bit bank-to-corner crossbar from behind the SRAMs, where the
read path leaves no time for it.

The LUT bank mapping puts node n = 81i + 9j + k in bank n mod 4. Since 81 and 9 are
1 modulo 4, the bank is (i + j + k) mod 4. The four corners of a tetrahedron step
through i, j and k one at a time, so their sums are s, s+1, s+2 and s+3 and they
fall in four different banks. For example pixel (300, 700, 100) has i = 2,
j = 5, k = 0 and fractions 44, 60 and 100. B has the largest fraction, then G,
so the corners are nodes 207, 208, 217 and 298, in banks 3, 0, 1 and 2.

Solver budget
-------------

All four solves must finish within the vertical blanking of one 1080i field:
22 lines of 2,200 samples at 74.25 MHz is 651.9 us, or 89,629 cycles of ``clk``.
The solver handles one input at a time, in the order in which the inputs'
``stats_done`` pulses arrive. :doc:`solver` gives its measured cycle counts.

Floorplan
---------

The top places the partitions in two rows of two with a horizontal spine between
the rows. ``u_corr0`` (north-west) and ``u_corr2`` (south-west) are placed R0,
``u_corr1`` (north-east) and ``u_corr3`` (south-east) are mirrored about the y axis
(MY), so that every partition's east edge with ``clk`` faces the vertical
channel in the middle.

.. list-table::
   :header-rows: 1

   * - Partition edge (R0)
     - Pins
   * - north
     - ``vin_*``
   * - south
     - ``vout_*``, in the gap between the lower LUT banks
   * - east, middle
     - ``clk``, ``rst_n``
   * - west, north half
     - ``reg_*``, ``stats_done``, scan ports

.. figure:: ../runs/cmc_top_final.png
   :width: 100%

   ``cmc_top`` from its GDS, TopMetal1 and TopMetal2 left out (top run M, on
   run ZB).

Inside a partition the data flow from north to south. The statistics macro sits
in the north-west corner with its pins facing south. The input registers, the
matrix and the curve registers fill the northern half. The four LUT banks form
two rows in the southern part, the upper row R0 and the lower row mirrored (MX),
so that all four pin edges face a central band in which the address logic and the
interpolator are placed. The lower banks sit in the south-west and south-east
corners. Every SRAM has a halo of at least 20 um.

.. figure:: ../runs/cmc_corr_final.png
   :width: 100%

   ``cmc_corr`` from its GDS (run ZB): the statistics SRAM in the north-west
   corner, the four LUT banks in two rows across the south, and the logic between
   them.

The partition outline is a 1.5:1 rectangle, wide side horizontal, sized by area
for 52% utilisation (standard cells and macros over the core). The macros alone
take 4 x 596.5 x 118.8 + 416.6 x 118.8 = 332,900 um2. The outline figures are
set from the synthesised netlist and recorded in ``runs/``.

Size
----

The plan sets ``KNOTS`` to the accepted value (9 to 25) that comes nearest the
statement of work's estimate of 19,000 cells a partition, once the first synthesis
has counted the cells. That first synthesis counted 37,114 cells at ``KNOTS`` =
17 (36,089 without buffers and ties), 5,770 of them flops. Every accepted value
leaves the partition above 19,000, so the nearest is the smallest, and ``KNOTS``
is 9. An earlier reading of the rule kept 17 because 9 still missed the estimate,
which inverts it. Each knot holds three shadow and three active coefficients of
10, 10 and 12 bits, so going from 17 to 9 knots removes 3 x 8 x 32 x 2 = 1,536
flops, their 72 clock gates and half of the knot selection in ``corr_curves`` and
the read-back multiplexer in ``corr_regs``.

Synthesis of the RTL at ``KNOTS`` = 9 (run Y) counts 32,557 cells, 4,281 of them
flops, 729 buffers and 11 ties, so the planned size is now 33,000 cells a
partition. The matrix, curves and LUT datapath still take most of it, which is
why the count stays well above the estimate. The top counts 21,421 cells with
the partitions as black boxes, 14,000 of them in the solver, against a planned
26,000.

At 52% utilisation the partition's core is 1,616.64 x 1,069.74 um (1.511:1 for
the core, 1.498:1 for the die of 1,647.36 x 1,099.98 um), with the 15 um inset for
the supply ring (run Y). Two partitions side by side with a 40 um channel give
3,335 um, and two rows with a spine of about 500 um give about 2,700 um, so the
top comes to about 3,500 x 2,850 um with its margins. The top as laid out (top
runs K and L) has a die of 3,523.68 x 2,847.60 um: the partitions stand 39.84 um apart
in each row, the spine between the rows is 506.52 um tall, and the margins
outside the partitions are 94.56 um on the west and east edges and 70.56 um on
the north and south edges, for the register ports, the ring and the bus stages.
The spine is sized for its cells at 21% density. At 25%, with the repair on the
wire estimate scaled to extraction, its global route did not converge (top run J).
Within the spine the placer packs the solver to a target density of 0.5. At 0.7
the repair at global routing filled the solver's area to 87-95% and detailed
routing did not converge there (top run K), while at 0.5 it routed clean in 25
minutes (top run L, and again in top run M).
The 52% is measured on the partition at global placement (``check_floorplan.py``
on ``3_global.odb``), because the outline is sized there from the synthesised
cells, before the clock tree, hold buffers and repair add their area. The
README gives the final utilisation of the routed partition beside it.

The partitions route signals on Metal1 to Metal5 and block those layers, so no
top-level signal crosses a partition. A near lane (``vin0``, ``vin1``, ``vout2``,
``vout3``) has its registers in the margin over its partition's own pins. The far
lanes, the south row's inputs and the north row's outputs, have their registers
near the die's corners on their partition's side, and their wires run down the
outer margin, west for ``vin2`` and ``vout0`` and east for ``vin3`` and
``vout1``, and along the spine to the partition's pins. The west and east
margins therefore carry about 140 nets where the far lanes pass the partitions'
register ports. The channel between the columns is left to the clock and the
partitions' ``clk`` and ``rst_n``. With the far lanes in it, global routing
overflowed at the channel's mouth on the spine (``flow/top_floorplan.tcl``). A
plain channel is at most 40 um wide, which holds about 166 tracks on Metal2 and
Metal4 at the kit's pitch.

Clock tree
----------

The top's tree starts at the spine centre and runs up and down the middle
channel to the four ``clk`` pins, which face each other across it. Inside a
partition the tree starts at the east edge. Metal4 runs north to south and is
blocked over the banks, so a trunk reaches the registers inside the LUT band
through the gap between the bank columns on Metal4 and runs along the band on
Metal5 where it can. The 192 bank data nets need well under a fifth of the band's
Metal4 tracks. Every routed run reports the trunks' Metal4 length inside the band
beside the band's Metal4 usage from global routing (``scripts/check_clock_rule.py``).

The partition's tree is built by the tree builder and then balanced by
``flow/clock_balance.tcl``. From the root down, every subtree whose latest
register is early against the tree's latest by more than one stage gets a buffer
at its head, and registers that hang on a trunk net beside leaf buffers get a
leaf buffer of their own. The pass runs after the tree on the placement estimate
and again in the first two ECO rounds on extracted parasitics. The clock wire
estimate (0.6 ohm and 0.145 fF per um) is fitted to extraction, which matters
here: with the earlier 2.5 ohm per um the tree was balanced to gated branches
that the estimate overrated, and they came out 0.13 to 0.26 ns early once
routed. Gated branches are balanced against the ungated leaves by arrival, so a
clock gate's depth in the tree follows its fanout. The commit gate drives 972
registers and sits higher than a knot gate with 10 to 12.

The top's tree balances its branches against the partitions' registers, which
lie behind each ``clk`` pin by the view's insertion delay. The same pass then
gives buffers to every top subtree that holds a register more than 0.55 ns ahead
of the latest partition register, after the tree and again in the fifth ECO
round, so that the flat skew over both levels stays within 0.6 ns.

.. list-table::
   :header-rows: 1

   * - Budget
     - Partition
     - Top
     - Total
   * - insertion delay, slow corner
     - 2.8 ns
     - 2.3 ns to the partition pins
     - 5.1 ns
   * - skew, flat over every ``clk`` register
     - 0.25 ns
     - 0.35 ns
     - 0.6 ns
   * - static IR drop per rail
     - 2.0%
     - 1.0%
     - 3%

Run ZB, the partition of release 1.0, measures an insertion delay of 2.005 to
2.175 ns and a skew of 0.170 ns over its registers and SRAMs at the slow corner
(``check_corr_clock.tcl``), and a static drop of 0.065% on VDD and 0.164% on VSS
(sign-off). Top run M, built on run ZB, reaches the partition pins at 1.475 to
1.692 ns and drops 0.48% on VDD and 0.46% on VSS. Flat timing over both levels
gives an insertion delay of 3.397 ns and a skew of 0.435 ns over 20,327 ``clk``
sinks, so every budget of the table is met.

Power grid
----------

The partition grid is Metal1 rails, Metal5 straps and TopMetal1 straps, which
are the partition's supply pins. The Metal5 straps come in two kinds. Over the
SRAMs they run every 18 um and cross the macros' Metal4 supply pins. Over the
core they are 1.8 um wide, one VDD and one VSS strap every 75.6 um (20 rows),
north and south of the LUT band but not in it, so that the band's Metal5 tracks
are left to the clock trunk there. Each core strap is centred on a Metal1 rail of
its own net, because a strap over a rail of the other net would block that
rail's via stack up to TopMetal1. The straps join the TopMetal1 straps wherever
they cross. At placement, with the supplies at the TopMetal1 pins, the flow's own
analysis gives a worst static drop of 0.19% on VDD and 0.16% on VSS with the
core straps (run Y's placement), against 0.28% and 0.18% without them on the same
outline (``runs/ir_straps_y.txt``). Run Y's straps sat 0.9 um off their rails and
were taken out of its routed database again (``runs/rebuild_y_k.rst``), so
the routed run Y has the SRAM straps only. The top grid is TopMetal1 and TopMetal2, and its
TopMetal2 straps join the partitions' TopMetal1 pins. The drop limits add, so the partition is
held to 2% and the top to 1% of the supply.

Cross-level timing budget
-------------------------

Every path between the levels runs from register to register, so each partition
port takes half a period, 3.6 ns, on each side as the first budget. The top's
half covers the far row's wire of about 1.2 mm (1.1 ns), the skew between levels
(0.35 ns) and the derate on clock paths after they part. That derate is
1.092 - 0.95 = 0.142 of the diverging clock path, about 0.7 ns for a partition
register at 5.1 ns of insertion, and it is a line of its own in every
cross-level budget. This is why the top registers every video lane at both edges
(R1 in :doc:`design_review`). The budgets are derived again from placed wire
delays.

Timing exceptions
-----------------

The constraints hold few exceptions, and only one of them lies within a clock.

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason and proof
   * - ``set_false_path -setup -through u_corr*/scan_out[*]``
     - top, ``func``
     - A partition's chain leaves it 5.1 ns down the tree, too late for the next
       lockup latch within one functional period. The path lies within ``clk``.
       With ``scan_en`` at 0 no flop reads a scan input, so nothing in the
       functional design depends on these links. The proof is sign-off's
       ``equiv`` check of the top, which holds ``scan_en`` and ``test_mode`` at 0
       and shows the final netlist equal to the RTL, which has no chains. The
       shift modes time the links at 40 ns, and hold stays checked
   * - ``set_max_delay 3.6`` and ``set_false_path -hold`` from ``rst_n``, and
       ``set_max_delay 3.6`` to ``u_corr*/rst_n``
     - both levels, ``func``
     - ``rst_n`` is asynchronous and reaches only reset synchronisers. Its wire is
       bounded to half a period like a data port, and hold has no meaning on it
   * - ``set_max_delay 20.0`` and ``set_false_path -hold`` from ``ring_rst_n``
     - top, ``func``
     - the same for the ring's reset, at half a ring period
   * - ``set_max_delay 7.272`` and ``set_false_path -hold`` between ``clk`` and
       ``ring_clk``
     - top, every mode
     - the clocks are unrelated. Every crossing goes through two-flop
       synchronisers with the words held until the far side takes them, and the
       bound of one ``clk`` period lets a held word settle before the synchronised
       strobe samples it. Sign-off's ``crossings`` check covers the structure
   * - ``set_case_analysis`` on ``test_mode``, ``scan_en`` and the resets
     - both levels, every sign-off mode
     - they select the mode, as the table of modes gives

``scan_en`` is a case constant in every sign-off mode (0 in ``func``, 1 in
``shift``), so sign-off never times its own tree. The tester sets it between
pulses of the 25 MHz shift clock, and a capture pulse follows a ``scan_en`` edge
by one shift period at least, so ``scan_en`` takes half the 40 ns shift period at
the top's port, like the scan data ports. ``scripts/scan_en_timing.tcl`` reads
the ``shift`` constraints of each level's final database, frees ``scan_en`` from
its case value and times it into every scan flop, clock gate and partition pin,
setup at the slow corner and hold at the fast one. The ring's scan flops are
timed against ``ring_clk``.

The partition's flow leaves ``scan_en`` free in ``func`` with half of the 7.272 ns
period, which is stricter, so its tree comes out short. The top's layout stages
repair in ``func`` with ``scan_en`` at 0 and build its tree for slew alone, about
3 ns from the port to the partitions' pins. An earlier version of this check
gave both the top's port and the partition's pin half of the functional period,
a split that the two levels cannot meet together, and top run L missed it by
3.905 ns. Under the shift budget run ZB has 16.434 ns of setup slack and 0.280 ns
of hold, and top run M 13.406 ns and 0.214 ns.

Test
----

Every flop is a scan flop, swapped and stitched by the project's own scripts. A
partition has eight chains. The top stitches its own ``clk`` flops into eight
chains, appends the partitions' chains to them and puts the ``ring_clk`` flops on a
ninth. A lockup latch is placed wherever a chain passes from one clock tree to
another. Clock gates open while ``scan_en`` is 1. With ``test_mode`` at 1 the reset
synchronisers pass the reset pin straight through.

RTL freeze
----------

The RTL of both levels was first frozen at commit ``9abf9b6``, which added the
host lock and the outcome-unknown ring response, the last changes asked for by
the second review. From then on CI also runs coverage. It is frozen again at
commit ``fe73c25``, which sets ``KNOTS`` to 9 and gives short statistics
segments a defined outcome. A later change to the RTL needs a reason from a
report, a review or a failing test, and is listed here with that reason.
Changes since the first freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``corr_regs``: matrix and knot shadow writes take effect one edge after
       the transfer, from a registered strobe (``coef_write``); the interface
       contract gives the new edge and the commit rule that follows from it
     - Run P's sign-off of ``cmc_corr`` (setup in ``func``, slow corner): 45
       paths from the ``reg_valid`` port missed by up to 0.21 ns. The write
       strobe ``reg_valid & reg_ready`` reached the enables of the 162
       coefficient clock gates in the same cycle, and those gates are clocked
       about 0.5 ns before the registers from which the 3.6 ns port budget
       counts. Two ECO rounds and a third (run R) left the miss. A request may
       be withdrawn before its transfer, so ``reg_valid`` cannot leave the
       strobe; the strobe is registered instead
   * - ``KNOTS`` = 9 in ``cmc_corr``, its models, the solver model, the case
       generators and the benches, with nothing else of the function changed
     - The sizing rule sets ``KNOTS`` to the accepted value nearest the
       19,000-cell estimate at the first count. At 37,114 cells that is 9, and
       the earlier reading that kept 17 inverted the rule (see Size)
   * - ``corr_stats``: a segment that ends with fewer than 8 pixels is dropped and
       sets ``STATUS`` bit 3, and the first segment that a patch keeps in a frame
       is written instead of added (48 flags, one a patch)
     - Requests met on the statistics macro when ``eol`` cut a segment short,
       and the interface contract left the sums undefined. The outcome is now
       specified and tested (partition bench run ``short``)
   * - ``top_cdc``: each side clears its handshake on the other side's reset
       through a two-flop synchroniser at its own clock edge, and the station
       reads a pending state of its own instead of the request toward the core;
       the interface contract gives the new flag window after ``rst_n`` falls
     - The far reset cleared the handshake flops asynchronously, while the
       station, the ring read data and ``top_regs`` read them on their own clock
       with their own reset, so an assertion near their clock edge could leave a
       torn read response without the flag or a top register half written. The
       top bench run ``reset_cross`` and its crossing checker fail on the old
       crossing

The synthesis script changed with it (not the RTL): register arrays are mapped
to one register a word before synthesis, and state machines keep their RTL
encoding, so that every register of the netlist pairs with one of the RTL in
sign-off's ``rtl`` check.
