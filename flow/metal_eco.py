#!/usr/bin/env python3
"""Spare cells for a gate-level patch, and the check of a metal-only ECO's result.

The patch is a Verilog fragment. A gate named by a function of the kit (INV, NAND2, AO21 and so
on, a cell name without its drive and threshold voltage) is a new gate; a cell named in full
(ICGx1_ASAP7_75t_R) is an existing instance, and each pin that it lists moves to the net given.
Nets declared as wires are new. Any other net is one of the layout, named as it is there or as
INSTANCE/PIN for the net on that pin, always as the layout has it before the patch.
"""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


def fail(message):
    raise SystemExit(f"metal ECO: {message}")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Patch

def read_patch(path):
    """New wires, new gates [(label, function, {pin: net})] and moved pins [(instance, cell, pin, net)]."""
    with open(path) as text:
        source = text.read()
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    wires = []
    gates = []
    moves = []
    labels = set()
    for statement in re.split(r";", source):
        statement = re.sub(r"^endmodule\b", "", statement.strip()).strip()
        if not statement:
            continue
        if re.match(r"^module\b", statement):
            continue
        found = re.match(r"^wire\s+(.*)$", statement, re.S)
        if found:
            for name in re.findall(IDENTIFIER, found.group(1) + " "):
                wires.append(plain(name))
            continue
        found = re.match(rf"^({IDENTIFIER})\s*({IDENTIFIER})\s*\((.*)\)\s*$", statement + " ", re.S)
        if not found:
            fail(f"{path}: can't read the statement '{' '.join(statement.split())[:80]}'")
        cell, label, body = plain(found.group(1)), plain(found.group(2)), found.group(3)
        pins = {}
        for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({IDENTIFIER})\s*\)", body + " "):
            if pin in pins:
                fail(f"{path}: {label} connects pin {pin} twice")
            pins[pin] = plain(net)
        if re.sub(rf"\.(\w+)\s*\(\s*({IDENTIFIER})\s*\)", "", body + " ").strip(" \n\t,"):
            fail(f"{path}: can't read every connection of {label}")
        if KIT_CELL.match(cell):
            for pin, net in pins.items():
                moves.append((label, cell, pin, net))
        else:
            if label in labels:
                fail(f"{path}: two gates are named {label}")
            labels.add(label)
            gates.append((label, cell, pins))
    if len(set(wires)) != len(wires):
        fail(f"{path}: a wire is declared twice")
    if not gates:
        fail(f"{path}: no new gate")
    return wires, gates, moves


def layout_nets(wires, gates, moves):
    """Layout nets that the patch reads, in order of first use."""
    found = []
    for _, _, pins in gates:
        for net in pins.values():
            if net not in wires and net not in found:
                found.append(net)
    for _, _, _, net in moves:
        if net not in wires and net not in found:
            found.append(net)
    return found


# Liberty

def read_liberty(folder):
    """Combinational single-output cells of the kit as {cell: (inputs, output, function)}, and constants."""
    cells = {}
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_SS_nldm_*.lib*")))
    if not files:
        fail(f"no Liberty files in {folder}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        pins = {}
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*(\w+)_ASAP7_75t_R\s*\)", line)
                if found:
                    if cell:
                        cells[cell] = pins
                    cell, pin, pins = found.group(1), None, {}
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)", line)
                if found:
                    pin = found.group(1)
                    pins[pin] = ["", None]
                    continue
                if re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line):
                    pins["sequential"] = None
                if pin is None:
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found:
                    pins[pin][0] = found.group(1)
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found:
                    pins[pin][1] = found.group(1)
        if cell:
            cells[cell] = pins
    library = {}
    for cell, pins in cells.items():
        if "sequential" in pins:
            continue
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
        inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
        if len(outputs) != 1 or pins[outputs[0]][1] is None:
            continue
        library[cell] = (inputs, outputs[0], pins[outputs[0]][1])
    return library


