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
hold the raw lines.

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

The units and their planned size at nine taps are listed below. Each unit is
one module in a file of the same name.

=============================== ================================================ ==========
Module                          Function                                         Est. cells
=============================== ================================================ ==========
``ossipee_input``               Skid register, beat decode, padding, packet          800
                                parser
``ossipee_config``              Shadow and active registers, load at start of      1,600
                                frame
``ossipee_line_buffer``         Slot schedule, addresses, line rotation, flush,    2,000
                                read capture
``ossipee_line_ram`` (x4)       Wrapper of ``RM_IHPSG13_1P_512x64_c2_bm_bist``     macro
``ossipee_window``              5 rows x 6 columns x 12 bits, row select,          2,500
                                border reflection
``ossipee_direction``           Horizontal and vertical gradients per lane, set    2,500
                                selection
``ossipee_luma_filter``         TAPS taps on two lanes, coefficient select,       15,500
                                operand registers, rounding
``ossipee_chroma``              Colour differences over the quad, 2x2 matrix,      3,500
                                operand registers, rounding
``ossipee_output``              Two output FIFOs, formatter, registered stall      1,200
``ossipee_clock_gate``          Integrated clock gate wrapper                        150
``ossipee``                     Reset register, glue                                 700
=============================== ================================================ ==========

The units come to about 30,500 cells before buffering, with about 3,350 flops.
The luma filter sets the size. One tap costs about 1,300 cells (two
multipliers, their selection and a share of the sum), so seven taps give about
28,000 cells and thirteen about 36,000. TAPS is set after trial synthesis to
the value that lands nearest 32,000 cells, and the run table records the count
for each value tried. Throughput and latency do not depend on TAPS. The line
buffer's figure does not include the write queue of section 4.2 (two words
with their addresses, about 120 flops).

3 Pipeline
==========

3.1 Stages and latency
----------------------

Latency counts from the input beat that carries pixels (r+2, c) and
(r+2, c+1) to the luma beat that carries (r, c) and (r, c+1), with no stall.
The window also needs the next beat (c+2, c+3), and the cycle that accepts it
is part of the count, as the reference edge of Ossipee-DMS Interface, section
3.1 defines. The stages are given in the table below.

====== ===================================================================
Cycle  Stage
====== ===================================================================
0      Beat (r+2, c) accepted at ``s_raw``
1      Input register, beat (r+2, c+2) accepted
2      Column c enters the window, stored rows from the RAM capture
       registers
3      Window complete for the pair
4      Gradients, column reflection at line ends, pixel copy for the taps
5      Set selection, selected coefficients and pixels into the operand
       registers
6, 7   Multiply, two stages
8, 9   Sum, two stages
10     Round half up, saturate
11     Output FIFO register drives ``m_luma``
====== ===================================================================

The design uses 11 of the 14 cycles that the bound allows, which leaves three
cycles for stages that timing closure may add.

The window also steps once on its own in the cycle after every TLAST, from the
input or from the flush, when no beat is accepted in that cycle. Without this
step the last pair of a line (columns W-2 and W-1) would wait for the first
beat of the next line, and the last pair of a frame would never leave. The
latency of the last pair counts from its TLAST beat. With lines back to back
the first beat of the next line serves as the step, so throughput stays at two
pixels a cycle.

The chroma path runs beside the luma path on the same window, and its beat
leaves in the same cycle as the luma beat. Chroma is formed on even lines only,
one quad per cycle, so the chroma multipliers are idle on odd lines.

3.2 Frame handling
------------------

The input unit counts pixel beats against W/2 and lines against H, with the
active register values. It pads a short line and drops extra beats as
Ossipee-DMS Interface, section 2.2 describes. A padding beat is a copy of the
last pixel beat, inserted by the input unit while it holds ``s_raw_tready``
low, so the units behind it always see lines of W/2 beats.

Borders use reflection without repeating the edge pixel (row -1 is row 1, row
-2 is row 2, and likewise at the right and bottom edges), which keeps the
Bayer phase of the reflected pixels. The window reflects columns at the line
ends. The line buffer reflects rows by its row select, so a reflected row is a
second use of a stored row and costs no extra read.

