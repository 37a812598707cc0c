#!/usr/bin/env python3
# ==============================================================================
# topmetal2_spacing.py    TopMetal2 shapes and wide-line spacing in a GDS
# ==============================================================================

import sys

import klayout.db as kdb

TOPMETAL2 = 134
METAL_DATATYPES = (0, 2, 22)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
if len(sys.argv) != 2:
    sys.exit("usage: topmetal2_spacing.py LAYOUT.gds")
layout = kdb.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
if len(tops) != 1:
    print(f"FAIL  {sys.argv[1]} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]


def micron(value):
    return int(round(value / layout.dbu))


# ------------------------------------------------------------------------------
# Shapes on every datatype, text included
# ------------------------------------------------------------------------------
shape_count = 0
metal = kdb.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOPMETAL2:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        shape_count += 1
        shapes.next()
    if info.datatype in METAL_DATATYPES:
        metal.insert(top.begin_shapes_rec(index))
metal.merge()

# ------------------------------------------------------------------------------
# Wide-line spacing (the kit's TM2.bR)
# ------------------------------------------------------------------------------
# Shrinking by half the width and growing back leaves only the polygons that
# are wider than 5 um. Every gap under 5 um with a run longer than 50 um is
# found first, and those that border a wide polygon are violations.
half = micron(WIDE_UM / 2)
wide = metal.sized(-half).sized(half) & metal
gaps = metal.space_check(micron(SPACE_UM), min_projection=micron(RUN_UM) + 1)
places = gaps.polygons(1).merged().interacting(wide)
violations = places.count()

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
print(f"top cell                    {top.name}")
print(f"TopMetal2 shapes            {shape_count}")
print(f"wide TopMetal2 polygons     {wide.count()}")
print(f"TM2.bR violations           {violations}")
for place in list(places.each())[:10]:
    box = place.bbox()
    print(f"  ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) to "
          f"({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f}) um")
print(f"FIGURE topmetal2_shapes {shape_count}")
print(f"FIGURE topmetal2_spacing_violations {violations}")

failed = False
if violations > 0:
    print(f"FAIL  TM2.bR broken at {violations} places: a line wider than {WIDE_UM:g} um "
          f"within {SPACE_UM:g} um of another over more than {RUN_UM:g} um")
    failed = True
if shape_count > 0:
    print(f"FAIL  {shape_count} shapes on TopMetal2, which the block leaves to the SoC")
    failed = True
if not failed:
    print("PASS  nothing on TopMetal2")
sys.exit(1 if failed else 0)
