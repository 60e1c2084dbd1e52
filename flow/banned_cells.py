#!/usr/bin/env python3
"""Banned cells in a netlist"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: banned_cells.py BANNED_LIST NETLIST")
    banned_list, netlist = sys.argv[1:]

    # Read the banned cells, one a line
    with open(banned_list) as lines:
        banned = {line.strip() for line in lines if line.strip()}
    if not banned:
        sys.exit(f"FAIL banned_cells: {banned_list} names no cell")

    # Count every instance by its master
    masters = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    with open(netlist) as text:
        for master, _ in pattern.findall(text.read()):
            if master != "module":
                masters[master] = masters.get(master, 0) + 1
    if not masters:
        sys.exit(f"FAIL banned_cells: no instance found in {netlist}")

    # Report the banned ones
    found = {name: masters[name] for name in sorted(banned) if name in masters}
    total = sum(masters.values())
    if found:
        listed = ", ".join(f"{name} x{count}" for name, count in found.items())
        print(f"FAIL banned_cells: {listed} among {total} instances")
        sys.exit(1)
    print(f"PASS banned_cells: none of {len(banned)} banned cells among {total} instances")


if __name__ == "__main__":
    main()
