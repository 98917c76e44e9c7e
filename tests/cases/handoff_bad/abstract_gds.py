#!/usr/bin/env python3
"""A top GDS whose block is only its outline, as the abstract leaves it, for the GDS check's bad case."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="the block's own GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    own = db.Layout()
    own.read(args.block)
    name = own.top_cell().name
    box = own.top_cell().bbox()

    # The outline on the kit's boundary layer, and the block placed once
    layout = db.Layout()
    layout.dbu = own.dbu
    block = layout.create_cell(name)
    block.shapes(layout.layer(100, 0)).insert(box)
    top = layout.create_cell("rpk_top")
    top.insert(db.CellInstArray(block.cell_index(), db.Trans()))
    layout.write(args.out)
    print(f"abstract_gds: {name} as its outline {box} in {args.out}")


if __name__ == "__main__":
    main()
