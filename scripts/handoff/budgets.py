#!/usr/bin/env python3
"""Port budgets of each slice that the routed top gives, and their margins against the slice's own."""

import argparse
import pathlib
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s.*?-(max|min)\b.*\[get_ports \{([^}]*)\}\]\s*$")
PERIOD = re.compile(r"^create_clock -name clk -period ([\d.]+)")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) clk\s*$")


def fail(message):
    print(f"budgets: FAIL {message}")
    sys.exit(1)


def read_own(path):
    """Period, uncertainties and port delays of the slice's constraints as the timer holds them."""
    period = None
    uncertainty = {}
    delays = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if match := PERIOD.match(line):
            period = float(match.group(1))
        elif match := UNCERTAINTY.match(line):
            uncertainty[match.group(1)] = float(match.group(2))
        elif match := DELAY.match(line):
            value, limit = float(match.group(2)), match.group(3)
            for port in match.group(4).split():
                known = delays.get((port, limit))
                pick = max if limit == "max" else min
                delays[(port, limit)] = value if known is None else pick(known, value)
    if period is None or set(uncertainty) != {"setup", "hold"}:
        fail(f"{path} has no period or uncertainty for clk")
    return period, uncertainty, delays


def read_slice(path, corner):
    """Reference register of the slice's budgets with its late and early clock arrival at the corner, and the port groups."""
    reference = None
    found = None
    groups = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["corner"] and len(fields) == 2:
            found = fields[1]
        elif fields[:1] == ["reference"] and len(fields) == 4:
            reference = (fields[1], float(fields[2]), float(fields[3]))
        elif fields[:1] == ["group"] and len(fields) == 3:
            groups[fields[2]] = fields[1]
        else:
            fail(f"{path}: line not understood: {line}")
    if reference is None or not groups:
        fail(f"{path} has no reference register or port groups")
    if found != corner:
        fail(f"{path} is of the corner {found}, not {corner}")
    return reference, groups


