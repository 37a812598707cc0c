#!/usr/bin/env python3
# ==============================================================================
# keepout_metal2.py    Adds one Metal2 shape to the keep-out of the GDS
# ==============================================================================

import sys

import klayout.db as db

# The path is relative, so that a copy of the project damages its own GDS
GDS = "build/final/ossipee.gds"
METAL2 = (10, 0)
BOUNDARY = (189, 4)

layout = db.Layout()
layout.read(GDS)
top = layout.top_cell()
boundary = layout.find_layer(*BOUNDARY)
if top is None or boundary is None:
    print(f"FAIL {GDS} has no single top cell with a die boundary")
    sys.exit(1)

# Wire stub 80 um in from the north-east corner, in the middle of the keep-out
die = top.dbbox_per_layer(boundary)
stub = db.DBox(die.right - 80.0, die.top - 80.0, die.right - 79.8, die.top - 60.0)
top.shapes(layout.layer(*METAL2)).insert(stub)
layout.write(GDS)
print(f"Metal2 shape at ({stub.left:.2f}, {stub.bottom:.2f}) to ({stub.right:.2f}, {stub.top:.2f}) um in {top.name}")
