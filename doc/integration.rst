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
at two pixels per cycle of ``core_clk`` (115 MHz). It holds four single-port
SRAMs of 512 x 64 bits and 27,941 standard cells after synthesis. Placed with
its clock tree and repair buffers it has 32,026 cells and 240 spare cells,
beside 49,780 decap cells and the fill (run 012). The ports and their
behaviour are given in Ossipee-DMS Interface, and the design in Ossipee-DMS
Specification.

This is the hand-off of release 1.2, a metal-only change on release 1.1 that
adds the ``CHROMA_ORDER`` register for interleaved NV12 and NV21 frame
buffers (section 14). It reuses every mask of release 1.1 but Metal1 to
Metal5 and Via1 to Via4 (section 15), so its cells, places, pins, outline,
clock tree and scan chains are those of release 1.1, and every figure of
release 1.1 below holds for it unless a release 1.2 figure is given. Run 015
signed both releases off with the record of their figures, and run 016 with
the sign-off command's release bars on the release commit that the README
names.

Release 1.3 is a 148.5 MHz grade of release 1.2 on a new layout, with
``core_clk`` at 6.73 ns (section 16). It is a drop-in for release 1.2: the
outline, keep-out, signal and supply pins, pin order, layers and feed points
below hold for it unchanged, while its timing views, chain definition and
power are its own and are given in section 16. Run 018 signed it off with the
record of its figures, and run 019 with the release bars.

Release 1.4 is a wide-line derivative of release 1.2, with four 1024 x 64
RAMs for lines of up to 4,096 pixels, on a larger outline of its own
(section 17). Its ports, their edges and their order along each edge, its
clocks and its port budgets are release 1.2's, while its outline, pin
positions, supply straps, views, chain definition and power are its own.

Release 1.5 is a low-power implementation of release 1.2 at 8.70 ns on a new
layout (section 18). It is a drop-in for release 1.2: function, latency,
outline, keep-out, signal and supply pins, pin order, layers, clocks and
port budgets are release 1.2's, while its timing views, chain definition
and power are its own. Run 027 signed releases 1.1 to 1.5 off from a clean
checkout with the record of their figures, and run 028 with the release
bars.

Release 1.6 is an area-recovery release of release 1.5 at 8.70 ns on a
smaller outline of its own (section 19). Its function, latency, ports, pin
edges, pin order, layers, clocks and port budgets are release 1.5's, while its
outline, pin positions, abstract, timing views, chain definition and power
are its own. Run 031 signed releases 1.1 to 1.6 off from a clean checkout of
the release commit with the record of their figures, and run 032 with the
release bars.

Release 1.1 is a layout release on the RTL of release 1.0. Against release
1.0 it carries spare cells for metal-only changes (section 13) and 1.6 nF of
decap cells (section 5), its layout stages take the kit's wire and via
resistances, ``scan_en`` is timed in ``shift`` (section 10), the power
reports come from OpenSTA (section 12), and the GDS is streamed without time
stamps. The layout was built anew, so cell names, chain order and routing
differ from release 1.0. Every figure below names the run that gave it.

2 Hand-off views
================

``make views`` collects the release 1.1 set in ``build/handoff/``, the
release 1.2 set, rebuilt from the ECO's layout, in ``build/eco1/handoff/``,
the release 1.3 set, with the same files from the grade's own layout, in
``build/g148/handoff/``, the release 1.4 set in ``build/wide/handoff/`` and
the release 1.5 set in ``build/low_power/handoff/``, each from its own
layout.
The release 1.2 set adds ``ossipee_masks.txt`` and ``ossipee_eco_changes.txt``
(section 15.1), and its ``ossipee_spares.txt`` marks each spare as used or
free. The files are listed below. The
final stage writes the layout, the abstract, the netlist and one Liberty and
SPEF file per corner, and the two chain files come from the chain text of the
scan stage. The mode constraints are written again on the built tree, with
every port delay resolved against the mean clock arrival at the registers, so
that they need none of the sign-off command's SDC procedures.

========================= =====================================================
File                      Content
========================= =====================================================
``ossipee.gds``           Final layout with fill cells and the kit's RAM
                          layout. Nothing below TopMetal1 in the keep-out and
                          nothing on TopMetal2.
``ossipee.lef``           Abstract: outline, signal pins with antenna figures,
                          TopMetal1 supply pins, obstructions (sections 3 to 6)
``ossipee_slow.lib``,     Timing model of each corner (``slow_1p08V_125C``,
``ossipee_typ.lib``,      ``typ_1p20V_25C``, ``fast_1p32V_m40C``), with the
``ossipee_fast.lib``      clock tree path of ``core_clk``
``ossipee_slow.spef``,    Parasitics of the final layout for each corner
``ossipee_typ.spef``,
``ossipee_fast.spef``
``ossipee_func.sdc``,     Constraints of each mode (section 8)
``ossipee_shift.sdc``
``ossipee.v``             Scan-inserted netlist of the final layout, without
                          fill cells
``ossipee_chains.txt``    Flops of each scan chain in shift order (section 10)
``ossipee_scan.def``      The chains as a DEF ``SCANCHAINS`` section
``ossipee_spares.txt``    Every spare cell with its cell, island, place and
                          orientation (section 13)
``power/RUN_CORNER.rpt``  Standard-cell and RAM power of the ``idle``,
                          ``one_stream`` and ``workload`` runs at the typical
                          and slow corners (section 12)
``SHA256SUMS``            Checksum of every file above. Two builds of one
                          commit give the same list (run 013).
``MANIFEST.txt``          Size, checksum and generator of every file above
========================= =====================================================

The parasitics come from one extraction with the kit's rules, which are
nominal only. The slow and fast files carry that capacitance times 1.12 and
0.88, as sign-off takes maximum and minimum RC. Each Liberty model is written
in a session of its own with only its corner loaded, from the functional
constraints less their ``set_driving_cell`` lines, so that no model takes the
slow library's driver. The models therefore hold ``scan_en`` at 0 and carry no
arc on it (section 10). The cut resistances of the extraction are those of
the kit's technology LEF, as in sign-off.

