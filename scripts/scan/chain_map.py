#!/usr/bin/env python3
"""Scan chain map of a routed level for test pattern generation, checked against its netlist and stitch reports."""

import argparse
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import netlist  # noqa: E402
from scan_check import SLICE_CHAINS, SLICES, TOP_CHAINS, read_report  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK")

# In shift, test_mode at 1 sets both clock muxes of the top to test_clk.
TOP_SHIFT_CLOCK = "test_clk"
SLICE_CLOCK = "clk"


class MapError(Exception):
    pass


class Cell:
    """A flop or lockup latch of a chain, with the inversions between scan_in and its input."""

    def __init__(self, kind, instance, cell, parity, clock, falling):
        self.kind = kind
        self.instance = instance
        self.cell = cell
        self.parity = parity
        self.clock = clock
        self.falling = falling


class Chain:
    def __init__(self, index):
        self.index = index
        self.cells = []
        self.parity = 0
        self.through = None

    @property
    def flops(self):
        return [cell for cell in self.cells if cell.kind == "flop"]

    @property
    def latches(self):
        return [cell for cell in self.cells if cell.kind == "latch"]

    def segments(self):
        """Runs of flops on one clock root, as (clock, first position, last position)."""
        runs = []
        for position, cell in enumerate(self.flops, 1):
            if runs and runs[-1][0] == cell.clock:
                runs[-1][2] = position
            else:
                runs.append([cell.clock, position, position])
        return runs


class Clocks:
    """Clock root of every register of a module: the first driver on its clock
    pin's net that is neither a buffer, an inverter nor a clock gate."""

    def __init__(self, module):
        self.module = module
        self.drivers = {}
        for instance, (_, pins) in module.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[module.find(net)] = instance
        self.inputs = {module.find(bit): bit for direction, bits in module.ports.values()
                       if direction == "input" for bit in bits}

    def root(self, net):
        """(root, inversions) of a clock net."""
        inversions = 0
        seen = set()
        net = self.module.find(net)
        while net not in seen:
            seen.add(net)
            if net in self.inputs:
                return self.inputs[net], inversions
            instance = self.drivers.get(net)
            if instance is None:
                raise MapError(f"clock net {net} has no driver")
            cell, pins = self.module.cells[instance]
            if netlist.BUFFER.match(cell) and "A" in pins:
                net = self.module.find(pins["A"])
            elif netlist.INVERTER.match(cell) and "A" in pins:
                inversions += 1
                net = self.module.find(pins["A"])
            elif CLOCK_GATE.match(cell) and "CLK" in pins:
                net = self.module.find(pins["CLK"])
            else:
                return instance, inversions
        raise MapError(f"clock net {net} loops")

    def ports_behind(self, root):
        """Input ports that reach a root instance through buffers and inverters."""
        if root in self.module.ports:
            return {root}
        found = set()
        for pin, net in self.module.cells[root][1].items():
            if pin in OUTPUT_PINS:
                continue
            net = self.module.find(net)
            for _ in range(100):
                if net in self.inputs:
                    found.add(self.inputs[net])
                    break
                instance = self.drivers.get(net)
                if instance is None:
                    break
                cell, pins = self.module.cells[instance]
                if not (netlist.BUFFER.match(cell) or netlist.INVERTER.match(cell)) or "A" not in pins:
                    break
                net = self.module.find(pins["A"])
        return found


