.. ============================================================================
.. verification.rst    Testbench, reference model and project checks
.. ============================================================================

========================
Ossipee-DMS Verification
========================

The top-level testbench ``ossipee_tb`` checks Ossipee-DMS at its ports only,
against a bit-exact reference model written from the Ossipee-DMS Interface
document. It instantiates the design once as ``dut`` with its default
parameters, and takes the clock period from ``+period_ns``.

1 Testbench
===========

1.1 Structure
-------------

The testbench has four parts around the design:

- an input driver, which sends a queue of beats on ``s_raw`` under the
  AXI4-Stream rules, with a chosen number of idle cycles in front of each
  beat, and random values on the data lines while TVALID is low (except in
  the idle, one-stream and workload runs, which give the activity for power);
- two sinks, which drive ``m_luma_tready`` and ``m_chroma_tready`` always
  high, high on a set share of cycles, or low for bursts of 10 to 300 cycles;
- a monitor, which samples every port at the rising edge, feeds the accepted
  input beats to the model and checks every output beat against it;
- the reference model package ``ossipee_model_pkg`` (section 2).

Stimulus comes from the testbench's own generator, seeded from ``+seed``, and
the sequence acts at falling edges only. A run therefore sends the same beats
in every simulator, and in gate-level runs that reseed the simulator's own
random functions. Every variable of the testbench is initialised, and the
ports are judged from the edge after the first one that samples
``core_rst_n`` low.

1.2 Checks
----------

The checks below are applied in every run. A failed check prints a line
starting with ``ERROR`` and the edge number, and the run ends with
``BENCH FAIL``.

======================================= ============================================================
Check                                   Rule
======================================= ============================================================
Output data                             Every luma and chroma beat equals the model's, TDATA, TUSER
                                        and TLAST, in order
No loss, no extra beat                  A beat that is not expected, or that comes before its input
                                        beats were taken, fails. At the end of the run all expected
                                        beats must have left
AXI4-Stream on the outputs              TVALID, TDATA, TUSER and TLAST hold while a beat waits
Known handshake                         TVALID and TREADY are never unknown once reset has acted
Latency                                 ``b - a`` is at most 14 on every eligible luma beat, as
                                        Ossipee-DMS Interface, section 3.1 defines it
Chroma with luma                        With both sinks ready since the start of frame entered the
                                        pipeline, each chroma beat leaves in the same cycle as its
                                        luma beat
Flush rate                              With both sinks ready, lines n-2 and n-1 leave one beat per
                                        cycle
Input ready in a frame                  With both sinks ready since the start of frame entered the
                                        pipeline, ``s_raw_tready`` is high at every edge to the end
                                        of line H-1, except for the missing beats plus two cycles
                                        after a line ends early
Input held to the drain                 Once a frame of three lines or more has ended,
                                        ``s_raw_tready`` is low at every edge up to and including
                                        the one that transfers its last output beat. The one
                                        exception is the start of frame that ended the frame, which
                                        may be taken when it waited at the port
Reset levels                            ``s_raw_tready`` and both TVALIDs are low at edges k+1 up to
                                        the first edge that samples the reset high
Release                                 ``s_raw_tready`` is high within two cycles of the end of a
                                        reset, and stays high until a start of frame is offered
Watchdog                                A beat offered for 20,000 cycles, or a run past its cycle
                                        limit, fails
======================================= ============================================================

A luma beat is eligible for the latency check when its line is 0 to n-3, its
input beats were not padded and both sinks were ready at every edge from its
reference edge to the edge that first offered it. The monitor counts edges
from the start of the run.

2 Reference model
=================

The model takes the input beats in the order the block accepts them. It
keeps the shadow and active registers, opens a frame at each accepted start
of frame, pads short lines, drops late beats and lines past the height, and
closes a frame at the end of line H-1 or when a start of frame is offered.
A start of frame offered inside a line pads that line when it is line 2 or
later, and otherwise drops the partial line. Output beats are computed on
request from the frame's stored pixels, with the borders, direction, luma and
chroma rules of Ossipee-DMS Interface, section 5 and TAPS = 13. The model also
keeps the edge of every input beat, from which it gives each luma beat's
reference edge.

A start of frame accepted while the frame that it ends still owes output
beats opens the new frame at once, since no configuration beat can pass it.
The older frame's remaining beats are checked ahead of the new frame's, and
the testbench holds the input check of section 1.2 until the new frame
enters the pipeline.

Every run starts with a self-check of the model against the values below,
computed by hand from Ossipee-DMS Interface, section 5. The reset
coefficients are used unless a case says otherwise.

=================================================== ===========================================
Case                                                Expected
=================================================== ===========================================
Flat field of 1000                                  Y 250, Cb 512, Cr 512
Field of 4095                                       Y 1023 (clamped from 1024)
Ramp P = 100x, W = 16, pixel (1, 4)                 set 2, Y 100
Same ramp, pixel (0, 0) and (3, 15)                 set 0, Y 13 and Y 363 (reflected columns)
RGGB mosaic R 2000, G 1000, B 500                   Y 375 at R, Y 281 at G, Cb 422, Cr 643
Same mosaic with BAYER = 3                          Cb 651, Cr 438
Ramp P = 16x, gh 96, gv 0                           set 0 with THRESHOLD 96, set 2 with 95
Single tap of 1, pixel 128 and 127                  Y 1 and Y 0 (half rounds up)
Single tap of -1, pixel 129                         Y 0 (floor, then clamp)
CB_FROM_B 1, CR_FROM_B -1, db -256, -258, -254      Cb 512 and 511, Cr 513 and 512
WIDTH 2050, 17, 14; HEIGHT 4096, 2, 5               ignored
BAYER 0xFFFE, CR_FROM_R 0x1280                      2 and -128
Repeated write, addresses 0x1D, 0x08, 0xFF          later write wins, others ignored
Early TLAST, late TLAST, start of frame in a line   padding copies the last beat, late beats
                                                    dropped, frame of three lines
Three-line frame                                    24 luma and 16 chroma beats, flags in order
Start of frame with output still owed               held, older frame served first
Start of frame after 3 beats of line 1              frame of one line, no padding, 3 beats
                                                    dropped, nothing owed
=================================================== ===========================================

3 Runs
======

The runs listed in ``design.json`` are given below, with the cycles that each
takes, rounded since the count depends on the design's hold-off. R1 to R13
refer to the findings of Ossipee-DMS Design Review. R5 and R7 concern the
constraints and are covered by sign-off timing and the early check in both
modes, and R8 to R10 and R14 by the flow and the project checks, not by the
testbench.

