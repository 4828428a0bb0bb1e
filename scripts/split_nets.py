#!/usr/bin/env python3
"""Nets of a SPEF whose resistor network leaves a connection apart from the rest.

usage: split_nets.py SPEF [--out FILE]

Prints each such net and writes the names, one a line, to FILE. Exit 0 when there are none, 1 when
there are some, 2 when the SPEF cannot be read.
"""
import argparse
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def split_nets(path):
    names = {}
    found = []
    nets = 0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
                continue
            if section == "names" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            if words[0] == "*D_NET":
                net = {"name": names.get(words[1], words[1]), "pins": [], "parent": {}}
                nets += 1
                section = None
            elif net is None:
                continue
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                roots = {find(net["parent"], pin) for pin in net["pins"]}
                if len(roots) > 1:
                    found.append(net["name"])
                net = None
                section = None
            elif section == "*CONN" and words[0] in ("*I", "*P"):
                net["pins"].append(words[1])
            elif section == "*RES" and len(words) >= 4:
                first, second = find(net["parent"], words[1]), find(net["parent"], words[2])
                net["parent"][first] = second
    if not nets:
        raise ValueError(f"{path}: no *D_NET")
    return nets, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    try:
        nets, found = split_nets(arguments.spef)
    except (OSError, ValueError) as error:
        print(f"split nets: cannot check: {error}")
        return 2
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write("".join(f"{name}\n" for name in found))
    for name in found:
        print(f"SPLIT {name}")
    print(f"split nets: {len(found)} of {nets} nets read in pieces from {arguments.spef}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
