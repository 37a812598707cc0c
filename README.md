# Ossipee-DMS

Ossipee-DMS is a demosaic-to-YUV engine for a dashcam and IoT camera SoC. It
takes a raw Bayer stream of two 12-bit pixels per beat and returns two 10-bit
luma pixels per cycle and 4:2:0 chroma, 230 Mpixel/s at 115 MHz. It is a flat
hard macro on IHP SG13G2: 27,941 cells after synthesis and four
512 x 64 single-port SRAMs holding four raw lines, on a die of
1,823.52 x 1,141.56 um with a 160 x 160 um keep-out at the north-east corner.
Five islands of spare cells serve metal-only changes, and release 1.2 uses
two of them to select the chroma order of each frame. Release 1.3 is a
148.5 MHz grade of release 1.2 at 6.73 ns on a new layout, a drop-in with the
same outline, pins and function. Release 1.4 is a wide-line derivative of
release 1.2 with four 1024 x 64 RAMs for lines of up to 4,096 pixels, on a
larger outline of its own with release 1.2's ports and pin order. Release
1.5 is a low-power implementation of release 1.2 at 8.70 ns, a drop-in with
its outline, pins and latency, whose standard cells draw 22.69 mW at full load
against release 1.2's 33.13 mW. Release 1.6 is an area-recovery release of
release 1.5 at 8.70 ns on a smaller outline of its own, 91.6% of release
1.5's area, with release 1.5's function, latency, ports and pin order.

![Layout of release 1.2 with the spare islands in yellow, the nets of the
metal-only change in green, the TopMetal1 supply straps and the four RAMs;
other signal wires hidden (make eco-picture, run 015)](doc/ossipee_layout.png)

## Status

The block is signed off in six releases: 1.1, the layout; 1.2, a
metal-only change on it that adds the `CHROMA_ORDER` register for
interleaved NV12 and NV21 frame buffers (commit 9d7d3be); 1.3, a 148.5 MHz
grade of release 1.2 at 6.73 ns on a new layout (commit d2e9d57); 1.4, a
wide-line derivative of release 1.2 with four 1024 x 64 RAMs for lines of up
to 4,096 pixels on a larger outline (commit ac6c9a3); 1.5, a low-power
implementation of release 1.2 at 8.70 ns on a new layout with release 1.2's
outline and pins (commit 4f7d607); and 1.6, an area-recovery release of
release 1.5 at 8.70 ns on a smaller outline of its own (commit 5b30937). `make
signoff` on a clean checkout of 5b30937 built the six from the committed files
and signed them off first with `signoff run --record` (run 031, 8,582 s),
then with `--release` on a second clean clone with a build of its own (run
032, 6,373 s, its first 50 minutes beside the end of run 031), and gave
`SIGNOFF PASS` for each configuration in both: `ossipee` (release 1.1, 31 passed with the
release bars), `ossipee_eco1` (release 1.2, 32), `ossipee_148` (release 1.3,
32), `ossipee_wide` (release 1.4, 32), `ossipee_low_power` (release 1.5, 32)
and `ossipee_compact` (release 1.6, 32), with the lock, the record check and
the planted faults included. Every project check of the six passed, no stage
of any release was out of date, and releases 1.1 to 1.5 matched their release
records. Release 1.6's own record (`eco/release-1.6.sha256`), written from
run 031's build, equals the files of run 032's build and of the working
build, and stands beside the other five. The record run wrote the same figures as the committed ones, so the
figures below come from runs 015 and 016 for releases 1.1 and 1.2, from runs
018 and 019 for release 1.3, from runs 020 and 021 for release 1.4, from run
025 for release 1.5 and from run 030 for release 1.6, and runs 031 and 032
gave each of them again.

