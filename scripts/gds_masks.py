#!/usr/bin/env python3
# ==============================================================================
# gds_masks.py    Masks that differ between two GDS files
# ==============================================================================
"""Usage: gds_masks.py BASE.gds ECO.gds [REPORT] [--layers LYP] [--jobs N]

Compares every layer of the two layouts, flattened from the top cell, and
their cell instances. A metal-only change may touch Metal1 to Metal5 and
Via1 to Via4 (drawing, pin and label). Layer names come from the kit's
layer table, $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp.
"""

import argparse
import multiprocessing
import os
import re
import sys
import time
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from xml.etree import ElementTree

import klayout.db as db

CHANGE_LAYERS = {f"Metal{number}" for number in range(1, 6)} | {f"Via{number}" for number in range(1, 5)}
CHANGE_PURPOSES = {"drawing", "pin", "label", "text"}
ROUTING_LAYERS = CHANGE_LAYERS | {"TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
KIT_TABLE = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
LISTED = 10

lines = []


def say(line):
    print(line, flush=True)
    lines.append(line)


def stop(message, report):
    say(f"FAIL  {message}")
    say("gds masks: FAIL, the comparison could not run")
    write_report(report)
    sys.exit(1)


def write_report(report):
    if report:
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report, "w") as out:
            out.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Kit layer table
# ------------------------------------------------------------------------------
def read_layer_table(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = (properties.findtext("name") or "").strip()
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (properties.findtext("source") or "").strip())
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    return names


def layer_name(table, key):
    return table.get(key, f"unnamed {key[0]}/{key[1]}")


def may_change(name):
    layer, _, purpose = name.partition(".")
    return layer in CHANGE_LAYERS and purpose in CHANGE_PURPOSES


# ------------------------------------------------------------------------------
# Cells and instances
# ------------------------------------------------------------------------------
def routing_keys(layout, table):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if layer_name(table, (info.layer, info.datatype)).partition(".")[0] in ROUTING_LAYERS:
            keys.add(index)
    return keys


