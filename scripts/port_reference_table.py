#!/usr/bin/env python3
"""Reference registers of the port budgets, release beside release, in each mode at each corner.

usage: port_reference_table.py --release NAME=PREFIX [--release NAME=PREFIX ...] [--limit NS]
                               [--same-reference] [--output FILE]

PREFIX_MODE_CORNER.txt are the reports of eco/eco3/port_reference.tcl. The releases are compared in
the order given, each with the one before it. A budget whose reference register moved by more than
the limit (default 0.005 ns) in its early or late clock arrival is a miss, as is a budget that has a
reference register in one release and none in the next. With --same-reference, a budget that counts
from another register than in the release before is a miss too, whatever its arrival. Exits 1 on a
miss, 2 if a report is missing, a mode and corner is reported for some releases only, or a line
cannot be read.
"""
import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
NUMBERS = ("early", "late", "mid", "mean", "offset", "gap")


class Unreadable(Exception):
    pass


def fields(words, path, number):
    if len(words) % 2:
        raise Unreadable(f"{path}:{number}: not KEY VALUE pairs")
    found = dict(zip(words[0::2], words[1::2]))
    for key in NUMBERS:
        if key in found:
            try:
                found[key] = float(found[key])
            except ValueError:
                raise Unreadable(f"{path}:{number}: {key} {found[key]!r} is not a number")
    for key in ("sinks", "rank"):
        if key in found:
            if not found[key].isdigit():
                raise Unreadable(f"{path}:{number}: {key} {found[key]!r} is not a count")
            found[key] = int(found[key])
    return found


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    budgets = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "budget" and len(words) > 1:
            entry = fields(words[2:], path, number)
            needed = ("clock", "reference", "sinks")
            if entry.get("reference") not in (None, "none"):
                needed += ("early", "late", "mean", "rank")
            missing = [key for key in needed if key not in entry]
            if missing:
                raise Unreadable(f"{path}:{number}: budget {words[1]} has no {', '.join(missing)}")
            entry["candidates"] = []
            budgets[words[1]] = entry
        elif words[0] == "candidate" and len(words) > 1:
            if words[1] not in budgets:
                raise Unreadable(f"{path}:{number}: candidate of {words[1]}, which has no budget line above")
            entry = fields(words[2:], path, number)
            if any(key not in entry for key in ("pin", "gap")):
                raise Unreadable(f"{path}:{number}: candidate without pin or gap")
            budgets[words[1]]["candidates"].append(entry)
        else:
            raise Unreadable(f"{path}:{number}: neither a budget nor a candidate: {line!r}")
    if not budgets:
        raise Unreadable(f"{path}: no budgets")
    return budgets


def release(text):
    name, separator, prefix = text.partition("=")
    if not separator or not name or not prefix:
        raise argparse.ArgumentTypeError(f"{text!r} is not NAME=PREFIX")
    return name, prefix


def picoseconds(seconds):
    return f"{seconds * 1000:+.2f} ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--release", type=release, action="append", required=True)
    parser.add_argument("--limit", type=float, default=0.005)
    parser.add_argument("--same-reference", action="store_true")
    parser.add_argument("--output")
    arguments = parser.parse_args()
    releases = arguments.release
    rows = []
    misses = []
    compared = 0
    try:
        for mode in MODES:
            for corner in CORNERS:
                paths = [f"{prefix}_{mode}_{corner}.txt" for _, prefix in releases]
                present = [os.path.exists(path) for path in paths]
                if not any(present):
                    continue
                if not all(present):
                    absent = [label for (label, _), there in zip(releases, present) if not there]
                    raise Unreadable(f"{mode} at {corner}: no report of release {', '.join(absent)}")
                reports = [read(path) for path in paths]
                names = list(reports[0])
                for (label, _), report in zip(releases, reports):
                    if sorted(report) != sorted(names):
                        raise Unreadable(f"{mode} at {corner}: release {label} has the budgets {sorted(report)}, "
                                         f"release {releases[0][0]} {sorted(names)}")
                for name in names:
                    for (label, _), report in zip(releases, reports):
                        entry = report[name]
                        rows.append((mode, corner, f"{name} ({entry['clock']})", label, entry))
                    for index in range(1, len(releases)):
                        before = reports[index - 1][name]
                        after = reports[index][name]
                        pair = f"{releases[index - 1][0]} to {releases[index][0]}"
                        span = f"from {releases[index - 1][0]} to {releases[index][0]}"
                        compared += 1
                        where = f"{mode} {corner} {name}"
                        if (before["reference"] == "none") != (after["reference"] == "none"):
                            misses.append(f"MISS {where}: reference {before['reference']} in {releases[index - 1][0]}, "
                                          f"{after['reference']} in {releases[index][0]}")
                            continue
                        if before["reference"] == "none":
                            continue
                        early = after["early"] - before["early"]
                        late = after["late"] - before["late"]
                        other = before["reference"] != after["reference"]
                        rows.append((mode, corner, "", pair, {
                            "move": f"{'another register' if other else 'same register'}, early {picoseconds(early)}, "
                                    f"late {picoseconds(late)}, mean {picoseconds(after['mean'] - before['mean'])}"}))
                        if max(abs(early), abs(late)) > arguments.limit + 1e-12:
                            misses.append(f"MISS {where}: the reference arrival moved {span}, early {picoseconds(early)}, "
                                          f"late {picoseconds(late)}, limit {arguments.limit * 1000:.1f} ps")
                        if other and arguments.same_reference:
                            misses.append(f"MISS {where}: the reference changed {span}, {before['reference']} "
                                          f"then {after['reference']}")
        if not rows:
            raise Unreadable("no report " + " or ".join(f"{prefix}_MODE_CORNER.txt" for _, prefix in releases))
    except Unreadable as error:
        print(f"port_reference_table: cannot run: {error}")
        return 2

    lines = [f"{'mode':5s} {'corner':6s} {'budget':24s} {'release':10s} {'reference':68s} {'early':>9s} "
             f"{'late':>9s} {'mean':>9s} {'sinks':>5s} {'next gap':>9s}"]
    for mode, corner, budget, label, entry in rows:
        if "move" in entry:
            lines.append(f"{'':5s} {'':6s} {'':24s} {label:10s} {entry['move']}")
        elif entry["reference"] == "none":
            lines.append(f"{mode:5s} {corner:6s} {budget:24s} {label:10s} none, the budget counts from the clock's edge")
        else:
            following = entry["candidates"][0]["gap"] * 1000 if entry["candidates"] else float("nan")
            lines.append(f"{mode:5s} {corner:6s} {budget:24s} {label:10s} {entry['reference']:68s} "
                         f"{entry['early']:9.6f} {entry['late']:9.6f} {entry['mean']:9.6f} {entry['sinks']:5d} "
                         f"{following:6.3f} ps")
    text = "\n".join(lines + misses) + "\n"
    text += (f"port_reference_table: {compared} budget moves between releases, {len(misses)} misses against a limit "
             f"of {arguments.limit * 1000:.1f} ps{' and one reference register' if arguments.same_reference else ''}\n")
    sys.stdout.write(text)
    if arguments.output:
        with open(arguments.output, "w") as out:
            out.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
