Top Liberty views: the input derate correction on top run N
=============================================================

The top's Liberty view of each corner is written by ``write_timing_model`` in
``flow/top_views.tcl``. Since that command sets the SDC's derates aside,
``flow/view_derates.tcl`` then moves every setup and hold value of the inputs by
what the derates add, and first checks that the model's value equals the one the
paths without derates give. On release 1.1 this check stopped the hand-off at all
three corners (``runs/handoff_summary_zf_n.txt``)::

   [ERROR FLW-0051] .../cmc_top_slow.model: scan_en setup rise is 2.76669 ns, and the plain paths give 4.00280 ns
   [ERROR FLW-0051] .../cmc_top_typ.model: scan_en setup rise is 1.60483 ns, and the plain paths give 2.26395 ns
   [ERROR FLW-0051] .../cmc_top_fast.model: scan_en setup rise is 0.91915 ns, and the plain paths give 1.26971 ns

Everything below was run on copies of top run N's ``6_final.odb`` and SPEF files,
with the partition's hand-off views that were copied with them, outside ``build/``.
The stop was reproduced at the slow corner with the former procs, and again at the
typ and fast corners with the same figures as above.

Cause
-----

The model keeps one setup and one hold arc per input and clock edge, with the clock
port as ``related_pin``. ``scan_en`` is the only input of ``cmc_top`` with arcs to
both ``clk`` and ``ring_clk``. ``input_check_margins`` took the worst margin over
all endpoints whatever their clock, so it gave the ``ring_clk`` value, and the check
compared it with the ``clk`` arc. The two figures come from these endpoints, in ns
(slow corner, rising ``scan_en``, no derates):

=========  =======================================  ========  ==========  ========  =========
captured   endpoint                                 data      clock path  check     setup
=========  =======================================  ========  ==========  ========  =========
ring_clk   ``u_cdc/ring_rdata[13]$_DFFE_PP_/SCE``   4.194     0.632       0.440     4.003
clk        ``u_corr3/scan_en`` (partition view)     2.862     1.600       1.505     2.767
=========  =======================================  ========  ==========  ========  =========

There is a second difference behind the first. ``write_timing_model`` launches each
input from the default arrival clock, with the SDC's port delays set aside, while
``input_check_margins`` launched the paths from the SDC's input delay on ``clk``.
The SDC's exceptions from ``clk`` to ``ring_clk`` (``set_max_delay 7.272
-ignore_clock_latency`` and ``set_false_path -hold``) therefore applied to the
procs' paths and never to the model's. The procs' paths from ``scan_en`` to the 167
``ring_clk`` registers were ``set_max_delay`` paths without a hold check, while the
model has a ``ring_clk`` hold arc (-1.142 ns at the slow corner). Keying the values
by clock alone would have stopped at that arc with FLW-0050.

The partition has one clock and only port exceptions at its inputs, so neither
difference arises there. This is why its views were written on the same run.

Fix
---

``input_check_margins`` now keys each value by input, check, input edge, clock port
and clock edge, as the model's arcs are keyed. It launches each input alone from the
default arrival clock at 0 ns, as ``write_timing_model`` does, and skips paths to
outputs, which the model turns into arcs. The launch is added beside the SDC's own
input delay and unset again, because an input delay with a reference pin cannot be
unset. ``derate_input_checks`` reads ``related_pin`` and both clock edges and
matches by the same key. The tolerance stays at 0.001 ns. A model value without
paths still stops the step (FLW-0050), and so does a value the paths do not repeat
(FLW-0051). A check that the paths give and the model lacks now stops it too
(FLW-0052). Before, a ``_falling`` arc would have been left without derates and
without a word. Neither level's model has one. ``flow/top_views.tcl`` and
``flow/views.tcl`` call the procs as before.

Results
-------

With the fix, ``flow/top_views.tcl`` wrote ``cmc_top_slow.lib``, ``cmc_top_typ.lib``
and ``cmc_top_fast.lib``, one session a corner at 4 threads (about 35 s each), and
``read_liberty`` reads all three with 868 pins::

   DESIGN=cmc_top VIEW=liberty CORNER=slow ODB=.../6_final.odb VIEW_DIR=.../cmc_top \
     PARTITION_DIR=.../cmc_corr SDC_FILE=constraints/cmc_top_func.sdc NUM_THREADS=4 \
     openroad -no_init -exit flow/top_views.tcl
   worst slack max -4.69
   worst slack min 0.24
   views: 1702 setup and hold values of the inputs derated

