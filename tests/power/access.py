#!/usr/bin/env python3
"""Accesses at the SRAM clock pins and duty of the register clock gates in one testbench run."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "gates"))
import netlist  # noqa: E402

MONITOR = os.path.join(HERE, "macro_monitor.sv")
GATE_DUTY = os.path.join(HERE, "gate_duty.sv")

LINE_MACROS = [f"kolda_ipr.u_nbr_store.u_line_{name}.u_macro" for name in ("y0", "y1", "c0", "c1")]
CFL_MACROS = [f"kolda_ipr.u_cfl.u_cfl_buf{index}.u_macro" for index in (0, 1)]
MACRO_PINS = [(macro, "clk") for macro in LINE_MACROS] + [(macro, pin) for macro in CFL_MACROS for pin in ("rclk", "wclk")]

# a gate open in more cycles than this share counts as mostly open
OPEN_LIMIT = 0.5
LARGEST_GROUPS = 15
SHOWN_FAILURES = 8
# tests whose rate the bench prints as a FIGURE line
FIGURE_TESTS = ("workload", "stress", "narrow")

PIN_LINE = re.compile(r"^MACRO MONITOR PIN (\S+) (\S+) cycles (\d+) accesses (\d+) edges (\d+) rate (\S+) failures (\d+)$")
VERDICT_LINE = re.compile(r"^MACRO MONITOR (PASS|FAIL) (\S+): (?:(\d+) failures, )?(\d+) reads, (\d+) writes, "
                          r"(\d+) reads checked at (\d+) edges$")
FAIL_LINE = re.compile(r"^MACRO MONITOR FAIL (\S+) (\S+): cycle (\d+): (.*)$")
GATE_LINE = re.compile(r"^GATE DUTY (\S+) cycles (\d+) open (\d+) unknown (\d+)$")

BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")

# Synthesis leaves some plain names with a dollar sign in them (rst$_DFF_P_), which the gate benches'
# reader passes over, so the flops are read here.
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)")


def read_design(path):
    with open(path) as text:
        design = json.load(text)
    bench = design["bench"]
    folders = design.get("inc", []) + bench.get("inc", [])
    return {
        "files": design["files"],
        "top": bench["top"],
        "bench": bench["files"],
        "folders": [os.path.join(ROOT, folder) for folder in folders],
        "period_ns": design["clocks"][0]["period_ns"],
        "seconds": bench.get("seconds"),
    }


def read_file_list(path):
    files = []
    with open(path) as text:
        for line in text:
            line = re.sub(r"(//|#).*", "", line).strip()
            if line:
                files.append(line)
    if not files:
        raise SystemExit(f"{path} lists no file")
    return files


def patched_rtl(files, patch, work):
    """Copies rtl/ into the work folder, applies the patch there and returns the file list on the copy."""
    source = os.path.join(work, "source")
    shutil.rmtree(source, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(source, "rtl"))
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", source,
                             "-i", os.path.abspath(patch)], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"patch {patch} does not apply to rtl/: {(result.stdout + result.stderr).strip()}")
    return [os.path.join(source, name) if name.startswith("rtl/") else name for name in files]


def run_bench(arguments, design, report):
    """Runs the testbench with the checkers and returns the log's lines, the exit status and the time."""
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    if arguments.netlist:
        if not os.path.exists(arguments.netlist):
            raise SystemExit(f"no netlist {arguments.netlist}")
        _, instances = netlist.read_netlist(arguments.netlist)
        cells = netlist.write_cell_models({master for master, _, _ in instances}, work)
        files = [cells, *arguments.models, arguments.netlist]
        checkers = [MONITOR]
    else:
        rtl = read_file_list(arguments.rtl) if arguments.rtl else design["files"]
        if arguments.patch:
            rtl = patched_rtl(rtl, arguments.patch, work)
        files = [*rtl, *arguments.models]
        checkers = [MONITOR, GATE_DUTY]
    files = [os.path.join(ROOT, name) for name in files + design["bench"] + checkers]
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        raise SystemExit(f"missing {', '.join(missing)}")

    period = arguments.period_ps / 1000 if arguments.period_ps else design["period_ns"]
    test = arguments.test.split()
    plusargs = [f"+test={test[0]}", *test[1:], f"+period_ns={period:g}"] + [f"+incdir+{path}" for path in design["folders"]]
    log = os.path.join(work, "bench.log")
    timeout = arguments.timeout or design["seconds"]
    report.append(f"run: {' '.join(plusargs[:len(test)])} at {period:g} ns, time limit {timeout} s, log {log}")
    start = time.time()
    status = netlist.simulate(arguments.simulator, design["top"], files, work, log, plusargs=plusargs, cwd=ROOT,
                              timeout=timeout)
    seconds = time.time() - start
    with open(log, errors="replace") as text:
        lines = [line.rstrip("\n") for line in text]
    return lines, status, seconds