Output line r is produced while input line r+2 arrives. After the last line of
a frame the line buffer produces lines n-2 and n-1 from the RAMs alone, at one
beat a cycle, while the input unit holds ``s_raw_tready`` low (the flush). A
frame ends after line H-1, or at a start of frame that arrives after n lines
with n below H (Ossipee-DMS Interface, section 2.3). A short frame of three or
more lines is flushed like any other. With three lines, output line 0 leaves
while line 2 arrives, before the frame is known to be short, and the flush of
lines 1 and 2 needs only rows 0 to 2, which the buffer holds. A frame of one or
two lines produces no output, because none of it can have left, and its stored
lines are dropped.

A start of frame is held at the input until the flush has ended and both
output FIFOs are empty (the drain). The active registers then load from the
shadows, and the beat is accepted in a later cycle. Lines beyond H are
accepted and dropped. The input runs without a stall when frames are at least
two line times plus the drain apart. Closer frames are held off and lose no
beat. Note that 1,920-pixel frames sent back to back spend about 1,930 cycles
in the flush and drain, which brings the long-run rate to 1.996 pixels a
cycle, so throughput is measured inside a frame.

No output uses a RAM word that the current frame has not written, so the RAMs
need no clearing after reset or between frames.

3.3 Events in one cycle
-----------------------

The internal events that can fall in one cycle, and their outcome, are listed
below. The cases seen at the ports are settled in Ossipee-DMS Interface,
sections 2, 3 and 6.

=============================================== ==================================================
Events                                          Outcome
=============================================== ==================================================
Accepted beat and the window's own step         The beat serves as the step, and no extra step is
                                                taken
Stall and the window's own step                 The step waits until the stall falls
Stall and a padding or flush beat               The beat waits until the stall falls
Queued write and a read of the same RAM         The read goes first, and the write waits for a
                                                cycle with no read of that RAM
Queued word and a read of that word             Cannot occur, because a queued word is written
                                                before its first read (section 4.2)
Flush and a start of frame at the input         The start of frame waits for the flush and the
                                                drain
Configuration beat and the active load          The load takes the shadows as they stand before
                                                the start-of-frame beat
Reset and any other event                       Reset wins, and the other event is dropped
=============================================== ==================================================

4 Line buffer
=============

4.1 Line RAMs
-------------

Each ``ossipee_line_ram`` holds one raw line, four pixels per word in bits
[47:0], so a 2,048-pixel line fills 512 words. Bits [63:48] are written as 0
with their mask bits low. ``A_DLY`` is tied to 1 and the BIST inputs are tied
off. The wrapper drives the read enable as the inverse of the write enable, so
the RAM output keeps the last word read through writes and idle cycles.

The window needs five rows. Four come from the stored lines, and the fifth is
the incoming line, which is written into the RAM of the oldest line while that
line is read for the last time. The RAMs rotate by one at each line.

Read data is captured in registers placed at the RAM pins, with no logic in
front of them (section 12.3). The RAM enables and the capture registers follow
the stall like the other stages. Because the RAM output holds while the RAM
is idle, a read issued just before a stall is captured once, after it.

4.2 Slot schedule
-----------------

The slot schedule decides in which cycle each RAM is read or written. It must
keep the following rules:

- Each RAM has one port and makes at most one access per cycle. No RAM is read
  and written in the same cycle.
- Each word of the oldest line is read for the window before the incoming
  line's word overwrites it.
- A word of the incoming line is written before it is read back as a stored
  row, in the next line or in the flush.
- The schedule serves all even widths from 16 to 2,048 pixels, the widths of
  4k+2 pixels included, with any number of idle cycles between and within
  lines, zero included. It does not lower ``s_raw_tready`` (Ossipee-DMS
  Interface, section 3.1).

A fixed pattern of one read slot per RAM and one write slot for the written RAM
in each pair of beats serves widths of 4k pixels, where a line of 2k beats
fills k words and the written RAM makes 2k accesses in 2k cycles. A width of
4k+2 gives 2k+1 beats and k+1 words, the last one half full. The written RAM
then needs 2k+2 accesses in 2k+1 cycles, and the slots change phase from one
line to the next. At a width of 18 with lines back to back, for example, word 4
is read in cycle 7 and word 3 is due to be written in cycle 8, the cycle in
which the next line reads its word 0 from the same RAM.