============================== ====== ==================================================== ======================
Plusargs                       Cycles Content                                              Covers
============================== ====== ==================================================== ======================
``+test=workload``             21,000 Two frames of 2048 x 8, random pixels, lines and     Throughput, latency,
                                      frames back to back, sinks always ready; prints the  R2 at full width
                                      figures
``+test=idle``                 4,000  Reset, then 4,000 cycles with no input               No output, input ready
``+test=one_stream``           30,000 Two frames of 2048 x 4, line blanking of 1,504       R1, blanking
                                      cycles, two lines of frame blanking; pixels on 27%
                                      of cycles
``+test=phases +seed=1``       2,000  Twelve frames: each Bayer phase with random, near-   Function, all three
                                      reset and extreme coefficients, random thresholds,   sets, both clamps
                                      widths 16 to 40
``+test=sizes``                39,000 16 x 4, 2048 x 4 and 16 x 4094                       R6, R11, size limits
``+test=backpressure +seed=2`` 5,000  Random ready on luma alone, chroma alone and both,   Stalls, no loss
                                      bursts of stalls, both sinks stopped in the flush
                                      and while a start of frame is held
``+test=config``               700    Packets in mid-line and between frames, a register   Registers
                                      written twice, out-of-range values, unlisted
                                      addresses, ignored value bits, beats with ``tuser``
                                      11, a packet left open before a start of frame
``+test=line_rules``           1,700  Beats before any frame, widths 18, 22 and 30 with 0, Line rules, R11, R13
                                      1 and 2 idle cycles between lines, early and late
                                      TLAST, a line without TLAST, lines past the height,
                                      start of frame inside a line and with TLAST
``+test=frames``               5,000  Gaps of 0 to 300 cycles after TLAST, frames back to  R1, R2, R6, R12,
                                      back with and without blanking (hold-off printed),   short frames, held
                                      start of frame after 1, 2, 3 and 4 lines and inside  start of frame
                                      lines 2, 1 and 0, start of frame offered while the
                                      last line of a short frame is padded
``+test=reset +seed=3``        4,000  One-cycle reset from the start and alone, resets of  R3, R4
                                      1 to 6 cycles in a line, in the flush, while a start
                                      of frame is held, with a sink stopped and in a
                                      packet; beats offered at edges k and k+1 and in the
                                      first cycle after release
``+test=reset +seed=4``        4,000  The same with other reset points and lengths         R3, R4
``+test=random +seed=5``       13,000 24 frames of random size, registers, gaps, sink      Mixed
                                      ready, line faults, short frames and resets
============================== ====== ==================================================== ======================

Every run checks the latency bound and the reset levels, so R1 and R3 are also
covered wherever lines end with a gap or a reset falls in traffic. The twelve
runs take under 1 s in all under Verilator.

4 Figures
=========

The workload run prints the two figures below. Other runs print their
statistics in plain lines (frames, beats, padded lines, dropped beats,
register writes, coefficient sets chosen, clamps, held starts of frame,
resets and the largest latency seen).

==================================== =========================================================
Line                                 Meaning
==================================== =========================================================
``FIGURE pixels_per_cycle``          Luma pixels over cycles from the first beat of line 0 to
                                     the last beat of line n-3, lowest over the frames
``FIGURE latency_cycles``            Largest ``b - a`` over the eligible luma beats
==================================== =========================================================

The three runs that give the activity for power also print
``FIGURE power_from_ns`` and ``FIGURE power_to_ns``, the simulation times in
whole nanoseconds between which power is judged. The windows are given in
the table below.

================== ===================================================== ======================
Run                Window                                                Times at 8.70 ns
================== ===================================================== ======================
``workload``       First luma beat of frame 1 to its last luma beat,     18,378 to 89,641
                   8,192 cycles with a luma beat in each
``idle``           From 100 to 4,000 cycles after the reset ends, with   909 to 34,839
                   no input offered
``one_stream``     Two frame times of six line times each, from the      465 to 264,388
                   edge that takes the first start of frame, which is
                   30,336 cycles holding 8,192 pixel beats (27.0%)
================== ===================================================== ======================

The one-stream run fails when its window does not hold exactly the pixel
beats of both frames. The frames run prints how long each start of frame
was held, from its first offer to its entry into the pipeline.

5 Running
=========

The make targets ``sim``, ``sim-all``, ``sim-4state`` and ``sim-4state-all``
build and run the testbench under Verilator and under the four-state
simulator, one run (``RUN='+test=reset +seed=3'``) or all runs of
``design.json``. The simulator commands stand in tools/.
A failing run can be traced with ``+trace_from=N +trace_to=M``, which prints
every port at each edge in that range.

6 Readings of the interface
===========================

Where the interface leaves room, the testbench takes the readings below.

=========================================== ==================================================
Point                                       Reading
=========================================== ==================================================
When a start of frame arrives               The first edge at which it is offered with
                                            TVALID high
Entry of a held start of frame              The first edge after the drain at which
                                            ``s_raw_tready`` is high
End of the drain                            The edge that transfers the frame's last output
                                            beat, at which ``s_raw_tready`` must still be low
Start of frame offered while                Taken when ``s_raw_tready`` rises after padding or
``s_raw_tready`` is low inside a frame      a stall, then held to the drain, because the block
                                            cannot tell its kind before it takes it
Latency after backpressure                  The bound applies as written, with both sinks
                                            ready from ``a`` to ``b``
Late TLAST                                  The W/2-th beat ends the line and is the
                                            reference edge of the line's last luma beat
Configuration beat taken at edge k          Discarded with the pipeline
``tuser`` of 11                             A configuration beat
Release                                     The two-cycle rule holds for every beat kind
=========================================== ==================================================

7 What is not checked
=====================

The testbench does not check the following:

- scan, since ``scan_en`` and ``scan_in`` are held low and ``scan_out`` is
  not read;
- timing, power and clock gating, for which the runs only give the activity;
- the depth of the output buffers, or how long one stream carries on while
  the other sink is stopped;
- a bound on the hold-off of a start of frame after vertical blanking, or on
  the time from the drain to the entry of a held start of frame, which are
  printed but not judged;
- the throughput after backpressure or with gaps in the input;
- TDATA, TUSER and TLAST while TVALID is low;
- TAPS other than 13;
- the width of 2,046 pixels, the largest of the form 4k+2, which no run
  sends. The widths of 18, 22 and 30, and the random sizes of 16 to 96
  pixels, exercise the same tail registers;
