#!/usr/bin/env python3
# ==============================================================================
# compare_lef_pins.py    Pins of two abstracts of one macro
# ==============================================================================

import argparse
import sys

# No byte code beside the sources
sys.dont_write_bytecode = True

from compare_lef import LefError, number_text, read_lef  # noqa: E402

EDGES = ("west", "east", "south", "north")
DIRECTIONS = ("INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU")
USES = ("SIGNAL", "ANALOG", "CLOCK", "POWER", "GROUND")
SUPPLIES = ("POWER", "GROUND")
# Statements of a port that hold no shape
PORT_SETTINGS = ("CLASS", "WIDTH")
SHOWN_DIFFERENCES = 60
SHOWN_PLACES = 8


# ==============================================================================
# Pins of one abstract
# ==============================================================================
def size_of(macro, path):
    texts = macro["statements"].get("SIZE", [])
    if len(texts) != 1:
        raise LefError(f"{path}: macro {macro['name']} has {len(texts) or 'no'} SIZE statements, one is needed")
    words = texts[0].split()
    try:
        if len(words) != 3 or words[1] != "BY":
            raise ValueError
        width, height = float(words[0]), float(words[2])
    except ValueError:
        raise LefError(f"{path}: cannot read SIZE {texts[0]}")
    if width <= 0 or height <= 0:
        raise LefError(f"{path}: SIZE {texts[0]} has no area")

    # Shapes are judged against an outline from 0 0, which only a zero origin gives
    for origin in macro["statements"].get("ORIGIN", []):
        if [float(word) for word in origin.split()] != [0.0, 0.0]:
            raise LefError(f"{path}: ORIGIN {origin} is not handled, only 0 0")
    return width, height


