Design review
=============

The plan was reviewed against the statement of work before design work began, by
working concrete cases through it. Each fault found is listed with the case that
failed, the change now in the plan and the test or run that covers it. The
status column says whether that test or run exists yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Far-row ``vout`` from ``u_corr0`` to the south edge used 2.05 + 1.1 + 0.3
       + 3.6 = 7.05 ns before derate. Late 1.092 against early 0.95 on the 5.1 ns
       of clock path after the spine root opens about 0.7 ns more, so slack
       came to about -0.3 ns. Far-row ``vin`` failed the same way.
     - high
     - ``top_video_io`` registers every lane once on input and once on output.
       Latency becomes 15 of the allowed 16 cycles. The derate on diverging clock
       paths is its own line in every cross-level budget.
     - routed timing of both levels at the slow corner in ``func``, flat timing
       script
     - open
   * - R2
     - After an odd number of ring accesses, ``ring_rst_n`` alone cleared the ring
       side's request toggle while the core's stayed set, so the core ran a stale
       access. A core reset alone made the core replay the last ring access.
     - high
     - Four-phase handshake. Each side sees the other side's reset through a
       two-flop synchroniser and clears its handshake at its own clock edge, and
       the core reset clears the request toward the core at once. The receiver
       registers address, data and read data at the request or acknowledge.
     - top bench runs that assert each reset alone in every cycle of a
       ring-to-core transfer and then check the next access, and a checker that
       the crossing's outputs change only at their reader's clock edges
     - top bench runs ``ring_reset``, ``core_reset`` and ``reset_cross`` pass
   * - R3
     - The normal equations live in the statistics macro, which no reset clears.
       At λ = 0xFFFF power-up content decays for hours, a four-state run commits
       X, and a reset during the 30 half-word writes leaves mixed entries.
     - high
     - A per-input valid flag cleared by ``rst_n`` forces λ to 0 on the first
       update. Each 32-bit entry is written whole in one macro cycle.
     - top bench from a random macro start and with a core reset during the
       update, four-state simulation
     - top bench run ``lambda`` passes; the four-state simulation is not written yet
   * - R4
     - A commit at the next ``sof`` landed on the second field of the same 1080i
       frame, so one frame used two coefficient sets and the solver ran twice a
       frame.
     - medium
     - Every lane carries ``field``. Statistics cover the whole frame, the solver
       runs once a frame after the last field, and a commit applies only at a
       ``sof`` with ``field`` at 0.
     - interlaced runs of the partition and top benches
     - ``interlaced`` runs of both benches pass
   * - R5
     - A capped camera gives every patch (64, 64, 64). The normal matrix has rank
       one, the divider divides by zero and the solver still commits. A chart
       with no neutral patch leaves the curve fit without points.
     - medium
     - Pivot threshold relative to the trace and a minimum count of neutral
       patches. A failed guard skips the shadow writes and the commit and sets a
       status bit. Coefficients saturate to their ranges.
     - top bench runs with a flat chart and with no neutral patch
     - top bench run ``guard`` passes
   * - R6
     - With the bus stages on the asynchronous core reset, ``bus_out_valid`` could
       fall anywhere in the cycle and words in flight were lost.
     - medium
     - The bus pipeline has no reset. A core reset leaves it running.
     - top bench bus run with ``rst_n`` pulsed in mid-traffic
     - top bench run ``bus`` passes
   * - R7
     - With R = λR + S and λ = 65535/65536, R settles at 65,536 S, about 2^39.6
       for a mid-grey chart, beyond both the 32-bit word and the accumulator.
     - medium
     - The update is R = λR + (1 - λ)S, which stays within the range of S.
     - top bench runs at λ = 0 and λ = 0xFFFF against the model
     - top bench runs ``lambda`` (0xFFFF) and ``guard`` (0) pass
   * - R8
     - A 32-bit patch sum read as two 16-bit halves can change between the reads,
       because sums are updated once a line.
     - medium
     - Reading the low half holds the high half of the same macro access. Sums
       are stable from ``stats_done`` until the next frame's first patch line.
     - partition bench statistics run with reads during active video
     - partition bench ``stats`` runs pass
   * - R9
     - "``bus_out`` at n+2 equals ``bus_in`` at n" is false for beats with
       ``valid`` clear, because the gated data stages keep the last valid data.
     - low
     - The rule covers ``valid`` on every beat and data on valid beats only.
     - top bench bus run with idle beats between valid ones
     - top bench run ``bus`` passes
   * - R10
     - A bottom-up count of scan flops, fanout trees, eighteen multipliers,
       comparators and selects gives 20,700 to 25,000 cells a partition, against
       the estimate of 19,000.
     - low
     - The outline is sized by area. The first synthesis counts the cells and
       the planned size is corrected, with neither padding nor cut function.
     - cell count of the first synthesis in ``runs/``
     - done: 37,114 cells at ``KNOTS`` = 17, so the sizing rule sets ``KNOTS``
       to 9; 32,557 cells at 9, planned size 33,000

