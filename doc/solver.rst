Solver
======

The solver, ``top_solver``, fits each input's colour matrix and curves to the
chart once per frame. When a partition pulses ``stats_done``, the solver reads
that input's patch sums and targets through the partition register port, folds
them into the input's running normal equations, solves the 3x3 least-squares
system for each output channel, fits a gain and offset per channel to the
neutral patches, writes the shadow matrix and knots and requests a commit. All
arithmetic is integer and is defined exactly by the reference model,
``model/solver_model.py``, which the testbenches use to predict every register
write.

The datapath is one pipelined 32x32 signed multiplier feeding a 40-bit
accumulator, an iterative divider and a register file of 32 words of 32 bits.
A small program ROM drives the multiplier and divider, and a control sequencer
runs the register accesses, the patch loops and the queue.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronised reset
   * - ``scan_en``
     - in
     - 1
     - opens the register file clock gates in scan shift
   * - ``stats_done``
     - in
     - 4
     - frame statistics complete, one pulse per partition
   * - ``enable``
     - in
     - 4
     - ``SOLVER_CTRL`` bits 3:0
   * - ``lambda``
     - in
     - 16
     - ``SOLVER_LAMBDA``
   * - ``pivot_threshold``
     - in
     - 16
     - ``SOLVER_PIVOT``
   * - ``min_neutral``
     - in
     - 8
     - ``SOLVER_MIN_NEUTRAL``
   * - ``failed``
     - out
     - 4
     - ``SOLVER_STATUS`` bits 3:0
   * - ``busy``
     - out
     - 4
     - ``SOLVER_STATUS`` bits 7:4, input queued or running
   * - ``cycles``
     - out
     - 32
     - ``SOLVER_CYCLES``
   * - ``request_valid``, ``request_ready``, ``request_write``,
       ``request_partition``, ``request_addr``, ``request_wdata``
     - out, in, out, out, out, out
     - 1, 1, 1, 2, 12, 16
     - one partition register request, same handshake as the partition port
   * - ``response_valid``, ``response_rdata``
     - in
     - 1, 16
     - read data, in request order

The solver has at most one request outstanding. After a read it issues
nothing until the read data arrive.

Queue
-----

A ``stats_done`` pulse queues its input when the input's ``enable`` bit is set
and the input is neither queued nor running. Otherwise the pulse is dropped.
Inputs are served in the order in which their pulses arrived, and pulses on the
same edge are queued in input order, lowest first. ``lambda``,
``pivot_threshold`` and ``min_neutral`` are sampled when an input starts, and
``enable`` only when the pulse arrives.

``cycles`` measures a busy period. Its counter starts at the ``stats_done``
edge that queues an input while the queue is empty and the solver idle. When
an input ends and no other input is queued, ``cycles`` takes the number of
edges from that start to the end of the input. A committed input ends at the
edge that transfers the ``COMMIT`` write, and a failed one at the edge after
the failing check. ``cycles`` keeps its value until the next busy period ends
and is cleared by ``rst_n``.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - patch mean m
     - unsigned, 2 fraction bits
     - 0 to 4095
   * - scaled target 4t
     - unsigned, 2 fraction bits
     - 0 to 4092
   * - frame and running equations
     - signed 32 bits, units of 1/16
     - below 2^30 when written by the solver
   * - elimination factors, solution, gain
     - signed 32 bits, 20 fraction bits
     - saturated to 32 bits
   * - curve offset
     - signed 32 bits, 16 fraction bits
     -
   * - matrix coefficient
     - S2.9 in 12 bits
     - saturated to -2048 to 2047
   * - knot slope
     - S3.8 in 12 bits
     - saturated to -2048 to 2047
   * - knot value
     - unsigned 10 bits
     - clamped to 0 to 1023

Patch p covers ``2^(W_LOG2 + H_LOG2 + INTERLACED)`` pixels, where ``W_LOG2``
below 3 counts as 3. The solver keeps two fraction bits of the mean::

    m[k] = min(sum[p][k] >> (W_LOG2 + H_LOG2 + INTERLACED - 2), 4095)

