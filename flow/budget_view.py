#!/usr/bin/env python3
"""The slice's timing view with its port budgets as floors, for the top's layout stages.

The slice's abstract at a corner times each port by the slice's own logic,
which often leaves far more room than the slice's constraints promise. The
top's repair only works on paths that miss, so with the abstract alone it
takes that room too, and the budgets that it gives a slice drift past the
slice's own. This view keeps each arc of the abstract where it is stricter
than the budget, and otherwise sets it to the budget:

  SS, inputs:   setup  >= T - setup uncertainty - late insertion - input -max
  SS, outputs:  late clock-to-output  >= (T + early insertion - setup uncertainty - output -max) / late derate
  FF, inputs:   hold   >= early insertion + input -min - hold uncertainty
  FF, outputs:  early clock-to-output <= (late insertion + hold uncertainty - output -min) / early derate

T and the uncertainties are the slice's own, the insertion is the clock's
arrival at the slice's reference register (the register that the budgets
count from) after its clock pin, and the derates are the top's, which the
top's timer puts on the view's delays but not on its checks. The top's timer
clocks the view from the slice pin's late arrival where the slice's registers
launch at setup or capture at hold, and from its early one otherwise, as the
hand-off budgets count, so a top that meets this view gives every slice its
processing-block budgets.

The abstract holds early clock-to-output times in the groups with an
sdf_cond and late ones in the others. Only the top's layout stages read this
view; its timing reports and sign-off read the abstract.
"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts" / "handoff"))
from budgets import read_own, read_slice  # noqa: E402

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
SDF_COND = re.compile(r"^\s*sdf_cond\s*:")
TABLE = re.compile(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
QUOTED = re.compile(r'"[^"]*"')


def fail(message):
    print(f"budget_view: FAIL {message}")
    sys.exit(1)


def floors(corner, period, uncertainty, delays, reference, late_derate, early_derate):
    """{(port, kind): (pick, value)}: the floor or ceiling of each port's arcs at the corner."""
    _, late, early = reference
    found = {}
    for (port, limit), value in delays.items():
        if corner == "SS" and limit == "max":
            found[(port, "setup")] = (max, period - uncertainty["setup"] - late - value)
            found[(port, "late")] = (max, (period + early - uncertainty["setup"] - value) / late_derate)
        elif corner == "FF" and limit == "min":
            found[(port, "hold")] = (max, early + value - uncertainty["hold"])
            found[(port, "early")] = (min, (late + uncertainty["hold"] - value) / early_derate)
    return found


def bounded(number, bound, pin, role, changed):
    """The table entry, or the bound where the bound is stricter."""
    pick, value = bound
    old = float(number.group(0))
    new = pick(old, value)
    if new == old:
        return number.group(0)
    changed[(pin, role)] = changed.get((pin, role), 0) + 1
    return f"{new:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True, help="the slice's abstract at the corner")
    parser.add_argument("--corner", required=True, choices=["SS", "FF"])
    parser.add_argument("--reference", required=True, help="clock arrival at the reference register at the corner")
    parser.add_argument("--own", required=True, help="the slice's constraints in func as the timer holds them")
    parser.add_argument("--clock", default="clk", help="the slice's clock pin")
    parser.add_argument("--late-derate", type=float, required=True, help="the top's late cell delay derate")
    parser.add_argument("--early-derate", type=float, required=True, help="the top's early cell delay derate")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.lib, args.reference, args.own):
        if not pathlib.Path(path).is_file():
            fail(f"missing {path}")
    period, uncertainty, delays = read_own(args.own)
    reference, groups = read_slice(args.reference, args.corner)
    bounds = floors(args.corner, period, uncertainty, delays, reference, args.late_derate, args.early_derate)
    wanted = {port for port, _ in bounds}
    missing = sorted(port for port in groups if port not in wanted and port != args.clock)

    lines = pathlib.Path(args.lib).read_text().splitlines(keepends=True)
    out = []
    pin = direction = kind = related = None
    sdf_cond = False
    table = None
    changed = {}
    seen = set()
    timed = set()
    for line in lines:
        if match := PIN.match(line):
            pin, direction, kind = match.group(1), None, None
        elif pin and (match := DIRECTION.match(line)):
            direction = match.group(1)
        elif pin and TIMING.match(line):
            kind, related, sdf_cond = None, None, False
            timed.add(pin)
        elif pin and (match := TYPE.match(line)):
            kind = match.group(1)
        elif pin and (match := RELATED.match(line)):
            related = match.group(1)
        elif pin and SDF_COND.match(line):
            sdf_cond = True
        elif pin and (match := TABLE.match(line)):
            table = match.group(1)
        if pin and table and '"' in line:
            role = None
            if related == args.clock and direction == "input" and table in ("rise_constraint", "fall_constraint"):
                role = {"setup_rising": "setup", "hold_rising": "hold"}.get(kind)
            elif related == args.clock and direction == "output" and kind == "rising_edge" \
                    and table in ("cell_rise", "cell_fall"):
                role = "early" if sdf_cond else "late"
            bound = bounds.get((pin, role)) if role else None
            if bound:
                seen.add(pin)
                line = QUOTED.sub(lambda quoted: NUMBER.sub(
                    lambda number: bounded(number, bound, pin, role, changed), quoted.group(0)), line)
        if table and line.rstrip().endswith(");"):
            table = None
        out.append(line)

    # A port that the abstract leaves without any arc (scan_en, held by case
    # analysis in func) has nothing to bound; one with arcs but none bounded
    # means that the abstract was not read as expected.
    unmatched = sorted(port for port in wanted if port not in seen and port in timed)
    if unmatched:
        fail(f"{len(unmatched)} ports with a budget and arcs have no arc bounded in {args.lib}, first {unmatched[0]}")
    untimed = sorted(port for port in wanted if port not in timed)
    pathlib.Path(args.out).write_text("".join(out))
    ports = len({pin for pin, _ in changed})
    print(f"budget_view: {args.corner}, {len(seen)} ports bounded, {ports} of them stricter than the abstract "
          f"({sum(changed.values())} table entries); no arcs in the abstract: {' '.join(untimed) or 'none'}; "
          f"ports without a budget at this corner: {len(missing)}")


if __name__ == "__main__":
    main()