Assembled words therefore wait in a write queue, and each is written in a
cycle with no read of that RAM. In the next line that RAM is read only in
alternate cycles, so by this count the queue carries at most two words across a
line end. The schedule is tested at widths 18, 22 and 30 with 0, 1 and 2 idle
cycles between lines, and at 16, 2,046 and 2,048.

5 Backpressure
==============

Each output stream has a small FIFO in ``ossipee_output`` whose fill level is
registered. The stall is a register set from those levels, never from
``m_luma_tready`` or ``m_chroma_tready`` directly, and it is buffered to all
bank gate enables for the next cycle. The stall threshold leaves room in each
FIFO for the beats still in flight while the level and the stall are
registered. The block then sustains a beat per cycle with both sinks
ready, and loses no beat when either sink stops. The two streams leave their
FIFOs independently.

``s_raw_tready`` comes from a register as well. A beat can therefore be
accepted in the cycle in which the pipeline stalls, and the skid register of
the input unit holds it.

6 Clocking
==========

``core_clk`` is the only clock, at 8.70 ns in ``func`` and 40 ns in
``shift``. The receiver bridge and the frame writer cross into it on their
side, so the block has no clock-domain crossing and no synchronizer.
``core_rst_n`` is synchronous to ``core_clk``.

The clock enters at the south edge. The tree is built with a fanout of 8 at
most, the kit's limit, which holds on clock nets too. Region gates sit next to
the root and bank gates inside the regions (section 8). The RAM clocks are
gated as well, and each is tapped from the tree about 0.5 ns ahead of its
capture registers (section 12.3). Registers on port paths at the west and east
edges must receive the clock within 500 ps of the mean arrival, from which the
port budgets count.

7 Reset
=======

The port view of reset, its minimum length and the first access after it are
given in Ossipee-DMS Interface, section 6. Inside the block, ``core_rst_n`` is
registered once near the south edge by the reset register, which has an
ungated clock and no reset. Its output is buffered, with no further
register, to three places:

- the synchronous reset of all control registers (stream state, frame and
  line counters, valid bits, state machines, write queue, FIFO pointers, the
  stall and the configuration registers)
- an OR into the enable of each clock gate on both levels, so that a gated
  control register sees the edge that resets it while its region is closed
- the masks that hold ``s_raw_tready``, ``m_luma_tvalid`` and
  ``m_chroma_tvalid`` low at the pins

Datapath registers (window, operands, products, sums, FIFO data and RAM
capture) have no reset. The kit's flops all have a reset pin, so each of them
takes a tie cell, which the area estimate counts.

The minimum length follows from this structure. A reset sampled at edge k sets
the reset register just after k, and its output reaches the reset inputs and
gate enables within the cycle. The two gate levels are in series on the clock,
not on the enable. A bank gate whose region gate holds its clock low stays
transparent, so both levels open together at edge k+1. All control registers
take their reset values at that edge. No control state is rebuilt through a
pipeline, because the valid bits are reset directly, and no datapath register
holds state that outlives its valid bit. One cycle of reset is therefore
enough, and a longer reset has the same effect.

8 Clock gating
==============

Clock gates are ``sg13g2_slgcp_1`` cells behind ``ossipee_clock_gate``. Their
test enable is ``scan_en``, so all gated branches clock in ``shift``. The two
levels are listed below.

====== ================================================= =================================
Level  Place                                             Closed while
====== ================================================= =================================
Region Next to the clock root, one each for the line     No valid data is in flight in the
       buffer, window, luma, chroma and output regions   region
Bank   Inside each region, one per register bank         The bank's stage has no valid
                                                         beat, or the stall is set
====== ================================================= =================================

The input and configuration registers sit behind bank gates only. Each enable
is ORed with the registered reset. Only the reset register, the stall and the
FIFO pointers are left ungated, a few dozen flops, so about 99% of the flops
are gated by the estimate, against the target of section 1. The RAM clocks are
gated too, and the RAM enables are low in cycles without a slot.

9 Scan
======

