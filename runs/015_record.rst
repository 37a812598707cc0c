.. ============================================================================
.. 015_record.rst    Release 1.1 and 1.2 sign-off with the record written
.. ============================================================================

=================================================
Ossipee-DMS Run 015: Release 1.2 with the Record
=================================================

1 Run
=====

On a clean checkout of commit 4fc4825, ``make signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` built synthesis and every layout
stage of release 1.1 to GDS and its hand-off set, checked them against the
release record, drew the change of release 1.2 on them, built its hand-off
set, and ran the sign-off command on release 1.1 with ``--record``.

That run gave ``SIGNOFF PASS ossipee: 30 passed; not applicable: frozen,
rebuilt, levels, record``, and wrote the same figures to
``runs/signoff.csv`` as run 012, so the file did not change. The sign-off of
release 1.2 that followed failed in its first seconds:

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/eco1/synth/ossipee.v
   ERROR equiv        0 of 1 items passed, 28 s
           error run: files.synth: there is no file build/eco1/synth/ossipee.v

Nothing in ``make signoff`` built the patched RTL's synthesis, which the
main build had made by hand with ``make eco-synth``. The run was stopped
there. Commit 6782e5f makes ``signoff`` depend on that synthesis, and the
same checkout, brought to that commit, ran ``make eco-synth``, the sign-off
command on release 1.2 with ``-j 12 --record``, ``make eco-checks`` and the
project checks of release 1.1 that the stopped run had not reached. The
layouts were those already built, since no input of a stage had changed.

2 Sign-off
==========

Release 1.2 gave ``SIGNOFF PASS ossipee_eco1: 31 passed; not applicable:
rebuilt, levels, record`` and wrote its 16 rows to ``runs/signoff.csv``. Its
summary lines end:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 929 s
   PASS  rtl          7 of 7 items passed, 647 s
   PASS  lvs          10 of 10 items passed, 710 s
   PASS  drc          3 of 3 items passed, 1518 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 244 s
   SIGNOFF PASS ossipee_eco1: 31 passed; not applicable: rebuilt, levels, record

The goals held ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0 and recorded ``nets_rerouted`` at 87. The four planted
faults of the change were each caught: the two of the RTL patch by the
bench, the two of the layout by equivalence on a layout drawn again.

3 Release 1.1 against release 1.2
=================================

The figures of both configurations from this run are given below. The
release 1.1 column equals run 013's, since the layout is the same, byte for
byte.

=================================== ====================== ======================
Figure                              Release 1.1            Release 1.2
=================================== ====================== ======================
Setup slack, func, slow             +1.528 ns              +1.531 ns
Setup slack, func, typical          +2.839 ns              +2.839 ns
Setup slack, func, fast             +3.431 ns              +3.431 ns
Setup slack, shift, slow            +32.292 ns             +32.255 ns
Setup slack, shift, typical         +33.539 ns             +33.517 ns
Setup slack, shift, fast            +34.238 ns             +34.223 ns
Hold slack, func, fast              +0.0878 ns             +0.0878 ns
Hold slack, func, slow / typical    +0.296 / +0.169 ns     +0.296 / +0.170 ns
Hold slack, shift, fast             +0.0878 ns             +0.0878 ns
Spares used                         0 of 240               32 of 240
Cells added, removed, moved,        n/a                    0, 0, 0, 0
resized
Nets routed again                   n/a                    87 (30 new)
Wire length                         1,568,712 um           1,578,941 um (+0.65%)
DRC, LVS                            0 markers, clean       0 markers, clean
Antenna                             pass                   pass
Static IR drop                      0.104%                 0.104%
Power check of sign-off (typical)   42.70 mW               42.73 mW
Idle, slow / typical                1.6% / 1.6%            1.6% / 1.6%
One stream, slow / typical          29.7% / 29.7%          29.7% / 29.7%
Gating share                        99.2%                  99.2%
Masks changed                       n/a                    9: Metal1 to Metal5,
                                                           Via1 to Via4
Faults caught                       10 of 10               4 of 4
=================================== ====================== ======================

The new paths keep their slack of Ossipee-DMS Specification, section 17.4
(``make eco-paths`` on this layout), and the block's worst paths are those
of release 1.1. The wire added by the change is 10,229 um, most of it on
Metal4 and Metal5 by the nets that cross the die.

4 Project checks
================

Every project check passed on both layouts: the base check (23 files equal
to the release record), the gating share, the power ratios at both corners,
the scan flush through all 8 chains, the four-state reset with the two
chroma order bits of release 1.2 at 0 after reset, nothing on TopMetal2, the
keep-out check of the GDS, the antenna figures of the abstract, the scan
enable check at three corners, the comparison of the views with sign-off,
the RAM schedule check (release 1.2 on the patched RTL and bench), the mask
comparison (9 masks changed, no base layer), the change list (196 pins moved
on 112 cells, no cell added, removed or moved) and the spare list (32 used,
208 free).

5 Not checked
=============

As in run 013: the kit's density rules and metal fill, a dynamic drop
analysis, and capture at speed. A run of release 1.2's sign-off started by
hand, outside make, does not run the base check.
