#!/usr/bin/env python3
"""Copy of the top netlist with one bank's MBIST fail bit tied to 0 at a slice instance."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice", type=int, required=True)
    parser.add_argument("--bank", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    instance = re.search(rf"^\s*rpk_slice\s+u_slice{args.slice}\s*\(", text, re.M)
    if not instance:
        sys.exit(f"tie_fail_bit: no instance u_slice{args.slice} of rpk_slice in {args.netlist}")
    end = text.index(");", instance.end())
    connection = re.compile(r"\.bist_fail\s*\(\s*\{([^}]*)\}\s*\)", re.S).search(text, instance.end(), end)
    if not connection:
        sys.exit(f"tie_fail_bit: u_slice{args.slice} has no bist_fail bus connection")
    # an escaped name keeps the space that ends it
    nets = [net.strip() + (" " if net.strip().startswith("\\") else "") for net in connection.group(1).split(",")]
    if len(nets) != 8:
        sys.exit(f"tie_fail_bit: bist_fail of u_slice{args.slice} has {len(nets)} bits, not 8")

    # The slice's output goes to a new open wire, and the top's net is held at 0.
    position = len(nets) - 1 - args.bank
    tied = nets[position]
    nets[position] = "mbist_bad_open"
    bus = "{" + ",\n    ".join(nets) + "}"
    text = text[:connection.start(1) - 1] + bus + text[connection.end(1) + 1:]
    module_end = text.index("endmodule", instance.end())
    text = (text[:module_end] + f" wire mbist_bad_open;\n assign {tied} = 1'b0;\n" + text[module_end:])

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"tie_fail_bit: bist_fail[{args.bank}] of u_slice{args.slice} ({tied}) tied to 0 in {out}")


if __name__ == "__main__":
    main()