The block has full scan in 8 chains of about 420 flops each (3,350 flops by
the estimate), balanced to within one flop. Flops are replaced by scan flops
after the floorplan and before the power grid. The chains are stitched by
location after global placement, chain i from ``scan_in[i]`` to
``scan_out[i]``. The scan ports stand in the RTL with ``scan_out`` tied low
until stitching. The chain definition, which lists each chain's flops in
order, is written with the scan-inserted netlist.

The RAMs are not on the chains, but their capture registers are. All chains
run on ``core_clk``, so they need no lockup latches. The gated branches differ
by 270 to 330 ps in ``shift``, and hold repair covers the links between them
(section 12.1).

10 Power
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

The sign-off power check measures each run on the final netlist with extracted
parasitics, at 8.70 ns. A project script subtracts the macro power and reports
both ratios.

11 Floorplan
============

11.1 Outline
------------

Utilization is the standard-cell area at the start of placement (scan flops
swapped in, no tree or repair buffers) plus the four RAMs, over the core area
less the keep-out. It starts at 54%, with a die aspect of 1.6:1 (width to
height) and a core margin of 10 um. The estimate of the area is given below.

========================================= ==============
Item                                      Area (um2)
========================================= ==============
3,350 scan flops at 63.5 um2                   212,700
28,000 other cells at 9.5 um2                  266,000
Reset tie cells of the datapath flops           13,300
Standard cells                                 492,000
Four RAMs of 784.48 x 191.34 um                600,400
Cells and RAMs                               1,092,400
========================================= ==============

At 54% the core less the keep-out is 1,092,400 / 0.54 = 2,023,000 um2. The
keep-out takes 150 x 150 um of the core (its 160 um less the margin), so the
core is 2,045,500 um2. With a die width of 1.6 H, (1.6 H - 20)(H - 20) =
2,045,500 gives a die of about 1,835 x 1,147 um and a core of 1,815 x 1,127
um. This outline is the estimate. Trial synthesis gives the real cell area,
and the outline is fixed from it at RTL freeze.

A RAM row needs 2 x 784.48 = 1,569 um. With the core margin on the west and
20 um of clearance to the keep-out on the east, the die must be at least
10 + 1,569 + 20 + 160 = 1,759 um wide, which the estimated die exceeds by about
75 um. If trial synthesis gives a narrower die, the north-east RAM moves below
the keep-out and the channel narrows at its east end. Between the RAM rows the
channel is 1,127 - 2 x 191.34 = 744 um high at the estimated outline.

11.2 RAM rows
-------------

The RAMs form two rows that face a central horizontal channel, which runs from
the west pins to the east pins. Their places are given below.

============= ================= =========== ==========
RAM           Place             Orientation Pins face
============= ================= =========== ==========
``line_ram0`` North row, west   FN          South
``line_ram1`` North row, east   N           South
``line_ram2`` South row, west   S           North
``line_ram3`` South row, east   FS          North
============= ================= =========== ==========

The north row sits flush with the core's north and west edges, and the south
row mirrors it. The RAM's signal pins all lie on one long edge, on Metal2. In
orientation N the used data bits [47:0] take the west 600 um of that edge and
the control pins lie near its middle. The west RAM of each row is flipped in x,
so the used data pins of both RAMs lie toward the middle of the row, where the
window array sits. The units fill the channel in the order of the data flow, as
sketched below.

::

    +-------------------------------+-------------------------------+--------+
    | line_ram0 (FN)                | line_ram1 (N)                 | keep-  |
    | pins face south               | pins face south               | out    |
    +---------+---------------------+--------+----------------------+--------+
    | input,  | line buffer         | window | direction, luma,     | output |
    | config  | write and read regs | array  | chroma lanes         | FIFOs  |
    +---------+---------------------+--------+----------------------+--------+
    | line_ram2 (S)                 | line_ram3 (FS)                | clock, |
    | pins face north               | pins face north               | scan   |
    +-------------------------------+-------------------------------+--------+

11.3 Keep-out
-------------

A keep-out of 160 x 160 um at the north-east corner of the die holds the SoC's
process monitor and thermal sensor. It carries a placement blockage and
routing blockages on Metal1 to Metal5, and the north-east RAM keeps 20 um clear
of it. The block's TopMetal1 straps may cross it, and nothing of the block
below TopMetal1 lies inside it.

