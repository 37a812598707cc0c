.. ============================================================================
.. interface.rst    Ossipee-DMS ports, registers and port behaviour
.. ============================================================================

=========================
Ossipee-DMS Interface
=========================

Ossipee-DMS takes a raw Bayer stream and returns two pixels of luma per cycle
and one Cb and Cr pair per 2x2 quad. This document gives everything that can
be seen at the ports. A testbench written from it, with the bit-exact rules of
section 5, checks every output beat.

1 Ports
=======

The block has one clock and one synchronous reset. Every stream follows the
AXI4-Stream handshake: a beat is transferred at a rising edge of
``core_clk`` at which TVALID and TREADY are both high, and a source never
waits for TREADY before it raises TVALID.

The ports are listed in the table below.

=================== === ==== ===== ===============================================
Port                Dir Bits Edge  Use
=================== === ==== ===== ===============================================
``core_clk``        in  1    south Clock, 8.70 ns in functional mode, 40 ns in shift
``core_rst_n``      in  1    south Synchronous reset, active low
``scan_en``         in  1    south Scan shift enable and clock gate test enable
``scan_in``         in  8    south Scan chain inputs
``scan_out``        out 8    south Scan chain outputs
``s_raw_tdata``     in  24   west  Two 12-bit raw pixels, even column in [11:0]
``s_raw_tuser``     in  2    west  [0] start of frame, [1] configuration beat
``s_raw_tlast``     in  1    west  End of line, or end of a configuration packet
``s_raw_tvalid``    in  1    west  Input beat valid
``s_raw_tready``    out 1    west  Input beat accepted
``m_luma_tdata``    out 20   east  Two 10-bit luma pixels, even column in [9:0]
``m_luma_tuser``    out 1    east  First beat of a frame
``m_luma_tlast``    out 1    east  Last beat of a line
``m_luma_tvalid``   out 1    east  Luma beat valid
``m_luma_tready``   in  1    east  Luma beat accepted
``m_chroma_tdata``  out 20   east  Cb and Cr, in the order of ``CHROMA_ORDER``
``m_chroma_tuser``  out 1    east  First beat of a frame
``m_chroma_tlast``  out 1    east  Last beat of a chroma line
``m_chroma_tvalid`` out 1    east  Chroma beat valid
``m_chroma_tready`` in  1    east  Chroma beat accepted
=================== === ==== ===== ===============================================

``scan_en`` must be held low in functional operation.

2 Input stream
==============

2.1 Beat kinds
--------------

Each input beat is one of three kinds, decoded as shown below.

============== ============== =========================================================
``tuser[1]``   ``tuser[0]``   Kind
============== ============== =========================================================
1              any            Configuration beat. ``tdata[23:16]`` is the register
                              address and ``tdata[15:0]`` the value. TLAST closes the
                              packet and has no other effect.
0              1              Pixel beat that starts a frame (line 0, columns 0 and 1)
0              0              Pixel beat
============== ============== =========================================================

A pixel beat carries column ``2j`` in ``tdata[11:0]`` and column ``2j+1`` in
``tdata[23:12]``, where ``j`` counts the pixel beats of the line from 0.
TLAST on a pixel beat ends the line. A configuration beat may stand anywhere
in the stream, even inside a line, and never counts as a pixel beat.

2.2 Lines and frames
--------------------

A frame starts with its start-of-frame beat. Line ``y`` of the frame is the
run of pixel beats that follows the end of line ``y-1``. The configured width
``W`` and height ``H`` are the active registers' values (section 4).

Every line that the pipeline takes has exactly ``W/2`` pixel beats:

- A line that ends with TLAST after fewer than ``W/2`` beats is padded. The
  block inserts the missing beats itself, each a copy of the last pixel beat
  received, and holds ``s_raw_tready`` low while it does so, for at most the
  number of missing beats plus two cycles while both sinks are ready.
  Backpressure during the padding lengthens it.
- Pixel beats after the ``W/2``-th beat of a line are accepted and dropped up
  to and including the next beat with TLAST. The line ends at its
  ``W/2``-th beat. A start-of-frame beat among them is not dropped. It ends
  the frame, which keeps its completed lines, as in section 2.3.
- A start-of-frame beat that arrives inside a line ends that line first, as if
  the beat before it had carried TLAST, and the line is padded when it is
  line 2 or later of its frame. A frame that a start of frame ends before it
  reaches three lines produces no output (section 2.3), so its partial line
  is dropped without padding.

