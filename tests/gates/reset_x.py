#!/usr/bin/env python3
"""Four-state reset bench of a netlist, whose control outputs, corner flops and output beats must be known after reset."""

import argparse
import concurrent.futures
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
BENCH = os.path.join(HERE, "reset_x_tb.sv")
MONITOR = os.path.join(HERE, "reset_x_monitor.sv")
TRACER = os.path.join(HERE, "reset_x_trace.sv")
MONITOR_PORTS = ("clk", "rst_n", "desc_valid", "desc_ready", "res_ready", "ext_ready", "recon_valid", "recon_ready",
                 "recon_last", "edge_valid")
# edge unit flops that take a gathered spare's valid bit, found by instance name
CORNER_FLOPS = ("u_edge.line_ok", "u_edge.row_ok")
SHOWN_ERRORS = 4
SHOWN_TRACE = 12
TRACE_LIMIT = 200


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+test=", "")).strip("_")


def read_bench(path):
    """The testbench's top, files, include folders, runs and clock period from a design description."""
    with open(path) as text:
        design = json.load(text)
    bench = design["bench"]
    files = [os.path.join(ROOT, name) for name in bench["files"]]
    folders = [os.path.join(ROOT, name) for name in design.get("inc", []) + bench.get("inc", [])]
    missing = [name for name in files + folders if not os.path.exists(name)]
    if missing:
        raise SystemExit(f"missing {', '.join(missing)}")
    return bench["top"], files, folders, list(bench["plusargs"]), design["clocks"][0]["period_ns"]


def control_run(arguments, cells):
    """The block idles after the minimum reset, and its six control outputs must stay known."""
    folder = os.path.join(arguments.work, "control")
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "reset_x.log")
    start = time.time()
    status = netlist.simulate(arguments.simulator, "reset_x_tb", [cells, *arguments.models, arguments.netlist, BENCH],
                              folder, log, timeout=arguments.timeout)
    seconds = time.time() - start
    with open(log, errors="replace") as text:
        shown = [line.strip() for line in text if re.match(r"^\s*(cycle \d+|RESET X)", line)]
    passed = status == 0 and any(line.startswith("RESET X PASS") for line in shown)
    if passed:
        return True, [f"PASS control ({seconds:.1f} s): " + "; ".join(shown)], seconds
    shown.append(f"FAIL control outputs: simulation exit {status}, {seconds:.1f} s, see {log}")
    return False, shown, seconds


def flop_outputs(instances):
    """Output nets of the netlist's flops, each with its instance name."""
    flops = []
    for master, name, pins in instances:
        if re.match(r"^(SDF|DFF)", master):
            net = pins.get("QN") or pins.get("Q")
            if net:
                flops.append((name.lstrip("\\"), net + " " if net.startswith("\\") else net))
    return flops


def corner_flops(instances, path):
    """The edge unit's corner candidate flops by name, each with its cell and output net."""
    found = []
    for prefix in CORNER_FLOPS:
        pattern = re.compile(re.escape(prefix) + r"(\$|\[|$)")
        matches = [(name.lstrip("\\"), master, pins.get("QN") or pins.get("Q"))
                   for master, name, pins in instances
                   if re.match(r"^(SDF|DFF)", master) and pattern.match(name.lstrip("\\"))]
        if not matches or not all(net for _, _, net in matches):
            raise SystemExit(f"no flop {prefix} with an output net in {path}")
        found += [(name, master, net + " " if net.startswith("\\") else net) for name, master, net in matches]
    return found


def write_monitor_bind(watched, folder):
    path = os.path.join(folder, "monitor_bind.sv")
    names = " ".join(name for name, _, _ in watched)
    nets = ", ".join(net for _, _, net in reversed(watched))
    ports = ", ".join(f".{port}({port})" for port in MONITOR_PORTS)
    with open(path, "w") as output:
        output.write(f"bind kolda_ipr reset_x_monitor #(.FLOPS({len(watched)}), .FLOP_NAMES(\"{names}\"))\n"
                     f"  reset_x_monitor ({ports},\n  .flops({{{nets}}}));\n")
    return path


def write_trace_bind(flops, folder):
    path = os.path.join(folder, "trace_bind.sv")
    nets = ",\n    ".join(net for _, net in reversed(flops))
    with open(path, "w") as output:
        output.write(f"bind kolda_ipr reset_x_trace #(.COUNT({len(flops)}), .SHOWN({TRACE_LIMIT})) reset_x_trace (\n"
                     f"  .clk(clk), .rst_n(rst_n),\n  .flops({{\n    {nets}\n  }})\n);\n")
    return path


