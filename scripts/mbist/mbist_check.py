#!/usr/bin/env python3
"""MBIST of the whole routed netlist, the top with four slices, and traffic after it."""

import argparse
import hashlib
import pathlib
import re
import shlex
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "scan"))
import cell_models  # noqa: E402

BENCH = HERE / "mbist_tb.sv"
BENCH_PACKAGE = HERE.parent.parent / "tb" / "rpk_tb_pkg.sv"
MACROS = [f"slice{s}.bank{b}" for s in range(4) for b in range(8)] + [f"top.keyq{q}" for q in range(4)]
RUNS = ["slices", "queues", "clean"]
CYCLE_LIMIT = 12000


def fail(message):
    print(f"mbist_check: FAIL {message}")
    sys.exit(1)


def has_module(path, name):
    pattern = re.compile(rf"^\s*module\s+{name}\b", re.M)
    with open(path) as handle:
        return any(pattern.search(line) for line in handle)


def written(path):
    return time.strftime("%Y-%m-%d %H:%M", time.gmtime(pathlib.Path(path).stat().st_mtime))


def identity(path):
    """Path, time and short hash of an input, so that a report names what it ran on."""
    digest = hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()[:12]
    return f"{path} ({written(path)} UTC, sha256 {digest})"


def simulate(args, out):
    """Exit status (None on a time-out), log text and seconds of the run."""
    cell_file = out / "cells.v"
    cell_models.write(args.kit, cell_file)
    files = [cell_file, *args.models, BENCH_PACKAGE, args.slice_netlist, args.top_netlist, BENCH]
    file_list = out / "files.f"
    file_list.write_text("".join(f"{pathlib.Path(path).resolve()}\n" for path in files))
    plusargs = [f"+stop_after={args.stop_after}"] if args.stop_after else []
    if args.sdf:
        plusargs.append(f"+sdf={pathlib.Path(args.sdf).resolve()}")
    plusargs += args.plusargs
    command = shlex.split(args.sim) + ["-f", str(file_list)] + plusargs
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
    return status, log_path.read_text(errors="replace"), time.time() - start


def judge(log_text, runs, timed):
    """Result table, figure and failures read from the bench's log."""
    results = {}
    for match in re.finditer(r"^MBIST result (\S+) (\S+) (\S+) expected (\S+)$", log_text, re.M):
        run, macro, measured, expected = match.groups()
        if (run, macro) in results:
            return {}, None, [f"{run} {macro}: reported twice"]
        results[(run, macro)] = (measured, expected)

    failures = []
    for run in runs:
        for macro in MACROS:
            if (run, macro) not in results:
                failures.append(f"{run} {macro}: no result from the simulation")
            elif results[(run, macro)][0] != results[(run, macro)][1]:
                measured, expected = results[(run, macro)]
                failures.append(f"{run} {macro}: reads {measured}, expected {expected}")
    strays = sorted({run for run, _ in results} - set(runs))
    if strays:
        failures.append(f"results of runs not asked for: {', '.join(strays)}")

    figure = None
    if "clean" in runs:
        match = re.search(r"^FIGURE routed_mbist_cycles (\d+)$", log_text, re.M)
        if not match:
            failures.append("no FIGURE routed_mbist_cycles line")
        else:
            figure = int(match.group(1))
            if figure >= CYCLE_LIMIT:
                failures.append(f"MBIST took {figure} core cycles, limit {CYCLE_LIMIT}")
        if not re.search(r"^MBIST traffic: ", log_text, re.M):
            failures.append("no traffic summary after MBIST")

    shown = [line.strip() for line in log_text.splitlines() if line.startswith("MBIST ERROR")]
    failures += shown
    match = re.search(r"MBIST FAIL: (\d+) errors", log_text)
    if match and int(match.group(1)) > len(shown):
        failures.append(f"{match.group(1)} errors in the bench, the first {len(shown)} shown")

    # With delays, every failed setup or hold check of a cell is a failure.
    if timed:
        if not re.search(r"^MBIST NOTE cycle 0: delays from ", log_text, re.M):
            failures.append("the bench did not annotate the delays")
        violations = re.findall(r"^.*timing check \S+ failed.*$", log_text, re.M)
        if violations:
            failures.append(f"{len(violations)} timing check failures, first: {violations[0].strip()}")
    if not re.search(r"^MBIST PASS$", log_text, re.M):
        failures.append("no MBIST PASS line")
    return results, figure, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--kit", required=True, help="folder of the kit's stdcell models")
    parser.add_argument("--sim", required=True, help="simulator command, to which the file list is added")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stop-after", choices=RUNS[:1], help="end the bench after this run")
    parser.add_argument("--sdf", help="delays to annotate, with timing checks")
    parser.add_argument("--plusargs", nargs="*", default=[], help="plusargs of the bench")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    inputs = [args.slice_netlist, args.top_netlist, *args.models, BENCH, BENCH_PACKAGE]
    if args.sdf:
        inputs.append(args.sdf)
    missing = [str(path) for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        fail("missing " + ", ".join(missing))
    if not has_module(args.slice_netlist, "rpk_slice"):
        fail(f"no module rpk_slice in {args.slice_netlist}")
    if not has_module(args.top_netlist, "rpk_top"):
        fail(f"no module rpk_top in {args.top_netlist}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    runs = RUNS[:RUNS.index(args.stop_after) + 1] if args.stop_after else RUNS
    status, log_text, seconds = simulate(args, out)
    results, figure, failures = judge(log_text, runs, bool(args.sdf))
    if status is None:
        failures.append(f"simulator timed out after {args.timeout} s")
    elif status != 0:
        failures.append(f"simulator exit code {status}")

    # one row per macro, one column per run
    header = ("macro", *runs)
    rows = [(macro, *(" / ".join(results.get((run, macro), ("missing", "?"))) for run in runs)) for macro in MACROS]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    table = [" | ".join(str(value).ljust(width) for value, width in zip(row, widths)) for row in [header] + rows]
    lines = [f"mbist_check: top {identity(args.top_netlist)}",
             f"mbist_check: slice {identity(args.slice_netlist)}",
             f"mbist_check: delays from {args.sdf} (written {written(args.sdf)} UTC)" if args.sdf
             else "mbist_check: no delays", "",
             "Each cell: read / expected", ""] + table + [""]
    lines += [line for line in log_text.splitlines() if line.startswith(("MBIST NOTE", "MBIST traffic", "FIGURE"))]
    lines += [""] + failures
    lines.append(f"mbist_check: {len(runs)} runs of {len(MACROS)} macros, {len(failures)} failures, "
                 f"simulation {seconds:.0f} s")
    (out / "mbist.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
