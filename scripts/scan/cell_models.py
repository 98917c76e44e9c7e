#!/usr/bin/env python3
"""Kit cell models for simulation, in every threshold flavour the netlists use."""

import argparse
import pathlib
import re

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# The kit ships behavioural models for RVT only. The L and SL cells have the
# same function under another suffix, so each module is repeated under those
# names. The primitives are guarded by the kit's own ifdefs and stay single.
FLAVOURS = ["L", "SL"]

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)


def write(kit, out):
    kit = pathlib.Path(kit)
    parts = []
    count = 0
    for name in KIT_FILES:
        path = kit / name
        if not path.is_file():
            raise SystemExit(f"scan_check: FAIL missing {path}")
        text = path.read_text()
        parts.append(f"// {name}\n{text}\n")
        for match in MODULE.finditer(text):
            body = match.group(0)
            for flavour in FLAVOURS:
                renamed = body.replace(f"{match.group(1)}_ASAP7_75t_R", f"{match.group(1)}_ASAP7_75t_{flavour}", 1)
                parts.append(f"`timescale 1ns/10ps\n`celldefine\n{renamed}\n`endcelldefine\n")
            count += 1

    out = pathlib.Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(parts))
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's stdcell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    count = write(args.kit, args.out)
    print(f"cell_models: {count} cells in {1 + len(FLAVOURS)} flavours to {args.out}")


if __name__ == "__main__":
    main()