def stream_run(arguments, cells, bench, plusargs, flops, monitor_files):
    """A stream of the top-level testbench from an unknown start, with the monitor bound into the netlist."""
    top, files, folders, _, period = bench
    folder = os.path.join(arguments.work, run_name(plusargs))
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "bench.log")
    words = plusargs.split() + [f"+period_ns={period}"] + [f"+incdir+{path}" for path in folders]
    start = time.time()
    status = netlist.simulate(arguments.simulator, top,
                              [cells, *arguments.models, arguments.netlist, *files, *monitor_files],
                              folder, log, plusargs=words, cwd=ROOT, timeout=arguments.timeout)
    seconds = time.time() - start
    with open(log, errors="replace") as text:
        lines = [line.strip() for line in text if line.strip()]
    monitor = [line for line in lines if line.startswith("RESET X MONITOR")]
    verdicts = [line for line in monitor if re.match(r"RESET X MONITOR (PASS|FAIL):", line)]
    summary = [line for line in lines if line.startswith("SUMMARY")]
    # the monitor's verdict comes from its final block, after the testbench's own last line
    own = [line for line in lines if not line.startswith("RESET X MONITOR")]
    bench_passed = status == 0 and bool(own) and own[-1] == "BENCH PASS" and "BENCH FAIL" not in own
    monitor_passed = len(verdicts) == 1 and verdicts[0].startswith("RESET X MONITOR PASS")
    passed = bench_passed and monitor_passed

    if passed:
        return True, [f"PASS {plusargs} ({seconds:.1f} s): {summary[0] if summary else ''}"], seconds
    reason = "time-out" if status is None else f"exit {status}"
    shown = [f"FAIL {plusargs} ({reason}, {seconds:.1f} s, see {log})"]
    first = [line for line in monitor if line.startswith("RESET X MONITOR:")]
    if first:
        shown.append("    first " + first[0].replace("RESET X MONITOR: ", ""))
    shown += ["    " + line for line in verdicts] or ["    no verdict of the monitor"]
    shown += ["    " + line for line in lines if line.startswith("ERROR")][:SHOWN_ERRORS]
    shown += ["    " + line for line in summary]
    if arguments.trace and first:
        shown += trace_run(arguments, cells, bench, plusargs, flops, monitor_files, folder, words)
    return False, shown, seconds


def trace_run(arguments, cells, bench, plusargs, flops, monitor_files, folder, words):
    """The failed stream again, listing the flops that turned unknown up to the monitor's first unknown signal."""
    top, files, _, _, _ = bench
    log = os.path.join(folder, "trace.log")
    bind = write_trace_bind(flops, folder)
    status = netlist.simulate(arguments.simulator, top,
                              [cells, *arguments.models, arguments.netlist, *files, *monitor_files, TRACER, bind],
                              folder, log, plusargs=words, cwd=ROOT, timeout=arguments.timeout)
    with open(log, errors="replace") as text:
        lines = [line.strip() for line in text]
    traced = [re.match(r"RESET X TRACE: cycle (\d+) flop (\d+)$", line) for line in lines]
    traced = [(int(found.group(1)), flops[int(found.group(2))][0]) for found in traced if found]
    first = [re.match(r"RESET X MONITOR: cycle (\d+)", line) for line in lines]
    first = [int(found.group(1)) for found in first if found]
    if not traced or not first:
        return [f"    trace of {plusargs}: no flop turned unknown (exit {status}, see {log})"]
    before = [(cycle, name) for cycle, name in traced if cycle <= first[0]]
    more = "+" if len(before) >= TRACE_LIMIT else ""
    shown = [f"    trace: {len(before)}{more} flops known since reset turned unknown by cycle {first[0]}, the first of them"]
    shown += [f"      cycle {cycle} {name}" for cycle, name in before[:SHOWN_TRACE]]
    return shown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--simulator", required=True, help="command line with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design description whose bench part gives the testbench and its runs")
    parser.add_argument("--runs", nargs="*", help="plusargs of the runs, by default every run of the design's bench")
    parser.add_argument("--trace", action="store_true", help="run a failed stream again to list the flops gone unknown")
    parser.add_argument("--timeout", type=float, default=600, help="seconds a simulation")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once")
    arguments = parser.parse_args()

    report = [f"netlist {arguments.netlist}"]
    start = time.time()
    try:
        bench = read_bench(arguments.design)
        runs = bench[3] if arguments.runs is None else arguments.runs
        report.append(f"design {arguments.design}, {len(runs)} runs of {bench[0]}")
        if not runs:
            raise SystemExit("no stream to run")
        os.makedirs(arguments.work, exist_ok=True)
        _, instances = netlist.read_netlist(arguments.netlist)
        cells = netlist.write_cell_models({master for master, _, _ in instances}, arguments.work)
        flops = flop_outputs(instances)
        watched = corner_flops(instances, arguments.netlist)
        report.append("corner candidate flops " + ", ".join(f"{name} ({master})" for name, master, _ in watched))
        monitor_files = [MONITOR, write_monitor_bind(watched, arguments.work)]
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = [pool.submit(control_run, arguments, cells)]
            jobs += [pool.submit(stream_run, arguments, cells, bench, plusargs, flops, monitor_files)
                     for plusargs in runs]
        results = [job.result() for job in jobs]
        for _, shown, _ in results:
            report += shown
        streams = results[1:]
        passed = all(verdict for verdict, _, _ in results)
        report.append(f"{sum(verdict for verdict, _, _ in streams)} of {len(streams)} streams passed, "
                      f"{sum(seconds for _, _, seconds in results):.0f} s of simulation, {time.time() - start:.0f} s in all")
    except (OSError, ValueError, KeyError, IndexError, SystemExit) as error:
        report.append(f"FAIL cannot run: {type(error).__name__} {error}")
        passed = False
    report.append("reset x " + ("PASS" if passed else "FAIL"))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
