Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input and failed, as
recorded here. The sign-off command's own checks are not in this list.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_floorplan.py``
     - placed database with the lower bank ``u_bank2`` turned R0
     - exit 1 on the orientation, corner, blockage and halo checks
       ("2622 cells lie within 20.0 um")
   * - flow constraint check (``read_constraints`` in ``flow/common.tcl``)
     - an SDC with a name that matches nothing
     - FLW-0001, the make target stops
   * - flow endpoint check
     - an SDC with the clock alone
     - FLW-0002, unconstrained endpoints
   * - flow supply check
     - a supply pin disconnected by hand
     - FLW-0020
   * - ``scripts/scan_shift_sim.py``
     - stitched netlist with one chain link broken
     - 1 of 8 chains fails to flush
   * - ``scripts/check_clock_rule.py``
     - the baseline's routed partition (``6_1_route.odb``) spoiled by
       ``scripts/bad_trunk_db.py`` (``make check-clock-rule-bad``): a 6 um
       Metal3 detour on the trunk net ``clk`` and a 6 um Metal4 stub at the
       kit's width on another trunk net, both at least 12 um from any pin
     - exit 1, both nets listed ("off-layer Metal3 6.0 um, via Metal3-Metal4
       x1" and "narrow Metal4 6.0 um"), 91 of 467 trunk nets failing against
       89 of 467 on the unspoiled copy (``runs/clock_rule_base.txt``)
   * - ``scripts/four_state_sim.py``
     - RTL copies of ``corr_input`` without the ``p0_valid`` reset and of
       ``top_ring`` without the ``ring_out_valid`` reset, a top netlist with one
       ring flop's reset tied off, and a sequencer copy that reads the
       uninitialised macro instead of zeros
     - unknown ``vout0_valid`` to ``vout3_valid`` at cycle 16, unknown
       ``ring_out_valid``, 1,526 errors with no ring response, and a guard bit
       with no commit
   * - ``scripts/flat_timing.py``
     - a missing netlist, the top's netlist given as the partition's, the
       partition's SPEF given as the top's, a skew over its limit
     - "is missing", "1 modules are missing", "30045 drivers have no
       parasitics", exit 1 on the skew
   * - ``scripts/flat_timing.py --cell-liberty``
     - a cell Liberty choice other than ``platform`` or ``kit`` (``CELL_LIBERTY=bogus``)
     - "FAIL no cell Liberty bogus", exit 1
   * - ``scripts/flat_timing.tcl``, paths that set the clock
     - top run N's netlist with every ``accumulator`` name changed to
       ``accumulatr`` (``func``, slow)
     - "no registers for the paths of the solver accumulate", exit 1, beside the
       parasitics miss that the renamed registers' nets bring
   * - ``scripts/trunk_census.py``
     - a clock rule log cut before its summary line
     - "trunk census: no summary line in the clock rule's log", exit 1
   * - ``scripts/check_top_floorplan.py``
     - a copy with ``u_corr3`` turned R0 and moved 20 um east
     - exit 1 on orientation, column alignment, "south channel 59.84 um" and the
       ``clk`` pin side
   * - ``flow/gds.py``
     - a DEF without routes, and the merge with the technology LEF left out
     - exit 1, 329,301 signal vias missing in the second case
   * - ``flow/top_gds.py``
     - top run B's DEF merged against a copy of the partition LEF with the
       ``clk`` pin moved to the west edge, as a wrong flip would put it
     - exit 1, "u_corr0 (N) has its clk label ... off the pin"; before the fix
       of the merge script the check also failed on the correct merge, because it
       moved the label as a vector
   * - ``scripts/strict_antenna.py``
     - top run A's report with one cumulative ratio raised from 200.4 to 250,
       and a missing report
     - "10 failing", exit 1; "is missing", exit 1
   * - ``scripts/open_nets.py``
     - the extracted parasitics of run L, whose ECO left clock trunks open
     - "38 of 47675 nets open", exit 1, the same 38 nets that sign-off's
       parasitics check lists; on run N's second ECO round, "0 of 47565 nets
       open ... 399 nets without wires", exit 1, the nets that sign-off's
       routing check found unrouted on run N
   * - input derate cross-check (``derate_input_checks`` in ``flow/view_derates.tcl``)
     - copies of top run N's slow model with ``scan_en``'s ``clk`` setup raised by
       1.2 ns, ``rst_n``'s setup arc moved to ``ring_clk``, and ``scan_en``'s
       ``ring_clk`` hold arc dropped (``scripts/bad_view_derates.tcl``)
     - FLW-0051, FLW-0050 and FLW-0052 in turn (``runs/top_views_derate.rst``)
   * - partition bench
     - a corrupted case file, a missing case file, RTL mutants
     - BENCH FAIL in each case
   * - top bench
     - bench copies that send a ring access one edge early, send it twice, or
       ignore its timing
     - BENCH FAIL in each case
   * - top bench, core release sweep (run ``core_reset``)
     - scratch RTL copy with ``u_cdc.u_core_reset_ring`` bypassed
     - "read with its data word -2 edges after the release edge answered at ring
       edge 3462, expected 3464", 8 of 16 trials, BENCH FAIL
   * - top bench, run ``reset_cross``
     - the crossing before its reset change (``rtl/top_cdc.sv`` of commit
       ``3188aab``)
     - "rst_n 280.77 ns after the header of a read of ID, after the station took the
       acknowledge (response due at edge 9): outcome unknown", for the cuts from
       280.77 to 317.69 ns, BENCH FAIL
   * - ``scripts/crossing_sim.py``
     - the same crossing, through ``--replace``
     - "u_cdc.core_valid changed at 14363.830 ns, off the edges of clk and out of its
       reset" in run ``ring_reset``, 72 such changes of ``ring_idle`` in
       ``core_reset`` and 108 in ``reset_cross``; "crossing: FAIL", exit status 1
   * - ``scripts/flat_timing.py``, the conditioning shift's groups
     - top run S's final netlist with the register ``u_mac/term_continue`` renamed
       (``--modes func --corners slow``)
     - "3 start registers of the conditioning shift, expected accumulator[37] to [39]
       and term_continue", "flat timing: FAIL", exit status 1
   * - top bench, run ``busy``
     - sign-off's top mutant 91 (``SOLVER_CYCLES`` bit 16 stuck at 0)
     - "SOLVER_CYCLES gives 3552 cycles from the first eof, the ring polls 69044
       to 69176", BENCH FAIL
   * - ``tests/formal/prove_sequencer.sh``
     - its control task ``idle``, a sequencer copy that sets ``valid`` while idle
     - failed assertion ``original == mutant`` at step 2, as the task expects
   * - trunk stage's end condition (``flow/trunk_stage.sh``)
     - run ZF's ``6_11_opens.odb`` with ``TRUNK_ROUNDS=0 TRUNK_RESORTS=0``, so that the
       first route's markers are left
     - "trunk stage: 823 markers remain, see .../6_12_trunks_work_c0_check.rpt", exit
       status 1 (its first route gave the same 610 and 823 as run ZK's)

The chain-balance rule of ``check_floorplan.py`` allows four flops of spread
between chains, because the stitch keeps a synchroniser's second stage beside
its first. With a spread of one flop it failed on run H (chains of 720 to 723).

One weakness of the four-state check is known: a flop whose reset is removed but
whose D input is known during reset (``u_output/vout_valid``) still passes,
because the running clock loads it before the reset ends.
