.. ============================================================================
.. 018_record.rst    Releases 1.1, 1.2 and the 148.5 MHz grade with the record
.. ============================================================================

==================================================================
Ossipee-DMS Run 018: Release 1.3, the 148.5 MHz Grade, with Record
==================================================================

1 Run
=====

On a clean clone of commit f0cfef5, with ``build/`` a link to an empty cache
folder, ``make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
built synthesis and every layout stage of release 1.1 to GDS, checked it
against release 1.1's record, drew release 1.2's change on it, synthesized
release 1.2's sources at 6.73 ns and ran every stage of the grade to GDS,
built the three hand-off sets, ran the sign-off command on the three
configurations one after another with ``--record``, and then every project
check of each, ``make release-up-to-date`` and both release records. It
ended with exit status 0 after 4,729 s.

Two earlier attempts did not finish:

- The first, on commit 927c69a, stopped after 915 s, when the sign-off
  command parsed the grade's configuration: its synthesis file did not
  exist, since the prerequisite of ``make signoff`` named the grade's
  synthesis by a variable that is defined only after the rule. Commit
  f0cfef5 names the target ``g148-synth``.
- The second, on commit f0cfef5, was stopped when the machine shut down,
  after release 1.1's sign-off had passed (30 groups) and before release
  1.2's had ended. Its results were lost with the machine.

2 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS ossipee: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS ossipee_eco1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS ossipee_148: 31 passed; not applicable: rebuilt, levels, record

The ``record`` group is not applicable in a run that writes the record. The
run wrote the grade's 16 rows to ``runs/signoff.csv``; the rows of releases
1.1 and 1.2 did not change. The grade's summary lines end:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  lvs          10 of 10 items passed, 361 s
   PASS  slack        30 of 30 items passed, 406 s
   PASS  mutants      2 of 2 items passed, 600 s
   PASS  rtl          7 of 7 items passed, 676 s
   PASS  ir           2 of 2 items passed, 715 s
   PASS  drc          3 of 3 items passed, 1093 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 107 s

Both planted faults of the grade were caught:

.. code-block:: text

   g148_pin_moved         caught by frozen:pins: 1 changes: s_raw_tdata[0]
                          (was Metal3 0.0 219.93 1.0 220.23, is Metal3 0.0
                          222.45 1.0 222.75)
   g148_release_ram_lead  caught by slack:setup/func/slow_1p08V_125C: -0.26678 ns,
                          u_line_buffer.g_ram[2].u_line_ram.u_sram/A_DOUT[22] to
                          u_line_buffer.capture[118]

The grade's worst paths in sign-off:

.. code-block:: text

   setup/func/slow    +0.12596 ns  s_raw_tvalid to u_input.u_ready_gate.u_icg/GATE
   setup/func/typ     +1.0445 ns   s_raw_tvalid to u_input.u_ready_gate.u_icg/GATE
   setup/func/fast    +1.5496 ns   u_line_buffer.assembly[6] to scan_out[3] (output)
   hold/func/slow     +0.28321 ns  spare_window_sdfrbpq_1_0/Q to u_window.window_pixels[191]/SCD
   hold/func/typ      +0.15603 ns  the same path
   hold/func/fast     +0.069571 ns u_input.beat_pixels[15] to u_line_buffer.g_ram[2]...A_DIN[39]
   setup/shift/slow   +32.946 ns
   port_skew/func     0.43409 ns slow (at most 0.5), u_line_buffer.capture[143] at 2.133, mean 1.699
   port_skew/shift    0.45998 ns slow (at most 1.2), u_line_buffer.capture[32] at 2.159
   clock slew         56.2 ps (at most 150)
   drop/VDD, VSS      0.146%, 0.183% (at most 3%)

The worst setup path is the raw input's valid into the input stage's clock
gate, 0.126 ns over at the slow corner: an input port whose budget is in
nanoseconds and so takes a larger share of the shorter period. The worst
hold is a RAM data input at the fast corner, +0.070 ns, 33 ps below the
layout tool's own figure of that class (+0.103 ns).

3 Project checks
================

Every project check passed on the three layouts. Those of the grade:

.. code-block:: text

   PASS  idle power at the typical corner is 1.8% of full load, at most 15%
   PASS  one_stream power at the typical corner is 29.8% of full load, at most 42%
   PASS  idle power at the slow corner is 1.7% of full load, at most 15%
   PASS  one_stream power at the slow corner is 29.9% of full load, at most 42%
   PASS  gating share 99.1%, at least 90%
   PASS  nothing on TopMetal2
   PASS  no shape below TopMetal1 in the keep-out
   PASS  utilization at start   54.04 % (54.0 +- 1.0): 28103 cells 477904 um2
   PASS  scan chains            8 chains of 490, 490, 490, 490, 490, 490, 489, 489 flops
   PASS  core_clk period 6.7300 ns, expected 6.7300 ns
   PASS  98 pins equal (2 supply pins: VDD, VSS), 144 port shapes
   PASS  OBS equal: 6 layers, 11 shapes

The scan flush through all 8 chains, the four-state reset, the LEF antenna
check, scan enable at every corner, the views against sign-off, the RAM
schedule and the spare list passed as well. Both release records matched
(23 and 25 files), and ``make release-up-to-date`` listed no stale stage of
release 1.1 or 1.2 (``FIGURE release_stages_stale 0``); its failing case
listed the tree stage.

The grade's hand-off set (20 files with ``SHA256SUMS``) was equal, file for
file, to the set built in the main checkout from the same stage inputs,
as were the sets of releases 1.1 and 1.2.

4 Before and after
==================

