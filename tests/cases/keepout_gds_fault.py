#!/usr/bin/env python3
# ==============================================================================
# keepout_gds_fault.py    Keep-out check against one Metal2 shape
# ==============================================================================

import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..",
                     "scripts", "check_keepout_gds.py")

parser = argparse.ArgumentParser(description="The keep-out check passes a clean GDS "
                                 "and fails the same GDS with one Metal2 shape in the keep-out.")
parser.add_argument("gds", nargs="?", help="clean GDS to start from; a small one is drawn if left out")
args = parser.parse_args()


def run_check(path):
    result = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
    print(result.stdout.rstrip())
    return result.returncode


with tempfile.TemporaryDirectory() as folder:
    # Clean layout: die boundary, a Metal2 wire outside the keep-out and a
    # TopMetal1 strap across it
    layout = db.Layout()
    if args.gds:
        layout.read(args.gds)
        top = layout.top_cell()
    else:
        layout.dbu = 0.001
        top = layout.create_cell("keepout_case")
        top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 1000, 700))
        top.shapes(layout.layer(10, 0)).insert(db.DBox(100, 100, 800, 100.2))
        top.shapes(layout.layer(126, 0)).insert(db.DBox(900, 0, 902.2, 700))
    clean = os.path.join(folder, "clean.gds")
    layout.write(clean)

    # Same layout with one Metal2 shape well inside the keep-out
    die = top.dbbox_per_layer(layout.layer(189, 4))
    top.shapes(layout.layer(10, 0)).insert(
        db.DBox(die.right - 80, die.top - 80, die.right - 79.8, die.top - 60))
    faulty = os.path.join(folder, "faulty.gds")
    layout.write(faulty)

    clean_code = run_check(clean)
    faulty_code = run_check(faulty)

failures = 0
if clean_code != 0:
    print("FAIL the check rejects the clean GDS")
    failures += 1
if faulty_code == 0:
    print("FAIL the check passes a Metal2 shape in the keep-out")
    failures += 1
print(f"{2 - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
