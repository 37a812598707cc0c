# =============================================================================
# gating_check.py    Gate edges of bench runs against the gate table
# =============================================================================

import argparse
import json
import os
import re
import sys

# No byte code beside the sources
sys.dont_write_bytecode = True

from bank_activity import Trace, TraceError, bank_masks, count, gate_masks  # noqa: E402

COLUMNS = ("Gate", "Unit", "Bank", "Enable", "Idle", "Stall", "Drained", "Release")
STATES = ("Closed", "Open")
RULES = ("Idle", "Stall", "Drained")
COEFFICIENT_BANK = re.compile(r"coefficient operands", re.I)


class TableError(Exception):
    pass


# -----------------------------------------------------------------------------
# Gate table
# -----------------------------------------------------------------------------
BORDER = re.compile(r"^=+( +=+)*\s*$")


def read_table(path, title):
    """Rows of the simple table that follows the title line, as dicts"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    starts = [index for index, line in enumerate(lines) if line.strip() == title]
    if len(starts) != 1:
        raise TableError(f"{path} holds the title line {len(starts)} times, expected once: {title}")
    index = starts[0] + 1
    while index < len(lines) and not lines[index].strip():
        index += 1
    if index == len(lines) or not BORDER.match(lines[index]):
        raise TableError(f"{path}:{index + 1}: no table border after the title line")
    border = lines[index]
    spans = [match.span() for match in re.finditer(r"=+", border)]
    spans[-1] = (spans[-1][0], None)

    def cells(line):
        return [line[start:end].strip() if end else line[start:].strip() for start, end in spans]

    borders = []
    position = index
    while position < len(lines) and len(borders) < 3:
        if lines[position].strip() and BORDER.match(lines[position]):
            borders.append(position)
        elif not lines[position].strip() and len(borders) < 3:
            raise TableError(f"{path}:{position + 1}: blank line inside the gate table")
        position += 1
    if len(borders) < 3:
        raise TableError(f"{path}:{index + 1}: the gate table is not closed")

    header = [""] * len(spans)
    for line in lines[borders[0] + 1:borders[1]]:
        header = [" ".join(filter(None, (old, new))) for old, new in zip(header, cells(line))]
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise TableError(f"{path}:{borders[0] + 2}: the gate table has no column {', '.join(missing)}")

    rows = []
    for number in range(borders[1] + 1, borders[2]):
        values = cells(lines[number])
        if values[0]:
            rows.append({"line": number + 1, **{name: value for name, value in zip(header, values)}})
        elif rows:
            for name, value in zip(header, values):
                if value:
                    rows[-1][name] = f"{rows[-1][name]} {value}".strip()
        else:
            raise TableError(f"{path}:{number + 1}: continuation line before any row")

    for row in rows:
        row["Gate"] = row["Gate"].strip("`")
        for rule in RULES:
            state = row[rule].capitalize()
            if state not in STATES:
                raise TableError(f"{path}:{row['line']}: {rule} is '{row[rule]}', not Closed or Open")
            row[rule] = state
        if not re.fullmatch(r"\d+\.\d+", row["Release"]):
            raise TableError(f"{path}:{row['line']}: release '{row['Release']}' is not a number such as 1.2")
        row["pattern"] = gate_pattern(row["Gate"])
    if not rows:
        raise TableError(f"{path}: the gate table has no row")
    return rows


def gate_pattern(text):
    """* matches within one level of the hierarchy, [a..b] the indices a to b"""
    pattern = ""
    position = 0
    for match in re.finditer(r"\[(\d+)\.\.(\d+)\]|\*", text):
        pattern += re.escape(text[position:match.start()])
        if match.group(0) == "*":
            pattern += r"[^.]*"
        else:
            low, high = int(match.group(1)), int(match.group(2))
            pattern += r"\[(?:" + "|".join(str(value) for value in range(low, high + 1)) + r")\]"
        position = match.end()
    pattern += re.escape(text[position:])
    return re.compile(pattern)


def release_key(text):
    return tuple(int(part) for part in text.split("."))


def match_gates(rows, layout, release, failures):
    """The row of each gate. A row names the gate cell's instance or the
    instance that holds it."""
    first = min(release_key(row["Release"]) for row in rows)
    rows_in_use = [row for row in rows if release_key(row["Release"]) <= release_key(release)]
    for row in rows_in_use:
        row["new"] = release_key(row["Release"]) > first
        row["gates"] = []
    gate_rows = {}
    for gate in layout["gates"]:
        name = gate["name"]
        holder = name.rsplit(".", 1)[0] if "." in name else name
        found = [row for row in rows_in_use if row["pattern"].fullmatch(name) or row["pattern"].fullmatch(holder)]
        if not found:
            failures.append(f"gate {name} is in no row of the gate table")
        elif len(found) > 1:
            failures.append(f"gate {name} matches the rows of lines {', '.join(str(row['line']) for row in found)}")
        else:
            gate_rows[name] = found[0]
            found[0]["gates"].append(name)
    for row in rows_in_use:
        if not row["gates"]:
            failures.append(f"table row {row['Gate']} (line {row['line']}, release {row['Release']}) matches no gate")
    return rows_in_use, gate_rows


# -----------------------------------------------------------------------------
# Edges of a run
# -----------------------------------------------------------------------------
def classify(trace, drain_edges):
    """Settled edges of the run sorted into idle, stall and drained"""
    settled = trace.settled()
    settled_set = set(settled)
    stall = [index for index in settled if trace.high(index, "stall")]

    def transferred(index, stream):
        return trace.high(index, f"{stream}_tvalid") and trace.high(index, f"{stream}_tready")

    inputs = [index for index in settled if transferred(index, "s_raw")]
    outputs = [index for index in settled if transferred(index, "m_luma") or transferred(index, "m_chroma")]
    offered = [index for index in settled if trace.high(index, "m_luma_tvalid") or trace.high(index, "m_chroma_tvalid")]

    # Idle: each stretch of settled edges up to its first input beat
    input_set = set(inputs)
    idle = []
    waiting = True
    for index in range(len(trace)):
        if index not in settled_set:
            waiting = True
            continue
        if index in input_set:
            waiting = False
        if waiting:
            idle.append(index)

    # Drained: between two input beats, from drain_edges after the last output
    # beat, when nothing is offered after it and a start of frame did not
    # open the interval
    drained = []
    output_set = set(outputs)
    offered_set = set(offered)
    bounds = inputs + [len(trace)]
    for previous, following in zip(bounds, bounds[1:]):
        if trace.high(previous, "s_raw_tuser[0]") and not trace.high(previous, "s_raw_tuser[1]"):
            continue
        last = max((index for index in range(previous + 1, following) if index in output_set), default=None)
        if last is None:
            continue
        if any(index in offered_set for index in range(last + 1, following)):
            continue
        drained.extend(index for index in range(last + drain_edges, following) if index in settled_set)
    return {"settled": settled, "idle": idle, "stall": stall, "drained": drained, "inputs": inputs,
            "outputs": outputs}


def bench_verdict(log_path):
    """The last line of the log that is not a figure or the simulator's own
    report"""
    try:
        with open(log_path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError:
        return None
    lines = [line for line in lines if line and not line.startswith("- ") and not line.startswith("FIGURE ")]
    return lines[-1] if lines else None


def frame_two_window(trace, edges):
    """Edges after the transfer of the second start of frame up to the first
    luma beat of that frame"""
    starts = [index for index in edges["inputs"]
              if trace.high(index, "s_raw_tuser[0]") and not trace.high(index, "s_raw_tuser[1]")]
    if len(starts) < 2:
        return None
    first_luma = [index for index in edges["settled"] if index > starts[1] and trace.high(index, "m_luma_tvalid")
                  and trace.high(index, "m_luma_tready") and trace.high(index, "m_luma_tuser")]
    if not first_luma:
        return None
    return starts[1], first_luma[0]


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def check(arguments):
    lines = []
    failures = []
    passes = []
    figures = {}
    add = lines.append

    add(f"Gating check of {arguments.netlist} against {arguments.table}, release {arguments.release}")
    try:
        with open(arguments.map) as handle:
            layout = json.load(handle)
    except (OSError, ValueError) as error:
        failures.append(f"gating check: no netlist map {arguments.map} ({error})")
        return lines, passes, failures, figures
    try:
        rows = read_table(arguments.table, arguments.title)
    except TableError as error:
        failures.append(f"gate table: {error}")
        return lines, passes, failures, figures

    rows_in_use, gate_rows = match_gates(rows, layout, arguments.release, failures)
    left_out = len(rows) - len(rows_in_use)
    add(f"Gate table: {len(rows_in_use)} rows for release {arguments.release}"
        + (f" ({left_out} rows of later releases left out)" if left_out else "")
        + f", {len(layout['gates'])} gates in the netlist, {len(gate_rows)} matched")
    add(f"Stall: flop {layout['stall_flop']} of the stall register, sampled at each edge")
    add(f"Drained: from {arguments.drain_edges} edges after the last output beat to the next input beat")
    figures["gating_gates"] = len(layout["gates"])
    figures["gating_table_rows"] = len(rows_in_use)
    new_gates = [name for name, row in gate_rows.items() if row["new"]]
    coefficient_gates = [name for name, row in gate_rows.items() if COEFFICIENT_BANK.search(row["Bank"])]

    gates = gate_masks(layout)
    banks = bank_masks(layout)
    name_width = max(len(name) for name in gates) + 2
    totals = {rule: 0 for rule in RULES}

    for run in arguments.runs:
        name, _, plusargs = run.partition(":")
        log_path = os.path.join(arguments.runs_dir, f"{name}.log")
        trace_path = os.path.join(arguments.runs_dir, f"{name}.trace")
        add("")
        add("-" * 79)
        add(f"Run {name} ({plusargs or 'own testbench'})")
        add("-" * 79)
        # A failed run's trace is still judged, as far as it goes
        verdict = bench_verdict(log_path)
        if verdict != "BENCH PASS":
            failures.append(f"{name}: the run did not pass ({verdict or 'no log'}, {log_path})")
        try:
            trace = Trace(layout, trace_path)
        except TraceError as error:
            failures.append(f"{name}: {error}")
            continue
        edges = classify(trace, arguments.drain_edges)
        add(f"{len(edges['settled'])} edges after reset: {len(edges['idle'])} idle, {len(edges['stall'])} under "
            f"the stall, {len(edges['drained'])} drained; {len(edges['inputs'])} input and "
            f"{len(edges['outputs'])} output transfers")
        figures[f"gating_{name}_stall_edges"] = len(edges["stall"])
        figures[f"gating_{name}_drained_edges"] = len(edges["drained"])

        if name == arguments.idle_run and not edges["idle"]:
            failures.append(f"{name}: no idle edge, so the idle rule was not checked")
        if name == arguments.stall_run and not edges["stall"]:
            failures.append(f"{name}: the stall never rose, so the stall rule was not checked")
        if name in arguments.drained_runs and not edges["drained"]:
            failures.append(f"{name}: no drained edge, so the drain rule was not checked")

        add("")
        add(f"{'Gate':<{name_width}}{'Idle':>7}{'Stall':>7}{'Drained':>8}{'Opens':>8}{'Loads':>8}  Verdict")
        run_failures = []
        for gate in layout["gates"]:
            gate_name = gate["name"]
            mask = gates[gate_name]
            counts = {rule: count(trace, edges[rule.lower()], mask, "gates") for rule in RULES}
            opens = count(trace, edges["settled"], mask, "gates")
            bank = banks.get(gate_name, 0)
            loads = count(trace, edges["settled"], bank, "segments") if bank else 0
            row = gate_rows.get(gate_name)
            problems = []
            if row:
                for rule in RULES:
                    if row[rule] == "Closed" and counts[rule]:
                        problems.append(rule.lower())
                        totals[rule] += counts[rule]
                        run_failures.append(f"{name}: {gate_name} passed {counts[rule]} of the "
                                            f"{len(edges[rule.lower()])} {rule.lower()} edges, "
                                            f"and its row (line {row['line']}) says Closed")
            if loads > opens:
                problems.append("loads")
                run_failures.append(f"{name}: {gate_name} bank loaded on {loads} edges but the gate passed "
                                    f"{opens}, so the monitor does not see its clock")
            if name == arguments.load_run and gate_name in new_gates:
                if opens > loads:
                    problems.append("opens")
                    run_failures.append(f"{name}: new gate {gate_name} opened on {opens} edges, "
                                        f"more than the {loads} on which its bank loaded")
                else:
                    passes.append(f"{name}: new gate {gate_name} opened on {opens} edges, its bank loaded on {loads}")
            marks = {rule: ("" if row and row[rule] == "Closed" else "*") for rule in RULES}
            add(f"{gate_name:<{name_width}}{str(counts['Idle']) + marks['Idle']:>7}"
                f"{str(counts['Stall']) + marks['Stall']:>7}{str(counts['Drained']) + marks['Drained']:>8}"
                f"{opens:>8}{loads if bank else '-':>8}  {'FAIL ' + ', '.join(problems) if problems else 'pass'}")
        add("* Open in the table, not checked")
        failures.extend(run_failures)
        if not run_failures and verdict == "BENCH PASS":
            passes.append(f"{name}: every gate closed as its row says on {len(edges['idle'])} idle, "
                          f"{len(edges['stall'])} stall and {len(edges['drained'])} drained edges")

        if name == arguments.config_run:
            window = frame_two_window(trace, edges)
            if not coefficient_gates:
                failures.append(f"{name}: no row of the gate table has a bank of coefficient operands")
            elif window is None:
                failures.append(f"{name}: no second start of frame followed by a first luma beat")
            else:
                start, first = window
                between = [index for index in edges["settled"] if start < index <= first]
                for gate_name in sorted(coefficient_gates):
                    opens = count(trace, between, gates[gate_name], "gates")
                    text = (f"{name}: {gate_name} opened {opens} times between frame 2's start of frame "
                            f"(edge {trace.edges[start]}) and its first luma beat (edge {trace.edges[first]})")
                    (passes if opens else failures).append(text)
                figures["gating_config_window_edges"] = len(between)

    for rule in RULES:
        figures[f"gating_{rule.lower()}_edges_closed_gates"] = totals[rule]
    return lines, passes, failures, figures


def main():
    parser = argparse.ArgumentParser(description="Gate edges of bench runs against the gate table")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--runs-dir", required=True)
    parser.add_argument("--drain-edges", type=int, default=2)
    parser.add_argument("--idle-run", default="idle")
    parser.add_argument("--stall-run", default="backpressure")
    parser.add_argument("--drained-run", action="append", default=[], dest="drained_runs",
                        help="a run that must hold drained edges")
    parser.add_argument("--load-run", default="workload")
    parser.add_argument("--config-run", default="config")
    parser.add_argument("--report", required=True)
    parser.add_argument("--run", action="append", required=True, dest="runs", metavar="NAME:PLUSARGS",
                        help="a run, its log and trace NAME.log and NAME.trace in the runs folder")
    arguments = parser.parse_args()
    if not re.fullmatch(r"\d+\.\d+", arguments.release):
        parser.error(f"release {arguments.release} is not a number such as 1.2")

    lines, passes, failures, figures = check(arguments)
    lines.append("")
    lines.extend(f"PASS  {text}" for text in passes)
    lines.extend(f"FAIL  {text}" for text in failures)
    figures["gating_failures"] = len(failures)
    lines.extend(f"FIGURE {name} {value}" for name, value in figures.items())
    lines.append(f"GATING CHECK {'FAIL' if failures else 'PASS'}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
