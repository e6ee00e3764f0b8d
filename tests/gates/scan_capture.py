#!/usr/bin/env python3
"""At-speed scan capture of the layout netlist from random states, checked against the RTL."""

import argparse
import glob
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_shift  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
CHAINS = scan_shift.CHAINS
PERIOD = 952
# Output register, depth and width of each macro model
MACROS = {"fakeram_256x128": ("rd_out", 256, 128), "fakeregfile_64x64": ("rdata_out", 64, 64)}
REGISTER = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*$")
# RTL register bits that have no flop in the netlist. The single-entry skid FIFO's read pointer is
# constant from reset; the others reach nothing that is read (descriptor bits below the capture flag,
# unused block and prediction fields, and the product sign bits above the sum's top read bit). They
# are set to 0, which is what the netlist assumes, because an X left in one of them makes whole sums
# unknown in the RTL.
DROPPED = [("u_desc_if.u_port.pin_data", range(3))]
DROPPED += [(f"u_desc_if.u_port.u_fifo.g_entry[{entry}].entry_value", range(3)) for entry in range(4)]
DROPPED += [("u_edge.blk", range(25, 40)), ("u_edge.pp_mode", range(40)), ("u_edge_out.u_skid.read_ptr", [None])]
DROPPED += [(f"u_lanes.g_lane[{lane}].u_lane.product_{side}", [19]) for lane in range(4) for side in "al"]
DROPPED += [("u_recon.rc_blk", [*range(25), *range(34, 49)]), ("u_recon.rc_seq", range(2))]
FAULTS = ("scan_en_high", "scan_en_late", "chain_order")
# Chain 0 positions whose flops trade places in the bench's map under --fault chain_order
SWAPPED = (600, 601)

