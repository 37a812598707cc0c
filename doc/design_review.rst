.. ============================================================================
.. design_review.rst    Failing cases of the Ossipee-DMS plan
.. ============================================================================

=========================
Ossipee-DMS Design Review
=========================

1 Findings
==========

The plan of Ossipee-DMS was worked through against its requirements before
design work, with concrete cases on streaming, limits, mode changes, budgets
and the floorplan. Each case below fails the plan as first written. Rows R1 to
R10 come from the first reading and rows R11 to R14 from a second one.
Severity S marks a case that loses data, gives wrong output, stops the stream
or fails sign-off, and M a case of rate, margin or wording.

The findings, their fixes and the tests that cover them are listed in the
table below. Bench runs are ``+test=`` runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 4 34 30 11 16

   * - ID
     - Sev
     - Failing case
     - Fix, or reason for none
     - Status
     - Covered by
   * - R1
     - S
     - Lines with a gap of g cycles after TLAST, as in line blanking. The
       window completes a pair only when the next beat arrives, so the last
       pair of a line leaves g + 11 cycles after its TLAST beat, over the
       bound for any gap of 4 or more. At a frame end the last pair of line
       H-1 never leaves, the next start of frame waits for an empty
       pipeline, and the stream stops.
     - The window steps once on its own in the cycle after every TLAST,
       from the input or the flush, when no beat is accepted. The latency of
       the last pair counts from its TLAST beat.
     - Fixed, Ossipee-DMS Specification, section 3.1
     - ``+test=one_stream`` (gaps after TLAST, frame end then start of
       frame), with the latency checked on each covered luma beat of each
       run
   * - R2
     - M
     - Frames of 1,920 x 1,080 back to back with no vertical blanking. The
       flush and drain hold the input for about 1,930 cycles a frame, so the
       long-run rate is 1.996 pixels a cycle.
     - Frames must be two line times plus the drain apart for a stall-free
       input. Closer frames are held off and lose no beat. Throughput is
       measured inside a frame.
     - Fixed, Ossipee-DMS Specification, section 3.2
     - The frame-handling run (frames back to back, no beat lost, hold-off
       measured), ``+test=workload``
   * - R3
     - S
     - ``core_rst_n`` sampled low at edge k. ``s_raw_tready`` is a register
       that clears only at k+1, so a beat completes at k+1 while the input
       register is reset, and is lost. Both output TVALIDs stay high for one
       cycle of reset too.
     - The registered reset masks ``s_raw_tready`` and both TVALIDs at the
       pins. The edge at which reset takes effect is named, and a beat taken
       at the sampling edge is discarded with the pipeline.
     - Fixed, Ossipee-DMS Interface, section 6
     - The reset run (beats at edges k and k+1 on each port, a beat in the
       first cycle after release)
   * - R4
     - S
     - Reset held for 20 cycles of blanking with the region gates closed. The
       gated configuration and control registers get no edge and keep stale
       values, or X after power-up, so the four-state reset check and gate
       simulation from a random start fail.
     - The registered reset is ORed into each gate enable on both levels,
       and the minimum reset length is derived through both levels.
     - Fixed, Ossipee-DMS Specification, section 7
     - The four-state reset check, the reset run (one-cycle reset from a
       random state, alone and in mid-traffic), the sign-off gate simulation
       check
   * - R5
     - S
     - Two mode SDCs hold ``scan_en`` by case analysis, and each repair
       session reads one SDC. With the functional SDC about 3,000 stitched
       scan links get no hold repair, and sign-off times them in ``shift``
       with gated branches 270 to 330 ps apart.
     - The flow repairs with a separate SDC at 8.70 ns that leaves
       ``scan_en`` free. Only the two sign-off SDCs hold it.
     - Fixed, Ossipee-DMS Specification, section 12.1
     - The sign-off slack check in mode ``shift`` at the slow and fast
       corners, hold included, and the scan shift simulation
   * - R6
     - M
     - The register map allowed a width of 2 and any height. A height of 1 or
       2 makes the flush reflect rows that do not exist and read the previous
       frame's lines, and a width of 2 cannot reflect column -2.
     - The width is even from 16 to 2,048 and the height even from 4 to
       4,094. Frames too short for output give none, and the block recovers
       at the next start of frame (see R12).
     - Fixed, Ossipee-DMS Interface, sections 2.3 and 4
     - The frame-handling run (start of frame after one and after two lines,
       smallest and largest width and height), the register run
       (out-of-range writes)
   * - R7
     - M
     - The port budgets of ``s_raw_*`` and ``m_*`` were given without a mode,
       while the limits hold every port to 4.35 ns in ``shift``. A ``shift``
       SDC written from them fails the sdc check.
     - The budgets are stated per mode, with every port at 4.35 ns in
       ``shift``.
     - Fixed, Ossipee-DMS Specification, section 12.2
     - The sign-off sdc check in both modes, with ``signoff run --early`` on
       each landing
   * - R8
     - M
     - The cell limit of 64,000 lets synthesis reach 96,000 cells against an
       estimate of 32,000.
     - No change to the limit, which is a ceiling over the spread of
       synthesis settings. The size is met by setting TAPS (7 to 13) nearest
       32,000 cells after trial synthesis, and the README reports the count.
     - Kept, Ossipee-DMS Specification, section 2
     - The trial synthesis record in the run table, with the count for each
       TAPS value tried, and the sign-off size check
   * - R9
     - M
     - The area estimate was wrong. 2,800 flops at 63.5 um2 and 28,000 cells
       at 9.5 um2 give 443,800 um2, not 455,000, and the listed registers
       come to about 3,350 flops, each datapath flop with a reset tie cell.
     - The estimate is redone to 492,000 um2 and a die of about 1,835 x
       1,147 um, still wider than the 1,760 um that the RAM row needs. The
       outline is fixed from trial synthesis.
     - Fixed, Ossipee-DMS Specification, section 11.1
     - The utilization check on the trial floorplan, net of the keep-out
   * - R10
     - M
     - Forcing the coefficient selection to a fixed set while idle either
       does nothing (the register holds) or adds two coefficient changes per
       isolated beat at 27% load, in the run held to 42%.
     - Forcing is dropped. Both inputs of each multiplier come from operand
       registers in front of it, gated by the lane's activity.
     - Fixed, Ossipee-DMS Specification, section 10
     - ``+test=workload``, ``+test=one_stream`` and ``+test=idle`` in the
       sign-off power check, and the power ratio check
   * - R11
     - S
     - A width of 4k+2 pixels with lines back to back. At a width of 18 (nine
       beats) word 4 is read in cycle 7 and word 3 written in cycle 8, in
       which the next line reads its word 0 from the same RAM. The written
       RAM needs 2k+2 accesses in 2k+1 cycles.
     - Assembled words wait in a write queue, and each is written in a cycle
       with no read of that RAM and before it is read back.
     - Fixed, Ossipee-DMS Specification, section 4.2
     - The line buffer width run (widths 18, 22 and 30 with 0, 1 and 2 idle
       cycles between lines)
   * - R12
     - M
     - A frame of three lines. The plan gave it no output, but its output
       line 0 leaves while line 2 arrives, before the frame is known to be
       short.
     - A short frame of three lines or more is flushed like any other, and
       the reflection then needs only rows 0 to 2. Only frames of one or two
       lines give no output.
     - Fixed, Ossipee-DMS Interface, section 2.3
     - The frame-handling run (short frames of one, two and three lines)
   * - R13
     - S
     - A line whose TLAST disagrees with the width register. No rule said
       which wins, so a truncated line from the receiver either leaves a short
       line in the buffer or shifts all later lines of the frame.
     - Every output line has W/2 beats. An early TLAST is padded with copies
       of the last beat while the input is held, and extra beats are dropped
       up to TLAST.
     - Fixed, Ossipee-DMS Interface, section 2.2
     - The line-length run (early and late TLAST, start of frame inside a
       line)
   * - R14
     - S
     - Layout fill in the keep-out. Placement and routing blockages do not
       stop the fill step, so fill shapes can land under the SoC's process
       monitor and thermal sensor.
     - The fill step excludes the keep-out on all layers below TopMetal1,
       and the LEF leaves it free of obstruction.
     - Fixed, Ossipee-DMS Specification, section 11.3
     - The keep-out check on the final GDS (no shape below TopMetal1 inside
       the keep-out)

2 Figures that hold
===================

The following figures were recomputed and hold:

- The RAM row fits the estimated outline with about 75 um to spare, and the
  96 pins fit their edges.
- The RAM read path keeps about 1.2 ns, or 1.7 ns with the RAM clock tapped
  0.5 ns early.
- The paths from the stall to the gate enables keep over 5 ns.
- The latency is 11 of the 14 cycles allowed.
- The estimated IR drop with the planned grid and feed points is well within
  3%.

The last column of the table names the test or run that must pass for each
row. None of them has been run for this table.
