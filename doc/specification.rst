.. ============================================================================
.. specification.rst    Ossipee-DMS design, floorplan and budgets
.. ============================================================================

=========================
Ossipee-DMS Specification
=========================

1 Design
========

Ossipee-DMS turns a raw Bayer stream into luma and 4:2:0 chroma for a dashcam
and IoT camera SoC. It takes two raw pixels and returns two luma pixels in
every cycle, which is 230 Mpixel/s at 115 MHz. That carries one 1080p60
stream, or front and rear 1080p30 streams interleaved by frame, at 54% of the
rate. The ports, the registers and the bit-exact function are given in
Ossipee-DMS Interface, sections 1 to 6.

The block is one flat hard macro on IHP SG13G2. It has one level, named
``ossipee`` after its top module. There is one clock, ``core_clk``, and there
are two modes, ``func`` and ``shift``. Four single-port SRAMs of 512 x 64 bits
hold the raw lines. The RTL is frozen with 13 luma taps (section 15).

The targets are listed in the table below. Setup is judged at the slow corner
(1.08 V, 125 C) with 5% OCV, and hold at the slow and fast corners.

=========================================== ====================================
Figure                                      Target
=========================================== ====================================
Clock period in ``func``                    8.70 ns (115 MHz)
Clock period in ``shift``                   40 ns (25 MHz)
Clock uncertainty, setup and hold           0.26 ns and 0.05 ns
Throughput                                  2.0 pixels per cycle, sustained
Latency beyond the window's two lines       14 cycles at most
Size                                        about 32,000 cells (estimate)
Static IR drop                              3% of the supply per rail at most
Standard-cell power, idle                   15% of full load at most
Standard-cell power, one 1080p30 stream     42% of full load at most
Flops behind clock gates                    90% at least
=========================================== ====================================

2 Units
=======

The units are listed below with the plan's size for each at nine taps and
the size of each in the frozen design at TAPS = 13. Each unit is one module in
a file of the same name. The clock gate and RAM wrapper instances are counted
in rows of their own, not in the unit that holds them, and the top's own
cells are its glue.

============================= ============================================== ========== ======== ==========
Module                        Function                                       Plan cells Cells at Registers
                                                                             (TAPS 9)   TAPS 13  at TAPS 13
============================= ============================================== ========== ======== ==========
``ossipee_input``             Beat register, framing state machine,                 800      501        107
                              padding, held start of frame
``ossipee_config``            Shadow and active registers, derived limits         1,600    2,424        806
``ossipee_line_buffer``       Slot schedule, read masks, row select,              2,000      735        337
                              capture, assembly and tail registers
``ossipee_line_ram`` (x4)     Wrapper of ``RM_IHPSG13_1P_512x64_c2_bm_bist``      macro      134          0
``ossipee_window``            5 rows x 6 columns x 12 bits, column                2,500    2,371        293
                              reflection, end step
``ossipee_direction``         Horizontal and vertical gradients per lane,         2,500      882         53
                              set selection
``ossipee_luma_filter``       TAPS taps on two lanes, operand registers,         15,500   16,990      1,777
                              rounding, saturation
``ossipee_chroma``            Colour differences over the quad, 2x2               3,500    2,880        335
                              matrix, operand registers, rounding
``ossipee_output``            Two four-entry FIFOs with port registers,           1,200      843        185
                              stall register
``ossipee_clock_gate`` (x49)  Integrated clock gate wrapper                         150       83          0
``ossipee``                   Reset register, glue                                  700      275          1
Total                                                                            30,450   28,118      3,894
============================= ============================================== ========== ======== ==========

The sizes at TAPS = 13 come from the unit-cells run of 2026-12-25 (TAPS 13),
a second synthesis of the frozen RTL that keeps every module. It optimises
across the module borders as the flat synthesis does and then puts each cell
into a module. Its units add up to 28,118 cells (26,975 without buffers and
ties), 177 more than the 27,941 (26,963) of the flat netlist of section 15.
Of the difference, 165 cells are buffers (1,141 against 976) and 12 are
logic, so each unit's figure holds to about its share of buffers, and the
flat count stays the size of the block. The registers are counted by name in
the flat netlist and are exact. The RAM wrapper row holds the four RAMs and
the 132 buffers on their pins, and the clock gate row holds the 49
gate cells and 34 cells of their enables.

The luma filter is one instance, and its two lanes are generate blocks
(``g_lane``) inside it, so its cells are given for both lanes together. Each
lane has 770 registers, and 237 registers of the unit are shared by the
lanes.

The plan put the units at about 30,500 cells before buffering, with about
3,350 flops, and one tap at about 1,300 cells (two multipliers, their
selection and a share of the sum). TAPS was to be set after trial synthesis to
the value from 7 to 13 that lands nearest 32,000 cells. Trial synthesis
(run 001) found about 1,430 cells and 180 registers per tap over both lanes,
and the rest of the block well below the plan, with 20,998 logic cells in all
at TAPS = 9. Every value from 7 to 13 stays under the estimate, so TAPS = 13
is the nearest, and the RTL is frozen with it (section 15). The planned size
is therefore corrected to that of the frozen design, 27,941 cells at TAPS =
13 (26,963 without buffers and ties) against the estimate of 32,000.
Throughput and latency do not depend on TAPS.

3 Pipeline
==========

3.1 Stages and latency
----------------------

Latency counts rising edges from the reference edge ``a`` of a luma beat to
the first edge ``b`` at which that beat is offered, as defined in Ossipee-DMS
Interface, section 3.1. With lines back to back, edge ``a`` transfers input
beat ``j`` of line ``r+2`` and the next edge transfers beat ``j+1``. The luma
beat of pair ``j`` of output line ``r`` then moves as given below, with both
sinks ready and both output FIFOs empty.

====== ======================================================================
Edge   Stage
====== ======================================================================
a      Beat ``j`` loaded into the beat register at its transfer
a+1    Step of beat ``j`` (RAM operation, window shift), beat ``j+1`` loaded
a+2    Window holds pair ``j``, columns ``2j-2`` to ``2j+3``
a+3    Gradients, pixel copy for the taps, quad copy for chroma
a+4    Set selection, selected coefficients and pixels in the operand
       registers
a+5    Partial products, each pixel multiplied in two 6-bit halves
a+6    Sums of three taps
a+7    Total, rounded half up
a+8    Saturation to 10 bits
a+9    Datapath output register
a+10   Output FIFO port register loaded
a+11   First edge at which TVALID is high (``b``)
====== ======================================================================

The last pair of a line, whose reference edge is that of the beat that ends
the line, takes the same 11 edges through the window's end step (section 3.2).
The chroma path has its own stages on the same window and two plain register
stages at its end, so its beat is offered in the same cycle as the luma beat.
Chroma is formed on even lines only, one quad per cycle, and the chroma
multipliers are idle on odd lines.

``b - a`` is therefore 11 against the bound of 14. Backpressure before edge
``a`` can still show after it, even with both sinks ready from ``a`` on. A
beat can find one earlier beat in its FIFO, which gives 12. The last pair of a
line can also meet two stalled edges, because the stall follows the FIFO
levels two edges late and the beat that ends the line is accepted on a ready
that was set before the levels rose. That gives 13, the largest value.

3.2 Window
----------

The window register holds rows ``y-2`` to ``y+2`` and columns ``x-2`` to
``x+3`` for the pair ``(x, x+1)``, with ``x = 2j``. It changes only at the
steps of output lines (input lines 2 and later, and the flush lines), as given
below. A step is defined in section 5.2.

=================== ===========================================================
Step                Window register
=================== ===========================================================
Beat 0              Unchanged
Beat 1              Loaded whole from pairs 0 and 1, with column -2 taken from
                    column 2 and column -1 from column 1. Output pair 0.
Beat k >= 2         Shifted by one pair, the new pair in columns 4 and 5.
                    Output pair k-1.
End step            Shifted by one pair, with column W taken from column W-2
                    and column W+1 from column W-3. Output pair W/2-1.
=================== ===========================================================

The end step follows the step of the last beat of a line, at the next edge at
which the stall is low, whether a beat is waiting or not. Without it the last
pair of a line would wait for the next line, and the last pair of a frame
would never leave. With lines back to back the end step falls on the step of
beat 0 of the next line, which leaves the window unchanged, so the window
gives one pair a cycle across line ends. Beat 1 takes pair 0 of the incoming
line from the assembly register and its stored rows from the capture
registers, so pair 0 need not have been shifted in.

Borders are reflected without repeating the edge pixel (row -1 is row 1, row
-2 is row 2, and likewise at the right and bottom edges), which keeps the
Bayer phase. The window reflects columns at the line ends. The line buffer
reflects rows by its row select (section 5.4), so a reflected row is a second
use of a stored row and costs no extra read.

``window_first`` is set on pair 0 of output line 0, ``window_last`` on every
end step, and ``window_even_line`` on every pair of an even output line.

3.3 Events in one cycle
-----------------------

The internal events that can fall in one cycle, and their outcome, are listed
below. The cases seen at the ports are settled in Ossipee-DMS Interface,
sections 2, 3 and 6.

=============================================== ==================================================
Events                                          Outcome
=============================================== ==================================================
Accepted beat and the window's end step         The step of beat 0 serves as the end step
Stall and a step                                No step is taken. The beat register, the RAMs,
                                                the capture registers and the window hold.
Stall and an input beat                         Cannot meet, because ready takes the next value
                                                of the stall (section 4.1)
Read and write of one RAM                       Cannot meet, because a step makes one RAM
                                                operation, chosen by the parity of the beat
Last pair of a 4k+2 line and the next line's    The pair goes to the RAM's tail register, so the
read of word 0                                  RAM has no write to make (section 5.3)
Write of a word and its read as a stored row    The write comes first (section 5.2)
Flush and a start of frame at the input         The start of frame is held until the flush and
                                                the drain end
Configuration beat and the active load          The load takes every configuration beat that
                                                came before the start of frame (section 4.5)
Reset and any other event                       Reset wins, and the other event is dropped
=============================================== ==================================================

4 Input and framing
===================

4.1 Beat register and ready
---------------------------

``s_raw_tready`` is the output of the ready register, masked low by the reset
register. Ready is computed from the next framing state and from the next
value of the stall, the value that the stall register loads. A beat
transferred at an edge therefore always finds the pipeline moving at that
edge, and it goes straight into the beat register. No skid register is
needed.

The port inputs arrive 3.9 ns into the cycle. The next framing state is
worked out from the registers alone for each beat that the port can bring
(none, pixel, pixel with TLAST, start of frame, start of frame with TLAST), and
the port bits only pick one of the five. The fields of the beat register other
than its valid bit follow the state at every step, so only the valid bit
depends on the port.

4.2 Framing
-----------

The framing state machine applies the line and frame rules of Ossipee-DMS
Interface, section 2, with the active width ``W`` and height ``H``. Its phases
are given in the table below.

============== ============= ==================================================
Phase          s_raw_tready  Action at each edge
============== ============= ==================================================
IDLE           high          Configuration beats are written, pixel beats are
                             dropped, and a start of frame opens a frame.
OPEN           high          Pixel beats are loaded. The beat with index W/2-1
                             ends the line, and later beats are dropped up to
                             TLAST. An early TLAST leads to PAD. A start of
                             frame starts the next frame or is held
                             (section 4.3).
PAD            low           One copy of the last pixel beat is loaded per
                             step, up to index W/2-1.
FLUSH_FIRST    low           One flush beat of output line n-2 per step.
FLUSH_SECOND   low           One flush beat of output line n-1 per step.
DRAIN          low           Waits until no beat is left in the pipeline or in
                             an output FIFO, then starts the held frame or
                             returns to IDLE.
============== ============= ==================================================

A line therefore always reaches the line buffer with ``W/2`` beats. The frame
ends when line ``H-1`` ends, by its ``W/2``-th beat or by padding, and
FLUSH_FIRST follows. Lines beyond ``H`` are accepted and dropped.

4.3 Start of frame
------------------

A start of frame that arrives in IDLE is loaded at once as line 0, beat 0. So
is one that ends a frame which cannot reach three lines (inside line 0 or 1,
or right after line 1). Such a frame gives no output, because none of it can
have left, so it needs no padding, flush or drain, and its stored lines are
dropped.

A start of frame that ends a longer frame has already been transferred at the
port when the block sees its kind, because ready was set a cycle earlier and
lines may follow each other without an idle cycle. The beat is kept in the
held register (24 bits and its TLAST), and ready stays low. The block then
pads the line in progress, flushes the frame and drains it, and at the end of
the drain loads the held beat as line 0, beat 0.

After line ``H-1`` of a full frame, ready stays low through the flush and the
drain, so the next start of frame is transferred only after every output beat
of the previous frame. With both sinks ready at every edge since the start of
frame entered the pipeline, the first beat after the end of line ``H-1`` is
transferred ``W + 13`` edges after it (1,933 at a width of 1,920).
Backpressure earlier in the frame can delay it further. The input runs without
a stall when frames are at least two line times plus the drain apart, and
closer frames are held off and lose no beat. Note that 1,920-pixel frames sent
back to back bring the long-run rate to 1.996 pixels a cycle, so throughput is
measured inside a frame.

4.4 End of frame
----------------

The sequences at the end of a frame are given in the table below. Every phase
moves only at edges at which the stall is low.

============================= ==================================================
Frame ends by                 Sequence
============================= ==================================================
End of line H-1               FLUSH_FIRST, FLUSH_SECOND, DRAIN, IDLE
Start of frame, n >= 3        PAD (inside a line), FLUSH_FIRST, FLUSH_SECOND,
                              DRAIN, held start of frame loaded
Start of frame, n = 1 or 2    Start of frame loaded at once
============================= ==================================================

Here ``n`` counts the line that the start of frame ends, so a start of frame
inside line 2 gives ``n = 3``. A short frame of three lines is flushed like
any other. Its output line 0 leaves while line 2 arrives, before the frame is
known to be short, and the flush of lines 1 and 2 needs only rows 0 to 2,
which the buffer holds.

The flush lines read the RAMs alone, ``W/2`` beats each, with rows reflected
at line ``n-1``. Each word of the last input line is written before a flush
line reads it. Word 0 is written at the step of beat 1, well before it is
read near the end of the line, and the other words are written before the
first flush beat is loaded.

The drain ends when the beat register, the window, the datapath and both
output FIFOs hold no valid beat. Every output beat of the frame has then been
transferred, and only then do the active registers take the shadows for the
next frame. With both sinks ready at every edge since the start of frame
entered the pipeline, the next start of frame is transferred 13 edges after
the last flush beat is loaded. Backpressure earlier in the frame can delay it
further.

No output uses a RAM word that the current frame has not written, so the RAMs
need no clearing after reset or between frames.

4.5 Configuration
-----------------

A configuration beat is registered at the edge that transfers it, and the
addressed shadow register is written at the next edge. A frame start is
registered in the same way, and the active registers take the shadows at the
edge after it. A configuration beat just ahead of a start of frame therefore
always reaches the active copy. The framing compares beat 1 of the new frame
against the old active limits, which is harmless because beat 1 is never the
last or a near-end beat of a line at any legal width.

The width and height are held in the form that the framing compares against.
These derived registers are given in the table below, with their reset values
for 1920 x 1080.

================= ====== ======================================== =====
Register          Bits   Value                                    Reset
================= ====== ======================================== =====
last beat         10     W/2 - 1, index of the last beat            959
near beat         10     W/2 - 3, first beat that reads for the     957
                         next line
final line        12     H - 1, index of the last line             1079
================= ====== ======================================== =====

5 Line buffer
=============

5.1 Line RAMs and rotation
--------------------------

Each ``ossipee_line_ram`` holds one raw line, four pixels per word in bits
[47:0], with pixel ``4w+i`` in bits ``[12i+11:12i]`` of word ``w``, so a
2,048-pixel line fills 512 words. Bits [63:48] are written as 0 with their
mask bits low. ``A_DLY`` is tied to 1 and the BIST inputs are tied off. The
wrapper drives the read enable as the inverse of the write enable, so the RAM
output keeps the last word read through writes and idle cycles.

Input line ``L`` of a frame is written to RAM ``L mod 4``. That RAM still
holds line ``L-4``, which is row ``y-2`` of the output line ``y = L-2`` being
formed, so each of its words is read before it is overwritten. The window's
fifth row is the incoming line itself. Rows of earlier frames are never read,
because the row select reflects rows above line 0 into the frame.

Read data is captured in registers placed at the RAM pins, with no logic in
front of them (section 13.3).

5.2 Slot schedule
-----------------

The slot schedule must keep the following rules:

- Each RAM makes at most one access per cycle, and no RAM is read and written
  in the same cycle.
- Each word of the oldest line is read for the window before the incoming
  line's word overwrites it.
