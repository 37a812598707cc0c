.. ============================================================================
.. 008_full_signoff.rst    First full sign-off and project checks
.. ============================================================================

=========================================
Ossipee-DMS Run 008: Full Sign-off
=========================================

1 Run
=====

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` rebuilt the
block from synthesis to GDS and ran the sign-off command on it, then the
project's own checks. The RTL, constraints and layout scripts were those of
commit a6595df (RTL freeze). The run wrote ``runs/signoff.csv``. A second
build of the layout from the same sources, made by the own checks, placed
every component exactly as the first.

2 Sign-off
==========

The command's verdict was ``SIGNOFF PASS ossipee: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``. Its main figures are listed in the
table below.

=============================== =========================================
Figure                          Value
=============================== =========================================
Setup slack, func, slow corner  +0.686 ns
Hold slack, func, fast corner   +0.061 ns
Setup slack, shift, slow corner +31.99 ns
Clock latency, skew             1.708 ns, 0.239 ns (slow corner)
Port register skew              0.142 ns
Clock pin slew (typical)        54 ps
Static IR drop                  0.10% (1.19 mV, VSS), 0.09% (VDD)
Power, workload window          42.43 mW (9.59 mW of it in the RAMs)
Cells, synthesis                27,941 (26,963 logic)
Placed cells, utilization       32,348, 55.2% of the core
Wire length                     1,546,040 um, 223,039 vias
DRC, LVS, router markers        0, pass, 0
Coverage                        100% of lines, 99.4% of branches
Mutants caught                  93.3% of 30, 95.0% of 20 in control
=============================== =========================================

Notes that the command printed, and what each leaves out::

    PASS  drc    note: density was not checked
    PASS  rtl    note: not a full proof: 782 of 12876 compare points rest on
                 20000 random cycles (u_chroma.cb_rounded[0], ...)
    PASS  equiv  note: compared only with scan_en = 0
    PASS  corners note: IHP_rcx_patterns.rules is nominal only: max and min
                 RC are its capacitance times 1.12 and 0.88
    PASS  mutants note: survivor 1, 14 (all) and 100 (control)

The surviving mutants change nothing at the ports that a test can reach: an
extra read of a RAM whose data the next read replaces (1), a flush term that
the line count already covers (14), and a busy term that the output stage's
own busy bit always covers during the drain (100). The verification document
gives the reasoning for each.

3 Project checks
================

The project's own checks gave the figures below, on the final netlist with
the typical SPEF for power.

===================== =========================== ================ =======
Check                 Figure                      Target           Result
===================== =========================== ================ =======
Gating share          99.7% (3,884 of 3,894)      at least 90%     pass
Idle power            0.309 mW, 1.1% of full load at most 15%      pass
One-stream power      7.774 mW, 28.7% of full     at most 42%      pass
Full load power       27.130 mW (cells only)
Scan flush            8 of 8 chains, 0 mismatches all chains       pass
Four-state reset      0 unknown control outputs   none             pass
TopMetal2             0 shapes, 0 TM2.bR faults   none             pass
Keep-out in the GDS   no shape below TopMetal1    none             pass
===================== =========================== ================ =======

The project's full-load figure (27.13 mW) is cell power only at the typical
corner over the workload's power window, and the sign-off figure (42.43 mW)
includes 9.59 mW in the RAMs. The remaining 5.7 mW lie in the register group,
which the layout tool that computes the project's figure rates lower than
OpenSTA on the same activity (run 010).

4 Not checked
=============

The kit's density rules were not run, and the layout has no metal fill; the
SoC's fill step must leave the keep-out empty. Timing of the slow and fast
corners rests on nominal extraction scaled by the sign-off command.