Lines ``H`` and beyond of a frame are accepted and dropped. Pixel beats are
also accepted and dropped when no frame is open, which is the case after reset
until the first start of frame.

2.3 End of frame
----------------

A frame ends in one of two ways:

- at the end of line ``H-1``. The block then produces output lines ``H-2``
  and ``H-1`` from the line buffer alone, one beat per cycle, with
  ``s_raw_tready`` low (the flush). After the flush and the drain the input
  is accepted again, and later pixel beats are dropped until the next start
  of frame.
- at a start-of-frame beat that arrives (is offered with TVALID high) after
  ``n`` lines, with ``n`` below ``H``. The frame is then a short frame of
  ``n`` lines. With ``n`` of 3 or more it is flushed like a full frame,
  producing lines ``n-2`` and ``n-1``.
  With ``n`` of 1 or 2 it produces no output at all, and nothing of it has
  left the block.

The drain is the time until every output beat of a frame has been
transferred. A start-of-frame beat is transferred at the first edge at which
it is offered with ``s_raw_tready`` high, because ``s_raw_tready`` is a
register and the block cannot tell the beat's kind before it takes it. When
the beat ends a frame, the block then holds it inside, with ``s_raw_tready``
low, through whatever is left of the padding, the flush and the drain of that
frame. Once the drain is done, the active registers load from the shadow
registers, and the beat enters the pipeline as the first beat of line 0 of
the new frame. No beat is lost in any of these cases.

Frames closer together than two line times plus the drain are held off by
``s_raw_tready``. With both sinks ready at every edge since the start of the
frame before, the input runs without a stall when each start of frame comes
at least ``W + 13`` cycles after the end of line ``H-1`` of the frame before,
which two blank lines give with at least four cycles of horizontal blanking.

3 Output streams
================

