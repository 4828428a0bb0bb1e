#!/usr/bin/env python3
"""Spare-cell groups of the mbd block: where they go, whether they are right, and their list.

usage:
  spares.py sites    --def LAYOUT.def --lef LEF... --plan doc/plan.rst --out SITES [--margin UM]
  spares.py check    --def FINAL.def --lef LEF... --plan doc/plan.rst [--sites SITES] [--changes CHANGES]
  spares.py report   --def FINAL.def --lef LEF... --plan doc/plan.rst --out LIST [--changes CHANGES]
  spares.py capacity --def FINAL.def --lef LEF... --plan doc/plan.rst [--changes CHANGES]
  spares.py cost     --liberty SLOW.lib --plan doc/plan.rst
  spares.py splice   --def PLACED.def --ties ROUTED.def --out SPLICED.def
  spares.py map      --def FINAL.def --lef LEF... --plan doc/plan.rst --out PICTURE.png

sites   picks the group centres by the plan's spread rule (section "Spare cells"), on the 1.1 final
        layout for release 1.2: every logic cell within the effective reach of a centre, the
        registers of the likeliest units within the shorter reach, centres outside every placement
        blockage and pin keep-out. On a placed layout that has no fillers yet, free row space stands
        in for the fillers, and a cell left over a macro counts at the edge of its blockage. With
        --margin, every reach is taken that many um shorter, so that the groups keep a margin.
check   reads a final layout and checks each group's mix against the plan, every spare input on a
        tie net of its group, every spare output open, no spare pin on a clock, scan or reset
        net, the reach from every logic cell to its nearest complete group with the margin left
        below each reach, the keep-outs and the area share. Prints one line per item and a MISS
        line per failure; exits 1 on a miss, 2 when an input cannot be read. With --changes, the spares that a change list uses are judged
        against it instead (each pin on its listed net, none on a tie net, the kind as listed, each
        cut pin on its new net), and the reach of every kind from every region of the die is given
        before and after they are taken out. A REACH line marks a region that lost reach for a kind.
report  writes the spare list (name, kind, group, location, tie net) of a final layout; with
        --changes, each used spare is marked with its function and the net of each pin.
capacity
        counts, for each region of the die and each kind, the uses of the kind that the region can
        take while every logic cell in it keeps a spare of that kind within its reach: when each use
        takes a spare whose loss leaves the region covered, and when the uses fall anywhere. With
        --changes, the spares that the list uses are already taken.
cost    prints what a wire of the plan's reach costs behind a size-1 gate at the slow corner.
splice  puts the tie nets' wiring of the scratch route into the placed layout, and nothing else.
map     draws the layout at 4 um a pixel: blockages (blue, soft ones brown), logic cells (grey),
        the scheduler's, ring node's and parser's registers (green), spares (red) and each group's
        centre (white).
"""

import argparse
import math
import re
import sys
from collections import defaultdict

PLAN_SECTION = "Spare cells"
PREFIX = "spare_g"
NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_g(\d+)_tie_(\d+)$")
FILLER = re.compile(r"^sg13g2_fill_\d+$")
# Antenna diodes sit beside the pin they protect and take no part in a logic fix
DIODE = re.compile(r"^sg13g2_antennanp$")
ROW_HEIGHT = 3.78
TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
# Units whose registers the plan gives a shorter reach: the scheduler, whose select loop has the
# least slack, and the ring node and parser, the likeliest to change
SCHEDULER = ("u_scheduler.",)
LIKELY_UNITS = ("u_scheduler.", "u_ring_node.", "u_parser.")
ROWS = ("south", "middle", "north")
COLUMNS = ("west", "centre", "east")


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------------------------
# Inputs


def kind_of(master):
    """sg13g2_nand2_1 -> nand2, sg13g2_tielo -> tielo"""
    name = master[len("sg13g2_"):] if master.startswith("sg13g2_") else master
    return re.sub(r"_\d+$", "", name)


def read_plan(path):
    """The mix table and the figures table of the plan's section on spare cells."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Unreadable(f"cannot read the plan: {error}")
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == PLAN_SECTION and re.match(r"^-{4,}$", lines[index + 1]):
            start = index + 2
            break
    if start is None:
        raise Unreadable(f"the plan has no section \"{PLAN_SECTION}\"")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if lines[index].strip() and re.match(r"^-{4,}$", lines[index + 1]) and index > start:
            end = index
            break
    tables = []
    index = start
    while index < end:
        if re.match(r"^=+( +=+)+$", lines[index]):
            rule = lines[index]
            columns = [(m.start(), m.end()) for m in re.finditer(r"=+", rule)]
            body = []
            index += 1
            rules = 1
            while index < end and rules < 3:
                line = lines[index]
                if line == rule:
                    rules += 1
                elif line.strip():
                    cells = []
                    for number, (left, right) in enumerate(columns):
                        stop = columns[number + 1][0] if number + 1 < len(columns) else len(line)
                        cells.append(line[left:stop].strip())
                    body.append(cells)
                index += 1
            tables.append(body)
        else:
            index += 1
    mix = None
    figures = None
    for body in tables:
        if not body:
            continue
        header = [cell.lower() for cell in body[0]]
        if header[:3] == ["cell", "per group", "inputs"]:
            mix = {}
            for row in body[1:]:
                if not row[0]:
                    continue
                try:
                    mix[row[0]] = (int(row[1]), int(row[2]))
                except ValueError:
                    raise Unreadable(f"cannot read the plan's mix row {row}")
        elif header[:2] == ["figure", "value"]:
            figures = {}
            for row in body[1:]:
                if not row[0]:
                    continue
                try:
                    figures[row[0]] = float(row[1].replace(",", ""))
                except ValueError:
                    raise Unreadable(f"cannot read the plan's figure row {row}")
    if not mix:
        raise Unreadable("the plan's section on spare cells has no mix table (Cell, Per group, Inputs)")
    if figures is None:
        raise Unreadable("the plan's section on spare cells has no figures table (Figure, Value)")
    need = ["reach (um)", "reach in the scheduler (um)", "reach in the ring node and parser (um)", "group spread (um)", "group allowance (um)", "pin keep-out (um)",
            "least area share (%)", "greatest area share (%)", "tie fanout"]
    missing = [key for key in need if key not in figures]
    if missing:
        raise Unreadable(f"the plan's figures table lacks {', '.join(missing)}")
    return mix, figures


def read_lef(paths):
    """Size of each macro, and the direction of each pin."""
    sizes = {}
    pins = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        macro = None
        pin = None
        for line in text.split("\n"):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                pins[macro] = {}
            elif macro and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif macro and fields[0] == "PIN":
                pin = fields[1]
            elif macro and pin and fields[0] == "DIRECTION":
                pins[macro][pin] = fields[1].rstrip(";")
            elif macro and fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == macro:
                    macro = None
    return sizes, pins


def read_changes(path):
    """The spares that a change list uses, their pins' nets, the pins it cuts and the nets it routes.
    Names are kept as the layout keeps them, without DEF's backslashes."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Unreadable(f"cannot read the change list: {error}")
    uses = {}
    pins = {}
    cuts = []
    routes = set()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        fields = [field.replace("\\", "") for field in fields]
        where = f"{path} line {number}"
        if fields[0] == "use" and len(fields) == 10 and fields[2::2] == ["group", "kind", "function", "distance"] \
                and fields[3].isdigit():
            try:
                distance = float(fields[9])
            except ValueError:
                raise Unreadable(f"{where}: the distance {fields[9]} is not a number")
            if fields[1] in uses:
                raise Unreadable(f"{where}: {fields[1]} is used a second time")
            uses[fields[1]] = {"group": int(fields[3]), "kind": fields[5], "function": fields[7],
                               "distance": distance}
        elif fields[0] == "pin" and len(fields) == 5 and fields[3] == "tie" and "/" in fields[1]:
            instance, pin = fields[1].rsplit("/", 1)
            if (instance, pin) in pins:
                raise Unreadable(f"{where}: {fields[1]} has a second pin line")
            pins[(instance, pin)] = {"net": fields[2], "tie": fields[4]}
        elif fields[0] == "cut" and len(fields) == 4 and "/" in fields[1]:
            instance, pin = fields[1].rsplit("/", 1)
            cuts.append((instance, pin, fields[2], fields[3]))
        elif fields[0] == "route" and len(fields) == 2:
            routes.add(fields[1])
        else:
            raise Unreadable(f"{where} cannot be read: {line.strip()}")
    if not uses:
        raise Unreadable(f"{path} uses no spare")
    return {"uses": uses, "pins": pins, "cuts": cuts, "routes": routes}


