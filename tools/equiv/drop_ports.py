#!/usr/bin/env python3
"""Copy a flat netlist with some outputs of its top turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit(f"module {args.top} not found in {args.netlist}")
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"{args.top} has no port {port}")
    kept = [name for name in names if name not in args.port]
    new_header = "module %s (%s);" % (args.top, ",\n    ".join(kept))

    # Declarations of the dropped outputs become wires of the same range
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"no single output declaration of {port} in {args.top}")

    with open(args.output, "w") as target:
        target.write(text[:header.start()] + new_header + body + text[body_end:])
    print(f"{args.output}: {args.top} without {' '.join(args.port)}")


if __name__ == "__main__":
    main()
