# =============================================================================
# gating_monitor.py    Clock gates and register banks of a netlist
# =============================================================================

import argparse
import json
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
STALL_REGISTER = "u_output.stall"

# Sampled at each rising edge, in the trace's order
PORTS = [
    "core_rst_n", "s_raw_tvalid", "s_raw_tready", "s_raw_tuser[1]", "s_raw_tuser[0]", "s_raw_tlast",
    "m_luma_tvalid", "m_luma_tready", "m_luma_tuser", "m_luma_tlast",
    "m_chroma_tvalid", "m_chroma_tready", "m_chroma_tuser", "m_chroma_tlast",
]


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\-+*\[\]\']+|[(){};:,]', re.S)


def liberty_groups(text):
    """The tokens of each cell's group, by cell name"""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    cells = {}
    depth = 0
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
        elif token == "cell" and depth == 1 and tokens[index + 1] == "(":
            name = tokens[index + 2].strip('"')
            end = index + 4
            assert tokens[end] == "{", name
            start = end + 1
            level = 1
            end = start
            while level:
                if tokens[end] == "{":
                    level += 1
                elif tokens[end] == "}":
                    level -= 1
                end += 1
            cells[name] = tokens[start:end - 1]
            index = end
            continue
        index += 1
    return cells


def cell_kind(tokens):
    """Kind of a cell from its Liberty body: flop, latch, gate or logic, with
    its pins as {name: (direction, function)}."""
    pins = {}
    kind = "logic"
    depth = 0
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
        elif depth == 0 and token in ("ff", "ff_bank") and tokens[index + 1] == "(":
            kind = "flop"
        elif depth == 0 and token in ("latch", "latch_bank") and tokens[index + 1] == "(":
            kind = "latch" if kind == "logic" else kind
        elif depth == 0 and token == "clock_gating_integrated_cell":
            kind = "gate"
        elif depth == 0 and token == "pin" and tokens[index + 1] == "(":
            name = tokens[index + 2].strip('"')
            start = index + 5
            level = 1
            end = start
            while level:
                if tokens[end] == "{":
                    level += 1
                elif tokens[end] == "}":
                    level -= 1
                end += 1
            direction = None
            function = None
            inner = 0
            for position in range(start, end - 1):
                if tokens[position] == "{":
                    inner += 1
                elif tokens[position] == "}":
                    inner -= 1
                elif inner == 0 and tokens[position] in ("direction", "function") and tokens[position + 1] == ":":
                    value = tokens[position + 2].strip('"')
                    if tokens[position] == "direction":
                        direction = value
                    else:
                        function = value
            pins[name] = (direction, function)
            index = end
            continue
        index += 1
    return kind, pins


def read_liberty(path):
    with open(path) as handle:
        cells = liberty_groups(handle.read())
    library = {}
    for name, tokens in cells.items():
        kind, pins = cell_kind(tokens)
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        entry = {"kind": kind, "outputs": outputs, "inputs": inputs}
        if kind == "logic" and len(outputs) == 1 and len(inputs) == 1:
            function = (pins[outputs[0]][1] or "").replace(" ", "").replace("(", "").replace(")", "")
            if function == inputs[0]:
                entry["kind"] = "buffer"
            elif function in ("!" + inputs[0], inputs[0] + "'"):
                entry["kind"] = "inverter"
        if kind == "flop":
            functions = {pin: pins[pin][1] for pin in outputs}
            entry["q"] = next((pin for pin in outputs if functions[pin] in ("IQ", '"IQ"')), outputs[0])
        library[name] = entry
    return library


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def net_key(tokens):
    """One connection as text: an escaped name keeps its backslash, and a
    bit select is written name[i]."""
    text = ""
    for token in tokens:
        text += token if not token.startswith("\\") else token + " "
    return text.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = NETLIST_TOKEN.findall(text)
    modules = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        name = tokens[index + 1]
        index += 2
        statement = []
        instances = []
        assigns = []
        while tokens[index] != "endmodule":
            token = tokens[index]
            index += 1
            if token != ";":
                statement.append(token)
                continue
            parsed = statement_instance(statement)
            if parsed:
                instances.append(parsed)
            elif statement and statement[0] == "assign" and "=" in statement:
                equal = statement.index("=")
                assigns.append((net_key(statement[1:equal]), net_key(statement[equal + 1:])))
            statement = []
        modules.append({"name": name, "instances": instances, "assigns": assigns})
        index += 1
    return modules


DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter",
                "localparam", "defparam", "(", "module"}


def statement_instance(statement):
    """(cell, instance, {pin: net}) of an instance statement, else None"""
    if len(statement) < 4 or statement[0] in DECLARATIONS:
        return None
    cell = statement[0]
    position = 1
    if statement[position] == "#":
        level = 0
        position += 1
        while True:
            if statement[position] == "(":
                level += 1
            elif statement[position] == ")":
                level -= 1
                if level == 0:
                    position += 1
                    break
            position += 1
    instance = statement[position].lstrip("\\")
    position += 1
    if statement[position] != "(":
        return None
    connections = {}
    position += 1
    while position < len(statement) and statement[position] != ")":
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != ".":
            raise NetlistError(f"{instance}: connections by position are not read")
        pin = statement[position + 1]
        assert statement[position + 2] == "(", instance
        position += 3
        level = 1
        start = position
        while level:
            if statement[position] == "(":
                level += 1
            elif statement[position] == ")":
                level -= 1
            position += 1
        connections[pin] = net_key(statement[start:position - 1]) or None
    return cell, instance, connections


# -----------------------------------------------------------------------------
# Registers and gates
# -----------------------------------------------------------------------------
SYNTHESIS_SUFFIX = re.compile(r"\$.*$")
TRAILING_INDEX = re.compile(r"(\[\d+\]|_reg)$")


def register_name(instance):
    """RTL register of a flop: the name without its synthesis suffix and bit
    index. Spare flops are grouped by island and cell."""
    name = SYNTHESIS_SUFFIX.sub("", instance)
    while TRAILING_INDEX.search(name):
        name = TRAILING_INDEX.sub("", name)
    if name == instance and name.startswith("spare_"):
        name = re.sub(r"_\d+$", "", name)
    return name


def unit_of(name, units):
    first = name.split(".")[0]
    if first.startswith("spare_"):
        return "spare"
    return first if first in units else "top"


def field_of(instance, widths):
    """Field of a flop in a register split into fields of a fixed width, by
    its bit index"""
    register = register_name(instance)
    for pattern, width in widths:
        if pattern.fullmatch(register):
            index = re.search(r"\[(\d+)\]$", SYNTHESIS_SUFFIX.sub("", instance))
            if index:
                first = int(index.group(1)) // width * width
                return f"bits {first} to {first + width - 1}"
    return None


