#!/usr/bin/env python3
"""Turn the clock gates of a flattened RTLIL module into flip-flop enables."""
# A flop on a gated clock loads at a clock edge exactly when the gate's ENA or SE was high before
# it, so it becomes a $dffe on the free clock with that enable. Anything else on a gated clock, or
# a flop left on any clock but the free one, stops the run.
import re
import sys

FLOPS = ("$dff", "$dffe")
MACROS = {"\\fakeram_256x128": ("clk",), "\\fakeregfile_64x64": ("rclk", "wclk")}


def parse(lines):
    """Split a module body into cell blocks and other lines, keeping their order."""
    items = []
    i = 0
    while i < len(lines):
        line = lines[i]
        match = re.match(r"  cell (\S+) (\S+)$", line)
        if match:
            block = [line]
            i += 1
            while lines[i] != "  end":
                block.append(lines[i])
                i += 1
            block.append(lines[i])
            conns = {}
            params = {}
            for entry in block[1:-1]:
                c = re.match(r"    connect \\(\S+) (.*)$", entry)
                p = re.match(r"    parameter \\(\S+) (.*)$", entry)
                if c:
                    conns[c.group(1)] = c.group(2)
                elif p:
                    params[p.group(1)] = p.group(2)
            items.append({"type": match.group(1), "name": match.group(2), "conns": conns,
                          "params": params, "lines": block})
        else:
            items.append(line)
        i += 1
    return items


def main():
    source, target, clock = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(source).read().split("\n")
    out = []
    gates = 0
    flops = 0
    macros = 0
    i = 0
    while i < len(text):
        if not text[i].startswith("module "):
            out.append(text[i])
            i += 1
            continue
        start = i
        while text[i] != "end":
            i += 1
        items = parse(text[start + 1:i])
        enables = {}
        wires = []
        body = []
        for item in items:
            if isinstance(item, dict) and item["type"] == "\\ICGx1_ASAP7_75t_R":
                gclk = item["conns"]["GCLK"]
                if item["conns"]["CLK"] != clock or not gclk.startswith("\\"):
                    sys.exit(f"gate_enables: unexpected clock gate {item['name']}")
                enable = gclk + "__enable"
                enables[gclk] = enable
                wires.append(f"  wire {enable}")
                body.append([f"  cell $or {item['name']}",
                             "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
                             "    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH 1",
                             "    parameter \\Y_WIDTH 1",
                             f"    connect \\A {item['conns']['ENA']}",
                             f"    connect \\B {item['conns']['SE']}",
                             f"    connect \\Y {enable}", "  end"])
                gates += 1
            else:
                body.append(item)
        # names that flattening left for a gated clock
        changed = True
        while changed:
            changed = False
            for item in body:
                if isinstance(item, str):
                    alias = re.match(r"  connect (\\\S+) (\\\S+)$", item)
                    if alias:
                        left, right = alias.groups()
                        if left in enables and right not in enables:
                            enables[right] = enables[left]
                            changed = True
                        elif right in enables and left not in enables:
                            enables[left] = enables[right]
                            changed = True
        result = []
        for item in body:
            if isinstance(item, list):
                result.append(item)
            elif isinstance(item, dict):
                conns = item["conns"]
                if item["type"] in FLOPS and conns.get("CLK") in enables:
                    enable = enables[conns["CLK"]]
                    lines = [f"  cell $dffe {item['name']}"]
                    for name, value in item["params"].items():
                        lines.append(f"    parameter \\{name} {value}")
                    if item["type"] == "$dffe":
                        if item["params"].get("EN_POLARITY", "1") not in ("1", "1'1"):
                            sys.exit(f"gate_enables: low enable on gated clock, {item['name']}")
                        both = enable + "__and_" + str(flops)
                        wires.append(f"  wire {both}")
                        result.append([f"  cell $and {item['name']}__and",
                                       "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
                                       "    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH 1",
                                       "    parameter \\Y_WIDTH 1",
                                       f"    connect \\A {enable}", f"    connect \\B {conns['EN']}",
                                       f"    connect \\Y {both}", "  end"])
                        enable = both
                    else:
                        lines.append("    parameter \\EN_POLARITY 1")
                    for name, value in conns.items():
                        if name == "CLK":
                            value = clock
                        if name != "EN":
                            lines.append(f"    connect \\{name} {value}")
                    lines.append(f"    connect \\EN {enable}")
                    lines.append("  end")
                    result.append(lines)
                    flops += 1
                    continue
                # The miters give a macro's read data as a free input in every cycle, so the clock
                # of a macro behind its own gate adds nothing to what they prove: it goes to the
                # free clock.
                if item["type"] in MACROS:
                    lines = [item["lines"][0]]
                    for entry in item["lines"][1:-1]:
                        pin = re.match(r"    connect \\(\S+) (\\\S+)$", entry)
                        if pin and pin.group(1) in MACROS[item["type"]] and pin.group(2) in enables:
                            entry = f"    connect \\{pin.group(1)} {clock}"
                            macros += 1
                        lines.append(entry)
                    lines.append(item["lines"][-1])
                    item["lines"] = lines
                    item["conns"] = {name: (clock if name in MACROS[item["type"]] and value in enables else value)
                                     for name, value in conns.items()}
                    conns = item["conns"]
                for name, value in conns.items():
                    for word in re.findall(r"\\\S+", value):
                        if word in enables:
                            sys.exit(f"gate_enables: {word} reaches {item['type']} {item['name']}")
                if item["type"].startswith("$") and "CLK" in conns and conns["CLK"] != clock:
                    sys.exit(f"gate_enables: {item['name']} on clock {conns['CLK']}")
                result.append(item["lines"])
            else:
                alias = re.match(r"  connect (\\\S+) (\\\S+)$", item)
                if alias and alias.group(1) in enables and alias.group(2) in enables:
                    continue
                if item.startswith("  connect"):
                    for word in re.findall(r"\\\S+", item):
                        if word in enables:
                            sys.exit(f"gate_enables: {word} is aliased: {item}")
                result.append([item])
        out.append(text[start])
        out.extend(wires)
        for lines in result:
            out.extend(lines)
        out.append("end")
        i += 1
    open(target, "w").write("\n".join(out))
    print(f"gate_enables: {gates} clock gates, {flops} flops and {macros} macro clock pins moved to {clock}")


if __name__ == "__main__":
    main()
