#!/usr/bin/env python3
# ==============================================================================
# compare_views.py    Hand-off Liberty views against sign-off timing
# ==============================================================================

import argparse
import bisect
import json
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODE = "func"
FLAG_PS = 5.0
SLEW_TOLERANCE = 0.002
CLOCK = "core_clk"

# The sign-off session sets its command units to ns and fF before it writes
# its SDC and reports. The check confirms the unit against the clock port's
# load in the report.
SIGNOFF_CAP_PF = 0.001


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as channel:
        return channel.read()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: cannot read the number {text!r}")


# ==============================================================================
# Liberty
# ==============================================================================
LIBERTY_TOKEN = re.compile(
    r'(\s+|/\*.*?\*/|\\[ \t]*\r?\n)|("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+)', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            fail(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        if match.group(2):
            tokens.append((match.group(2), line))
        line += text.count("\n", position, match.end())
        position = match.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: the file ends inside a group")
        token = tokens[position]
        position += 1
        return token

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def arguments():
        values = []
        current = []
        while True:
            token, line = take()
            if token == ")":
                break
            if token == ",":
                values.append(" ".join(current))
                current = []
            elif token in "{};":
                fail(f"{path}:{line}: cannot read {token!r} in an argument list")
            elif token == ":" and current:
                current[-1] += ":"
            elif current and current[-1].endswith(":"):
                current[-1] += token.strip('"')
            else:
                current.append(token.strip('"'))
        if current or values:
            values.append(" ".join(current))
        return values

    def statement(parent):
        name, line = take()
        if not re.match(r"^[A-Za-z_][\w.]*$", name):
            fail(f"{path}:{line}: cannot read {name!r}")
        token, _ = take()
        if token == ":":
            value = []
            while peek() not in (";", "}", None) and tokens[position][1] == line:
                value.append(take()[0])
            if not value:
                fail(f"{path}:{line}: {name} has no value")
            if peek() == ";":
                take()
            parent.attributes[name] = " ".join(value).strip('"')
        elif token == "(":
            values = arguments()
            if peek() == "{":
                take()
                group = Group(name, values, line)
                parent.groups.append(group)
                while peek() != "}":
                    if peek() is None:
                        fail(f"{path}: the file ends inside {name} of line {line}")
                    statement(group)
                take()
            else:
                if peek() == ";":
                    take()
                parent.complex.setdefault(name, []).append(values)
        else:
            fail(f"{path}:{line}: cannot read {name} {token}")

    root = Group("file", [], 0)
    statement(root)
    if position != len(tokens):
        fail(f"{path}:{tokens[position][1]}: text after the library group")
    if len(root.groups) != 1 or root.groups[0].kind != "library":
        fail(f"{path}: no library group")
    return root.groups[0]


def numbers(text, where):
    return [number(item, where) for item in text.replace("\\", "").split(",") if item.strip()]


class Table:
    def __init__(self, group, templates, path):
        where = f"{path}:{group.line}"
        self.axes = []
        template = None
        if group.args and group.args[0] != "scalar":
            template = templates.get(group.args[0])
            if template is None:
                fail(f"{where}: no template {group.args[0]}")
        for index in (1, 2, 3):
            variable = template.attributes.get(f"variable_{index}") if template else None
            if variable is None:
                break
            values = group.complex.get(f"index_{index}") or template.complex.get(f"index_{index}")
            if not values:
                fail(f"{where}: no index_{index}")
            self.axes.append((variable, numbers(",".join(values[0]), where)))
        rows = group.complex.get("values")
        if not rows:
            fail(f"{where}: {group.kind} has no values")
        self.values = [numbers(row, where) for row in rows[0]]
        if len(self.axes) == 2:
            shape_ok = len(self.values) == len(self.axes[0][1]) and \
                all(len(row) == len(self.axes[1][1]) for row in self.values)
        elif len(self.axes) == 1:
            flat = [value for row in self.values for value in row]
            shape_ok = len(flat) == len(self.axes[0][1])
            self.values = [flat]
        else:
            shape_ok = len(self.values) == 1 and len(self.values[0]) == 1
        if not shape_ok:
            fail(f"{where}: {group.kind} does not fit its index")
        self.where = where

    @staticmethod
    def between(points, values, x):
        if len(points) == 1:
            return values[0]
        upper = max(1, min(len(points) - 1, bisect.bisect_left(points, x)))
        x0, x1 = points[upper - 1], points[upper]
        return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)

    def at(self, **point):
        for variable, _ in self.axes:
            if variable not in point:
                fail(f"{self.where}: no value for {variable}")
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            return self.between(self.axes[0][1], self.values[0], point[self.axes[0][0]])
        across = [self.between(self.axes[1][1], row, point[self.axes[1][0]]) for row in self.values]
        return self.between(self.axes[0][1], across, point[self.axes[0][0]])


def templates_of(library):
    return {group.args[0]: group for group in library.groups if group.kind.endswith("_template")}


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            for name in child.args:
                yield name, child
        elif child.kind == "bus":
            yield from pins_of(child)


def pin_capacitance(pin, edge, where):
    text = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance"))
    if text is None:
        fail(f"{where}: no capacitance")
    return number(text, where)


def timing_tables(timing, templates, path):
    return {group.kind: Table(group, templates, path) for group in timing.groups
            if group.kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                              "rise_constraint", "fall_constraint")}


