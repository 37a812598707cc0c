.. ============================================================================
.. 004_own_checks.rst    First run of the project checks at TAPS 13
.. ============================================================================

=========================================
Ossipee-DMS Run 004: First Project Checks
=========================================

1 Run
=====

The project checks were run on the design of commit de08d77 (TAPS 13) at
three points of the flow:

- the synthesized netlist (sha256 ``06d3f16ee6bd``, 27,869 cells, 3,894
  flops), and the netlist after scan stitching (``d2da20c2ad46``);
- the netlist written after the clock-tree stage (``ac58fdf7fcb7``);
- the final layout from the routing and final stages as they stood
  uncommitted after commit de08d77: netlist ``08c73d8e32e5``, typical SPEF
  ``97289e0d52fb``, DEF ``9cbfcd5e008e``, GDS ``f874adc049f3`` and chain
  definition ``f161a058590c``.

The testbench was that of commit de08d77. It prints no window markers yet, so
each power run's activity covers the whole run. Only the final layout's power
figures include parasitics. The others are estimates.

2 Results
=========

The figures are listed in the table below.

================ ====================== ====================== ====================== ============ =======
Check            Synthesized            Clock tree             Final, with SPEF       Target       Verdict
================ ====================== ====================== ====================== ============ =======
Gating share     3,884 of 3,894, 99.7%  3,884 of 3,894, 99.7%  3,884 of 3,894, 99.7%  90% at least pass
Idle power       0.064 mW, 0.5%         0.217 mW, 1.2%         0.311 mW, 1.4%         15% at most  pass
One-stream power 4.727 mW, 34.2%        6.247 mW, 34.7%        7.767 mW, 34.8%        42% at most  pass
Workload power   13.810 mW              18.010 mW              22.310 mW
Scan flush       8 of 8 (stitched)      8 of 8                 8 of 8                 8 chains     pass
Four-state reset 4 outputs unknown      4 outputs unknown      4 outputs unknown      none         FAIL
TopMetal2        not run                not run                0 shapes, 0 violations no shape     pass
================ ====================== ====================== ====================== ============ =======

Every power run ended with ``BENCH PASS`` on the netlist and gave activity to
every standard-cell pin. The final layout's report reads:

.. code-block:: text

   idle           0.311 mW  cells,   0.002 mW macros,  35191.5 ns, 100.0% of pins annotated
   one_stream     7.767 mW  cells,   0.983 mW macros, 264627.9 ns, 100.0% of pins annotated
   workload      22.310 mW  cells,   7.190 mW macros, 179080.8 ns, 100.0% of pins annotated
   parasitics  extracted (ossipee_typ.spef)

The chains are 487 flops long (chains 0 to 5) and 486 (chains 6 and 7), and
all 503 or 504 bits compared on each came out right.

3 Reset
=======

After one cycle of reset from an unknown state, the three handshake outputs
are low in reset and known after it, but the four TUSER and TLAST outputs
stay unknown for all 64 cycles checked, at every point of the flow:

.. code-block:: text

   m_luma_tuser unknown in 64 of 64 cycles after reset
   m_luma_tlast unknown in 64 of 64 cycles after reset
   m_chroma_tuser unknown in 64 of 64 cycles after reset
   m_chroma_tlast unknown in 64 of 64 cycles after reset
   FIGURE reset_control_faults 4

The cause is in ``ossipee_output``. The four outputs are bits 20 and 21 of
the head entry of each output FIFO, which is data storage without reset, so
they keep their unknown start value until the first beat of a frame is
written. The fix is to AND each of them with its stream's ``port_valid``,
which is reset at edge k + 1, or to reset those two bits of the head entry.

4 Power window
==============

The workload run streams 16,384 luma beats in 20,584 cycles, so only 80% of
its cycles carry pixels. Reset, configuration, the first two lines of each
frame and the final drain all count in its activity, which lowers the
full-load figure and raises both ratios. Once the testbench prints
``FIGURE power_from_ns`` and ``FIGURE power_to_ns`` around the steady part of
each run, the activity is taken between them alone. That path was tried once
with a copy of the testbench that prints both figures, and the second run kept
17,996 ns of activity for a window of 17,999.5 ns.

5 Not run
=========

Nothing of the five checks was left out. The final layout came from stage
scripts that were not yet committed, so the checks must run again on the
layout that ``make signoff`` builds.
