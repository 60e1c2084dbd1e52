"""Updated-kit views check"""

import filecmp
import os
import re
import sys
from pathlib import Path

FACTOR = 1.15
CORNER_FACTORS = {"max": 1.12, "min": 0.88}
TOLERANCE = 1e-6
SCALED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
NAMED_BANNED = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1"]
SHOWN = 10

NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


class Report:
    def __init__(self):
        self.problems = []
        self.counts = {"files": 0, "lef_scaled": 0, "lef_lines": 0, "rules_scaled": 0, "rules_lines": 0,
                       "corner_scaled": 0}

    def fail(self, text):
        self.problems.append(text)


def skeleton(line):
    return NUMBER.sub("#", line)


def compare_numbers(report, where, old_line, new_line, factors):
    """Compare two lines of one shape, number by number, with a factor per number index."""
    if skeleton(old_line) != skeleton(new_line):
        report.fail(f"{where}: text changed: '{old_line.strip()}' -> '{new_line.strip()}'")
        return 0
    old_values = NUMBER.findall(old_line)
    new_values = NUMBER.findall(new_line)
    scaled = 0
    for index, (old, new) in enumerate(zip(old_values, new_values)):
        factor = factors.get(index, 1.0)
        if factor == 1.0:
            if old != new:
                report.fail(f"{where}: value {index + 1} changed from {old} to {new}, must stay")
            continue
        expected = float(old) * factor
        if expected == 0.0:
            good = float(new) == 0.0
        else:
            good = abs(float(new) - expected) <= TOLERANCE * abs(expected)
        if not good:
            ratio = float(new) / float(old) if float(old) else float("nan")
            report.fail(f"{where}: value {index + 1} is {new}, expected {old} x {factor} = {expected:.9g} (ratio {ratio:.9g})")
        scaled += float(old) != 0.0
    return scaled


def read_lines(report, path):
    if not path.is_file():
        report.fail(f"missing file {path}")
        return None
    return path.read_text().splitlines()


# Compare the technology LEF

def lef_layers(lines):
    """Return the routing layers in order and the layer that holds each line."""
    routing = []
    owner = []
    current = None
    for line in lines:
        start = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if start:
            current = start.group(1)
        owner.append(current)
        if current and re.match(r"\s*TYPE\s+ROUTING\s*;", line):
            routing.append(current)
        if current and re.match(rf"\s*END\s+{re.escape(current)}\s*$", line):
            current = None
    return routing, owner


def check_lef(report, stock_path, copy_path):
    old_lines = read_lines(report, stock_path)
    new_lines = read_lines(report, copy_path)
    if old_lines is None or new_lines is None:
        return None
    routing, owner = lef_layers(old_lines)
    if len(old_lines) != len(new_lines):
        report.fail(f"{copy_path}: {len(new_lines)} lines, the installed LEF has {len(old_lines)}")
        return routing
    found = {layer: [] for layer in SCALED_LAYERS}
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        where = f"{copy_path.name}:{number}"
        capacitance = re.match(r"\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+\S+\s*;", old)
        if capacitance and owner[number - 1] in SCALED_LAYERS:
            found[owner[number - 1]].append(capacitance.group(1).split()[-1])
            report.counts["lef_scaled"] += compare_numbers(report, where, old, new, {0: FACTOR})
        elif old != new:
            report.fail(f"{where}: line changed: '{old.strip()}' -> '{new.strip()}'")
        report.counts["lef_lines"] += 1
    for layer, keywords in found.items():
        if sorted(keywords) != ["CPERSQDIST", "EDGECAPACITANCE"]:
            report.fail(f"{stock_path.name}: {layer} has capacitance statements {keywords}")
    return routing


# Compare the extraction rules

RULE_PATTERNS = [
    ("blank", r""),
    ("header", r"Extraction Rules for \S+|DIAGMODEL (ON|OFF)|Version \S+|COMMENT\b.*|LayerCount \d+"),
    ("header", r"DensityRate \d+(\s+\d+)*|Corners\b.*|DensityModel \d+|END DensityModel \d+"),
    ("group", r"Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)"),
    ("table", r"Metal (?P<level>\d+) (?P<kind>RESOVER|OVER|UNDER|DIAGUNDER) \d+"),
    ("table", r"Metal (?P<level>\d+) OVER \d+ UNDER \d+"),
    ("width", r"WIDTH Table \d+ entries:(\s+\S+)*"),
    ("dist", r"DIST count (?P<count>\d+) width \S+"),
    ("end", r"END DIST"),
    ("row", r"\S+\s+\S+\s+\S+\s+\S+"),
]


