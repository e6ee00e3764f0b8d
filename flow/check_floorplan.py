#!/usr/bin/env python3
"""Holds the floorplan and the placed DEF to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 0.52
ASPECT = 1.5
CHANNEL_UM = 20.0
CFL_CHANNEL_UM = 12.0
CHAINS = 16
TOP_SIGNAL_LAYER = 7
SUPPLY_PIN_LAYER = "M9"
ROW_HEIGHT = 270
SPARE_PREFIX = "spare_"
# Repair may put buffers and inverter pairs into a chain.
REPEATERS = ("BUF", "INV", "HB", "CKINV")

failures = []


def check(condition, text):
    print(("PASS " if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}, "special_pins": {}}
    section = None
    with open(path) as text:
        lines = text.read().split("\n")
    statement = ""
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
            section = None
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        body = statement.strip()
        statement = ""
        if not body.startswith("-"):
            continue
        if section == "COMPONENTS":
            found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
            if found:
                name, master, status, x, y, orient = found.groups()
                design["components"][unescape(name)] = (master, int(x), int(y), orient, status)
            else:
                master = body.split()[2]
                design["components"][unescape(body.split()[1])] = (master, None, None, None, "UNPLACED")
        elif section == "PINS":
            name = unescape(body.split()[1])
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", body)
            shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            box = None
            if placed and shape:
                x, y = int(placed.group(1)), int(placed.group(2))
                left, bottom, right, top = (int(value) for value in shape.groups())
                box = (x + left, y + bottom, x + right, y + top)
            entry = (layers, box)
            if "+ SPECIAL" in body:
                design["special_pins"][name] = entry
            else:
                design["pins"][name] = entry
        elif section == "BLOCKAGES":
            if "PLACEMENT" in body:
                numbers = [int(value) for value in re.findall(r"-?\d+", body.split("RECT", 1)[1])]
                design["blockages"].append(("SOFT" in body, numbers[:4]))
        elif section == "NETS":
            name = unescape(body.split()[1])
            pins = body.split(";")[0].split(" + ")[0]
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins)]
            design["nets"][name] = connections
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", body))
            design.setdefault("net_layers", set()).update(layers)
    return design


def core_box(design):
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + ROW_HEIGHT
    return x0, y0, x1, y1


def macro_box(design, sizes, name):
    master, x, y, orient, status = design["components"][name]
    width, height = sizes[master]
    dbu = design["dbu"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * dbu), y + round(height * dbu), orient, status


def find_macro(design, master, path):
    names = [name for name, entry in design["components"].items() if entry[0] == master and path in name]
    return names[0] if len(names) == 1 else None


def check_floorplan(design, sizes):
    dbu = design["dbu"]
    x0, y0, x1, y1 = core_box(design)
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    check(abs(width / height - ASPECT) < 0.01, f"core {width:.2f} x {height:.2f} um is 1.5:1 ({width / height:.3f})")
    cell_area = 0.0
    macro_area = 0.0
    for master, *_ in design["components"].values():
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fake"):
            macro_area += area
        elif not master.startswith("TAPCELL"):
            cell_area += area
    utilization = (cell_area + macro_area) / (width * height)
    check(abs(utilization - UTILIZATION) < 0.005, f"floorplan utilization {utilization:.3f} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")


def check_placed(design, sizes):
    dbu = design["dbu"]
    x0, y0, x1, y1 = core_box(design)
    die = design["die"]

    # Utilization after placement. Filler and decap cells only fill the gaps that routing leaves.
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in design["components"].values()
                    if not master.startswith(("FILLER", "DECAP")))
    utilization = cell_area / ((x1 - x0) * (y1 - y0) / dbu / dbu)
    check(utilization < 0.70, f"placed utilization {utilization:.3f}, taps included, below 0.70")
    unplaced = [name for name, entry in design["components"].items() if entry[4] == "UNPLACED"]
    check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

    # Macros
    line = {}
    for path in ("u_line_y0", "u_line_y1", "u_line_c0", "u_line_c1"):
        name = find_macro(design, "fakeram_256x128", "u_nbr_store." + path + ".")
        check(name is not None, f"one fakeram_256x128 under u_nbr_store.{path}")
        if name is None:
            return
        line[path] = macro_box(design, sizes, name)
    channel = round(CHANNEL_UM * dbu)
    y0_box, y1_box, c0_box, c1_box = line["u_line_y0"], line["u_line_y1"], line["u_line_c0"], line["u_line_c1"]
    check(y0_box[0] == x0 and y0_box[1] == y0 and y0_box[4] == "FN", "u_line_y0 flush with the south-west corner, mirrored (pins east)")
    check(y1_box[0] == y0_box[2] + channel and y1_box[1] == y0 and y1_box[4] == "N", "u_line_y1 20 um east of u_line_y0, unrotated (pins west)")
    check(c1_box[2] == x1 and c1_box[1] == y0 and c1_box[4] == "N", "u_line_c1 flush with the south-east corner, unrotated (pins west)")
    check(c0_box[2] == c1_box[0] - channel and c0_box[1] == y0 and c0_box[4] == "FN", "u_line_c0 20 um west of u_line_c1, mirrored (pins east)")
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
    cfl_boxes = []
    for path in ("u_cfl_buf0", "u_cfl_buf1"):
        name = find_macro(design, "fakeregfile_64x64", "u_cfl." + path + ".")
        check(name is not None, f"one fakeregfile_64x64 under u_cfl.{path}")
        if name is None:
            return
        box = macro_box(design, sizes, name)
        cfl_boxes.append(box)
        check(box[2] < centre[0] and box[1] > y1_box[3] and box[3] <= y1, f"{path} west of the centre, above the luma pair")
    buf0_box, buf1_box = cfl_boxes
    check(buf0_box[4] == "FN" and buf1_box[4] == "N" and buf1_box[0] == buf0_box[2] + round(CFL_CHANNEL_UM * dbu)
          and buf1_box[1] == buf0_box[1], "CfL buffers face each other across a 12 um channel")
    for path, box in list(line.items()) + [("u_cfl_buf", box) for box in cfl_boxes]:
        check(box[5] == "FIXED", f"{path} fixed")

    # Keep-outs
    macros = [box for box in line.values()] + cfl_boxes
    hard = [rect for soft, rect in design["blockages"] if not soft]
    soft = [rect for soft, rect in design["blockages"] if soft]
    for box in macros:
        covered = any(rect[0] < box[0] and rect[1] <= box[1] and rect[2] > box[2] and rect[3] > box[3] for rect in hard)
        check(covered, f"hard halo around the macro at ({box[0] / dbu:.2f}, {box[1] / dbu:.2f})")
    for west, east in ((y0_box[2], y1_box[0]), (c0_box[2], c1_box[0])):
        inside = any(rect[0] > west and rect[2] < east for rect in soft)
        check(inside, f"soft blockage in the SRAM channel from {west / dbu:.2f} to {east / dbu:.2f} um")
    intruders = 0
    for name, (master, x, y, orient, status) in design["components"].items():
        if master.startswith("fake") or x is None:
            continue
        width, height = sizes[master]
        right = x + round(width * dbu)
        top = y + round(height * dbu)
        for rect in hard:
            if x < rect[2] and right > rect[0] and y < rect[3] and top > rect[1]:
                intruders += 1
                break
    check(intruders == 0, f"no cell inside a hard keep-out ({intruders} found)")

    # Pins by prefix
    pins = design["pins"]
    die_x0, die_y0, die_x1, die_y1 = die
    middle = (die_x0 + die_x1) / 2
    clock = pins.get("clk", (None, None))[1]
    check(clock is not None and clock[3] == die_y1 and abs((clock[0] + clock[2]) / 2 - middle) <= dbu,
          "clk at the middle of the north edge")
    luma_top = max(y0_box[3], y1_box[3])
    chroma_top = max(c0_box[3], c1_box[3])
    sides = defaultdict(list)
    for name, (layers, location) in pins.items():
        if location is None:
            sides["unplaced"].append(name)
            continue
        left, bottom, right, top = location
        if name.startswith(("desc_", "res_")):
            good = left == die_x0 and bottom > luma_top
            rule = "west edge above the luma pair"
        elif name.startswith("recon_"):
            good = right == die_x1 and bottom > chroma_top
            rule = "east edge above the chroma pair"
        elif name.startswith(("ext_", "edge_")):
            good = top == die_y1 and clock is not None and right < clock[0]
            rule = "north edge west of clk"
        elif name.startswith(("rst_n", "scan_")):
            good = top == die_y1
            rule = "north edge"
        else:
            continue
        if not good:
            sides[rule].append(name)
    for rule in ("west edge above the luma pair", "east edge above the chroma pair", "north edge west of clk", "north edge"):
        check(not sides[rule], f"pins on the {rule} ({len(sides[rule])} misplaced{': ' + ', '.join(sorted(sides[rule])[:4]) if sides[rule] else ''})")
    check(not sides["unplaced"], f"every pin placed ({len(sides['unplaced'])} unplaced)")

    # Routing layers
    signal_layers = {layer for layers, location in pins.values() for layer in layers}
    signal_layers |= design.get("net_layers", set())
    high = sorted(layer for layer in signal_layers if int(layer[1:]) > TOP_SIGNAL_LAYER)
    check(not high, f"signal pins and wires on M1 to M7 ({', '.join(high) or 'none above'})")
    for supply in ("VDD", "VSS"):
        layers = design["special_pins"].get(supply, ([], None))[0]
        check(layers and set(layers) == {SUPPLY_PIN_LAYER}, f"{supply} block pins on {SUPPLY_PIN_LAYER} ({len(layers)} shapes)")

    # Scan chains
    masters = {name: entry[0] for name, entry in design["components"].items()}
    readers = defaultdict(list)
    driven = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            readers[net].append((inst, pin))
            if inst != "PIN" and masters.get(inst, "").startswith("SDF") and pin == "QN":
                driven[inst] = net
            if inst != "PIN" and masters.get(inst, "").startswith(REPEATERS) and pin == "Y":
                driven[inst] = net
    port_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net

    def next_stop(net, seen):
        for inst, pin in readers[net]:
            if inst == "PIN" and pin.startswith("scan_out["):
                yield ("port", pin)
            elif masters.get(inst, "").startswith("SDF") and pin == "SI":
                yield ("flop", inst)
            elif masters.get(inst, "").startswith(REPEATERS) and pin == "A" and inst not in seen:
                seen.add(inst)
                yield from next_stop(driven.get(inst, ""), seen)

    lengths = {}
    visited = set()
    broken = []
    for index in range(CHAINS):
        net = port_net.get(f"scan_in[{index}]")
        count = 0
        end = None
        while net is not None:
            stops = list(next_stop(net, set()))
            flops = [inst for kind, inst in stops if kind == "flop"]
            ports = [pin for kind, pin in stops if kind == "port"]
            if len(flops) == 1 and not ports:
                flop = flops[0]
                if flop in visited:
                    broken.append(f"chain {index} loops at {flop}")
                    break
                visited.add(flop)
                count += 1
                net = driven.get(flop)
            else:
                end = ports[0] if len(ports) == 1 and not flops else None
                if end is None:
                    broken.append(f"chain {index} forks or stops after {count} flops")
                break
        if end != f"scan_out[{index}]":
            broken.append(f"chain {index} ends at {end}")
        lengths[index] = count
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    plain_flops = [name for name, master in masters.items() if master.startswith("DFF")]
    check(not plain_flops, f"every flop is a scan flop ({len(plain_flops)} plain)")
    check(not broken, f"16 chains from scan_in to scan_out ({'; '.join(broken[:3]) or 'all whole'})")
    check(visited == scan_flops, f"every scan flop in one chain ({len(visited)} of {len(scan_flops)})")
    spread = max(lengths.values()) - min(lengths.values()) if lengths else 0
    check(spread <= 1, f"chains balanced within one flop ({min(lengths.values())} to {max(lengths.values())})")


def check_spares(spares, placed):
    """Spare cells as the spares stage placed and tied them, with no design net on their pins."""
    before = {name: entry for name, entry in spares["components"].items() if name.startswith(SPARE_PREFIX)}
    after = {name: entry for name, entry in placed["components"].items() if name.startswith(SPARE_PREFIX)}
    check(len(before) > 0, f"spare cells in the spares stage ({len(before)})")
    changed = sorted(name for name, entry in before.items() if after.get(name) != entry)
    added = sorted(set(after) - set(before))
    check(not changed, f"every spare cell as placed, fixed and of its own master ({len(changed)} changed or gone"
          f"{': ' + ', '.join(changed[:4]) if changed else ''})")
    check(not added, f"no spare cell added after the spares stage ({len(added)} found)")
    fixed = [name for name, entry in after.items() if entry[4] != "FIXED"]
    check(not fixed, f"spare cells fixed ({len(fixed)} movable)")

    tie_nets = {name: sorted(pins) for name, pins in spares["nets"].items() if name.startswith(SPARE_PREFIX)}
    rewired = sorted(name for name, pins in tie_nets.items() if sorted(placed["nets"].get(name, [])) != pins)
    check(tie_nets and not rewired, f"{len(tie_nets)} spare tie nets as tied ({len(rewired)} changed"
          f"{': ' + ', '.join(rewired[:4]) if rewired else ''})")
    foreign = sorted(name for name, pins in placed["nets"].items()
                     if not name.startswith(SPARE_PREFIX) and any(inst.startswith(SPARE_PREFIX) for inst, _ in pins))
    check(not foreign, f"no design net on a spare pin ({len(foreign)} found{': ' + ', '.join(foreign[:4]) if foreign else ''})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default="build/floorplan/kolda_ipr.def")
    parser.add_argument("--placed", default="build/place/kolda_ipr.def")
    parser.add_argument("--setup", default="flow/setup.tcl")
    parser.add_argument("--spares", help="DEF of the spares stage; by default the one beside the floorplan's folder")
    arguments = parser.parse_args()
    if arguments.spares is None:
        arguments.spares = os.path.join(os.path.dirname(os.path.dirname(arguments.floorplan)), "spares",
                                        os.path.basename(arguments.floorplan))

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeregfile_64x64.lef")]
    for path in lefs + [arguments.floorplan, arguments.spares, arguments.placed, arguments.setup]:
        if not os.path.isfile(path):
            print(f"FAIL missing {path}")
            return 1
    sizes = read_lef_sizes(lefs)

    # Routing layers of the flow
    with open(arguments.setup) as setup:
        settings = setup.read()
    check(re.search(r"set_routing_layers\s+-signal\s+M[12]-M7\s+-clock\s+M[12]-M7", settings) is not None,
          "flow routes signals and clocks on M1 to M7 at most")

    check_floorplan(read_def(arguments.floorplan), sizes)
    placed = read_def(arguments.placed)
    check_placed(placed, sizes)
    check_spares(read_def(arguments.spares), placed)
    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
