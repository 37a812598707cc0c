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
R10 come from the first reading, rows R11 to R14 from a second one, and rows
R15 to R20 from a reading of the release 1.0 layout.
Severity S marks a case that loses data, gives wrong output, stops the stream
or fails sign-off, and M a case of rate, margin or wording.

The findings, their fixes and the tests that cover them are listed in the
table below. Bench runs are the runs of the top-level testbench, described
in Ossipee-DMS Verification, section 3. Runs with a number are the
records of the run table. Each case of severity S that the RTL or the layout
could lose again is also planted as a fault that sign-off must see caught
(Ossipee-DMS Verification, section 10).

.. list-table::
   :header-rows: 1
   :widths: 5 4 32 30 13 16

   * - ID
     - Sev
     - Failing case
     - Fix, or reason for none
     - Status
     - Covered by
   * - R1
     - S
     - Lines with a gap of g cycles after TLAST. The last pair of a line
       leaves g + 11 cycles after its TLAST beat, over the bound for g of 4 or
       more, and the last pair of a frame never leaves.
     - The window takes an end step after every last beat, with or without a
       next beat (Ossipee-DMS Specification, section 3.2).
     - Fixed, passes
     - ``+test=one_stream``, ``+test=frames``, and the latency check of
       every run
   * - R2
     - M
     - Frames of 1,920 x 1,080 back to back. The flush and drain hold the
       input for about 1,930 cycles a frame, so the long-run rate is 1.996
       pixels a cycle.
     - Frames closer than two line times plus the drain are held off and lose
       no beat. Throughput is measured inside a frame (Ossipee-DMS
       Specification, section 4.3).
     - Fixed, passes
     - ``+test=workload``, ``+test=frames``
   * - R3
     - S
     - ``core_rst_n`` sampled low at edge k. ``s_raw_tready`` clears only at
       k+1, so a beat completes while the input is reset and is lost. Both
       TVALIDs stay high for a cycle of reset.
     - The registered reset masks ``s_raw_tready`` and both TVALIDs at the
       pins, and a beat taken at edge k is discarded (Ossipee-DMS Interface,
       section 6).
     - Fixed, passes
     - ``+test=random +seed=5`` for the stage gates and the four-state reset
       check for the region gates, each seen to fail on its planted fault
       (Ossipee-DMS Verification, section 10). The ``reset`` runs do not
       catch either fault
   * - R4
     - S
     - Reset held through blanking with the region gates closed. Gated control
       registers get no edge and keep stale or unknown values.
     - The registered reset is ORed into every gate enable on both levels, and
       the minimum length is derived through both (Ossipee-DMS Specification,
       section 8).
     - Fixed, passes
     - ``+test=random +seed=5`` for the stage gates and the four-state reset
       check for the region gates, each seen to fail on its planted fault
       (Ossipee-DMS Verification, section 10). The ``reset`` runs do not
       catch either fault
   * - R5
     - S
     - Each repair session reads one mode SDC. With ``scan_en`` held at 0,
       about 3,000 stitched scan links get no hold repair and fail in
       ``shift``.
     - The flow repairs with its own SDC that leaves ``scan_en`` free
       (Ossipee-DMS Specification, section 13.1).
     - Fixed, passes
     - Sign-off slack in ``shift`` on the final layout of run 012 (setup
       +32.29 ns, hold +0.088 ns)
   * - R6
     - M
     - A width of 2 or a height of 1 or 2. The flush reflects rows that do not
       exist, and column -2 cannot be reflected.
     - Width even from 16 to 2,048, height even from 4 to 4,094. Frames too
       short for output give none (Ossipee-DMS Interface, sections 2.3 and 4).
     - Fixed, passes
     - ``+test=sizes``, ``+test=frames``, ``+test=config``
   * - R7
     - M
     - The port budgets were given without a mode, while the limits hold every
       port to 4.35 ns in ``shift``, so a ``shift`` SDC written from them
       fails.
     - The budgets are stated per mode (Ossipee-DMS Specification, section
       13.2).
     - Fixed, passes
     - Early sign-off run in CI
   * - R8
     - M
     - The cell limit of 64,000 lets synthesis reach twice the 32,000-cell
       estimate.
     - None. The limit is a ceiling, and TAPS is set nearest 32,000 cells
       (Ossipee-DMS Specification, section 15).
     - Kept, TAPS = 13
     - Trial synthesis, run 001
   * - R9
     - M
     - The area estimate was wrong. 2,800 flops at 63.5 um2 and 28,000 cells
       at 9.5 um2 give 443,800 um2, not 455,000, and the registers come to
       about 3,350 flops.
     - The estimate is redone, and the outline is fixed from synthesis at RTL
       freeze (Ossipee-DMS Specification, section 12.1).
     - Fixed, passes
     - Floorplan check, run 002
   * - R10
     - M
     - Forcing the coefficient selection to a fixed set while idle adds two
       coefficient changes per isolated beat at 27% load.
     - Forcing is dropped. Each multiplier takes both inputs from gated
       operand registers (Ossipee-DMS Specification, section 11).
     - Fixed, passes
     - Power ratio check at the typical and slow corners, run 012 (both
       corners: idle 1.6%, one stream 29.7% of full load)
   * - R11
     - S
     - A width of 4k+2 with lines back to back. At a width of 18 the write of
       word 4 meets the next line's read of word 0, because the written RAM
       needs 2k+2 accesses in 2k+1 cycles.
     - The last pair of the line goes to a tail register of its RAM instead of
       the RAM. The planned write queue is not built (Ossipee-DMS
       Specification, section 5.3).
     - Fixed, passes
     - ``+test=line_rules``, ``+test=sizes``
   * - R12
     - M
     - A frame of three lines. The plan gave it no output, but its line 0
       leaves before the frame is known to be short.
     - Frames of three lines or more are flushed like any other (Ossipee-DMS
       Interface, section 2.3).
     - Fixed, passes
     - ``+test=frames``
   * - R13
     - S
     - A line whose TLAST disagrees with the width. A truncated line either
       stays short in the buffer or shifts every later line.
     - Every line has W/2 beats. An early TLAST is padded and extra beats are
       dropped (Ossipee-DMS Interface, section 2.2).
     - Fixed, passes
     - ``+test=line_rules``
   * - R14
     - S
     - Fill in the keep-out. Placement and routing blockages do not stop the
       fill step.
     - The final stage fills rows only, and the keep-out has none (Ossipee-DMS
       Specification, section 12.3).
     - Fixed, passes
     - Keep-out check of the final GDS, which fails on its planted case
   * - R15
     - M
     - The stages take the flow platform's wire values, with 2 Ohm per
       Via1-Via4 cut against the kit's 20. Placement, tree and repair see
       optimistic wires and repair other paths than sign-off finds.
     - The stages set the kit's sheet and cut resistances and a fitted
       capacitance (Ossipee-DMS Specification, section 14.1).
     - Fixed, passes
     - Stage slack against sign-off on the same endpoints, runs 011 and 012
   * - R16
     - M
     - ``scan_en`` is held by case analysis in both modes, so its tree from
       the port to every test enable is timed in neither.
     - ``shift`` leaves ``scan_en`` free at 40 ns, and the stages hold its
       tree to the slew limit (Ossipee-DMS Specification, section 13.1).
     - Fixed, passes
     - Sign-off slack in ``shift``, and the scan enable check at three
       corners (run 012)
   * - R17
     - M
     - The power reports come from the layout tool, whose register power is
       about a third below OpenSTA's on the same inputs, so the SoC's supply
       budget would be short.
     - The power check runs in OpenSTA (Ossipee-DMS Specification, section
       11).
     - Fixed, passes
     - Full-load power of the check against sign-off's power check (run 012)
   * - R18
     - M
     - The block has no decoupling, so the SoC has no charge inside it for
       the clock edge.
     - 1.6 nF of decap cells, sized from the switched charge per cycle
       (Ossipee-DMS Specification, section 11.1).
     - Fixed, passes
     - The detailed routing stage's decap count, DRC and the idle ratio
       with the decap leakage (run 012)
   * - R19
     - M
     - A late functional change in metal only finds no spare cell.
     - Five spare islands along the data flow (Ossipee-DMS Specification,
       section 12.6).
     - Fixed, passes
     - Equivalence, LVS, DRC, scan flush, gating share and the hand-off
       spare list (run 012)
   * - R20
     - M
     - The GDS stream carries its date, so two builds of one commit give
       different hand-off checksums.
     - The GDS is streamed without time stamps.
     - Fixed, passes
     - Equal SHA-256 lists of two builds of the release commit (run 013)