The shift is at least 1, so no left shift is needed. Targets are scaled by 4 to
put them on the same scale as the means, so the solution of A X = B is the
matrix itself. With 48 patches every entry is below 48 x 4095^2 = 804,913,200,
which is under 2^30 and fits both the unsigned A words and the signed B words
of the macro.

Multiply-accumulate
-------------------

Every product-sum in the solver is one accumulator operation with a list of up
to four terms x_i * y_i, each added or subtracted, a term shift s and an output
shift k. For each term the 64-bit product is shifted right by s + e and
saturated to the 39-bit signed range, where e is the accumulator exponent. When the
registered accumulator is 2^37 or more, or below -2^37, the next cycle halves it
(floor) and increments e. It also halves the incoming term after its shift and
saturation and before its sign, so a subtracted term t adds -floor(t / 2). Terms
enter in the order in which the formulas write them. The first term of an
operation is shifted by s like the others, loads the accumulator and is never
halved. The result is
``acc >> (k - e)`` saturated to the output format, or the format's limit
toward the sign of ``acc`` when e exceeds k. Products of ordinary data never
reach 2^37, so the scaling only keeps overflowing operands of a bad chart or
host-written equations in range, and the model reproduces it term by term.

Divisions give ``q = sign(n) * floor(|n| * 2^20 / d)`` saturated to
+-(2^31 - 1), for a 32-bit numerator n and a positive divisor d. The divider
restores one quotient bit a cycle over 52 dividend bits.

Normal equations
----------------

The frame equations are sums over every patch of the grid (columns times rows,
patch p = 8r + c)::

    S_A[j][k] = sum m[j] * m[k]        (6 words, j <= k)
    S_B[k][c] = sum m[k] * 4 t[c]      (9 words)

The running equations R are then updated entry by entry with
mu = 65536 - lambda::

    d  = sat32(S - R)
    R' = sat32(R + floor(d * mu / 65536))

R' always lies between R and S, so R stays in range for every lambda. The
stored words are read as signed 32-bit values. A valid flag per input, cleared
by ``rst_n``, is set after an input's 15 entries are written back. While it is
clear the solver does not read the stored words and uses R = 0 and mu = 65536,
which gives R' = S exactly.

Solving
-------

We solve A X = B with the running equations R' by Gaussian elimination in the
order R, G, B, without row exchange, on the augmented 3x6 matrix. A is
symmetric, so only its upper triangle is kept.