- a random start state in the make targets above, which start from zero
  under Verilator and from unknown values under the four-state simulator.
  Sign-off builds its RTL runs with random initial values and makes the
  gate-level runs from random starts.

8 Coverage and mutants
======================

Sign-off measures line and branch coverage of the RTL over the twelve runs
and draws mutants of the RTL (30 over all modules and 20 in control logic).
In its coverage and mutant checks at TAPS = 13 (runs 008 and 009), the runs
reach 401 of 401 lines and 164 of 165 branch arms, and catch 28 of 30 mutants
(93.3%) and 19 of 20 control mutants (95.0%).

The branch arm that no run reaches is given in the table below, with the
reason that no input can reach it.

==================================== ===============================================
Arm                                  Reason
==================================== ===============================================
``ossipee_window``, implicit else of The clock gate of the valid and flag registers
``else if (!stall)``                 opens only in reset or with ``stall`` low, so
                                     the arm needs ``scan_en`` high, which must be
                                     held low in functional operation
==================================== ===============================================

The three mutants that survive in runs 008 and 009 are given in the table
below, with the number that sign-off gives each. Each was also run against
120 further seeds of the random, backpressure and reset runs, none of which
caught it.

==================================== ===============================================
Mutant                               Why no port-level run can catch it
==================================== ===============================================
1, ``ossipee_line_buffer``,          Adds a RAM read at odd steps. The next even
``~odd`` stuck at 1 in               step reads the same RAM again before the
``read_step``                        capture registers load, so no output uses the
                                     extra read. The RAM schedule check of
                                     section 9.8 catches it
14, ``ossipee_input``,               The line count is at least 3 in both flush
``flush_phase`` stuck at 0 in        phases, so the other term already holds
``beat_output``
100 (control), ``ossipee``, luma     In the drain the luma stages hold a run of
filter busy stuck at 0 in            flush beats without gaps, which moves only
``pipeline_busy``                    with every other stage, so the output buffers
                                     are never empty while a luma beat is in flight
==================================== ===============================================

The first survivor changes the RAMs' power, which the block's power targets
count, so the project checks the RAM schedule itself (section 9.8). Sign-off's
bench must stay at the design's ports, so that check is a build of the same
testbench of the project's own, and sign-off's mutant figures still list the
survivor.

9 Project checks
================

Seven targets of Ossipee-DMS lie outside the sign-off command: the share of
gated flops, the two power ratios at the typical and slow corners, the scan
chains, the reset from an unknown state, the kit's TopMetal2 rule, the line
RAM schedule and the figures of the scan enable tree. Short scripts of the
project check them, all but the RAM schedule on the final layout. ``make
own-checks`` runs the first six, and ``make scan-enable`` the last. Each prints its
figures as ``FIGURE name value`` lines and exits non-zero on a miss or when it
cannot measure. Port-register skew is judged by the sign-off command's clock
check at every corner and has no script of its own.

The checks and their results on the final layout of run 012 are listed in the
table below.

================= ============================================ =============================== ====================== =============
Check             Measures                                     Passes when                     Make target            Run 012
================= ============================================ =============================== ====================== =============
Gating share      Flops whose clock pin ``core_clk`` reaches   At least 90% of all flops       ``gating-share``       99.2%, pass
                  through at least one ``sg13g2_slgcp_1``
Power ratios      Standard-cell power of the idle and          Idle at most 15%, one stream at ``power-ratios``       1.6% and
                  one-stream runs against the workload run,    most 42% of the workload, at                           29.7%, pass
                  at the typical and slow corners              both corners                                           (typical)
Scan flush        A random pattern shifted through every       No wrong bit in any of the 8    ``scan-flush``         8 of 8, pass
                  chain with ``scan_en`` high                  chains
Four-state reset  Control outputs after one cycle of reset     Handshake outputs low in reset, ``reset-four-state``   0 unknown,
                  from an unknown state                        no control output unknown after                        pass
TopMetal2         Shapes on TopMetal2 and TM2.bR spacing       No shape and no violation       ``topmetal2-spacing``  0 shapes,
                                                                                                                      pass
RAM schedule      Every operation of the four line RAMs        Each operation as the slot      ``ram-schedule``       8,352
                  against the slot schedule, on the RTL        schedule gives it, none other                          operations,
                                                                                                                      pass
Scan enable       Slack, insertion delay, slew, buffers and    Every file read, every load a   ``scan-enable``        pass
                  fanout of the ``scan_en`` tree in ``shift``, buffer, inverter or test
                  at the slow, typical and fast corners        enable, a timed path found
================= ============================================ =============================== ====================== =============

In run 004, before the RTL freeze, the four-state reset check failed on
``m_luma_tuser``, ``m_luma_tlast``, ``m_chroma_tuser`` and
``m_chroma_tlast``, which came straight from FIFO entries without reset.
These outputs are now ANDed with their port valid bits (Ossipee-DMS
Specification, section 8), and the check passes on the final layout of run
008. Run 004 also took each power run's activity over the whole run; run 008
uses the power windows.

Two layout checks also belong to the project. The floorplan and scan rule
check (``make check``) holds the stitched placement and the flow settings to
the targets of utilization, keep-out, pin sides, RAM orientation, chains and
routing layers, and every item passed in run 002. The keep-out check
(``make keepout-gds``) reads the final GDS and fails on any shape below
TopMetal1 inside the keep-out. The final stage runs it on every GDS that it
writes, and ``make test-keepout-gds`` runs it on a small drawn layout, clean
and with one Metal2 shape planted in the keep-out.

9.1 Gating share
----------------

Each flop's clock pin is traced back through buffers and inverters. A clock
gate on the way counts when its own clock pin traces back to ``core_clk``. A
flop is any standard cell with a ``CLK`` pin other than the clock gate, so
scan flops count and the RAMs do not.

9.2 Power ratios
----------------

The testbench's ``idle``, ``one_stream`` and ``workload`` runs are simulated
on the netlist in four states, and each must end with ``BENCH PASS``. The
simulator writes the activity of every net and cell pin as SAIF. It records
nothing inside cells marked as cell definitions, as the kit's models are, so
these runs use cell models that Yosys writes from the typical Liberty, with
the testbench's model of ``sg13g2_slgcp_1``, which Liberty leaves out. Where a
run prints ``FIGURE power_from_ns`` and ``FIGURE power_to_ns``, the activity
is kept between those times only (section 4).

