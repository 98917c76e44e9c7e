#!/usr/bin/env python3
"""Scan shift simulation through every chain of a routed netlist, slice or top."""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import cell_models  # noqa: E402
import netlist  # noqa: E402

SLICE_CHAINS = 8
SLICES = 4
TOP_CHAINS = 40


def fail(message):
    print(f"scan_check: FAIL {message}")
    sys.exit(1)


def read_report(path):
    lengths = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:scan )?chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def instance_text(module, driven):
    lines = []
    for port, (direction, _) in module.ports.items():
        if port in driven:
            lines.append(f"    .{port}({driven[port]})")
        elif direction == "input":
            lines.append(f"    .{port}('0)")
        else:
            lines.append(f"    .{port}()")
    return f"  {module.name} dut (\n" + ",\n".join(lines) + "\n  );\n"


def trace_level(args):
    """The netlist under test, its traced chains, their stitched lengths and the ports the bench drives."""
    slice_modules = netlist.parse(args.slice_netlist)
    if "rpk_slice" not in slice_modules:
        fail(f"no module rpk_slice in {args.slice_netlist}")
    slice_module = slice_modules["rpk_slice"]
    slice_chains = netlist.chains(slice_module, SLICE_CHAINS)
    slice_lengths = read_report(args.slice_report)
    if args.level == "slice":
        driven = {"clk": "test_clk", "test_mode": "1'b1", "scan_en": "1'b1",
                  "scan_in": "scan_in", "scan_out": "scan_out"}
        return slice_module, slice_chains, slice_lengths, driven

    top_modules = netlist.parse(args.top_netlist)
    if "rpk_top" not in top_modules:
        fail(f"no module rpk_top in {args.top_netlist}")
    top = top_modules["rpk_top"]
    traced = netlist.chains(top, TOP_CHAINS, children={"rpk_slice": slice_module},
                            child_chains={"rpk_slice": slice_chains})
    stitched = {chain: slice_lengths.get(chain % SLICE_CHAINS) for chain in range(SLICES * SLICE_CHAINS)}
    stitched.update(read_report(args.top_report))

    # Chains 8s to 8s+7 run through slice s, the rest stay in the top.
    for index, chain in enumerate(traced):
        expected = []
        if index < SLICES * SLICE_CHAINS:
            expected = [(f"u_slice{index // SLICE_CHAINS}", index % SLICE_CHAINS)]
        if not chain.error and chain.slices != expected:
            chain.error = f"runs through {chain.slices or 'no slice'}, not {expected or 'no slice'}"

    driven = {"test_clk": "test_clk", "clk": "1'b0", "axi_clk": "1'b0", "test_mode": "1'b1",
              "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    return top, traced, stitched, driven


def simulate(args, out, dut, driven, count):
    """Exit status (None on a time-out), log and seconds of one simulation."""
    cell_file = out / "cells.v"
    cell_models.write(args.kit, cell_file)
    absent = [port for port in driven if port not in dut.ports]
    if absent:
        fail(f"{dut.name} has no port {', '.join(absent)}")
    (out / "scan_dut.svh").write_text(instance_text(dut, driven))

    files = [HERE / "scan_tb.sv", cell_file, *args.models, args.slice_netlist]
    if args.level == "top":
        files.append(args.top_netlist)
    defines = {"SCAN_CHAINS": count, "SCAN_LONGEST": args.longest, "SCAN_PATTERN": args.pattern}
    file_list = out / "files.f"
    file_list.write_text(
        f"+incdir+{out.resolve()}\n"
        + "".join(f"+define+{name}={value}\n" for name, value in defines.items())
        + "".join(f"{pathlib.Path(path).resolve()}\n" for path in files))

    command = shlex.split(args.sim) + ["-f", str(file_list)]
    (out / "sim.cmd").write_text(shlex.join(command) + "\n")
    log_path = out / "sim.log"
    start = time.time()
    status = None
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            pass
        except OSError as error:
            fail(f"simulator did not start: {error}")
    return status, log_path.read_text(), time.time() - start


def compare(traced, stitched, log_text, level):
    """Table rows and failures, chain by chain."""
    measured = {}
    pattern = r"^scan chain (\d+): length (\d+), (inverted|not inverted), first known output in cycle (\d+)"
    for match in re.finditer(pattern, log_text, re.M):
        measured[int(match.group(1))] = (int(match.group(2)), match.group(3) == "inverted", int(match.group(4)))
    unmatched = {int(match.group(1)): match.group(2)
                 for match in re.finditer(r"^scan chain (\d+): (no match.*)$", log_text, re.M)}

    rows = []
    failures = []
    for index, chain in enumerate(traced):
        report = stitched.get(index)
        problems = []
        if chain.error:
            problems.append(f"trace: {chain.error}")
        if report is None:
            problems.append("not in the stitch report")
        if index not in measured:
            problems.append(unmatched.get(index, "no result from the simulation"))
            simulated = "no match" if index in unmatched else "missing"
        else:
            length, inverted, first_known = measured[index]
            simulated = f"{length}, {'inverted' if inverted else 'not inverted'}"
            if report is not None and length != report:
                problems.append(f"measured {length}, stitch report {report}")
            if not chain.error and length != chain.flops:
                problems.append(f"measured {length}, netlist {chain.flops}")
            if not chain.error and inverted != chain.inverted:
                problems.append("polarity differs from the netlist")

            # Every flop starts unknown, so a known output before the chain
            # is full means that the run was not four-state.
            if first_known < length:
                problems.append(f"known output in cycle {first_known}, before the chain is full")

        where = chain.slices[0][0] if chain.slices else level
        polarity = "-" if chain.error else ("inverted" if chain.inverted else "not inverted")
        rows.append((index, where, report, "broken" if chain.error else chain.flops, polarity, simulated,
                     "FAIL" if problems else "pass"))
        failures += [f"scan chain {index}: {problem}" for problem in problems]
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-report", required=True, help="stitch report of the slice")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-report", help="stitch report of the top")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--kit", required=True, help="folder of the kit's stdcell models")
    parser.add_argument("--sim", required=True, help="simulator command, to which the file list is added")
    parser.add_argument("--out", required=True)
    parser.add_argument("--longest", type=int, default=1600, help="longest chain searched for, the specification's limit")
    parser.add_argument("--pattern", type=int, default=2048, help="bits compared on every chain")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    inputs = [args.slice_netlist, args.slice_report, *args.models]
    if args.level == "top":
        if not args.top_netlist or not args.top_report:
            fail("the top level needs --top-netlist and --top-report")
        inputs += [args.top_netlist, args.top_report]
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        fail("missing " + ", ".join(missing))
    if args.pattern <= args.longest:
        fail(f"a pattern of {args.pattern} bits is not longer than a chain of {args.longest}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    start = time.time()
    dut, traced, stitched, driven = trace_level(args)
    print(f"scan_check: traced {len(traced)} chains in {time.time() - start:.0f} s")

    status, log_text, seconds = simulate(args, out, dut, driven, len(traced))

    # A chain passes when its simulated length equals the traced and the
    # stitched one, with the traced polarity.
    rows, failures = compare(traced, stitched, log_text, args.level)
    if status is None:
        failures.append(f"simulator timed out after {args.timeout} s")
    elif status != 0:
        failures.append(f"simulator exit code {status}")
    for line in log_text.splitlines():
        if re.search(r"(^|: )(error|fatal)\b", line, re.I) and "scan shift:" not in line:
            failures.append(f"simulator: {line.strip()}")
            break

    header = ("chain", "through", "stitched", "traced", "traced polarity", "simulated", "result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    table = [" | ".join(str(value).ljust(width) for value, width in zip(row, widths)) for row in [header] + rows]
    netlists = args.slice_netlist if args.level == "slice" else f"{args.top_netlist} with {args.slice_netlist}"
    lines = [f"scan_check {args.level}: {netlists}", ""] + table + [""] + failures
    lines.append(f"scan_check {args.level}: {len(traced)} chains, {len(failures)} failures, "
                 f"simulation {seconds:.0f} s")
    (out / "scan_chains.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