- A word of the incoming line is written before it is read back as a stored
  row, in the next line or in the flush.
- All even widths from 16 to 2,048 pixels are served, the widths of 4k+2
  pixels included, with any number of idle cycles between and within lines,
  zero included, and without lowering ``s_raw_tready`` (Ossipee-DMS
  Interface, section 3.1).

A step is an edge at which the stall is low and the beat register holds a
beat. Each step makes at most one RAM operation, chosen by the parity of the
beat index ``k``, as the table below shows.

=========================== ========================================= ================================
Step of beat k              RAM operation                             Registers loaded
=========================== ========================================= ================================
k even, k < W/2-3           Read word k/2+1 of every RAM that the     Assembly register takes the
                            line uses                                 beat
k even,                     Read word 0 of every RAM that the next    Assembly register takes the
W/2-3 <= k < W/2-1          line uses                                 beat
k odd                       Input lines write word (k-1)/2, made of   Capture registers take the RAM
                            the assembly register and the beat, into  outputs
                            RAM L mod 4. Flush lines make none.
k = W/2-1, k even           None                                      Tail register of RAM L mod 4
                                                                      takes the beat (input lines)
=========================== ========================================= ================================

Two steps never fall on one edge, so no RAM is read and written in the same
cycle. The RAM select is low at every edge without an operation, and each
RAM clock is gated by its select.

Word ``w`` is read at the step of beat ``2w-2``, or at the near-end step of
the previous line for word 0. It is captured at the step of beat ``2w-1``, and
the window uses it at the steps of beats ``2w`` and ``2w+1``. The target RAM
writes word ``w`` at the step of beat ``2w+1``, after its read at step
``2w-2``. While the stall is high there is no step, so no RAM is read or
written and the capture registers hold. A RAM output changes only on a read,
so the word read before a stall is still there at the next odd step.

5.3 Widths of 4k+2 pixels
-------------------------

A line of width ``W = 4k+2`` has ``2k+1`` beats, and its last word holds one
pair. Reading and writing that word would give the target RAM ``2k+2``
operations in ``2k+1`` cycles. With lines back to back one operation would
spill into the next line and meet its reads. At a width of 18, for example,
the write of word 4 would meet the next line's read of word 0.

The last pair of such a line is therefore never stored in the RAM. It goes to
a 24-bit tail register of the target RAM, one per RAM, and the window takes
the last pair of every stored row from the tails. The RAM then needs ``k``
reads and ``k`` writes in ``2k+1`` cycles, and the parity rule of section 5.2
holds at every line boundary. This covers every even width from 16 to 2,048,
any idle cycles between lines, and any gaps and stalls, because the schedule
depends only on the order of steps. The plan's write queue of two assembled
words is not built, since the four tail registers replace it with no
schedule of their own.

5.4 Read masks and row select
-----------------------------

Only the RAMs whose rows a line uses are read. The masks are given in the
table below.

====================== ================================================
Line                   RAMs read
====================== ================================================
Input line 0 or 1      None
Input line 2           0 and 1
Input line 3           0, 1 and 2
Input line 4 and later All four
First flush line       As input line n
Second flush line      All but RAM n mod 4
====================== ================================================

The row select is a one-hot source for each window row (the incoming line or
one of the four RAMs), loaded at the step of beat 0 of each line. The sources
are given in the table below, where a RAM is named by the frame line that it
holds and a reflected line is shown after the arrow.

=============== ========= ========= ========= ========= ==========
Line            Row y-2   Row y-1   Row y     Row y+1   Row y+2
=============== ========= ========= ========= ========= ==========
Input line 2    incoming  1         0         1         incoming
Input line 3    1         0         1         2         incoming
Input line L    L-4       L-3       L-2       L-1       incoming
First flush     n-4       n-3       n-2       n-1       n -> n-2
Second flush    n-3       n-2       n-1       n -> n-2  n+1 -> n-3
=============== ========= ========= ========= ========= ==========

For ``n = 3`` the first flush line takes row -1 from line 1, as input line 3
does.

6 Backpressure
==============

Each output stream has a FIFO of four entries, the first of which is the port
register that drives the pins. The level of each FIFO (0 to 4) is a register.
The stall register is set when either level is 3 or more, and it freezes every
pipeline register, the datapath's included, at the next edge. It never takes
``m_luma_tready`` or ``m_chroma_tready`` directly. The two streams leave their
FIFOs independently.

The depth follows from the two edges between a write and the freeze that it
can cause. The level after a write at edge ``e`` is seen by the stall register
at ``e+1``, and the stall stops the pipeline from ``e+2``, so one more beat
can be written at ``e+1``. The write that brings a level to 3 is therefore
followed by at most one more, and a depth of 4 loses no beat.

With the sink ready, a push and a pop at every edge keep the level at 1, so
the stall never rises and a beat leaves at every edge. The threshold is 3
rather than 2 so that a sink restarting from a full FIFO never sees the port
run empty. The stall falls while two entries remain, and the next beat
arrives as the last of them leaves. ``s_raw_tready`` takes the next value of
the stall, so the input stops at the same edge as the pipeline.

7 Clocking
==========

``core_clk`` is the only clock, at 8.70 ns in ``func`` and 40 ns in
``shift``. The receiver bridge and the frame writer cross into it on their
side, so the block has no clock-domain crossing and no synchronizer.
``core_rst_n`` is synchronous to ``core_clk``.

The clock enters at the south edge. The five region gates (section 9) are
placed in the first row above the clock pin and fixed, so that each region's
branch starts at the root. The tree is then built with clusters of 8 and a
skew bound of 0, which asks the tree builder for no skew on purpose (run 007).
After the tree, each RAM's clock gate is moved up its branch through buffers
until the RAM clock leads the mean arrival at its capture registers by about
0.5 ns at the slow corner (section 13.3). Every input and output port is
buffered before the tree is built, as the electrical sign-off check requires
(run 006).

Registers on port paths must receive the clock within 500 ps of the mean
arrival, from which the port budgets count. The clock tree stage fails when
the register arrivals lie more than 0.3 ns apart at either corner, before the
RAM taps. The tree of the signed-off layout is described below. The first
five figures are those of the clock tree stage and the last four those of
sign-off, in runs 008 and 009, which built the same layout.

=================================== ====================
Figure                              Runs 008 and 009
=================================== ====================
Clock buffers                       821
Tree depth                          9 to 12 levels
Register spread, slow corner        0.218 ns
Port registers from the mean        -0.039 to +0.099 ns
RAM clock lead, slow corner         0.528 to 0.756 ns
Clock latency (sign-off)            1.708 ns
Clock skew (sign-off)               0.239 ns
Port skew (sign-off)                0.142 ns
Clock slew (sign-off)               54 ps
=================================== ====================

Three RAM clocks lead their capture registers by 0.528 to 0.554 ns. The tap
of ``g_ram[3]`` ends 0.256 ns beyond the target of 0.5 ns, at 0.756 ns, and
sign-off timing passes with it (run 008). The routed layout of run 007,
before the outline was frozen, had 677 clock buffers and a lead of 0.421 to
0.546 ns.

8 Reset
=======

The port view of reset, its minimum length and the first access after it are
given in Ossipee-DMS Interface, section 6. Inside the block, ``core_rst_n`` is
registered once by the reset register, which has an ungated clock and no
reset. Its active-high output is buffered, with no further register, to three
places:

- the synchronous reset of every control register (framing state, counters,
  valid bits, the ready and stall registers, FIFO levels, port valid bits and
  the configuration registers)
- an OR into the enable of every clock gate on both levels, so that a gated
  control register sees the edge that resets it while its region is closed
- the masks that hold ``s_raw_tready``, ``m_luma_tvalid`` and
  ``m_chroma_tvalid`` low at the pins

Data registers (beat pixels, held beat, assembly, capture and tail registers,
window, operands, products, sums and FIFO entries) have no reset, and their
reset pins are tied inactive. The output TUSER and TLAST bits come from FIFO
entries, so each is ANDed with its stream's port valid bit and is known from
the first cycle after reset.

The sequence for ``core_rst_n`` sampled low at edge ``k`` is given in the
table below.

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

The minimum length is therefore one cycle, with ``core_rst_n`` low at one
rising edge. The two gate levels are in series on the clock, not on the
enable, and the region gate and the bank gate behind it latch the same reset
during the same low phase, so both open together at edge ``k+1``. No control
state is rebuilt through a pipeline, because every valid bit, counter, FIFO
level and state register is reset directly, and no data register holds state
that outlives its valid bit. The capture and window registers and the RAM
contents never reach an output of a frame that starts after reset (section
4.4). A longer reset has the same effect.

9 Clock gating
==============

Clock gates are ``sg13g2_slgcp_1`` cells behind ``ossipee_clock_gate``. Their
test enable is ``scan_en``, so every gated branch clocks in ``shift``, and
every enable includes the reset register. The two levels are listed below.

====== ================================================= =================================
Level  Place                                             Closed while
====== ================================================= =================================
Region Next to the clock root, one each for the line     No valid data is in flight in the
       buffer, window, luma, chroma and output regions   region
Bank   Inside each unit, one per register bank           The bank's stage does not move
====== ================================================= =================================

The region enables are given in the table below. The input and configuration
units sit behind bank gates only.

=============== ============================================================
Region          Enable
=============== ============================================================
Line buffer     Beat register valid
Window          Beat register valid, window busy
Luma            Window valid, direction busy, luma busy
Chroma          Window valid, chroma busy
Output          Luma valid, chroma valid, either port valid bit
=============== ============================================================

The bank gates are given in the table below. A step is as in section 5.2.

======================== ========================== ==================================
Unit                     Bank                       Enable
======================== ========================== ==================================
``ossipee_input``        Framing state, beat fields Beat transferred, beat register
                                                    valid, or a phase other than IDLE
                                                    and OPEN
``ossipee_input``        Ready                      Next ready differs
``ossipee_input``        Beat pixels                Pixel beat or start of frame
                                                    loaded
``ossipee_input``        Held start of frame        Start of frame held
``ossipee_config``       Beat and request           Configuration beat, frame start
``ossipee_config``       Shadow                     Configuration write
``ossipee_config``       Active                     Frame start, one edge later
``ossipee_line_buffer``  RAM clock (four)           RAM select
``ossipee_line_buffer``  Capture                    Step of an odd beat
``ossipee_line_buffer``  Assembly                   Step of an even beat
``ossipee_line_buffer``  Tail                       Step of the last beat of an odd
                                                    line
``ossipee_line_buffer``  Row select                 Step of beat 0
``ossipee_window``       Window pixels              Window load (section 3.2)
``ossipee_window``       Flags                      Stall low and any beat or valid
Datapath units           Each stage, and each lane  Valid beat entering the stage and
                         of the luma filter         stall low
``ossipee_output``       FIFO entries (two)         Push or pop
======================== ========================== ==================================

The reset register, the stall register, the FIFO levels and the two port valid
bits stay on the free-running clock. They are 10 of the RTL's 3,894 registers.
The 22 spare flops of section 12.6 run on the free-running clock too, so 32 of
3,916 flops are ungated and 3,884 (99.2%) are behind a clock gate (run 012).
With the clock running and no input, no gate opens and no register changes
its value.

10 Scan
=======

The block has full scan in 8 chains, chain ``i`` from ``scan_in[i]`` to
``scan_out[i]``. The flops are replaced by their scan twins at the end of the
floorplan stage, and the chains are stitched by location after global
placement. The 3,894 flops and the 22 spare flops of section 12.6 give four
chains of 490 and four of 489. The scan
ports stand in the RTL with ``scan_out`` tied low until stitching. The scan
stage writes the chain definition, which lists each chain's flops in order
from its input.

The RAMs are not on the chains, but their capture registers are. All chains
run on ``core_clk``, so they need no lockup latches. Every clock gate is open
in ``shift``, and the links between differently gated branches get hold
repair from the flow SDC (section 13.1).

``scan_en`` reaches the test enable of every scan flop and clock gate, 3,965
pins in all (3,916 flops and 49 clock gates), through a buffer tree that the
detail and final stages hold to the slow corner's slew limit of 2.507 ns, the
``max_transition`` of those pins. The ``shift`` SDC leaves ``scan_en`` free, so its transitions are timed
against the 4.35 ns port budget at the 40 ns shift clock (section 13.1).

11 Power
========

Standard-cell power is measured in three runs of the testbench. The idle and
one-stream runs are held to the shares of the full-load run that section 1
gives. The runs are listed below.

===================== ============================================= ==================
Run                   Input                                         Gives
===================== ============================================= ==================
``+test=workload``    Two pixels per cycle, sustained               Full-load power
``+test=one_stream``  One 1080p30 stream, pixels on 27% of cycles   One-stream ratio
``+test=idle``        Clock running, no input                       Idle ratio
===================== ============================================= ==================

One 1080p30 stream is 62.2 Mpixel/s, which is 27% of the block's 230 Mpixel/s.

Clock gating stops the registers, but a multiplier would still switch whenever
the logic in front of it changed. Each filter and matrix multiplier therefore
takes both inputs, pixel and coefficient, from operand registers directly in
front of it. Their gate enable is the lane's activity, a valid beat for luma
and a valid beat on an even line for chroma. Through bubbles, blanking and odd
chroma lines neither input moves, and the coefficient selection behind these
registers does not reach the multiplier. The selection is not forced to a
fixed set while idle, because that would add two coefficient changes per
isolated beat in the one-stream run.

The ratios are measured by the power ratio check of Ossipee-DMS Verification,
section 9.2, which computes power in OpenSTA at the typical and slow corners
from the same activity. On the final layout of release 1.1 (run 012), over the
power windows that the testbench marks, idle came to 1.6% and one stream
to 29.7% of full load at the typical corner, and 1.6% and 29.7%
at the slow corner. The 22 spare flops of section 12.6 clock in every cycle.
At idle they take 0.11 mW at the typical corner and the two leaf buffers that
serve only them 0.03 mW, a quarter of the idle figure, and the decap cells of
section 11.1 leak 0.04 mW. Full load is
33.40 mW of standard cells and 9.58 mW of RAMs at the typical corner.

11.1 Decoupling
---------------

Most of the charge of a cycle is drawn just after the clock edge, by the
clock tree and the registers. At full load these take 7.20 and 18.66 mW of
the 33.07 mW of standard-cell power at the typical corner (run 011 layout, the
power check in OpenSTA), so each cycle of 8.70 ns draws
(7.20 + 18.66) mW x 8.70 ns / 1.20 V = 187.5 pC at the edge. The RAMs are
left out, since each holds the capacitance of its own array. The decap cells
inside the block must supply that charge with a droop of at most 10% of the
supply (120 mV), the margin between the typical supply and the slow corner's
1.08 V at which timing is signed off, while the SoC's grid refills them over
the cycle. The capacitance of the other cells is not counted. That gives
187.5 pC / 0.12 V = 1.56 nF, and the block carries 1.6 nF.

The capacitance of each decap cell is its small-signal capacitance in ngspice
at 1 MHz, from the kit's cell netlist and transistor models, at the slow
corner, where it is lowest. The figures are given below.

================== ========== ========== ========== ==========
Cell               Slow (fF)  Typ (fF)   Fast (fF)  Area (um2)
================== ========== ========== ========== ==========
``sg13g2_decap_8`` 33.77      35.47      36.87      12.70
``sg13g2_decap_4`` 17.07      17.92      18.62      7.26
================== ========== ========== ========== ==========

The detailed routing stage places the decap cells in the free rows before the
router runs, guided by the grid's static IR map, until 1.6 nF is reached, and
fails if it falls short. Decap cells placed after routing break the kit's
Metal1 spacing rule M1.b against the drawn wires, so the rows left free after
the routed ECO take plain fill cells. Run 012 placed 44,836 ``sg13g2_decap_8`` and
4,944 ``sg13g2_decap_4`` cells, 605,337 um2, which is 71% of the
free row area. The rest takes plain fill, which a routed ECO removes to
place its cells.

Decap cells leak through their gate oxide. The leakage of the block before
and after, from the power check's full-load runs, is given below.

==================== ============== ============== ==============
Corner               Run 011 (uW)   Run 012 (uW)   In decap (uW)
==================== ============== ============== ==============
Typical              7.96           45.40          37.43
Slow                 38.45          47.83          9.33
==================== ============== ============== ==============

The kit's slow Liberty gives the decap cells less leakage than the typical
one (197 against 791 pW for ``sg13g2_decap_8``). The figures are not
inverted. A decap cell leaks through its gate oxide, and gate leakage follows
the supply across the oxide rather than the temperature, so the slow corner
at 1.08 V gives less than the typical corner at 1.20 V. The fast Liberty, at
1.32 V, gives 2,937 pW for the same cell.

12 Floorplan
============

12.1 Outline
------------

