.. ============================================================================
.. frame_path_notes.rst    Ossipee-DMS frame path design
.. ============================================================================

======================
Ossipee-DMS Frame Path
======================

The frame path carries the raw stream from the west port to the window
register that feeds the datapath, and the datapath's results to the two
output ports on the east edge. It holds four raw lines in the line RAMs, keeps
one beat of the incoming line in flight, and stalls as a whole when either
output buffer fills. Every rule that can be seen at the ports is given in the
Ossipee-DMS Interface, and this section describes how the block meets it.

1 Units
=======

The frame path consists of the units in the table below. The cell counts come
from trial synthesis at TAPS = 9 with each unit kept as its own module, and
the four RAMs are counted as macros.

=============== ===================================================== ===== ===== =====
Unit            Contents                                              Cells Flops Gates
=============== ===================================================== ===== ===== =====
``input``       port decode, framing state machine, beat register       523   107     4
``config``      configuration beat register, shadow and active copies 1,846   610     4
``line_buffer`` slot schedule, read capture, tail and assembly        2,281   337     8
                registers, row select, four ``line_ram`` (512 x 64)
``window``      5 x 6 window register, step control                   1,245   365     2
``output``      two 4-entry FIFOs with port registers, stall register   836   185     2
top             reset register, region clock gates                       42     1     5
=============== ===================================================== ===== ===== =====

A beat moves through the units as follows:

- The beat register in ``input`` is loaded at the edge that transfers the
  beat at the port, with no register in between.
- At the next edge at which the pipeline moves (a step), the line buffer
  performs its RAM operation for that beat and the window takes the new
  column pair.
- The datapath takes seven register stages from the window register, and
  ``output`` writes the result into its FIFO at the edge after that.

2 Input
=======

2.1 Port and ready
------------------

``s_raw_tready`` is the output of the ready register, forced low by the reset
register. Ready is computed from the next framing state and from the next
value of the stall register (the same signal that the stall register loads).
A beat transferred at an edge therefore always finds the pipeline moving at
that edge, and the beat goes straight into the beat register. No skid
register is needed.

The port inputs arrive 3.9 ns into the cycle. The next state is worked out
from the registers alone for each beat that the port can bring (none, pixel,
pixel with TLAST, start of frame, start of frame with TLAST), and the port
bits only pick one of the five. The fields of the beat
register other than its valid bit follow the state at every step, so only the
valid bit depends on the port.

2.2 Framing
-----------

The framing state machine applies the line and frame rules of the Ossipee-DMS
Interface, section 2. Its phases are given in the table below.

============== ============= ==================================================
Phase          s_raw_tready  Action at each edge
============== ============= ==================================================
IDLE           high          Configuration beats are written, pixel beats are
                             dropped, a start of frame opens a frame.
OPEN           high          Pixel beats are loaded. The beat with index W/2-1
                             ends the line, and later beats are dropped up to
                             TLAST. An early TLAST leads to PAD. A start of
                             frame starts the next frame or is held
                             (section 2.3).
PAD            low           One copy of the last pixel beat is loaded per step
                             up to index W/2-1.
FLUSH_FIRST    low           One flush beat of output line n-2 per step.
FLUSH_SECOND   low           One flush beat of output line n-1 per step.
DRAIN          low           Waits until no beat is left in the pipeline or in
                             an output FIFO, then starts the held frame or
                             returns to IDLE.
============== ============= ==================================================

The frame ends when line H-1 ends, whether by its W/2-th beat or by padding,
and FLUSH_FIRST follows.

2.3 Start of frame
------------------

A start-of-frame beat that arrives in IDLE is loaded at once, as line 0 and
beat 0. So is one that ends a frame which cannot reach three lines (inside
line 0 or 1, or after line 1). Such a frame gives no output, so it needs no
padding, flush or drain.

A start of frame that ends a longer frame, or a line from line 2 on, has
already been transferred at the port when the block sees its kind, because
ready was set a cycle earlier and lines may follow each other without an idle
cycle. The beat is kept in the held register (24 bits and its TLAST), and
ready stays low. The block then ends the line by padding if a line is in
progress, flushes the frame and drains it. At the end of the drain it loads
the held beat as line 0, beat 0.

