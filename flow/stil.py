#!/usr/bin/env python3
"""Test protocol of the final netlist in STIL (IEEE 1450-1999), for pattern generation at the top."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "gates"))
import netlist  # noqa: E402
import scan_shift  # noqa: E402
import scan_def  # noqa: E402

MODELS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "models")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)\w*_ASAP7_75t_")
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}
INPUT_PIN = re.compile(r"^([A-E]\d?|CI|CLK|SE|SI|ENA)$")

# Waveform tables: period, clock pulse events, input and strobe times, in ps
# Shift inputs change at the start of the period and scan_out is strobed 0.5 ns before the clock
# rises at 1.5 ns, so no input moves at a clock edge and the first strobe of an unload sees each
# chain's captured last bit.
SHIFT = {"period": 5000, "rise": 1500, "pulse": ((0, "D"), (1500, "U"), (4000, "D")), "inputs": 0, "strobe": 1000}
CAPTURE = {"period": 952, "rise": 0, "pulse": ((0, "U"), (476, "D")), "inputs": 0, "strobe": None}
TABLES = {"shift": SHIFT, "capture": CAPTURE}


def time(ps):
    if ps % 1000 == 0:
        return f"'{ps // 1000}ns'"
    if ps % 100 == 0:
        return f"'{ps / 1000:g}ns'"
    return f"'{ps}ps'"


def quoted(name):
    """A STIL name: identifiers stand as they are, and any other name goes in double quotes."""
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    if '"' in name or re.search(r"\s", name):
        raise SystemExit(f"stil: name {name!r} cannot be written as a STIL name")
    return f'"{name}"'


def plain(verilog_name):
    return verilog_name[1:] if verilog_name.startswith("\\") else verilog_name


def port_bits(ports, direction):
    bits = []
    for name, (port_direction, width) in ports.items():
        if port_direction == direction:
            bits += [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
    return bits


def hop_inversions(instances, order):
    """Inversions into each chain cell and from the last cell to scan_out, found by walking back from each
    SI pin through repeaters. The walk must land on the cell before it, as the tracer found it."""
    drivers = {}
    for index, (master, name, pins) in enumerate(instances):
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[pins[pin]] = index

    def walk_back(net):
        inversions = 0
        while net in drivers:
            master, name, pins = instances[drivers[net]]
            if scan_shift.SCAN_FLOP.match(master):
                return drivers[net], inversions
            if not scan_shift.REPEATER.match(master) or "A" not in pins:
                return name, inversions
            inversions += bool(scan_shift.INVERTER.match(master))
            net = pins["A"]
        return net, inversions

    chains = []
    problems = []
    for chain, flops in enumerate(order):
        hops = []
        sources = [f"scan_in[{chain}]"] + flops
        sinks = [instances[index][2].get("SI") for index in flops] + [f"scan_out[{chain}]"]
        for position, (source, sink) in enumerate(zip(sources, sinks)):
            found, inversions = walk_back(sink)
            if found != source:
                problems.append(f"chain {chain}: the walk back from hop {position} ends at {found}, not {source}")
            hops.append(inversions + (position > 0))
        chains.append(hops)
    return chains, problems


def def_components(path):
    with open(path) as text:
        source = text.read()
    start, end = source.find("\nCOMPONENTS "), source.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise SystemExit(f"stil: {path} has no COMPONENTS section")
    return dict(re.findall(r"^\s*- (\S+) (\S+)", source[start:end], re.M))


def macro_pins(path, instances):
    """Nets on the input and output pins of the SRAM macros, with directions from their models."""
    with open(path) as text:
        source = text.read()
    masters = sorted({master for master, _, _ in instances if not KIT_CELL.match(master)})
    inputs, outputs = set(), set()
    for master in masters:
        model = os.path.join(MODELS, f"{master}.sv")
        if not os.path.exists(model):
            raise SystemExit(f"stil: no model {model} for the macro {master}")
        with open(model) as text:
            directions = {name: direction for direction, name in
                          re.findall(r"^\s*(input|output)\s+logic\s+(?:\[[^\]]*\]\s*)?(\w+)", text.read(), re.M)}
        for body in re.findall(rf"^\s*{master}\s+(?:\\\S+|\w+)\s*\((.*?)\);", source, re.M | re.S):
            for pin, nets in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                if pin not in directions:
                    raise SystemExit(f"stil: pin {pin} of {master} is not in {model}")
                for net in nets.strip("{}").split(","):
                    net = net.strip()
                    if net and not re.fullmatch(r"\d*'[bh][0-9a-fA-FxXzZ]+", net):
                        (inputs if directions[pin] == "input" else outputs).add(net)
    return masters, inputs, outputs


def sram_shadow(ports, instances, macro_inputs, macro_outputs):
    """Combinational cells whose every forward path ends at macro inputs, and those whose every source is a
    macro output. Flops, clock gates and ports end a path, and tie cells count as no source."""
    input_bits = set(port_bits(ports, "input"))
    output_bits = set(port_bits(ports, "output"))
    cells = [index for index, (master, _, _) in enumerate(instances)
             if KIT_CELL.match(master) and not SEQUENTIAL.match(master)]
    driver = {}
    loads = defaultdict(list)
    for index in cells:
        master, name, pins = instances[index]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = index
            elif INPUT_PIN.match(pin):
                loads[net].append(index)
            else:
                raise SystemExit(f"stil: pin {pin} of {master} has no known direction")
    sequential_inputs, sequential_outputs = set(), set()
    for master, name, pins in instances:
        if SEQUENTIAL.match(master):
            for pin, net in pins.items():
                (sequential_outputs if pin in OUTPUT_PINS else sequential_inputs).add(net)

    # Topological order of the combinational cells
    fanin = {index: 0 for index in cells}
    for index in cells:
        for pin, net in instances[index][2].items():
            if INPUT_PIN.match(pin) and net in driver:
                fanin[index] += 1
    ready = [index for index in cells if fanin[index] == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for pin, net in instances[index][2].items():
            if pin in OUTPUT_PINS:
                for load in loads[net]:
                    fanin[load] -= 1
                    if fanin[load] == 0:
                        ready.append(load)
    if len(order) != len(cells):
        raise SystemExit(f"stil: {len(cells) - len(order)} cells sit on combinational loops")

    # Observation points reached forward: bit 1 a macro input, bit 2 a flop, clock gate or output port
    reach = {}
    for index in reversed(order):
        flags = 0
        for pin, net in instances[index][2].items():
            if pin not in OUTPUT_PINS:
                continue
            flags |= 1 if net in macro_inputs else 0
            flags |= 2 if net in sequential_inputs or net in output_bits else 0
            for load in loads[net]:
                flags |= reach[load]
        reach[index] = flags

    # Control points reached backward: bit 1 a macro output, bit 2 a flop, clock gate or input port
    source = {}
    for index in order:
        flags = 0
        for pin, net in instances[index][2].items():
            if pin in OUTPUT_PINS:
                continue
            if net in driver:
                flags |= source[driver[net]]
            elif net in macro_outputs:
                flags |= 1
            elif net in sequential_outputs or net in input_bits:
                flags |= 2
        source[index] = flags

    observable_at_macros = [index for index in cells if reach[index] == 1]
    controllable_from_macros = [index for index in cells if source[index] == 1]
    capturing_x = [index for index, (master, _, pins) in enumerate(instances) if scan_shift.SCAN_FLOP.match(master)
                   and (pins.get("D") in macro_outputs or source.get(driver.get(pins.get("D"))) == 1)]
    return len(cells), observable_at_macros, controllable_from_macros, capturing_x


def read_scan_structures(path):
    """Chains of a written STIL file as {name: (length, scan_in, scan_out, inversion, [(inverted, cell)])}."""
    with open(path) as text:
        source = text.read()
    tokens = re.findall(r'"[^"]*"|//[^\n]*|/\*.*?\*/|[{};!]|[^\s{};!"]+', source, re.S)
    tokens = [token for token in tokens if not token.startswith(("//", "/*"))]
    start = tokens.index("ScanStructures")
    position = start + 2
    chains = {}
    while tokens[position] == "ScanChain":
        name = tokens[position + 1].strip('"')
        position += 3
        fields = {"cells": []}
        while tokens[position] != "}":
            keyword = tokens[position]
            position += 1
            values = []
            while tokens[position] != ";":
                values.append(tokens[position])
                position += 1
            position += 1
            if keyword == "ScanCells":
                inverted = False
                for value in values:
                    if value == "!":
                        inverted = True
                    else:
                        fields["cells"].append((inverted, value.strip('"')))
                        inverted = False
            else:
                fields[keyword] = values[0].strip('"')
        position += 1
        chains[name] = (int(fields["ScanLength"]), fields["ScanIn"], fields["ScanOut"],
                        int(fields["ScanInversion"]), fields["cells"])
    return chains


def cell_mix(instances, indexes):
    counts = Counter(instances[index][0].split("_ASAP7")[0] for index in indexes).most_common(6)
    return " (" + ", ".join(f"{cell} {count}" for cell, count in counts) + ")" if counts else ""


def vector(assignments, indent):
    return [f"{indent}V {{ " + " ".join(f"{signal} = {data};" for signal, data in assignments) + " }"]


def check_schedule(at_speed):
    """Edge times of the at-speed capture against the rules that the scan enable constraints time."""
    start = SHIFT["period"] - SHIFT["rise"]
    period = CAPTURE["period"]
    pulses = [start + number * period + CAPTURE["rise"] for number, assignments in enumerate(at_speed)
              if ("clk", "P") in assignments]
    changes = {value: start + number * period + CAPTURE["inputs"]
               for number, assignments in enumerate(at_speed) for signal, value in assignments if signal == "scan_en"}
    unload = start + len(at_speed) * period + SHIFT["rise"]
    if len(pulses) != 2:
        raise SystemExit(f"stil: capture_at_speed has {len(pulses)} clock pulses")
    launch, capture = pulses
    rules = [
        (launch >= 3 * period, f"L >= S + {3 * period:,} ps"),
        (0 <= changes["0"] <= launch - period, f"scan_en falls inside [S, L - {period} ps]"),
        (capture - launch == period, f"C = L + {period} ps"),
        (capture <= changes["1"] <= unload - period, f"scan_en rises inside [C, U1 - {period} ps]"),
        (unload - capture >= 3 * period, f"U1 >= C + {3 * period:,} ps"),
    ]
    broken = [rule for held, rule in rules if not held]
    if broken:
        raise SystemExit("stil: capture_at_speed breaks " + "; ".join(broken))
    return {"fall": changes["0"], "launch": launch, "capture": capture, "rise": changes["1"] - capture,
            "unload": unload - capture}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for its component names")
    parser.add_argument("--title", required=True, help="comment at the head of the file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--period", type=int, default=952, help="capture clock period in ps, the grade's functional period")
    args = parser.parse_args()
    CAPTURE["period"] = args.period
    CAPTURE["pulse"] = ((0, "U"), (args.period // 2, "D"))
    for path in (args.out, args.report):
        if path and os.path.exists(path):
            os.remove(path)

    # Chains
    ports, instances = netlist.read_netlist(args.netlist)
    order = []
    chains, problems = scan_shift.trace_chains(ports, instances, order)
    if problems:
        sys.exit("stil: scan chains: " + "; ".join(problems[:5]))
    # The chains are balanced within one flop, so a load takes the longest chain's length.
    lengths = sorted({length for length, _ in chains})
    if lengths[-1] - lengths[0] > 1:
        sys.exit("stil: chains not balanced within one flop: " +
                 "; ".join(f"chain {chain} has {length}" for chain, (length, _) in enumerate(chains)))
    hops, problems = hop_inversions(instances, order)
    problems += [f"chain {chain} has {sum(hops[chain])} inversions on the walk back, {inversions} traced"
                 for chain, (_, inversions) in enumerate(chains) if sum(hops[chain]) != inversions]
    if problems:
        sys.exit("stil: scan chains: " + "; ".join(problems[:5]))

    # Same layout as the DEF
    components = def_components(args.def_file)
    missing = [instances[index][1] for flops in order for index in flops
               if scan_def.def_name(instances[index][1]) not in components]
    if missing:
        sys.exit(f"stil: {len(missing)} chain flops are not components of {args.def_file}, such as {missing[0]}")
    other = [name for master, name, _ in instances if components.get(scan_def.def_name(name)) != master]
    if other:
        sys.exit(f"stil: {len(other)} of {len(instances)} netlist instances are missing from {args.def_file} or "
                 f"have another cell there, such as {other[0]}, so the DEF is not this netlist's layout")

    # Untestable logic around the macros
    macros, macro_inputs, macro_outputs = macro_pins(args.netlist, instances)
    total, observable, controllable, capturing_x = sram_shadow(ports, instances, macro_inputs, macro_outputs)
    macro_names = [plain(name) for master, name, _ in instances if master in macros]

    # Signals and groups
    inputs = port_bits(ports, "input")
    outputs = port_bits(ports, "output")
    scan_inputs = [f"scan_in[{chain}]" for chain in range(len(order))]
    scan_outputs = [f"scan_out[{chain}]" for chain in range(len(order))]
    control = ["clk", "rst_n", "scan_en"]
    absent = [name for name in control + scan_inputs + scan_outputs if name not in inputs + outputs]
    if absent:
        sys.exit("stil: ports missing from the netlist: " + ", ".join(absent))
    functional_inputs = [bit for bit in inputs if bit not in control + scan_inputs]
    functional_outputs = [bit for bit in outputs if bit not in scan_outputs]
    inputs = control + scan_inputs + functional_inputs
    outputs = functional_outputs + scan_outputs
    groups = [
        ("all_inputs", inputs, ""),
        ("all_outputs", outputs, ""),
        ("all_ports", inputs + outputs, ""),
        ("inputs_except_clock", inputs[1:], ""),
        ("scan_inputs", scan_inputs, " { ScanIn; }"),
        ("scan_outputs", scan_outputs, " { ScanOut; }"),
        ("functional_inputs", functional_inputs, ""),
        ("functional_outputs", functional_outputs, ""),
        ("pattern_inputs", ["rst_n"] + functional_inputs, ""),
    ]
    sizes = {name: len(members) for name, members, _ in groups}

    def fill(group, character):
        return f"\\r{sizes[group]} {character}"

    # Procedures, as vectors of (signal, data); the schedule check reads the same lists
    force = [("clk", "0"), ("scan_en", "0"), ("pattern_inputs", fill("pattern_inputs", "#")),
             ("scan_inputs", fill("scan_inputs", "0"))]
    stuck_at = [
        force + [("all_outputs", fill("all_outputs", "#"))],
        [("clk", "P"), ("all_outputs", fill("all_outputs", "X"))],
        [("clk", "0"), ("scan_en", "1")],
    ]
    at_speed = [
        force + [("all_outputs", fill("all_outputs", "X"))],
        [("clk", "0")],
        [("clk", "P")],
        [("clk", "P")],
        [("clk", "0"), ("scan_en", "1")],
        [("clk", "0")],
    ]
    schedule = check_schedule(at_speed)

    # File
    lines = ["STIL 1.0;", f"// {args.title}", ""]
    lines += ["Header {", '  Title "kolda_ipr scan test protocol";',
              f'  Source "{os.path.basename(args.netlist)}, {os.path.basename(args.def_file)}";',
              "  Ann {* SRAM macros are outside the chains and read as X in every capture *}", "}", ""]

    lines.append("Signals {")
    lines += [f"  {quoted(bit)} In{' { ScanIn; }' if bit in scan_inputs else ';'}" for bit in inputs]
    lines += [f"  {quoted(bit)} Out{' { ScanOut; }' if bit in scan_outputs else ';'}" for bit in outputs]
    lines += ["}", "", "SignalGroups {"]
    for name, members, attributes in groups:
        names = [quoted(bit) for bit in members]
        rows = [" + ".join(names[start:start + 8]) for start in range(0, len(names), 8)]
        lines.append(f"  {name} = '" + " +\n    ".join(rows) + f"'{attributes or ';'}")
    lines += ["}", ""]

    lines += ["// Shift clocks are 200 MHz, rising 1.5 ns into the period and falling at 4 ns. Inputs change",
              "// at the start of the period and outputs are strobed 0.5 ns before the edge, so the first",
              "// strobe of an unload sees the captured value of each chain's last cell. Capture clocks are",
              f"// {CAPTURE['period']} ps pulses that rise at the start of the period. The capture table has no strobe, so",
              "// outputs stay masked there.",
              "Timing {"]
    for table, timing in TABLES.items():
        lines += [f'  WaveformTable "{table}" {{', f"    Period {time(timing['period'])};", "    Waveforms {",
                  f"      clk {{ 0 {{ {time(0)} D; }} P {{ " + " ".join(f"{time(at)} {event};" for at, event in timing["pulse"]) + " } }",
                  f"      inputs_except_clock {{ 01N {{ {time(timing['inputs'])} D/U/N; }} }}"]
        if timing["strobe"] is None:
            lines.append(f"      all_outputs {{ X {{ {time(0)} X; }} }}")
        else:
            lines.append(f"      all_outputs {{ LHX {{ {time(0)} X; {time(timing['strobe'])} L/H/X; }} }}")
        lines += ["    }", "  }"]
    lines += ["}", ""]

    lines += ["// Chains run from scan_in to scan_out through the SI pins, and each flop drives the next one",
              "// from QN. A ! marks a cell that holds the complement of the cell before it (of scan_in for",
              "// the first cell). ScanInversion 1 means scan_out shows the complement of the bit given at",
              f"// scan_in one chain length earlier. Every load takes {lengths[-1]:,} shifts"
              + (f", so a chain of {lengths[0]:,} flops takes one pad bit first." if len(lengths) > 1 else "."),
              "ScanStructures {"]
    for chain, flops in enumerate(order):
        length, inversions = chains[chain]
        lines += [f'  ScanChain "chain{chain}" {{', f"    ScanLength {length};",
                  f'    ScanIn "scan_in[{chain}]";', f'    ScanOut "scan_out[{chain}]";',
                  f"    ScanInversion {inversions % 2};", "    ScanMasterClock clk;", "    ScanCells"]
        for position, index in enumerate(flops):
            mark = "! " if hops[chain][position] % 2 else ""
            lines.append(f"      {mark}{quoted(plain(instances[index][1]))}")
        lines[-1] += ";"
        lines.append("  }")
    lines += ["}", ""]

    lines += ['// Pattern "kolda_ipr_patterns" comes from pattern generation.',
              'PatternBurst "kolda_ipr_burst" {', '  PatList { "kolda_ipr_patterns"; }', "}", "",
              "PatternExec {", '  PatternBurst "kolda_ipr_burst";', "}", ""]

    lines += ["// SRAM macros",
              "// The macros below are outside the chains and no procedure writes them, so their read data",
              "// is unknown in every capture. Pattern generation must treat each as a black box with X outputs.",
              *[f"//   {name}" for name in macro_names],
              f"// Of {total:,} combinational cells, {len(observable)} are observable only at macro inputs and",
              f"// {len(controllable)} are controllable only from macro outputs, so these procedures cannot test them.",
              f"// {len(capturing_x)} scan flops take their D input from the macros alone and capture X.",
              ""]

    lines += ["Procedures {",
              "  // Each shift strobe comes before its own clock edge, so the first one of an unload sees the",
              "  // captured value of each chain's last cell.",
              '  "load_unload" {', '    W "shift";',
              "    C { clk = 0; rst_n = 1; scan_en = 1; functional_inputs = "
              f"{fill('functional_inputs', '0')}; functional_outputs = {fill('functional_outputs', 'X')}; }}",
              "    Shift {"]
    lines += vector([("clk", "P"), ("scan_inputs", "#" * sizes["scan_inputs"]),
                     ("scan_outputs", "#" * sizes["scan_outputs"])], "      ")
    lines += ["    }", "  }", ""]
    lines += ["  // Stuck-at capture at shift timing: force and measure, one pulse, then scan_en back to 1.",
              '  "capture" {', '    W "shift";']
    for assignments in stuck_at:
        lines += vector(assignments, "    ")
    lines += ["  }", "",
              "  // Launch off capture. S is the last shift edge, L the launch edge, C the capture edge and U1",
              "  // the first shift edge after C. The scan enable constraints time these rules:",
              f"  //   scan_en falls inside [S, L - {CAPTURE['period']} ps] and L >= S + {3 * CAPTURE['period']:,} ps (here at S + {schedule['fall']:,} ps,",
              f"  //   with L = S + {schedule['launch']:,} ps)",
              "  //   scan_en stays 0 from its fall until after C, and no clock edge comes while it changes",
              f"  //   scan_en rises inside [C, U1 - {CAPTURE['period']} ps] and U1 >= C + {3 * CAPTURE['period']:,} ps (here at C + {schedule['rise']:,} ps,",
              f"  //   with U1 = C + {schedule['unload']:,} ps)",
              "  //   rst_n and the functional inputs change only in V1, and hold from L to C",
              "  //   no clock edge between S and L, or between C and U1",
              '  "capture_at_speed" {', '    W "capture";']
    for number, assignments in enumerate(at_speed, 1):
        lines += [f"    // V{number}"] + vector(assignments, "    ")
    lines += ["  }", "}", ""]

    lines += ["MacroDefs {", '  "test_setup" {', '    W "shift";']
    lines += vector([("clk", "0"), ("rst_n", "1"), ("scan_en", "1"), ("scan_inputs", fill("scan_inputs", "0")),
                     ("functional_inputs", fill("functional_inputs", "0")),
                     ("all_outputs", fill("all_outputs", "X"))], "    ")
    lines += ["  }", "}"]

    partial = args.out + ".partial"
    with open(partial, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Read back
    try:
        written = read_scan_structures(partial)
    except (ValueError, IndexError, KeyError) as error:
        os.remove(partial)
        sys.exit(f"stil: the written ScanStructures block cannot be read back ({error!r})")
    differences = []
    if sorted(written) != sorted(f"chain{chain}" for chain in range(len(order))):
        differences.append(f"chains {sorted(written)}")
    for chain, flops in enumerate(order):
        if f"chain{chain}" not in written:
            continue
        length, scan_in, scan_out, inversion, cells = written[f"chain{chain}"]
        traced = [(bool(hops[chain][position] % 2), plain(instances[index][1]))
                  for position, index in enumerate(flops)]
        if (length, scan_in, scan_out, inversion) != (chains[chain][0], f"scan_in[{chain}]", f"scan_out[{chain}]",
                                                      chains[chain][1] % 2):
            differences.append(f"chain{chain} reads back as length {length}, {scan_in} to {scan_out}, "
                               f"inversion {inversion}")
        if cells != traced:
            first = next((position for position, pair in enumerate(zip(cells, traced)) if pair[0] != pair[1]),
                         min(len(cells), len(traced)))
            differences.append(f"chain{chain} reads back with {len(cells)} cells, first difference at {first}")
    if differences:
        os.remove(partial)
        sys.exit("stil: the written file differs from the traced chains: " + "; ".join(differences[:5]))
    os.replace(partial, args.out)

    # Summary
    lengths = Counter(length for length, _ in chains)
    report = [f"netlist {args.netlist}", f"DEF {args.def_file}", f"STIL {args.out}", "",
              "Scan chains",
              f"{len(order)} chains, {sum(lengths.elements())} flops, "
              + ", ".join(f"{count} of {length}" for length, count in sorted(lengths.items())),
              "every chain flop and every other netlist instance is a component of the DEF with the same cell",
              "chain  length  inversions  ScanInversion  ! marks  first cell",
              *[f"{chain:5}  {length:6}  {inversions:10}  {inversions % 2:13}  {sum(h % 2 for h in hops[chain][:-1]):7}  "
                f"{plain(instances[order[chain][0]][1])}" for chain, (length, inversions) in enumerate(chains)],
              "read back: chain names, lengths, ports, inversions and cell lists equal the traced chains", "",
              "At-speed schedule (ps from S, the last shift edge)",
              f"scan_en falls {schedule['fall']}, launch L {schedule['launch']}, capture C {schedule['capture']}, "
              f"scan_en rises {schedule['capture'] + schedule['rise']}, first shift edge U1 "
              f"{schedule['capture'] + schedule['unload']}", "",
              "SRAM shadow logic",
              "Rule: a combinational cell is observable only at the macros when every path forward from its "
              "output, stopped at flops, clock gates and output ports, ends at a macro input pin, and "
              "controllable only from the macros when every source backward from its inputs, stopped at flops, "
              "clock gates and input ports and not counting tie cells, is a macro output pin.",
              f"combinational cells: {total}",
              f"observable only at macro inputs: {len(observable)}{cell_mix(instances, observable)}",
              f"controllable only from macro outputs: {len(controllable)}{cell_mix(instances, controllable)}",
              f"scan flops whose D input comes only from macro outputs, so they capture X: {len(capturing_x)}"]
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(report) + "\n")
    print("\n".join(report[4:7]))
    print("\n".join(report[-3:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
