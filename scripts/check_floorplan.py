#!/usr/bin/env python3
"""Holds a level's layout and the flow's settings to its floorplan and scan targets.

usage: check_floorplan.py [--level mbd|mbd_compact] [--plan PLAN [--section NAME]]
                          --start DEF --placed DEF --settings SETUP [SETUP ...] [--chains-optional]

--start is the design at the start of placement (utilization), --placed the placed design (pins,
macros, halos, scan chains, SRAM read wires). Settings files are read in order, a later one
overriding. With --plan the die and core are also held to the frozen outline in the level's section
of the plan, and each SRAM DOUT pin's distance to its capture registers is reported, and held to the
section's bound where it gives one. Exits 1 on any miss, 2 if an input cannot be read.
"""
import argparse
import os
import re
import sys

import pin_table

# Targets of each level
UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.01
LEVELS = {
    "mbd": {"section": "Floorplan", "utilization": 0.53, "aspect": 1.6, "chain_spread": 0.05,
            "pairs": True, "pin_reference": "eco/eco3/views/mbd.lef", "reference_release": "1.3"},
    "mbd_compact": {"section": "Compact derivative", "utilization": 0.625, "aspect": 1.610, "chain_spread": 0.10,
                    "pairs": False, "pin_reference": "eco/eco3/views/mbd.lef", "reference_release": "1.3"},
    # Release 1.4's die and pins; clock gating shrinks the cells, so the start is only reported
    "mbd_compact_lp": {"section": "Compact derivative", "utilization": None, "aspect": 1.610, "chain_spread": 0.10,
                       "pairs": False, "pin_reference": "views/compact/mbd.lef", "reference_release": "1.4"},
}
HALO_UM = 10.0
CHANNEL_UM = (80.0, 120.0)
# Room in front of an SRAM pin row for its capture registers, when macros need not sit in pairs
PIN_ROW_ROOM_UM = 60.0
EDGE_UM = 1.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHAINS = 8

# Pin sides, first matching pattern wins
SIDES = [
    (r"mac_|clk_mac$|rst_mac_n$", "west", "ingress"),
    (r"eb_|clk_eb$|rst_eb_n$", "east", "egress_eb"),
    (r"s6_|clk_s6_out$", "east", "egress_s6"),
    (r"ring_|clk_ring$|rst_ring_n$|scan_|test_mode$|clk_core$|rst_core_n$|clk_scan$", "south", None),
]

# Face-to-face pairs by instance path: (upper R0, lower MX, the interface at its channel mouth)
PAIRS = [
    ("u_ingress.u_sram_low", "u_ingress.u_sram_high", "ingress"),
    ("u_packet_buffer.u_bank0", "u_packet_buffer.u_bank1", None),
    ("u_packet_buffer.u_bank2", "u_packet_buffer.u_bank3", None),
    ("u_egress_eb.u_sram_low", "u_egress_eb.u_sram_high", "egress_eb"),
    ("u_egress_s6.u_sram_low", "u_egress_s6.u_sram_high", "egress_s6"),
]

SCAN_FLOPS = re.compile(r"sg13g2_sdfrbp")
LOCKUP = "sg13g2_dllrq_1"
CLOCK_MUX = re.compile(r"u_clocking\.u_(\w+)_clock_mux\.u_cell$")
CLOCK_PASS = {"sg13g2_slgcp_1": "CLK"}
ASYNC_PORTS = re.compile(r"rst_\w+_n$")

# Spares are scan twins with tied pins, placed after stitching, so no chain holds them
SPARE_PREFIX = "spare_g"

# Flops, latches and clock gates end the trace from an SRAM's read data
REGISTERS = re.compile(r"sg13g2_(s?dfr?b|dl[hl]|s?lgcp)")
DOUT = re.compile(r"(\w+_)?DOUT\[\d+\]$")