The setup constraints of the models include the 5% OCV derate of
sign-off, while their clock-to-output and clock tree path arcs carry none. The
SoC must therefore apply its own late and early derate to the macro's arcs,
as it does to its cells. The models were compared with sign-off's figures for
the same pins at each corner (runs 010 and 012). Every difference over 5 ps is
explained by that derate, by the driving cell that sign-off puts on
``core_clk``, by the models' clock tree path, which gives the latest and
earliest sink where sign-off gives the mean over the registers, and by the
RAM clock pins, which set the earliest sink. The comparison and its causes
are kept in the run record.

3 Outline and pins
==================

The block is a ``CLASS BLOCK`` macro of 1,823.52 x 1,141.56 um with its
origin at the south-west corner of the die. The core is 1,803.36 x 1,118.88
um, inset by 10.08 um at the west and east and 11.34 um at the south and
north. Signals inside the block use Metal1 to Metal5, and the supply grid
ends on TopMetal1.

The 96 signal pins lie on three edges of the final LEF (run 009), as listed
below. Each pin is a rectangle at the die edge, 1.0 x 0.3 um on Metal3 on the
west and east edges and 0.3 x 1.0 um on Metal4 on the south edge. Positions
are pin centres, and bit 0 of each bus is the one nearest the die's origin.

====== ====== ========================================= ================== ========
Edge   Layer  Ports, in order from the origin           Centres (um)       Pitch
====== ====== ========================================= ================== ========
West   Metal3 ``s_raw_tdata[0:23]``, ``s_raw_tlast``,   y = 220.08 to      25.2 um
              ``s_raw_tready``, ``s_raw_tuser[0:1]``,   921.48
              ``s_raw_tvalid``
East   Metal3 ``m_luma_tdata[0:19]``, ``m_luma_tlast``, y = 215.04 to      15.12 um
              ``m_luma_tready``, ``m_luma_tuser``,      926.52
              ``m_luma_tvalid``, then the same for
              ``m_chroma_*``
South  Metal4 ``scan_in[0:7]``, ``scan_en``,            x = 1,599.84 to    11.52 um
              ``core_clk``, ``core_rst_n``,             1,807.68
              ``scan_out[0:7]``
====== ====== ========================================= ================== ========

The pitch is that of most neighbours, and some gaps differ from it by up to
0.48 um. Every port is buffered inside the block (run 006). The block was
timed with an ``sg13g2_buf_4`` driving each input and 20 fF on each output. A
weaker driver or a heavier load needs the budgets of section 8 to be checked
again.

The LEF obstructs Metal1 to Metal5 over the whole die but the keep-out
corner, and TopMetal1 over the whole die. TopMetal2 is free for the SoC.

4 Keep-out corner
=================

A corner of 160 x 160 um at the north-east of the die (x from 1,663.52 to
1,823.52 um, y from 981.56 to 1,141.56 um) belongs to the SoC's process
monitor and thermal sensor. The block has nothing below TopMetal1 there (no
cells, wires, vias or fill), which a project check confirms on every final
GDS (run 008). The block's TopMetal1 straps cross the corner.

The SoC places the sensor and monitor in the corner and routes to them on
Metal1 to Metal5 across the die's north and east edges. The SoC's fill step
must keep its own fill out of the corner. Four feed points of section 5 lie
inside the corner on the block's TopMetal1, so the SoC's TopMetal2 straps make
their vias to the block there as well.

5 Supply
========

The block has one supply pair, VDD and VSS, and no separate RAM array supply
(the RAM pins ``VDD!`` and ``VDDARRAY!`` join VDD inside the block). Its
supply pins are the TopMetal1 straps listed below, which run north to south
over the core from y = 11.12 to 1,130.44 um.

===== ======= ========== ============ ===============================
Net   Straps  Width (um) Pitch (um)   Centres (um)
===== ======= ========== ============ ===============================
VSS   24      2.20       75.6         x = 23.68 + 75.6 k, to 1,762.48
VDD   24      2.20       75.6         x = 61.48 + 75.6 k, to 1,800.28
===== ======= ========== ============ ===============================

The static drop figure assumes SoC straps on TopMetal2 that run east to west,
one VDD and VSS pair every 150 um, with VDD at y = 37.5 + 150 k um and VSS at
y = 112.5 + 150 k um. Each crossing with a block strap of the same net is a
feed point, which gives 192 VDD and 168 VSS points. ``scripts/feed_points.py``
writes them from the final DEF into the ``[power]`` sources of the sign-off
configuration. Other strap positions, or a wider pitch, void the figure, and
the drop must then be computed again with the SoC's own feed points.

With ideal supplies at these points and the power of the workload window at
the typical corner, the static drop is given below (run 012).

===== ============ =========== =========================================
Rail  Drop         Drop (mV)   Worst point (um)
===== ============ =========== =========================================
VDD   0.10%        1.25        853.03, 620.20 (clock leaf buffer)
VSS   0.09%        1.14        1,722.48, 18.51 (root clock buffer)
===== ============ =========== =========================================

The block's own drop takes 0.10% of the 3% allowed on each rail. The drop of
the SoC's grid up to the feed points adds to it, and the two together must
fit the chip's budget.

The SoC's TopMetal2 lines over the block must keep the kit's TM2.bR spacing:
5 um between two lines that run side by side for more than 50 um where one
of them is wider than 5 um. The block has no shape on TopMetal2 (run 012).

The block carries 1.6 nF of decap cells, 44,836 ``sg13g2_decap_8`` and 4,944
``sg13g2_decap_4`` (run 012), sized to supply the charge that the clock tree
and registers draw at each clock edge at full load with at most 10% droop
(Ossipee-DMS Specification, section 11.1). They take 71% of the free row
area, and plain fill cells take the rest. Their leakage is 37.4 uW at the
typical corner and is part of the power reports. The block has no metal fill
on any layer, and the kit's density rules were not run on it. The chip's fill
step must therefore fill the block's area to the density rules, the keep-out
corner aside, and the chip's dynamic drop analysis must take in the block's
own switching and its decap.

6 Antennas at the pins
======================

