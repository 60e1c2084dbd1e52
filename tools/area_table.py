#!/usr/bin/env python3
"""Cell area by unit"""

import argparse
import os
import re
import sys

LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# Units as instantiated: name, instance path, its module and the path shown
UNITS = [
    ("Downstream context store", r"u_ds_pipe\.u_ctx", "ima_ctx", "u_ds_pipe.u_ctx"),
    ("Upstream context store", r"u_us_pipe\.u_ctx", "ima_ctx", "u_us_pipe.u_ctx"),
    ("Downstream address generator", r"u_ds_pipe\.u_agen", "ima_agen", "u_ds_pipe.u_agen"),
    ("Upstream address generator", r"u_us_pipe\.u_agen", "ima_agen", "u_us_pipe.u_agen"),
    ("Downstream pipeline, rest", r"u_ds_pipe", "ima_pipe", "u_ds_pipe"),
    ("Upstream pipeline, rest", r"u_us_pipe", "ima_pipe", "u_us_pipe"),
    ("Page table", r"u_ptab", "ima_ptab", "u_ptab"),
    ("Register map", r"u_regs", "ima_regs", "u_regs"),
    ("Depth unit", r"u_regs\.u_depth", "ima_depth", "u_regs.u_depth"),
    ("Page allocator", r"u_alloc", "ima_alloc", "u_alloc"),
    ("Bank crossbar", r"u_xbar", "ima_xbar", "u_xbar"),
    ("Bank ports (8), without SRAM", r"gen_bank\[[0-7]\]\.u_bank", "ima_bank", "gen_bank[0..7].u_bank"),
    ("APB front end", r"u_apb", "ima_apb", "u_apb"),
    ("APB clock crossing", r"u_apb_cdc", "ima_apb_cdc", "u_apb_cdc"),
    ("Top level", r"", "ima", "ima"),
]

# Cell kinds by name, the first match counts
KINDS = [
    ("sram", r"RM_IHPSG13_\w+"),
    ("flop", r"sg13g2_s?df\w+"),
    ("gate", r"sg13g2_s?lgcp_\d+"),
    ("andor", r"sg13g2_(a22oi|a221oi|a222oi|mux2|mux4)_\d+"),
    ("xor", r"sg13g2_(xor2|xnor2|xor3|xnor3)_\d+"),
    ("buffer", r"sg13g2_(buf|inv|clkbuf|clkinv)_\d+"),
    ("other", r"sg13g2_\w+"),
]
AREA_COLUMNS = ["flop", "scan", "gate", "andor", "xor", "buffer", "other"]

# Groups of units for the plan's short table
GROUPS = [
    ("Context store, downstream", ["Downstream context store"]),
    ("Context store, upstream", ["Upstream context store"]),
    ("Page table", ["Page table"]),
    ("Registers and depth unit", ["Register map", "Depth unit"]),
    ("Pipelines and address units", ["Downstream address generator", "Upstream address generator",
                                     "Downstream pipeline, rest", "Upstream pipeline, rest"]),
    ("Allocator, crossbar, banks", ["Page allocator", "Bank crossbar", "Bank ports (8), without SRAM"]),
    ("APB, clock crossing, top", ["APB front end", "APB clock crossing", "Top level"]),
]

NUMBER = r"(\d+(?:\.\d+)?)"
REPORT_LINES = [
    ("header", re.compile(r"=== (.+) ===")),
    ("ports", re.compile(r"\s+(\d+)\s+-\s+ports")),
    ("port_bits", re.compile(r"\s+(\d+)\s+-\s+port bits")),
    ("cells", re.compile(rf"\s+(\d+)\s+{NUMBER}\s+cells")),
    ("cell", re.compile(rf"\s+(\d+)\s+{NUMBER}\s+(\S+)")),
    ("submodules", re.compile(r"\s+(\d+)\s+-\s+submodules")),
    ("submodule", re.compile(r"\s+(\d+)\s+-\s+(\S+)")),
    ("chip_area", re.compile(rf"\s+Chip area for (?:top )?module '\\(\S+)': {NUMBER}")),
    ("sequential", re.compile(rf"\s+of which used for sequential elements: {NUMBER} \({NUMBER}%\)")),
]
HIERARCHY = "design hierarchy"


class ReportError(Exception):
    pass


