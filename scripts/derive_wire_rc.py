#!/usr/bin/env python3
# ==============================================================================
# derive_wire_rc.py    Wire RC of the layout estimates from a routed layout
# ==============================================================================
"""Usage: derive_wire_rc.py --def DEF --tech-lef LEF --nominal SPEF
                         --spef CORNER=SPEF [--spef CORNER=SPEF ...]
                         --emit CORNER --source RUN --out TCL [--csv CSV]

Measures each routed net of DEF (length per metal layer, cuts per via layer)
and fits, per corner, the capacitance per micron of every metal layer to the
net capacitance of that corner's SPEF, coupling counted to ground. The
resistance per micron is the kit's target sheet resistance over the layer's
minimum width, scaled to the corner by the ratio of the corner's SPEF to the
nominal SPEF, and is checked against a fit of the SPEF's own resistors. Prints
the derivation for every corner and writes the set_layer_rc and set_wire_rc
commands of the corner named by --emit to TCL, in kilo-ohm, pF and microns.
"""

import argparse
import re
import sys

import numpy

# Target sheet resistance in ohm per square (SG13G2 Process Specification,
# section 2.13)
SHEET_OHMS = {
    "Metal1": 0.110,
    "Metal2": 0.088,
    "Metal3": 0.088,
    "Metal4": 0.088,
    "Metal5": 0.088,
    "TopMetal1": 0.018,
    "TopMetal2": 0.011,
}

# Maximum resistance per cut in ohm (section 2.14), as in the technology LEF
CUT_OHMS = {
    "Via1": 20.0,
    "Via2": 20.0,
    "Via3": 20.0,
    "Via4": 20.0,
    "TopVia1": 4.0,
    "TopVia2": 2.2,
}

METALS = list(SHEET_OHMS)
CUTS = list(CUT_OHMS)

# Fewer nets than this on a layer leave its capacitance unfitted
LEAST_NETS = 50


def fail(message):
    print(f"derive_wire_rc: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------
def read_lef(path):
    widths = {}
    via_cuts = {}
    layer = None
    via = None
    via_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            key = words[0].upper()
            if key == "LAYER" and via is None and len(words) >= 2:
                layer = words[1]
            elif key == "WIDTH" and layer in SHEET_OHMS and layer not in widths:
                widths[layer] = float(words[1])
            elif key == "VIA" and len(words) >= 2:
                via = words[1]
                via_cuts[via] = {}
                layer = None
            elif via is not None and key == "LAYER":
                via_layer = words[1].rstrip(";")
            elif via is not None and key == "RECT" and via_layer in CUT_OHMS:
                cuts = via_cuts[via]
                cuts[via_layer] = cuts.get(via_layer, 0) + 1
            elif key == "END" and len(words) >= 2 and words[1] == via:
                via = None
                via_layer = None
    missing = [name for name in METALS if name not in widths]
    if missing:
        fail(f"no minimum width in {path} for {', '.join(missing)}")
    return widths, via_cuts


# ------------------------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------------------------
def def_vias(tokens, via_cuts):
    """Cut layer and count of each via that the DEF defines itself."""
    index = tokens.index("VIAS") + 3
    while tokens[index] != "END":
        name = tokens[index + 1]
        index += 2
        cut_layer = None
        rows = columns = 1
        while tokens[index] != ";":
            if tokens[index] == "LAYERS":
                cut_layer = tokens[index + 2]
                index += 4
            elif tokens[index] == "ROWCOL":
                rows, columns = int(tokens[index + 1]), int(tokens[index + 2])
                index += 3
            else:
                index += 1
        if cut_layer is not None:
            via_cuts[name] = {cut_layer: rows * columns}
        index += 1


def read_def(path, via_cuts):
    with open(path) as source:
        text = source.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"no distance units in {path}")
    scale = 1.0 / int(units.group(1))
    start = re.search(r"^VIAS\s+\d+\s*;", text, re.M)
    if start:
        end = text.index("END VIAS", start.start())
        def_vias(text[start.start():end + 8].split(), via_cuts)
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    if not start:
        fail(f"no NETS section in {path}")
    end = text.index("\nEND NETS", start.end())
    tokens = text[start.end():end].split()
    del text

    nets = {}
    unknown = set()
    index = 0
    count = len(tokens)
    while index < count:
        if tokens[index] != "-":
            index += 1
            continue
        name = plain(tokens[index + 1])
        index += 2
        lengths = dict.fromkeys(METALS, 0.0)
        cuts = dict.fromkeys(CUTS, 0)
        clock = False
        layer = None
        point = None
        while tokens[index] != ";":
            word = tokens[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                point = None
                index += 2
            elif word == "USE":
                clock = tokens[index + 1] == "CLOCK"
                index += 2
            elif word == "(" and layer is None:
                index = tokens.index(")", index) + 1
            elif word == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1], tokens[index + 2]
                if point is None:
                    point = (float(x) * scale, float(y) * scale)
                else:
                    new = (point[0] if x == "*" else float(x) * scale,
                           point[1] if y == "*" else float(y) * scale)
                    if layer in lengths:
                        lengths[layer] += abs(new[0] - point[0]) + abs(new[1] - point[1])
                    point = new
                index = close + 1
            elif word in ("RECT", "VIRTUAL"):
                index = tokens.index(")", index) + 1
                if word == "VIRTUAL":
                    point = None
            elif word in ("MASK", "STYLE", "TAPERRULE", "SHAPE", "NONDEFAULTRULE",
                          "SOURCE", "WEIGHT", "PROPERTY"):
                index += 2
            elif word in ("+", "TAPER"):
                index += 1
            elif point is not None and layer is not None:
                if word in via_cuts:
                    for cut_layer, number in via_cuts[word].items():
                        cuts[cut_layer] += number
                else:
                    unknown.add(word)
                index += 1
            else:
                index += 1
        index += 1
        if sum(lengths.values()) > 0.0:
            nets[name] = (lengths, cuts, clock)
    if unknown:
        fail(f"vias of unknown cut layer in {path}: {', '.join(sorted(unknown))}")
    if not nets:
        fail(f"no routed net in {path}")
    return nets