class Layout:
    """What the checks need of a DEF: cells, pins, blockages, nets."""

    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise Unreadable(f"{path} has no UNITS line")
        self.dbu = float(units.group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not die:
            raise Unreadable(f"{path} has no DIEAREA")
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.cells = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_use = {}
        self.pin_net = {}
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) ", text, re.M):
            self.rows.append((int(match.group(1)) / self.dbu, int(match.group(2)) / self.dbu))
        self.row_spans = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y = int(match.group(1)) / self.dbu, int(match.group(2)) / self.dbu
            self.row_spans.append((x, x + int(match.group(3)) * int(match.group(4)) / self.dbu, y))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._blockages(self._section(text, "BLOCKAGES", required=False))
        self._nets(self._section(text, "NETS"))

    @staticmethod
    def _section(text, name, required=True):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            if required:
                raise Unreadable(f"the DEF has no {name} section")
            return ""
        return match.group(1)

    @staticmethod
    def _statements(body):
        for statement in body.split(";"):
            statement = statement.strip()
            if statement.startswith("-"):
                yield statement

    def _components(self, body):
        for statement in self._statements(body):
            match = re.match(r"- (\S+) (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not match:
                raise Unreadable(f"cannot read the component line {statement[:80]}")
            name = match.group(1).replace("\\", "")
            if place:
                x, y = int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu
                orient = place.group(4)
                status = place.group(1)
            else:
                x = y = None
                orient = status = None
            self.cells[name] = {"master": match.group(2), "x": x, "y": y, "orient": orient, "status": status}

    def _pins(self, body):
        for statement in self._statements(body):
            match = re.match(r"- (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if match and place:
                self.pins[match.group(1)] = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu)

    def _blockages(self, body):
        for statement in self._statements(body):
            if not statement.startswith("- PLACEMENT"):
                continue
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if not rect:
                raise Unreadable(f"cannot read the blockage {statement}")
            box = [int(value) / self.dbu for value in rect.groups()]
            self.blockages.append((box, "SOFT" in statement))

    def _nets(self, body):
        for statement in self._statements(body):
            match = re.match(r"- (\S+)", statement)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            head = statement.split("+", 1)[0]
            connections = []
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                instance = instance.replace("\\", "")
                connections.append((instance, pin))
                if instance != "PIN":
                    self.pin_net[(instance, pin)] = name
            use = re.search(r"\+ USE (\S+)", statement)
            self.nets[name] = connections
            self.net_use[name] = use.group(1) if use else "SIGNAL"


def centre(cell, sizes):
    width, height = sizes.get(cell["master"], (0.0, 0.0))
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return cell["x"] + width / 2, cell["y"] + height / 2


def box_of(cell, sizes):
    width, height = sizes[cell["master"]]
    return cell["x"], cell["y"], cell["x"] + width, cell["y"] + height


def is_macro(master, sizes):
    return master.startswith("RM_IHPSG13")


def logic_cells(layout, sizes):
    """Every placed standard cell but fillers, antenna diodes and spares, with its centre."""
    cells = {}
    for name, cell in layout.cells.items():
        master = cell["master"]
        if (cell["x"] is None or FILLER.match(master) or DIODE.match(master) or is_macro(master, sizes)
                or name.startswith(PREFIX)):
            continue
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master} ({name})")
        cells[name] = centre(cell, sizes)
    return cells


def keep_outs(layout, figures):
    """Boxes that no spare may touch: every placement blockage (the macro halos, which are hard, and
    the channel mouths, which are soft) and a square of the plan's pin keep-out around each pin."""
    boxes = [(box, "soft blockage" if soft else "blockage") for box, soft in layout.blockages]
    margin = figures["pin keep-out (um)"]
    for name, (x, y) in layout.pins.items():
        boxes.append(([x - margin, y - margin, x + margin, y + margin], f"keep-out of pin {name}"))
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def region_of(layout, x, y):
    """The die in thirds, west to east and south to north."""
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    return ROWS[min(2, int(3 * y / height))], COLUMNS[min(2, int(3 * x / width))]


def table_lines(table):
    widths = [max(len(row[i]) for row in table) for i in range(len(table[0]))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(table[0], widths)), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in table[1:]]
    lines.append(rule)
    return lines


def is_tie_net(layout, net):
    """A tie net of the spares: named as one, or driven by a spare tie cell."""
    if TIE_NET.match(net):
        return True
    return any(instance.startswith(PREFIX) and layout.cells.get(instance, {}).get("master") in TIES
               for instance, _ in layout.nets.get(net, []))


# ---------------------------------------------------------------------------------------------
# sites


