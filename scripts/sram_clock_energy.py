#!/usr/bin/env python3
"""SRAM clock-pin power of a simulated window, from the enable states at each rising clock edge."""
import argparse
import os
import re
import sys

PORT_PINS = ("MEN", "WEN", "REN")


class Unreadable(Exception):
    pass


class UsageParser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"{self.prog}: {message}", file=sys.stderr)
        sys.exit(1)


def block_after(text, start):
    """Text between the brace that follows start and its partner."""
    opening = text.find("{", start)
    if opening < 0:
        return None
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    return None


# Liberty: energy of each clock-pin condition in pJ, as {pin: [(when, rise, fall)]}
def clock_energies(path):
    with open(path) as lib_file:
        text = lib_file.read()
    found = {}
    for match in re.finditer(r"\bpin\s*\(\s*([AB]_CLK)\s*\)", text):
        pin_text = block_after(text, match.end())
        conditions = []
        for power in re.finditer(r"\binternal_power\s*\(\s*\)", pin_text):
            group = block_after(pin_text, power.end())
            when = re.search(r'\bwhen\s*:\s*"([^"]+)"', group)
            rise = re.search(r"rise_power\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"?([-0-9.eE+]+)", group)
            fall = re.search(r"fall_power\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"?([-0-9.eE+]+)", group)
            if not when or not rise:
                raise Unreadable(f"{path}: an internal_power group of {match.group(1)} without when or rise_power")
            conditions.append((when.group(1), float(rise.group(1)), float(fall.group(1)) if fall else 0.0))
        found[match.group(1)] = conditions
    if not found:
        raise Unreadable(f"{path}: no clock pin")
    return found


def holds(when, values):
    expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    expression = re.sub(r"\b([AB]_[A-Z]+)\b", lambda name: str(values[name.group(1)]), expression)
    return eval(expression, {"__builtins__": {}})


def chance(when, duties):
    """Probability of a condition from each pin's duty alone, as if the pins were independent."""
    terms = [term.strip() for term in when.split("&")]
    if any("|" in term for term in terms):
        raise Unreadable(f"condition {when} is not a product")
    product = 1.0
    for term in terms:
        name = term.lstrip("!").strip()
        product *= 1.0 - duties[name] if term.startswith("!") else duties[name]
    return product


# Netlist: the net on each clock and enable pin of each SRAM
def sram_pins(path, lib_dirs, corner):
    with open(path) as netlist_file:
        text = netlist_file.read()
    srams = []
    for match in re.finditer(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        master, name = match.group(1), match.group(2).lstrip("\\")
        end = text.find(");", match.end())
        body = text[match.end():end]
        pins = {}
        for port in "AB":
            for pin in ("CLK",) + PORT_PINS:
                connection = re.search(r"\.%s_%s\s*\(\s*([^()]*?)\s*\)" % (port, pin), body)
                if connection:
                    pins[f"{port}_{pin}"] = connection.group(1).lstrip("\\")
        lib = None
        for folder in lib_dirs:
            candidate = os.path.join(folder, f"{master}_{corner}.lib")
            if os.path.exists(candidate):
                lib = candidate
                break
        if lib is None:
            raise Unreadable(f"no {corner} view of {master} in {' '.join(lib_dirs)}")
        srams.append((name, master, pins, lib))
    if not srams:
        raise Unreadable(f"{path}: no SRAM instance")
    return srams


def constant(connection):
    match = re.fullmatch(r"1'b([01])", connection)
    return int(match.group(1)) if match else None


# VCD: rising edges of the clock nets with the enable values just before each, and each net's duty
def read_window(path, scope, nets):
    wanted = set(nets)
    codes = {}
    stack = []
    target = scope.split("/")
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and stack == target and words[2] == "1":
                name = words[4].lstrip("\\")
                if name in wanted:
                    codes.setdefault(words[3], []).append(name)
            elif words[0] == "$enddefinitions":
                break
        missing = wanted - {name for names in codes.values() for name in names}
        if missing:
            raise Unreadable(f"{path}: no net {sorted(missing)[0]} under scope {scope} ({len(missing)} missing)")

        value = {}
        high_since = {}
        high_time = dict.fromkeys(wanted, 0)
        edges = {}
        start = None
        time = None
        pending = []

        def settle():
            # Edges see the values from before their own time step
            before = dict(value)
            for name, new in pending:
                if new == "1" and before.get(name) == "0" and start is not None and time > start:
                    edges.setdefault(name, []).append(before)
                if new == "1" and value.get(name) != "1":
                    high_since[name] = time
                elif new != "1" and value.get(name) == "1":
                    high_time[name] += time - high_since.pop(name)
                value[name] = new
            pending.clear()

        for line in vcd:
            line = line.strip()
            if not line or line[0] == "$":
                continue
            if line[0] == "#":
                settle()
                time = int(line[1:])
                if start is None:
                    start = time
            elif line[0] in "01xXzZ":
                for name in codes.get(line[1:], ()):
                    pending.append((name, line[0].lower()))
        settle()
    if start is None or time == start:
        raise Unreadable(f"{path}: no time passes in the dump")
    for name, since in high_since.items():
        high_time[name] += time - since
    duties = {name: high / (time - start) for name, high in high_time.items()}
    return edges, duties, (time - start)


def main():
    parser = UsageParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the block's scope in the dump, such as tb/dut")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dirs", nargs="+", required=True)
    parser.add_argument("--corner", default="typ_1p20V_25C")
    parser.add_argument("--timescale-ps", type=float, default=1.0, help="picoseconds in one step of the dump")
    args = parser.parse_args()

    try:
        srams = sram_pins(args.netlist, args.lib_dirs, args.corner)
        nets = {connection for _, _, pins, _ in srams for connection in pins.values() if constant(connection) is None}
        edges, duties, duration = read_window(args.vcd, args.scope, nets)
        energies = {lib: clock_energies(lib) for _, _, _, lib in srams}
    except (OSError, Unreadable) as error:
        print(f"sram clock energy: {error}", file=sys.stderr)
        return 2

    seconds = duration * args.timescale_ps * 1e-12
    print(f"SRAM clock pins over {seconds * 1e9:.0f} ns of {args.vcd}, generated by scripts/sram_clock_energy.py")
    print(f"{'SRAM':36s} {'pin':5s} {'edges':>5s} {'enabled':>7s} {'states mW':>10s} {'duties mW':>10s}")
    total_states = 0.0
    total_duties = 0.0
    unknown = 0
    for name, master, pins, lib in srams:
        for port in "AB":
            clock_pin = f"{port}_CLK"
            if clock_pin not in pins:
                continue
            conditions = energies[lib].get(clock_pin)
            if conditions is None:
                print(f"sram clock energy: {lib} has no pin {clock_pin}", file=sys.stderr)
                return 2
            clock_net = pins[clock_pin]
            names = {f"{port}_{pin}": pins[f"{port}_{pin}"] for pin in PORT_PINS}
            pin_duties = {pin: float(constant(net)) if constant(net) is not None else duties[net]
                          for pin, net in names.items()}
            states = 0.0
            enabled = 0
            for before in edges.get(clock_net, []):
                values = {}
                for pin, net in names.items():
                    level = constant(net)
                    if level is None:
                        level = before.get(net)
                        if level not in ("0", "1"):
                            unknown += 1
                            level = "0"
                        level = int(level)
                    values[pin] = level
                enabled += values[f"{port}_MEN"]
                states += sum(rise for when, rise, _ in conditions if holds(when, values))
            by_duties = len(edges.get(clock_net, [])) * sum(rise * chance(when, pin_duties) for when, rise, _ in conditions)
            states_mw = states * 1e-12 / seconds * 1e3
            duties_mw = by_duties * 1e-12 / seconds * 1e3
            total_states += states_mw
            total_duties += duties_mw
            print(f"{name:36s} {clock_pin:5s} {len(edges.get(clock_net, [])):5d} {enabled:7d} {states_mw:10.4f} {duties_mw:10.4f}")
    print(f"SRAM clock pins: {total_states:.4f} mW from the states at each edge, {total_duties:.4f} mW from the pins' duties,"
          f" {total_states - total_duties:+.4f} mW apart")
    if unknown:
        print(f"sram clock energy: {unknown} enable values unknown at a clock edge", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