def read_log(lines):
    """Checker and bench lines of the log, and the checker lines that do not parse."""
    found = {"pins": {}, "verdicts": {}, "failures": [], "gates": {}, "bench": [], "unparsed": [], "repeated": []}
    for line in lines:
        line = line.strip()
        if line.startswith("MACRO MONITOR PIN"):
            match = PIN_LINE.match(line)
            if not match:
                found["unparsed"].append(line)
                continue
            key = (match.group(1), match.group(2))
            if key in found["pins"]:
                found["repeated"].append(line)
            found["pins"][key] = {"cycles": int(match.group(3)), "accesses": int(match.group(4)),
                                  "edges": int(match.group(5)), "failures": int(match.group(7))}
        elif FAIL_LINE.match(line):
            found["failures"].append(line)
        elif line.startswith("MACRO MONITOR"):
            match = VERDICT_LINE.match(line)
            if not match:
                found["unparsed"].append(line)
                continue
            if match.group(2) in found["verdicts"]:
                found["repeated"].append(line)
            found["verdicts"][match.group(2)] = {
                "passed": match.group(1) == "PASS", "failures": int(match.group(3) or 0), "reads": int(match.group(4)),
                "writes": int(match.group(5)), "checked": int(match.group(6)), "compares": int(match.group(7))}
        elif line.startswith("GATE DUTY"):
            match = GATE_LINE.match(line)
            if not match:
                found["unparsed"].append(line)
                continue
            if match.group(1) in found["gates"]:
                found["repeated"].append(line)
            found["gates"][match.group(1)] = {"cycles": int(match.group(2)), "open": int(match.group(3)),
                                              "unknown": int(match.group(4))}
        elif line:
            found["bench"].append(line)
    return found


def check_run(found, status, test, gates_expected, problems):
    """Adds every reason for which the run fails to problems and returns the bench's own figures."""
    if status is None:
        problems.append("simulation timed out")
    elif status != 0:
        problems.append(f"simulator exit {status}")
    bench = found["bench"]
    if not bench or bench[-1] != "BENCH PASS" or "BENCH FAIL" in bench:
        problems.append(f"bench did not pass, its last line is \"{bench[-1][:100] if bench else ''}\"")
    summary = [line for line in bench if line.startswith("SUMMARY")]
    if len(summary) != 1:
        problems.append(f"{len(summary)} SUMMARY lines from the bench, not one")
    figures = [line for line in bench if line.startswith("FIGURE")]
    if test in FIGURE_TESTS and not figures:
        problems.append(f"no FIGURE line from the bench for +test={test}")

    for line in found["unparsed"]:
        problems.append(f"unparsed checker line \"{line[:120]}\"")
    for line in found["repeated"]:
        problems.append(f"checker line given twice \"{line[:120]}\"")
    for line in found["failures"][:SHOWN_FAILURES]:
        problems.append(line)
    if len(found["failures"]) > SHOWN_FAILURES:
        problems.append(f"{len(found['failures']) - SHOWN_FAILURES} more MACRO MONITOR FAIL lines")

    for macro, pin in MACRO_PINS:
        counts = found["pins"].get((macro, pin))
        if counts is None:
            problems.append(f"no count of {macro} {pin}")
        elif counts["cycles"] == 0:
            problems.append(f"no cycle counted at {macro} {pin}")
        elif counts["failures"]:
            problems.append(f"{counts['failures']} failures at {macro} {pin}")
    for key in found["pins"]:
        if key not in MACRO_PINS:
            problems.append(f"count of an unexpected pin {key[0]} {key[1]}")
    for macro in LINE_MACROS + CFL_MACROS:
        verdict = found["verdicts"].get(macro)
        if verdict is None:
            problems.append(f"no verdict of the monitor at {macro}")
        elif not verdict["passed"]:
            problems.append(f"monitor failed at {macro} with {verdict['failures']} failures")
        elif verdict["reads"] and not verdict["checked"]:
            problems.append(f"no read of {macro} could be checked against the shadow copy")

    if gates_expected:
        if not found["gates"]:
            problems.append("no GATE DUTY line")
        cycles = {counts["cycles"] for counts in found["gates"].values()}
        cycles |= {counts["cycles"] for counts in found["pins"].values()}
        if len(cycles) > 1:
            problems.append(f"the checkers counted different cycles: {', '.join(str(count) for count in sorted(cycles))}")
        unknown = [gate for gate, counts in found["gates"].items() if counts["unknown"]]
        if unknown:
            problems.append(f"{len(unknown)} gates with an unknown enable after reset, first {unknown[0]}")
    return summary, figures