First the system is normalised. We collect the OR of every entry's magnitude
(ones' complement for negative entries) together with half the trace,
``T2 = (A00 + A11 + A22) >> 1``, and scale all 15 entries by
2^(30 - bits(U)), where bits(U) is the bit length of that OR. Scaling by a
power of two leaves X unchanged and puts the largest entry just below 2^30.
The scaled trace T is then formed again and fits in 31 bits.

The elimination uses factors with 20 fraction bits::

    l1  = A01 / A00            l2 = A02 / A00
    A11 -= l1 * A01            A12 -= l1 * A02         A22 -= l2 * A02
    B1c -= l1 * B0c            B2c -= l2 * B0c
    l21 = A12 / A11
    A22 -= l21 * A12           B2c -= l21 * B1c

and the back substitution for each output channel c::

    X2c = B2c / A22
    X1c = (B1c - A12 * X2c) / A11
    X0c = (B0c - A01 * X1c - A02 * X2c) / A00
    MATRIX[c][k] = sat12((Xkc + 2^10) >> 11)

Each product with a factor is taken with s = 20, so all values stay in the
scale of A.

Guards
------

The solver checks four conditions. The first one that fails ends the input with
its ``failed`` bit set and no shadow write or commit. The normal equations are
written back in every case. A solve that passes all four clears the bit.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
     - Checked
   * - neutral patches
     - the grid holds fewer than ``min_neutral`` neutral patches
     - after the write-back
   * - trace
     - T2 <= 0
     - before normalising
   * - pivots A00, A11, A22 (after elimination)
     - pivot <= 0, or pivot < floor(``pivot_threshold`` x T / 65536)
     - before each pivot is used
   * - curve fit
     - n Sxx - Sx^2 <= 0 for any channel
     - before the first shadow write

A rank-one chart (every patch the same grey) fails the second pivot, and a
chart without neutral patches fails the neutral count or the curve fit.

Curve fit
---------

For every neutral patch of the grid we round the mean to a pixel, apply the new
matrix exactly as the partition's matrix stage does, and gather four sums per
channel over the n neutral patches::

    v[k]  = min((m[k] + 2) >> 2, 1023)
    x[c]  = clamp((MATRIX[c][0] v[0] + MATRIX[c][1] v[1] + MATRIX[c][2] v[2] + 256) >> 9)
    Sx, Sxx, Sxt, St  = sum x, sum x^2, sum x t[c], sum t[c]

The least-squares line t = g x + o then follows with g in 20 fraction bits and o
in 16::

    g  = (n Sxt - Sx St) / (n Sxx - Sx^2)
    o  = ((St / n) * 2^20 - g * (Sx / n)) >> 24        (terms shifted by 20)
    KNOT_SLOPE[c][k] = sat12((g + 2^11) >> 12)
    KNOT_Y[c][k]     = clamp((((g * KNOT_X[c][k]) >> 4) + o + 2^15) >> 16)

Knot positions are left as the host set them. As an example, a chart whose
targets equal the patch means gives a matrix within one step of 0x200 on the
diagonal, a slope of 0x100 and knot values equal to the knot positions.

Register accesses
-----------------

For each input the solver issues the following requests to that input's
partition, in this order. Macro word w is reached at 0x800 + 2w (low half) and
0x801 + 2w (high half), and a 32-bit word is always read and written low half
first.

.. list-table::
   :header-rows: 1

   * - Step
     - Requests
   * - settings
     - read ``CTRL``, ``STATS_SIZE``, ``STATS_GRID``, ``ID``
   * - frame sums
     - for each grid patch p in rising order, read words 3p, 3p + 1, 3p + 2
       and 0x90 + p
   * - write-back
     - for each entry e = 0 to 14, read word 0xC0 + e (valid flag set only),
       then write it
   * - neutral sums
     - for each neutral grid patch, read words 3p to 3p + 2 and 0x90 + p again
   * - matrix
     - write ``MATRIX[c][k]`` for c, then k, from 0
   * - knots
     - for each channel c and knot k below ``KNOTS``: read ``KNOT_X[c][k]``,
       write ``KNOT_Y[c][k]``, write ``KNOT_SLOPE[c][k]``
   * - commit
     - write 1 to ``COMMIT``

The number of knots is taken from ``ID`` bits 4:0, since the partition holds 9 to
25. Matrix and slope words are written sign-extended to 16 bits. A target written
while a solve of that input is queued or running may give that solve the old or the
new value at each of its reads.

Cycle budget
------------

Reads dominate, and the products of one patch run while the next patch is read.
The table gives ``SOLVER_CYCLES`` at the top level with the real partitions and
9 knots, for the two frames of a program whose inputs all end their frames at the
same time (top bench, ``runs/solver_cycles.rst``):

.. list-table::
   :header-rows: 1

   * - Inputs solved
     - Chart of each input
     - Cycles, first and second frame
   * - one
     - 48 patches, 16 neutral
     - 7,185 and 7,410
   * - one
     - 48 patches, all neutral
     - 9,267 and 9,492
   * - four
     - 48 patches, 16 neutral
     - 28,716 and 29,616
   * - four
     - 48 patches, all neutral
     - 37,044 and 37,944

The worst, 37,944 cycles, is 42% of the 89,629 cycles of one field's vertical
blanking. The partitions answer promptly in blanking, because the statistics unit
leaves the macro free.

The second frame of each row takes 225 cycles more per input than the first. The
running equations are valid from the second frame on, so the write-back reads each
word 0xC0 + e, a low half from the macro and the held high half, 15 cycles a word.
The top bench's ``foreign`` run measures the same step on a quiet one-patch solve of
input 0, whose chart has too few neutral patches and fails after the write-back, with
no ring access to that partition while it runs:

.. list-table::
   :header-rows: 1

   * - Running equations
     - ``SOLVER_CYCLES``
   * - fresh, the first solve after reset
     - 616
   * - valid
     - 841

The run compares both counts exactly with these figures, which were measured on the
RTL. A change of the solver's requests or of the port's timing therefore fails the
run, and the figures here change with the design. The check shows that the count
moved, not which request moved it.

Measured in unit simulation against a partition model that answers in 1 to
``L`` cycles and refuses a request one cycle in four, when the partition still
held 17 knots (the solver reads the count from ``ID``, so 9 knots take fewer
accesses):

.. list-table::
   :header-rows: 1

   * - Input
     - L
     - Reads, writes
     - Cycles
   * - 48 patches, 10 neutral, 17 knots, solved
     - 2 / 4 / 6
     - 519, 142
     - 6,055 / 6,669 / 7,264
   * - 48 patches, 10 neutral, 25 knots, interlaced, solved
     - 4
     - 463, 190
     - 6,835
   * - 48 patches, failed after the write-back
     - 2 / 4
     - 388, 30
     - 2,787 / 3,231
   * - four inputs queued at once, two failing
     - 4
     -
     - 20,230 (``SOLVER_CYCLES``)

Accumulator timing
------------------

The accumulator feeds back every cycle, so its loop must close in one period.
The loop holds exactly a one-bit shift multiplexer (hold, halve or clear) and a
40-bit parallel-prefix adder. The halving decision comes from three registered
guard bits (acc[39:37] not all equal) and the "first term" flag that travels
with the term, so the select is ready a few gates after the clock edge and no
second carry chain is in the loop. The incoming term is halved by the same
select and complemented one stage earlier, so a subtraction costs only the
adder's carry input.

At the slow corner with the 1.092 late derate a 40-bit Kogge-Stone adder takes
under 3 ns and the multiplexer and select about 1 ns, against 7.05 ns after
uncertainty. The multiplier is split into a Booth and carry-save stage and a
64-bit addition stage, and the term shifter has a stage of its own. The divider
registers its operands before it takes the numerator's magnitude, so the
register file read and the negation fall in different cycles.

The adders are written out as Kogge-Stone trees. A plain ``+`` is mapped by
Yosys to a ripple carry, and ABC then keeps a serial structure whenever it
believes the path meets its target, which made a 64-bit adder alone miss the
period by 1.4 ns.

After synthesis (Yosys with ABC at a 6 ns target), a quick placement and
fanout repair in OpenROAD, the slow corner with the 1.092 late derate and
0.22 ns uncertainty gives:

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival
     - Slack
   * - worst, divider overflow through the quotient negation to a working register
     - 6.19 ns
     - +0.65 ns
   * - accumulator loop, guard bits through the select buffers, shift multiplexer and adder
     - 5.93 ns
     - +0.89 ns

Synthesis gives 14,013 cells (2,238 flops, 46% of the area in
sequential cells), and the fanout repair adds 1,863 buffers. The multiplier
alone is about 4,300 cells. These figures have no clock tree and only placement wire estimates, so they
are a check of the structure and not a sign-off result.

Verification
------------

The model's self-check (``python3 model/solver_model.py``) solves an identity
chart, a chart with gains of 1.2, 1.0 and 0.75, a flat chart and a chart without
neutral patches, and checks the update for lambda at 0, 0x8000 and 0xFFFF and
from a random macro start. ``--corrupt`` swaps two target channels and must
fail.
