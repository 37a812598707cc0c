#!/usr/bin/env python3
# ==============================================================================
# worst_paths.py    Summary of the worst paths of a timing report
# ==============================================================================
"""Usage: worst_paths.py REPORT [COUNT]

Reads a path report in OpenSTA's full format (fields fanout, cap, slew,
delay, time) and prints, for each of the first COUNT paths: start, end,
slack, launch and capture clock latency, data delay, cell stages, the
largest stage, and the library check. Fails on a report without paths or
with a path it cannot read.
"""

import re
import sys

NUMBER = r"-?\d+\.\d+"


def fail(message):
    print(f"worst paths: {message}", file=sys.stderr)
    sys.exit(1)


def split_paths(text):
    paths = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
            paths.append(current)
        elif current is not None:
            current.append(line)
    return paths


def read_path(lines):
    start = re.match(r"Startpoint:\s+(\S+)", lines[0]).group(1)
    end = None
    kind = None
    stages = []
    clock_pins = []
    edges = []
    check = None
    slack = None
    in_capture = False
    for line in lines:
        match = re.match(r"Endpoint:\s+(\S+)", line)
        if match:
            end = match.group(1)
        match = re.match(r"Path Type:\s+(\w+)", line)
        if match:
            kind = match.group(1)
        match = re.match(rf"\s+({NUMBER})\s+({NUMBER})\s+clock \S+ \((rise|fall) edge\)", line)
        if match:
            edges.append(float(match.group(2)))
            in_capture = len(edges) > 1
        match = re.match(rf"\s+({NUMBER})\s+({NUMBER})\s+library (setup|hold) time", line)
        if match:
            check = (match.group(3), float(match.group(1)))
        match = re.match(rf"\s+({NUMBER})\s+slack \((MET|VIOLATED)\)", line)
        if match:
            slack = float(match.group(1))
        # a cell output: fanout cap slew delay time edge pin (cell)
        match = re.match(rf"\s+\d+\s+{NUMBER}\s+{NUMBER}\s+({NUMBER})\s+({NUMBER})\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
        if match:
            stages.append((in_capture, float(match.group(1)), float(match.group(2)),
                           match.group(3), match.group(4)))
        # a pin with no fanout column: a register's clock or data pin
        match = re.match(rf"\s+{NUMBER}\s+({NUMBER})\s+({NUMBER})\s+[\^v]\s+(\S+/(CLK|A_CLK))\s+\((\S+)\)", line)
        if match:
            clock_pins.append((in_capture, float(match.group(2)), match.group(3)))
        match = re.match(rf"\s+{NUMBER}\s+({NUMBER})\s+({NUMBER})\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
        if match and not re.search(r"/(CLK|A_CLK)$", match.group(3)):
            stages.append((in_capture, 0.0, float(match.group(2)), match.group(3), "endpoint"))
    if end is None or kind is None or slack is None or len(edges) < 1:
        fail(f"path from {start} is incomplete")

    launch_edge = edges[0]
    capture_edge = edges[1] if len(edges) > 1 else None
    launch_clock = [pin for pin in clock_pins if not pin[0]]
    capture_clock = [pin for pin in clock_pins if pin[0]]
    launch_latency = launch_clock[0][1] - launch_edge if launch_clock else 0.0
    capture_latency = (capture_clock[0][1] - capture_edge
                       if capture_clock and capture_edge is not None else None)
    launch_time = launch_clock[0][1] if launch_clock else launch_edge

    # data stages follow the launch register's clock pin
    data = [stage for stage in stages if not stage[0] and stage[2] > launch_time - 1e-9
            and stage[4] != "endpoint"]
    cells = [stage for stage in data if not stage[4].startswith("sg13g2_buf_16")
             or "clkbuf" not in stage[3]]
    arrival = max((stage[2] for stage in stages if not stage[0]), default=launch_time)
    largest = max(cells, key=lambda stage: stage[1], default=None)
    return {
        "start": start, "end": end, "kind": kind, "slack": slack,
        "launch": launch_latency, "capture": capture_latency,
        "data": arrival - launch_time, "stages": len(cells),
        "largest": largest, "check": check,
    }


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: worst_paths.py REPORT [COUNT]")
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 5
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(str(error))
    paths = split_paths(text)
    if not paths:
        fail(f"{sys.argv[1]} holds no path")
    for number, lines in enumerate(paths[:count], 1):
        path = read_path(lines)
        capture = "-" if path["capture"] is None else f"{path['capture']:.3f}"
        largest = path["largest"]
        largest_text = "-" if largest is None else f"{largest[4]} {largest[1]:.3f}"
        check = "-" if path["check"] is None else f"{path['check'][0]} {path['check'][1]:.3f}"
        print(f"{number}  slack {path['slack']:+.3f}  {path['start']} -> {path['end']}")
        print(f"   launch clock {path['launch']:.3f}  capture clock {capture}  "
              f"data {path['data']:.3f} in {path['stages']} stages  "
              f"largest {largest_text}  {check}")


if __name__ == "__main__":
    main()
