#!/usr/bin/env python3
"""Functional patch of a routed netlist from the synthesis of changed RTL.

Both netlists are simulated bit-parallel on the same random values of every register output,
macro output and input port, which pair by name. A register, clock gate or macro input whose
function differs between them is changed. Its new fan-in cone is copied from the synthesized
netlist down to the nets whose values equal a net of the layout, which the copy then reads, and
the cells of the old cone that feed nothing else are removed. The patch is a Tcl file of data that
the ECO stage applies; equivalence of the result is proved at sign-off, since equal values on
random patterns only suggest equal functions.
"""

import argparse
import fnmatch
import glob
import gzip
import os
import random
import re
import sys

CONSTANTS = {"1'b0": 0, "1'b1": 1}


def plain(name):
    """A Verilog name without the escape, as the layout database holds it."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top="kolda_ipr"):
    """Ports as {name: (direction, width)} and instances as [(master, name, {pin: net})]."""
    with open(path) as text:
        source = text.read()
    start = source.find(f"module {top}")
    if start < 0:
        raise SystemExit(f"no module {top} in {path}")
    body = source[start:source.index("endmodule", start)]
    if re.search(r"^\s*assign\s", body, re.M):
        raise SystemExit(f"{path} has assign statements, which the patch does not follow")
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\S+)\s*;", body, re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    instances = []
    for master, name, pins in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        connections = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", pins)}
        instances.append((master, plain(name), connections))
    return ports, instances


def read_liberty(folder):
    """Pins of every standard cell as {base name: {pin: (direction, function)}}, and the sequential ones."""
    cells = {}
    sequential = set()
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_SS_nldm_*.lib*")))
    if not files:
        raise SystemExit(f"no Liberty files in {folder}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*(\w+)_ASAP7_75t_R\s*\)", line)
                if found:
                    cell = found.group(1)
                    cells[cell] = {}
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)", line)
                if found:
                    pin = found.group(1)
                    cells[cell][pin] = ["", None]
                    continue
                found = re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line)
                if found:
                    sequential.add(cell)
                    continue
                if pin is None:
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found:
                    cells[cell][pin][0] = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found:
                    cells[cell][pin][1] = found.group(1)
    return cells, sequential


def base_name(master):
    found = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", master)
    return found.group(1) if found else None


class Design:
    """A flat netlist with its drivers, loads and a bit-parallel simulation."""

    def __init__(self, path, library, sequential, width):
        self.path = path
        self.ports, instances = read_netlist(path)
        self.width = width
        self.mask = (1 << width) - 1
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.kind = {}
        for master, name, pins in instances:
            base = base_name(master)
            if base is None:
                kind = "macro"
                outputs = {pin for pin in pins if re.match(r"^(rd_out|RD|Q)", pin)}
            elif base not in library:
                raise SystemExit(f"{path}: no Liberty function for {master}")
            else:
                kind = "sequential" if base in sequential else "logic"
                if re.match(r"^(TAPCELL|FILLER|DECAP)", base):
                    kind = "physical"
                outputs = {pin for pin in pins if library[base].get(pin, ("",))[0] == "output"}
            self.cells[name] = (master, base, pins, outputs)
            self.kind[name] = kind
            for pin, net in pins.items():
                if net in CONSTANTS or net == "":
                    continue
                if pin in outputs:
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.library = library
        self.values = {}
        self.functions = {}

    def leaf_value(self, key):
        return random.Random(key).getrandbits(self.width)

    def compile(self, base, pin):
        function = self.library[base][pin][1]
        if function is None:
            raise SystemExit(f"{self.path}: {base} pin {pin} has no function")
        key = (base, pin)
        if key not in self.functions:
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|").strip()
            if expression in ("0", "1"):
                expression = "0" if expression == "0" else "-1"
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            self.functions[key] = (names, eval(f"lambda {', '.join(names)}: {expression}"))
        return self.functions[key]

    def value(self, net):
        """Simulated value of a net, every bit one random pattern."""
        if net in CONSTANTS:
            return self.mask if CONSTANTS[net] else 0
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = self.leaf_value("net " + current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, base, pins, outputs = self.cells[name]
            if self.kind[name] != "logic":
                self.values[current] = self.leaf_value(f"cell {name} {pin}")
                stack.pop()
                continue
            names, function = self.compile(base, pin)
            missing = [pins[input_pin] for input_pin in names
                       if pins.get(input_pin, "") not in CONSTANTS and pins.get(input_pin, "") not in self.values]
            if any(pins.get(input_pin, "") == "" for input_pin in names):
                raise SystemExit(f"{self.path}: {name} pin {names} unconnected")
            if missing:
                stack.extend(missing)
                continue
            arguments = [self.value(pins[input_pin]) if pins[input_pin] in CONSTANTS else self.values[pins[input_pin]]
                         for input_pin in names]
            self.values[current] = function(*arguments) & self.mask
            stack.pop()
        return self.values[net]

    def leaf_key(self, net):
        """The name under which a leaf takes its value, or None for a net that logic drives."""
        if net in CONSTANTS:
            return None
        if net not in self.driver:
            return "net " + net
        name, pin = self.driver[net]
        return None if self.kind[name] == "logic" else f"cell {name} {pin}"

    def support(self, net, limit):
        """Leaves of a net's cone, or None once there are more than limit of them."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current in CONSTANTS:
                continue
            seen.add(current)
            key = self.leaf_key(current)
            if key is not None:
                leaves.add(key)
                if len(leaves) > limit:
                    return None
                continue
            name, _ = self.driver[current]
            master, base, pins, outputs = self.cells[name]
            stack.extend(input_net for pin, input_net in pins.items() if pin not in outputs)
        return leaves

    def leaves(self, net):
        """Every leaf of a net's cone, kept for each net on the way."""
        if not hasattr(self, "leaf_sets"):
            self.leaf_sets = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.leaf_sets:
                stack.pop()
                continue
            if current in CONSTANTS:
                self.leaf_sets[current] = frozenset()
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.leaf_sets[current] = frozenset([key])
                stack.pop()
                continue
            name, _ = self.driver[current]
            master, base, pins, outputs = self.cells[name]
            inputs = [input_net for pin, input_net in pins.items() if pin not in outputs]
            missing = [input_net for input_net in inputs if input_net not in self.leaf_sets]
            if missing:
                stack.extend(missing)
                continue
            self.leaf_sets[current] = frozenset().union(*(self.leaf_sets[input_net] for input_net in inputs))
            stack.pop()
        return self.leaf_sets[net]

    def exact(self, net, patterns, width):
        """A net's value on every assignment of its leaves, which patterns gives by leaf key."""
        mask = (1 << width) - 1
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in CONSTANTS:
                values[current] = mask if CONSTANTS[current] else 0
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                values[current] = patterns[key]
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, base, pins, outputs = self.cells[name]
            names, function = self.compile(base, pin)
            missing = [pins[input_pin] for input_pin in names if pins[input_pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = function(*[values[pins[input_pin]] for input_pin in names]) & mask
            stack.pop()
        return values[net]

    def sinks(self):
        """Inputs whose function the patch must keep: register data and clock gate enables, macro inputs."""
        found = {}
        for name, (master, base, pins, outputs) in self.cells.items():
            kind = self.kind[name]
            if kind == "sequential":
                for pin in ("D", "ENA"):
                    if pin in pins:
                        found[(name, pin)] = pins[pin]
            elif kind == "macro":
                for pin, net in pins.items():
                    if pin not in outputs and not pin.startswith("clk"):
                        found[(name, pin)] = net
        return found

    def cone_nets(self, net):
        """Nets in the fan-in of a net, itself included, down to registers, macros and ports."""
        nets = {net}
        for name in self.cone(net):
            master, base, pins, outputs = self.cells[name]
            nets.update(input_net for pin, input_net in pins.items() if input_net not in CONSTANTS)
        return sorted(nets)

    def cone(self, net):
        """Combinational cells in the fan-in of a net, down to registers, macros and ports."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in self.driver:
                continue
            name, _ = self.driver[current]
            if name in seen or self.kind[name] != "logic":
                continue
            seen.add(name)
            stack.extend(net for pin, net in self.cells[name][2].items() if pin not in self.cells[name][3])
        return seen


def enumeration(count):
    """Leaf values that together take every assignment of count leaves, one bit each."""
    width = 1 << count
    patterns = []
    for index in range(count):
        block = 1 << index
        if block >= 8:
            unit = b"\x00" * (block // 8) + b"\xff" * (block // 8)
        else:
            unit = bytes([{1: 0xAA, 2: 0xCC, 4: 0xF0}[block]])
        patterns.append(int.from_bytes(unit * (width // 8 // len(unit) or 1), "little") & ((1 << width) - 1))
    return width, patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed design")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--patch", required=True, help="Tcl data file for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--exact-leaves", type=int, default=22,
                        help="a net of the layout stands in for one of the synthesis only if the two are proved equal "
                             "over every assignment of at most this many leaves")
    parser.add_argument("--buffer-loads", type=int, default=-1,
                        help="new loads on a net of the layout go through a buffer of their own where there are more "
                             "than this many (0: on every such net), so that the layout's own paths keep their "
                             "timing; below 0 never")
    parser.add_argument("--buffer-nets", metavar="FILE",
                        help="file of nets of the layout, one a line, whose new loads go through a buffer of their "
                             "own, such as those whose slack can't take the loads; in place of --buffer-loads")
    parser.add_argument("--reads", metavar="FILE",
                        help="writes the nets of the layout that new cells read, one a line")
    parser.add_argument("--buffer", default="BUFx4f_ASAP7_75t_R")
    parser.add_argument("--drive", action="store_true",
                        help="new gates of the smallest drive take the next drive and low threshold voltage, since "
                             "they are placed among locked cells, often far from their loads")
    parser.add_argument("--support", nargs="+", metavar="PATTERN",
                        help="registers (instance name patterns) whose input is changed too where its synthesized cone "
                             "reads a leaf that the layout's cone does not; with it, a net of the layout also stands in "
                             "for one of the synthesis with the same values on the random patterns and the same leaves, "
                             "and sign-off's equivalence check is the proof")
    parser.add_argument("--reform", nargs="+", metavar="PATTERN",
                        help="registers (instance name patterns) taken as changed although their function is the "
                             "same, because the synthesis builds their cones in another form than the layout, which "
                             "the equivalence check cannot match; the layout then carries the synthesized form")
    arguments = parser.parse_args()

    library, sequential = read_liberty(arguments.liberty)
    layout = Design(arguments.layout, library, sequential, arguments.patterns)
    synth = Design(arguments.synth, library, sequential, arguments.patterns)
    report = [f"layout {arguments.layout}: {len(layout.cells)} cells",
              f"synthesis {arguments.synth}: {len(synth.cells)} cells",
              f"{arguments.patterns} random patterns on register outputs, macro outputs and input ports"]

    # Sinks pair by instance and pin. Scan ports and the layout's own scan wiring have no
    # counterpart in synthesis and are not sinks.
    layout_sinks = layout.sinks()
    synth_sinks = synth.sinks()
    unpaired = sorted(f"{name}/{pin}" for name, pin in synth_sinks if (name, pin) not in layout_sinks)
    if unpaired:
        raise SystemExit("registers or macro pins of the synthesis missing from the layout: " + ", ".join(unpaired[:10]))
    changed = []
    for key in sorted(synth_sinks):
        if synth.value(synth_sinks[key]) != layout.value(layout_sinks[key]):
            changed.append(key)
    # Random patterns seldom meet a change that sits behind wide comparisons, such as a new term of
    # an enable that also needs a tag to match. Such a change gives the cone leaves that the old one
    # lacks.
    if arguments.support:
        by_values = set(changed)
        for key in sorted(synth_sinks):
            if key in by_values or not any(fnmatch.fnmatchcase(key[0], pattern) for pattern in arguments.support):
                continue
            if not synth.leaves(synth_sinks[key]) <= layout.leaves(layout_sinks[key]):
                changed.append(key)
        report.append(f"sinks changed by their values: {len(by_values)}, by new leaves: {len(changed) - len(by_values)}")
    if arguments.reform:
        taken = set(changed)
        reformed = [key for key in sorted(synth_sinks) if key not in taken
                    and any(fnmatch.fnmatchcase(key[0], pattern) for pattern in arguments.reform)]
        unmatched = [pattern for pattern in arguments.reform
                     if not any(fnmatch.fnmatchcase(name, pattern) for name, _ in synth_sinks)]
        if unmatched:
            raise SystemExit("--reform names no register: " + ", ".join(unmatched))
        changed += reformed
        report.append(f"sinks taken as changed for their form alone: {len(reformed)}")
        for name, pin in reformed:
            report.append(f"  reformed {name}/{pin}")
    outputs = [name for name, (direction, _) in synth.ports.items() if direction == "output"]
    report.append(f"sinks compared: {len(synth_sinks)}, changed: {len(changed)}")
    for name, pin in changed:
        report.append(f"  changed {name}/{pin}")
    if not changed:
        raise SystemExit("no register or macro input differs: nothing to patch")

    # Layout nets by value; the old cones' nets come first
    old_cells = set()
    for key in changed:
        old_cells |= layout.cone(layout_sinks[key])
    by_value = {}
    candidates = {}
    for net in list(layout.driver) + [net for net in layout.loads if net not in layout.driver]:
        value = layout.value(net)
        driver = layout.driver.get(net, (None,))[0]
        rank = (0 if driver in old_cells else 1, len(layout.loads.get(net, [])))
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)
        if arguments.support:
            candidates.setdefault(value, []).append((rank, net))

    # New cells from the synthesized cones, down to nets that the layout has
    new_cells = []
    new_nets = {}
    reused = {}
    count = 0

    def proved_equal(net, layout_net):
        """Exact comparison over every assignment of the two cones' leaves, where they are few."""
        leaves = synth.support(net, arguments.exact_leaves)
        if leaves is None:
            return False
        other = layout.support(layout_net, arguments.exact_leaves)
        if other is None or len(leaves | other) > arguments.exact_leaves:
            return False
        keys = sorted(leaves | other)
        width, patterns = enumeration(max(len(keys), 3))
        by_key = dict(zip(keys, patterns))
        return synth.exact(net, by_key, width) == layout.exact(layout_net, by_key, width)

    def resolve(net):
        nonlocal count
        value = synth.value(net)
        if net in reused:
            return reused[net]
        if value in by_value and proved_equal(net, by_value[value][1]):
            reused[net] = by_value[value][1]
            return by_value[value][1]
        if arguments.support and value in candidates:
            leaves = synth.leaves(net)
            for _, layout_net in sorted(candidates[value]):
                if layout.leaves(layout_net) == leaves:
                    reused[net] = layout_net
                    return layout_net
        if net in new_nets:
            return new_nets[net]
        if net not in synth.driver or net in CONSTANTS:
            raise SystemExit(f"net {net} of the synthesis has no equal in the layout and no driver to copy")
        name, pin = synth.driver[net]
        master, base, pins, outputs = synth.cells[name]
        if synth.kind[name] != "logic":
            raise SystemExit(f"changed logic reads {name}/{pin}, which the layout lacks")
        count += 1
        cell_name = f"{arguments.prefix}{count}"
        connections = {}
        for output_pin in outputs:
            new_nets[pins[output_pin]] = f"{arguments.prefix}net_{count}_{output_pin}"
            connections[output_pin] = new_nets[pins[output_pin]]
        new_cells.append((cell_name, master, name, connections))
        for input_pin, input_net in pins.items():
            if input_pin in outputs:
                continue
            if input_net in CONSTANTS:
                raise SystemExit(f"{name}/{input_pin} is tied to a constant; the patch adds no tie cells")
            connections[input_pin] = resolve(input_net)
        return new_nets[net]

    reconnect = []
    for key in changed:
        reconnect.append((key[0], key[1], resolve(synth_sinks[key])))

    # Cells of the old cones that feed nothing once the sinks are reconnected
    load_count = {net: len(loads) for net, loads in layout.loads.items()}
    for name, pin, net in reconnect:
        load_count[layout.cells[name][2][pin]] -= 1
        # a sink that reads a net of the layout directly keeps that net's driver
        if net in layout.driver or net in layout.loads:
            load_count[net] = load_count.get(net, 0) + 1
    for cell_name, master, source, connections in new_cells:
        for pin, net in connections.items():
            if net in layout.driver or net in layout.loads:
                if pin not in synth.cells[source][3]:
                    load_count[net] = load_count.get(net, 0) + 1
    port_nets = set(layout.ports)
    removed = []
    queue = [layout.cells[name][2][pin] for name, pin, _ in reconnect]
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net in port_nets or net not in layout.driver:
            continue
        name, _ = layout.driver[net]
        if layout.kind[name] != "logic" or name in removed:
            continue
        master, base, pins, outputs = layout.cells[name]
        if any(load_count.get(pins[pin], 0) > 0 or pins[pin] in port_nets for pin in outputs):
            continue
        removed.append(name)
        for pin, input_net in pins.items():
            if pin not in outputs and input_net not in CONSTANTS:
                load_count[input_net] -= 1
                queue.append(input_net)

    # A net that the patch reads must keep its driver
    swept = set(removed)
    read_nets = {net for _, _, net in reconnect}
    for cell_name, master, source, connections in new_cells:
        read_nets.update(net for pin, net in connections.items() if pin not in synth.cells[source][3])
    lost = sorted(net for net in read_nets if net in layout.driver and layout.driver[net][0] in swept)
    if lost:
        raise SystemExit(f"the sweep removed the drivers of {len(lost)} nets that the patch reads, such as {lost[0]}")

    # Stronger new gates
    if arguments.drive:
        stronger = 0
        for index, (cell_name, master, source, connections) in enumerate(new_cells):
            base = base_name(master)
            found = re.match(r"^(\w+)x1$", base or "")
            if not found or f"{found.group(1)}x2" not in library:
                continue
            if set(library[f"{found.group(1)}x2"]) != set(library[base]):
                continue
            new_cells[index] = (cell_name, f"{found.group(1)}x2_ASAP7_75t_L", source, connections)
            stronger += 1
        report.append(f"new gates given the next drive and low threshold voltage: {stronger}")

    # Buffers for layout nets that the new cells load heavily
    chosen = None
    if arguments.buffer_nets:
        with open(arguments.buffer_nets) as text:
            chosen = set(text.read().split())
        unknown = sorted(net for net in chosen if net not in layout.driver and net not in layout.loads)
        if unknown:
            raise SystemExit(f"--buffer-nets names nets that the layout lacks, such as {unknown[0]}")
    if arguments.reads:
        with open(arguments.reads, "w") as output:
            for net in sorted(net for net in read_nets if net in layout.driver or net in layout.loads):
                output.write(net + "\n")
    if arguments.buffer_loads >= 0 or chosen is not None:
        new_loads = {}
        for index, (cell_name, master, source, connections) in enumerate(new_cells):
            for pin, net in connections.items():
                if pin not in synth.cells[source][3] and (net in layout.driver or net in layout.loads):
                    new_loads.setdefault(net, []).append((index, pin))
        buffers = 0
        for net, loads in sorted(new_loads.items()):
            if chosen is not None:
                if net not in chosen:
                    continue
            elif len(loads) <= arguments.buffer_loads:
                continue
            buffers += 1
            buffer_name = f"{arguments.prefix}buffer_{buffers}"
            buffer_net = f"{arguments.prefix}net_buffer_{buffers}"
            new_nets[f"buffer {net}"] = buffer_net
            for index, pin in loads:
                new_cells[index][3][pin] = buffer_net
            new_cells.append((buffer_name, arguments.buffer, None, {"A": net, "Y": buffer_net}))
        if chosen is not None:
            report.append(f"buffers for the {len(chosen)} layout nets named in {arguments.buffer_nets}: {buffers}")
        else:
            report.append(f"buffers for layout nets with more than {arguments.buffer_loads} new loads: {buffers}")

    report.append(f"cells added: {len(new_cells)}, cells removed: {len(removed)}, "
                  f"layout nets read by the new cells: {len(set(reused.values()))}")
    for cell_name, master, source, connections in new_cells:
        report.append(f"  add {cell_name} {master} (synthesis {source})")
    for name in removed:
        report.append(f"  remove {name} {layout.cells[name][0]}")
    for name, pin, net in reconnect:
        report.append(f"  connect {name}/{pin} to {net}")

    with open(arguments.patch, "w") as output:
        output.write(f"# Generated by flow/functional_eco.py from {arguments.layout} and {arguments.synth}\n")
        output.write("set eco_new_cells {\n")
        for cell_name, master, source, connections in new_cells:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            output.write(f"    {{{cell_name} {master} {{{pins}}}}}\n")
        output.write("}\nset eco_new_nets {\n")
        for net in sorted(new_nets.values()):
            output.write(f"    {{{net}}}\n")
        output.write("}\nset eco_reconnect {\n")
        for name, pin, net in reconnect:
            output.write(f"    {{{{{name}}} {pin} {{{net}}}}}\n")
        output.write("}\nset eco_removed {\n")
        for name in removed:
            output.write(f"    {{{name}}}\n")
        output.write("}\n")
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report[:8]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
