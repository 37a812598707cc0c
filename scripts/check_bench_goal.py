#!/usr/bin/env python3
# =============================================================================
# check_bench_goal.py    A bench figure held to its goal in the limits
# =============================================================================
"""Hold one FIGURE of a bench log to the bounds of its [[goal]] in a limits file.

usage: check_bench_goal.py LOG LIMITS FIGURE

FIGURE is the sign-off name, such as bench_latency_cycles, and the log's line
is FIGURE NAME VALUE without the bench_ prefix.
"""

import re
import sys
import tomllib


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    log_path, limits_path, figure = sys.argv[1:]
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == figure]
    if len(goals) != 1:
        print(f"FAIL  {limits_path} has {len(goals)} goals for {figure}")
        sys.exit(1)
    goal = goals[0]
    if "min" not in goal and "max" not in goal:
        print(f"FAIL  the goal for {figure} in {limits_path} has no bound")
        sys.exit(1)

    name = figure.removeprefix("bench_")
    values = []
    with open(log_path) as handle:
        for line in handle:
            match = re.fullmatch(rf"FIGURE {re.escape(name)} (\S+)", line.strip())
            if match:
                values.append(float(match.group(1)))
    if len(values) != 1:
        print(f"FAIL  {log_path} prints FIGURE {name} {len(values)} times")
        sys.exit(1)

    value = values[0]
    low = goal.get("min", float("-inf"))
    high = goal.get("max", float("inf"))
    bounds = f"{goal.get('min', '-')} to {goal.get('max', '-')}"
    print(f"FIGURE {figure} {value:g}")
    if not low <= value <= high:
        print(f"FAIL  {figure} is {value:g}, outside {bounds} ({limits_path})")
        sys.exit(1)
    print(f"PASS  {figure} is {value:g}, within {bounds}")


if __name__ == "__main__":
    main()