The "before" column is release 1.2's final layout timed at 6.73 ns. The
slack of each path class comes from ``make g148-classes`` on the same build
(the layout tool's timing with extracted parasitics and the grade's
functional constraints, slow corner for setup and fast for hold unless
named). Release 1.2's power at 6.73 ns comes from ``make g148-before``, the
project's power check on its layout with the bench and the analysis at
6.73 ns. Sign-off timed release 1.2 only at its own 8.70 ns, so its
sign-off slack, IR drop and power are not given at 6.73 ns; its sign-off
figures at 8.70 ns are given for reference.

======================================= ======================== ========================
Figure                                  Release 1.2 at 6.73 ns   Release 1.3
======================================= ======================== ========================
Window to direction, setup slow / fast  -0.426 / +3.584 ns       +0.248 / +3.909 ns
Window to direction, hold slow / fast   +0.509 / +0.161 ns       +0.511 / +0.153 ns
RAM read, setup slow / fast             -0.135 / +4.069 ns       +0.312 / +4.194 ns
RAM read, hold slow / fast              +5.427 / +1.883 ns       +4.915 / +1.718 ns
RAM inputs, setup slow / fast           +0.887 / +4.155 ns       +1.673 / +4.475 ns
RAM inputs, hold slow / fast            +0.278 / +0.112 ns       +0.404 / +0.103 ns
Gate enables, setup slow / fast         -0.141 / +1.437 ns       +0.140 / +1.547 ns
Gate enables, hold slow / fast          +0.711 / +0.266 ns       +0.665 / +0.234 ns
Input ports, setup slow / fast          -0.141 / +1.437 ns       +0.140 / +1.547 ns
Input ports, hold slow / fast           +0.377 / +0.113 ns       +0.394 / +0.117 ns
Output ports, setup slow / fast         -0.164 / +1.378 ns       +0.485 / +1.446 ns
Output ports, hold slow / fast          +0.398 / +0.115 ns       +0.422 / +0.105 ns
All paths, setup slow / fast            -0.426 / +1.378 ns       +0.140 / +1.446 ns
All paths, hold slow / fast             +0.278 / +0.096 ns       +0.263 / +0.095 ns
RAM clock lead, slow corner             0.554 to 0.685 ns        1.062 to 1.164 ns
RAM clock lead, fast corner             0.240 to 0.332 ns        0.398 to 0.481 ns
Sign-off setup, slow / typ / fast       (8.70 ns: +1.531 /       +0.126 / +1.044 /
                                        +2.839 / +3.431 ns)      +1.550 ns
Sign-off hold, slow / typ / fast        (8.70 ns: +0.296 /       +0.283 / +0.156 /
                                        +0.170 / +0.088 ns)      +0.070 ns
Cells after synthesis                   27,986 (26,935 logic)    28,103 (27,180 logic)
Registers                               3,896                    3,896
Placed cells (sign-off)                 32,266                   33,134
Cell area                               516,280 um2              526,332 um2
Utilization at placement start          53.88%                   54.04%
Utilization (sign-off)                  55.34%                   55.84%
Wire length                             1,578,941 um             1,562,133 um
Vias                                    228,941                  231,170
Full load, cells + RAMs, typical        43.21 + 12.38 mW         43.99 + 12.38 mW
Full load, cells + RAMs, slow           36.02 + 9.93 mW          36.62 + 9.93 mW
Sign-off power (typical, full load)     (8.70 ns: 42.73 mW)      56.01 mW
Idle, typical / slow                    1.6% / 1.5%              1.8% / 1.7%
One stream, typical / slow              29.7% / 29.7%            29.8% / 29.9%
Gating share                            99.2%                    99.1%
IR drop VDD / VSS                       (8.70 ns: 0.104% /       0.146% / 0.183%
                                        0.095%)
Mean clock arrival, slow / fast         (8.70 ns: 1.651 /        1.699 / 0.740 ns
                                        0.714 ns)
Port register skew, func, slow          (8.70 ns: 0.100 ns)      0.434 ns
DRC                                     0 markers                0 markers
LVS                                     clean                    clean
======================================= ======================== ========================

Release 1.2's cells after synthesis are its patched RTL at 8.70 ns, the
reference of its own equivalence and size checks; its layout carries
release 1.1's cells. The power of both layouts at 6.73 ns is within 2%: the
period is the same and so is the work per cycle. The grade's registers
draw more in the clock tree (9.63 mW of clock power in sign-off against
7.12 mW at 8.70 ns) for the trunk, the capture delay and the rate.

5 Diagnosis
===========

The worst path classes of release 1.2 at 6.73 ns and what fixed each:

- Window to direction detector, -0.426 ns: synthesis at 6.73 ns and
  timing-driven placement at the grade's period, +0.248 ns (run 017).
- RAM reads, -0.135 ns: the RAM clock lead of 0.55 to 0.69 ns, below the
  0.95 ns that the read budget needs. The RAM clock trunk and the capture
  clock's delay buffers give 1.06 to 1.16 ns, +0.312 ns (run 017).
- Gate enables and ports, -0.141 to -0.164 ns: the port budgets stay in
  nanoseconds, so the inside share shrinks by 1.97 ns. Repair at 6.73 ns,
  +0.140 ns at the input ports and gate enables, +0.485 ns at the outputs.
- Hold at the fast corner stays near release 1.2's: +0.070 ns in sign-off.

6 Open
======

- The grade's worst setup slack is +0.126 ns and its worst hold +0.070 ns:
  thin, but met at every corner.
- Port register skew is 434 ps against 500 ps in the functional mode. The
  latest port register, a RAM capture flop ending a chain on ``scan_out``,
  comes behind the capture clock's delay.
- Release 1.2 was not signed off at 6.73 ns: only the layout tool's timing
  and the project's power check were run on it at that period.