def read_cell_usage(path):
    """Cells and submodules of each module, and the whole design's cells"""
    modules = {}
    section = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if not line.strip() or line.startswith("#"):
                continue
            for kind, pattern in REPORT_LINES:
                match = pattern.fullmatch(line)
                if match:
                    break
            else:
                raise ReportError(f"{where}: line not understood: {line.strip()[:80]}")

            # Open a module
            if kind == "header":
                name = match.group(1)
                if name in modules:
                    raise ReportError(f"{where}: module {name} given twice")
                section = modules[name] = {"cells": {}, "submodules": {}, "total": None,
                                           "chip_area": None, "listing": None}
                continue
            if section is None:
                raise ReportError(f"{where}: {kind} line before any module")

            # Take the counts
            if kind == "cells":
                section["total"] = (int(match.group(1)), float(match.group(2)))
                section["listing"] = "cells"
            elif kind == "submodules":
                section["listing"] = "submodules"
            elif kind == "cell" and section["listing"] == "cells":
                section["cells"][match.group(3)] = (int(match.group(1)), float(match.group(2)))
            elif kind == "submodule" and section["listing"] == "submodules":
                section["submodules"][match.group(2)] = int(match.group(1))
            elif kind == "chip_area":
                section["chip_area"] = float(match.group(2))
                section["listing"] = None
            elif kind not in ("ports", "port_bits", "sequential"):
                raise ReportError(f"{where}: {kind} line out of place")

    if HIERARCHY not in modules:
        raise ReportError(f"{path}: no '{HIERARCHY}' section, so the report is cut short")

    # Check each module's sums
    for name, section in modules.items():
        if section["total"] is None or section["chip_area"] is None:
            raise ReportError(f"{path}: module {name} has no cell total or chip area")
        count = sum(count for count, _ in section["cells"].values())
        area = sum(area for _, area in section["cells"].values())
        if count != section["total"][0] or abs(area - section["total"][1]) > 0.001 * (len(section["cells"]) + 1):
            raise ReportError(f"{path}: the cells of {name} do not add up to its total")
    return modules


def read_instances(path, modules):
    """Instance names of the kept modules in each module of the netlist"""
    instances = {}
    module = None
    head = re.compile(r"module\s+(\S+?)\s*\(.*")
    instance = re.compile(r"\s+(\S+)\s+\\?(\S+)\s*\(\s*")
    with open(path) as lines:
        for line in lines:
            match = head.fullmatch(line.rstrip("\n"))
            if match:
                module = match.group(1)
                instances[module] = []
                continue
            match = instance.fullmatch(line.rstrip("\n"))
            if match and match.group(1) in modules and module is not None:
                instances[module].append((match.group(2), match.group(1)))
    return instances


def read_liberty_areas(path, names):
    """Area of each named cell in a Liberty file"""
    areas = {}
    cell = None
    head = re.compile(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    area = re.compile(r"\s*area\s*:\s*([0-9.eE+-]+)\s*;")
    with open(path) as lines:
        for line in lines:
            match = head.match(line)
            if match:
                cell = match.group(1)
                continue
            match = area.match(line)
            if match and cell in names and cell not in areas:
                areas[cell] = float(match.group(1))
    missing = sorted(set(names) - set(areas))
    if missing:
        raise ReportError(f"{path}: no area for {', '.join(missing)}")
    return areas


def base_module(name):
    return re.split(r"__|\$", name)[0]


def kind_of(cell):
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, cell):
            return kind
    raise ReportError(f"cell {cell} is of no known kind")


def scan_twin(cell):
    return cell if cell.startswith("sg13g2_sdf") else cell.replace("sg13g2_df", "sg13g2_sdf", 1)


def place_instances(modules, instances, top):
    """Full path and module of every kept instance, checked against the report"""
    placed = [("", top)]
    pending = [("", top)]
    while pending:
        path, module = pending.pop()
        listed = modules[module]["submodules"]
        found = {}
        for name, child in instances.get(module, []):
            found[child] = found.get(child, 0) + 1
            child_path = f"{path}.{name}" if path else name
            placed.append((child_path, child))
            pending.append((child_path, child))
        if found != listed:
            raise ReportError(f"the netlist places {found or 'nothing'} in {module}, the report lists {listed or 'nothing'}")
    return placed


