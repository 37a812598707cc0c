#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py    File list with SHA-256 of the hand-off set
# ==============================================================================
"""Usage: handoff_manifest.py FOLDER COMMIT [--eco | --grade | --wide | --low-power | --compact]

Writes FOLDER/MANIFEST.txt (file, size, SHA-256, what generated it) and
FOLDER/SHA256SUMS for every expected file of the hand-off set, and fails if
one is missing or empty.
"""

import hashlib
import os
import sys

LAYOUT = "final layout stage (flow/final.tcl)"
VIEWS = "final layout stage, one session per corner (flow/final_view.tcl)"
POWER = "power check (scripts/power_ratios.tcl, make power-ratios)"

EXPECTED = [
    ("ossipee.gds", LAYOUT + ", merged by flow/final_gds.py"),
    ("ossipee.lef", LAYOUT + ", abstract with antenna figures"),
    ("ossipee.v", LAYOUT + ", scan-inserted netlist without fill"),
    ("ossipee_chains.txt", "scan stage (flow/scan_stitch.tcl), chain text"),
    ("ossipee_scan.def", "scripts/scan_def.py, DEF SCANCHAINS section"),
    ("ossipee_spares.txt", "scripts/spare_list.py on the final DEF (make spare-list)"),
    ("ossipee_func.sdc", "flow/handoff_sdc.tcl from constraints/ossipee_func.sdc"),
    ("ossipee_shift.sdc", "flow/handoff_sdc.tcl from constraints/ossipee_shift.sdc"),
]
for corner in ("slow", "typ", "fast"):
    EXPECTED.append((f"ossipee_{corner}.lib", VIEWS))
    EXPECTED.append((f"ossipee_{corner}.spef", VIEWS))
for run in ("idle", "one_stream", "workload"):
    for corner in ("typ", "slow"):
        EXPECTED.append((f"power/{run}_{corner}.rpt", POWER))


# Release 1.2 is drawn by the ECO stage and adds the record of its change
ECO = [
    ("ossipee_masks.txt", "scripts/gds_masks.py, masks changed against release 1.1 (make gds-masks)"),
    ("ossipee_eco_changes.txt", "scripts/eco_change_list.py, pins moved against release 1.1 (make eco-change-list)"),
]
ECO_TEXTS = [
    (LAYOUT, "ECO stage (eco/eco1/layout.tcl) on release 1.1's final database"),
    (VIEWS, "ECO stage, one session per corner (flow/final_view.tcl)"),
    ("on the final DEF (make spare-list)", "--use on the ECO's DEF, each spare marked used or free (make spare-list)"),
]


# The 148.5 MHz grade has a final stage and functional constraints of its own
GRADE_TEXTS = [
    ("final layout stage (flow/final.tcl)", "final stage of the 148.5 MHz grade (grade148/final.tcl)"),
    ("constraints/ossipee_func.sdc", "constraints/ossipee_148_func.sdc"),
    ("chain text", "chain text of the grade"),
]


# The wide-line derivative runs the released stages on its own outline and RAM
WIDE_TEXTS = [
    ("final layout stage (flow/final.tcl)", "final layout stage (flow/final.tcl) of the wide-line derivative"),
    ("chain text", "chain text of the derivative"),
]


# Release 1.5 runs the released stages, but for its own tree stage, on release
# 1.2's outline
LOW_POWER_TEXTS = [
    ("final layout stage (flow/final.tcl)", "final layout stage (flow/final.tcl) of the low-power release"),
    ("chain text", "chain text of the low-power release"),
]


# Release 1.6 runs the released stages, but for its own floorplan, placement
# and tree stages, on its own outline
COMPACT_TEXTS = [
    ("final layout stage (flow/final.tcl)", "final layout stage (flow/final.tcl) of the compact release"),
    ("chain text", "chain text of the compact release"),
]


def eco_text(generator, texts=ECO_TEXTS):
    for old, new in texts:
        generator = generator.replace(old, new)
    return generator


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    arguments = sys.argv[1:]
    expected = list(EXPECTED)
    if arguments[2:] == ["--eco"]:
        expected = [(name, eco_text(generator)) for name, generator in expected] + ECO
        arguments = arguments[:2]
    elif arguments[2:] == ["--grade"]:
        expected = [(name, eco_text(generator, GRADE_TEXTS)) for name, generator in expected]
        arguments = arguments[:2]
    elif arguments[2:] == ["--wide"]:
        expected = [(name, eco_text(generator, WIDE_TEXTS)) for name, generator in expected]
        arguments = arguments[:2]
    elif arguments[2:] == ["--low-power"]:
        expected = [(name, eco_text(generator, LOW_POWER_TEXTS)) for name, generator in expected]
        arguments = arguments[:2]
    elif arguments[2:] == ["--compact"]:
        expected = [(name, eco_text(generator, COMPACT_TEXTS)) for name, generator in expected]
        arguments = arguments[:2]
    if len(arguments) != 2:
        print("usage: handoff_manifest.py FOLDER COMMIT [--eco | --grade | --wide | --low-power | --compact]",
              file=sys.stderr)
        sys.exit(1)
    folder, commit = arguments

    rows = []
    missing = []
    for name, generator in expected:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
            continue
        rows.append((name, os.path.getsize(path), sha256(path), generator))
    if missing:
        for name in missing:
            print(f"hand-off: {name} is missing or empty", file=sys.stderr)
        sys.exit(1)

    with open(os.path.join(folder, "SHA256SUMS"), "w") as sums:
        for name, _, digest, _ in rows:
            sums.write(f"{digest}  {name}\n")

    width = max(len(name) for name, *_ in rows)
    with open(os.path.join(folder, "MANIFEST.txt"), "w") as manifest:
        manifest.write("# Generated by scripts/handoff_manifest.py (make views)\n")
        manifest.write(f"# Ossipee-DMS hand-off set, sources of commit {commit}\n")
        for name, size, digest, generator in rows:
            manifest.write(f"{name:<{width}}  {size:>10}  {digest}  {generator}\n")
    print(f"FIGURE handoff_files {len(rows)}")


if __name__ == "__main__":
    main()