def walk(module, index, clocks, children=None, child_maps=None):
    """Chain `index` of a module, cell by cell from scan_in[index] to scan_out[index]."""
    children = children or {}
    chain = Chain(index)
    net = f"scan_in[{index}]"
    parity = 0
    visited = set()
    while True:
        links = netlist.next_links(module, net, children)
        if len(links) != 1:
            targets = ", ".join(f"{kind} {instance or pin}" for kind, instance, pin, *_ in links[:4])
            raise MapError(f"scan chain {index}: after {len(chain.flops)} flops, net {net} reaches "
                           f"{len(links)} scan loads ({targets or 'none'})")
        kind, instance, pin, inversions, _ = links[0]
        parity += inversions
        if kind == "port":
            if pin != f"scan_out[{index}]":
                raise MapError(f"scan chain {index}: after {len(chain.flops)} flops, ends on {pin}")
            chain.parity = parity % 2
            return chain
        if instance in visited:
            raise MapError(f"scan chain {index}: loops back to {instance}")
        visited.add(instance)
        cell, pins = module.cells[instance]

        if kind in ("flop", "latch"):
            root, clock_inversions = clocks.root(pins["CLK"])
            falling = (cell.startswith(("SDFL", "DFFL", "DLL")) != (clock_inversions % 2 == 1))
            chain.cells.append(Cell(kind, instance, cell, parity % 2, root, falling))
            # The kit's scan flop has QN only, so every flop inverts the shifted data.
            if kind == "flop":
                parity += 1
                net = pins.get("QN")
            else:
                net = pins.get("Q")
        else:
            bit = int(pin[len("scan_in["):-1])
            if chain.through is not None:
                raise MapError(f"scan chain {index}: passes {chain.through[0]} and {instance}")
            chain.through = (instance, bit)
            inner = child_maps[cell][bit]
            slice_root, clock_inversions = clocks.root(pins[SLICE_CLOCK])
            for inner_cell in inner.cells:
                root = slice_root if inner_cell.clock == SLICE_CLOCK else f"{instance}/{inner_cell.clock}"
                falling = inner_cell.falling != (clock_inversions % 2 == 1)
                chain.cells.append(Cell(inner_cell.kind, f"{instance}/{inner_cell.instance}", inner_cell.cell,
                                        (parity + inner_cell.parity) % 2, root, falling))
            parity += inner.parity
            net = pins.get(f"scan_out[{bit}]")
        if net is None:
            raise MapError(f"scan chain {index}: {instance} has no scan output net")


def trace_all(module, count, children=None, child_maps=None):
    clocks = Clocks(module)
    chains = []
    errors = []
    for index in range(count):
        try:
            chains.append(walk(module, index, clocks, children, child_maps))
        except MapError as error:
            errors.append(str(error))
            chains.append(None)
    return chains, clocks, errors


def read_stitch(path):
    """Lengths, first and last flops, domains and leading runs of a stitch report."""
    text = pathlib.Path(path).read_text()
    ends = {}
    for match in re.finditer(r"^(?:scan )?chain (\d+): \d+ flops, from (\S+) to (\S+)\s*$", text, re.M):
        ends[int(match.group(1))] = (match.group(2).replace("\\", ""), match.group(3).replace("\\", ""))
    domains = {match.group(1): int(match.group(2))
               for match in re.finditer(r"^scan domain (\S+): (\d+) flops", text, re.M)}
    leads = {int(match.group(1)): (int(match.group(2)), match.group(3))
             for match in re.finditer(r"^scan chain (\d+): \d+ flops, led by (\d+) of (\S+)", text, re.M)}
    return read_report(path), ends, domains, leads


def check(module, chains, errors, stitch, first_chain=0, slice_lengths=None):
    """Failures of the traced chains against the netlist and the stitch report."""
    failures = list(errors)
    lengths, ends, domains, leads = stitch
    whole = [chain for chain in chains if chain is not None]

    # Every register in exactly one chain, or outside them as a flop without scan
    seen = {}
    for chain in whole:
        for cell in chain.cells:
            if "/" in cell.instance:
                continue
            seen.setdefault(cell.instance, []).append(chain.index)
    scan_flops = [name for name, (cell, _) in module.cells.items() if netlist.SCAN_FLOP.match(cell)]
    latches = [name for name, (cell, _) in module.cells.items() if netlist.LATCH.match(cell)]
    others = sorted(name for name, (cell, _) in module.cells.items()
                    if FLOP.match(cell) and not netlist.SCAN_FLOP.match(cell))
    missing = [name for name in scan_flops + latches if name not in seen]
    if missing:
        failures.append(f"{len(missing)} scan flops or latches in no chain, such as {missing[0]}")
    twice = [name for name, indices in seen.items() if len(indices) > 1]
    if twice:
        failures.append(f"{len(twice)} cells in more than one chain, such as {twice[0]}")

    # Lengths, ends, domains and leading runs against the stitch report
    for chain in whole:
        if first_chain <= chain.index:
            stitched = lengths.get(chain.index)
        else:
            stitched = (slice_lengths or {}).get(chain.index % SLICE_CHAINS)
        own = len([cell for cell in chain.flops if "/" not in cell.instance]) if chain.through else 0
        if stitched is None:
            failures.append(f"scan chain {chain.index}: not in the stitch report")
        elif len(chain.flops) != stitched + own:
            failures.append(f"scan chain {chain.index}: length {len(chain.flops)}, stitch report {stitched}")
        if chain.index in ends and chain.flops:
            first, last = ends[chain.index]
            if (chain.flops[0].instance, chain.flops[-1].instance) != (first, last):
                failures.append(f"scan chain {chain.index}: runs from {chain.flops[0].instance} to "
                                f"{chain.flops[-1].instance}, stitch report from {first} to {last}")
        if chain.index in leads:
            count, clock = leads[chain.index]
            runs = chain.segments()
            if not runs or runs[0][0] != clock or runs[0][2] != count:
                failures.append(f"scan chain {chain.index}: not led by {count} flops of {clock}")
        if len({cell.falling for cell in chain.flops}) > 1:
            failures.append(f"scan chain {chain.index}: flops on both clock edges")

        # A lockup latch between any two clock roots
        previous = None
        latch_between = False
        for cell in chain.cells:
            if cell.kind == "latch":
                latch_between = True
                continue
            if previous is not None and cell.clock != previous.clock and not latch_between:
                failures.append(f"scan chain {chain.index}: {previous.instance} on {previous.clock} "
                                f"feeds {cell.instance} on {cell.clock} with no lockup latch")
            previous = cell
            latch_between = False

    counted = {}
    for chain in whole:
        for cell in chain.flops:
            if "/" not in cell.instance:
                counted[cell.clock] = counted.get(cell.clock, 0) + 1
    for clock, count in domains.items():
        if counted.get(clock, 0) != count:
            failures.append(f"scan domain {clock}: {counted.get(clock, 0)} flops in the chains, stitch report {count}")
    return failures, others


