#!/usr/bin/env python3
"""Four-state reset bench of a netlist, whose control outputs and output beats must be known after reset."""

import argparse
import concurrent.futures
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.sv")
TESTBENCH = os.path.join(ROOT, "tb", "kolda_ipr_tb.sv")
# Streams of the top-level testbench with directional blocks whose above index clamps at
# AboveRow[maxBaseX], the first at out beat 47 of stress and at out beat 495 of narrow
RUNS = ["+test=stress", "+test=narrow"]
SHOWN_ERRORS = 4


def control_run(arguments, cells):
    """The block idles after the minimum reset, and its six control outputs must stay known."""
    folder = os.path.join(arguments.work, "control")
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "reset_x.log")
    start = time.time()
    status = netlist.simulate(arguments.simulator, "reset_x_tb", [cells, *arguments.models, arguments.netlist, BENCH],
                              folder, log, timeout=arguments.timeout)
    with open(log, errors="replace") as text:
        shown = [line.strip() for line in text if re.match(r"^\s*(cycle \d+|RESET X)", line)]
    passed = status == 0 and any(line.startswith("RESET X PASS") for line in shown)
    if not passed:
        shown.append(f"FAIL control outputs: simulation exit {status}, see {log}")
    return passed, shown, time.time() - start


def stream_run(arguments, cells, plusargs):
    """A stream of the top-level testbench from its minimum reset, every beat known and as expected."""
    folder = os.path.join(arguments.work, re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+test=", "")).strip("_"))
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "bench.log")
    start = time.time()
    status = netlist.simulate(arguments.simulator, "kolda_ipr_tb", [cells, *arguments.models, arguments.netlist, TESTBENCH],
                              folder, log, plusargs=plusargs.split(), cwd=ROOT, timeout=arguments.timeout)
    with open(log, errors="replace") as text:
        lines = [line.strip() for line in text if line.strip()]
    passed = status == 0 and bool(lines) and lines[-1] == "BENCH PASS"
    summary = [line for line in lines if line.startswith("SUMMARY")]
    seconds = time.time() - start
    if passed:
        shown = [f"PASS stream {plusargs} ({seconds:.0f} s): {summary[0] if summary else ''}"]
    else:
        reason = "time-out" if status is None else f"exit {status}"
        shown = [f"FAIL stream {plusargs} ({reason}, {seconds:.0f} s, see {log})"]
        shown += ["    " + line for line in lines if line.startswith("ERROR")][:SHOWN_ERRORS]
    return passed, shown, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--simulator", required=True, help="command line with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--runs", nargs="*", default=RUNS, help="plusargs of the top-level testbench's streams")
    parser.add_argument("--timeout", type=float, default=600, help="seconds a simulation")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once")
    arguments = parser.parse_args()

    report = [f"netlist {arguments.netlist}"]
    try:
        os.makedirs(arguments.work, exist_ok=True)
        ports, instances = netlist.read_netlist(arguments.netlist)
        cells = netlist.write_cell_models({master for master, _, _ in instances}, arguments.work)
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = [pool.submit(control_run, arguments, cells)]
            jobs += [pool.submit(stream_run, arguments, cells, plusargs) for plusargs in arguments.runs]
        results = [job.result() for job in jobs]
        for _, shown, _ in results:
            report += shown
        passed = bool(arguments.runs) and all(verdict for verdict, _, _ in results)
        if not arguments.runs:
            report.append("FAIL no stream to run")
    except (OSError, SystemExit) as error:
        report.append(f"FAIL cannot run: {error}")
        passed = False
    report.append("reset x " + ("PASS" if passed else "FAIL"))
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
