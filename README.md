# Ossipee-DMS

Ossipee-DMS is a demosaic-to-YUV engine for a dashcam and IoT camera SoC. It
takes a raw Bayer stream of two 12-bit pixels per beat and returns two 10-bit
luma pixels per cycle and 4:2:0 chroma, 230 Mpixel/s at 115 MHz. It is a flat
hard macro on IHP SG13G2: 27,941 cells after synthesis and four
512 x 64 single-port SRAMs holding four raw lines, on a die of
1,823.52 x 1,141.56 um with a 160 x 160 um keep-out at the north-east corner.

![Routed layout of release 1.0 (make picture, run 011)](doc/ossipee_layout.png)

## Status

The block is signed off and released as 1.0. `make signoff` with
`signoff run --release` on a clean checkout of commit 8b58a6c gave
`SIGNOFF PASS ossipee` with every check passed or not applicable, the release
bars included, and every project check passed (run 011, recorded in `runs/`).
The figures below come from that run. Runs 008 to 010 built the same layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock period, `func` | 8.70 ns | setup slack +0.686 ns (slow), hold +0.061 ns (fast) | 011 |
| Clock period, `shift` | 40 ns | setup slack +31.99 ns, hold +0.061 ns | 011 |
| Throughput | 2.0 pixels per cycle | 2.000 | 011 (bench `workload`) |
| Latency beyond the window's lines | at most 14 cycles | 11 | 011 (bench `workload`) |
| Size | about 32,000 cells (ceiling 64,000) | 27,941 (26,963 logic), TAPS 13 | 011 |
| Die area | 2,081,000 to 2,082,300 um2 | 2,081,657 um2 | 011 |
| Static IR drop | at most 3% per rail | 0.10% | 011 |
| Idle power, slow / typical corner | at most 15% of full load | 1.2% / 1.1% | 011 |
| One 1080p30 stream, slow / typical | at most 42% of full load | 28.7% / 28.7% | 011 |
| Flops behind clock gates | at least 90% | 99.7% | 011 |
| Port register skew | within 500 ps of the mean | 142 ps | 011 |
| DRC, LVS | no marker, no waiver | 0 markers, LVS clean | 011 |
| Planted faults | each caught | 10 of 10 | 011 |
| Utilization at placement start | 54% net of the keep-out | 53.88% | 011 |

## Release 1.0

Release 1.0 is commit 8b58a6c. Later commits change only documents and run
records. Closed in the release are timing in both modes at every corner, the
power ratios at the slow and typical corners, the gating share, IR drop,
DRC and LVS, the antenna areas of the abstract, the views held to sign-off's
scaling, the scan chains and the planted faults of the block's hazards.

Open, with the reason for each:

- The kit's density rules were not run and the macro carries no metal fill
  or decoupling cells, so the SoC's fill and dynamic drop analysis must cover
  it (Ossipee-DMS Integration Notes, section 5).
- The slow and fast parasitics rest on one nominal extraction scaled by 1.12
  and 0.88, as sign-off scales them.
- The Liberty views' delay arcs carry no OCV derate, so the SoC applies its
  own to the macro.
- The rtl check rests 782 of 12,876 compare points on random cycles, and
  equivalence and crossings are judged with `scan_en` at 0. The switching of
  `scan_en` is timed in neither sign-off mode.
- The project's power reports come from the layout tool, whose register power
  is lower than OpenSTA's on the same activity (run 010). The ratios hold with
  either tool's figures.
- Two mutants survive for reasons given in Ossipee-DMS Verification, section
  8, and a third, an extra RAM read, survives in sign-off's count because its
  bench must stay at the ports. The project's RAM schedule check catches it.
- The layout stages time vias at a tenth of the kit's resistance, so their
  own slack is optimistic against sign-off's, which passes.

The hand-off set is rebuilt with `make views` from a clean checkout and is
collected in `build/handoff/` with `MANIFEST.txt` and `SHA256SUMS`: GDS, LEF,
a Liberty and SPEF file per corner, an SDC per mode, the scan-inserted
netlist with its chains as text and as a DEF `SCANCHAINS` section, and the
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
and the failing cases of the project's own checks and hand-off scripts, in
about seven minutes on a clean clone.

`make signoff` builds every result from a clean checkout: synthesis, the
layout stages to GDS, the hand-off set of `make views`, then the full sign-off
and the project's own checks, the view comparison and the antenna check of
the abstract. `SIGNOFF_FLAGS=--release` runs the release bars, and
`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`. `THREADS` (default 4)
pins the layout's thread count, and `SIGNOFF_JOBS` the sign-off command's.
`make picture` draws the layout picture. `build/` may be a link to a cache
folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only `SIGNOFF PASS` is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, and
the open tools OpenROAD, Yosys, KLayout, Verilator and Python 3. Synthesis,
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
