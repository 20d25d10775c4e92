Ring response timing of partition targets
=========================================

The bounds in the interface contract ("Response timing") come from the cycle counts
of the crossing and the partition port, and were compared with the top bench.

Cycle counts, with the request set at ``ring_clk`` edge E+2 (E samples the data
word) and c1 the first ``clk`` edge after it: the core's synchroniser gives the
request after c1 + 1, ``core_valid`` rises at c1 + 2, and the acknowledge rises A
edges later, A being 2 for a top register, 5 for a partition write, 7 for a
partition register read or a held ``STATS_MEM`` high half, and 9 for a ``STATS_MEM``
read from the macro. The station's synchroniser takes the acknowledge at the first
``ring_clk`` edge after it, the station replies two edges later, and the header is
registered and sampled by the next station two more edges on. With ``clk`` at
7.272 ns and ``ring_clk`` at 40 ns:

.. list-table::
   :header-rows: 1

   * - Target
     - Acknowledge after E+2
     - Edges from E, synchronisers on time
     - Edges, a synchroniser late
   * - partition write
     - 50.9 to 58.2 ns
     - 8
     - 8
   * - partition register read, held high half
     - 65.5 to 72.7 ns
     - 8
     - 9
   * - ``STATS_MEM`` read from the macro
     - 80.0 to 87.3 ns
     - 9
     - 9

Each further ``clk`` cycle at the port moves the acknowledge by 7.272 ns. A
segment update holding the macro adds up to 6 cycles (reads from edge n+3 up to
n+9), a high half write up to 6 beyond its usual 2, and a solver access that holds
the port first up to 12 (its grant, transfer and a macro read during a segment
update).

Bench probe (scratch copy of the tree, a display added to ``tb/top_ring_host.sv``
at the point where the bench times top registers, all ten runs): quiet partition
accesses with the solver idle took 8 edges (1,189 register reads, 449 register
writes, 149 held high half reads, 443 ``STATS_MEM`` writes) and 9 for 148 of 149
``STATS_MEM`` reads from the macro, one taking 10. With the solver busy, register
accesses took up to 9 and ``STATS_MEM`` reads up to 11. A simulation has no late
synchroniser, so the bench shows the on-time column only. The probe is not part of
the bench.
