#!/usr/bin/env python3
"""Sign-off's figures of two releases side by side: slack in each mode at each corner, and the
clock, power and drop figures.

usage: compare_signoff.py --before REPORT.json --after REPORT.json [--limit NS] [--floor PATTERN=NS ...]

Each REPORT.json is the report that the sign-off command writes into its output folder. Every
setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns figure of the before report must be in the
after report and must not fall by more than the limit (0.005 ns unless floors are given). With
--floor, each after figure whose name matches the pattern must be at least the floor instead,
such as hold_slack_*_fast_*=0.05. The other figures are printed, before and after, and not judged.
Exits 1 on a miss, 2 if a report is missing, cannot be read or has no slack figure.
"""
import argparse
import fnmatch
import json
import re
import sys

SHOWN = ["clock_skew_ns", "port_skew_ns", "ir_drop_pct", "power_mw", "leakage_power_mw", "internal_power_mw",
         "switching_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
         "macro_power_mw", "logic_cells", "synth_cells", "placed_cells"]


def figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise SystemExit(f"compare_signoff: cannot read {path}: {error}")
    found = report.get("figures")
    if not isinstance(found, dict):
        raise SystemExit(f"compare_signoff: {path} has no figures")
    return report.get("name", "?"), report.get("verdict", "?"), found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--limit", type=float)
    parser.add_argument("--floor", action="append", default=[])
    arguments = parser.parse_args()
    floors = []
    for floor in arguments.floor:
        pattern, _, value = floor.partition("=")
        try:
            floors.append((pattern, float(value)))
        except ValueError:
            print(f"compare_signoff: cannot run: the floor {floor} is not PATTERN=NS")
            return 2
    if arguments.limit is None and not floors:
        arguments.limit = 0.005
    try:
        before_name, before_verdict, before = figures(arguments.before)
        after_name, after_verdict, after = figures(arguments.after)
    except SystemExit as error:
        print(error)
        return 2
    print(f"before: {before_name} ({before_verdict}), after: {after_name} ({after_verdict})")
    slacks = sorted(key for key in before if re.match(r"(setup|hold)_slack_\w+_ns$", key)
                    and key not in ("setup_slack_ns", "hold_slack_ns"))
    if not slacks:
        print("compare_signoff: cannot run: the before report has no slack figure by mode and corner")
        return 2
    misses = 0
    for key in slacks:
        if key not in after or after[key] is None or before[key] is None:
            print(f"MISS {key}: {before.get(key)} before, {after.get(key)} after")
            misses += 1
            continue
        change = after[key] - before[key]
        verdict = "ok"
        bound = [value for pattern, value in floors if fnmatch.fnmatchcase(key, pattern)]
        if arguments.limit is not None and change < -arguments.limit - 1e-9:
            verdict = "MISS"
        if bound and after[key] < max(bound) - 1e-9:
            verdict = "MISS"
        misses += verdict == "MISS"
        floor_text = f", floor {max(bound):+.3f} ns" if bound else ""
        print(f"{verdict:4s} {key:42s} {before[key]:+.3f} -> {after[key]:+.3f} ns ({change * 1000:+.1f} ps{floor_text})")
    for key in SHOWN:
        if key in before or key in after:
            print(f"     {key:42s} {before.get(key)} -> {after.get(key)}")
    judged = []
    if arguments.limit is not None:
        judged.append(f"fall by more than {arguments.limit * 1000:.0f} ps")
    if floors:
        judged.append("lie below their floor")
    print(f"compare_signoff: {len(slacks)} slack figures, {misses} " + " or ".join(judged))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
