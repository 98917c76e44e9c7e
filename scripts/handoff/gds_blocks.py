#!/usr/bin/env python3
"""Check that a level's GDS holds each hardened block's own layout, not its abstract."""

import argparse
import pathlib
import sys

import klayout.db as db


def content(layout, cell):
    """Box, child instances and shapes by layer of one cell, in microns."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return cell.dbbox(), cell.child_instances(), shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--block", nargs="+", required=True, metavar="CELL=GDS", help="a block and its own GDS")
    args = parser.parse_args()

    blocks = dict(item.split("=", 1) for item in args.block)
    missing = [path for path in [args.gds, *blocks.values()] if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit(f"gds_blocks: FAIL missing {', '.join(missing)}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    failures = []
    for name, path in blocks.items():
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"{args.gds} has no cell {name}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        own = db.Layout()
        own.read(path)
        box, children, shapes = content(layout, cell)
        own_box, own_children, own_shapes = content(own, own.top_cell())
        if own.top_cell().name != name:
            failures.append(f"{path} has top cell {own.top_cell().name}, not {name}")
        if placed == 0:
            failures.append(f"{name} is not placed in {top.name}")
        if box != own_box:
            failures.append(f"{name}: box {box} in {args.gds}, {own_box} in {path}")
        if children != own_children:
            failures.append(f"{name}: {children} child cells in {args.gds}, {own_children} in {path}")
        for layer in sorted(set(shapes) | set(own_shapes)):
            if shapes.get(layer, 0) != own_shapes.get(layer, 0):
                failures.append(f"{name}: layer {layer[0]}/{layer[1]} has {shapes.get(layer, 0)} shapes in "
                                f"{args.gds}, {own_shapes.get(layer, 0)} in {path}")
        if not failures:
            print(f"gds_blocks: {name} placed {placed} times in {top.name}, with the {children} cells and "
                  f"{sum(shapes.values())} shapes of {path}")

    for failure in failures:
        print(f"gds_blocks: {failure}")
    if failures:
        print(f"gds_blocks: FAIL, {len(failures)} failures")
        sys.exit(1)


if __name__ == "__main__":
    main()
