#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py  standard cells of a netlist by unit
# ==============================================================================

import argparse
import re

PHYSICAL = ("tapvpwrvgnd", "decap", "fill", "diode")


def count(path):
    units = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        master, name = match.groups()
        if any(word in master for word in PHYSICAL):
            continue
        name = name.lstrip("\\")
        unit = name.split(".")[0] if "." in name else "top level and repair"
        unit = re.sub(r"^g_lane\[(\d+)\]$", r"lane \1", unit)
        units[unit] = units.get(unit, 0) + 1
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    tables = [count(path) for path in args.netlists]
    names = sorted(set().union(*tables), key=lambda unit: -tables[-1].get(unit, 0))
    for unit in names:
        print(f"{unit:28s}" + "".join(f"{table.get(unit, 0):>10,d}" for table in tables))
    print(f"{'total':28s}" + "".join(f"{sum(table.values()):>10,d}" for table in tables))


if __name__ == "__main__":
    main()