# ==============================================================================
# Views
# ==============================================================================
class View:
    def __init__(self, path):
        library = read_liberty(path)
        templates = templates_of(library)
        unit = library.complex.get("capacitive_load_unit")
        if not unit or len(unit[0]) != 2:
            fail(f"{path}: no capacitive_load_unit")
        scale = {"pf": 1.0, "ff": 0.001}.get(unit[0][1].lower())
        if scale is None:
            fail(f"{path}: capacitive_load_unit {unit[0]} is neither pF nor fF")
        self.cap_pf = number(unit[0][0], path) * scale
        time_unit = library.attributes.get("time_unit")
        if time_unit != "1ns":
            fail(f"{path}: time_unit is {time_unit}, not 1ns")
        cells = library.children("cell")
        if len(cells) != 1:
            fail(f"{path}: {len(cells)} cells, not one")
        self.path = path
        self.pins = {}
        for name, pin in pins_of(cells[0]):
            where = f"{path}:{pin.line}"
            direction = pin.attributes.get("direction")
            if direction not in ("input", "output", "inout"):
                fail(f"{where}: pin {name} has no direction")
            arcs = []
            for timing in pin.children("timing"):
                kind = timing.attributes.get("timing_type")
                if kind is None:
                    fail(f"{path}:{timing.line}: timing group without timing_type")
                arcs.append((kind, timing.attributes.get("related_pin"),
                             "sdf_cond" in timing.attributes, timing_tables(timing, templates, path)))
            self.pins[name] = {"direction": direction, "pin": pin, "arcs": arcs, "where": where}

    def arcs(self, name, kind, early=None):
        found = [arc for arc in self.pins[name]["arcs"] if arc[0] == kind]
        if early is not None:
            found = [arc for arc in found if arc[2] == early]
        return found

    def capacitance_pf(self, name, edge):
        entry = self.pins[name]
        return pin_capacitance(entry["pin"], edge, entry["where"]) * self.cap_pf