The LEF gives the antenna figures of every signal pin, computed by the layout
tool from the final layout. Every input pin carries ``ANTENNAGATEAREA`` and
every output pin ``ANTENNADIFFAREA``. Where the block's wire to the pin lies
on the pin layer, ``ANTENNAPARTIALMETALAREA`` and
``ANTENNAPARTIALMETALSIDEAREA`` give its share. The figures of one input and
one output pin read:

.. code-block:: text

   PIN s_raw_tdata[0]
     DIRECTION INPUT ;
     ANTENNAPARTIALMETALAREA 2.229000 LAYER Metal3 ;
     ANTENNAPARTIALMETALSIDEAREA 10.210500 LAYER Metal3 ;
     ANTENNAMODEL OXIDE1 ;
     ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
     ANTENNAMAXAREACAR 12.608819 LAYER Metal3 ;
     ANTENNAMAXSIDEAREACAR 58.191839 LAYER Metal3 ;
     ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;

   PIN m_luma_tdata[0]
     DIRECTION OUTPUT ;
     ANTENNAPARTIALMETALAREA 1.941000 LAYER Metal3 ;
     ANTENNAPARTIALMETALSIDEAREA 8.914500 LAYER Metal3 ;
     ANTENNADIFFAREA 0.708600 LAYER Metal3 ;

The gate area of an input runs from 0.18 um2 (``core_rst_n``) to 1.45 um2
(``core_clk`` and ``scan_en``), and every output pin has a diffusion area of
0.7086 um2 (run 012, as in release 1.0). The block has no antenna diode on
an input, and two on internal nets that the router repaired. Its own nets met
the antenna rules in sign-off (run 012), but the net that the
SoC routes to an input pin reaches a bare gate. The SoC's router must check
its side of each net with these figures and repair it, by a diode or a hop to
a higher layer.

7 Clock
=======

``core_clk`` enters at the south pin (x = 1,704.00 um). The five region clock
gates stand in the lowest rows next to the pin, and the tree builder put 785
buffers below them, which reach 3,920 clock pins with the 22 spare flops and
the four RAMs (run 012). The RAM clock taps add their own buffers. The port
budgets of section 8 count from the mean clock arrival at the registers. The
Liberty models carry that arrival as the clock tree path of ``core_clk``, and
the SoC's tree must balance the ``core_clk`` pin against it.

The mean insertion delay and the spread of the 321 registers on port paths
are given below for each corner (sign-off, run 012). The limit on the port
registers is 0.5 ns from the mean in ``func`` and 1.2 ns in ``shift``.

=============== ================ ============================
Corner          Insertion delay  Port registers from the mean
=============== ================ ============================
slow_1p08V_125C 1.650 ns         0.100 ns at most
typ_1p20V_25C   1.058 ns         0.073 ns at most
fast_1p32V_m40C 0.714 ns         0.058 ns at most
=============== ================ ============================

The skew over all registers is 0.270 ns at the slow corner, and the slew at
the clock pins is 57 ps at most at the typical corner (run 012).

Each RAM's clock is tapped ahead of its capture registers, so that the RAM
read path keeps its margin (Ossipee-DMS Specification, section 13.3). At the
slow corner the RAM clocks lead by 0.564 to 0.567 ns, and ``g_ram[2]`` and
``g_ram[3]`` by 0.676 and 0.705 ns, against a target of 0.5 ns (clock tree
stage, run 012). Release 1.0 gave 0.528 to 0.756 ns (run 008). The lead is
internal and asks nothing of the SoC.

In ``shift`` the same pin and tree run at 40 ns (25 MHz) with the same
uncertainty. ``scan_en`` is the test enable of every clock gate, so every
branch clocks while it is high. Sign-off measured a setup slack of +32.29 ns
and a hold slack of +0.088 ns in ``shift`` (run 012).

8 Timing budgets
================

The budgets outside the block are listed below, counted from the mean arrival
of ``core_clk`` at the block's port registers. The inside share is the period
less the outside delay and the setup uncertainty, before OCV.

====== =================================== ============ ============ ==========
Mode   Ports                               Outside, max Outside, min Inside
====== =================================== ============ ============ ==========
func   ``s_raw_*``                         3.90 ns      0 ns         4.54 ns
func   ``m_luma_*``, ``m_chroma_*``        3.50 ns      0 ns         4.94 ns
func   ``core_rst_n``, ``scan_*``          4.35 ns      0 ns         4.09 ns
shift  Every port                          4.35 ns      0 ns         35.39 ns
====== =================================== ============ ============ ==========

Both modes use 0.26 ns of setup and 0.05 ns of hold uncertainty, 5% OCV on
cells and wires, an ``sg13g2_buf_4`` driver on each input and 20 fF on each
output. ``ossipee_func.sdc`` runs ``core_clk`` at 8.70 ns with ``scan_en``
held at 0, and ``ossipee_shift.sdc`` at 40 ns with ``scan_en`` free, so that
its transitions are timed too (section 10). In
the hand-off files each port delay refers to a register clock pin at the mean
arrival, so a top-level timer reads them with the block's netlist and SPEF.
With the Liberty models the same budgets apply from the clock tree path of
section 7.

The worst slacks of sign-off at each corner are listed below (run 012).

=============== ============== ============= =============== ==============
Corner          func setup     func hold     shift setup     shift hold
=============== ============== ============= =============== ==============
slow_1p08V_125C +1.528 ns      +0.296 ns     +32.29 ns       +0.296 ns
typ_1p20V_25C   +2.839 ns      +0.169 ns     +33.54 ns       +0.169 ns
fast_1p32V_m40C +3.431 ns      +0.088 ns     +34.24 ns       +0.088 ns
=============== ============== ============= =============== ==============

The worst setup path runs inside the block, from the window registers to the
direction detector. The worst hold path at the fast corner ends at a data
input of a line RAM (``A_DIN``), whose clock is tapped ahead of the
registers (section 7).

9 Reset and start-up
====================

``core_rst_n`` is a synchronous, active-low input with the ``func`` budget of
section 8. The block has no reset synchronizer, so the SoC must deliver the
reset synchronous to ``core_clk``. The minimum reset is ``core_rst_n`` low at
one rising edge, and a longer reset has the same effect.

The ports behave as follows (Ossipee-DMS Interface, section 6, and
Ossipee-DMS Specification, section 8):