# ------------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------------
UNIT_SCALE = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of every net."""
    names = {}
    nets = {}
    cap_unit = res_unit = None
    current = None
    in_res = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * UNIT_SCALE[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * UNIT_SCALE[unit.upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                key = words[1]
                current = plain(names.get(key, key))
                nets[current] = [float(words[2]), 0.0]
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                in_res = False
                current = None
            elif in_res and current is not None:
                words = line.split()
                if len(words) >= 4:
                    nets[current][1] += float(words[3])
            elif line.startswith("*") and current is None and not nets:
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
    if cap_unit is None or res_unit is None:
        fail(f"no *C_UNIT or *R_UNIT in {path}")
    if not nets:
        fail(f"no *D_NET in {path}")
    return {name: (cap * cap_unit, res * res_unit) for name, (cap, res) in nets.items()}


# ------------------------------------------------------------------------------
# Fits
# ------------------------------------------------------------------------------
def least_squares(matrix, target):
    """Least squares held to positive values: a layer that fits negative is dropped."""
    active = list(range(matrix.shape[1]))
    values = numpy.zeros(matrix.shape[1])
    while active:
        solution = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)[0]
        if (solution > 0).all():
            values[active] = solution
            break
        active = [column for column, value in zip(active, solution) if value > 0]
    return values


def relative_rms(model, measured):
    if len(measured) == 0:
        return float("nan")
    return float(numpy.sqrt(numpy.mean(((model - measured) / measured) ** 2)))


def fit_corner(nets, spef, metals):
    names = [name for name in nets if name in spef and spef[name][0] > 0.0]
    lengths = numpy.array([[nets[name][0][layer] for layer in metals] for name in names])
    cuts = numpy.array([[nets[name][1][layer] for layer in CUTS] for name in names], dtype=float)
    caps = numpy.array([spef[name][0] for name in names])
    ohms = numpy.array([spef[name][1] for name in names])

    cap_per_um = least_squares(lengths, caps)
    via_ohms = cuts @ numpy.array([CUT_OHMS[layer] for layer in CUTS])
    ohm_per_um = least_squares(lengths, ohms - via_ohms)
    free = least_squares(numpy.hstack([lengths, cuts]), ohms)
    model = lengths @ cap_per_um

    totals = lengths.sum(axis=1)
    residuals = {}
    for column, layer in enumerate(metals):
        mostly = lengths[:, column] >= 0.5 * totals
        residuals[layer] = (relative_rms(model[mostly], caps[mostly]), int(mostly.sum()))
    return {
        "names": names,
        "cap": dict(zip(metals, cap_per_um)),
        "ohm": dict(zip(metals, ohm_per_um)),
        "free_cut_ohms": dict(zip(CUTS, free[len(metals):])),
        "residual": residuals,
        "overall": relative_rms(model, caps),
        "cap_total": float(caps.sum()),
        "ohm_total": float(ohms.sum()),
    }


def corner_scale(spef, nominal):
    shared = [name for name in spef if name in nominal and nominal[name][0] > 0.0]
    if not shared:
        fail("the corner SPEF and the nominal SPEF share no net")
    cap = sum(spef[name][0] for name in shared) / sum(nominal[name][0] for name in shared)
    ohm = sum(spef[name][1] for name in shared) / sum(nominal[name][1] for name in shared)
    return cap, ohm, len(shared)


def class_mix(nets, clock, metals):
    totals = dict.fromkeys(metals, 0.0)
    for lengths, _, is_clock in nets.values():
        if is_clock == clock:
            for layer in metals:
                totals[layer] += lengths[layer]
    length = sum(totals.values())
    if length == 0.0:
        fail(f"no routed {'clock' if clock else 'signal'} net")
    return {layer: totals[layer] / length for layer in metals}, length


def class_measured(nets, spef, clock):
    cap = length = 0.0
    for name, (lengths, _, is_clock) in nets.items():
        if is_clock == clock and name in spef:
            cap += spef[name][0]
            length += sum(lengths.values())
    return cap / length if length else float("nan")


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
def short(path):
    """The file with its folder, which is the same in every build tree."""
    return "/".join(path.rstrip("/").split("/")[-2:])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=SPEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--csv")
    parser.add_argument("--emit", required=True, metavar="CORNER",
                        help="corner whose values the estimates take at every corner")
    parser.add_argument("--source", required=True, help="run that built the layout")
    options = parser.parse_args()

    corners = []
    for item in options.spef:
        if "=" not in item:
            fail(f"--spef wants CORNER=SPEF, not {item}")
        corners.append(tuple(item.split("=", 1)))

    widths, via_cuts = read_lef(options.tech_lef)
    nets = read_def(options.def_file, via_cuts)
    nominal = read_spef(options.nominal)

    used = [layer for layer in METALS
            if sum(1 for lengths, _, _ in nets.values() if lengths[layer] > 0.0) >= LEAST_NETS]
    kit_ohm = {layer: SHEET_OHMS[layer] / widths[layer] for layer in METALS}
    signal_mix, signal_length = class_mix(nets, False, used)
    clock_mix, clock_length = class_mix(nets, True, used)
    cut_totals = {layer: sum(cuts[layer] for _, cuts, _ in nets.values()) for layer in CUTS}

    results = []
    for corner, path in corners:
        spef = read_spef(path)
        cap_scale, ohm_scale, shared = corner_scale(spef, nominal)
        fit = fit_corner(nets, spef, used)
        ohm = {layer: kit_ohm[layer] * ohm_scale for layer in METALS}
        # Clock nets keep the tree's wider spacing, so their layers get a fit
        # of their own where enough of them run there.
        clock_nets = {name: net for name, net in nets.items() if net[2]}
        clock_layers = [layer for layer in used
                        if sum(1 for lengths, _, _ in clock_nets.values()
                               if lengths[layer] > 0.0) >= LEAST_NETS]
        clock_cap = dict(fit["cap"])
        if clock_layers:
            clock_cap.update(fit_corner(clock_nets, spef, clock_layers)["cap"])
        wires = {}
        for kind, mix, cap in (("signal", signal_mix, fit["cap"]), ("clock", clock_mix, clock_cap)):
            wires[kind] = (sum(mix[layer] * ohm[layer] for layer in used),
                           sum(mix[layer] * cap[layer] for layer in used),
                           class_measured(nets, spef, kind == "clock"))
        results.append((corner, path, cap_scale, ohm_scale, shared, fit, ohm, wires))

    # Report
    print(f"routed nets {len(nets)}, signal {signal_length:.0f} um, clock {clock_length:.0f} um")
    print("cuts " + ", ".join(f"{layer} {cut_totals[layer]}" for layer in CUTS))
    rows = []
    for corner, path, cap_scale, ohm_scale, shared, fit, ohm, wires in results:
        print(f"\n{corner}: {path}")
        print(f"  against nominal ({shared} nets): capacitance x{cap_scale:.4f}, "
              f"resistance x{ohm_scale:.4f}")
        print(f"  nets fitted {len(fit['names'])}, capacitance RMS error {100 * fit['overall']:.1f} %")
        print(f"  {'layer':<10} {'C fF/um':>9} {'R kit ohm/um':>13} {'R fit ohm/um':>13} "
              f"{'residual %':>11} {'nets':>7}")
        for layer in used:
            residual, count = fit["residual"][layer]
            print(f"  {layer:<10} {1e3 * fit['cap'][layer]:>9.4f} {ohm[layer]:>13.4f} "
                  f"{fit['ohm'][layer]:>13.4f} {100 * residual:>11.1f} {count:>7}")
            rows.append([corner, layer, f"{1e3 * fit['cap'][layer]:.5f}", f"{ohm[layer]:.5f}",
                         f"{fit['ohm'][layer]:.5f}", f"{100 * residual:.2f}", str(count)])
        print("  cuts fitted freely, ohm: " + ", ".join(
            f"{layer} {value:.2f}" for layer, value in fit["free_cut_ohms"].items()
            if cut_totals[layer] > 0))
        for kind, (resistance, capacitance, measured) in wires.items():
            print(f"  {kind:<6} wire: R {resistance:.4f} ohm/um, C {1e3 * capacitance:.4f} fF/um "
                  f"(measured {1e3 * measured:.4f} fF/um)")

    if options.csv:
        with open(options.csv, "w") as table:
            table.write("corner,layer,c_ff_per_um,r_kit_ohm_per_um,r_fit_ohm_per_um,"
                        "residual_pct,nets\n")
            for row in rows:
                table.write(",".join(row) + "\n")

    # Tcl
    chosen = [entry for entry in results if entry[0] == options.emit]
    if not chosen:
        fail(f"--emit names {options.emit}, which no --spef gives")
    corner, path, cap_scale, ohm_scale, shared, fit, ohm, wires = chosen[0]
    lines = [
        "# " + "=" * 78,
        "# wire_rc.tcl    Wire and via RC of the layout estimates",
        "# " + "=" * 78,
        "",
        "# Generated by scripts/derive_wire_rc.py (make wire-rc); edit the generator,",
        f"# not this file. Fitted on the routed layout of {options.source}:",
        f"#   routed DEF     {short(options.def_file)}",
        f"#   {corner + ' SPEF':<14} sign-off's {short(path)}",
        "# Resistance is the kit's target sheet resistance over the minimum width,",
        f"# capacitance a per-layer fit to the {corner} corner's net capacitance.",
        "# One set serves every corner, since values set per corner inflate the",
        "# global-route estimate. Units: kilo-ohm and pF per micron, kilo-ohm per cut.",
        "",
        "# " + "-" * 78,
        "# Wires",
        "# " + "-" * 78,
    ]
    for layer in used:
        lines.append(f"set_layer_rc -layer {layer:<9} "
                     f"-resistance {1e-3 * ohm[layer]:.5E} -capacitance {fit['cap'][layer]:.5E}")
    for kind in ("signal", "clock"):
        resistance, capacitance, _ = wires[kind]
        lines.append(f"set_wire_rc  -{kind:<6} "
                     f"-resistance {1e-3 * resistance:.5E} -capacitance {capacitance:.5E}")

    lines += ["", "# " + "-" * 78, "# Vias", "# " + "-" * 78, "",
              "# The kit's maximum per cut, which the technology LEF and sign-off use.",
              "# Set without -corner, the value also goes into the database, where the",
              "# routed stages' extraction reads it."]
    for layer in CUTS:
        lines.append(f"set_layer_rc -via {layer:<7} -resistance {1e-3 * CUT_OHMS[layer]:.2E}")
    with open(options.out, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")
    print(f"\nwrote {options.out}")


if __name__ == "__main__":
    main()
