"""Updated-kit views"""

import os
import re
import shutil
import sys
from decimal import Decimal
from pathlib import Path

FACTOR = Decimal("1.15")
# Sign-off derives the released kit's slow and fast corners from its nominal
# rules with these capacitance factors; the updated rules get the same spread.
CORNER_FACTORS = {"max": Decimal("1.12"), "min": Decimal("0.88")}
SCALED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
NAMED_DELAY_CELLS = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
BANNED_BUFFER = "sg13g2_buf_1"
TECH_LEF = "lef/sg13g2_tech.lef"
RCX_RULES = "rcx_patterns.rules"

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class KitError(Exception):
    pass


def environment_path(name):
    value = os.environ.get(name)
    if not value:
        raise KitError(f"{name} is not set")
    return Path(value)


def scale_text(text, factor=FACTOR):
    """Return text times factor, exact, in the style of text (LEF 'E' or C '%g')."""
    value = Decimal(text)
    if value == 0:
        return text
    product = (value * factor).normalize()
    digits = len(product.as_tuple().digits)
    if "E" in text:
        result = f"{float(product):.{max(digits - 1, 0)}E}"
    else:
        result = f"{float(product):.{digits}g}"
    if Decimal(result) != product:
        raise KitError(f"cannot write {text} x {factor} exactly (got {result})")
    return result


# Read and scale the technology LEF

def routing_layers(lines):
    layers = []
    current = None
    for line in lines:
        start = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if start:
            current = start.group(1)
            continue
        if current and re.match(r"\s*TYPE\s+ROUTING\s*;", line):
            layers.append(current)
        if current and re.match(rf"\s*END\s+{re.escape(current)}\s*$", line):
            current = None
    return layers


def update_tech_lef(text):
    lines = text.splitlines(keepends=True)
    output = []
    current = None
    changes = {layer: [] for layer in SCALED_LAYERS}
    for line in lines:
        start = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if start:
            current = start.group(1)
        elif current and re.match(rf"\s*END\s+{re.escape(current)}\s*$", line):
            current = None
        elif current in SCALED_LAYERS:
            match = re.match(rf"(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)({NUMBER})(\s*;.*)$", line, re.S)
            if match:
                keyword = match.group(1).split()[-1]
                new_value = scale_text(match.group(2))
                changes[current].append((keyword, match.group(2), new_value))
                line = match.group(1) + new_value + match.group(3)
        output.append(line)

    for layer in SCALED_LAYERS:
        keywords = sorted(change[0] for change in changes[layer])
        if keywords != ["CPERSQDIST", "EDGECAPACITANCE"]:
            raise KitError(f"{layer} in the technology LEF has {keywords or 'no'} capacitance statements")
        for keyword, old, new in changes[layer]:
            print(f"  {layer:<7} {keyword:<15} {old} -> {new}")
    return "".join(output)


# Read and scale the extraction rules

def rule_line_kind(line):
    """Classify one line of an OpenRCX rules file, or return None."""
    stripped = line.strip()
    if not stripped:
        return "blank", None
    if re.fullmatch(r"Extraction Rules for \S+|DIAGMODEL (ON|OFF)|Version \S+|COMMENT\b.*", stripped):
        return "comment", None
    if re.fullmatch(r"LayerCount \d+", stripped):
        return "layer_count", int(stripped.split()[1])
    if re.fullmatch(r"DensityRate \d+(\s+\d+)*|Corners\b.*|DensityModel \d+|END DensityModel \d+", stripped):
        return "corner", None
    match = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)", stripped)
    if match:
        return "group", (int(match.group(1)), match.group(2))
    match = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)", stripped)
    if match:
        return "table", (int(match.group(1)), match.group(2))
    match = re.fullmatch(r"Metal (\d+) OVER (\d+) UNDER (\d+)", stripped)
    if match:
        return "table", (int(match.group(1)), "OVERUNDER")
    if re.fullmatch(rf"WIDTH Table \d+ entries:(\s+{NUMBER})*", stripped):
        return "width", None
    match = re.fullmatch(rf"DIST count (\d+) width {NUMBER}", stripped)
    if match:
        return "dist", int(match.group(1))
    if stripped == "END DIST":
        return "end_dist", None
    if re.fullmatch(rf"{NUMBER}(\s+{NUMBER}){{3}}", stripped):
        return "row", None
    return None, None


