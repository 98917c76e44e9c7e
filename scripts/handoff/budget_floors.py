#!/usr/bin/env python3
"""Hand-off budget margins against the floors that the open items allow.

Every group's margin in margins.txt (scripts/handoff/budgets.py) must be at
least 0 ps, or at least the floor that the open item budget_margins in
signoff/pending gives for that group, limit and mode. The row gives its
floors in one clause of its own:

    floors (group limit mode ps): pb_inputs max func -0.7, pb_outputs max shift -7.0.

Without that row every margin must be at least 0. A line of margins.txt or a
floor that is not understood, a floor above 0, a floor for a group, limit or
mode that margins.txt does not hold, and a mode without a table all fail.
"""

import argparse
import pathlib
import re
import sys

ROW_KEY = "budget_margins"
FLOORS = re.compile(r"floors \(group limit mode ps\):\s*(.*?)\.(?:\s|$)")
FLOOR = re.compile(r"^(\w+) (max|min) (\w+) (-?\d+(?:\.\d+)?)$")
MODE = re.compile(r"^mode (\w+): clk period ")
ROW = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
MODES = ("func", "mbist", "shift")


def fail(message):
    print(f"budget_floors: FAIL {message}")
    sys.exit(1)


def read_floors(path):
    """{(group, limit, mode): floor} of the budget_margins row, empty without the row."""
    rows = [line for line in pathlib.Path(path).read_text().splitlines()
            if line.split(maxsplit=1)[:1] == [ROW_KEY]]
    if not rows:
        return {}
    if len(rows) > 1:
        fail(f"{path} has {len(rows)} rows {ROW_KEY}")
    found = FLOORS.search(rows[0])
    if not found:
        fail(f"{path}: the row {ROW_KEY} gives no clause 'floors (group limit mode ps): ...'")
    floors = {}
    for item in found.group(1).split(","):
        match = FLOOR.match(item.strip())
        if not match or match.group(3) not in MODES:
            fail(f"{path}: floor not understood: '{item.strip()}'")
        key = (match.group(1), match.group(2), match.group(3))
        if key in floors:
            fail(f"{path}: floor given twice: {' '.join(key)}")
        value = float(match.group(4))
        if value > 0:
            fail(f"{path}: floor above 0 ps: {' '.join(key)} {value}")
        floors[key] = value
    return floors


def read_margins(path):
    """{(group, limit, mode): (margin, worst port)} of margins.txt; the table names the worst port of -max only."""
    margins = {}
    mode = None
    in_table = False
    for line in pathlib.Path(path).read_text().splitlines():
        if match := MODE.match(line):
            mode = match.group(1)
            in_table = False
            continue
        if line.startswith("group "):
            if mode is None:
                fail(f"{path}: a table before any mode")
            in_table = True
            continue
        if not in_table:
            continue
        if not line.strip() or line.startswith("untimed "):
            in_table = False
            continue
        match = ROW.match(line)
        if not match:
            fail(f"{path}: line not understood: {line}")
        group = match.group(1)
        for limit, margin, port in (("max", match.group(6), match.group(10)), ("min", match.group(9), "")):
            if margin == "-":
                continue
            try:
                margins[(group, limit, mode)] = (float(margin), port)
            except ValueError:
                fail(f"{path}: margin not understood: {line}")
    missing = [mode for mode in MODES if not any(key[2] == mode for key in margins)]
    if missing:
        fail(f"{path} has no margins in mode {', '.join(missing)}")
    return margins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("margins", help="margins.txt of the hand-off budgets")
    parser.add_argument("--pending", required=True, help="the open items, signoff/pending")
    args = parser.parse_args()
    for path in (args.margins, args.pending):
        if not pathlib.Path(path).is_file():
            fail(f"missing {path}")
    floors = read_floors(args.pending)
    margins = read_margins(args.margins)
    unknown = sorted(key for key in floors if key not in margins)
    if unknown:
        fail("floors for what the margins do not hold: " + ", ".join(" ".join(key) for key in unknown))
    below = []
    for key in sorted(margins):
        margin, port = margins[key]
        floor = floors.get(key, 0.0)
        verdict = "ok" if margin >= floor else "BELOW"
        print(f"{verdict:5} {' '.join(key):32} margin {margin:7.1f} ps, floor {floor:5.1f} ps  {port}")
        if margin < floor:
            below.append(f"{' '.join(key)} {margin:.1f} < {floor:.1f}")
    if below:
        fail(f"{len(below)} margins below their floors: " + "; ".join(below))
    print(f"budget_floors: PASS, {len(margins)} margins, {len(floors)} floors from {ROW_KEY}")


if __name__ == "__main__":
    main()