Utilization is the standard-cell area at the start of placement (scan twins
swapped in, no tree or repair buffers) plus the four RAMs, over the core area
less the keep-out. It starts at 54%, with a die aspect of 1.6:1 (width to
height). The core margins of 10 um are rounded up to whole sites and rows,
which gives 10.08 um (21 sites of 0.48 um) and 11.34 um (3 rows of 3.78 um).
The plan's estimate and the frozen design's figures are compared below.

======================================== ============ ============
Item                                     Plan (um2)   Frozen (um2)
======================================== ============ ============
Standard cells as synthesized                             418,292
Scan twins of the 3,894 flops                              56,522
Standard cells at the start of placement      492,000     474,814
Four RAMs of 784.48 x 191.34 um               600,400     600,410
Cells and RAMs                              1,092,400   1,075,224
Core less the keep-out at 54%               2,023,000   1,991,155
Keep-out inside the core                       22,500      22,287
Core needed                                 2,045,500   2,013,442
======================================== ============ ============

The plan counted 3,350 scan flops at 63.5 um2, 28,000 other cells at 9.5 um2
and a tie cell for each datapath flop, and it gave a die of about 1,835 x
1,147 um. The frozen figures come from the synthesized netlist of section 15.

The keep-out takes (160 - 10.08) x (160 - 11.34) = 22,287 um2 of the core.
With a die width of 1.6 h, (1.6 h - 20.16)(h - 22.68) = 2,013,442 um2 gives a
die of 1,823.1 x 1,139.4 um. The core is rounded up to 3,757 sites and 296
rows, which is 1,803.36 x 1,118.88 um, so the die is 1,823.52 x 1,141.56 um
(1.597:1). The core less the keep-out is 1,995,456 um2, and utilization
starts at 1,075,224 / 1,995,456 = 53.88%.

The RAMs of a row stand 10.08 um (21 sites) apart, because the kit's RAM
puts Metal1 and NWell too close to its edge for two RAMs to abut. Abutted
RAMs gave M1.b and NW.b1 markers along the shared edge (run 007). A RAM row
is therefore 2 x 784.48 + 10.08 = 1,579.04 um wide. With the west margin and
20 um of clearance to the keep-out, the die must be at least 10.08 + 1,579.04
+ 20 + 160 = 1,769.12 um wide. The frozen die leaves 54.40 um to spare, so
both north RAMs stand in the top row. The channel between the RAM rows is
1,118.88 - 2 x 191.34 = 736.20 um high. In a die narrower than 1,769.12 um the
floorplan would move the north-east RAM below the keep-out, as it did at
TAPS = 9 in run 001.

12.2 RAM rows
-------------

The RAMs form two rows that face a central horizontal channel, which runs from
the west pins to the east pins. Their places are given below, as the lower
left corner of each RAM in die coordinates.

=============== ================= =========== ========= ===================
RAM             Place             Orientation Pins face Corner (um)
=============== ================= =========== ========= ===================
``g_ram[0]``    North row, west   FN          South     10.08, 938.88
``g_ram[1]``    North row, east   N           South     804.64, 938.88
``g_ram[2]``    South row, west   S           North     10.08, 11.34
``g_ram[3]``    South row, east   FS          North     804.64, 11.34
=============== ================= =========== ========= ===================

The north row sits flush with the core's north and west edges, and the south
row mirrors it. The RAM's signal pins all lie on one long edge, on Metal2. In
orientation N the used data bits [47:0] take the west 600 um of that edge and
the control pins lie near its middle. The west RAM of each row is flipped in
x, so the used data pins of both RAMs lie toward the middle of the row, where
the window array sits. The read capture registers are placed within 30 um of
their RAM pins. Rows of cells stop 5 um short of each RAM. The units fill the
channel in the order of the data flow, as sketched below.

::

    +-------------------------------+-------------------------------+--------+
    | g_ram[0] (FN)                 | g_ram[1] (N)                  | keep-  |
    | pins face south               | pins face south               | out    |
    +---------+---------------------+--------+----------------------+--------+
    | input,  | line buffer         | window | direction, luma,     | output |
    | config  | write and read regs | array  | chroma lanes         | FIFOs  |
    +---------+---------------------+--------+----------------------+--------+
    | g_ram[2] (S)                  | g_ram[3] (FS)                 | clock, |
    | pins face north               | pins face north               | scan   |
    +-------------------------------+-------------------------------+--------+

12.3 Keep-out
-------------

A keep-out of 160 x 160 um at the north-east corner of the die (x from
1,663.52 to 1,823.52 um, y from 981.56 to 1,141.56 um) holds the SoC's process
monitor and thermal sensor. It carries a placement blockage and routing
blockages on Metal1 to Metal5, and rows that reach it end at its west side.
The north-east RAM keeps at least 20 um clear of it. The block's TopMetal1
straps cross it, and nothing of the block below TopMetal1 lies inside it.

Placement and routing blockages do not stop the fill step, so the final stage
places fill only in rows, and the keep-out has none. The LEF leaves the
keep-out free of obstruction below TopMetal1, so that the SoC can use it. A
project check reads the final GDS and fails on any shape below TopMetal1
inside the keep-out.

12.4 Pins
---------

The 96 signal pins are placed as listed below. The supply pins are the
TopMetal1 straps of section 12.5.

================================== ====== ===== ====== =====================================
Ports                              Edge   Pins  Layer  Span
================================== ====== ===== ====== =====================================
``s_raw_*``                        West   29    Metal3 y from 207.68 to 933.88 um, over the
                                                       channel
``m_luma_*``, ``m_chroma_*``       East   48    Metal3 y from 207.68 to 933.88 um, below
                                                       the keep-out
``core_clk``, ``core_rst_n``,      South  19    Metal4 x from 1,594.12 to 1,813.44 um,
``scan_*``                                             east of ``g_ram[3]``
================================== ====== ===== ====== =====================================

12.5 Power grid
---------------

Signals route on Metal2 to Metal5, and Metal1 holds the cell pins and rails.
The grid layers are listed below.

=========== ============= ============ ===============================================
Layer       Width (um)    Pitch (um)   Use
=========== ============= ============ ===============================================
Metal1      0.44          row          Rails along the rows
Metal5      2.50          16.0         Straps over each RAM, across its Metal4
                                       supply bars
TopMetal1   2.20          75.6         North to south over the core, VDD and VSS
                                       alternating 37.8 um apart
=========== ============= ============ ===============================================

The 24 TopMetal1 straps of each net run from y = 11.12 to 1,130.44 um, the
first VSS strap at x = 23.68 um and the first VDD strap at x = 61.48 um. They
are the block's supply pins, and they cross the keep-out. The RAM pins
``VDD!`` and ``VDDARRAY!`` join VDD, and ``VSS!`` joins VSS. The Metal5
pitch puts two VDD straps on the RAM's VDD! bars, which lie only in the 39 um
periphery band at its pin edge, whichever way the RAM is turned. Nothing is
drawn on TopMetal2, which belongs to the SoC.

Static IR drop must stay within 3% on each rail. It is judged with feed points
where the SoC's TopMetal2 straps cross the TopMetal1 straps of the same net.
The SoC straps are assumed to run east to west, one VDD and VSS pair every
150 um, with VDD at y = 37.5 + 150k um and VSS at y = 112.5 + 150k um
(Ossipee-DMS Integration Notes, section 5). That gives 192 VDD and 168 VSS
feed points, which the sign-off configuration lists. With these feed points
the sign-off IR check measured a static drop of 0.10% on VSS (1.19 mV) and
0.09% on VDD (1.09 mV) on the final layout (run 008).

12.6 Spare cells
----------------

A late functional change is made in metal only, on spare cells that stand
within a short wire of the logic that it touches. Five islands of spare
cells stand at the register centres of the units along the data flow, 240
cells in all (3,669 um2). The hand-off set lists every spare with its cell,
island and place (Ossipee-DMS Integration Notes, section 2).

The mix is sized for the changes that a metal fix must serve. The cells that
each takes are given below.

============================================= ================================================ ===============
Change                                        Cells                                            Island
============================================= ================================================ ===============
New configuration bit with address decode     1 flop, 2 ``and4_1`` or ``nor4_1`` for the       Input and
                                              8-bit address, up to 4 ``inv_2`` for mixed       configuration
                                              groups, 1 ``nand4_1`` with the write strobe,
                                              1 ``inv_2``, 1 ``mux2_1`` to load, 1 ``mux2_1``
                                              (or 1 ``inv_2`` and 1 ``nor2_1``) to reset
Use of the new bit                            1 ``mux2_1``, ``a21oi_1`` or ``o21ai_1``         Any
Term in a stream handshake                    1 ``a21oi_1`` or ``o21ai_1``, 1 ``nand2_1`` or   Any
                                              ``nor2_1``, 1 ``inv_2`` for the polarity
20-bit selection at an output stream          20 ``mux2_1``, 3 ``buf_4`` for the select        Output
                                              (8 + 8 + 4 loads), 1 flop and 2 ``mux2_1``
                                              for a registered select
============================================= ================================================ ===============

Every island carries a common set that serves one configuration bit and two
handshake terms. The input and configuration island also holds a field of up
to four bits, or two separate bits with their decode, and the output island
holds the 20-bit selection and a registered select with two muxes in hand.
The cells of each island are given below.

============== ============= ======== ============ ======== ======== =======
Cell           Input and     Window   Luma filter  Chroma   Output   Total
               configuration
============== ============= ======== ============ ======== ======== =======
``sdfrbpq_1``  6             4        4            4        4        22
``nand2_1``    4             4        4            4        4        20
``nor2_1``     4             4        4            4        4        20
``nand4_1``    4             2        2            2        2        12
``and4_1``     3             1        1            1        1        7
``nor4_1``     2             0        0            0        0        2
``a21oi_1``    2             2        2            2        2        10
``o21ai_1``    2             2        2            2        2        10
``mux2_1``     6             4        4            4        24       42
``inv_2``      8             4        4            4        4        24
``buf_4``      2             2        2            2        5        13
``tielo``      13            8        8            8        16       53
``tiehi``      1             1        1            1        1        5
All            57            38       38           38       69       240
============== ============= ======== ============ ======== ======== =======

The islands are created right after global placement, each as a compact
block of rows around the mean place of its units' registers, and detailed
placement legalizes them. The configuration registers spread over most of the
die's width, so the input and configuration island lies near the middle of
the block, about 60 um from the luma filter island. The centres are given in
Ossipee-DMS Integration Notes, section 13.

