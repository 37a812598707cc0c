"""Hold the die of a DEF to the outline goals of a limits file.

Sign-off's faults group cannot take a goal as the check that catches a
fault, so this check reads the same goals, die_area_um2 and die_aspect,
and fails where the die misses either."""

import re
import sys
import tomllib

if len(sys.argv) != 3:
    sys.exit("usage: check_outline_goals.py FINAL.def LIMITS.toml")
def_path, limits_path = sys.argv[1:]

text = open(def_path).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units or not die:
    sys.exit(f"FAIL  outline: no UNITS or DIEAREA line in {def_path}")
scale = float(units.group(1))
x1, y1, x2, y2 = (int(value) / scale for value in die.groups())
width, height = x2 - x1, y2 - y1
figures = {"die_area_um2": width * height, "die_aspect": width / height}

def shown(value):
    return f"{value:.0f}" if abs(value) >= 100 else f"{value:g}"


goals = {}
for goal in tomllib.load(open(limits_path, "rb")).get("goal", []):
    if goal.get("figure") in figures:
        goals[goal["figure"]] = goal
failed = 0
for name in ("die_area_um2", "die_aspect"):
    if name not in goals:
        print(f"FAIL  {name}: no goal in {limits_path}")
        failed += 1
        continue
    value = figures[name]
    low = goals[name].get("min", float("-inf"))
    high = goals[name].get("max", float("inf"))
    bounds = f"{shown(low)} to {shown(high)}" if "min" in goals[name] else f"at most {shown(high)}"
    verdict = "PASS" if low <= value <= high else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict}  {name} is {value:.4f} for a die of {width:.2f} x {height:.2f} um, {bounds}")
sys.exit(1 if failed else 0)
