#!/usr/bin/env python3
# ==============================================================================
# view_fault.py    Liberty view with one planted fault
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a Liberty view with one fault planted in a pin's group.")
parser.add_argument("view", help="Liberty view to copy")
parser.add_argument("pin", help="pin that gets the fault")
parser.add_argument("fault", choices=["no-setup-arc", "garbled-line"])
parser.add_argument("out", help="damaged copy")
args = parser.parse_args()

with open(args.view) as channel:
    text = channel.read()

opening = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(args.pin), text)
if opening is None:
    sys.exit(f"{args.view}: no pin {args.pin}")


def group_end(start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"{args.view}: unbalanced braces after offset {start}")


pin_end = group_end(opening.end() - 1)

# Setup arc taken out
if args.fault == "no-setup-arc":
    damaged = None
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[:pin_end]):
        if timing.start() < opening.start():
            continue
        end = group_end(timing.end() - 1)
        if re.search(r"timing_type\s*:\s*setup_rising\s*;", text[timing.start():end]):
            damaged = text[:timing.start()] + text[end:]
            break
    if damaged is None:
        sys.exit(f"{args.view}: pin {args.pin} has no setup_rising arc to take out")

# A line without its colon
else:
    damaged = text[:opening.end()] + "\n      direction input ;" + text[opening.end():]

with open(args.out, "w") as channel:
    channel.write(damaged)
print(f"{args.out}: {args.view} with {args.fault} on {args.pin}")
