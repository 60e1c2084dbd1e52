#!/usr/bin/env python3
"""Open the keep-out in the block's abstract."""

import os
import re
import sys
from decimal import Decimal

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")


def outside(rect, keepout):
    """Pieces of a rectangle that lie outside the keep-out"""
    x1, y1, x2, y2 = rect
    kx1, ky1, kx2, ky2 = keepout
    if x2 <= kx1 or kx2 <= x1 or y2 <= ky1 or ky2 <= y1:
        return [rect]
    pieces = []
    if x1 < kx1:
        pieces.append((x1, y1, kx1, y2))
    if kx2 < x2:
        pieces.append((kx2, y1, x2, y2))
    left, right = max(x1, kx1), min(x2, kx2)
    if y1 < ky1:
        pieces.append((left, y1, right, ky1))
    if ky2 < y2:
        pieces.append((left, ky2, right, y2))
    return pieces


def main():
    if len(sys.argv) != 3:
        print("usage: python3 flow/abstract.py IN.lef OUT.lef  (IMA_KEEPOUT in um)", file=sys.stderr)
        return 2
    source, target = sys.argv[1:]
    keepout_size = Decimal(os.environ["IMA_KEEPOUT"])
    lines = open(source).read().splitlines()

    # Find the outline and the keep-out at its north-east corner
    sizes = [SIZE.match(line) for line in lines if SIZE.match(line)]
    if len(sizes) != 1:
        raise SystemExit(f"abstract: {len(sizes)} SIZE lines in {source}, expected one")
    width, height = (Decimal(value) for value in sizes[0].groups())
    keepout = (width - keepout_size, height - keepout_size, width, height)

    # Cut the keep-out out of every obstruction, and give the outline its shape
    out = []
    in_obstruction = False
    opened = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obstruction = True
        elif in_obstruction and stripped == "END":
            out.append("    LAYER OVERLAP ;")
            for piece in outside((Decimal(0), Decimal(0), width, height), keepout):
                out.append("     RECT  " + " ".join(str(value) for value in piece) + " ;")
            in_obstruction = False
        match = RECT.match(line)
        if in_obstruction and match:
            indent = match.group(1)
            rect = tuple(Decimal(value) for value in match.groups()[1:])
            pieces = outside(rect, keepout)
            if pieces != [rect]:
                opened += 1
            for piece in pieces:
                out.append(indent + "RECT  " + " ".join(str(value) for value in piece) + " ;")
            continue
        out.append(line)
    if not any(line.strip() == "LAYER OVERLAP ;" for line in out):
        raise SystemExit(f"abstract: no OBS section in {source}")
    with open(target, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"abstract: keep-out {' '.join(str(value) for value in keepout)} opened in {opened} obstructions, "
          f"outline on OVERLAP")
    return 0


if __name__ == "__main__":
    sys.exit(main())
