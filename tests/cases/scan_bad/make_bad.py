#!/usr/bin/env python3
"""Copy of a slice netlist with a broken scan chain, for the scan check's bad case."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts" / "scan"))
import netlist  # noqa: E402

# The scan input of flop 700 of chain 3 is left open, so the rest of that
# chain shifts unknowns.
CUT = (3, 700)

# Flops 700 and 800 of chain 5 trade scan inputs. The chain then skips flops
# 700 to 799, which shift round a ring of their own, and is 100 flops shorter
# than the stitch report says.
SWAP = (5, 700, 800)


def si_span(text, instance):
    """Start and end of the net inside the instance's .SI( )."""
    name = instance if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else "\\" + instance
    head = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s+\(", text, re.M)
    if not head:
        sys.exit(f"make_bad: no instance {instance}")
    start = head.end()
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start)
    if not match or ";" in text[start:match.start()]:
        sys.exit(f"make_bad: no SI pin on {instance}")
    return match.start(1), match.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", choices=["cut", "swap"], required=True)
    parser.add_argument("--netlist", required=True, help="routed slice netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    module = netlist.parse(args.netlist)["rpk_slice"]
    chains = netlist.chains(module, 8)
    for chain, *positions in (CUT, SWAP):
        if chains[chain].error or len(chains[chain].members) < max(positions):
            sys.exit(f"make_bad: chain {chain} of {args.netlist} is not whole to begin with")
    text = pathlib.Path(args.netlist).read_text()

    if args.mode == "cut":
        chain, position = CUT
        instance = chains[chain].members[position - 1]
        start, end = si_span(text, instance)
        text = text[:start] + text[end:]
        print(f"make_bad: scan input of {instance} (chain {chain}, flop {position}) left open")
    else:
        chain, position_a, position_b = SWAP
        first = chains[chain].members[position_a - 1]
        second = chains[chain].members[position_b - 1]
        spans = sorted([si_span(text, first), si_span(text, second)])
        (start_a, end_a), (start_b, end_b) = spans
        text = text[:start_a] + text[start_b:end_b] + text[end_a:start_b] + text[start_a:end_a] + text[end_b:]
        print(f"make_bad: flops {position_a} and {position_b} of chain {chain} ({first}, {second}) trade scan inputs")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main()
