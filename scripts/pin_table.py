#!/usr/bin/env python3
"""Pin table of the block by die edge, from its abstract LEF.

usage: pin_table.py LEF [--output FILE | --check FILE]

Writes the table to FILE or to standard output. With --check, compares FILE with the table that the
LEF gives and exits 1 on any difference. Exits 2 if the LEF cannot be read.
"""
import argparse
import difflib
import re
import sys
from decimal import Decimal

EDGES = ["west", "east", "south", "north"]
SUPPLY = "over core"
COLUMNS = ["Edge", "Pin", "Direction", "Use", "Layer", "Position (um)"]


class Unreadable(Exception):
    pass


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE for {name}")
    width, height = (Decimal(value) for value in size.groups())

    pins = []
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.groups()
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        layers = set()
        rects = []
        for port in re.finditer(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            layer = None
            for statement in port.group(1).split(";"):
                words = statement.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    layers.add(layer)
                    rects.append(tuple(Decimal(value) for value in words[-4:]))
        if not rects:
            raise Unreadable(f"{path}: pin {pin_name} has no shape")
        pins.append({"name": pin_name, "direction": direction.group(1).lower() if direction else "inout",
                     "use": use.group(1).lower() if use else "signal", "layers": layers, "rects": rects})
    if not pins:
        raise Unreadable(f"{path}: {name} has no pins")
    return name, width, height, pins


def edge_of(pin, width, height):
    x1 = min(rect[0] for rect in pin["rects"])
    y1 = min(rect[1] for rect in pin["rects"])
    x2 = max(rect[2] for rect in pin["rects"])
    y2 = max(rect[3] for rect in pin["rects"])
    touched = [edge for edge, touches in zip(EDGES, (x1 == 0, x2 == width, y1 == 0, y2 == height)) if touches]
    if len(touched) != 1:
        raise Unreadable(f"pin {pin['name']} touches {len(touched)} edges of the die")
    along = (y1 + y2) / 2 if touched[0] in ("west", "east") else (x1 + x2) / 2
    return touched[0], along


def number(value):
    return f"{value:.2f}" if value == round(value, 2) else f"{value:.3f}"


def span(axis, low, high):
    return f"{axis} {number(low)}" if low == high else f"{axis} {number(low)} to {number(high)}"


def index_runs(indices):
    runs = []
    for index in sorted(indices):
        if runs and index == runs[-1][-1] + 1:
            runs[-1].append(index)
        else:
            runs.append([index])
    return runs


def table_rows(width, height, pins):
    signal_groups = {}
    supply_rows = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            centres = [((x1 + x2) / 2, (y1 + y2) / 2, x2 - x1 < y2 - y1) for x1, y1, x2, y2 in pin["rects"]]
            vertical = all(upright for _, _, upright in centres)
            axis, values = ("x", [x for x, _, _ in centres]) if vertical else ("y", [y for _, y, _ in centres])
            position = span(axis, min(values), max(values))
            if len(values) > 1:
                position += f", {len(values)} stripes"
            supply_rows.append((min(values), [SUPPLY, pin["name"], pin["direction"], pin["use"],
                                              ", ".join(sorted(pin["layers"])), position]))
            continue
        edge, along = edge_of(pin, width, height)
        bus = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
        key = (edge, base, pin["direction"], pin["use"], ", ".join(sorted(pin["layers"])))
        signal_groups.setdefault(key, []).append((index, along))

    rows = []
    for edge in EDGES:
        axis = "y" if edge in ("west", "east") else "x"
        found = []
        for (group_edge, base, direction, use, layers), bits in signal_groups.items():
            if group_edge != edge:
                continue
            if bits[0][0] is None:
                found.append((bits[0][1], [edge, base, direction, use, layers, span(axis, bits[0][1], bits[0][1])]))
                continue
            where = dict(bits)
            for run in index_runs(where):
                name = f"{base}[{run[0]}]" if len(run) == 1 else f"{base}[{run[-1]}:{run[0]}]"
                positions = [where[index] for index in run]
                found.append((min(positions), [edge, name, direction, use, layers,
                                               span(axis, min(positions), max(positions))]))
        if not found:
            rows.append([edge, "no pins", "", "", "", ""])
        rows.extend(row for _, row in sorted(found, key=lambda item: (item[0], item[1][1])))
    rows.extend(row for _, row in sorted(supply_rows, key=lambda item: item[1][1]))
    return rows


def render(macro, rows):
    cells = [COLUMNS] + [[row[0], f"``{row[1]}``" if row[2] else row[1]] + row[2:] for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(COLUMNS))]
    border = "  ".join("=" * size for size in widths)

    def line(values):
        return "  ".join(value.ljust(size) for value, size in zip(values, widths)).rstrip()

    text = [f".. Generated by make pin-table from the abstract LEF of {macro}. Do not edit.", "",
            border, line(COLUMNS), border]
    text += [line(values) for values in cells[1:]]
    text += [border]
    return "\n".join(text) + "\n"


def parse_table(text):
    """Rows of a table as render() writes it: the edge and the rest of each row, by pin."""
    lines = text.splitlines()
    borders = [number for number, line in enumerate(lines) if re.fullmatch(r"=+(  +=+)+", line)]
    if len(borders) != 3:
        return None
    columns = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    rows = {}
    for line in lines[borders[1] + 1:borders[2]]:
        values = [line[start:end if index < len(columns) - 1 else None].strip()
                  for index, (start, end) in enumerate(columns)]
        rows[values[1].strip("`")] = values
    return rows


def check(path, expected):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"MISS {path}: {error.strerror}")
        return 1
    if text == expected:
        return 0

    misses = []
    documented = parse_table(text)
    given = parse_table(expected)
    if documented is None:
        misses.append(f"{path} holds no pin table")
    else:
        for pin, values in given.items():
            if pin not in documented:
                misses.append(f"{pin} is on the {values[0]} edge in the LEF and missing from {path}")
            elif documented[pin][0] != values[0]:
                misses.append(f"{pin} is on the {values[0]} edge in the LEF, the {documented[pin][0]} edge in {path}")
            elif documented[pin] != values:
                misses.append(f"{pin} reads {' | '.join(documented[pin][2:])} in {path}, "
                              f"{' | '.join(values[2:])} in the LEF")
        for pin, values in documented.items():
            if pin not in given:
                misses.append(f"{pin} is in {path} on the {values[0]} edge but not in the LEF")
    if not misses:
        misses.append(f"{path} differs from the table of the LEF outside the pin rows")
    for miss in misses:
        print(f"MISS {miss}")
    diff = list(difflib.unified_diff(text.splitlines(), expected.splitlines(), path, "from the LEF", lineterm=""))
    print("\n".join(diff[:60]))
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    target = parser.add_mutually_exclusive_group()
    target.add_argument("--output")
    target.add_argument("--check")
    arguments = parser.parse_args()

    try:
        macro, width, height, pins = read_lef(arguments.lef)
        rows = table_rows(width, height, pins)
    except Unreadable as error:
        print(f"pin_table: cannot read: {error}")
        return 2
    table = render(macro, rows)

    if arguments.check:
        status = check(arguments.check, table)
        print(f"pin_table: {'PASS' if status == 0 else 'FAIL'}, {arguments.check} against {arguments.lef}, "
              f"{len(pins)} pins in {len(rows)} rows")
        return status
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(table)
    else:
        sys.stdout.write(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