def update_rules(text, scaled_levels, level_count, factor=FACTOR):
    output = []
    table = None
    rows_expected = None
    rows_seen = 0
    tables_scaled = 0
    tables_kept = 0
    values_changed = 0
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        kind, value = rule_line_kind(line)
        if kind is None:
            raise KitError(f"rules line {number} not understood: {line.rstrip()}")

        if kind == "layer_count" and value != level_count:
            raise KitError(f"rules have LayerCount {value}, the technology LEF {level_count} routing layers")
        elif kind == "table":
            table = value
            if table[1] != "RESOVER" and table[0] in scaled_levels:
                tables_scaled += 1
            else:
                tables_kept += 1
        elif kind == "dist":
            if table is None:
                raise KitError(f"rules line {number}: DIST outside a table")
            rows_expected, rows_seen = value, 0
        elif kind == "end_dist":
            if rows_expected != rows_seen:
                raise KitError(f"rules line {number}: {rows_seen} rows where DIST count says {rows_expected}")
            rows_expected = None
        elif kind == "row":
            if rows_expected is None:
                raise KitError(f"rules line {number}: data row outside a DIST table")
            rows_seen += 1

            # Scale coupling and ground capacitance, columns 2 and 3. RESOVER rows
            # hold two spacings and a resistance, so they stay.
            if table[1] != "RESOVER" and table[0] in scaled_levels:
                tokens = list(re.finditer(NUMBER, line))
                for column in (2, 1):
                    token = tokens[column]
                    new_value = scale_text(token.group(), factor)
                    values_changed += new_value != token.group()
                    line = line[:token.start()] + new_value + line[token.end():]
        output.append(line)

    if rows_expected is not None:
        raise KitError("rules end inside a DIST table")
    print(f"  {tables_scaled} tables of levels {min(scaled_levels)} to {max(scaled_levels)} scaled, "
          f"{values_changed} nonzero values changed, {tables_kept} tables kept (RESOVER and other layers)")
    return "".join(output)


# Find the banned cells