def evaluate(function, values):
    """A Liberty function on bit-parallel values {pin: int}."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    missing = names - set(values)
    if missing:
        fail(f"function {function} reads {', '.join(sorted(missing))}")
    return eval(expression, {}, dict(values))


def truth_table(function, inputs):
    width = 1 << len(inputs)
    mask = (1 << width) - 1
    values = {}
    for index, pin in enumerate(inputs):
        values[pin] = sum(1 << row for row in range(width) if row >> index & 1)
    return evaluate(function, values) & mask, values, mask


def base_cell(master):
    found = KIT_CELL.match(master)
    return found.group(1) if found else master


def function_cell(library, function):
    """The kit's smallest cell of a function family, which gives the gate's pins and logic."""
    family = [cell for cell in library if re.match(rf"^{re.escape(function)}x(p?\d+)f?$", cell)]
    if not family:
        fail(f"no cell of the function {function} in the kit")
    return sorted(family, key=lambda cell: (len(cell), cell))[0]


def implementation(library, function, master, ties):
    """Pin map {gate pin: spare pin} by which a spare of this master, with its other inputs left on
    their tie values, gives the function; None if it can't. The spare's own pin order is tried first."""
    gate_inputs, _, gate_function = library[function_cell(library, function)]
    cell = base_cell(master)
    if cell not in library:
        return None
    spare_inputs, _, spare_function = library[cell]
    if len(spare_inputs) < len(gate_inputs):
        return None
    if any(pin not in ties for pin in spare_inputs):
        return None
    table, values, mask = truth_table(gate_function, gate_inputs)
    orders = itertools.permutations(spare_inputs, len(gate_inputs))
    if set(gate_inputs) <= set(spare_inputs):
        orders = itertools.chain([tuple(gate_inputs)], orders)
    for order in orders:
        assignment = {pin: (mask if ties[pin] else 0) for pin in spare_inputs}
        for gate_pin, spare_pin in zip(gate_inputs, order):
            assignment[spare_pin] = values[gate_pin]
        if evaluate(spare_function, assignment) & mask == table:
            return dict(zip(gate_inputs, order))
    return None


# Layout

def read_layout(path):
    """The stage's dump: layout nets by patch name, moved pins, spares."""
    nets = {}
    pins = {}
    spares = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "net" and len(fields) == 5:
                _, reference, net, x, y = fields
                nets[reference] = (net, float(x), float(y))
            elif kind == "pin" and len(fields) == 7:
                _, instance, pin, master, net, x, y = fields
                pins[(plain(instance).replace("\\", ""), pin)] = (instance, master, net, float(x), float(y))
            elif kind == "spare" and len(fields) >= 6:
                _, name, master, x, y, output = fields[:6]
                inputs = {}
                for item in fields[6:]:
                    pin, net, driver = item.split(":")
                    inputs[pin] = (net, driver)
                spares.append({"name": name, "master": master, "x": float(x), "y": float(y),
                               "output": output, "inputs": inputs})
            else:
                fail(f"{path}:{number}: can't read '{line.strip()}'")
    return nets, pins, spares


def command_references(arguments):
    wires, gates, moves = read_patch(arguments.patch)
    with open(arguments.out, "w") as output:
        for net in layout_nets(wires, gates, moves):
            output.write(f"net {{{net}}}\n")
        for instance, cell, pin, net in moves:
            if net not in wires:
                fail(f"{arguments.patch}: {instance}/{pin} moves to {net}, which is no new wire")
            output.write(f"pin {{{instance}}} {pin} {cell}\n")
    return 0


