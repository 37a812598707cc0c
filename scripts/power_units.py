#!/usr/bin/env python3
# =============================================================================
# power_units.py    Power of each unit from the instance report
# =============================================================================
"""Group the power of every instance by unit.

usage: power_units.py NETLIST INSTANCE_REPORT

Registers keep their unit in their name. A combinational cell takes the unit
of the nearest register or output port that it feeds, found by a search
backward from every register's data pins and every output port at once. A
clock tree cell takes the unit of most of the clock pins below it.
"""

import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "COUT", "SUM"}
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELL = re.compile(r"^sg13g2_s?dfr")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def unit_of(name):
    name = name.lstrip("\\")
    if name.startswith("spare_"):
        return "spares"
    head = name.split(".", 1)[0]
    if head.endswith("_gate"):
        return "top"
    return head if head.startswith("u_") and "." in name else "top"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    text = open(sys.argv[1]).read()
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins)
        for pin, joined in list(pins.items()):
            # A bus pin of a macro takes a concatenation of nets
            nets = [part.strip() for part in joined.strip("{} ").split(",")] if "," in joined else [joined]
            for index, net in enumerate(nets):
                if not net:
                    continue
                key = pin if len(nets) == 1 else f"{pin}.{index}"
                pins[key] = net
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    if not cells:
        sys.exit("power units: no instance in " + sys.argv[1])

    # Clock network: cells whose outputs reach clock pins through buffers
    clock_nets = set()
    pending = [net for net, pin_loads in loads.items()
               if any(pin == "CLK" and FLOP_CELL.match(cells[c][0]) for c, pin in pin_loads)]
    clock_cells = set()
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        master, pins = cells[driver]
        if CLOCK_CELL.match(master) or master == GATE_CELL:
            clock_cells.add(driver)
            source = pins.get("A") or pins.get("CLK")
            if source:
                pending.append(source)

    # Units: registers by name, others by a search backward from the data pins
    unit = {}
    frontier = collections.deque()
    for name, (master, pins) in cells.items():
        if FLOP_CELL.match(master) or master.startswith("RM_") or master == GATE_CELL:
            unit[name] = unit_of(name)
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and pin != "CLK" and net:
                    frontier.append((net, unit[name]))
    for width, port in re.findall(r"^\s*output\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M):
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            frontier.extend((f"{port}[{bit}]", "output ports") for bit in range(low, high + 1))
        else:
            frontier.append((port, "output ports"))
    while frontier:
        net, label = frontier.popleft()
        driver = drivers.get(net)
        if driver is None or driver in unit or driver in clock_cells:
            continue
        unit[driver] = label
        for pin, source in cells[driver][1].items():
            if pin not in OUTPUT_PINS and source:
                frontier.append((source, label))

    # Clock buffers: the unit of most clock pins below
    for name in clock_cells:
        if cells[name][0] == GATE_CELL:
            continue
        below = collections.Counter()
        stack = [pins_net for pin, pins_net in cells[name][1].items() if pin in OUTPUT_PINS]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if load in clock_cells:
                    stack.extend(n for p, n in cells[load][1].items() if p in OUTPUT_PINS)
                elif load in unit:
                    below[unit[load]] += 1
        unit[name] = below.most_common(1)[0][0] if below else "top"

    # Power per instance: internal switching leakage total name
    table = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    seen = 0
    for line in open(sys.argv[2]):
        fields = line.split()
        if len(fields) != 5:
            continue
        try:
            total = float(fields[3])
        except ValueError:
            continue
        name = fields[4].replace("\\", "")
        if name not in cells:
            continue
        seen += 1
        master = cells[name][0]
        if name in clock_cells:
            group = 1
        elif FLOP_CELL.match(master):
            group = 0
        elif master.startswith("RM_"):
            continue
        else:
            group = 2
        table[unit.get(name, "unreached")][group] += total
    if seen < 0.99 * len(cells):
        sys.exit(f"power units: {seen} of {len(cells)} instances in the report")

    print(f"{'Unit':<18} {'Registers':>10} {'Clock':>8} {'Logic':>8} {'Total':>8}   (mW)")
    sums = [0.0, 0.0, 0.0]
    for name, values in sorted(table.items(), key=lambda item: -sum(item[1])):
        print(f"{name:<18} {values[0]*1e3:10.3f} {values[1]*1e3:8.3f} {values[2]*1e3:8.3f} {sum(values)*1e3:8.3f}")
        sums = [a + b for a, b in zip(sums, values)]
    print(f"{'standard cells':<18} {sums[0]*1e3:10.3f} {sums[1]*1e3:8.3f} {sums[2]*1e3:8.3f} {sum(sums)*1e3:8.3f}")


if __name__ == "__main__":
    main()