Each bench run named in the table passes in the sign-off bench check.

2 Release 1.2 change
====================

The change of release 1.2 (Ossipee-DMS Specification, section 17) was
reviewed twice. Its plan was read before work began, with the cases E1 to
E5. The implementation, with the specification's new section, the RTL
patch, the ECO stage, the sign-off configuration and the first results,
was then read by one reviewer who had no part in the change, with the cases
D1 to D9. The reviewer worked the active copy's load through a start from
IDLE, a start after the drain, back-to-back frames, a short frame,
backpressure on the chroma sink alone and a reset in mid-frame, and found it
loads only between frames in each. The findings, their fixes and the tests
that cover them are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 4 32 30 13 16

   * - ID
     - Sev
     - Failing case
     - Fix, or reason for none
     - Status
     - Covered by
   * - E1
     - S
     - The ECO is drawn on a rebuild of release 1.1. A new router version or
       another thread count legalizes one cell differently, the frozen start
       and the layer comparison take the drifted rebuild as their reference
       and still pass, and the new metal no longer fits the base layers as
       released.
     - The SHA-256 sums of release 1.1's final GDS, DEF and database and of
       its hand-off set are committed as a release record. The ECO build
       compares the rebuilt files with it first and stops on any difference
       (``make base-check``).
     - Fixed, passes
     - The base check of runs 015 and 016 (23 files equal), and its failing
       cases in CI (one changed byte in a GDS copy, a missing file, a garbled
       line, an empty record)
   * - E2
     - M
     - Each new bit's next state is the reset term applied to the load mux's
       output. The spare flop has only Q, so a load mux and one more gate
       cannot form it.
     - A second ``mux2_1`` per bit, whose select is the reset and whose 1
       input stays on its tie-low cell. The output island then uses 22 of its
       24 ``mux2_1``.
     - Fixed, passes
     - ``equiv`` and ``rtl`` on release 1.2, and the planted fault of the
       active bit without its reset mux (runs 015, 016)
   * - E3
     - M
     - A new load on the reset, the address, the value bit or the load
       strobe, where the net already drives 8 pins, breaks the kit's fanout
       limit.
     - Each tap takes the copy of its signal nearest to the cell that has
       room under the limit. The ECO stage stops if none has, or if a net
       ends over 8 loads.
     - Fixed, passes
     - Sign-off ``electrical`` on release 1.2 (runs 015, 016), and the
       stage's own count
   * - E4
     - M
     - New nets of about 800 um cross the die, and no diode can be added in a
       metal-only change, so an antenna miss has no cure.
     - The router may cure an antenna only by a metal bridge, a change of
       layer, and the stage stops on a violation that remains.
     - Fixed, passes
     - Sign-off ``antenna`` on release 1.2 and the antenna check of its
       abstract (runs 015, 016)
   * - E5
     - M
     - The active bit's reset cannot be seen at the ports, because every
       frame start reloads it before a chroma beat, so a missing reset term
       passes every bench case.
     - Equivalence with the patched RTL compares its reset, and the four-
       state reset check also reads both bits, which must be 0 after one
       cycle of reset.
     - Fixed, passes
     - ``equiv`` on release 1.2, the four-state reset check of its netlist
       with its failing case, and the planted fault of the active bit without
       its reset mux (runs 015, 016)
   * - D1
     - M
     - The base check reran only when the final database changed, so a
       rewritten DEF or hand-off file with the same database went unchecked.
     - The check reruns whenever any recorded file is written, and the ECO
       stage waits for it. A sign-off run of the release 1.2 configuration
       started by hand, outside make, does no base check.
     - Fixed, passes
     - ``make signoff`` (runs 015, 016)
   * - D2
     - M
     - The ECO stage took four select buffers where the plan and the
       specification give three.
     - Three buffers of 7, 7 and 6 loads.
     - Fixed, passes
     - The spare use list of release 1.2: 3 of 5 ``buf_4`` of the output
       island used (run 015)
   * - D3
     - M
     - The frozen bench writes 0x08 as an unlisted address, which release 1.2
       decodes, so its configuration run fails on the patched RTL.
     - The patched model keeps 0x08 as the new register, so that run's last
       three frames leave in order 1 as the model expects, and the model's
       self-check takes 0x09 as its unlisted address. The chroma order run
       holds the plan's cases (Ossipee-DMS Verification, section 11).
     - Fixed, passes
     - The bench, coverage and mutant checks of release 1.2 in CI and in
       runs 015 and 016, and the RAM schedule check on the patched RTL
   * - D4
     - L
     - The frozen table's exceptions matched more nets than the change
       touched, so a stray change on, for example, another value bit would
       pass.
     - The exceptions name each touched net, and only the new nets by a
       pattern.
     - Fixed, passes
     - Sign-off ``frozen`` on release 1.2 (runs 015, 016)
   * - D5
     - L
     - The reset check named the two flops by hand, so a change in the spare
       picked would leave it watching a flop that reads 0 anyway.
     - The ECO stage writes the register list from the flops it chose.
     - Fixed, passes
     - The four-state reset check of release 1.2 (run 015)
   * - D6
     - L
     - The stage's path report was appended to on every run and covered only
       two corners.
     - The report is written anew, and ``make eco-paths`` gives all three
       groups at every corner.
     - Fixed, passes
     - ``make eco-paths`` (run 015)
   * - D7
     - L
     - ``load_pending`` now runs about 1 mm to the output island, which the
       specification did not say.
     - Ossipee-DMS Specification, section 17.4 gives its length and load.
     - Fixed
     - Sign-off ``electrical`` and ``slack`` on release 1.2 (run 015)
   * - D8
     - L
     - The specification said the load comes with an empty pipeline, which a
       start that ends a short frame does not give, and the interface gave
       the gate enables as the only reset path.
     - Both texts are corrected.
     - Fixed
     - Reading
   * - D9
     - L
     - The plan's text said a slew or hold miss is mended by a spare buffer,
       which the stage does not do.
     - The specification says the stage stops on such a miss.
     - Fixed
     - Reading