Power is computed in OpenSTA, the engine of sign-off's own power check,
from the same activity at the typical corner (1.20 V, 25 C) and at the slow
corner (1.08 V, 125 C), which the specification's targets name, each in a
session of its own with its own Liberty and SPEF and the functional
constraints. The activity is read from a copy of each SAIF without the
escapes of the register names, which OpenSTA would otherwise match to no
register. The slow SPEF carries the capacitance times 1.12, as sign-off
takes it, so switching power there is not understated. Both ratios must hold
at both corners. The check writes one report per run and corner, with the
clock tree, register and combinational groups, the RAMs apart, the window of
simulated time and the ratio to full load, and these reports are part of the
hand-off set. Standard-cell power is the total
less the macro and pad groups. Each report also gives the leakage of the
block and the part of it in decap cells, which OpenSTA counts in its clock
group. A run in which fewer than 95% of the standard cells' pins have
activity of their own is refused, because the others would take a default
toggle rate, and so is a SPEF that covers under 99% of the driven nets.

9.3 Scan flush
--------------

The chain lengths come from the chain definition written at scan stitching.
With ``scan_en`` and ``core_rst_n`` high and the clock at 40 ns, a random bit
enters every ``scan_in[i]`` before each rising edge. A bit that enters before
edge k must leave at ``scan_out[i]`` before edge k + L, where L is the
chain's length. Each chain is compared for L + 16 cycles after it is full, so
a chain that is broken, crossed with another or of another length fails on
about half its bits.

9.4 Four-state reset
--------------------

The netlist starts with every register unknown, runs three cycles, and then
samples ``core_rst_n`` low at exactly one rising edge (k), the minimum length
of Ossipee-DMS Interface, section 6. The inputs are idle and both sinks are
ready. The kit's cell models are used without timing. ``s_raw_tready``,
``m_luma_tvalid`` and ``m_chroma_tvalid`` must be low between edges k and
k + 1. These three and ``m_luma_tuser``, ``m_luma_tlast``, ``m_chroma_tuser``
and ``m_chroma_tlast`` must be known at every falling edge of the 64 cycles
after edge k + 1.

9.5 TopMetal2
-------------

Every shape on layer 134 is counted, texts included. The metal datatypes
(drawing, pin and fill) are merged, and the parts wider than 5 um are found by
shrinking and regrowing by 2.5 um. A gap under 5 um that borders such a part
over a parallel run of more than 50 um breaks TM2.bR. TopMetal2 belongs to
the SoC, so any shape fails the check as well.

9.6 Scan enable
---------------

The final netlist is timed in OpenSTA with the ``shift`` constraints and each
corner's SPEF, one session per corner. The tree is traced from the
``scan_en`` port through buffers and inverters to the test enable pins. The
check reports the worst setup and hold slack of paths from the port, the
earliest and latest arrival at a test enable pin counted from the port, the
worst slew on the tree, the number of buffers and inverters and the largest
fanout. It fails when a file cannot be read, when no path from the port is
timed, when a net of the tree has no parasitics, when a load is neither a
buffer, an inverter nor a test enable, or when a test enable sees an
inverted enable. The slew is held to its limit in the detail and final
stages, which stop on a tree slower than 2.507 ns at the slow corner.

9.7 Earlier netlists and failing cases
--------------------------------------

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
Power ratios      Activity read under a wrong scope          Annotation under 95%
Power ratios      A SPEF that does not exist                 No parasitics for the slow corner, no
                                                             figure written
Scan enable       A SPEF that does not exist                 Cannot read the SPEF
Spare list        A DEF without spares, and one with a       No spare cell, and a name that does not
                  spare name that lacks its number           parse, with no list written
Scan flush        Chain 5 skips one of its two flops         Chain 5 wrong, 7 of 8 chains flushed
Four-state reset  ``m_luma_tvalid`` from a flop that holds   ``m_luma_tvalid`` unknown in and after reset
                  its own value
TopMetal2         Two 6 um lines 4 um apart over 80 um       One TM2.bR violation
Keep-out          One Metal2 shape inside the keep-out of a  Keep-out check fails, the clean layout
                  small drawn layout                         passes
================= ========================================== ============================================

9.8 Line RAM schedule
---------------------

The testbench is built with ``OSSIPEE_RAM_SCHEDULE`` defined and with a probe
bound to every instance of the RAM macro, which notes the select, write
enable, read enable and address at each rising edge of the RAM clock. From
the model's beats, padding included, and the two flush lines of each frame
of three or more lines, the testbench lists the operations that Ossipee-DMS
Specification, sections 5.2 and 5.4, give, in order, and compares each edge's
operations with the next of them. This holds reads to even steps and to the
RAMs of the line's read mask, the near-end read of word 0 to the next line's
mask, each write to RAM L mod 4, and each address. A reset empties the list.
At the end of a run no listed operation may be left over.

``make ram-schedule`` runs the ``config``, ``line_rules``, ``frames`` and
``random`` (seed 5) runs in the four-state simulator on the RTL. ``make
test-ram-schedule`` applies a planted extra read at odd steps, the change of
the first surviving mutant, to a copy of the RTL and must see the check fail.

10 Planted faults
=================

The sign-off ``faults`` check plants each of the block's own hazards in a
copy of the project and must see a check that passes on the clean copy fail.
Each patch lies in ``tests/faults/``. The hazards come from the review table
of Ossipee-DMS Design Review, and are listed in the table below with what
catches each.

=============================== ========================================= ==========================================
Fault                           Hazard                                    Caught by
=============================== ========================================= ==========================================
``line_tail_collision``         Last pair of a 4k+2 line through its RAM  Bench, ``line_rules``
                                (R11)
``window_end_step``             End step held for the next beat (R1)      Bench, every run
``reset_ready_mask``            ``s_raw_tready`` not masked in reset (R3) Bench, every run
``reset_luma_valid_mask``       ``m_luma_tvalid`` not masked in reset     Bench, ``reset`` seeds 3 and 4, ``random``
``reset_chroma_valid_mask``     ``m_chroma_tvalid`` not masked in reset   Bench, ``reset`` seed 3, ``random``
``stage_gate_reset``            Reset term off the luma and chroma stage  Bench, ``random`` (seed 5) only
                                gates (R4)
``region_gate_reset``           Reset term off the five region gates (R4) Four-state reset check on the synthesized
                                                                          netlist
``early_tlast_padding``         Early TLAST no longer pads the line (R13) Bench, ``line_rules`` and ``random``
``short_frame_three_lines``     Start of frame in line 2 drops the flush  Bench, ``frames``
                                (R12)
``keepout_metal2``              Metal2 shape in the keep-out of the GDS   Keep-out check of the final GDS
                                (R14)
=============================== ========================================= ==========================================

