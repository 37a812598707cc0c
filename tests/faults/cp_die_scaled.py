"""Deliberate test bug: scale the die of a DEF in place by X and Y factors.

Used by the compact release's planted outline faults."""

import re
import sys

path, scale_x, scale_y = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
text = open(path).read()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not die:
    sys.exit(f"no DIEAREA line in {path}")
x1, y1, x2, y2 = (int(value) for value in die.groups())
line = f"DIEAREA ( {x1} {y1} ) ( {x1 + round((x2 - x1) * scale_x)} {y1 + round((y2 - y1) * scale_y)} ) ;"
open(path, "w").write(text[:die.start()] + line + text[die.end():])