3 Figures that hold
===================

The following figures were recomputed and hold:

- The RAM row fits the frozen outline with 54 um to spare, with the RAMs of
  a row 10.08 um apart, and the 96 pins fit their edges.
- The RAM read path keeps about 1.2 ns, or 1.7 ns with the RAM clock tapped
  0.5 ns early.
- The paths from the stall to the gate enables keep over 5 ns.
- The latency is 11 of the 14 cycles allowed, or 13 after backpressure
  ahead of the reference edge.
- The static IR drop with the planned grid and feed points is well within
  3%. Run 012 measured 0.10% on VDD (1.25 mV) and 0.09% on VSS (1.14 mV).

4 Speed grade plan review
=========================

The plan of the 148.5 MHz grade (Ossipee-DMS Specification, section 19) was
reviewed once, by one independent reader who had the requirements, the plan,
its limits and the released project's documents, constraints and build
files. The first plan targeted 7.40 ns. Finding G1 moved the target to
6.73 ns, and the figures at 6.73 ns were recomputed from the same sources
and were not read by the reviewer. The findings, their fixes as built and
the tests that cover them are listed in the table below. Sign-off runs 018
and 019 are the grade's recorded and release runs, and run 017 holds its
layout trials.

.. list-table::
   :header-rows: 1
   :widths: 5 4 32 32 27

   * - ID
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - G1
     - S
     - At 7.40 ns release 1.2's layout already passes with +0.228 ns, the
       RAM read included, because every setup slack falls by the period cut.
       The grade needs no new layout, the planned RAM clock lead has no
       basis, and a planted fault with release 1.1's lead cannot fail.
     - Target 6.73 ns, where release 1.2's layout misses by 0.44 ns and the
       RAM read needs a lead of at least 0.95 ns. The planted fault
       ``tests/faults/g148_release_ram_lead.patch`` puts the lead back to
       0.50 ns.
     - Sign-off slack on the grade, which must catch the planted fault (runs
       018 and 019). The RAM lead at the slow corner in the tree stage's
       report, and at both corners at every stage in ``make g148-classes``
       (runs 017 and 018)
   * - G2
     - S
     - The plan named release 1.2's design description, whose clock is
       8.70 ns, so the bench and the power runs use 8.70 ns against a faster
       SDC. The sign-off file common to both releases fixes ``func`` to the
       8.70 ns constraints, and included files cannot override each other.
     - The grade has its own design description at 6.73 ns
       (``grade148/design.json``) and its own modes. The ``[[mode]]``
       entries move out of ``signoff/ossipee_common.toml`` into each
       configuration.
     - Sign-off ``power`` and ``sdc`` on the grade, and the power ratio
       check run at 6.73 ns (runs 018 and 019)
   * - G3
     - S
     - Every constraint and flow file is hashed into release 1.1's stamps,
       so each grade iteration reruns release 1.1 from synthesis and redraws
       release 1.2. The hand-off SDC is written from the released
       constraints and would ship an 8.70 ns clock unchecked.
     - Commit 2df3ca0 turns the constraint paths and the RAM lead into make
       variables whose defaults are the released values. ``make
       release-up-to-date`` runs ``make -n`` over every release stage. The
       release records ``eco/release-1.1.sha256`` and
       ``eco/release-1.2.sha256`` are checked in ``make signoff``. ``make
       sdc-period`` holds the grade's hand-off SDC to its period.
     - ``make release-up-to-date``, the release record check and ``make
       sdc-period``, each with its failing cases (runs 018 and 019)
   * - G4
     - M
     - The frozen table skips the supply pins. TopMetal1 straps moved by
       37.8 um put VDD where VSS stood and still pass ``ports``, ``pins``,
       ``pin_order``, ``outline`` and IR with feed points taken from the
       grade's DEF, so the SoC's TopMetal2 vias would land on VSS.
     - The feed points of release 1.2 are kept in the power table common
       to every configuration. ``make lef-compare`` compares the grade's
       LEF with release 1.2's and lets only the antenna figures differ.
     - ``make lef-compare`` with its failing cases, a VDD strap moved by
       37.8 um among them. Sign-off ``ir`` on the grade (runs 018 and 019)
   * - G5
     - M
     - The grade's 3,918 flops give chains of 6 x 490 + 2 x 489 against
       release 1.2's 4 x 490 + 4 x 489, so the SoC's chain definition and
       scan patterns change.
     - The integration notes say so (Ossipee-DMS Integration Notes, section
       16), and the grade's hand-off set carries its chain definition.
     - The scan flush through all 8 chains of the grade (runs 018 and 019)