The reviewers found these parts sound: the LUT bank mapping (pixel (300, 700, 100)
uses nodes 207, 208, 217 and 298 in banks 3, 0, 1 and 2), the SRAM read path
(about 6.6 of 7.05 ns aged), the SRAM input hold, the accumulator loop, the three
matrix stages, the bus stages, the blanking figure of 89,629 cycles, the channel
and margin track counts, the macro fit and the solver's cycle estimate.

Second review
-------------

A second pass over the plan worked six more cases through the register paths,
resets and frame formats. Each is listed with what the design does about it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Ring and solver share the partition's half-word holding register. A host
       low half, then a solver pair, then the host's high half would write the
       host's word with the solver's low half, and reads would tear the same way.
     - high
     - Already in the plan: after one requester's low half, ``top_regs`` holds
       the other requester's ``STATS_MEM`` accesses to that partition until the
       first requester's next access. Other registers stay open to both.
     - top bench, host pair split by a solver run, for writes and reads
     - top bench runs ``guard`` (writes) and ``lambda`` (reads) pass
   * - S2
     - Host and solver both write an input's shadow registers. A host curve load
       cut by a frame end lets the solver's full set and commit in between, and
       the next ``sof`` activates a mixture of both sets.
     - high
     - ``HOST_LOCK`` (0x4007) per input and a commit-pending flag per input in
       ``top_regs``. The solver starts no solve of an input that is locked or
       has a commit pending, and the lock is granted only when the solver's
       last set has taken effect.
     - top bench, host load under the lock across a ``stats_done``
     - top bench run ``interlaced`` passes
   * - S3
     - A reset in mid-frame restarts the line count in the middle of the
       picture, and a ``stats_done`` at the next ``eof`` would hand a partial
       frame to the solver at full weight after the equations were cleared.
     - high
     - Already in the design: after reset the statistics unit counts nothing
       until a ``sof`` with ``field`` at 0, and ``stats_done`` needs a frame
       counted from its start. The rule is now stated in the specification.
     - partition bench, reset released in the second field and in mid-frame
     - partition bench run ``restart`` passes
   * - S4
     - The ring has no back-pressure, so writes sent every two or three cycles
       would be lost while the first is in the crossing.
     - medium
     - Already in the plan: every request gets exactly one response, the host
       keeps one request outstanding, a request to a busy station comes back
       unchanged and unexecuted, and a three-word FIFO holds foreign packets
       while a response is inserted.
     - top bench, back-to-back requests and foreign packets at the minimum gap
     - top bench run ``foreign`` passes
   * - S5
     - A core reset between the hand-off of a ring request and its acknowledge
       sent the request back as if the station had been busy. The host then
       repeated it, and a write that had completed ran twice.
     - medium
     - The station keeps its request state outside the core reset and answers
       such a request with a response whose header bit 13 means "outcome
       unknown". The hardware never repeats it and the host decides.
     - top bench, core reset in each cycle of a write and a read transfer
     - top bench run ``core_reset`` passes
   * - S6
     - The end of a 1080p frame and the end of the first field of a 1080i frame
       carry the same flags, so the partition cannot tell which one ends a frame.
     - medium
     - Already in the plan: ``CTRL.INTERLACED`` selects the field whose ``eof``
       ends a frame. The specification now says when the host sets it.
     - partition bench, one and two fields a frame with both settings
     - partition bench runs ``fields`` and ``stats`` pass

