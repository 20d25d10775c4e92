Top run D, the current netlists
===============================

Top run D lays ``cmc_top`` out again on the netlists of this landing: the top's
synthesis keeps the solver sequencer's FSM encoding (21,450 cells), and the
partition is run S's, whose abstract equals runs T's and U's. Placement, the
tree and global route use run S's views; the ECO is to use run T's.

First attempt
-------------

The first attempt started on the early views (``make early-views``, from run
S's tree database) and stopped twice.

The tree stage stopped with ``FLW-0070 lockup latch scan_lockup_30 feeds no
partition``: placement repair had buffered the latch's long output net. The
stage now follows buffers from a latch's output to the partition's
``scan_in`` pin.

Global route then ran eleven rounds of 50 congestion iterations without
converging and was stopped. A probe of five iterations on the tree database
found 2,219 of overflow, 1,945 of it in gcells of no capacity, on eleven nets
that ran straight across a partition. ``repair_design`` had spaced their
repeaters on the straight line between driver and loads, for example a
scan-enable buffer at the top of the spine driving one in the north margin
across ``u_corr0``, and the far video output lanes from the spine across
``u_corr2`` and ``u_corr3``. On the tree database 34 nets had a connection whose
both L-shaped routes cross a partition. These are the nets that top runs A and B
detoured round a partition, with slews of up to 4.6 ns.

Detours
-------

``flow/top_detour.tcl`` gives each such connection a buffer at the corner of the
cheapest way through the margins, the spine or the channel (the channel counts
three times its length, since the video lanes fill it), and runs after every
repair at placement, the tree, global route and the ECO, with the cells legal
first. On run D it placed 35 buffers on 30 nets at placement and 7 on 3 video
output nets after the tree's repair, and global route's repair needed none.

.. list-table::
   :header-rows: 1

   * - Global route, tree database of run D
     - without detours (first attempt)
     - with detours
     - with detours, Metal3 reserve 0.2
   * - overflow after five iterations (probe)
     - 2,219
     - 65
     -
   * - overflow at the end
     - not reached in 550 iterations
     - 52 after 200 iterations, GRT-0116
     - 0 in the first 50
   * - where
     - eleven nets across the partitions
     - a cut through the spine at x = 1,260 um, beside the solver and across the bus
     -

The overflow left with the detours was horizontal, on Metal5, Metal3 and Metal1,
in a column of gcells across the whole spine. Metal3's reserve went from 0.3 to
0.2, about 1.7 more tracks a gcell.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure, estimate after repair
     - slow
     - fast
   * - setup
     - +0.489 ns
     - +2.011 ns
   * - hold
     - +0.196 ns
     - +0.051 ns

The tree puts the partitions' ``clk`` pins at 1.339 to 1.547 ns and the top's
registers at 2.667 to 3.250 ns, and the partitions' registers follow at 2.881 to
3.512 ns, a flat spread of 0.85 ns against the 0.6 ns budget. Five ``u_regs``
pins still slew at up to 1.70 ns. The detailed route was running at this
landing, on 6 threads; its figures and the ECO's are not in this record.
