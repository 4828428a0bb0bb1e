#!/usr/bin/env python3
"""Fail when a hand-off file names a file or folder outside the hand-off folder."""

import argparse
import pathlib
import re
import sys

KINDS = {".sdc": "sdc", ".lef": "lef", ".lib": "liberty", ".v": "verilog", ".spef": "spef"}

# Commands of each kind that take a file name
DIRECTIVES = {
    "sdc": re.compile(r"^\s*(?:source|read_\w+|load|include|open|exec|glob)\s+(?:-\S+\s+)*\"?([^\s\"\]}]+)"
                      r"|^\s*(package\s+require)\s+(\S+)"),
    "liberty": re.compile(r"\binclude_file\s*\(\s*\"?([^\")\s]+)"),
    "verilog": re.compile(r"`include\s+\"([^\"]+)\"|\$readmem[bh]\s*\(\s*\"([^\"]+)\""),
    "lef": None,
    "spef": None,
}

# A path from the root or the home folder, a path up out of the folder, or one built from the
# environment, wherever it stands
ABSOLUTE = re.compile(r"(?:^|(?<=[\s\"'{(=,;]))((?:/|~/)[\w.+-]+(?:/[\w.+-]*)*|\.\./[\w./+-]*)")
ENVIRONMENT = re.compile(r"\$(?:::)?env\(\w+\)|\$\{?HOME\b")


def outside(name, folder):
    """True when a file name from a directive does not resolve to a file of the hand-off folder."""
    if name.startswith(("/", "~", "$")) or "/" in name or "\\" in name:
        return True
    return not (folder / name).is_file()


def check_file(path, kind, folder):
    findings = []
    directive = DIRECTIVES[kind]
    with open(path, errors="replace") as text:
        for number, line in enumerate(text, 1):
            named = None
            if directive:
                match = directive.search(line)
                if match:
                    groups = [group for group in match.groups() if group]
                    if groups and (groups[0].startswith("package") or outside(groups[-1], folder)):
                        named = groups[-1]
            if named is None:
                match = ABSOLUTE.search(line) or ENVIRONMENT.search(line)
                if match:
                    named = match.group(0)
            if named is not None:
                findings.append((number, line.strip(), named))
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="hand-off folder")
    parser.add_argument("--require", nargs="+", default=[], metavar="FILE",
                        help="files that the folder must hold")
    args = parser.parse_args()

    if not args.folder.is_dir():
        print(f"check_handoff_paths: no folder {args.folder}")
        return 2
    missing = [name for name in args.require if not (args.folder / name).is_file()]
    if missing:
        print(f"check_handoff_paths: {args.folder} lacks {', '.join(missing)}")
        return 2
    files = sorted(path for path in args.folder.iterdir() if path.is_file() and path.suffix in KINDS)
    if not files:
        print(f"check_handoff_paths: {args.folder} holds no SDC, LEF, Liberty, netlist or SPEF")
        return 2

    faults = 0
    for path in files:
        findings = check_file(path, KINDS[path.suffix], args.folder)
        for number, line, named in findings:
            shown = line if len(line) <= 100 else line[:97] + "..."
            print(f"FAIL {path.name}:{number}: {shown} (names {named}, outside the hand-off folder)")
        faults += len(findings)
        if not findings:
            print(f"PASS {path.name}: names no file outside the folder")
    print(f"hand-off paths: {len(files)} files read, {faults} lines name a file outside {args.folder}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