def box_of(layer, shape, path, pin):
    """Bounding box of one RECT or POLYGON."""
    words = shape.split()
    keyword, values = words[0], words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    try:
        values = [float(value) for value in values]
    except ValueError:
        values = []
    if keyword == "RECT" and len(values) != 4 or keyword == "POLYGON" and (len(values) < 6 or len(values) % 2):
        raise LefError(f"{path}: pin {pin}: cannot read {shape} on {layer}")
    xs, ys = values[0::2], values[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def edges_touched(box, width, height, tolerance):
    left, bottom, right, top = box
    touched = []
    if abs(left) <= tolerance:
        touched.append("west")
    if abs(right - width) <= tolerance:
        touched.append("east")
    if abs(bottom) <= tolerance:
        touched.append("south")
    if abs(top - height) <= tolerance:
        touched.append("north")
    return touched


def pins_of(macro, path, label, tolerance):
    """Direction, use, layers and edge places of every pin, with the faults found."""
    width, height = size_of(macro, path)
    pins = {}
    faults = []
    for name, lef_pin in macro["pins"].items():
        pin = {"direction": None, "use": None, "layers": set(), "extents": {}}
        pins[name] = pin

        # Direction and use
        for keyword, known in (("DIRECTION", DIRECTIONS), ("USE", USES)):
            texts = lef_pin["statements"].get(keyword, [])
            if len(texts) != 1:
                faults.append(f"{label}: pin {name} has {len(texts) or 'no'} {keyword} statements, one is needed")
            elif texts[0] not in known:
                faults.append(f"{label}: pin {name} has unknown {keyword} {texts[0]}")
            else:
                pin[keyword.lower()] = texts[0]

        # Port shapes
        shapes = []
        for port in lef_pin["ports"]:
            for layer, shape in port:
                keyword = shape.split()[0]
                if keyword in PORT_SETTINGS:
                    continue
                if keyword not in ("RECT", "POLYGON"):
                    raise LefError(f"{path}: pin {name}: cannot judge {shape} in a port")
                shapes.append((layer.split()[0], shape, box_of(layer, shape, path, name)))
        pin["layers"] = {layer for layer, _, _ in shapes}
        if not shapes:
            faults.append(f"{label}: pin {name} has no port shape")
        if pin["use"] is None or pin["use"] in SUPPLIES:
            continue

        # Edge of every signal shape
        for layer, shape, box in shapes:
            left, bottom, right, top = box
            if left < -tolerance or bottom < -tolerance or right > width + tolerance or top > height + tolerance:
                faults.append(f"{label}: pin {name}: {shape} on {layer} lies outside SIZE "
                              f"{number_text(width)} BY {number_text(height)}")
                continue
            touched = edges_touched(box, width, height, tolerance)
            if not touched:
                faults.append(f"{label}: pin {name}: {shape} on {layer} is on no edge")
            elif len(touched) > 1:
                faults.append(f"{label}: pin {name}: {shape} on {layer} is on the {' and '.join(touched)} edges")
            else:
                edge = touched[0]
                low, high = (bottom, top) if edge in ("west", "east") else (left, right)
                before = pin["extents"].get(edge, (low, high))
                pin["extents"][edge] = (min(before[0], low), max(before[1], high))
    return {"size": (width, height), "pins": pins}, faults


def place(pin, edge):
    """Centre of a pin's shapes along one edge, from the south-west corner."""
    low, high = pin["extents"][edge]
    return (low + high) / 2


def is_signal(pin):
    return pin["use"] is not None and pin["use"] not in SUPPLIES


# ==============================================================================
# Comparison
# ==============================================================================
def order_differences(edge, reference, grade, names):
    before = sorted(names, key=lambda name: (place(reference[name], edge), name))
    after = sorted(names, key=lambda name: (place(grade[name], edge), name))
    if before == after:
        return []
    rank = {name: index + 1 for index, name in enumerate(after)}
    moved = [(index + 1, name) for index, name in enumerate(before) if rank[name] != index + 1]
    detail = [f"{name}: place {index} in reference, {rank[name]} in grade" for index, name in moved[:SHOWN_PLACES]]
    if len(moved) > SHOWN_PLACES:
        detail.append(f"{len(moved) - SHOWN_PLACES} more pins out of place")
    axis = "y" if edge in ("west", "east") else "x"
    return [(f"order along the {edge} edge (by {axis}) differs at {len(moved)} of {len(names)} places", detail)]


def compare(reference, grade):
    differences = []
    before, after = reference["pins"], grade["pins"]

    # Pin names
    for name in sorted(set(before) - set(after)):
        differences.append((f"pin {name} only in reference", []))
    for name in sorted(set(after) - set(before)):
        differences.append((f"pin {name} only in grade", []))
    common = sorted(set(before) & set(after))

    # Direction, use and layers
    for name in common:
        for keyword in ("direction", "use"):
            if before[name][keyword] and after[name][keyword] and before[name][keyword] != after[name][keyword]:
                differences.append((f"pin {name}: {keyword.upper()} {before[name][keyword]} in reference, "
                                    f"{after[name][keyword]} in grade", []))
        layers = [", ".join(sorted(pin["layers"])) for pin in (before[name], after[name])]
        if all(layers) and layers[0] != layers[1]:
            differences.append((f"pin {name}: layers {layers[0]} in reference, {layers[1]} in grade", []))

    # Edges and order of the signal pins
    signals = [name for name in common if is_signal(before[name]) and is_signal(after[name])]
    for name in signals:
        edges = [[edge for edge in EDGES if edge in pin["extents"]] for pin in (before[name], after[name])]
        if all(edges) and edges[0] != edges[1]:
            named = [" and ".join(found) + (" edges" if len(found) > 1 else " edge") for found in edges]
            differences.append((f"pin {name}: {named[0]} in reference, {named[1]} in grade", []))
    for edge in EDGES:
        names = [name for name in signals if edge in before[name]["extents"] and edge in after[name]["extents"]]
        differences += order_differences(edge, before, after, names)
    return differences


def movements(reference, grade):
    """Shift along its edge of every signal pin that keeps its edge."""
    found = {}
    for name, pin in reference["pins"].items():
        other = grade["pins"].get(name)
        if other is None or not is_signal(pin) or not is_signal(other):
            continue
        for edge in EDGES:
            if edge in pin["extents"] and edge in other["extents"]:
                found.setdefault(edge, []).append(place(other, edge) - place(pin, edge))
    return found


# ==============================================================================
# Report
# ==============================================================================
def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two abstract LEF files of one macro: names, "
                                     "direction, use, layers, edge and order along each edge.")
    parser.add_argument("reference", help="abstract LEF of the released layout")
    parser.add_argument("grade", help="abstract LEF of the new layout")
    parser.add_argument("--tolerance", type=float, default=0.01, metavar="UM",
                        help="distance in um within which a shape is on an edge (default 0.01)")
    args = parser.parse_args()

    print(f"# Generated by compare_lef_pins.py from {args.reference} and {args.grade}")
    try:
        lefs = [read_lef(args.reference), read_lef(args.grade)]
        (reference, reference_faults), (grade, grade_faults) = (
            pins_of(lef, path, label, args.tolerance)
            for lef, path, label in zip(lefs, (args.reference, args.grade), ("reference", "grade")))
    except LefError as error:
        print(f"FAIL  {error}")
        print(f"lef pins: FAIL, cannot compare the pins of {args.grade} with {args.reference}")
        return 1

    # Outlines
    for label, path, lef, record in (("reference", args.reference, lefs[0], reference),
                                     ("grade    ", args.grade, lefs[1], grade)):
        supplies = sum(not is_signal(pin) for pin in record["pins"].values())
        print(f"      {label} {path}: macro {lef['name']}, SIZE {lef['statements']['SIZE'][0]}, "
              f"{len(record['pins'])} pins ({supplies} supply)")
    width_change = grade["size"][0] - reference["size"][0]
    height_change = grade["size"][1] - reference["size"][1]

    # Differences and faults
    differences = [(fault, []) for fault in reference_faults + grade_faults]
    if lefs[0]["name"] != lefs[1]["name"]:
        differences.append((f"macro {lefs[0]['name']} in reference, {lefs[1]['name']} in grade", []))
    if not reference["pins"]:
        differences.append((f"{args.reference} has no pins", []))
    differences += compare(reference, grade)
    for text, detail in differences[:SHOWN_DIFFERENCES]:
        print(f"FAIL  {text}")
        for line in detail:
            print(f"        {line}")
    if len(differences) > SHOWN_DIFFERENCES:
        print(f"FAIL  {len(differences) - SHOWN_DIFFERENCES} more differences not listed")

    # What was found equal
    if not differences:
        pins = reference["pins"]
        signals = [name for name, pin in pins.items() if is_signal(pin)]
        supplies = sorted(set(pins) - set(signals))
        print(f"PASS  {len(pins)} pin names, directions and uses equal")
        for edge in EDGES:
            on_edge = [pins[name] for name in signals if edge in pins[name]["extents"]]
            if on_edge:
                layers = " ".join(sorted(set().union(*(pin["layers"] for pin in on_edge))))
                print(f"PASS  {edge:5} edge: {len(on_edge)} signal pins on {layers}, same layers and order")
        for name in supplies:
            print(f"PASS  {name}: {pins[name]['use']} on {' '.join(sorted(pins[name]['layers']))}")

    # Movement
    shifts = movements(reference, grade)
    every_shift = [shift for edge in shifts for shift in shifts[edge]]
    print(f"      outline changes by {number_text(width_change)} um in x and {number_text(height_change)} um in y")
    for edge in EDGES:
        if edge in shifts:
            moved = sum(abs(shift) > args.tolerance for shift in shifts[edge])
            print(f"      {edge:5} edge: {len(shifts[edge])} pins, {moved} moved, "
                  f"shift along the edge {number_text(min(shifts[edge]))} to {number_text(max(shifts[edge]))} um")
    print(f"FIGURE lef_width_change_um {number_text(width_change)}")
    print(f"FIGURE lef_height_change_um {number_text(height_change)}")
    for edge in EDGES:
        if edge in shifts:
            print(f"FIGURE lef_pin_shift_{edge}_max_um {number_text(max(abs(shift) for shift in shifts[edge]))}")
    print(f"FIGURE lef_pins_moved {sum(abs(shift) > args.tolerance for shift in every_shift)}")
    print(f"FIGURE lef_pin_shift_max_um {number_text(max((abs(shift) for shift in every_shift), default=0))}")
    print(f"FIGURE lef_pin_differences {len(differences)}")

    # Verdict
    if differences:
        plural = "" if len(differences) == 1 else "s"
        print(f"lef pins: FAIL, {len(differences)} difference{plural} between the pins of {args.grade} "
              f"and {args.reference}")
        return 1
    print(f"lef pins: PASS, the pins of {args.grade} keep the names, directions, uses, layers, edges and order "
          f"of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
