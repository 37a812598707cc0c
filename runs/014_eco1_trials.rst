.. ============================================================================
.. 014_eco1_trials.rst    First draws of the release 1.2 change
.. ============================================================================

=============================================
Ossipee-DMS Run 014: Release 1.2 Change Trials
=============================================

1 Runs
======

The change of release 1.2 (Ossipee-DMS Specification, section 17) was drawn
on the final database of release 1.1 several times while its scripts and
sign-off configuration were written, on commits d3db19f to 1dfdce5. Each
draw ran ``make eco-layout THREADS=4`` on the release 1.1 layout of the main
build, and the sign-off command ran on the result group by group. The runs
that decided something are recorded below.

2 Base
======

Release 1.1 was rebuilt twice from the sources of commit 2eaf81e, once in
the main build and once in a clean clone in another folder, with ``make views
THREADS=4``. Both builds gave the same final GDS, DEF, database and netlist,
byte for byte, and the same hand-off ``SHA256SUMS``. The GDS equals the one
that run 013 released:

.. code-block:: text

   ff3428e6fece419f749a2d116295586789470856fbf6b34da55e7d18d8413815  build/final/ossipee.gds
   4cf358e2bb7fc55f416157897c6ef8cea3201545b3032724d9c1b0751c55d5f3  build/final/ossipee.def
   34836a20253a0732799370037e30ff9920a7014ae1cef0d13e393ebbcd5d7323  build/final/ossipee.odb

These sums, with those of the hand-off set, are the release record that the
ECO build checks first (``eco/release-1.1.sha256``).

3 First draw
============

The first draw used 33 spares, 4 of them select buffers, because the stage
counted one buffer more than the plan's 8 + 8 + 4 loads need. The design
review of the change found it (D2), and the stage now takes 3 buffers of 7,
7 and 6 loads, so 32 spares. Both draws routed cleanly in about a minute of
detailed routing, with the figures below from the stage's own extraction.

============================= ================= =================
Figure                        33 spares         32 spares
============================= ================= =================
Pins moved                    198               196
Nets routed again             84                83
Setup WNS at global route     +1.473 ns         +1.473 ns
Setup WNS, routed (slow)      +1.544 ns         +1.544 ns
Hold WNS, routed (fast)       +0.096 ns         +0.096 ns
Routing rule markers          0                 0
Antenna violations            0                 0
============================= ================= =================

4 Frozen table
==============

The first run of sign-off's ``frozen`` check on the draw stopped before any
comparison, because the sign-off command's OpenROAD cannot read the layout
tool's database:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 39 s
           error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

The start of the ``[frozen]`` table is therefore the final DEF of release
1.1, which both tools read. The next run passed ``ports``, ``clock_tree``,
``base_layers``, ``pins``, ``pin_order`` and ``outline`` and failed every
listed wiring layer:

.. code-block:: text

   FAIL  frozen       6 of 15 items passed, 53 s
           fail layer/Metal1: 85 changes: _19516_ (Via1_YY new at 1431.36 546.42), eco1_address_high_clear ...
           fail layer/Metal4: 51 changes: eco1_chroma_word_0 (Via3_XY new at 1644 613.62), ...

The check holds each layer of ``layers`` unchanged, so a metal-only change
passes it only with its own nets excepted. A comparison of the two DEF files
gave the 87 nets whose wiring changed: the 30 new nets, the 54 existing nets
that gained or lost a pin (among them 19 tie nets and two buffered copies of
the reset that the taps use), and three nets that the change did not touch,
``_19516_``, ``_24116_`` and ``net3226``, which detailed routing moved aside.
The table's ``except`` names each of them, and only the new nets by a
pattern, so any other change on Metal1 to Metal5 or Via1 to Via4 fails it.
The check then passed 16 of 16 items.

5 Sign-off groups
=================

On the draw of 32 spares, every group of the sign-off command but the bench
passed (``--only logic,timing,layout,decks``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  frozen       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PARTIAL ossipee_eco1 (not signed off): 23 passed; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Equivalence compared the draw with the synthesis of the patched RTL and
proved every register, the two new ones included. The ``rtl`` check proves
12,100 of 12,882 compare points and rests 782 on random runs, one more than
release 1.1. Synthesis of the patched RTL gave 27,986 cells against 27,941,
with 28 fewer logic cells and 73 more buffers, and 3,896 registers.

The project checks passed on the draw, but for the RAM schedule check, which
failed before the bench patch existed. The frozen configuration run writes
0x7F7F to 0x08 as an unlisted address, which the patched RTL decodes:

.. code-block:: text

   ERROR edge 340: chroma frame 3 line 0 beat 0: seen Cb/Cr 520/450 user 1 last 0, expected 450/520 user 1 last 0

With the bench patch, whose model keeps the register, the check passed on
8,352 operations.

6 Not checked
=============

The draws were judged before the bench patch, the planted faults and the
record check existed. Runs 015 and 016 sign off the final draw in full.
