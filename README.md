# Ossipee-DMS

Ossipee-DMS is a demosaic-to-YUV engine for a dashcam and IoT camera SoC. It
takes a raw Bayer stream of two 12-bit pixels per beat and returns two 10-bit
luma pixels per cycle and 4:2:0 chroma, 230 Mpixel/s at 115 MHz. It is a flat
hard macro on IHP SG13G2: 27,941 cells after synthesis and four
512 x 64 single-port SRAMs holding four raw lines, on a die of
1,823.52 x 1,141.56 um with a 160 x 160 um keep-out at the north-east corner.
Five islands of spare cells serve metal-only changes.

![Layout of release 1.1 with the spare islands in yellow, the TopMetal1
supply straps and the four RAMs; signal layers hidden (make picture, run
012)](doc/ossipee_layout.png)

## Status

The block is signed off and released as 1.1, a layout release on the RTL of
release 1.0. Release 1.1 is commit 89bdf5f. `make signoff` with
`signoff run --release` on a clean checkout of it gave `SIGNOFF PASS ossipee`
with every check passed or not applicable, the release bars and the record
check included, and every project check passed (run 013, recorded in
`runs/`). Run 012 (commit e0814d7) built the same layout and wrote the
record. The figures below come from runs 012 and 013. Later commits change
only documents and run records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock period, `func` | 8.70 ns | setup slack +1.528 ns (slow), hold +0.088 ns (fast) | 012, 013 |
| Clock period, `shift` | 40 ns | setup slack +32.29 ns, hold +0.088 ns, `scan_en` timed | 012, 013 |
| Throughput | 2.0 pixels per cycle | 2.000 | 012 (bench `workload`) |
| Latency beyond the window's lines | at most 14 cycles | 11 | 012 (bench `workload`) |
| Size | about 32,000 cells (ceiling 64,000) | 27,941 after synthesis (26,963 logic), TAPS 13; 32,026 placed, 240 spares, 49,780 decap | 012 |
| Die area | 2,081,000 to 2,082,300 um2 | 2,081,657 um2 | 012 |
| Static IR drop | at most 3% per rail | 0.10% | 012 |
| Idle power, slow / typical corner | at most 15% of full load | 1.6% / 1.6% | 012 |
| One 1080p30 stream, slow / typical | at most 42% of full load | 29.7% / 29.7% | 012 |
| Flops behind clock gates | at least 90% | 99.2% (3,884 of 3,916, spare flops ungated) | 012 |
| Port register skew | within 500 ps of the mean | 100 ps | 012 |
| DRC, LVS | no marker, no waiver | 0 markers, LVS clean | 012 |
| Planted faults | each caught | 10 of 10 | 012, 013 |
| Hand-off set | repeatable | equal SHA-256 lists from two builds of one commit | 013 |
| Utilization at placement start | 54% net of the keep-out | 53.88% | 012 |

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
- The rtl check rests 781 of 12,876 compare points on random cycles, and
  equivalence is judged with `scan_en` at 0. Capture at speed, with `scan_en`
  switching at 8.70 ns, is timed only by the layout stages.
- Two mutants survive for reasons given in Ossipee-DMS Verification, section
  8, and a third, an extra RAM read, survives in sign-off's count because its
  bench must stay at the ports. The project's RAM schedule check catches it.
- No metal-only change has been made on the spare cells.

Release 1.0 is commit 8b58a6c and stays buildable from it. The hand-off set is
rebuilt with `make views` from a clean checkout and is collected in
`build/handoff/` with `MANIFEST.txt` and `SHA256SUMS`: GDS, LEF, a Liberty
and SPEF file per corner, an SDC per mode, the scan-inserted netlist with its
chains as text and as a DEF `SCANCHAINS` section, the spare cell list, and the
power reports of the three runs at the typical and slow corners. The
Ossipee-DMS Integration Notes describe each file and what the SoC must do.

## RTL freeze

The RTL is frozen at commit a6595df: TAPS = 13 (every value from 7 to 13
stays below the 32,000-cell estimate, and 13 is nearest), 27,941 cells, die
1,823.52 x 1,141.56 um, core 1,803.36 x 1,118.88 um at 53.88% utilization net
of the keep-out. The derivation is in Ossipee-DMS Specification, section 15.

## Building

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
synthesis and the layout through scan stitching, the equivalence proof of the
stitched netlist against the RTL, the early sign-off run in both modes, the
floorplan and scan rule check with its planted faults, the RAM schedule check,
and the failing cases of the project's own checks, the scan enable check, the
spare list and the hand-off scripts, in about seven minutes on a clean clone.

`make signoff` builds every result from a clean checkout: synthesis, the
layout stages to GDS, the hand-off set of `make views`, then the full sign-off
and the project's own checks, the scan enable check, the view comparison and
the antenna check of the abstract. `SIGNOFF_FLAGS=--release` runs the release
bars, and `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`. `THREADS` (default 4)
pins the layout's thread count, and `SIGNOFF_JOBS` the sign-off command's.
`make picture` draws the layout picture, `make wire-rc` fits the stages' wire
values to a routed layout, `make correlation-after` compares each stage's
slack with sign-off's, and `make decap-capacitance` measures the decap cells
in ngspice. `build/` may be a link to a cache folder.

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
| `tests/` | project check benches, `cases/` with planted bad inputs, `faults/` with the planted hazards |
| `constraints/` | SDC per mode (`func`, `shift`) and the layout flow's SDC |
| `flow/` | layout stages from floorplan to final, with their settings |
| `scripts/` | project checks, hand-off scripts, feed points and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | run table and a record of each run that decided something |
| `tools/` | tool commands and notes |