Placement and routing blockages do not stop the fill step, so layout fill
excludes the keep-out on every layer below TopMetal1. The LEF leaves the
keep-out free of obstruction below TopMetal1, so that the SoC can use it. A
project check reads the final GDS and fails on any shape below TopMetal1 inside
the keep-out.

11.4 Pins
---------

The 96 pins are placed as listed below.

================================== ====== ===== ==========================================
Ports                              Edge   Pins  Place
================================== ====== ===== ==========================================
``s_raw_*``                        West   29    Spread over the channel's height
``m_luma_*``, ``m_chroma_*``       East   48    Spread over the channel's height, below
                                                the keep-out
``core_clk``, ``core_rst_n``,      South  19    Free span east of ``line_ram3``, about
``scan_*``                                      250 um at the estimated outline
================================== ====== ===== ==========================================

11.5 Power grid
---------------

Signals route on Metal1 to Metal5. The grid has Metal1 rails along the rows,
Metal5 straps over the RAMs that cross their Metal4 supply pins, and TopMetal1
straps over the whole block. The TopMetal1 straps are the block's supply pins,
and they cross the keep-out. The RAM pins ``VDD!`` and ``VDDARRAY!`` join
VDD, and ``VSS!`` joins VSS. Nothing is drawn on TopMetal2, which belongs to
the SoC.

Static IR drop must stay within 3% on each rail. It is judged with feed points
where the SoC's TopMetal2 straps would cross the TopMetal1 straps, assumed as
one VDD and VSS pair every 150 um (Ossipee-DMS Integration Notes, section 5).
TopMetal2 runs horizontally in this kit and TopMetal1 vertically, so each
TopMetal1 strap meets each SoC strap. The strap width and pitch are set in the
grid script and keep the estimated drop well within the limit. The sign-off IR
check measures it.

12 Timing budgets
=================

12.1 Modes
----------

Each mode has its own SDC. The ``func`` SDC runs ``core_clk`` at 8.70 ns and
holds ``scan_en`` at 0 by case analysis. The ``shift`` SDC runs it at 40 ns and
holds ``scan_en`` at 1. Both apply the uncertainties and derates of section 1.
The flow repairs with a separate SDC at 8.70 ns that leaves ``scan_en`` free,
so that the stitched scan links get hold repair as well. Each exception carries
a written reason.

12.2 Ports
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
wire, a buffer and the register. The driver and load are the limits'
(``sg13g2_buf_4`` and 20 fF).

12.3 Internal paths
-------------------

The budgets of the internal paths that bind are listed below.

=============================== ================================================================
Path                            Budget
=============================== ================================================================
RAM read                        About 1.2 ns after the RAM's 6.6 ns, about 1.7 ns with the early
                                RAM clock, capture register at the pins
RAM inputs                      Hold of up to 1.05 ns at the slow corner, repaired by delay
                                cells at the RAM pins
Stall to gate enables           One full cycle from the stall register, over 5 ns of slack by the
                                estimate
Reset register to enables       One full cycle, as for the stall
Window to multiplier operands   One cycle, with the set selection registered first (cycle 5)
Placed timing                   Worst slack at the slow corner, with scan flops, clock gates, OCV
                                and uncertainty, no worse than -0.44 ns (5% of the period)
                                before routing
=============================== ================================================================

The RAM's clock-to-output is 6.4 to 6.6 ns at the slow corner. From 8.70 ns,
the setup uncertainty of 0.26 ns and 6.6 ns derated by 5% (6.93 ns) leave
1.51 ns, and the capture scan flop's setup of about 0.3 ns leaves about 1.2 ns.
Read data is therefore captured at the RAM pins with no logic in front, and
each RAM clock is tapped about 0.5 ns ahead of its capture registers. The early
clock takes 0.5 ns from the setup of the RAM input paths and gives it to their
hold.

A region gate sits near the root, so its clock pin rises earlier than the
registers that drive its enable by most of the insertion delay. The stall and
reset paths to the gate enables must meet the period less that difference.

13 Flow
=======

The flow stages are listed below. Each saves a database and restarts from the
last one whose inputs changed.

