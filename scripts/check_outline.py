#!/usr/bin/env python3
"""The block outline from the placement start to the final database, and the starting utilization.

usage: check_outline.py [--level mbd|mbd_compact|mbd_compact_lp] [--section NAME] --start DEF --placed DEF --final DEF
                        --plan doc/plan.rst

--start is the design at the start of placement, as for check_floorplan.py. The final die and core
are also held to the frozen outline in the level's section of the plan ("Floorplan" for mbd,
"Compact derivative" for mbd_compact). Exits 1 on a miss, 2 if an input is missing or cannot be read.
"""
import argparse
import os
import re
import sys

from check_floorplan import (ASPECT_TOLERANCE, LEVELS, UTILIZATION_TOLERANCE, Unreadable, core_box, frozen_outline,
                             is_spare, plan_section, read_lef)

STAGES = ["start", "placed", "final"]
UNCOUNTED = ("sg13g2_fill", "sg13g2_decap")


def read_outline(path):
    """Die, rows and the masters of every component, read line by line since the routed DEF is large."""
    design = {"rows": [], "masters": [], "spares": []}
    scale = die = None
    inside = False
    try:
        with open(path) as lines:
            for line in lines:
                if inside:
                    if line.startswith("END COMPONENTS"):
                        break
                    component = re.match(r"\s*- (\S+) (\S+)", line)
                    if component:
                        design["masters"].append(component.group(2))
                        if is_spare(component.group(1)):
                            design["spares"].append(component.group(2))
                    continue
                if line.startswith("COMPONENTS "):
                    inside = True
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                elif line.startswith("ROW ") and scale:
                    row = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", line)
                    if row:
                        x, y, count, step = (int(value) for value in row.groups())
                        design["rows"].append((x / scale, y / scale, count, step / scale))
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not scale or not die:
        raise Unreadable(f"{path}: no UNITS or rectangular DIEAREA")
    if not inside:
        raise Unreadable(f"{path}: no COMPONENTS section")
    design["scale"] = scale
    design["die"] = tuple(int(value) / scale for value in die.groups())
    design["core"] = core_box(design)
    return design


def shape(box):
    width, height = box[2] - box[0], box[3] - box[1]
    return width, height, width * height, width / height


def used_area(masters, cells):
    used = 0.0
    for master in masters:
        if master.startswith(UNCOUNTED):
            continue
        if master not in cells:
            raise Unreadable(f"no LEF view of {master}")
        used += cells[master]["width"] * cells[master]["height"]
    return used


def utilization(design, cells):
    return used_area(design["masters"], cells) / shape(design["core"])[2]


def main():
    parser = argparse.ArgumentParser()
    for stage in STAGES:
        parser.add_argument(f"--{stage}", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--level", choices=sorted(LEVELS), default="mbd")
    parser.add_argument("--section")
    arguments = parser.parse_args()
    targets = LEVELS[arguments.level]
    section_name = arguments.section or targets["section"]

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    for macro in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"):
        own = os.path.join(platform, macro + ".lef")
        lefs.append(own if os.path.exists(own) else os.path.join(kit, macro + ".lef"))

    try:
        frozen = frozen_outline(arguments.plan, section_name, plan_section(arguments.plan, section_name))
        cells = read_lef(lefs)
        designs = {stage: read_outline(getattr(arguments, stage)) for stage in STAGES}
        filled = {stage: utilization(design, cells) for stage, design in designs.items()}
        # Spares join after scan stitching, so the start figure leaves them out and the placed design gives them
        start_core = shape(designs["start"]["core"])[2]
        filled["start"] -= used_area(designs["start"]["spares"], cells) / start_core
        spares = designs["start"]["spares"] or designs["placed"]["spares"]
        with_spares = filled["start"] + used_area(spares, cells) / start_core
    except Unreadable as error:
        print(f"check_outline: cannot check: {error}")
        return 2

    misses = []
    final = designs["final"]
    for stage in ("start", "placed"):
        for part in ("die", "core"):
            if designs[stage][part] != final[part]:
                misses.append(f"the {part} of the {stage} design {designs[stage][part]} differs from the final "
                              f"{final[part]}")
    for part in ("die", "core"):
        width, height, area, aspect = shape(final[part])
        print(f"outline {part:4s} {width:9.3f} x {height:9.3f} um, {area:11.1f} um2 ({area / 1e6:.4f} mm2), "
              f"aspect {aspect:.3f}")
        if width <= height:
            misses.append(f"the {part} is {width:.3f} um wide and {height:.3f} um tall, not wider east-west")
        if abs(aspect - targets["aspect"]) > ASPECT_TOLERANCE * targets["aspect"]:
            misses.append(f"the {part} aspect is {aspect:.3f}, the target {targets['aspect']}")
    for part in ("die", "core"):
        measured = shape(final[part])[:2]
        print(f"outline {part:4s} frozen at {frozen[part][0]:.3f} x {frozen[part][1]:.3f} um in the plan")
        for name, value, target in zip(("width", "height"), measured, frozen[part]):
            units = round((value - target) * final["scale"])
            if abs(units) > 1:
                misses.append(f"the final {part} {name} is {value:.3f} um, the frozen outline's {target:.3f} um "
                              f"({units:+d} database units)")
    spare_note = f" ({100 * with_spares:.2f}% with the spares, {len(spares)} cells)" if spares else ""
    print(f"outline utilization {100 * filled['start']:.2f}% at the start of placement{spare_note}, "
          f"{100 * filled['placed']:.2f}% placed, {100 * filled['final']:.2f}% final, fillers left out")
    # A level whose cells shrank in a die fixed by the chip reports its start and holds no target
    if targets["utilization"] is None:
        print("outline utilization at the start of placement is reported, not held, for this level")
    elif abs(filled["start"] - targets["utilization"]) > UTILIZATION_TOLERANCE:
        misses.append(f"utilization at the start of placement is {100 * filled['start']:.2f}%, "
                      f"the target {100 * targets['utilization']:g}%")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"check_outline: {'PASS' if not misses else 'FAIL'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
