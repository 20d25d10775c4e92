Integration notes
=================

``cmc_top`` is placed in the router chip as one hard macro. It contains the four
correction partitions ``u_corr0`` to ``u_corr3`` (one ``cmc_corr`` block placed
four times, with five SRAMs each) and, in the spine between the two rows, the
solver, the register ring station and the two stages of the 256-bit bus. Signals
route on Metal1 to Metal5 inside the macro and the supply grid takes TopMetal1 and
TopMetal2, so no chip signal crosses it. The die of top run M is 3523.68 x
2847.60 um (``README.md``). Ports, registers and transfer rules are in
:doc:`interface`, sizes and budgets in :doc:`spec`.

Hand-off views
--------------

The views are built from the committed RTL and scripts and are never committed.
``make handoff`` (``mk/handoff.mk``) takes the final stages of the partition run
``CORR`` and the top run ``TOP`` (``build/cmc_corr`` and ``build/cmc_top`` unless
given on the command line) as they stand, and writes ``build/handoff/cmc_corr/``
and ``build/handoff/cmc_top/``. A missing input stops it with the name of the target
that makes it, and every step leaves its log in ``build/handoff/logs/``. To rebuild
everything from the RTL, run ``make -j 2 NUM_THREADS=7 signoff``. It takes both
levels to GDS, runs both sign-off runs and the own checks, and runs the hand-off at
its end.

.. csv-table::
   :header: "View", "``cmc_corr``", "``cmc_top``", "Written by"

   "layout", "``cmc_corr.gds``", "``cmc_top.gds``, partitions merged in", "``flow/gds.py``, ``flow/top_gds.py``"
   "netlist", "``cmc_corr.v``", "``cmc_top.v``, partitions as instances", "``flow/final.tcl``, ``flow/top_final.tcl``"
   "parasitics", "``cmc_corr_CORNER.spef``", "``cmc_top_CORNER.spef``", "``flow/final.tcl``, ``flow/top_final.tcl``"
   "abstract", "``cmc_corr.lef``, TopMetal1 supply pins", "``cmc_top.lef``, TopMetal2 supply pins", "``flow/views.tcl``, ``flow/top_views.tcl``, antenna areas by ``flow/lef_antenna.py``"
   "timing", "``cmc_corr_CORNER.lib``", "``cmc_top_CORNER.lib``", "``flow/views.tcl``, ``flow/top_views.tcl``"
   "constraints", "``cmc_corr_MODE.sdc``", "``cmc_top_MODE.sdc``", "``flow/top_views.tcl``"
   "manifest", "``build/handoff/manifest.tsv``, both folders", "", "``scripts/manifest.py``"

CORNER is ``slow``, ``typ`` or ``fast`` and MODE is ``func``, ``func_fresh``,
``shift`` or ``shift_fresh``.

Each Liberty file is written in a session with its corner alone, because with
several corners loaded every model gets the slow corner's clock-to-output, which
would hide hold misses. The clock port's driving cell is left out, since
``write_timing_model`` would add its delay to every arc and the chip drives the
pin itself. The clock tree is propagated, so the arcs carry the insertion delay.
``write_timing_model`` also sets the SDC's derates aside. ``flow/views.tcl``
therefore moves every setup and hold value of the partition's inputs by what the
derates add on its own cells (about 0.13 ns of setup at the register port).

The top's Liberty views get the same correction in ``flow/top_views.tcl``. Each
input value moves by what the derates add on the top's own data and clock paths to
the edge register, reset synchroniser or partition pin where the input ends, and a
partition's check values enter as its view gives them, already corrected. The
values are matched by input, edge and clock, and the paths are launched as
``write_timing_model`` launches them, from the default arrival clock with the port
delays set aside. On release 1.1's top (top run N) the correction first stopped,
because it took the worst of ``scan_en``'s two clocks (``clk`` 2.767 ns against
``ring_clk`` 4.003 ns of setup at the slow corner, ``runs/handoff_summary_zf_n.txt``).
Matched by clock, it wrote all three views from copies of top run N's data and
moved 1702 values at each corner, setup by 0.02 to 0.41 ns and hold by 0.04 to
0.34 ns (``runs/top_views_derate.rst``). The release 1.2 rebuild wrote them for
top run S (``runs/handoff_summary_zf_s.txt``).
Run by ``flow/top_views.tcl`` on the partition's tree database (4_cts, commit
``8ec3231``) in place of a top, the correction moved all 297 input values, setup by
0.04 to 0.20 ns and hold by 0.11 to 0.15 ns. A value that the paths without derates
do not repeat stops the step (FLW-51) and leaves no view, and so do a value without
paths (FLW-50) and a check of the paths that the model lacks (FLW-52).