def read_results(path):
    """Cells, registers and area of a results file"""
    figures = {}
    with open(path) as lines:
        for line in lines:
            match = re.fullmatch(r"(cells|registers|area) ([0-9.]+)", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    if len(figures) != 3:
        raise ReportError(f"{path}: no cells, registers and area")
    return figures


def table(header, rows, text_columns=1):
    """A reStructuredText simple table with text columns on the left"""
    lines = header + rows
    widths = [max(len(str(row[index])) for row in lines) for index in range(len(header[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) for value, width in zip(row[:text_columns], widths)]
        cells += [str(value).rjust(width) for value, width in zip(row[text_columns:], widths[text_columns:])]
        return "  ".join(cells).rstrip()

    return [rule] + [line(row) for row in header] + [rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description="Cell area by unit from a synthesis with the units kept")
    parser.add_argument("folder", help="output folder of tools/area_units.tcl")
    parser.add_argument("--flat", help="results.txt of the flat synthesis, compared if present")
    parser.add_argument("--output", help="reStructuredText file to write")
    arguments = parser.parse_args()

    # Read the report, the netlist and the kit's areas
    report = os.path.join(arguments.folder, "cells.txt")
    netlist = os.path.join(arguments.folder, "ima.v")
    for path in (report, netlist):
        if not os.path.isfile(path):
            raise ReportError(f"{path} is missing")
    modules = read_cell_usage(report)
    print(f"read {report}: {len(modules) - 1} modules")
    if "ima" not in modules:
        raise ReportError(f"{report}: no section for the top module ima")
    design = modules.pop(HIERARCHY)
    placed = place_instances(modules, read_instances(netlist, modules), "ima")
    print(f"read {netlist}: {len(placed) - 1} kept instances, as the report's submodule lists give them")

    cells = {cell for section in modules.values() for cell in section["cells"]}
    flops = sorted(cell for cell in cells if kind_of(cell) == "flop")
    if "PDK_ROOT" not in os.environ:
        raise ReportError("PDK_ROOT is not set")
    liberty = os.path.join(os.environ["PDK_ROOT"], LIBERTY)
    liberty_area = read_liberty_areas(liberty, flops + [scan_twin(cell) for cell in flops])
    for cell in flops:
        print(f"scan swap {cell} {liberty_area[cell]} um2 -> {scan_twin(cell)} {liberty_area[scan_twin(cell)]} um2")

    # Check the instances against the whole design
    whole = {}
    for _, module in placed:
        for cell, (count, area) in modules[module]["cells"].items():
            whole[cell] = whole.get(cell, 0) + count
    if whole != {cell: count for cell, (count, _) in design["cells"].items()}:
        raise ReportError(f"{report}: the modules' cells do not add up to the design's")

    # Put each instance on its row
    rows = {label: {"count": 0, "gates": 0, **{column: 0.0 for column in AREA_COLUMNS}} for label, *_ in UNITS}
    sram = {"count": 0, "area": 0.0}
    seen = {label: 0 for label, *_ in UNITS}
    for path, module in placed:
        labels = [(label, expected) for label, pattern, expected, _ in UNITS if re.fullmatch(pattern, path)]
        if len(labels) != 1:
            raise ReportError(f"instance {path or 'ima'} ({module}) belongs to no unit of the table")
        label, expected = labels[0]
        if base_module(module) != expected:
            raise ReportError(f"instance {path} is a {module}, not a {expected}")
        seen[label] += 1
        row = rows[label]
        for cell, (count, area) in modules[module]["cells"].items():
            kind = kind_of(cell)
            if kind == "sram":
                sram["count"] += count
                sram["area"] += area
                continue
            row[kind] += area
            if kind == "flop":
                row["count"] += count
                row["scan"] += count * (liberty_area[scan_twin(cell)] - liberty_area[cell])
            if kind == "gate":
                row["gates"] += count
    empty = [label for label, count in seen.items() if count == 0]
    if empty:
        raise ReportError(f"no instance found for {', '.join(empty)}")

    # Write the table in mm2
    def mm2(area):
        return f"{area / 1e6:.3f}"

    header = [["Unit", "Instance", "Flip-flops", "Flip-flops", "Scan added", "Clock gates", "Clock gates",
               "AND-OR, mux", "XOR, XNOR", "Buffers, inverters", "Other logic", "Total with scan"],
              ["", "", "", "mm2", "mm2", "", "mm2", "mm2", "mm2", "mm2", "mm2", "mm2"]]
    body = []
    totals = {"count": 0, "gates": 0, **{column: 0.0 for column in AREA_COLUMNS}}
    for label, _, _, instance in UNITS:
        row = rows[label]
        for key in totals:
            totals[key] += row[key]
        body.append([label, f"``{instance}``", row["count"], mm2(row["flop"]), mm2(row["scan"]), row["gates"],
                     mm2(row["gate"]), mm2(row["andor"]), mm2(row["xor"]), mm2(row["buffer"]),
                     mm2(row["other"]), mm2(sum(row[column] for column in AREA_COLUMNS))])
    body.append([f"SRAM macros ({sram['count']})", "``gen_bank[0..7].u_bank.u_sram.u_macro``", "", "", "", "", "", "", "", "", "",
                 mm2(sram["area"])])
    total = sum(totals[column] for column in AREA_COLUMNS) + sram["area"]
    body.append(["Total", "", totals["count"], mm2(totals["flop"]), mm2(totals["scan"]), totals["gates"],
                 mm2(totals["gate"]), mm2(totals["andor"]), mm2(totals["xor"]), mm2(totals["buffer"]),
                 mm2(totals["other"]), mm2(total)])
    if abs(total - totals["scan"] - design["total"][1]) > 1.0:
        raise ReportError(f"{report}: the rows add up to {total - totals['scan']:.3f} um2, "
                          f"the design to {design['total'][1]:.3f} um2")

    text = ["Cell area by unit", "=================", ""]
    text += table(header, body, text_columns=2)
    text += [""]
    swaps = ", ".join(f"{cell} ({liberty_area[cell]:g} um2) by {scan_twin(cell)} ({liberty_area[scan_twin(cell)]:g} um2)"
                      for cell in flops)
    text += [f"Each row holds the cells of its own instance, without those of the units below it. "
             f"The scan area replaces {swaps}, with the areas of the slow Liberty of the kit. "
             f"The first stage of each synchronizer stays a plain flip-flop in the layout, "
             f"so the scan area is slightly overstated."]

    # Sum the groups from the unrounded areas
    if sorted(label for _, labels in GROUPS for label in labels) != sorted(label for label, *_ in UNITS):
        raise ReportError("the groups do not hold every unit once")
    grouped = []
    for name, labels in GROUPS + [("Total", [label for label, *_ in UNITS])]:
        part = {key: sum(rows[label][key] for label in labels) for key in ["count"] + AREA_COLUMNS}
        grouped.append([name, f"{part['count']:,}", mm2(part["flop"] + part["scan"]), mm2(part["andor"]),
                        mm2(part["xor"]), mm2(part["buffer"]), mm2(part["gate"] + part["other"]),
                        mm2(sum(part[column] for column in AREA_COLUMNS))])
    text += ["", "By group", "--------", ""]
    text += table([["Unit", "Flip-flops", "Flops", "AND-OR", "XOR", "Buf", "Other", "Total"],
                   ["", "", "mm2", "mm2", "mm2", "mm2", "mm2", "mm2"]], grouped)
    text += ["", "Flops holds the flip-flops with their scan share and Other the clock gates. "
             "Each figure is rounded from the unrounded sum, so a row or column can differ from "
             "the sum of its rounded parts by 0.001."]

    # Compare with the flat synthesis
    kept = read_results(os.path.join(arguments.folder, "results.txt"))
    if abs(kept["area"] - design["total"][1]) > 1.0:
        raise ReportError(f"the results give {kept['area']} um2, the report {design['total'][1]} um2")
    if arguments.flat and os.path.isfile(arguments.flat):
        flat = read_results(arguments.flat)
        text += ["", "Kept units against the flat synthesis", "-------------------------------------", ""]
        compare = []
        for name, figures in (("Units kept", kept), ("Flat", flat)):
            compare.append([name, int(figures["cells"]), int(figures["registers"]), mm2(figures["area"])])
        compare.append(["Difference", int(kept["cells"] - flat["cells"]), int(kept["registers"] - flat["registers"]),
                        f"{(kept['area'] - flat['area']) / 1e6:+.3f}"])
        text += table([["Synthesis", "Cells", "Registers", "Area"], ["", "", "", "mm2"]], compare)
    elif arguments.flat:
        print(f"no flat synthesis results in {arguments.flat}, so no comparison")

    print()
    print("\n".join(text))
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write("\n".join(text) + "\n")
        print(f"\nwrote {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError) as error:
        print(f"area_table: {error}", file=sys.stderr)
        sys.exit(1)