The bench misses ``region_gate_reset``: in RTL simulation a clock gate whose
enable is unknown still passes an edge, so the gated registers reset anyway.
On the netlist every control output stays unknown, which the four-state
reset check reports. Two hazards are caught by few runs only. The chroma
valid mask shows in ``reset`` seed 3 and ``random`` seed 5, and the stage
gates' reset term in ``random`` seed 5 alone, so a change of those seeds must
be checked against these faults.


11 Release 1.2
==============

11.1 Bench
----------

Release 1.2 adds the register ``CHROMA_ORDER`` at 0x08, bit [0]
(Ossipee-DMS Specification, section 17). The frozen testbench and model are
not edited. Their change is a patch that the build applies to a copy, with
the RTL patch, and sign-off's release 1.2 configuration names the copy.

The model keeps the register with the others. A write reaches the shadow,
the frame record takes the shadow when its start of frame is accepted, and a
reset returns both copies to 0. With the frame's copy at 1, each chroma beat
carries Cr in [9:0] and Cb in [19:10]. For each order the model counts the
chroma beats whose Cb and Cr differ, and the run fails if either count is
zero, because only those beats can show a wrong order. The model's own
self-check takes 0x09 as its unlisted address. The configuration run still
writes 0x7F7F to 0x08, which release 1.1 ignored, so its last three frames
now leave in order 1, as the model expects.

The sign-off command accepts twelve runs at most. The two reset runs are
therefore merged into ``+test=reset +seed=3 +seeds=2``, which repeats the
reset test with seeds 3 and 4 and sends the beats of the two former runs. The
cases of the change are in one run, ``+test=chroma_order +seed=6``, of about
6,700 cycles, and every check of section 1.2 applies in each of its sections.
The sections are given in the table below.

=============================== ===========================================================
Section                         Content
=============================== ===========================================================
Each order                      Full frames of 16 x 4 and 48 x 6, order 0 from reset, then
                                1, then 0
Front and rear                  Four pairs of 32 x 4 (BAYER 0, order 0) and 24 x 6 (BAYER
                                3, order 1), each frame with its own packet
Write in a frame                Writes in line 1, in the last line ahead of the flush and
                                three writes in one packet, then two frames ended by a
                                start of frame that is held through the drain
Packet ahead of a start         With and without TLAST in IDLE, after a whole line and
                                inside a line of a frame that the start ends, with
                                ``tuser`` 11, and after a frame of one line
Ignored bits and addresses      0xFFFF, 0xFFFE, 0x0003 and 0x0002 to 0x08, then 0xFFFE and
                                0xFFFF to 0x00, 0x09, 0x0A, 0x0C, 0x0F, 0x18, 0x28, 0x48
                                and 0x88
Reset in a frame                A one-cycle reset with order 1 active and in the shadow, a
                                four-cycle reset with 1 in the shadow only, and frames
                                after the reset without an order write
Chroma sink alone               Chroma ready low in the last input line, while only the old
                                frame's last chroma beats hold the drain, and after the
                                first beats of the new frame; the next start of frame is
                                taken in IDLE, then held
Random chroma stalls            Six frames of 16 x 4 with alternating order, chroma ready
                                on 40% of cycles
=============================== ===========================================================

On the RTL of release 1.1 the chroma order run fails at the first chroma
beat of the first frame with order 1, and the configuration run fails on the
72 chroma beats that follow its write to 0x08. Copies of the patched RTL with
an active copy that follows the shadow at once, a shadow without its reset,
a decode that also answers 0x09, a decode that ignores address bits [7:4], a
value taken from another bit, and an active copy loaded when the start of
frame is taken rather than after the drain each fail the chroma order run.

The reset of the active copy cannot be seen at the ports, because every
start of frame loads the active copy from the shadow before the frame's
first chroma beat. A copy without that reset passes every run, so
equivalence with the patched RTL's synthesis and the four-state reset check,
which reads both bits of the release 1.2 netlist, cover it. ``m_chroma_tdata``
is not checked while ``m_chroma_tvalid`` is low, because the interface leaves
it undefined there.

11.2 Coverage and mutants
-------------------------

On the patched copy, sign-off's coverage gives 100% of lines (412 of 412) and
99.4% of branches (172 of 173). The missed branch is the one of release 1.1
(section 8). The mutant score is 93.3% over all modules (28 of 30 caught,
2 proved equal) and 95% on control (19 of 20). Two drawn mutants touch the
change, ``load_pending`` held at 1 on the active copy and the reset line of
the shadow Bayer field, and the chroma order run catches both. The three
survivors are those of release 1.1 (mutants 1, 14 and 101), in code that the
change does not touch.

11.3 Checks of the release 1.2 layout
-------------------------------------

``make signoff`` runs the project checks of section 9 again on the release
1.2 netlist and layout (``make eco-checks``): the gating share, the power
ratios at both corners with the patched bench's activity, the scan flush
through all 8 chains of the release 1.1 chain file, the four-state reset
check with the two chroma order bits, the TopMetal2 and keep-out checks of
the GDS, the antenna figures of the abstract, the scan enable check, the
comparison of the views with sign-off, and the RAM schedule check on the
patched RTL and bench. Four checks are new with the change, each with a
failing case in CI.

- The base check compares the rebuilt release 1.1 files with the SHA-256
  sums of the release record and stops the ECO build on any difference. Its
  failing cases change one byte of a GDS copy, remove a file, garble a line
  and empty the record.
- The mask check compares the release 1.1 and 1.2 GDS files layer by layer
  and fails if a base layer, TopVia1 or TopMetal1 changed, or if a cell
  instance differs. Its failing cases draw small pairs with a change on
  TopMetal1, on Activ, on GatPoly and a moved cell, beside a Metal3 change
  that passes.
- The change list gives every pin that moved, and fails on an added,
  removed, moved or resized cell. Its failing cases add a cell, move one and
  change a master.
- The spare list marks each spare as used or free. Its failing cases use a
  mux, a flop's D and a tie net, and read a DEF without nets.

The reset check's register list has its own failing case, a small netlist
whose active chroma order holds its value through reset.

11.4 Planted faults of the change
---------------------------------

Sign-off's release 1.2 configuration plants four faults of the change,
listed in the table below with what catches each.

=============================== ========================================= ==========================================
Fault                           Hazard                                    Caught by
=============================== ========================================= ==========================================
``eco1_select_from_shadow``     The order follows the shadow at once, so  Bench, ``chroma_order``
                                a write in a frame shows in that frame
