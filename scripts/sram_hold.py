#!/usr/bin/env python3
"""Hold requirements of the SRAM inputs at the slow and fast corners, read from their Liberty views."""
import argparse
import os
import re
import sys

MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
CORNERS = [("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m55C")]
GROUPS = ["data", "address", "enable and mask"]
PROBE_SLEW_NS = 0.1
AXES = {"constrained_pin_transition": "data", "related_pin_transition": "clock"}
TIME_UNITS = {"1ns": 1.0, "100ps": 0.1, "10ps": 0.01, "1ps": 0.001}

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\n]+|/\*.*?\*/|\\\r?\n)
  | (?P<string>"[^"\n]*")
  | (?P<punct>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"\[\\]|\[[^\]\n]*\])+)
""", re.VERBOSE | re.DOTALL)


class Unreadable(Exception):
    pass


class UsageParser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"{self.prog}: {message}", file=sys.stderr)
        sys.exit(1)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def name(self):
        return self.args[0][0] if self.args else ""

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]

    def arguments(self, name):
        for attribute, args, line in self.complex:
            if attribute == name:
                return args, line
        return None, None


# Liberty reader

def tokenize(path, text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: cannot read {text[position:].splitlines()[0][:40]!r}")
        if match.lastgroup == "string":
            tokens.append(("string", match.group()[1:-1], line))
        elif match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as view:
                text = view.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        self.tokens = tokenize(path, text)
        self.position = 0

    def fail(self, line, message):
        raise Unreadable(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", "", self.tokens[-1][2] if self.tokens else 1)

    def take(self, text=None):
        token = self.peek()
        if token[0] == "end":
            self.fail(token[2], "the file ends inside a group")
        if text is not None and (token[0] != "punct" or token[1] != text):
            self.fail(token[2], f"expected {text!r}, found {token[1]!r}")
        self.position += 1
        return token

    def read(self):
        kind, text, line = self.take()
        if kind != "word" or text != "library":
            self.fail(line, "no library group")
        group = self.statement(text, line, None)
        if self.peek()[0] != "end":
            self.fail(self.peek()[2], f"text after the library group: {self.peek()[1]!r}")
        return group

    def statement(self, name, line, parent):
        kind, text, _ = self.take()
        if kind == "punct" and text == ":":
            value = []
            while self.peek()[0] in ("word", "string") and self.peek()[2] == line:
                value.append(self.take()[1])
            if not value:
                self.fail(line, f"attribute {name} has no value")
            if self.peek()[:2] == ("punct", ";"):
                self.take()
            parent.attributes[name] = (" ".join(value), line)
            return None
        if kind != "punct" or text != "(":
            self.fail(line, f"expected ':' or '(' after {name}, found {text!r}")
        args = []
        while self.peek()[:2] != ("punct", ")"):
            token = self.take()
            if token[0] in ("word", "string"):
                args.append((token[1], token[2]))
            elif token[1] != ",":
                self.fail(token[2], f"unexpected {token[1]!r} in the arguments of {name}")
        self.take(")")
        if self.peek()[:2] != ("punct", "{"):
            if self.peek()[:2] == ("punct", ";"):
                self.take()
            if parent is None:
                self.fail(line, f"{name} is not a group")
            parent.complex.append((name, args, line))
            return None
        self.take("{")
        group = Group(name, args, line)
        while self.peek()[:2] != ("punct", "}"):
            kind, text, inner = self.take()
            if kind != "word":
                self.fail(inner, f"unexpected {text!r}")
            child = self.statement(text, inner, group)
            if child:
                group.groups.append(child)
        self.take("}")
        return group


# Constraint tables

def numbers(path, text, line, what):
    try:
        return [float(item) for item in text.split(",")]
    except ValueError:
        raise Unreadable(f"{path}:{line}: {what} is not a list of numbers: {text!r}")


def read_table(path, table, templates):
    template = templates.get(table.name())
    if template is None and table.name() != "scalar":
        raise Unreadable(f"{path}:{table.line}: unknown template {table.name()!r}")
    axes = []
    for position in (1, 2, 3):
        variable = template.attributes.get(f"variable_{position}") if template else None
        if variable is None:
            break
        if variable[0] not in AXES:
            raise Unreadable(f"{path}:{variable[1]}: table axis {variable[0]} is not a data or clock slew")
        args, line = table.arguments(f"index_{position}")
        if args is None:
            args, line = template.arguments(f"index_{position}")
        if not args or len(args) != 1:
            raise Unreadable(f"{path}:{table.line}: {table.kind} has no index_{position}")
        index = numbers(path, args[0][0], line, f"index_{position}")
        if any(later <= earlier for earlier, later in zip(index, index[1:])):
            raise Unreadable(f"{path}:{line}: index_{position} does not rise")
        axes.append((AXES[variable[0]], index))

    rows, line = table.arguments("values")
    if not rows:
        raise Unreadable(f"{path}:{table.line}: {table.kind} has no values")
    if len(axes) > 2:
        raise Unreadable(f"{path}:{table.line}: {table.kind} has more than two axes")
    width = len(axes[-1][1]) if axes else 1
    height = len(axes[0][1]) if len(axes) == 2 else 1
    if len(rows) != height:
        raise Unreadable(f"{path}:{line}: {len(rows)} lines of values for {height} index_1 entries")
    grid = []
    for text, row_line in rows:
        row = numbers(path, text, row_line, "values line")
        if len(row) != width:
            raise Unreadable(f"{path}:{row_line}: values line has {len(row)} entries for {width} in the index")
        grid.append(row)
    values = grid if len(axes) == 2 else grid[0] if axes else grid[0][0]
    return axes, values


def bracket(index, point):
    lower = 0
    while lower < len(index) - 2 and point > index[lower + 1]:
        lower += 1
    return lower, (point - index[lower]) / (index[lower + 1] - index[lower])


# Outside the index the end segments are extended, as static timing analysis does
def lookup(axes, values, point):
    if not axes:
        return values
    kind, index = axes[0]
    if len(index) == 1:
        return lookup(axes[1:], values[0], point)
    lower, fraction = bracket(index, point[kind])
    return ((1 - fraction) * lookup(axes[1:], values[lower], point)
            + fraction * lookup(axes[1:], values[lower + 1], point))


def flatten(values):
    if isinstance(values, list):
        return [value for item in values for value in flatten(item)]
    return [values]


# Hold checks of one macro

def pin_group(name):
    if name.endswith("_DIN"):
        return "data"
    if name.endswith("_ADDR"):
        return "address"
    return "enable and mask"


def direction(pin):
    if "direction" in pin.attributes:
        return pin.attributes["direction"][0]
    for bit in pin.children("pin"):
        if "direction" in bit.attributes:
            return bit.attributes["direction"][0]
    return None


def check_numbers(path, group):
    for name, args, _ in group.complex:
        if name == "values" or re.fullmatch(r"index_\d", name):
            for text, row_line in args:
                numbers(path, text, row_line, f"{name} line")
    for child in group.groups:
        check_numbers(path, child)


def timings(group):
    found = group.children("timing")
    for bit in group.children("pin"):
        found += timings(bit)
    return found


def read_view(path, macro):
    library = Reader(path).read()
    check_numbers(path, library)
    unit = library.attributes.get("time_unit", ("1ns", library.line))
    scale = TIME_UNITS.get(unit[0].replace(" ", ""))
    if scale is None:
        raise Unreadable(f"{path}:{unit[1]}: unknown time unit {unit[0]!r}")
    templates = {template.name(): template for template in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.name() == macro]
    if not cells:
        raise Unreadable(f"{path}: no cell {macro}")
    cell = cells[0]

    pins = cell.children("pin", "bus", "bundle")
    clocks = [pin.name() for pin in pins if pin.attributes.get("clock", ("",))[0] == "true"]
    ports = sorted(clock[:-len("_CLK")] for clock in clocks
                   if clock.endswith("_CLK") and "BIST" not in clock)
    if not ports:
        raise Unreadable(f"{path}: cell {macro} has no port clock")

    checks = {}
    for pin in pins:
        if direction(pin) != "input":
            continue
        for timing in timings(pin):
            if not timing.attributes.get("timing_type", ("",))[0].startswith("hold_"):
                continue
            related = timing.attributes.get("related_pin", ("", timing.line))[0]
            # The wrappers tie every BIST input and BIST clock to a constant, so these checks never apply
            if "BIST" in related:
                continue
            if not related.endswith("_CLK") or related[:-len("_CLK")] not in ports:
                raise Unreadable(f"{path}:{timing.line}: hold check of {pin.name()} on {related!r}, "
                                 f"not a port clock")
            tables = [read_table(path, table, templates)
                      for table in timing.children("rise_constraint", "fall_constraint")]
            if not tables:
                raise Unreadable(f"{path}:{timing.line}: hold check of {pin.name()} without a table")
            key = (related[:-len("_CLK")], pin_group(pin.name()))
            entry = checks.setdefault(key, {"pins": [], "tables": []})
            if pin.name() not in entry["pins"]:
                entry["pins"].append(pin.name())
            entry["tables"] += tables

    rows = []
    for port in ports:
        for group in GROUPS:
            entry = checks.get((port, group))
            if entry is None:
                raise Unreadable(f"{path}: cell {macro} has no hold table for the {group} pins of port {port}")
            smallest = []
            probe = []
            largest = []
            for axes, values in entry["tables"]:
                corner = {kind: index[0] for kind, index in axes}
                smallest.append(lookup(axes, values, corner))
                probe.append(lookup(axes, values, {"data": PROBE_SLEW_NS / scale, "clock": PROBE_SLEW_NS / scale}))
                largest.append(max(flatten(values)))
            rows.append((group, " ".join(entry["pins"]),
                         max(smallest) * scale, max(probe) * scale, max(largest) * scale))
    return rows


def find_view(folders, macro, suffix):
    for folder in folders:
        path = os.path.join(folder, f"{macro}_{suffix}.lib")
        if os.path.isfile(path):
            return path
    raise Unreadable(f"no view {macro}_{suffix}.lib in {', '.join(folders)}")


# RST simple table

def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    parser = UsageParser(description="Hold requirements of the SRAM inputs, in ns, as an RST simple table.")
    parser.add_argument("--lib-dirs", nargs="+", default=[platform, kit], metavar="DIR",
                        help="folders searched in order for each view")
    parser.add_argument("--macros", nargs="+", default=MACROS, metavar="NAME")
    options = parser.parse_args()

    paths = []
    rows = []
    try:
        for macro in options.macros:
            for corner, suffix in CORNERS:
                path = find_view(options.lib_dirs, macro, suffix)
                paths.append(path)
                for group, pins, smallest, probe, largest in read_view(path, macro):
                    rows.append([macro, corner, group, pins, f"{smallest:.3f}", f"{probe:.3f}", f"{largest:.3f}"])
    except Unreadable as error:
        print(f"sram_hold: {error}", file=sys.stderr)
        return 2

    print(f"Hold requirements in ns, the larger of rise and fall, read from {', '.join(paths)}.")
    print()
    header = ["SRAM", "corner", "group", "pins", "smallest slews", "slews 0.1 ns", "largest"]
    print("\n".join(simple_table(header, rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
