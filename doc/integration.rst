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
single-port SRAMs. The die is 1,823.52 x 1,141.56 um (1.597:1), fixed at RTL
freeze, with a core of 1,803.36 x 1,118.88 um. The ports and their behaviour
are given in Ossipee-DMS Interface, and the design in Ossipee-DMS
Specification.

2 Views
=======

``make`` builds the views listed below from a clean checkout. All but the
chain definition, the SDC and the power reports are written by the final
stage. The source constraints in ``constraints/`` call a helper of the
sign-off command to count port delays from the mean clock arrival, so the
hand-off SDC files are written out again with that arrival resolved.

================== ======================================== ===================================
View               File                                     Content
================== ======================================== ===================================
GDS                ``build/final/ossipee.gds``              Final layout with fill cells.
                                                            Nothing below TopMetal1 inside the
                                                            keep-out, nothing on TopMetal2.
LEF                ``build/final/ossipee.lef``              Outline, signal pins, TopMetal1
                                                            supply pins and obstructions. No
                                                            obstruction below TopMetal1 inside
                                                            the keep-out.
DEF                ``build/final/ossipee.def``              Placed and routed layout
Netlist            ``build/final/ossipee.v``                Scan-inserted netlist of the final
                                                            layout, without fill cells
Chain definition   ``build/scan/chains.txt``                Flops of each scan chain in order,
                                                            written by the scan stage
Liberty            ``build/final/ossipee_slow.lib``,        One model for each corner
                   ``ossipee_typ.lib``,                     (``slow_1p08V_125C``,
                   ``ossipee_fast.lib``                     ``typ_1p20V_25C``,
                                                            ``fast_1p32V_m40C``), with the
                                                            timing at the pins and the clock's
                                                            insertion delay
SPEF               ``build/final/ossipee_slow.spef``,       Parasitics of the final layout for
                   ``ossipee_typ.spef``,                    each corner
                   ``ossipee_fast.spef``
SDC                ``build/handoff/ossipee_func.sdc``,      One file for each mode, with the
                   ``build/handoff/ossipee_shift.sdc``      budgets of section 6, resolved on
                                                            the built tree against the mean
                                                            clock arrival (``make views``)
Power reports      ``build/checks/power-final/``            Standard-cell power of the idle,
                   ``power_ratios.rpt``                     one-stream and full-load runs,
                                                            from ``make power-ratios``
================== ======================================== ===================================

The kit's extraction rules are nominal, so the three SPEF files carry the same
wires. Sign-off takes maximum and minimum RC as 1.12 and 0.88 times the
nominal capacitance (run 006).

3 Pins
======

The signal pins lie on three edges, as listed below. Their exact places are
those of the LEF, and the coordinates count from the die's south-west corner.

================================== ====== ===== ====== =====================================
Ports                              Edge   Pins  Layer  Span
================================== ====== ===== ====== =====================================
``s_raw_*``                        West   29    Metal3 y from 207.68 to 933.88 um, over the
                                                       channel between the RAM rows
``m_luma_*``, ``m_chroma_*``       East   48    Metal3 y from 207.68 to 933.88 um, below
                                                       the keep-out
``core_clk``, ``core_rst_n``,      South  19    Metal4 x from 1,594.12 to 1,813.44 um
``scan_*``
================================== ====== ===== ====== =====================================

Each port is buffered inside the block. Each input is timed with an
``sg13g2_buf_4`` driver and each output with a 20 fF load. A weaker driver or
a heavier load at the SoC's side needs the budgets of section 6 to be checked
again.

4 Keep-out corner
=================

A corner of 160 x 160 um at the north-east of the block, measured from the
corner of the die (x from 1,663.52 to 1,823.52 um, y from 981.56 to 1,141.56
um), is kept for the SoC's process monitor and thermal sensor. The SoC may
place cells and route on all layers below TopMetal1 there, and can reach the
corner from the block's north and east edges. The block's TopMetal1 supply
straps cross the corner, and the SoC's TopMetal2 straps pass over it as over
the rest of the block.