``eco1_decode_0x09``            The decode also answers 0x09              Bench, ``chroma_order``
``eco1_bit3_inputs_swapped``    One selection mux's inputs swapped in     ``equiv`` on the layout drawn again
                                the layout
``eco1_active_without_reset``   The active bit's reset mux left out of    ``equiv`` on the layout drawn again
                                the layout (E5)
=============================== ========================================= ==========================================

12 Release 1.3, 148.5 MHz grade
===============================

12.1 Bench and proofs
---------------------

The grade runs release 1.2's RTL, testbench and model unchanged, from the
same patched copy. Its design description differs only in the clock, so the
sign-off bench, the netlist simulations and the power runs use a period of
6.73 ns (Ossipee-DMS Specification, section 19). The throughput of 2.0 pixels
per cycle and the latency of 11 cycles with empty output FIFOs are counted
in cycles and do not change with the period.

The sign-off groups of the grade are those of release 1.2, and their results
on the grade's layout are given below (run 018).

============== =====================================================================
Group          Result
============== =====================================================================
bench          15 of 15 items, every run at 6.73 ns
coverage       100% of lines, 99.4% of branches
mutants        93.3% of all and 95.0% on control; survivors 1, 14 and 101, as in
               release 1.2 (section 11.2)
gatesim        24 of 24 items on the final netlist
equiv          the final netlist against the grade's synthesis, ``scan_en`` at 0
rtl            the final netlist against the RTL; 780 of 12,882 compare points rest
               on random cycles
============== =====================================================================

CI runs the grade's flow through scan stitching, the equivalence proof of the
stitched netlist against release 1.2's RTL, the grade's early sign-off run
and its floorplan and scan rule check, which reads 54.04% at the start of
placement.

12.2 Checks of the grade's layout
---------------------------------

Every project check of release 1.1 runs on the grade's layout with release
1.2's RTL and bench (``make g148-checks``). The gating share, power ratios at
both corners, scan flush through all 8 chains, four-state reset with both
chroma order bits, TopMetal2, keep-out, LEF antenna, scan enable at three
corners, views against sign-off, RAM schedule, floorplan and scan rules and
the spare list all pass. The reset check reads the chroma order bits under
their synthesized names (``grade148/reset_registers.svh``), and a rename
fails it.

Two checks are the grade's own, and each has failing cases run in CI. The
hand-off SDC's clock must have the period of the design description
(``make sdc-period``). A stand-in at release 1.2's 8.70 ns, one without
``create_clock``, one with two and an empty file fail. The grade's abstract
must equal release 1.2's in size, every pin with VDD and VSS, and
obstructions, with only antenna figures free (``make lef-compare``). A VDD
strap moved by 37.8 um, a moved signal pin, a new size and a changed
obstruction each fail.

12.3 Planted faults
-------------------

Two faults are planted in the grade's configuration, and sign-off catches
both. The first puts the RAM clock lead back to release 1.2's 0.50 ns, and
the RAM reads then miss by 0.267 ns in the timing check. The second moves
``s_raw_tdata[0]`` by 2.52 um along the west edge in the final DEF, and the
frozen table's pin item fails on it.

13 Release 1.4, wide-line derivative
====================================

13.1 Bench
----------

The derivative's bench is release 1.2's with one patch, written from the
specification apart from the RTL patch (Ossipee-DMS Specification, section
20). It keeps the twelve runs and every released case, and changes the
following.

=============================== ==========================================================
Part                            Change
=============================== ==========================================================
Model                           Width limit 4,096; the self test accepts 2,050 and 4,096
                                and ignores 4,098, 17 and 14 (61 cases)
RAM schedule probe              Bound to ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, 10-bit
                                addresses and comparison
``workload``                    Two frames of 2560 x 8, every other setting as released
``sizes``                       Frames of 2,050, 2,560, 4,094 and 4,096 pixels x 4 lines
                                after the released three, crossing beats 1,023 to 1,025
                                and RAM word 1,023; cycle limit 120,000
``config``                      The released packet now sets a width of 2,050, which is
                                accepted, and a last packet writes 4,096 and then 4,098,
                                which is ignored, before a 4096 x 4 frame; cycle limit
                                40,000
``line_rules``                  The released rules again at 4,096 pixels: early TLAST
                                after 1,023, 1, 2,047 and 1,024 beats, late TLAST with 3
                                and 1 dropped beats, a line without TLAST, a line after
                                the height, and starts of frame inside a line; cycle
                                limit 80,000
``backpressure``                After the released frames, a 2560 x 6 and a 4096 x 6 frame
                                with both sinks ready on 60 to 90% of cycles, and one stall
                                episode around RAM word 512 (beats 1,020 to 1,025) in each
                                of input lines 2 to 5 and both flush lines: stop and go
                                from before to after the crossing, the same from after
                                it, both sinks stopped before or across it, and each sink
                                alone; cycle limit 120,000
``frames``                      Three starts of frame held under backpressure, each with
                                the next frame's packet ahead: a 4096 x 8 frame ended
                                inside line 3 with both sinks stopped at word 512 of the
                                flush and in the drain, a 2560 x 6 frame ended after
                                line 2, and a 4096 x 6 frame whose padding crosses word
                                512 under a stop; cycle limit 100,000
``reset``                       Five resets in 2,560 or 4,096-pixel frames under random
                                ready, before and after word 512 in lines 0 to 3, in a
                                flush line and with the next start of frame held, each
                                followed by a 1920 x 4 frame with only ``HEIGHT`` written
                                or the other wide width; cycle limit 200,000 after the
                                released part
``random``                      Four rounds after the released 24: widths of 2,050 to
                                4,096 (a quarter at 4,096), four lines, each sink ready at
                                least half the time, a reset in a quarter of the frames,
                                and an idle cycle between beats in every other round (seed
                                5 draws 4,096, 3,668, 2,938 and 3,958); cycle limit 250,000
Every run that checks a frame   ``FIGURE line_pixels N``, the widest line of the run
=============================== ==========================================================

The widest line checked is 4,096 pixels (``sizes``, ``config``,
``line_rules``, ``backpressure``, ``frames``, ``reset`` and ``random``), and the
``workload`` run's lines are 2,560 pixels. The ``idle`` run checks no frame and
prints no ``line_pixels``. The stress cases are added after the released
content of each run, whose part is unchanged: the ports of ``workload``,
``idle`` and ``one_stream`` take the same values at every edge as before, so
the power reports of the hand-off set and the release 1.4 record stay equal.
The largest run, ``reset``, takes 140,914 cycles, and the twelve runs take
1.74 s of simulation together (run 023).

