# =============================================================================
# gating_table_edit.py    Gate table copy with rows dropped or moved
# =============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Gate table copy with a row dropped or moved to a later release")
    parser.add_argument("table")
    parser.add_argument("out")
    parser.add_argument("--drop", action="append", default=[], metavar="GATE")
    parser.add_argument("--release", action="append", default=[], metavar="GATE=RELEASE")
    arguments = parser.parse_args()
    with open(arguments.table) as handle:
        lines = handle.read().splitlines()

    edits = {gate: None for gate in arguments.drop}
    edits.update(item.split("=", 1) for item in arguments.release)
    done = set()
    result = []
    dropping = False
    for line in lines:
        match = re.match(r"``([^`]+)``\s", line)
        if match:
            gate = match.group(1)
            dropping = gate in edits and edits[gate] is None
            if gate in edits:
                done.add(gate)
                if edits[gate] is not None:
                    line, count = re.subn(r"\d+\.\d+\s*$", edits[gate], line)
                    if count != 1:
                        print(f"gating_table_edit: no release on the row of {gate}", file=sys.stderr)
                        return 1
        elif dropping and (not line.strip() or line.startswith("=")):
            dropping = False
        elif dropping and line[:1] != " ":
            dropping = False
        if not dropping:
            result.append(line)
    missing = sorted(set(edits) - done)
    if missing:
        print(f"gating_table_edit: no row of {', '.join(missing)} in {arguments.table}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(result) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