def rule_kind(line):
    for kind, pattern in RULE_PATTERNS:
        match = re.fullmatch(pattern, line.strip())
        if match:
            return kind, match
    return None, None


def check_rules(report, stock_path, copy_path, scaled_levels, factor=FACTOR, counter="rules_scaled"):
    old_lines = read_lines(report, stock_path)
    new_lines = read_lines(report, copy_path)
    if old_lines is None or new_lines is None:
        return
    if len(old_lines) != len(new_lines):
        report.fail(f"{copy_path}: {len(new_lines)} lines, the installed rules have {len(old_lines)}")
    level = kind = None
    rows_left = None
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        where = f"{copy_path.name}:{number}"
        line_kind, match = rule_kind(old)
        new_kind, _ = rule_kind(new)
        if line_kind is None or new_kind is None:
            report.fail(f"{where}: line not understood: '{(old if line_kind is None else new).strip()}'")
            continue
        report.counts["rules_lines"] += 1
        if line_kind == "table":
            level = int(match.group("level"))
            kind = match.groupdict().get("kind") or "OVERUNDER"
        elif line_kind == "dist":
            rows_left = int(match.group("count"))
        elif line_kind == "end":
            if rows_left != 0:
                report.fail(f"{where}: DIST count does not match the rows")
            rows_left = None

        if line_kind != "row":
            if old != new:
                report.fail(f"{where}: line changed: '{old.strip()}' -> '{new.strip()}'")
            continue
        if rows_left is None or level is None:
            report.fail(f"{where}: data row outside a table")
            continue
        rows_left -= 1
        old_values = old.split()
        new_values = new.split()
        if not all(NUMBER.fullmatch(value) for value in old_values + new_values):
            report.fail(f"{where}: row not numeric: '{new.strip()}'")
            continue

        # Expect coupling and ground at x1.15 on Metal1 to Metal5. RESOVER rows hold
        # two spacings and a resistance, so they stay.
        factors = {1: factor, 2: factor} if level in scaled_levels and kind != "RESOVER" else {}
        report.counts[counter] += compare_numbers(report, where, old, new, factors)


# Check the banned cells

