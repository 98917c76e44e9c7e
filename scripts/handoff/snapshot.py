#!/usr/bin/env python3
"""Copy of the routed layouts' files that the hand-off reads, taken at one time and checked for their order."""

import argparse
import os
import pathlib
import shutil
import sys

MODES = ("func", "mbist", "shift")
CORNERS = ("ss", "tt", "ff")
STAGES = {"slice": "6_final", "top": "8_final"}

# Files by folder. The flow writes the database first, then the netlist,
# DEF, parasitics, GDS, constraints and models from it; the stitch report
# comes before it.
LATER = {
    "slice": ["6_final.spef", "final.v", "final.def", "final.gds", *[f"rpk_slice_{mode}.sdc" for mode in MODES],
              *[f"rpk_slice_{corner}.lib" for corner in CORNERS]],
    "top": ["8_final.spef", "final.v", "final.def", "final.gds", *[f"rpk_top_{mode}.sdc" for mode in MODES]],
}
EARLIER = {"slice": ["reports/scan_chains.txt"], "top": ["reports/scan_chains.txt"]}
VIEWS = ["fakeregfile_128x64.lib", "fakeram_256x128.lib"]
FLAT = [*[f"flat_{mode}_{corner}.txt" for mode in MODES for corner in ("SS", "FF")], "flat_summary.txt"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="folder of the routed slice")
    parser.add_argument("--top", required=True, help="folder of the routed top")
    parser.add_argument("--views", required=True, help="folder of the memories' run-time views")
    parser.add_argument("--flat", required=True, help="folder of the flat timing reports")
    parser.add_argument("--out", required=True, help="a folder laid out like build/")
    args = parser.parse_args()

    sources = {"slice": args.slice, "top": args.top, "views": args.views, "flat": args.flat}
    files = {
        "slice": [f"{STAGES['slice']}.odb", *LATER["slice"], *EARLIER["slice"]],
        "top": [f"{STAGES['top']}.odb", *LATER["top"], *EARLIER["top"]],
        "views": VIEWS,
        "flat": FLAT,
    }
    pairs = [(pathlib.Path(sources[folder]) / name, pathlib.Path(args.out) / folder / name)
             for folder, names in files.items() for name in names]
    missing = [str(source) for source, _ in pairs if not source.is_file()]
    if missing:
        sys.exit(f"snapshot: FAIL missing {', '.join(missing)}")

    # A flow that writes while we copy would leave a mixed set.
    before = {source: os.stat(source) for source, _ in pairs}
    for source, target in pairs:
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
    changed = [str(source) for source, _ in pairs
               if (os.stat(source).st_mtime_ns, os.stat(source).st_size)
               != (before[source].st_mtime_ns, before[source].st_size)]
    if changed:
        sys.exit(f"snapshot: FAIL changed while copied: {', '.join(changed)}")

    failures = []
    for level, stage in STAGES.items():
        database = before[pathlib.Path(sources[level]) / f"{stage}.odb"].st_mtime_ns
        for name in LATER[level]:
            if before[pathlib.Path(sources[level]) / name].st_mtime_ns < database:
                failures.append(f"{sources[level]}/{name} is older than its database {stage}.odb")
        for name in EARLIER[level]:
            if before[pathlib.Path(sources[level]) / name].st_mtime_ns > database:
                failures.append(f"{sources[level]}/{name} is newer than its database {stage}.odb")
        for name in FLAT:
            if before[pathlib.Path(sources["flat"]) / name].st_mtime_ns < database:
                failures.append(f"{sources['flat']}/{name} is older than the {level}'s database")
    for failure in failures:
        print(f"snapshot: {failure}")
    if failures:
        sys.exit(f"snapshot: FAIL, {len(failures)} files out of order; rerun the flow's stages after the database "
                 "(timing, GDS, abstract) and make flat-timing")
    print(f"snapshot: {len(pairs)} files of {', '.join(f'{key} {value}' for key, value in sources.items())} "
          f"in {args.out}")


if __name__ == "__main__":
    main()
