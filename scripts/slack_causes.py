#!/usr/bin/env python3
"""Endpoint slack before and after a metal-only change, with the cause of each fall."""
import argparse
import math
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
SPEF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SIDES = ("setup", "hold")
PARTS = {"data": "data", "launch": "launch clock", "capture": "capture clock", "side": "side input"}
KINDS = {"routed": "on a routed net", "side": "on a routed net at a side input",
         "capacitance": "by capacitance alone", "none": "with no cause found"}


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def lines_of(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# Slack files: "PIN SETUP HOLD" in ns, INF where untimed
def slack_value(text, path, number):
    if text in ("INF", "inf", "1e+30", "1e30"):
        return math.inf
    try:
        number_value = float(text)
    except ValueError:
        raise Unreadable(f"{path}:{number}: slack {text!r} is not a number")
    return math.inf if number_value >= 1e29 else number_value


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(lines_of(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise Unreadable(f"{path}:{number}: not PIN SETUP HOLD: {line!r}")
        slacks[fields[0]] = (slack_value(fields[1], path, number), slack_value(fields[2], path, number))
    if not slacks:
        raise Unreadable(f"{path}: no endpoints")
    return slacks


# Change list: used spares, their pins and nets, cut pins, routed nets, and the changed endpoints
# that the comment line of each patch names with its cut pin
class Changes:
    def __init__(self, path):
        self.spares = set()
        self.spare_pins = set()
        self.loaded = set()
        self.driven = set()
        self.cut_pins = set()
        self.cut_nets = set()
        self.routed = set()
        self.cones = {}
        for number, line in enumerate(lines_of(path), 1):
            patch = re.match(r"#\s*(\S+): at (\S+),", line)
            if patch:
                self.cones[plain(patch.group(1))] = plain(patch.group(2))
                continue
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            kind = fields[0]
            if kind == "use" and len(fields) >= 2:
                self.spares.add(plain(fields[1]))
            elif kind == "pin" and len(fields) == 5 and fields[3] == "tie":
                spare_pin, net, tie = plain(fields[1]), plain(fields[2]), fields[4]
                self.spare_pins.add(spare_pin)
                if tie == "-":
                    self.driven.add(net)
                else:
                    self.loaded.add(net)
            elif kind == "cut" and len(fields) == 4:
                self.cut_pins.add(plain(fields[1]))
                self.cut_nets.add(plain(fields[2]))
            elif kind == "route" and len(fields) == 2:
                self.routed.add(plain(fields[1]))
            else:
                raise Unreadable(f"{path}:{number}: cannot read {line!r}")
        if not self.spares or not self.cut_pins or not self.routed:
            raise Unreadable(f"{path}: no use, cut or route lines")
        missing = self.cut_pins - set(self.cones.values())
        if missing:
            raise Unreadable(f"{path}: no comment line names the endpoint of cut pin {sorted(missing)[0]}")

    def touches(self, pin):
        """What of the change a path pin belongs to, or None."""
        if pin in self.cut_pins:
            return f"cut pin {pin}"
        instance = pin.rsplit("/", 1)[0]
        if instance in self.spares:
            return f"spare {instance}"
        return None

    def net_role(self, net):
        if net in self.driven:
            return "new"
        roles = []
        if net in self.loaded:
            roles.append("loaded")
        if net in self.cut_nets:
            roles.append("cut")
        return "+".join(roles) if roles else "rerouted"


# Worst path files of eco/eco3/path_nets.tcl: "endpoint PIN SIDE SLACK", then "point PART PIN NET"
def read_paths(path):
    paths = {}
    current = None
    for number, line in enumerate(lines_of(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "endpoint" and len(fields) == 4 and fields[2] in SIDES:
            current = {"slack": slack_value(fields[3], path, number), "points": []}
            paths[(fields[1], fields[2])] = current
        elif fields[0] == "point" and len(fields) == 4 and fields[1] in PARTS and current is not None:
            current["points"].append((fields[1], plain(fields[2]), plain(fields[3])))
        else:
            raise Unreadable(f"{path}:{number}: cannot read {line!r}")
    if not paths:
        raise Unreadable(f"{path}: no paths")
    return paths


# Total capacitance of every net in a SPEF, in fF, with the file's own capacitance unit
def read_spef(path):
    units = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
    scale = None
    names = {}
    totals = {}
    in_map = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise Unreadable(f"{path}: cannot read {line.strip()!r}")
                scale = float(fields[1]) * units[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = plain(name.strip())
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    raise Unreadable(f"{path}: cannot read {line.strip()!r}")
                totals[names.get(fields[1], plain(fields[1]))] = float(fields[2])
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                in_map = False
    if scale is None or not totals:
        raise Unreadable(f"{path}: no C_UNIT or no D_NET")
    return {net: value * scale for net, value in totals.items()}


def falls(before, after, pin):
    found = {}
    for index, side in enumerate(SIDES):
        old, new = before[pin][index], after[pin][index]
        if math.isinf(old) or math.isinf(new):
            continue
        found[side] = (old, new, old - new)
    return found


def write_endpoints(arguments):
    changes = Changes(arguments.changes)
    before = read_slacks(arguments.before)
    after = read_slacks(arguments.after)
    listed = set(changes.cones)
    for pin in sorted(set(before) & set(after)):
        if any(drop > arguments.limit + 1e-9 for _, _, drop in falls(before, after, pin).values()):
            listed.add(pin)
    through = sorted(changes.cut_pins | changes.spare_pins)
    with open(arguments.output, "w") as out:
        out.write(f"# endpoints that fall by more than {arguments.limit * 1000:.0f} ps from "
                  f"{arguments.before} to {arguments.after}, the changed endpoints, and the pins of the change\n")
        for pin in sorted(listed):
            out.write(f"endpoint {pin}\n")
        for pin in through:
            out.write(f"through {pin}\n")
    print(f"slack_causes: {len(listed)} endpoints and {len(through)} pins of the change to trace")
    return 0


def ps(value):
    return f"{round(value * 1000, 1) + 0.0:+.1f} ps"


def explain(path, changes, spef, limit):
    """Routed nets and nets whose capacitance moved, on a path, and the kind of cause."""
    before_spef, after_spef = spef
    causes = []
    for part, _, net in path["points"]:
        if any(net == cause[1] for cause in causes):
            continue
        if net not in after_spef:
            raise Unreadable(f"net {net} is not in the SPEF")
        delta = after_spef[net] - before_spef.get(net, 0.0)
        if net in changes.routed:
            causes.append((part, net, changes.net_role(net), delta))
        elif abs(delta) > limit:
            causes.append((part, net, "coupled", delta))
    routed = [cause for cause in causes if cause[2] != "coupled"]
    on_path = [cause for cause in routed if cause[0] != "side"]
    if on_path:
        return causes, "routed", on_path[0]
    if routed:
        return causes, "side", routed[0]
    if causes:
        return causes, "capacitance", max(causes, key=lambda cause: abs(cause[3]))
    return causes, "none", None


def report(arguments):
    changes = Changes(arguments.changes)
    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")
    spefs = {}
    for corner in corners:
        if corner not in SPEF_CORNERS:
            raise Unreadable(f"no corner {corner}")
        spefs[corner] = tuple(read_spef(f"{prefix}_{SPEF_CORNERS[corner]}.spef")
                              for prefix in (arguments.spef_before, arguments.spef_after))
    pairs = []
    for mode in modes:
        if mode not in MODES:
            raise Unreadable(f"no mode {mode}")
        for corner in corners:
            before = read_slacks(f"{arguments.before}_{mode}_{corner}.txt")
            after = read_slacks(f"{arguments.after}_{mode}_{corner}.txt")
            paths = read_paths(f"{arguments.paths}_{mode}_{corner}.txt")
            for pin in changes.cones:
                if pin not in before or pin not in after:
                    raise Unreadable(f"{mode} at {corner}: changed endpoint {pin} is not in both slack files")
            pairs.append((mode, corner, before, after, paths))
    before_name, after_name = arguments.before_name, arguments.after_name

    # Changed cones: the patched endpoints, and every traced endpoint whose worst data path in the
    # new release runs through a cut pin or a used spare, in any mode at any corner
    cones = {pin: set() for pin in changes.cones}
    for mode, corner, before, after, paths in pairs:
        for (pin, side), path in paths.items():
            for part, point, _ in path["points"]:
                touched = changes.touches(point) if part == "data" else None
                if touched:
                    cones.setdefault(pin, set()).add(touched)

    names = f"{before_name:>8s} {after_name:>8s} {'change':>9s}"
    print(f"Changed cones, slack in ns from {before_name} to {after_name}")
    print(f"{'':12s} {'setup':^27s}  {'hold':^27s}")
    print(f"{'mode':5s} {'corner':6s} {names}  {names}  endpoint")
    for pin in sorted(cones):
        for mode, corner, before, after, paths in pairs:
            if pin not in before or pin not in after:
                raise Unreadable(f"{mode} at {corner}: changed endpoint {pin} is not in both slack files")
            cells = []
            for old, new in zip(before[pin], after[pin]):
                change = "" if math.isinf(old) or math.isinf(new) else ps(new - old)
                cells.append(f"{old:8.3f} {new:8.3f} {change:>9s}")
            print(f"{mode:5s} {corner:6s} {cells[0]}  {cells[1]}  {pin}")
        if cones[pin]:
            print(f"{'':13s}worst path in {after_name} runs through {', '.join(sorted(cones[pin]))}")
        else:
            print(f"{'':13s}no worst path in {after_name} runs through the change")

    # Falls outside the cones, each with the routed or changed nets on its worst path
    totals = dict.fromkeys(KINDS, 0)
    leading = {}
    summaries = []
    largest = None
    for mode, corner, before, after, paths in pairs:
        counts = dict.fromkeys(KINDS, 0)
        worst = None
        smallest = None
        mismatched = 0
        print(f"\nFalls over {arguments.limit * 1000:.0f} ps outside the changed cones, {mode} at {corner}")
        for pin in sorted(set(before) | set(after)):
            if pin in cones or (pin not in before and all(math.isinf(value) for value in after[pin])):
                continue
            if pin not in before or pin not in after:
                release = before_name if pin in before else after_name
                print(f"NO CAUSE {mode} {corner} {pin}: only in the {release} slack file")
                counts["none"] += 1
                continue
            for index, side in enumerate(SIDES):
                if not math.isinf(before[pin][index]) and math.isinf(after[pin][index]):
                    print(f"NO CAUSE {mode} {corner} {side} {pin}: timed in {before_name} "
                          f"({before[pin][index]:.3f} ns) and not in {after_name}")
                    counts["none"] += 1
            for side, (old, new, drop) in falls(before, after, pin).items():
                if drop <= arguments.limit + 1e-9:
                    continue
                path = paths.get((pin, side))
                if path is None:
                    raise Unreadable(f"{mode} at {corner}: no {side} path of {pin} in "
                                     f"{arguments.paths}_{mode}_{corner}.txt")
                if math.isinf(path["slack"]) or abs(path["slack"] - new) > 0.001:
                    mismatched += 1
                try:
                    causes, kind, lead = explain(path, changes, spefs[corner], arguments.capacitance)
                except Unreadable as error:
                    raise Unreadable(f"{mode} at {corner}, {side} path of {pin}: {error}")
                counts[kind] += 1
                if lead:
                    entry = leading.setdefault((lead[1], lead[2], PARTS[lead[0]]), {"falls": 0, "largest": 0.0})
                    entry["falls"] += 1
                    entry["largest"] = max(entry["largest"], drop)
                if worst is None or drop > worst[0]:
                    worst = (drop, pin, side)
                if smallest is None or new < smallest[0]:
                    smallest = (new, pin, side)
                head = f"{mode} {corner} {side} {pin} {old:.3f} -> {new:.3f} ns ({ps(-drop)})"
                if causes:
                    print(f"FALL {head}: " + "; ".join(f"{net} ({role}, {PARTS[part]}, {delta:+.2f} fF)"
                                                       for part, net, role, delta in causes))
                else:
                    print(f"NO CAUSE {head}: no routed net and no capacitance change on its worst path")
        for kind in totals:
            totals[kind] += counts[kind]
        line = (f"{mode:5s} {corner:4s}: {sum(counts.values())} falls, "
                + ", ".join(f"{counts[kind]} {text}" for kind, text in KINDS.items()))
        if worst:
            line += (f"; worst fall {worst[0] * 1000:.1f} ps ({worst[2]}) at {worst[1]}; smallest slack "
                     f"{smallest[0]:.3f} ns ({smallest[2]}) at {smallest[1]}")
            if largest is None or worst[0] > largest[0]:
                largest = (worst[0], f"{worst[1]} ({worst[2]}, {mode} at {corner})")
        if mismatched:
            line += f"; {mismatched} traced paths differ by over 1 ps from the slack file"
        summaries.append(line)

    print(f"\nFalls by leading cause: the first routed net on the path, else at a side input, else the "
          f"net whose capacitance moved most")
    for (net, role, part), entry in sorted(leading.items(), key=lambda item: (-item[1]["falls"], item[0])):
        count = f"{entry['falls']:5d} {'fall ' if entry['falls'] == 1 else 'falls'}"
        print(f"{count}, largest {entry['largest'] * 1000:6.1f} ps: {net} ({role}, {part})")

    print(f"\nSummary of falls over {arguments.limit * 1000:.0f} ps outside the changed cones "
          f"(one per endpoint, side, mode and corner)")
    for line in summaries:
        print(line)
    print(f"slack_causes: {len(pairs)} mode and corner pairs, {len(cones)} changed endpoints, "
          f"{sum(totals.values())} falls outside them: "
          + ", ".join(f"{totals[kind]} {text}" for kind, text in KINDS.items())
          + (f"; largest {largest[0] * 1000:.1f} ps at {largest[1]}" if largest else ""))
    return 1 if totals["none"] else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    endpoints = commands.add_parser("endpoints", help="list the endpoints to trace in one mode at one corner")
    endpoints.add_argument("--before", required=True, help="slack file of the release before")
    endpoints.add_argument("--after", required=True, help="slack file of the release after")
    endpoints.add_argument("--changes", required=True, help="change list")
    endpoints.add_argument("--limit", type=float, default=0.005, help="fall that is traced, in ns")
    endpoints.add_argument("--output", required=True)
    causes = commands.add_parser("report", help="compare the releases and name the cause of each fall")
    causes.add_argument("--before", required=True, help="slack file prefix, PREFIX_MODE_CORNER.txt")
    causes.add_argument("--after", required=True, help="slack file prefix, PREFIX_MODE_CORNER.txt")
    causes.add_argument("--paths", required=True, help="worst path file prefix, PREFIX_MODE_CORNER.txt")
    causes.add_argument("--spef-before", required=True, help="SPEF prefix, PREFIX_slow_1p08V_125C.spef and so on")
    causes.add_argument("--spef-after", required=True, help="SPEF prefix, PREFIX_slow_1p08V_125C.spef and so on")
    causes.add_argument("--changes", required=True, help="change list")
    causes.add_argument("--modes", default=",".join(MODES))
    causes.add_argument("--corners", default=",".join(CORNERS))
    causes.add_argument("--limit", type=float, default=0.005, help="fall that needs a cause, in ns")
    causes.add_argument("--capacitance", type=float, default=0.1, help="net capacitance change that counts, in fF")
    causes.add_argument("--before-name", default="1.2")
    causes.add_argument("--after-name", default="1.3")
    arguments = parser.parse_args()
    try:
        if arguments.command == "endpoints":
            return write_endpoints(arguments)
        return report(arguments)
    except Unreadable as error:
        print(f"slack_causes: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