The reviewer also recomputed the following figures and found that they hold
at 7.40 ns and carry over to the grade: the frame overhead of W + 13 cycles
with both sinks ready since the start of frame,
the port register bound of 0.5 ns, the RAM inputs' setup and hold from the
Liberty at moderate slews, the RAM's minimum pulse width against the high
phase, the decap need of 1.56 nF, and the utilization bound of 54 +- 1%,
which leaves about 22,000 um2 (4.7% of the cell area) for area that
synthesis adds for speed.

5 Wide-line derivative plan review
==================================

The plan of the wide-line derivative (Ossipee-DMS Specification, section 20)
was reviewed once, by one independent reader who had the requirements, the
plan, the released project's documents, RTL, bench, build files and
sign-off configurations, and the kit's RAM views. The reader worked a
4,096-pixel line through the released RTL, the outline and timing
arithmetic, the sign-off arrangement and the bench's run limit. The outline,
the RAM read budget with no lead, fast-corner hold, the ``[frozen]`` pin
order item, the bench figure names and the interleaved 1440p30 and 1080p30
case were recomputed and found to hold. The findings, their fixes as built
and the tests that cover them are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 4 32 32 27

   * - ID
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - W1
     - S
     - The layout settings fix the RAM master to the 512 x 64 part, read only
       its views and fix the core at 3,757 sites by 296 rows, so the
       floorplan stage cannot link the 1024 x 64 RAMs. Every file of the
       layout flow's folder is hashed into every layout stage of releases
       1.1 to 1.3, so editing it or adding a derivative file there reruns
       all three.
     - A refactor commit of its own turns the RAM master, its views, the
       outline and the decap total into variables with the released values
       as defaults. Every release stage ran again on it and rebuilt byte for
       byte. The derivative's design description, tree stage and reset
       register list stand in ``wide/``, its make rules in
       ``scripts/wide.mk``, and its results under ``build/wide``.
     - ``make release-up-to-date`` and the three release records in ``make
       signoff``
   * - W2
     - S
     - The window steps on ``beat_index[9:1] != 0``, so with the port
       widened beats 1,024 and 1,025 take no step and a 2,560-pixel line
       loses two output pairs and shifts every later one. The configuration
       unit derives the last beat from ``write_value[10:1] - 1``, so a width
       of 2,560 ends lines at 512 pixels.
     - The specification lists every position signal of release 1.2 with
       its width in both (section 20.3), and the RTL patch widens each, the
       step test and the width decode included.
     - Bench ``sizes`` at 2,050, 2,560, 4,094 and 4,096 pixels, crossing
       beats 1,023 to 1,025; the planted fault with the released step test,
       caught by the bench
   * - W3
     - M
     - The model's width limit is 2,048, with a self test and a ``config``
       case that expect 2,050 to be ignored. On the derivative 2,050 is
       legal, and the upper bound would go untested.
     - The bench patch moves the model's limit and self test to 4,096, adds
       an accepted 4,096 and an ignored 4,098, turns 2,050 into an accepted
       case, and raises the cycle limits of ``config`` and ``line_rules``.
     - Bench ``config`` and the model's self test on the derivative
   * - W4
     - M
     - The RAM schedule probe binds by the 512 x 64 module name and compares
       9-bit addresses, so on the derivative it finds no probe, and with only
       the bind renamed a 9-bit address fault passes it.
     - The probe moves into the bench patch with a 10-bit address and
       comparison.
     - The planted 9-bit address fault, caught by the bench and by ``make
       wide-ram-schedule``
   * - W5
     - M
     - Release 1.1's register spread was 0.218 ns against the tree stage's
       0.30 ns, and release 1.3's port register skew reached 434 of 500 ps.
       The derivative's die is 19% larger on each side, and the RAM read
       keeps only +0.36 ns without its lead.
     - The derivative's tree stage stops on a RAM lead below 0.30 ns, and
       the spread and port register skew are measured at its first trial
       tree.
     - The tree stage's report and its failing case ``make
       test-wide-lead-floor``; port register skew in the derivative's
       sign-off

