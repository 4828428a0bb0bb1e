#!/usr/bin/env python3
"""Skew and insertion delay of the routed clock trees, from the sink tables of each mode and corner.

usage: check_clocks.py TABLE...

The tables are written by flow/clock_sinks.tcl, one for each mode and corner, and a file may hold
several. Exits 1 on a miss, 2 if a table is missing or cannot be read.
"""
import re
import sys

SKEW_NS = 0.6
INSERTION_NS = 3.0
DOMAINS = ["core", "s6", "mac", "eb", "ring"]
JOINT = ("core", "s6")
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]

# Ten macros: six two-port ones with a clock per port and four single-port banks
SRAM_CLOCK_PINS = 16


class Unreadable(Exception):
    pass


def read_tables(path):
    """Sections of {mode, corner, expected, sinks}, each opened by its header line."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    sections = []
    for number, line in enumerate(lines, 1):
        header = re.match(r"# mode (\w+) corner (\w+) sinks (\d+)$", line)
        if header:
            sections.append({"mode": header.group(1), "corner": header.group(2),
                             "expected": int(header.group(3)), "sinks": []})
            continue
        fields = line.split()
        if not sections or len(fields) != 4 or fields[1] not in ("registers", "macros"):
            raise Unreadable(f"{path}:{number}: not a sink line: {line!r}")
        domain, kind, arrival, pin = fields
        try:
            time = float(arrival)
        except ValueError:
            time = None
        sections[-1]["sinks"].append((domain, kind, time, pin))
    if not sections:
        raise Unreadable(f"{path}: no table")
    for section in sections:
        if not section["sinks"]:
            raise Unreadable(f"{path}: no sinks for {section['mode']} {section['corner']}")
    return sections


def spread(times):
    return max(times) - min(times), max(times)


def judge(mode, corner, expected, sinks, misses):
    where = f"{mode} {corner}"
    lines = []
    if len(sinks) != expected:
        misses.append(f"{where}: {len(sinks)} sinks in a domain of {expected} in the database")
    unclocked = [pin for _, _, time, pin in sinks if time is None]
    if unclocked:
        misses.append(f"{where}: sinks reached by no clock: {len(unclocked)}, such as {unclocked[0]}")
    strays = sorted({domain for domain, _, _, _ in sinks} - set(DOMAINS))
    if strays:
        misses.append(f"{where}: sinks in unknown domains {', '.join(strays)}")
    macros = sum(1 for _, kind, _, _ in sinks if kind == "macros")
    if macros != SRAM_CLOCK_PINS:
        misses.append(f"{where}: {macros} SRAM clock pins, the design has {SRAM_CLOCK_PINS}")

    groups = [(domain, [domain]) for domain in DOMAINS] + [("+".join(JOINT), list(JOINT))]
    for label, members in groups:
        times = [time for domain, _, time, _ in sinks if domain in members and time is not None]
        pins = sum(1 for domain, kind, time, _ in sinks if domain in members and kind == "macros" and time is not None)
        if not times:
            misses.append(f"{where}: no clocked sinks in {label}")
            continue
        skew, insertion = spread(times)
        if skew > SKEW_NS:
            misses.append(f"{where} {label}: skew {skew:.3f} ns over {SKEW_NS} ns")
        if insertion > INSERTION_NS:
            misses.append(f"{where} {label}: insertion delay {insertion:.3f} ns over {INSERTION_NS} ns")
        lines.append(f"clocks {mode:5s} {corner:4s} {label:7s} skew {skew:.3f} ns, insertion {insertion:.3f} ns, "
                     f"{len(times)} sinks ({pins} SRAM)")
    return lines


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip())
        return 2
    misses = []
    seen = set()
    report = []
    try:
        for path in sys.argv[1:]:
            for table in read_tables(path):
                if (table["mode"], table["corner"]) in seen:
                    raise Unreadable(f"{path}: a second table for {table['mode']} {table['corner']}")
                seen.add((table["mode"], table["corner"]))
                report += judge(table["mode"], table["corner"], table["expected"], table["sinks"], misses)
    except Unreadable as error:
        print(f"check_clocks: cannot check: {error}")
        return 2
    absent = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in seen]
    if absent:
        print(f"check_clocks: cannot check: no table for {', '.join(absent)}")
        return 2

    for line in report:
        print(line)
    for miss in misses:
        print(f"MISS {miss}")
    print(f"check_clocks: {'PASS' if not misses else 'FAIL'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
