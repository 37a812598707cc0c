.. ============================================================================
.. 019_release.rst    Release 1.3 sign-off with the release bars
.. ============================================================================

=========================================
Ossipee-DMS Run 019: Release 1.3
=========================================

1 Run
=====

Release 1.3, the 148.5 MHz grade, is commit d2e9d57. On a clean clone of it
in a new folder, with a new build folder, ``make signoff THREADS=4
SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--release`` built synthesis and every layout
stage of release 1.1 to GDS, checked it against release 1.1's record, drew
release 1.2's change on it, synthesized and laid out the grade, built the
three hand-off sets, ran the sign-off command with the release bars on the
three configurations side by side, and ran every project check of each,
``make release-up-to-date`` and the records of releases 1.1 and 1.2. It took
2,638 s and ended with exit status 0.

2 Sign-off
==========

The three verdicts passed with the release bars and nothing pending:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 166 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ossipee: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  frozen       16 of 16 items passed, 122 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 197 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ossipee_eco1: 32 passed; not applicable: rebuilt, levels

   PASS  frozen       4 of 4 items passed, 98 s
   PASS  drc          3 of 3 items passed, 859 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 155 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ossipee_148: 32 passed; not applicable: rebuilt, levels

The record check held the grade's main figures to ``runs/signoff.csv``, as
run 018 wrote them: setup +0.12596 ns, hold +0.069571 ns, 56.014 mW, 28,103
cells after synthesis, 1,562,133 um of wire. The figures of all three
configurations are those of run 018.

With the release bars, the sign-off command does not run the kit's extra
DRC rules on a design of over 10,000 cells ("the kit's extra rules were not
run: this is a release of over 10,000 cells"); run 018, without the bars,
ran all 862 rules on the same layouts with no marker. Density was not
checked in either run.

3 Repeatable hand-off sets
==========================

The ``SHA256SUMS`` of the three hand-off sets of this run equal, line for
line, those of a second build of commit d2e9d57 (``make views THREADS=4`` in
the CI clone, after CI had run there) and those of run 018: 20 files for
release 1.1, 22 for release 1.2 and 20 for release 1.3. Release 1.3's GDS
reads:

.. code-block:: text

   298f75a0a27953749991b1985fcf5699fe4d14df4e7e0df7315001f7ce5cf33d  ossipee.gds

The release record of release 1.3 (``eco/release-1.3.sha256``, 23 files:
final GDS, DEF and database and the hand-off set) was written from the
second build of commit d2e9d57 and matched this run's build, run 018's and
the main build. After it was added, ``make release-up-to-date
release-checks test-release-up-to-date`` in this run's checkout, brought to
that commit, listed no stale stage of the three releases and matched the
three records (23, 25 and 23 files).

4 Project checks
================

Every project check passed on the three layouts, with the figures of run
018.

5 CI
====

CI (``make ci``, 26 steps in 4 lanes) passed on a clean clone of commit
d2e9d57 with an empty ``HOME`` in 555 s, while this run's layout stages
shared the machine. The longest lane was release 1.2's bench on the patched
sources (538 s); the proofs and early sign-off runs took 62 s and the rule
checks with their failing cases 27 s.

6 Not checked
=============

As in runs 015 and 018: the kit's density rules and metal fill, a dynamic
drop analysis, capture at speed, and release 1.2's sign-off at 6.73 ns.
