#!/usr/bin/env python3
"""Hold-fix cells of the final database by cause, against their share of the standard-cell area.

usage: check_hold_cells.py TABLE [--def DEF]

TABLE is reports/6_hold_cells.txt of the final stage: for each cause the cells, their area and share,
and how many of them hold repair inserted and how many are buffers that it turned into delay cells
under their old names. Spare cells and their ties (named spare_g*) are a class of their own: they
are no hold-fix cells and are left out of the standard-cell area that the shares are taken of. With
--def the table's counts, spare cells and standard-cell area are held to the final DEF.
Exits 1 on a miss, 2 if an input is missing or cannot be read.
"""
import argparse
import os
import re
import sys

from check_floorplan import read_lef

SHARE_LIMIT_PCT = 8.0
CAUSES = ["sram", "scan", "lockup", "crossing", "port", "other"]
MACROS = "RM_IHPSG13_"

# The table prints areas to 0.1 um2 and shares to 0.01%
AREA_ROUNDING = 0.05
SHARE_ROUNDING = 0.005


class Unreadable(Exception):
    pass


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    rows = {}
    cell_area = None
    spares = None
    for number, line in enumerate(lines, 1):
        row = re.match(r"(\w+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)%\s+(\d+)\s+(\d+)$", line.strip())
        stated = re.match(r"standard-cell area ([\d.]+) um2", line)
        spare = re.match(r"spare cells (\d+), ([\d.]+) um2, no hold fix$", line.strip())
        if spare:
            spares = (int(spare.group(1)), float(spare.group(2)))
        elif row:
            cause = row.group(1)
            if cause in rows:
                raise Unreadable(f"{path}:{number}: a second row for {cause}")
            rows[cause] = (int(row.group(2)), float(row.group(3)), float(row.group(4)), int(row.group(5)),
                           int(row.group(6)))
        elif stated:
            cell_area = float(stated.group(1))
        elif not re.match(r"cause\s+cells\s+um2\s+share\s+inserted\s+resized$", line.strip()):
            raise Unreadable(f"{path}:{number}: not a table line: {line!r}")
    absent = [cause for cause in CAUSES + ["total"] if cause not in rows]
    if absent:
        raise Unreadable(f"{path}: no row for {', '.join(absent)}")
    strays = sorted(set(rows) - set(CAUSES) - {"total"})
    if strays:
        raise Unreadable(f"{path}: rows for unknown causes {', '.join(strays)}")
    if not cell_area:
        raise Unreadable(f"{path}: no standard-cell area")
    if spares is None:
        raise Unreadable(f"{path}: no spare cell line")
    return rows, cell_area, spares


def read_components(path):
    components = []
    inside = False
    try:
        with open(path) as design:
            for line in design:
                if line.startswith("COMPONENTS "):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return components
                elif inside:
                    component = re.match(r"\s*- (\S+) (\S+)", line)
                    if component:
                        components.append(component.groups())
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    raise Unreadable(f"{path}: no COMPONENTS section")


