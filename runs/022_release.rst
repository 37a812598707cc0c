.. ============================================================================
.. 022_release.rst    Release run of releases 1.1 to 1.4
.. ============================================================================

=======================================================
Ossipee-DMS Run 022: Release 1.4, Release Run
=======================================================

1 Run
=====

``make signoff THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` ran on a
clean clone of the release commit ac6c9a3 with an empty ``HOME``. It built
every layout and hand-off set from the committed files, ran the four
sign-off configurations side by side with the release bars, then every
project check of each, ``make release-up-to-date`` and the release records
of releases 1.1 to 1.3. It took 3,435 s and ended with exit 0. CI (``make ci``, 31 steps) ran beside its layout
stages on a clean clone of commit 6d607d7, which adds only run records,
documents and release 1.4's record, and passed in 705 s.

2 Sign-off
==========

The summary lines are given below.

.. code-block:: text

   SIGNOFF PASS ossipee: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS ossipee_eco1: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS ossipee_148: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS ossipee_wide: 31 passed; not applicable: lock, rebuilt, levels

The record check compared every figure with ``runs/signoff.csv`` (19 items
for the derivative) and the planted faults were caught (10 of 10, 4 of 4,
2 of 2 and 4 of 4). Under the release bars the sign-off command does not run
the kit's extra DRC rules on a design over 10,000 cells. They ran clean on all
four layouts in run 021.

3 Project checks and records
============================

Every project check of the four layouts passed: the gating share (99.2%,
99.2%, 99.1% and 99.1%), the power ratios at both corners (the derivative at
1.8% idle and 29.9% for one stream), the scan flush, the four-state reset,
TopMetal2, keep-out, LEF antenna, scan enable, the views against sign-off,
the RAM schedule, the floorplan and scan rules of releases 1.1, 1.3 and 1.4,
the spare lists, the SDC periods of releases 1.3 and 1.4 (6.73 and 8.70 ns),
release 1.3's abstract comparison and the failing case of release 1.4's lead
floor. ``make release-up-to-date`` found no stale stage of releases 1.1 to
1.3, and the records of releases 1.1 to 1.3 were equal. The derivative's
layout picture, drawn again from this build, is byte for byte the committed
one.

The derivative's final GDS, DEF, database and hand-off set from this build
were written into its release record (``eco/release-1.4.sha256``, 23 files),
which equals the same files of run 021's build and of the working build.
``make signoff`` checks it from commit 6d607d7 on.