SCHEDULE = """`timescale 1ps/1ps

// The test protocol's scan_en schedule around each at-speed capture, checked at the block's pins.
// S is the last shift edge before scan_en falls, L and C the two pulses with scan_en low, and U1
// the first edge after scan_en rises again. The capture-mode constraints time scan_en as a
// multicycle path on the strength of these checks.
module scan_en_schedule #(
  parameter int PERIOD = 952,
  parameter int INPUTS = 1
) (
  input logic clk,
  input logic scan_en,
  input logic [INPUTS-1:0] pattern_inputs
);

  typedef enum {SHIFTING, CAPTURING, RETURNING} phase_t;

  phase_t phase = SHIFTING;
  longint shift_edge = -1;
  longint launch_edge = -1;
  longint capture_edge = -1;
  longint fall_time = -1;
  longint rise_time = -1;
  longint clock_change = -1;
  longint enable_change = -1;
  longint input_change = -1;
  int pulses = 0;
  int windows = 0;
  int violations = 0;

  function automatic void violation(string check, string text);
    violations++;
    $error("scan_en_schedule.%s: %s (at %0d ps)", check, text, $time);
  endfunction

  // clock and scan_en never move together
  always @(clk) begin
    if ($time > 0) begin
      clock_quiet_at_scan_en_change: assert ($time != enable_change)
        else violation("clock_quiet_at_scan_en_change", "clock edge as scan_en changes");
      clock_change = $time;
    end
  end

  always @(scan_en) begin
    if ($time > 0) begin
      scan_en_quiet_at_clock_edge: assert ($time != clock_change)
        else violation("scan_en_quiet_at_clock_edge", "scan_en changes at a clock edge");
      scan_en_known: assert (!$isunknown(scan_en))
        else violation("scan_en_known", "scan_en is unknown");
      enable_change = $time;
      if (scan_en === 1'b0 && phase == SHIFTING) begin
        fall_time = $time;
        pulses = 0;
        phase = CAPTURING;
      end
      else if (scan_en === 1'b1 && phase == CAPTURING) begin
        rise_time = $time;
        scan_en_low_through_capture: assert (pulses == 2)
          else violation("scan_en_low_through_capture", $sformatf("scan_en rose after %0d of the two capture pulses", pulses));
        phase = RETURNING;
      end
    end
  end

  always @(posedge clk) begin
    case (phase)
      SHIFTING: begin
        shift_edge = $time;
      end
      CAPTURING: begin
        pulses++;
        if (pulses == 1) begin
          launch_edge = $time;
          scan_en_fall_window: assert (fall_time >= shift_edge && fall_time <= launch_edge - PERIOD)
            else violation("scan_en_fall_window", $sformatf("scan_en fell at %0d ps, outside [S, L - %0d ps] = [%0d, %0d]",
                                                           fall_time, PERIOD, shift_edge, launch_edge - PERIOD));
          launch_after_shift: assert (launch_edge >= shift_edge + 3 * PERIOD)
            else violation("launch_after_shift", $sformatf("L - S is %0d ps", launch_edge - shift_edge));
        end
        else if (pulses == 2) begin
          capture_edge = $time;
          launch_capture_period: assert (capture_edge - launch_edge == PERIOD)
            else violation("launch_capture_period", $sformatf("C - L is %0d ps", capture_edge - launch_edge));
          inputs_held: assert (input_change < launch_edge)
            else violation("inputs_held", $sformatf("rst_n or a functional input changed at %0d ps, L at %0d ps",
                                                   input_change, launch_edge));
        end
        else begin
          two_capture_pulses: assert (0)
            else violation("two_capture_pulses", $sformatf("clock pulse %0d with scan_en low", pulses));
        end
      end
      RETURNING: begin
        scan_en_rise_window: assert (rise_time >= capture_edge && rise_time <= $time - PERIOD)
          else violation("scan_en_rise_window", $sformatf("scan_en rose at %0d ps, outside [C, U1 - %0d ps] = [%0d, %0d]",
                                                         rise_time, PERIOD, capture_edge, $time - PERIOD));
        unload_after_capture: assert ($time >= capture_edge + 3 * PERIOD)
          else violation("unload_after_capture", $sformatf("U1 - C is %0d ps", $time - capture_edge));
        windows++;
        shift_edge = $time;
        phase = SHIFTING;
      end
    endcase
  end

  // rst_n and the functional inputs hold from the launch edge through the capture edge
  always @(pattern_inputs) begin
    input_change = $time;
    inputs_held_after_launch: assert (!(phase == CAPTURING && (pulses == 1 || $time == capture_edge)))
      else violation("inputs_held_after_launch", "rst_n or a functional input changed between the launch and capture edges");
  end

  function automatic void finish(int expected);
    capture_windows_seen: assert (windows == expected && phase == SHIFTING)
      else violation("capture_windows_seen", $sformatf("%0d complete capture windows, %0d expected", windows, expected));
  endfunction

endmodule
"""


def register_name(instance):
    """The RTL register bit of a netlist flop: the instance name without its escape and cell suffix."""
    return re.sub(r"\$.*$", "", instance[1:] if instance.startswith("\\") else instance)


def write_netlist_copy(source, path, renamed):
    """The netlist with its top renamed to kolda_ipr_gates, and with the kit cells that the RTL also
    defines renamed, so that both can be compiled into one simulation."""
    with open(source) as text:
        body = text.read()
    body, count = re.subn(r"^module kolda_ipr\b", "module kolda_ipr_gates", body, flags=re.M)
    if count != 1:
        raise SystemExit(f"{source} has {count} modules named kolda_ipr")
    for cell in renamed:
        body = re.sub(rf"^(\s*){cell}(\s)", rf"\g<1>{cell}_gates\g<2>", body, flags=re.M)
    with open(path, "w") as output:
        output.write(body)


def write_cell_copy(path, renamed):
    with open(path) as text:
        body = text.read()
    for cell in renamed:
        body = re.sub(rf"\b{cell}\b", f"{cell}_gates", body)
    with open(path, "w") as output:
        output.write(body)