def read_instances(path, top="kolda_ipr"):
    with open(path) as text:
        source = text.read()
    start = re.search(rf"^\s*module\s+{top}\b", source, re.M)
    if not start:
        raise SystemExit(f"no module {top} in {path}")
    body = source[start.end():source.index("endmodule", start.end())]
    body = body[body.index(";") + 1:]
    instances = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        instances.append((master, name, {pin: net.strip() for pin, net in CONNECTION.findall(pins)}))
    return instances


def trace_flops(path):
    """Flops behind each clock gate of a netlist, traced from GCLK through clock buffers and inverters."""
    instances = read_instances(path)
    sinks = {}
    for index, (master, _, pins) in enumerate(instances):
        if BUFFER.match(master):
            pin = "A"
        elif FLOP.match(master) or CLOCK_GATE.match(master):
            pin = "CLK"
        else:
            continue
        if pins.get(pin):
            sinks.setdefault(pins[pin], []).append(index)

    def reach(net):
        flops = []
        gates = []
        seen = set()
        nets = [net]
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for index in sinks.get(current, []):
                master, _, pins = instances[index]
                if BUFFER.match(master):
                    nets.append(pins.get("Y"))
                elif FLOP.match(master):
                    flops.append(index)
                else:
                    gates.append(index)
        return flops, gates

    def clean(name):
        return name.lstrip("\\").strip()

    all_flops = [index for index, (master, _, _) in enumerate(instances) if FLOP.match(master)]
    behind = {}
    nested = []
    for index, (master, name, pins) in enumerate(instances):
        if CLOCK_GATE.match(master):
            gate = "kolda_ipr." + re.sub(r"\.u_icg$", "", clean(name))
            flops, gates = reach(pins.get("GCLK"))
            behind[gate] = [clean(instances[flop][1]) for flop in flops]
            nested += [clean(instances[inner][1]) for inner in gates]
    ungated, _ = reach("clk")
    traced = {clean(instances[index][1]) for index in ungated}
    for names in behind.values():
        traced |= set(names)
    untraced = [clean(instances[index][1]) for index in all_flops if clean(instances[index][1]) not in traced]
    return {"flops": len(all_flops), "behind": behind, "ungated": [clean(instances[index][1]) for index in ungated],
            "nested": nested, "untraced": untraced}


def register_of(flop):
    """Register name of a flop with its bit and generate indices removed, and its hierarchy."""
    register = "kolda_ipr." + re.sub(r"\[\d+\]", "", re.sub(r"\$.*$", "", flop))
    return register, register.rsplit(".", 1)[0]


def gate_group(gate):
    return re.sub(r"\[\d+\]", "[*]", gate)


def table(header, rows, right=()):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def percent(part, whole):
    return f"{100 * part / whole:.2f}%" if whole else "-"


