.. ============================================================================
.. 013_release.rst    Release 1.1 sign-off with the release bars
.. ============================================================================

=========================================
Ossipee-DMS Run 013: Release 1.1
=========================================

1 Run
=====

Release 1.1 is commit 89bdf5f. On a clean checkout of it,
``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` built
synthesis, every layout stage to GDS and the hand-off set, and ran the
sign-off command with the release bars and every project check. It took
1,525 s and ended with exit status 0.

A first release run on commit 4a2dd89 was stopped after eight minutes, when
CI on the same commit failed in the scan enable check's failing case. That
case read the final netlist, which CI does not build, so it failed on the
missing netlist instead of the missing SPEF it plants. Commit 89bdf5f runs the
case on a small netlist of ``tests/cases``, and CI (``make ci``, 13 steps)
then passed on a clean clone with an empty ``HOME`` in 417 s.

2 Sign-off
==========

The command's verdict was ``SIGNOFF PASS ossipee: 31 passed; not applicable:
frozen, rebuilt, levels``, with the release bars applied and nothing pending.
Its summary lines end:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 373 s
   PASS  lvs          10 of 10 items passed, 541 s
   PASS  drc          3 of 3 items passed, 597 s
   PASS  ir           2 of 2 items passed, 865 s
   PASS  faults       10 of 10 items passed, 124 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ossipee: 31 passed; not applicable: frozen, rebuilt, levels

The layout is that of run 012, byte for byte: the two builds give the same
final DEF and GDS. The record check held the main figures to
``runs/signoff.csv``, which run 012 wrote. The main figures are listed in the
table below against release 1.0.

=================================== ====================== ======================
Figure                              Run 011 (release 1.0)  Run 013 (release 1.1)
=================================== ====================== ======================
Setup slack, func (slow)            +0.686 ns              +1.528 ns
Hold slack, func (fast)             +0.061 ns              +0.088 ns
Setup slack, shift (slow)           +31.99 ns              +32.29 ns
Static IR drop                      0.10%                  0.10%
Power check of sign-off (typical)   42.43 mW               42.70 mW
DRC, LVS                            0, pass                0, pass
Faults caught                       10 of 10               10 of 10
Record check                        pass                   pass
=================================== ====================== ======================

The other figures, and the comparison with run 011 in full, are in the
record of run 012.

3 Repeatable hand-off set
=========================

A second clean checkout of commit 89bdf5f in another folder ran ``make
views``. Its ``SHA256SUMS`` and ``MANIFEST.txt`` are equal to those of this
run, line for line, for all 20 files. The checksums are also equal to those
of run 012, whose commit differs only in documents and checks. The GDS
checksum reads:

.. code-block:: text

   ff3428e6fece419f749a2d116295586789470856fbf6b34da55e7d18d8413815  ossipee.gds

Release 1.0's GDS carried the time of its stream in its library and
structure headers, so its checksum changed with every build.

4 Project checks
================

Every project check passed on the release layout, with the figures of run
012: the gating share (99.2%), the power ratios at both corners (idle 1.6%,
one stream 29.7%), the scan flush through all 8 chains, the four-state reset,
nothing on TopMetal2, the RAM schedule on 8,352 operations, the scan enable
check at three corners (slow setup slack +32.81 ns), the keep-out check of
the final GDS, the antenna figures of the abstract on 96 pins, the floorplan
and scan rule check, and the comparison of the views with sign-off and its
failing cases. The spare list holds 240 cells in 5 islands.

5 Not checked
=============

As in run 012: the kit's density rules and metal fill, a dynamic drop
analysis, a metal-only change on the spares, and capture at speed.
