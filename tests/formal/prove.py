#!/usr/bin/env python3
"""Miter proofs of the surviving mutants: prove.py NAME [--bad], in FORMAL_BUILD."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(REPO, "tests", "formal")
RTL = os.path.join(REPO, "rtl")
BUILD = os.environ.get("FORMAL_BUILD", "build/formal")

# g_left_we[26].in_edge of the edge unit, and its stuck-at-0 twin as the bad input
IN_EDGE_OLD = ("    assign in_edge = 8'(j) < edge_count;\n"
               "    assign direct = 7'(j) <= limit_left")
IN_EDGE_ONE = ("    assign in_edge = (j == 26) || 8'(j) < edge_count;\n"
               "    assign direct = 7'(j) <= limit_left")
IN_EDGE_ZERO = ("    assign in_edge = (j != 26) && 8'(j) < edge_count;\n"
                "    assign direct = 7'(j) <= limit_left")
# g_left_we[3].in_edge stuck at 0, which leaves LeftCol[3] of every block unwritten
IN_EDGE_3_ZERO = ("    assign in_edge = (j != 3) && 8'(j) < edge_count;\n"
                  "    assign direct = 7'(j) <= limit_left")
# g_left_we[31].in_edge stuck at 0, which leaves LeftCol[h - 1] of a 32-high block unwritten
IN_EDGE_31_ZERO = ("    assign in_edge = (j != 31) && 8'(j) < edge_count;\n"
                   "    assign direct = 7'(j) <= limit_left")

# g_quad_we[0].in_edge stuck at 0, which reaches the edge unit's ports through the line spare drop
QUAD_OLD = ("    assign in_edge = 8'(4 * k) < edge_count;\n"
            "    assign direct = 5'(k) <= limit_above[6:2]")
QUAD_ZERO = ("    assign in_edge = (k != 0) && 8'(4 * k) < edge_count;\n"
             "    assign direct = 5'(k) <= limit_above[6:2]")

# s1_left of the neighbour store, whose only reader is the left-column write enable
S1_LEFT_OLD = ".en(s1_left & (left_write_index == i[7:0])),"
S1_LEFT_ONE = ".en(1'b1 & (left_write_index == i[7:0])),"
S1_LEFT_ZERO = ".en(1'b0 & (left_write_index == i[7:0])),"

EDGE = {
    "top": "ipr_edge",
    "files": ["ipr_pkg.sv", "ipr_clock_gate.sv", "ipr_edge_select.sv", "ipr_edge_filter.sv",
              "ipr_edge_upsample.sv", "ipr_edge_dc.sv", "ipr_edge_mode.sv", "ipr_edge.sv"],
    "edit": "ipr_edge.sv",
    "mutant": (IN_EDGE_OLD, IN_EDGE_ONE),
    "bad": (IN_EDGE_OLD, IN_EDGE_ZERO),
    "miter": "edge_miter.sv",
    "extra": ["ipr_edge_mode.sv"],
}

# internal signals of both copies that the row lemma reads
EDGE_PROBES = ["edge_count", "we_left", "raw_left_flat"]

PROOFS = {
    "in_edge_26_ports": dict(EDGE, defines=["CLAIM_PORTS"], bad=(QUAD_OLD, QUAD_ZERO)),
    "in_edge_26_spares": dict(EDGE, defines=["CLAIM_SPARES"], bad=(IN_EDGE_OLD, IN_EDGE_31_ZERO)),
    "in_edge_26_row": dict(EDGE, defines=["CLAIM_ROW", "PROBES", "ALIGNED"], probes=EDGE_PROBES),
    "in_edge_26_dc": dict(EDGE, defines=["CLAIM_DC", "PROBES", "ALIGNED", "ROW_ASSUMED"],
                          probes=EDGE_PROBES, bad=(IN_EDGE_OLD, IN_EDGE_3_ZERO)),
    "in_edge_26_edge_beats": dict(EDGE, defines=["CLAIM_EDGE_BEATS", "PROBES", "ALIGNED",
                                                 "ROW_ASSUMED"], probes=EDGE_PROBES,
                                  bad=(IN_EDGE_OLD, IN_EDGE_3_ZERO)),
    "in_edge_26_windows": dict(EDGE, defines=["CLAIM_WINDOWS", "ALIGNED"]),
    "lanes_left": {
        "top": "ipr_lanes",
        "files": ["ipr_pkg.sv", "ipr_clock_gate.sv", "ipr_smooth_weight.sv", "ipr_lane.sv",
                  "ipr_lanes.sv"],
        "edit": "ipr_lanes.sv",
        "mutant": None,
        "bad": None,
        "miter": "lanes_miter.sv",
        "extra": ["ipr_edge_mode.sv"],
    },
    "s1_left": {
        "top": "ipr_nbr_store",
        "files": ["ipr_pkg.sv", "ipr_clock_gate.sv", "ipr_sram_line.sv", "ipr_nbr_store.sv"],
        "edit": "ipr_nbr_store.sv",
        "mutant": (S1_LEFT_OLD, S1_LEFT_ONE),
        "bad": (S1_LEFT_OLD, S1_LEFT_ZERO),
        "miter": "nbr_store_miter.sv",
        "extra": [],
        "ports": {f"u_line_{m}.u_macro__{pin}": f"ram_{m}_{short}" for m in ("y0", "y1", "c0", "c1")
                  for pin, short in (("clk", "clk"), ("ce_in", "ce"), ("we_in", "we"),
                                     ("addr_in", "addr"), ("wd_in", "wd"), ("rd_out", "rd"))},
    },
}


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"FORMAL FAIL: {' '.join(command[:2])} exited {result.returncode}, see {log}")


def prepare(proof, variant, folder, edit):
    """Elaborate one copy of the unit, flatten it and move its clock gates to enables."""
    source = os.path.join(folder, "rtl")
    os.makedirs(source)
    for name in proof["files"]:
        shutil.copy(os.path.join(RTL, name), source)
    if edit:
        path = os.path.join(source, proof["edit"])
        text = open(path).read()
        if text.count(edit[0]) != 1:
            sys.exit(f"FORMAL FAIL: the edit does not match {proof['edit']} exactly once")
        open(path, "w").write(text.replace(edit[0], edit[1]))
    files = " ".join(os.path.join(source, name) for name in proof["files"])
    top = proof["top"]
    run(["yosys", "-q", "-l", os.path.join(folder, "read.log"), "-p",
         f"read_verilog {HERE}/stubs.v; read_slang {files} --top {top}; hierarchy -top {top}; "
         f"proc; memory; flatten; opt_clean; write_rtlil {folder}/flat.il"],
        os.path.join(folder, "read.out"), folder)
    run([sys.executable, os.path.join(HERE, "gate_enables.py"), f"{folder}/flat.il",
         f"{folder}/gated.il", "\\clk"], os.path.join(folder, "gate_enables.log"), folder)
    run(["yosys", "-q", "-l", os.path.join(folder, "cut.log"), "-p",
         f"read_verilog {HERE}/stubs.v; read_rtlil {folder}/gated.il; cd {top}; "
         f"expose -evert -sep __ t:fakeram_256x128 %ci1; "
         + "".join(f"expose w:{name}; " for name in proof.get("probes", []))
         + "".join(f"rename {old} {new}; " for old, new in proof.get("ports", {}).items())
         + f"cd ..; "
         f"rename {top} {top}_{variant}; hierarchy -top {top}_{variant}; "
         f"select -assert-none {top}_{variant}/t:ICGx1_ASAP7_75t_R; "
         f"write_rtlil -selected {folder}/{top}_{variant}.il"],
        os.path.join(folder, "cut.out"), folder)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(PROOFS))
    parser.add_argument("--bad", action="store_true",
                        help="run the bad twin, which passes only with a counterexample")
    parser.add_argument("--engine", default="abc &get -n; &scorr; &put; dc2; pdr")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    proof = PROOFS[args.name]
    work = os.path.join(BUILD, args.name + ("_bad" if args.bad else ""))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    start = time.time()

    prepare(proof, "gold", os.path.join(work, "gold"), None)
    edit = proof["bad" if args.bad else "mutant"]
    if args.bad and edit is None:
        sys.exit(f"FORMAL FAIL: {args.name} has no bad twin")
    prepare(proof, "gate", os.path.join(work, "gate"), edit)

    top = proof["top"]
    extra = " ".join(os.path.join(RTL, name) for name in proof["extra"])
    defines = "".join(f"-D {name} " for name in proof.get("defines", []))
    run(["yosys", "-q", "-p", f"read_rtlil {work}/gold/{top}_gold.il; read_rtlil {work}/gate/{top}_gate.il; "
         f"blackbox {top}_gold {top}_gate; write_verilog -blackboxes {work}/units.v"],
        os.path.join(work, "units.log"), work)
    miter = os.path.join(HERE, proof["miter"])
    sby = os.path.join(work, "miter.sby")
    with open(sby, "w") as handle:
        handle.write(f"""[options]
mode prove
timeout {args.timeout}

[engines]
{args.engine}

[script]
read_slang {defines}{work}/units.v {RTL}/ipr_pkg.sv {extra} {miter} --top miter
read_rtlil -overwrite {work}/gold/{top}_gold.il
read_rtlil -overwrite {work}/gate/{top}_gate.il
hierarchy -top miter
proc
flatten
opt_clean
setundef -undriven -anyseq
setundef -init -zero
""")
    result = subprocess.run(["sby", "-f", sby], cwd=work, capture_output=True, text=True)
    elapsed = time.time() - start
    log = result.stdout
    open(os.path.join(work, "sby.out"), "w").write(log + result.stderr)
    status = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    verdict = status[-1][0] if status else "ERROR"
    for line in log.splitlines():
        if re.search(r"summary|engine_0: |DONE|Assert failed|ERROR", line):
            print(line)
    print(f"FORMAL {args.name}{' bad twin' if args.bad else ''}: {verdict} in {elapsed:.0f} s")
    if args.bad:
        sys.exit(0 if verdict == "FAIL" else 1)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