Both abstracts carry antenna areas, so that the chip's antenna check sees the
gates behind each input pin and the driver behind each output pin.
``write_abstract_lef`` writes none, and ``flow/lef_antenna.py`` adds them in the
same make step from the level's database. An input gets ``ANTENNAGATEAREA``, the
sum of the gate areas of every cell or macro input on its net inside the level,
and an output gets ``ANTENNADIFFAREA``, the diffusion area of the output that
drives it. The values are read at run time from the kit's cell and SRAM LEFs, and
for the partition pins inside the top from the partition's abstract. On the tree
database (4_cts) of a partition run from commit ``8ec3231``, the inputs had 0.1092
to 2.9016 um2 of gate area (``clk``, two ``sg13g2_buf_16``) and the outputs 0.6324
to 2.8272 um2 of diffusion.

The areas are written without a layer, and antenna diodes inside a level are not
counted at its inputs. OpenROAD's ``check_antennas`` reads no layer on a pin's
gate or diffusion area, and it leaves ``ANTENNAPARTIALMETALAREA`` out of a block
pin's ratios, so no partial metal area is written. In a test with a 200 um Metal2 wire to a block pin of
0.2 um2 gate area, the ratio read 200.10 with and without 40 um2 of partial metal,
and 0.5 um2 of diffusion given on Metal4 still cleared the Metal2 wire. In the
routed partition of the same run (6_1_route), 28 of the 77 input nets and 45 of
the 62 output nets also have wiring above their pin's layer, so a gate or driver
may join such a pin only through higher metal. The top therefore keeps its diode
beside each partition input and beside each gate that a partition output drives
(``flow/top_route.tcl``). On the routed top of the same rebuild (5_route), laid out
on the abstract without areas, ``check_antennas`` given the partition's areas
finds no violation. With the 564 diodes at the partition pins disconnected, it
finds 23 nets into partition inputs (video inputs of ``u_corr2`` and ``u_corr3``,
register data of ``u_corr0``), where without the areas it found 5 nets and none at
a partition pin.

The SDC files are each sign-off mode's constraints as sign-off reads them: the
mode's SDC with ``AGED`` at 1 (0 in the fresh modes), the case analysis of the
mode and the port budgets tied to a reference register. Sign-off picks that
register once per corner. The hand-off loads all three corners and takes the
register nearest the mean at every corner, so that one file serves a mode. A
``set_units`` line is added because ``write_sdc`` leaves it out.

``manifest.tsv`` lists every file of both folders with its size in bytes, the
stage that made it, the commit (marked ``-dirty`` when tracked files had changes)
and its sha256. ``scripts/check_views.py`` then checks the views against each
other. It compares the LEF outline and pins with the GDS, the LEF pins with the
netlist's ports, the supply pins with the level's top metal, the antenna areas
of every signal pin of the abstract, each SDC's names with
the netlist, each Liberty file's pins and arcs with the ports and each SPEF's nets
with the netlist, and it confirms that the partition views are those the top was
built with. ``make check-handoff`` runs it again, and
``python3 scripts/manifest.py build/handoff --verify build/handoff/manifest.tsv``
checks a copy of the folder against its manifest.

Port budgets
------------

Data ports are registered at the top's edge (``top_video_io``, the bus stages and
the ring station). The delays below come from ``constraints/cmc_top_func.sdc`` and
``constraints/cmc_top_shift.sdc``. Sign-off holds the same figures in
``signoff/cmc_top.limits.toml`` for the functional modes and in the
``[[timing.port]]`` entries of ``signoff/cmc_top.toml`` for the shift modes and
the remaining ports. They count from the mean arrival of the clock at the
registers of the layout, not from the clock pin (``at_mean_arrival``), so the
chip balances its own registers on these ports to that arrival. The chip's side of
a path must take no more than the max figure and no less than the min of 0 ns.

