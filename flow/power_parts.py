#!/usr/bin/env python3
"""Power on the workload by part, from a sign-off power run, with each macro against its budget."""

import argparse
import json
import os
import re
import sys
import tomllib

MACROS = ("fakeram_256x128", "fakeregfile_64x64")
CLOCK_PINS = {"fakeram_256x128": ("clk",), "fakeregfile_64x64": ("rclk", "wclk")}
ACCESS_PINS = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}


def fail(message):
    print(f"power parts FAIL: {message}")
    sys.exit(1)


def read_file(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as text:
        return text.read()


def pin_energies(path):
    """Energy in pJ of one transition at each input pin of a macro's Liberty, and its cell name."""
    text = read_file(path)
    cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
    if not cell:
        fail(f"no cell in {path}")
    units = re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text)
    volts = re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not units or not volts:
        fail(f"{path} does not give pF and V, so its energies are not in pJ")
    energies = {}
    for block in re.finditer(r"^\s*(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", text, re.M):
        start = block.end()
        depth = 1
        index = start
        while depth > 0:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        if not re.search(r"direction\s*:\s*input", body):
            continue
        values = []
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", body)
            if not table:
                fail(f"no {kind} at {block.group(2)} in {path}")
            numbers = {float(value) for value in table.group(1).split(",")}
            if len(numbers) != 1:
                fail(f"{kind} of {block.group(2)} in {path} depends on slew, which this report does not follow")
            values.append(numbers.pop())
        if values[0] != values[1]:
            fail(f"rise and fall energies of {block.group(2)} in {path} differ")
        energies[block.group(2)] = values[0]
    return cell.group(1), energies


