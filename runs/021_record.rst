.. ============================================================================
.. 021_record.rst    Record run of the four releases
.. ============================================================================

======================================================
Ossipee-DMS Run 021: Releases 1.1 to 1.4, Record Run
======================================================

1 Run
=====

``make signoff THREADS=4 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` ran on a
clean clone of commit 52ccb4f with an empty ``HOME``. It built synthesis and
every layout stage of release 1.1, the 148.5 MHz grade and the wide-line
derivative to GDS, the four hand-off sets and release 1.2's ECO stage, then
ran the sign-off command on the four configurations in turn, each writing its
rows of ``runs/signoff.csv``, and every project check of each. It took
8,941 s and ended with exit 0.

2 Sign-off
==========

The summary lines are given below.

.. code-block:: text

   SIGNOFF PASS ossipee: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS ossipee_eco1: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS ossipee_148: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS ossipee_wide: 30 passed; not applicable: lock, rebuilt, levels, record

The planted faults were caught in every configuration (10 of 10, 4 of 4,
2 of 2 and 4 of 4). The rows that the run wrote for releases 1.1 to 1.3
equal the committed ones, so moving the ``[[macro]]`` and ``[power]``
entries into each configuration changed none of their figures. The
derivative's rows are new. Its figures equal those of run 020 (the same
layout), but for the bench's own run time.

3 Project checks
================

Every project check passed on the four layouts: the gating share, the power
ratios at both corners, the scan flush, the four-state reset, TopMetal2,
keep-out, LEF antenna, scan enable, the views against sign-off, the RAM
schedule, the floorplan and scan rules, the spare lists, the grade's SDC
period and abstract comparison, and the derivative's SDC period and the
failing case of its tree stage's lead floor. ``make release-up-to-date``
found no stale stage of releases 1.1 to 1.3, and the three release records
were equal. The derivative's hand-off ``SHA256SUMS`` (20 files) equal those
of a second build of the same sources in the working build folder.

4 Before and after
==================

The derivative is compared below with release 1.2, both at 8.70 ns. The slack
of each path class comes from ``make wide-classes`` (the layout tool's timing
with extracted parasitics and the released functional constraints, on the
final layouts). The sign-off figures are those of run 021 for the derivative
and run 015 for release 1.2.

======================================= ======================== ========================
Figure                                  Release 1.2              Release 1.4, wide-line
======================================= ======================== ========================
RAM to window, setup slow / fast        +4.386 / +6.785 ns       +3.302 / +6.292 ns
RAM to window, hold slow / fast         +0.433 / +0.156 ns       +0.547 / +0.241 ns
Window to direction, setup slow / fast  +1.544 / +5.554 ns       +1.168 / +5.408 ns
Window to direction, hold slow / fast   +0.509 / +0.161 ns       +0.475 / +0.167 ns
Filter lanes, setup slow / fast         +2.003 / +3.535 ns       +1.525 / +3.444 ns
Filter lanes, hold slow / fast          +0.389 / +0.098 ns       +0.350 / +0.113 ns
RAM read, setup slow / fast             +1.835 / +6.039 ns       +0.970 / +5.725 ns
RAM read, hold slow / fast              +5.427 / +1.883 ns       +5.951 / +2.016 ns
RAM inputs, setup slow / fast           +2.857 / +6.125 ns       +2.907 / +6.132 ns
RAM inputs, hold slow / fast            +0.278 / +0.112 ns       +0.197 / +0.091 ns
Gate enables, setup slow / fast         +1.829 / +3.407 ns       +1.428 / +3.233 ns
Gate enables, hold slow / fast          +0.711 / +0.266 ns       +0.723 / +0.270 ns
Input ports, setup slow / fast          +1.829 / +3.407 ns       +1.408 / +3.227 ns
Input ports, hold slow / fast           +0.377 / +0.113 ns       +0.366 / +0.111 ns
Output ports, setup slow / fast         +1.806 / +3.348 ns       +1.525 / +3.274 ns
Output ports, hold slow / fast          +0.398 / +0.115 ns       +0.427 / +0.116 ns
RAM clock lead, slow corner             0.554 to 0.685 ns        0.631 to 0.974 ns
RAM clock lead, fast corner             0.240 to 0.332 ns        0.286 to 0.496 ns
Sign-off setup, slow / typ / fast       +1.531 / +2.839 /        +0.979 / +2.567 /
                                        +3.431 ns                +3.286 ns
Sign-off hold, slow / typ / fast        +0.296 / +0.170 /        +0.236 / +0.142 /
                                        +0.088 ns                +0.071 ns
Port register skew                      100 ps                   267 ps
Cells after synthesis                   27,986                   27,918
Registers                               3,896                    3,902
Placed cells (sign-off)                 32,266                   32,386
Cell area                               516,280 um2              518,973 um2
Outline                                 1,823.52 x 1,141.56 um   2,167.68 x 1,357.02 um
Die area                                2,081,657 um2            2,941,585 um2
Utilization at placement start          53.88%                   53.91%
Utilization (sign-off)                  55.34%                   54.96%
Wire length                             1,578,941 um             1,577,323 um
Vias                                    228,941                  226,958
Full load, cells + RAMs, typical        33.40 + 9.58 mW          33.84 + 12.38 mW
Full load, cells + RAMs, slow           27.84 + 7.68 mW          28.18 + 9.28 mW
Sign-off power (typical, full load)     42.73 mW                 45.96 mW
Idle, typical / slow                    1.6% / 1.6%              1.8% / 1.8%
One stream, typical / slow              29.7% / 29.7%            29.9% / 29.9%
Gating share                            99.2%                    99.1%
Static IR drop                          0.10%                    0.11%
Decap                                   1.6 nF                   1.61 nF
DRC markers, LVS                        0, clean                 0, clean
======================================= ======================== ========================

5 Diagnosis
===========

The derivative meets every limit with the margins of release 1.2 or close to
them. The RAM read loses 0.87 ns to the larger RAM's 0.85 ns longer read,
which the RAM clock lead of 0.63 to 0.97 ns covers, and it stays the worst
setup path. The longer wires of the larger die cost the window to direction
path 0.38 ns and the RAM capture registers to the window 1.08 ns. Hold at
the fast corner falls from +0.088 to +0.071 ns on the RAM data inputs, whose
clock now leads by more. The port register skew rises from 100 to 267 ps with
the longer tree, inside its 500 ps limit. Wire length is about that of
release 1.2, although the die is 41% larger, since the larger RAMs take most
of the added area.

6 Open
======

- The register spread at the tree stage is 0.298 ns against its 0.30 ns bound
  (run 020).
- DRC treats the RAM as a black box, and density was not checked.
- The rtl check rests 777 of 12,908 compare points on random cycles, and
  equivalence ran with ``scan_en`` at 0.
- The derivative's bench weaknesses are listed in Ossipee-DMS Verification,
  section 13.4.