.. csv-table:: Port budgets in ns, max / min
   :header: "Ports", "Dir", "Clock", "Edge", "``func``", "``shift``", "Driver or load"

   "``vin0_*`` to ``vin3_*`` (35 each)", "in", "``clk``", "north", "2.9 / 0.0", "2.9 / 0.0", "``sg13g2_buf_8``"
   "``vout0_*`` to ``vout3_*`` (35 each)", "out", "``clk``", "south", "3.6 / 0.0", "3.6 / 0.0", "20 fF"
   "``bus_in_data[255:0]``, ``bus_in_valid``", "in", "``clk``", "west, at the spine", "4.0 / 0.0", "4.0 / 0.0", "``sg13g2_buf_8``"
   "``bus_out_data[255:0]``, ``bus_out_valid``", "out", "``clk``", "east, at the spine", "3.3 / 0.0", "3.3 / 0.0", "20 fF"
   "``ring_in_data[15:0]``, ``ring_in_valid``", "in", "``ring_clk``", "north, west end", "16.0 / 0.0", "16.0 / 0.0", "``sg13g2_buf_8``"
   "``ring_out_data[15:0]``, ``ring_out_valid``", "out", "``ring_clk``", "north, west end", "16.0 / 0.0", "16.0 / 0.0", "20 fF"
   "``scan_in[7:0]``", "in", "``clk``", "west", "3.6 / 0.0", "20.0 / 0.0", "``sg13g2_buf_8``"
   "``scan_out[7:0]``", "out", "``clk``", "west", "3.6 / 0.0", "20.0 / 0.0", "20 fF"
   "``scan_in[8]``", "in", "``ring_clk``", "west", "20.0 / 0.0", "20.0 / 0.0", "``sg13g2_buf_8``"
   "``scan_out[8]``", "out", "``ring_clk``", "west", "20.0 / 0.0", "20.0 / 0.0", "20 fF"
   "``scan_en``", "in", "``clk``", "west", "held at 0", "held at 1", "``sg13g2_buf_8``"
   "``test_mode``", "in", "none", "west", "held at 0", "held at 1", "``sg13g2_buf_8``"
   "``rst_n``", "in", "``clk``", "north, centre", "3.6 max delay, no hold", "held at 1", "``sg13g2_buf_8``"
   "``ring_rst_n``", "in", "``ring_clk``", "north, west end", "20.0 max delay, no hold", "held at 1", "``sg13g2_buf_8``"
   "``clk``", "in", "period", "north, centre", "7.272", "40.0", "``sg13g2_buf_8``"
   "``ring_clk``", "in", "period", "north, west end", "40.0", "40.0", "``sg13g2_buf_8``"

The driver and the 20 fF load stand for a strong buffer in the neighbouring block
and its input buffer with about 80 um of wire. Pins sit on Metal2 on the north and
south edges and on Metal3 on the west and east edges (``flow/top_floorplan.tcl``).
Both resets are bounded from the pin with ``set_max_delay -ignore_clock_latency``
and reach only reset synchronisers. In the implementation flow and in the
Liberty views ``scan_en`` is a data input of ``clk`` with 3.6 ns.

Clock latency and skew
----------------------

``clk`` runs at 137.5 MHz and ``ring_clk`` at 25 MHz with no phase relation to
``clk``. From the ``clk`` pin the top's tree runs down the middle channel to the spine and
to the four partition ``clk`` pins, which face each other across the channel. Each
partition's own tree starts at its east edge. The top balances its registers
against the partitions' registers, which lie behind each ``clk`` pin by the
view's insertion delay, so every ``clk`` register of both levels is balanced to
one arrival behind the pin.

.. csv-table:: Clock budgets of ``clk`` (``doc/spec.rst``)
   :header: "Budget", "Partition", "Top", "Total"

   "insertion delay, slow corner", "2.8 ns", "2.3 ns to the partition pins", "5.1 ns"
   "skew, flat over every ``clk`` register", "0.25 ns", "0.35 ns", "0.6 ns"

On the release pair (top run M with run ZB) the top's tree reaches the partition
pins at 1.475 to 1.692 ns at the slow corner, and the partition, timed alone
from an ideal edge at its pin, clocks its registers and SRAMs 2.005 to 2.175 ns
later. Flat timing over both levels gives an insertion delay of 3.397 ns and a
skew of 0.435 ns over every ``clk`` register. All of them meet their budgets. ``ring_clk`` reaches only the ring station
and its side of the crossing, and the specification sets no insertion or
skew budget for it. Sign-off drove both clock pins with ``sg13g2_buf_8`` and
limited clock transitions to 0.5 ns (150 ps at the clock pins at the typical
corner), so the chip's tree should give the pins an edge no slower than that.

