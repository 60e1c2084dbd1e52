"""The kit's antenna deck without its driver credit, on one GDS.

Sign-off's notes on IHP ("closing", ihp-sg13g2) say that the kit's
antenna.drc passes a gate whose net reaches any diffusion, since it counts a
driver that only a higher metal joins, and give a stricter form of the deck:
a net counts as protected only by a diode of more than 0.16 um2 on it. This
script makes that form at run time, from the kit's deck in $PDK_ROOT, into
the output folder (it is never committed), runs it in KLayout and counts its
markers by rule.

    python3 flow/antenna_strict.py GDS TOP OUTDIR

Exit 0 only if the deck ran to its end, declared its rules and marked
nothing. A missing deck, a failed or unfinished run, an unreadable report or
a report without rules fails. The notes allow a ratio of up to 220 against
the limit of 200 to stand; this check allows none.
"""

import os
import re
import subprocess
import sys
from pathlib import Path

# The rules that the deck must declare (7.1 of the kit's rules), or it did not run
EXPECTED = {"Ant.a", "Ant.c", "Ant.b_Metal1", "Ant.b_Metal5", "Ant.d_Via1", "Ant.g", "Ant.h", "Ant.i"}
# KLayout's report database is read with the klayout Python module
PYTHON = os.environ.get("PYTHON_EXE", "python3")
COUNT = """
import sys
import klayout.rdb as rdb
report = rdb.ReportDatabase("")
report.load(sys.argv[1])
for category in report.each_category():
    print(category.name(), category.num_items())
"""


def strict_deck(kit_deck, deck_dir):
    """The kit's deck with the diode credit taken from the driver."""
    text = kit_deck.read_text()
    edits = [
        # a net has a diode only through a diode of over 0.16 um2 ...
        ("area(d) > 0.16 ? 1 : 0", "0"),
        # ... which is read into every ratio ...
        ("{ var =>", '{ "d" => diode, var =>'),
        # ... and sets the ratio of such a net to 0
        ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
    ]
    for old, new in edits:
        if old not in text:
            raise SystemExit(f"FAIL antenna_strict: the kit's deck has no '{old}'; the stricter form cannot be made")
        text = text.replace(old, new)
    # the deck's own folder, for its includes
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text)
    if count == 0:
        raise SystemExit("FAIL antenna_strict: the kit's deck sets no script_dir")
    return text


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    gds, top, out = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    if not gds.is_file():
        raise SystemExit(f"FAIL antenna_strict: no GDS {gds}")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("FAIL antenna_strict: PDK_ROOT is not set")
    deck_dir = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    kit_deck = deck_dir / "antenna.drc"
    if not kit_deck.is_file():
        raise SystemExit(f"FAIL antenna_strict: no kit deck {kit_deck}")
    out.mkdir(parents=True, exist_ok=True)
    deck, report, log = out / "strict.drc", out / f"{gds.stem}.lyrdb", out / f"{gds.stem}.log"
    deck.write_text(strict_deck(kit_deck, deck_dir))
    report.unlink(missing_ok=True)
    with log.open("w") as handle:
        run = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={top}",
                              "-rd", f"report={report.resolve()}"], stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    if run.returncode != 0 or not re.search(r"Executing rule Ant\.i", text):
        raise SystemExit(f"FAIL antenna_strict: KLayout exited {run.returncode} before the deck's end; see {log}")
    if not report.is_file():
        raise SystemExit(f"FAIL antenna_strict: no report {report}")
    counted = subprocess.run([PYTHON, "-c", COUNT, str(report)], capture_output=True, text=True)
    if counted.returncode != 0:
        raise SystemExit(f"FAIL antenna_strict: cannot read {report}: {counted.stderr.strip()[-300:]}")
    rules = {}
    for line in counted.stdout.splitlines():
        match = re.fullmatch(r"(\S+) (\d+)", line.strip())
        if not match:
            raise SystemExit(f"FAIL antenna_strict: unparsed line '{line}' from {report}")
        rules[match.group(1)] = int(match.group(2))
    missing = EXPECTED - set(rules)
    if missing:
        raise SystemExit(f"FAIL antenna_strict: the report lacks the rules {sorted(missing)}")
    marked = {rule: count for rule, count in rules.items() if count}
    if marked:
        print(f"FAIL antenna_strict: {sum(marked.values())} markers in {gds} " +
              ", ".join(f"{rule} {count}" for rule, count in sorted(marked.items())))
        return 1
    print(f"PASS antenna_strict: no marker in {gds} ({len(rules)} rules)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
