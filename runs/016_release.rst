.. ============================================================================
.. 016_release.rst    Release 1.2 sign-off with the release bars
.. ============================================================================

=========================================
Ossipee-DMS Run 016: Release 1.2
=========================================

1 Run
=====

Release 1.2 is commit 9d7d3be. On a clean checkout of it in a new folder,
with a new build folder, ``make signoff THREADS=4 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--release`` built synthesis and every layout stage of release
1.1 to GDS and its hand-off set, checked them against the release record,
synthesized the patched RTL, drew the change of release 1.2, built its
hand-off set, ran the sign-off command with the release bars on both
configurations side by side, and ran every project check of both. It took
3,051 s and ended with exit status 0.

The base check passed on all 23 files of the release record, the third
build of release 1.1 to do so after the main build and run 015.

2 Sign-off
==========

Both verdicts passed with the release bars and nothing pending:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 226 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ossipee: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  frozen       16 of 16 items passed, 132 s
   PASS  drc          3 of 3 items passed, 1212 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 241 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ossipee_eco1: 32 passed; not applicable: rebuilt, levels

The record check held the main figures of each configuration to
``runs/signoff.csv``, which run 015 wrote. The figures are those of run 015,
listed in its record against release 1.1.

3 Repeatable hand-off sets
==========================

The ``SHA256SUMS`` of both hand-off sets of this run equal those of the main
build of the same sources, line for line: 20 files for release 1.1 and 22
for release 1.2. Release 1.1's GDS is the one of run 013, and release 1.2's
reads:

.. code-block:: text

   16176b4efb6f1296e93978910ca91c86f3932c5f59f7dfe9be0a0cdd7df8d4bc  ossipee.gds

4 Project checks
================

Every project check passed on both layouts, with the figures of run 015.

5 CI
====

CI (``make ci``, 19 steps) passed on a clean clone of commit 9d7d3be with an
empty ``HOME`` in 1,194 s, under the limit of 20 minutes, while this run's
two sign-off runs shared the machine.

6 Not checked
=============

As in run 015: the kit's density rules and metal fill, a dynamic drop
analysis, and capture at speed.
