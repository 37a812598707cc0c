.. ============================================================================
.. 007_tree_skew.rst    Clock tree without skew on purpose
.. ============================================================================

======================================
Ossipee-DMS Run 007: Tree Skew Bound
======================================

1 Cause
=======

After the change of commit cc203fc to the output stage, the same tree
settings as in run 003 (a skew bound of 0.3 ns) gave a tree twice as large.
The tree builder used the bound for skew on purpose, with 385 cells of
fanout one as delays:

.. code-block:: text

    [INFO CTS-0920] The tree has skew on purpose, planned within 175 ps; -max_skew 0 asks for none.
    [INFO CTS-0018]     Created 1544 clock buffers.
    [INFO CTS-0102]  Path depth 10 - 14

Setup met by over 1.1 ns, so the skew bought nothing but clock power, and
it spread the register arrivals to 0.41 ns at the slow corner.

2 Fix
=====

The tree is built with a skew bound of 0, which in this tree builder asks for
no skew on purpose. The bound is an option of the tool's own, so it is
passed with the tool commands of the make include. The stage now also fails
when the tree leaves the register arrivals more than 0.3 ns apart at either
corner, before the RAM taps.

3 Results
=========

Both trees were built on the same detailed placement, and the flow was run
on to the GDS with the second. The figures are listed in the table below.
The spread is that of the register arrivals at the slow corner after the RAM
taps and repair.

================================= ================== ==================
Figure                            Bound 0.3 ns       Bound 0
================================= ================== ==================
Clock buffers                     1,544              677
Tree depth (levels)               10 to 14           9 to 11
Skew of the tree by the builder   208 ps             79 ps
Register spread, slow (ns)        0.405              0.309
Port registers from mean (ns)     -0.095 to +0.194   -0.035 to +0.175
RAM clock lead, slow (ns)         0.549 to 0.588     0.421 to 0.546
Hold buffers after the tree       103                82
Setup WNS after the tree (ns)     +1.126             +1.203
Setup WNS, final (ns)             +1.189             +1.151
Hold WNS, final (ns)              +0.102             +0.075
Standard-cell area, final (um2)   515,520            510,053
Sign-off setup slack (ns)         +1.144             +1.154
Sign-off hold slack (ns)          +0.093             +0.074
Sign-off clock latency (ns)       1.661              1.698
Sign-off clock skew (ns)          0.446              0.390
Sign-off port skew (ns)           0.190              0.179
Sign-off clock slew (ps)          49                 62
================================= ================== ==================

With the second tree the sign-off groups slack, electrical, clocks,
placement, macros, grid, routing, antenna, parasitics and corners passed,
and drc and lvs passed as well (17 minutes on four threads). The layout with
the first tree had passed drc and lvs too.

4 Open points
=============

The kit's deck marks 402 M1.b and 4 NW.b1 faults in both layouts, all on the
line x = 794.6 um where the two RAMs of each row abut. Sign-off does not
count them, since it treats the kit's RAMs as black boxes, but the markers
show that the RAMs of a row need a gap between them.

Power and IR drop were not run, so the clock power saved by the smaller tree
is not measured.