def audit_def(path):
    """Standard-cell area without fillers, hold cells, and delay cells under other names. Hold repair
    also resizes buffers that earlier repairs placed into delay cells and keeps their names."""
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef",
                       "sg13g2_stdcell.lef")
    cells = read_lef([lef])
    found = {"area": 0.0, "hold": 0, "resized": 0, "resized_area": 0.0, "spares": 0, "spare_area": 0.0}
    for name, master in read_components(path):
        if master.startswith("sg13g2_fill_") or master.startswith(MACROS):
            continue
        if master not in cells:
            raise Unreadable(f"no LEF view of {master}")
        area = cells[master]["width"] * cells[master]["height"]
        if name.startswith("spare_g"):
            found["spares"] += 1
            found["spare_area"] += area
            continue
        found["area"] += area
        if re.match(r"hold\d+$", name):
            found["hold"] += 1
        elif master.startswith("sg13g2_dlygate"):
            found["resized"] += 1
            found["resized_area"] += area
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--def", dest="design")
    arguments = parser.parse_args()

    try:
        rows, cell_area, spares = read_table(arguments.table)
        audit = audit_def(arguments.design) if arguments.design else None
    except Unreadable as error:
        print(f"check_hold_cells: cannot check: {error}")
        return 2

    misses = []
    total_count, total_area, total_share, total_inserted, total_resized = rows["total"]
    count = sum(rows[cause][0] for cause in CAUSES)
    area = sum(rows[cause][1] for cause in CAUSES)
    if count != total_count:
        misses.append(f"the causes hold {count} cells, the total row {total_count}")
    if abs(area - total_area) > AREA_ROUNDING * (len(CAUSES) + 1):
        misses.append(f"the causes hold {area:.1f} um2, the total row {total_area:.1f} um2")
    for column, name, stated in ((3, "inserted", total_inserted), (4, "resized", total_resized)):
        summed = sum(rows[cause][column] for cause in CAUSES)
        if summed != stated:
            misses.append(f"{name} cells add up to {summed} over the causes, the total row says {stated}")
    for cause in CAUSES + ["total"]:
        cells, _, _, inserted, resized = rows[cause]
        if inserted + resized != cells:
            misses.append(f"{cause}: {inserted} inserted and {resized} resized cells make {inserted + resized}, "
                          f"the row counts {cells}")
    for cause in CAUSES + ["total"]:
        stated = rows[cause][2]
        share = 100.0 * rows[cause][1] / cell_area
        if abs(share - stated) > SHARE_ROUNDING + 100.0 * AREA_ROUNDING / cell_area:
            misses.append(f"{cause}: {rows[cause][1]:.1f} um2 is {share:.3f}% of {cell_area:.1f} um2, "
                          f"the table says {stated:.2f}%")
    share = 100.0 * total_area / cell_area
    if audit:
        in_design = audit["hold"] + audit["resized"]
        if in_design != total_count:
            misses.append(f"the final DEF holds {in_design} hold-fix cells ({audit['hold']} inserted, "
                          f"{audit['resized']} resized into delay cells), the table {total_count}")
        elif (audit["hold"], audit["resized"]) != (total_inserted, total_resized):
            misses.append(f"the final DEF holds {audit['hold']} inserted and {audit['resized']} resized cells, "
                          f"the table {total_inserted} and {total_resized}")
        if audit["spares"] != spares[0] or abs(audit["spare_area"] - spares[1]) > AREA_ROUNDING:
            misses.append(f"the final DEF holds {audit['spares']} spare cells of {audit['spare_area']:.1f} um2, "
                          f"the table {spares[0]} of {spares[1]:.1f} um2")
        if abs(audit["area"] - cell_area) > AREA_ROUNDING:
            misses.append(f"the final DEF holds {audit['area']:.1f} um2 of standard cells, the table says {cell_area:.1f} um2")
    if share >= SHARE_LIMIT_PCT:
        misses.append(f"hold-fix cells take {share:.2f}% of the standard-cell area, the limit {SHARE_LIMIT_PCT}%")

    for cause in CAUSES:
        print(f"hold cells {cause:8s} {rows[cause][0]:6d} cells {rows[cause][1]:10.1f} um2 "
              f"{100.0 * rows[cause][1] / cell_area:6.3f}%, {rows[cause][3]} inserted, {rows[cause][4]} resized")
    print(f"hold cells total    {total_count:6d} cells {total_area:10.1f} um2 {100.0 * total_area / cell_area:6.3f}% "
          f"of {cell_area:.1f} um2, {total_inserted} inserted, {total_resized} resized")
    if audit:
        print(f"hold cells in DEF   {audit['hold']:6d} cells, {audit['area']:.1f} um2 of standard cells, "
              f"{audit['resized']} delay cells under other names ({audit['resized_area']:.1f} um2)")
    print(f"spare cells         {spares[0]:6d} cells {spares[1]:10.1f} um2, a class of their own, not in the "
          f"hold-fix count nor in the {cell_area:.1f} um2")
    print(f"hold cells share    {share:.3f}% judged against {SHARE_LIMIT_PCT}%")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"check_hold_cells: {'PASS' if not misses else 'FAIL'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