def write_map(path, level, chains, clocks, others, shift_clock):
    """The map, one chain a section, flops and latches in shift order."""
    design = "rpk_slice" if level == "slice" else "rpk_top"
    lines = [
        "# Generated by scripts/scan/chain_map.py from the final netlists and stitch reports",
        f"# {design} scan chains in shift order, for test pattern generation",
        "#",
        f"# Shift with test_mode and scan_en at 1 and the clock on {shift_clock}. Position 1 is",
        "# the flop next to scan_in; a bit shifted in reaches position N after N clocks.",
        "#",
        "# The chains invert. The kit's scan flop (SDFH) has only the output QN, so each",
        "# flop passes the complement of its state to the next, and buffers of the chain",
        "# may invert too. The parity column gives the inversions from scan_in to a cell's",
        "# input: a flop of parity 1 holds the complement of the bit that entered scan_in.",
        "# The inverted column of the summary gives the parity from scan_in to scan_out.",
        "# Lockup latches stand in the listing as 'latch', between two flops, with no position.",
        "#",
        "# summary: chain, scan_in, scan_out, length, lockup latches, inverted, edge, clock roots by position",
    ]
    for chain in chains:
        edge = "falling" if chain.flops and chain.flops[0].falling else "rising"
        roots = " ".join(f"{clock}:{first}-{last}" for clock, first, last in chain.segments())
        lines.append(f"chain {chain.index} scan_in[{chain.index}] scan_out[{chain.index}] {len(chain.flops)} "
                     f"{len(chain.latches)} {'yes' if chain.parity else 'no'} {edge} {roots}")
    lines.append("#")
    lines.append("# clock roots and the input ports behind them")
    roots = sorted({cell.clock for chain in chains for cell in chain.cells})
    for root in roots:
        ports = sorted(clocks.ports_behind(root.split("/")[0] if "/" in root else root))
        lines.append(f"root {root} {' '.join(ports)}")
    lines.append("#")
    lines.append(f"# flops without scan, outside every chain: {len(others)}")
    lines += [f"outside {name}" for name in others]

    for chain in chains:
        lines.append("")
        lines.append(f"begin chain {chain.index}")
        lines.append("# position parity instance")
        position = 0
        for cell in chain.cells:
            if cell.kind == "flop":
                position += 1
                lines.append(f"{position} {cell.parity} {cell.instance}")
            else:
                lines.append(f"latch {cell.parity} {cell.instance} {cell.cell} {cell.clock}")
        lines.append(f"end chain {chain.index}")
    path.write_text("\n".join(lines) + "\n")