- A beat transferred at the edge that samples the reset completes, and an
  input beat taken there is discarded with the pipeline.
- From the next edge until the first edge that samples ``core_rst_n`` high,
  ``s_raw_tready``, ``m_luma_tvalid`` and ``m_chroma_tvalid`` are low, so no
  port transfers.
- After the release ``s_raw_tready`` rises within two cycles, and a beat
  offered in the first cycle is held by the handshake until then.
- TUSER and TLAST of both outputs are low while their TVALID is low, except
  from the edge that samples ``core_rst_n`` low to the next edge, when they
  can keep the values of a beat that waited at the port. They are known from
  the first cycle after reset. ``m_luma_tdata`` and
  ``m_chroma_tdata`` can be unknown until the first beat with TVALID high,
  because the datapath has no reset.

After reset the registers hold their reset values (1920 x 1080) and no frame
is open. The SoC starts the block in this order:

1. The supply is up and ``core_clk`` runs, with ``scan_en`` low.
2. ``core_rst_n`` is low for at least one rising edge, then released.
3. A configuration packet sets any register whose reset value does not suit
   the first frame (Ossipee-DMS Interface, section 4).
4. The first start-of-frame beat opens a frame. Pixel beats before it are
   dropped.

10 Scan
=======

The block has full scan in 8 chains, chain ``i`` from ``scan_in[i]`` to
``scan_out[i]``, with the lengths listed below (scan stage of run 012). All
3,916 flops are on the chains, the RAMs' capture registers and the 22 spare
flops of section 13 included. The RAMs themselves are not, and their BIST inputs are tied off
inside the block, so a memory test from the SoC cannot reach them.

========= ======= ===================================
Chains    Flops   Ports
========= ======= ===================================
0 to 3    490     ``scan_in[0:3]``, ``scan_out[0:3]``
4 to 7    489     ``scan_in[4:7]``, ``scan_out[4:7]``
========= ======= ===================================

``ossipee_chains.txt`` has one line ``chain INDEX IN OUT LENGTH`` per chain,
followed by a line ``flop INDEX POSITION INSTANCE`` for each flop in order
from the chain's input, under the instance names of ``ossipee.v``.
``ossipee_scan.def`` gives the same order as a ``SCANCHAINS`` section with
the common scan pins ``SCD`` and ``Q``.

Every chain runs on ``core_clk`` and needs no lockup latch. ``scan_en`` is
active high. It selects the scan input of every flop and holds every clock
gate open. It must be low in functional operation. Shift runs at 40 ns
(25 MHz) under ``ossipee_shift.sdc``, and capture with ``scan_en`` low is
timed by ``ossipee_func.sdc`` at 8.70 ns. A project check shifted a random
pattern through all 8 chains of the final netlist without a wrong bit
(run 012).

``ossipee_shift.sdc`` leaves ``scan_en`` free, so its transitions are timed
at the 40 ns shift clock with 4.35 ns outside, like every input, together with
the shift and capture paths. Its tree of 735 buffers and inverters reaches
3,965 test enable pins (3,916 flops and 49 clock gates) with a fanout of 8
at most. The project's scan enable check gave the figures below on the final
layout (run 012). Insertion delay counts from the ``scan_en`` pin, without
the outside delay, and includes the 5% OCV derate.

=============== ============ =========== ================== ============
Corner          Setup slack  Hold slack  Insertion delay    Worst slew
=============== ============ =========== ================== ============
slow_1p08V_125C +32.81 ns    +0.469 ns   0.137 to 1.594 ns  0.322 ns
typ_1p20V_25C   +33.72 ns    +0.290 ns   0.088 to 1.039 ns  0.222 ns
fast_1p32V_m40C +34.26 ns    +0.182 ns   0.060 to 0.708 ns  0.150 ns
=============== ============ =========== ================== ============

The slew limit is 2.507 ns, the ``max_transition`` of the test enable pins,
and the layout stages stop on a tree slower than that at the slow corner.
The worst setup paths from ``scan_en`` end at the region gates' test enables,
whose clock pins sit near the root. The test program must switch ``scan_en``
no earlier than a clock edge and within 4.35 ns after it, and leave at least
one shift period of 40 ns to the next edge. The layout also meets a switch
of ``scan_en`` at 8.70 ns with 4.35 ns outside, which the layout stages time
(final stage, run 012), but capture at speed is not signed off. The Liberty models are written from
the ``func`` constraints and carry no arc on ``scan_en``.

11 Line sync of the frame writer
================================

The frame writer matches the block's line sync with a fixed delay, which must
allow the latency bound of 14 cycles from the reference edge of a luma beat
(Ossipee-DMS Interface, section 3.1). The block takes 11 cycles with empty
output buffers (run 008), and up to 13 when backpressure ahead of the
reference edge left beats in them (Ossipee-DMS Specification, section 3.1).
The delay should be set from the bound.

The bound covers lines 0 to n-3 of a frame of n lines, with unpadded input
and both sinks ready. Lines n-2 and n-1 come from the line buffer after the
last input line, at one beat a cycle, and have no bound. With both sinks
ready at every edge since the start of the frame before, the input runs
without a stall when each start of frame comes at least ``W + 13`` cycles
after the end of line ``H-1`` of the frame before, which two blank lines give
with at least four cycles of horizontal blanking. Closer frames are held off
by ``s_raw_tready``, and none of their beats is lost.

12 Power
========

The power reports give standard-cell and RAM power for the ``idle`` run
(clock running, no input), the ``one_stream`` run (one 1080p30 stream, pixels
on 27% of cycles) and the ``workload`` run (two pixels per cycle), over the
window that each run marks, at the typical corner and at the slow corner that
the specification's targets name. Both come from the same activity of the
final netlist, and OpenSTA computes them, the engine of the sign-off
command's own power check. Idle must be at most 15% and one stream at most
42% of full load, counting standard cells only, and both ratios are met at
both corners (run 012).

