#!/usr/bin/env python3
"""Copy of a level's DEF with its spare cells replaced by clusters on a lattice, with or without planted faults."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts" / "targets"))
import spare_reach as reach  # noqa: E402

# Cluster cells in two rows, with the input each ties high; every other input ties low
LOWER = [("dff", "DFFASRHQNx1"), ("aoi22", "AOI22x1"), ("oai22", "OAI22x1"), ("xor2", "XOR2x1"),
         ("tiehi", "TIEHIx1"), ("tielo", "TIELOx1")]
UPPER = [("inv", "INVx1"), ("inv", "INVx1"), ("buf", "BUFx2"), ("buf", "BUFx2"),
         ("nand2", "NAND2x1"), ("nand2", "NAND2x1"), ("nor2", "NOR2x1"), ("nor2", "NOR2x1")]
TIED_HIGH = {"SETN", "RESETN"}
FLAVOUR = "_ASAP7_75t_R"

# Fault clusters keep numbers of their own, so that the bad case's expected messages hold for any DEF.
HALO_CLUSTER = 901
SHORT_CLUSTER = 902
OPEN_CLUSTER = 903
DRIVING_CLUSTER = 904
CHANNEL_CLUSTER = 905
KEEPOUT_CLUSTER = 906
HOLE_RADIUS_UM = 25.0


def cluster_cells(number, masters):
    cells = []
    for index, row in enumerate((LOWER, UPPER)):
        x = 0
        counts = {}
        for kind, cell in row:
            master = masters[cell + FLAVOUR]
            count = counts.get(kind, 0)
            counts[kind] = count + 1
            cells.append([f"spare_c{number}_{kind}_{count}", master, x, index])
            x += master.width
    return cells


def free_spans(rows, forbidden):
    """Pairs of abutting rows as (lower y, upper y, x0, x1, site step, x origin, orientations), cut around the forbidden regions."""
    pieces = {}
    for name, site, x, y, orient, count_x, count_y, step_x, _ in rows:
        if count_y == 1:
            pieces.setdefault(y, []).append((x, x + count_x * step_x, step_x, orient))
    heights = sorted(pieces)
    spans = []
    for lower_y, upper_y in zip(heights, heights[1:]):
        top = 2 * upper_y - lower_y
        cuts = sorted((box[0], box[2]) for _, box in forbidden if box[1] < top and box[3] > lower_y)
        for lower in pieces[lower_y]:
            for upper in pieces[upper_y]:
                if upper[2] != lower[2] or (upper[0] - lower[0]) % lower[2]:
                    continue
                x0, x1 = max(lower[0], upper[0]), min(lower[1], upper[1])
                start = x0
                for cut0, cut1 in cuts + [(x1, x1)]:
                    if min(cut0, x1) > start:
                        spans.append((lower_y, upper_y, start, min(cut0, x1), lower[2], lower[0], lower[3], upper[3]))
                    start = max(start, cut1)
    return spans


def place_lattice(spans, die, width, pitch_x, pitch_y, units):
    width_dbu = round(width * units)
    places = []
    taken = set()
    for row in range(int((die[3] - die[1]) / pitch_y) + 1):
        for column in range(int((die[2] - die[0]) / pitch_x) + 1):
            target_x = die[0] + (column + 0.5) * pitch_x - width_dbu / 2
            target_y = die[1] + (row + 0.5) * pitch_y
            best = None
            for lower_y, upper_y, x0, x1, step, origin, lower_orient, upper_orient in spans:
                if x1 - x0 < width_dbu:
                    continue
                x = min(max(target_x, x0), x1 - width_dbu)
                x = origin + round((x - origin) / step) * step
                if x < x0:
                    x += step
                if x + width_dbu > x1:
                    continue
                cost = abs(x - target_x) + abs(lower_y - target_y)
                if best is None or cost < best[0]:
                    best = (cost, x, lower_y, upper_y, lower_orient, upper_orient)
            if best is None or best[0] > max(pitch_x, pitch_y) / 2 or best[1:3] in taken:
                continue
            taken.add(best[1:3])
            places.append(best[1:])
    return places


def strip_net(match):
    statement = match.group(0)
    if "spare_c" not in statement:
        return statement
    statement = re.sub(r"\s*\(\s*spare_c\d+_\S+\s+\S+\s*\)", "", statement)
    if not reach.CONNECTION.search(re.split(r"[+;]", statement, maxsplit=1)[0]):
        return ""
    return statement


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("slice", "top"))
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--pitch", type=float, nargs=2, default=(20.0, 16.0), metavar=("X", "Y"),
                        help="lattice pitch in um")
    parser.add_argument("--bad", action="store_true", help="plant the faults of the bad case")
    args = parser.parse_args()

    masters, sites = reach.read_lefs(reach.kit_lefs() + args.lef)
    text, units, _ = reach.read_def(args.def_file)
    rows = reach.read_rows(text)
    components = reach.read_components(text)
    blockages = reach.read_blockages(text)
    settings = reach.read_settings(args.settings)
    forbidden, _, _ = reach.forbidden_regions(args.level, components, masters, settings, blockages, units)
    die = tuple(int(value) for value in
                re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())

    # Lattice of clusters in free pairs of rows
    width = sum(masters[cell + FLAVOUR].width for _, cell in LOWER)
    spans = free_spans(rows, forbidden)
    places = place_lattice(spans, die, width, args.pitch[0] * units, args.pitch[1] * units, units)
    if len(places) >= HALO_CLUSTER:
        sys.exit(f"plant_spares: {len(places)} clusters would take the fault clusters' numbers")
    clusters = {}
    for number, place in enumerate(places, 1):
        clusters[number] = (place, cluster_cells(number, masters))

    faults = []
    if args.bad:
        centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
        hole = [number for number, (place, _) in clusters.items()
                if abs(place[0] - centre[0]) + abs(place[1] - centre[1]) < HOLE_RADIUS_UM * units]
        for number in hole:
            del clusters[number]
        faults.append(f"{len(hole)} clusters removed within {HOLE_RADIUS_UM:g} um of the die centre")

        # Three clusters far from the hole take the numbers of the faults.
        far = sorted(clusters, key=lambda number: -abs(clusters[number][0][0] - centre[0]))[:3]
        for old, new in zip(far, (SHORT_CLUSTER, OPEN_CLUSTER, DRIVING_CLUSTER)):
            place, _ = clusters.pop(old)
            clusters[new] = (place, cluster_cells(new, masters))

        # one more cluster in the halo of the first macro, beside its east edge
        macro_name, macro_box = next((where, box) for where, box in forbidden if where.startswith("the halo of"))
        halo = round(reach.halo_of(args.level, settings) * units)
        site_width, row_height = (round(size * units) for size in sites[rows[0][1]])
        x = macro_box[2] - halo + site_width
        y = macro_box[1] + halo
        y -= y % row_height
        clusters[HALO_CLUSTER] = ((x, y, y + row_height, "N", "FS"), cluster_cells(HALO_CLUSTER, masters))
        faults.append(f"c{HALO_CLUSTER} in {macro_name}")

        # at the top, one more in a slice channel and one in the keep-out
        if args.level == "top":
            for number, prefix in ((CHANNEL_CLUSTER, "the channel"), (KEEPOUT_CLUSTER, "the keep-out")):
                where, box = next((where, box) for where, box in forbidden if where.startswith(prefix))
                x = (box[0] + box[2]) // 2 // site_width * site_width
                y = (box[1] + box[3]) // 2 // row_height * row_height
                clusters[number] = ((x, y, y + row_height, "N", "FS"), cluster_cells(number, masters))
                faults.append(f"c{number} in {where}")

        place, cells = clusters[SHORT_CLUSTER]
        clusters[SHORT_CLUSTER] = (place, [cell for cell in cells if "_nor2_" not in cell[0]])
        faults.append(f"c{SHORT_CLUSTER} without NOR2")
        faults.append(f"spare_c{OPEN_CLUSTER}_inv_0/A open")
        faults.append(f"spare_c{DRIVING_CLUSTER}_buf_0/Y on a net of the design")

    # Components and nets of the clusters
    component_lines = []
    net_lines = []
    for number, ((x, lower_y, upper_y, lower_orient, upper_orient), cells) in sorted(clusters.items()):
        ties = {"H": [], "L": []}
        for name, master, offset, row in cells:
            y, orient = (lower_y, lower_orient) if row == 0 else (upper_y, upper_orient)
            component_lines.append(f"    - {name} {master.name} + SOURCE DIST + PLACED "
                                   f"( {x + round(offset * units)} {y} ) {orient} ;")
            if name.startswith(f"spare_c{number}_tiehi"):
                ties["H"].insert(0, f"( {name} H )")
                continue
            if name.startswith(f"spare_c{number}_tielo"):
                ties["L"].insert(0, f"( {name} L )")
                continue
            for pin, direction in sorted(master.pins.items()):
                if direction != "INPUT" or (args.bad and number == OPEN_CLUSTER and name.endswith("_inv_0") and pin == "A"):
                    continue
                ties["H" if pin in TIED_HIGH else "L"].append(f"( {name} {pin} )")
        for side, word in (("H", "high"), ("L", "low")):
            net_lines.append(f"    - spare_c{number}_tie_{word} {' '.join(ties[side])} + USE SIGNAL ;")

    # Old spares out, new ones in
    spare_component = r"(?m)^\s*-\s+spare_c\d+_\S+\s[^;]*;\n"
    _, component_body = reach.section(text, "COMPONENTS")
    component_body = re.sub(spare_component, "", component_body) + "\n".join(component_lines) + "\n"
    count = len(reach.COMPONENT.findall(component_body))
    text = re.sub(r"(?ms)^COMPONENTS\s+\d+\s*;.*?^END COMPONENTS",
                  lambda _: f"COMPONENTS {count} ;{component_body}END COMPONENTS", text, count=1)

    _, net_body = reach.section(text, "NETS")
    net_body = re.sub(r"(?m)^\s*-\s+\S+[^;]*;\n", strip_net, net_body)
    if args.bad:
        net_body = re.sub(r"(?m)^(\s*-\s+(?!spare_c)\S+\s+\(\s*\S+\s+\S+\s*\))",
                          lambda match: f"{match.group(1)} ( spare_c{DRIVING_CLUSTER}_buf_0 Y )", net_body, count=1)
    net_body += "\n".join(net_lines) + "\n"
    count = sum(1 for _ in reach.NET.finditer(net_body))
    text = re.sub(r"(?ms)^NETS\s+\d+\s*;.*?^END NETS", lambda _: f"NETS {count} ;{net_body}END NETS", text, count=1)

    pathlib.Path(args.out).write_text(text)
    print(f"plant_spares: {len(clusters)} clusters on a {args.pitch[0]:g} x {args.pitch[1]:g} um lattice in {args.out}"
          + (f"; faults: {'; '.join(faults)}" if faults else ""))


if __name__ == "__main__":
    main()
