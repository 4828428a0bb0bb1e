#!/usr/bin/env python3
"""Copy a flat netlist with output ports taken off, for the equivalence check.

usage: drop_port.py NETLIST OUT PORT...
"""
import re
import sys


def main():
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    for port in ports:
        name = re.escape(port)
        text, count = re.subn(r"\n\s*output\s+(\[[^\]]+\]\s+)?" + name + r"\s*;", "", text)
        if count != 1:
            sys.exit(f"drop_port.py: no output declaration of {port}")
        text = re.sub(r"\n\s*assign\s+" + name + r"(\[\d+\])?\s*=[^;]*;", "", text)
        header, rest = text.split(";", 1)
        header = re.sub(r",\s*" + name + r"\b|\b" + name + r"\s*,", "", header, count=1)
        text = header + ";" + rest
        if re.search(r"\b" + name + r"\b", text):
            sys.exit(f"drop_port.py: {port} is still used in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
