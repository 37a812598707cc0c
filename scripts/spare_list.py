#!/usr/bin/env python3
# ==============================================================================
# spare_list.py    Spare cells of a DEF with cell and place
# ==============================================================================
"""Usage: spare_list.py [--use] DEF OUT

Writes OUT with one line for every component named spare_<island>_<cell>_<n>:
instance, cell, island, lower-left corner in um and orientation. Fails, and
writes nothing, if the DEF holds no spare, or if a spare's name does not
follow the pattern, names another cell than its master, or is unplaced.

With --use, each line also says whether the spare is free or used, from the
NETS section. A spare is used when a pin is on another net than its island's
tie nets (spare_<island>_tielo_<n>_y, spare_<island>_tiehi_<n>_y) or, for a
flop, its own Q net (spare_<island>_sdfrbpq_1_<n>_q). The scan flop's clock,
scan enable and scan data pins are on the clock tree and the chain from the
start, so they are not judged. A tie cell is used when its net reaches any
cell but a spare of its island.
"""

import os
import re
import sys
from collections import Counter

KIT_PREFIX = "sg13g2_"
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
SCAN_FLOP_PINS = {"CLK", "SCD", "SCE"}
TIE_CELLS = {"tielo", "tiehi"}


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
    return int(units.group(1)), components, text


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


# ------------------------------------------------------------------------------
# Use of each spare
# ------------------------------------------------------------------------------
def spare_pins(path, text):
    """Net of every spare pin, and every instance pin of each net that holds one."""
    section = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    pins = {}
    members = {}
    for statement in section.group(1).split(";"):
        if "spare_" not in statement:
            continue
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            fail(f"{path}: cannot read net '{statement.strip()[:80]}'")
        net = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                fail(f"{path}: cannot read the connections of net {net}")
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        members[net] = connections
        for instance, pin in connections:
            if instance.startswith("spare_"):
                pins.setdefault(instance, {})[pin] = net
    return pins, members


def use_of(row, pins, members, islands):
    """None for a free spare, else the first pin and net that show its use."""
    name, master, island = row[:3]
    cell = master[len(KIT_PREFIX):]
    tie_net = re.compile(rf"spare_{re.escape(island)}_tie(lo|hi)_\d+_y")
    connected = sorted(pins.get(name, {}).items())

    if cell in TIE_CELLS:
        for pin, net in connected:
            if net != f"{name}_y":
                return f"{pin} on {net}"
            for instance, other_pin in members[net]:
                if instance != "PIN" and islands.get(instance) == island:
                    continue
                return f"{net} reaches {instance} {other_pin}"
        return None

    scan_flop = master.startswith(KIT_PREFIX + "sdf")
    for pin, net in connected:
        if scan_flop and pin in SCAN_FLOP_PINS:
            continue
        if scan_flop and pin == "Q" and net == f"{name}_q":
            continue
        if not tie_net.fullmatch(net):
            return f"{pin} on {net}"
    return None


def main():
    arguments = sys.argv[1:]
    marking = "--use" in arguments
    if marking:
        arguments.remove("--use")
    if len(arguments) != 2:
        print(__doc__, file=sys.stderr)
        sys.exit(1)
    def_path, out_path = arguments

    per_micron, components, text = read_components(def_path)
    rows = [spare_row(name, master, statement, per_micron)
            for name, master, statement in components if name.startswith("spare_")]
    if not rows:
        fail(f"no spare cell in {def_path}")

    uses = {}
    if marking:
        pins, members = spare_pins(def_path, text)
        islands = {row[0]: row[2] for row in rows}
        uses = {row[0]: use_of(row, pins, members, islands) for row in rows}

    rows.sort(key=lambda row: (row[2], row[1], row[0]))
    width = max(len(row[0]) for row in rows)
    use_heading = "  use" if marking else ""
    lines = [
        f"# Spare cells of {os.path.basename(def_path)}, lower-left corners in um",
        f"# {'instance':<{width - 2}}  {'cell':<17} {'island':<14} {'x_um':>10} {'y_um':>10}  orient{use_heading}",
    ]
    for name, master, island, x, y, orient in rows:
        line = f"{name:<{width}}  {master:<17} {island:<14} {x:>10.2f} {y:>10.2f}  {orient}"
        if marking:
            line += f"{'':<{6 - len(orient)}}  {'used' if uses[name] else 'free'}"
        lines.append(line)

    temporary = out_path + ".part"
    with open(temporary, "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(temporary, out_path)

    islands = Counter(row[2] for row in rows)
    for island, count in sorted(islands.items()):
        print(f"{island:<14} {count:4d} cells")
    print(f"FIGURE spare_islands {len(islands)}")
    print(f"FIGURE spare_cells {len(rows)}")
    if not marking:
        return

    # Used spares, and what is left free per island and cell
    for row in rows:
        if uses[row[0]]:
            print(f"used  {row[0]:<{width}}  {uses[row[0]]}")
    totals = Counter((row[2], row[1][len(KIT_PREFIX):]) for row in rows)
    free = Counter((row[2], row[1][len(KIT_PREFIX):]) for row in rows if not uses[row[0]])
    for island, cell in sorted(totals):
        print(f"free  {island:<14} {cell:<12} {free[(island, cell)]:3d} of {totals[(island, cell)]:3d}")
    used_count = sum(1 for use in uses.values() if use)
    print(f"FIGURE spare_cells_used {used_count}")
    print(f"FIGURE spare_cells_free {len(rows) - used_count}")


if __name__ == "__main__":
    main()