Every gate input and every spare flop's D is tied low, and every spare flop's
RESET_B is tied high, through tie cells that drive at most 8 pins each (the
kit's fanout limit). Gate outputs are open. Gates, tie cells and their nets
are dont_touch, so repair neither sizes, buffers nor removes them.

The spare flops are scan flops on ``core_clk`` ahead of the clock gates, so a
fix can use one whatever its enable, and a fix that needs an enable builds it
with a ``mux2_1`` from the flop's own output. They are not dont_touch, because
a dont_touch flop stops the tree builder. The scan stage stitches them into
the nearest chain by location like every other flop. A fix that uses a spare
flop therefore keeps the chain order and stays covered by scan, and every
shift test checks the spare before it is used. A spare flop holds an unknown
value from power-up until the first shift, which reaches no output while
``scan_en`` is low.

A spare flop's RESET_B stays on its tie-high cell when the flop is used. The
block has no asynchronous reset net, and one bit does not justify a recovery
and removal path of its own. A fix applies the block's synchronous reset
instead. The reset register's output (section 8) drives the select of a
second ``mux2_1`` in front of D, whose 1 input stays on its tie-low cell and
whose 0 input takes the load mux, so the bit resets to 0 at the same edge as
every control register. An ``inv_2`` and a ``nor2_1`` can form the same term
where the muxes run short. A bit whose reset value must be 1 is kept
inverted.

13 Timing budgets
=================

13.1 Modes
----------

Each mode has its own SDC. The ``func`` SDC runs ``core_clk`` at 8.70 ns and
holds ``scan_en`` at 0 by case analysis. The ``shift`` SDC runs it at 40 ns
and leaves ``scan_en`` free, with the 4.35 ns input delay of every port, so
the shift paths, the capture paths and the transitions of ``scan_en`` itself
are all timed at 40 ns. Each clock gate's test enable is then checked against
the gate's own clock pin, which sits near the root and sees the edge about
1.7 ns (slow corner) before the registers that the input delay counts from, so
the worst paths from ``scan_en`` end at the region gates. Both SDCs apply the
uncertainties and derates of section 1. The flow repairs with a separate SDC
at 8.70 ns that leaves ``scan_en`` free, so that the stitched scan links get
hold repair as well. It also times ``scan_en`` as a functional input at
8.70 ns, which is stricter than either mode and builds most of its tree.
Each exception carries a written reason.

13.2 Ports
----------

The port budgets are the specification's limits, counted from the mean clock
arrival at the port registers. The share left inside the block is the period
less the outside delay and the setup uncertainty, before OCV, as given below.

====== =================================== ========== ==========
Mode   Ports                               Outside    Inside
====== =================================== ========== ==========
func   ``s_raw_*``, inputs and outputs     3.9 ns     4.54 ns
func   ``m_luma_*``, ``m_chroma_*``        3.5 ns     4.94 ns
func   ``core_rst_n``, ``scan_*``          4.35 ns    4.09 ns
shift  Every port                          4.35 ns    35.39 ns
====== =================================== ========== ==========

Each stream port is registered at its edge, so the inside share holds one
wire, the port buffer and the register. The driver and load are the limits'
(``sg13g2_buf_4`` and 20 fF).

13.3 Internal paths
-------------------

The budgets of the internal paths that bind are listed below, with the
figures of the runs that measured them.

=============================== ================================== ===============================
Path                            Budget                             Measured
=============================== ================================== ===============================
RAM read                        About 1.2 ns after the RAM's       1.353 ns of slack after global
                                6.6 ns, about 1.7 ns with the      placement, ideal clocks
                                early RAM clock                    (run 001)
RAM inputs                      Hold of about 1 ns at the slow     0.98 ns asked by the RAM, -0.52
                                corner, repaired after the tree    ns before the tree (run 001)
Stall to gate enables           One full cycle from the stall      Not among the worst paths
                                register, over 5 ns of slack by    (run 002)
                                the estimate
Reset register to enables       One full cycle, as for the stall   Not among the worst paths
                                                                   (run 002)
Window to direction             One cycle into the gradient sums   The worst setup paths, 1.254 ns
                                                                   after global placement (run
                                                                   001)
Placed timing                   Worst slack at the slow corner no  +1.314 ns after detailed
                                worse than -0.44 ns (5% of the     placement (run 002)
                                period) before routing
Routed timing                   Setup and hold met in both modes   Setup +1.528 ns (func, slow),
                                at both corners                    hold +0.088 ns (fast) in
                                                                   sign-off (run 012)
=============================== ================================== ===============================

The RAM's clock-to-output is 6.4 to 6.6 ns at the slow corner. From 8.70 ns,
the setup uncertainty of 0.26 ns and 6.6 ns derated by 5% (6.93 ns) leave
1.51 ns, and the capture scan flop's setup of about 0.3 ns leaves about 1.2 ns.
Read data is therefore captured at the RAM pins with no logic in front, and
each RAM clock is tapped about 0.5 ns ahead of its capture registers. The
early clock takes 0.5 ns from the setup of the RAM input paths and gives it to
their hold.

A region gate sits at the root, so its clock pin rises earlier than the
registers that drive its enable by most of the insertion delay. The stall and
reset paths to the gate enables must meet the period less that difference.

14 Flow
=======

The flow stages are listed below. Each saves a database and reruns only when
the content of one of its inputs changes.

====================== =========================================================
Stage                  Work
====================== =========================================================
Synthesis              Maps to the slow Liberty with the RAMs as macros, keeps
                       every register
Floorplan              Outline, RAM rows, keep-out, tracks, pins, scan twins
Power grid             Metal1 rails, Metal5 straps over the RAMs, TopMetal1
                       straps and supply pins
Global placement       Cells placed around the RAM rows, spare islands
                       (section 12.6)
Scan stitching         Eight chains by location, chain definition
Detailed placement     Legal placement
Clock tree             Port buffers, region gates at the root, tree, RAM taps,
                       setup then hold repair
Global routing         Routing on Metal2 to Metal5, repair on global routes
Detailed routing       Decap cells (section 11.1), final wires and vias,
                       antenna repair
ECO                    Hold repair on the routed database, changed nets routed
                       again
Final                  Fill in the rows, GDS, LEF, netlist, Liberty and SPEF
                       for each corner
====================== =========================================================

Repair uses the slow and fast corners together, with the flow SDC of section
13.1. ``make`` also builds the hand-off views, which Ossipee-DMS Integration
Notes, section 2 describes.

14.1 Stage parasitics
---------------------

The stages estimate wires from the project's own values, set once for both
corners. Each metal layer's resistance is the kit's target sheet resistance
(SG13G2 Process Specification, section 2.13) over the layer's minimum width
in the technology LEF. Each cut takes the maximum of the same document's
section 2.14, which the technology LEF and sign-off's extraction use too. The
routed stages extract with the flow's rules, which hold the same wire
resistances, and read the cut resistance from the database. The values are
given below.

=========== ================= =========== =============== ================
Layer       Sheet resistance  Minimum     Resistance      Capacitance
            (mOhm/sq)         width (um)  (Ohm/um)        (fF/um, fitted)
=========== ================= =========== =============== ================
Metal1      110               0.16        0.6875          0.1281
Metal2      88                0.20        0.4400          0.1542
Metal3      88                0.20        0.4400          0.1702
Metal4      88                0.20        0.4400          0.1419
Metal5      88                0.20        0.4400          0.1248
=========== ================= =========== =============== ================

=========== ===================== =====================
Cut         Target (Ohm per cut)  Maximum, used (Ohm)
=========== ===================== =====================
Via1-Via4   9                     20
TopVia1     2.2                   4
TopVia2     1.1                   2.2
=========== ===================== =====================

The kit gives area capacitances only, so the capacitance per micron of each
layer is fitted. Every routed net of the release 1.0 layout (run 011) gives
its length on each layer, and sign-off's slow-corner SPEF of the same run its
capacitance, coupling counted to ground. A least-squares fit over the 32,578
nets gives the figures above, with an RMS error of 18% per net. A free fit of
the same SPEF's resistors gives 0.44 to 0.46 Ohm/um on Metal2 to Metal5 and
20.0 Ohm per cut, which confirms the kit's figures. The placement estimates
take the layers weighted by the length that signal and clock nets have on
each: 0.4472 Ohm/um and 0.1522 fF/um for signals, 0.4427 Ohm/um and
0.1251 fF/um for the clock. ``make wire-rc`` repeats the fit on any routed
layout and writes the settings file.

The values are the slow corner's, which binds setup, and serve the fast
corner too. Values set per corner made the layout tool's global-route
estimate price each net at about the distance between global-routing cell
centres, 2.09 fF where the SPEF holds 0.41 fF on one short net, and the
estimate at global route fell by 0.63 ns. Hold, which binds at the fast
corner, is checked last on the extracted routed database in the ECO stage.
The routed stages extract at nominal. Scaling that extraction by sign-off's
1.12 made their slow setup figure 110 ps worse than sign-off's on the
release 1.0 layout, while the nominal figure lies within 16 ps of it.

The release 1.0 stages took the flow platform's fitted values, with 2 Ohm per
Via1-Via4 cut, a tenth of the kit's. The stage figures before and after the
change, on the worst setup and hold endpoints of sign-off, are compared in the
run record of run 012.

15 RTL freeze
=============

The RTL is frozen at the commit that declares RTL freeze in the README. From
then on the RTL and the outline stay as they are, and a change is made as an
ECO on the frozen database. TAPS = 13 is the default of the top's parameter,
because sign-off reads the RTL without overrides.

The frozen design's figures are given in the table below. They come from the
synthesis and floorplan of the frozen RTL. Run 002, on the RTL before the last
change to the output stage, had 27,869 cells and 53.89%.

======================================= ======================================
Figure                                  Frozen value
======================================= ======================================
TAPS                                    13
Cells after synthesis                   27,941 (26,963 logic, 976 buffers,
                                        2 ties)
Registers and clock gates               3,894 and 49
Standard-cell area as synthesized       418,292 um2
Scan twins                              56,522 um2 more
RAMs                                    600,410 um2
Die                                     1,823.52 x 1,141.56 um (1.597:1)
Core                                    1,803.36 x 1,118.88 um (3,757 sites x
                                        296 rows)
Core margins                            10.08 x 11.34 um
Keep-out inside the core                22,287 um2
Utilization at the start of placement   53.88%, net of the keep-out
======================================= ======================================

The planned size of the block is corrected to the frozen design's, 27,941
cells at TAPS = 13 (26,963 without buffers and ties), against the estimate
of 32,000 cells in section 1. The cells of each unit are given in section 2,
from the unit-cells run of 2026-12-25 (TAPS 13).

The outline is fixed in the flow settings as 3,757 sites by 296 rows. The
floorplan stage still derives the outline of the netlist that it reads and
reports it beside the frozen one, and the floorplan check holds utilization
to 54 +- 1% in the frozen outline.

16 Verification and sign-off
============================

The testbench, the reference model and the project's own checks are described
in Ossipee-DMS Verification. The workload run prints ``FIGURE
pixels_per_cycle`` and ``FIGURE latency_cycles``, which are held to the
targets of section 1.

``make signoff`` rebuilds the block from a clean checkout to GDS and runs
``signoff run signoff/ossipee.toml`` together with the project's own checks
and the keep-out check of the final GDS. The block is signed off when one such
run gives SIGNOFF PASS and all project checks pass. Until then each miss
stands in ``signoff/pending`` with its figure.

Each landing runs ``signoff run --only lock,design,bench`` (with mutants once
the testbench passes, and coverage from RTL freeze on), the flow through scan
stitching after global placement, an equivalence proof of that netlist against
the RTL, ``signoff run --early`` on the stitched placement, the floorplan and
scan rule check, and the failing cases of the project's own checks.

17 Chroma order (ECO 1)
=======================

Release 1.2 lets the chroma word carry Cb and Cr in either order, chosen for
each frame. The SoC's frame writer stores the front camera's frames as NV12
and the rear camera's as NV21, and the two 1080p30 streams are interleaved by
frame. The change is made in metal only, on the spare cells of section 12.6,
and the masks of release 1.1's base layers are reused. The register and the
word layout of both orders are given in Ossipee-DMS Interface, sections 3 and
4. The luma stream, every other register and the timing of both streams are
unchanged.

17.1 Function
-------------

``CHROMA_ORDER`` (0x08) holds one bit, [0], in a shadow and an active copy
like every other register. A configuration write to 0x08 reaches the shadow at
the same edge as a write to any other shadow register (section 4.5), and value
bits [15:1] are ignored. The active copy takes the shadow together with every
other active register, at the edge after the start of frame is registered.
That load comes only after the frame in progress has drained (section 4.4),
when the pipeline and both output FIFOs are empty. The one exception is a
start that ends a frame too short to give output (section 4.3). Its beats may
still be in the line buffer or the window, but such a frame pushes no chroma
beat, and the FIFOs are empty then too.

Order 1 swaps the two 10-bit halves of the chroma word as it enters the
output FIFO. The selection sits between the datapath's chroma word and the
FIFO's storage, and every entry, the port register included, holds a beat in
the order that was active when the beat was pushed. Because the active bit
changes only while the FIFOs are empty, every chroma beat of a frame has one
order, and no beat of the earlier frame is in a FIFO when the order changes.
Every port path from register to port is as in release 1.1. The active bit is
not a port register, so the 500 ps rule of section 7 does not apply to it.

Both bits are spare flops on the free-running clock, so each loads through a
``mux2_1`` that holds its own output between loads, not through a clock gate.
The spare flops were ungated in release 1.1 already, so the gating share of
section 9 does not change (3,884 of 3,916 flops, 99.2%). The patched RTL has
3,896 registers, two more than the RTL of section 15, and the release 1.2
netlist keeps the 3,916 flops of release 1.1.

The block's synchronous reset sets both copies to 0, like every other
configuration register. It reaches each bit through a reset mux, and the
flops' RESET_B stays on its tie-high cell (section 12.6). The active bit's
reset cannot be seen at the ports, because every frame start reloads it from
the shadow before a chroma beat of the frame is pushed. Equivalence of the
release 1.2 netlist with the changed RTL compares the reset term of both
bits.

17.2 Cells
----------

Only spare cells of the input and configuration island and of the output
island are used. No cell is added, removed, moved or resized, so every spare
keeps its name and place. The ECO clears the dont_touch mark on exactly the
cells that it uses. The cells and their function are given below, with the
names of the spare list (Ossipee-DMS Integration Notes, section 13).

====================================== ============== ==========================================
Cell                                   Island         Function
====================================== ============== ==========================================
``spare_input_config_nor4_1_0``        Input and      NOR of ``write_address[7:4]``
                                       configuration
``spare_input_config_nor4_1_1``        Input and      NOR of ``write_address[2:0]``, fourth
                                       configuration  input left on its tie-low cell
``spare_input_config_and4_1_0``        Input and      Decode of a write to 0x08, the AND of both
                                       configuration  NORs, ``write_address[3]`` and
                                                      ``write_pending``
``spare_input_config_mux2_1_0``        Input and      Shadow load mux. Select from the decode,
                                       configuration  input 1 ``write_value[0]``, input 0 the
                                                      shadow bit.
``spare_input_config_mux2_1_1``        Input and      Shadow reset mux. Select from ``rst``,
                                       configuration  input 1 on its tie-low cell, input 0 the
                                                      load mux.
``spare_input_config_sdfrbpq_1_0``     Input and      Shadow bit
                                       configuration
``spare_output_mux2_1_0``              Output         Active load mux. Select from
                                                      ``load_pending``, input 1 the shadow bit,
                                                      input 0 the active bit.
``spare_output_mux2_1_1``              Output         Active reset mux, as the shadow's
``spare_output_sdfrbpq_1_0``           Output         Active bit
``spare_output_buf_4_0`` to ``_2``     Output         Select buffers, at most 8 mux selects each
``spare_output_mux2_1_2`` to ``_21``   Output         Selection, one mux for each chroma bit
                                                      ``i``. Select from the active bit, input
                                                      0 ``chroma_data[i]``, input 1
                                                      ``chroma_data[(i + 10) mod 20]``.
====================================== ============== ==========================================

Each selection mux takes over the FIFO entry loads of ``chroma_data[i]``. The
scan link that ``chroma_data[i]`` drives stays where it is. The three select
buffers drive 7, 7 and 6 selects. Each input that the change taps is taken
from the copy of its signal nearest to the cell that can take one more load
under the kit's fanout limit of 8 (a buffered copy of the reset, for
example), so no spare buffer is needed for a tap. The ECO stage stops if no
copy has room, or if a slew, load, fanout, hold or antenna miss remains after
routing. The output island then has 22 of its 24 ``mux2_1`` in use, 3 of its
5 ``buf_4`` and 1 of its 4 flops. The spares that are left are listed in
Ossipee-DMS Integration Notes, section 15.

17.3 Layers and scan
--------------------

Wires and vias may change on Metal1 to Metal5 and Via1 to Via4. The base
layers (wells, active, poly, implants and contacts), TopVia1, TopMetal1, the
pins, the ports, the outline and the clock tree stay as in release 1.1. The
ECO build compares its rebuild of release 1.1 with the checksums of release
1.1's hand-off set before it starts, and stops on any difference, so that the
new metal is drawn on the base as released. No diode can be added, so the
router cures an antenna miss only by a change of layer (metal bridges), and
the stage stops on one that remains.

The spare flops are clock sinks and chain members already, so the clock tree
and the chain order do not change. The chains stay at four of 490 and four of
489 flops (section 10), and both bits keep their chain positions.

17.4 Timing of the new paths
----------------------------

The change adds three groups of paths, each a full cycle of 8.70 ns in
``func``:

- decode to the shadow bit, from ``write_address``, ``write_pending``,
  ``write_value[0]`` and ``rst`` through the decode and both muxes of the
  input and configuration island
- shadow to active bit, across the die from the input and configuration
  island to the output island, with ``load_pending`` and ``rst`` on the
  selects of the active bit's muxes
- select to the chroma bits, from the active bit through the select buffers
  and the selection muxes to the chroma FIFO entries, together with the
  chroma word on the muxes' data inputs

