#!/usr/bin/env python3
# ==============================================================================
# check_lef_antenna.py    Antenna areas of the abstract's pins against the DEF
# ==============================================================================

import argparse
import os
import re
import sys

TOLERANCE = 0.0005
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def lines_of(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as channel:
        for count, line in enumerate(channel, 1):
            yield count, line.split("#", 1)[0].strip()


def area(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: cannot read the area {text!r}")


# ==============================================================================
# LEF
# ==============================================================================
def read_lef(path):
    """Macros with, for each pin, its use and its gate and diffusion areas."""
    macros = {}
    macro = None
    pin = None
    for count, line in lines_of(path):
        where = f"{path}:{count}"
        fields = line.replace(";", " ; ").split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "MACRO":
            macro = macros.setdefault(fields[1], {})
        elif keyword == "PIN" and macro is not None:
            if len(fields) != 2:
                fail(f"{where}: cannot read the PIN line")
            pin = macro.setdefault(fields[1], {"use": "SIGNAL", "direction": None, "gate": {}, "diff": {}, "line": count})
        elif keyword == "END" and pin is not None and len(fields) == 2 and fields[1] in macro and macro[fields[1]] is pin:
            pin = None
        elif pin is not None and keyword == "USE":
            pin["use"] = fields[1]
        elif pin is not None and keyword == "DIRECTION":
            pin["direction"] = fields[1]
        elif pin is not None and keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            match = re.match(r"^ANTENNA(GATE|DIFF)AREA\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;$", line)
            if match is None:
                fail(f"{where}: cannot read the {keyword} line")
            kind = match.group(1).lower()
            layer = match.group(3) or "-"
            if layer in pin[kind]:
                fail(f"{where}: a second {keyword} on {layer}")
            pin[kind][layer] = area(match.group(2), where)
    return macros


def pin_area(pin, kind):
    """The area seen from the pin, the largest of its per-layer figures."""
    return max(pin[kind].values()) if pin[kind] else 0.0


# ==============================================================================
# DEF
# ==============================================================================
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Masters of the instances and the instance pins of each block pin's net."""
    masters = {}
    nets = {}
    section = None
    words = None
    for count, line in lines_of(path):
        if not line:
            continue
        fields = line.split()
        if section is None:
            if fields[0] in ("COMPONENTS", "NETS"):
                section = fields[0]
            continue
        if fields[:2] == ["END", section]:
            if words is not None:
                fail(f"{path}:{count}: {section} ends inside a statement")
            section = None
            continue
        if words is None:
            if fields[0] != "-":
                fail(f"{path}:{count}: cannot read the {section} statement")
            words = []
            start = count
            fields = fields[1:]
            heading = True
        if heading:
            for field in fields:
                if field in ("+", ";"):
                    heading = False
                    break
                words.append(field)
        if not line.endswith(";"):
            continue
        if section == "COMPONENTS":
            if len(words) != 2:
                fail(f"{path}:{start}: cannot read the component")
            masters[unescape(words[0])] = words[1]
        else:
            connections = []
            for index in range(1, len(words), 4):
                group = words[index:index + 4]
                if len(group) != 4 or group[0] != "(" or group[3] != ")":
                    fail(f"{path}:{start}: cannot read the connections of net {words[0]}")
                connections.append((unescape(group[1]), unescape(group[2])))
            for owner, port in connections:
                if owner == "PIN":
                    nets[port] = [connection for connection in connections if connection[0] != "PIN"]
        words = None
    if not masters or not nets:
        fail(f"{path}: no COMPONENTS or no block pins in NETS")
    return masters, nets


# ==============================================================================
# Check
# ==============================================================================
def main():
    parser = argparse.ArgumentParser(description="Check the antenna gate and diffusion areas of an abstract "
                                     "LEF's pins against the cell pins on each pin's net in the DEF.")
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("def_file", metavar="def", help="DEF of the block")
    parser.add_argument("--cell-lef", action="append", default=None,
                        help="LEF of the cells; the kit's standard cells if left out")
    parser.add_argument("--macro-dir", default=os.path.join(PLATFORM_DIR, "lef"),
                        help="folder with one MASTER.lef for each macro met on a pin's net")
    parser.add_argument("--top", default=None, help="macro of the abstract; its only macro if left out")
    args = parser.parse_args()
    cell_lefs = args.cell_lef or [os.path.join(PLATFORM_DIR, "lef", "sg13g2_stdcell.lef")]

    try:
        abstract = read_lef(args.lef)
        if args.top is None and len(abstract) != 1:
            fail(f"{args.lef}: {len(abstract)} macros, name one with --top")
        top = args.top or next(iter(abstract))
        if top not in abstract:
            fail(f"{args.lef}: no macro {top}")
        block = abstract[top]
        cells = {}
        for path in cell_lefs:
            cells.update(read_lef(path))
        masters, nets = read_def(args.def_file)

        for port in nets:
            if port not in block:
                fail(f"{args.lef}: no pin {port}, which the DEF's nets reach")

        rows = []
        faults = []
        for name, pin in block.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if name not in nets:
                fail(f"{args.def_file}: no net for pin {name}")
            gate = 0.0
            diff = 0.0
            met = []
            for instance, terminal in nets[name]:
                if instance not in masters:
                    fail(f"{args.def_file}: net of {name} names the unknown instance {instance}")
                master = masters[instance]
                if master not in cells:
                    macro_lef = os.path.join(args.macro_dir, f"{master}.lef")
                    if not os.path.isfile(macro_lef):
                        fail(f"no LEF for {master} (on the net of {name}) among the cell LEFs or in {args.macro_dir}")
                    cells.update(read_lef(macro_lef))
                    if master not in cells:
                        fail(f"{macro_lef}: no macro {master}")
                if terminal not in cells[master]:
                    fail(f"{master} has no pin {terminal} (on the net of {name})")
                cell_pin = cells[master][terminal]
                gate += pin_area(cell_pin, "gate")
                diff += pin_area(cell_pin, "diff")
                met.append(f"{instance}/{terminal} {master}")
            status = []
            for kind, computed in (("gate", gate), ("diff", diff)):
                keyword = f"ANTENNA{kind.upper()}AREA"
                if len(pin[kind]) > 1:
                    status.append(f"{keyword} on {len(pin[kind])} layers")
                    continue
                stated = pin_area(pin, kind) if pin[kind] else None
                if computed > 0 and stated is None:
                    status.append(f"no {keyword} (cells give {computed:.4f})")
                elif stated is not None and abs(stated - computed) > TOLERANCE:
                    status.append(f"{keyword} {stated:.4f}, cells give {computed:.4f}")
            rows.append((name, pin["direction"] or "-", pin_area(pin, "gate") if pin["gate"] else None, gate,
                         pin_area(pin, "diff") if pin["diff"] else None, diff, status, met))
            if status:
                faults.append(f"{name}: {'; '.join(status)}")
    except CheckError as error:
        print(f"FAIL check_lef_antenna: {error}")
        return 1

    def shown(value):
        return "-" if value is None else f"{value:.4f}"

    print(f"Written by check_lef_antenna.py from {args.lef} and {args.def_file}")
    print()
    print(f"{'pin':<22} {'direction':<9} {'LEF gate':>9} {'cells':>9} {'LEF diff':>9} {'cells':>9}  status")
    for name, direction, stated_gate, gate, stated_diff, diff, status, met in rows:
        print(f"{name:<22} {direction:<9} {shown(stated_gate):>9} {gate:>9.4f} {shown(stated_diff):>9} {diff:>9.4f}  "
              f"{'FAIL ' + '; '.join(status) if status else 'ok'}  [{', '.join(met)}]")
    inputs = sum(1 for row in rows if row[1] == "INPUT")
    outputs = sum(1 for row in rows if row[1] == "OUTPUT")
    print(f"{len(rows)} signal pins ({inputs} inputs, {outputs} outputs), {len(faults)} with a missing or wrong figure")
    print(f"FIGURE lef_antenna_pins_checked {len(rows)}")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