def macro_tables(found, report):
    rows = []
    for macro, pin in MACRO_PINS:
        counts = found["pins"].get((macro, pin))
        if counts:
            rows.append([macro, pin, counts["cycles"], counts["accesses"], percent(counts["accesses"], counts["cycles"]),
                         counts["edges"], percent(counts["edges"], counts["cycles"])])
        else:
            rows.append([macro, pin, "missing", "", "", "", ""])
    report += ["", "Macro clock pins", ""]
    report += table(["instance", "pin", "cycles", "accesses", "access rate", "edges", "edge rate"], rows, right=(2, 3, 4, 5, 6))

    rows = []
    for macro in LINE_MACROS + CFL_MACROS:
        verdict = found["verdicts"].get(macro)
        if verdict:
            rows.append([macro, verdict["reads"], verdict["writes"], verdict["checked"], verdict["compares"],
                         verdict["failures"], "PASS" if verdict["passed"] else "FAIL"])
        else:
            rows.append([macro, "missing", "", "", "", "", "FAIL"])
    report += ["", "Read data against the shadow copy", ""]
    report += table(["instance", "reads", "writes", "reads checked", "cycles compared", "failures", "verdict"], rows,
                    right=(1, 2, 3, 4, 5))


def gate_tables(found, flops, report, problems):
    gates = found["gates"]
    behind = flops["behind"] if flops else {}
    if flops:
        missing = sorted(gate for gate in behind if gate not in gates) if gates else []
        if missing:
            problems.append(f"{len(missing)} clock gates of the netlist have no duty from the run, first {missing[0]}")

    # Gates in the macro wrappers clock a macro pin, not registers, and are listed apart.
    wrappers = {macro.rsplit(".", 1)[0] for macro in LINE_MACROS + CFL_MACROS}
    macro_gates = sorted(gate for gate in gates if gate.rsplit(".", 1)[0] in wrappers)
    if macro_gates:
        rows = [[gate, gates[gate]["cycles"], gates[gate]["open"], percent(gates[gate]["open"], gates[gate]["cycles"])]
                for gate in macro_gates]
        report += ["", "Macro clock gates", ""]
        report += table(["gate", "cycles", "open", "duty"], rows, right=(1, 2, 3))

    groups = {}
    for gate in gates:
        if gate not in macro_gates:
            groups.setdefault(gate_group(gate), []).append(gate)
    if groups:
        rows = []
        for group, members in sorted(groups.items()):
            duties = [gates[gate]["open"] / gates[gate]["cycles"] if gates[gate]["cycles"] else 0 for gate in members]
            opened = sum(gates[gate]["open"] for gate in members)
            cycles = sum(gates[gate]["cycles"] for gate in members)
            row = [group, len(members), percent(opened, cycles), percent(min(duties), 1), percent(max(duties), 1)]
            if flops:
                count = sum(len(behind.get(gate, [])) for gate in members)
                absent = sum(gate not in behind for gate in members)
                row += [count, percent(count, flops["flops"]), f"{absent} not in netlist" if absent else ""]
            rows.append(row)
        header = ["gate group", "gates", "duty", "lowest", "highest"]
        if flops:
            header += ["flops", "share of flops", "note"]
        report += ["", "Register clock gates, open cycles after reset (enable, reset or test enable)", ""]
        report += table(header, rows, right=(1, 2, 3, 4, 5, 6))

    if not flops:
        return

    duty = {gate: counts["open"] / counts["cycles"] for gate, counts in gates.items() if counts["cycles"]}
    gated = sum(len(names) for names in behind.values())
    open_flops = [(name, gate) for gate, names in behind.items() if duty.get(gate, 0) > OPEN_LIMIT for name in names]
    report += ["", f"Flops behind the clock gates ({flops['path']})", ""]
    rows = [["all flops", flops["flops"], "100.00%"],
            ["behind a clock gate", gated, percent(gated, flops["flops"])],
            ["on the free clock", len(flops["ungated"]), percent(len(flops["ungated"]), flops["flops"])]]
    if gates:
        rows.append([f"behind a gate open over {OPEN_LIMIT:.0%} of the cycles", len(open_flops),
                     percent(len(open_flops), flops["flops"])])
    rows.append(["clock not traced", len(flops["untraced"]), percent(len(flops["untraced"]), flops["flops"])])
    report += table(["flops", "count", "share"], rows, right=(1, 2))
    if flops["untraced"]:
        problems.append(f"{len(flops['untraced'])} flops with a clock traced neither to clk nor to a gate, "
                        f"first {flops['untraced'][0]}")
    if flops["nested"]:
        report.append(f"gates clocked by another gate: {', '.join(flops['nested'][:4])}")
    if not behind:
        problems.append(f"no clock gate in {flops['path']}")
    if not flops["flops"]:
        problems.append(f"no flop in {flops['path']}")

    # largest groups that a gate does not stop
    always = [(name, "free clock") for name in flops["ungated"]]
    always += [(name, f"{gate_group(gate)} ({100 * duty[gate]:.0f}% open)") for name, gate in open_flops]
    for title, level in (("register", 0), ("hierarchy", 1)):
        counts = {}
        for name, clock in always:
            key = register_of(name)[level]
            entry = counts.setdefault(key, {"flops": 0, "clocks": {}})
            entry["flops"] += 1
            entry["clocks"][clock] = entry["clocks"].get(clock, 0) + 1
        rows = []
        for key, entry in sorted(counts.items(), key=lambda item: -item[1]["flops"])[:LARGEST_GROUPS]:
            clocks = ", ".join(f"{clock} {count}" for clock, count in sorted(entry["clocks"].items(), key=lambda item: -item[1]))
            rows.append([key, entry["flops"], percent(entry["flops"], flops["flops"]), clocks])
        if gates:
            report += ["", f"Largest groups of flops on the free clock or behind a gate open over {OPEN_LIMIT:.0%} "
                           f"of the cycles, by {title}", ""]
        else:
            report += ["", f"Largest groups of flops on the free clock, by {title}", ""]
        report += table([title, "flops", "share", "clock"], rows, right=(1, 2)) if rows else ["(none)"]

    if gates:
        rows = []
        for gate in sorted(gates):
            counts = gates[gate]
            rows.append([gate, counts["cycles"], counts["open"], percent(counts["open"], counts["cycles"]),
                         len(behind[gate]) if gate in behind else "not in netlist"])
        report += ["", "Clock gates one by one", ""]
        report += table(["gate", "cycles", "open", "duty", "flops"], rows, right=(1, 2, 3, 4))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design description with its bench")
    parser.add_argument("--simulator", required=True, help="command line with {top} and {files}")
    parser.add_argument("--models", nargs="*", default=[], help="macro and cell models")
    parser.add_argument("--rtl", help="RTL file list, by default the design description's files")
    parser.add_argument("--netlist", help="gate-level netlist to run in place of the RTL (macro monitor only)")
    parser.add_argument("--patch", help="patch applied to a copy of rtl/ before the run")
    parser.add_argument("--flops", help="synthesized or final netlist whose flops are counted behind each gate")
    parser.add_argument("--test", default="workload", help="bench test and any further plusargs, as in \"reset +seed=1\"")
    parser.add_argument("--period-ps", type=float, help="clock period, by default the design description's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=float, help="seconds, by default the bench's own")
    arguments = parser.parse_args()

    start = time.time()
    report = ["Macro clock pin accesses and clock gate duty", ""]
    problems = []
    try:
        if arguments.netlist and arguments.patch:
            raise SystemExit("--patch applies to the RTL, not to a netlist")
        if arguments.flops and not os.path.exists(arguments.flops):
            raise SystemExit(f"no netlist {arguments.flops} for the flops behind the gates")
        design = read_design(arguments.design)
        if arguments.netlist:
            report.append(f"design: netlist {arguments.netlist}")
        else:
            report.append(f"design: RTL of {arguments.rtl or arguments.design}"
                          + (f", patched with {arguments.patch}" if arguments.patch else ""))
        lines, status, seconds = run_bench(arguments, design, report)
        found = read_log(lines)
        summary, figures = check_run(found, status, arguments.test.split()[0], not arguments.netlist, problems)
        report += summary + figures
        report.append(f"simulation: {seconds:.1f} s, exit {status}")
        macro_tables(found, report)

        flops = None
        if arguments.flops:
            flops = trace_flops(arguments.flops)
            flops["path"] = arguments.flops
        gate_tables(found, flops, report, problems)
    except (OSError, ValueError, KeyError, IndexError, SystemExit) as error:
        problems.append(f"cannot run: {type(error).__name__} {error}")

    report.append("")
    report += [f"FAIL {problem}" for problem in problems]
    report.append(f"{time.time() - start:.0f} s in all")
    report.append("macro access " + ("FAIL" if problems else "PASS"))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
