#!/usr/bin/env python3
"""Plants a fault in a netlist: the given input pin of every instance whose name matches a pattern
is moved to a net of its own that nothing drives, as a patch that sweeps a live driver leaves it.
Sign-off's fault list uses it to see that the gate-level reset bench catches such a netlist."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist, changed in place")
    parser.add_argument("--instances", required=True, help="regular expression that the whole instance name matches")
    parser.add_argument("--pin", required=True)
    arguments = parser.parse_args()
    with open(arguments.netlist) as text:
        source = text.read()
    count = 0

    def plant(found):
        nonlocal count
        name = found.group(2).strip().lstrip("\\")
        if not re.fullmatch(arguments.instances, name):
            return found.group(0)
        body, changed = re.subn(r"\.%s\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)" % re.escape(arguments.pin),
                                f".{arguments.pin}(undriven_fault_{count})", found.group(3))
        if changed != 1:
            raise SystemExit(f"{name} has no pin {arguments.pin}")
        count += 1
        return found.group(1) + found.group(2) + body

    source = re.sub(r"^(\s*[A-Za-z]\w*\s+)(\\\S+\s|\w+\s)(\s*\(.*?\);)", plant, source, flags=re.M | re.S)
    if count == 0:
        raise SystemExit(f"no instance matches {arguments.instances}")
    with open(arguments.netlist, "w") as output:
        output.write(source)
    print(f"{count} pins {arguments.pin} left undriven")
    return 0


if __name__ == "__main__":
    sys.exit(main())
