"""Released kit's corner rules"""

import shutil
import sys
from pathlib import Path

from kit_update import CORNER_FACTORS, KitError, routing_layers, update_rules, write_new


def main():
    if len(sys.argv) != 4:
        print("usage: python3 flow/handoff_rules.py RULES TECH_LEF OUT_DIR", file=sys.stderr)
        return 2
    rules, tech_lef, out_dir = (Path(argument) for argument in sys.argv[1:])
    layers = routing_layers(tech_lef.read_text().splitlines())
    text = rules.read_text()

    # Write each corner's rules, every layer's capacitance spread as sign-off spreads the nominal rules
    corners = out_dir / "rc_corners"
    if corners.is_symlink():
        raise KitError(f"{corners} is a link")
    if corners.exists():
        shutil.rmtree(corners)
    corners.mkdir(parents=True)
    for name, factor in CORNER_FACTORS.items():
        print(f"rules: {name} corner from {rules}, every layer's capacitance x{factor}")
        spread = update_rules(text, set(range(1, len(layers) + 1)), len(layers), factor)
        write_new(corners / f"{name}.rules", spread, out_dir)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KitError, OSError) as error:
        print(f"handoff_rules: {error}", file=sys.stderr)
        sys.exit(1)