Supply pins
-----------

The supply pins are VDD and VSS on TopMetal2 (``flow/top_pdn.tcl``). The top's
ring runs on TopMetal2 and TopMetal1, and horizontal TopMetal2 straps cross the
whole core, partitions included, from ring to ring. The chip grid joins these
straps at the ring. Vias join the partitions' TopMetal1 straps, their own supply
pins, to the TopMetal2 straps above them.

.. csv-table:: Top supply grid (``flow/top_pdn.tcl``)
   :header: "Shapes", "Width", "Spacing, VDD to VSS", "Pitch"

   "TopMetal2 ring, 2 um from the core", "8.0 um", "5.0 um", ""
   "TopMetal1 ring", "8.0 um", "4.0 um", ""
   "TopMetal2 straps, horizontal, offset 10 um", "18.0 um", "5.0 um", "60.0 um"
   "TopMetal1 straps, top rows only", "6.0 um", "4.0 um", "about 75 um, set from the floorplan"
   "Metal1 rails", "0.44 um", "", "every row"

The grid is sized for up to 1 A into the four partitions, about 22 mA a strap
with 8 mV (0.7%) of drop along an 18 um strap fed from both ends. Wider straps
would break the kit's 70% density limit on TopMetal2. The static IR drop budget is
3% per rail, held as 2% for a partition and 1% for the top, and the two limits
add (:doc:`spec`). Sign-off's ``ir`` check meets both with ideal supplies at the top's
pins (``README.md``). The whole 3% is therefore taken by the two levels, and the
chip's own grid drop up to the TopMetal2 pins has to be counted on top of it.

Reset and bring-up
------------------

``rst_n`` and ``ring_rst_n`` assert asynchronously and release through two-flop
synchronisers, one for the top's ``clk`` logic, one in each partition and one for
the station. Both resets may be asserted at any time, alone or together. A core reset leaves the
256-bit bus, the ring forwarding and the station running.

1. Hold ``rst_n`` and ``ring_rst_n`` low for at least two ``ring_clk`` cycles
   (80 ns) with both clocks running, and keep ``scan_en`` and ``test_mode`` at 0.
   The previous ring station must send no word in the first two ``ring_clk``
   cycles after ``ring_rst_n`` rises.
2. Over the ring (station 0x05, partition N at 0xN000), set each partition's
   ``CTRL`` (``INTERLACED`` for 1080i) and the statistics grid. Both are used as
   they stand, so a change during a frame leaves that frame's sums undefined.
3. Write all 729 LUT nodes of a partition through ``LUT_INDEX``, ``LUT_R``,
   ``LUT_G`` and ``LUT_B``, then set ``LUT_EN``. The LUT macros have no reset, so
   ``LUT_EN`` must stay 0 until every node is written. A LUT load takes about
   1 ms over the ring.
4. Write the chart targets into the statistics macro (words 0x90 to 0xBF, low
   half before high half), set ``SOLVER_LAMBDA``, ``SOLVER_PIVOT`` and
   ``SOLVER_MIN_NEUTRAL``, then enable the solver per input in ``SOLVER_CTRL``.

The solver then runs after every frame. A failed guard leaves that input's
coefficients unchanged and sets its bit in ``SOLVER_STATUS``.

Scan hook-up
------------

Every flop is a scan flop. The top has nine chains on ``scan_in[8:0]`` and
``scan_out[8:0]``, with ``scan_en`` and ``test_mode`` shared by both levels.
Chains 0 to 7 run on ``clk``. Each starts with the top's own ``clk`` flops and
then carries chain j of every partition (``flow/scan_stitch.tcl``). On top run M
these chains hold 2,537 to 2,542 flops (``runs/own_checks_zb_m.txt``). Chain 8
runs on ``ring_clk`` and holds the top's ``ring_clk`` flops. A lockup latch (``sg13g2_dllrq_1``, named
``scan_lockup_*``) is placed wherever a chain passes from one clock tree to
another, that is from the top into a partition and from one partition into the
next.

