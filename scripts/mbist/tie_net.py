#!/usr/bin/env python3
"""Copy of the top netlist with one net tied to 0: a bank's MBIST fail bit at a slice instance, or an output port bit."""

import argparse
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"tie_net: {message}")


def cut_fail_bit(text, slice_number, bank):
    """The slice's output goes to a new open wire. Returns the text and the top's net, now undriven."""
    instance = re.search(rf"^\s*rpk_slice\s+u_slice{slice_number}\s*\(", text, re.M)
    if not instance:
        fail(f"no instance u_slice{slice_number} of rpk_slice")
    end = text.index(");", instance.end())
    connection = re.compile(r"\.bist_fail\s*\(\s*\{([^}]*)\}\s*\)", re.S).search(text, instance.end(), end)
    if not connection:
        fail(f"u_slice{slice_number} has no bist_fail bus connection")

    # an escaped name keeps the space that ends it
    nets = [net.strip() + (" " if net.strip().startswith("\\") else "") for net in connection.group(1).split(",")]
    if len(nets) != 8:
        fail(f"bist_fail of u_slice{slice_number} has {len(nets)} bits, not 8")
    position = len(nets) - 1 - bank
    tied = nets[position]
    nets[position] = "mbist_bad_open"
    bus = "{" + ",\n    ".join(nets) + "}"
    return text[:connection.start(1) - 1] + bus + text[connection.end(1) + 1:], tied


def cut_output(text, port):
    """The port's driver goes to a new open wire. Returns the text and the port, now undriven."""
    pattern = re.compile(r"\(\s*" + re.escape(port) + r"\s*\)")
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"{port} is connected {len(found)} times, not once to its driver")
    return pattern.sub("(mbist_bad_open)", text), port


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--fail-bit", nargs=2, type=int, metavar=("SLICE", "BANK"))
    parser.add_argument("--output", help="output port bit, as pb0_out_data[40]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if (args.fail_bit is None) == (args.output is None):
        fail("give either --fail-bit or --output")

    text = pathlib.Path(args.netlist).read_text()
    if not re.search(r"^\s*module\s+rpk_top\b", text, re.M):
        fail(f"no module rpk_top in {args.netlist}")
    if args.fail_bit:
        text, tied = cut_fail_bit(text, *args.fail_bit)
        what = f"bist_fail[{args.fail_bit[1]}] of u_slice{args.fail_bit[0]} ({tied.strip()})"
    else:
        text, tied = cut_output(text, args.output)
        what = args.output
    module_end = text.index("endmodule", re.search(r"^\s*module\s+rpk_top\b", text, re.M).end())
    text = text[:module_end] + f" wire mbist_bad_open;\n assign {tied} = 1'b0;\n" + text[module_end:]

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"tie_net: {what} tied to 0 in {out}")


if __name__ == "__main__":
    main()