| Target | Specification | Release 1.1 | Release 1.2 | Release 1.3, 148.5 MHz | Release 1.4, wide-line | Release 1.5, low-power | Release 1.6, compact | Run |
|---|---|---|---|---|---|---|---|---|
| Clock period, `func` | 8.70 ns; 6.73 ns for release 1.3 | setup slack +1.528 ns (slow), hold +0.088 ns (fast) | setup +1.531 ns, hold +0.088 ns | setup +0.126 ns, hold +0.070 ns | setup +0.979 ns, hold +0.071 ns | setup +1.063 ns, hold +0.034 ns | setup +0.885 ns, hold +0.037 ns | 015, 018, 021, 025, 030 |
| Clock period, `shift` | 40 ns | setup slack +32.29 ns, `scan_en` timed | +32.25 ns | +32.95 ns | +32.16 ns | +32.05 ns | +32.19 ns | 015, 018, 021, 025, 030 |
| Throughput | 2.0 pixels per cycle | 2.000 | 2.000 | 2.000 | 2.000, lines of 2,560 pixels | 2.000 | 2.000 | 015, 018, 021, 025, 030 (bench `workload`) |
| Latency beyond the window's lines | at most 14 cycles; for releases 1.5 and 1.6 exactly 11 with empty output FIFOs (Ossipee-DMS Specification, section 3.1) | 11 | 11 | 11 | 11 | 11 | 11 | 015, 018, 021, 025, 030 (bench `workload`) |
| Size | about 32,000 cells (ceiling 64,000) | 27,941 after synthesis (26,963 logic), TAPS 13; 32,026 placed, 240 spares, 49,780 decap | the same cells; 32 spares used, 208 free | 28,103 after synthesis (27,180 logic), TAPS 13; 33,134 placed, 240 spares, 49,690 decap | 27,918 after synthesis (26,913 logic), TAPS 13; 32,386 placed, 240 spares, 49,764 decap | 25,090 after synthesis (24,352 logic), TAPS 13; 29,642 placed, 240 spares, 33,825 decap | 24,774 after synthesis (24,764 logic), TAPS 13; 29,206 placed, 240 spares, 27,129 decap | 015, 018, 021, 025, 030 |
| Metal-only change | no cell added, removed, moved or resized | | 0, 0, 0, 0; 87 nets routed again; 9 masks changed, Metal1 to Metal5 and Via1 to Via4 | new layout on every mask; ports, pins, pin order and outline of release 1.2 | new layout and outline; ports and pin order of release 1.2 | new layout on every mask; ports, pins, pin order and outline of release 1.2 | new layout on every mask and a new outline; ports and pin order of release 1.5 | 015, 018, 021, 025, 030 |
| Die area | 2,081,000 to 2,082,300 um2; 2,889,000 to 2,989,000 um2 for release 1.4; at most 1,915,000 um2 and 1.595 to 1.605:1 for release 1.6 | 2,081,657 um2 | the same | the same | 2,941,585 um2 | 2,081,657 um2 | 1,907,103 um2 (1,745.76 x 1,092.42 um, 1.598:1) | 015, 018, 021, 025, 030 |
| Static IR drop | at most 3% per rail | 0.10% | 0.10% | 0.18% | 0.11% | 0.10% | 0.11% | 015, 018, 021, 025, 030 |
| Idle power, slow / typical corner | at most 15% of full load | 1.6% / 1.6% | 1.6% / 1.6% | 1.7% / 1.8% | 1.8% / 1.8% | 2.8% / 2.9% | 2.4% / 2.4% | 015, 018, 021, 025, 030 |
| One 1080p30 stream, slow / typical | at most 42% of full load | 29.7% / 29.7% | 29.7% / 29.7% | 29.9% / 29.8% | 29.9% / 29.9% | 31.0% / 30.9% | 30.7% / 30.6% | 015, 018, 021, 025, 030 |
| Flops behind clock gates | at least 90% | 99.2% (3,884 of 3,916, spare flops ungated) | 99.2% | 99.1% (3,884 of 3,918) | 99.1% (3,890 of 3,924) | 98.9% (3,185 of 3,219) | 98.8% (2,808 of 2,842) | 015, 018, 021, 025, 030 |
| Port register skew, `func` | within 500 ps of the mean | 100 ps | 100 ps | 434 ps | 242 ps (267 ps in `shift`, against 1.2 ns) | 189 ps | 144 ps | 015, 018, 021, 025, 030 |
| DRC, LVS | no marker, no waiver | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 015, 018, 021, 025, 030 |
| Planted faults | each caught | 10 of 10 | 4 of 4 | 2 of 2 | 9 of 9 (run 023) | 3 of 3 | 6 of 6 | 015, 016, 018, 019, 021, 023, 025, 030 |
| Widest line checked, workload line | 4,096 and 2,560 pixels for release 1.4 | | | | 4,096 and 2,560 |  |  | 021 (bench) |
| Hand-off set | repeatable | equal to the release record | equal to the release record | equal SHA-256 lists from two builds; equal to its release record | equal SHA-256 lists from three builds; equal to its release record | equal SHA-256 lists from two builds; equal to its release record | equal SHA-256 lists from three builds; equal to its release record | 016, 018, 019, 021, 027, 028, 031, 032 |
| Utilization at placement start | 54% net of the keep-out; 54 +/- 1% for release 1.3, +/- 0.5% for release 1.4, at most 55% for release 1.5, +/- 0.5% for release 1.6 | 53.88% | the same | 54.04% | 53.91% | 50.65%, at most 55% | 53.93% | 015, 018, 021, 025, 030 |
| Standard-cell power at full load | at most 29.82 mW for release 1.5 (90% of release 1.2's 33.134 mW); at most 23.14 mW for release 1.6 (release 1.5's plus 2%) | | 33.134 mW (42.726 less 9.592 of RAMs) | | | 22.686 mW (32.278 less 9.593 of RAMs) | 19.542 mW (29.135 less 9.593 of RAMs) | 025, 030 |