def liberty_cells(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        body = text[match.end():position]
        footprint = re.search(r"cell_footprint\s*:\s*\"?([^\";\s]+)", body)
        functions = re.findall(r"function\s*:\s*\"([^\"]*)\"", body)
        cells[match.group(1)] = (footprint.group(1) if footprint else "", functions)
    return cells


def banned_cells(liberty_files):
    banned = set()
    known = set()
    for folder in sorted({path.parent for path in liberty_files}):
        files = [path for path in liberty_files if path.parent == folder]
        delays = set()
        for path in files:
            cells = liberty_cells(path.read_text())
            known |= set(cells)
            delays |= {name for name, (footprint, _) in cells.items()
                       if re.search(r"dly|delay", name, re.I) or footprint.upper().startswith("DLY")}
        print(f"  {folder}: {len(files)} files, delay cells {' '.join(sorted(delays)) or 'none'}")
        banned |= delays
    missing = [name for name in NAMED_DELAY_CELLS + [BANNED_BUFFER] if name not in known]
    if missing:
        raise KitError(f"cells not in the Liberty: {' '.join(missing)}")
    return sorted(banned | {BANNED_BUFFER})


# Lay out the platform folder

def write_new(path, text, out_dir):
    # Write only fresh files inside the output folder, because a link left
    # in the wrong place would make this overwrite the installed kit.
    if path.is_symlink() or path.exists():
        raise KitError(f"{path} exists already")
    if not str(path.parent.resolve()).startswith(str(out_dir.resolve()) + os.sep):
        raise KitError(f"{path} resolves outside {out_dir}")
    path.write_text(text)


def mirror(stock, copy, relative, changed, out_dir):
    (copy / relative).mkdir(parents=True, exist_ok=True)
    for entry in sorted((stock / relative).iterdir()):
        name = relative / entry.name
        target = copy / name
        if entry.is_symlink() and not os.path.isabs(os.readlink(entry)) \
                and entry.resolve().is_relative_to(stock.resolve()):
            os.symlink(os.readlink(entry), target)
        elif str(name) in changed:
            write_new(target, changed[str(name)], out_dir)
        elif entry.is_dir() and any(path.startswith(f"{name}/") for path in changed):
            mirror(stock, copy, name, changed, out_dir)
        else:
            os.symlink(entry.resolve(), target)


def main():
    if len(sys.argv) != 2:
        print("usage: python3 flow/kit_update.py OUT_DIR", file=sys.stderr)
        return 2
    out_dir = Path(sys.argv[1])
    stock = environment_path("FLOW_HOME") / "platforms" / "ihp-sg13g2"
    kit = environment_path("PDK_ROOT") / "ihp-sg13g2"
    signoff_rules = kit / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules"

    # Check the rules against the sign-off copy
    rules_path = stock / RCX_RULES
    print(f"rules: {rules_path} -> {rules_path.resolve().name}")
    if rules_path.read_bytes() != signoff_rules.read_bytes():
        raise KitError(f"{rules_path} differs from {signoff_rules}")
    print(f"  byte-identical to {signoff_rules}")

    # Scale the technology LEF
    lef_text = (stock / TECH_LEF).read_text()
    layers = routing_layers(lef_text.splitlines())
    print(f"technology LEF: {stock / TECH_LEF}, routing layers {' '.join(layers)}")
    scaled_levels = {layers.index(layer) + 1 for layer in SCALED_LAYERS}
    new_lef = update_tech_lef(lef_text)

    # Scale the extraction rules
    print("rules: scaling columns 2 and 3 (coupling, ground) of Metal1 to Metal5 tables")
    new_rules = update_rules(rules_path.read_text(), scaled_levels, len(layers))

    # Find the banned cells
    print("banned cells:")
    liberty_files = sorted((kit / "libs.ref" / "sg13g2_stdcell" / "lib").glob("sg13g2_stdcell_*.lib"))
    liberty_files += sorted((stock / "lib").glob("sg13g2_stdcell_*.lib"))
    if not liberty_files:
        raise KitError("no stdcell Liberty found")
    banned = banned_cells(liberty_files)

    # Lay out the platform folder
    platform = out_dir / "platform"
    if platform.is_symlink():
        raise KitError(f"{platform} is a link")
    if platform.exists():
        shutil.rmtree(platform)
    out_dir.mkdir(parents=True, exist_ok=True)
    changed = {
        str(Path(os.path.relpath((stock / TECH_LEF).resolve(), stock.resolve()))): new_lef,
        str(Path(os.path.relpath(rules_path.resolve(), stock.resolve()))): new_rules,
    }
    for path in changed:
        if path.startswith(".."):
            raise KitError(f"{path} lies outside the platform")
    mirror(stock, platform, Path("."), changed, out_dir)
    print(f"platform: {platform}, written {' '.join(sorted(changed))}, the rest linked")

    # Write the slow and fast corners' rules from the updated nominal ones
    corners = out_dir / "rc_corners"
    if corners.is_symlink():
        raise KitError(f"{corners} is a link")
    if corners.exists():
        shutil.rmtree(corners)
    corners.mkdir()
    all_levels = set(range(1, len(layers) + 1))
    for name, factor in CORNER_FACTORS.items():
        print(f"rules: {name} corner, every layer's capacitance x{factor}")
        write_new(corners / f"{name}.rules", update_rules(new_rules, all_levels, len(layers), factor), out_dir)

    # Write the banned list
    banned_path = out_dir / "banned.txt"
    if banned_path.is_symlink():
        raise KitError(f"{banned_path} is a link")
    banned_path.write_text("".join(f"{name}\n" for name in banned))
    print(f"banned: {banned_path}, {len(banned)} cells: {' '.join(banned)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KitError, OSError) as error:
        print(f"kit_update: {error}", file=sys.stderr)
        sys.exit(1)