def build_map(netlist_path, liberty_path, splits=()):
    library = read_liberty(liberty_path)
    if GATE_CELL not in library:
        raise NetlistError(f"{liberty_path} has no cell {GATE_CELL}")
    modules = read_netlist(netlist_path)
    tops = [module for module in modules if any(cell == GATE_CELL for cell, _, _ in module["instances"])]
    if len(tops) != 1:
        raise NetlistError(f"{netlist_path}: {len(tops)} modules hold {GATE_CELL} cells, expected 1 flat module")
    top = tops[0]

    # Drivers of each net
    drivers = {}
    for cell, instance, connections in top["instances"]:
        entry = library.get(cell)
        if cell == GATE_CELL:
            outputs = ["GCLK"]
        elif entry:
            outputs = entry["outputs"]
        else:
            continue
        for pin in outputs:
            net = connections.get(pin)
            if net:
                drivers[net] = (cell, instance, pin, connections)
    aliases = {target: source for target, source in top["assigns"]}

    def clock_source(net):
        """The gate whose GCLK reaches the net through buffers, or the clock
        port, with the number of inverters passed"""
        inverted = 0
        seen = set()
        while net and net not in seen:
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                return net, inverted
            cell, instance, pin, connections = drivers[net]
            if cell == GATE_CELL:
                return instance, inverted
            kind = library[cell]["kind"]
            if kind not in ("buffer", "inverter"):
                return f"{instance}/{pin}", inverted
            inverted += kind == "inverter"
            net = connections.get(library[cell]["inputs"][0])
        return str(net), inverted

    gates = []
    flops = []
    for cell, instance, connections in top["instances"]:
        if cell == GATE_CELL:
            source, inverted = clock_source(connections.get("CLK"))
            gates.append({"name": instance, "clock": source, "inverted": inverted})
        elif library.get(cell, {}).get("kind") == "flop":
            source, inverted = clock_source(connections.get("CLK"))
            flop = {"name": instance, "cell": cell, "q": library[cell]["q"], "clock": source,
                    "inverted": inverted, "register": register_name(instance), "label": None,
                    "field": field_of(instance, splits)}
            data = connections.get("D")
            if instance.startswith("spare_") and data in drivers and library[drivers[data][0]]["inputs"]:
                flop["register"] = instance
                flop["label"] = "D " + data.lstrip("\\")
            flops.append(flop)
        elif library.get(cell, {}).get("kind") == "latch":
            raise NetlistError(f"latch {instance} ({cell}) is not traced")
    if not gates or not flops:
        raise NetlistError(f"{netlist_path}: {len(gates)} clock gates and {len(flops)} flops")

    gate_names = {gate["name"] for gate in gates}
    units = {flop["register"].split(".")[0] for flop in flops if "." in flop["register"]}
    for gate in gates:
        gate["unit"] = unit_of(gate["name"], units)
        gate["parent"] = gate["clock"] if gate["clock"] in gate_names else None
    for flop in flops:
        flop["gate"] = flop["clock"] if flop["clock"] in gate_names else None
        flop["unit"] = unit_of(flop["register"], units)
    odd = [item["name"] for item in gates + flops if item["inverted"] % 2]
    if odd:
        raise NetlistError(f"clock inverted on the way to {len(odd)} cells, such as {odd[0]}")

    stall = [flop for flop in flops if flop["register"] == STALL_REGISTER]
    if len(stall) != 1:
        raise NetlistError(f"{len(stall)} flops of the stall register {STALL_REGISTER}, expected 1")

    # Segments: the flops of one register behind one gate, in trace order
    flops.sort(key=lambda flop: (flop["unit"], flop["register"], flop["gate"] or "",
                                 -1 if flop["field"] is None else int(flop["field"].split()[1]), flop["name"]))
    segments = []
    for position, flop in enumerate(flops):
        key = (flop["register"], flop["gate"], flop["field"])
        if not segments or (segments[-1]["register"], segments[-1]["gate"], segments[-1]["field"]) != key:
            segments.append({"register": flop["register"], "unit": flop["unit"], "gate": flop["gate"],
                             "clock": flop["clock"], "label": flop["label"], "field": flop["field"],
                             "low": position, "high": position})
        segments[-1]["high"] = position
    for segment in segments:
        segment["flops"] = segment["high"] - segment["low"] + 1
    gates.sort(key=lambda gate: (gate["unit"], gate["name"]))
    for gate in gates:
        gate["flops"] = sum(segment["flops"] for segment in segments if segment["gate"] == gate["name"])

    return {
        "netlist": netlist_path,
        "top": top["name"],
        "ports": PORTS + ["stall"],
        "stall_flop": stall[0]["name"],
        "gates": gates,
        "segments": segments,
        "flops": [{"name": flop["name"], "q": flop["q"]} for flop in flops],
    }


# -----------------------------------------------------------------------------
# Monitor
# -----------------------------------------------------------------------------
def escaped(name):
    return "\\" + name + " "


def pin_reference(instance, pin):
    return f"{escaped(instance)}.{pin}"