====================== =========================================================
Stage                  Work
====================== =========================================================
Synthesis              Maps to the slow Liberty with the RAMs as macros, keeps
                       every register
Floorplan              Outline, RAMs, keep-out, pins, scan flop swap
Power grid             Metal1 rails, Metal5 straps over the RAMs, TopMetal1
                       straps and pins
Global placement       Cells placed around the RAM rows
Scan stitching         Eight chains by location, chain definition
Detailed placement     Legal placement
Clock tree             Tree with early RAM taps, then timing repair
Global routing         Routing on Metal1 to Metal5
Detailed routing       Final wires and vias
ECO                    Scripted changes on the routed database
Final                  Fill outside the keep-out, GDS, hand-off views
====================== =========================================================

Repair uses the slow and fast corners together, with the flow SDC of section
12.1. ``make`` also builds the hand-off views (GDS, LEF, Liberty for each
corner, netlist, SPEF and SDC), which Ossipee-DMS Integration Notes, section 2
describes.

14 Verification and sign-off
============================

14.1 Testbench
--------------

A bit-exact reference model of Ossipee-DMS Interface, section 5 comes before
the RTL. The self-checking top-level testbench is written from the interface
by another author than the RTL's, checks each output beat against the model,
and checks the latency bound on each luma beat that it covers. It has at most
twelve runs, which together take at most 40 seconds in the sign-off
simulator. The runs cover the cases below.

======================= ==========================================================
Run                     Cases
======================= ==========================================================
``+test=workload``      Full-width lines back to back, prints
                        ``FIGURE pixels_per_cycle`` and ``FIGURE latency_cycles``
``+test=one_stream``    1080p30 timing with line and frame blanking, gaps after
                        TLAST, a frame end followed by a start of frame
``+test=idle``          Clock running, no input
Frame handling          Frames back to back, short frames of 1, 2 and 3 lines,
                        lines beyond H, smallest and largest W and H
Line length             Early TLAST, late TLAST, start of frame inside a line
Line buffer widths      Widths 18, 22 and 30 with 0, 1 and 2 idle cycles
                        between lines, and 16, 2,046 and 2,048
Backpressure            Random TREADY on each sink, one sink held low
Registers               Packets between and inside lines, repeated, unlisted and
                        out-of-range writes
Reset                   Reset in mid-traffic with beats at edges k and k+1,
                        a beat in the first cycle after release, one-cycle reset
                        from a random state, reset during the flush
======================= ==========================================================

``FIGURE pixels_per_cycle`` is the luma pixels over the cycles of the steady
part of a frame, and ``FIGURE latency_cycles`` the largest latency seen. Both
are held to the targets of section 1.

14.2 Sign-off
-------------

``make signoff`` rebuilds the block from a clean checkout to GDS and runs
``signoff run signoff/ossipee.toml`` together with the project checks of
section 14.3. The block is signed off when one such run gives SIGNOFF PASS and
all project checks pass. Until then each miss stands in ``signoff/pending``
with its figure.

Each landing runs ``signoff run --only lock,design,bench`` (with mutants once
the testbench passes, and coverage from RTL freeze on), the flow through global
placement, an equivalence proof of that netlist against the RTL,
``signoff run --early`` on the placed layout, and the floorplan and scan rule
check.

14.3 Project checks
-------------------

The project checks cover what the sign-off command does not measure.
They are listed below, and each is seen to fail once on a bad input.

=========================== ===================================================
Check                       Passes when
=========================== ===================================================
Power ratios                Idle and one-stream shares within their targets
Gating share                Share of flops behind clock gates within its target
Utilization                 At the start value of section 11.1, net of the
                            keep-out
Port register skew          Port registers within the spread of section 6
Clock slew                  Each clock-tree pin within the SDC's clock-path
                            limit, at each corner and mode
TopMetal2                   No shape on TopMetal2
Keep-out                    No shape below TopMetal1 inside the keep-out in the
                            final GDS
Scan shift                  A pattern shifts through all 8 chains
Reset                       No control output is unknown after one cycle of
                            reset from an unknown state, in four-state
                            simulation
Floorplan rules             Utilization, keep-out, pin sides, RAM orientation,
                            chains and routing layers as in sections 9 and
                            11
=========================== ===================================================