def hex_literal(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{len(bits)}'h{value:x}"


def write_bench(path, ports, registers, parities, totals, macros, shifts, states, seed, fault):
    flops = len(registers)
    lengths = [len(chain) for chain in parities]
    firsts = [sum(lengths[:chain]) for chain in range(CHAINS)]
    flat_parity = [bit for chain in parities for bit in chain]
    pattern_inputs = [name for name, (direction, _) in sorted(ports.items())
                      if direction == "input" and name not in ("clk", "scan_en", "scan_in")]
    resting = {name: "1'b1" if name == "rst_n" else "'0" for name in pattern_inputs}

    lines = ["`timescale 1ns/1ps", "", "module scan_capture_tb;", ""]
    lines.append(f"  localparam int STATES = {states};")
    lines.append(f"  localparam int SHIFTS = {shifts};")
    lines.append(f"  localparam int FLOPS = {flops};")
    lines.append(f"  localparam bit SCAN_EN_HIGH = 1'b{int(fault == 'scan_en_high')};")
    lines.append(f"  localparam bit SCAN_EN_LATE = 1'b{int(fault == 'scan_en_late')};")
    lines.append(f"  int length [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};")
    lines.append(f"  int first [{CHAINS}] = '{{{', '.join(map(str, firsts))}}};")
    lines.append(f"  bit inverts [{CHAINS}] = '{{{', '.join(map(str, totals))}}};")
    lines.append("  // inversions from scan_in to each flop's SI, flops in chain order")
    lines.append(f"  localparam bit [FLOPS-1:0] PARITY = {hex_literal(flat_parity)};")
    lines.append("")

    # pins
    lines.append("  logic clk = 1'b0;")
    lines.append("  logic reference_clk = 1'b0;")
    lines.append("  logic scan_en = 1'b1;")
    lines.append("  logic [15:0] scan_in = '0;")
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name in resting:
            lines.append(f"  logic {vector}{name} = {resting[name]};")
        elif direction == "output":
            for prefix in ("", "reference_", "blind_"):
                lines.append(f"  wire {vector}{prefix}{name};")
    lines.append("")

    def connect(prefix, clock):
        pins = []
        for name, (direction, _) in sorted(ports.items()):
            if name == "clk":
                pins.append(f".clk({clock})")
            elif direction == "output":
                pins.append(f".{name}({prefix}{name})")
            else:
                pins.append(f".{name}({name})")
        return ", ".join(pins)

    lines.append("  // the netlist, the RTL with the netlist's macro contents, and the RTL with unknown macro outputs")
    lines.append(f"  kolda_ipr_gates gates ({connect('', 'clk')});")
    lines.append(f"  kolda_ipr reference ({connect('reference_', 'reference_clk')});")
    lines.append(f"  kolda_ipr blind ({connect('blind_', 'reference_clk')});")
    lines.append("")
    lines.append(f"  wire [{sum(ports[name][1] for name in pattern_inputs) - 1}:0] pattern_inputs = "
                 f"{{{', '.join(pattern_inputs)}}};")
    lines.append(f"  scan_en_schedule #(.PERIOD({PERIOD}), .INPUTS($bits(pattern_inputs))) schedule "
                 "(.clk(clk), .scan_en(scan_en), .pattern_inputs(pattern_inputs));")
    lines.append("")

    # state tables
    lines.append("  bit [SHIFTS:1] bits [STATES + 1][16];")
    lines.append("  bit loaded [FLOPS];")
    lines.append("  logic expected [FLOPS];")
    lines.append("  logic unknown [FLOPS];")
    lines.append("  bit sram_dependent [FLOPS];")
    for index, (master, name) in enumerate(macros):
        output, depth, width = MACROS[master]
        lines.append(f"  logic [{width - 1}:0] macro_word_{index} [{depth}];")
        lines.append(f"  logic [{width - 1}:0] macro_output_{index};")
    lines.append("")

    def routine(kind, name, body):
        keyword, _, result = kind.partition(" ")
        lines.append(f"  {keyword} automatic {result + ' ' if result else ''}{name}();")
        lines.extend(f"    {line}" for line in body)
        lines.append(f"  end{kind.split()[0]}")
        lines.append("")

    # The RTL registers take the loaded state by force and release, one bit at a time, because a
    # procedural write to an always_ff variable from the bench may be refused.
    kept = set(registers)
    dropped = [name if bit is None else f"{name}[{bit}]" for name, bits in DROPPED for bit in bits]
    dropped = [register for register in dropped if register not in kept]
    routine("task", "deposit_state", [f"force {instance}.{register} = loaded[{index}];"
                                      for index, register in enumerate(registers)
                                      for instance in ("reference", "blind")]
                                     + [f"force {instance}.{register} = 1'b0;"
                                        for register in dropped for instance in ("reference", "blind")])
    routine("task", "release_state", [f"release {instance}.{register};"
                                      for register in registers + dropped for instance in ("reference", "blind")])
    routine("task", "sample_state", [line for index, register in enumerate(registers)
                                     for line in (f"expected[{index}] = reference.{register};",
                                                  f"unknown[{index}] = blind.{register};")])

    # macro contents
    def macro_path(instance, name):
        return f"gates.\\{name} " if instance == "gates" else f"{instance}.{name}"

    for instance in ("gates", "reference"):
        force = []
        release = []
        for index, (master, name) in enumerate(macros):
            output, depth, _ = MACROS[master]
            macro = macro_path(instance, name)
            for word in range(depth):
                force.append(f"force {macro}.memory[{word}] = macro_word_{index}[{word}];")
                release.append(f"release {macro}.memory[{word}];")
            force.append(f"force {macro}.{output} = macro_output_{index};")
            release.append(f"release {macro}.{output};")
        routine("task", f"force_macros_{instance}", force)
        routine("task", f"release_macros_{instance}", release)
    routine("task", "hide_macros", [f"force blind.{name}.{MACROS[master][0]} = 'x;" for master, name in macros])
    routine("task", "show_macros", [f"release blind.{name}.{MACROS[master][0]};" for master, name in macros])

    body = []
    for index, (master, name) in enumerate(macros):
        output, depth, width = MACROS[master]
        body.append(f"for (int word = 0; word < {depth}; word++)")
        body.append(f"  macro_word_{index}[word] = {width}'(random_word());")
        body.append(f"macro_output_{index} = {width}'(random_word());")
    routine("function void", "random_macros", body)

    # Words that the netlist's macros hold as X (written or read while the chains still held X) take
    # random values, since the protocol gives the macros no defined contents at all.
    body = ["int filled = 0;"]
    for index, (master, name) in enumerate(macros):
        output, depth, width = MACROS[master]
        gate = macro_path("gates", name)
        body.append(f"for (int word = 0; word < {depth}; word++) begin")
        body.append(f"  macro_word_{index}[word] = {gate}.memory[word];")
        body.append(f"  if ($isunknown(macro_word_{index}[word])) begin")
        body.append(f"    macro_word_{index}[word] = {width}'(random_word());")
        body.append("    filled++;")
        body.append("  end")
        body.append("end")
        body.append(f"macro_output_{index} = {gate}.{output};")
        body.append(f"if ($isunknown(macro_output_{index})) begin")
        body.append(f"  macro_output_{index} = {width}'(random_word());")
        body.append("  filled++;")
        body.append("end")
    body.append("return filled;")
    routine("function int", "read_macros", body)

    randomize = []
    for name in pattern_inputs:
        width = ports[name][1]
        randomize.append(f"{name} = {width}'({{{', '.join(['$urandom()'] * ((width + 31) // 32))}}});")
    routine("task", "random_pattern_inputs", randomize)
    routine("task", "shift_pattern_inputs", [f"{name} = {value};" for name, value in resting.items()])

    body = BENCH_BODY.replace("SEED", str(seed)).replace("ONE_PERIOD", f"{PERIOD / 1000:.3f}")
    body = body.replace("FIRST_HALF", f"{(PERIOD - PERIOD // 2) / 1000:.3f}").replace("SECOND_HALF", f"{PERIOD // 2 / 1000:.3f}")
    lines.append(body)
    lines.append("endmodule")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return len(dropped)


BENCH_BODY = """  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  int compared = 0;
  int mismatches = 0;
  int unknown_expected = 0;
  int filled_words = 0;

  function automatic void check(int state, int chain, int position, logic seen);
    int flop = first[chain] + position;
    logic want = expected[flop] ^ PARITY[flop] ^ inverts[chain];
    compared++;
    if ($isunknown(expected[flop])) begin
      if (unknown_expected < 10)
        $display("UNKNOWN state %0d chain %0d position %0d: the RTL register is %b", state, chain, position, expected[flop]);
      unknown_expected++;
    end
    else if (seen !== want) begin
      if (mismatches < 20)
        $display("MISMATCH state %0d chain %0d position %0d: scan_out %b, expected %b", state, chain, position, seen, want);
      mismatches++;
    end
  endfunction

  // one shift vector: inputs at 0, strobe at 1.0 ns, clock rising at 1.5 ns and falling at 4.0 ns
  task automatic shift_vector(input logic [15:0] next_bits, output logic [15:0] strobe);
    scan_in = next_bits;
    shift_pattern_inputs();
    #1.0;
    strobe = scan_out;
    #0.5;
    clk = 1'b1;
    #2.5;
    clk = 1'b0;
    #1.0;
  endtask

  // Vectors V1 to V6 of the at-speed capture, one capture period each. The RTL gets the loaded state and the
  // macros' contents in V1, and its clock pulses with the netlist's at L and C.
  task automatic capture(int state);
    int sram_count = 0;
    int rst_value;
    if (!SCAN_EN_HIGH && !SCAN_EN_LATE)
      scan_en = 1'b0;
    scan_in = '0;
    random_pattern_inputs();
    rst_value = rst_n;
    filled_words += read_macros();
    force_macros_gates();
    force_macros_reference();
    hide_macros();
    deposit_state();
    #FIRST_HALF;
    release_state();
    release_macros_gates();
    release_macros_reference();
    #SECOND_HALF;

    #FIRST_HALF;
    if (SCAN_EN_LATE)
      scan_en = 1'b0;
    #SECOND_HALF;

    clk = 1'b1;
    reference_clk = 1'b1;
    #FIRST_HALF;
    clk = 1'b0;
    reference_clk = 1'b0;
    #SECOND_HALF;

    clk = 1'b1;
    reference_clk = 1'b1;
    #FIRST_HALF;
    clk = 1'b0;
    reference_clk = 1'b0;
    sample_state();
    show_macros();
    for (int flop = 0; flop < FLOPS; flop++) begin
      if ($isunknown(unknown[flop])) begin
        sram_count++;
        sram_dependent[flop] = 1'b1;
      end
    end
    $display("state %0d: rst_n %0d, %0d flops capture unknown macro data", state, rst_value, sram_count);
    #SECOND_HALF;

    scan_en = 1'b1;
    #ONE_PERIOD;

    #ONE_PERIOD;
  endtask

  initial begin
    logic [15:0] next_bits;
    logic [15:0] strobe;
    int union_count;
    bit passed;
    process::self().srandom(SEED);
    for (int load = 0; load <= STATES; load++)
      for (int chain = 0; chain < 16; chain++)
        for (int shift = 1; shift <= SHIFTS; shift++)
          bits[load][chain][shift] = 1'($urandom_range(1, 0));

    // unknown macro contents at time 0, then the test setup vector
    random_macros();
    force_macros_gates();
    #0.5;
    release_macros_gates();
    #4.5;

    // Each load shifts the next state in and the last capture out. The strobe of shift v comes
    // before its edge, so it shows the flop v - 1 places before the chain's last.
    for (int load = 0; load <= STATES; load++) begin
      for (int shift = 1; shift <= SHIFTS; shift++) begin
        for (int chain = 0; chain < 16; chain++)
          next_bits[chain] = bits[load][chain][shift];
        shift_vector(next_bits, strobe);
        if (load > 0)
          for (int chain = 0; chain < 16; chain++)
            if (length[chain] - shift >= 0)
              check(load - 1, chain, length[chain] - shift, strobe[chain]);
      end
      if (load < STATES) begin
        for (int chain = 0; chain < 16; chain++)
          for (int position = 0; position < length[chain]; position++)
            loaded[first[chain] + position] = bits[load][chain][SHIFTS - position] ^ PARITY[first[chain] + position];
        capture(load);
      end
    end

    schedule.finish(STATES);
    union_count = 0;
    foreach (sram_dependent[flop])
      union_count += sram_dependent[flop];
    $display("compared %0d bits in %0d states", compared, STATES);
    $display("mismatches %0d, unknown expectations %0d, schedule violations %0d, capture windows %0d",
             mismatches, unknown_expected, schedule.violations, schedule.windows);
    $display("macro words left unknown before the launch and given random values %0d", filled_words);
    $display("flops capturing unknown macro data in any state %0d", union_count);
    passed = mismatches == 0 && unknown_expected == 0 && schedule.violations == 0
             && schedule.windows == STATES && compared == STATES * FLOPS;
    if (passed)
      $display("SCAN CAPTURE PASS");
    else
      $error("SCAN CAPTURE FAIL");
    $finish;
  end
"""


def run(arguments, report):
    """Builds and runs the bench, adds its results to report, and tells whether it passed."""
    os.makedirs(arguments.work, exist_ok=True)
    ports, instances = netlist.read_netlist(arguments.netlist)
    order = []
    parities = []
    chains, problems = scan_shift.trace_chains(ports, instances, order=order, parities=parities)
    totals = [inversions % 2 for _, inversions in chains]
    if arguments.fault == "chain_order":
        first, second = SWAPPED
        order[0][first], order[0][second] = order[0][second], order[0][first]
        report.append(f"fault chain_order: the bench's map of chain 0 swaps positions {first} and {second} "
                      f"({instances[order[0][second]][1]} and {instances[order[0][first]][1]})")
    if arguments.fault == "scan_en_high":
        report.append("fault scan_en_high: scan_en stays high through the capture pulses")
    if arguments.fault == "scan_en_late":
        report.append(f"fault scan_en_late: scan_en falls {PERIOD // 2} ps before the launch edge, inside the block's period")
    names = [instances[index][1] for chain in order for index in chain]
    registers = [register_name(name) for name in names]
    for name, register in zip(names, registers):
        if not REGISTER.match(register):
            problems.append(f"{name} has no RTL register name")
    if len(set(registers)) != len(registers):
        problems.append("two flops have the same RTL register")
    macros = sorted((master, name[1:] if name.startswith("\\") else name)
                    for master, name, _ in instances if master in MACROS)
    others = sorted({master for master, _, _ in instances if not re.match(r"^\w+_ASAP7_75t_(R|L|SL)$", master)}
                    - set(MACROS))
    if others:
        problems.append(f"no macro model for {', '.join(others)}")
    shifts = max(len(chain) for chain in order)
    report.append(f"{len(names)} flops in {len(order)} chains, {shifts} shifts a load, {len(macros)} macros, "
                  f"{arguments.states} random states, seed {arguments.seed}")

    rtl_files = []
    with open(arguments.rtl) as text:
        for line in text:
            line = re.sub(r"(//|#).*", "", line).strip()
            if line:
                rtl_files.append(line if os.path.isabs(line) else os.path.join(ROOT, line))
    for path in rtl_files + arguments.rtl_cells + arguments.models:
        if not os.path.isfile(path):
            problems.append(f"missing file {path}")
    if arguments.states < 1:
        problems.append("no states to capture")
    if problems:
        report += [f"FAIL {problem}" for problem in problems]
        return False

    # bench and its sources
    renamed = [os.path.splitext(os.path.basename(path))[0] for path in arguments.rtl_cells]
    gates = os.path.join(arguments.work, "kolda_ipr_gates.v")
    write_netlist_copy(arguments.netlist, gates, renamed)
    cells = netlist.write_cell_models({master for master, _, _ in instances}, arguments.work)
    write_cell_copy(cells, renamed)
    schedule = os.path.join(arguments.work, "scan_en_schedule.sv")
    with open(schedule, "w") as output:
        output.write(SCHEDULE)
    bench = os.path.join(arguments.work, "scan_capture_tb.sv")
    dropped = write_bench(bench, ports, registers, parities, totals, macros, shifts, arguments.states,
                          arguments.seed, arguments.fault)
    report.append("expected: the RTL (kolda_ipr) given the loaded state and the netlist's macro contents in V1, "
                  "clocked at L and C with the same pins")
    report.append(f"{dropped} RTL register bits without a netlist flop set to 0 with the loaded state")
    report.append("macro-dependent flops: a second RTL copy with the same state, its macro outputs held at X "
                  "from V1 to C; a flop counts when its register is X after C")

    log = os.path.join(arguments.work, "scan_capture.log")
    files = [cells, *arguments.models, gates, *rtl_files, *arguments.rtl_cells, bench, schedule]
    started = time.monotonic()
    status = netlist.simulate(arguments.simulator, "scan_capture_tb", files, arguments.work, log)
    report.append(f"simulation took {time.monotonic() - started:.0f} s, exit {status}")

    # results
    with open(log, errors="replace") as text:
        output = text.read()
    states = []
    details = []
    summary = []
    for line in output.splitlines():
        line = line.strip()
        found = re.match(r"^(MISMATCH|UNKNOWN) state (\d+) chain (\d+) position (\d+)", line)
        if found:
            flop = instances[order[int(found.group(3))][int(found.group(4))]][1]
            details.append(f"{line} ({register_name(flop)})")
        elif line.startswith("state "):
            states.append(line)
        elif re.match(r"^(compared |mismatches |macro words |flops capturing |SCAN CAPTURE PASS$)", line):
            summary.append(line)
        elif "scan_en_schedule." in line or re.search(r"\berror\b", line, re.I):
            details.append(line)
    report += states + details[:40] + summary
    passed = status == 0 and "SCAN CAPTURE PASS" in summary and len(states) == arguments.states
    if not passed:
        report.append(f"FAIL simulation exit {status}, see {log}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--simulator", required=True, help="command line with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "files.f"), help="RTL file list")
    parser.add_argument("--rtl-cells", nargs="*", default=sorted(glob.glob(os.path.join(ROOT, "tb", "cells", "*.v"))),
                        help="cell models that the RTL instantiates")
    parser.add_argument("--period", type=int, default=952, help="capture clock period in ps, the grade's functional period")
    parser.add_argument("--states", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=FAULTS, help="a deliberate fault, to see the bench fail")
    arguments = parser.parse_args()
    global PERIOD
    PERIOD = arguments.period

    # A report left from an earlier run must not stand if this one crashes.
    with open(arguments.report, "w") as output:
        output.write("scan capture FAIL\n")
    report = [f"netlist {arguments.netlist}"]
    try:
        passed = run(arguments, report)
    except (Exception, SystemExit) as error:
        report.append(f"FAIL {type(error).__name__}: {error}")
        passed = False
    report.append("scan capture " + ("PASS" if passed else "FAIL"))
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
