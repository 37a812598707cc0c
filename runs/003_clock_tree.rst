.. ============================================================================
.. 003_clock_tree.rst    Clock tree from the south pin with RAM taps
.. ============================================================================

==================================
Ossipee-DMS Run 003: Clock Tree
==================================

1 Run
=====

The clock tree stage was run on the detailed placement of run 002 (TAPS 13,
3,894 registers and 49 clock gates) with the first tree settings and with
the settings now in the flow. Both runs repair setup, then hold with a
0.1 ns margin, with the slow and fast corners loaded and the constraints
read again on the built tree. Each run took under half a minute on four
threads.

2 Cause
=======

The first settings gave the tree builder a list of buffers from
``sg13g2_buf_2`` up and a buffer distance of 100 um. The builder took the
distance as 151 um, placed cells up to 186 um apart, and built a tree 21 to
28 levels deep with 1,588 buffers. Its latency of 3.2 to 4.0 ns at the slow
corner costs every path about 0.4 ns of OCV derate, and the tree builder
balanced the RAM clocks with the flops, so their lead over the capture flops
came out anywhere from 0.06 to 0.77 ns.

The tree report of the first settings reads::

    [INFO CTS-0018]     Created 1588 clock buffers.
    [INFO CTS-0102]  Path depth 21 - 28
    [INFO CTS-0901]  Latency 3237.7 - 4008.3 ps, skew 770.6 ps, ...

3 Fix
=====

The five region gates (line buffer, window, luma, chroma, output) are found
as the clock gates on the root net whose gated clock feeds further gates.
They are placed in the first row above the clock pin and fixed, so that each
region's branch starts at the root. The builder then chooses its own
buffers, with a cluster size of 8 and a skew bound of 0.3 ns.

After the tree each RAM's clock gate is moved up its branch, through
buffers only, until the RAM clock leads the mean of its capture flops by
about 0.5 ns at the slow corner. Where one step leads by too much, a buffer
is put in front of the gate. The taps share the upper nets of the line
buffer's branch, so the RAMs are measured again and stepped until all lie
within 0.1 ns of the target. The report of the flow's tree reads::

    [INFO CTS-0018]     Created 795 clock buffers.
    [INFO CTS-0102]  Path depth 10 - 11
    [INFO CTS-0901]  Latency 1693.9 - 1931.7 ps, skew 237.7 ps, ...
    RAM clock u_line_buffer.g_ram\[0\].u_line_ram.u_sram   lead  0.594 ns, was  0.202 ns, steps: up, up, buffer

4 Results
=========

The two trees are compared in the table below. Arrivals are the midpoint of
early and late at the register clock pins, RAMs and clock gates left out.
Port registers are the 321 registers on paths from or to a data port.

================================= ================== ==================
Figure                            First settings     Flow settings
================================= ================== ==================
Clock buffers                     1,588              795
Tree depth (levels)               21 to 28           10 to 11
Mean arrival, slow (ns)           3.972              1.909
Register spread, slow (ns)        0.093              0.311
Port registers from mean (ns)     -0.051 to +0.032   -0.069 to +0.217
RAM clock lead, slow (ns)         0.063 to 0.765     0.506 to 0.594
Hold buffers                      370                165
Setup WNS after repair (ns)       +0.537             +0.663
Hold WNS after repair (ns)        +0.100             +0.100
Design area (um2)                 1,120,714          1,111,196
================================= ================== ==================

The register spread grows from the tree's own 0.24 ns to 0.31 ns with the
taps, since the moved gates load the upper nets of the line buffer's
branch. The latest registers are the line buffer's tail registers on that
branch, 0.22 ns after the mean, within the 0.5 ns that the port registers
may lie from it.

5 Not checked
=============

The tree was judged here on estimated wires. The sign-off clock check on the
routed layout is in run 005.