The longest new wires cross the die. The shadow bit's output runs about
800 um to the output island and carries 79 fF at the slow corner, and
``load_pending`` now runs about 1 mm to the active bit's load mux and
carries 112 fF, both driven by ``sdfrbpq_1`` outputs. Every slew, load and
fanout limit is met (sign-off's electrical check). The worst slacks of each
group in ``func`` on the release 1.2 layout, from OpenSTA with the SPEF of
each corner (``make eco-paths``, run 015), are given below in ns.

============================= ============ ============ ============ ============
Path                          Setup, slow  Setup, typ   Setup, fast  Hold, fast
============================= ============ ============ ============ ============
Decode to the shadow bit      5.939        6.931        7.499        0.473
Shadow to active bit          6.807        7.449        7.806        0.470
Select to the chroma bits     6.370        7.191        7.650        0.406
============================= ============ ============ ============ ============

The paths of the block that bind are those of release 1.1, so the block's
worst slacks do not move (Ossipee-DMS README, Release 1.2).

18 Release
==========

Release 1.0 of Ossipee-DMS is commit 8b58a6c. On a clean checkout of it,
``make signoff`` with the sign-off command's release bars gave SIGNOFF PASS,
and every project check passed (run 011). The release carries the RTL of the
freeze of section 15 unchanged. Its hand-off set is rebuilt by ``make views``
and described in Ossipee-DMS Integration Notes, section 2, and the points that
stay open are listed in the README.

Release 1.1 is a layout release on the same RTL. It prepares
the macro for metal-only changes with the spare islands of section 12.6,
adds the decoupling of section 11.1, sets the stages' wire and via values
from the kit (section 14.1), times ``scan_en`` in ``shift`` (section 13.1),
takes the power figures from OpenSTA (section 11) and streams the GDS
without time stamps, so that two builds of one commit give the same hand-off
checksums. Run 012 signed it off with ``--record``, and run 013 with the
release bars on the release commit that the README names. Release 1.0 stays
buildable from its own commit.

Release 1.2 is a metal-only ECO on release 1.1. It adds ``CHROMA_ORDER`` on
spare cells (section 17), reuses release 1.1's base-layer masks, and changes
the metal and via layers of section 17.3 only. The frozen RTL, testbench and
layout scripts of release 1.1 stay as they are. The RTL change is a patch
that the build applies to a copy of the frozen sources, and the ECO is a
script on release 1.1's final database, which the build first compares with
the committed checksums of release 1.1. Run 015 signed both releases off
with ``--record``, and run 016 with the release bars on the release commit
that the README names.


19 148.5 MHz grade
==================

The 148.5 MHz grade, release 1.3, runs the function of release 1.2 with
``core_clk`` at 6.73 ns. It is a new layout in the outline of release 1.1,
and it replaces release 1.2 without a change to the SoC's floorplan.

19.1 Purpose and limits
-----------------------

The SoC's premium camera module runs the front and the rear camera at 1080p60,
interleaved by frame, and clocks the block from the 148.5 MHz video pixel
clock that its display path already has. The grade runs ``core_clk`` at
6.73 ns (148.6 MHz). At two pixels per cycle the pixel clock gives
297 Mpixel/s, which carries both streams at their standard pixel rate,
blanking included. The active pixels alone take 2 x 1920 x 1080 x 60 =
248.8 Mpixel/s.

The grade is a drop-in replacement for release 1.2. It has the same function,
the ``CHROMA_ORDER`` register of section 17 included, and the same outline,
keep-out, signal and supply pins, pin order, layers and chain ports. Release
1.2's layout misses 6.73 ns (section 19.3), so the grade is a new layout on
every mask. Releases 1.1 and 1.2 stay buildable and signed off, unchanged.

The limits of the grade are given below beside those of releases 1.1 and 1.2.
Only the functional period differs.

=========================================== ======================== ========================
Limit                                       Releases 1.1 and 1.2     148.5 MHz grade
=========================================== ======================== ========================
Clock period in ``func``                    8.70 ns                  6.73 ns
Clock period in ``shift``                   40 ns                    40 ns
Clock uncertainty, setup and hold           0.26 ns and 0.05 ns      0.26 ns and 0.05 ns
OCV                                         5%                       5%
Outside delay, ``s_raw_*``                  3.9 ns                   3.9 ns
Outside delay, ``m_luma_*``, ``m_chroma_*`` 3.5 ns                   3.5 ns
Outside delay, ``core_rst_n``, ``scan_*``   4.35 ns                  4.35 ns
Static IR drop                              3% per rail              3% per rail
Cells                                       64,000 at most           64,000 at most
Throughput                                  2.0 pixels per cycle     2.0 pixels per cycle
Latency                                     14 cycles at most        14 cycles at most
Die area                                    2,081,000 to             2,081,000 to
                                            2,082,300 um2            2,082,300 um2
Utilization at the start of placement       54%, net of the          54 +- 1% in the same
                                            keep-out (53.88%)        outline
Standard-cell power, idle                   15% of full load         15% of full load
Standard-cell power, one stream             42% of full load         42% of full load
Flops behind clock gates                    90% at least             90% at least
=========================================== ======================== ========================

The port budgets stay in nanoseconds, because the channel to the bridge and
the SoC's own registers do not get faster with the block. The share left
inside the block shrinks instead (section 19.2).

The one-stream run keeps pixels on 27% of cycles. One 1080p30 stream fills
only 21% of the cycles at 148.6 MHz, so the 27% of section 11 is the stricter
case and is kept.

19.2 Port budgets
-----------------

The share of each port budget left inside the block is the period less the
setup uncertainty of 0.26 ns and the outside delay, as in section 13.2. The
shares at 6.73 ns are given below.

====== =================================== ========== =================== ==========
Mode   Ports                               Outside    Inside              At 8.70 ns
====== =================================== ========== =================== ==========
func   ``s_raw_*``, inputs and outputs     3.9 ns     6.73 - 0.26 - 3.90  4.54 ns
                                                      = 2.57 ns
func   ``m_luma_*``, ``m_chroma_*``        3.5 ns     6.73 - 0.26 - 3.50  4.94 ns
                                                      = 2.97 ns
func   ``core_rst_n``, ``scan_*``          4.35 ns    6.73 - 0.26 - 4.35  4.09 ns
                                                      = 2.12 ns
shift  Every port                          4.35 ns    40 - 0.26 - 4.35    35.39 ns
                                                      = 35.39 ns
====== =================================== ========== =================== ==========

Each stream port is registered at its edge, so the inside share still holds
one wire, the port buffer and the register, with the port registers within
500 ps of the mean clock arrival (section 7).

19.3 Binding paths and RAM clock lead
-------------------------------------

The budgets of the paths that bind at 6.73 ns are derived from release 1.1's
layout (run 012) and the kit's slow Liberty. Every setup slack falls by the
1.97 ns cut of the period. The budgets are given below.

======================================== ======================== ================================
Path                                     At 8.70 ns               At 6.73 ns
======================================== ======================== ================================
RAM read                                 RAM clock 0.564 to       RAM clock at least 0.95 ns
                                         0.705 ns early           early, target 1.00 to 1.25 ns
RAM inputs                               RAM clock 0.5 ns early   4.37 ns from flop to pin at the
                                                                  largest lead
Window to direction                      +1.528 ns, the worst     -0.44 ns on release 1.2's
                                         path                     layout
Stall and reset register to gate enables Over 5 ns                6.73 - 1.7 - 0.26 = 4.77 ns
Reset and scan ports                     4.09 ns inside           2.12 ns inside
``scan_en``                              40 ns in ``shift``, a    40 ns in ``shift``, a
                                         functional input at      functional input at 6.73 ns
                                         8.70 ns in the repair    in the repair constraints
                                         constraints
======================================== ======================== ================================

The RAM's read data arrives up to 6.6 ns after its clock at the slow corner,
6.93 ns with the 5% derate, and the capture flop needs 0.30 ns of setup. With
no lead the read therefore misses by 6.73 - 0.26 - 6.93 - 0.30 = -0.76 ns.
The OCV of the two clock paths on their unshared part takes about 0.15 ns
more, and it grows with the lead, so each RAM clock must lead its capture
flops by at least 0.95 ns at the slow corner. The target window is 1.00 to
1.25 ns, set by ``RAM_CLOCK_LEAD`` = 1.125 ns with a tolerance of 0.125 ns.
Its upper end is set by the RAM inputs, whose setup of up to 0.85 ns leaves
6.73 - 0.26 - 1.25 - 0.85 = 4.37 ns from flop to pin at the largest lead. The
larger lead gives the inputs' hold (up to 1.05 ns at the slow corner) more
margin. The tree stage reports a lead below 0.95 ns and does not stop on it,
so that the read path fails in sign-off's timing check.

The window to direction path, the worst of release 1.2 at +1.528 ns, comes
to -0.44 ns at 6.73 ns. Synthesis at 6.73 ns and the placement of the window
array between the RAM rows must recover at least 0.45 ns. The region gates
sit near the root, and their clock pins see the edge about 1.7 ns before the
registers that drive their enables, which leaves 4.77 ns for the stall and
reset paths.

The lead is built in the grade's tree stage, which the released tree stage
does not need. As in release 1.1 (section 7), each RAM's clock gate is
moved up its branch after the tree is built. At this lead that puts all four
RAM gates on the output of the line buffer's region clock gate, the kit's
weakest clock gate (``sg13g2_slgcp_1``). In the first trial (run 017) its
output slew rose to 1.2 ns, and the other registers of the line buffer
received the clock 2.1 ns late. One ``sg13g2_buf_16`` is therefore placed
beside the region gate and takes the clock pins of the four RAM gates (the
RAM clock trunk).

The leads then reached only 0.80 to 0.88 ns, because a RAM gate cannot move
above its region gate without losing the region's gating. The rest of the
lead is taken on the capture side. ``sg13g2_buf_2`` cells are put ahead of
the clock pin of the capture flops' gate (``u_line_buffer.u_capture_gate``),
one at a time, until every lead reaches the window. The capture flops launch
into the window registers, whose paths kept over 2.5 ns of setup slack at
6.73 ns. In the trial three buffers gave leads of 1.09 to 1.18 ns at the slow
corner after the tree. The figures of the signed-off layout are given in the
records of runs 018 and 019 and in the README.

19.4 Utilization, decap, power and chains
-----------------------------------------

Release 1.2's RTL synthesized at 6.73 ns with TAPS = 13 is compared below
with the netlists of the two releases.

=================================== ========== ========== ==========
Netlist                             Period     Cells      Registers
=================================== ========== ========== ==========
Release 1.1, frozen RTL             8.70 ns    27,941     3,894
Release 1.2's RTL                   8.70 ns    27,990     3,896
148.5 MHz grade, release 1.2's RTL  6.73 ns    28,103     3,896
=================================== ========== ========== ==========

At the start of placement the standard cells take 477,904 um2 and the RAMs
600,410 um2 of the 1,995,456 um2 of core less the keep-out. Utilization
starts at 54.04%, against 53.88% for release 1.1, inside 54 +- 1%.

The decap need does not change. The charge drawn at each edge is power x
period / supply, and power grows with the frequency while the period shrinks,
so full load still draws 187.5 pC per cycle, which needs 1.56 nF at a droop
of 120 mV (section 11.1). The grade carries 1.6 nF, placed as in release 1.1.

Full-load power is estimated to rise about with the frequency, from the
42.7 mW of release 1.1 at the typical corner to about 55 mW, and the static
IR drop from 0.10% to about 0.13%.

The two ``CHROMA_ORDER`` bits of release 1.2 are drawn on spare flops, while
the grade synthesizes them as ordinary registers. Its chains therefore hold
3,918 flops (3,896 registers and 22 spare flops) in place of 3,916, as given
below. The SoC's chain definition and scan patterns change, and the grade's
hand-off set carries its own chain definition.

================= =============== ===============
Chains            Release 1.2     148.5 MHz grade
================= =============== ===============
Flops             3,916           3,918
Chains of 490     4               6
Chains of 489     4               2
================= =============== ===============

The floorplan, RAM rows, keep-out, pins, power grid, feed points, spare
islands and decap are placed by the same scripts as in release 1.1.

19.5 Build
----------

The grade is built from its own design description (``grade148/design.json``),
whose clock is 6.73 ns, with its own functional and repair constraints
(``constraints/ossipee_148_func.sdc`` and ``constraints/ossipee_148_flow.sdc``)
and the shift constraints of release 1.1 unchanged. Its results go to
``build/g148``. The tree stage and the final stage are scripts of its own,
and every other stage runs the released script. None of these files is
hashed by a stage of release 1.1 or 1.2, so work on the grade reruns
neither. ``make release-up-to-date`` lists any release stage that would run
and fails on one.

Sign-off reads ``signoff/ossipee_148.toml``, with the grade's limits and
modes and a frozen table that holds the ports, pins, pin order and outline
to release 1.2's final layout.

20 Wide-line derivative
=======================

The wide-line derivative, release 1.4, runs the function of release 1.2 on
lines of up to 4,096 pixels. It is a new hard macro with a larger outline of
its own, and it keeps release 1.2's ports, pin edges and pin order.

20.1 Purpose and limits
-----------------------

A second dashcam SoC pairs a 2560 x 1440 front camera at 30 frames/s with a
1080p30 rear camera, interleaved by frame. Its lines of 2,560 pixels do not
fit the released line buffer, whose four 512 x 64 RAMs hold 2,048 pixels
each. The derivative widens the line store to four 1024 x 64 single-port
RAMs, four pixels per word in the low 48 bits as before, so that a line holds
up to 4,096 pixels. It runs ``core_clk`` at 8.70 ns and two pixels per cycle,
230 Mpixel/s. The two cameras need 2560 x 1440 x 30 + 1920 x 1080 x 30 =
172.8 Mpixel/s of active pixels, which leaves a quarter of the cycles for
blanking. Releases 1.1, 1.2 and 1.3 stay buildable and signed off,
unchanged. The derivative cannot run at the 148.5 MHz grade: the larger
RAM's read alone takes 7.2 to 7.6 ns at the slow corner (section 20.2).

The limits of the derivative equal the block's (section 1) except for the
items below. Clocks, modes, uncertainty, port budgets, IR drop, cell
ceiling, layers, throughput, latency and the power and gating ratios are the
block's.

=========================================== ======================== ========================
Limit                                       Releases 1.1 and 1.2     Wide-line derivative
=========================================== ======================== ========================
Line width                                  16 to 2,048 pixels       16 to 4,096 pixels
RAMs                                        four 512 x 64            four 1024 x 64
Die area                                    2,081,000 to             2,889,000 to
                                            2,082,300 um2            2,989,000 um2
Widest line that the bench checks                                    4,096 pixels at least
Line width of the ``workload`` run          2,048 pixels             2,560 pixels at least
=========================================== ======================== ========================

Every bench run that checks a frame prints ``FIGURE line_pixels N``, with N
the widest line of that run. Sign-off takes the widest over all runs as the
widest line checked, and the ``workload`` run's as its line width.

20.2 RAM
--------

The RAM is the kit's ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, 784.48 x 336.46 um
(the 512 x 64 part is 784.48 x 191.34 um). Its pins lie along one long edge
where the 512 x 64 part has them, with one more address bit, and its input
setup and hold tables are the same. The read time from ``A_CLK`` to
``A_DOUT`` over the whole of the kit's Liberty tables (input slew and output
load) is given below.

========= ======================= =======================
Corner    512 x 64 (ns)           1024 x 64 (ns)
========= ======================= =======================
Slow      6.31 to 6.73            7.17 to 7.58
Typical   3.77 to 4.03            4.28 to 4.55
Fast      2.32 to 2.48            2.64 to 2.80
========= ======================= =======================

At the derivative's working point (a clock slew under 0.3 ns and the capture
flop's pin as the load) the slow read takes 7.27 to 7.41 ns, and 7.78 ns with
the 5% derate.

20.3 Position signals
---------------------

Every signal of release 1.2's RTL that carries a beat, word or pixel
position is listed below with its width in the release and in the
derivative. A beat is two pixels and a RAM word four, so a 4,096-pixel line
has 2,048 beats (indices 0 to 2,047) and 1,024 words (addresses 0 to 1,023).
Line counts (``line_count``, ``beat_line``, ``final_line``) and the
threshold carry no position along a line and keep their 12 bits, as the
height is unchanged.

================================= =================== ========= =========== =============================================
Signal                            Unit                Release   Derivative  Use
================================= =================== ========= =========== =============================================
``state.beat_count``              ``ossipee_input``   10        11          beat counter of the line being received
``beat_index``                    input, window,      10        11          beat index that travels with each beat
                                  line buffer, top
``last_beat``                     config, input, top  10        11          index of the last beat of a line, W/2 - 1
``near_beat``                     config, input, top  10        11          first beat that reads ahead for the next
                                                                            line, W/2 - 3
``shadow_last_beat``              ``ossipee_config``  10        11          value written, loaded at start of frame
``shadow_near_beat``              ``ossipee_config``  10        11          value written, loaded at start of frame
``RESET_LAST_BEAT``, ``..NEAR..`` ``ossipee_config``  10        11          959 and 957, for the reset width of 1920
width decode                      ``ossipee_config``  10        11          ``write_value[10:1]`` becomes ``[11:1]``, W/2
width range                       ``ossipee_config``  16        16          upper bound 2,048 becomes 4,096
``read_address``                  line buffer         9         10          next word read, ``beat_index[10:1] + 1``
``address``                       line buffer, RAM    9         10          word address of every RAM operation
``A_ADDR``, ``A_BIST_ADDR``       line RAM            9         10          RAM address pins (BIST tied to 0)
window step test                  ``ossipee_window``  9         10          ``beat_index[10:1] != 0``: no step on beats
                                                                            0 and 1 only
window first step                 ``ossipee_window``  10        11          ``beat_index == 1``
map step                          line buffer         10        11          ``beat_index == 0``
short-frame test                  ``ossipee_input``   10        11          ``beat_count == 0`` on line 2
================================= =================== ========= =========== =============================================

The list was made by reading every unit of release 1.2's sources for
counters, compares and constants that take a beat or word index. The filter,
direction, chroma and output units carry no position: the window reflects
at column W-1 on the last-beat flag, not on a count. A 4,096-pixel line
overflows every 10-bit beat and 9-bit word signal above, so each is widened.
The configuration's ``write_value`` register is 16 bits in both. Latency with
empty output FIFOs stays 11 cycles, the read and write slots alternate as
before (section 5.2), and ``TAPS`` stays 13. ``WIDTH`` accepts even values
from 16 to 4,096, and its reset value stays 1920; a value outside that range
is ignored, as in the release. ``HEIGHT`` is unchanged.

20.4 Outline and floorplan
--------------------------

The outline follows the rule of section 12.1 on the derivative's own
synthesis at 8.70 ns and ``TAPS`` 13, which gives the figures below.

======================================== ============ ============
Item                                     Plan (um2)   Derived (um2)
======================================== ============ ============
Standard cells as synthesized (27,918)                    420,253
Scan twins of the 3,902 flops                              56,638
Standard cells at the start of placement      476,014     476,891
Four RAMs of 784.48 x 336.46 um             1,055,785   1,055,785
Cells and RAMs                              1,531,799   1,532,676
Core less the keep-out at 54%               2,836,665   2,838,289
Keep-out inside the core                       22,287      22,287
Core needed                                 2,858,952   2,860,576
======================================== ============ ============

With a die width of 1.6 h, (1.6 h - 20.16)(h - 22.68) = 2,860,576 um2 gives a
die of 2,167.6 x 1,354.8 um. The core is rounded up to 4,474 sites and 353
rows, which is 2,147.52 x 1,334.34 um, so the die is 2,167.68 x 1,357.02 um
(1.597:1, 2,941,585 um2). The core less the keep-out is 2,843,235 um2, and
utilization starts at 1,532,676 / 2,843,235 = 53.91%. The floorplan check
holds it to 54 +- 0.5%.

The RAM rows keep the arrangement of section 12.2. They stand north and south,
flush with the west margin, with their pins towards the central channel and
10.08 um between the two RAMs of a row. A row is 1,579.04 um wide, so the
channel is 1,334.34 - 2 x 336.46 = 661.42 um high (736.20 um in release 1.1),
and the core east of the RAM rows is free over its full height for
2,147.52 - 1,579.04 = 568.48 um, less the 160 x 160 um keep-out at the
north-east corner. The die is wider than the 1,769.12 um that section 12.1
needs, so both north RAMs stand in the top row.

The pins keep release 1.2's edges and their order along each edge, placed by
the released pin script on the new edges: the raw input port on the west
edge and both output ports on the east edge, each spread over the channel,
and clock, reset and scan on the south edge east of the south-east RAM. The
units are placed by the tool along the data flow from the west pins to the
east pins. The input and configuration registers spread over the channel
between the RAM pins (their centre lies at x = 1,144 um, against the input
pins at x = 0), the window array where the RAM outputs of both rows meet,
then the filter lanes and the chroma unit, and the output formatter in the
free east region below the keep-out, by the output pins. The five spare
islands are placed by the released script at the centres of their units'
registers.

The power grid keeps its layers and pitch (Metal5 and TopMetal1), and the
feed points are written for the new outline by the released script, 513
points where the SoC's TopMetal2 straps cross the block's TopMetal1 straps.

20.5 Timing budgets at 8.70 ns
------------------------------

The modes and constraints are the released ones (section 13). The budgets
that the larger RAM and die change are given below.

=================== ============================================================
Path                Budget
=================== ============================================================
RAM read            8.70 - 0.26 - 7.78 - 0.30 = +0.36 ns with no lead. Release
                    1.1's lead of 0.5 ns, less about 0.1 ns of OCV on the
                    unshared clock, gives about +0.75 ns.