The block has no shape below TopMetal1 inside the corner, with no cells,
wires, vias or fill. The chip's fill step must therefore fill it to the
kit's density rules.

5 Supply
========

The block has one supply pair, VDD and VSS. Its supply pins are the TopMetal1
straps, 2.2 um wide, which run north to south over the core from y = 11.12 to
1,130.44 um. VDD and VSS alternate 37.8 um apart, so each net has a strap
every 75.6 um, 24 of each, the first VSS strap at x = 23.68 um and the first
VDD strap at x = 61.48 um. The SoC joins them from its TopMetal2 straps, which
run east to west, by vias at the crossings. The RAM array supply is joined to
VDD inside the block and has no separate pin.

The block's static IR drop must stay within 3% on each rail. It is computed
with feed points where the SoC's straps cross the block's straps of the same
net, for SoC straps assumed as one VDD and VSS pair every 150 um, with VDD at
y = 37.5 + 150k um and VSS at y = 112.5 + 150k um. That gives 192 VDD and 168
VSS feed points. A sparser grid over the block, or other strap positions,
voids the figure. No recorded run has measured the drop yet.

The drop of the SoC's grid up to these feed points adds to the block's and
must fit in the chip's share. The SoC's TopMetal2 lines over the block must
keep the kit's TM2.bR spacing, which asks for 5 um between lines that run side
by side for over 50 um where one of them is wider than 5 um.

6 Timing
========

``core_clk`` runs at 8.70 ns in ``func`` and at 40 ns in ``shift``. The
budgets outside the block are listed below, counted from the mean arrival of
``core_clk`` at the block's port registers. The Liberty models carry that
arrival as the clock's insertion delay, and the SoC's tree must balance the
``core_clk`` pin against it. Sign-off measured a clock latency of 1.698 ns on
the layout of run 007.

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

After reset ``s_raw_tready``, both TVALIDs, both TUSERs and both TLASTs are
known, and TUSER and TLAST are low while TVALID is low. The datapath has no
reset, so ``m_luma_tdata`` and ``m_chroma_tdata`` can be unknown until the
first beat with TVALID high.

8 Scan
======

The block has 8 scan chains from ``scan_in[i]`` to ``scan_out[i]``, six of
487 flops and two of 486. The chain definition lists each chain with its
ports and length, then its flops in order from ``scan_in[i]``, under their
instance names in the netlist. ``scan_en`` selects shift and is also the test
enable of each clock gate, so all gated branches clock while it is high. It
must be held low in functional operation. Shift runs at 40 ns (25 MHz) with
the ``shift`` budgets of section 6.

The SRAMs are not on the chains. Their BIST inputs are tied off inside the
block, so a memory test from the SoC cannot reach them.

9 Line sync of the frame writer
===============================

The frame writer matches the block's line sync with a fixed delay. Its delay
must allow the latency bound of Ossipee-DMS Interface, section 3.1, which is
14 cycles from the reference edge of a luma beat. The block takes 11 cycles
with empty output buffers, and up to 13 when backpressure ahead of the
reference edge left beats in them (Ossipee-DMS Specification, section 3.1).
The frame writer should be set from the bound.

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

The three power reports give standard-cell power at the typical corner for the
idle run (clock running, no input), one 1080p30 stream (pixels on 27% of
cycles) and full load (two pixels per cycle). Idle must be at most 15% and one
stream at most 42% of full load. The figures of the final layout of run 008,
over the power window that each run marks, are given below.

=============== ============== ============== ==============
Run             Cells (mW)     RAMs (mW)      Share
=============== ============== ============== ==============
Idle            0.309          0.002          1.1%
One stream      7.774          0.986          28.7%
Full load       27.130         9.570          100%
=============== ============== ============== ==============

The shares count standard cells only. RAM power is listed beside them and
must be added to the SoC's budget.