Sign-off's bench groups on the derivative pass (run 023): bench 15 of 15
items, coverage 3 of 3 (lines 100%, branches 99.42%), gatesim 24 of 24,
mutants 2 of 2 (28 of 30 and 19 of 20). The survivors are the three of
release 1.2 (section 11.2), on lines that the RTL patch does not change.

13.2 Checks of the derivative's layout
--------------------------------------

Every project check of release 1.1 runs on the derivative's layout with its
own RTL, bench and RAM (``make wide-checks``): the gating share, the power
ratios at both corners, the scan flush through all 8 chains, the four-state
reset with both chroma order bits, TopMetal2, keep-out, LEF antenna, scan
enable at three corners, views against sign-off, the RAM schedule with the
10-bit probe, the floorplan and scan rules at 54 +- 0.5% and the spare list.
The RAM schedule check runs ``sizes`` too, so that the lines of 2,050 to
4,096 pixels are compared at the RAM pins, and its failing case (``make
test-wide-ram-schedule-sizes``) plants the 9-bit address in a copy of the RTL
patch and must see the check fail through ``sizes`` alone.
The hand-off SDC's period is held to 8.70 ns. The tree stage stops on a RAM
clock lead below 0.30 ns, and its failing case (``make
test-wide-lead-floor``) asks for a lead of 0.05 ns and must see the stage
stop and write no database.

13.3 Planted faults
-------------------

Nine faults are planted in the derivative's configuration. The last five
apply to the derivative's built sources, and the released bench passes each
of them, so only the stress cases catch them (run 023).

=============================== ========================================= ============================
Fault                           Hazard                                    Caught by
=============================== ========================================= ============================
9-bit RAM address               Lines over 2,048 pixels overwrite their   bench (``workload``,
                                start                                     ``sizes``, ``config``,
                                                                          ``line_rules``)
9-bit RAM address, schedule     The same, at the RAM pins                 ``make wide-ram-schedule``
Released window step test       Beats 1,024 and 1,025 take no step (W2)   bench
Two west pins swapped           The SoC's routing to the macro changes    ``frozen`` (pin order)
Address after a stall           The first RAM operation after a stall     bench (``backpressure``,
                                drops address bit 9                       ``frames``, ``reset``,
                                                                          ``random``)
Step test after a stall         The first window step after a stall uses  bench (``backpressure``,
                                the released 9-bit test                   ``frames``, ``reset``,
                                                                          ``random``)
Flush under a held start        A stall in the flush of a frame whose     bench (``frames``)
                                start is held clears beat counter bit 10
Reset of the width bit 10       Reset leaves bit 10 of the shadow last    bench (``reset``)
                                and near beats, so 1920 becomes 3968
Index after a gap               A pixel beat after an idle cycle inside a bench (``random``)
                                line loses index bit 10
=============================== ========================================= ============================

13.4 Weaknesses
---------------

- The RAM schedule check runs ``config``, ``line_rules``, ``frames``,
  ``random`` and ``sizes``, but not ``backpressure`` or ``reset``, so the stalls
  at word 512 of those runs are judged at the RAM pins by no check.
- A 2,050-pixel line never reaches RAM word 512, since its last pair goes to
  the tail register, so the 9-bit address fault is caught only by the lines
  of 2,560 pixels and more.
- The stall episodes of input lines are placed by the beats taken. Those of
  flush lines use the luma beat 12 edges behind as a stand-in, so a freeze
  lands within about three beats of its target, and the runs print the
  places of input holds only.
- The fault of the index after a gap is caught only through the wide rounds
  that ``random`` draws with seed 5, and the fault of the flush under a held
  start only by ``frames``. A change of seed or content must be checked
  against them again.
- A reset fault in the widened beat counter itself cannot be seen at the
  ports, since every start of frame reloads the counter and beat 0 of line 0
  makes no RAM access and no window step. The planted reset fault is in the
  shadow width limits instead.
- The only width tried above 4,096 is 4,098.
- ``FIGURE line_pixels`` is the configured width of any frame with at least
  one line checked to its last beat, padded lines included.
- ``one_stream`` keeps lines of 2,048 pixels, so its power ratio compares
  them with a workload of 2,560-pixel lines.
- The released bench on the two faulty RTL copies passes every run except
  ``config``, which fails before any wide line, so only the new cases catch
  these faults.

14 Release 1.5, low-power release
=================================

14.1 Bench and lockstep
-----------------------

Release 1.5 runs release 1.2's bench unchanged, in all twelve runs, on its
patched RTL (Ossipee-DMS Specification, section 21). The bench sees only the
ports, and a gate that opens too often changes no output, so two checks of
the project's own stand beside it.

The lockstep bench (``tests/low_power_lockstep_tb.sv``, ``make lp-lockstep``)
simulates release 1.2's RTL, with its modules renamed, and release 1.5's RTL
side by side on the same inputs. It draws frames of 16 to 64 pixels by 4 to
12 lines, random backpressure on both sinks, random configuration packets,
resets, and three directed packets that rewrite the coefficient set in use
between two frames (finding L2). At every edge it compares every port in four
states, TDATA while TVALID is low included, and the registers that the
release gates apart, the luma coefficient operands and the FIFO entries. 16
seeds of 200,000 cycles pass. Its failing case (``make test-lp-lockstep``)
plants coefficient operands that reload on a change of the set alone, which
leave lockstep at edge 256.

The gating check (``make lp-gating-check``) is described in section 9 of
these notes' project checks and in the specification's gate table (section
21.3). It passes on release 1.2's netlists before any change and on release
1.5's synthesized and final netlists. Its configuration case rewrites set 0
in use between two frames, and the coefficient operand gates of both lanes
open between the start of the second frame and its first luma beat.

14.2 Sign-off's bench groups
----------------------------

Sign-off's bench groups on release 1.5 pass (run 025, and again in runs 027
and 028 from a clean checkout): bench 15 of 15 items,
coverage 3 of 3 (lines 100%, branches 99.45%), mutants 2 of 2 (28 of 30 and
18 of 20). Three survivors are release 1.2's, on lines that the patch does not
change. One survivor lies in the release's new logic: the enable of chroma
FIFO entry 1's gate stuck open, which changes no output and only costs power.

14.3 Planted faults
-------------------

Three faults are planted in the release's configuration.

============================== ========================================= ==============================
Fault                          Hazard                                    Caught by
============================== ========================================= ==============================
Coefficient gates tied open    The operands load at every edge; no port  ``make lp-gating-check``
                               shows it
One more output stage          Both streams leave 12 cycles after the    ``make lp-latency``, the
                               window; the bench passes                  latency goal of the limits