============ ============== ============== ============== ============== ========== ==========
Run          Cells, typ     RAMs, typ      Cells, slow    RAMs, slow     Share, typ Share, slow
============ ============== ============== ============== ============== ========== ==========
Idle         0.534 mW       0.002 mW       0.437 mW       0.010 mW       1.6%       1.6%
One stream   9.915 mW       0.986 mW       8.283 mW       0.784 mW       29.7%      29.7%
Full load    33.402 mW      9.575 mW       27.844 mW      7.682 mW       100%       100%
============ ============== ============== ============== ============== ========== ==========

The 22 spare flops clock in every cycle. At idle they take 0.11 mW at the
typical corner and the two leaf buffers that serve only them 0.03 mW, a
quarter of the idle figure. Leakage is 45.4 uW at the typical corner and 47.8 uW
at the slow corner, of which the decap cells take 37.4 and 9.3 uW. The kit's
slow Liberty gives the decap cells less leakage than its typical one, because
their gate leakage follows the supply, 1.08 V against 1.20 V (Ossipee-DMS
Specification, section 11.1). The RAM figures are estimates, because the
activity names no RAM pin, so the RAM outputs get no switching power.

Sign-off's own power check gave 42.70 mW for the workload window at the
typical corner (run 012), against 42.98 mW of cells and RAMs in the report.
Sign-off computes power at the typical corner only. The SoC's supply budget
should take the reports' figures. Release 1.0's reports came from the layout
tool, which gave the registers about a third less internal power, and are
superseded.

13 Spare cells
===============

Five islands of spare cells stand along the data flow for metal-only changes,
240 cells in all. ``ossipee_spares.txt`` lists each one with its cell, island,
lower-left corner and orientation, under the instance names of ``ossipee.v``.
Every spare is named ``spare_ISLAND_CELL_N``. The islands on the final layout
are given below (run 012), with the register centre of the units that each
serves and the cells it holds.

================ =========================== =================== ======= ==========================================
Island           Units                       Centre (um)         Cells   Main cells
================ =========================== =================== ======= ==========================================
``input_config`` ``ossipee_input``,          871.46, 563.20      57      6 flops, 6 ``mux2_1``, 4 ``nand4_1``,
                 ``ossipee_config``                                      3 ``and4_1``, 2 ``nor4_1``, 8 ``inv_2``
``window``       ``ossipee_window``          625.21, 685.96      38      4 flops, 4 ``mux2_1``, 2 ``nand4_1``
``luma_filter``  ``ossipee_luma_filter``     902.80, 510.11      38      4 flops, 4 ``mux2_1``, 2 ``nand4_1``
``chroma``       ``ossipee_chroma``          1,401.62, 772.46    38      4 flops, 4 ``mux2_1``, 2 ``nand4_1``
``output``       ``ossipee_output``          1,601.99, 621.27    69      4 flops, 24 ``mux2_1``, 5 ``buf_4``
================ =========================== =================== ======= ==========================================

Each island also holds 4 ``nand2_1``, 4 ``nor2_1``, 2 ``a21oi_1``, 2
``o21ai_1``, at least 4 ``inv_2`` and 2 ``buf_4``, with the tie cells that hold
their inputs. The mix serves a new configuration bit with its address decode,
a term in a stream handshake and a 20-bit selection at an output stream
(Ossipee-DMS Specification, section 12.6).

Every gate input and every spare flop's D is tied low, and every spare flop's
RESET_B is tied high, through ``sg13g2_tielo`` and ``sg13g2_tiehi`` cells of
at most 8 loads. A fix cuts the pin from its tie net and wires it to the
logic. Gate outputs are open. The spare flops are scan flops clocked by the
tree of ``core_clk`` ahead of the clock gates, and each sits on a scan chain
like any other flop, so a fix that uses one keeps the chain order of
``ossipee_chains.txt``. A spare flop's value is unknown from power-up until
the first shift. Its RESET_B stays on the tie-high cell when it is used,
because the block has no asynchronous reset net, and a fix applies the
block's synchronous reset through a ``mux2_1`` in front of D (Ossipee-DMS
Specification, section 12.6). The spares are part of the netlist, the layout
and every check of the block: equivalence, LVS, DRC, timing, the gating share
(the 22 spare flops are ungated, which leaves 99.2% of flops gated) and
power.

14 Chroma order of interleaved streams
======================================

From release 1.2 the chroma word carries Cb and Cr in either order, chosen for
each frame by ``CHROMA_ORDER`` at 0x08 (Ossipee-DMS Interface, sections 3
and 4). With the frame writer storing bits [9:0] of each beat first, order 0
gives the front camera's NV12 and order 1 the rear camera's NV21. Release 1.1
ignores a write to 0x08 and sends every frame in order 0.

The register has a shadow and an active copy like every other. The interface
states the rules below:

- A configuration beat writes the shadow copy.
- The active copies load from the shadows once the previous frame has
  drained, as the start-of-frame beat enters the pipeline.
- Every configuration beat transferred before the start-of-frame beat, the
  one just ahead of it included, is in the active copies of the frame that
  the beat opens. One transferred after it takes effect from the next frame.

A write for a frame can therefore go to the shadow at any time after the
previous frame's start-of-frame beat, and it takes effect at the next frame
start. It never changes the order of the frame in progress. A write in the
packet just ahead of a start of frame counts for that frame, while one placed
after the start-of-frame beat lands a frame late.

For interleaved front and rear 1080p30 streams, the SoC should write 0x08 in
the configuration packet ahead of every start of frame, and not only when the
camera changes. The order is then right after a reset, which sets it to 0,
and after a frame that was dropped or ended early. The packet can carry the
camera's other registers as well. The beats around one front and one rear
frame are given below, with ``tuser[1:0]`` in binary. Each configuration
packet here is a single beat with TLAST high.

============================ =========== ========== ========================================
Beat                         tuser[1:0]  tdata      Effect
============================ =========== ========== ========================================
Configuration                10          0x080000   Shadow takes order 0
Start of frame, front        01          Pixels     Active copy takes order 0, and the frame
                                                    leaves as NV12
Rest of the front frame      00          Pixels     Order unchanged
Configuration                10          0x080001   Shadow takes order 1, and the front
                                                    frame keeps order 0
Start of frame, rear         01          Pixels     Active copy takes order 1, and the frame
                                                    leaves as NV21
============================ =========== ========== ========================================

15 Release 1.2 masks and spare cells
====================================

