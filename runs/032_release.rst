.. ============================================================================
.. 032_release.rst    Release run of releases 1.1 to 1.6
.. ============================================================================

=======================================================
Ossipee-DMS Run 032: Release 1.6, Release Run
=======================================================

1 Run
=====

``make signoff THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` ran on a
second clean clone of the release commit 5b30937 with an empty ``HOME``, its
``build/`` a link to an empty cache folder of its own, so it built every
result again. It started while run 031 was in its second three sign-off
runs, and its sign-off runs went beside run 031's project checks until that
run ended. It took 6,373 s and ended with exit 0:

======================================= ============ ==========
Part                                    Time         Side by side
======================================= ============ ==========
Sources, synthesis and layouts of the   337 s        3 of 6
six releases (``release-layouts``)
Hand-off sets and release 1.2's ECO     1,269 s      one at a time
stage (``make views``)
Sign-off of the six configurations      3,857 s      3 of 6
with ``--release``
Every project check of each release,    910 s        one at a time
``make release-up-to-date`` and the
records
======================================= ============ ==========

2 Sign-off
==========

The summary lines are given below.

.. code-block:: text

   SIGNOFF PASS ossipee: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ossipee_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ossipee_148: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ossipee_wide: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ossipee_low_power: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ossipee_compact: 32 passed; not applicable: rebuilt, levels

The lock check passed in each configuration. The record check compared every
figure with ``runs/signoff.csv`` (18 items for releases 1.1 to 1.3, 19 for
releases 1.4 and 1.5, 20 for release 1.6), and the planted faults were caught (10 of
10, 4 of 4, 2 of 2, 9 of 9, 3 of 3 and 6 of 6). Under the release bars the
sign-off command does not run the kit's extra DRC rules on a design over
10,000 cells, and they ran clean on all six layouts in run 031. Neither run
checked density.

3 Project checks and records
============================

Every project check of the six layouts passed with the figures of run 031:
the gating share (99.2%, 99.2%, 99.1%, 99.1%, 98.9% and 98.8%), the
utilization at the start of placement (53.88%, 54.04%, 53.91%, 50.65% and
53.93%), release 1.6's outline check (1,907,103 um2, 1.5981:1), its lockstep
bench (16 of 16 seeds) and every other check of runs 028 and 031, each with
its failing cases. ``make release-up-to-date`` found no stale stage of
releases 1.1 to 1.6, and its failing case listed the changed tree stamp. The
records of releases 1.1 to 1.5 were equal (23, 25, 23, 23 and 23 files).

This build is the third of release 1.6 from an empty build folder: its
hand-off ``SHA256SUMS`` (20 files) and its final GDS, DEF and database equal
those of run 031 and of the working build, and release 1.6's record
(``eco/release-1.6.sha256``, written from run 031's build) holds all 23 of
its files. ``make signoff`` checks that record from the commit that adds it.

CI (``make ci``, 57 steps in four lanes) passed on a clean clone of commit
c0591fc with an empty ``HOME``, alone on the machine, in 1,083 s. The
release commit differs from it only in the recipes of ``make signoff``'s
layout builds and sign-off runs, which CI does not run.