def read_activity(path):
    """Toggle density (per s) and duty of each pin that the workload annotated."""
    activity = {}
    for line in read_file(path).splitlines():
        found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if found:
            name = found.group(1).replace("\\[", "[").replace("\\]", "]")
            activity[name] = (float(found.group(2)), float(found.group(3)))
        elif line.startswith("set "):
            fail(f"unparsed activity line: {line[:80]}")
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_instances(path):
    rows = read_file(path).splitlines()
    if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} has no header that this report knows")
    instances = []
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 6:
            fail(f"unparsed instance row: {row[:80]}")
        instances.append((fields[0], fields[1], *(float(value) for value in fields[2:])))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with the power check")
    parser.add_argument("--limits", required=True, help="the level's limits file, with [power] macro_mw")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--title", default="Power on the workload by part")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report_json = os.path.join(arguments.signoff, "report.json")
    figures = json.loads(read_file(report_json)).get("figures", {})
    needed = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
              "leakage_power_mw")
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{report_json} lacks {', '.join(missing)}")
    with open(arguments.limits, "rb") as text:
        budgets = tomllib.load(text).get("power", {}).get("macro_mw", {})
    if sorted(budgets) != sorted(MACROS):
        fail(f"{arguments.limits} gives [power] macro_mw for {sorted(budgets)}, not {sorted(MACROS)}")

    power_folder = os.path.join(arguments.signoff, "power")
    energies = {}
    for name in sorted(os.listdir(power_folder)) if os.path.isdir(power_folder) else []:
        if name.endswith(".lib"):
            cell, pins = pin_energies(os.path.join(power_folder, name))
            energies[cell] = pins
    if sorted(energies) != sorted(MACROS):
        fail(f"macro views in {power_folder}: {sorted(energies)}")
    activity = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))
    instances = read_instances(os.path.join(power_folder, "instances.tsv"))
    frequency = 1e12 / arguments.period_ps

    # Macros, pin by pin
    macro_rows = []
    totals = {"clock": 0.0, "inputs": 0.0, "outputs": 0.0, "leakage": 0.0, "floor": 0.0, "budget": 0.0}
    access_rows = []
    for name, cell, internal, switching, leakage, total in instances:
        if cell not in MACROS:
            continue
        clock = 0.0
        floor = 0.0
        for pin, energy in energies[cell].items():
            keys = [key for key in activity if key == f"{name}.{pin}" or key.startswith(f"{name}.{pin}[")]
            if not keys:
                fail(f"no activity at {name}.{pin}")
            power = sum(activity[key][0] for key in keys) * energy * 1e-12
            if pin in CLOCK_PINS[cell]:
                clock += power
                enable = f"{name}.{ACCESS_PINS[pin]}"
                if enable not in activity:
                    fail(f"no activity at {enable}")
                duty = activity[enable][1]
                edges = activity[f"{name}.{pin}"][0] / 2.0 / frequency
                access_rows.append((name, pin, duty, edges, duty * frequency * 2 * energy * 1e-12))
                floor += duty * frequency * 2 * energy * 1e-12
        # The timer charges the data pins less than their Liberty energy times their toggles, so the
        # inputs' part is what the clock pins leave of the macro's internal power.
        if clock > 1.001 * internal:
            fail(f"{name}: clock pins give {1e3 * clock:.4f} mW, over the power run's {1e3 * internal:.4f} mW")
        inputs = max(internal - clock, 0.0)
        floor += inputs + switching + leakage
        budget = budgets[cell]
        macro_rows.append((name, cell, clock, inputs, switching, leakage, total, floor, budget))
        for key, value in (("clock", clock), ("inputs", inputs), ("outputs", switching), ("leakage", leakage),
                           ("floor", floor)):
            totals[key] += value
        totals["budget"] += budget
    if len(macro_rows) != 6:
        fail(f"{len(macro_rows)} macros in the power run, not 6")

    macro_total = sum(row[6] for row in macro_rows)
    added = figures["macro_power_mw"] - 1e3 * macro_total
    cell_leakage = sum(row[4] for row in instances if row[1] not in MACROS)
    lines = [arguments.title, ""]
    lines.append(f"sign-off power at TT on the workload: {figures['power_mw']:.2f} mW, of which macros "
                 f"{figures['macro_power_mw']:.2f} mW; {added:.2f} mW of that is the [power] macro_mw that the "
                 f"limits add to the macros' own power for the IR analysis")
    lines.append("")
    lines.append(f"{'part':44s} {'mW':>8s}")
    parts = [
        ("macros, own power (Liberty, workload)", 1e3 * macro_total),
        ("  clock pins", 1e3 * totals["clock"]),
        ("  other inputs", 1e3 * totals["inputs"]),
        ("  outputs (net switching)", 1e3 * totals["outputs"]),
        ("  leakage", 1e3 * totals["leakage"]),
        ("clock network (buffers, gates)", figures["clock_power_mw"]),
        ("registers", figures["sequential_power_mw"]),
        ("logic", figures["combinational_power_mw"]),
        ("  of these three, standard cell leakage", 1e3 * cell_leakage),
        ("block, own power", figures["power_mw"] - added),
        ("macro_mw added by the limits", added),
        ("sign-off power_mw", figures["power_mw"]),
    ]
    for label, value in parts:
        lines.append(f"{label:44s} {value:8.3f}")
    lines.append("")
    lines.append(f"{'macro':32s} {'clock':>7s} {'inputs':>7s} {'outputs':>7s} {'leakage':>7s} {'total':>7s} "
                 f"{'floor':>7s} {'budget':>7s}  (mW)")
    for name, cell, clock, inputs, switching, leakage, total, floor, budget in sorted(macro_rows):
        lines.append(f"{name:32s} {1e3 * clock:7.3f} {1e3 * inputs:7.4f} {1e3 * switching:7.4f} {1e3 * leakage:7.3f} "
                     f"{1e3 * total:7.3f} {1e3 * floor:7.3f} {budget:7.2f}")
    lines.append(f"{'all six':32s} {1e3 * totals['clock']:7.3f} {1e3 * totals['inputs']:7.4f} "
                 f"{1e3 * totals['outputs']:7.4f} {1e3 * totals['leakage']:7.3f} {1e3 * macro_total:7.3f} "
                 f"{1e3 * totals['floor']:7.3f} {totals['budget']:7.2f}")
    lines.append("")
    lines.append("floor: each clock pin clocked only in its access cycles (enable duty), one rising and one falling")
    lines.append("edge each, plus the same inputs, outputs and leakage")
    lines.append("")
    lines.append(f"{'clock pin':38s} {'access rate':>11s} {'edges a cycle':>13s} {'floor mW':>9s}")
    for name, pin, duty, edges, floor in sorted(access_rows):
        lines.append(f"{name + '.' + pin:38s} {duty:11.4f} {edges:13.4f} {1e3 * floor:9.4f}")
    lines.append("")
    over = [row for row in macro_rows if 1e3 * row[6] > row[8]]
    verdict = "PASS" if not over and 1e3 * macro_total <= totals["budget"] else "FAIL"
    lines.append(f"macro power {1e3 * macro_total:.3f} mW against the {totals['budget']:.2f} mW that the IR analysis "
                 f"assumes; macros over their own figure: {len(over)}")
    lines.append(f"power parts {verdict}")
    with open(arguments.report, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
