.. ============================================================================
.. 031_record.rst    Record run of the six releases
.. ============================================================================

======================================================
Ossipee-DMS Run 031: Releases 1.1 to 1.6, Record Run
======================================================

1 Run
=====

``make signoff THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` ran on a
clean clone of commit 5b30937 with an empty ``HOME``, its ``build/`` a link to
an empty cache folder, beside the locked limits, so the sign-off command's
``lock`` check ran in every configuration. It took 8,582 s and ended with
exit 0:

======================================= ============ ==========
Part                                    Time         Side by side
======================================= ============ ==========
Sources, synthesis and layouts of the   390 s        3 of 6
six releases (``release-layouts``)
Hand-off sets and release 1.2's ECO     1,441 s      one at a time
stage (``make views``)
Sign-off of the six configurations      5,870 s      3 of 6
with ``--record``
``make record-rows``, every project     881 s        one at a time
check of each release, ``make
release-up-to-date`` and the records
======================================= ============ ==========

From 5,598 s on, the build of run 032 ran beside it in a clone of its own, at
the same pinned thread counts: its layouts beside this run's second three
sign-off runs, and its sign-off runs beside this run's project checks. The
one-minute load reached 18.4 at most on the 15 cores and the memory 29.9
GB, so the times of this run's last two parts are longer than they would be
alone.

Two earlier attempts from clean clones failed and changed the Makefile:

- On commit c0591fc, ``release-layouts`` stopped after 125 s: release 1.2's
  ECO stage first checks release 1.1's final layout and hand-off set against
  release 1.1's record, and the hand-off set was built only later by ``make
  views``. The working checkout had it from earlier runs. Each layout build
  also wrote its output to ``/dev/null``. Commit dae3785 builds release 1.1's
  hand-off set in its chain ahead of the ECO stage and logs each chain to
  ``build/release-layouts/``.
- On commit dae3785, the build passed (layouts in 6 minutes, hand-off sets in
  24), and the six sign-off runs went side by side at ``-j 2``. About 36 and 48
  minutes into them the kernel stopped two of the kit's DRC runs (4.1 and
  4.7 GB each) when the machine's 47 GB ran out, so
  ``ossipee`` and ``ossipee_wide`` ended on ``ERROR drc`` and the run was
  stopped. A sign-off run held up to about 12 GB (its own process about 4
  GB, the DRC deck up to about 5 GB, a routing tile about 3 GB). Commit
  5b30937 runs three sign-off configurations at a time
  (``SIGNOFF_PARALLEL``); the machine's used memory peaked at 29.9 GB in this
  run, read every 30 s.

2 Sign-off
==========

The summary lines are given below.

.. code-block:: text

   SIGNOFF PASS ossipee: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS ossipee_eco1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS ossipee_148: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS ossipee_wide: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS ossipee_low_power: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS ossipee_compact: 31 passed; not applicable: rebuilt, levels, record

The planted faults were caught in every configuration: 10 of 10, 4 of 4,
2 of 2, 9 of 9, 3 of 3 and 6 of 6. The gate-level simulations passed 24 of
24 in each, and the kit's DRC deck with its extra rules ran clean on all six
layouts. The rows that the run wrote equal the committed ones, so
``runs/signoff.csv`` did not change, and ``make record-rows`` found the rows
of every configuration (16, 16, 16, 17, 17 and 18): the six layouts and their
figures are those of runs 015, 018, 021, 025 and 030.

3 Project checks and records
============================

Every project check of the six layouts passed: the gating share (99.2%,
99.2%, 99.1%, 99.1%, 98.9% and 98.8%), the power ratios at both corners,
the scan flush, the four-state reset, TopMetal2, keep-out, LEF antenna, scan
enable, the views against sign-off, the RAM schedule, the floorplan and scan
rules, the spare lists, the grade's and the derivative's own checks, release
1.5's floorplan check with the 55% bound, gating check, lockstep bench and
latency check, and release 1.6's floorplan check (outline frozen at 1,745.76
x 1,092.42 um, 53.93% at the start of placement), outline check (1,907,103
um2, 1.5981:1), abstract comparison, gating check, lockstep bench (16 of 16
seeds), latency check and path classes, each with its failing cases. ``make
release-up-to-date`` found no stale stage of releases 1.1 to 1.6 (0 stages),
and the records of releases 1.1 to 1.5 were equal (23, 25, 23, 23 and 23
files).

The compact release's hand-off ``SHA256SUMS`` (20 files) and its final GDS,
DEF and database equal those of the working build, which built the same
sources from an empty build folder earlier the same day. Release 1.6's
record (``make release-record RELEASE=1.6 RELEASE_COMMIT=5b30937``,
``eco/release-1.6.sha256``, 23 files, GDS SHA-256 2ec4bbb2...) was written
from this build, and the six records are equal to this build's files.
