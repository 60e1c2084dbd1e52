#!/usr/bin/env python3
"""Outline of Dundalk-IMA from a synthesized netlist."""

import math
import os
import re
import sys

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_LEF = os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_2048x64_c2_bm_bist.lef")
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
SYNC_FIRST = re.compile(r"(^|\.)stage1(\$|$)")
UTILIZATION = 0.52
ASPECT = 1.5
SITE = 0.48
ROW = 3.78
MARGIN_X = 21 * SITE
MARGIN_Y = 3 * ROW


def cell_areas():
    text = open(LIBERTY).read()
    areas = {}
    for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text):
        areas[match.group(1)] = float(match.group(2))
    return areas


def sram_size():
    text = open(SRAM_LEF).read()
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    return float(width), float(height)


def instances(netlist):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\(", re.M)
    for master, name in pattern.findall(open(netlist).read()):
        if master != "module":
            yield master, name.lstrip("\\")


def main():
    areas = cell_areas()
    sram_width, sram_height = sram_size()
    cells = 0
    cell_area = 0.0
    scan_area = 0.0
    srams = 0
    swapped = 0
    for master, name in instances(sys.argv[1]):
        if master.startswith("RM_IHPSG13"):
            srams += 1
            continue
        if master not in areas:
            continue
        cells += 1
        cell_area += areas[master]
        if master in SCAN_TWIN and not SYNC_FIRST.search(name):
            swapped += 1
            scan_area += areas[SCAN_TWIN[master]] - areas[master]
    sram_area = srams * sram_width * sram_height
    scan_cells = cell_area + scan_area
    core_area = (sram_area + scan_cells) / UTILIZATION
    width = math.sqrt(core_area * ASPECT)
    height = width / ASPECT
    core_width = math.ceil(width / SITE) * SITE
    core_height = math.ceil(height / ROW) * ROW
    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y

    print(f"cells                 {cells} ({swapped} flip-flops to scan)")
    print(f"cell area             {cell_area / 1e6:.4f} mm2")
    print(f"scan netlist area     {scan_cells / 1e6:.4f} mm2 (+{scan_area / 1e6:.4f} for scan)")
    print(f"SRAM area             {sram_area / 1e6:.4f} mm2 ({srams} x {sram_width} x {sram_height})")
    print(f"core area at {UTILIZATION:.0%}     {core_area / 1e6:.4f} mm2")
    print(f"core at 3:2           {width:.2f} x {height:.2f} um, on the site grid {core_width:.2f} x {core_height:.2f} um")
    print(f"DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} {MARGIN_X + core_width:.2f} {MARGIN_Y + core_height:.2f}")


if __name__ == "__main__":
    main()