def read_back(path):
    """Chains of a written map: summary lengths and the flops listed in each section."""
    summary = {}
    listed = {}
    current = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            summary[int(fields[1])] = (int(fields[4]), int(fields[5]))
        elif fields[:2] == ["begin", "chain"]:
            current = int(fields[2])
            listed[current] = ([], [])
        elif fields[:2] == ["end", "chain"]:
            current = None
        elif current is not None and fields[0] == "latch":
            listed[current][1].append(fields[2])
        elif current is not None:
            if int(fields[0]) != len(listed[current][0]) + 1:
                raise MapError(f"map: chain {current} skips to position {fields[0]}")
            listed[current][0].append(fields[2])
    return summary, listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-report", required=True, help="stitch report of the slice")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-report", help="stitch report of the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.unlink(missing_ok=True)
    inputs = [args.slice_netlist, args.slice_report]
    if args.level == "top":
        if not args.top_netlist or not args.top_report:
            sys.exit("chain_map: FAIL the top level needs --top-netlist and --top-report")
        inputs += [args.top_netlist, args.top_report]
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit(f"chain_map: FAIL missing {', '.join(missing)}")

    modules = netlist.parse(args.slice_netlist)
    if "rpk_slice" not in modules:
        sys.exit(f"chain_map: FAIL no module rpk_slice in {args.slice_netlist}")
    slice_module = modules["rpk_slice"]
    slice_chains, slice_clocks, errors = trace_all(slice_module, SLICE_CHAINS)
    slice_stitch = read_stitch(args.slice_report)
    failures, others = check(slice_module, slice_chains, errors, slice_stitch)
    module, chains, clocks, shift_clock = slice_module, slice_chains, slice_clocks, SLICE_CLOCK

    # The top's chains 8s to 8s+7 run through slice s, the rest stay in the top.
    if args.level == "top" and not failures:
        modules = netlist.parse(args.top_netlist)
        if "rpk_top" not in modules:
            sys.exit(f"chain_map: FAIL no module rpk_top in {args.top_netlist}")
        module = modules["rpk_top"]
        chains, clocks, errors = trace_all(module, TOP_CHAINS, {"rpk_slice": slice_module},
                                           {"rpk_slice": slice_chains})
        for chain in chains:
            if chain is None:
                continue
            expected = None
            if chain.index < SLICES * SLICE_CHAINS:
                expected = (f"u_slice{chain.index // SLICE_CHAINS}", chain.index % SLICE_CHAINS)
            if chain.through != expected:
                errors.append(f"scan chain {chain.index}: runs through {chain.through or 'no slice'}, "
                              f"not {expected or 'no slice'}")
        failures, others = check(module, chains, errors, read_stitch(args.top_report),
                                 first_chain=SLICES * SLICE_CHAINS, slice_lengths=slice_stitch[0])
        shift_clock = TOP_SHIFT_CLOCK
        roots = {cell.clock for chain in chains if chain for cell in chain.cells}
        for root in sorted(roots):
            if shift_clock not in clocks.ports_behind(root):
                failures.append(f"clock root {root} is not fed from {shift_clock}")

    if not failures:
        partial = out.with_name(out.name + ".partial")
        partial.parent.mkdir(parents=True, exist_ok=True)
        write_map(partial, args.level, chains, clocks, others, shift_clock)

        # The written map lists every chain whole, and every scan register once.
        summary, listed = read_back(partial)
        if sorted(summary) != list(range(len(chains))) or sorted(listed) != sorted(summary):
            failures.append(f"map: {len(summary)} chains in the summary, {len(listed)} listed")
        names = [name for flops, latches in listed.values() for name in flops + latches]
        for index, (flops, latches) in listed.items():
            if summary.get(index) != (len(flops), len(latches)):
                failures.append(f"map: chain {index} lists {len(flops)} flops and {len(latches)} latches, "
                                f"summary {summary.get(index)}")
        expected = sum(len(chain.cells) for chain in chains)
        if len(names) != expected or len(set(names)) != len(names):
            failures.append(f"map: {len(names)} cells listed ({len(set(names))} distinct), traced {expected}")
        if failures:
            partial.unlink()
        else:
            partial.rename(out)

    for failure in failures:
        print(f"chain_map: {failure}")
    if failures:
        print(f"chain_map {args.level}: FAIL, {len(failures)} failures, no map written")
        sys.exit(1)
    flops = sum(len(chain.flops) for chain in chains)
    latches = sum(len(chain.latches) for chain in chains)
    print(f"chain_map {args.level}: {len(chains)} chains, {flops} flops, {latches} lockup latches, "
          f"{len(others)} flops without scan; map in {out}")


if __name__ == "__main__":
    main()
