.. ============================================================================
.. 010_closure.rst    Sign-off with corner power, scaled views and faults
.. ============================================================================

=========================================
Ossipee-DMS Run 010: Closure Sign-off
=========================================

1 Run
=====

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` was run on a
clean checkout of commit 3e060a3. It rebuilt synthesis, every layout stage to
GDS, the views and the hand-off set, ran the sign-off command and then every
project check. It took 1,663 s. The RTL, constraints and layout scripts are
those of run 008, so the layout came out the same (placement, wires and
figures). What changed since run 008 is listed below.

- The power ratios are computed at the slow corner as well as typical, from
  the same activity, with one report per run and corner.
- The slow and fast views carry sign-off's capacitance scale (1.12 and 0.88)
  and the kit's cut resistances, and are compared with sign-off's figures.
- The abstract's antenna areas are checked against the final layout.
- Ten of the block's own hazards are planted as sign-off faults.
- A probed build of the testbench checks every line RAM operation against the
  slot schedule.

2 Sign-off
==========

The command's verdict was ``SIGNOFF PASS ossipee: 30 passed; not applicable:
frozen, rebuilt, levels, record``. The record check is not applicable in a
run that writes the record, and ``runs/signoff.csv`` came out unchanged. The
figures against run 008 are listed in the table below.

=============================== ================ ================
Figure                          Run 008          Run 010
=============================== ================ ================
Setup slack, func, slow corner  +0.686 ns        +0.686 ns
Hold slack, func, fast corner   +0.061 ns        +0.061 ns
Setup slack, shift, slow corner +31.99 ns        +31.99 ns
Clock latency, skew (slow)      1.708, 0.239 ns  1.708, 0.239 ns
Port register skew              0.142 ns         0.142 ns
Static IR drop                  0.10%            0.10%
DRC, LVS                        0, pass          0, pass
Mutants caught                  93.3%, 95.0%     93.3%, 95.0%
Faults caught                   none listed      10 of 10
Die area goal                   none listed      2,081,657 um2, pass
Idle power, typical / slow      1.1% / not run   1.1% / 1.2%
One stream, typical / slow      28.7% / not run  28.7% / 28.7%
Views against sign-off          not compared     every difference explained
=============================== ================ ================

The faults check planted each patch of ``tests/faults/`` in a copy of the
project. Its items read::

    region_gate_reset        pass  the command exited with 2 and printed 'RESET CHECK FAIL'
    early_tlast_padding      pass  caught by bench:run/test=line_rules
    line_tail_collision      pass  caught by bench:run/test=line_rules
    reset_luma_valid_mask    pass  caught by bench:run/test=reset,seed=3
    reset_chroma_valid_mask  pass  caught by bench:run/test=reset,seed=3
    window_end_step          pass  caught by bench:run/test=workload
    keepout_metal2           pass  the command exited with 2 and printed 'FAIL layer 10/0'
    stage_gate_reset         pass  caught by bench:run/test=random,seed=5
    reset_ready_mask         pass  caught by bench:run/test=workload
    short_frame_three_lines  pass  caught by bench:run/test=frames

Survivor 1 of the mutant check, an extra RAM read at odd steps, still
survives there, because sign-off's bench must stay at the ports. The
project's RAM schedule check catches the same change on its planted case
(Ossipee-DMS Verification, section 9.8).

3 Power at both corners
=======================

The three runs were computed from the same activity at the typical corner
and at the slow corner (1.08 V, 125 C) with the slow SPEF at 1.12 times the
nominal capacitance. Both ratios are met at both corners, and the
specification's targets bind at the slow corner.

============ ============== ============== ========== ==========
Run          Cells, typ     Cells, slow    Share, typ Share, slow
============ ============== ============== ========== ==========
Idle         0.310 mW       0.274 mW       1.1%       1.2%
One stream   7.776 mW       6.496 mW       28.7%      28.7%
Full load    27.109 mW      22.601 mW      100%       100%
============ ============== ============== ========== ==========

Leakage at the slow corner is 4.4 times typical, and 9.7% of idle cell power
there. The typical figures differ from run 008's (0.309, 7.774, 27.130 mW) in
the third digit only, because the check now reads six digits of the power
report.

4 Views against sign-off
========================

The view session had extracted with the cut resistances that the stages'
RC settings leave in the database, a tenth of the kit's, so net resistance
was about 0.16 times sign-off's. It now takes the kit's cut resistances and
scales capacitance as sign-off does, and net resistance agrees within 1%.
The stages themselves still time vias at a tenth of their resistance, which
makes the layout's own timing optimistic against sign-off.

``make compare-views`` gave the table below for ``func`` (view minus
sign-off).

====== ================ ================= ======== ========== =========
Corner Figure           Pin               View     Sign-off   Difference
====== ================ ================= ======== ========== =========
slow   Input setup      m_chroma_tready   1.342 ns 1.400 ns   -57.8 ps
slow   Clock to output  s_raw_tready      3.591 ns 3.685 ns   -93.4 ps
slow   Insertion, max   core_clk          1.840 ns 1.708 ns   +132.1 ps
slow   Insertion, min   core_clk          1.026 ns 1.708 ns   -681.4 ps
typ    Input setup      m_chroma_tready   0.806 ns 0.846 ns   -39.2 ps
typ    Clock to output  s_raw_tready      2.207 ns 2.265 ns   -57.9 ps
typ    Insertion, max   core_clk          1.184 ns 1.096 ns   +87.3 ps
typ    Insertion, min   core_clk          0.659 ns 1.096 ns   -437.4 ps
fast   Input setup      m_chroma_tready   0.496 ns 0.524 ns   -28.0 ps
fast   Clock to output  s_raw_tready      1.430 ns 1.468 ns   -37.4 ps
fast   Insertion, max   core_clk          0.802 ns 0.743 ns   +59.0 ps
fast   Insertion, min   core_clk          0.450 ns 0.743 ns   -293.4 ps
====== ================ ================= ======== ========== =========

Every row is over 5 ps, and the script splits each difference into its
causes. At the slow corner they are as follows.

- Input setup: sign-off launches the input from the reference pin's latency
  at the 5% late derate (-85.4 ps), and its driving cells on the port
  (-13.0 ps) and on ``core_clk`` (+24.6 ps) shift the figure. The rest is
  +16.0 ps.
- Clock to output: the view's arcs carry no derate (-179.6 ps), while
  sign-off also captures at the derated reference latency (+85.4 ps). The
  driving cell on ``core_clk`` gives -27.2 ps and the rest +27.9 ps.
- Insertion: the view gives the latest sink (+141.5 ps against the mean of
  the registers, which sign-off reports) and the earliest, which is a RAM
  clock pin 0.5 ns ahead of the registers. Sign-off counts registers only.

Views written from sign-off's own SPEF files left a rest within 4 ps in
every row but the minimum insertion, so the rests above come from the
extractor of the view session, which reads about 3% more capacitance than
sign-off's with the same rules. The view's clock to output is therefore
optimistic by the derate alone, and the SoC must apply its own OCV to the
macro's arcs (Ossipee-DMS Integration Notes, section 2).

5 Antennas at the pins
======================

``make lef-antenna`` summed the gate and diffusion areas of the cell pins on
each port's net in the final DEF and compared them with the abstract::

    96 signal pins (41 inputs, 55 outputs), 0 with a missing or wrong figure

Every port reaches exactly one buffer pin, with no diode and no RAM pin. The
abstract's lines for two pins read::

    PIN s_raw_tlast       ANTENNAGATEAREA 0.213200 LAYER Metal3 ;   (input4937/A, sg13g2_buf_2)
    PIN m_chroma_tdata[0] ANTENNADIFFAREA 0.708600 LAYER Metal3 ;   (hold5439/X, sg13g2_buf_1)

No diode was added at the inputs, so the SoC's router must repair its side of
each input net with these figures.

6 Worst paths
=============

The five worst setup paths of ``func`` at the slow corner, from sign-off's
report and summed by ``scripts/worst_paths.py``, are listed below. All five
run from the window's pixel registers through the direction detector's
gradient sums, in 45 or 46 cell stages, and the launch clock arrives 0.13
to 0.14 ns later than the capture clock.

=== ======== ============================== =============================== ==========
No. Slack    Start                          End                             Data
=== ======== ============================== =============================== ==========
1   +0.686   u_window.window_pixels[192]    u_direction.horizontal[25]      7.284 ns
2   +0.699   u_window.window_pixels[252]    u_direction.vertical[25]        7.276 ns
3   +0.790   u_window.window_pixels[252]    u_direction.vertical[24]        7.181 ns
4   +0.815   u_window.window_pixels[192]    u_direction.horizontal[24]      7.171 ns
5   +0.926   u_window.window_pixels[192]    u_direction.horizontal[23]      7.051 ns
=== ======== ============================== =============================== ==========

Logic depth limits these paths, since no cell stage is over 0.63 ns
(clock to Q of a window register) and wires add little. A faster adder
structure for the gradient sums, or a register between the absolute
differences and the sums (the latency bound leaves three cycles), would
gain most. Clocking the detector's branch 0.13 ns later would gain that
much without an RTL change.

The five worst hold paths are the same in both modes at the fast corner,
because the scan data pins are timed in both.

=== ======== ============================================= ======================================== ==============================
No. Slack    Start                                         End                                      Limited by
=== ======== ============================================= ======================================== ==============================
1   +0.061   ``scan_in[4]``                                ``u_line_buffer.capture[56]``, SCD       0 ns minimum input delay, one
                                                                                                    input buffer and a 134 fF wire
2   +0.077   ``u_line_buffer.assembly[17]``                ``g_ram[0]`` RAM data pin                RAM clock 0.18 ns early, RAM
                                                                                                    hold of 0.34 ns
3   +0.079   ``u_input.beat_pixels[12]``                   ``g_ram[0]`` RAM data pin                As row 2
4   +0.084   ``u_luma_filter.g_lane[1]``                   ``u_config.coefficients[24]``, SCD       Chain neighbours, one flop
             ``.coefficient_operand[3][1]``                                                         clock to Q apart
5   +0.087   ``u_luma_filter.g_lane[1]``                   ``u_config.coefficients[31]``, SCD       As row 4
             ``.coefficient_operand[3][3]``
=== ======== ============================================= ======================================== ==============================

Hold margin would come first from a delay cell on ``scan_in[4]``, which the
SoC's own 0 ns minimum delay leaves bare, and from a smaller RAM clock lead,
which the RAM read path can spare at the fast corner. The setup slack of
``shift`` (+31.99 ns) follows the same path as ``func``.

7 Project checks
================

The project's checks gave the figures below on the final layout.

===================== ======================================= ================ =======
Check                 Figure                                  Target           Result
===================== ======================================= ================ =======
Gating share          99.7%                                   at least 90%     pass
Power ratios          see section 3                           15% and 42%      pass
Scan flush            8 of 8 chains, 0 mismatches             all chains       pass
Four-state reset      0 unknown control outputs               none             pass
TopMetal2             0 shapes, 0 TM2.bR faults               none             pass
RAM schedule          8,352 operations in 4 runs, 0 wrong     none wrong       pass
Keep-out in the GDS   no shape below TopMetal1                none             pass
LEF antenna areas     96 pins, 0 missing or wrong             none             pass
Views against         12 rows, every difference explained     explained        pass
sign-off
===================== ======================================= ================ =======

Each of these checks also failed on its planted case in the same run or in
CI (``make own-checks-tests``, ``test-lef-antenna``, ``test-compare-views``,
``test-handoff``).

8 Not checked
=============

The kit's density rules were not run, and the layout has no metal fill. The
slow and fast parasitics rest on one nominal extraction scaled by 1.12 and
0.88. The rtl check rests 782 of 12,876 compare points on random cycles.
Equivalence and crossings are judged with ``scan_en`` at 0. The RAM power
figures are estimates, because the activity names no RAM pin.

For the workload window at the typical corner the project's check gives
12.77 mW in the register group where sign-off's power check gives 18.63 mW,
with the clock and combinational groups within 0.2 mW of each other. The
check computes power in the layout tool. The same netlist, SPEF and SAIF read
into OpenSTA, which sign-off runs, give 18.51 mW of registers, close to
sign-off's figure. The layout tool's register power is therefore lower on
the same inputs, and the cause inside the tool was not found. The ratios from OpenSTA's figures, listed below, meet both targets as
well, so the verdict does not rest on the tool.

============ ============== ============== ========== ==========
Run          Cells, typ     Cells, slow    Share, typ Share, slow
============ ============== ============== ========== ==========
Idle         0.366 mW       0.320 mW       1.1%       1.2%
One stream   9.750 mW       8.160 mW       29.6%      29.7%
Full load    32.950 mW      27.440 mW      100%       100%
============ ============== ============== ========== ==========