# ==============================================================================
# Sign-off data of one corner
# ==============================================================================
class Signoff:
    def __init__(self, folder, corner):
        self.corner = corner
        self.timing = os.path.join(folder, "timing", MODE, corner)
        self.tsv = os.path.join(self.timing, "sta.tsv")
        self.read_tsv()
        self.read_report(os.path.join(folder, "report.json"))
        self.read_paths()
        self.read_libraries()
        self.read_spef(os.path.join(folder, "parasitics", f"{corner}.spef"))

    # --------------------------------------------------------------------------
    # Facts and constraints
    # --------------------------------------------------------------------------
    def read_tsv(self):
        self.period = None
        self.uncertainty = None
        self.derate = {}
        self.input_delay = {}
        self.output_delay = {}
        self.load = {}
        self.driver = {}
        self.slack_from = {}
        self.slack_to = {}
        self.references = {}
        self.sinks = {}
        self.ports = {}
        self.macro_clock_pins = []
        ended = False
        for count, line in enumerate(read_text(self.tsv).splitlines(), 1):
            where = f"{self.tsv}:{count}"
            fields = line.split("\t")
            kind = fields[0]
            if kind == "sdc":
                self.sdc_row(fields[1:], where)
            elif kind == "slack":
                if len(fields) != 7:
                    fail(f"{where}: cannot read the slack row")
                side, role, _, value, end, start = fields[1:]
                value = number(value, where)
                if side == "max" and role in ("setup", "output setup"):
                    if value < self.slack_from.get(start, (float("inf"),))[0]:
                        self.slack_from[start] = (value, end)
                    if role == "output setup" and value < self.slack_to.get(end, (float("inf"),))[0]:
                        self.slack_to[end] = (value, start)
            elif kind == "reference":
                if len(fields) != 4:
                    fail(f"{where}: cannot read the reference row")
                self.references[(fields[1], fields[2])] = number(fields[3], where)
            elif kind == "sink":
                if len(fields) != 4:
                    fail(f"{where}: cannot read the sink row")
                if fields[1] == CLOCK:
                    self.sinks[fields[2]] = number(fields[3], where)
            elif kind == "register":
                if len(fields) < 4 or fields[2] not in ("0", "1"):
                    fail(f"{where}: cannot read the register row")
                if fields[2] == "1":
                    self.macro_clock_pins.append(fields[1])
            elif kind == "port":
                if len(fields) < 6 or fields[2] not in ("input", "output", "inout", "tristate"):
                    fail(f"{where}: cannot read the port row")
                self.ports[fields[1]] = {"direction": fields[2], "constant": fields[4] == "1",
                                         "clock": fields[5] == "1"}
            elif kind == "end":
                ended = True
        if not ended:
            fail(f"{self.tsv}: no end row, the file is cut short")
        for label, value in (("create_clock", self.period), ("set_clock_uncertainty -setup", self.uncertainty)):
            if value is None:
                fail(f"{self.tsv}: no {label} of {CLOCK}")
        for side in ("early", "late"):
            if side not in self.derate:
                fail(f"{self.tsv}: no set_timing_derate -{side}")
        if not self.sinks:
            fail(f"{self.tsv}: no sink rows of {CLOCK}")

    def sdc_row(self, fields, where):
        command = fields[0]
        options, targets = self.options(fields[1:], where)
        if command == "create_clock":
            if options.get("-name") == CLOCK:
                self.period = number(options.get("-period", ""), where)
        elif command == "set_clock_uncertainty":
            if "-setup" in options and targets == [CLOCK]:
                self.uncertainty = number(options["-setup"], where)
        elif command == "set_timing_derate":
            if set(options) - {"-early", "-late"} or targets:
                fail(f"{where}: set_timing_derate with options this comparison does not model")
            for side in ("early", "late"):
                if f"-{side}" in options:
                    self.derate[side] = number(options[f"-{side}"], where)
        elif command in ("set_input_delay", "set_output_delay"):
            if "-max" not in options:
                return
            if options.get("-clock") != f"clocks:{CLOCK}" or "-clock_fall" in options:
                fail(f"{where}: {command} not from the rising edge of {CLOCK}")
            if len(options.get("value", [])) != 1:
                fail(f"{where}: {command} without one delay value")
            reference = options.get("-reference_pin", "")
            value = (number(options["value"][0], where), reference.removeprefix("pins:"))
            table = self.input_delay if command == "set_input_delay" else self.output_delay
            for target in targets:
                port = target.removeprefix("ports:")
                if port in table and table[port] != value:
                    fail(f"{where}: {port} has two {command} -max values")
                table[port] = value
        elif command == "set_load":
            if "-pin_load" not in options or len(targets) != 1:
                fail(f"{where}: cannot read set_load")
            self.load[targets[0].removeprefix("ports:")] = number(options["-pin_load"], where) * SIGNOFF_CAP_PF
        elif command == "set_driving_cell":
            for key in ("-lib_cell", "-pin", "-input_transition_rise", "-input_transition_fall"):
                if key not in options:
                    fail(f"{where}: set_driving_cell without {key}")
            driver = (options["-lib_cell"], options.get("-from_pin"), options["-pin"],
                      number(options["-input_transition_rise"], where),
                      number(options["-input_transition_fall"], where))
            for target in targets:
                self.driver[target.removeprefix("ports:")] = driver

    @staticmethod
    def options(fields, where):
        flags = {"-max", "-min", "-add_delay", "-rise", "-fall", "-clock_fall", "-network_latency_included",
                 "-source_latency_included"}
        options = {}
        targets = []
        index = 0
        while index < len(fields):
            field = fields[index]
            if field in flags:
                options[field] = True
                index += 1
            elif field.startswith("-") and not re.match(r"^-[0-9.]", field):
                if index + 1 >= len(fields):
                    fail(f"{where}: option {field} without a value")
                options[field] = fields[index + 1]
                index += 2
            elif re.match(r"^-?[0-9.]+(e-?[0-9]+)?$", field):
                options.setdefault("value", []).append(field)
                index += 1
            else:
                targets.append(field)
                index += 1
        return options, targets

    def read_report(self, path):
        try:
            figures = json.loads(read_text(path))["figures"]
        except (ValueError, KeyError) as error:
            fail(f"{path}: cannot read the figures ({error})")
        key = f"clock_arrival_{CLOCK}_{MODE}_{self.corner}_ns"
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: no figure {key}")
        self.clock_arrival = float(figures[key])

    # --------------------------------------------------------------------------
    # Port lines of the path reports
    # --------------------------------------------------------------------------
    def read_paths(self):
        self.port_lines = {"setup": {}, "hold": {}}
        line_form = re.compile(r"^\s*(?:\d+\s+)?([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+) \(in\)\s*$")
        for side in ("setup", "hold"):
            path = os.path.join(self.timing, f"{side}.rpt")
            for count, line in enumerate(read_text(path).splitlines(), 1):
                if "(in)" not in line:
                    continue
                match = line_form.match(line)
                if match is None:
                    fail(f"{path}:{count}: cannot read the port line")
                cap, slew, delay, time, edge, port = match.groups()
                self.port_lines[side].setdefault(port, []).append({
                    "cap": float(cap) * SIGNOFF_CAP_PF, "slew": float(slew), "delay": float(delay),
                    "time": float(time), "edge": "rise" if edge == "^" else "fall"})
        clock_lines = [line for line in self.port_lines["setup"].get(CLOCK, []) if line["edge"] == "rise"]
        if not clock_lines:
            fail(f"{self.timing}/setup.rpt: no rising {CLOCK} (in) line")
        self.clock_slew = clock_lines[0]["slew"]
        self.clock_load = clock_lines[0]["cap"]
        self.clock_driver_late = max(line["delay"] for line in clock_lines)
        self.clock_driver_early = min(line["delay"] for line in clock_lines)

    # --------------------------------------------------------------------------
    # Cell libraries and port loads
    # --------------------------------------------------------------------------
    def read_libraries(self):
        script = read_text(os.path.join(self.timing, "sta.tcl"))
        match = re.search(r"set ::so::libs \[list ((?:\"[^\"]+\"\s*)+)\]", script)
        if match is None:
            fail(f"{self.timing}/sta.tcl: no library list")
        self.cells = {}
        self.library_paths = re.findall(r'"([^"]+)"', match.group(1))
        for path in self.library_paths:
            library = read_liberty(path)
            templates = templates_of(library)
            for cell in library.children("cell"):
                self.cells[cell.args[0]] = (cell, templates, path)

    def cell_pin(self, cell_name, pin_name):
        if cell_name not in self.cells:
            fail(f"no cell {cell_name} in {', '.join(self.library_paths)}")
        cell, templates, path = self.cells[cell_name]
        for name, pin in pins_of(cell):
            if name == pin_name:
                return pin, templates, path
        fail(f"{path}: cell {cell_name} has no pin {pin_name}")

    def read_spef(self, path):
        names = {}
        self.wire_pf = {}
        self.net_pins = {}
        scale = None
        net = None
        in_connections = False
        for count, line in enumerate(read_text(path).splitlines(), 1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                units = {"PF": 1.0, "FF": 0.001}
                if len(fields) != 3 or fields[2].upper() not in units:
                    fail(f"{path}:{count}: cannot read the C_UNIT line")
                scale = number(fields[1], f"{path}:{count}") * units[fields[2].upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}:{count}: cannot read the D_NET line")
                name = names.get(fields[1], fields[1])
                net = name if name in self.ports else None
                if net is not None:
                    if scale is None:
                        fail(f"{path}: no C_UNIT line ahead of the nets")
                    self.wire_pf[net] = number(fields[2], f"{path}:{count}") * scale
                    self.net_pins[net] = []
                in_connections = False
            elif line.startswith("*CONN"):
                in_connections = net is not None
            elif line.startswith("*CAP") or line.startswith("*END"):
                in_connections = False
            elif in_connections and line.startswith("*I "):
                match = re.match(r"^\*I\s+(\S+):(\S+)\s+[IOB]\b.*\*D\s+(\S+)", line)
                if match is None:
                    fail(f"{path}:{count}: cannot read the connection")
                self.net_pins[net].append((match.group(3), match.group(2)))
            elif line.startswith("*") and " " in line and line[1:2].isdigit() and not self.wire_pf:
                key, value = line.split(None, 1)
                names[key] = value.strip()
        for port, entry in self.ports.items():
            if not entry["constant"] and port not in self.wire_pf:
                fail(f"{path}: no net for port {port}")

    def port_load(self, port, edge):
        total = self.wire_pf[port]
        for cell_name, pin_name in self.net_pins[port]:
            pin, _, path = self.cell_pin(cell_name, pin_name)
            if pin.attributes.get("direction") == "input":
                total += pin_capacitance(pin, edge, f"{path}:{pin.line}")
        return total

    # --------------------------------------------------------------------------
    # Driving cell of an input port
    # --------------------------------------------------------------------------
    def driver_tables(self, port):
        if port not in self.driver:
            fail(f"{self.tsv}: no set_driving_cell on {port}")
        cell_name, from_pin, to_pin, rise, fall = self.driver[port]
        pin, templates, path = self.cell_pin(cell_name, to_pin)
        timings = [timing for timing in pin.children("timing")
                   if timing.attributes.get("timing_type", "combinational") == "combinational"
                   and (from_pin is None or timing.attributes.get("related_pin") == from_pin)]
        if len(timings) != 1:
            fail(f"{path}: {len(timings)} arcs to {cell_name}/{to_pin}, so the driving arc is unclear")
        return timing_tables(timings[0], templates, path), {"rise": rise, "fall": fall}, cell_name

    def port_slew(self, port, edge):
        tables, transition, _ = self.driver_tables(port)
        return tables[f"{edge}_transition"].at(input_net_transition=transition[edge],
                                               total_output_net_capacitance=self.port_load(port, edge))

    # The port's arrival takes the driving cell's delay beyond its unloaded delay
    def driver_delay(self, port, edge):
        tables, transition, _ = self.driver_tables(port)
        table = tables[f"cell_{edge}"]
        loaded = table.at(input_net_transition=transition[edge],
                          total_output_net_capacitance=self.port_load(port, edge))
        unloaded = table.at(input_net_transition=transition[edge], total_output_net_capacitance=0.0)
        return loaded - unloaded


# ==============================================================================
# Comparison of one corner
# ==============================================================================
def fmt_ps(value):
    return f"{value * 1000:+.1f}"


def compare_corner(view, signoff):
    rows = []
    notes = []

    # Ports on both sides
    for port, entry in signoff.ports.items():
        if port not in view.pins:
            fail(f"{view.path}: no pin {port}, which sign-off times")
        if entry["direction"] != view.pins[port]["direction"]:
            fail(f"{view.path}: pin {port} is {view.pins[port]['direction']}, sign-off has {entry['direction']}")
    for port in view.pins:
        if port not in signoff.ports:
            fail(f"{signoff.tsv}: no port {port}, which the view has")
    inputs = [port for port, entry in signoff.ports.items()
              if entry["direction"] == "input" and not entry["constant"] and not entry["clock"]]
    outputs = [port for port, entry in signoff.ports.items() if entry["direction"] == "output"]

    # Port slews against the reported ones
    worst_gap = 0.0
    checked = 0
    for side in ("setup", "hold"):
        for port, lines in signoff.port_lines[side].items():
            if port == CLOCK:
                continue
            for line in lines:
                gap = signoff.port_slew(port, line["edge"]) - line["slew"]
                worst_gap = max(worst_gap, abs(gap))
                checked += 1
    if worst_gap > SLEW_TOLERANCE:
        fail(f"the {signoff.driver_tables(inputs[0])[2]} slews miss the reported port slews by "
             f"{worst_gap * 1000:.1f} ps at {signoff.corner}")
    clock_load_gap = signoff.port_load(CLOCK, "rise") - signoff.clock_load
    if abs(clock_load_gap) > 0.05 * signoff.clock_load:
        fail(f"{signoff.timing}/setup.rpt: {CLOCK} load {signoff.clock_load * 1000:.3f} fF, "
             f"computed {signoff.port_load(CLOCK, 'rise') * 1000:.3f} fF, so the report's unit is not fF")
    notes.append(f"input slews: {signoff.driver_tables(inputs[0])[2]} table at each port's load, "
                 f"{checked} reported port slews matched within {worst_gap * 1000:.1f} ps; "
                 f"clock slew {signoff.clock_slew * 1000:.1f} ps as reported on {CLOCK} (in)")
    late = signoff.derate["late"]
    clock_rise = signoff.clock_slew

    # --------------------------------------------------------------------------
    # Worst input setup
    # --------------------------------------------------------------------------
    candidates = []
    for port in inputs:
        arcs = [arc for arc in view.arcs(port, "setup_rising") if arc[1] == CLOCK]
        if not arcs:
            fail(f"{view.path}: input {port} has no setup_rising arc to {CLOCK}")
        for _, _, _, tables in arcs:
            for edge in ("rise", "fall"):
                table = tables.get(f"{edge}_constraint")
                if table is None:
                    fail(f"{view.path}: setup_rising arc of {port} has no {edge}_constraint")
                slew = signoff.port_slew(port, edge)
                value = table.at(related_pin_transition=clock_rise, constrained_pin_transition=slew)
                candidates.append((value, port, edge, slew))
    value, port, edge, slew = max(candidates)
    if port not in signoff.slack_from:
        fail(f"{signoff.tsv}: no setup path from {port}, the view's worst input")
    if port not in signoff.input_delay:
        fail(f"{signoff.tsv}: no set_input_delay -max on {port}")
    slack, endpoint = signoff.slack_from[port]
    delay, reference = signoff.input_delay[port]
    latency = reference_latency(signoff, reference)
    figure = signoff.period - signoff.uncertainty - slack - delay - latency
    terms = [
        ("reference latency launched at the late derate", (late - 1.0) * latency),
        (f"driving cell on {port} (computed)", late * signoff.driver_delay(port, edge)),
        (f"driving cell on {CLOCK} delays the capture", -signoff.clock_driver_early),
    ]
    rows.append({
        "item": "input setup", "pin": port, "view": value, "signoff": figure,
        "index": f"clock {clock_rise * 1000:.1f} ps, data {edge} {slew * 1000:.1f} ps",
        "terms": terms, "rest": "CRPR, extraction and timer",
        "meaning": f"T {signoff.period:g} - setup uncertainty {signoff.uncertainty:g} - slack {slack:.4f} "
                   f"(to {endpoint}) - input delay {delay:g} - reference latency {latency:.4f}",
    })

    # --------------------------------------------------------------------------
    # Worst clock to output
    # --------------------------------------------------------------------------
    candidates = []
    for port in outputs:
        arcs = [arc for arc in view.arcs(port, "rising_edge", early=False) if arc[1] == CLOCK]
        if not arcs:
            fail(f"{view.path}: output {port} has no late rising_edge arc from {CLOCK}")
        if port not in signoff.load:
            fail(f"{signoff.tsv}: no set_load on {port}")
        for _, _, _, tables in arcs:
            for edge in ("rise", "fall"):
                table = tables.get(f"cell_{edge}")
                if table is None:
                    fail(f"{view.path}: rising_edge arc of {port} has no cell_{edge}")
                load = signoff.load[port] + view.capacitance_pf(port, edge)
                value = table.at(input_net_transition=clock_rise, total_output_net_capacitance=load)
                candidates.append((value, port, edge, load))
    value, port, edge, load = max(candidates)
    if port not in signoff.slack_to:
        fail(f"{signoff.tsv}: no output setup path to {port}, the view's worst output")
    if port not in signoff.output_delay:
        fail(f"{signoff.tsv}: no set_output_delay -max on {port}")
    slack, startpoint = signoff.slack_to[port]
    delay, reference = signoff.output_delay[port]
    latency = reference_latency(signoff, reference)
    figure = signoff.period - signoff.uncertainty - delay + latency - slack
    terms = [
        ("reference latency captured at the late derate", -(late - 1.0) * latency),
        ("view arc holds no late derate", (late - 1.0) * value),
        (f"driving cell on {CLOCK} delays the launch", signoff.clock_driver_late),
    ]
    rows.append({
        "item": "clock to output", "pin": port, "view": value, "signoff": figure,
        "index": f"clock {clock_rise * 1000:.1f} ps, load {load * 1000:.2f} fF ({edge})",
        "terms": terms, "rest": "CRPR against the reference pin, extraction and timer",
        "meaning": f"T {signoff.period:g} - setup uncertainty {signoff.uncertainty:g} - output delay {delay:g} "
                   f"+ reference latency {latency:.4f} - slack {slack:.4f} (from {startpoint})",
    })

    # Sign-off's own worst pins by the same figures
    budget = signoff.period - signoff.uncertainty
    for label, table, slacks, side in (("input setup", signoff.input_delay, signoff.slack_from, -1.0),
                                       ("clock to output", signoff.output_delay, signoff.slack_to, 1.0)):
        figures = [(budget - slacks[pin][0] - delay + side * reference_latency(signoff, reference), pin)
                   for pin, (delay, reference) in table.items() if pin in slacks]
        if figures:
            top_figure, top_pin = max(figures)
            notes.append(f"sign-off's largest {label} figure: {top_pin} at {top_figure:.4f} ns")

    # --------------------------------------------------------------------------
    # Clock insertion delay
    # --------------------------------------------------------------------------
    latest = max(signoff.sinks.items(), key=lambda item: item[1])
    earliest = min(signoff.sinks.items(), key=lambda item: item[1])
    clock_driver = (signoff.clock_driver_late + signoff.clock_driver_early) / 2.0
    outside = f"{len(signoff.macro_clock_pins)} macro clock pins that sign-off leaves out of its sinks"
    for kind, sink, label, rest in (("max_clock_tree_path", latest, "latest", "extraction and timer"),
                                    ("min_clock_tree_path", earliest, "earliest", f"{outside}, extraction and timer")):
        arcs = view.arcs(CLOCK, kind)
        if len(arcs) != 1 or "cell_rise" not in arcs[0][3]:
            fail(f"{view.path}: {CLOCK} has no single {kind} arc with cell_rise")
        value = arcs[0][3]["cell_rise"].at(input_net_transition=clock_rise)
        terms = [
            (f"{label} sink against the mean ({sink[0]} at {sink[1]:.4f})", signoff.clock_arrival - sink[1]),
            (f"driving cell on {CLOCK}, underated", clock_driver),
        ]
        rows.append({
            "item": f"insertion {kind[:3]}", "pin": CLOCK, "view": value, "signoff": signoff.clock_arrival,
            "index": f"clock {clock_rise * 1000:.1f} ps",
            "terms": terms, "rest": rest,
            "meaning": f"mean arrival over {len(signoff.sinks)} register clock pins "
                       f"(clock_arrival_{CLOCK}_{MODE}_{signoff.corner}_ns)",
        })
    return rows, notes


def reference_latency(signoff, reference):
    if not reference:
        return 0.0
    key = (CLOCK, reference)
    if key not in signoff.references:
        fail(f"{signoff.tsv}: no reference row for {reference}")
    return signoff.references[key]


# ==============================================================================
# Report
# ==============================================================================
def report(results):
    lines = []
    header = f"{'corner':<6} {'item':<16} {'pin':<18} {'view ns':>9} {'sign-off ns':>11} {'diff ps':>8} {'':4} index"
    lines.append(header)
    lines.append("-" * len(header))
    flagged = []
    for corner, rows, _ in results:
        for row in rows:
            difference = (row["view"] - row["signoff"]) * 1000.0
            flag = "FLAG" if abs(difference) > FLAG_PS else ""
            lines.append(f"{corner:<6} {row['item']:<16} {row['pin']:<18} {row['view']:>9.4f} "
                         f"{row['signoff']:>11.4f} {difference:>+8.1f} {flag:4} {row['index']}")
            if flag:
                flagged.append((corner, row, difference))
    lines.append("")
    lines.append("View figures")
    lines.append("  input setup      largest setup_rising constraint (rise or fall) over the inputs, at sign-off's slews")
    lines.append("  clock to output  largest late rising_edge cell_rise or cell_fall over the outputs, at sign-off's")
    lines.append("                   clock slew and a load of set_load plus the pin's own capacitance")
    lines.append("  insertion        max_clock_tree_path and min_clock_tree_path cell_rise at sign-off's clock slew")
    lines.append("")
    lines.append("Sign-off figures")
    for corner, rows, notes in results:
        for row in rows:
            lines.append(f"  {corner:<6} {row['item']:<16} {row['meaning']}")
        for note in notes:
            lines.append(f"  {corner:<6} {note}")
    lines.append("")
    lines.append(f"Causes of the rows over {FLAG_PS:g} ps (shares of view minus sign-off, ps)")
    for corner, row, difference in flagged:
        lines.append(f"  {corner} {row['item']} {row['pin']}: {difference:+.1f}")
        explained = 0.0
        for label, value in row["terms"]:
            lines.append(f"    {fmt_ps(-value):>8}  {label}")
            explained -= value
        lines.append(f"    {difference - explained * 1000:>+8.1f}  rest: {row['rest']}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off Liberty views with sign-off timing.")
    parser.add_argument("--views", required=True, help="folder of ossipee_<corner>.lib")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run")
    parser.add_argument("--top", default="ossipee")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--out", help="file for the table; written only when the comparison runs through")
    args = parser.parse_args()
    if args.out and os.path.exists(args.out):
        os.remove(args.out)
    try:
        results = []
        for corner in args.corners.split(","):
            if corner not in CORNERS:
                fail(f"unknown corner {corner}")
            view = View(os.path.join(args.views, f"{args.top}_{corner}.lib"))
            signoff = Signoff(args.signoff, CORNERS[corner])
            rows, notes = compare_corner(view, signoff)
            results.append((corner, rows, notes))
    except CheckError as error:
        print(f"FAIL compare_views: {error}", file=sys.stderr)
        return 1
    text = f"Written by compare_views.py from {args.views} and {args.signoff}\n\n" + report(results)
    print(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as channel:
            channel.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
