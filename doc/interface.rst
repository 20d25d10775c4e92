Interface
=========

Fleurus-CMC is seen from outside as the top, ``cmc_top``, with four video lanes, a
256-bit pass-through bus, a register ring station and scan ports. Inside, each lane
is served by one correction partition, ``cmc_corr``, whose register port the top
drives. This page gives everything a testbench needs at both levels: ports, timing
of transfers, number formats, register and memory maps, and the outcome wherever
two requests can meet on one address or resource.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Kind
     - Value
     - Notes
   * - ``clk``
     - clock
     - 7.272 ns (137.5 MHz), 40 ns in scan shift
     - partitions and most of the top
   * - ``ring_clk``
     - clock
     - 40 ns (25 MHz)
     - ring station, asynchronous to ``clk``
   * - ``rst_n``
     - reset, active low
     - asynchronous assert, synchronised release
     - ``clk`` domain, each partition has its own synchroniser
   * - ``ring_rst_n``
     - reset, active low
     - asynchronous assert, synchronised release
     - ``ring_clk`` domain

Every input is sampled on the rising edge of its clock and every output changes
after the rising edge. Video and register ports belong to ``clk``, the ring ports
to ``ring_clk``.

Video lanes
-----------

A lane carries one pixel per cycle of ``clk`` while ``valid`` is high. Video can't
be stalled, so there is no ready signal.

.. list-table::
   :header-rows: 1

   * - Port (top)
     - Port (partition)
     - Width
     - Meaning
   * - ``vinN_data``
     - ``vin_data``
     - 30
     - R in 29:20, G in 19:10, B in 9:0, unsigned 10 bits each
   * - ``vinN_valid``
     - ``vin_valid``
     - 1
     - a pixel is present
   * - ``vinN_sof``
     - ``vin_sof``
     - 1
     - first active pixel of a field or progressive frame
   * - ``vinN_eol``
     - ``vin_eol``
     - 1
     - last pixel of a line
   * - ``vinN_eof``
     - ``vin_eof``
     - 1
     - last pixel of a field or frame (``eol`` is also set)
   * - ``vinN_field``
     - ``vin_field``
     - 1
     - 0 in the first field of an interlaced frame and in every progressive frame, 1 in the second field

``sof``, ``eol``, ``eof`` and ``field`` are read only with ``valid`` high. The
output lane ``voutN_*`` (``vout_*`` in the partition) has the same fields.

The corrected pixel and its flags leave the partition 13 cycles after they enter:
a pixel sampled at ``vin_*`` on edge n is driven on ``vout_*`` from edge n+13.
The top adds one register stage on each input and on each output, so at the top
the delay is 15 cycles on every lane. ``vout_valid`` is low whenever the
partition is in reset and for the 13 cycles after.

Timing rules for the video source:

* At least 16 cycles without ``valid`` lie between the last pixel of a field
  (``eof``) and the next ``sof``. Real 1080i and 1080p timing has thousands.
* Line and pixel positions count from ``sof``: the pixel with ``sof`` is
  x = 0, y = 0, x counts valid pixels and is cleared after ``eol``, y counts lines.

Bus pipeline
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``bus_in_data``
     - in
     - 256
   * - ``bus_in_valid``
     - in
     - 1
   * - ``bus_out_data``
     - out
     - 256
   * - ``bus_out_valid``
     - out
     - 1

The bus is exactly two register stages deep and has no reset. A beat sampled at
``bus_in_*`` on edge n is driven on ``bus_out_*`` from edge n+1, so the framer
samples it on edge n+2. ``bus_out_valid`` follows ``bus_in_valid`` so for every
beat, and ``bus_out_data`` follows ``bus_in_data`` for every beat with ``valid``
set. While no valid beat arrives, ``bus_out_data`` keeps the data of the
last valid beat. A core reset (``rst_n``) neither stops nor changes the bus.
Before the first valid beat after power-up the data stages are unknown.

