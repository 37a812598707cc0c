.. ============================================================================
.. 029_compact_trials.rst    Levers and floorplans of the compact release
.. ============================================================================

==================================================
Ossipee-DMS Run 029: Compact Release, Trials
==================================================

1 Run
=====

Release 1.6 runs release 1.5's sources, with one RTL patch, through every
layout stage into ``build/compact`` on an outline that the 54% rule derives
from its own netlist (Ossipee-DMS Specification, section 22). The flow to the
tree stage takes about a minute, so each lever and each floorplan was built
in a folder of its own and judged at placement, the tree stage or global
routing. ``make compact-levers`` repeats the levers from the committed files.
All runs used ``THREADS=4``.

2 Levers
========

Release 1.5's netlist through the release's floorplan gave a die of 1,769.28
x 1,107.54 um, 94.1% of release 1.5's, in which the north RAM row still
clears the keep-out by 0.16 um.

Synthesis settings were tried on release 1.5's RTL first, each in a scratch
folder with release 1.5's script and one setting added, and compared by the
synthesized area without the RAMs (release 1.5: 363,841 um2).

==================================================== ============ ==================
Setting                                              Area (um2)   Estimate at 8.70 ns
==================================================== ============ ==================
Release 1.5's script, power priced at 1              363,841      met by 0.10 ns
Without the power price                              361,796      met by 0.08 ns
``-goal area``, with and without ``-effort max``     361,796      met by 0.08 ns
``-effort high``                                     363,841      met by 0.10 ns
Aim of the period 0.9, 1.1, 1.2                      363,626 to   met by 0.95 to
                                                     364,874      missed by 1.68 ns
``-tradeoff 3`` and ``10`` (free period)             375,681 to
                                                     375,965
No buffer trees of synthesis (``hand_over`` 0)        360,350      met by 0.10 ns
==================================================== ============ ==================

The logic is mapped at the smallest drive strengths already, so only the 736
buffers of synthesis's own fan-out trees could go. The RTL patch was then
synthesized with the same script: 2,820 flops and 348,140 um2, of which the
price of power cost 7,325 um2 (340,815 um2 unpriced). Three prices were built
to the tree stage on the first floorplan tried (section 3):

=========== ============ =========== ============ ==========
Price       Start (um2)  Die (um2)   Cells (mW)   Setup (ns)
=========== ============ =========== ============ ==========
1           389,154      1,919,490   20.10        +1.154
0.3         383,116      1,907,103   19.87        +0.620
0           381,870      1,906,054   20.18        +0.975
=========== ============ =========== ============ ==========

At 1 the die misses the goal of 1,915,000 um2. The price of 0.3 meets it with
7,897 um2 to spare and draws the least power, and was kept.

``make compact-levers`` on the committed files gave the table below, each step
on top of the one before it, with the release's floorplan.

.. code-block:: text

   step       cells   flops  start_um2   die_um2 die_pct  tree_mW  regs_mW logic_mW cells_mW   setup    hold
   outline    25090    3197     410339   1959548   94.13   4.3927  13.7779   4.9357  23.1061   0.640   0.100
   synthesis  25000    3197     406848   1956359   93.98   4.6969  13.9496   4.9431  23.5896   0.698   0.100
   rtl        25195    2820     389154   1919490   92.21   3.8303  10.7704   5.5858  20.1863   0.409   0.101
   weight     24774    2820     383116   1907103   91.61   3.6724  10.7169   5.4139  19.8031   0.784   0.100

The RTL patch took 3.40 mW off the tree stage, most of it in the registers of
the pixel copy and the operands that changed on every beat. The outline was
frozen from the last step at 3,595 sites by 283 rows.

3 Floorplans
============

The north RAM row does not fit beside the keep-out on the new outline. Each
arrangement was built to global routing on the release's netlist.

===================================== ================================ =========== ===========
Arrangement                           Global routing                   Setup (ns)  Hold (ns)
===================================== ================================ =========== ===========
North-east RAM lowered, one gap east  6 edges over by up to 2 tracks   not kept    not kept
North row lowered                     39 edges over by up to 13 tracks +1.208      +0.047
North-east RAM lowered, east edge     1 edge over by 1 track           +0.930      +0.068
East edge, target density 0.50        1 edge over by 1 track           +0.585      +0.073
East edge, target density 0.55        2 edges over by 1 track          +1.174      +0.046
One gap east, routes aimed at 90%     1 edge over by 1 track           +0.829      +0.048
East edge, routes aimed at 90%        no overflow                      +1.025      +0.102
===================================== ================================ =========== ===========

The timing is the flow's at global routing. The first arrangement's database
was built again in the same folder and its timing was not kept.

In the first arrangement the overflow stood just below the north-east RAM's
south-west corner, where the read data of both north RAMs, their capture
flops, the window and the pixel operands meet. Lowering the whole row made
the channel 508 um high over the full width and crowded the chroma and output
nets between the north-east RAM and the keep-out. Moving the north-east RAM to
the core's east edge opened 156.64 um between the two north RAMs, through
which the logic under the north-west RAM spreads east, and left one track of
overflow at one edge in the luma filter. A lower target density moved that
edge elsewhere. The placer's routability aim was then set to 90% of the
capacity in place of 100%, and global routing left no overflow.

The first build of ``build/compact`` stopped at global routing on a
congestion report left from an earlier failed run in the same folder, since
the stage removed only its own database files before it ran. A layout stage
now removes its old congestion report as well.

4 Layout
========

The release's layout was routed with the decap of the rule, 0.87 nF, with no
rule or antenna marker. The flow's own timing gives the figures below.

============== =========== ===========
Stage          Setup (ns)  Hold (ns)
============== =========== ===========
Tree           +0.784      +0.100
Global routes  +1.025      +0.102
Final          +0.935      +0.067
============== =========== ===========

A first route carried 1.05 nF, from a charge per cycle taken without the
division by the supply voltage. That layout was not signed off, and the
figure was set to the rule's before the release was built again.

5 Not done
==========

- The price of power was tried at three values only, on the first floorplan.
- The arrangement with the north-east RAM at the core's east edge was not
  tried with its RAM mirrored, which would move its used bits away from the
  window.
