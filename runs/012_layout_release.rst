.. ============================================================================
.. 012_layout_release.rst    Release 1.1 layout sign-off with the record
.. ============================================================================

=====================================================
Ossipee-DMS Run 012: Layout of Release 1.1
=====================================================

1 Run
=====

Run 012 built the release 1.1 layout from a clean checkout of commit e0814d7
with ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``:
synthesis, every layout stage to GDS, the hand-off set, the sign-off command
and every project check. It took 1,613 s and ended with exit status 0. The
RTL is that of the freeze (commit a6595df), and synthesis gave the same
netlist as release 1.0, byte for byte.

The layout differs from release 1.0 in five ways. The stages take the kit's
wire and via resistances (Ossipee-DMS Specification, section 14.1), the
global placement stage adds five spare islands (section 12.6), the detailed
routing stage inserts 1.6 nF of decap cells before the router (section
11.1), the ``shift`` SDC leaves ``scan_en`` free (section 13.1), and the power
check runs in OpenSTA (section 11). The final stage streams the GDS without
time stamps.

2 Sign-off
==========

The command's verdict was ``SIGNOFF PASS ossipee: 30 passed; not applicable:
frozen, rebuilt, levels, record``. The record check wrote 16 figures to
``runs/signoff.csv`` and compared none, as ``--record`` does. Faults were
caught 10 of 10 and the die-area goal held. The figures against run 011 are
listed below.

=================================== ====================== ======================
Figure                              Run 011 (release 1.0)  Run 012
=================================== ====================== ======================
Logic cells placed (ties included)  32,348                 32,026
Spare cells                         0                      240
Decap cells                         0                      49,780
Fill cells                          76,042                 29,536
Antenna diodes                      0                      2
Setup, func, slow/typ/fast          +0.686/+2.822/+3.410   +1.528/+2.839/+3.431
Hold, func, slow/typ/fast           +0.196/+0.115/+0.061   +0.296/+0.169/+0.088
Setup, shift, slow/typ/fast         +31.99/+33.45/+34.12   +32.29/+33.54/+34.24
Hold, shift, slow/typ/fast          +0.196/+0.115/+0.061   +0.296/+0.169/+0.088
Clock insertion, slow/typ/fast      1.708/1.096/0.743 ns   1.650/1.058/0.714 ns
Clock skew, port register skew      0.239, 0.142 ns        0.270, 0.100 ns
Clock pin slew (typical)            54 ps                  57 ps
Static IR drop, VDD/VSS             0.09%/0.10%            0.10%/0.09%
DRC, LVS                            0 markers, pass        0 markers, pass
Wire length                         1,546,040 um           1,568,712 um
Power check of sign-off (typical)   42.43 mW               42.70 mW
Coverage, lines and branches        100%, 99.4%            100%, 99.4%
Mutants caught                      93.3%, 95.0%           93.3%, 95.0%
=================================== ====================== ======================

The command's summary lines, in the order that the checks finished, read:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 70 s
   PASS  slack        30 of 30 items passed, 233 s
   PASS  clocks       10 of 10 items passed, 391 s
   PASS  lvs          10 of 10 items passed, 402 s
   PASS  routing      6 of 6 items passed, 560 s
   PASS  power        3 of 3 items passed, 580 s
   PASS  ir           2 of 2 items passed, 768 s
   PASS  drc          3 of 3 items passed, 1148 s
   PASS  faults       10 of 10 items passed, 100 s
   SIGNOFF PASS ossipee: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst setup path at the slow corner, from sign-off's report, ends:

.. code-block:: text

   Startpoint: u_window.window_pixels[193]$_DFFE_PP_
   Endpoint: u_direction.horizontal[25]$_DFF_P_
                                           8.1700   data arrival time
                                           9.6982   data required time
                                           1.5281   slack (MET)

Slacks are in ns. The setup slack at the slow corner grew by 0.84 ns. With
the kit's cut resistance the stages repaired the paths that sign-off finds
worst, where the platform's values had led them to other paths. The worst
setup path still runs from the window registers to the direction detector.
The worst hold path at the fast corner now ends at a line RAM's ``A_DIN``
pin, where release 1.0's ran from ``scan_in[4]``.