Partition register port
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``reg_valid``
     - in
     - 1
     - request present
   * - ``reg_ready``
     - out
     - 1
     - the partition takes the request on this edge
   * - ``reg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 12
     - 16-bit word address
   * - ``reg_wdata``
     - in
     - 16
     - write data
   * - ``reg_rvalid``
     - out
     - 1
     - read data valid, one cycle
   * - ``reg_rdata``
     - out
     - 16
     - read data
   * - ``stats_done``
     - out
     - 1
     - one-cycle pulse when the frame's statistics are complete in the macro

A request is transferred on an edge where ``reg_valid`` and ``reg_ready`` are both
high. ``reg_valid``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` must stay
stable from the first cycle of ``reg_valid`` until the transfer. ``reg_ready``
rises in the cycle after ``reg_valid`` is first seen, so a request takes at least
two cycles, and a request withdrawn before its transfer is dropped. A request that
follows a transfer with ``reg_valid`` still high is first seen on the edge after the
transfer. The
partition serves one request at a time and read data come back in request
order.

.. list-table::
   :header-rows: 1

   * - Request (transfer on edge n)
     - Response
   * - read of a register
     - ``reg_rvalid`` from edge n+1, with the state after edge n
   * - read of ``STATS_MEM``, high half held
     - ``reg_rvalid`` from edge n+1, with the state after edge n
   * - read of ``STATS_MEM`` from the macro
     - ``reg_rvalid`` from edge n+3, up to n+9 while a segment update holds the
       macro, with the state after edge n, except that a segment update of the
       same word may come before or after the read (see the statistics rules)
   * - write of a register other than a matrix or knot coefficient
     - takes effect on edge n
   * - write of ``MATRIX``, ``KNOT_X``, ``KNOT_Y`` or ``KNOT_SLOPE``
     - the shadow copy takes it on edge n+1
   * - write of ``STATS_MEM``
     - ``reg_ready`` stays low until the macro write is done (about 2 cycles for a
       low half, up to 8 for a high half)
   * - write of ``LUT_B``
     - ``reg_ready`` stays low until the node is written

Writes have no response. ``reg_ready`` is low while the partition is in reset and
may be high again in the cycle of ``reg_rvalid``.

Partition register map
~~~~~~~~~~~~~~~~~~~~~~

Addresses are 16-bit word addresses. Reading an unmapped address returns 0 and
writing one does nothing. Unused bits read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CTRL``
     - rw
     - 0x0004
     - bit 0 ``LUT_EN`` (0 passes the curve output round the 3D LUT),
       bit 1 ``INTERLACED`` (1 for two fields a frame), bit 2 ``STATS_EN``
   * - 0x001
     - ``COMMIT``
     - w / r
     - 0
     - write bit 0 = 1 requests a commit. Reads bit 0 = commit pending
   * - 0x002
     - ``STATUS``
     - r
     - 0
     - bit 0 commit pending, bit 1 statistics ready, bit 2 LUT write pending
       (always read as 0 through the port, because a request waits for the write),
       bit 3 ``SHORT_SEGMENT`` (the frame dropped a statistics segment)
   * - 0x003
     - ``ID``
     - r
     - 0xC309
     - block code 0xC300 plus the number of curve knots, ``KNOTS`` = 9
   * - 0x008
     - ``STATS_X0``
     - rw
     - 0
     - first pixel of patch column 0 (11 bits)
   * - 0x009
     - ``STATS_Y0``
     - rw
     - 0
     - first line of patch row 0, counted within a field (11 bits)
   * - 0x00A
     - ``STATS_PITCH_X``
     - rw
     - 0
     - pixels from one column's start to the next (11 bits)
   * - 0x00B
     - ``STATS_PITCH_Y``
     - rw
     - 0
     - lines from one row's start to the next (11 bits)
   * - 0x00C
     - ``STATS_SIZE``
     - rw
     - 0x0003
     - bits 2:0 ``W_LOG2``, patch width 2^W pixels (3 to 7, smaller values act as 3),
       bits 6:4 ``H_LOG2``, patch height 2^H lines per field (0 to 7)
   * - 0x00D
     - ``STATS_GRID``
     - rw
     - 0x0011
     - bits 3:0 columns (1 to 8), bits 7:4 rows (1 to 6); 0 acts as 1, larger values as the maximum
   * - 0x010
     - ``LUT_INDEX``
     - rw
     - 0
     - node index n = 81i + 9j + k for the next LUT write (10 bits)
   * - 0x011
     - ``LUT_R``
     - rw
     - 0
     - R value of the node to write
   * - 0x012
     - ``LUT_G``
     - rw
     - 0
     - G value of the node to write
   * - 0x013
     - ``LUT_B``
     - w, reads 0
     - 0
     - writing it stores node ``LUT_INDEX`` as {``LUT_R``, ``LUT_G``, data} and increments ``LUT_INDEX``
   * - 0x020 + 3c + k
     - ``MATRIX[c][k]``
     - rw
     - 0x200 where c = k, else 0
     - shadow matrix coefficient, output channel c from input channel k (0 R, 1 G, 2 B)
   * - 0x100 + 0x80 * c + k
     - ``KNOT_X[c][k]``
     - rw
     - see below
     - shadow knot position, channel c, knot k < ``KNOTS``
   * - 0x120 + 0x80 * c + k
     - ``KNOT_Y[c][k]``
     - rw
     - see below
     - shadow knot value
   * - 0x140 + 0x80 * c + k
     - ``KNOT_SLOPE[c][k]``
     - rw
     - 0x100
     - shadow knot slope
   * - 0x800 + 2w + h
     - ``STATS_MEM``
     - rw
     - none
     - statistics macro word w (0 to 255), low half h = 0, high half h = 1

After reset the knots form the identity curve: ``KNOT_X[c][k]`` =
``KNOT_Y[c][k]`` = min(1023, floor(k * 1024 / (KNOTS - 1))) and every slope is 1.0.
With 9 knots the positions are 0, 128, 256 and so on up to 896, and 1023 for the
last knot. The knot registers of channel c therefore lie at 0x100 to 0x108,
0x120 to 0x128 and 0x140 to 0x148, plus 0x80 * c.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Example
   * - pixel channel
     - unsigned 10 bits
     - 512 is mid grey
   * - matrix coefficient
     - signed 12 bits, 9 fraction bits (S2.9)
     - 0x200 = 1.0, 0xE00 = -1.0
   * - knot position and value
     - unsigned 10 bits
     -
   * - knot slope
     - signed 12 bits, 8 fraction bits (S3.8)
     - 0x100 = 1.0
   * - LUT node value
     - unsigned 16 bits, 5 fraction bits (U11.5)
     - 0x4000 = 512.0

Register fields narrower than 16 bits take the low bits of a write. Signed fields
read back sign-extended to 16 bits.

Correction pipeline
-------------------

The three corrections run in order on each pixel. Arithmetic is exact integer
arithmetic, ``>>`` is an arithmetic shift (floor), and clamp(v) limits v to 0 to
1023.

Matrix, for output channel c::

    m_c = clamp((M[c][0] * R + M[c][1] * G + M[c][2] * B + 256) >> 9)

Curves, for channel c with input x = m_c. The segment s is the number of knots
k from 1 to ``KNOTS`` - 1 with x >= ``KNOT_X[c][k]``, so knot positions are
expected in ascending order::

    d   = x - KNOT_X[c][s]                      (signed, may be negative)
    y_c = clamp(KNOT_Y[c][s] + ((KNOT_SLOPE[c][s] * d + 128) >> 8))

3D LUT. With ``LUT_EN`` at 0 the curve output passes unchanged. Otherwise each
channel splits into a cell index and a fraction: i = y_R[9:7], f_R = y_R[6:0],
and likewise j, f_G and k, f_B. The three axes are sorted by fraction, largest
first, with ties ordered R, G, B, giving fractions fa >= fb >= fc on axes a, b
and c. The tetrahedron's corners are P0 = node(i, j, k), P1 = P0 plus one step on
axis a, P2 = P1 plus one step on axis b and P3 = node(i+1, j+1, k+1). For each
output channel, with node values V::

    acc   = 128 * V(P0) + fa * (V(P1) - V(P0)) + fb * (V(P2) - V(P1)) + fc * (V(P3) - V(P2))
    out_c = clamp((acc + 2048) >> 12)

Node n = 81i + 9j + k lies in bank n mod 4 at address n div 4. Because 81 and 9 are
1 modulo 4, the bank is (i + j + k) mod 4 and the four corners fall in four
different banks.

Commit of shadow coefficients
-----------------------------

The register port and the solver write only shadow copies of the matrix and the
curves. Writing 1 to ``COMMIT`` sets the commit-pending flag. On the edge at which
the input register (P0) takes a pixel with ``sof`` set and ``field`` at 0, a
pending commit copies every shadow register to its active copy and clears the
flag. That pixel and every later one use the new set, and the 16 idle cycles
before ``sof`` guarantee that no pixel of the previous field is still in the
pipeline. The second field of an interlaced frame never takes a commit. Reset
sets the active copies to the same values as the shadow copies.

Outcomes when requests meet:

* A ``COMMIT`` write on the same edge as the frame's ``sof`` while no commit is
  pending: the commit waits for the next frame. If a commit was already pending,
  the copy happens on that edge and the new request stays pending for the next
  frame.
* A shadow write that takes effect on the same edge as the copy (a coefficient
  write transferred on the edge before the copy): the copy takes the value from
  before the write, and the new value waits for the next commit. A coefficient
  write transferred on the copy edge itself takes effect one edge later and
  waits for the next commit too.
* ``COMMIT`` written while a commit is pending: no change.

3D LUT writes
-------------

A write to ``LUT_B`` is accepted at once and held while ``STATUS`` bit 2 is set. The
node is written in the first cycle in which no pixel enters the LUT address
stage, so a pixel read and a LUT write never meet on a bank. A further
register request waits (``reg_ready`` low) until the held write is done. Indices
above 728 are dropped, and ``LUT_INDEX`` still increments (modulo 1024). A write
takes effect at once: pixels read after it see the new node, so loading the LUT
during active video gives that frame a mix of old and new nodes. The LUT
macros have no reset and their content after power-up is unknown, so ``LUT_EN``
must stay 0 until all 729 nodes are loaded. The LUT can't be read back.

Statistics
----------

The statistics unit sums R, G and B (the input pixel, before correction) over a
grid of patches. Patch column c (0 to columns - 1) covers pixels x from
X0 + c * PX to X0 + c * PX + 2^W - 1 and patch row r covers lines y from
Y0 + r * PY to Y0 + r * PY + 2^H - 1 within each field, where PX is
max(``STATS_PITCH_X``, 2^W) and PY is max(``STATS_PITCH_Y``, 2^H). Pixels beyond the
line's end or the field's last line are simply not counted. Patch p = 8r + c.

Sums cover a whole frame: both fields when ``INTERLACED`` is 1, else one. The
unit sums each line segment, the part of one line that lies in one patch, and
adds the segment sum into the patch's words when the segment ends at the patch
width or at ``eol``. The first segment that a patch keeps in a frame is written
instead of added, so no clearing pass is needed. With ``STATS_EN`` at 0 nothing
is written and ``stats_done`` stays low.

Each segment update takes 6 cycles (read R, G and B, write them back), so a
segment that ends with fewer than 8 pixels counted would overlap the update
before it. Such a segment is dropped: it is neither written nor added, and
``STATUS`` bit 3 is set. A frame's sums are therefore exactly the sums of its
segments of 8 pixels or more, and a patch that keeps no segment in a frame
keeps its words from before the frame. For example, with 8-pixel patches,
``STATS_X0`` = 4, ``STATS_PITCH_X`` = 12 and lines of 32 pixels, patch column 2
covers x = 28 to 31 only, so its 4-pixel segments are dropped on every line and
patches 2, 10 and so on are never written. If only the first line of a patch row is cut short,
the patch's first segment of 8 pixels or more (on a later line, or in field 1)
is the one that is written.

``stats_done`` pulses once, after the last macro write of a frame, when the field
that ends the frame has ended (its ``eof``, in field 1 if ``INTERLACED`` else in
field 0). With the ``eof`` pixel taken by P0 on edge n, the pulse is driven from
edge n+8. ``STATUS`` bit 1 is set with it and cleared two cycles after P0 takes
the first counted pixel of the next frame, before any macro write. A frame's
sums are stable from ``stats_done`` until then.

``STATUS`` bit 3 is set two cycles after P0 takes the last pixel of a dropped
segment. It is cleared two cycles after P0 takes the first counted pixel that
follows a ``sof`` with ``field`` at 0 or a ``stats_done`` pulse, which is the
moment bit 1 falls. Read from ``stats_done`` on, it therefore tells whether the
frame whose sums are stable dropped a segment. A pixel that both clears it and
ends a dropped segment (a segment of one pixel) leaves it set. Reset clears it.

Rules for the sources of statistics:

* Every line carries at least 8 pixels. The grid may put a patch column so near
  the end of a line that ``eol`` cuts it short, and such a segment is dropped
  as described above.
* Grid settings take effect one cycle after their register write.
* ``STATS_EN`` is sampled at each frame start. Clearing it stops counting at once,
  setting it takes effect at the next frame start. After reset nothing is
  counted until the first ``sof`` with ``field`` at 0, and ``stats_done`` pulses only
  for a frame counted from that ``sof``. A reset in mid-frame therefore loses that
  frame and the next one is the first to give ``stats_done``.
* ``INTERLACED`` tells a 1080p frame from the first field of a 1080i frame, whose
  flags are the same. The host sets it before the frame begins (1 for 1080i, 0 for
  1080p30). A frame then ends at ``eof`` with ``field`` equal to ``INTERLACED``.
* The grid registers and ``INTERLACED`` are used as they stand, so changing them
  during a frame leaves that frame's sums undefined. They read back as written,
  unclamped.
* A ``sof`` in the middle of a segment, or clearing ``STATS_EN`` there, drops the
  partial sum without setting ``STATUS`` bit 3.

Statistics macro map (32-bit words):

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
     - Written by
   * - 0x00 + 3p + ch
     - sum of channel ch (0 R, 1 G, 2 B) over patch p, unsigned 32 bits
     - statistics unit
   * - 0x90 + p
     - target of patch p: bits 29:20 R, 19:10 G, 9:0 B, bit 31 neutral patch
     - host
   * - 0xC0 to 0xC5
     - normal matrix A: AR R, AR G, AR B, AG G, AG B, AB B
     - solver
   * - 0xC6 + 3k + c
     - right-hand side B[k][c], input channel k, output channel c
     - solver

The macro has no reset. Access through the port goes by halves. Reading a low half
reads the whole word in one macro cycle, returns bits 15:0 and holds bits 31:16.
Reading the high half of the same word as the next ``STATS_MEM`` access returns
the held bits, so a 32-bit value read low half first never tears. Accesses to
other registers in between don't break the hold. A high half read of any other
word reads the macro again. Writing a low half only holds the data, in one
register shared by all words and reset to 0. This write hold is separate from the
read hold, so reads in between leave it. Writing a high half writes the whole
word, with the held low half, in one macro cycle. Two requesters that share a
partition port must therefore keep each low and high pair together. Port reads and writes of the macro wait for cycles in which the
statistics unit does not use it. During accumulation the order of a port access
and a segment update on the same word is free, so sums read outside the
stable window may be the old or the new value.

Scan ports
----------

Partition: ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``. Top:
``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``. In the RTL the
chains are not stitched and ``scan_out`` is tied low. The scan flow swaps every
flop for a scan flop and stitches the chains. With ``test_mode`` at 1 the reset
synchronisers pass their reset pin straight through and every clock gate is
open while ``scan_en`` is 1. Both stay 0 in functional use.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``ring_in_data``
     - in
     - 16
     - ring word from the previous station
   * - ``ring_in_valid``
     - in
     - 1
     - word present
   * - ``ring_out_data``
     - out
     - 16
     - ring word to the next station
   * - ``ring_out_valid``
     - out
     - 1
     - word present

A packet is three words on consecutive ``ring_clk`` cycles with ``valid`` high:
a header, an address and a data word. Between packets at least 3 idle cycles
are required, on ``ring_in`` and on ``ring_out`` alike.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15:14
     - kind: 01 read request, 10 write request, 11 read response, 00 write acknowledge
   * - 13
     - outcome unknown, set only in a response (0 in requests)
   * - 12:8
     - station number, 0 to 31
   * - 7:0
     - tag, returned unchanged

The station number of ``cmc_top`` is 0x05 (parameter ``STATION``). A request
packet whose bits 13:8 equal 0x05 is taken off the ring and executed, and the station
later sends exactly one response packet with the same station number and tag, the same
address and, for a read, the read data (for a write, the write data). Every other
packet, responses included, is forwarded unchanged. The host keeps at most one
request for this station outstanding. A further request that arrives before the
response to the current one has left is forwarded unchanged, so it comes back to
the host, which then sends it again. Such a request was never executed.

A host that streams writes, for example the 2,187 words of a LUT load, therefore
sends each write after the response to the previous one. With no other traffic a
partition register write takes about 12 ``ring_clk`` cycles from its header to the
response header (see the response timing below), so a LUT load takes about 1 ms.

Ring address map (16-bit word addresses):

.. list-table::
   :header-rows: 1

   * - Address
     - Target
   * - 0x0000 to 0x3FFF
     - partition N = address bits 13:12, partition register address bits 11:0
   * - 0x4000 to 0x40FF
     - top registers
   * - others
     - reads return 0, writes do nothing, a response is still sent

Forwarding
~~~~~~~~~~

Every word passes an input register and an output register. A word sampled from
``ring_in`` at edge n is driven on ``ring_out`` after edge n+1, so the next
station samples it at edge n+2, just as for the bus. A request that the station
takes off leaves three idle cycles on ``ring_out`` in its place.

The response is sent in a gap. It leaves once ``ring_out`` has been idle for three
cycles and no forwarded word is waiting, and its three words follow each other
without a break. Words of other packets that arrive meanwhile wait in a
three-word FIFO and follow the response in their original order, with three idle
cycles again before each header. Such a packet is late by at most six cycles
(three response words and three idle), and the delay shrinks by one cycle for
every idle cycle beyond three between the incoming packets. For example, a packet
whose header arrives just as a response starts is driven six cycles later than
usual, and a packet that follows it at the minimum gap is also six cycles late.
No word is lost or reordered as long as the previous station keeps the gap rule.

Response timing
~~~~~~~~~~~~~~~

The request crosses into ``clk`` once its data word is in, through a four-phase
request and acknowledge handshake with two-flop synchronisers on both sides.
Counted from the ``ring_clk`` edge that samples the request's data word to the
edge at which the next station samples the response header, with no other
traffic:

.. list-table::
   :header-rows: 1

   * - Target
     - Response header
   * - top register or unmapped address
     - 6 to 8 edges, depending on the phase between the clocks
   * - partition register, or ``STATS_MEM`` with the high half held
     - 8 edges with the port free, 9 when a synchroniser resolves late
   * - ``STATS_MEM`` read from the macro
     - 9 edges with the port free

The partition port sets the rest. Each ``clk`` cycle that it adds delays the
acknowledge by 7.272 ns, so up to 5 cycles add at most one edge, up to 10 at
most two and up to 16 at most three. With the counts of the partition port table
and the arbitration below:

.. list-table::
   :header-rows: 1

   * - Wait at the partition port
     - ``clk`` cycles
     - Edges added, at most
   * - a segment update holds the macro for a ``STATS_MEM`` read
     - up to 6
     - 2
   * - a ``STATS_MEM`` high half write waits for the macro
     - up to 6 beyond the usual 2
     - 2
   * - a solver access holds the port first (the longest is a macro read during a
       segment update)
     - up to 12
     - 3

A ``LUT_B`` write waits for a cycle in which no pixel enters the LUT, so during
active video its response can come as late as the line's horizontal blanking. A
``STATS_MEM`` access of the ring that meets an open solver pair also waits for the
solver's next access (see the arbitration below). A response that meets forwarded
traffic waits for the gap as described above.

Resets and the ring
~~~~~~~~~~~~~~~~~~~

``rst_n`` goes through a reset synchroniser for the top's ``clk`` logic, and each
partition has its own. ``ring_rst_n`` goes through one for the station. The bus
pipeline has no reset, and a core reset leaves the bus and the ring forwarding
running. The crossing's request toward the core is the one flop that the other
side's reset clears: ``rst_n`` clears it at once through a ``ring_clk`` reset
synchroniser, so the core never takes a request twice. The rest of each side of the
crossing sees the other side's reset through a two-flop synchroniser and clears at
an edge of its own clock, so the logic of one clock never sees a flop change between
its edges except through its own reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps running
     - Ready again after release
   * - ``rst_n`` alone
     - top and partition ``clk`` logic, top registers, solver, the core side of the crossing, the request toward the core
     - bus, ring forwarding, station, whose pending request ends at the third or fourth ``ring_clk`` edge after the fall
     - ``clk`` logic samples from the third ``clk`` edge, held requests go on about five ``ring_clk`` cycles later
   * - ``ring_rst_n`` alone
     - station with its FIFO and held request, the ring side of the crossing
     - everything in ``clk``, including a partition access already under way; the core side of the crossing clears at the third or fourth ``clk`` edge after the fall
     - the station samples words from the third ``ring_clk`` edge
   * - both
     - all of the above
     - bus
     - as for each reset alone

The minimum length of each reset is two cycles of ``ring_clk`` (80 ns), for
``rst_n`` alone, ``ring_rst_n`` alone or both, measured with both clocks running.
In the partition alone ``rst_n`` needs two cycles of ``clk``. Every flop that a
reset clears in its own domain is cleared asynchronously as the pin falls, and every synchroniser
keeps its output low until the second rising edge of its own clock after the pin
rises, so a pulse of one ``ring_clk`` cycle already reaches every clock domain,
pipeline and handshake. The second cycle is margin over the flops' minimum
reset pulse width and the synchronisers' first stage.

What the host sees:

* A request that arrives while ``rst_n`` is low is held by the station and
  executed after the release, so its response simply comes later. An access to a
  partition that is still in reset waits in the same way, because the
  partition's ``reg_ready`` is low. There is no time-out.
  The station hands a held request to ``clk`` at the fifth ``ring_clk`` edge after
  the top's ``clk`` logic leaves reset (its second ``clk`` edge after ``rst_n``
  rises), because the release reaches the station's side of the crossing through
  a ``ring_clk`` reset synchroniser and then a two-flop synchroniser of the link
  state. A request whose data word arrives later is handed over two edges after
  that word, as usual.
* If ``rst_n`` falls after the station has handed a request to ``clk`` and before
  the first stage of the station's acknowledge synchroniser has taken the
  acknowledge, the station sends the response with bit 13 of its header set
  (outcome unknown). A read response then carries 0, a write response the write
  data. The access may or may not have taken effect before the reset, and the
  hardware never repeats it. The host decides, for example by reading the
  register back, because a repeated write is not harmless everywhere: a ``LUT_B``
  write advances ``LUT_INDEX``, and a ``STATS_MEM`` high half uses the held low half,
  which the reset clears.
  The flag can also come on a request that was not executed: the station hands
  a request over for up to two ``ring_clk`` edges after ``rst_n`` falls, while
  the reset is still passing its synchroniser, and such a request is cut at once.
* The station completes a request two ``ring_clk`` edges after the first stage of
  its acknowledge synchroniser takes the acknowledge, and drives the response
  header from the next edge on. A fall of ``rst_n`` in the last two ``ring_clk``
  cycles before the completion edge therefore still gives the normal response. A
  response without the flag always carries the right data, because no reset
  clears the top's read data register.
* ``ring_rst_n`` loses the request that the station holds and any packet in the
  station. A partition access that had already started in ``clk`` completes, its
  result is discarded, and the next request waits until it is done.
* The previous station must send no word in the first two ``ring_clk`` cycles
  after ``ring_rst_n`` rises, because the station samples words only from the
  third edge. A packet that starts earlier is cut, and the words that were
  sampled are forwarded as a fragment.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x4000
     - ``SOLVER_CTRL``
     - rw
     - 0
     - bits 3:0 solver enable for inputs 0 to 3
   * - 0x4001
     - ``SOLVER_LAMBDA``
     - rw
     - 0
     - forgetting factor λ, unsigned fraction of 2^16
   * - 0x4002
     - ``SOLVER_PIVOT``
     - rw
     - 0x0100
     - pivot threshold as a fraction of 2^16 of the matrix trace
   * - 0x4003
     - ``SOLVER_MIN_NEUTRAL``
     - rw
     - 3
     - fewest neutral patches that the curve fit needs (bits 7:0)
   * - 0x4004
     - ``SOLVER_STATUS``
     - r
     - 0
     - bits 3:0 the last solve of input N failed a guard, bits 7:4 a solve of input N is queued or running
   * - 0x4005
     - ``SOLVER_CYCLES`` low
     - r
     - 0
     - bits 15:0 of the solver's cycle count. A read also holds bits 31:16 for 0x4006
   * - 0x4006
     - ``SOLVER_CYCLES`` high
     - r
     - 0
     - bits 31:16 as held by the last read of 0x4005
   * - 0x4007
     - ``HOST_LOCK``
     - rw
     - 0
     - write bits 3:0 to request (1) or release (0) the host lock of inputs 0 to 3.
       Reads bits 3:0 lock granted, bits 7:4 lock requested

Reading 0x4005 and then 0x4006 gives one consistent 32-bit value even if the
count changes between the two reads. A read of 0x4006 alone returns the high half
from the last read of 0x4005. Writes to 0x4004 to 0x4006 do nothing. The other
addresses up to 0x40FF read as 0 and ignore writes.

Host updates of an enabled input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host and the solver write the same shadow registers of a partition, and either
can request a commit. A commit copies every shadow register, so a set loaded by one
side must not be partly overwritten by the other before its commit takes effect.
The host lock keeps them apart. To load its own matrix or curves into an input whose
solver is enabled, the host:

1. writes 1 to that input's bit of ``HOST_LOCK``,
2. reads ``HOST_LOCK`` until the bit is granted,
3. writes its shadow registers and then ``COMMIT``,
4. writes 0 to the bit.

The top keeps one commit-pending flag per input. It is set by a ``COMMIT`` write
with bit 0 at 1 from either side and cleared when the partition's input register
takes a ``sof`` with ``field`` at 0, which is where the commit takes effect. A
``stats_done`` pulse that arrives while an input's lock is requested or its commit
is pending is ignored, as for a disabled input, and the running equations skip
that frame. A solve that was already queued or running when the lock was
requested still finishes, commit included. The lock is granted once no solve of
that input is queued or running and no commit is pending, so the solver's last set
has already taken effect. While the solver's commit is pending, the grant therefore
waits for the input's next frame start. To load an input whose video has stopped,
the host clears the input's bit of ``SOLVER_CTRL``, waits until its busy bit in
``SOLVER_STATUS`` reads 0 and loads it without the lock. The lock stays granted until
the host releases it.

For example, if the host requests the lock while the solver is writing input 2's
knots, the grant comes at the next frame start of input 2, after the solver's commit
has copied its whole set. If the host then loads 81 curve values and writes
``COMMIT`` just as a frame ends, the solver skips that frame, and its next solve
begins at the end of the frame that starts with the host's set. With
``SOLVER_CTRL`` at 0 for an input, the host may load it without the lock.

Sharing a partition port
~~~~~~~~~~~~~~~~~~~~~~~~

The ring and the solver share each partition's register port. A port that is
free goes to the only requester, or, when both wait for it in the same cycle, to
the one that did not have it last (after reset, the ring first). The port then
stays with that requester until its write is transferred or its read data are
back, so every access is atomic and the other requester waits. Apart from the
statistics pairs below, a ring access waits for at most one solver access and
the solver for at most one ring access. Accesses to different partitions run in
parallel.

A 32-bit ``STATS_MEM`` word is accessed as a pair of halves, and the partition
keeps one half between the two. After one requester's access to a low half, the
other requester's ``STATS_MEM`` accesses to that partition wait until the first
requester's next access is done, whatever it is. Other registers of that
partition stay open to both. The host must therefore send the high half as its
next request after a low half, or the solver's statistics accesses to that
partition wait until it sends anything at all.
