# =============================================================================
# bank_activity.py    Register loads and gate edges of one bench run
# =============================================================================

import argparse
import json
import re
import sys


class TraceError(Exception):
    pass


# -----------------------------------------------------------------------------
# Trace of a run
# -----------------------------------------------------------------------------
class Trace:
    """One line per rising edge: the ports and stall as the edge samples
    them, the gates that passed it and the register segments that changed
    at it. Edges are counted from 1."""

    def __init__(self, layout, path):
        self.layout = layout
        self.port_index = {name: position for position, name in enumerate(layout["ports"])}
        self.edges = []
        self.times = []
        self.ports = []
        self.gates = []
        self.segments = []
        try:
            handle = open(path)
        except OSError as error:
            raise TraceError(f"cannot read the trace {path}: {error.strerror}")
        with handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#"):
                    continue
                fields = line.split()
                if len(fields) != 5 or len(fields[2]) != len(layout["ports"]):
                    raise TraceError(f"{path}:{number}: not a trace line")
                self.edges.append(int(fields[0]))
                self.times.append(float(fields[1]))
                self.ports.append(fields[2])
                self.gates.append(int(fields[3], 16))
                self.segments.append(int(fields[4], 16))
        if not self.edges:
            raise TraceError(f"{path} holds no edge")

    def __len__(self):
        return len(self.edges)

    def high(self, index, port):
        return self.ports[index][self.port_index[port]] == "1"

    def settled(self):
        """Indices of the edges clear of reset: core_rst_n sampled high at
        the edge and at the one before, so that the reset register is clear
        and no gate is forced open"""
        return [index for index in range(1, len(self)) if self.high(index, "core_rst_n")
                and self.high(index - 1, "core_rst_n")]

    def window(self, from_ns, to_ns):
        return [index for index, time in enumerate(self.times) if from_ns <= time <= to_ns]


def gate_masks(layout):
    return {gate["name"]: 1 << position for position, gate in enumerate(layout["gates"])}


def bank_masks(layout):
    """Segments clocked by each gate, and by the free-running clock"""
    masks = {}
    for position, segment in enumerate(layout["segments"]):
        masks[segment["gate"]] = masks.get(segment["gate"], 0) | (1 << position)
    return masks


def register_masks(layout):
    masks = {}
    for position, segment in enumerate(layout["segments"]):
        masks[segment["register"]] = masks.get(segment["register"], 0) | (1 << position)
    return masks


def count(trace, indices, mask, column):
    values = trace.gates if column == "gates" else trace.segments
    return sum(1 for index in indices if values[index] & mask)


def bench_figures(log_path):
    figures = {}
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"FIGURE (\S+) (\S+)$", line.strip())
            if match:
                figures[match.group(1)] = match.group(2)
    return figures


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def share(part, whole):
    return f"{100.0 * part / whole:5.1f}%" if whole else "    -"