The notes that the command printed are those of run 011 but one. Density was
not checked, the rtl check rests 781 of 12,876 compare points on random
cycles, equivalence is judged with ``scan_en`` at 0, and the slow and fast
parasitics are the nominal extraction scaled by 1.12 and 0.88. The crossings
check now searches ``shift`` too, with ``scan_en`` and ``scan_in`` taken as 0.

3 Stage slack against sign-off
==============================

``make correlation-before`` and ``make correlation-after`` time each saved
stage database at both corners with the flow's own constraints, as the stage
saw it: placement estimates after the tree, global-route estimates on the
stage's guides, and the nominal extraction of the routed stages. Each table
gives the worst setup and hold slack and the slack at sign-off's worst setup
endpoint (slow) and worst hold endpoint (fast) of the same layout. The stages
leave ``scan_en`` free, so the clock gates' test enables set their fast setup
figure, which sign-off's ``func`` mode does not time. That alone puts the
stages' fast setup WNS about 0.5 ns below sign-off's.

Before, on the release 1.0 databases with the platform's values (run 011).
The endpoints are ``u_direction.horizontal[25]$_DFF_P_/D`` and
``u_line_buffer.capture[56]$_DFF_P_/SCD``.

============ ====== ========== ========== ============ ============
Stage        Corner Setup WNS  Hold WNS   Setup end    Hold end
============ ====== ========== ========== ============ ============
Tree         slow   0.591      0.277      0.659        0.677
Tree         fast   2.194      0.100      5.193        0.452
Global route slow   0.667      0.234      0.667        0.234
Global route fast   2.709      0.102      5.199        0.121
Routed       slow   0.710      0.187      0.710        0.187
Routed       fast   2.806      0.067      5.239        0.067
Sign-off     slow   0.686      0.196      0.686        0.196
Sign-off     fast   3.410      0.061      not listed   0.061
============ ====== ========== ========== ============ ============

After, on the run 012 databases with the project's values. The endpoints are
``u_direction.horizontal[25]$_DFF_P_/D`` and
``u_line_buffer.g_ram[0].u_line_ram.u_sram/A_DIN[12]``.

============ ====== ========== ========== ============ ============
Stage        Corner Setup WNS  Hold WNS   Setup end    Hold end
============ ====== ========== ========== ============ ============
Tree         slow   1.447      0.265      1.565        0.320
Tree         fast   2.891      0.099      5.586        0.125
Global route slow   1.474      0.271      1.626        0.377
Global route fast   2.888      0.101      5.581        0.148
Routed       slow   1.541      0.278      1.541        0.282
Routed       fast   2.942      0.096      5.553        0.112
Sign-off     slow   1.528      0.296      1.528        0.296
Sign-off     fast   3.431      0.088      not listed   0.088
============ ====== ========== ========== ============ ============

The routed rows are those of detailed routing, the ECO stage and the final
stage alike, since the ECO found nothing to fix. On the worst setup endpoint
the routed database reads 13 ps above sign-off (24 ps in run 011), within the
50 ps asked. On the worst hold endpoint it reads 24 ps above sign-off at the
fast corner (6 ps in run 011). At global route the setup estimate now lies
54 ps below sign-off, against 19 ps below in run 011, and after the tree
81 ps below, against 95 ps. Sign-off's fast setup report lists only its worst
paths, so it gives no slack at the slow corner's worst endpoint.

4 Scan enable
=============

``make scan-enable`` timed the ``scan_en`` tree with the ``shift``
constraints at each corner. The tree has 735 buffers and inverters, a fanout
of 8 at most, and 3,965 test enable pins. Release 1.0's tree of 798 cells
was timed by neither sign-off mode.

=============== ============ =========== ================== ============
Corner          Setup slack  Hold slack  Insertion delay    Worst slew
=============== ============ =========== ================== ============
slow_1p08V_125C +32.81 ns    +0.469 ns   0.137 to 1.594 ns  0.322 ns
typ_1p20V_25C   +33.72 ns    +0.290 ns   0.088 to 1.039 ns  0.222 ns
fast_1p32V_m40C +34.26 ns    +0.182 ns   0.060 to 0.708 ns  0.150 ns
=============== ============ =========== ================== ============

The detail stage's own check read 0.779 ns of worst slew after repair, on
placement estimates, and the final stage's 0.314 ns on the extracted layout,
both against the limit of 2.507 ns.

5 Power, leakage and gating
===========================