def write_monitor(layout, path):
    gates = layout["gates"]
    flops = layout["flops"]
    segments = layout["segments"]
    ports = PORTS
    lines = []
    add = lines.append
    add("// " + "=" * 77)
    add("// gating_monitor.sv    Gate edges and register loads of " + layout["top"] + " per cycle")
    add("// " + "=" * 77)
    add("// Written by scripts/gating_monitor.py from " + layout["netlist"])
    add("")
    add("module gating_monitor #(")
    add(f"  parameter int GATES    = {len(gates)},")
    add(f"  parameter int FLOPS    = {len(flops)},")
    add(f"  parameter int SEGMENTS = {len(segments)}")
    add(") (")
    add("  input logic                core_clk,")
    add(f"  input logic [{len(ports) - 1}:0]         ports,")
    add("  input logic                stall,")
    add("  input logic [GATES-1:0]    gated_clk,")
    add("  input logic [FLOPS-1:0]    flop_q")
    add(");")
    add("")
    add("  integer                trace;")
    add("  string                 path;")
    add("  int                    edges     = 0;")
    add("  realtime               edge_time = 0;")
    add(f"  logic [{len(ports)}:0]          sampled;")
    add("  logic [GATES-1:0]      opened    = '0;")
    add("  logic [FLOPS-1:0]      previous;")
    add("  logic [SEGMENTS-1:0]   changed;")
    add("")
    add("  initial begin")
    add('    if (!$value$plusargs("gating_trace=%s", path))')
    add('      path = "gating.trace";')
    add('    trace = $fopen(path, "w");')
    add("    if (trace == 0)")
    add('      $fatal(1, "gating monitor: cannot write %s", path);')
    add('    $fwrite(trace, "# edge time_ns ports gates segments\\n");')
    add("  end")
    add("")
    add("  // Edges of each gate, cleared after every cycle's line")
    add("  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate")
    add("    always @(posedge gated_clk[gate])")
    add("      opened[gate] = 1'b1;")
    add("  end")
    add("")
    add("  // Ports and stall as the rising edge samples them")
    add("  always @(posedge core_clk) begin")
    add("    edges++;")
    add("    edge_time = $realtime;")
    add("    sampled   = {ports, stall};")
    add("  end")
    add("")
    add("  // The flops and gates have settled by the falling edge. A segment whose")
    add("  // gate passed an edge while its value was unknown counts as loaded, since")
    add("  // the simulation cannot tell that its value stayed.")
    add("  always @(negedge core_clk) begin")
    gate_index = {gate["name"]: position for position, gate in enumerate(gates)}
    for index, segment in enumerate(segments):
        bits = f"[{segment['high']}:{segment['low']}]"
        if segment["gate"] in gate_index:
            add(f"    changed[{index}] = flop_q{bits} !== previous{bits}"
                f" || (opened[{gate_index[segment['gate']]}] && $isunknown(previous{bits}));")
        else:
            add(f"    changed[{index}] = flop_q{bits} !== previous{bits};")
    add("    previous = flop_q;")
    add('    $fwrite(trace, "%0d %0.3f %b %h %h\\n", edges, edge_time, sampled, opened, changed);')
    add("    opened = '0;")
    add("  end")
    add("")
    add("  final")
    add("    $fclose(trace);")
    add("")
    add("endmodule")
    add("")
    add(f"bind {layout['top']} gating_monitor u_gating_monitor (")
    add("  .core_clk  (core_clk),")
    add("  .ports     ({" + ", ".join(ports) + "}),")
    stall_q = next(flop["q"] for flop in flops if flop["name"] == layout["stall_flop"])
    add("  .stall     (" + pin_reference(layout["stall_flop"], stall_q) + "),")
    add("  .gated_clk ({")
    references = [pin_reference(gate["name"], "GCLK") for gate in reversed(gates)]
    add(",\n".join("    " + reference for reference in references))
    add("  }),")
    add("  .flop_q    ({")
    references = [pin_reference(flop["name"], flop["q"]) for flop in reversed(flops)]
    add(",\n".join("    " + reference for reference in references))
    add("  })")
    add(");")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Monitor of the clock gates and register banks of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("monitor")
    parser.add_argument("map")
    parser.add_argument("--split", action="append", default=[], metavar="REGISTER=WIDTH",
                        help="trace a register in fields of WIDTH bits; * in REGISTER matches within a name")
    arguments = parser.parse_args()
    splits = []
    for item in arguments.split:
        register, _, width = item.rpartition("=")
        pattern = re.escape(register).replace("\\*", "[^.]*")
        splits.append((re.compile(pattern), int(width)))
    try:
        layout = build_map(arguments.netlist, arguments.liberty, splits)
    except (OSError, NetlistError) as error:
        print(f"gating monitor: {error}", file=sys.stderr)
        return 1
    write_monitor(layout, arguments.monitor)
    with open(arguments.map, "w") as handle:
        json.dump(layout, handle, indent=1)
    ungated = sum(segment["flops"] for segment in layout["segments"] if segment["gate"] is None)
    print(f"gating monitor: {len(layout['gates'])} clock gates, {len(layout['flops'])} flops "
          f"({ungated} on the free-running clock), {len(layout['segments'])} register segments, "
          f"stall flop {layout['stall_flop']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