def write_table(layout, trace, log_path, out):
    figures = bench_figures(log_path)
    if "power_from_ns" not in figures or "power_to_ns" not in figures:
        raise TraceError(f"{log_path} gives no power window")
    from_ns = float(figures["power_from_ns"])
    to_ns = float(figures["power_to_ns"])
    window = trace.window(from_ns, to_ns)
    run = trace.settled()
    if not window or not run:
        raise TraceError("the power window or the run holds no edge")

    gates = gate_masks(layout)
    registers = {}
    for position, segment in enumerate(layout["segments"]):
        entry = registers.setdefault(segment["register"], {"unit": segment["unit"], "flops": 0, "gates": [],
                                                           "mask": 0, "label": segment.get("label")})
        entry["flops"] += segment["flops"]
        entry["gates"].append(segment["gate"] or ("free-running" if segment["clock"] == "core_clk"
                                                  else segment["clock"]))
        entry["mask"] |= 1 << position
        if segment.get("field") is not None:
            field = entry.setdefault("fields", {}).setdefault(segment["field"], {"flops": 0, "mask": 0})
            field["flops"] += segment["flops"]
            field["mask"] |= 1 << position
    banks = bank_masks(layout)

    lines = []
    add = lines.append
    add(f"Bank activity of {layout['netlist']}")
    add(f"Power window: edges {trace.edges[window[0]]} to {trace.edges[window[-1]]}, {len(window)} cycles "
        f"({from_ns:.0f} to {to_ns:.0f} ns)")
    add(f"Whole run after reset: edges {trace.edges[run[0]]} to {trace.edges[run[-1]]}, {len(run)} cycles")
    add("Loads: cycles in which at least one flop of the register changes. Opens: rising edges passed.")
    add("")

    units = sorted({entry["unit"] for entry in registers.values()} | {gate["unit"] for gate in layout["gates"]},
                   key=lambda unit: (unit in ("top", "spare"), unit))
    labels = [name + (f" ({entry['label']})" if entry["label"] else "") for name, entry in registers.items()]
    width = max(len(name) for name in labels + list(gates)) + 2
    gate_width = max(len(name) for name in gates) + 2
    for unit in units:
        unit_registers = sorted(name for name, entry in registers.items() if entry["unit"] == unit)
        unit_gates = [gate for gate in layout["gates"] if gate["unit"] == unit]
        flops = sum(registers[name]["flops"] for name in unit_registers)
        unit_mask = 0
        for name in unit_registers:
            unit_mask |= registers[name]["mask"]
        add("-" * 79)
        add(f"{unit}: {len(unit_registers)} registers, {flops} flops, {len(unit_gates)} gates; "
            f"any register loads in {share(count(trace, window, unit_mask, 'segments'), len(window)).strip()} "
            f"of the window")
        add("-" * 79)
        if unit_registers:
            add(f"{'Register':<{width}}{'Flops':>6}  {'Gate':<{gate_width}}{'Window':>8} {'Share':>6}"
                f"{'Run':>8} {'Share':>6}")
            for name in unit_registers:
                entry = registers[name]
                window_loads = count(trace, window, entry["mask"], "segments")
                run_loads = count(trace, run, entry["mask"], "segments")
                label = name + (f" ({entry['label']})" if entry["label"] else "")
                add(f"{label:<{width}}{entry['flops']:>6}  {', '.join(sorted(set(entry['gates']))):<{gate_width}}"
                    f"{window_loads:>8} {share(window_loads, len(window))}{run_loads:>8} "
                    f"{share(run_loads, len(run))}")
                for bits, field in sorted(entry.get("fields", {}).items(), key=lambda item: int(item[0].split()[1])):
                    window_loads = count(trace, window, field["mask"], "segments")
                    run_loads = count(trace, run, field["mask"], "segments")
                    add(f"{'  ' + bits:<{width}}{field['flops']:>6}  {'':<{gate_width}}"
                        f"{window_loads:>8} {share(window_loads, len(window))}{run_loads:>8} "
                        f"{share(run_loads, len(run))}")
        if unit_gates:
            add("")
            add(f"{'Gate':<{width}}{'Flops':>6}  {'Clocked by':<{gate_width}}{'Window':>8} {'Share':>6}"
                f"{'Run':>8} {'Share':>6}  Bank loads in the window")
            for gate in unit_gates:
                mask = gates[gate["name"]]
                window_opens = count(trace, window, mask, "gates")
                run_opens = count(trace, run, mask, "gates")
                bank = banks.get(gate["name"], 0)
                bank_loads = count(trace, window, bank, "segments") if bank else 0
                add(f"{gate['name']:<{width}}{gate['flops']:>6}  {gate['parent'] or gate['clock']:<{gate_width}}"
                    f"{window_opens:>8} {share(window_opens, len(window))}{run_opens:>8} "
                    f"{share(run_opens, len(run))}  {bank_loads if bank else '-'}")
        add("")

    total_flops = sum(segment["flops"] for segment in layout["segments"])
    all_mask = (1 << len(layout["segments"])) - 1
    add(f"FIGURE bank_window_cycles {len(window)}")
    add(f"FIGURE bank_run_cycles {len(run)}")
    add(f"FIGURE bank_flops {total_flops}")
    add(f"FIGURE bank_registers {len(registers)}")
    add(f"FIGURE bank_gates {len(gates)}")
    add(f"FIGURE bank_any_load_share {100.0 * count(trace, window, all_mask, 'segments') / len(window):.1f}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Register loads and gate edges of one bench run")
    parser.add_argument("map")
    parser.add_argument("trace")
    parser.add_argument("log")
    parser.add_argument("table")
    arguments = parser.parse_args()
    try:
        with open(arguments.map) as handle:
            layout = json.load(handle)
        trace = Trace(layout, arguments.trace)
        write_table(layout, trace, arguments.log, arguments.table)
    except (OSError, TraceError) as error:
        print(f"bank activity: {error}", file=sys.stderr)
        return 1
    with open(arguments.table) as handle:
        sys.stdout.write(handle.read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