For a frame of ``n`` lines (``n`` is ``H``, or the short frame's count), the
luma stream carries ``n`` lines of ``W/2`` beats, in raster order. Beat ``j``
of line ``r`` holds luma of pixels ``(r, 2j)`` in ``tdata[9:0]`` and
``(r, 2j+1)`` in ``tdata[19:10]``. TUSER is high on the first beat of the
frame only, and TLAST on the last beat of every line.

The chroma stream carries one line for every even output line ``r``, which is
``ceil(n/2)`` lines of ``W/2`` beats. Beat ``j`` holds Cb and Cr of the quad
whose top left pixel is ``(r, 2j)``. TUSER is high on the first beat of the
frame only, and TLAST on the last beat of every chroma line.

The place of Cb and Cr in ``m_chroma_tdata`` follows the active value of
``CHROMA_ORDER`` (section 4), which holds for every chroma beat of a frame.
The two layouts are given below. The format column assumes a frame writer
that stores bits [9:0] of each beat first.

===== ========================== ========================== ======
Order ``m_chroma_tdata[9:0]``    ``m_chroma_tdata[19:10]``  Format
===== ========================== ========================== ======
0     Cb                         Cr                         NV12
1     Cr                         Cb                         NV21
===== ========================== ========================== ======

The two streams are independent AXI4-Stream masters. With both sinks ready
at every edge since the start of frame entered the pipeline, the chroma beat
of quad ``(r, 2j)`` is offered in the same cycle as the luma beat ``j`` of
line ``r``. After backpressure on one stream, the two streams can be some
cycles apart. When one sink holds TREADY low, the output buffer of that
stream fills, and the pipeline and ``s_raw_tready`` then stall. The other
stream carries on until its own buffer is empty. No beat is lost or
reordered.

3.1 Throughput and latency
--------------------------

With both sinks ready, ``s_raw_tready`` stays high at every edge from the
start-of-frame beat's entry into the pipeline to the end of line ``H-1``,
except while a line is padded. Lines may follow each other with no idle cycle, and a luma beat
then leaves in every cycle, which is two pixels per cycle (230 Mpixel/s at
115 MHz).

Latency is counted in rising edges. Let edge ``a`` be the reference edge of
luma beat ``(r, j)`` and edge ``b`` the first edge at which that luma beat is
offered with TVALID high. Then ``b - a`` is at most 14. The reference edge is:

- for ``2j + 2 < W``, the later of the edge that transferred input beat ``j``
  of line ``r+2`` and one edge before the edge that transferred input beat
  ``j+1`` of that line, because the window needs both;
- for the last beat of a line (``2j = W-2``), the edge that transferred the
  beat that ended input line ``r+2``.

The bound holds for every luma beat of lines 0 to ``n-3`` whose input beats
were not padded, whenever both ``m_luma_tready`` and ``m_chroma_tready``
were high at every edge from ``a`` to ``b``. Lines ``n-2`` and ``n-1`` come
from the flush and have no latency bound.

4 Registers
===========

Every register has a shadow copy, written by configuration beats, and an
active copy that the pipeline uses. The active copies load from the shadows
once the previous frame has drained, as the start-of-frame beat enters the
pipeline and before any of its pixels reach the datapath (section 2.3). Every
configuration beat transferred before the start-of-frame beat, the one just
ahead of it included, is in the active copies of the frame that the beat
opens. A configuration beat transferred after the start-of-frame beat takes
effect from the next frame on. A reset sets both copies to the reset
values. A write to an address not listed is ignored. When a packet writes one
register twice, the later write wins. A write whose value is out of range is
ignored and leaves the shadow unchanged.

The register map is given in the table below. TAPS is the number of luma
filter taps, 13 in this design.

================= ================ ======== ========= =========================================
Address           Register         Bits     Reset     Range and use
================= ================ ======== ========= =========================================
0x00              ``WIDTH``        [15:0]   1920      Line width in pixels, even, 16 to 2048;
                                                      16 to 4096 in release 1.4
0x01              ``HEIGHT``       [15:0]   1080      Frame height in lines, even, 4 to 4094
0x02              ``BAYER``        [1:0]    0         Colour of pixel (0,0): 0 RGGB, 1 GRBG,
                                                      2 GBRG, 3 BGGR; value bits [15:2] ignored
0x03              ``THRESHOLD``    [11:0]   64        Gradient threshold; bits [15:12] ignored
0x04              ``CB_FROM_B``    [7:0]    32        Chroma matrix, signed, six fraction bits
0x05              ``CB_FROM_R``    [7:0]    -7        Chroma matrix
0x06              ``CR_FROM_B``    [7:0]    -3        Chroma matrix
0x07              ``CR_FROM_R``    [7:0]    32        Chroma matrix
0x08              ``CHROMA_ORDER`` [0]      0         Order of Cb and Cr (section 3), from
                                                      release 1.2; bits [15:1] ignored
0x10 + k          ``LUMA0[k]``     [7:0]    table 2   Luma set 0 tap k, signed, six fraction bits
0x20 + k          ``LUMA1[k]``     [7:0]    table 2   Luma set 1 tap k
0x30 + k          ``LUMA2[k]``     [7:0]    table 2   Luma set 2 tap k
================= ================ ======== ========= =========================================

``CHROMA_ORDER`` exists from release 1.2 on. Release 1.1 ignores a write to
0x08, as to any address not listed, and sends every frame in order 0.

The ``WIDTH`` range of each release is given below. A write outside the range
is ignored.

=========================================== =================
Release                                     ``WIDTH``
=========================================== =================
1.1, 1.2 and 1.3 (148.5 MHz grade)          16 to 2,048, even
1.4 (wide-line derivative)                  16 to 4,096, even
=========================================== =================

Writes to the luma coefficients and to the chroma matrix (0x04 to 0x07) use
value bits [7:0] as a two's complement number and ignore bits [15:8].
Addresses ``0x10 + k`` to ``0x3F`` with ``k`` of TAPS or more are not listed
and are ignored.

The tap positions and reset coefficients are given in table 2. Position
``(dy, dx)`` is relative to the output pixel. With TAPS below 13 the first
TAPS taps are used.

=== ========= ====== ====== ======
Tap (dy, dx)  LUMA0  LUMA1  LUMA2
=== ========= ====== ====== ======
0   (0, 0)    16     16     16
1   (0, -1)   8      16     0
2   (0, +1)   8      16     0
3   (-1, 0)   8      0      16
4   (+1, 0)   8      0      16
5   (0, -2)   4      8      0
6   (0, +2)   4      8      0
7   (-2, 0)   4      0      8
8   (+2, 0)   4      0      8
9   (-1, -1)  0      0      0
10  (-1, +1)  0      0      0
11  (+1, -1)  0      0      0
12  (+1, +1)  0      0      0
=== ========= ====== ====== ======

5 Function
==========

The rules below are bit-exact. ``P(y, x)`` is the raw pixel of line ``y`` and
column ``x`` of the frame, of ``n`` lines and ``W`` columns. All arithmetic
is on unbounded integers, and ``>>`` is an arithmetic shift (floor).

5.1 Borders
-----------

Pixels outside the frame are reflected without repeating the edge, which keeps
the Bayer phase. For ``y < 0`` the line used is ``-y``, and for ``y >= n`` it
is ``2(n-1) - y``. Columns are reflected in the same way at 0 and ``W-1``.

5.2 Direction
-------------

For each output pixel ``(y, x)``:

- ``gh = |P(y, x-2) - P(y, x+2)| + |P(y, x-1) - P(y, x+1)|``
- ``gv = |P(y-2, x) - P(y+2, x)| + |P(y-1, x) - P(y+1, x)|``

The set ``s`` is 1 when ``gv > gh + THRESHOLD``, else 2 when
``gh > gv + THRESHOLD``, else 0.

5.3 Luma
--------

``sum = SUM over k < TAPS of LUMAs[k] * P(y + dy_k, x + dx_k)``

``Y = clamp((sum + 128) >> 8, 0, 1023)``

5.4 Chroma
----------

For even ``y`` and even ``x``, the quad holds ``P(y, x)``, ``P(y, x+1)``,
``P(y+1, x)`` and ``P(y+1, x+1)``, with line ``y+1`` reflected as in 5.1
when it lies outside the frame. ``BAYER`` names the colours of the quad in
the order (0,0), (0,1), (1,0), (1,1), which gives one R, one B and two G
pixels ``G1`` and ``G2``.

- ``dr = 2R - G1 - G2`` and ``db = 2B - G1 - G2``
- ``Cb = clamp(((CB_FROM_B * db + CB_FROM_R * dr + 256) >> 9) + 512, 0, 1023)``
- ``Cr = clamp(((CR_FROM_B * db + CR_FROM_R * dr + 256) >> 9) + 512, 0, 1023)``

6 Reset
=======

``core_rst_n`` is sampled at every rising edge. When it is sampled low at
edge ``k``, the block is in reset from just after edge ``k`` until just after
the first edge at which it is sampled high again. While the block is in reset,
``s_raw_tready``, ``m_luma_tvalid`` and ``m_chroma_tvalid`` are low, so no
port completes a transfer at edge ``k+1`` or later.

A beat transferred at edge ``k`` itself, on any port, completes normally. An
input beat taken at edge ``k`` is discarded with the rest of the pipeline, and
an output beat taken at edge ``k`` belongs to the frame that the reset ends.

The reset clears every control register of the block (stream state, frame and
line counters, pipeline valid bits and output buffers) and sets the shadow and
active registers to their reset values. Any frame in progress is abandoned,
and its remaining output is never sent. After reset no frame is open, and the
block waits for a start-of-frame beat.

The minimum reset length is one cycle: ``core_rst_n`` low at one rising edge.
That edge loads the reset register. At the next edge every control register
takes its reset value, because the reset register forces the enable of every
clock gate on both levels. The two ``CHROMA_ORDER`` bits of release 1.2 run
on the free-running clock and take their reset value at the same edge through
their own reset term. Data registers hold no state that survives a cleared
valid bit.

After the reset ends, a source may offer a beat in the first cycle. It is held
by the AXI4-Stream rules until ``s_raw_tready`` rises, which happens within
two cycles, and is then accepted.

7 148.5 MHz grade
=================

The 148.5 MHz grade (release 1.3) runs ``core_clk`` at 6.73 ns (148.6 MHz) in
functional mode and is a drop-in replacement for release 1.2. Everything that
this document gives in cycles and bits holds for it, and only the clock and
the share of the port budgets left inside the block differ, as listed below.

=================================== ===========================================
Item                                148.5 MHz grade against release 1.2
=================================== ===========================================
Ports, their order and function     Identical (section 1)
Stream rules and bit-exact function Identical (sections 2, 3 and 5)
Register map                        Identical, ``CHROMA_ORDER`` at 0x08
                                    included (section 4)
Reset                               Identical (section 6)
Throughput                          2 pixels per cycle, 297 Mpixel/s at the
                                    148.5 MHz video pixel clock
Latency                             14 cycles at most (section 3.1)
Clock period in functional mode     6.73 ns, against 8.70 ns
Clock period in shift               40 ns, unchanged
Port budgets outside the block      Unchanged in nanoseconds, so the share
                                    inside shrinks (Ossipee-DMS Specification,
                                    section 19.2)
=================================== ===========================================
