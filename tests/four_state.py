#!/usr/bin/env python3
"""Every bench run of a design description in the four-state simulator."""

import argparse
import concurrent.futures
import json
import os
import re
import signal
import subprocess
import sys
import time

# report lines kept from the log of a failed run
SHOWN_ERRORS = 4


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+test=", "")).strip("_")


def read_design(path):
    with open(path) as text:
        design = json.load(text)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    folders = design.get("inc", []) + bench.get("inc", [])
    return design["files"], bench["top"], bench["files"], folders, bench["plusargs"], period, bench.get("seconds")


def write_file_list(path, files, folders):
    missing = [name for name in files + folders if not os.path.exists(name)]
    if missing:
        raise SystemExit(f"missing {', '.join(missing)}")
    with open(path, "w") as output:
        for folder in folders:
            output.write(f"+incdir+{os.path.abspath(folder)}\n")
        for name in files:
            output.write(os.path.abspath(name) + "\n")


def simulate(words, log, timeout):
    """Runs one bench run and returns its verdict, the reason of a failure and its time."""
    start = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(words, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return False, f"time-out after {timeout} s", time.time() - start
    seconds = time.time() - start
    if not os.path.exists(log):
        return False, "no log", seconds
    with open(log, errors="replace") as text:
        lines = [line.strip() for line in text if line.strip()]
    last = lines[-1] if lines else ""
    if status == 0 and last == "BENCH PASS":
        return True, "", seconds
    return False, f"exit {status}, last line \"{last[:100]}\"", seconds


def errors_of(log):
    if not os.path.exists(log):
        return []
    with open(log, errors="replace") as text:
        return [line.strip() for line in text if line.startswith("ERROR")][:SHOWN_ERRORS]


def run(arguments, report):
    files, top, bench_files, folders, runs, period, seconds = read_design(arguments.design)
    timeout = arguments.timeout or seconds
    if not timeout:
        raise SystemExit("no time limit, since the bench gives no seconds and --timeout is not set")
    os.makedirs(arguments.work, exist_ok=True)
    file_list = os.path.abspath(os.path.join(arguments.work, "files.f"))
    write_file_list(file_list, files + arguments.models + bench_files, folders)
    command = [word.format(top=top, files=file_list) for word in arguments.simulator.split()]
    report.append(f"design {arguments.design}, {len(runs)} runs at {period} ns, time limit {timeout} s a run")
    if not runs:
        raise SystemExit("the design's bench has no runs")

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for plusargs in runs:
            log = os.path.join(arguments.work, run_name(plusargs) + ".log")
            words = command + plusargs.split() + [f"+period_ns={period}"]
            jobs[plusargs] = (log, pool.submit(simulate, words, log, timeout))

    passed = 0
    for plusargs, (log, job) in jobs.items():
        verdict, reason, elapsed = job.result()
        if verdict:
            passed += 1
            report.append(f"PASS {plusargs} ({elapsed:.1f} s)")
        else:
            report.append(f"FAIL {plusargs} ({reason}, {elapsed:.1f} s, log {log})")
            report += ["    " + line for line in errors_of(log)]
    report.append(f"{passed} of {len(runs)} runs passed")
    return passed == len(runs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description with a bench part")
    parser.add_argument("--simulator", required=True, help="command line with {top} and {files}")
    parser.add_argument("--models", nargs="*", default=[], help="macro and cell models, after the RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, help="seconds a run, by default the bench's own")
    arguments = parser.parse_args()

    report = []
    try:
        passed = run(arguments, report)
    except (OSError, ValueError, KeyError, IndexError, SystemExit) as error:
        report.append(f"FAIL cannot run: {type(error).__name__} {error}")
        passed = False
    report.append("four state " + ("PASS" if passed else "FAIL"))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
