# =============================================================================
# gating_enable_high.py    Netlist copy with one clock gate's enable tied high
# =============================================================================

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: gating_enable_high.py NETLIST GATE_INSTANCE OUT", file=sys.stderr)
        return 2
    netlist, instance, out = sys.argv[1:]
    with open(netlist) as handle:
        text = handle.read()

    # The instance statement runs from its escaped name to the closing ");"
    start = [match.start() for match in re.finditer(r"sg13g2_slgcp_1\s+" + re.escape("\\" + instance) + r"\s", text)]
    if len(start) != 1:
        print(f"gating_enable_high: {len(start)} clock gates named {instance} in {netlist}", file=sys.stderr)
        return 1
    end = text.index(");", start[0])
    statement, count = re.subn(r"\.GATE\s*\([^()]*\)", ".GATE(1'b1)", text[start[0]:end])
    if count != 1:
        print(f"gating_enable_high: {instance} has {count} GATE pins", file=sys.stderr)
        return 1
    with open(out, "w") as handle:
        handle.write(text[:start[0]] + statement + text[end:])
    print(f"gating_enable_high: GATE of {instance} tied high in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
