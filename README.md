# Ossipee-DMS

Ossipee-DMS is a demosaic-to-YUV engine for a dashcam and IoT camera SoC. It
takes a raw Bayer stream of two 12-bit pixels per beat and returns two 10-bit
luma pixels per cycle and 4:2:0 chroma, 230 Mpixel/s at 115 MHz. It is a flat
hard macro on IHP SG13G2: 27,941 cells after synthesis and four
512 x 64 single-port SRAMs holding four raw lines, on a die of
1,823.52 x 1,141.56 um with a 160 x 160 um keep-out at the north-east corner.

![Routed layout](doc/ossipee_layout.png)

## Status

The block is signed off. `make signoff` on the RTL freeze (commit a6595df)
gave `SIGNOFF PASS ossipee` with every check passed or not applicable, and
every project check passed (run 008, recorded in `runs/`). The
figures below come from that run. A second `make signoff` at commit d4c0623
(run 009) gave the same layout and `SIGNOFF PASS` again, with the record
check holding every main figure to `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock period, `func` | 8.70 ns | setup slack +0.686 ns (slow), hold +0.061 ns (fast) | 008 |
| Clock period, `shift` | 40 ns | setup slack +31.99 ns, hold +0.061 ns | 008 |
| Throughput | 2.0 pixels per cycle | 2.000 | 008 (bench `workload`) |
| Latency beyond the window's lines | at most 14 cycles | 11 | 008 (bench `workload`) |
| Size | about 32,000 cells (ceiling 64,000) | 27,941 (26,963 logic), TAPS 13 | 001, 008 |
| Static IR drop | at most 3% per rail | 0.10% | 008 |
| Idle power | at most 15% of full load | 1.1% | 008 |
| One 1080p30 stream | at most 42% of full load | 28.7% | 008 |
| Flops behind clock gates | at least 90% | 99.7% | 008 |
| Port register skew | within 500 ps of the mean | 142 ps | 008 |
| DRC, LVS | no marker, no waiver | 0 markers, LVS clean | 008 |
| Utilization at placement start | 54% net of the keep-out | 53.88% | 008 |

Open points: the kit's density rules were not run and the macro carries no
metal fill, the slow and fast SPEF files share one nominal extraction, and
three mutants survive for reasons given in Ossipee-DMS Verification,
section 8.

## RTL freeze

The RTL is frozen at commit a6595df: TAPS = 13 (every value from 7 to 13
stays below the 32,000-cell estimate, and 13 is nearest), 27,941 cells, die
1,823.52 x 1,141.56 um, core 1,803.36 x 1,118.88 um at 53.88% utilization net
of the keep-out. The derivation is in Ossipee-DMS Specification, section 15.
Later RTL changes need a reason from a report, a review or a failing test.

## Building

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
synthesis and the layout through scan stitching, the equivalence proof of the
stitched netlist against the RTL, the early sign-off run in both modes, the
floorplan and scan rule check with its planted faults, and the failing cases of
the project's own checks.

`make signoff` builds every result from a clean checkout: synthesis, the
layout stages to GDS with the hand-off views (`build/final/ossipee.gds`,
`.lef`, `.v`, `.def`, a Liberty file and a SPEF file per corner, and an SDC
per mode in `build/handoff/`, which `make views` alone also builds), the scan
chain definition (`build/scan/chains.txt`),
then the full sign-off and the project's own checks. `THREADS` (default 4)
pins the layout's thread count, and `SIGNOFF_JOBS` the sign-off command's.
`build/` may be a link to a cache folder.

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
| `tb/` | reference model and self-checking testbench |
| `tests/` | project check benches, `cases/` with planted bad inputs |
| `constraints/` | SDC per mode (`func`, `shift`) and the layout flow's SDC |
| `flow/` | layout stages from floorplan to final, with their settings |
| `scripts/` | project checks, feed points and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | run table and a record of each run that decided something |
| `tools/` | tool commands and notes |
