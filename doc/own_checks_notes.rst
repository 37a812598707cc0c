.. ============================================================================
.. own_checks_notes.rst    Project checks beside the sign-off command
.. ============================================================================

Project checks
==============

Five targets of Ossipee-DMS lie outside the sign-off command: the share of
gated flops, the two power ratios, the scan chains, the reset from an unknown
state and the kit's TopMetal2 rule. Short scripts of the project check them on
the final layout, and ``make own-checks`` runs all five. Each prints its
figures as ``FIGURE name value`` lines and exits non-zero on a miss or when it
cannot measure. Port-register skew is judged by the sign-off command's clock
check at every corner and has no script of its own.

The checks are listed in the table below.

================= ============================================ =============================== ======================
Check             Measures                                     Passes when                     Make target
================= ============================================ =============================== ======================
Gating share      Flops whose clock pin ``core_clk`` reaches   At least 90% of all flops       ``gating-share``
                  through at least one ``sg13g2_slgcp_1``
Power ratios      Standard-cell power of the idle and          Idle at most 15%, one stream at ``power-ratios``
                  one-stream runs against the workload run     most 42% of the workload
Scan flush        A random pattern shifted through every       No wrong bit in any of the 8    ``scan-flush``
                  chain with ``scan_en`` high                  chains
Four-state reset  Control outputs after one cycle of reset     Handshake outputs low in reset, ``reset-four-state``
                  from an unknown state                        no control output unknown after
TopMetal2         Shapes on TopMetal2 and TM2.bR spacing       No shape and no violation       ``topmetal2-spacing``
================= ============================================ =============================== ======================

Gating share
------------

Each flop's clock pin is traced back through buffers and inverters. A clock
gate on the way counts when its own clock pin traces back to ``core_clk``. A
flop is any standard cell with a ``CLK`` pin other than the clock gate, so
scan flops count and the RAMs do not.

Power ratios
------------

The testbench's ``idle``, ``one_stream`` and ``workload`` runs are simulated
on the netlist in four states, and each must end with ``BENCH PASS``. The
simulator writes the activity of every net and cell pin as SAIF. It records
nothing inside cells marked as cell definitions, as the kit's models are, so
these runs use cell models that Yosys writes from the typical Liberty, with
the testbench's model of ``sg13g2_slgcp_1``, which Liberty leaves out. Where a
run prints ``FIGURE power_from_ns`` and ``FIGURE power_to_ns``, the activity
is kept between those times only. Otherwise it covers the whole run.

Power is computed at the typical corner (1.20 V, 25 C) with the functional
constraints and the extracted parasitics. Standard-cell power is the total
less the macro and pad groups. A run in which fewer than 95% of the standard
cells' pins have activity of their own is refused, because the others would
take a default toggle rate.

Scan flush
----------

The chain lengths come from the chain definition written at scan stitching.
With ``scan_en`` and ``core_rst_n`` high and the clock at 40 ns, a random bit
enters every ``scan_in[i]`` before each rising edge. A bit that enters before
edge k must leave at ``scan_out[i]`` before edge k + L, where L is the
chain's length. Each chain is compared for L + 16 cycles after it is full, so
a chain that is broken, crossed with another or of another length fails on
about half its bits.

Four-state reset
----------------

The netlist starts with every register unknown, runs three cycles, and then
samples ``core_rst_n`` low at exactly one rising edge (k), the minimum length
of Ossipee-DMS Interface, section 6. The inputs are idle and both sinks are
ready. The kit's cell models are used without timing. ``s_raw_tready``,
``m_luma_tvalid`` and ``m_chroma_tvalid`` must be low between edges k and
k + 1. These three and ``m_luma_tuser``, ``m_luma_tlast``, ``m_chroma_tuser``
and ``m_chroma_tlast`` must be known at every falling edge of the 64 cycles
after edge k + 1.

TopMetal2
---------

Every shape on layer 134 is counted, texts included. The metal datatypes
(drawing, pin and fill) are merged, and the parts wider than 5 um are found by
shrinking and regrowing by 2.5 um. A gap under 5 um that borders such a part
over a parallel run of more than 50 um breaks TM2.bR. TopMetal2 belongs to
the SoC, so any shape fails the check as well.

Earlier netlists and failing cases
----------------------------------

``gating-share-synth``, ``power-ratios-synth`` and ``reset-four-state-synth``
run on the synthesized netlist, and ``scan-flush-stitched`` on the netlist
after scan stitching. Power figures from the synthesized netlist have no clock
tree and no parasitics, and are estimates.

Each check was seen to fail on a small bad input in ``tests/cases``, and
``make own-checks-tests`` passes only when every check fails there with its
own verdict. The cases are listed in the table below.

================= ========================================== ============================================
Check             Bad input                                  Verdict
================= ========================================== ============================================
Gating share      Four flops, one behind a clock gate        25.0%, below 90%
Power ratios      Idle activity equal to full load           Idle at 100.0% of full load
Scan flush        Chain 5 skips one of its two flops         Chain 5 wrong, 7 of 8 chains flushed
Four-state reset  ``m_luma_tvalid`` from a flop that holds   ``m_luma_tvalid`` unknown in and after reset
                  its own value
TopMetal2         Two 6 um lines 4 um apart over 80 um       One TM2.bR violation
================= ========================================== ============================================
