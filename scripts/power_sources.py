#!/usr/bin/env python3
# IR-drop feed points where the chip's TopMetal2 straps cross the block's TopMetal1 stripes
import argparse
import re
import sys


def read_stripes(path, layer):
    stripes = {}
    units = 1000.0
    net = None
    in_special = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif in_special and words[0] == "-":
                net = words[1]
            if not in_special or net is None or layer not in words:
                continue

            # A wire segment: LAYER WIDTH ... ( x y ) ( x * ), where * repeats the last value
            position = words.index(layer)
            width = float(words[position + 1]) / units
            points = re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", line[line.index(layer):])
            if len(points) != 2:
                continue
            x0, y0 = points[0]
            x1, y1 = points[1]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            low, high = sorted((float(y0) / units, float(y1) / units))
            stripes.setdefault(net, []).append((float(x0) / units, low, high, width))
    return stripes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--pitch", type=float, default=100.0, help="strap pitch of one net, um")
    parser.add_argument("--offset", type=float, default=25.0, help="first VDD strap above the die's bottom edge, um")
    parser.add_argument("--per-line", type=int, default=4)
    args = parser.parse_args()

    stripes = read_stripes(args.def_file, args.layer)
    if "VDD" not in stripes or "VSS" not in stripes:
        sys.exit(f"no vertical {args.layer} stripes of VDD and VSS in {args.def_file}")

    # VSS straps sit halfway between the VDD straps
    offsets = {"VDD": args.offset, "VSS": args.offset + args.pitch / 2}
    print(f"# {args.layer} stripes under TopMetal2 straps every {args.pitch:g} um, "
          f"VDD from y = {offsets['VDD']:g} um and VSS from y = {offsets['VSS']:g} um")
    print("[power]")
    for net in ("VDD", "VSS"):
        points = []
        top = max(high for _, _, high, _ in stripes[net])
        strap = offsets[net]
        while strap <= top:
            for x, low, high, _ in sorted(stripes[net]):
                if low <= strap <= high:
                    points.append(f'["{args.layer}", {x:.2f}, {strap:.2f}]')
            strap += args.pitch
        print(f"sources.{net} = [")
        for start in range(0, len(points), args.per_line):
            print("  " + ", ".join(points[start:start + args.per_line]) + ",")
        print("]")
        print(f"# {net}: {len(stripes[net])} stripes, {len(points)} feed points", file=sys.stderr)


if __name__ == "__main__":
    main()
