#!/usr/bin/env python3
# ==============================================================================
# check_keepout_gds.py    Keep-out of the final GDS holds no lower layer
# ==============================================================================

import argparse
import sys

import klayout.db as db

# SG13G2 layers that may cross the keep-out: TopMetal1, TopVia2, TopMetal2
# and the cell boundary
ALLOWED_LAYERS = {126, 133, 134, 189}
BOUNDARY = (189, 4)

parser = argparse.ArgumentParser(description="Fail on any shape below TopMetal1 in the keep-out.")
parser.add_argument("gds", help="GDS file of the macro")
parser.add_argument("--size", type=float, default=160.0, help="keep-out edge in um")
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print(f"FAIL cannot read {args.gds}: {error}")
    sys.exit(1)
top = layout.top_cell()
if top is None:
    print(f"FAIL {args.gds} has no single top cell")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Keep-out at the die's north-east corner
# ------------------------------------------------------------------------------
boundary_index = layout.find_layer(*BOUNDARY)
if boundary_index is None or top.bbox_per_layer(boundary_index).empty():
    print(f"FAIL no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    sys.exit(1)
die = top.bbox_per_layer(boundary_index)
edge = int(round(args.size / layout.dbu))
keepout = db.Box(die.right - edge, die.top - edge, die.right, die.top)
keepout_region = db.Region(keepout)

# ------------------------------------------------------------------------------
# Shapes inside it
# ------------------------------------------------------------------------------
faults = []
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer in ALLOWED_LAYERS:
        continue
    shapes = db.Region(top.begin_shapes_rec_touching(layer_index, keepout))
    inside = shapes & keepout_region
    if not inside.is_empty():
        box = inside.bbox()
        faults.append(f"{info.layer}/{info.datatype}: {inside.count()} shapes, "
                      f"first within ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) "
                      f"to ({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f}) um")

x1, y1 = keepout.left * layout.dbu, keepout.bottom * layout.dbu
x2, y2 = keepout.right * layout.dbu, keepout.top * layout.dbu
print(f"keep-out ({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f}) um in {top.name}")
if faults:
    for fault in faults:
        print(f"FAIL layer {fault}")
    sys.exit(1)
print("PASS no shape below TopMetal1 in the keep-out")
