#!/usr/bin/env python3
"""Endpoint slacks before and after a layout change, in each mode at each corner.

usage: compare_slacks.py --before PREFIX --after PREFIX [--limit NS]

PREFIX_MODE_CORNER.txt are the endpoint slack files that eco/eco2/spares.tcl (step slacks) writes:
a comment line, then one line per endpoint, "PIN SETUP HOLD" in ns. Every file pair that the
prefixes have is compared, endpoint by endpoint. An endpoint whose setup or hold slack falls by
more than the limit (default 0.005 ns) is a miss, as is an endpoint that the before file has and the
after file not, a new endpoint that is timed, or a slack that was timed before and is not after.
New endpoints with no timing at all (tied spare flops) are counted and printed, not missed. Exits 1 on a miss, 2 if a file is missing,
a pair is incomplete or a line cannot be read.
"""
import argparse
import glob
import math
import os
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")


class Unreadable(Exception):
    pass


def value(text, path, number):
    if text in ("INF", "inf", "1e+30", "1e30"):
        return math.inf
    try:
        number_value = float(text)
    except ValueError:
        raise Unreadable(f"{path}:{number}: slack {text!r} is not a number")
    return math.inf if number_value >= 1e29 else number_value


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    slacks = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise Unreadable(f"{path}:{number}: not PIN SETUP HOLD: {line!r}")
        slacks[fields[0]] = (value(fields[1], path, number), value(fields[2], path, number))
    if not slacks:
        raise Unreadable(f"{path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--limit", type=float, default=0.005)
    arguments = parser.parse_args()
    misses = 0
    pairs = 0
    try:
        for mode in MODES:
            for corner in CORNERS:
                before_path = f"{arguments.before}_{mode}_{corner}.txt"
                after_path = f"{arguments.after}_{mode}_{corner}.txt"
                present = [os.path.exists(before_path), os.path.exists(after_path)]
                if not any(present):
                    continue
                if not all(present):
                    raise Unreadable(f"{mode} at {corner}: only one of {before_path} and {after_path} exists")
                before = read(before_path)
                after = read(after_path)
                pairs += 1
                worst = {"setup": (0.0, None), "hold": (0.0, None)}
                listed = 0
                untimed = 0
                for pin in sorted(set(before) | set(after)):
                    if pin not in before and all(math.isinf(v) for v in after[pin]):
                        untimed += 1
                        continue
                    if pin not in before or pin not in after:
                        print(f"MISS {mode} {corner}: {pin} is only in the {'after' if pin in after else 'before'} file")
                        misses += 1
                        continue
                    for index, side in enumerate(("setup", "hold")):
                        old, new = before[pin][index], after[pin][index]
                        if math.isinf(old) and math.isinf(new):
                            continue
                        if math.isinf(new):
                            print(f"MISS {mode} {corner}: {pin} {side} was timed ({old:.3f}) and is not any more")
                            misses += 1
                            continue
                        if math.isinf(old):
                            continue
                        drop = old - new
                        if drop > worst[side][0]:
                            worst[side] = (drop, pin)
                        if drop > arguments.limit + 1e-9:
                            misses += 1
                            if listed < 20:
                                print(f"MISS {mode} {corner}: {pin} {side} slack {old:.3f} -> {new:.3f} ns, "
                                      f"down {drop * 1000:.1f} ps")
                            listed += 1
                if untimed:
                    print(f"{mode:5s} {corner:4s}: {untimed} new endpoints with no timing, left out")
                for side in ("setup", "hold"):
                    drop, pin = worst[side]
                    print(f"{mode:5s} {corner:4s} {side:5s}: {len(after)} endpoints, largest fall "
                          f"{drop * 1000:.1f} ps{' at ' + pin if pin else ''}")
        if not pairs:
            raise Unreadable(f"no slack files {arguments.before}_MODE_CORNER.txt")
    except Unreadable as error:
        print(f"compare_slacks: cannot run: {error}")
        return 2
    print(f"compare_slacks: {pairs} mode and corner pairs, {misses} misses against a limit of "
          f"{arguments.limit * 1000:.0f} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