def wiring_cells(layout, table):
    """Leaf cells with shapes on routing layers only (the vias of the wires)."""
    routing = routing_keys(layout, table)
    names = set()
    for cell in layout.each_cell():
        if cell.child_cells() or cell.is_empty():
            continue
        used = {index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
        if used <= routing:
            names.add(cell.name)
    return names


def instance_key(instance, name):
    key = (name, str(instance.dcplx_trans))
    if instance.is_regular_array():
        key += (str(instance.da), str(instance.db), instance.na, instance.nb)
    return key


def instances(layout, cell, wiring):
    """Instances of cells with devices, and the number of via instances."""
    placed = Counter()
    vias = 0
    for instance in cell.each_inst():
        name = layout.cell_name(instance.cell_index)
        if name in wiring:
            vias += 1
        else:
            placed[instance_key(instance, name)] += 1
    return placed, vias


def texts(layout, cell):
    found = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            found[(info.layer, info.datatype, shape.text_string, str(shape.text_dtrans))] += 1
    return found


def show_instance(key):
    text = f"{key[0]} at {key[1]}"
    if len(key) > 2:
        text += f", array {key[4]} x {key[5]}"
    return text


# ------------------------------------------------------------------------------
# Layer by layer XOR
# ------------------------------------------------------------------------------
# Both layouts are read before the pool forks, so the workers share them.
shared = {}


def top_shape_count(layout, key):
    index = layout.find_layer(*key)
    return layout.top_cell().shapes(index).size() if index is not None else 0


def layer_difference(key):
    if "store" not in shared:
        shared["store"] = db.DeepShapeStore()
        shared["keep"] = []
    regions = []
    for layout in (shared["base"], shared["eco"]):
        index = layout.find_layer(*key)
        if index is not None:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), shared["store"]))
    # The store drops a layout's copy of the hierarchy once no region refers
    # to it, so the first pair is kept to avoid building it again per layer.
    if not shared["keep"] and len(regions) == 2:
        shared["keep"] = regions
    difference = regions[0] ^ regions[1] if len(regions) == 2 else regions[0]
    if difference.is_empty():
        return key, None, None
    dbu = shared["base"].dbu
    box = difference.bbox().to_dtype(dbu)
    return key, difference.area() * dbu * dbu, (box.left, box.bottom, box.right, box.top)


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Masks that differ between two GDS files.")
    parser.add_argument("base", help="GDS of the released layout")
    parser.add_argument("eco", help="GDS of the metal-only change")
    parser.add_argument("report", nargs="?", help="file for a copy of the output")
    parser.add_argument("--layers", help="KLayout layer properties of the kit (default: from PDK_ROOT)")
    parser.add_argument("--jobs", type=int, default=1, help="processes for the layer XOR")
    args = parser.parse_args()
    start = time.time()

    table_path = args.layers
    if not table_path:
        if not os.environ.get("PDK_ROOT"):
            stop("PDK_ROOT is not set, so the kit's layer table cannot be found", args.report)
        table_path = os.path.join(os.environ["PDK_ROOT"], KIT_TABLE)
    try:
        table = read_layer_table(table_path)
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the layer table {table_path}: {error}", args.report)
    if not table:
        stop(f"{table_path} names no layer", args.report)

    layouts = []
    for path in (args.base, args.eco):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            stop(f"cannot read {path}: {error}", args.report)
        layouts.append(layout)
    base, eco = layouts
    say(f"base {args.base}")
    say(f"eco  {args.eco}")
    say(f"layer names from {table_path}")

    faults = []
    if abs(base.dbu - eco.dbu) > 1e-12:
        stop(f"database units differ: {base.dbu} um and {eco.dbu} um", args.report)
    base_tops = sorted(cell.name for cell in base.top_cells())
    eco_tops = sorted(cell.name for cell in eco.top_cells())
    if len(base_tops) != 1 or base_tops != eco_tops:
        stop(f"top cells differ or are not single: {' '.join(base_tops)} and {' '.join(eco_tops)}", args.report)
    base_top, eco_top = base.top_cell(), eco.top_cell()

    # Cell lists
    base_wiring, eco_wiring = wiring_cells(base, table), wiring_cells(eco, table)
    base_cells = {cell.name for cell in base.each_cell()}
    eco_cells = {cell.name for cell in eco.each_cell()}
    for name in sorted((base_cells - base_wiring) ^ (eco_cells - eco_wiring)):
        if name not in eco_cells:
            faults.append(f"cell {name} is missing from the ECO")
        elif name not in base_cells:
            faults.append(f"cell {name} is new in the ECO")
        else:
            faults.append(f"cell {name} holds more than routing layers in one layout only")
    new_wiring = sorted(eco_wiring - base_cells)
    if new_wiring:
        say(f"note  {len(new_wiring)} via cells new in the ECO: {' '.join(new_wiring[:LISTED])}")

    # Instances of every cell that both layouts hold
    instance_faults = 0
    via_counts = [0, 0]
    for name in sorted(base_cells & eco_cells):
        if name in base_wiring and name in eco_wiring:
            continue
        base_placed, base_vias = instances(base, base.cell(name), base_wiring)
        eco_placed, eco_vias = instances(eco, eco.cell(name), eco_wiring)
        via_counts[0] += base_vias
        via_counts[1] += eco_vias
        for key in sorted((base_placed - eco_placed).keys()):
            instance_faults += 1
            if instance_faults <= LISTED:
                faults.append(f"instance {show_instance(key)} in {name} is missing from the ECO")
        for key in sorted((eco_placed - base_placed).keys()):
            instance_faults += 1
            if instance_faults <= LISTED:
                faults.append(f"instance {show_instance(key)} in {name} is new in the ECO")
    if instance_faults > LISTED:
        faults.append(f"{instance_faults - LISTED} more instances differ")
    say(f"note  via instances: {via_counts[0]} in the base, {via_counts[1]} in the ECO")

    # Labels, compared cell by cell: with equal instances this equals a flat comparison
    changed_texts = Counter()
    for name in sorted(base_cells | eco_cells):
        base_texts = texts(base, base.cell(name)) if name in base_cells else Counter()
        eco_texts = texts(eco, eco.cell(name)) if name in eco_cells else Counter()
        for key, count in ((base_texts - eco_texts) + (eco_texts - base_texts)).items():
            changed_texts[key[:2]] += count

    # Geometry, flattened from the top cell
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    shared.update(base=base, eco=eco)
    heaviest_first = sorted(keys, key=lambda key: -top_shape_count(base, key))
    if args.jobs > 1:
        # A worker that dies stops the map with an error, never a hang
        with ProcessPoolExecutor(args.jobs, mp_context=multiprocessing.get_context("fork")) as pool:
            differences = list(pool.map(layer_difference, heaviest_first))
    else:
        differences = [layer_difference(key) for key in heaviest_first]
    changed = []
    for key, area, box in sorted(differences):
        if area is not None or changed_texts[key]:
            changed.append((key, area or 0.0, box, changed_texts[key]))

    # Changed masks
    base_changed = 0
    for key, area, box, text_count in changed:
        name = layer_name(table, key)
        allowed = may_change(name)
        base_changed += 0 if allowed else 1
        where = f"  within ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})" if box else ""
        labels = f"  {text_count} labels" if text_count else ""
        verdict = "CHANGED" if allowed else "FAIL   "
        say(f"{verdict}  {name:<20} {key[0]:>3}/{key[1]:<3} xor {area:12.3f} um2{labels}{where}")
    for fault in faults:
        say(f"FAIL  {fault}")

    say(f"FIGURE layers_compared {len(keys)}")
    say(f"FIGURE masks_changed {len(changed)}")
    say(f"FIGURE base_layers_changed {base_changed}")
    say(f"FIGURE instances_differing {instance_faults}")
    # The time goes to the log only, so that the report of one layout pair
    # is the same from every build
    print(f"compared in {time.time() - start:.0f} s")
    if base_changed or faults:
        say(f"gds masks: FAIL, {base_changed} layers outside Metal1 to Metal5 and Via1 to Via4 changed, "
            f"{len(faults)} cell or instance faults")
        write_report(args.report)
        sys.exit(1)
    say(f"gds masks: PASS, {len(changed)} masks changed, all on Metal1 to Metal5 and Via1 to Via4")
    write_report(args.report)

if __name__ == "__main__":
    main()
