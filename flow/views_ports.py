#!/usr/bin/env python3
"""Port timing of the block's Liberty views against flat timing of the views' netlist and SPEF.

Reads, for each corner, the worst setup and hold slack of every port that flow/views_ports.tcl wrote
from the Liberty model (views/ports_model_CORNER.txt) and from flat timing (views/ports_flat_CORNER.txt),
under the same constraints. Every port must have the same slack on both sides within the tolerance,
or no path on both. A missing file, a port on one side only or an unparsed line fails.
"""
import argparse
import os
import re
import sys

LINE = re.compile(r"(\S+) (-?[0-9.]+|none) (-?[0-9.]+|none)")


def load(path):
    ports = {}
    for number, line in enumerate(open(path), 1):
        match = LINE.fullmatch(line.strip())
        if not match:
            sys.exit(f"{path}:{number}: unparsed line: {line.strip()!r}")
        ports[match.group(1)] = (match.group(2), match.group(3))
    if not ports:
        sys.exit(f"{path}: no ports")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--report", required=True)
    parser.add_argument("corners", nargs="+")
    args = parser.parse_args()

    lines = ["Liberty views against flat timing of the views, worst slack at every port, one session a "
             "corner and side", f"{'corner':<9}{'ports':>7}{'setup, largest difference':>30}"
             f"{'hold, largest difference':>30}{'over':>6}"]
    failed = False
    for corner in args.corners:
        model = load(os.path.join(args.views, f"ports_model_{corner}.txt"))
        flat = load(os.path.join(args.views, f"ports_flat_{corner}.txt"))
        if set(model) != set(flat):
            sys.exit(f"{corner}: ports differ between model and flat: {sorted(set(model) ^ set(flat))[:5]}")
        worst = [(0.0, "-"), (0.0, "-")]
        over = []
        for port in sorted(model):
            for kind in (0, 1):
                a, b = model[port][kind], flat[port][kind]
                if "none" in (a, b):
                    if a != b:
                        over.append(f"{port} {'setup' if kind == 0 else 'hold'}: model {a}, flat {b}")
                    continue
                difference = float(a) - float(b)
                if abs(difference) > abs(worst[kind][0]):
                    worst[kind] = (difference, port)
                if abs(difference) > args.tolerance:
                    over.append(f"{port} {'setup' if kind == 0 else 'hold'}: model {a}, flat {b}")
        cells = [f"{d:+.2f} ps at {p}" for d, p in worst]
        lines.append(f"{corner:<9}{len(model):>7}{cells[0]:>30}{cells[1]:>30}{len(over):>6}")
        lines += [f"  {item}" for item in over[:20]]
        failed = failed or bool(over)
    lines.append(("MISMATCH" if failed else "match") + f" within {args.tolerance} ps (model minus flat)")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