RAM inputs          8.70 - 0.26 - 0.5 - 0.85 = 7.09 ns from flop to pin at a
                    lead of 0.5 ns
Window to direction +1.528 ns in release 1.1, less the longer wires of the
                    larger die
Raw input ports     8.70 - 3.9 - 0.26 = 4.54 ns inside, from the west pins to
                    the input unit
Output ports        8.70 - 3.5 - 0.26 = 4.94 ns inside, to the east pins
=================== ============================================================

The tree stage keeps release 1.1's RAM clock lead (0.50 ns with a tolerance
of 0.10 ns at the slow corner) and stops on a lead below 0.30 ns, so that the
read keeps about 0.5 ns after OCV. The taps of the tree stage move each
RAM's clock gate up its branch one buffer at a time, so the lead comes out in
steps of about 0.1 to 0.3 ns. A larger lead costs the RAM input paths, which
have several nanoseconds to spare.

20.6 Decap, power and chains
----------------------------

The derivative's synthesis is compared below with the netlists of the
releases at the same period.

=================================== ========== ========== ==========
Netlist                             Period     Cells      Registers
=================================== ========== ========== ==========
Release 1.1, frozen RTL             8.70 ns    27,941     3,894
Release 1.2's RTL                   8.70 ns    27,990     3,896
Wide-line derivative                8.70 ns    27,918     3,902
=================================== ========== ========== ==========

The six more registers are the wider beat counter, beat index, last and near
beat limits and their shadows. Synthesis shares some of the wider compare
logic, so the cell count falls by 72 against release 1.2's RTL.

The decap is sized by the rule of section 11.1 from the derivative's own
power at full load. The clock tree and the registers take 7.70 and 18.90 mW
at the typical corner (run 020 layout, ``workload`` run with lines of 2,560
pixels), so each cycle of 8.70 ns draws (7.70 + 18.90) mW x 8.70 ns / 1.20 V
= 192.8 pC at the edge. At a droop of 120 mV that needs 1.607 nF, and the
derivative carries 1.61 nF (release 1.1, 1.6 nF).

The power check of run 020 gives the figures below. The RAM figures are
estimates, as in section 11, since the activity names no RAM pin.

============= ================= ============ ================= ============
Run           Cells, typ        RAMs, typ    Cells, slow       RAMs, slow
============= ================= ============ ================= ============
Full load     33.84 mW          12.38 mW     28.18 mW          9.28 mW
One stream    10.11 mW (29.9%)               8.43 mW (29.9%)
Idle          0.61 mW (1.8%)                 0.50 mW (1.8%)
============= ================= ============ ================= ============

Release 1.2 draws 33.40 mW of cells and 9.58 mW of RAMs at full load at the
typical corner. The larger RAMs draw about 30% more, and the cells about the
same.

The two ``CHROMA_ORDER`` bits are synthesized as ordinary registers, as in
the 148.5 MHz grade. The chains hold 3,924 flops (3,902 registers and 22
spare flops), so the SoC's chain definition and scan patterns change, and the
derivative's hand-off set carries its own chain definition.

================= =============== =====================
Chains            Release 1.2     Wide-line derivative
================= =============== =====================
Flops             3,916           3,924
Chains of 491                     4
Chains of 490     4               4
Chains of 489     4
================= =============== =====================

20.7 Build
----------

The derivative is built from its own design description
(``wide/design.json``), whose sources are release 1.2's patched copy with
the derivative's RTL and bench patches on top, and whose clock is 8.70 ns.
Its modes use the released constraints. Its results go to ``build/wide``.
Every stage runs the released script, which takes the RAM master, the
outline and the decap total from the environment, except the tree stage,
whose script of its own adds the lead floor of section 20.5. None of the
derivative's files is hashed by a stage of releases 1.1 to 1.3, so work on
the derivative reruns none of them, and ``make release-up-to-date`` lists any
release stage that would run and fails on one.

Sign-off reads ``signoff/ossipee_wide.toml``, with the derivative's limits,
the released modes, the 1024 x 64 RAM and its own feed points, and a frozen
table that holds the ports and their order along each edge to release 1.2's
final layout.

21 Low-power release
====================

Release 1.5 is a low-power implementation of release 1.2 at 8.70 ns. It has
release 1.2's function, the chroma order register included, its latency of
exactly 11 cycles with both output FIFOs empty, and at most 13 after
backpressure, as in release 1.2 (section 3.1), and its outline, keep-out,
signal and supply pins, pin order, layers and chain ports, so it drops into
release 1.2's place in the SoC's floorplan and in the frame writer's fixed
delay. It is a new layout on every mask.

21.1 Purpose and limits
-----------------------

A battery-powered IoT camera SoC uses the block as released, but its budget
allows the block about 30 mW of standard-cell power at full load. Release
1.5 brings that power to 90% of release 1.2's or less. Releases 1.1 to 1.4
stay buildable and signed off, unchanged.

The limits of release 1.5 equal the block's (section 1) except for the items
below. Clocks, modes, uncertainty, port budgets, IR drop, cell ceiling,
layers, throughput, die area and the power and gating ratios are the block's.
The ratios are taken against the new full load.

=========================================== ======================== ========================
Limit                                       Release 1.2              Release 1.5
=========================================== ======================== ========================
Standard-cell power at full load            33.134 mW                29.82 mW at most
(sign-off figure ``power_mw`` less
``macro_power_mw``, typical corner,
``workload`` run)
Latency beyond the window's two lines       14 cycles at most        exactly 11 with empty
                                            (11 as built)            output FIFOs (section
                                                                     3.1)
=========================================== ======================== ========================

The power figure is sign-off's own, computed from the ``workload`` run of
release 1.2's testbench on the final netlist with extracted parasitics at the
typical corner. Release 1.2's sign-off gives 42.726 mW for the block and
9.592 mW for the RAMs, so 33.134 mW of standard cells, and 90% of that is
29.82 mW. The power table of sign-off is release 1.2's: the same run, the
window that the bench prints, mode ``func`` and the typical corner. The RAMs
are left out, since their figure is an estimate that no change of the block
moves. The testbench is release 1.2's, unchanged.

The outline is release 1.2's, fixed at 54% starting utilization at that
release's RTL freeze (section 12.1). A release that removes cells from the
same outline starts lower, so the floorplan check of release 1.5 holds the
outline, the keep-out, the pin edges and an upper bound of 55%, and no cell
is added to reach a size.

21.2 Power of release 1.2
-------------------------

Release 1.2's final layout, with the ``workload`` activity of its power
check, gives the figures below at the typical corner (the power ratio check
of Ossipee-DMS Verification, section 9.2, on the layout of run 016).

================================== ============= ============== ============== =======
Group                              Internal (mW) Switching (mW) Total (mW)     Share
================================== ============= ============== ============== =======
Clock tree (buffers, clock gates)  3.61          3.67           7.32           21.9%
Registers                          16.91         1.92           18.82          56.3%
Combinational logic                2.32          4.96           7.29           21.8%
Standard cells                     22.84         10.55          33.43          100%
RAMs, apart (no RAM pin in the                                  9.57
activity)
================================== ============= ============== ============== =======

The project's check comes 0.30 mW, or 0.9%, above sign-off's 33.134 mW on
the same layout. In ``func`` the scan enable is low, and the clock pin of
``sg13g2_sdfrbpq_1`` then takes 0.0107 to 0.0111 pJ on each edge at the
typical corner whatever its data, so a flop clocked in every cycle costs about
2.47 uW before its data moves. The registers' 18.82 mW is far more than the
clock pins' share, because the datapath registers change value in nearly
every cycle at two pixels per cycle.

The figures by unit are given below (``make lp-units``, OpenSTA's power of
each instance on the same layout and activity, 33.18 mW in all). A
combinational cell is counted with the unit of the nearest register that it
feeds, and a clock buffer with the unit of most of the clock pins below it.

=================== ============== ============== ============== ==============
Unit                Registers (mW) Clock (mW)     Logic (mW)     Total (mW)
=================== ============== ============== ============== ==============
Luma filter         11.81          4.48           4.25           20.55
Window              2.59           0.74           1.08           4.41
Chroma              1.37           0.51           0.58           2.46
Line buffer         0.88           0.43           0.65           1.96
Output              0.83           0.35           0.05           1.23
Direction           0.41           0.12           0.49           1.02
Input               0.50           0.25           0.05           0.80
Configuration       0.12           0.08           0.09           0.28
Spares              0.11           0.15                          0.26
Ports and the rest  0.01           0.03           0.17           0.21
=================== ============== ============== ============== ==============

The luma filter takes 62% of the cells' power. Its registers by bank are
given below, with the share of the ``workload`` run's power window (8,192
cycles) in which the bank loads a new value, that is in which at least one of
its flops changes (``make bank-activity``).

======================================= ======= ========== ==========
Register bank                           Flops   Power (mW) New value
======================================= ======= ========== ==========
Pixel operands (two lanes)              312     2.56       99.9%
Products, high halves                   364     2.10       99.9%
Products, low halves                    364     2.09       99.9%
Group sums                              220     1.44       99.9%
Even-pixel copies                       156     1.39       99.9%
Coefficient operands                    208     1.12       39.4%
Odd-pixel copies                        60      0.46       99.8%
Rounded totals, results and luma        72      0.56       99.8%
======================================= ======= ========== ==========

Outside the luma filter, the window's pixel registers (288 flops, 2.57 mW)
and the line buffer's capture registers (192 flops, 0.72 mW) load in nearly
every cycle. The banks that are clocked in more cycles than they change are
given below. Their gate opens in nearly every cycle of the window, because
it is shared with a bank that does change.

======================================= ======= ========== ========== ==============
Register bank                           Flops   Gate opens New value  Gate shared with
======================================= ======= ========== ========== ==============
Luma coefficient operands, each lane    104     99.9%      39.6%,     pixel operands
                                                           39.2%
Output FIFO entries 1 to 3, luma        66      100%       0%         entry 0
Output FIFO entries 1 to 3, chroma      66      50.0%      0%         entry 0
Chroma matrix operands                  32      49.9%      0%         difference
                                                                      operands
Control bits of the luma, chroma,       21 each 99.9%      under 1%   none (stage
window and direction units                                            valid bits)
======================================= ======= ========== ========== ==============

The clock tree has 791 buffers and 49 clock gates for 3,920 clock pins
(3,916 flops and 4 RAMs), in up to 11 levels from ``core_clk``, with
120,852 um of routed wire (``make lp-units``). Its cells by size and level
are given below.

================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Cell               L1    L2    L3    L4    L5    L6    L7    L8    L9    L10   L11   Total
================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
``sg13g2_buf_16``  1           3     3     6     4     13    17    21    2           70
``sg13g2_buf_8``                           1     3     5     47    77    39          172
``sg13g2_buf_4``         1                       2     1           214   247         465
``sg13g2_buf_2``                           3     6     1           43    12    1     66
``sg13g2_buf_1``                     1           3     4     2     4     3     1     18
``sg13g2_slgcp_1``       2     1     2     3     7     15    15    1     3           49
================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The kit's fanout limit of 8 holds on clock nets, so 3,920 clock pins need at
least 490 leaf drivers, and about 70 more above them. The configuration
flops are stopped at full load, so about 3,114 clock pins switch at 2.94 fF
each (9.16 pF), which takes about 1.52 mW of the tree's 3.67 mW of switching
power. The wires and buffer inputs take the rest, and the buffers' and
gates' internal power is another 3.61 mW. The 70 ``sg13g2_buf_16`` and 172
``sg13g2_buf_8`` are the tree's trunks and many of its leaves, sized by the
tree builder for skew rather than for their loads.

21.3 Clock gates
----------------

Release 1.5 keeps the 49 gates of release 1.2 and adds 9, so that 58 gates
stand in its netlist. The new gates serve banks that the ``workload`` run
clocks in more cycles than they change (section 21.2): the coefficient
operands of each luma lane, the output FIFO's entries 1 to 3 of each stream,
and the activation flag that tells the coefficient operands to reload.

The coefficient operands load on a valid beat entering stage 5 when the
lane's selected set differs from the set they hold. They also load on the
first such beat after each activation of new configuration values, and in
reset, because a configuration packet may rewrite the set in use (finding
L2). The activation flag is set by every load of the active registers and by
reset, and is cleared by the next beat that the operand registers take. The
operands then hold in every cycle the value that a load on every beat would
give. Each FIFO entry behind the port register loads on a push into it, and
on a pop only while it may differ from the entry behind it, which one flag
for each pair of entries tracks. With the sink ready the entries behind the
port settle to one value, and only the port register loads.

Every clock gate of the netlist stands in the gate table, with the state that
the gating check holds it to in three kinds of cycle. A gate is closed in a
cycle when it passes no rising edge of ``core_clk``. The cycles are counted in
netlist simulations of the testbench, and their kinds are defined in the table
below.

========= ======================================================================
Kind      Edges
========= ======================================================================
Idle      From the second edge at which ``core_rst_n`` is sampled high up to the
          first input beat
Stall     Each edge before which the stall register (``u_output.stall``) is high
Drained   From the second edge after the last output beat that follows an input
          beat up to the next input beat, provided that no TVALID is high in
          between and that the earlier input beat is not a start of frame
========= ======================================================================

The drained cycles start two edges after the last output beat, because the
port valid bit clears at the edge of that beat and the framing leaves its
drain phase at the next edge, when ``s_raw_tready`` rises. An interval that a
start of frame opens is not counted, since a start of frame held through the
drain enters the pipeline without a transfer at the port. A gate marked Open
may pass edges in that kind of cycle and is not checked there.

A row names the ``ossipee_clock_gate`` instance, or the ``sg13g2_slgcp_1``
cell inside it. Gates of one generate loop share a row: ``*`` matches within
one level of the hierarchy, and ``[a..b]`` matches the indices a to b. Each
gate of the netlist must match exactly one row, and each row at least one
gate. A row of release 1.2 names a gate of both releases, and a row of release 1.5
names one of its new gates, each of which must pass no more
edges than its bank has cycles with a new value in the ``workload`` run. The
gates whose bank holds coefficient operands must open between the start of a
frame whose coefficient set was rewritten and that frame's first luma beat.

The region gates stay open under a stall, since the valid bits that a stall
freezes keep them open (finding L4), and they are listed as such.

The gate table of releases 1.2 and 1.5 is given below.

====================================================== ======================= ======================== ================================== ====== ====== ======= =======
Gate                                                   Unit                    Bank                     Enable                             Idle   Stall  Drained Release
====================================================== ======================= ======================== ================================== ====== ====== ======= =======
``u_line_buffer_gate``                                 ``ossipee``             Line buffer region       Beat register valid                Closed Open   Closed  1.2
``u_window_gate``                                      ``ossipee``             Window region            Beat register valid, window busy   Closed Open   Closed  1.2
``u_luma_gate``                                        ``ossipee``             Luma region              Window valid, direction busy, luma Closed Open   Closed  1.2
                                                                                                        busy
``u_chroma_gate``                                      ``ossipee``             Chroma region            Window valid, chroma busy          Closed Open   Closed  1.2
``u_output_gate``                                      ``ossipee``             Output region            Luma valid, chroma valid, either   Closed Open   Closed  1.2
                                                                                                        port valid bit
``u_input.u_control_gate``                             ``ossipee_input``       Framing state, beat      Beat transferred, beat register    Closed Open   Closed  1.2
                                                                               fields                   valid, or a phase other than IDLE
                                                                                                        and OPEN
``u_input.u_ready_gate``                               ``ossipee_input``       Ready                    Next ready differs                 Closed Open   Closed  1.2
``u_input.u_pixel_gate``                               ``ossipee_input``       Beat pixels              Pixel beat or start of frame       Closed Closed Closed  1.2
                                                                                                        loaded
``u_input.u_held_gate``                                ``ossipee_input``       Held start of frame      Start of frame held                Closed Closed Closed  1.2
``u_config.u_request_gate``                            ``ossipee_config``      Write and load requests  Configuration beat, frame start,   Closed Open   Closed  1.2
                                                                                                        either request
``u_config.u_beat_gate``                               ``ossipee_config``      Configuration beat       Configuration beat transferred     Closed Closed Closed  1.2
``u_config.u_shadow_gate``                             ``ossipee_config``      Shadow                   Write request                      Closed Open   Closed  1.2
``u_config.u_active_gate``                             ``ossipee_config``      Active                   Load request, one edge after the   Closed Closed Closed  1.2
                                                                                                        frame start
