#!/usr/bin/env python3
"""Scan chain description of the final layout, as the SCANCHAINS section of a DEF file.

Traces the 16 chains of the final netlist from scan_in[i] through the SI pins to scan_out[i], as the
scan shift bench does, and writes each chain's flops in shift order (ORDERED, with their SI and QN
pins) between its two ports. Every flop must be a component of the final DEF under the same name,
every chain must end at its own scan_out, and every scan flop must lie in one chain, or nothing is
written.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "gates"))
import netlist  # noqa: E402
import scan_shift  # noqa: E402


def def_name(verilog_name):
    """A Verilog instance name as the DEF writes it: escaped identifier unwrapped, brackets escaped."""
    name = verilog_name[1:] if verilog_name.startswith("\\") else verilog_name
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for its component names")
    parser.add_argument("--title", required=True, help="comment at the head of the file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, instances = netlist.read_netlist(args.netlist)
    order = []
    chains, problems = scan_shift.trace_chains(ports, instances, order)
    if problems:
        sys.exit("scan chains: " + "; ".join(problems[:5]))
    with open(args.def_file) as text:
        source = text.read()
    design = re.search(r"^DESIGN (\S+) ;", source, re.M)
    start, end = source.find("\nCOMPONENTS "), source.find("\nEND COMPONENTS")
    if not design or start < 0 or end < 0:
        sys.exit(f"{args.def_file}: no DESIGN line or COMPONENTS section")
    components = set(re.findall(r"^\s*- (\S+) ", source[start:end], re.M))

    lines = [f"# {args.title}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             f"DESIGN {design.group(1)} ;", f"SCANCHAINS {len(order)} ;"]
    missing = []
    for chain, flops in enumerate(order):
        length, inversions = chains[chain]
        lines.append(f"  - chain{chain}")
        lines.append(f"    # {length} flops, data {'inverted' if inversions % 2 else 'not inverted'} "
                     f"from scan_in[{chain}] to scan_out[{chain}]")
        lines.append("    + COMMONSCANPINS ( IN SI ) ( OUT QN )")
        lines.append(f"    + START PIN scan_in[{chain}]")
        names = [def_name(instances[index][1]) for index in flops]
        missing += [name for name in names if name not in components]
        lines.append("    + ORDERED")
        lines += [f"      {name}" for name in names]
        lines.append(f"    + STOP PIN scan_out[{chain}] ;")
    lines += ["END SCANCHAINS", "END DESIGN"]
    if missing:
        sys.exit(f"{len(missing)} chain flops are not components of {args.def_file}, such as {missing[0]}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(order)} chains, {sum(length for length, _ in chains)} flops, "
          f"lengths {min(length for length, _ in chains)} to {max(length for length, _ in chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