Every corner moved 1702 values (852 setup, 850 hold). A second session with the same
steps kept the margins. In it setup moved by 0.050 to 0.412 ns at the slow corner,
0.033 to 0.245 ns at typ and 0.024 to 0.147 ns at fast, and hold by 0.088 to 0.335,
0.057 to 0.214 and 0.040 to 0.149 ns. The table gives rising inputs in ns. The
model's values are that session's, where they equal the plain paths' to the five
digits written. The derated values are those of the written ``.lib`` files.

==================  =====  ========  ===============  ===============  ===============
input               check  clock     slow             typ              fast
                                     model, derated   model, derated   model, derated
==================  =====  ========  ===============  ===============  ===============
``scan_en``         setup  clk       2.767, 3.096     1.605, 1.808     0.919, 1.050
``scan_en``         setup  ring_clk  4.003, 4.415     2.264, 2.509     1.270, 1.417
``scan_en``         hold   clk       1.799, 2.111     1.236, 1.431     0.936, 1.068
``scan_en``         hold   ring_clk  -1.142, -1.021   -0.627, -0.552   -0.343, -0.296
``rst_n``           setup  clk       -0.965, -0.815   -0.678, -0.583   -0.547, -0.481
``vin0_data[0]``    setup  clk       -2.064, -1.836   -1.374, -1.228   -1.000, -0.898
``vin0_data[0]``    hold   clk       2.142, 2.461     1.418, 1.622     1.029, 1.171
``scan_in[8]``      setup  ring_clk  0.449, 0.548     0.235, 0.298     0.138, 0.182
``scan_in[8]``      hold   ring_clk  -0.372, -0.284   -0.192, -0.134   -0.109, -0.069
==================  =====  ========  ===============  ===============  ===============

For the partition we have no database among the copies, so its Liberty step was run
at the slow corner in a scratch session on its hand-off netlist and SPEF. The new and
the former procs wrote the same 297 values byte for byte, and these agree with the
hand-off ``cmc_corr_slow.lib`` within 0.00001 ns.

Cross-check on bad models
-------------------------

``scripts/bad_view_derates.tcl`` runs the same session, derates the model once
(which must pass) and then hands ``derate_input_checks`` three edited copies. It
stops with FLW-0054 if any copy passes::

   CORNER=slow ODB=.../6_final.odb VIEW_DIR=.../cmc_top PARTITION_DIR=.../cmc_corr OUT_DIR=.../bad \
     SDC_FILE=constraints/cmc_top_func.sdc NUM_THREADS=4 openroad -no_init -exit scripts/bad_view_derates.tcl
   views: 1702 setup and hold values of the inputs derated
   [ERROR FLW-0051] .../value_off_slow.model: scan_en setup rise to clk rising is 3.96669 ns, and the plain paths give 2.76669 ns
   bad model value_off: stopped (FLW-0051)
   [ERROR FLW-0050] .../other_clock_slow.model: no setup path from rst_n (rise) to ring_clk rising for its value -0.96450
   bad model other_clock: stopped (FLW-0050)
   [ERROR FLW-0052] .../arc_dropped_slow.model: the paths give scan_en hold rise to ring_clk rising, which no value of the model has
   bad model arc_dropped: stopped (FLW-0052)

With the tolerance widened to 2 ns in a scratch copy of ``flow/view_derates.tcl``, the
1.2 ns edit passed and the script stopped with "FLW-0054 1 hand-edited models passed
the input derate cross-check".

Not run and open
----------------

``make handoff`` was not run, so the top's abstract, the SDC files, the manifest and
``scripts/check_views.py`` were not made or checked with the new views, and the
release's ``build/handoff`` still has no top Liberty. ``flow/views.tcl`` was not run
on run ZF's database, and the partition was tried at the slow corner only. The bad
models were tried at the slow corner only.

The clock-to-output arcs of ``scan_out[0]`` to ``scan_out[7]`` in the top's model
change from session to session. At the slow corner, ``scan_out[7]`` reads -2.002 ns
at the smallest load in most sessions and -0.008 ns in others, with the same inputs.
In one series of 14 scratch sessions the -0.008 ns value came in 5, among them one
that ran ``write_timing_model`` alone and all three that ran at one thread. The three flow sessions
above gave -2.002 ns. This lies outside the input correction and is not resolved.
