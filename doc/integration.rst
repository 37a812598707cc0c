.. ============================================================================
.. integration.rst    Ossipee-DMS hand-off notes for the SoC
.. ============================================================================

=============================
Ossipee-DMS Integration Notes
=============================

1 Block
=======

Ossipee-DMS is a flat hard macro on IHP SG13G2. It takes the raw stream of
the CSI-2 receiver bridge and sends luma and 4:2:0 chroma to the frame writer,
at two pixels per cycle of ``core_clk`` (115 MHz). It contains four
single-port SRAMs. The outline is a rectangle of 1.6:1, estimated at about
1,835 x 1,147 um and fixed at RTL freeze. The delivered LEF gives the final
figure. The ports and their behaviour are given in Ossipee-DMS Interface, and
the design in Ossipee-DMS Specification.

2 Views
=======

The block is handed over in the views listed below.

================== ============================================================
View               Content
================== ============================================================
GDS                Final layout with fill. Nothing below TopMetal1 inside the
                   keep-out, nothing on TopMetal2.
LEF                Outline, signal pins, TopMetal1 supply pins and
                   obstructions. No obstruction below TopMetal1 inside the
                   keep-out.
Liberty            One model for each corner (``slow_1p08V_125C``,
                   ``typ_1p20V_25C``, ``fast_1p32V_m40C``), with the timing
                   at the pins and the clock's insertion delay
Netlist            Scan-inserted netlist of the final layout, with the chain
                   definition
SPEF               Parasitics of the final layout, maximum RC for the slow
                   corner and minimum RC for the fast corner
SDC                One file for each mode, ``func`` and ``shift``
Power reports      Standard-cell power of the idle, one-stream and full-load
                   runs
================== ============================================================

3 Pins
======

The pins lie on three edges, as listed below. Their exact places and layers
are those of the LEF.

================================== ====== ===== ==========================================
Ports                              Edge   Pins  Place
================================== ====== ===== ==========================================
``s_raw_*``                        West   29    Over the channel between the RAM rows
``m_luma_*``, ``m_chroma_*``       East   48    Over the channel, below the keep-out
``core_clk``, ``core_rst_n``,      South  19    East end of the south edge
``scan_*``
================================== ====== ===== ==========================================

Each input is timed with an ``sg13g2_buf_4`` driver and each output with a
20 fF load. A weaker driver or a heavier load at the SoC's side needs the
budgets of section 6 to be checked again.

4 Keep-out corner
=================

A corner of 160 x 160 um at the north-east of the block, measured from the
corner of the die, is kept for the SoC's process monitor and thermal sensor.
The SoC may place cells and route on all layers below TopMetal1 there, and
can reach the corner from the block's north and east edges. The block's
TopMetal1 supply straps cross the corner, and the SoC's TopMetal2 straps pass
over it as over the rest of the block.

The block has no shape below TopMetal1 inside the corner, with no cells,
wires, vias or fill. The chip's fill step must therefore fill it to the
kit's density rules.

5 Supply
========

The block has one supply pair, VDD and VSS. Its supply pins are the TopMetal1
straps, which run north to south over the whole block. The SoC joins them from
its TopMetal2 straps, which run east to west, by vias at the crossings. The
RAM array supply is joined to VDD inside the block and has no separate pin.

The block's static IR drop is at most 3% on each rail. It is computed with
feed points at the crossings of SoC straps assumed as one VDD and VSS pair
every 150 um. A sparser grid over the block voids that figure. The drop of the
SoC's grid up to these feed points adds to the block's and must fit in the
chip's share. The SoC's TopMetal2 lines over the block must keep the kit's
TM2.bR spacing, which asks for 5 um between lines that run side by side for
over 50 um where one of them is wider than 5 um.

6 Timing
========

``core_clk`` runs at 8.70 ns in ``func`` and at 40 ns in ``shift``. The
budgets outside the block are listed below, counted from the mean arrival of
``core_clk`` at the block's port registers. The Liberty models carry that
arrival as the clock's insertion delay, and the SoC's tree must balance the
``core_clk`` pin against it.

====== =================================== ==================== ==================
Mode   Ports                               Outside, maximum     Outside, minimum
====== =================================== ==================== ==================
func   ``s_raw_*``                         3.9 ns               0 ns
func   ``m_luma_*``, ``m_chroma_*``        3.5 ns               0 ns
func   ``core_rst_n``, ``scan_*``          4.35 ns              0 ns
shift  Every port                          4.35 ns              0 ns
====== =================================== ==================== ==================

The block is closed with 0.26 ns of setup and 0.05 ns of hold uncertainty and
5% OCV at the slow and fast corners. The ``func`` SDC holds ``scan_en`` at 0
and the ``shift`` SDC holds it at 1.

7 Reset and start-up
====================

``core_rst_n`` is a synchronous, active-low input, timed like the other ports.
The block has no reset synchronizer, so the SoC must deliver the reset
synchronous to ``core_clk``. Its effect at the ports, its minimum length of one
rising edge and the first transfer after it are given in Ossipee-DMS
Interface, section 6.

The block starts up in this order:

1. The supply is up and ``core_clk`` runs, with ``scan_en`` low.
2. ``core_rst_n`` is held low for at least one rising edge of ``core_clk``. A
   longer reset has the same effect.
3. ``core_rst_n`` is released. The receiver bridge may offer a beat in the
   first cycle after it, and ``s_raw_tready`` rises within two cycles.
4. A configuration packet sets any register whose reset value does not suit
   the first frame (Ossipee-DMS Interface, section 4).
5. The first start-of-frame beat opens a frame. Pixel beats before it are
   dropped.

After reset ``s_raw_tready``, ``m_luma_tvalid`` and ``m_chroma_tvalid`` are
known. The datapath has no reset, so the other stream outputs can be unknown
until the first beat with TVALID high.

8 Scan
======

The block has 8 scan chains of about 420 flops each, balanced to within one
flop, from ``scan_in[i]`` to ``scan_out[i]``. The chain definition comes with
the netlist. ``scan_en`` selects shift and is also the test enable of each
clock gate, so all gated branches clock while it is high. It must be held low
in functional operation. Shift runs at 40 ns (25 MHz) with the ``shift``
budgets of section 6.

The SRAMs are not on the chains. Their BIST inputs are tied off inside the
block, so a memory test from the SoC cannot reach them.

9 Line sync of the frame writer
===============================

The frame writer matches the block's line sync with a fixed delay. Its delay
must allow the latency bound of Ossipee-DMS Interface, section 3.1, which is
14 cycles from the reference edge of a luma beat. The design uses 11 cycles,
and the testbench reports the largest latency it sees. The frame writer
should still be set from the bound, because later timing closure may add up
to three stages.

The bound holds under the conditions of that section. It covers lines 0 to
n-3 of a frame of n lines, with unpadded input and with both sinks ready.
Lines n-2 and n-1 come from the line buffer after the last input line, at one
beat a cycle, and have no bound. A sink that holds TREADY low delays all beats
behind it. With both sinks ready, each chroma beat is offered in the same
cycle as the luma beat of the same columns on even lines.

The input runs without a stall when frames are separated by at least two line
times of vertical blanking. Frames that come closer are held off by
``s_raw_tready``, and none of their beats is lost.

10 Power
========

The three power reports give standard-cell power for the idle run (clock
running, no input), one 1080p30 stream (pixels on 27% of cycles) and full load
(two pixels per cycle). Idle is at most 15% and one stream at most 42% of full
load. RAM power is left out of all three, and the SoC's budget must add it from
the RAM's Liberty models.