One raw data pin moved         The SoC's routing to the macro changes    ``frozen`` (pins)
============================== ========================================= ==============================

Sign-off's faults group cannot take a goal as the check that catches a
fault, so the latency fault is caught by ``make lp-latency``, which holds the
bench's ``latency_cycles`` of the ``workload`` run to the goal of the
release's limits file, 11 to 11. Sign-off's own goal item holds the same
figure on the release itself.

14.4 Weaknesses
---------------

- The gating check's rule for new gates counts an edge that a gate passes
  while its bank holds an unknown value as a load, since a four-state
  simulation cannot show that the value stayed. The output FIFO's entries
  behind the port are never written in the ``workload`` run and stay unknown
  from power-up, so that rule cannot see a gate of theirs that stays open.
  The mutant of chroma FIFO entry 1's enable survives the bench and is not
  caught by the gating check either. A lockstep rule that every edge of an
  entry gate with a known value changes the entry was tried: the release
  itself broke it on about 20,000 edges per run, because a push marks the
  entries beside it as possibly different, and a later pop then opens the
  gate on equal values. No test that catches the mutant and passes the
  release was found, and the mutant stays a miss.
- Without that count, the correct release fails the rule by the first two
  pops after power-up, which shift the unknown contents of entries 2 and 3
  toward the port as release 1.2 does.
- Equality with release 1.2 holds with ``scan_en`` low. With it high the
  active registers reload at every edge without setting the activation flag,
  so a reset is needed after scan, as it is in release 1.2, whose shift
  overwrites every flop.
- The lockstep bench reads internal names of both RTLs, and its frames are
  small. Its stimulus differs slightly between the two simulators for one
  seed.
- The glitch replay of finding L8 uses the layout tool's power on 3,745
  clock edges of the ``workload`` run, not sign-off's engine, and its
  figures carry two significant digits.

15 Release 1.6, compact release
===============================

15.1 Bench and lockstep
-----------------------

Release 1.6 runs release 1.2's bench unchanged, in all twelve runs, on its
patched RTL (Ossipee-DMS Specification, section 22). Its patch moves the
coefficient operands one stage earlier and removes registers that the bench
cannot see, so the project's checks of release 1.5 run on it with their
release 1.6 forms.

The lockstep bench (``tests/compact_lockstep_tb.sv``, ``make
compact-lockstep``) simulates release 1.2's RTL, with its modules renamed,
and release 1.6's RTL side by side on the same inputs, with the stimulus of
release 1.5's lockstep bench. At every edge it compares every port in four
states and the output FIFO entries. The coefficient operands are compared
beat by beat: each design's operands are queued at the edge where that beat's
products are taken (release 1.2's partial products at stage 6, release
1.6's sums of products at stage 5), and the queues must agree and end empty.
16 seeds of 200,000 cycles pass, with 3,224,127 edges, 6,016 frames, 504
resets and 1,188,231 beats of operands compared. Its failing case (``make
test-compact-lockstep``) plants coefficient operands that reload on a change
of the set alone, which leave lockstep at edge 256 on an operand difference
before any port differs.

The gating check (``make compact-gating-check``) reads the release's own
gate table (section 22.5 of the specification) and passes on the release's
synthesized and final netlists, 56 gates in 30 rows. Its failing case ties
the enable of lane 0's coefficient gate high in a copy of the netlist, which
then passes 2,230 of 2,238 stall edges and opens on 16,398 edges against 6,492
loads. The latency check (``make compact-latency``) holds the ``workload``
run's latency to the goal of the release's limits, 11 to 11, and fails on one
more output stage.

15.2 Sign-off's bench groups
----------------------------

Sign-off's bench groups on release 1.6 pass (runs 030, 031 and 032): bench
15 of 15 items, coverage 3 of 3 (lines 100%, 422 of 422, branches 99.45%,
180 of 181), and mutants 2 of 2 (28 of 30 and 19 of 20, one of each proved
equivalent and one set aside). The three survivors lie in lines that release 1.6's patch does
not change: two of release 1.2 in the line buffer's read step and the input's
beat output, and release 1.5's FIFO entry gate enable stuck open (section
14.4).

15.3 Planted faults
-------------------

Six faults are planted in the release's configuration, and sign-off caught
6 of 6 (runs 030, 031 and 032).

============================== ========================================= ==============================
Fault                          Hazard                                    Caught by
============================== ========================================= ==============================
Die 1% larger each way         Over the slot's area                      ``make compact-outline``, the
                                                                         area goal of the limits
Die 1% wider, 1% lower         Off the slot's shape                      ``make compact-outline``, the
                                                                         aspect goal of the limits
Two raw data pins swapped      The SoC's routing to the macro changes    ``frozen`` (pin order)
Raw data pin on the north edge The pin leaves its edge                   The release's floorplan check
A cell in the keep-out         The SoC's sensors lose their corner       The release's floorplan check
One more output stage          Both streams leave 12 cycles after the    ``make compact-latency``, the
                               window; the bench passes                  latency goal of the limits
============================== ========================================= ==============================

Sign-off's faults group cannot take a goal as the check that catches a
fault, so the outline and latency faults are caught by the project's checks
of the same goals, and sign-off's own goal items hold the same figures on the
release itself. The checks of the placed layout and of the outline read their
files where they stand, so that a fault planted in them is what they judge.

15.4 Weaknesses
---------------

- Beats that a reset cuts off are not compared by the lockstep bench, since a
  reset empties both queues, and the pixel operands are compared only
  through the ports.
- The chroma products read the active matrix without an operand register.
  This holds because the active registers load only with the pipeline
  empty, which the framing ensures (specification, section 22.4); the
  lockstep bench checks it at the ports, and no formal proof of the framing
  rule was made.
- The release 1.5 weaknesses of section 14.4 stand: the FIFO entry gate's
  mutant survives, and equality with release 1.2 holds with ``scan_en`` low.
- The glitch replay (``make compact-glitch``) uses the layout tool's power,
  not sign-off's engine.
- The layout tool's own extraction reads the path classes optimistic by 50
  ps of setup and 30 ps of hold against sign-off's parasitics on release
  1.6's final layout, so only the classes timed on sign-off's parasitics are
  compared with sign-off (run 030). The final stage's own view SPEF of
  release 1.5 gives a worst setup of 0.931 ns against sign-off's 1.063 ns,
  so the hand-off timing models may be pessimistic. This was read from the
  logs and not looked into.
- The check that sign-off's figures belong to the layout it reads compares
  file dates only.
