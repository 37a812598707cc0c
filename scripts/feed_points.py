#!/usr/bin/env python3
# ==============================================================================
# feed_points.py    IR-drop feed points where SoC straps cross
# ==============================================================================
"""Print the [power] sources of the sign-off configuration from a final DEF.

The SoC's TopMetal2 straps run east to west, one VDD and VSS pair every
150 um, and each crossing with a TopMetal1 strap of the same net is a feed
point."""

import re
import sys

PAIR_PITCH = 150.0
PAIR_OFFSET = {"VDD": 37.5, "VSS": 112.5}
LAYER = "TopMetal1"

if len(sys.argv) != 2:
    sys.exit("usage: feed_points.py FINAL.def")

text = open(sys.argv[1]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]

straps = {}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    if net not in PAIR_OFFSET:
        continue
    for match in re.finditer(LAYER + r" \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block):
        x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if x1 != x2:
            continue
        straps.setdefault(net, []).append(
            (int(x1) / units, min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units))

if set(straps) != set(PAIR_OFFSET):
    sys.exit("no %s straps found for %s" % (LAYER, " and ".join(sorted(set(PAIR_OFFSET) - set(straps)))))

print("# Feed points: scripts/feed_points.py on the final DEF writes this table")
for net in sorted(straps):
    points = []
    for x, bottom, top in sorted(straps[net]):
        y = PAIR_OFFSET[net]
        while y <= top:
            if y >= bottom:
                points.append('["%s", %.2f, %.2f]' % (LAYER, x, y))
            y += PAIR_PITCH
    print("sources.%s = [" % net)
    for index in range(0, len(points), 4):
        print("  " + ", ".join(points[index:index + 4]) + ",")
    print("]")
