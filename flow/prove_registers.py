#!/usr/bin/env python3
"""Next states of named registers compared between two netlists over every assignment of their leaves."""

import argparse
import fnmatch
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import functional_eco as eco  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the RTL")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--registers", nargs="+", required=True, help="instance name patterns")
    parser.add_argument("--max-leaves", type=int, default=26)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start = time.time()
    library, sequential = eco.read_liberty(arguments.liberty)
    netlist = eco.Design(arguments.netlist, library, sequential, 64)
    synth = eco.Design(arguments.synth, library, sequential, 64)
    netlist_sinks = netlist.sinks()
    synth_sinks = synth.sinks()
    lines = [f"netlist {arguments.netlist}", f"synthesis {arguments.synth}"]

    keys = [key for key in sorted(synth_sinks)
            if key[1] == "D" and any(fnmatch.fnmatchcase(key[0], pattern) for pattern in arguments.registers)]
    failed = 0
    proved = 0
    if not keys:
        lines.append("FAIL no register matches " + " ".join(arguments.registers))
        failed += 1
    for key in keys:
        name = f"{key[0]}/{key[1]}"
        if key not in netlist_sinks:
            lines.append(f"FAIL {name}: not in the netlist")
            failed += 1
            continue
        ours = netlist.support(netlist_sinks[key], arguments.max_leaves)
        theirs = synth.support(synth_sinks[key], arguments.max_leaves)
        if ours is None or theirs is None or len(ours | theirs) > arguments.max_leaves:
            lines.append(f"FAIL {name}: more than {arguments.max_leaves} leaves")
            failed += 1
            continue
        leaves = sorted(ours | theirs)
        width, patterns = eco.enumeration(max(len(leaves), 3))
        by_leaf = dict(zip(leaves, patterns))
        if netlist.exact(netlist_sinks[key], by_leaf, width) == synth.exact(synth_sinks[key], by_leaf, width):
            lines.append(f"PROVED {name}: equal over all {1 << len(leaves)} assignments of {len(leaves)} leaves")
            proved += 1
        else:
            lines.append(f"FAIL {name}: differs over {len(leaves)} leaves")
            failed += 1

    verdict = "PASS" if failed == 0 else "FAIL"
    lines.append(f"registers proved {verdict}: {proved} of {len(keys)} in {time.time() - start:.0f} s")
    with open(arguments.report, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