``u_line_buffer.g_ram[0..3].u_ram_gate``               ``ossipee_line_buffer`` RAM clock (four)         RAM select                         Closed Closed Closed  1.2
``u_line_buffer.u_capture_gate``                       ``ossipee_line_buffer`` Capture                  Step of an odd beat                Closed Closed Closed  1.2
``u_line_buffer.u_assembly_gate``                      ``ossipee_line_buffer`` Assembly                 Step of an even beat               Closed Closed Closed  1.2
``u_line_buffer.u_tail_gate``                          ``ossipee_line_buffer`` Tail                     Step of the last beat of a line of Closed Closed Closed  1.2
                                                                                                        an odd beat count
``u_line_buffer.u_map_gate``                           ``ossipee_line_buffer`` Row select               Step of beat 0                     Closed Closed Closed  1.2
``u_window.u_pixel_gate``                              ``ossipee_window``      Window pixels            Window load (section 3.2)          Closed Closed Closed  1.2
``u_window.u_control_gate``                            ``ossipee_window``      Flags                    Stall low and any beat or valid    Closed Closed Closed  1.2
``u_direction.u_control_gate``                         ``ossipee_direction``   Valid                    Stall low                          Closed Closed Closed  1.2
``u_direction.u_gradient_gate``                        ``ossipee_direction``   Gradients                Window valid, stall low            Closed Closed Closed  1.2
``u_luma_filter.u_control_gate``                       ``ossipee_luma_filter`` Valid and sideband       Stall low                          Closed Closed Closed  1.2
``u_luma_filter.u_copy_gate``                          ``ossipee_luma_filter`` Pixel copy               Window valid, stall low            Closed Closed Closed  1.2
``u_luma_filter.g_lane[0..1].g_gate[5].u_gate``        ``ossipee_luma_filter`` Pixel operands, and the  Valid beat entering the stage,     Closed Closed Closed  1.2
                                                                               coefficient operands in  stall low
                                                                               release 1.2
``u_luma_filter.g_lane[0..1].g_gate[6..10].u_gate``    ``ossipee_luma_filter`` Products (release 1.2),  Valid beat entering the stage,     Closed Closed Closed  1.2
                                                                               sums, rounding,          stall low
                                                                               saturation, delay
                                                                               (release 1.5), output
``u_chroma.u_control_gate``                            ``ossipee_chroma``      Valid and sideband       Stall low                          Closed Closed Closed  1.2
``u_chroma.g_gate[4].u_gate``                          ``ossipee_chroma``      Quad copy                Window valid on an even line,      Closed Closed Closed  1.2
                                                                                                        stall low
``u_chroma.g_gate[5..10].u_gate``                      ``ossipee_chroma``      Differences and matrix   Valid quad entering the stage,     Closed Closed Closed  1.2
                                                                               operands, products,      stall low
                                                                               sums, saturation,
                                                                               alignment
``u_output.g_stream[0..1].u_entry_gate``               ``ossipee_output``      FIFO entries             Push or pop                        Closed Open   Closed  1.2
``u_config.u_activated_gate``                          ``ossipee_config``      Activation flag          Active load request, or the flag   Closed Closed Closed  1.5
                                                                                                        set and an operand load
``u_luma_filter.g_lane[0..1].u_coefficient_gate``      ``ossipee_luma_filter`` Coefficient operands and Valid beat entering stage 5, stall Closed Closed Closed  1.5
                                                                               the set they hold        low, and the lane's set changed or
                                                                                                        the activation flag set
``u_output.g_stream[0..1].g_entry[1..3].u_gate``       ``ossipee_output``      FIFO entries 1 to 3, one Push into the entry, or a pop that Closed Open   Closed  1.5
                                                                               gate each                changes it
====================================================== ======================= ======================== ================================== ====== ====== ======= =======

21.4 Levers and their budgets
-----------------------------

The levers were taken in the order of the plan, and each was judged at the
tree stage with the ``workload`` activity, on top of the ones before it
(``make lp-levers``, run 024). The base is release 1.2's RTL through the
release's flow with the released tree. The budgets of the plan and the
measured savings are given below. The tree-stage figures use placement
parasitics and read 0.3 mW above the final layout's.

========================================= ============= ======== ======== ======== ======== ========
Step                                      Plan (mW)     Tree     Regs     Logic    Cells    Saving
                                                        (mW)     (mW)     (mW)     (mW)     (mW)
========================================= ============= ======== ======== ======== ======== ========
Release 1.2's RTL, released tree                        7.36     18.95    7.38     33.69
1 Tree for power                          1.5 to 2.0    5.99     18.97    7.32     32.28    1.40
2 Finer gates                             0.5 to 0.8    5.95     17.83    7.31     31.09    1.19
3 Synthesis priced by activity            0.3 to 0.5    5.95     17.82    5.98     29.74    1.35
4 Merged product stage (trial)            up to 1.8     4.49     13.83    4.88     23.19    6.55
========================================= ============= ======== ======== ======== ======== ========

