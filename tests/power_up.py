#!/usr/bin/env python3
"""Every bench run of a design description, each started from random SRAM contents of a few seeds."""

import argparse
import concurrent.futures
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import four_state  # noqa: E402

# line printed by each SRAM model that took the seed
POWER_UP_LINE = "power-up contents of "


def memories_of(log):
    if not os.path.exists(log):
        return 0
    with open(log, errors="replace") as text:
        return sum(1 for line in text if line.startswith(POWER_UP_LINE))


def simulate(words, log, timeout, memories):
    verdict, reason, seconds = four_state.simulate(words, log, timeout)
    found = memories_of(log)
    if verdict and found != memories:
        return False, f"{found} of {memories} memories took the seed", seconds
    return verdict, reason, seconds


def run(arguments, report):
    files, top, bench_files, folders, runs, period, seconds = four_state.read_design(arguments.design)
    timeout = arguments.timeout or seconds
    if not timeout:
        raise SystemExit("no time limit, since the bench gives no seconds and --timeout is not set")
    if not runs:
        raise SystemExit("the design's bench has no runs")
    if not arguments.seeds:
        raise SystemExit("no seeds")
    os.makedirs(arguments.work, exist_ok=True)
    file_list = os.path.abspath(os.path.join(arguments.work, "files.f"))
    four_state.write_file_list(file_list, files + arguments.models + bench_files, folders)
    command = [word.format(top=top, files=file_list) for word in arguments.simulator.split()]
    report.append(f"design {arguments.design}, {len(runs)} runs at {period} ns, seeds "
                  f"{' '.join(str(seed) for seed in arguments.seeds)}, time limit {timeout} s a run")

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for plusargs in runs:
            for seed in arguments.seeds:
                name = f"{plusargs} +sram_seed={seed}"
                log = os.path.join(arguments.work, f"{four_state.run_name(plusargs)}_sram_{seed}.log")
                words = command + plusargs.split() + [f"+sram_seed={seed}", f"+period_ns={period}"]
                jobs[name] = (log, pool.submit(simulate, words, log, timeout, arguments.memories))

    passed = 0
    for name, (log, job) in jobs.items():
        verdict, reason, elapsed = job.result()
        if verdict:
            passed += 1
            report.append(f"PASS {name} ({elapsed:.1f} s)")
        else:
            report.append(f"FAIL {name} ({reason}, {elapsed:.1f} s, log {log})")
            report += ["    " + line for line in four_state.errors_of(log)]
    report.append(f"{passed} of {len(jobs)} runs passed")
    return passed == len(jobs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description with a bench part")
    parser.add_argument("--simulator", required=True, help="command line with {top} and {files}")
    parser.add_argument("--models", nargs="*", default=[], help="macro and cell models, after the RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--memories", type=int, default=6, help="SRAM instances that must take the seed")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, help="seconds a run, by default the bench's own")
    arguments = parser.parse_args()

    report = []
    try:
        passed = run(arguments, report)
    except (OSError, ValueError, KeyError, IndexError, SystemExit) as error:
        report.append(f"FAIL cannot run: {type(error).__name__} {error}")
        passed = False
    report.append("power up " + ("PASS" if passed else "FAIL"))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
