#!/usr/bin/env python3
# ==============================================================================
# spare_list.py    Spare cells of a DEF with cell and place
# ==============================================================================
"""Usage: spare_list.py DEF OUT

Writes OUT with one line for every component named spare_<island>_<cell>_<n>:
instance, cell, island, lower-left corner in um and orientation. Fails, and
writes nothing, if the DEF holds no spare, or if a spare's name does not
follow the pattern, names another cell than its master, or is unplaced.
"""

import os
import re
import sys
from collections import Counter

KIT_PREFIX = "sg13g2_"
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def fail(message):
    print(f"spare list: {message}", file=sys.stderr)
    sys.exit(1)


def read_components(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path} has no UNITS or COMPONENTS section")

    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: cannot read component '{statement.strip()}'")
        components.append((words[1], words[2], statement))
    return int(units.group(1)), components


def spare_row(name, master, statement, per_micron):
    if not master.startswith(KIT_PREFIX):
        fail(f"{name} is a {master}, not a cell of the kit")
    cell = master[len(KIT_PREFIX):]
    match = re.fullmatch(rf"spare_([a-z][a-z0-9_]*?)_{re.escape(cell)}_(\d+)", name)
    if not match:
        fail(f"{name} ({master}) is not spare_<island>_{cell}_<n>")
    placement = PLACEMENT.search(statement)
    if not placement:
        fail(f"{name} is not placed")
    _, x, y, orient = placement.groups()
    return (name, master, match.group(1), int(x) / per_micron, int(y) / per_micron, orient)


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        sys.exit(1)
    def_path, out_path = sys.argv[1:]

    per_micron, components = read_components(def_path)
    rows = [spare_row(name, master, statement, per_micron)
            for name, master, statement in components if name.startswith("spare_")]
    if not rows:
        fail(f"no spare cell in {def_path}")

    rows.sort(key=lambda row: (row[2], row[1], row[0]))
    width = max(len(row[0]) for row in rows)
    lines = [
        f"# Spare cells of {os.path.basename(def_path)}, lower-left corners in um",
        f"# {'instance':<{width - 2}}  {'cell':<17} {'island':<14} {'x_um':>10} {'y_um':>10}  orient",
    ]
    for name, master, island, x, y, orient in rows:
        lines.append(f"{name:<{width}}  {master:<17} {island:<14} {x:>10.2f} {y:>10.2f}  {orient}")

    temporary = out_path + ".part"
    with open(temporary, "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(temporary, out_path)

    islands = Counter(row[2] for row in rows)
    for island, count in sorted(islands.items()):
        print(f"{island:<14} {count:4d} cells")
    print(f"FIGURE spare_islands {len(islands)}")
    print(f"FIGURE spare_cells {len(rows)}")


if __name__ == "__main__":
    main()