def sites(arguments):
    import numpy

    mix, figures = read_plan(arguments.plan)
    sizes, _ = read_lef(arguments.lef)
    layout = Layout(arguments.def_file)
    cells = logic_cells(layout, sizes)
    allowance = figures["group allowance (um)"]
    # A level may aim its groups a margin further in than the plan's reaches (--margin), so that
    # the later changes of placement leave that much of each reach in hand
    margin = arguments.margin
    reach = figures["reach (um)"] - allowance - margin
    likely_reach = figures["reach in the ring node and parser (um)"] - allowance - margin
    scheduler_reach = figures["reach in the scheduler (um)"] - allowance - margin
    group_area = sum(sizes[master][0] * sizes[master][1] * count for master, (count, _) in mix.items())
    filled = any(FILLER.match(cell["master"]) for cell in layout.cells.values())
    if not filled:
        cells, moved = out_of_blockages(layout, cells)

    # Demands: each logic cell at the reach, and each register of the likeliest units also at the
    # shorter reach, binned to 5 um
    step = 5.0
    demands = defaultdict(int)
    for name, (x, y) in cells.items():
        key = (round(x / step), round(y / step))
        demands[key + (reach,)] += 1
        if name.startswith(SCHEDULER):
            demands[key + (scheduler_reach,)] += 1
        elif name.startswith(LIKELY_UNITS):
            demands[key + (likely_reach,)] += 1
    keys = list(demands)
    demand_x = numpy.array([key[0] * step for key in keys])
    demand_y = numpy.array([key[1] * step for key in keys])
    demand_r = numpy.array([key[2] for key in keys])
    # Every bin counts once: the fewest centres that reach every bin
    weight = numpy.ones(len(keys))

    # Free space: filler area in 10 um bins, or the row space that no cell covers where the layout
    # is placed but not yet filled
    if filled:
        free = defaultdict(float)
        for name, cell in layout.cells.items():
            if FILLER.match(cell["master"]):
                width, height = sizes[cell["master"]]
                free[(int(cell["x"] // 10), int(cell["y"] // 10))] += width * height
    else:
        free = free_row_space(layout, sizes)

    # Candidate centres on a 10 um grid: 10 um clear of every keep-out, inside the rows, and with a
    # group's area of free space within 20 um
    boxes = keep_outs(layout, figures)
    rows_y = sorted({y for _, y in layout.rows})
    x0, y0 = min(x for x, _ in layout.rows), rows_y[0]
    x1, y1 = layout.die[2] - x0, rows_y[-1] + ROW_HEIGHT
    candidates = []
    for gx in numpy.arange(x0 + allowance, x1 - allowance, 10.0):
        for gy in numpy.arange(y0 + allowance, y1 - allowance, 10.0):
            area = [gx - 10.0, gy - 10.0, gx + 10.0, gy + 10.0]
            if any(overlaps(area, box) for box, _ in boxes):
                continue
            space = sum(free.get((int(gx // 10) + i, int(gy // 10) + j), 0.0)
                        for i in range(-2, 2) for j in range(-2, 2))
            if space < group_area:
                continue
            candidates.append((gx, gy))
    if not candidates:
        raise Unreadable("no candidate centre for a spare group")
    site_x = numpy.array([c[0] for c in candidates])
    site_y = numpy.array([c[1] for c in candidates])

    covers = numpy.zeros((len(candidates), len(keys)), dtype=bool)
    for first in range(0, len(candidates), 512):
        last = min(first + 512, len(candidates))
        distance = (numpy.abs(site_x[first:last, None] - demand_x[None, :])
                    + numpy.abs(site_y[first:last, None] - demand_y[None, :]))
        covers[first:last] = distance <= demand_r[None, :]
    never = ~covers.any(axis=0)
    if never.any():
        worst = [(demand_x[i], demand_y[i]) for i in numpy.nonzero(never)[0][:5]]
        raise Unreadable(f"{int(never.sum())} demand bins have no candidate centre in reach, first {worst}")

    # A diamond of Manhattan radius r is a square in the coordinates u = x + y, v = x - y, and such
    # squares of side 2r tile the plane. The lattice is shifted to the offset that leaves the fewest
    # lattice points with logic in their diamond; each such point's bins are a cluster.
    demand_u = demand_x + demand_y
    demand_v = demand_x - demand_y
    pitch = 2 * reach
    best = None
    for offset_u in numpy.arange(0, pitch, pitch / 16):
        for offset_v in numpy.arange(0, pitch, pitch / 16):
            cluster = numpy.stack([numpy.round((demand_u - offset_u) / pitch),
                                   numpy.round((demand_v - offset_v) / pitch)], axis=1)
            count = len(numpy.unique(cluster, axis=0))
            if best is None or count < best[0]:
                best = (count, cluster)
    clusters = defaultdict(list)
    for index, key in enumerate(map(tuple, best[1])):
        clusters[key].append(index)

    # Each cluster takes the candidate that reaches the most of its bins, the nearest to their middle
    # among equals; bins that none of these reach take the greedy cover's centres
    chosen = []
    unmet = numpy.ones(len(keys), dtype=bool)
    for key in sorted(clusters):
        members = numpy.array(clusters[key])
        met = covers[:, members].sum(axis=1)
        middle_x, middle_y = demand_x[members].mean(), demand_y[members].mean()
        spread = numpy.abs(site_x - middle_x) + numpy.abs(site_y - middle_y)
        index = int(numpy.lexsort((spread, -met))[0])
        chosen.append(index)
        unmet &= ~covers[index]
    while unmet.any():
        score = covers[:, unmet] @ weight[unmet]
        index = int(numpy.argmax(score))
        chosen.append(index)
        unmet &= ~covers[index]
    # Local search, with a fixed seed: take out a centre and its nearest neighbours, cover what they
    # alone met again by the greedy rule, and keep the result when it needs no more centres
    def greedy(start):
        chosen = list(start)
        unmet = ~covers[chosen].any(axis=0) if chosen else numpy.ones(len(keys), dtype=bool)
        while unmet.any():
            index = int(numpy.argmax(covers[:, unmet] @ weight[unmet]))
            chosen.append(index)
            unmet &= ~covers[index]
        return chosen

    def prune(chosen):
        count = covers[chosen].sum(axis=0)
        for index in sorted(set(chosen), key=lambda i: covers[i] @ weight):
            if (count[covers[index]] >= 2).all():
                chosen = [i for i in chosen if i != index]
                count -= covers[index]
        return chosen

    chosen = prune(list(dict.fromkeys(chosen)))
    random = numpy.random.default_rng(1)
    for _ in range(600):
        pick = chosen[int(random.integers(len(chosen)))]
        gap = numpy.abs(site_x[chosen] - site_x[pick]) + numpy.abs(site_y[chosen] - site_y[pick])
        out = {chosen[i] for i in numpy.argsort(gap)[:int(random.integers(2, 5))]}
        trial = prune(greedy([i for i in chosen if i not in out]))
        if len(trial) <= len(chosen):
            chosen = trial
    chosen.sort(key=lambda i: (-site_y[i], site_x[i]))
    with open(arguments.out, "w") as out:
        if filled:
            out.write("# Spare group centres, written by scripts/spares.py sites from the 1.1 final layout\n")
        else:
            out.write("# Spare group centres, written by scripts/spares.py sites from the placed layout before "
                      "filling, with free row space in place of fillers\n")
        out.write(f"# reach {reach:.0f} um, {scheduler_reach:.0f} um in the scheduler, {likely_reach:.0f} um in the ring "
                  f"node and parser, after the group allowance"
                  f"{f' and a margin of {margin:g} um' if margin else ''}\n")
        for master, (count, inputs) in mix.items():
            out.write(f"cell {master} {count} {inputs}\n")
        for number, index in enumerate(chosen):
            out.write(f"group {number:02d} {site_x[index]:.2f} {site_y[index]:.2f}\n")
    share = ""
    if not filled:
        cell_area = sum(sizes[layout.cells[name]["master"]][0] * sizes[layout.cells[name]["master"]][1]
                        for name in cells)
        share = (f", {100.0 * len(chosen) * group_area / cell_area:.2f}% of the {cell_area:.0f} um2 of logic cells "
                 f"placed; {moved} cells taken from macro blockages to their edges")
    print(f"spares sites: {len(chosen)} groups for {len(cells)} logic cells, "
          f"{group_area:.1f} um2 a group, {len(chosen) * group_area:.0f} um2 in all{share}")
    return 0


def out_of_blockages(layout, cells):
    """A global placement leaves some cells over the macros and their halos. Each is counted at the
    nearest point past the edge of the hard blockages, straight east, west, north or south and
    within the rows, where the legalizer will take it."""
    hard = [box for box, soft in layout.blockages if not soft]
    if not layout.row_spans:
        raise Unreadable("the layout has no rows that can be read")
    core = (min(x0 for x0, _, _ in layout.row_spans), min(y for _, _, y in layout.row_spans),
            max(x1 for _, x1, _ in layout.row_spans), max(y for _, _, y in layout.row_spans) + ROW_HEIGHT)

    def blocking(x, y):
        for box in hard:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return box
        return None

    kept = {}
    moved = 0
    for name, (x, y) in cells.items():
        if blocking(x, y) is None:
            kept[name] = (x, y)
            continue
        best = None
        for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            px, py = x, y
            box = blocking(px, py)
            while box is not None:
                px = box[2] + 0.01 if dx > 0 else box[0] - 0.01 if dx < 0 else px
                py = box[3] + 0.01 if dy > 0 else box[1] - 0.01 if dy < 0 else py
                box = blocking(px, py)
            if core[0] <= px < core[2] and core[1] <= py < core[3]:
                distance = abs(px - x) + abs(py - y)
                if best is None or distance < best[0]:
                    best = (distance, px, py)
        if best is None:
            raise Unreadable(f"{name} at ({x:.1f}, {y:.1f}) lies in the hard blockages with no way out")
        kept[name] = best[1:]
        moved += 1
    return kept, moved


def free_row_space(layout, sizes):
    """Row area less the area of the placed standard cells, in 10 um bins. Cells of a global placement
    overlap and stand off the sites, so each takes its box's overlap with every bin it covers."""
    step = 10.0
    free = defaultdict(float)

    def add(box, sign):
        for i in range(int(box[0] // step), int(math.ceil(box[2] / step))):
            width = min(box[2], (i + 1) * step) - max(box[0], i * step)
            for j in range(int(box[1] // step), int(math.ceil(box[3] / step))):
                height = min(box[3], (j + 1) * step) - max(box[1], j * step)
                if width > 0 and height > 0:
                    free[(i, j)] += sign * width * height

    if not layout.row_spans:
        raise Unreadable("the layout has no rows that can be read")
    for x0, x1, y in layout.row_spans:
        add((x0, y, x1, y + ROW_HEIGHT), 1.0)
    for name, cell in layout.cells.items():
        if cell["x"] is None or is_macro(cell["master"], sizes):
            continue
        if cell["master"] not in sizes:
            raise Unreadable(f"no LEF size for {cell['master']} ({name})")
        add(box_of(cell, sizes), -1.0)
    return free


# ---------------------------------------------------------------------------------------------
# check and report


def spare_groups(layout):
    groups = defaultdict(list)
    for name, cell in layout.cells.items():
        if name.startswith(PREFIX):
            match = NAME.match(name)
            groups[match.group(1) if match else None].append(name)
    return groups


def check(arguments):
    import numpy

    mix, figures = read_plan(arguments.plan)
    sizes, directions = read_lef(arguments.lef)
    changes = read_changes(arguments.changes) if arguments.changes else None
    used = changes["uses"] if changes else {}
    layout = Layout(arguments.def_file)
    misses = []

    def miss(text):
        misses.append(text)
        print(f"MISS {text}")

    groups = spare_groups(layout)
    if None in groups:
        for name in groups.pop(None):
            miss(f"{name} has the spare prefix but not the form spare_gNN_KIND_I")
    if not groups:
        miss("the layout has no spare group (no cell named spare_g*)")

    kinds = {kind_of(master): master for master in mix}
    expected = {master: count for master, (count, _) in mix.items()}
    complete = []
    for group in sorted(groups):
        names = groups[group]
        found = defaultdict(int)
        fault = False
        for name in names:
            cell = layout.cells[name]
            kind = NAME.match(name).group(2)
            if kind not in kinds or kinds[kind] != cell["master"]:
                miss(f"{name} is a {cell['master']}, which the plan's mix has not under the kind {kind}")
                fault = True
            found[cell["master"]] += 1
            if cell["x"] is None or cell["status"] not in ("PLACED", "FIXED"):
                miss(f"{name} is not placed")
                fault = True
        for master, count in expected.items():
            if found[master] != count:
                miss(f"group {group} has {found[master]} {master}, the plan {count}")
                fault = True
        for master in found:
            if master not in expected:
                miss(f"group {group} has {master}, which the plan's mix has not")
                fault = True
        if not fault:
            complete.append(group)
        taken = sorted(name[len(f"{PREFIX}{group}_"):] for name in names if name in used)
        taken = f", used {' '.join(taken)}" if taken else ""
        print(f"group {group}: {len(names)} cells, {'complete' if not fault else 'incomplete'}{taken}")

    # Pins: inputs on a tie net of the group, outputs open, ties within the fanout limit
    fanout = int(figures["tie fanout"])
    spare_names = [name for names in groups.values() for name in names]
    tie_loads = defaultdict(int)
    for name in spare_names:
        if name in used:
            continue
        cell = layout.cells[name]
        group = NAME.match(name).group(1) if NAME.match(name) else None
        master = cell["master"]
        if master not in directions:
            miss(f"no LEF pins for {master}")
            continue
        for pin, direction in sorted(directions[master].items()):
            net = layout.pin_net.get((name, pin))
            if direction == "INOUT":
                continue
            if master in TIES:
                if direction == "OUTPUT":
                    if net is None:
                        miss(f"{name}/{pin} drives no net")
                    elif not net.startswith(f"{PREFIX}{group}_tie_"):
                        miss(f"{name}/{pin} drives {net}, which is not a tie net of group {group}")
                continue
            if direction == "OUTPUT":
                if net is not None:
                    miss(f"{name}/{pin} is not open: it drives {net}")
                continue
            if net is None:
                miss(f"{name}/{pin} is open: a spare input must be on a tie net")
                continue
            use = layout.net_use.get(net, "SIGNAL")
            lowered = net.lower()
            if use in ("CLOCK", "SCAN", "RESET") or "scan" in lowered or "clk" in lowered or "rst" in lowered:
                miss(f"{name}/{pin} is on {net} (use {use}), a clock, scan or reset net")
            drivers = [(instance, p) for instance, p in layout.nets.get(net, [])
                       if instance != "PIN" and layout.cells.get(instance, {}).get("master") in TIES]
            if len(drivers) != 1 or not drivers[0][0].startswith(f"{PREFIX}{group}_tie"):
                miss(f"{name}/{pin} is on {net}, which no tie cell of group {group} drives")
                continue
            others = [(instance, p) for instance, p in layout.nets[net]
                      if instance == "PIN" or not instance.startswith(f"{PREFIX}{group}_")]
            if others:
                miss(f"tie net {net} also reaches {others[0][0]}/{others[0][1]}")
            tie_loads[net] += 1
    for net, loads in sorted(tie_loads.items()):
        if loads > fanout:
            miss(f"tie net {net} has {loads} loads, over the fanout limit of {fanout}")
    # A new net of the change may take a name with the spare prefix
    listed = set()
    if changes:
        listed = {pin["net"] for pin in changes["pins"].values()} | {cut[3] for cut in changes["cuts"]}
    for name, connections in layout.nets.items():
        if name.startswith(PREFIX) and name not in listed:
            for instance, pin in connections:
                if instance == "PIN" or not instance.startswith(PREFIX):
                    miss(f"tie net {name} reaches {instance}/{pin}, outside the spares")

    if changes:
        check_changes(layout, directions, changes, miss)

    # Keep-outs
    for name in spare_names:
        cell = layout.cells[name]
        if cell["x"] is None or cell["master"] not in sizes:
            continue
        box = box_of(cell, sizes)
        for other, what in keep_outs(layout, figures):
            if overlaps(box, other):
                miss(f"{name} lies in a {what} at {other}")
                break

    # Spread of each group about its centre (the mean of its cells' centres), and reach: from each
    # logic cell to the centre of its nearest complete group
    cells = logic_cells(layout, sizes)
    names = list(cells)
    cell_x = numpy.array([cells[n][0] for n in names])
    cell_y = numpy.array([cells[n][1] for n in names])
    reach = figures["reach (um)"]
    likely_reach = figures["reach in the ring node and parser (um)"]
    scheduler_reach = figures["reach in the scheduler (um)"]
    spread_limit = figures["group spread (um)"]
    centres = {}
    widest = (0.0, None)
    for group in sorted(groups):
        members = [centre(layout.cells[n], sizes) for n in groups[group] if layout.cells[n]["x"] is not None]
        if not members:
            continue
        cx = sum(x for x, _ in members) / len(members)
        cy = sum(y for _, y in members) / len(members)
        centres[group] = (cx, cy)
        spread = max(abs(x - cx) + abs(y - cy) for x, y in members)
        widest = max(widest, (spread, group), key=lambda item: item[0])
        if spread > spread_limit:
            miss(f"group {group} spreads {spread:.1f} um from its centre, over {spread_limit:.0f} um")
    if widest[1] is not None:
        print(f"spread: widest group {widest[1]}, {widest[0]:.1f} um from its centre to its farthest cell centre")
    if complete and names:
        nearest = numpy.full(len(names), numpy.inf)
        for group in complete:
            cx, cy = centres[group]
            nearest = numpy.minimum(nearest, numpy.abs(cell_x - cx) + numpy.abs(cell_y - cy))
        worst = int(numpy.argmax(nearest))
        print(f"reach: worst {nearest[worst]:.1f} um, from {names[worst]} to its nearest group's centre, "
              f"against {reach:.0f} um, margin {reach - nearest[worst]:.1f} um")
        for index in numpy.nonzero(nearest > reach)[0][:20]:
            miss(f"{names[index]} at ({cell_x[index]:.1f}, {cell_y[index]:.1f}) is {nearest[index]:.1f} um "
                 f"from the centre of its nearest complete group, over {reach:.0f} um")
        over = int((nearest > reach).sum())
        if over > 20:
            miss(f"{over - 20} more logic cells are out of reach")
        for label, units, bound in (("the scheduler", SCHEDULER, scheduler_reach),
                                    ("the ring node and parser", ("u_ring_node.", "u_parser."), likely_reach)):
            chosen = numpy.array([n.startswith(units) for n in names])
            if chosen.any():
                print(f"reach of the registers of {label}: worst {float(nearest[chosen].max()):.1f} um, "
                      f"against {bound:.0f} um, margin {bound - float(nearest[chosen].max()):.1f} um")
                for index in numpy.nonzero(chosen & (nearest > bound))[0][:10]:
                    miss(f"{names[index]} is {nearest[index]:.1f} um from the centre of its nearest complete group, "
                         f"over {bound:.0f} um")
    elif names:
        miss("no complete group, so no logic cell is in reach")
    if changes and complete and names:
        print_cover(layout, sizes, groups, complete, centres, cells, mix, used)

    # Area share, of the standard-cell area without the spares, fillers and antenna diodes
    spare_area = sum(sizes[layout.cells[n]["master"]][0] * sizes[layout.cells[n]["master"]][1]
                     for n in spare_names if layout.cells[n]["master"] in sizes)
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for n, c in layout.cells.items()
                    if n in cells)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    low, high = figures["least area share (%)"], figures["greatest area share (%)"]
    print(f"area: {len(spare_names)} spare and tie cells, {spare_area:.1f} um2, {share:.2f}% of the "
          f"{cell_area:.1f} um2 of standard cells without spares, fillers and antenna diodes "
          f"(plan {low:g}% to {high:g}%)")
    if not low <= share <= high:
        miss(f"the spares take {share:.2f}% of the standard-cell area, outside {low:g}% to {high:g}%")

    taken = f", {len(used)} spares used" if changes else ""
    print(f"spare-check: {len(groups)} groups, {len(complete)} complete{taken}, {len(misses)} misses")
    return 1 if misses else 0


def check_changes(layout, directions, changes, miss):
    """The used spares and the cut pins against the change list."""
    uses, pins = changes["uses"], changes["pins"]

    # Used spares: kind and group as listed, every pin on its listed net, none on a tie net
    touched = set()
    for name in sorted(uses):
        use = uses[name]
        cell = layout.cells.get(name)
        match = NAME.match(name)
        if cell is None or not match:
            miss(f"{name}, used by the change list, is no spare of the layout")
            continue
        master = cell["master"]
        if int(match.group(1)) != use["group"]:
            miss(f"{name} is of group {match.group(1)}, the change list says group {use['group']:02d}")
        if kind_of(master) != use["kind"] or match.group(2) != use["kind"]:
            miss(f"{name} is a {master}, the change list uses it as a {use['kind']}")
        if master not in directions:
            miss(f"no LEF pins for {master}")
            continue
        joined = []
        for pin, direction in sorted(directions[master].items()):
            if direction == "INOUT":
                continue
            net = layout.pin_net.get((name, pin))
            entry = pins.get((name, pin))
            if entry is None:
                miss(f"{name}/{pin} has no pin line in the change list")
                continue
            touched.add(entry["net"])
            if entry["tie"] != "-":
                touched.add(entry["tie"])
            if is_tie_net(layout, entry["net"]):
                miss(f"the change list puts {name}/{pin} on the tie net {entry['net']}")
            if net is None:
                miss(f"{name}/{pin} is open, the change list puts it on {entry['net']}")
            elif is_tie_net(layout, net):
                miss(f"{name}/{pin} is still on the tie net {net}, the change list puts it on {entry['net']}")
            elif net != entry["net"]:
                miss(f"{name}/{pin} is on {net}, the change list puts it on {entry['net']}")
            tie = TIE_NET.match(entry["tie"])
            if direction == "OUTPUT" and entry["tie"] != "-":
                miss(f"the change list says that the output {name}/{pin} left {entry['tie']}, but outputs were open")
            elif direction != "OUTPUT" and (not tie or int(tie.group(1)) != use["group"]):
                miss(f"the change list says that {name}/{pin} left {entry['tie']}, which is no tie net of its group")
            if direction == "OUTPUT" and net is not None:
                drivers = [(instance, p) for instance, p in layout.nets.get(net, []) if instance != "PIN"
                           and directions.get(layout.cells.get(instance, {}).get("master"), {}).get(p) == "OUTPUT"]
                if len(drivers) > 1:
                    others = ", ".join(f"{i}/{p}" for i, p in drivers if i != name)
                    miss(f"{name}/{pin} drives {net}, which {others} also drives")
            joined.append(f"{pin}={net or 'open'}")
        print(f"used {name}: {use['kind']} of group {use['group']:02d} as {use['function']}, "
              f"{use['distance']:.1f} um, {' '.join(joined)}")
    for instance, pin in sorted(pins):
        master = layout.cells.get(instance, {}).get("master")
        if instance not in uses:
            miss(f"the change list gives a net for {instance}/{pin}, but no use line takes {instance}")
        elif master in directions and directions[master].get(pin, "INOUT") == "INOUT":
            miss(f"the change list gives a net for {instance}/{pin}, but {master} has no signal pin {pin}")

    # Cut pins on their new nets
    for instance, pin, old, new in changes["cuts"]:
        net = layout.pin_net.get((instance, pin))
        touched.update((old, new))
        if instance not in layout.cells:
            miss(f"{instance}, cut by the change list, is not in the layout")
        elif net != new:
            miss(f"{instance}/{pin} is on {net or 'no net'}, the change list moves it from {old} to {new}")
        else:
            print(f"cut {instance}/{pin}: from {old} to {new}")

    # Every net that the list touches is among those it routes
    for net in sorted(touched - changes["routes"]):
        miss(f"{net} is touched by the change list but has no route line")
    print(f"changes: {len(uses)} spares used, {len(changes['cuts'])} pins cut, {len(changes['routes'])} nets routed")


def print_cover(layout, sizes, groups, complete, centres, cells, mix, used):
    """Reach of every kind from every region, before and after the used spares are taken out: from
    the region's farthest logic cell to the centre of the nearest complete group that has the kind."""
    import numpy

    names = list(cells)
    cell_x = numpy.array([cells[n][0] for n in names])
    cell_y = numpy.array([cells[n][1] for n in names])
    regions = numpy.array([" ".join(region_of(layout, x, y)) for x, y in zip(cell_x, cell_y)])
    distance = numpy.stack([numpy.abs(cell_x - centres[g][0]) + numpy.abs(cell_y - centres[g][1])
                            for g in complete], axis=1)
    kinds = sorted(kind_of(master) for master in mix if master not in TIES)
    left = {kind: numpy.array([any(kind_of(layout.cells[n]["master"]) == kind and n not in used for n in groups[g])
                               for g in complete]) for kind in kinds}

    print("cover: spares left by kind and region (a group counts where its centre lies)")
    for line in count_table(layout, sizes, groups, used):
        print(line)

    print("cover: reach in um by kind and region after the change (farthest logic cell of the region to "
          "the nearest group with the kind left)")
    table = [["region"] + kinds]
    losses = []
    for row in reversed(ROWS):
        for column in COLUMNS:
            region = f"{row} {column}"
            inside = regions == region
            line = [region]
            if not inside.any():
                table.append(line + ["-"] * len(kinds))
                continue
            before = float(distance[inside].min(axis=1).max())
            for kind in kinds:
                after = float(distance[inside][:, left[kind]].min(axis=1).max()) if left[kind].any() else math.inf
                line.append(f"{after:.1f}")
                if round(after, 1) > round(before, 1):
                    losses.append((region, kind, after, before))
            table.append(line)
    for line in table_lines(table):
        print(line)
    for region, kind, after, before in losses:
        print(f"REACH region {region} kind {kind} now {after:.1f} um (was {before:.1f} um)")
    print(f"cover: {len(losses)} of {(len(table) - 1) * len(kinds)} region and kind pairs lost reach")


def report(arguments):
    _, figures = read_plan(arguments.plan)
    sizes, directions = read_lef(arguments.lef)
    used = read_changes(arguments.changes)["uses"] if arguments.changes else {}
    layout = Layout(arguments.def_file)
    groups = spare_groups(layout)
    if not groups or None in groups:
        raise Unreadable("the layout has no spare groups, or a spare whose name is not spare_gNN_KIND_I")
    absent = sorted(name for name in used if name not in layout.cells)
    if absent:
        raise Unreadable(f"the change list uses {', '.join(absent)}, which the layout has not")
    with open(arguments.out, "w") as out:
        out.write("# Spare cells of the mbd block, written by scripts/spares.py report from the final layout.\n")
        if used:
            out.write("# An unused spare has its inputs on its group's tie net(s) and every output open. A used\n")
            out.write("# spare is marked 'used' with its function and the net of each pin. Location is the\n")
        else:
            out.write("# Each spare's inputs are on its group's tie net(s); every output is open. Location is the\n")
        out.write("# cell's lower left corner in um, with its orientation.\n")
        out.write(f"# {'name':<24} {'kind':<8} {'group':>5} {'x':>9} {'y':>9} {'orient':>6}  "
                  f"{'tie nets, or function and nets' if used else 'tie nets'}\n")
        count = 0
        for group in sorted(groups):
            for name in sorted(groups[group], key=lambda n: (NAME.match(n).group(2), int(NAME.match(n).group(3)))):
                cell = layout.cells[name]
                master = cell["master"]
                pins = sorted(pin for pin, direction in directions.get(master, {}).items()
                              if direction != "INOUT" and (name, pin) in layout.pin_net)
                if name in used:
                    nets = " ".join(f"{pin}={layout.pin_net[(name, pin)]}" for pin in pins)
                    what = f"used {used[name]['function']}: {nets}"
                else:
                    what = " ".join(sorted({layout.pin_net[(name, pin)] for pin in pins}))
                out.write(f"{name:<26} {kind_of(master):<8} {group:>5} {cell['x']:9.2f} {cell['y']:9.2f} "
                          f"{cell['orient']:>6}  {what}\n")
                count += 1
    marked = f", {len(used)} marked used" if used else ""
    print(f"spare-report: {count} cells in {len(groups)} groups written to {arguments.out}{marked}")

    # Counts by kind and by region, each group in the region of its centre
    lines = count_table(layout, sizes, groups, used)
    with open(arguments.out, "a") as out:
        if used:
            out.write("\n# Spares left by kind and region after the change (die in thirds; a group counts where its "
                      "centre lies)\n")
        else:
            out.write("\n# Spares by kind and region (die in thirds; a group counts where its centre lies)\n")
        out.write("\n".join("# " + line for line in lines) + "\n")
    print("\n".join(lines))
    return 0


def count_table(layout, sizes, groups, used):
    """The spares not used, by kind and by the region of their group's centre."""
    regions = {}
    for group, names in groups.items():
        members = [centre(layout.cells[n], sizes) for n in names]
        cx = sum(x for x, _ in members) / len(members)
        cy = sum(y for _, y in members) / len(members)
        regions[group] = region_of(layout, cx, cy)
    kinds = sorted({kind_of(layout.cells[n]["master"]) for names in groups.values() for n in names})
    table = [["region", "groups"] + kinds]
    for row in reversed(ROWS):
        for column in COLUMNS:
            chosen = [g for g in groups if regions[g] == (row, column)]
            counts = defaultdict(int)
            for group in chosen:
                for name in groups[group]:
                    if name not in used:
                        counts[kind_of(layout.cells[name]["master"])] += 1
            table.append([f"{row} {column}", str(len(chosen))] + [str(counts[k]) for k in kinds])
    totals = defaultdict(int)
    for names in groups.values():
        for name in names:
            if name not in used:
                totals[kind_of(layout.cells[name]["master"])] += 1
    table.append(["all", str(len(groups))] + [str(totals[k]) for k in kinds])
    return table_lines(table)


# ---------------------------------------------------------------------------------------------
# capacity


def fewest_groups(rows):
    """The fewest columns of a boolean matrix that meet every row, rows given as bit masks. Rows that
    contain another row are met with it, so only the least ones are searched, by branch and bound."""
    rows = sorted(set(rows), key=lambda row: row.bit_count())
    least = [row for index, row in enumerate(rows) if not any(other & row == other for other in rows[:index])]
    best = [len(least) + 1]

    def search(open_rows, count):
        if not open_rows:
            best[0] = min(best[0], count)
            return
        if count + 1 >= best[0]:
            return
        row = min(open_rows, key=lambda row: row.bit_count())
        columns = [1 << bit for bit in range(row.bit_length()) if row >> bit & 1]
        columns.sort(key=lambda column: -sum(1 for other in open_rows if other & column))
        for column in columns:
            search([other for other in open_rows if not other & column], count + 1)

    search(least, 0)
    return best[0]


def capacity(arguments):
    import numpy

    mix, figures = read_plan(arguments.plan)
    sizes, _ = read_lef(arguments.lef)
    used = read_changes(arguments.changes)["uses"] if arguments.changes else {}
    layout = Layout(arguments.def_file)
    groups = spare_groups(layout)
    if not groups or None in groups:
        raise Unreadable("the layout has no spare groups, or a spare whose name is not spare_gNN_KIND_I")
    absent = sorted(name for name in used if name not in layout.cells)
    if absent:
        raise Unreadable(f"the change list uses {', '.join(absent)}, which the layout has not")
    cells = logic_cells(layout, sizes)
    if not any(FILLER.match(cell["master"]) for cell in layout.cells.values()):
        cells, _ = out_of_blockages(layout, cells)
    names = list(cells)
    cell_x = numpy.array([cells[n][0] for n in names])
    cell_y = numpy.array([cells[n][1] for n in names])
    bound = numpy.array([figures["reach in the scheduler (um)"] if n.startswith(SCHEDULER)
                         else figures["reach in the ring node and parser (um)"] if n.startswith(LIKELY_UNITS)
                         else figures["reach (um)"] for n in names])
    regions = numpy.array([" ".join(region_of(layout, x, y)) for x, y in zip(cell_x, cell_y)])

    numbers = sorted(groups)
    centres = []
    for group in numbers:
        members = [centre(layout.cells[n], sizes) for n in groups[group]]
        centres.append((sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members)))
    inside = numpy.stack([numpy.abs(cell_x - cx) + numpy.abs(cell_y - cy) for cx, cy in centres], axis=1) \
        <= bound[:, None]
    kinds = sorted(kind_of(master) for master in mix if master not in TIES)
    left = {kind: numpy.array([sum(1 for n in groups[g] if kind_of(layout.cells[n]["master"]) == kind and n not in used)
                               for g in numbers]) for kind in kinds}

    # For each region and kind: the spares of the kind within reach of the region's cells, less one
    # in each of the fewest groups that keep every cell in reach (a choice that weighs reach), and
    # the fewest within reach of any one cell, less one (any choice)
    chosen = [["region"] + kinds]
    anywhere = [["region"] + kinds]
    lost = 0
    for row in reversed(ROWS):
        for column in COLUMNS:
            region = f"{row} {column}"
            members = regions == region
            chosen.append([region])
            anywhere.append([region])
            if not members.any():
                chosen[-1] += ["-"] * len(kinds)
                anywhere[-1] += ["-"] * len(kinds)
                continue
            for kind in kinds:
                reached = inside[members][:, left[kind] > 0]
                counts = left[kind][left[kind] > 0]
                per_cell = reached @ counts
                if per_cell.min() == 0:
                    chosen[-1].append("lost")
                    anywhere[-1].append("lost")
                    lost += 1
                    continue
                useful = reached.any(axis=0)
                masks = [int("".join("1" if bit else "0" for bit in pattern[useful]), 2)
                         for pattern in numpy.unique(reached, axis=0)]
                chosen[-1].append(str(int(counts[useful].sum()) - fewest_groups(masks)))
                anywhere[-1].append(str(int(per_cell.min()) - 1))

    taken = f" after the {len(used)} uses of the change list" if used else ""
    print(f"capacity: uses of each kind that a region can take{taken} while every logic cell in it keeps a "
          f"spare of the kind within its reach ({figures['reach (um)']:.0f} um, {figures['reach in the scheduler (um)']:.0f} um "
          f"for the scheduler, {figures['reach in the ring node and parser (um)']:.0f} um for the ring node and parser)")
    print("capacity: each use takes a spare whose loss leaves the region in reach")
    for line in table_lines(chosen):
        print(line)
    print("capacity: the uses fall anywhere")
    for line in table_lines(anywhere):
        print(line)
    print(f"capacity: {len(groups)} groups, {len(names)} logic cells, {lost} region and kind pairs already out of reach")
    return 0


# ---------------------------------------------------------------------------------------------
# cost


def liberty_table(text, cell, pin, kind):
    """The index_1, index_2 and values of one timing table of one pin of one cell."""
    start = re.search(rf"cell\s*\(\s*\"?{cell}\"?\s*\)", text)
    if not start:
        raise Unreadable(f"no cell {cell} in the Liberty file")
    body = text[start.end():]
    following = re.search(r"\n\s*cell\s*\(", body)
    body = body[:following.start()] if following else body
    pin_start = re.search(rf"pin\s*\(\s*\"?{pin}\"?\s*\)", body)
    if not pin_start:
        raise Unreadable(f"no pin {pin} on {cell}")
    body = body[pin_start.end():]
    table = re.search(rf"{kind}\s*\([^)]*\)\s*\{{(.*?)\}}", body, re.S)
    if not table:
        raise Unreadable(f"no {kind} table on {cell}/{pin}")

    def numbers(name):
        found = re.search(rf"{name}\s*\(\s*\"([^\)]*)\"\s*\)", table.group(1), re.S)
        if not found:
            raise Unreadable(f"no {name} in {cell}/{pin} {kind}")
        return [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", found.group(0))]

    index_1 = numbers("index_1")[0]
    index_2 = numbers("index_2")[0]
    values = re.search(r"values\s*\((.*?)\)\s*;", table.group(1), re.S).group(1)
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values)]
    return index_1, index_2, rows


def interpolate(table, slew, load):
    index_1, index_2, rows = table

    def bracket(axis, value):
        for i in range(len(axis) - 1):
            if value <= axis[i + 1]:
                return i
        return len(axis) - 2

    i = bracket(index_1, slew)
    j = bracket(index_2, load)
    fx = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    fy = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - fx) * (1 - fy) * rows[i][j] + fx * (1 - fy) * rows[i + 1][j]
            + (1 - fx) * fy * rows[i][j + 1] + fx * fy * rows[i + 1][j + 1])


def cost(arguments):
    _, figures = read_plan(arguments.plan)
    text = open(arguments.liberty).read()
    # The platform's signal wire values (set_wire_rc -signal), capacitance 12% up at the slow corner
    ohm_per_um = 2.07259
    farad_per_um = 1.73072e-16 * 1.12
    pin_c = 0.004  # pF, a size-1 input
    slew = 0.15  # ns at the gate's input
    reaches = [figures["reach in the scheduler (um)"], figures["reach in the ring node and parser (um)"],
               figures["reach (um)"]]
    for cell, pin in (("sg13g2_nand2_1", "Y"), ("sg13g2_inv_1", "Y"), ("sg13g2_buf_4", "X")):
        tables = [liberty_table(text, cell, pin, kind) for kind in ("cell_rise", "cell_fall")]
        beside = max(interpolate(table, slew, pin_c) for table in tables)
        parts = [f"{cell}: {beside:.3f} ns into one size-1 input beside it"]
        for reach in reaches:
            wire_c = reach * farad_per_um * 1e12  # pF
            wire_r = reach * ohm_per_um
            gate = max(interpolate(table, slew, pin_c + wire_c) for table in tables)
            elmore = wire_r * (wire_c * 1e-12 / 2 + pin_c * 1e-12) * 1e9  # ns
            parts.append(f"{gate + elmore:.3f} ns through {reach:.0f} um (+{gate + elmore - beside:.3f})")
        print(", ".join(parts))
    print(f"wire values: {ohm_per_um:.3f} ohm/um, {farad_per_um * 1e15:.3f} fF/um at the slow corner; "
          f"input slew {slew} ns, load pin {pin_c * 1000:.0f} fF")
    return 0


def write_png(path, pixels):
    import struct
    import zlib
    height, width = len(pixels), len(pixels[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(arguments):
    sizes, _ = read_lef(arguments.lef)
    layout = Layout(arguments.def_file)
    scale = 4.0
    width, height = int(layout.die[2] / scale) + 1, int(layout.die[3] / scale) + 1
    pixels = [bytearray(3 * width) for _ in range(height)]

    def put(x, y, colour, half=0):
        for dy in range(-half, half + 1):
            for dx in range(-half, half + 1):
                column, row = int(x / scale) + dx, height - 1 - int(y / scale) - dy
                if 0 <= column < width and 0 <= row < height:
                    pixels[row][3 * column:3 * column + 3] = bytes(colour)

    for box, soft in layout.blockages:
        for y in range(int(max(0, box[1]) / scale), int(box[3] / scale)):
            for x in range(int(max(0, box[0]) / scale), int(box[2] / scale)):
                put(x * scale, y * scale, (110, 60, 40) if soft else (40, 50, 110))
    for name, (x, y) in logic_cells(layout, sizes).items():
        put(x, y, (60, 180, 60) if name.startswith(LIKELY_UNITS) else (120, 120, 120))
    groups = spare_groups(layout)
    for group, names in groups.items():
        members = [centre(layout.cells[n], sizes) for n in names]
        for x, y in members:
            put(x, y, (230, 40, 40), 1)
    for group, names in groups.items():
        members = [centre(layout.cells[n], sizes) for n in names]
        put(sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members), (255, 255, 255), 2)
    write_png(arguments.out, pixels)
    print(f"spares map: {len(groups)} groups drawn to {arguments.out}")
    return 0


def net_entries(text, path):
    """The NETS section of a DEF cut into its entries, by net name, with the text around it."""
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path} has no NETS section")
    entries = re.split(r"(?m)^(?=    - )", match.group(1))
    named = {}
    order = []
    for entry in entries:
        if not entry.strip():
            continue
        name = re.match(r"    - (\S+)", entry)
        if not name:
            raise Unreadable(f"cannot read a net entry of {path}: {entry[:60]!r}")
        named[name.group(1)] = entry
        order.append(name.group(1))
    return match, named, order


def splice(arguments):
    try:
        placed = open(arguments.def_file).read()
        routed = open(arguments.ties).read()
    except OSError as error:
        raise Unreadable(str(error))
    match, placed_nets, order = net_entries(placed, arguments.def_file)
    _, routed_nets, _ = net_entries(routed, arguments.ties)
    if arguments.changes:
        wanted = {name.replace("\\", "") for name in read_changes(arguments.changes)["routes"]}
        ties = [name for name in order if name.replace("\\", "") in wanted]
        if len(ties) != len(wanted):
            raise Unreadable(f"{arguments.def_file} lacks nets that the change list routes")
    else:
        ties = [name for name in order if name.startswith(PREFIX)]
    if not ties:
        raise Unreadable(f"{arguments.def_file} has no tie nets")
    for name in ties:
        entry = routed_nets.get(name)
        if entry is None or "+ ROUTED" not in entry:
            raise Unreadable(f"the scratch route left {name} unrouted")
        head = lambda text: re.sub(r"\s+", " ", text.split("+", 1)[0]).strip()
        if head(entry) != head(placed_nets[name]):
            raise Unreadable(f"{name} connects other pins in the scratch route")
        placed_nets[name] = entry
    body = "".join(placed_nets[name] for name in order)
    with open(arguments.out, "w") as out:
        out.write(placed[:match.start(1)] + body + placed[match.end(1):])
    print(f"spares splice: the wiring of {len(ties)} {'listed' if arguments.changes else 'tie'} nets put into {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["sites", "check", "report", "capacity", "cost", "splice", "map"])
    parser.add_argument("--ties")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--plan")
    parser.add_argument("--out")
    parser.add_argument("--liberty")
    parser.add_argument("--changes")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="sites: um by which the groups are aimed inside each reach of the plan")
    arguments = parser.parse_args()
    try:
        if arguments.command != "splice" and not arguments.plan:
            raise Unreadable(f"{arguments.command} needs --plan")
        if arguments.command in ("sites", "check", "report", "capacity", "map") and (not arguments.def_file or not arguments.lef):
            raise Unreadable(f"{arguments.command} needs --def and --lef")
        if arguments.command == "splice" and not (arguments.def_file and arguments.ties and arguments.out):
            raise Unreadable("splice needs --def, --ties and --out")
        if arguments.command in ("sites", "report", "map") and not arguments.out:
            raise Unreadable(f"{arguments.command} needs --out")
        if arguments.margin and arguments.command != "sites":
            raise Unreadable("--margin goes with sites only")
        if arguments.margin < 0:
            raise Unreadable("--margin must not be negative")
        if arguments.changes and arguments.command not in ("check", "report", "capacity", "splice"):
            raise Unreadable("--changes goes with check, report, capacity and splice only")
        commands = {"sites": sites, "check": check, "report": report, "capacity": capacity, "cost": cost,
                    "splice": splice, "map": draw_map}
        return commands[arguments.command](arguments)
    except Unreadable as error:
        print(f"spares: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
