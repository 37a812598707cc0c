#!/usr/bin/env python3
# ==============================================================================
# topmetal2_close_lines.py    GDS with wide TopMetal2 lines too close
# ==============================================================================

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("ossipee")
topmetal2 = layout.layer(134, 0)

# Lines as (x1, y1, x2, y2) in um: 4 um apart over 80 um, which breaks the
# rule once; 4 um apart over 30 um, and 6 um apart over 80 um, which do not
lines = [
    (0, 0, 80, 6), (0, 10, 80, 16),
    (0, 40, 30, 46), (0, 50, 30, 56),
    (0, 80, 80, 86), (0, 92, 80, 98),
]
for x1, y1, x2, y2 in lines:
    top.shapes(topmetal2).insert(kdb.DBox(x1, y1, x2, y2))
layout.write(sys.argv[1])
