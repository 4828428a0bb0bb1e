#!/usr/bin/env python3
"""Outline, rows, macro places and power grid of a floorplan, written as a table or compared with one.

usage: floorplan_reference.py DEF --output TABLE               write the table of a floorplan DEF
       floorplan_reference.py DEF --check TABLE --lef ABSTRACT   compare a floorplan DEF with a table,
                                                                 and its pins with an abstract

The table is reStructuredText. Exit 0 when equal, 1 on a difference (one MISS line each), 2 when
an input cannot be read.
"""
import argparse
import hashlib
import re
import sys

from check_floorplan import Unreadable, read_def, section

MACRO_ROW = re.compile(r"^``(\S+)``\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S+)\s*$")
FIGURE_ROW = re.compile(r"^(die|rows|first row|grid sha256)\s{2,}(.+?)\s*$")


def def_pins(path):
    """Every pin's shapes as (layer, x1, y1, x2, y2) in nm, from the DEF's PINS section."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"- (\S+) \+ NET", entry)
        if not name:
            continue
        shapes = []
        for port in re.split(r"\+ PORT", entry):
            rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not rects:
                continue
            if not place or place.group(3) != "N":
                raise Unreadable(f"{path}: pin {name.group(1)} has a shape without a placement of orientation N")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in rects:
                shapes.append((layer, *(round(1000 * (value + offset) / scale) for value, offset in
                                        ((int(x1), x), (int(y1), y), (int(x2), x), (int(y2), y)))))
        pins[name.group(1).replace("\\", "")] = sorted(shapes)
    return pins


def lef_pins(path):
    """Every pin's shapes as (layer, x1, y1, x2, y2) in nm, from an abstract."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s+RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
            if found and layer:
                shapes.append((layer, *(round(1000 * float(value)) for value in found.groups())))
        pins[match.group(1)] = sorted(shapes)
    if not pins:
        raise Unreadable(f"{path}: no PIN")
    return pins


def compare_pins(reference, built):
    misses = []
    for name, shapes in reference.items():
        if name not in built:
            misses.append(f"pin {name} is missing")
        elif built[name] != shapes:
            first = next((shape for shape in built[name] if shape not in shapes), built[name][:1])
            misses.append(f"pin {name} has {len(built[name])} shapes, such as {first}, where release 1.4's "
                          f"abstract has {len(shapes)}, such as {shapes[0] if shapes else None} (layer, nm)")
    for name in sorted(set(built) - set(reference)):
        misses.append(f"pin {name} is not in release 1.4's abstract")
    return misses


def grid_digest(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    grid = section(text, "SPECIALNETS")
    if not grid.strip():
        raise Unreadable(f"{path}: no SPECIALNETS")
    return hashlib.sha256(grid.encode()).hexdigest()


def floorplan_of(path):
    design = read_def(path)
    rows = design["rows"]
    if not rows:
        raise Unreadable(f"{path}: no ROW")
    first = min(rows, key=lambda row: (row[1], row[0]))
    figures = {
        "die": " ".join(f"{value:.3f}" for value in design["die"]),
        "rows": f"{len(rows)} of {first[2]} sites",
        "first row": f"{first[0]:.3f} {first[1]:.3f}",
        "grid sha256": grid_digest(path),
    }
    macros = {}
    for name, component in design["components"].items():
        if component["master"].startswith("RM_IHPSG13_") and "x" in component:
            macros[name] = (component["master"], f"{component['x']:.3f}", f"{component['y']:.3f}", component["orient"])
    if len(macros) != 10:
        raise Unreadable(f"{path}: {len(macros)} placed SRAMs, 10 expected")
    return figures, macros


def write_table(path, figures, macros, source):
    name_width = max(len(name) for name in macros) + 4
    lines = [f".. Generated by make compact-floorplan-reference from {source}. Do not edit.", "",
             "Outline and grid", "", "============  " + "=" * 66,
             f"{'Figure':12s}  Value", "============  " + "=" * 66]
    for key, value in figures.items():
        lines.append(f"{key:12s}  {value}")
    lines += ["============  " + "=" * 66, "", "Macros", "",
              f"{'=' * name_width}  {'=' * 31}  {'=' * 10}  {'=' * 10}  {'=' * 6}",
              f"{'Instance':{name_width}s}  {'Master':31s}  {'x (um)':>10s}  {'y (um)':>10s}  Orient",
              f"{'=' * name_width}  {'=' * 31}  {'=' * 10}  {'=' * 10}  {'=' * 6}"]
    for name in sorted(macros):
        master, x, y, orient = macros[name]
        lines.append(f"{'``' + name + '``':{name_width}s}  {master:31s}  {x:>10s}  {y:>10s}  {orient}")
    lines.append(f"{'=' * name_width}  {'=' * 31}  {'=' * 10}  {'=' * 10}  {'=' * 6}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def read_table(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    figures = {}
    macros = {}
    for number, line in enumerate(text.splitlines(), 1):
        match = MACRO_ROW.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            macros[name] = (master, x, y, orient)
            continue
        match = FIGURE_ROW.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
    for key in ("die", "rows", "first row", "grid sha256"):
        if key not in figures:
            raise Unreadable(f"{path}: no {key} row")
    if len(macros) != 10:
        raise Unreadable(f"{path}: {len(macros)} macro rows, 10 expected")
    return figures, macros


def compare(reference, built):
    misses = []
    reference_figures, reference_macros = reference
    figures, macros = built
    for key, value in reference_figures.items():
        if figures[key] != value:
            misses.append(f"{key} is {figures[key]}, release 1.4's {value}")
    for name, place in reference_macros.items():
        if name not in macros:
            misses.append(f"macro {name} is missing")
        elif macros[name] != place:
            misses.append(f"macro {name} is {' '.join(macros[name])}, release 1.4's {' '.join(place)}")
    for name in sorted(set(macros) - set(reference_macros)):
        misses.append(f"macro {name} is not in release 1.4's floorplan")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--output")
    mode.add_argument("--check")
    parser.add_argument("--lef")
    arguments = parser.parse_args()
    if arguments.check and not arguments.lef:
        parser.error("--check needs --lef")
    try:
        built = floorplan_of(arguments.design)
        if arguments.output:
            write_table(arguments.output, *built, "the floorplan of release 1.4")
            print(f"floorplan reference: {arguments.output} written from {arguments.design}")
            return 0
        misses = compare(read_table(arguments.check), built)
        misses += compare_pins(lef_pins(arguments.lef), def_pins(arguments.design))
    except Unreadable as error:
        print(f"floorplan reference: cannot check: {error}")
        return 2
    for miss in misses:
        print(f"MISS {miss}")
    print(f"floorplan reference: {'PASS' if not misses else 'FAIL'}, {len(misses)} misses against {arguments.check} and {arguments.lef}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