Clock trunk rule
----------------

Release 1.0 misses the clock trunk rule on 336 of run ZB's 829 trunk nets and on
218 of top run M's 419, and trial ZC, which clips the trunk guides before every
ECO reroute, still leaves 212 of 821 (``runs/trunk_guides_zc.txt``). The causes
that remain are listed here in the same form. A net can fail in more than one
way, so the counts add up to more than 212. The release 1.1 rebuilds (run ZF with
top runs N and R) carry the fixes of T1 and T3 and the guide clipping of trial ZC.
T2's fix was tried on its own (trial ZE) and did not lower the count.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - Metal5 alone cannot reach the flops in the LUT band. Metal4 runs
       north-south and Metal5 east-west, and Metal4 is blocked over the banks,
       so a trunk needs some Metal4 inside the band to reach the flops there.
       65 of trial ZC's 212 failing nets have Metal4 in the band.
     - high
     - The rule allows Metal4 in the band. Trunks run along the band on Metal5
       where they can, and every routed run reports the trunks' Metal4 length
       inside the band beside the band's Metal4 usage from global routing.
     - run ZF: 3,844 um of trunk Metal4 in the band, beside 55,411 um for
       every net there (``runs/trunk_census_zf.txt``)
     - closed
   * - T2
     - The router cannot take short trunk nets up to Metal4 and Metal5, and it
       leaves them on Metal1 to Metal3 more than 2 um from a pin. 158 of trial
       ZC's 212 failing nets are of this kind.
     - high
     - The tree's structure removes them. Clock gates drive small flop
       clusters directly, and a branch's delay is balanced by the size of one
       buffer instead of a chain of adjacent buffers.
     - trial ZE (``runs/tree_trial_ze.rst``): no gate could drive its 9 to 16
       registers under the fanout limit of 8, and sizing the balance drivers
       did not converge. With the gates' root buffers removed and balance
       buffers set apart from their drivers, 101 of 624 trunk nets failed at
       the route against 89 of 467. The failing nets span several gcells and
       fail by a short Metal3 jog at a pin, so the row stays open with the
       trunk rule in ``signoff/pending``. Trial ZH (``runs/trunk_access_zh.rst``)
       routed the trunks alone on Metal4 and Metal5 with via stacks to the pins:
       no trunk failed, but 394 routing violations around the stacks stayed.
       The trunk stage (``flow/trunk_stage.sh``, trial ZJ and run ZK,
       ``runs/trunk_hold_zj.rst``) routes the trunks that way, then holds them
       as fixed metal while the other nets in the markers are routed around
       them, and routes the trunks still in a marker on every layer as a last
       resort: 29 of run ZK's 821 trunk nets fail, all among the 72 that the
       last resort routed, and its sign-off fails 3 Metal4 spacings. With the
       held trunks' patch rectangles kept, ECO trial ZK3 passes sign-off with 30
       of 821 failing. The stage is off by default until a whole run with it
       passes at both levels
     - open
   * - T3
     - The top's hub nets are routed at default width (``flow/top_route.tcl``,
       "Clock nets at the hub"). Their branches leave the hub side by side
       through the channel mouths, where the router gave up the double-width
       rule one net at a time and then stopped (GRT-0183).
     - high
     - The hub's branches leave the hub on separate tracks, the channel mouths
       get the capacity for them, and the hub nets keep the double-width rule.
     - trial HS (``runs/top_hub_scan.rst``) and top run N: global routing
       ends with no overflow, and no trunk net is narrow after the route.
       After the ECO rounds 11 leaf nets whose registers the fifth round
       moved onto isolation buffers drove only buffers and were narrow
       (``runs/rebuild_zf_n.rst``). The sixth round gives such nets the rule
       and routes them again, and top runs Q and R have no narrow trunk net
       (``runs/top_fix_q.rst``)
     - closed
