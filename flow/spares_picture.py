#!/usr/bin/env python3
"""Draws a placed DEF as SVG: macros, the design's cells and the spare cells in their own colour."""

import argparse
import glob
import os
import re
import sys


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as text:
            for found in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text.read(), re.M | re.S):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", found.group(2))
                if size:
                    sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or glob patterns")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lefs = [path for pattern in arguments.lef for path in glob.glob(pattern)]
    sizes = cell_sizes(lefs)
    with open(arguments.def_file) as text:
        design = text.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M).group(1))
    x0, y0, x1, y1 = (int(value) / units for value in
                      re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", design, re.M).groups())
    body = design[design.index("\nCOMPONENTS "):design.index("\nEND COMPONENTS")]
    scale = 5.0
    shapes = {"macro": [], "cell": [], "spare": []}
    for found in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", body, re.M):
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "spare" if name.startswith(arguments.prefix) else "macro" if width > 5 and height > 5 else "cell"
        shapes[kind].append((int(x) / units, int(y) / units, width, height))
    if not shapes["spare"]:
        raise SystemExit(f"no cell named {arguments.prefix}* in {arguments.def_file}")
    colours = {"cell": "#c8c8c8", "macro": "#6a7a8c", "spare": "#d01818"}
    with open(arguments.out, "w") as svg:
        svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{(x1 - x0) * scale:.0f}" '
                  f'height="{(y1 - y0) * scale:.0f}">\n')
        svg.write(f'<rect width="100%" height="100%" fill="white" stroke="black"/>\n')
        for kind in ("cell", "macro", "spare"):
            svg.write(f'<g fill="{colours[kind]}">\n')
            for x, y, width, height in shapes[kind]:
                grow = 0.6 if kind == "spare" else 0
                svg.write(f'<rect x="{(x - x0 - grow) * scale:.1f}" y="{(y1 - y - height - grow) * scale:.1f}" '
                          f'width="{(width + 2 * grow) * scale:.1f}" height="{(height + 2 * grow) * scale:.1f}"/>\n')
            svg.write("</g>\n")
        svg.write("</svg>\n")
    print(f"{len(shapes['spare'])} spare cells, {len(shapes['cell'])} other cells, {len(shapes['macro'])} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