## Release 1.6

Release 1.6 is an area-recovery release of release 1.5 at 8.70 ns for a second
SoC whose slot for the block keeps the 1.6:1 shape, the north-east corner and
the pin edges, but holds at most 92% of release 1.5's area (Ossipee-DMS
Specification, section 22). It keeps release 1.5's function, the chroma order
register included, its latency of exactly 11 cycles with both output FIFOs
empty, and at most 13 after backpressure, as in release 1.2 (Ossipee-DMS
Specification, section 3.1), its ports and their order along each edge, on a
new layout and a smaller outline: 1,745.76 x 1,092.42 um, 91.6% of release
1.5's 2,081,657 um2. It is not a drop-in, since the outline, the pin positions
and the abstract change (Ossipee-DMS Integration Notes, section 19). Its
standard cells draw 19.54 mW at full load against release 1.5's 22.69 mW and
the limit of 23.14 mW. The release commit is 5b30937: `make signoff` on a
clean checkout of it gave `SIGNOFF PASS ossipee_compact` with the record
written (run 031) and with the release bars (run 032), beside the five earlier
releases.

![Layout of release 1.6 with its clock tree in green, the spare islands in
yellow, the TopMetal1 supply straps and the four RAMs, the north-east one
below the keep-out at the core's east edge; other signal wires hidden (make
compact-picture, run 030)](doc/ossipee_compact_layout.png)

