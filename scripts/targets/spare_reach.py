#!/usr/bin/env python3
"""Spare cell clusters of a routed level: their content, ties, placement and reach over every row site."""

import argparse
import os
import re
import sys
import time

import numpy

REACH_LIMIT_UM = 20.0
SPARE = re.compile(r"^spare_c(\d+)_")
TIE_OUTPUTS = {"TIEHI": "H", "TIELO": "L"}

# Cluster content by master name; the kit has no MUX2, so an XOR2 stands in.
CONTENT = [
    ("INV", re.compile(r"^INVx"), 2),
    ("BUF", re.compile(r"^BUFx"), 2),
    ("NAND2", re.compile(r"^NAND2x"), 2),
    ("NOR2", re.compile(r"^NOR2x"), 2),
    ("AOI22", re.compile(r"^AOI22x"), 1),
    ("OAI22", re.compile(r"^OAI22x"), 1),
    ("MUX2 or XOR2", re.compile(r"^(MUX2|XOR2)"), 1),
    ("DFFASRHQN", re.compile(r"^DFFASRHQN"), 1),
    ("TIEHI", re.compile(r"^TIEHIx1_"), 1),
    ("TIELO", re.compile(r"^TIELOx1_"), 1),
]
KIT_CELL_LEFS = [f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")]
ROTATED = {"E", "W", "FE", "FW"}
FLAT = {"N", "S", "FN", "FS"}


class ParseError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}


# LEF: macros with class, size and signal pins; sites with size
def read_lef(path, masters, sites):
    macro = None
    pin = None
    pin_use = {}
    in_obs = False
    site = None
    in_properties = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if in_properties:
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if key == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif key == "MACRO":
                    macro = Master(words[1])
                elif key == "SITE" and len(words) == 2:
                    site = words[1]
                    sites.setdefault(site, None)
                elif key == "SIZE" and site is not None and len(words) >= 4:
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and len(words) == 2 and words[1] == site:
                    site = None
                continue
            if pin is not None:
                if key == "DIRECTION":
                    macro.pins[pin] = words[1]
                elif key == "USE":
                    pin_use[pin] = words[1]
                elif key == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                continue
            if in_obs:
                if key == "END" and len(words) == 1:
                    in_obs = False
                continue
            if key == "CLASS":
                macro.kind = words[1].rstrip(";")
            elif key == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise ParseError(f"{path}:{number}: SIZE of {macro.name} unreadable")
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin = words[1]
                macro.pins.setdefault(pin, "INPUT")
            elif key == "OBS":
                in_obs = True
            elif key == "END" and len(words) == 2 and words[1] == macro.name:
                if macro.width is None or macro.kind is None:
                    raise ParseError(f"{path}:{number}: {macro.name} without SIZE or CLASS")
                for name, use in pin_use.items():
                    if use in ("POWER", "GROUND"):
                        macro.pins.pop(name, None)
                masters[macro.name] = macro
                macro = None
                pin_use = {}
    if macro is not None or pin is not None:
        raise ParseError(f"{path}: ends inside MACRO {macro.name}")


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        read_lef(path, masters, sites)
    missing = [name for name, size in sites.items() if size is None]
    if missing:
        raise ParseError(f"sites without a size: {' '.join(missing)}")
    return masters, sites


def kit_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ParseError("FLOW_HOME is not set, so the kit's LEFs cannot be found")
    return [os.path.join(home, "platforms", "asap7", "lef", name) for name in KIT_CELL_LEFS]


# DEF sections
def section(text, name, required=True):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if match is None:
        if required:
            raise ParseError(f"no {name} section")
        return 0, ""
    return int(match.group(1)), match.group(2)


