#!/usr/bin/env python3
"""Clock arrival at the registers and SRAM clock pins of each domain, as a table for the integration notes.

usage: insertion_table.py TABLE...

The tables are the sink tables of flow/clock_sinks.tcl, one for each mode and corner.
"""
import sys

from check_clocks import CORNERS, DOMAINS, MODES, Unreadable, read_tables

FUNCTIONAL_CLOCKS = {"core": "clk_core", "s6": "clk_s6", "mac": "clk_mac", "eb": "clk_eb", "ring": "clk_ring"}
COLUMNS = ["Mode", "Corner", "Clock", "Registers (ns)", "SRAM clock pins (ns)"]


def summary(times):
    if not times:
        return "none"
    return f"{sum(times) / len(times):.3f} ({min(times):.3f} to {max(times):.3f})"


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip())
        return 2
    tables = {}
    try:
        for path in sys.argv[1:]:
            for table in read_tables(path):
                key = (table["mode"], table["corner"])
                if key in tables:
                    raise Unreadable(f"{path}: a second table for {table['mode']} {table['corner']}")
                unclocked = [pin for _, _, time, pin in table["sinks"] if time is None]
                if unclocked:
                    raise Unreadable(f"{path}: {len(unclocked)} sinks without a clock arrival, such as {unclocked[0]}")
                tables[key] = table["sinks"]
    except Unreadable as error:
        print(f"insertion_table: cannot read: {error}")
        return 2
    absent = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in tables]
    if absent:
        print(f"insertion_table: cannot read: no table for {', '.join(absent)}")
        return 2

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            sinks = tables[(mode, corner)]
            for domain in DOMAINS:
                clock = FUNCTIONAL_CLOCKS[domain] if mode == "func" else f"clk_scan ({domain})"
                registers = [time for name, kind, time, _ in sinks if name == domain and kind == "registers"]
                macros = [time for name, kind, time, _ in sinks if name == domain and kind == "macros"]
                if not registers:
                    print(f"insertion_table: cannot read: no {domain} registers in {mode} {corner}")
                    return 2
                rows.append([mode, corner, clock, summary(registers), summary(macros)])

    widths = [max(len(row[column]) for row in [COLUMNS] + rows) for column in range(len(COLUMNS))]
    border = "  ".join("=" * width for width in widths)
    print(border)
    for row in [COLUMNS, None] + rows + [None]:
        print(border if row is None else "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