15.1 Masks
----------

Release 1.2 is a metal-only change on release 1.1 (Ossipee-DMS
Specification, section 17). The pins, the ports, the outline and the clock
tree are those of release 1.1. The mask layers are given below.

========================================================= ===================
Layers                                                    Release 1.2
========================================================= ===================
Base layers (wells, active, poly, implants and contacts)  As release 1.1
Metal1 to Metal5                                          May change
Via1 to Via4                                              May change
TopVia1, TopMetal1                                        As release 1.1
TopMetal2                                                 Nothing drawn
========================================================= ===================

A layer-by-layer comparison of the release 1.1 and release 1.2 GDS files
(``make gds-masks``, run 015) found changes on nine masks, Metal1 to Metal5
and Via1 to Via4, and on no other of the 34 layers drawn. The list stands in
``ossipee_masks.txt`` of the release 1.2 hand-off set, beside
``ossipee_eco_changes.txt``, which gives every pin that the change moved with
the nets it left and joined (196 pins on 112 cells, 30 new nets).

15.2 Spare cells left
---------------------

The change uses cells of the input and configuration island and of the output
island only, and the other three islands are as in section 13. Every spare
keeps its name and place, so ``ossipee_spares.txt`` lists the same cells,
each marked as used or free in release 1.2 (32 used, 208 free), and the cells
in use are named in Ossipee-DMS Specification, section 17.2.
The cells of the two islands that the change uses are given below, as held in
release 1.1 and as left free in release 1.2.

============== ================ ================ ================ ================
Cell           Input and        Input and        Output,          Output,
               configuration,   configuration,   held             left
               held             left
============== ================ ================ ================ ================
``sdfrbpq_1``  6                5                4                3
``mux2_1``     6                4                24               2
``nor4_1``     2                0                0                0
``and4_1``     3                2                1                1
``buf_4``      2                2                5                2
============== ================ ================ ================ ================

The other cells of both islands are all left. The input and configuration
island has no ``nor4_1`` left, so the next address decode takes ``and4_1`` or
``nand4_1`` cells with ``inv_2``. The output island has two ``mux2_1`` left,
so a second 20-bit selection at an output stream no longer fits.

16 148.5 MHz grade (release 1.3)
================================

Release 1.3 is the 148.5 MHz grade of the block. It runs the function of
release 1.2 with ``core_clk`` at 6.73 ns (148.6 MHz), so that the SoC's
148.5 MHz video pixel clock carries front and rear 1080p60 streams
interleaved by frame (Ossipee-DMS Specification, section 19). The layout is
new on every mask, but the SoC's floorplan and its use of the abstract stay
as for release 1.2. What stays and what changes for the SoC is given below.

======================================= ===========================================
Item                                    Release 1.3 against release 1.2
======================================= ===========================================
Outline and keep-out corner             Same (sections 3 and 4)
Signal pins, pin order and layers       Same (section 3)
Supply pins and feed points             Same straps and feed points (section 5)
Abstract                                Same, but for the antenna figures of the
                                        pins (section 6)
Ports, registers and function           Same (Ossipee-DMS Interface, section 7)
Clock in ``func``                       6.73 ns, against 8.70 ns
Clock in ``shift``                      40 ns, unchanged
Port budgets outside the block          Same in nanoseconds, smaller share inside
                                        (Ossipee-DMS Specification, section 19.2)
Liberty and SDC views                   Timed at 6.73 ns
Scan chains                             3,918 flops, 6 of 490 and 2 of 489
Power at full load                      56.0 mW, against 42.7 mW (run 018)
Cells, places, routing and clock tree   New
======================================= ===========================================

The abstract is held to release 1.2's by ``make lef-compare``, which compares
the size, every signal and supply pin and the obstructions of the two LEF
files and lets only the antenna figures differ. The SoC's router must check
its side of each pin's net again with the grade's figures. The hand-off SDC
files give ``core_clk`` at the grade's period, which ``make sdc-period``
checks. The clock tree is new, so the SoC's tree must be balanced against the
clock tree path of the grade's Liberty models (section 7).

The grade's hand-off set holds every file of release 1.1's set (section 2),
each written from the grade's layout, so its chain definition is the grade's
and not release 1.2's. The SoC's chain definition and scan patterns must be
rebuilt from the grade's ``ossipee_chains.txt`` or ``ossipee_scan.def``
(section 10). The chains are listed below.

========= ======= ===================================
Chains    Flops   Ports
========= ======= ===================================
0 to 5    490     ``scan_in[0:5]``, ``scan_out[0:5]``
6 and 7   489     ``scan_in[6:7]``, ``scan_out[6:7]``
========= ======= ===================================

Full-load power rises about with the frequency, to 56.0 mW in sign-off's
power check, and the static drop from 0.10% to 0.18% (run 018). The SoC's
supply budget should take the grade's power reports. The decap need per
cycle does not change, and the block carries the 1.6 nF of release 1.1
(Ossipee-DMS Specification, section 19.4).

Sign-off timed the grade at +0.126 ns of setup at the slow corner and
+0.070 ns of hold at the fast corner. The mean clock arrival at the registers
is 1.699 ns at the slow corner and 0.740 ns at the fast corner, and the port
registers lie within 434 ps of it in the functional mode and 460 ps in the
shift mode (run 018). The latest is a RAM capture flop
that ends a scan chain, whose clock comes behind the delay that makes the RAM
clock lead.

17 Wide-line derivative (release 1.4)
=====================================

Release 1.4 is the wide-line derivative of the block. It runs the function
of release 1.2 on lines of up to 4,096 pixels, with four 1024 x 64 RAMs,
``core_clk`` at 8.70 ns and two pixels per cycle, for an SoC that pairs a
2560 x 1440 front camera with a 1080p30 rear camera, interleaved by frame
(Ossipee-DMS Specification, section 20). It is a new hard macro with a larger
outline. What the SoC keeps and what changes is given below.

======================================= ===========================================
Item                                    Release 1.4 against release 1.2
======================================= ===========================================
Ports, registers and function           Same, with ``WIDTH`` from 16 to 4,096
                                        (Ossipee-DMS Interface, section 7)
