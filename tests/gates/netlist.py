"""Reading the layout netlist, and the kit's cell models for the simulator, shared by the gate benches."""

import glob
import os
import re
import subprocess

FLAVOURS = ("R", "L", "SL")


def read_netlist(path, top="kolda_ipr"):
    """Ports as {name: (direction, width)} and instances as [(master, name, {pin: net})]."""
    with open(path) as text:
        source = text.read()
    start = source.find(f"module {top}")
    if start < 0:
        raise SystemExit(f"no module {top} in {path}")
    body = source[start:source.index("endmodule", start)]
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\S+)\s*;", body, re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    instances = []
    for master, name, pins in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", pins)}
        instances.append((master, name, connections))
    if re.search(r"^\s*assign\s", body, re.M):
        raise SystemExit(f"{path} has assign statements, which the benches do not follow")
    return ports, instances


def write_cell_models(netlist_masters, folder):
    """Writes the kit's models of the used cells for every threshold flavour and returns the file.

    The kit ships models of the RVT cells alone. The other flavours have the same function, so
    their models are the RVT ones under their own names.
    """
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    sources = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")))
    if not sources:
        raise SystemExit("no cell models in the kit")
    text = "".join(open(path).read() + "\n" for path in sources)
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
        modules[match.group(1)] = match.group(0)
    primitives = re.findall(r"^`ifdef _udp_def_\w+_.*?^`endif", text, re.M | re.S)
    wanted = {}
    for master in netlist_masters:
        found = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", master)
        if found:
            wanted.setdefault(found.group(1), set()).add(found.group(2))
    missing = sorted(cell for cell in wanted if cell not in modules)
    if missing:
        raise SystemExit(f"no model for {', '.join(missing)}")
    path = os.path.join(folder, "cells.v")
    with open(path, "w") as output:
        output.write("`timescale 1ns/10ps\n")
        output.write("\n".join(primitives) + "\n")
        for cell, flavours in sorted(wanted.items()):
            for flavour in sorted(flavours):
                model = modules[cell].replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_{flavour}", 1)
                output.write("`celldefine\n" + model + "\n`endcelldefine\n")
    return path


def simulate(command, top, files, folder, log, plusargs=(), cwd=None, timeout=None):
    """Runs the simulator's command line (with {top} and {files} in it) and returns its exit code.

    The run starts in folder unless cwd is given, and a run past timeout seconds is stopped and
    returns None.
    """
    file_list = os.path.abspath(os.path.join(folder, "files.f"))
    with open(file_list, "w") as output:
        output.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    words = [word.format(top=top, files=file_list) for word in command.split()] + list(plusargs)
    with open(log, "w") as output:
        try:
            return subprocess.run(words, cwd=cwd or folder, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            output.write(f"\nstopped after {timeout} s\n")
            return None
