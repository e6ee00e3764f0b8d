#!/usr/bin/env python3
"""Prints the [power] feed points of signoff/kolda_ipr.toml from the block's M9 supply pins."""

import re
import sys

# Points spread evenly along each M9 pin, at most the M8 strap pitch of 21.6 um apart
PITCH_UM = 21.6


def main(path):
    with open(path) as text:
        pins = text.read().split("\nPINS", 1)[1].split("\nEND PINS", 1)[0]
    for statement in pins.split(";"):
        found = re.search(r"-\s+(VDD|VSS)\s+\+\s+NET", statement)
        if not found:
            continue
        net = found.group(1)
        origin = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        x0, y0 = int(origin.group(1)), int(origin.group(2))
        points = []
        for left, bottom, right, top in re.findall(
                r"LAYER\s+M9\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            x = (x0 + (int(left) + int(right)) / 2) / 1000
            low, high = (y0 + int(bottom)) / 1000, (y0 + int(top)) / 1000
            count = int((high - low) // PITCH_UM) + 1
            step = (high - low) / count
            points += [(x, low + step * (index + 0.5)) for index in range(count)]
        if not points:
            sys.exit(f"no M9 pin shapes on {net}")
        rows = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sorted(points))
        print(f"sources.{net} = [{rows}]")


if __name__ == "__main__":
    main(sys.argv[1])
