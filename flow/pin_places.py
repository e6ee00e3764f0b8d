#!/usr/bin/env python3
"""Writes a place_pin command for every signal pin of a DEF, so that a new layout keeps the pins of an
earlier one."""

import argparse
import hashlib
import re
import sys


def signal_pins(text):
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    pins = []
    for entry in text[start:end].split(";")[:-1]:
        found = re.search(r"^\s*- (\S+) \+ NET (\S+)", entry, re.M)
        if not found:
            continue
        name = found.group(1)
        if "+ SPECIAL" in entry:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layers) != 1 or len(places) != 1:
            raise SystemExit(f"pin {name}: expected one shape and one place, found {len(layers)} and {len(places)}")
        layer, x0, y0, x1, y1 = layers[0]
        x, y, orient = places[0]
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        if orient in ("E", "W", "FE", "FW"):
            x0, y0, x1, y1 = y0, x0, y1, x1
        if orient not in ("N", "S", "FN", "FS", "E", "W", "FE", "FW"):
            raise SystemExit(f"pin {name}: unknown orientation {orient}")
        # The shapes are centred on the pin's place in every DEF that the flow writes.
        if x0 + x1 != 0 or y0 + y1 != 0:
            raise SystemExit(f"pin {name}: shape not centred on its place")
        pins.append((name, layer, x / units, y / units, (x1 - x0) / units, (y1 - y0) / units))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose pins are kept")
    parser.add_argument("--title", required=True, help="first line of the output, naming the DEF's layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.def_file, "rb") as source:
        raw = source.read()
    pins = signal_pins(raw.decode())
    if not pins:
        raise SystemExit("no signal pins")
    with open(arguments.out, "w") as output:
        output.write(f"# {arguments.title}\n")
        output.write(f"# DEF sha256 {hashlib.sha256(raw).hexdigest()}, {len(pins)} signal pins\n")
        for name, layer, x, y, width, height in sorted(pins):
            port = "{" + name + "}" if "[" in name else name
            output.write(f"place_pin -pin_name {port} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{width:.3f} {height:.3f}}}\n")
    print(f"{len(pins)} pins written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
