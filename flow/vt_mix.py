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


def table(title, path, counts, power):
    total = sum(counts.values())
    lines = [f"{title}: netlist {path}", "",
             f"{'flavour':8} {'cells':>8} {'share':>7} {'TT leakage (uW)':>16}"]
    for flavour in ("LVT", "RVT", "SLVT"):
        lines.append(f"{flavour:8} {counts[flavour]:8d} {counts[flavour] / total:7.1%} {power[flavour] / 1e3:16.2f}")
    lines.append(f"{'all':8} {total:8d} {1:7.1%} {sum(power.values()) / 1e3:16.2f}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist at sign-off")
    parser.add_argument("--closure", help="netlist at timing closure, before leakage recovery, shown for reference")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    leakage = typical_leakage()
    lines = []
    failures = []
    if arguments.closure:
        counts, power, missing = count_flavours(arguments.closure, leakage)
        lines += table("at timing closure", arguments.closure, counts, power)
        if missing:
            failures.append(f"no typical leakage for {', '.join(sorted(missing))}")
        closure_power = sum(power.values())
    counts, power, missing = count_flavours(arguments.netlist, leakage)
    total = sum(counts.values())
    lines += table("at sign-off", arguments.netlist, counts, power)
    if arguments.closure:
        lines.append(f"TT leakage {sum(power.values()) / 1e3:.2f} uW at sign-off against {closure_power / 1e3:.2f} uW "
                     f"at closure ({sum(power.values()) / closure_power - 1:+.1%})")
        lines.append("")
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
