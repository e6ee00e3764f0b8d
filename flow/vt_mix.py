#!/usr/bin/env python3
"""Cell counts by threshold flavour and their leakage at the typical corner, from the layout netlist."""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

# The specification's Vt mix at sign-off, as shares of the cells
SLVT_MAX = 0.32
RVT_MIN = 0.35
FLAVOURS = {"SL": "SLVT", "R": "RVT", "L": "LVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def typical_leakage():
    """Leakage of each cell in nW at TT, the mean over its Liberty states, both supply pins added."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    paths = [path for path in glob.glob(os.path.join(folder, "asap7sc7p5t_*VT_TT_nldm_*.lib*")) if "FAKE" not in path]
    if not paths:
        raise SystemExit("no typical Liberty in the kit")
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            library = text.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w)W"', library)
        scale = {"p": 1e-3, "n": 1.0, "u": 1e3}[unit.group(1)]
        for cell in re.split(r"\n\s*cell\s*\(", library)[1:]:
            name = cell.split(")", 1)[0].strip().strip('"')
            states = defaultdict(float)
            for value, when in re.findall(r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-\d.eE+]+)\s*;\s*when\s*:\s*\"([^\"]*)\"", cell):
                states[when] += float(value)
            if states:
                leakage[name] = scale * sum(states.values()) / len(states)
    return leakage


def count_flavours(path, leakage):
    """Cells and TT leakage (nW) by flavour in a netlist, and the cells without a leakage figure."""
    with open(path) as text:
        masters = re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", text.read(), re.M)
    if not masters:
        raise SystemExit(f"no kit cells in {path}")
    counts = Counter()
    power = Counter()
    missing = set()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        flavour = FLAVOURS[master.rsplit("_", 1)[1]]
        counts[flavour] += 1
        if master in leakage:
            power[flavour] += leakage[master]
        else:
            missing.add(master)
    return counts, power, missing


def table(columns):
    """Cells, shares and TT leakage by flavour, one group of columns for each netlist."""
    lines = ["flavour " + "".join(f"{title:>34}" for title, _, _, _ in columns),
             "        " + "".join(f"{'cells':>10} {'share':>7} {'TT leakage':>15}" for _ in columns)]
    for flavour in ("LVT", "RVT", "SLVT", "all"):
        row = f"{flavour:8}"
        for _, _, counts, power in columns:
            total = sum(counts.values())
            cells = total if flavour == "all" else counts[flavour]
            leakage = sum(power.values()) if flavour == "all" else power[flavour]
            row += f"{cells:10,d} {cells / total:7.1%} {leakage / 1e3:12.2f} uW"
        lines.append(row)
    lines.append("")
    lines += [f"{title}: {path}" for title, path, _, _ in columns]
    return lines


def corner_timing(path):
    """Setup and hold at each corner from an ECO stage's report: at closure and after recovery, or
    on the base layout and after the functional ECO."""
    rows = []
    pattern = re.compile(r"^(at closure|after recovery|base|after the ECO)\s+(slow|typical|fast)\s+setup\s+(-?[\d.]+) ps\s+tns\s+(-?[\d.]+) ps"
                         r"\s+hold\s+(-?[\d.]+) ps\s+tns\s+(-?[\d.]+) ps\s*$")
    with open(path) as text:
        for line in text:
            found = pattern.match(line)
            if found:
                rows.append(found.groups())
    if len(rows) != 6:
        raise SystemExit(f"{path}: {len(rows)} lines of setup and hold by corner, expected 6")
    lines = ["timing on the flow's extraction (ECO stage report)",
             f"{'':16}{'corner':9}{'setup':>11}{'setup TNS':>12}{'hold':>11}{'hold TNS':>11}"]
    for when, corner, setup, setup_tns, hold, hold_tns in rows:
        lines.append(f"{when:16}{corner:9}{float(setup):8.2f} ps{float(setup_tns):9.2f} ps"
                     f"{float(hold):8.2f} ps{float(hold_tns):8.2f} ps")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist to check")
    parser.add_argument("--closure", help="netlist at timing closure, before leakage recovery, shown for reference")
    parser.add_argument("--label", default="at sign-off", help="what the netlist is, for the report")
    parser.add_argument("--timing", help="the ECO stage's report, whose setup and hold by corner lead the report")
    parser.add_argument("--title", help="first line of the report")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    leakage = typical_leakage()
    columns = []
    failures = []
    if arguments.closure:
        counts, power, missing = count_flavours(arguments.closure, leakage)
        columns.append(("at closure", arguments.closure, counts, power))
        if missing:
            failures.append(f"no typical leakage for {', '.join(sorted(missing))}")
    counts, power, missing = count_flavours(arguments.netlist, leakage)
    total = sum(counts.values())
    columns.append((arguments.label, arguments.netlist, counts, power))
    lines = [arguments.title, ""] if arguments.title else []
    if arguments.timing:
        lines += corner_timing(arguments.timing)
    lines += table(columns)
    if arguments.closure:
        closure_power = sum(columns[0][3].values())
        lines.append(f"TT leakage {sum(power.values()) / 1e3:.2f} uW {arguments.label} against {closure_power / 1e3:.2f} uW "
                     f"at closure ({sum(power.values()) / closure_power - 1:+.1%})")
    if missing:
        failures.append(f"no typical leakage for {', '.join(sorted(missing))}")
    if counts["SLVT"] / total > SLVT_MAX:
        failures.append(f"SLVT {counts['SLVT'] / total:.1%} of cells, at most {SLVT_MAX:.0%}")
    if counts["RVT"] / total < RVT_MIN:
        failures.append(f"RVT {counts['RVT'] / total:.1%} of cells, at least {RVT_MIN:.0%}")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("vt mix " + ("FAIL" if failures else "PASS"))
    with open(arguments.report, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
