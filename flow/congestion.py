#!/usr/bin/env python3
"""Judgement of the global route, with its congestion map."""

import json
import os
import re
import struct
import sys
import zlib

PITCH = {"Metal1": 0.42, "Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
HORIZONTAL = ("Metal1", "Metal3", "Metal5")
MICRON = 1000
SCALE = 2


def adjustments(script):
    """Each layer's reserve, as the routing-layer script sets it."""
    found = {}
    for first, last, value in re.findall(r"set_global_routing_layer_adjustment (\w+)(?:-(\w+))? ([\d.]+)",
                                         open(script).read()):
        names = list(PITCH)
        for name in names[names.index(first):names.index(last or first) + 1]:
            found[name] = float(value)
    return found


def die_size(def_file):
    with open(def_file) as lines:
        for line in lines:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return int(match.group(3)), int(match.group(4))
    raise SystemExit(f"no DIEAREA in {def_file}")


def usage_map(guide, width, height, reserve):
    """Share of each gcell's free tracks that the guides' wires take, the busier direction counting."""
    boxes = []
    size = None
    for line in open(guide):
        parts = line.split()
        if len(parts) == 5 and parts[4] in PITCH:
            box = tuple(int(value) for value in parts[:4])
            boxes.append((box, parts[4]))
            step = min(box[2] - box[0], box[3] - box[1])
            size = step if size is None else min(size, step)
    columns = width // size + 1
    rows = height // size + 1
    demand = {direction: [[0] * columns for _ in range(rows)] for direction in ("h", "v")}
    for (x1, y1, x2, y2), layer in boxes:
        horizontal = layer in HORIZONTAL
        if (x2 - x1 if horizontal else y2 - y1) <= size:
            continue
        grid = demand["h" if horizontal else "v"]
        for row in range(y1 // size, y2 // size):
            for column in range(x1 // size, x2 // size):
                grid[row][column] += 1
    capacity = {direction: sum(size / MICRON / PITCH[layer] * (1 - reserve.get(layer, 0)) for layer in PITCH
                               if (layer in HORIZONTAL) == (direction == "h")) for direction in ("h", "v")}
    usage = [[max(demand["h"][row][column] / capacity["h"], demand["v"][row][column] / capacity["v"])
              for column in range(columns)] for row in range(rows)]
    return size, usage


def overflow_boxes(report):
    if not os.path.exists(report):
        return []
    pattern = r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    return [tuple(float(value) for value in match) for match in re.findall(pattern, open(report).read())]


def colour(value):
    value = max(0.0, min(value, 1.0))
    if value < 0.5:
        return (0, int(510 * value), int(255 * (1 - 2 * value)))
    return (int(510 * (value - 0.5)), int(255 * (2 - 2 * value)), 0)


def write_png(path, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", len(pixels[0]), len(pixels), 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    log_dir, report_dir, guide, layers, def_file, out = sys.argv[1:7]
    wns_floor = float(os.environ.get("IMA_GRT_WNS_FLOOR", "-0.3"))
    hold_floor = float(os.environ.get("IMA_GRT_HOLD_FLOOR", "0.0"))
    log = open(os.path.join(log_dir, "5_1_grt.log")).read()
    metrics = json.load(open(os.path.join(log_dir, "5_1_grt.json")))

    # Draw each gcell's use of its tracks, blue to red at full, overflow in white
    print("Reading the route guides")
    width, height = die_size(def_file)
    size, usage = usage_map(guide, width, height, adjustments(layers))
    pixels = [[colour(value) for value in line for _ in range(SCALE)] for line in reversed(usage) for _ in range(SCALE)]
    hot = overflow_boxes(os.path.join(report_dir, "congestion.rpt"))
    for x1, y1, x2, y2 in hot:
        for row in range(int(y1 * MICRON) // size * SCALE, int(y2 * MICRON) // size * SCALE + SCALE):
            for column in range(int(x1 * MICRON) // size * SCALE, int(x2 * MICRON) // size * SCALE + SCALE):
                if 0 <= row < len(pixels) and 0 <= column < len(pixels[0]):
                    pixels[len(pixels) - 1 - row][column] = (255, 255, 255)
    write_png(out + ".png", pixels)
    cells = [value for line in usage for value in line if value > 0]
    full = sum(1 for value in cells if value >= 1.0)
    busy = sum(1 for value in cells if value >= 0.8)

    # Judge the overflow of the full route and of the repairs' reroutes, and the timing after them
    table = log.split("GRT-0096] Final congestion report:")[-1].split("\n\n")[0].strip()
    totals = re.findall(r"^Total\s.*?(\d+)\s*$", table, re.M)
    tracks = int(totals[-1]) if totals else None
    wns = metrics.get("globalroute__timing__setup__ws")
    tns = metrics.get("globalroute__timing__setup__tns")
    hold = metrics.get("globalroute__timing__hold__ws")
    print(table)
    print(f"map {out}.png: gcells of {size / MICRON:.1f} um, {busy} of {len(cells)} used gcells at 80% "
          f"of their tracks or more, {full} at 100% or more")
    print(f"overflow {tracks} tracks in the full route, {len(hot)} gcells over after the repairs; "
          f"setup WNS {wns} ns, TNS {tns} ns, hold WNS {hold} ns")
    faults = []
    if tracks is None or tracks > 0 or hot:
        faults.append("overflow")
    if wns is None or wns < wns_floor:
        faults.append(f"setup WNS under {wns_floor} ns")
    if hold is None or hold < hold_floor:
        faults.append(f"hold WNS under {hold_floor} ns")
    if faults:
        print("FAIL global route: " + ", ".join(faults) + "; detailed routing not started")
        sys.exit(1)
    print("PASS global route: no overflow, and timing within reach")


if __name__ == "__main__":
    main()
