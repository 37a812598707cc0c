.. ============================================================================
.. 023_wide_bench.rst    Stress cases of the wide-line derivative's bench
.. ============================================================================

===========================================================
Ossipee-DMS Run 023: Wide-Line Derivative, Bench Stress
===========================================================

1 Run
=====

The derivative's bench patch (``wide/bench.patch``) gained stress cases on
lines of 2,560 and 4,096 pixels, written from the specification apart from
the RTL patch, and the RAM schedule check gained the ``sizes`` run (commit
9a1ecff). The derivative's RTL and layout did not change. The runs below
used ``THREADS=4`` and ``SIGNOFF_JOBS=4``:

- ``make wide-bench`` before and after the change (sign-off's lock, design,
  bench, coverage and mutants groups);
- ``signoff run signoff/ossipee_wide.toml --record --only
  lock,design,bench,coverage,mutants,gatesim,faults``, 1,540 s;
- ``make wide-ram-schedule`` and ``make test-wide-ram-schedule-sizes``;
- ``make wide-handoff`` and ``make release-checks``.

2 Cases and faults
==================

Each case is appended after the released content of its run, so that the
released part is unchanged. A trace of every port at every edge of
``workload``, ``idle`` and ``one_stream`` is byte for byte the same before and
after, and so are the logs of ``phases``, ``sizes``, ``config``,
``line_rules`` and ``chroma_order``. Each new case was seen to fail on a fault
planted in a copy of the derivative's RTL, which the released bench passes.
The five faults are now in the derivative's sign-off configuration.

=============================== ============================================ =======================
Fault                           Hazard                                       Caught by
=============================== ============================================ =======================
Address after a stall           The first RAM operation after a stall drops  ``backpressure``,
                                address bit 9                                ``frames``, ``reset``,
                                                                             ``random``
Step test after a stall         The first window step after a stall uses the ``backpressure``,
                                released 9-bit test                          ``frames``, ``reset``,
                                                                             ``random``
Flush under a held start        A stall in the flush of a frame whose start  ``frames``
                                is held clears beat counter bit 10
Reset of the width bit 10       Reset leaves bit 10 of the shadow last and   ``reset``
                                near beats, so 1920 becomes 3968
Index after a gap               A pixel beat after an idle cycle inside a    ``random``
                                line loses index bit 10
=============================== ============================================ =======================

The released faults are still caught: the 9-bit RAM address and the
released step test by ``workload``, ``sizes``, ``backpressure``, ``config``,
``line_rules``, ``frames``, ``reset`` and ``random``. Sign-off's faults group
passed 9 of 9.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 655 s
   PASS  coverage     3 of 3 items passed, 656 s
   PASS  gatesim      24 of 24 items passed, 849 s
   PASS  mutants      2 of 2 items passed, 916 s
   PASS  faults       9 of 9 items passed, 623 s
   N/A   record       5 figures were written to runs/signoff.csv, not compared

The RAM schedule check now compares ``sizes`` at the RAM pins (62,472
operations), and its failing case fails through ``sizes`` alone:

.. code-block:: text

   ERROR edge 46248: line RAMs: RAM 0 write word 0, expected RAM 0 write word 512
         at the step of frame 5 line 0 beat 1025

3 Figures before and after
==========================

The cycles of each run, from sign-off's logs, are given below.

=============== ========== ==========
Run             Before     After
=============== ========== ==========
workload        25,716     25,716
idle            4,045      4,045
one_stream      30,431     30,431
phases          2,314      2,314
sizes           77,550     77,550
backpressure    5,317      37,764
config          21,102     21,102
line_rules      48,843     48,843
frames          5,021      43,669
reset           7,706      140,914
random          13,182     56,093
chroma_order    6,725      6,725
=============== ========== ==========

Coverage stayed at 100% of lines (412 of 412) and 99.42% of branches (172 of
173, the else of ``ossipee_window.sv`` line 109), and mutants at 28 of 30 and
19 of 20 with the three survivors of release 1.2, on lines that the RTL patch
does not change. The twelve runs took 1.74 s of simulation against 0.80 s
before. The record run wrote the derivative's bench figures, which came out
unchanged (power window 22,833 to 111,910 ns, 2.0 pixels per cycle, latency
11 cycles, lines of 2,560 pixels), so ``runs/signoff.csv`` did not change.
After ``make wide-handoff`` rebuilt the hand-off set with the new bench, the
release 1.4 record still held all 23 files, and those of releases 1.1 to 1.3
held too.

4 Left open
===========

- The RAM schedule check does not run ``backpressure`` or ``reset``, so the
  stalls at word 512 are judged at the RAM pins by no check.
- The stall episodes of flush lines are placed through a stand-in, within
  about three beats of their target.
- Two faults are caught by one run each (``random`` with seed 5, and
  ``frames``), so a change of seed or content must be checked against them.
- A reset fault in the widened beat counter itself does not show at the
  ports, so the planted reset fault is in the shadow width limits.