The tree for power has more buffers than the released one (996 against 685
on release 1.2's netlist), but they are small: the released tree builder sized
its trunks and many leaves as ``sg13g2_buf_16`` and ``sg13g2_buf_8`` for skew.
The finer gates take more than their budget, because the coefficient
operands change in 39% of the cycles and their data power stops with their
clock. Synthesis priced by the ports' activity takes its saving from the
combinational logic alone. Levers 1 to 3 give 3.95 mW, which would meet the
goal at the tree stage by 0.4 mW.

The merged product stage removes the 728 product flops of the luma filter,
which change in nearly every cycle (4.19 mW on release 1.2's layout), and 91
leaf buffers with them, and the merged multiply and sum is smaller than the
two stages it replaces. The stage that it saves stands behind the saturation,
where a lane is 10 bits, so the latency with empty output FIFOs stays 11
cycles. The trial was taken only after synthesis showed that the merged stage
meets 8.70 ns (by its estimate, with 0.01 ns to spare), and the layout keeps
+1.08 ns on the filter lanes at the slow corner (finding L5). Sign-off counts
power without delays, so a replay of both final layouts with their delays,
over 3,745 clock edges of the ``workload`` run (``make lp-glitch``), was
compared (finding L8). Glitches added 1.95 mW to release 1.2's logic and 1.09
mW to release 1.5's, so the merge adds none, and with glitches release 1.5
draws 16.77 mW of standard cells against release 1.2's 24.98 mW in that
replay.

The worst slack of each path class at the final layout, at the slow and fast
corners, is given below beside release 1.2's (``make lp-classes``). The gate
enables keep +1.376 ns of setup at the slow corner, above the plan's floor of
0.5 ns.

===================== =========== =========== =========== ===========
Path class            Release 1.2 Release 1.5 Release 1.2 Release 1.5
                      setup slow  setup slow  hold fast   hold fast
                      (ns)        (ns)        (ns)        (ns)
===================== =========== =========== =========== ===========
RAM to window         4.386       4.151       0.156       0.106
Window to direction   1.544       1.130       0.161       0.181
Filter lanes          2.003       1.079       0.098       0.112
RAM read              1.835       1.704       1.883       1.995
RAM inputs            2.857       3.033       0.112       0.057
Gate enables          1.829       1.376       0.266       0.253
Input ports           1.829       1.199       0.113       0.121
Output ports          1.806       1.377       0.115       0.117
===================== =========== =========== =========== ===========

21.5 Floorplan, clock tree, decap and chains
--------------------------------------------

The floorplan is release 1.2's: the outline of 1,823.52 x 1,141.56 um, the
keep-out, the RAM rows, the pins and their order, the power grid, the feed
points and the five spare islands, all placed by the released stage scripts.
Release 1.5's synthesis has 25,090 cells (3,197 registers and 58 clock
gates), against 27,986 (3,896 and 49) for release 1.2's RTL through the same
flow, so placement starts at 50.65% (410,339 um2 of cells and 600,410 um2 of RAMs over the
1,995,456 um2 of core less the keep-out). The placement stage holds it to 55%
at most, and no cell is added to reach a size (finding L1).

The tree is built for power within its limits. Its leaves are
``sg13g2_buf_2``, each for at most eight clock pins under the kit's fanout
limit, its trunks ``sg13g2_buf_4`` and its root ``sg13g2_buf_8``. The cells
of release 1.2's tree and of release 1.5's final layout are given below.

================== ============== ==============
Cell               Release 1.2    Release 1.5
================== ============== ==============
``sg13g2_buf_16``  70
``sg13g2_buf_8``   172            52
``sg13g2_buf_4``   465            85
``sg13g2_buf_2``   66             783
``sg13g2_buf_1``   18
Buffers            791            920
Clock gates        49             58
Clock pins         3,920          3,223
Levels             11             11
Routed clock wire  120,852 um     101,718 um
================== ============== ==============

Release 1.5's cells by level, from ``core_clk``, are given below.

================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Cell               L1    L2    L3    L4    L5    L6    L7    L8    L9    L10   L11   Total
================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
``sg13g2_buf_8``   1           2     2     3     6     3     8     17    9     1     52
``sg13g2_buf_4``         2     3     2     6     1     11    18    39    3           85
``sg13g2_buf_2``         1     1     1     6     13    15    24    98    511   113   783
``sg13g2_slgcp_1``       2           3     1     3     12    23    10    2     2     58
================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The RAM clock taps keep release 1.1's lead of 0.50 +- 0.10 ns. A tap moves a
RAM's gate up its branch onto a net that the tree sized for its own loads,
and on release 1.2's netlist one such net was driven by ``sg13g2_buf_1``, whose
slew then reached 2.4 ns. Each net that takes a tap therefore gets a driver of
at least ``sg13g2_buf_8``. After the tree the port registers lie within
-0.069 to +0.060 ns of the mean arrival at the slow corner, and the
registers' arrivals spread over 0.146 ns.

The decap follows the rule of section 11.1. Clock tree and registers draw
4.33 and 13.73 mW at full load on the trial layout of the merged release
(typical corner), so each cycle of 8.70 ns draws 18.06 mW x 8.70 ns / 1.20 V =
130.9 pC at the edge, and 120 mV of droop needs 1.091 nF. The block carries
1.10 nF. On the release's final layout they draw 4.23 and 13.70 mW, which
need 1.083 nF.

The chains hold 3,219 flops (3,197 and the 22 spares), three chains of 403
and five of 402, so the SoC's chain definition changes.

21.6 Build
----------

Release 1.5 is built from its own design description
(``low_power/design.json``), whose RTL is release 1.2's patched copy with
``low_power/rtl.patch`` on top and whose bench is release 1.2's, read where
release 1.2 keeps it. Its clock is 8.70 ns and its modes use the released
constraints. Its results go to ``build/low_power``. Synthesis prices
switching by the ports' activity in the ``workload`` run of the release's own
RTL, which every correct RTL of the block shares. Every layout stage runs the
released script with the decap total from the environment, except the
placement stage, whose utilization check holds the upper bound of
section 21.5, and the tree stage (``low_power/cts.tcl``). None of the release's files
is hashed by a stage of releases 1.1 to 1.4, and ``make release-up-to-date``
lists any release stage that would run and fails on one.

Sign-off reads ``signoff/ossipee_low_power.toml``, with the release's limits,
the released modes, the 512 x 64 RAM and release 1.2's feed points, a power
table equal to release 1.2's, and a frozen table that holds the ports, pins,
pin order and outline to release 1.2's final layout.

22 Compact release
==================

Release 1.6 is an area-recovery release of release 1.5 at 8.70 ns. It has
release 1.5's function, which is release 1.2's with the chroma order register,
its latency of exactly 11 cycles with both output FIFOs empty, and at most 13
after backpressure, as in release 1.2 (section 3.1), and its ports and pin
order, on a smaller outline that the block's own rule gives its smaller
netlist. It is a new layout on every mask and not a drop-in: the outline, the
pin positions and the abstract change.

22.1 Purpose and limits
-----------------------

A second SoC built around the low-power release has less room in its
floorplan. The block's slot keeps the 1.6:1 shape, the north-east corner for
the process monitor and thermal sensor, and the pin edges, but its area is at
most 92% of release 1.5's. Releases 1.1 to 1.5 stay buildable and signed off,
unchanged.

The limits of release 1.6 equal the block's (section 1) except for the items
below. Clocks, modes, uncertainty, port budgets, IR drop, cell ceiling,
layers, throughput and the power and gating ratios are the block's.

=========================================== ======================== ==========================
Limit                                       Release 1.5              Release 1.6
=========================================== ======================== ==========================
Die area (``die_area_um2``)                 2,081,657 um2            1,915,000 um2 at most
                                                                     (92.0% of release 1.5's)
Aspect ratio (``die_width_um /              1.597                    1.595 to 1.605
die_height_um``)
Standard-cell power at full load            22.686 mW (goal          23.14 mW at most (release
(``power_mw`` less ``macro_power_mw``,      29.82 mW)                1.5's plus 2%)
typical corner, ``workload`` run)
Latency beyond the window's two lines       exactly 11 with empty    exactly 11 with empty
                                            output FIFOs (section    output FIFOs (section
                                            3.1)                     3.1)
=========================================== ======================== ==========================

The power limit keeps area from being bought with power. The power table of
sign-off keeps release 1.5's ``workload`` run, window, mode and corner, and its
feed points are written from release 1.6's final layout, since release 1.5's
lie partly outside the new die (finding C5). Starting utilization is the
block's 54% net of the keep-out, held at 54 +- 0.5%. The keep-out (160 x 160
um at the north-east corner, no cells and no routing below TopMetal1), the pin
edges and the pin order are release 1.5's. The testbench is release 1.2's,
unchanged.

22.2 Area of release 1.5
------------------------

Release 1.5's final layout, grouped by ``make area-budget``, is given below.
Each instance falls in exactly one group. Logic is counted by the unit of the
nearest register, gate, RAM or port that it feeds, since the netlist is flat.
The shares are of the core less the keep-out, 1,995,456 um2.

=============================================== ======== ============ ========
Group                                           Cells    Area (um2)   Share
=============================================== ======== ============ ========
Four RAMs                                       4        600,410      30.09%
Rows cut around the RAMs (halo)                          22,481       1.13%
Scan flops                                      3,197    203,040      10.18%
Clock gates                                     58       1,789        0.09%
Logic of the luma filter                        12,820   122,223      6.13%
Logic of the chroma unit                        2,481    24,115       1.21%
Logic of the window                             1,832    16,843       0.84%
Logic of the configuration                      1,486    12,409       0.62%
Logic of the direction unit                     891      9,281        0.47%
Logic of the output, input and line buffer      1,468    12,730       0.64%
and glue
Clock tree buffers                              920      9,564        0.48%
Repair and port buffers                         3,345    23,689       1.19%
Tie cells added by repair                       892      6,474        0.32%
Spare cells and scan output buffers             248      3,741        0.19%
Decap                                           33,825   415,496      20.82%
Fill                                            48,546   510,721      25.59%
Rows cut at the keep-out, antenna diodes        4        451          0.02%
=============================================== ======== ============ ========

The rows hold 1,372,136 um2. Cells without fill take 861,415 um2 of them,
62.8% with the decap and 32.5% without. At the start of placement the
standard cells take 410,339 um2 (203,035 um2 of scan flops and 205,515 um2 of
logic, of which the luma filter's is 123,091 um2), and the layout later adds
43,489 um2 of tree, repair, tie, spare and scan cells and removes 7,822 um2 of
synthesized buffers and inverters.

The block's outline rule applied to release 1.5's netlist gives a die of
1,769.28 x 1,107.54 um (1,959,548 um2, 94.1% of release 1.5's), so the outline
alone recovers about 6%. The goal of 92% needs the cells at the start of
placement at about 389,000 um2 or less. With full scan the flops shrink only
in number, so the cells to remove are mostly flops and the logic around them
(finding C1).

22.3 Levers and their budgets
-----------------------------

The levers were taken in the plan's order and each was judged at the tree
stage, on top of the ones before it, by its cell area at the start of
placement, the die that the rule gives, the power by group with the
``workload`` activity and the placed timing at the slow corner (``make
compact-levers``, run 029). The outline of each step is derived from its own
netlist. The tree-stage power uses placement parasitics and reads about 0.4
mW above sign-off on release 1.5's netlist (23.11 against 22.686 mW).

================================ ======== ======= ========== ========== ====== ====== ====== ====== ====== =======
Step                             Cells    Flops   Start      Die        Tree   Regs   Logic  Cells  Saving Setup
                                                  (um2)      (um2)      (mW)   (mW)   (mW)   (mW)   (um2)  (ns)
================================ ======== ======= ========== ========== ====== ====== ====== ====== ====== =======
Outline, release 1.5's netlist   25,090   3,197   410,339    1,959,548  4.39   13.78  4.94   23.11         +0.640
Synthesis without buffer trees   25,000   3,197   406,848    1,956,359  4.70   13.95  4.94   23.59  3,491  +0.698
RTL patch                        25,195   2,820   389,154    1,919,490  3.83   10.77  5.59   20.19  17,694 +0.409
Price of power 0.3 in place of 1 24,774   2,820   383,116    1,907,103  3.67   10.72  5.41   19.80  6,038  +0.784
================================ ======== ======= ========== ========== ====== ====== ====== ====== ====== =======

- The outline alone gives 94.1% of release 1.5's area, as the plan found.
- Release 1.5's synthesis builds 736 buffers (7,153 um2) into trees for
  fan-out limits, which the layout keeps, while its repair after placement
  builds the trees it needs. Synthesis without its own trees (the layout
  estimate's ``hand_over`` set to 0) keeps 8 buffers and saves 3,491 um2.
  The repair's trees draw 0.48 mW more at the tree stage. Mapping for area
  (``-goal area``), higher effort and a later aim of the period each left the
  area of release 1.5's netlist within 0.5%, since its logic is mapped at the
  smallest drive strengths already, and a free period made it larger.
- The RTL patch (section 22.4) removes 377 flops and saves 17,694 um2 and
  3.40 mW, most of it in the registers that changed on every beat. Synthesis
  sized the new path from the window to the coefficient operands up, which
  took back 211 cells of logic.
- Synthesis priced power at 1% of power to 1% of area in release 1.5. On the
  patched RTL the price cost 7,325 um2 of synthesized area (348,140 against
  340,815 um2 unpriced), and a price of 0.3 costs 1,254 um2 and draws the
  least power of the three prices tried (19.87 mW, against 20.10 at 1 and
  20.18 at 0, at the tree stage of the first arrangement tried, run 029).
  The release takes 0.3, as a second setting of synthesis for area, judged
  after the RTL patch because the price acts on the patched logic.

Together the levers save 27,223 um2 (6.6%) at the start of placement and
3.31 mW at the tree stage, and the die is 91.6% of release 1.5's. A replay of
both final layouts with delays over the ``workload`` run (``make
compact-glitch``) gives 1.09 mW of glitches in the logic of each, so the set
selection without a register adds none.

22.4 Pipeline of release 1.6
----------------------------

Release 1.6's RTL is release 1.5's with one patch (``compact/rtl.patch``),
which removes 377 flops. The stages of a luma beat of section 3.1 become those
below, with the same 11 edges from ``a`` to ``b``.

====== ============================================= =============================================
Edge   Release 1.5                                   Release 1.6
====== ============================================= =============================================
a+2    Window holds pair ``j``                       Window holds pair ``j``
a+3    Gradients, pixel copy, quad copy for chroma   Set selection from the window; pixel and
                                                     coefficient operands; quad copy for chroma
a+4    Set selection; pixel and coefficient          Sums of three taps of products
       operands
a+5    Sums of three taps of products                Total, rounded half up
a+6    Total, rounded half up                        Saturation to 10 bits
a+7    Saturation to 10 bits                         Delay
a+8    Delay                                         Delay
a+9    Datapath output register                      Datapath output register
====== ============================================= =============================================

- The direction unit forms its gradients and set selection from the window's
  output registers in the same cycle, so its 52 gradient flops and its valid
  bit are removed. The path from the window through the gradients, the
  threshold compare and the 3:1 coefficient selection to the coefficient
  operands is the new long path of the block.
- The two lanes load their pixel operands straight from the window. A lane-1
  tap that reads the same window pixel as a lane-0 tap uses that tap's
  register, so 18 registers of 12 bits (216 flops) replace the 216 flops of
  the pixel copy and the 312 of the two lanes' operands.
- The coefficient operands and the set they hold load one stage earlier, by
  release 1.5's rule (section 21.3), and a second 10-bit delay per lane keeps
  the latency.
- The chroma products read the active matrix without operand registers (32
  flops).

The active registers load one edge after a start of frame, and a start of
frame is taken only from IDLE, from a short frame whose window has given no
beat, or from a held start once the pipeline is empty (section 4.3). No beat
is therefore between the window and the output FIFOs when the threshold, the
coefficients or the matrix change, and an operand taken one stage earlier, or
a matrix read without an operand register, gives the same results at the
ports. The lockstep bench holds release 1.6 to release 1.2 at every port and
FIFO entry at every edge, and the coefficient operands beat by beat
(Ossipee-DMS Verification, section 15).

22.5 Clock gates
----------------

Release 1.6 keeps 47 of the 49 gates of release 1.2 and the 9 gates of
release 1.5, so that 56 gates stand in its netlist. The direction unit has no
registers left. Its gradients and set selection are formed from the window's
output registers, which hold through a stall, so its two gates
(``u_direction.u_control_gate`` and ``u_direction.u_gradient_gate``) are
removed, and the luma region gate opens on window valid and luma busy alone.

The luma filter's pixel copy stage is removed. The 18 pixel operands that the
two lanes share load straight from the window at stage 4 on
``u_luma_filter.u_copy_gate``, which keeps its name and its enable. The
coefficient operands and the set they hold also load at stage 4, by release
1.5's rule, so each lane's sums of products load at stage 5 (``g_gate[5]``),
the rounding at stage 6 and the saturation at stage 7. Two delay stages at
stages 8 and 9 keep the latency with empty output FIFOs at 11 cycles. The
chroma products of stage 6 read the active matrix without an operand
register, so the chroma gate of stage 5 clocks the colour differences alone.

No gate is added, so every row names release 1.2 or 1.5, and the cycle kinds
and rules of section 21.3 apply unchanged.

The gate table of release 1.6 is given below.

====================================================== ======================= ======================== ================================== ====== ====== ======= =======
Gate                                                   Unit                    Bank                     Enable                             Idle   Stall  Drained Release
====================================================== ======================= ======================== ================================== ====== ====== ======= =======
``u_line_buffer_gate``                                 ``ossipee``             Line buffer region       Beat register valid                Closed Open   Closed  1.2
``u_window_gate``                                      ``ossipee``             Window region            Beat register valid, window busy   Closed Open   Closed  1.2
``u_luma_gate``                                        ``ossipee``             Luma region              Window valid, luma busy            Closed Open   Closed  1.2
``u_chroma_gate``                                      ``ossipee``             Chroma region            Window valid, chroma busy          Closed Open   Closed  1.2
``u_output_gate``                                      ``ossipee``             Output region            Luma valid, chroma valid, either   Closed Open   Closed  1.2
                                                                                                        port valid bit
``u_input.u_control_gate``                             ``ossipee_input``       Framing state, beat      Beat transferred, beat register    Closed Open   Closed  1.2
                                                                               fields                   valid, or a phase other than IDLE
                                                                                                        and OPEN
``u_input.u_ready_gate``                               ``ossipee_input``       Ready                    Next ready differs                 Closed Open   Closed  1.2
``u_input.u_pixel_gate``                               ``ossipee_input``       Beat pixels              Pixel beat or start of frame       Closed Closed Closed  1.2
                                                                                                        loaded
``u_input.u_held_gate``                                ``ossipee_input``       Held start of frame      Start of frame held                Closed Closed Closed  1.2
``u_config.u_request_gate``                            ``ossipee_config``      Write and load requests  Configuration beat, frame start,   Closed Open   Closed  1.2
                                                                                                        either request
``u_config.u_beat_gate``                               ``ossipee_config``      Configuration beat       Configuration beat transferred     Closed Closed Closed  1.2
``u_config.u_shadow_gate``                             ``ossipee_config``      Shadow                   Write request                      Closed Open   Closed  1.2
``u_config.u_active_gate``                             ``ossipee_config``      Active                   Load request, one edge after the   Closed Closed Closed  1.2
                                                                                                        frame start
``u_line_buffer.g_ram[0..3].u_ram_gate``               ``ossipee_line_buffer`` RAM clock (four)         RAM select                         Closed Closed Closed  1.2
``u_line_buffer.u_capture_gate``                       ``ossipee_line_buffer`` Capture                  Step of an odd beat                Closed Closed Closed  1.2
``u_line_buffer.u_assembly_gate``                      ``ossipee_line_buffer`` Assembly                 Step of an even beat               Closed Closed Closed  1.2
``u_line_buffer.u_tail_gate``                          ``ossipee_line_buffer`` Tail                     Step of the last beat of a line of Closed Closed Closed  1.2
                                                                                                        an odd beat count
``u_line_buffer.u_map_gate``                           ``ossipee_line_buffer`` Row select               Step of beat 0                     Closed Closed Closed  1.2
``u_window.u_pixel_gate``                              ``ossipee_window``      Window pixels            Window load (section 3.2)          Closed Closed Closed  1.2
``u_window.u_control_gate``                            ``ossipee_window``      Flags                    Stall low and any beat or valid    Closed Closed Closed  1.2
``u_luma_filter.u_control_gate``                       ``ossipee_luma_filter`` Valid and sideband       Stall low                          Closed Closed Closed  1.2
``u_luma_filter.u_copy_gate``                          ``ossipee_luma_filter`` 18 pixel operands shared Window valid, stall low            Closed Closed Closed  1.2
                                                                               by both lanes
``u_luma_filter.g_lane[0..1].g_gate[5..10].u_gate``    ``ossipee_luma_filter`` Sums of products,        Valid beat entering the stage,     Closed Closed Closed  1.2
                                                                               rounding, saturation,    stall low
                                                                               two delays, output
``u_chroma.u_control_gate``                            ``ossipee_chroma``      Valid and sideband       Stall low                          Closed Closed Closed  1.2
``u_chroma.g_gate[4].u_gate``                          ``ossipee_chroma``      Quad copy                Window valid on an even line,      Closed Closed Closed  1.2
                                                                                                        stall low
``u_chroma.g_gate[5..10].u_gate``                      ``ossipee_chroma``      Differences, products,   Valid quad entering the stage,     Closed Closed Closed  1.2
                                                                               sums, saturation,        stall low
                                                                               alignment
``u_output.g_stream[0..1].u_entry_gate``               ``ossipee_output``      FIFO entries             Push or pop                        Closed Open   Closed  1.2
``u_config.u_activated_gate``                          ``ossipee_config``      Activation flag          Active load request, or the flag   Closed Closed Closed  1.5
                                                                                                        set and an operand load
``u_luma_filter.g_lane[0..1].u_coefficient_gate``      ``ossipee_luma_filter`` Coefficient operands and Valid beat entering stage 4, stall Closed Closed Closed  1.5
                                                                               the set they hold        low, and the lane's set changed or
                                                                                                        the activation flag set
``u_output.g_stream[0..1].g_entry[1..3].u_gate``       ``ossipee_output``      FIFO entries 1 to 3, one Push into the entry, or a pop that Closed Open   Closed  1.5
                                                                               gate each                changes it
====================================================== ======================= ======================== ================================== ====== ====== ======= =======

22.6 Outline, floorplan, clock tree, decap and chains
-----------------------------------------------------

The outline follows the rule of section 12.1 from release 1.6's own synthesis
(``make compact-floorplan``), and is frozen for the release at 3,595 sites by
283 rows.

======================================== ============
Item                                     Release 1.6
======================================== ============
Standard cells as synthesized            342,183 um2
Scan twins of the 2,820 flops            40,933 um2
Standard cells at the start of placement 383,116 um2
Four RAMs                                600,410 um2
Core less the keep-out at 54%            1,821,344 um2
Keep-out inside the core                 22,287 um2
Die before rounding                      1,745.7 x 1,091.1 um
Core (3,595 sites x 283 rows)            1,725.60 x 1,069.74 um
Die                                      1,745.76 x 1,092.42 um
Die area                                 1,907,103 um2 (91.6% of release 1.5's)
Aspect ratio                             1.598
Utilization at the start of placement    53.93%
======================================== ============

The floorplan follows the data flow. Raw pixels enter on the west edge, the
line buffer writes and reads the four RAMs, the window sits where the RAMs'
read data meet, and the filter lanes, the chroma unit and the output FIFOs
follow it eastward to the east edge. The RAMs stand as in section 12.2, in a
south row flush with the core's south edge and a north row, each with its
pins towards the channel between the rows and the west RAM mirrored so that
the used bits 0 to 47 of a row meet in its middle. A row of two RAMs is 1,579.04
um wide, and beside the keep-out and its 20 um of clearance only 1,555.68 um
of the core's width remain, so the north-east RAM cannot stand in the north
row. Three arrangements were placed and globally routed (run 029).

- With the north-east RAM dropped below the keep-out, one gap east of the
  north-west RAM, routes overflowed at the RAM's south-west corner, where the
  read data of both north RAMs, their capture flops and the window meet.
- With the whole north row lowered below the keep-out, the channel shrank to
  508 um over the full width, and the output nets between the north-east RAM
  and the keep-out overflowed by up to 13 tracks.
- With the north-east RAM below the keep-out and at the core's east edge
  (``north_east_lowered_at_east_edge``), a gap of 156.64 um opens between the
  two north RAMs, through which the logic under the north-west RAM reaches
  east. This arrangement is the release's. Placement aims its routes at 90%
  of the tracks (``-routability_target_rc_metric 0.90``) in place of the
  released 100%, since single tracks of overflow were otherwise left at
  scattered edges of the denser channel, and global routing then leaves no
  overflow.

The RAMs stand at the places and orientations below.

=============== ============ ===================== =====================================
RAM             Orientation  Lower-left (um)       Rule
=============== ============ ===================== =====================================
``g_ram[0]``    MY (FN)      10.08, 889.74         Flush with the core's north and west
                                                   edges
``g_ram[1]``    R0 (N)       951.20, 721.08        At the core's east edge, 20 um below
                                                   the keep-out
``g_ram[2]``    R180 (S)     10.08, 11.34          Flush with the core's south and west
                                                   edges
``g_ram[3]``    MX (FS)      804.64, 11.34         One gap east of ``g_ram[2]``
=============== ============ ===================== =====================================

Both streams keep release 1.5's edges and order on a span between the south
RAM row and the lowered north-east RAM (207.68 to 716.08 um), so the west pins
stand about 17.5 um apart and the east pins 10.6 um. Clock, reset and scan
keep the south edge east of the south-east RAM. The power grid is release
1.5's, TopMetal1 straps of 2.20 um at a pitch of 75.60 um over Metal1 rails,
and the SoC's TopMetal2 straps feed it at 82 crossings on the new outline,
which ``scripts/feed_points.py`` writes from the final DEF into sign-off's
power table. The five spare islands stand at the centroids of their units'
flops, as in release 1.1.

The tree is release 1.5's, built for power: ``sg13g2_buf_2`` leaves for at
most eight clock pins, ``sg13g2_buf_4`` trunks and an ``sg13g2_buf_8`` root.
Its cells are given below beside release 1.5's (``make compact-tree``).

================== ============== ==============
Cell               Release 1.5    Release 1.6
================== ============== ==============
``sg13g2_buf_8``   52             50
``sg13g2_buf_4``   85             63
``sg13g2_buf_2``   783            622
Buffers            920            735
Clock gates        58             56
Clock pins         3,223          2,846
Levels             11             12
Routed clock wire  101,718 um     88,548 um
================== ============== ==============

After the tree the port registers lie within -0.031 to +0.142 ns of the mean
arrival at the slow corner, and the RAM clock leads are 0.459 to 0.599 ns.

The decap follows the rule of section 11.1 from the release's own power. Clock
tree and registers draw 3.67 and 10.72 mW at full load at the tree stage
(typical corner), so each cycle of 8.70 ns draws 14.39 mW x 8.70 ns / 1.20 V =
104.3 pC at the edge, and 120 mV of droop needs 0.869 nF. The block carries
0.87 nF, 24,317 ``sg13g2_decap_8`` and 2,812 ``sg13g2_decap_4``, placed in the
free rows.

The chains hold 2,842 flops (2,820 and the 22 spares), two chains of 356 and
six of 355, so the SoC's chain definition changes.

22.7 Build
----------

Release 1.6 is built from its own design description
(``compact/design.json``), whose RTL is release 1.5's patched copy with
``compact/rtl.patch`` on top and whose bench is release 1.2's, read where
release 1.2 keeps it. Its clock is 8.70 ns and its modes use the released
constraints. Its results go to ``build/compact``. Synthesis is release 1.5's,
priced by the ports' activity in the ``workload`` run of the release's own
RTL, with two settings of its own (section 22.3). The floorplan stage is the
release's own (``compact/floorplan.tcl``), which finds the RAMs by their master
and line-buffer slot and the ports by name. The placement stage is the
released script with the routing aim of section 22.6, written into the build
folder, and the tree stage is release 1.5's (``low_power/cts.tcl``). The
other stages run the released scripts with the outline, the RAM arrangement
and the decap total from the environment. None of the release's files is
hashed by a stage of releases 1.1 to 1.5, and ``make release-up-to-date``
lists any release stage that would run and fails on one.

Sign-off reads ``signoff/ossipee_compact.toml``, with the release's limits,
the released modes, the 512 x 64 RAM, release 1.5's power run with the feed
points of the release's grid, and a frozen table that holds the ports and
their order along each edge to release 1.5's final layout.
