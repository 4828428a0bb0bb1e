#!/usr/bin/env python3
"""Lists the wiring of given nets of a DEF as a tree grown from a pin, and nothing else.

usage: order_wires.py DEF --nets FILE --out DEF

A DEF lists a net's wiring as paths (ROUTED, then NEW ...), in any order; the shapes alone make the
connections. A reader that joins each path to those listed before it leaves a net in pieces when a
path comes before the one that it starts from (the spare tie nets of the power-recovered level,
found by reading the layout back, RV-8). For each net named in FILE (one a line, as the read-back
check writes them), the paths are written again so that the first reaches a pin and every later
one starts on a point that the paths before it already hold; a wire that only ends on such a point
is written from that end. Shapes, layers and vias are unchanged. Every other line of the DEF is
copied as it is.

Exit 0 when every listed net was written so, 1 when a listed net is missing or its paths do not all
join, 2 when an input cannot be read or a net's wiring holds a form that this script does not know.
"""
import argparse
import re
import sys


class Unreadable(Exception):
    pass


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def parse_path(text, layers):
    """One path: its layer, its points (absolute) and what follows the last point."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if not words or words[0] not in layers:
        raise Unreadable(f"path without a known layer: {text.strip()}")
    layer = words[0]
    points = []
    tail = []
    index = 1
    x = y = None
    while index < len(words):
        if words[index] == "(":
            if tail:
                raise Unreadable(f"a point after the end of a path: {text.strip()}")
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) != 2:
                raise Unreadable(f"a point with an extension or a mask: {text.strip()}")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if x is None or y is None:
                raise Unreadable(f"a first point with '*': {text.strip()}")
            points.append((x, y))
            index = close + 1
        elif words[index] == "RECT":
            close = words.index(")", index)
            tail = words[index:close + 1]
            index = close + 1
        else:
            tail.append(words[index])
            index += 1
    if not points:
        raise Unreadable(f"a path without points: {text.strip()}")
    if tail and tail[0] != "RECT" and len(tail) != 1:
        raise Unreadable(f"a path that ends in more than one via or a keyword: {text.strip()}")
    if len(points) > 1 and tail and tail[0] == "RECT":
        raise Unreadable(f"a wire that ends in a patch: {text.strip()}")
    return {"layer": layer, "points": points, "tail": tail}


def path_nodes(path, vias):
    """The (layer, x, y) nodes of a path: each point on its layer, and a via's point on both."""
    nodes = [(path["layer"], x, y) for x, y in path["points"]]
    if path["tail"] and path["tail"][0] != "RECT":
        via = path["tail"][0]
        if via not in vias:
            raise Unreadable(f"via {via} is not defined in the DEF or known from its layers")
        bottom, top = vias[via]
        x, y = path["points"][-1]
        nodes += [(bottom, x, y), (top, x, y)]
    return nodes


def on_segment(node, path):
    """Whether a node lies on one of the path's wire segments on its layer."""
    layer, x, y = node
    if layer != path["layer"]:
        return False
    points = path["points"]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1):
            return True
    return False


def order(paths, vias, bottom_layer):
    """The paths in an order in which each starts on what the earlier ones hold."""
    # The first path: a via from the bottom layer, which is a pin's access
    start = next((i for i, p in enumerate(paths) if p["layer"] == bottom_layer and p["tail"]
                  and p["tail"][0] != "RECT"), 0)
    chosen = [start]
    held = set(path_nodes(paths[start], vias))
    left = [i for i in range(len(paths)) if i != start]
    while left:
        for i in left:
            path = paths[i]
            first = (path["layer"],) + path["points"][0]
            last = (path["layer"],) + path["points"][-1]
            touches = lambda node: node in held or any(on_segment(node, paths[j]) for j in chosen)
            if touches(first):
                break
            if len(path["points"]) > 1 and not path["tail"] and touches(last):
                path["points"].reverse()
                break
            if path["tail"] and path["tail"][0] != "RECT" and any(touches(n) for n in path_nodes(path, vias)[-2:]):
                break
        else:
            return None
        chosen.append(i)
        left.remove(i)
        held.update(path_nodes(paths[i], vias))
    return [paths[i] for i in chosen]


def write_path(path):
    points = " ".join(f"( {x} {y} )" for x, y in path["points"])
    tail = (" " + " ".join(path["tail"])) if path["tail"] else ""
    return f"{path['layer']} {points}{tail}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        try:
            with open(arguments.nets) as handle:
                wanted = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
            with open(arguments.def_file) as handle:
                lines = handle.read().split("\n")
        except OSError as error:
            raise Unreadable(str(error))
        if not any(line.startswith("DESIGN ") for line in lines):
            raise Unreadable(f"{arguments.def_file} is no DEF")

        # Layers in order and the vias' layers, from the DEF's own VIAS section and the names of
        # the kit's vias (ViaN joins MetalN and MetalN+1)
        layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
        vias = {}
        for line in lines:
            match = re.match(r"\s*-\s+(Via(\d)\S*)\s", line)
            if match and int(match.group(2)) < 5:
                vias[match.group(1)] = (layers[int(match.group(2)) - 1], layers[int(match.group(2))])
        for line in lines:
            for via in re.findall(r"\b(Via\d\S*)", line):
                number = int(via[3])
                if 1 <= number <= 4:
                    vias.setdefault(via, (layers[number - 1], layers[number]))

        out = []
        index = 0
        done = set()
        failed = []
        in_nets = False
        while index < len(lines):
            line = lines[index]
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            match = re.match(r"\s*-\s+(\S+)\s", line) if in_nets else None
            if not match or match.group(1) not in wanted:
                out.append(line)
                index += 1
                continue
            name = match.group(1)
            block = [line]
            while not block[-1].rstrip().endswith(";"):
                index += 1
                if index >= len(lines):
                    raise Unreadable(f"net {name} does not end")
                block.append(lines[index])
            index += 1
            text = "\n".join(block)
            routed = text.find("+ ROUTED")
            if routed < 0:
                raise Unreadable(f"net {name} has no routed wiring")
            head = text[:routed]
            body = text[routed + len("+ ROUTED"):].rstrip()
            if not body.endswith(";"):
                raise Unreadable(f"net {name} does not end with ';'")
            body = body[:-1]
            if "+" in body:
                raise Unreadable(f"net {name} has more after its wiring than this script knows")
            paths = [parse_path(part, layers) for part in re.split(r"\bNEW\b", body)]
            ordered = order(paths, vias, layers[0])
            if ordered is None:
                failed.append(name)
                out.extend(block)
                continue
            indent = "      "
            out.append(head.rstrip("\n ").rstrip())
            out.append(f"{indent}+ ROUTED {write_path(ordered[0])}")
            for path in ordered[1:]:
                out.append(f"{indent}NEW {write_path(path)}")
            out[-1] += " ;"
            done.add(name)
        missing = sorted(wanted - done - set(failed))
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(out))
        for name in sorted(done):
            print(f"ORDERED {name}")
        for name in failed:
            print(f"order-wires: {name}: its paths do not all join")
        for name in missing:
            print(f"order-wires: {name}: not in the DEF")
        print(f"order-wires: {len(done)} of {len(wanted)} listed nets written as a tree")
        return 1 if failed or missing else 0
    except Unreadable as error:
        print(f"order-wires: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
