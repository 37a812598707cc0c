#!/usr/bin/env python3
# ==============================================================================
# gds_masks_pairs.py    Mask comparison on small drawn GDS pairs
# ==============================================================================
"""Usage: gds_masks_pairs.py FOLDER

Draws a small base layout and changed copies of it in FOLDER, runs
scripts/gds_masks.py on each pair and checks its verdict and the layers it
names.
"""

import os
import re
import subprocess
import sys

import klayout.db as db

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "gds_masks.py")

ACTIV, GATPOLY, CONT, METAL1, NWELL = (1, 0), (5, 0), (6, 0), (8, 0), (31, 0)
METAL2, VIA2, METAL3, METAL3_TEXT = (10, 0), (29, 0), (30, 0), (30, 25)
TOPMETAL1, BOUNDARY = (126, 0), (189, 4)


def draw_base():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ossipee_case")

    inverter = layout.create_cell("sg13g2_inv_1")
    for layer, box in ((ACTIV, (0.3, 0.3, 1.2, 3.4)), (GATPOLY, (0.6, 0.1, 0.8, 3.6)),
                       (CONT, (0.35, 1.0, 0.51, 1.16)), (METAL1, (0.3, 0.9, 0.56, 2.8)),
                       (NWELL, (-0.2, 2.0, 1.7, 4.2))):
        inverter.shapes(layout.layer(*layer)).insert(db.DBox(*box))

    via = layout.create_cell("VIA_Via2_YX")
    for layer, box in ((METAL2, (-0.15, -0.1, 0.15, 0.1)), (VIA2, (-0.1, -0.1, 0.1, 0.1)),
                       (METAL3, (-0.1, -0.15, 0.1, 0.15))):
        via.shapes(layout.layer(*layer)).insert(db.DBox(*box))

    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(10.0, 3.78)))
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DTrans.M0, 20.0, 11.34)))
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(30.0, 20.0)))
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(10.0, 19.9, 30.15, 20.1))
    top.shapes(layout.layer(*METAL3)).insert(db.DBox(29.9, 20.0, 30.1, 60.0))
    top.shapes(layout.layer(*METAL3_TEXT)).insert(db.DText("pixel_in[0]", db.DTrans(30.0, 59.9)))
    top.shapes(layout.layer(*TOPMETAL1)).insert(db.DBox(50.0, 0.0, 52.2, 80.0))
    top.shapes(layout.layer(*BOUNDARY)).insert(db.DBox(0.0, 0.0, 100.0, 80.0))
    return layout, top


def move_metal3(layout, top):
    shapes = top.shapes(layout.layer(*METAL3))
    shapes.clear()
    shapes.insert(db.DBox(29.9, 20.0, 30.1, 45.0))
    shapes.insert(db.DBox(29.9, 44.8, 70.0, 45.0))


def add_via_and_label(layout, top):
    via = layout.create_cell("VIA_Via2_XY")
    for layer, box in ((METAL2, (-0.1, -0.15, 0.1, 0.15)), (VIA2, (-0.1, -0.1, 0.1, 0.1)),
                       (METAL3, (-0.15, -0.1, 0.15, 0.1))):
        via.shapes(layout.layer(*layer)).insert(db.DBox(*box))
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(15.0, 20.0)))
    top.shapes(layout.layer(*METAL3)).insert(db.DBox(14.9, 20.0, 15.1, 30.0))
    labels = top.shapes(layout.layer(*METAL3_TEXT))
    labels.clear()
    labels.insert(db.DText("pixel_in[0]", db.DTrans(30.0, 50.0)))


def add_topmetal1(layout, top):
    top.shapes(layout.layer(*TOPMETAL1)).insert(db.DBox(60.0, 0.0, 62.2, 80.0))


def add_activ(layout, top):
    top.shapes(layout.layer(*ACTIV)).insert(db.DBox(70.0, 10.0, 71.0, 11.0))


def widen_gatpoly(layout, top):
    inverter = layout.cell("sg13g2_inv_1")
    shapes = inverter.shapes(layout.layer(*GATPOLY))
    shapes.clear()
    shapes.insert(db.DBox(0.6, 0.1, 0.9, 3.6))


def move_inverter(layout, top):
    inverter = layout.cell("sg13g2_inv_1")
    for instance in top.each_inst():
        if instance.cell_index == inverter.cell_index() and instance.dcplx_trans.disp.x == 10.0:
            instance.transform(db.DTrans(0.48, 0.0))
            break


# Name, change, exit status wanted, lines the output must hold
CASES = [
    ("metal3", move_metal3, 0, [r"CHANGED  Metal3\.drawing +30/0 ", r"FIGURE masks_changed 1$"]),
    ("via-label", add_via_and_label, 0, [r"CHANGED  Metal3\.text +30/25 .* 2 labels", r"CHANGED  Via2\.drawing",
                                         r"note  1 via cells new in the ECO: VIA_Via2_XY"]),
    ("topmetal1", add_topmetal1, 1, [r"FAIL +TopMetal1\.drawing +126/0 ", r"FIGURE base_layers_changed 1$"]),
    ("activ", add_activ, 1, [r"FAIL +Activ\.drawing +1/0 "]),
    ("gatpoly", widen_gatpoly, 1, [r"FAIL +GatPoly\.drawing +5/0 "]),
    ("moved-cell", move_inverter, 1, [r"FAIL  instance sg13g2_inv_1 at r0 \*1 10,3\.78 in ossipee_case is missing",
                                      r"FIGURE instances_differing 2$"]),
]


def main():
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        sys.exit(1)
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    layout, _ = draw_base()
    base_path = os.path.join(folder, "base.gds")
    layout.write(base_path)

    failures = 0
    for name, change, wanted, patterns in CASES:
        layout, top = draw_base()
        change(layout, top)
        eco_path = os.path.join(folder, f"{name}.gds")
        layout.write(eco_path)
        result = subprocess.run([sys.executable, CHECK, "--jobs", "2", base_path, eco_path,
                                 os.path.join(folder, f"{name}.txt")],
                                capture_output=True, text=True)
        output = result.stdout.splitlines()
        missing = [pattern for pattern in patterns
                   if not any(re.search(pattern, line) for line in output)]
        verdict = output[-1] if output else result.stderr.strip()
        if result.returncode != wanted or missing or not verdict.startswith("gds masks: "):
            failures += 1
            print(f"FAIL  {name}: exit {result.returncode}, wanted {wanted}; missing {missing}; {verdict}")
            print(result.stdout + result.stderr)
        else:
            print(f"PASS  {name}: {verdict}")

    print(f"{len(CASES) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
