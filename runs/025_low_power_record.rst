.. ============================================================================
.. 025_low_power_record.rst    First sign-off of the low-power release
.. ============================================================================

===================================================
Ossipee-DMS Run 025: Low-Power Release, Record
===================================================

1 Run
=====

Release 1.5's layout in ``build/low_power`` (run 024, commit 40717fc) was
signed off in its own configuration with the record written:

.. code-block:: text

   signoff run signoff/ossipee_low_power.toml -j 4 --record --out build/signoff-low_power

It took 1,996 s. ``make lp-checks`` then ran every project check of the
layout, and all passed.

2 First run
===========

A first run of the same layout without ``--record`` passed 30 items and
failed two:

.. code-block:: text

   ERROR faults       2 of 3 items passed, 134 s
         error lp_output_stage: fails = 'goals' is not a check that can catch a fault
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for ossipee_low_power

Sign-off's faults group takes no goal as the check that catches a fault, and
the fault of one more output stage passes the bench with a latency of 12
cycles, which only the goal of exactly 11 refuses. The project's latency
check (``make lp-latency``) holds the bench's ``latency_cycles`` to the same
goal, read from the release's limits file, and the fault now names it as its
command. The record row is what this run wrote.

The gating check was also found to count the shifts of the FIFO's unknown
power-up contents as no load: the first two pops after power-up opened the
gates of entries 1 and 2 while the four-state simulation showed no change.
The check now counts an edge that a gate passes while its bank's value is
unknown as a load. The activation flag's gate had opened on one edge that did
not change the flag, and its enable was tightened to open only on a change,
before this layout was built.

3 Result
========

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1247 s
   PASS  power        3 of 3 items passed, 1653 s
   PASS  drc          3 of 3 items passed, 1800 s
   PASS  mutants      2 of 2 items passed, 1859 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 132 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ossipee_low_power: 31 passed; not applicable: rebuilt, levels, record

The release's figures beside release 1.2's are given below.

=========================================== ================= =================
Figure                                      Release 1.2       Release 1.5
=========================================== ================= =================
Cells after synthesis                       27,941 (release   25,090
                                            1.1's netlist)
Flops                                       3,916             3,219
Clock gates                                 49                58
Tree buffers (``buf_16``, ``buf_8``,        791 (70, 172,     920 (0, 52, 85,
``buf_4``, ``buf_2``, ``buf_1``)            465, 66, 18)      783, 0)
Utilization at placement start              53.88%            50.65%
Wire                                        1,578,940 um      1,491,003 um
Setup, slow corner                          +1.531 ns         +1.063 ns
Hold, fast corner                           +0.088 ns         +0.034 ns
Port register skew                          100 ps            189 ps
Block power, full load, typical             42.726 mW         32.278 mW
RAMs                                        9.592 mW          9.593 mW
Standard cells (goal at most 29.82 mW)      33.134 mW         22.686 mW
Clock tree, registers, logic                                  4.09, 13.69,
(sign-off's groups)                                           4.90 mW
Idle and one stream, typical corner         1.6%, 29.7%       2.9%, 30.9%
Flops behind clock gates                    99.2%             98.9%
Static IR drop                              0.10%             0.10%
Decap                                       1.6 nF            1.10 nF
DRC, LVS                                    0, clean          0, clean
=========================================== ================= =================

The worst slack of each path class at both corners is in section 21.4 of the
specification. Release 1.2's wire length is that of its sign-off record.

4 Left open
===========

- The five-release ``make signoff`` from a clean checkout, with ``--record``
  and then ``--release``, was not run, and the release has no release record.
- The rtl check rests 388 of 10,791 compare points on random cycles.
- One mutant in the new logic survives (Ossipee-DMS Verification, section
  14.4).
