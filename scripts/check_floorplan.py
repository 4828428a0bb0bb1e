#!/usr/bin/env python3
"""Holds the mbd layout and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py --start DEF --placed DEF --settings flow/setup.tcl [--chains-optional]

--start is the design at the start of placement (utilization), --placed the placed design (pins,
macros, halos, scan chains). Exits 1 on any miss, 2 if an input cannot be read.
"""
import argparse
import os
import re
import sys

# Targets of the floorplan
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
HALO_UM = 10.0
CHANNEL_UM = (80.0, 120.0)
EDGE_UM = 1.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHAINS = 8
CHAIN_SPREAD = 0.05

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
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            cells[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                           "block": block, "pins": pins}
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


def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    return dict(re.findall(r"^set (\w+) (\S+)\s*$", text, re.M))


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


def check_settings(check, settings):
    check.expect(settings.get("target_utilization") == str(UTILIZATION),
                 f"settings: target_utilization is {settings.get('target_utilization')}, the target {UTILIZATION}")
    check.expect(settings.get("aspect_ratio") == str(ASPECT),
                 f"settings: aspect_ratio is {settings.get('aspect_ratio')}, the target {ASPECT}")
    halo = settings.get("macro_halo")
    check.expect(halo is not None and float(halo) == HALO_UM,
                 f"settings: macro_halo is {halo}, the target {HALO_UM} um")
    layers = settings.get("signal_layers", "").split("-")
    check.expect(len(layers) == 2 and all(layer in SIGNAL_LAYERS for layer in layers) and layers[1] == "Metal5",
                 f"settings: signal layers {settings.get('signal_layers')}, the target Metal1 to Metal5 with Metal5 on top")
    check.expect(settings.get("scan_chains") == str(CHAINS),
                 f"settings: scan_chains is {settings.get('scan_chains')}, the target {CHAINS}")


def check_outline(check, start, cells):
    x1, y1, x2, y2 = core_box(start)
    core_area = (x2 - x1) * (y2 - y1)
    used = sum(size(cells, component["master"])[0] * size(cells, component["master"])[1]
               for component in start["components"].values()
               if not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = used / core_area
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization at the start of placement is {100 * utilization:.2f}%, the target {100 * UTILIZATION:.0f}%")
    aspect = (x2 - x1) / (y2 - y1)
    check.expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                 f"core aspect is {aspect:.3f}, the target {ASPECT} (wider east-west)")
    unplaced = [name for name, component in start["components"].items()
                if cells[component["master"]]["block"] and component["status"] not in ("FIXED", "PLACED")]
    check.expect(not unplaced, f"macros not placed: {', '.join(unplaced)}")
    return utilization, aspect


def check_macros(check, design, cells):
    boxes = macro_boxes(design, cells)
    x1, y1, x2, y2 = core_box(design)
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
    for name, box in boxes.items():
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


def check_pins(check, design, boxes):
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    mouths = {}
    for upper, lower, interface in PAIRS:
        tops = [box for name, box in boxes.items() if name.startswith(upper + ".")]
        bottoms = [box for name, box in boxes.items() if name.startswith(lower + ".")]
        if interface and tops and bottoms:
            mouths[interface] = (bottoms[0][3], tops[0][1])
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
        for pattern, wanted, interface in SIDES:
            if re.match(pattern, name):
                check.expect(side == wanted, f"pin {name} is on the {side} edge, not the {wanted}")
                if interface in mouths and side in ("west", "east"):
                    low, high = mouths[interface]
                    check.expect(low <= pin["y"] <= high, f"pin {name} at y {pin['y']:.2f} is outside its channel mouth")
                break
        else:
            check.misses.append(f"pin {name} has no side in the plan")


def check_supplies(check, design):
    check.expect("TopMetal2" not in design["special_layers"], "the power grid uses TopMetal2, which belongs to the chip")
    check.expect({"Metal1", "Metal5", "TopMetal1"} <= design["special_layers"],
                 f"the power grid lacks layers: it has {sorted(design['special_layers'])}")


def clock_domain(design, cells, drivers, flop):
    inst, pin = flop, "CLK"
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


def check_chains(check, design, cells, optional):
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
    design["port_nets"] = {pin["net"] for name, pin in design["pins"].items() if ASYNC_PORTS.match(name)}
    flops = {name for name, component in design["components"].items() if SCAN_FLOPS.match(component["master"])}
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
        check.expect(max(lengths) - min(lengths) <= CHAIN_SPREAD * max(lengths),
                     f"chain lengths differ: {min(lengths)} to {max(lengths)} flops")
    return stitched, lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains-optional", action="store_true")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    for macro in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"):
        own = os.path.join(platform, macro + ".lef")
        lefs.append(own if os.path.exists(own) else os.path.join(kit, macro + ".lef"))

    check = Check()
    try:
        cells = read_lef(lefs)
        settings = read_settings(arguments.settings)
        start = read_def(arguments.start)
        placed = start if arguments.placed == arguments.start else read_def(arguments.placed)
        check_settings(check, settings)
        utilization, aspect = check_outline(check, start, cells)
        boxes = check_macros(check, placed, cells)
        check_cells_in_halos(check, placed, cells, boxes)
        check_pins(check, placed, boxes)
        check_supplies(check, start)
        stitched, lengths = check_chains(check, placed, cells, arguments.chains_optional)
    except Unreadable as error:
        print(f"check_floorplan: cannot check: {error}")
        return 2

    print(f"check_floorplan: utilization {100 * utilization:.2f}%, aspect {aspect:.3f}, "
          f"{len(boxes)} macros, {len(placed['pins'])} pins, {stitched} chains {lengths}")
    for miss in check.misses:
        print(f"MISS {miss}")
    print(f"check_floorplan: {'PASS' if not check.misses else 'FAIL'}, {len(check.misses)} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