After line H-1 of a full frame, ready stays low through the flush and the
drain. The next start of frame is therefore transferred only after every
output beat of the previous frame, and any configuration beats in between
wait as well. With both sinks ready, the first beat after the end of line H-1
is transferred W + 13 edges after it (1,933 edges at a width of 1,920).

2.4 Configuration
-----------------

A configuration beat is registered at the edge that transfers it, and the
addressed shadow register is written at the next edge. Frame start is
registered in the same way, and the active registers take the shadows at the
edge after it. A configuration beat just ahead of a start of frame therefore
always reaches the active copy. The framing compares beat 1 of the new frame
against the old active limits, which is harmless because beat 1 is never the
last or a near-end beat of a line for any legal width.

The width and height are held in the form that the framing compares against.
These derived values are given in the table below, with their reset values
(1920 x 1080).

================= ============== ======================================== =====
Register          Bits           Value                                    Reset
================= ============== ======================================== =====
last beat         10             W/2 - 1, index of the last beat           959
near beat         10             W/2 - 3, first beat that prefetches the   957
                                 next line
final line        12             H - 1, index of the last line             1079
================= ============== ======================================== =====

3 Line buffer
=============

3.1 Storage and rotation
------------------------

Input line L of a frame is written to RAM L mod 4, four pixels per word, with
pixel 4w+i in bits [12i+11:12i] of word w. The RAM that takes line L still
holds line L-4, which is row y-2 of the output line y = L-2 being formed, so
each of its words is read before it is overwritten. Rows of earlier frames are
never read, because the row select reflects rows above line 0 into the frame.

3.2 Slot schedule
-----------------

A step is an edge at which the stall is low and the beat register holds a
beat. Each step performs at most one RAM operation, chosen by the parity of
the beat index k, as the table below shows.

============================== =============================================== =====================================
Step of beat k                 RAM operation                                   Registers loaded
============================== =============================================== =====================================
k even, k < W/2-3              Read word k/2+1 of every RAM that the line uses Assembly register takes the beat
k even, W/2-3 <= k < W/2-1     Read word 0 of every RAM that the next line     Assembly register takes the beat
                               uses
k odd                          Input lines: write word (k-1)/2, made of the    Capture registers take the RAM outputs
                               assembly register and the beat, into RAM L
                               mod 4. Flush lines: none.
k = W/2-1, k even              None                                            Tail register of RAM L mod 4 takes
                                                                               the beat (input lines)
============================== =============================================== =====================================

Two steps never fall on one edge, so no RAM is read and written in the same
cycle. The RAM select is low at every edge without an operation, and each
RAM clock is gated by its select.

Word w is read at the step of beat 2w-2, or at the near-end step of the
previous line for word 0. It is captured at the step of beat 2w-1, and the
window uses it at the steps of beats 2w and 2w+1. The capture registers load
at the edge after the read at the earliest. Their inputs come straight from
the RAM pins, and their enable is their clock gate. The target RAM writes word
w at the step of beat 2w+1, after its read at step 2w-2.

While the stall is high there is no step, so no RAM is read or written and
the capture registers hold. A RAM output changes only on a read, so the word
read before the stall is still there at the next odd step.

3.3 Widths of 4k+2 pixels
-------------------------

A line of width W = 4k+2 has 2k+1 beats, and its last word holds one pair.
Reading and writing that word would give the target RAM 2k+2 operations in
2k+1 cycles. With lines back to back, one operation would spill into the next
line and meet that line's reads (at width 18, the write of word 4 against the
read of word 0). The last pair is therefore never stored in the RAM. It goes
to a 24-bit tail register of the target RAM, one per RAM, and the window
takes the last pair of every stored row from the tails. The RAM then needs
k reads and k writes in 2k+1 cycles, and the parity rule of section 3.2
holds at every line boundary. This covers every even width from 16 to 2,048,
any idle cycles between lines, and any gaps and stalls, because the schedule
depends only on the order of steps.

3.4 Read masks and row select
-----------------------------

Only the RAMs whose rows a line uses are read. The masks are given in the
table below.

====================== ================================================
Line                   RAMs read
====================== ================================================
Input line 0 or 1      none
Input line 2           0, 1
Input line 3           0, 1, 2
Input line 4 and later all four
First flush line       as input line n
Second flush line      all but RAM n mod 4
====================== ================================================

