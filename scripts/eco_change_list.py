#!/usr/bin/env python3
# ==============================================================================
# eco_change_list.py    Pin connections changed between two DEF files
# ==============================================================================
"""Usage: eco_change_list.py BASE.def ECO.def OUT.txt

Writes OUT.txt with one line for every instance pin whose net differs
between the two layouts: instance, master, island, pin, the net it left and
the net it joined. A metal-only change keeps every component, its master and
its placement, the die area and the ports, so any difference there fails.
"""

import os
import re
import sys

KIT_PREFIX = "sg13g2_"
NO_NET = "-"
LISTED = 20


def fail(message):
    print(f"eco change list: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------
class Layout:
    def __init__(self):
        self.die = None
        self.components = {}
        self.ports = {}
        self.pins = {}
        self.connections = {}
        self.nets = set()


def statements(path):
    """Yields (section, tokens, line number) for every statement, reading line by line."""
    section = None
    tokens = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "DIEAREA":
                    yield None, [word for word in words if word != ";"], number
                continue
            if words[:2] == ["END", section]:
                if tokens:
                    fail(f"{path}:{number}: statement without ';' before END {section}")
                section = None
                continue
            tokens.extend(words)
            if tokens[-1].endswith(";"):
                tokens[-1] = tokens[-1][:-1]
                if not tokens[-1]:
                    tokens.pop()
                yield section, tokens, number
                tokens = []
    if section is not None:
        fail(f"{path}: section {section} has no END")


def read_def(path):
    layout = Layout()
    try:
        for section, tokens, number in statements(path):
            if section is None:
                if tokens[0] == "DIEAREA":
                    layout.die = " ".join(tokens[1:])
            elif section == "COMPONENTS":
                read_component(layout, tokens, path, number)
            elif section == "PINS":
                if tokens[0] != "-" or len(tokens) < 2:
                    fail(f"{path}:{number}: cannot read pin '{' '.join(tokens[:6])}'")
                layout.pins[tokens[1]] = " ".join(tokens[2:])
            elif section == "NETS":
                read_net(layout, tokens, path, number)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if layout.die is None or not layout.components:
        fail(f"{path} has no DIEAREA or no COMPONENTS")
    if not layout.nets:
        fail(f"{path} has no NETS section")
    return layout


def read_component(layout, tokens, path, number):
    if tokens[0] != "-" or len(tokens) < 3:
        fail(f"{path}:{number}: cannot read component '{' '.join(tokens[:6])}'")
    name, master = tokens[1], tokens[2]
    place = "UNPLACED"
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            if len(tokens) < index + 6 or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                fail(f"{path}:{number}: cannot read the place of {name}")
            place = f"{word} {tokens[index + 2]} {tokens[index + 3]} {tokens[index + 5]}"
    if name in layout.components:
        fail(f"{path}:{number}: component {name} appears twice")
    layout.components[name] = (master, place)


def read_net(layout, tokens, path, number):
    if tokens[0] != "-" or len(tokens) < 2:
        fail(f"{path}:{number}: cannot read net '{' '.join(tokens[:6])}'")
    net = tokens[1]
    layout.nets.add(net)
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            fail(f"{path}:{number}: cannot read the connections of net {net}")
        instance, pin = tokens[index + 1], tokens[index + 2]
        if instance == "PIN":
            layout.ports[pin] = net
        else:
            layout.connections[(instance, pin)] = net
        index += 4


def island_of(name, master):
    if not name.startswith("spare_"):
        return "logic"
    cell = master[len(KIT_PREFIX):] if master.startswith(KIT_PREFIX) else master
    match = re.fullmatch(rf"spare_([a-z][a-z0-9_]*?)_{re.escape(cell)}_(\d+)", name)
    if not match:
        fail(f"{name} ({master}) is not spare_<island>_{cell}_<n>")
    return match.group(1)


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        sys.exit(1)
    base_path, eco_path, out_path = sys.argv[1:]

    base, eco = read_def(base_path), read_def(eco_path)

    # Cells, places, die and ports
    faults = []
    if base.die != eco.die:
        faults.append(f"die area changed from {base.die} to {eco.die}")
    for name in sorted(base.components.keys() - eco.components.keys()):
        faults.append(f"component {name} ({base.components[name][0]}) was removed")
    for name in sorted(eco.components.keys() - base.components.keys()):
        faults.append(f"component {name} ({eco.components[name][0]}) was added")
    for name in sorted(base.components.keys() & eco.components.keys()):
        (base_master, base_place), (eco_master, eco_place) = base.components[name], eco.components[name]
        if base_master != eco_master:
            faults.append(f"component {name} changed master from {base_master} to {eco_master}")
        if base_place != eco_place:
            faults.append(f"component {name} moved from {base_place} to {eco_place}")
    for port in sorted(base.pins.keys() | eco.pins.keys()):
        if base.pins.get(port) != eco.pins.get(port):
            faults.append(f"port {port} differs in the PINS section")
        if base.ports.get(port) != eco.ports.get(port):
            faults.append(f"port {port} left net {base.ports.get(port, NO_NET)} "
                          f"and joined {eco.ports.get(port, NO_NET)}")

    # Moved pins
    moves = []
    for key in sorted(base.connections.keys() | eco.connections.keys()):
        left, joined = base.connections.get(key, NO_NET), eco.connections.get(key, NO_NET)
        if left == joined:
            continue
        instance, pin = key
        if instance not in eco.components and instance not in base.components:
            faults.append(f"net {joined if joined != NO_NET else left} names {instance}, which is no component")
            continue
        if instance not in eco.components or instance not in base.components:
            continue
        master = eco.components[instance][0]
        moves.append((instance, master, island_of(instance, master), pin, left, joined))
    created = sorted(eco.nets - base.nets)
    removed = sorted(base.nets - eco.nets)

    # List
    headings = ("instance", "master", "island", "pin", "left")
    widths = [max([len(heading) + (2 if column == 0 else 0)] + [len(move[column]) for move in moves])
              for column, heading in enumerate(headings)]
    heading_line = "  ".join(f"{heading:<{width}}" for heading, width in zip(("# instance",) + headings[1:], widths))
    lines = [f"# Pin connections changed from {base_path} to {eco_path}", f"{heading_line}  joined"]
    for move in moves:
        lines.append("  ".join(f"{value:<{width}}" for value, width in zip(move, widths)) + f"  {move[5]}")
    for net in created:
        lines.append(f"# net created {net}")
    for net in removed:
        lines.append(f"# net removed {net}")
    for fault in faults:
        lines.append(f"# FAIL {fault}")
    temporary = out_path + ".part"
    with open(temporary, "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(temporary, out_path)

    # Summary
    cells = sorted({move[0] for move in moves})
    for move in moves[:LISTED]:
        print(f"{move[0]} ({move[1]}, {move[2]}) {move[3]}: {move[4]} -> {move[5]}")
    if len(moves) > LISTED:
        print(f"... {len(moves) - LISTED} more in {out_path}")
    for fault in faults[:LISTED]:
        print(f"FAIL  {fault}")
    if len(faults) > LISTED:
        print(f"FAIL  {len(faults) - LISTED} more in {out_path}")
    print(f"FIGURE cells_changed {len(cells)}")
    print(f"FIGURE pins_moved {len(moves)}")
    print(f"FIGURE nets_created {len(created)}")
    print(f"FIGURE nets_removed {len(removed)}")
    if faults:
        print(f"eco change list: FAIL, {len(faults)} changes beyond the metal layers")
        sys.exit(1)
    print(f"eco change list: PASS, {len(moves)} pins moved on {len(cells)} cells, no cell added, removed or moved")


if __name__ == "__main__":
    main()
