.. ============================================================================
.. 028_release.rst    Release run of releases 1.1 to 1.5
.. ============================================================================

=======================================================
Ossipee-DMS Run 028: Release 1.5, Release Run
=======================================================

1 Run
=====

``make signoff THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` ran in the
clone of run 027, a clean checkout of the release commit 4f7d607 with an
empty ``HOME``, right after that run, which changed no committed file. Every
layout and hand-off set of run 027 was up to date, so no stage ran again. It
ran the five sign-off configurations side by side with the release bars,
then every project check of each, ``make release-up-to-date`` and the
release records of releases 1.1 to 1.4. It took 4,531 s and ended with
exit 0.

2 Sign-off
==========

The summary lines are given below.

.. code-block:: text

   SIGNOFF PASS ossipee: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ossipee_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ossipee_148: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ossipee_wide: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ossipee_low_power: 32 passed; not applicable: rebuilt, levels

The lock check passed in each configuration. The record check compared every
figure with ``runs/signoff.csv`` (18 items for releases 1.1 to 1.3, 19 for
releases 1.4 and 1.5), and the planted faults were caught (10 of 10, 4 of 4,
2 of 2, 9 of 9 and 3 of 3). Under the release bars the sign-off command does
not run the kit's extra DRC rules on a design over 10,000 cells (590 rules
ran, against 862 in run 027), and they ran clean on all five layouts in run
027. Neither run checked density.

3 Project checks and records
============================

Every project check of the five layouts passed: the gating share (99.2%,
99.2%, 99.1%, 99.1% and 98.9%), the power ratios at both corners, the scan
flush, the four-state reset, TopMetal2, keep-out, LEF antenna, scan enable,
the views against sign-off, the RAM schedule, the floorplan and scan rules,
the spare lists, the grade's and the derivative's own checks with their
failing cases, and release 1.5's floorplan check with the 55% bound, gating
check, lockstep bench and latency check, each with its failing cases. The
gating check passed on the ``idle``, ``one_stream``, ``backpressure``,
``workload`` and ``config`` runs of release 1.5's netlist, and every new
gate opened on no more edges than its bank loaded in the ``workload`` run
(6,492 and 6,463 for the two coefficient gates). ``make release-up-to-date``
found no stale stage of releases 1.1 to 1.5, and the records of releases 1.1
to 1.4 were equal (23, 25, 23 and 23 files).

Release 1.5's final GDS, DEF, database and hand-off set from this build were
then written into its release record (``make release-record RELEASE=1.5``,
``eco/release-1.5.sha256``, 23 files, GDS SHA-256 3d4d2b5b...). The record
equals the same files of the working build, which built the same sources
for runs 025 and 026, and ``make release-checks`` there found all five
records equal. ``make signoff`` checks it from the commit that adds it.

CI (``make ci``, 44 steps in four lanes) then passed on a clean clone of
commit fea6f85, which adds only this record, documents and release 1.5's
release record, with an empty ``HOME``, in 1,010 s.

4 Release 1.5 against release 1.2
=================================

The sign-off figures are those of this run for release 1.5 and of run 027 for
release 1.2; they equal runs 025 and 015. The slack of each path class comes
from ``make lp-classes`` (the layout tool's timing with extracted parasitics
and the released functional constraints, on the final layouts).

=========================================== ========================= =========================
Figure                                      Release 1.2               Release 1.5
=========================================== ========================= =========================
Cells after synthesis                       27,941 (release 1.1's     25,090 (24,352 logic)
                                            netlist, 26,963 logic)
Placed cells (without decap and fill)       32,266                    29,642
Flops, spares included                      3,916                     3,219
Clock gates                                 49                        58
Tree buffers (``buf_16``, ``buf_8``,        791 (70, 172, 465, 66,    920 (0, 52, 85, 783, 0)
``buf_4``, ``buf_2``, ``buf_1``)            18)
Clock pins                                  3,920                     3,223
Routed clock wire                           120,852 um                101,718 um
Utilization at placement start             53.88%                    50.65% (at most 55%)
Utilization of the final layout             55.34%                    51.86%
Wire                                        1,578,940 um              1,491,003 um
Setup, ``func``, slow / typical / fast      +1.531 / +2.839 /         +1.063 / +2.473 /
                                            +3.431 ns                 +3.178 ns
Hold, ``func``, slow / typical / fast       +0.296 / +0.170 /         +0.189 / +0.095 /
                                            +0.088 ns                 +0.034 ns
Setup, ``shift``, slow                      +32.25 ns                 +32.05 ns
Mean clock arrival, slow / fast             1.651 / 0.714 ns          2.000 / 0.802 ns
Port register skew, ``func``, slow          100 ps                    189 ps
Block power, full load, typical             42.726 mW                 32.278 mW
RAMs                                        9.592 mW                  9.593 mW
Standard cells (goal at most 29.82 mW)      33.134 mW                 22.686 mW (68.5%)
Clock tree, registers, logic                7.120, 18.771, 7.243 mW   4.094, 13.691, 4.901 mW
(sign-off's groups)
Leakage                                     0.045 mW                  0.033 mW
Energy of the workload window               3,045 nJ                  2,300 nJ
Idle and one stream, typical corner         1.6%, 29.7%               2.9%, 30.9%
Idle and one stream, slow corner            1.6%, 29.7%               2.8%, 31.0%
Flops behind clock gates                    99.2%                     98.9%
Static IR drop                              0.10%                     0.10%
Decap                                       1.6 nF                    1.10 nF
DRC, LVS                                    0 markers, clean          0 markers, clean
=========================================== ========================= =========================

The worst slack of each path class, in ns, is given below: setup at the slow
and fast corners, hold at the slow and fast corners.

===================== ================================ ================================
Path class            Release 1.2                      Release 1.5
===================== ================================ ================================
RAM to window         4.386 / 6.785, 0.433 / 0.156     4.151 / 6.681, 0.384 / 0.106
Window to direction   1.544 / 5.554, 0.509 / 0.161     1.130 / 5.350, 0.473 / 0.181
Filter lanes          2.003 / 3.535, 0.389 / 0.098     1.079 / 3.476, 0.365 / 0.112
RAM read              1.835 / 6.039, 5.427 / 1.883     1.704 / 5.962, 5.564 / 1.995
RAM inputs            2.857 / 6.125, 0.278 / 0.112     3.033 / 6.243, 0.157 / 0.057
Gate enables          1.829 / 3.407, 0.711 / 0.266     1.376 / 3.198, 0.676 / 0.253
Input ports           1.829 / 3.407, 0.377 / 0.113     1.199 / 3.103, 0.327 / 0.121
Output ports          1.806 / 3.348, 0.398 / 0.115     1.377 / 3.278, 0.436 / 0.117
===================== ================================ ================================

The RAM clock leads at the final layout are 0.437 to 0.530 ns at the slow
corner (release 1.2: 0.554 to 0.685 ns).

5 Left open
===========

- One mutant in the release's new logic survives (Ossipee-DMS Verification,
  section 14.4).
- The rtl check rests 777 to 782 of about 12,900 compare points of releases
  1.1 to 1.4, and 388 of 10,791 of release 1.5, on random cycles, as in
  earlier runs.
- The kit's extra DRC rules and density were not run under the release bars.
