.. ============================================================================
.. 001_trial_synthesis.rst    Trial synthesis and the choice of TAPS
.. ============================================================================

=========================================
Ossipee-DMS Run 001: Trial Synthesis
=========================================

1 Run
=====

The complete RTL was synthesized at the slow corner (1.08 V, 125 C) with the
functional constraints and every register kept, once for each TAPS value of
7, 9, 11 and 13. The RTL was the uncommitted state on top of commit 40d27fc,
whose eleven files hash to ``f861d1ec7abf`` (``sha256sum rtl/*.sv |
sha256sum``). Each netlist took under five seconds on four threads. The
netlists at TAPS = 9 and 13 were then taken through the floorplan, power grid,
global placement and scan stitching stages.

Cell counts leave out buffers, tie cells and the four RAMs, as the size check
of the sign-off counts them. Area is the standard-cell area without the RAMs,
which add 600,410 um2.

2 Cell count against TAPS
=========================

The synthesized netlists are listed in the table below. WNS and TNS are
synthesis timing with ideal clocks and wire loads by fan-out, before any
repair.

==== =========== ======= ========= ========== ======== ========
TAPS Logic cells Buffers Registers Area (um2) WNS (ns) TNS (ns)
==== =========== ======= ========= ========== ======== ========
7    18,257      834     2,822     293,826    -0.879   -4.535
9    20,998      944     3,158     333,966    -0.594   -2.665
11   23,926      916     3,526     375,999    -0.871   -5.364
13   26,856      1,025   3,894     417,965    -1.119   -10.371
==== =========== ======= ========= ========== ======== ========

Each tap adds about 1,430 cells and 180 registers over both lanes, against
the 1,300 cells of the plan. The rest of the design is smaller than planned:
at TAPS = 9 the whole block has 20,998 cells, where the plan expected about
30,500 before buffering.

3 Choice of TAPS
================

The specification's size estimate is 32,000 cells, and TAPS may lie between 7
and 13 after trial synthesis. Every value in that range stays below the
estimate, so TAPS = 13 is the one nearest 32,000 (26,856 cells, 5,144 short).
It must be the default of the top's parameter, because the sign-off reads the
RTL without overrides.

TAPS = 13 also gives the die the width that the north RAM row needs. The
comparison below is of the two placed layouts.

=============================== ====================== ======================
Figure                          TAPS = 9               TAPS = 13
=============================== ====================== ======================
Die (um)                        1,743.4 x 1,092.4      1,823.0 x 1,141.6
North-east RAM                  below the keep-out     in the north row
Utilization at placement start  53.83 %                53.89 %
Cell area after placement (um2) 378,894                476,950
Setup WNS, slow corner (ns)     +1.338                 +1.254
Setup TNS, slow corner (ns)     0.000                  0.000
Hold WNS, both corners (ns)     -0.570                 -0.519
=============================== ====================== ======================

At TAPS = 9 the die is narrower than the 1,760 um of the RAM row, and the
floorplan moves the north-east RAM below the keep-out, which narrows the
channel at its east end. At TAPS = 13 both north RAMs sit in the top row as
planned.

4 Worst paths
=============

In synthesis the only negative endpoints are the gradient sums of the
direction detector, which are loaded straight from the window registers in
one cycle. At TAPS = 13 seventeen endpoints are negative, all of them there:

.. code-block:: text

   Endpoint u_direction.horizontal[12]$_DFF_P_/D, slack -1.1190, from u_window.window_pixels[192]$_DFFE_PP_/CLK
   Endpoint u_direction.horizontal[25]$_DFF_P_/D, slack -1.0288, from u_window.window_pixels[156]$_DFF_P_/CLK
   Endpoint u_direction.vertical[25]$_DFF_P_/D, slack -0.9999, from u_window.window_pixels[252]$_DFF_P_/CLK

The synthesis estimate of the layout (wires, tree and port buffers) meets
8.70 ns at every TAPS value, by 0.02 ns at 13, on the same paths. After global
placement, with the layout's repair, they lead the report with 1.254 ns to
spare, just ahead of the RAM read paths (1.353 ns):

.. code-block:: text

   Startpoint: u_window.window_pixels[156]$_DFF_P_
   Endpoint: u_direction.horizontal[25]$_DFF_P_
                                        1.254   slack (MET)
   Startpoint: u_line_buffer.g_ram[2].u_line_ram.u_sram
   Endpoint: u_line_buffer.capture[130]$_DFF_P_
                                        1.353   slack (MET)

The hold misses are the RAM data inputs. The worst is ``A_DIN[3]`` of
``g_ram[0]``, loaded from ``u_line_buffer.assembly[3]``, at -0.52 ns against
the 0.98 ns of hold that the RAM asks for, with ideal clocks. These are
repaired after the clock tree, as planned.

5 Equivalence
=============

At TAPS = 13 the synthesized netlist was proved equal to the RTL in 9 s, and
the scan-stitched netlist after global placement, with ``scan_en`` held low
and ``scan_out`` taken off both sides, in 8 s. The same two proofs passed at
TAPS = 9.

6 Not covered
=============

The following was not run or gave no result:

- The bench on the netlists, the clock tree, routing and the sign-off timing.
  Placed figures use ideal clocks and placement parasitics.
- The RTL was still being edited during the trial, and counts of the same
  TAPS value moved by up to 140 cells between runs in the same hour. The table
  holds one snapshot only.
- One proof of a TAPS = 13 scan netlist against RTL of a later edit gave no
  answer after 9.5 minutes (exit 2, no relation between the registers). The
  proof budget of 30 minutes bounds such a run in CI.
