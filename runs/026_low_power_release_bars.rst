.. ============================================================================
.. 026_low_power_release_bars.rst    Release bars on the low-power release
.. ============================================================================

=========================================================
Ossipee-DMS Run 026: Low-Power Release, Release Bars
=========================================================

1 Run
=====

Release 1.5's layout of run 025 was signed off again with the release bars,
in its own configuration and in the working checkout at commit 1130825:

.. code-block:: text

   signoff run signoff/ossipee_low_power.toml -j 4 --release --out build/signoff-low_power-release

It took 1,957 s, beside a CI run on a clean clone.

2 Result
========

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 137 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ossipee_low_power: 32 passed; not applicable: rebuilt, levels

Every figure equals run 025's: ``cell_power_mw`` 22.686 mW, setup +1.063 ns
and hold +0.034 ns, and the record check found all 19 items within their
bounds of ``runs/signoff.csv``.

3 Left open
===========

This run covers release 1.5 alone, on a build that was not made from a clean
checkout. The five-release ``make signoff`` from a clean checkout, with
``--record`` and then ``--release``, and the release record of release 1.5's
hand-off set were not run.
