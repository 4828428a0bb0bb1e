#!/usr/bin/env python3
"""Power by group of two routed databases on the peak and idle workloads, and the idle target.

usage: power_targets.py --before REPORTS --after REPORTS [--idle-share 0.5]

Each REPORTS folder holds power_peak.txt and power_idle.txt of flow/power_breakdown.tcl. The idle
power after must be at most the share of the idle power before. Exit 0 when it is, 1 when it is
not, 2 when a report is missing or cannot be read.
"""
import argparse
import os
import re
import sys

GROUP_ROW = re.compile(r"^(\w+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)%$")
WORKLOADS = ("peak", "idle")


class Unreadable(Exception):
    pass


def read_report(folder, workload):
    path = os.path.join(folder, f"power_{workload}.txt")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    groups = {}
    inside = False
    for line in lines:
        if line == "Power by group":
            inside = True
            continue
        if inside:
            match = GROUP_ROW.match(line.strip())
            if match:
                groups[match.group(1)] = float(match.group(3))
            elif groups and not line.startswith("group"):
                break
    if "total" not in groups:
        raise Unreadable(f"{path}: no total row in a 'Power by group' table")
    summary = [line for line in lines if line.startswith(f"power breakdown: {workload} ")]
    if not summary:
        raise Unreadable(f"{path}: no summary line of the {workload} workload")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--idle-share", type=float, default=0.5)
    arguments = parser.parse_args()
    try:
        figures = {(side, workload): read_report(folder, workload)
                   for side, folder in (("before", arguments.before), ("after", arguments.after))
                   for workload in WORKLOADS}
    except Unreadable as error:
        print(f"power targets: cannot check: {error}")
        return 2

    for workload in WORKLOADS:
        before, after = figures[("before", workload)], figures[("after", workload)]
        print(f"{workload} workload (mW)")
        print(f"  {'group':24s} {'before':>10s} {'after':>10s} {'change':>10s}")
        for group in list(before) + [name for name in after if name not in before]:
            old, new = before.get(group, 0.0), after.get(group, 0.0)
            print(f"  {group:24s} {old:10.4f} {new:10.4f} {new - old:+10.4f}")

    misses = []
    idle_before = figures[("before", "idle")]["total"]
    idle_after = figures[("after", "idle")]["total"]
    limit = arguments.idle_share * idle_before
    print(f"power targets: idle {idle_after:.4f} mW against {idle_before:.4f} mW before, "
          f"{100 * idle_after / idle_before:.1f}%, limit {limit:.4f} mW")
    if idle_after > limit:
        misses.append(f"idle power is {idle_after:.4f} mW, over {100 * arguments.idle_share:g}% of "
                      f"{idle_before:.4f} mW ({limit:.4f} mW)")
    peak_before = figures[("before", "peak")]["total"]
    peak_after = figures[("after", "peak")]["total"]
    print(f"power targets: peak {peak_after:.4f} mW against {peak_before:.4f} mW before by this script, "
          f"{100 * peak_after / peak_before:.1f}%; the peak target is judged by sign-off's power check")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"power targets: {'PASS' if not misses else 'FAIL'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