6 Low-power release plan review
===============================

The plan of the low-power release (Ossipee-DMS Specification, section 21) was
reviewed once, by one independent reader who had the requirements, the plan,
the released project's documents, RTL, bench, build files, sign-off
configurations and built results of release 1.1, and the kit's Liberty. The
reader recomputed the saving needed, the flop counts by unit, the tree's
minimum size, the power ratios at the new full load, the gating share, the
latency goal, the power window, the decap, the gate-enable class and the hash
sets of the released stages, and found them to hold. The findings, their
fixes as built and the tests and runs that cover them are listed in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 5 4 32 32 27

   * - ID
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - L1
     - S
     - Removing cells from release 1.2's outline starts placement below the
       planned 54 +- 1%, and no cell may be added to reach a size.
     - The outline stays release 1.2's. The placement stage and the floorplan
       check of the release hold an upper bound of 55% and the frozen die,
       with the keep-out and the pin edges as before. Placement starts at
       50.65%.
     - ``make lp-check`` and its failing cases (``make test-lp-check``: the
       derivative's outline and a bound under the release's utilization
       fail); run 024
   * - L2
     - S
     - A coefficient operand gate that opens only when the selected set
       changes keeps old values after a packet rewrites the set in use.
     - The operands also reload on the first valid beat after each
       activation, through an activation flag set by every load of the active
       registers and by reset, and in reset (section 21.3).
     - The bench's ``config`` run; the gating check's configuration case,
       which rewrites set 0 between two frames; the lockstep bench's three
       directed rewrites, and its failing case with the set change alone
   * - L3
     - S
     - At the ports a gate that is always open cannot be seen, so no sign-off
       item turns from pass to fail on a tied enable.
     - The gating check counts the edges of every gated clock in netlist
       simulations of the idle, one-stream, backpressure and workload runs and
       holds them to the specification's gate table.
     - ``make lp-gating-check`` in ``make signoff`` and CI; the sign-off fault
       with the coefficient gates' enable tied high, caught by it; ``make
       test-lp-gating-check``
   * - L4
     - S
     - The region gates stay open under a stall on release 1.2's correct
       logic, so a rule that every gate closes through stalls fails.
     - The check asserts what the gate table promises, and the table lists
       the region gates, the input control and ready gates, the
       configuration request and shadow gates and the FIFO entry gates as
       open under the stall.
     - ``make gating-check`` on release 1.2's netlist before any change, and
       ``make lp-gating-check`` on release 1.5's
   * - L5
     - M
     - The slack quoted for merging the product stage belongs to a path that
       does not pass through the products, and the released RTL splits each
       product because a whole 12 x 8 product is too deep for one stage at
       the slow corner.
     - The merge was a trial (lever 4). Synthesis of the merged stage met
       8.70 ns by its estimate with 0.01 ns to spare, and the placed and
       routed layouts kept +1.08 ns on the filter lanes at the slow corner.
       The other levers' savings are given without it.
     - Synthesis and ``make lp-classes``, run 024
   * - L6
     - M
     - Two of the three candidate banks for finer gates are gated already.
     - The coefficient operands and the FIFO entries 1 to 3 were taken, with
       each bank's share of cycles with a new value measured from release
       1.2's workload activity first (section 21.2).
     - ``make bank-activity``, run 024
   * - L7
     - M
     - The plan's clock-pin energy and clocked sink count were overstated,
       and the 33.40 mW base was release 1.1's project figure.
     - The figures are corrected (section 21.2), and the goal's base is
       release 1.2's sign-off figure, 33.134 mW.
     - The goal ``cell_power_mw`` of release 1.5's sign-off
   * - L8
     - M
     - Sign-off counts no glitches, so removing the product registers could
       let multiplier glitches reach the group sums unseen.
     - Release 1.2's and release 1.5's final layouts were replayed with
       delays over 3,745 clock edges of the workload run. Glitches added
       1.95 mW to release 1.2's logic and 1.09 mW to release 1.5's, so the
       merge adds none.
     - ``make lp-glitch``, run 024

