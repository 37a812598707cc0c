.. ============================================================================
.. 011_release.rst    Release 1.0 sign-off with the release bars
.. ============================================================================

=========================================
Ossipee-DMS Run 011: Release 1.0
=========================================

1 Run
=====

Release 1.0 is commit 8b58a6c. On a clean checkout of it,
``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS="--release --record"``
built synthesis, every layout stage to GDS and the hand-off set, and then
stopped at the sign-off command, which refused the two flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record therefore stays as run 010 wrote it. ``make signoff THREADS=4
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`` was then run in the same checkout.
The stages' content stamps were unchanged, so it reused the layout built
minutes before from the same commit, rebuilt the hand-off set, and ran the
sign-off command with the release bars and every project check. It took
614 s and ended with exit status 0.

2 Sign-off
==========

The command's verdict was ``SIGNOFF PASS ossipee: 31 passed; not applicable:
frozen, rebuilt, levels``, with the release bars applied. The record check
passed, so every main figure lies within 2% of ``runs/signoff.csv``, and
they are in fact equal to run 010's. The main figures are listed in the table
below against run 008, the first sign-off.

=============================== ================ ================
Figure                          Run 008          Run 011
=============================== ================ ================
Setup slack, func (slow)        +0.686 ns        +0.686 ns
Hold slack, func (fast)         +0.061 ns        +0.061 ns
Setup slack, func (typ, fast)   +2.822, +3.410   +2.822, +3.410
Setup slack, shift (slow)       +31.99 ns        +31.99 ns
Clock insertion, slow/typ/fast  1.708/1.096/     1.708/1.096/
                                0.743 ns         0.743 ns
Clock skew, port register skew  0.239, 0.142 ns  0.239, 0.142 ns
Clock pin slew (typical)        54 ps            54 ps
Static IR drop                  0.10%            0.10%
DRC, LVS                        0, pass          0, pass
Coverage, lines and branches    100%, 99.4%      100%, 99.4%
Mutants caught                  93.3%, 95.0%     93.3%, 95.0%
Faults caught                   none listed      10 of 10
Die area goal                   none listed      2,081,657 um2
Record check                    not applicable   pass
=============================== ================ ================

The notes that the command printed are those of run 008: density was not
checked, the rtl check rests 782 of 12,876 compare points on random cycles,
equivalence is judged with ``scan_en`` at 0, and the slow and fast parasitics
are the nominal extraction scaled by 1.12 and 0.88.

3 Project checks and hand-off set
=================================

Every project check passed with the figures of run 010: gating share 99.7%,
idle power 1.1% (typical) and 1.2% (slow) of full load, one stream 28.7% at
both corners, scan flush through all 8 chains, no unknown control output
after reset, nothing on TopMetal2, the RAM schedule held in four runs, the
keep-out empty in the GDS, 96 pins with correct antenna areas, and the view
comparison of run 010 repeated. Each check's planted case failed as it
should.

``make views`` collected 19 files with their SHA-256 in
``build/handoff/MANIFEST.txt``. The GDS checksum differs from run to run,
because the stream carries its date, while the layout is the same. The layout
picture drawn by ``make picture`` from this run's final DEF equals the
committed one byte for byte.

4 Not checked
=============

What run 010 did not check is unchanged: the kit's density rules and metal
fill, a separate extraction per corner, a full proof of all compare points,
equivalence and crossings with ``scan_en`` high, dynamic drop, and RAM power
from RAM pin activity.