PLAN_ROW = re.compile(r"(die|core)\s+(\d[\d,]*\.\d+)\s+(\d[\d,]*\.\d+)\s+(\d[\d,]*)")
DOUT_ROW = re.compile(r"\|?\s*(?:``)?DOUT(?:``)? to capture register(?:,\s*(.*?))?\s*\(um\)\s*\|?\s+"
                      r"(\d[\d,]*(?:\.\d+)?)\s*\|?")


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Size and pin directions of each cell."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            pins = {}
            shapes = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(2))
                if block and rect and (use is None or use.group(1) == "SIGNAL"):
                    x1, y1, x2, y2 = (float(value) for value in rect.groups())
                    shapes[pin.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
            cells[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                           "block": block, "pins": pins, "shapes": shapes}
    return cells


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    design = {"scale": scale, "die": [int(value) / scale for value in die.groups()]}

    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale))

    design["components"] = {}
    for line in section(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x) / scale, "y": int(y) / scale,
                "raw": (int(x), int(y)), "orient": orient}
        elif re.search(r"- \S+ \S+", line):
            name = re.search(r"- (\S+) (\S+)", line).groups()
            design["components"][unescape(name[0])] = {"master": name[1], "status": "UNPLACED"}

    design["pins"] = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL"}

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", section(text, "SPECIALNETS")))

    design["nets"] = {}
    for entry in section(text, "NETS").split(";"):
        match = re.search(r"- (\S+)", entry)
        if not match:
            continue
        design["nets"][unescape(match.group(1))] = [
            (unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
    return design


def read_settings(paths):
    settings = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        settings.update(re.findall(r"^set (\w+) (\S+)\s*$", text, re.M))
    return settings


def plan_section(path, name):
    """Lines of a section of the plan, down to the next heading of its level or above."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    headings = [number for number in range(len(lines) - 1)
                if lines[number].strip() and not lines[number][0].isspace()
                and re.fullmatch(r"([-=~^])\1{2,}", lines[number + 1])
                and len(lines[number + 1]) >= len(lines[number].rstrip())]
    styles = []
    for number in headings:
        if lines[number + 1][0] not in styles:
            styles.append(lines[number + 1][0])
    starts = [number for number in headings if lines[number].strip() == name]
    if len(starts) != 1:
        raise Unreadable(f"{path}: {len(starts)} sections named {name}")
    depth = styles.index(lines[starts[0] + 1][0])
    following = [number for number in headings
                 if number > starts[0] and styles.index(lines[number + 1][0]) <= depth]
    return lines[starts[0] + 2:following[0] if following else len(lines)]


def frozen_outline(path, name, section):
    """Width and height of the frozen die and core, from the outline table of a section."""
    outline = {}
    for line in section:
        row = PLAN_ROW.fullmatch(line.strip())
        if not row:
            continue
        part = row.group(1)
        if part in outline:
            raise Unreadable(f"{path}: two {part} rows in section {name}")
        width, height, area = (float(value.replace(",", "")) for value in row.groups()[1:])
        # The area is rounded to um2, so it only guards against a misread row
        if abs(width * height - area) > 1.0:
            raise Unreadable(f"{path}: the {part} row gives {width} x {height} um but {area:.0f} um2")
        outline[part] = (width, height)
    missing = [part for part in ("die", "core") if part not in outline]
    if missing:
        raise Unreadable(f"{path}: no {' or '.join(missing)} row in section {name}")
    return outline


def dout_bounds(path, name, section):
    """Bounds on the read wire by the SRAM port's read clock: core, eb, s6, other, or all."""
    bounds = {}
    for line in section:
        row = DOUT_ROW.fullmatch(line.strip())
        if not row:
            continue
        qualifier = row.group(1) or "all"
        clocks = re.findall(r"``clk_(\w+)``", qualifier)
        if not clocks and qualifier.split()[0] in ("all", "other"):
            clocks = [qualifier.split()[0]]
        if not clocks:
            raise Unreadable(f"{path}: cannot tell which reads the row '{line.strip()}' bounds")
        for clock in clocks:
            if clock in bounds:
                raise Unreadable(f"{path}: two DOUT rows for {clock} reads in section {name}")
            bounds[clock] = float(row.group(2).replace(",", ""))
    return bounds


class Check:
    def __init__(self):
        self.misses = []

    def expect(self, ok, text):
        if not ok:
            self.misses.append(text)
        return ok


def size(cells, master):
    if master not in cells:
        raise Unreadable(f"no LEF view of {master}")
    return cells[master]["width"], cells[master]["height"]


def core_box(design):
    if not design["rows"]:
        raise Unreadable("the design has no rows")
    x1 = min(row[0] for row in design["rows"])
    y1 = min(row[1] for row in design["rows"])
    x2 = max(row[0] + row[2] * row[3] for row in design["rows"])
    height = 3.78
    y2 = max(row[1] for row in design["rows"]) + height
    return x1, y1, x2, y2


def macro_boxes(design, cells):
    boxes = {}
    for name, component in design["components"].items():
        if cells.get(component["master"], {}).get("block"):
            width, height = size(cells, component["master"])
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    return boxes


def as_float(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def check_settings(check, settings, targets):
    utilization, aspect = targets["utilization"], targets["aspect"]
    if utilization is not None:
        check.expect(as_float(settings.get("target_utilization")) == utilization,
                     f"settings: target_utilization is {settings.get('target_utilization')}, the target {utilization}")
    check.expect(as_float(settings.get("aspect_ratio")) == aspect,
                 f"settings: aspect_ratio is {settings.get('aspect_ratio')}, the target {aspect}")
    halo = settings.get("macro_halo")
    check.expect(halo is not None and float(halo) == HALO_UM,
                 f"settings: macro_halo is {halo}, the target {HALO_UM} um")
    layers = settings.get("signal_layers", "").split("-")
    check.expect(len(layers) == 2 and all(layer in SIGNAL_LAYERS for layer in layers) and layers[1] == "Metal5",
                 f"settings: signal layers {settings.get('signal_layers')}, the target Metal1 to Metal5 with Metal5 on top")
    check.expect(settings.get("scan_chains") == str(CHAINS),
                 f"settings: scan_chains is {settings.get('scan_chains')}, the target {CHAINS}")


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def cell_area(cells, components):
    return sum(size(cells, component["master"])[0] * size(cells, component["master"])[1]
               for component in components
               if not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")))


def check_outline(check, start, placed, cells, targets, frozen):
    x1, y1, x2, y2 = core_box(start)
    core_area = (x2 - x1) * (y2 - y1)
    used = cell_area(cells, [component for name, component in start["components"].items() if not is_spare(name)])
    utilization = used / core_area
    if targets["utilization"] is not None:
        check.expect(abs(utilization - targets["utilization"]) <= UTILIZATION_TOLERANCE,
                     f"utilization at the start of placement is {100 * utilization:.2f}%, "
                     f"the target {100 * targets['utilization']:g}%")
    # Spares join after stitching, so the placed design gives their area
    spares = [component for name, component in placed["components"].items() if is_spare(name)]
    with_spares = (used + cell_area(cells, spares)) / core_area if spares else None
    aspect = (x2 - x1) / (y2 - y1)
    check.expect(abs(aspect - targets["aspect"]) <= ASPECT_TOLERANCE * targets["aspect"],
                 f"core aspect is {aspect:.3f}, the target {targets['aspect']} (wider east-west)")
    unplaced = [name for name, component in start["components"].items()
                if cells[component["master"]]["block"] and component["status"] not in ("FIXED", "PLACED")]
    check.expect(not unplaced, f"macros not placed: {', '.join(unplaced)}")
    if frozen:
        for part, box in (("die", start["die"]), ("core", (x1, y1, x2, y2))):
            width, height = box[2] - box[0], box[3] - box[1]
            target_width, target_height = frozen[part]
            if max(abs(width - target_width), abs(height - target_height)) * start["scale"] > 1:
                check.misses.append(f"the {part} of the start design is {width:.3f} x {height:.3f} um, "
                                    f"the frozen outline's {target_width:.3f} x {target_height:.3f} um")
    return utilization, with_spares, len(spares), aspect


def placed_point(component, cells, x, y):
    """A point of a master, where the component's orientation and location put it."""
    width, height = size(cells, component["master"])
    local = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
             "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x)}
    if component["orient"] not in local:
        raise Unreadable(f"{component['master']} has orientation {component['orient']}")
    offset_x, offset_y = local[component["orient"]]
    return component["x"] + offset_x, component["y"] + offset_y


def check_pairs(check, design, boxes):
    owners = {}
    for upper, lower, _ in PAIRS:
        found = {}
        for role, path in (("upper", upper), ("lower", lower)):
            names = [name for name in boxes if name.startswith(path + ".")]
            if not check.expect(len(names) == 1, f"pair {upper}/{lower}: {len(names)} macros under {path}"):
                continue
            found[role] = names[0]
            owners[names[0]] = upper
        if len(found) < 2:
            continue
        top, bottom = design["components"][found["upper"]], design["components"][found["lower"]]
        check.expect(top["orient"] == "N", f"{found['upper']} is {top['orient']}, the upper macro of a pair is R0 (N)")
        check.expect(bottom["orient"] == "FS", f"{found['lower']} is {bottom['orient']}, the lower macro of a pair is MX (FS)")
        channel = boxes[found["upper"]][1] - boxes[found["lower"]][3]
        check.expect(CHANNEL_UM[0] <= channel <= CHANNEL_UM[1],
                     f"channel between {found['upper']} and {found['lower']} is {channel:.1f} um")
        overlap = min(boxes[found["upper"]][2], boxes[found["lower"]][2]) - max(boxes[found["upper"]][0], boxes[found["lower"]][0])
        check.expect(overlap > 0.9 * (boxes[found["lower"]][2] - boxes[found["lower"]][0]),
                     f"{found['upper']} and {found['lower']} do not face each other")
    return owners


def room_in_front(side, box, low, high, others, core):
    """Distance from a macro edge to the next macro that overlaps the pin row, or to the core edge."""
    if side in ("south", "north"):
        facing = [other for other in others if other[0] < high and other[2] > low]
        if side == "south":
            return min([box[1] - core[1]] + [box[1] - other[3] for other in facing if other[3] <= box[1]])
        return min([core[3] - box[3]] + [other[1] - box[3] for other in facing if other[1] >= box[3]])
    facing = [other for other in others if other[1] < high and other[3] > low]
    if side == "west":
        return min([box[0] - core[0]] + [box[0] - other[2] for other in facing if other[2] <= box[0]])
    return min([core[2] - box[2]] + [other[0] - box[2] for other in facing if other[0] >= box[2]])


def check_pin_rows(check, design, cells, boxes):
    """Macros at R0 or MX in any arrangement, every pin row facing open core or a channel."""
    for upper, lower, _ in PAIRS:
        for path in (upper, lower):
            names = [name for name in boxes if name.startswith(path + ".")]
            check.expect(len(names) == 1, f"{len(names)} macros under {path}")
    core = core_box(design)
    for name, box in sorted(boxes.items()):
        component = design["components"][name]
        check.expect(component["orient"] in ("N", "FS"),
                     f"{name} is {component['orient']}, a macro is R0 (N) or MX (FS)")
        rows = {}
        for centre in cells[component["master"]]["shapes"].values():
            x, y = placed_point(component, cells, *centre)
            edges = {"south": y - box[1], "north": box[3] - y, "west": x - box[0], "east": box[2] - x}
            side = min(edges, key=edges.get)
            rows.setdefault(side, []).append(x if side in ("south", "north") else y)
        others = [other for other_name, other in boxes.items() if other_name != name]
        for side, positions in rows.items():
            room = room_in_front(side, box, min(positions), max(positions), others, core)
            check.expect(room >= PIN_ROW_ROOM_UM - 0.001,
                         f"the pin row on the {side} edge of {name} has {room:.1f} um before the next macro "
                         f"or the core edge, the target {PIN_ROW_ROOM_UM:g} um")


def check_macros(check, design, cells, targets):
    boxes = macro_boxes(design, cells)
    x1, y1, x2, y2 = core_box(design)
    owners = check_pairs(check, design, boxes) if targets["pairs"] else None
    if owners is None:
        check_pin_rows(check, design, cells, boxes)
    for name, box in boxes.items():
        if owners is not None:
            check.expect(name in owners, f"macro {name} belongs to no pair")
        raw_x, raw_y = design["components"][name]["raw"]
        check.expect(raw_x % 5 == 0 and raw_y % 5 == 0, f"macro {name} is off the 5 nm manufacturing grid")
        check.expect(box[0] >= x1 and box[1] >= y1 and box[2] <= x2 + 0.001 and box[3] <= y2 + 0.001,
                     f"macro {name} leaves the core")
        # Halo: no row within 10 um of the macro
        for row_x, row_y, count, step in design["rows"]:
            row_box = (row_x, row_y, row_x + count * step, row_y + 3.78)
            gap_x = max(box[0] - row_box[2], row_box[0] - box[2])
            gap_y = max(box[1] - row_box[3], row_box[1] - box[3])
            if max(gap_x, gap_y) < HALO_UM - 0.01:
                check.misses.append(f"a row at ({row_x:.2f}, {row_y:.2f}) lies within {HALO_UM} um of {name}")
                break
    return boxes


def check_cells_in_halos(check, design, cells, boxes):
    intruders = {}
    for name, component in design["components"].items():
        if cells[component["master"]]["block"] or "x" not in component:
            continue
        width, height = size(cells, component["master"])
        middle_x, middle_y = component["x"] + width / 2, component["y"] + height / 2
        for macro, box in boxes.items():
            if box[0] - HALO_UM < middle_x < box[2] + HALO_UM and box[1] - HALO_UM < middle_y < box[3] + HALO_UM:
                intruders.setdefault(macro, []).append(name)
    for macro, names in intruders.items():
        check.misses.append(f"{len(names)} cells inside the halo of {macro}, such as {names[0]}")


def check_pins(check, design, boxes, targets):
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    mouths = {}
    for upper, lower, interface in PAIRS if targets["pairs"] else []:
        tops = [box for name, box in boxes.items() if name.startswith(upper + ".")]
        bottoms = [box for name, box in boxes.items() if name.startswith(lower + ".")]
        if interface and tops and bottoms:
            mouths[interface] = (bottoms[0][3], tops[0][1])
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(pin["layer"] == SUPPLY_LAYER, f"supply pin {name} is on {pin['layer']}, not {SUPPLY_LAYER}")
            continue
        check.expect(pin["layer"] in SIGNAL_LAYERS, f"pin {name} is on {pin['layer']}")
        if pin["x"] is None:
            check.misses.append(f"pin {name} is not placed")
            continue
        edges = {"west": pin["x"] - die_x1, "east": die_x2 - pin["x"], "south": pin["y"] - die_y1, "north": die_y2 - pin["y"]}
        side = min(edges, key=edges.get)
        if edges[side] > EDGE_UM:
            side = "inner"
        sides[name] = side
        for pattern, wanted, interface in SIDES:
            if re.match(pattern, name):
                check.expect(side == wanted, f"pin {name} is on the {side} edge, not the {wanted}")
                if interface in mouths and side in ("west", "east"):
                    low, high = mouths[interface]
                    check.expect(low <= pin["y"] <= high, f"pin {name} at y {pin['y']:.2f} is outside its channel mouth")
                break
        else:
            check.misses.append(f"pin {name} has no side in the plan")
    return sides


def check_pin_order(check, design, sides, reference, release="1.3"):
    """Each side's pins in the order of the reference abstract, whatever their positions."""
    try:
        _, width, height, pins = pin_table.read_lef(reference)
        edges = {pin["name"]: pin_table.edge_of(pin, width, height) for pin in pins
                 if pin["use"] not in ("power", "ground")}
    except pin_table.Unreadable as error:
        raise Unreadable(f"{reference}: {error}")
    missing = sorted(set(edges) - set(sides))
    check.expect(not missing, f"{len(missing)} pins of release {release}'s abstract are missing, such as {missing[:1]}")
    extra = sorted(set(sides) - set(edges))
    check.expect(not extra, f"{len(extra)} pins are not in release {release}'s abstract, such as {extra[:1]}")
    for side in pin_table.EDGES:
        along = "y" if side in ("west", "east") else "x"
        placed = [name for name in sorted(sides, key=lambda name: design["pins"][name][along])
                  if sides[name] == side and edges.get(name, (None,))[0] == side]
        wanted = [name for name in sorted(edges, key=lambda name: edges[name][1])
                  if edges[name][0] == side and sides.get(name) == side]
        for index, (name, reference_name) in enumerate(zip(placed, wanted)):
            if name != reference_name:
                moved = sum(first != second for first, second in zip(placed, wanted))
                check.misses.append(f"pins on the {side} edge leave release {release}'s order at {name} (pin {index + 1} "
                                    f"from the {'south' if along == 'y' else 'west'}), where {release} has "
                                    f"{reference_name}; {moved} of {len(placed)} pins differ")
                break


def check_supplies(check, design):
    check.expect("TopMetal2" not in design["special_layers"], "the power grid uses TopMetal2, which belongs to the chip")
    check.expect({"Metal1", "Metal5", "TopMetal1"} <= design["special_layers"],
                 f"the power grid lacks layers: it has {sorted(design['special_layers'])}")


def clock_domain(design, cells, drivers, flop, pin="CLK"):
    inst = flop
    for _ in range(16):
        net = design["pin_net"].get((inst, pin))
        driver = drivers.get(net)
        if driver is None:
            return None
        inst = driver[0]
        match = CLOCK_MUX.search(inst)
        if match:
            return match.group(1)
        master = design["components"][inst]["master"]
        if master in CLOCK_PASS:
            pin = CLOCK_PASS[master]
        elif master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            pin = "A"
        else:
            return None
    return None


def related(first, second):
    return first == second or {first, second} <= {"core", "s6"}


def is_buffer(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_inv_"))


def output_net(design, cells, inst):
    master = design["components"][inst]["master"]
    outputs = [pin for pin, direction in cells[master]["pins"].items() if direction == "OUTPUT"]
    return design["pin_net"].get((inst, outputs[0])) if len(outputs) == 1 else None


def data_loads(design, cells, net):
    """Loads of a net other than scan inputs, through buffers and inverters."""
    loads, nets, seen = [], [net], set()
    while nets:
        current = nets.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        for inst, pin in design["nets"].get(current, []):
            if inst == "PIN":
                loads.append((inst, pin))
                continue
            master = design["components"][inst]["master"]
            if cells[master]["pins"].get(pin) != "INPUT" or pin == "SCD" or (pin == "D" and master == LOCKUP):
                continue
            if is_buffer(master):
                nets.append(output_net(design, cells, inst))
            else:
                loads.append((inst, pin))
    return loads


def follower(design, cells, domains, flop):
    """The flop of its domain that this flop's Q alone feeds, straight or through one gate."""
    net = design["pin_net"].get((flop, "Q"))
    for depth in range(2):
        loads = data_loads(design, cells, net)
        if len(loads) != 1 or loads[0][0] == "PIN":
            return None
        inst, pin = loads[0]
        if inst in domains:
            return inst if pin == "D" and domains[inst] == domains[flop] else None
        if cells[design["components"][inst]["master"]]["block"]:
            return None
        net = output_net(design, cells, inst)
    return None


def foreign_fed(design, cells, drivers, domains, flop):
    """D comes from an unrelated domain's flop or a reset port, through at most one gate."""
    nets = [design["pin_net"].get((flop, "D"))]
    for depth in range(2):
        following = []
        for net in nets:
            driver = drivers.get(net)
            while net not in design["port_nets"] and driver is not None \
                    and is_buffer(design["components"][driver[0]]["master"]):
                net = design["pin_net"].get((driver[0], "A"))
                driver = drivers.get(net)
            if net in design["port_nets"]:
                return True
            if driver is None:
                continue
            if driver[0] in domains:
                if not related(domains[driver[0]], domains[flop]):
                    return True
                continue
            master = design["components"][driver[0]]["master"]
            if cells[master]["block"]:
                continue
            following += [design["pin_net"].get((driver[0], name)) for name, direction in cells[master]["pins"].items()
                          if direction == "INPUT"]
        nets = following
    return False


def first_stage(design, cells, drivers, domains, flop):
    """A synchronizer's first stage: fed from another domain, and feeding one flop of its own."""
    return foreign_fed(design, cells, drivers, domains, flop) and follower(design, cells, domains, flop) is not None


def connect(design, cells):
    """The net on each pin, and the driver of each net."""
    design["pin_net"] = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            design["pin_net"][(inst, pin)] = net
            if inst == "PIN":
                continue
            master = design["components"].get(inst, {}).get("master")
            if master and cells[master]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
    return drivers


def check_chains(check, design, cells, optional, spread):
    drivers = connect(design, cells)
    design["port_nets"] = {pin["net"] for name, pin in design["pins"].items() if ASYNC_PORTS.match(name)}
    flops = {name for name, component in design["components"].items()
             if SCAN_FLOPS.match(component["master"]) and not is_spare(name)}
    domains = {flop: clock_domain(design, cells, drivers, flop) for flop in flops}
    unknown = [flop for flop, domain in domains.items() if domain is None]
    check.expect(not unknown, f"{len(unknown)} scan flops have no clock domain, such as {unknown[:1]}")

    sinks = {}
    for net, pins in design["nets"].items():
        sinks[net] = [(inst, pin) for inst, pin in pins if inst != "PIN"]

    def next_link(net):
        """The scan input that a net reaches, through the buffers and inverters of repair."""
        found, nets, seen = [], [net], set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in sinks.get(current, []):
                master = design["components"][inst]["master"]
                if pin == "SCD" or (pin == "D" and master == LOCKUP):
                    found.append(inst)
                elif master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                    output = design["pin_net"].get((inst, "X" if "buf" in master else "Y"))
                    if output:
                        nets.append(output)
        return found, seen

    visited = set()
    lengths = []
    stitched = 0
    for chain in range(CHAINS):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        order = []
        ending = set()
        while net is not None:
            links, ending = next_link(net)
            if not links:
                break
            if len(links) > 1:
                check.misses.append(f"chain {chain}: net {net} feeds {len(links)} scan inputs")
                break
            inst = links[0]
            if inst in visited:
                check.misses.append(f"chain {chain} passes {inst} twice")
                break
            visited.add(inst)
            order.append(inst)
            net = design["pin_net"].get((inst, "Q"))
        if not order:
            continue
        stitched += 1
        scan_out = design["pins"].get(f"scan_out[{chain}]", {}).get("net")
        check.expect(scan_out in ending, f"chain {chain} does not end at scan_out[{chain}]")
        chain_flops = [inst for inst in order if inst in flops]
        lengths.append(len(chain_flops))
        # A lockup latch wherever the chain changes domain, and nowhere else
        previous = None
        latched = False
        for inst in order:
            if inst not in flops:
                latched = True
                continue
            if previous is not None and domains[previous] != domains[inst]:
                check.expect(latched, f"chain {chain} passes from {domains[previous]} to {domains[inst]} at {inst} without a lockup latch")
            elif previous is not None:
                check.expect(not latched, f"chain {chain} has a lockup latch inside the {domains[inst]} domain at {inst}")
            previous, latched = inst, False
        # A synchronizer's first stage is followed by the stage that it feeds, so it drives no other flop
        for index, inst in enumerate(chain_flops[:-1]):
            if first_stage(design, cells, drivers, domains, inst):
                following = chain_flops[index + 1]
                check.expect(follower(design, cells, domains, inst) == following,
                             f"chain {chain} follows the first stage {inst} with {following}, which it does not feed")
        # The constraints time scan_in and scan_out to clk_core, where every chain begins and ends
        check.expect(domains[chain_flops[0]] == "core" and domains[chain_flops[-1]] == "core",
                     f"chain {chain} runs from the {domains[chain_flops[0]]} to the {domains[chain_flops[-1]]} domain, not core to core")
        last = chain_flops[-1]
        check.expect(not first_stage(design, cells, drivers, domains, last),
                     f"chain {chain} ends on a synchronizer's first stage, {last}")
    if stitched == 0 and optional:
        return 0, []
    check.expect(stitched == CHAINS, f"{stitched} scan chains found, the target {CHAINS}")
    left = flops - visited
    check.expect(not left, f"{len(left)} scan flops on no chain, such as {sorted(left)[:1]}")
    if lengths:
        check.expect(max(lengths) - min(lengths) <= spread * max(lengths),
                     f"chain lengths differ: {min(lengths)} to {max(lengths)} flops")
    return stitched, lengths


def capture_registers(design, cells, net):
    """The first registers that a net reaches through logic; an SRAM ends the trace unrecorded."""
    found, nets, seen = set(), [net], set()
    while nets:
        current = nets.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for inst, pin in design["nets"].get(current, []):
            master = design["components"].get(inst, {}).get("master")
            if master is None or cells[master]["pins"].get(pin) != "INPUT":
                continue
            if REGISTERS.match(master):
                found.add(inst)
            elif not cells[master]["block"]:
                nets += [design["pin_net"].get((inst, output)) for output, direction in cells[master]["pins"].items()
                         if direction == "OUTPUT"]
    return found


def check_read_wires(check, design, cells, boxes, bounds):
    """Manhattan distance from every SRAM DOUT pin to the centre of each capture register."""
    drivers = connect(design, cells)
    report = []
    worst = None
    for macro in sorted(boxes):
        component = design["components"][macro]
        shapes = cells[component["master"]]["shapes"]
        pins = [pin for pin in shapes if DOUT.match(pin)
                and len(design["nets"].get(design["pin_net"].get((macro, pin)), [])) > 1]
        if not pins:
            continue
        ports = sorted({DOUT.match(pin).group(1) or "" for pin in pins})
        clocks = [clock_domain(design, cells, drivers, macro, port + "CLK") for port in ports]
        longest, registers = None, set()
        for pin in pins:
            pin_x, pin_y = placed_point(component, cells, *shapes[pin])
            for register in sorted(capture_registers(design, cells, design["pin_net"][(macro, pin)])):
                registers.add(register)
                placed = design["components"][register]
                if "x" not in placed:
                    raise Unreadable(f"capture register {register} is not placed")
                width, height = size(cells, placed["master"])
                distance = abs(placed["x"] + width / 2 - pin_x) + abs(placed["y"] + height / 2 - pin_y)
                if longest is None or distance > longest[0]:
                    longest = (distance, pin, register)
        if longest is None:
            check.misses.append(f"no DOUT pin of {macro} reaches a register")
            continue
        reads = ", ".join(f"clk_{clock}" if clock else "unknown clock" for clock in clocks)
        bound = None
        if bounds:
            # An untraced read clock takes the tightest bound
            limits = [bounds.get(clock, bounds.get("other", bounds.get("all"))) if clock else min(bounds.values())
                      for clock in clocks]
            check.expect(all(clocks), f"the read clock of {macro} reaches no clock mux")
            bound = min((limit for limit in limits if limit is not None), default=None)
        report.append(f"dout {macro} ({reads} read): {len(pins)} pins, {len(registers)} capture registers, longest "
                      f"{longest[0]:.1f} um from {longest[1]} to {longest[2]}"
                      + (f", bound {bound:g} um" if bound is not None else ""))
        if bound is not None:
            check.expect(longest[0] <= bound, f"{longest[1]} of {macro} is {longest[0]:.1f} um from its capture "
                                              f"register {longest[2]}, over the bound of {bound:g} um")
        if worst is None or longest[0] > worst[0]:
            worst = (longest[0], macro)
    if worst:
        limit = "" if bounds else ", no bound in the plan"
        report.append(f"dout longest {worst[0]:.1f} um at {worst[1]}, pin to register centre{limit}")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default="mbd")
    parser.add_argument("--plan")
    parser.add_argument("--section")
    parser.add_argument("--start", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--chains-optional", action="store_true")
    arguments = parser.parse_args()
    targets = LEVELS[arguments.level]
    section_name = arguments.section or targets["section"]
    # The derivative's DOUT bound and outline stand only in the plan
    if arguments.level != "mbd" and not arguments.plan:
        parser.error(f"level {arguments.level} needs --plan")

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    for macro in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"):
        own = os.path.join(platform, macro + ".lef")
        lefs.append(own if os.path.exists(own) else os.path.join(kit, macro + ".lef"))
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    check = Check()
    frozen = bounds = None
    read_wires = []
    try:
        if arguments.plan:
            section = plan_section(arguments.plan, section_name)
            frozen = frozen_outline(arguments.plan, section_name, section)
            bounds = dout_bounds(arguments.plan, section_name, section)
            if not bounds and arguments.level != "mbd":
                raise Unreadable(f"{arguments.plan}: no DOUT to capture register row in section {section_name}")
        cells = read_lef(lefs)
        settings = read_settings(arguments.settings)
        start = read_def(arguments.start)
        placed = start if arguments.placed == arguments.start else read_def(arguments.placed)
        check_settings(check, settings, targets)
        utilization, with_spares, spares, aspect = check_outline(check, start, placed, cells, targets, frozen)
        boxes = check_macros(check, placed, cells, targets)
        check_cells_in_halos(check, placed, cells, boxes)
        sides = check_pins(check, placed, boxes, targets)
        if targets["pin_reference"]:
            check_pin_order(check, placed, sides, os.path.join(repository, targets["pin_reference"]),
                            targets["reference_release"])
        check_supplies(check, start)
        stitched, lengths = check_chains(check, placed, cells, arguments.chains_optional, targets["chain_spread"])
        if arguments.plan:
            read_wires = check_read_wires(check, placed, cells, boxes, bounds)
    except Unreadable as error:
        print(f"check_floorplan: cannot check: {error}")
        return 2

    spare_note = f" ({100 * with_spares:.2f}% with the spares, {spares} cells)" if spares else ""
    print(f"check_floorplan: utilization {100 * utilization:.2f}%{spare_note}, aspect {aspect:.3f}, "
          f"{len(boxes)} macros, {len(placed['pins'])} pins, {stitched} chains {lengths}")
    for line in read_wires:
        print(line)
    for miss in check.misses:
        print(f"MISS {miss}")
    print(f"check_floorplan: {'PASS' if not check.misses else 'FAIL'}, {len(check.misses)} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