Pin edges, pin order and pin layers     Same (section 3): raw input on the west
                                        edge, both output streams on the east edge,
                                        clock, reset and scan on the south edge
Keep-out corner                         Same size and rules, at the north-east
                                        corner of the new outline (section 4)
Clocks and modes                        Same: 8.70 ns in ``func``, 40 ns in
                                        ``shift``
Port budgets outside the block          Same (section 8)
Outline                                 2,167.68 x 1,357.02 um (2,941,585 um2),
                                        against 1,823.52 x 1,141.56 um
Pin positions                           Spread by the released pin script over the
                                        new edges, so every centre moves
Supply straps and feed points           Same layers, width and pitch, 28 VDD and
                                        29 VSS straps to x = 2,140.48 um; 252 VDD
                                        and 261 VSS feed points with the SoC straps
                                        of section 5
Abstract, Liberty and SDC views         New, written from the derivative's layout
Scan chains                             3,924 flops, 4 of 491 and 4 of 490
Power at full load                      46.0 mW in sign-off's check, against
                                        42.7 mW
Cells, places, routing and clock tree   New
======================================= ===========================================

The SoC's routing to the macro keeps its topology, since every port stays on
its edge and in its order, which sign-off's frozen table holds to release
1.2's final layout (pin order) and the floorplan check holds to the edges.
The SoC's floorplan must make room for the larger outline, and its
TopMetal2 straps must cross the block's TopMetal1 straps as in section 5 for
the drop figure to hold. The SoC's chain definition and scan patterns must
be rebuilt from the derivative's ``ossipee_chains.txt`` or
``ossipee_scan.def``, as listed below.

========= ======= ===================================
Chains    Flops   Ports
========= ======= ===================================
0 to 3    491     ``scan_in[0:3]``, ``scan_out[0:3]``
4 to 7    490     ``scan_in[4:7]``, ``scan_out[4:7]``
========= ======= ===================================

Sign-off timed the derivative at +0.979 ns of setup at the slow corner and
+0.071 ns of hold at the fast corner. The mean clock arrival at the registers
is 1.716 ns at the slow corner and 0.745 ns at the fast corner, and the port
registers lie within 242 ps of it in the functional mode and 267 ps in the
shift mode. Full-load power is 46.0 mW, of which the
RAMs take 12.4 mW, and the static drop is 0.11% (run 020). The block carries
1.61 nF of decap, sized from its own power (Ossipee-DMS Specification,
section 20.6).

18 Low-power release (release 1.5)
==================================

Release 1.5 is a low-power implementation of release 1.2 at 8.70 ns for a
battery-powered camera SoC whose budget allows the block about 30 mW of
standard-cell power at full load (Ossipee-DMS Specification, section 21). It
is a drop-in for release 1.2: a new layout on every mask with the same
function, latency, outline and pins. What the SoC keeps and what changes is
given below.

======================================= ===========================================
Item                                    Release 1.5 against release 1.2
======================================= ===========================================
Ports, registers and function           Same, the chroma order register included;
                                        outputs equal in every cycle with
                                        ``scan_en`` low
Latency                                 Same, exactly 11 cycles beyond the
                                        window's lines with both output FIFOs
                                        empty, and at most 13 after
                                        backpressure, as in release 1.2
                                        (Ossipee-DMS Specification, section
                                        3.1), so the frame writer's fixed delay
                                        holds (section 11)
Outline and keep-out                    Same, 1,823.52 x 1,141.56 um with the
                                        160 x 160 um keep-out (sections 3 and 4)
Pins, pin order and pin layers          Same shapes and places, which sign-off's
                                        frozen table holds to release 1.2's final
                                        layout
Supply straps and feed points           Same (section 5)
Clocks, modes and budgets               Same: 8.70 ns in ``func``, 40 ns in
                                        ``shift``, the port budgets of section 8
Abstract                                Same pins, size and obstructions; antenna
                                        figures of its own
Liberty and SDC views                   New, written from the release's layout
Scan chains                             3,219 flops, 3 chains of 403 and 5 of 402
Power at full load                      32.28 mW in sign-off's check, 22.69 mW of
                                        it in standard cells, against 42.73 and
                                        33.13 mW
Decap                                   1.10 nF, sized from the release's own
                                        power, against 1.6 nF
Cells, places, routing and clock tree   New
======================================= ===========================================

The SoC's routing to the macro, its floorplan and its supply straps stay as
for release 1.2. The SoC's chain definition and scan patterns must be rebuilt
from the release's ``ossipee_chains.txt`` or ``ossipee_scan.def``, as listed
below.

========= ======= ===================================
Chains    Flops   Ports
========= ======= ===================================
0 to 2    403     ``scan_in[0:2]``, ``scan_out[0:2]``
3 to 7    402     ``scan_in[3:7]``, ``scan_out[3:7]``
========= ======= ===================================

Sign-off timed the release at +1.063 ns of setup at the slow corner and
+0.034 ns of hold at the fast corner. The mean clock arrival at the registers
is 2.000 ns at the slow corner and 0.802 ns at the fast corner, 0.350 and
0.088 ns later than release 1.2's 1.650 and 0.714 ns (section 7), since the
tree of small buffers is slower, and the port registers lie within 189 ps of
it. The abstract timing of the
Liberty views therefore changes, and the SoC must time the block again with
release 1.5's views. Full-load power is 32.28 mW, of which the RAMs take
9.59 mW, and the static drop is 0.10% (run 025). Idle power is 2.9% and one
stream 30.9% of the new full load at the typical corner. After a scan test a
reset is needed, as for release 1.2.

The hand-off set of release 1.5 holds every file of release 1.1's set
(section 2), each written from the release's own layout. The working build
and the clean build of run 027 gave the same ``SHA256SUMS``, and the release
record of the project holds those files with the final GDS, DEF and
database. Run 027 signed the release off with the record of its figures and
run 028 with the release bars, on the release commit that the README names.

19 Compact release (release 1.6)
================================

Release 1.6 is an area-recovery release of release 1.5 at 8.70 ns for an SoC
whose slot for the block keeps the 1.6:1 shape, the north-east corner for the
process monitor and thermal sensor and the pin edges, but holds at most 92%
of release 1.5's area (Ossipee-DMS Specification, section 22). It is a new
hard macro on a smaller outline, not a drop-in. What the SoC keeps and what
changes is given below.