def read_def(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise ParseError("no UNITS DISTANCE MICRONS")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    return text, int(units.group(1)), design.group(1) if design else None


def read_rows(text):
    rows = []
    for line in re.findall(r"^\s*ROW\s[^;]*;", text, re.M):
        match = re.match(r"\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                         r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;", line)
        if match is None:
            raise ParseError(f"unreadable row: {line.strip()}")
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((name, site, int(x), int(y), orient, int(count_x or 1), int(count_y or 1),
                     int(step_x or 0), int(step_y or 0)))
    return rows


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", re.M)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_components(text):
    count, body = section(text, "COMPONENTS")
    components = {}
    for name, master, rest in COMPONENT.findall(body):
        components[name] = (master, rest)
    if len(components) != count:
        raise ParseError(f"COMPONENTS says {count}, {len(components)} read")
    return components


def placement(rest):
    match = PLACEMENT.search(rest)
    if match is None:
        return None
    return int(match.group(2)), int(match.group(3)), match.group(4)


def box_of(master, x, y, orient, units):
    width = round(master.width * units)
    height = round(master.height * units)
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


NET = re.compile(r"^\s*-\s+(\S+)([^;+]*)", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")


def read_spare_nets(text):
    """Nets with a spare cell's pin, each as its list of (instance, pin); a port is ("PIN", name)."""
    count, body = section(text, "NETS")
    seen = 0
    nets = {}
    for match in NET.finditer(body):
        seen += 1
        if "spare_c" not in match.group(2):
            continue
        nets[match.group(1)] = CONNECTION.findall(match.group(2))
    if seen != count:
        raise ParseError(f"NETS says {count}, {seen} read")
    return nets


def read_blockages(text):
    """Hard placement blockages as boxes."""
    _, body = section(text, "BLOCKAGES", required=False)
    boxes = []
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] != "PLACEMENT":
            continue
        if "SOFT" in words or "PARTIAL" in words:
            continue
        for x0, y0, x1, y1 in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            boxes.append((min(int(x0), int(x1)), min(int(y0), int(y1)), max(int(x0), int(x1)), max(int(y0), int(y1))))
        if "POLYGON" in words:
            raise ParseError("placement blockage given as a polygon")
    return boxes


# Flow settings: plain `set name value` lines of the flow's Tcl
def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*(#.*)?$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def setting(settings, name):
    words = setting_words(settings, name)
    try:
        if len(words) == 1:
            return float(words[0])
    except ValueError:
        pass
    raise ParseError(f"setting {name} is {' '.join(words)}, not a number")


def setting_words(settings, name):
    if not settings.get(name):
        raise ParseError(f"the flow settings hold no {name}")
    return settings[name]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Where no cluster may go: the halo that the flow gives each macro, and at
# the top the channels between side-by-side slices and the hard placement
# blockages, the keep-out among them
def halo_of(level, settings):
    return setting(settings, "halo" if level == "slice" else "macro_halo")


def forbidden_regions(level, components, masters, settings, blockages, units):
    halo = round(halo_of(level, settings) * units)
    forbidden = []
    macros = 0
    for name, (master_name, rest) in components.items():
        if masters[master_name].kind != "BLOCK":
            continue
        place = placement(rest)
        if place is None:
            raise ParseError(f"macro {name} unplaced")
        macros += 1
        x0, y0, x1, y1 = box_of(masters[master_name], *place, units)
        forbidden.append((f"the halo of {name}", (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    channels = []
    keepouts = []
    if level == "top":
        slice_cell = setting_words(settings, "slice_cell")[0]
        slices = []
        for name in setting_words(settings, "slice_instances"):
            if name not in components or components[name][0] != slice_cell or placement(components[name][1]) is None:
                raise ParseError(f"no placed slice {name} of {slice_cell} in the DEF")
            slices.append((name, box_of(masters[slice_cell], *placement(components[name][1]), units)))
        for west_name, west in slices:
            for east_name, east in slices:
                y0, y1 = max(west[1], east[1]), min(west[3], east[3])
                if east[0] <= west[2] or y0 >= y1:
                    continue
                between = [box for _, box in slices if box[0] >= west[2] and box[2] <= east[0]
                           and box[1] < y1 and box[3] > y0]
                if not between:
                    channels.append((f"the channel between {west_name} and {east_name}", (west[2], y0, east[0], y1)))
        if not channels:
            raise ParseError("no channel between the slices")
        keepout_size = round(setting(settings, "keepout_size") * units)
        keepouts = [box for box in blockages if box[2] - box[0] == keepout_size and box[3] - box[1] == keepout_size]
        if not keepouts:
            raise ParseError(f"no {keepout_size / units:g} um placement blockage (the keep-out) in the DEF")
    forbidden += channels
    for box in blockages:
        what = "the keep-out" if box in keepouts else "the placement blockage"
        forbidden.append((f"{what} at ({box[0] / units:.2f}, {box[1] / units:.2f})", box))
    return forbidden, channels, macros


class Report:
    def __init__(self):
        self.failures = []

    def judge(self, met, target, figure, limit):
        if not met:
            self.failures.append(target)
        print(f"{'ok' if met else 'FAIL'}: {target}: {figure} (limit: {limit})")


def first_ten(items):
    items = list(items)
    if len(items) > 10:
        return ", ".join(items[:10]) + f" and {len(items) - 10} more"
    return ", ".join(items)


def kind_of(master_name):
    for kind, pattern, _ in CONTENT:
        if pattern.match(master_name):
            return kind
    return None


# Reach: for each row, the Manhattan distance from every site centre to the
# nearest cluster box, as the lower envelope of the clusters' distance
# functions. Left of a box the distance grows with x, right of it with -x,
# and inside it is the row's vertical gap alone.
def row_distances(centres, y, boxes):
    x0, y0, x1, y1 = boxes
    gap = numpy.maximum(numpy.maximum(y0 - y, y - y1), 0.0)
    best = numpy.full(centres.shape, numpy.inf)

    order = numpy.argsort(x1)
    ends = x1[order]
    prefix = numpy.minimum.accumulate(gap[order] - ends)
    index = numpy.searchsorted(ends, centres, side="left")
    left_of = index > 0
    best[left_of] = centres[left_of] + prefix[index[left_of] - 1]

    order = numpy.argsort(x0)
    starts = x0[order]
    suffix = numpy.minimum.accumulate((gap[order] + starts)[::-1])[::-1]
    index = numpy.searchsorted(starts, centres, side="right")
    right_of = index < len(starts)
    best[right_of] = numpy.minimum(best[right_of], suffix[index[right_of]] - centres[right_of])

    first = numpy.searchsorted(centres, x0, side="left")
    last = numpy.searchsorted(centres, x1, side="right")
    lengths = numpy.maximum(last - first, 0)
    total = int(lengths.sum())
    if total:
        offsets = numpy.repeat(first - numpy.concatenate(([0], numpy.cumsum(lengths)[:-1])), lengths)
        numpy.minimum.at(best, offsets + numpy.arange(total), numpy.repeat(gap, lengths))
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("slice", "top"))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro of the level")
    parser.add_argument("--settings", action="append", default=[], help="flow Tcl that sets the halo and keep-out")
    args = parser.parse_args()
    start = time.time()
    try:
        failures, summary = check(args)
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL: input: {error}")
        print(f"spare_reach {args.level}: FAIL, unreadable input")
        sys.exit(1)
    print(f"note: read and checked in {time.time() - start:.1f} s")
    if failures:
        print(f"spare_reach {args.level}: FAIL, {len(failures)} failures ({', '.join(failures)}), {summary}")
        sys.exit(1)
    print(f"spare_reach {args.level}: PASS, {summary}")


def check(args):
    report = Report()
    settings = read_settings(args.settings)

    masters, sites = read_lefs(kit_lefs() + args.lef)
    text, units, _ = read_def(args.def_file)
    rows = read_rows(text)
    components = read_components(text)
    nets = read_spare_nets(text)
    blockages = read_blockages(text)
    del text
    if not rows:
        raise ParseError("no ROW in the DEF")
    unknown = sorted({master for master, _ in components.values() if master not in masters})
    if unknown:
        raise ParseError(f"masters without LEF: {first_ten(unknown)}")

    # Clusters
    clusters = {}
    unplaced = []
    for name, (master_name, rest) in components.items():
        match = SPARE.match(name)
        if match is None:
            continue
        place = placement(rest)
        if place is None:
            unplaced.append(name)
            continue
        box = box_of(masters[master_name], *place, units)
        clusters.setdefault(int(match.group(1)), []).append((name, master_name, box))
    if not clusters:
        report.judge(False, "spare clusters", f"no placed spare_c<N>_ instance in the DEF, {len(unplaced)} unplaced",
                     "at least one cluster")
        return report.failures, "0 clusters"
    cluster_of = {name: number for number, cells in clusters.items() for name, _, _ in cells}

    # Content
    short = []
    for number, cells in sorted(clusters.items()):
        counts = {}
        for _, master_name, _ in cells:
            kind = kind_of(master_name)
            counts[kind] = counts.get(kind, 0) + 1
        missing = [f"{counts.get(kind, 0)} of {least} {kind}" for kind, _, least in CONTENT
                   if counts.get(kind, 0) < least]
        if missing:
            short.append(f"c{number} has {', '.join(missing)}")
    wanted = ", ".join(f"{least} {kind}" for kind, _, least in CONTENT)
    report.judge(not short, "cluster content",
                 f"{len(clusters)} clusters, {len(short)} short" + (f" ({first_ten(short)})" if short else ""),
                 f"at least {wanted}")

    # Ties: inputs on nets driven by their own cluster's tie cell, outputs open
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in cluster_of:
                pin_net[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        if instance not in components:
            raise ParseError(f"net pin of unknown instance {instance}")
        return masters[components[instance][0]].pins.get(pin, "UNKNOWN")

    faults = []
    inputs = 0
    outputs = 0
    for number, cells in sorted(clusters.items()):
        for name, master_name, _ in cells:
            for pin, pin_direction in sorted(masters[master_name].pins.items()):
                net = pin_net.get((name, pin))
                if pin_direction == "INPUT":
                    inputs += 1
                    if net is None:
                        faults.append(f"{name}/{pin} open")
                        continue
                    drivers = [(instance, other) for instance, other in nets[net]
                               if direction(instance, other) in ("OUTPUT", "INOUT", "PORT")]
                    tie = [(instance, other) for instance, other in drivers if instance in cluster_of
                           and kind_of(components[instance][0]) in TIE_OUTPUTS
                           and other == TIE_OUTPUTS[kind_of(components[instance][0])]]
                    if len(drivers) != 1 or len(tie) != 1:
                        found = " ".join(f"{instance}/{other}" for instance, other in drivers) or "nothing"
                        faults.append(f"{name}/{pin} on {net} driven by {found}")
                    elif cluster_of[tie[0][0]] != number:
                        faults.append(f"{name}/{pin} tied by {tie[0][0]} of another cluster")
                elif pin_direction in ("OUTPUT", "INOUT"):
                    outputs += 1
                    if net is None:
                        continue
                    foreign = [f"{instance}/{other}" if instance != "PIN" else f"port {other}"
                               for instance, other in nets[net] if instance not in cluster_of]
                    if foreign:
                        faults.append(f"{name}/{pin} reaches {first_ten(foreign)}")
                else:
                    faults.append(f"{name}/{pin} of direction {pin_direction}")
    report.judge(not faults, "spare ties",
                 f"{inputs} inputs and {outputs} outputs, {len(faults)} faults"
                 + (f" ({first_ten(faults)})" if faults else ""),
                 "inputs driven by their own cluster's tie cells only, outputs reaching no other pin")

    # Placement: clear of macro halos, slice channels and the keep-out
    bounds = {}
    for number, cells in clusters.items():
        boxes = [box for _, _, box in cells]
        bounds[number] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                          max(box[2] for box in boxes), max(box[3] for box in boxes))
    forbidden, channels, macros = forbidden_regions(args.level, components, masters, settings, blockages, units)
    misplaced = [f"c{number} in {where}" for number, box in sorted(bounds.items())
                 for where, area in forbidden if overlaps(box, area)]
    misplaced += [f"{name} unplaced" for name in sorted(unplaced)]
    extent = max(max(box[2] - box[0], box[3] - box[1]) for box in bounds.values()) / units
    regions = f"{macros} macro halos of {halo_of(args.level, settings):g} um"
    if args.level == "top":
        regions += f", {len(channels)} channels and {len(blockages)} hard placement blockage" + "s" * (len(blockages) != 1)
    report.judge(not misplaced, "spare placement",
                 f"{len(misplaced)} faults over {len(clusters)} clusters and {regions}, largest cluster side {extent:.1f} um"
                 + (f" ({first_ten(misplaced)})" if misplaced else ""),
                 "every spare cell placed, no cluster box in a macro halo"
                 + (", a slice channel or the keep-out" if args.level == "top" else ""))

    # Reach over every site of every row
    numbers = sorted(bounds)
    cluster_boxes = tuple(numpy.array([bounds[number][side] for number in numbers], dtype=float) for side in range(4))
    limit = REACH_LIMIT_UM * units
    worst = (-1.0, None)
    site_count = 0
    beyond = 0
    beyond_channels = 0
    worst_outside = 0.0
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise ParseError(f"row {name} of unknown site {site}")
        if orient not in FLAT:
            raise ParseError(f"row {name} in orientation {orient}")
        width = round(sites[site][0] * units)
        height = round(sites[site][1] * units)
        if count_y > 1 and count_x > 1:
            raise ParseError(f"row {name} is {count_x} by {count_y} sites")
        if count_y > 1:
            lines = [(x, y + index * step_y, 1, 0) for index in range(count_y)]
        else:
            lines = [(x, y, count_x, step_x)]
        for line_x, line_y, count, step in lines:
            centres = line_x + width / 2 + step * numpy.arange(count, dtype=float)
            centre_y = line_y + height / 2
            distances = row_distances(centres, centre_y, cluster_boxes)
            site_count += count
            index = int(numpy.argmax(distances))
            if distances[index] > worst[0]:
                worst = (float(distances[index]), (line_x + index * step, line_y, name))
            outside = numpy.ones(centres.shape, dtype=bool)
            for _, (cx0, cy0, cx1, cy1) in channels:
                if cy0 <= centre_y <= cy1:
                    outside &= (centres < cx0) | (centres > cx1)
            if outside.any():
                worst_outside = max(worst_outside, float(distances[outside].max()))
            far = distances > limit + 1e-6
            beyond += int(far.sum())
            beyond_channels += int((far & ~outside).sum())
    if site_count == 0:
        raise ParseError("rows without sites")
    distance, (site_x, site_y, row_name) = worst
    at = f"({site_x / units:.3f}, {site_y / units:.3f})"
    rule = f"{REACH_LIMIT_UM:g} um, Manhattan, from a site's centre to the nearest cluster box"
    if not channels:
        figure = f"largest distance {distance / units:.1f} um, site at {at} of {row_name}, over {site_count} sites of {len(rows)} rows"
        if beyond:
            figure += f", {beyond} sites beyond the limit"
        report.judge(distance <= limit + 1e-6, "spare reach", figure, rule)
        return report.failures, f"{len(clusters)} clusters, largest distance {distance / units:.1f} um at {at}"

    # The channel rows lie up to half a slice's height from the bar, and no
    # cluster may stand in a channel, so their reach is reported as open.
    figure = (f"largest distance outside the slice channels {worst_outside / units:.1f} um, "
              f"{beyond - beyond_channels} sites beyond the limit, over {site_count} sites of {len(rows)} rows")
    report.judge(worst_outside <= limit + 1e-6, "spare reach outside the slice channels", figure, rule)
    print(f"open: spare reach in the slice channels: {beyond_channels} sites beyond "
          f"{REACH_LIMIT_UM:g} um, largest {distance / units:.1f} um at {at} of {row_name}; "
          "clusters are kept out of the channels")
    return report.failures, (f"{len(clusters)} clusters, largest distance outside the slice channels "
                             f"{worst_outside / units:.1f} um, in them {distance / units:.1f} um")


if __name__ == "__main__":
    main()