Shift runs at 25 MHz (40 ns) on both clocks, and the tester's scan timing takes
half the period each way (``constraints/cmc_top_shift.sdc``). In shift the
tester holds ``scan_en`` and ``test_mode`` at 1 and both resets inactive. With
``scan_en`` at 1 every flop takes its scan input and every clock gate is open.
With ``test_mode`` at 1 the reset synchronisers pass the reset pin straight
through, so a reset pulse would clear every flop of its domain at once.

``scan_en`` must be held at 0 in functional use. The Liberty views time it as a
data input with ``scan_en`` left free, so that they keep the shift paths. A
timing run of the chip on those views can therefore show ``scan_en`` arcs that
have no meaning in functional use, and the hand-off SDC of ``func`` holds the pin
at 0.

Cell and SRAM Liberty
---------------------

Both levels were closed and signed off on the flow platform's copy of the cell
Liberty, which sign-off reads (``flow/signoff_libs.tcl``). The routed stages and
the hand-off views read the same copy. The SRAMs use the kit's Liberty
(``flow/common.tcl``).

.. csv-table::
   :header: "Corner", "Cells (``$FLOW_HOME/platforms/ihp-sg13g2/lib/``)", "SRAMs (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/``)"

   "slow", "``sg13g2_stdcell_slow_1p08V_125C.lib``", "``RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib``, ``..._256x32_...``"
   "typ", "``sg13g2_stdcell_typ_1p20V_25C.lib``", "``RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib``, ``..._256x32_...``"
   "fast", "``sg13g2_stdcell_fast_1p32V_m40C.lib``", "``RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib``, ``..._256x32_...``"

The kit characterises its SRAMs' fast corner at -55 C, against -40 C for the
cells. The kit's own cell Liberty (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/``)
is a newer revision and reads the paths slower, so the chip should time
``cmc_top`` with the platform's copy or allow for the difference. Flat timing
over release 1.2 (run ZF with top run S, ``flat_timing.py`` and
``flat_timing.py --cell-liberty kit``, ``runs/flat_timing_kit_s.txt``) gives these
figures in ``func`` at the slow corner:

.. csv-table::
   :header: "Paths", "Platform's copy (ns)", "Kit's Liberty (ns)"

   "worst setup, whole design", "+0.022", "-0.231 on 298 endpoints"
   "worst setup, fresh", "+0.298", "+0.054"
   "solver accumulate", "+0.377", "+0.151"
   "solver conditioning shift into the term", "+0.673", "+0.524"
   "solver conditioning shift into the accumulator", "+0.390", "+0.171"
   "LUT interpolator", "+0.022", "-0.231"
   "matrix multipliers", "+0.159", "-0.114"
   "top to partitions", "+0.258", "+0.167"
   "partitions to top", "+1.053", "+0.843"
   "hold, fast corner", "+0.031", "+0.001"

The kit's file reads the partitions' LUT and matrix paths about 0.25 ns slower
and the paths between the levels 0.1 to 0.2 ns slower. Hold still holds with
1 ps to spare.

Known limits
------------

The current list is kept in the status section of ``README.md`` and in
``signoff/pending``. Those that matter most when placing the macro:

* ``scan_en`` is timed against half the 40 ns shift period. Its tree in the top
  takes about 3 ns from the port to the partitions' pins, so ``scan_en`` must
  not change within one functional period of a capture edge.
* Flat timing over release 1.2 (run ZF with top run S) meets setup with
  0.022 ns to spare, on the partition's LUT interpolator. With the kit's own
  cell Liberty the partition's paths miss by up to 0.231 ns (the table above).
* The clock trunk rule of the 15-year service grade is missed on 158 of the
  partition's 821 trunk nets (run ZF) and on 188 of the top's 377 (top run S),
  so release 1.2 is not signed off (:doc:`release`). Skew and clock pin slew
  meet their limits at both levels.
* The top's timing model gives ``scan_out[0]`` to ``scan_out[7]`` a
  clock-to-output that changes between sessions on the same inputs
  (``runs/top_views_derate.rst``), so those arcs of ``cmc_top_*.lib`` should be
  checked against the top's own timing before the chip relies on them.
* The hand-off SDC files take one reference register for all three corners,
  while sign-off picks it per corner, so a port budget can differ slightly from
  sign-off's at a corner.
* No capture mode is constrained. ``func`` holds ``test_mode`` at 0 and the shift
  modes hold ``scan_en`` at 1.