- Release 1.5's final layout was measured by cell group first (`make
  area-budget`, section 22.2). Its outline rule alone gives 94.1% of its
  area, so the cells at the start of placement had to lose about 21,000 um2.
- The levers were taken in the plan's order and each was judged at the tree
  stage by area, die, power by group and placed timing (`make
  compact-levers`, run 029). Synthesis without its own buffer trees saved
  3,491 um2. An RTL patch (`compact/rtl.patch`) removed 377 flops and saved
  17,694 um2 and 3.40 mW: the direction unit forms its set from the window's
  registers, the two luma lanes load 18 shared pixel operands straight from
  the window in place of a copy stage and two sets of operands, and the
  chroma products read the active matrix. A second delay stage keeps the
  latency. A price of power of 0.3 in place of 1 in synthesis saved 6,038
  um2 more and drew the least power of the prices tried. Together the cells
  at the start of placement fell from 410,339 to 383,116 um2.
- The lockstep bench holds release 1.6's RTL to release 1.2's at every port
  and FIFO entry at every edge, and the coefficient operands beat by beat
  (`make compact-lockstep`, 16 seeds). The gating check holds the
  synthesized and final netlists to the release's own gate table of 56 gates
  (section 22.5), and the latency check holds the bench's latency to the
  limits' goal. Release 1.2's bench passes unchanged, and no mutant in the
  patched lines survives. A replay with delays shows no more glitch power in
  the logic than release 1.5's (`make compact-glitch`).
- The outline follows the 54% rule from the release's own netlist and is
  frozen at 3,595 sites by 283 rows. The north-east RAM stands below the
  keep-out at the core's east edge, which opens a gap between the north RAMs
  for the logic under the north-west one (`compact/floorplan.tcl`), and
  placement aims its routes at 90% of the tracks. Of the three arrangements
  tried, only this one left global routing without overflow (run 029).
- The tree is release 1.5's, built for power: 735 buffers for 2,846 clock
  pins and 88,548 um of clock wire, against 920, 3,223 and 101,718 um. Decap
  is 0.87 nF, from the release's own power.
- `signoff/ossipee_compact.toml` includes the release's locked limits, the
  released modes, release 1.5's power run with the feed points of the new
  grid, and a frozen table that holds release 1.5's ports and pin order. Six
  planted faults are caught: an outline over the area goal and one off the
  aspect ratio by `make compact-outline`, since sign-off's faults group
  cannot take a goal as the catcher, two swapped pins by the frozen table, a
  pin on the north edge and a cell in the keep-out by the release's floorplan
  check, and one more output stage by the latency check.
- Every project check of release 1.5 runs on the release's layout (`make
  compact-checks`), with the floorplan check holding the frozen outline,
  54 +/- 0.5%, the keep-out, the pin edges and the RAM arrangement, and the
  abstract compared with release 1.5's on pin names, directions, layers,
  edges and order (`make compact-lef-pins`), each with its failing cases.

Left open in release 1.6:

- The price of power was judged at three values, on the first floorplan tried.
- `make signoff` builds the six hand-off sets one after another (1,441 s of
  run 031), and runs three sign-off configurations at a time for the
  machine's memory (run 031).
- Equality with release 1.2 holds with `scan_en` low, and a reset is needed
  after scan, as in release 1.5. The FIFO entry gate's mutant of release 1.5
  survives here too (Ossipee-DMS Verification, section 15.4).

## Release 1.5

Release 1.5 is a low-power implementation of release 1.2 at 8.70 ns for a
battery-powered IoT camera SoC whose budget allows the block about 30 mW of
standard-cell power at full load (Ossipee-DMS Specification, section 21). It
keeps release 1.2's function, the chroma order register included, its latency
of exactly 11 cycles with both output FIFOs empty, and at most 13 after
backpressure, as in release 1.2 (Ossipee-DMS Specification, section 3.1), its
outline, keep-out, pins, pin order, layers and chain ports, so it is a drop-in
for release 1.2 on a new layout on every mask (Ossipee-DMS Integration Notes,
section 18). Sign-off gives 22.686 mW of standard cells at full load against
the goal of 29.82 mW, 68.5% of release 1.2's 33.134 mW (run 025). The release
commit is 4f7d607: `make signoff` on a clean checkout of it gave `SIGNOFF PASS
ossipee_low_power` with the record written (run 027) and with the release bars
(run 028), beside the four earlier releases.

![Layout of release 1.5 with its clock tree in green, the spare islands in
yellow, the TopMetal1 supply straps and the four RAMs; other signal wires
hidden (make lp-picture, run 025)](doc/ossipee_low_power_layout.png)

- Release 1.2's power was measured on its final layout first, by group, unit,
  register bank and clock tree (section 21.2, `make lp-units`,
  `make bank-activity`). The luma filter takes 62% of it, and its product,
  operand and sum registers change in nearly every cycle.
- The levers were taken in the plan's order and each was judged at the tree
  stage (`make lp-levers`, run 024): a tree of `sg13g2_buf_2` leaves and
  `sg13g2_buf_4` trunks saved 1.40 mW, gates of their own for the
  coefficient operands and the output FIFO's entries behind the port 1.19 mW,
  synthesis priced by the workload's port activity 1.35 mW, and the luma
  products merged into the group-sum stage, with the stage added back behind
  the saturation, 6.55 mW. The merged stage met 8.70 ns in synthesis before
  it was taken, and a replay of both layouts with delays showed fewer
  glitches than release 1.2's (`make lp-glitch`).
- `low_power/rtl.patch` is one patch on release 1.2's sources. The
  coefficient operands also reload on the first beat after each activation,
  so a packet that rewrites the set in use between two frames is followed.
  Release 1.2's bench passes unchanged in all twelve runs, and a lockstep
  bench compares release 1.2's RTL and release 1.5's at every edge, every
  port and the gated registers included (`make lp-lockstep`, 16 seeds).
- The gating check (`make lp-gating-check`) counts the edges of every gated
  clock in netlist simulations and holds them to the specification's gate
  table. It passes on release 1.2's netlists and on release 1.5's, and fails
  on a tied enable, which no port shows.
- The outline is release 1.2's, and placement starts at 50.65%, held to 55%
  at most. The tree has 920 buffers for 3,223 clock pins and 101,718 um of
  wire, against 791 buffers, 70 of them `sg13g2_buf_16`, for 3,920 pins and
  120,852 um. The RAM clock leads are 0.44 to 0.53 ns. Decap is 1.10 nF, from
  the release's own power.
- `signoff/ossipee_low_power.toml` includes the release's locked limits,
  release 1.2's power table and feed points, and a frozen table that holds
  the ports, pins, pin order and outline to release 1.2's final layout. Three
  planted faults are caught: the coefficient gates tied open by the gating
  check, one more output stage by the latency check, and a moved pin by the
  frozen table. Sign-off's faults group cannot take a goal as the check
  that catches a fault, so the project's check of the bench latency against
  the same goal stands in for the latency goal.
- Every project check of release 1.1 runs on the release's layout (`make
  lp-checks`), with the gating check, the lockstep bench and the floorplan
  check holding the frozen outline and the 55% bound, each with its failing
  cases.

- The hand-off set (`make lp-handoff`, 20 files with `SHA256SUMS`) came
  out byte-identical in the working build and in the clean build of run 027,
  and `eco/release-1.5.sha256` records it with the final GDS, DEF and
  database (23 files). `make signoff` holds the build to it, as to the
  records of releases 1.1 to 1.4.

Left open in release 1.5:

- One mutant in the new logic survives: the enable of a FIFO entry's gate
  stuck open, which changes no output. The gating check's rule for new gates
  counts an edge on an unknown value as a load and cannot see it, since those
  entries stay unknown through the workload run, and no better test was found
  (Ossipee-DMS Verification, section 14.4).
- Equality with release 1.2 holds with `scan_en` low, and a reset is needed
  after scan.
- The chroma matrix operands, which never change at full load, stay on their
  stage gate.

## Release 1.4

Release 1.4 is a wide-line derivative of release 1.2 for an SoC that pairs a
2560 x 1440 front camera at 30 frames/s with a 1080p30 rear camera,
interleaved by frame. It keeps release 1.2's function and widens the line
store to four 1024 x 64 single-port RAMs, so that a line holds up to 4,096
pixels, at 8.70 ns and two pixels per cycle (Ossipee-DMS Specification,
section 20). It is a new hard macro on a larger outline, with release 1.2's
ports, pin edges and pin order (Ossipee-DMS Integration Notes, section 17).

![Layout of release 1.4 with the spare islands in yellow and the RAM clock
taps' delay buffers in green; the RAM rows north and south, the channel
between them and the free east region below the keep-out; other signal wires
hidden (make wide-picture, run 020)](doc/ossipee_wide_layout.png)

- Every signal of release 1.2's RTL that carries a beat, word or pixel
  position is listed with its width in both (section 20.3), and the RTL
  patch (`wide/rtl.patch`) widens each by one bit, the window's step test and
  the width decode included. `WIDTH` accepts even values from 16 to 4,096.
  Latency with empty output FIFOs stays 11 cycles and TAPS 13.
- The bench patch (`wide/bench.patch`), written from the specification,
  moves the model's limit and the RAM schedule probe to 4,096 pixels and
  10-bit addresses, adds lines of 2,050 to 4,096 pixels to `sizes`, 4,096
  accepted and 4,098 ignored to `config`, the line rules at 4,096 pixels, and
  a `workload` of 2,560-pixel lines, and prints `FIGURE line_pixels` in every
  run that checks a frame. It also runs lines of 2,560 and 4,096 pixels
  under random backpressure on both sinks, with stalls before, across and
  after RAM word 512 in input and flush lines, resets inside wide lines and
  starts of frame held under backpressure, and draws widths up to 4,096 in
  four rounds of `random`, still in twelve runs that take 1.74 s of
  simulation (run 023). Its weaknesses are listed in Ossipee-DMS
  Verification, section 13.4.
- A refactor commit of its own made the RAM master, its views, the outline
  and the decap total layout variables with the released values as
  defaults. Every stage of releases 1.1 to 1.3 ran again on it and rebuilt
  byte for byte, and `make release-up-to-date` shows that the derivative's
  files (`wide/`, `scripts/wide.mk`) rerun none of them.
- Synthesis at 8.70 ns gave 27,918 cells, and the outline follows from it by
  the rule of section 12.1: 4,474 sites by 353 rows, a die of 2,167.68 x
  1,357.02 um and 53.91% at the start of placement. The RAM rows stand north
  and south with a 661 um channel between them, and the core east of them is
  free over its full height. Decap is 1.61 nF, from the derivative's own
  power.
- The tree stage (`wide/cts.tcl`) keeps release 1.1's RAM clock lead and
  stops on a lead below 0.30 ns, with a failing case. The leads are 0.63 to
  0.97 ns at the slow corner, the read keeps +0.970 ns, and every path class
  meets the period from the tree stage on, with no overflow at global
  routing and nothing for the ECO stage to repair (`make wide-classes`, run
  020).
- `signoff/ossipee_wide.toml` includes the derivative's locked limits, its
  own design description, the released modes, the 1024 x 64 RAM and its
  feed points, and a frozen table that holds release 1.2's ports and pin
  order. Release 1.2's RAM is listed as a second macro, so that the table
  can read release 1.2's final DEF. Nine planted faults are caught: a 9-bit
  RAM address by the bench and by the RAM schedule check, the released step
  test by the bench, two swapped west pins by the frozen table, and five
  faults that the released bench passes and only the stress cases catch (an
  address or a step test that goes wrong after a stall, a flush under a held
  start, a reset of the width's bit 10 and an index after a gap, run 023).
  The RAM schedule check runs `sizes` too, and fails through `sizes` alone on
  the 9-bit address.
- The `[[macro]]` and `[power]` entries moved out of the shared sign-off file
  into each configuration.
- Every project check of release 1.1 runs on the derivative's layout
  (`make wide-checks`), with the floorplan check at 54 +/- 0.5%.

## Release 1.3

Release 1.3 is a 148.5 MHz grade of release 1.2. It runs `core_clk` at
6.73 ns from the SoC's video pixel clock, which carries front and rear
1080p60 streams interleaved by frame at two pixels per cycle (Ossipee-DMS
Specification, section 19). The function is release 1.2's, with the chroma
order register, and the macro is a drop-in for it: outline, keep-out, signal
and supply pins, pin order and layers are release 1.2's, and only the
timing views, the chain definition and the power differ (Ossipee-DMS
Integration Notes, section 16).

![Layout of release 1.3 with the spare islands in yellow and the RAM clock
trunk and the capture clock's delay buffers in green; other signal wires
hidden (make g148-picture, run 017; drawn again from run 019's build, byte for
byte the same)](doc/ossipee_148_layout.png)

- Release 1.2's layout misses 6.73 ns, by 0.426 ns on the window to
  direction detector, by 0.135 ns on the RAM reads and by up to 0.164 ns on
  the gate enables and ports. The grade is a new layout on every mask.
- Release 1.2's RTL (the frozen sources with the chroma order patch) is
  synthesized at 6.73 ns with TAPS 13 under its own design description
  (`grade148/design.json`) and constraints
  (`constraints/ossipee_148_func.sdc`, `constraints/ossipee_148_flow.sdc`),
  and laid out in `build/g148` by the released stage scripts. Floorplan,
  pins, grid, feed points, spare islands and decap are those of release 1.1.
- The RAM read needs each RAM clock at least 0.95 ns ahead of its capture
  flops. The grade's tree stage (`grade148/cts.tcl`) aims at 1.00 to
  1.25 ns: the RAM gates move up to the line buffer's region gate, a strong
  buffer beside it carries their clock (the RAM clock trunk), and buffers
  ahead of the capture flops' gate make up the rest. The leads are 1.062 to
  1.164 ns at the slow corner and 0.398 to 0.481 ns at the fast corner.
- Every path class meets 6.73 ns from the tree stage on, and the ECO stage
  finds nothing to repair (`make g148-classes`, run 017).
- `signoff/ossipee_148.toml` includes the grade's locked limits unchanged,
  with its own modes and a frozen table that keeps release 1.2's ports, pins,
  pin order and outline. Two planted faults are caught: the released RAM
  clock lead of 0.50 ns by the timing check, and a moved pin by the frozen
  table.
- The project's checks of release 1.1 run on the grade's layout, the power
  runs at 6.73 ns. Two more hold the grade to its release: the hand-off SDC's
  period against the design description (`make sdc-period`), and the
  abstract against release 1.2's, size, every pin with VDD and VSS, and
  obstructions, with only antenna figures free (`make lef-compare`). Both
  have failing cases.
- Before the grade was added, release 1.2 got a release record like release
  1.1's (`eco/release-1.2.sha256`), and the constraint paths and RAM clock
  lead became make variables in a commit of their own. The grade's files lie
  outside every set that a release's stage hashes, which `make
  release-up-to-date` shows from `make -n`. `make signoff` checks both
  records, and since run 019 also release 1.3's (`eco/release-1.3.sha256`),
  whose stages `make release-up-to-date` now takes in as well.
- Full-load power is 56.0 mW at 6.73 ns against 42.7 mW at 8.70 ns, and the
  chains hold 3,918 flops, 6 of 490 and 2 of 489, so the SoC's chain
  definition and scan patterns change.

## Release 1.2

Release 1.2 adds register 0x08, `CHROMA_ORDER`: with bit 0 at 1 the chroma
stream carries Cr in `m_chroma_tdata[9:0]` and Cb in [19:10]. It has a
shadow and an active copy like every other register, so the order changes
only between frames (Ossipee-DMS Specification, section 17, and Interface,
section 4). The change is made in metal only on the spare cells of release
1.1:

- The RTL, model and testbench changes are patches in `eco/eco1/` that make
  applies to a copy under `build/`. The frozen RTL and bench are not edited.
  The patched RTL is synthesized as the reference for equivalence.
- `make signoff` rebuilds release 1.1 and compares its layout and hand-off
  set with the SHA-256 sums of the release record (`eco/release-1.1.sha256`)
  before anything else, and stops on a difference.
- The ECO stage (`eco/eco1/layout.tcl`) finds the spares and the function
  nets by query on release 1.1's final database, moves pins from the tie
  cells to new nets, drops the touched nets' wires and routes them again. It
  uses 32 spares of the input and configuration island and the output
  island, adds no cell, and stops on any slew, fanout, hold, antenna or rule
  miss.
- The sign-off configuration `signoff/ossipee_eco1.toml` includes the
  block's locked limits unchanged and holds a frozen table against release
  1.1's final layout: ports, clock tree, base layers, pins, pin order and
  outline are kept, and Metal1 to Metal5 and Via1 to Via4 change only on the
  nets of the change and three neighbours that the router moved aside. Its
  goals allow no cell added, removed, moved or resized.
- A layer-by-layer comparison of the two GDS files lists the changed masks
  and fails on a base layer, TopVia1 or TopMetal1. The hand-off set of
  release 1.2 adds that list, the ECO's change list and the spare list
  marked with the cells still free.

The new paths keep over 5.9 ns of setup slack at the slow corner and
0.40 ns of hold at the fast one (Ossipee-DMS Specification, section 17.4).

Open, with the reason for each:

- The kit's density rules were not run and the macro carries no metal fill,
  so the SoC's fill must cover it (Ossipee-DMS Integration Notes, section 5).
  The decap was sized by hand, and no dynamic drop analysis was run.
- The slow and fast parasitics rest on one nominal extraction scaled by 1.12
  and 0.88, as sign-off scales them, and the layout stages estimate wires with
  one set of values for both corners, because the router's global-route
  estimate misreads values set per corner (tool notes in `tools/`).
- The Liberty views' delay arcs carry no OCV derate, so the SoC applies its
  own to the macro.
- The rtl check rests 782 of 12,882 compare points of release 1.2 (781 of
  12,876 of release 1.1) on random cycles, and equivalence is judged with
  `scan_en` at 0. Capture at speed, with `scan_en` switching at 8.70 ns, is
  timed only by the layout stages.
- Three mutants survive for reasons given in Ossipee-DMS Verification,
  sections 8 and 11.2, in code that the change does not touch, and an extra
  RAM read survives in sign-off's count because its bench must stay at the
  ports. The project's RAM schedule check catches it.
- The active chroma order bit's reset cannot be seen at the ports. It rests
  on equivalence and the four-state reset check of the netlist.
- A sign-off run of the release 1.2 configuration started by hand, outside
  make, does not run the base check, and the frozen table's start is the
  final DEF, because the sign-off command's OpenROAD cannot read the layout
  tool's database.
- Release 1.3's port register skew is 434 ps against the limit of 500 ps
  in the functional mode (460 ps in the shift mode, whose limit is 1.2 ns).
  The latest port register is a RAM capture flop that ends a scan chain on
  `scan_out`, and its clock comes behind the capture delay of the RAM clock
  lead (run 017).
- Release 1.3's margins are thin: +0.126 ns of setup at the slow corner and
  +0.070 ns of hold at the fast corner. Its ECO stage leaves a setup miss
  that it cannot repair to sign-off's timing check, so that the planted fault
  of the released RAM lead reaches it, where the released ECO stage stops.
- Release 1.3's supply pins and obstructions are held to release 1.2's by
  the project's abstract comparison, not by the sign-off command's frozen
  table, whose `pins` item covers signal pins only.
- Release 1.4's RAM clock leads come out 0.13 to 0.47 ns above the released
  target of 0.50 ns, since each tap step moves a lead by 0.1 to 0.3 ns, and
  the register spread at its tree stage is 0.298 ns against the stage's
  0.30 ns bound (run 020).
- Release 1.4's sign-off configuration lists release 1.2's RAM as a second
  macro, which no instance uses, only so that the frozen table can read
  release 1.2's final DEF as its start.
- Release 1.4's bench checks lines over 2,048 pixels only with both sinks
  always ready, and its RAM schedule check sees the 2,560 and 4,094-pixel
  lines at the ports only (Ossipee-DMS Verification, section 13.4).
- The sign-off command checks the RAMs as black boxes in DRC, and the kit's
  density rules were not run on any release.

## Release 1.1

Release 1.1 keeps the RTL of release 1.0 (frozen at commit a6595df) and
changes the layout and its checks:

- Five islands of 240 spare cells along the data flow serve metal-only
  changes: 22 scan flops on the free-running clock, stitched into the chains,
  and dont_touch gates and tie cells. The hand-off set lists each spare
  (Ossipee-DMS Specification, section 12.6).
- 1.6 nF of decap cells, sized from the switched charge per cycle at full
  load, sit in the free rows ahead of detailed routing (section 11.1). DRC
  stays at 0 markers, and leakage rose from 8 to 45 uW at the typical corner.
- The layout stages take the kit's sheet and cut resistances and a fitted
  capacitance, in place of the flow platform's values with a tenth of the
  kit's via resistance (section 14.1). The routed database's slack now lies
  13 ps from sign-off's on the worst setup endpoint, and setup slack grew
  from +0.686 to +1.528 ns.
- `scan_en` is left free in `shift`, so its transitions are timed at 40 ns,
  and its tree is held to the slew limit (section 13.1).
- The power ratios and reports come from OpenSTA, the sign-off command's own
  power engine. The layout tool had given the registers about a third less
  power, so release 1.0's absolute figures were low (section 11).
- The GDS is streamed without time stamps, so two builds of one commit give
  the same `SHA256SUMS`.

Release 1.1 is commit 89bdf5f and stays buildable and signed off in every
`make signoff` of later commits. Release 1.0 is commit 8b58a6c and stays
buildable from it. The hand-off sets are rebuilt with `make views` from a
clean checkout: release 1.1's in `build/handoff/`, and release 1.2's in
`build/eco1/handoff/`, each with `MANIFEST.txt` and `SHA256SUMS`. Each holds
the GDS, LEF, a Liberty and SPEF file per corner, an SDC per mode, the
scan-inserted netlist with its chains as text and as a DEF `SCANCHAINS`
section, the spare cell list, and the power reports of the three runs at the
typical and slow corners. Release 1.2's adds its mask list and change list,
and marks each spare as used or free. The Ossipee-DMS Integration Notes
describe each file and what the SoC must do.

## RTL freeze

The RTL is frozen at commit a6595df: TAPS = 13 (every value from 7 to 13
stays below the 32,000-cell estimate, and 13 is nearest), 27,941 cells, die
1,823.52 x 1,141.56 um, core 1,803.36 x 1,118.88 um at 53.88% utilization net
of the keep-out. The derivation is in Ossipee-DMS Specification, section 15.

## Building

The test command, which CI runs through `.ci/run`, is:

    make ci

It first runs synthesis and the layout through scan stitching of release
1.1, of the 148.5 MHz grade, of the wide-line derivative, of the low-power
release and of the compact release, and patches the sources of releases 1.2
and 1.4. Four
lanes then run side by side at the pinned thread count: the sign-off
command's lock, design, bench, coverage and mutant checks of releases 1.1
and 1.5; the same of release 1.2 on the patched copy, with release 1.5's
equivalence proof, early sign-off, floorplan check, gating check on its
synthesized netlist and lockstep bench, and release 1.6's gating,
latency and lockstep checks, each with its failing cases; the equivalence
proofs of the other four stitched netlists against their RTL, their early
sign-off runs and the bench checks of the derivative; and the floorplan and
scan rule checks of the four with the planted faults, release 1.6's bench
checks, the record rows of each configuration, the RAM
schedule check, and the failing cases of the project's own checks, the scan
enable check, the spare lists, the hand-off scripts, the base check, the mask
comparison, the change list, the reset check's register list, the hand-off
SDC period check, the abstract comparison and the derivative's RAM schedule
on `sizes`. Each lane logs to `build/ci/`. It passed on a clean clone of
commit c0591fc with an empty HOME in 1,083 s (57 steps), alone on the
machine. Its longest lanes are the bench lane (releases 1.1 and 1.5, 1,007 s)
and the proof lane (955 s).

`make signoff` builds every result from a clean checkout: synthesis and the
layout stages of the six releases to GDS, `RELEASE_BUILD_JOBS` (3) of them
side by side at the pinned thread count, the six hand-off sets of `make
views` (the base check and the ECO stage of release 1.2 among them), then the
full sign-off of the six configurations, `SIGNOFF_PARALLEL` (3) of them side
by side, since six at once ran the machine's 47 GB out of memory (run 031),
one list of releases in the Makefile, with `make record-rows` after a record run, and the
project's own checks of each, the scan enable check, the view
comparison, the antenna check of the abstract, the grade's two own checks,
the derivative's checks with the failing case of its tree stage's lead
floor, `make release-up-to-date` and the release records. `SIGNOFF_FLAGS=--release` runs the release bars, and
`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`. `THREADS` (default 4)
pins the layout's thread count, and `SIGNOFF_JOBS` the sign-off command's.
`make picture`, `make eco-picture`, `make g148-picture`, `make
wide-picture`, `make lp-picture` and `make compact-picture` draw the layout
pictures, `make area-budget` gives a layout's area by cell group, `make
compact-levers`, `make compact-glitch` and `make compact-classes` the compact
release's lever trials, glitch replay and path classes, `make eco-paths` reports the new
paths of release 1.2, `make g148-classes`, `make wide-classes` and `make lp-classes` the slack
of each path class at each stage of the grade, the derivative and the
low-power release, `make lp-levers` and `make lp-glitch` the low-power
release's lever trials and glitch replay, `make wire-rc` fits the
stages' wire values to a routed layout, `make correlation-after` compares
each stage's slack with sign-off's, and `make decap-capacitance` measures the
decap cells in ngspice. `build/` may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only `SIGNOFF PASS` is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, and
the open tools OpenROAD and OpenSTA, Yosys, KLayout, Verilator, ngspice and
Python 3 with NumPy. Synthesis,
the router, the simulator and the equivalence checker, with their versions and
the steps each runs, are described in the tool notes in `tools/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ossipee` |
| `tb/` | reference model, self-checking testbench and the RAM probe |
| `tests/` | project check benches, `cases/` with planted bad inputs, `faults/` with the planted hazards of both releases |
| `constraints/` | SDC per mode (`func`, `shift`) and the layout flow's SDC |
| `flow/` | layout stages from floorplan to final, with their settings |
| `scripts/` | project checks, hand-off scripts, feed points and the layout picture |
| `signoff/` | sign-off configurations of the six releases and the locked limits |
| `eco/` | the release records of releases 1.1 to 1.6, and the patches and ECO stage of release 1.2 |
| `grade148/` | release 1.3's design description, tree, ECO and final stage scripts, and reset register list |
| `wide/` | release 1.4's RTL and bench patches, design description, tree stage script and reset register list |
| `low_power/` | release 1.5's RTL patch, the trial patch of its finer gates alone, design description, tree stage, utilization check and reset register list |
| `compact/` | release 1.6's RTL patch, design description, floorplan stage and reset register list |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | run table and a record of each run that decided something |
| `tools/` | tool commands and notes |
