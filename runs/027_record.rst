.. ============================================================================
.. 027_record.rst    Record run of the five releases
.. ============================================================================

======================================================
Ossipee-DMS Run 027: Releases 1.1 to 1.5, Record Run
======================================================

1 Run
=====

``make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on a
clean clone of commit 4f7d607 with an empty ``HOME``, its ``build/`` a link to
an empty cache folder. It built synthesis and every layout stage of release
1.1, the 148.5 MHz grade, the wide-line derivative and the low-power release
to GDS, the five hand-off sets and release 1.2's ECO stage, then ran the
sign-off command on the five configurations in turn, each writing its rows
of ``runs/signoff.csv``, then every project check of each, ``make
release-up-to-date`` and the release records of releases 1.1 to 1.4. It took
9,220 s (the build about 28 minutes, the five sign-off runs in turn about two hours) and
ended with exit 0. The clone sat beside the locked limits, so the sign-off
command's ``lock`` check ran in every configuration.

2 Sign-off
==========

The summary lines are given below.

.. code-block:: text

   SIGNOFF PASS ossipee: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS ossipee_eco1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS ossipee_148: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS ossipee_wide: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS ossipee_low_power: 31 passed; not applicable: rebuilt, levels, record

The planted faults were caught in every configuration: 10 of 10, 4 of 4,
2 of 2, 9 of 9 and 3 of 3. The gate-level simulations passed 24 of 24 in
each. The rows that the run wrote equal the committed ones, so
``runs/signoff.csv`` did not change: the five layouts and their figures are
those of runs 015, 018, 021 and 025.

3 Project checks
================

Every project check passed on the five layouts, among them the gating share,
the power ratios at both corners, the scan flush, the four-state reset,
TopMetal2, keep-out, LEF antenna, scan enable, the views against sign-off,
the RAM schedule, the floorplan and scan rules, the spare lists, the grade's
and the derivative's own checks, and release 1.5's gating check (on its
netlists, with its failing cases), lockstep bench, latency check and
floorplan check with the 55% bound. ``make release-up-to-date`` found no
stale stage of releases 1.1 to 1.5, and the four release records were equal.

Release 1.5's hand-off ``SHA256SUMS`` (20 files) and its final GDS, DEF and
database equal those of the working build, which built the same sources
(runs 025 and 026).

4 Correction
============

The README gave release 1.4's port register skew as 267 ps, which is the
``shift`` mode's figure. In the ``func`` mode, whose limit is 500 ps, it is
242 ps at the slow corner in this run and in run 021. The README and the
integration notes now give both.