def command_map(arguments):
    wires, gates, moves = read_patch(arguments.patch)
    library = read_liberty(arguments.liberty)
    nets, pins, spares = read_layout(arguments.layout)
    reach = arguments.reach

    # Every new wire has one driver, a new gate, and some load
    drivers = {}
    loads = {wire: [] for wire in wires}
    for label, function, connections in gates:
        cell = function_cell(library, function)
        inputs, output, _ = library[cell]
        expected = set(inputs) | {output}
        if set(connections) != expected:
            fail(f"{label} ({function}) must connect {', '.join(sorted(expected))}, "
                 f"not {', '.join(sorted(connections))}")
        if connections[output] not in wires:
            fail(f"{label} drives {connections[output]}, which is no new wire")
        if connections[output] in drivers:
            fail(f"{connections[output]} has two drivers, {drivers[connections[output]]} and {label}")
        drivers[connections[output]] = label
        for pin in inputs:
            if connections[pin] in wires:
                loads[connections[pin]].append((label, pin))
    for instance, cell, pin, net in moves:
        loads[net].append((instance, pin))
        key = (instance, pin)
        if key not in pins:
            fail(f"the layout has no pin {instance}/{pin}")
        if pins[key][1] != cell:
            fail(f"{instance} is a {pins[key][1]} in the layout, not a {cell}")
    for wire in wires:
        if wire not in drivers:
            fail(f"no new gate drives {wire}")
        if not loads[wire]:
            fail(f"nothing reads {wire}")
    for net in layout_nets(wires, gates, moves):
        if net not in nets:
            fail(f"the layout has no net {net}")

    # Spares free for the patch: output open, every input on a net that a tie cell drives
    constants = {cell: int(function) for cell, (inputs, _, function) in library.items()
                 if not inputs and function.strip() in ("0", "1")}
    for spare in spares:
        spare["inputs"] = {pin: (net, constants.get(base_cell(driver)))
                           for pin, (net, driver) in spare["inputs"].items()}
    free = [spare for spare in spares if spare["output"] == "-" and spare["inputs"]
            and all(tie is not None for _, tie in spare["inputs"].values())]

    def implementations(function, exact):
        found = []
        for spare in free:
            same = re.match(rf"^{re.escape(function)}x(p?\d+)f?$", base_cell(spare["master"])) is not None
            if same != exact:
                continue
            ties = {pin: tie for pin, (_, tie) in spare["inputs"].items()}
            pin_map = implementation(library, function, spare["master"], ties)
            if pin_map is not None:
                found.append((spare, pin_map))
        return found

    # Gates are mapped in the order in which most of their pins have a place, so that a gate that
    # reads or drives only new wires follows the gates at their other ends.
    chosen = {}
    used = set()
    lines = []
    remaining = list(gates)
    while remaining:
        best = None
        for gate in remaining:
            label, function, connections = gate
            inputs, output, _ = library[function_cell(library, function)]
            points = []
            for pin in inputs:
                net = connections[pin]
                if net in wires:
                    if drivers[net] in chosen:
                        points.append(chosen[drivers[net]][1])
                else:
                    points.append(nets[net][1:])
            for load, load_pin in loads[connections[output]]:
                if load in chosen:
                    points.append(chosen[load][1])
                elif (load, load_pin) in pins:
                    points.append(pins[(load, load_pin)][3:5])
            if best is None or len(points) > len(best[1]):
                best = (gate, points)
        gate, points = best
        label, function, connections = gate
        if not points:
            fail(f"{label} connects only to gates that connect to nothing placed")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        pick = None
        nearest = None
        for exact in (True, False):
            candidates = [(abs(spare["x"] - x) + abs(spare["y"] - y), spare["name"], spare, pin_map)
                          for spare, pin_map in implementations(function, exact) if spare["name"] not in used]
            candidates.sort(key=lambda item: item[:2])
            if candidates and (nearest is None or candidates[0][0] < nearest[0]):
                nearest = candidates[0]
            if candidates and candidates[0][0] <= reach:
                pick = candidates[0]
                break
        if pick is None:
            if nearest is None:
                fail(f"no free spare implements {function} (gate {label})")
            fail(f"no free spare implements {function} within {reach:.1f} um of ({x:.2f}, {y:.2f}) for gate "
                 f"{label}; the nearest is {nearest[1]} ({nearest[2]['master']}) at {nearest[0]:.2f} um")
        distance, name, spare, pin_map = pick
        used.add(name)
        chosen[label] = (spare, (spare["x"], spare["y"]), pin_map, distance, (x, y), len(points))
        remaining.remove(gate)

    # Plan for the stage
    with open(arguments.plan, "w") as plan:
        plan.write(f"# Generated by flow/metal_eco.py from {arguments.patch}\n")
        plan.write("set eco_new_nets {\n")
        for wire in wires:
            plan.write(f"    {{{wire}}}\n")
        plan.write("}\nset eco_gates {\n")
        for label, function, connections in gates:
            spare, _, pin_map, _, _, _ = chosen[label]
            inputs, output, _ = library[function_cell(library, function)]
            spare_output = library[base_cell(spare["master"])][1]
            connected = []
            for pin in inputs:
                net = connections[pin]
                connected.append(f"{pin_map[pin]} {{{net if net in wires else nets[net][0]}}}")
            plan.write(f"    {{{label} {spare['name']} {{{' '.join(connected)}}} {spare_output} "
                       f"{{{connections[output]}}}}}\n")
        plan.write("}\nset eco_moves {\n")
        for instance, cell, pin, net in moves:
            plan.write(f"    {{{{{pins[(instance, pin)][0]}}} {pin} {{{net}}}}}\n")
        plan.write("}\n")

    counts = {}
    for _, function, _ in gates:
        counts[function] = counts.get(function, 0) + 1
    lines.append(f"patch {arguments.patch}: {len(gates)} gates ("
                 + ", ".join(f"{count} {function}" for function, count in counts.items())
                 + f"), {len(moves)} pins moved, {len(wires)} new nets, "
                 f"{len(layout_nets(wires, gates, moves))} layout nets read")
    lines.append(f"spares: {len(spares)}, free {len(free)}; reach {reach:.1f} um, Manhattan, from the centroid "
                 "of the pins that a gate connects to the spare's centre")
    lines.append(f"{'gate':<16} {'function':<8} {'spare':<34} {'master':<22} {'distance':>9} "
                 f"{'centroid of pins':>18} pins  tied inputs")
    for label, function, connections in gates:
        spare, _, pin_map, distance, (x, y), count = chosen[label]
        tied = sorted(set(spare["inputs"]) - set(pin_map.values()))
        lines.append(f"{label:<16} {function:<8} {spare['name']:<34} {spare['master']:<22} {distance:6.2f} um "
                     f"({x:7.2f}, {y:7.2f}) {count:4d}  {' '.join(tied) if tied else '-'}")
    for instance, cell, pin, net in moves:
        lines.append(f"move {instance}/{pin} from {pins[(instance, pin)][2]} to {net}")
    with open(arguments.report, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


# Comparison of the DEF before and after

def def_sections(path):
    with open(path) as text:
        source = text.read()
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", source, re.S | re.M)
        if not found:
            fail(f"{path} has no {name} section")
        sections[name] = found.group(1)
    found = re.search(r"^DIEAREA .*?;", source, re.M)
    sections["DIEAREA"] = found.group(0) if found else None
    return sections


def entries(section):
    """Entries of a DEF section by name, as (connections, routing) text."""
    found = {}
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", entry)
        head = entry[:routed.start()] if routed else entry
        body = entry[routed.start():] if routed else ""
        found[name] = (" ".join(head.split()), " ".join(body.split()))
    return found


def component_places(section):
    found = {}
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        fields = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", entry)
        found[fields[0]] = (fields[1], place.groups() if place else None)
    return found


def command_compare(arguments):
    before = def_sections(arguments.before)
    after = def_sections(arguments.after)
    touched = set()
    if arguments.touched:
        with open(arguments.touched) as text:
            touched = {line.strip() for line in text if line.strip()}
    lines = []
    faults = []

    cells_before = component_places(before["COMPONENTS"])
    cells_after = component_places(after["COMPONENTS"])
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    changed = sorted(name for name in set(cells_before) & set(cells_after)
                     if cells_before[name] != cells_after[name])
    lines.append(f"cells: {len(cells_before)} before, {len(added)} added, {len(removed)} removed, "
                 f"{len(changed)} with another master, status, place or orientation")
    for name in (added + removed + changed)[:20]:
        lines.append(f"  {name}: {cells_before.get(name)} -> {cells_after.get(name)}")
    if added or removed or changed:
        faults.append("cells changed")
    for name in ("PINS", "SPECIALNETS", "DIEAREA"):
        same = before[name] == after[name]
        lines.append(f"{name.lower()}: {'unchanged' if same else 'CHANGED'}")
        if not same:
            faults.append(f"{name.lower()} changed")

    nets_before = entries(before["NETS"])
    nets_after = entries(after["NETS"])
    new = sorted(set(nets_after) - set(nets_before))
    gone = sorted(set(nets_before) - set(nets_after))
    pins_changed = sorted(name for name in set(nets_before) & set(nets_after)
                          if nets_before[name][0] != nets_after[name][0])
    wires_changed = sorted(name for name in set(nets_before) & set(nets_after)
                           if nets_before[name][1] != nets_after[name][1])
    others = [name for name in wires_changed if name not in touched and name not in pins_changed]
    lines.append(f"nets: {len(nets_before)} before, {len(new)} new, {len(gone)} removed, "
                 f"{len(pins_changed)} with other pins")
    lines.append(f"nets whose wires changed: {len(wires_changed) + len(new)} "
                 f"({len(new)} new, {len(wires_changed) - len(others)} touched by the patch, "
                 f"{len(others)} others)")
    for name in new:
        lines.append(f"  new {name}")
    for name in wires_changed:
        lines.append(f"  {'other' if name in others else 'touched'} {name}")
    untouched = sorted(set(pins_changed) - touched)
    if untouched or gone:
        faults.append(f"{len(untouched)} nets changed pins and {len(gone)} went that the patch does not touch")
    lines.append("compare: " + ("FAIL, " + "; ".join(faults) if faults else "PASS"))
    with open(arguments.report, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    references = commands.add_parser("references")
    references.add_argument("--patch", required=True)
    references.add_argument("--out", required=True)
    mapping = commands.add_parser("map")
    mapping.add_argument("--patch", required=True)
    mapping.add_argument("--layout", required=True, help="the stage's dump of the nets, pins and spares")
    mapping.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    mapping.add_argument("--reach", type=float, required=True, help="um, Manhattan")
    mapping.add_argument("--plan", required=True)
    mapping.add_argument("--report", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--before", required=True)
    compare.add_argument("--after", required=True)
    compare.add_argument("--touched", help="nets whose pins the patch changes, one a line")
    compare.add_argument("--report", required=True)
    arguments = parser.parse_args()
    run = {"references": command_references, "map": command_map, "compare": command_compare}
    return run[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