The row select is a one-hot source per window row (the incoming line or one of
the four RAMs), loaded at the step of beat 0 of each line. The sources are
given in the table below, where a RAM is named by the frame line that it
holds and reflected lines are shown after the arrow.

=============== ========= ========= ========= ========= =========
Line            Row y-2   Row y-1   Row y     Row y+1   Row y+2
=============== ========= ========= ========= ========= =========
Input line 2    incoming  1         0         1         incoming
Input line 3    1         0         1         2         incoming
Input line L    L-4       L-3       L-2       L-1       incoming
First flush     n-4       n-3       n-2       n-1       n -> n-2
Second flush    n-3       n-2       n-1       n -> n-2  n+1 -> n-3
=============== ========= ========= ========= ========= =========

For n = 3 the first flush line takes row -1 from line 1, as input line 3
does.

4 Window
========

The window register holds rows y-2 to y+2 and image columns x-2 to x+3 for
the pair (x, x+1), x = 2j. It changes only at the steps listed in the table
below, and only on output lines (input lines 2 and later, and flush lines).

=================== ===========================================================
Step                Window register
=================== ===========================================================
Beat 0              Unchanged.
Beat 1              Loaded whole from pairs 0 and 1, with column -2 taken from
                    column 2 and column -1 from column 1. Output pair 0.
Beat k >= 2         Shifted by one pair, the new pair in columns 4 and 5.
                    Output pair k-1.
End step            Shifted by one pair, with column W taken from column W-2
                    and column W+1 from column W-3. Output pair W/2-1.
=================== ===========================================================

The end step follows the step of the last beat of a line at the next edge at
which the stall is low, whether a beat is waiting or not. With lines back to
back it falls on the step of beat 0 of the next line, which leaves the window
unchanged, so the window gives one pair per cycle across line ends.

Beat 1 takes pair 0 of the incoming line from the assembly register and its
stored rows from the capture registers. The window therefore does not need
pair 0 to have been shifted in, and the end step of the previous line can
take the place of beat 0.

``window_first`` is set on pair 0 of output line 0, ``window_last`` on every
end step, and ``window_even_line`` on every pair of an even output line.

5 End of frame
==============

The sequences at the end of a frame are given in the table below. Every
phase moves only at edges at which the stall is low.

============================= ==================================================
Frame ends by                 Sequence
============================= ==================================================
End of line H-1               FLUSH_FIRST, FLUSH_SECOND, DRAIN, IDLE
Start of frame, n >= 3        PAD (inside a line), FLUSH_FIRST, FLUSH_SECOND,
                              DRAIN, held start of frame loaded
Start of frame, n = 1 or 2    start of frame loaded at once
============================= ==================================================

Here n counts the line that the start of frame ends, so a start of frame
inside line 2 gives n = 3.

The flush lines read the RAMs alone, W/2 beats each, with rows reflected at
line n-1. Each word of the last input line is written before a flush line
reads it. Word 0 is written at the step of beat 1, well before it is
prefetched near the end of the line, and the other words are written before
the first flush beat is loaded.

The drain ends when the beat register, the window, the datapath and both
output FIFOs hold no valid beat. Every output beat of the frame has then been
transferred, and only then do the active registers take the shadows for the
next frame. With both sinks ready, the next start of frame is transferred 13
edges after the last flush beat is loaded.

6 Latency
=========

The table below gives the edges at which the luma beat of pair j of output
line r moves, with both sinks ready and both output FIFOs empty. Edge a is
the reference edge of the Ossipee-DMS Interface, section 3.1.

==================================================== ========
Event                                                Edge
==================================================== ========
Input beat j+1 of line r+2 in the beat register      a+1
Window register holds pair j                         a+2
Datapath output registers (seven stages)             a+9
Output port register loaded                          a+10
First edge with TVALID high (b)                      a+11
==================================================== ========

The last pair of a line, whose reference edge is the edge of the beat that
ends the line, takes the same 11 edges through the end step. Chroma leaves in
the same cycle as luma.

Backpressure before edge a can still show after it, even with both sinks
ready from edge a on. A beat can find one earlier beat in its FIFO, which
gives b - a = 12. The last pair of a line can also meet two stalled edges,
because the stall follows the levels two edges late and the beat that ends
the line is accepted on a ready set before the levels rose. That gives
b - a = 13, the largest value, which is within the bound of 14.

