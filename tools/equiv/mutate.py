#!/usr/bin/env python3
"""Copy a flat netlist with one AND2 made an OR2, or the reverse, in the data cone of a register."""

import argparse
import fnmatch
import re
import sys
from collections import deque

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "wire", "assign"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}
STORAGE = ("SDF", "DFF", "DLL", "DHL", "ICG", "fake")


def swapped(cell):
    match = re.match(r"(AND2|OR2)(x[0-9]+_ASAP7_75t_[A-Z]+)$", cell)
    if not match:
        return None
    return ("OR2" if match.group(1) == "AND2" else "AND2") + match.group(2)


def plain(name):
    return name.lstrip("\\")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="pattern of the register names")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Cells, and the driver of each net
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        name = name.strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins, match.span(1))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name

    registers = sorted(name for name, (_, pins, _) in cells.items()
                       if "D" in pins and fnmatch.fnmatchcase(plain(name), args.register))
    if not registers:
        sys.exit(f"no register matches {args.register}")
    register = registers[0]

    # Breadth first from the D pin, through logic only
    seen = set()
    queue = deque([cells[register][1]["D"]])
    chosen = None
    while queue:
        driver = drivers.get(queue.popleft())
        if driver is None or driver in seen:
            continue
        seen.add(driver)
        cell, pins, _ = cells[driver]
        if cell.startswith(STORAGE):
            continue
        if swapped(cell):
            chosen = driver
            break
        queue.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    if not chosen:
        sys.exit(f"no AND2 or OR2 in the cone of {plain(register)}")

    cell, _, (start, end) = cells[chosen]
    with open(args.output, "w") as target:
        target.write(text[:start] + swapped(cell) + text[end:])
    print(f"{args.output}: {plain(chosen)} {cell} made {swapped(cell)}, in the cone of {plain(register)}")


if __name__ == "__main__":
    main()
