Reset of one side at the ring-to-core crossing
==============================================

Cause
-----

``top_cdc`` cleared each side's handshake flops with the other side's reset too, through
a reset synchroniser that asserts at once. On the ring side the core reset cleared
``request`` and the acknowledge synchroniser, which the station's state, ``returned`` and
the 16 ``ring_rdata`` flops read through ``ring_done`` and ``ring_idle`` on ``ring_clk``
under the ring reset alone. On the core side the ring reset cleared ``core_valid``, the
acknowledge and the request synchroniser, which ``top_regs`` reads on ``clk`` under the
core reset alone. A far reset asserted inside the setup or recovery window of the
readers' edge could leave a read response without the flag and with mixed data, or a
top register (``SOLVER_LAMBDA``, ``HOST_LOCK``) half written.

Fix
---

Each side now sees the other side's reset only through a two-flop synchroniser and
clears its handshake at its own clock edge:

- core side: ``u_ring_reset_core`` is a ``cmc_sync`` of the ring reset. Its output clears
  ``core_valid`` and the acknowledge at a ``clk`` edge and blocks a capture. The core
  side's flops are reset asynchronously by the core reset alone.
- ring side: the station reads a pending state of its own (``pending``), which ends with
  the acknowledge or when the link synchroniser shows the core reset. The core reset
  still clears ``request`` at once through the ``ring_clk`` reset synchroniser, because
  the core may leave reset before the station sees it and must not take the request
  again. Only the core's request synchroniser reads ``request``.

``ring_rdata`` of ``top_regs`` has no reset and no load while the acknowledge is up, so a
response completed on the acknowledge always carries the right data. The flag window
moves: an acknowledge that the station's first synchroniser stage took before
``rst_n`` fell now completes normally (the interface contract, "Resets and the ring").
Release timing, the held request, the minimum reset length (80 ns) and the response
timing are unchanged.

Checks
------

Both were run on the old crossing (``rtl/top_cdc.sv`` of ``3188aab``) and on the new one.

.. list-table::
   :header-rows: 1

   * - Check
     - Old crossing
     - New crossing
   * - top bench, run ``reset_cross`` (130 ``rst_n`` cuts into reads of ID, 156
       ``ring_rst_n`` cuts into ``LUT_B`` writes, 143 into ``SOLVER_LAMBDA`` and
       ``HOST_LOCK`` writes)
     - BENCH FAIL: 13 flagged responses after the station took the acknowledge
       ("rst_n 280.77 ns after the header of a read of ID ... outcome unknown")
     - BENCH PASS: 13 held, 52 flagged, 65 normal; the writes read back old or new
   * - top bench, run ``core_reset`` (window of the new contract)
     - BENCH PASS
     - BENCH PASS (8 held, 22 flagged, 8 after the acknowledge, reads and writes)
   * - ``scripts/crossing_sim.py``: every output of ``u_cdc`` changes only at its
       reader's clock edge or under its reader's reset
     - FAIL: 1 change off the edges in ``ring_reset`` (``core_valid`` at 14363.830 ns),
       72 in ``core_reset`` and 108 in ``reset_cross`` (``ring_idle``, ``ring_done``,
       ``core_valid``)
     - PASS: 0 in each, with 477 / 457, 1154 / 847 and 5125 / 4211 changes seen on the
       ring and core sides
   * - sign-off ``design`` and ``bench``
     - not run
     - PASS, 15 of 15 bench items

With the old crossing the main bench's zero-delay runs cannot show a torn word or a half
write: the readers see the asynchronous clear either before or after their edge. The
checker finds the clear itself. Neither a simulation with delays nor metastability was
run, and sign-off's ``crossings`` check does not judge reset-domain crossings.

Mutants
-------

Sign-off's mutation check on the new RTL (coverage and mutants alone) passed its bars
but left a new survivor, 21: ``u_cdc.capture`` stuck at 1 as the load enable of
``core_write``, ``core_addr`` and ``core_wdata``. In normal traffic the station holds
one request at a time, so the copy equals the station's. The ``ring_reset`` run now
ends with a case that separates them: a first ``LUT_B`` write held in the partition by
a line with a pixel in every cycle, a second one waiting behind it in ``top_regs``, a
``ring_rst_n`` pulse into the second, and a ``STATS_X0`` write to the next lane as soon
as the station samples words again. The contract requires the waiting write to finish
once at its own lane and the new write to land only on its own register. With the
mutant the waiting write took the new request's address and data ("register 0010
reads 0301, expected 0302", "register 0008 reads 0371, expected 012a", BENCH FAIL); the
real RTL passes (sign-off ``design`` and ``bench``, 15 of 15). The same change fixes the
run's bookkeeping of response edges after a cut, which was one response behind.

Weaknesses of that case: the dense line is driven from ``tb/top_runs.sv`` beside the
bench's video driver, which never drives more than 27 valid cycles in 50; its expected
pixels assume a lane at its reset settings; and the held write's data is not checked,
since ``SPARE_INDEX`` drops the node.