def liberty_delay_cells(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    names = re.findall(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text)
    footprints = dict(re.findall(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{[^{}]*?cell_footprint\s*:\s*\"?([^\";\s]+)", text))
    delays = {name for name in names if re.search(r"dly|delay", name, re.I)
              or footprints.get(name, "").upper().startswith("DLY")}
    return set(names), delays


def check_banned(report, path, liberty_files):
    lines = read_lines(report, path)
    if lines is None:
        return 0
    if not liberty_files:
        report.fail("no stdcell Liberty found")
        return 0
    known = set()
    expected = {"sg13g2_buf_1"}
    for liberty in liberty_files:
        names, delays = liberty_delay_cells(liberty)
        known |= names
        expected |= delays
    listed = [line.strip() for line in lines]
    if any(not name for name in listed) or len(set(listed)) != len(listed):
        report.fail(f"{path}: blank or repeated lines")
    for name in sorted(expected - set(listed)):
        report.fail(f"{path}: {name} missing")
    for name in sorted(set(listed) - expected):
        report.fail(f"{path}: {name} is {'no delay cell' if name in known else 'not in the Liberty'}")
    for name in NAMED_BANNED:
        if name not in known:
            report.fail(f"{name} not found in the Liberty")
    return len(listed)


# Compare the other platform files

def check_platform(report, stock, copy, changed):
    for folder, _, files in os.walk(stock, followlinks=True):
        for name in files:
            stock_file = Path(folder) / name
            relative = stock_file.relative_to(stock)
            copy_file = copy / relative
            report.counts["files"] += 1
            if str(relative) in changed:
                continue
            if not copy_file.is_file():
                report.fail(f"missing file {copy_file}")
            elif copy_file.resolve() != stock_file.resolve() and not filecmp.cmp(copy_file, stock_file, shallow=False):
                report.fail(f"{copy_file} differs from {stock_file}")


def main():
    if len(sys.argv) != 2:
        print("usage: python3 flow/check_kit_update.py OUT_DIR", file=sys.stderr)
        return 2
    out_dir = Path(sys.argv[1])
    report = Report()
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            print(f"FAIL: {name} is not set")
            return 1
    stock = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    copy = out_dir / "platform"
    if not stock.is_dir():
        print(f"FAIL: no installed platform at {stock}")
        return 1
    if not copy.is_dir():
        print(f"FAIL: no platform folder at {copy}")
        return 1

    # Compare the technology LEF
    print(f"checking {copy}/lef/sg13g2_tech.lef")
    routing = check_lef(report, stock / "lef" / "sg13g2_tech.lef", copy / "lef" / "sg13g2_tech.lef") or []
    scaled_levels = {routing.index(layer) + 1 for layer in SCALED_LAYERS if layer in routing}
    if len(scaled_levels) != len(SCALED_LAYERS):
        report.fail(f"routing layers {routing} lack some of {SCALED_LAYERS}")

    # Compare the rules under both names, and the sign-off copy with the installed one
    signoff_rules = kit / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules"
    if not signoff_rules.is_file() or not filecmp.cmp(signoff_rules, stock / "rcx_patterns.rules", shallow=False):
        report.fail(f"{signoff_rules} is missing or differs from the installed platform's rules")
    rules_names = {"rcx_patterns.rules", os.path.relpath((stock / "rcx_patterns.rules").resolve(), stock.resolve())}
    for name in sorted(rules_names):
        print(f"checking {copy}/{name}")
        before = report.counts["rules_scaled"]
        check_rules(report, stock / "rcx_patterns.rules", copy / name, scaled_levels)
        scaled_here = report.counts["rules_scaled"] - before
        if scaled_here == 0:
            report.fail(f"{copy}/{name}: no capacitance scaled")
        print(f"  {scaled_here} nonzero capacitances compared at x{FACTOR}")

    # Compare the corners' rules with the updated nominal ones, every layer scaled
    all_levels = set(range(1, len(routing) + 1))
    for name, factor in CORNER_FACTORS.items():
        path = out_dir / "rc_corners" / f"{name}.rules"
        print(f"checking {path}")
        before = report.counts["corner_scaled"]
        check_rules(report, copy / "rcx_patterns.rules", path, all_levels, factor, "corner_scaled")
        if report.counts["corner_scaled"] == before:
            report.fail(f"{path}: no capacitance scaled")
        print(f"  {report.counts['corner_scaled'] - before} nonzero capacitances compared at x{factor}")

    # Compare every other platform file
    print(f"checking the other files of {copy}")
    changed = rules_names | {"lef/sg13g2_tech.lef"}
    check_platform(report, stock, copy, changed)

    # Check the banned list
    print(f"checking {out_dir}/banned.txt")
    liberty_files = sorted((kit / "libs.ref" / "sg13g2_stdcell" / "lib").glob("sg13g2_stdcell_*.lib"))
    liberty_files += sorted((stock / "lib").glob("sg13g2_stdcell_*.lib"))
    banned = check_banned(report, out_dir / "banned.txt", liberty_files)

    counts = report.counts
    if report.problems:
        for problem in report.problems[:SHOWN]:
            print(f"  - {problem}")
        if len(report.problems) > SHOWN:
            print(f"  ... and {len(report.problems) - SHOWN} more")
        print(f"FAIL: {len(report.problems)} problems in {out_dir}")
        return 1
    if counts["lef_scaled"] != 2 * len(SCALED_LAYERS):
        print(f"FAIL: {counts['lef_scaled']} LEF values scaled, expected {2 * len(SCALED_LAYERS)}")
        return 1
    print(f"PASS: {counts['lef_scaled']} LEF and {counts['rules_scaled'] // len(rules_names)} rules capacitances "
          f"at x{FACTOR} (rules under {len(rules_names)} names), "
          f"{counts['lef_lines']} LEF and {counts['rules_lines']} rules lines compared, "
          f"{counts['files']} platform files, {counts['corner_scaled']} corner capacitances, {banned} banned cells")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