======================================= ===========================================
Item                                    Release 1.6 against release 1.5
======================================= ===========================================
Ports, registers and function           Same, the chroma order register included;
                                        outputs equal to release 1.2's in every
                                        cycle with ``scan_en`` low
Latency                                 Same, exactly 11 cycles beyond the
                                        window's lines with both output FIFOs
                                        empty, and at most 13 after
                                        backpressure, as in release 1.2
                                        (Ossipee-DMS Specification, section
                                        3.1; section 11)
Pin edges, pin order and pin layers     Same: raw input on the west edge on
                                        Metal3, both output streams on the east
                                        edge on Metal3, clock, reset and scan on
                                        the south edge on Metal4, each in release
                                        1.5's order, which sign-off's frozen table
                                        holds
Keep-out corner and layers              Same size and rules, at the north-east
                                        corner of the new outline (section 4);
                                        signals on Metal1 to Metal5, the grid on
                                        TopMetal1, TopMetal2 free for the SoC
Clocks, modes and port budgets          Same: 8.70 ns in ``func``, 40 ns in
                                        ``shift``, the budgets of section 8
Outline                                 1,745.76 x 1,092.42 um (1,907,103 um2,
                                        1.598:1), against 1,823.52 x 1,141.56 um
Pin positions                           New: west pins at y = 216.30 to 707.28 um
                                        (17.54 um apart), east pins at y = 212.94
                                        to 710.64 um (10.59 um), south pins at x =
                                        1,597.92 to 1,731.84 um (7.44 um)
Supply straps and feed points           Same layers, width and pitch, on the new
                                        outline; 82 feed points with the SoC
                                        straps of section 5
Abstract                                New size and pin positions; the same pin
                                        names, directions, layers, edges and order
Liberty and SDC views                   New, written from the release's layout
Scan chains                             2,842 flops, 2 chains of 356 and 6 of 355
Power at full load                      29.13 mW in sign-off's check, 19.54 mW of
                                        it in standard cells, against 32.28 and
                                        22.69 mW
Decap                                   0.87 nF, sized from the release's own
                                        power, against 1.10 nF
Cells, places, routing and clock tree   New
======================================= ===========================================

The SoC's routing to the macro keeps its topology, since every port stays on
its edge and in its order, but every pin centre moves, so the routes to the
block must be drawn again from the release's abstract. The SoC's TopMetal2
straps must cross the block's TopMetal1 straps as in section 5 for the drop
figure to hold. The SoC's chain definition and scan patterns must be rebuilt
from the release's ``ossipee_chains.txt`` or ``ossipee_scan.def``, as listed
below.

========= ======= ===================================
Chains    Flops   Ports
========= ======= ===================================
0 to 1    356     ``scan_in[0:1]``, ``scan_out[0:1]``
2 to 7    355     ``scan_in[2:7]``, ``scan_out[2:7]``
========= ======= ===================================

Sign-off timed the release at +0.885 ns of setup at the slow corner and
+0.037 ns of hold at the fast corner. The mean clock arrival at the port
registers is 1.947 ns at the slow corner and 0.784 ns at the fast corner, and
the port registers lie within 144 ps of it. The SoC must time the block
again with release 1.6's views. Full-load power is 29.13 mW, of which the
RAMs take 9.59 mW, and the static drop is 0.11% (run 030). Idle power is 2.4%
and one stream 30.6% of the new full load at the typical corner. After a scan
test a reset is needed, as for release 1.5.

The hand-off set of release 1.6 holds every file of release 1.1's set
(section 2), each written from the release's own layout (``make
compact-handoff``). Its ``SHA256SUMS`` (20 files) are equal over three
builds from an empty build folder (runs 031 and 032 and the working build),
and its release record (23 files), written from run 031's build, is checked
by every ``make signoff`` from the commit that adds it.

20 Not checked or estimated
===========================

The following was not checked, or rests on an estimate:

- The kit's density rules were not run, and the block has no metal fill
  (section 5).
- The slow and fast parasitics are the one nominal extraction scaled by 1.12
  and 0.88, not extractions of their own. The layout stages estimate wires
  with one set of values for both corners (Ossipee-DMS Specification, section
  14.1).
- The RAM views are the kit's as given. Their fast view is characterised at
  -55 C, the cells' at -40 C, and sign-off checks the RAMs as black boxes.
- Sign-off's check of the netlist against the RTL proves 12,095 of 12,876
  compare points. The other 781 rest on 64 random runs of 20,000 cycles
  (run 012).
- Equivalence ran with ``scan_en`` at 0 only, and the ``scan_out`` ports were
  not compared. The search for clock-domain crossings takes ``scan_en`` and
  ``scan_in`` as 0 in both modes (run 012).
- Power activity comes from simulations without cell delays, so glitch power
  is left out.
- The static drop assumes the SoC straps of section 5 and ideal supplies at
  the feed points. No dynamic drop was computed, and the decap was sized by
  hand from the switched charge (section 5).
- Capture at speed, with ``scan_en`` switching at 8.70 ns, is not signed off
  (section 10).
- The Liberty models' delay and clock tree path arcs carry no OCV derate
  (section 2), and the slow view's clock to output is 104 ps below sign-off's
  derated figure (run 012).
- The RAM power figures are estimates, because the activity names no RAM
  pin (section 12).
- The release 1.2 change was made on two of the five spare islands only, so
  the other three were not tried in a routed change (section 15).
- Sign-off's check of the release 1.2 netlist against its RTL proves 12,100
  of 12,882 compare points, and rests the other 782 on random runs (run 015).
- The antenna figures of the pins were written by the layout tool and held
  to the final DEF by a project check, but no antenna diode sits on any
  input (section 6).
- Release 1.5's glitch power was judged only by the layout tool's replay of
  3,745 clock edges of the workload run with delays, which gave 1.09 mW of
  glitches in its logic against 1.95 mW in release 1.2's (section 18).
- Sign-off's check of release 1.5's netlist against its RTL rests 388 of
  10,791 compare points on random runs (run 025).