The power check ran in OpenSTA at both corners on the same activity. Cell
power is standard cells only, as the ratios count it, and leakage is that of
the block. Run 011's figures are OpenSTA's on the release 1.0 layout, taken
with the same script, and its reports were the layout tool's.

==================== ============= ============= ============= =============
Figure               Run 011, typ  Run 012, typ  Run 011, slow Run 012, slow
==================== ============= ============= ============= =============
Idle, cells          0.335 mW      0.534 mW      0.294 mW      0.437 mW
One stream, cells    9.684 mW      9.915 mW      8.101 mW      8.283 mW
Full load, cells     33.067 mW     33.402 mW     27.547 mW     27.844 mW
Full load, RAMs      9.575 mW      9.575 mW      7.682 mW      7.682 mW
Leakage              7.96 uW       45.40 uW      38.45 uW      47.83 uW
Leakage in decap     0             37.43 uW      0             9.33 uW
Idle ratio           1.0%          1.6%          1.1%          1.6%
One-stream ratio     29.3%         29.7%         29.4%         29.7%
==================== ============= ============= ============= =============

The idle power rose by 0.2 mW at the typical corner. Of the 0.534 mW, the 22
spare flops, which clock in every cycle, take 0.11 mW, the two leaf buffers
that serve only them 0.03 mW and the decap cells' leakage 0.04 mW (OpenSTA's
instance power of the idle run on the run 012 layout). At full load the check gives 42.98 mW
of cells and RAMs at the typical corner, against 42.70 mW in sign-off's own
power check of the same run, 0.7% apart. Sign-off computes power at the
typical corner only, so the slow corner's 35.53 mW has no figure of its own
to stand against.

The gating share is 3,884 of 3,916 flops, 99.2%, against 99.7% in run 011.
The 22 spare flops are the difference.

6 Project checks and hand-off set
=================================

Every project check passed: the gating share, the power ratios at both
corners, the scan flush through all 8 chains (490, 490, 490, 490, 489, 489,
489, 489 flops), the four-state reset with no unknown control output,
nothing on TopMetal2, the RAM schedule on 8,352 operations in 4 runs, the
scan enable check, the keep-out check of the final GDS, the antenna figures
of the abstract on 96 pins, and the comparison of the views with sign-off
and its failing cases. The floorplan and scan rule check passed every item.
``make views`` collected 20 files with the spare list, and the GDS of this
build is byte for byte that of a build of the same commit in another folder.

The comparison of the Liberty views with sign-off flags all 12 rows over
5 ps, as in run 010, for the same causes. The slow clock to output is 104 ps
below sign-off's derated figure (93 ps in run 010), 232 ps of it the view
arc's missing derate.

7 Trial runs
============

The settings of this run were decided on trial layouts of the same commits
before it, each a full rebuild, since every flow file is an input of every
stage:

- The kit's cut resistance alone, timed on the release 1.0 databases, moved
  the routed stages' slow setup from 0.710 to 0.702 ns and their fast hold
  from 0.067 to 0.060 ns, against sign-off's 0.686 and 0.061 ns.
- Values set per corner dropped the global-route estimate of the same
  database from 0.667 to 0.033 ns at the slow corner, a fault of the layout
  tool's estimate, so one set serves both corners.
- Scaling the routed stages' extraction by 1.12 and 0.88 put their slow setup
  110 ps below sign-off's, against 16 ps above at nominal, so the extraction
  stays nominal.
- 1.5 nF of decap with oxide-estimated cell capacitance (41,597 cells)
  passed sign-off's DRC, LVS and routing checks with no marker.
- The layout with the spares and the new values passed sign-off's slack,
  clocks, electrical, sdc, parasitics and corners checks with a slow setup
  slack of +1.510 ns and a fast hold slack of +0.087 ns.
- The shift SDC with ``scan_en`` free, on the release 1.0 layout, passed the
  slack, electrical, sdc and crossings checks with no new miss.

8 Not checked
=============

The kit's density rules were not run, and the block has no metal fill. The
spare cells were not used in a metal-only change, so no routed ECO on them
was tried. The decap was sized from the switched charge and a stated droop
allowance, with no dynamic drop analysis. Capture at speed, with ``scan_en``
switching at 8.70 ns, is timed only by the layout stages. Equivalence is
judged with ``scan_en`` at 0.