def read_pins(path, corner):
    """Clock arrival at each slice's clk pin, and each pin's times, in the top's frame at the corner."""
    clocks = {}
    pins = {}
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("#") or f"ps at {corner}," not in lines[0]:
        fail(f"{path} does not say that it holds times at {corner}")
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "clock" and len(fields) == 4:
            clocks[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "pin" and len(fields) == 7:
            instance, port = fields[1].split("/", 1)
            times = [None if value == "-" else float(value) for value in fields[3:]]
            pins.setdefault(instance, {})[port] = (fields[2], *times)
        else:
            fail(f"{path}: line not understood: {line}")
    if not clocks or set(clocks) != set(pins):
        fail(f"{path} has no slices, or a slice without its clock")
    return clocks, pins


def given(direction, slow, fast, period, uncertainty):
    """-max and -min delays for the slice that reproduce the top's times, None where the top times nothing.

    slow and fast are (times, pin, reference): the pin's times in the top,
    the late and early clock arrival at the slice's clk pin in the top, and
    the reference register's late and early arrival after that pin, at SS
    for the -max delay and at FF for the -min delay. The slice's timer adds a
    budget to the reference register's late clock arrival for input -max and
    output -min, and to its early one otherwise, and takes its own period and
    uncertainty off output budgets.

    A flat timer clocks the slice's own registers from the clk pin's late
    arrival where they launch at setup or capture at hold, and from its early
    one otherwise, so the budgets take the pin's arrival that way. The top's
    required times already hold its credit for the clock path that the pin
    shares with the top's registers, so the pin's spread is not credited
    again."""
    (arrival_max, _, required_max, _), (pin_late_max, pin_early_max), (late_max, early_max) = slow
    (_, arrival_min, _, required_min), (pin_late_min, pin_early_min), (late_min, early_min) = fast
    if direction == "input":
        return (None if arrival_max is None else arrival_max - pin_early_max - late_max,
                None if arrival_min is None else arrival_min - pin_late_min - early_min)
    return (None if required_max is None else period + pin_late_max + early_max - uncertainty["setup"] - required_max,
            None if required_min is None else pin_early_min + late_min + uncertainty["hold"] - required_min)


def write_sdc(path, instance, mode, references, clocks, budgets, untimed):
    lines = [
        f"# Generated by scripts/handoff/budgets.py from the routed top, mode {mode}, -max at SS and -min at FF",
        f"# Port budgets of {instance} as the top gives them, in ps, in the form of the slice's own",
        "# constraints. They count from the clock arrival at the slice's reference register,",
    ]
    for corner in ("SS", "FF"):
        name, inner_late, inner_early = references[corner]
        late, early = clocks[corner]
        lines.append(f"# at {corner} {name}, which lies at {late + inner_late:.1f} ps late and "
                     f"{early + inner_early:.1f} ps early in the top.")
    lines.append("set outside [at_mean_arrival clk]")
    for port, direction, delay_max, delay_min in budgets:
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        for limit, value in (("max", delay_max), ("min", delay_min)):
            if value is not None:
                lines.append(f"{command} {{*}}$outside -{limit} {value:.1f} [get_ports {{{port}}}]")
    if untimed:
        lines.append(f"# not timed by the top in mode {mode}: {' '.join(untimed)}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-clock-ss", required=True, help="mean clock arrival at SS and port groups of the slice")
    parser.add_argument("--slice-clock-ff", required=True, help="mean clock arrival at FF and port groups of the slice")
    parser.add_argument("--pins-ss", nargs="+", required=True, metavar="MODE=FILE", help="slice pin times of the top at SS")
    parser.add_argument("--pins-ff", nargs="+", required=True, metavar="MODE=FILE", help="slice pin times of the top at FF")
    parser.add_argument("--own", nargs="+", required=True, metavar="MODE=FILE",
                        help="the slice's constraints as the timer holds them")
    parser.add_argument("--out", required=True, help="folder of the budgets")
    args = parser.parse_args()

    pins_files = {"SS": dict(item.split("=", 1) for item in args.pins_ss),
                  "FF": dict(item.split("=", 1) for item in args.pins_ff)}
    own_files = dict(item.split("=", 1) for item in args.own)
    if not set(pins_files["SS"]) == set(pins_files["FF"]) == set(own_files):
        fail(f"modes of the top at SS ({' '.join(pins_files['SS'])}) and FF ({' '.join(pins_files['FF'])}) "
             f"and of the slice ({' '.join(own_files)}) differ")
    missing = [path for path in [args.slice_clock_ss, args.slice_clock_ff, *pins_files["SS"].values(),
                                 *pins_files["FF"].values(), *own_files.values()]
               if not pathlib.Path(path).is_file()]
    if missing:
        fail("missing " + ", ".join(missing))
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    references = {}
    reference_groups = {}
    for corner, path in (("SS", args.slice_clock_ss), ("FF", args.slice_clock_ff)):
        references[corner], reference_groups[corner] = read_slice(path, corner)
    if reference_groups["SS"] != reference_groups["FF"]:
        fail("the slice's port groups differ between SS and FF")
    groups = reference_groups["SS"]

    report = [
        "# Generated by scripts/handoff/budgets.py from the routed top at SS and FF and the slice's own constraints",
        "Slice port budgets that the top gives, against the slice's own, in ps from the",
        "clock arrival at the slice's reference register: -max at SS, -min at FF. The given",
        "value is the worst over the group's ports and the four slices. Margin is own minus",
        "given for -max and given minus own for -min, so a negative margin is a port where",
        "the top needs more than the slice's own constraints ask of it.",
    ]
    header = ("group", "ports", "untimed", "own max", "given max", "margin", "own min", "given min", "margin",
              "worst -max port")
    negative = 0
    for mode in sorted(own_files):
        period, uncertainty, own = read_own(own_files[mode])
        clocks = {}
        pins = {}
        for corner in ("SS", "FF"):
            clocks[corner], pins[corner] = read_pins(pins_files[corner][mode], corner)
        if set(pins["SS"]) != set(pins["FF"]) or any(
                set(pins["SS"][name]) != set(pins["FF"][name]) for name in pins["SS"]):
            fail(f"mode {mode}: the slices or pins at SS and FF differ")
        rows = {}
        for instance in sorted(pins["SS"]):
            frame = {corner: (clocks[corner][instance], references[corner][1:]) for corner in ("SS", "FF")}
            budgets = []
            untimed = []
            for port in sorted(pins["SS"][instance]):
                direction, *slow = pins["SS"][instance][port]
                fast_direction, *fast = pins["FF"][instance][port]
                if direction != fast_direction:
                    fail(f"{instance}/{port} is an {direction} at SS and an {fast_direction} at FF")
                delay_max, delay_min = given(direction, (slow, *frame["SS"]), (fast, *frame["FF"]),
                                             period, uncertainty)
                if delay_max is None and delay_min is None:
                    untimed.append(port)
                else:
                    budgets.append((port, direction, delay_max, delay_min))
                group = groups.get(port, "ungrouped")
                row = rows.setdefault(group, {"ports": set(), "untimed": set(), "max": [], "min": [],
                                              "own max": set(), "own min": set()})
                row["ports"].add(port)
                if delay_max is None or delay_min is None:
                    row["untimed"].add(port)
                for limit, value in (("max", delay_max), ("min", delay_min)):
                    if value is not None:
                        own_value = own.get((port, limit))
                        if own_value is None:
                            fail(f"the slice's own constraints in mode {mode} give {port} no -{limit} delay")
                        row[f"own {limit}"].add(own_value)
                        margin = own_value - value if limit == "max" else value - own_value
                        row[limit].append((margin, value, f"{instance}/{port}"))
            write_sdc(out / f"{instance}_{mode}.sdc", instance, mode, references,
                      {corner: clocks[corner][instance] for corner in ("SS", "FF")}, budgets, untimed)

        report += ["", f"mode {mode}: clk period {period:.2f}, uncertainty {uncertainty['setup']:.0f} setup and "
                   f"{uncertainty['hold']:.0f} hold"]
        for corner in ("SS", "FF"):
            arrivals = ", ".join(f"{late:.1f}/{early:.1f}"
                                 for late, early in (clocks[corner][name] for name in sorted(clocks[corner])))
            report.append(f"  {corner}: clock late/early at the reference register {references[corner][1]:.1f}/"
                          f"{references[corner][2]:.1f} inside the slice, at the slices' clk pins {arrivals}")
        report.append("")
        table = [header]
        for group in sorted(rows):
            row = rows[group]
            cells = [group, str(len(row["ports"])), str(len(row["untimed"]))]
            worst_port = "-"
            for limit in ("max", "min"):
                owned = row[f"own {limit}"]
                if not row[limit]:
                    cells += ["-", "-", "-"]
                    continue
                margin, value, where = min(row[limit])
                negative += margin < 0
                cells += ["/".join(f"{value:.0f}" for value in sorted(owned)), f"{value:.1f}", f"{margin:.1f}"]
                if limit == "max":
                    worst_port = where
            table.append((*cells, worst_port))
        widths = [max(len(row[column]) for row in table) for column in range(len(header))]
        report += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in table]
        untimed = sorted({port for row in rows.values() for port in row["untimed"]})
        if untimed:
            report.append(f"untimed in mode {mode} (no arrival, or no required time): {' '.join(untimed)}")

    report += ["", f"negative margins (mode, group and limit): {negative}"]
    (out / "margins.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report[6:]))


if __name__ == "__main__":
    main()
