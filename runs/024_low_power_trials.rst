.. ============================================================================
.. 024_low_power_trials.rst    Lever trials of the low-power release
.. ============================================================================

==================================================
Ossipee-DMS Run 024: Low-Power Release, Trials
==================================================

1 Run
=====

Release 1.5 runs release 1.2's sources, with one RTL patch, through every
layout stage into ``build/low_power`` on release 1.2's outline (Ossipee-DMS
Specification, section 21). The whole flow to GDS takes under a minute, so
each lever was built to the tree stage in a folder of its own and judged
there with the bench's power runs on the stage's netlist and placement
parasitics (``make lp-stage-power``). ``make lp-levers`` repeats the steps in
the plan's order from the committed files. All runs used ``THREADS=4``.

The base, release 1.2's RTL through the release's flow with the released
tree stage, read 33.69 mW at the tree stage, against 33.43 mW of the power
check on release 1.2's final layout and 33.134 mW of sign-off. Release 1.1's
own tree stage read 33.76 mW.

2 The released tree stage on release 1.2's netlist
==================================================

The first tree on release 1.2's netlist failed the stage's port register
bound after the RAM taps:

.. code-block:: text

   clock after the RAM taps:
     corner    min_ns   mean_ns    max_ns spread_ns port_lo_ns port_hi_ns
     slow       1.661     1.912     3.962     2.302    -0.209     2.022
   Error: cts.tcl, 101 port registers lie 2.022 ns from the mean arrival

The taps had moved the RAMs' gates two nets up the line buffer's branch, onto
a net driven by ``clkbuf_leaf_0__00302_``, an ``sg13g2_buf_1``, which then
drove 0.392 pF with a slew of 2.445 ns. The tail registers behind it came
2.2 ns late. The release's tree stage gives each net that takes a tap a
driver of at least ``sg13g2_buf_8``. The released script is unchanged, and
releases 1.1 and 1.2 keep their trees.

3 Lever 1: the tree for power
=============================

The released tree had 685 buffers on this netlist, 69 of them
``sg13g2_buf_16`` and 157 ``sg13g2_buf_8``, for 7.36 mW. Three trees were
tried, each a setting of the tree builder that the cause suggested:

======================================================= ======== ======== ========== ==========
Tree                                                    Buffers  Tree     Largest    Setup
                                                                 (mW)     slew (ps)  (ns)
======================================================= ======== ======== ========== ==========
Released (root ``buf_16``, any cell)                    685      7.36     100        +1.219
Cells ``buf_2`` to ``buf_8``, root ``buf_8``            722      7.29     100        +1.046
Cells ``buf_2`` and ``buf_4``, leaves ``buf_2``         996      5.99     146        +0.933
The same, clusters of at most 50 um                     1,592    7.23     121        +0.941
======================================================= ======== ======== ========== ==========

Leaves of ``sg13g2_buf_2`` for eight clock pins took 1.37 mW off the tree,
with the largest clock-pin slew at 146 ps at the tree stage, under sign-off's
150 ps at the typical corner. The bound on cluster size doubled the leaves and
lost the saving. Pricing the workload's power in the tree stage's repairs
(the layout tool's power test, with slack spent on power) changed the total
by 3 uW and was not kept.

4 Levers 2 to 4
===============

Release 1.2's ``workload`` activity gave each bank's share of cycles with a
new value (``make bank-activity``): the coefficient operands 39.6% and 39.2%
in their two lanes, the FIFO entries 1 to 3 none, and the chroma matrix
operands none, all behind gates that open in 50 to 100% of the cycles. The
RTL patch gives the coefficient operands and the FIFO entries gates of their
own. The chroma matrix operands (32 flops) were left on their stage gate.

The first gate of the coefficient operands used a one-bit epoch that
flipped at each activation. Two activations without a beat between them
flipped it back, and the bench's ``phases``, ``backpressure``, ``frames``,
``reset`` and ``random`` runs failed (10 of 15 items). A sticky activation
flag replaced it. The gating check then failed on the flag's gate, which
opened on 4 edges of the ``workload`` run while the flag changed on 3. Its
enable now opens only on an edge that changes the flag.

Synthesis priced by the ports' activity in the ``workload`` run (the
synthesis tool's power weight, with its register policy keeping every
register and inferring no gate) took 1.33 mW off the logic at the tree stage.

The merged product stage was synthesized first: the estimate met 8.70 ns
with 0.01 ns to spare, the worst path running from a coefficient operand
through the merged multiply and sum to a group sum. Placement kept +1.02 ns
and the tree stage +0.72 ns. A replay of both final layouts with delays, on
3,745 clock edges of the ``workload`` run, gave the figures below (``make
lp-glitch``, the layout tool's power).

============= ========= =========== =========== =========== ===========
Layout        Replay    Registers   Logic       Clock       Cells
                        (mW)        (mW)        (mW)        (mW)
============= ========= =========== =========== =========== ===========
Release 1.2   no delay  10.20       5.90        6.03        22.13
Release 1.2   delays    11.10       7.85        6.03        24.98
Release 1.5   no delay  7.88        3.98        3.53        15.39
Release 1.5   delays    8.17        5.07        3.53        16.77
============= ========= =========== =========== =========== ===========

Glitches are 8.9% of release 1.2's energy in this replay and 5.8% of release
1.5's, so the merge was kept.

5 Lever table
=============

``make lp-levers`` on the committed files gave the table below, each step on
top of the one before it.

.. code-block:: text

   step        tree_mW  regs_mW logic_mW cells_mW saving_mW  buffers    flops
   base         7.3613  18.9452   7.3800  33.6861        -      685     3896
   tree         5.9926  18.9679   7.3230  32.2831     1.40      996     3896
   gates        5.9529  17.8313   7.3071  31.0909     1.19     1104     3905
   synthesis    5.9489  17.8166   5.9778  29.7430     1.35     1063     3905
   merge        4.4857  13.8302   4.8755  23.1912     6.55      920     3197

6 Release layout
================

The release's layout ran every stage with the decap of 1.10 nF from its own
power (Ossipee-DMS Specification, section 21.5). Placement started at 50.65%,
global routing left no overflow, detailed routing left no violation, and the
ECO stage had nothing to repair. The layout tool's figures at the final stage
were +1.079 ns of setup and +0.057 ns of hold. The project's power check gave
23.22 mW of standard cells at full load on the trial layout of the merged
release, against 33.43 mW on release 1.2's. A first sign-off run of that
trial layout, without the bench groups, passed every item but the goals it
could not measure, and gave ``cell_power_mw`` 23.051 mW, DRC 0 and LVS clean.

7 Left open
===========

- The chroma matrix operands change in none of the cycles but stay on their
  stage gate (0.04 mW).
- The control bits of the datapath units change in under 1% of the cycles,
  but their load condition is every unstalled cycle, so a gate of their own
  would open as often.
