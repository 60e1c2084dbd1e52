#!/usr/bin/env python3
"""Extraction rules of the ECO's slow and fast corners, from sign-off's configuration."""

import sys
import tomllib
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        print("usage: python3 flow/eco_rules.py SIGNOFF.toml", file=sys.stderr)
        return 2
    config = Path(sys.argv[1])
    corners = tomllib.loads(config.read_text()).get("corner", [])

    # Take the one slow and the one fast corner, each with a rules file
    pairs = []
    for kind in ("slow", "fast"):
        found = [corner for corner in corners if corner.get("name", "").startswith(kind + "_")]
        if len(found) != 1:
            print(f"eco_rules: {config} has {len(found)} {kind} corners, expected one", file=sys.stderr)
            return 1
        if "rcx" not in found[0]:
            print(f"eco_rules: the {kind} corner of {config} names no rules", file=sys.stderr)
            return 1
        pairs.append(f"{kind} {found[0]['rcx']}")
    print(" ".join(pairs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
