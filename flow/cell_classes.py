#!/usr/bin/env python3
"""Placed cells by class and scan flops by group, counted from a layout DEF."""

import argparse
import re
import sys

# First match wins: (class, instance name pattern, master pattern)
CLASSES = [
    ("macros", None, r"^fake(ram|regfile)_"),
    ("fill and decap", None, r"^(FILLER|DECAP)"),
    ("taps and end caps", None, r"^TAPCELL"),
    ("spare cells", r"^spare_", None),
    ("flops", None, r"^(SDF|DFF|DHL|DLL)"),
    ("clock gates", None, r"^ICG"),
    ("clock tree", r"^(clkbuf|clkinv|clkload|.*_clock_buffer$)", None),
    ("scan enable tree", r"^scan_enable_(root|trunk|stem|branch|leaf)(_\d+)?$", None),
    ("hold buffers", r"^hold\d", None),
    ("port buffers", r"^(input|output)\d", None),
    ("repair", r"^(rebuffer|remap|split|wire|load_slew|max_cap|max_length)\d*", None),
    ("logic", None, None),
]

# Flop groups of the specification's size table, by instance name
GROUPS = [
    ("edge banks", r"^u_edge\.g_bank\["),
    ("raw edge buffer", r"^u_edge\.(g_raw_(left|above)\[|raw_corner\[)"),
    ("left-column flops", r"^u_nbr_store\.g_left\["),
    ("row corner store", r"^u_nbr_store\.g_corner\["),
    ("selection windows", r"^u_edge\.u_select\."),
    ("line SRAM address, write and capture", r"^u_nbr_store\.(g_channel|g_pair|gt_data)"),
    ("lanes", r"^u_lanes\."),
    ("port FIFOs and skid buffers", r"^(u_res_if|u_desc_if|u_out_if|u_edge_out)\."),
    ("CfL", r"^u_cfl\."),
    ("reconstruction", r"^u_recon\."),
    ("control", r"^u_ctrl\."),
    ("other edge unit", r"^u_edge\."),
    ("other neighbour store", r"^u_nbr_store\."),
    ("reset register", r"^rst\$"),
    ("other", r""),
]


def components(path):
    """Yields (name, master) of every component of the DEF."""
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    yield match.group(1).replace("\\", ""), match.group(2)
    raise ValueError(f"{path}: no complete COMPONENTS section")


def classify(name, master):
    for label, name_pattern, master_pattern in CLASSES:
        if name_pattern and not re.match(name_pattern, name):
            continue
        if master_pattern and not re.match(master_pattern, master):
            continue
        return label
    raise AssertionError("the last class matches everything")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    counts = {label: 0 for label, _, _ in CLASSES}
    groups = {label: 0 for label, _ in GROUPS}
    try:
        for name, master in components(args.def_file):
            label = classify(name, master)
            counts[label] += 1
            if label == "flops":
                for group, pattern in GROUPS:
                    if re.match(pattern, name):
                        groups[group] += 1
                        break
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    placed = sum(count for label, count in counts.items() if label not in ("macros", "fill and decap", "taps and end caps"))
    if placed == 0:
        print(f"FAIL {args.def_file}: no placed cells")
        return 1
    print(f"{'class':<38} {'cells':>8}")
    for label, count in counts.items():
        print(f"{label:<38} {count:>8}")
    print(f"{'placed cells (no macros, taps or fill)':<38} {placed:>8}")
    print()
    print(f"{'flop group':<38} {'flops':>8}")
    for group, count in groups.items():
        print(f"{group:<38} {count:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