7 Compact release plan review
=============================

The plan of the compact release (Ossipee-DMS Specification, section 22) was
reviewed once, by one independent reader who had the requirements, the block's
plan, the low-power release's plan, the new plan, the locked limits of release
1.5, the project's specification and floorplan scripts and the RAM abstract.
The first plan asked for 85% of release 1.5's area. The reader recomputed the
die at 85%, the row fill with 1.10 nF of decap, the pin spans on the shortened
edges, the RAM rows against the keep-out and its clearance, and the IR drop,
and found them to hold. The findings, their fixes as built and the tests and
runs that cover them are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 4 32 32 27

   * - ID
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - C1
     - S
     - Release 1.5's cells and RAMs take 1,010,749 um2, so the 85% die would
       start placement at 59.9%, while the block's rule is a 1.6:1 outline at
       54%. That rule on release 1.5's netlist gives 94.0% of release 1.5's
       area.
     - The goal is 92% of release 1.5's area, and the outline follows the 54%
       rule on release 1.6's own synthesis. Synthesis without its own buffer
       trees and at a lower price of power, and an RTL patch that removes 377
       flops, bring the cells at the start of placement from 410,339 to
       383,116 um2, and the die to 1,907,103 um2 (91.6%).
     - ``make compact-levers`` (the lever table of section 22.3), the
       release's floorplan check (``make compact-check``), the area goal of
       sign-off, run 029
   * - C2
     - S
     - Release 1.5's floorplan check freezes its own die with a 55% ceiling
       and the released RAM rows, and its abstract comparison fails on SIZE
       by design, so release 1.5's checks fail on the new layout and nothing
       holds the aspect ratio, the keep-out and the pin edges.
     - The release's floorplan check has settings of its own: the outline
       frozen at 3,595 sites by 283 rows, 1.6:1, 54 +- 0.5%, the keep-out,
       the pin edges and the RAMs of the chosen arrangement. The abstract is
       compared with release 1.5's on pin names, directions, layers, edges and
       order, with its size and pin positions changed by design.
     - ``make test-compact-check`` (each rule, another outline, another
       aspect ratio and the released RAM rows fail), ``make
       test-compact-lef-pins``, and the planted faults of a pin on the north
       edge and a cell in the keep-out
   * - C3
     - M
     - Sign-off refuses a goal as the check that catches a planted fault, so
       an outline over the area goal cannot be a fault caught by that goal.
     - ``make compact-outline`` reads the area and aspect goals from the
       limits file and the die from the final DEF, and catches the planted
       outlines.
     - ``make test-compact-outline`` and the faults ``cp_outline_over_area``
       and ``cp_outline_aspect`` of sign-off
   * - C4
     - M
     - An area goal alone lets through dies off the slot's shape that are
       under the area, such as 1.610:1 or 1.590:1.
     - The locked limits add ``die_aspect`` from 1.595 to 1.605 beside the
       area goal. The die is 1.598:1.
     - Sign-off's goals, and ``make compact-outline``
   * - C5
     - M
     - Release 1.5's power table holds feed points outside the new die, so
       the IR drop check would feed points off the block.
     - The table keeps release 1.5's workload, window, mode and corner, and
       its 82 feed points are written from release 1.6's final DEF by
       ``scripts/feed_points.py``.
     - Sign-off's IR drop check on the new grid