7 Backpressure
==============

Each output stream has a FIFO of four entries, the first of which is the port
register that drives the pins. The level of each FIFO (0 to 4) is a register.
The stall register is set when either level is 3 or more, and it freezes
every pipeline register, including the datapath's, at the next edge.

The FIFO depth follows from the two edges between a write and the freeze
that it can cause. The level after a write at edge e is seen by the stall
register at edge e+1, and the stall stops the pipeline from edge e+2, so one
more beat can be written at edge e+1. The write that brings a level to 3 is
therefore followed by at most one more, and a depth of 4 loses no beat.

With the sink ready, a push and a pop at every edge keep the level at 1, so
the stall never rises and a beat leaves at every edge. The threshold is 3
rather than 2 so that a sink restarting from a full FIFO never sees the port
run empty. The stall falls while two entries remain, and the next beat
arrives as the last of them leaves.

``s_raw_tready`` takes the next value of the stall, so the input stops at the
same edge as the pipeline.

8 Reset
=======

``core_rst_n`` is registered once, without reset and on the free-running
clock. The register is active high and drives the synchronous reset of every
control register, the enable of every clock gate on both levels, and the masks
on ``s_raw_tready``, ``m_luma_tvalid`` and ``m_chroma_tvalid``. The
sequence for ``core_rst_n`` sampled low at edge k is given in the table below.

====== =====================================================================
Edge   Effect
====== =====================================================================
k      The reset register is set. A beat transferred at this edge completes,
       and an input beat taken here is discarded at edge k+1 with the rest
       of the pipeline.
k+1    Every clock gate is open, because each latch took its enable during
       the low phase after edge k. Every control register takes its reset
       value, the ready register included, which resets high. No port
       transfers, because the masks are on. If ``core_rst_n`` is high here,
       the reset register clears.
k+2    The first edge at which a port can transfer. ``s_raw_tready`` is high
       from the cycle before it.
====== =====================================================================

The minimum length is therefore one cycle, ``core_rst_n`` low at one rising
edge. One edge loads the reset register, and the next reaches every control
register through both gate levels at once, because the region gate and the
bank gate behind it latch the same reset during the same low phase. No
pipeline needs more than one edge to clear, because every valid bit, counter,
FIFO level and state register is reset directly. The data registers keep
their contents, which no cleared valid bit lets through. The capture and
window registers, and the RAM contents, never reach an output of a frame
that starts after reset (section 3.1).

9 Clock gating
==============

Clock gating has two levels. Region gates sit at the clock root, and bank
gates inside each unit close every register bank whose stage does not move.
Every gate is the ``ossipee_clock_gate`` wrapper, with its test enable on
``scan_en``, and every enable includes the reset register.

The region gates and their enables are given in the table below.

=============== ============================================================
Region          Enable
=============== ============================================================
line buffer     beat register valid
window          beat register valid, window valid, end step pending
luma            window valid, direction busy, luma busy
chroma          window valid, chroma busy
output          luma valid, chroma valid, either FIFO level above 0
=============== ============================================================

The bank gates of the frame path are given in the table below. A step is as
in section 3.2.

==================== ========================== ==================================
Unit                 Bank                       Enable
==================== ========================== ==================================
``input``            framing state, beat fields beat transferred, beat register
                                                valid, or phase other than IDLE
                                                and OPEN
``input``            ready                      next ready differs
``input``            beat pixels                pixel beat or start of frame loaded
``input``            held start of frame        start of frame held
``config``           beat and request           configuration beat, frame start
``config``           shadow                     configuration write
``config``           active                     frame start, one edge later
``line_buffer``      RAM clock (four)           RAM select
``line_buffer``      capture                    step of an odd beat
``line_buffer``      assembly                   step of an even beat
``line_buffer``      tail                       step of the last beat of an odd
                                                line
``line_buffer``      row select                 step of beat 0
``window``           window pixels              window load (section 4)
``window``           flags                      stall low and any beat or valid
``output``           FIFO entries (two)         push or pop
==================== ========================== ==================================

The reset register, the stall register, the FIFO levels and the two port
valid bits stay on the free-running clock. In trial synthesis they are 10 of
3,153 registers, so 99.7% of flops are behind a clock gate. With the clock
running and no input, no gate opens and no register changes.
