// SRAM macro clock pins: accesses, edges and read data against a shadow copy, bound into every macro

`timescale 1ns/1ps

package macro_monitor_pkg;

  localparam int SHOWN_FAILURES = 8;

  // The macro's path as the design names it, from a path in the bench that lies the given number of
  // levels below it. Gate-level paths carry an escaped instance name, whose backslash and closing
  // space are dropped.
  function automatic string macro_path(string monitor, int levels);
    string path;
    int last;
    path = "";
    for (int i = 0; i < monitor.len(); i++)
      if (monitor[i] != "\\" && monitor[i] != " ")
        path = {path, monitor.substr(i, i)};
    last = path.len() - 1;
    repeat (levels) begin
      while (last > 0 && path[last] != ".")
        last--;
      last--;
    end
    path = path.substr(0, last);
    if (path.substr(0, 16) == "kolda_ipr_tb.dut.")
      path = {"kolda_ipr.", path.substr(17, path.len() - 1)};
    return path;
  endfunction

endpackage

// One clock pin: counts its cycles, accesses and edges and checks that no access is lost
module macro_pin_monitor #(
  parameter string PIN = "clk"
) (
  input logic core_clk,
  input logic counting,
  input longint cycle,
  input logic pin_clk,
  input logic enable
);

  import macro_monitor_pkg::*;

  string macro = macro_path($sformatf("%m"), 2);
  longint cycles = 0;
  longint accesses = 0;
  longint edges = 0;
  int failures = 0;

  clocking core_cb @(posedge core_clk);
    input #1step enable;
  endclocking

  clocking pin_cb @(posedge pin_clk);
    input #1step enable;
  endclocking

  logic requested;
  int cycle_edges = 0;
  bit cycle_access = 1'b0;

  task automatic fail(string message);
    failures++;
    if (failures <= SHOWN_FAILURES)
      $display("MACRO MONITOR FAIL %s %s: cycle %0d: %s", macro, PIN, cycle, message);
    if (failures == 1)
      $error("macro monitor failure at %s %s", macro, PIN);
  endtask

  always @(core_cb)
    requested <= core_cb.enable;

  always @(pin_cb) begin
    cycle_edges++;
    if (pin_cb.enable === 1'b1)
      cycle_access = 1'b1;
  end

  // A cycle is closed at the falling edge of the core clock, after its rising edges at the core
  // clock and at the pin, whatever order the simulator runs them in.
  always @(negedge core_clk) begin
    if (counting) begin
      cycles++;
      edges += cycle_edges;
      if (cycle_access)
        accesses++;
      if ($isunknown(requested))
        fail($sformatf("enable unknown (%b) at the core clock edge", requested));
      else if (requested && cycle_edges == 0)
        fail($sformatf("access lost: enable %b at the core clock edge, %0d rising edges at the pin", requested,
                       cycle_edges));
      if (cycle_edges > 1)
        fail($sformatf("%0d rising edges at the pin in one cycle", cycle_edges));
      if ($isunknown(pin_clk))
        fail($sformatf("clock pin unknown (%b) at the falling core clock edge", pin_clk));
    end
    cycle_edges = 0;
    cycle_access = 1'b0;
  end

  final
    $display("MACRO MONITOR PIN %s %s cycles %0d accesses %0d edges %0d rate %0.4f failures %0d", macro, PIN, cycles,
             accesses, edges, cycles > 0 ? real'(accesses) / real'(cycles) : 0.0, failures);

endmodule

// Above-line SRAM (fakeram_256x128, single port)
module macro_monitor_line (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [7:0] addr_in,
  input logic [127:0] wd_in,
  input logic [127:0] rd_out
);

  import macro_monitor_pkg::*;

  localparam int WORDS = 256;
  localparam int WIDTH = 128;

  string macro = macro_path($sformatf("%m"), 1);

  // core clock and reset
  logic core_clk;
  logic core_rst_n;
  bit reset_seen = 1'b0;
  bit counting = 1'b0;
  longint cycle = 0;

  assign core_clk = kolda_ipr_tb.dut.clk;
  assign core_rst_n = kolda_ipr_tb.dut.rst_n;

  clocking core_cb @(posedge core_clk);
    input #1step core_rst_n, rd_out;
  endclocking

  clocking pin_cb @(posedge clk);
    input #1step ce_in, we_in, addr_in, wd_in;
  endclocking

  always @(core_cb) begin
    cycle <= cycle + 1;
    reset_seen <= reset_seen || core_cb.core_rst_n !== 1'b1;
    counting <= reset_seen && core_cb.core_rst_n === 1'b1;
  end

  macro_pin_monitor #(.PIN("clk")) u_clk (
    .core_clk(core_clk),
    .counting(counting),
    .cycle(cycle),
    .pin_clk(clk),
    .enable(ce_in)
  );

  // shadow copy
  logic [WIDTH-1:0] shadow [WORDS];
  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] read_sample;
  logic [7:0] read_address;
  bit reading = 1'b0;
  bit read_checked = 1'b0;
  longint reads = 0;
  longint writes = 0;
  longint checked_reads = 0;
  longint compares = 0;
  int failures = 0;

  initial
    foreach (shadow[i])
      shadow[i] = 'x;

  // access at the pin edge of the cycle
  bit edge_seen = 1'b0;
  logic edge_ce;
  logic edge_we;
  logic [7:0] edge_addr;
  logic [WIDTH-1:0] edge_data;

  always @(pin_cb) begin
    edge_seen = 1'b1;
    edge_ce = pin_cb.ce_in;
    edge_we = pin_cb.we_in;
    edge_addr = pin_cb.addr_in;
    edge_data = pin_cb.wd_in;
  end

  always @(core_cb)
    read_sample <= core_cb.rd_out;

  task automatic fail(string message);
    failures++;
    if (failures <= SHOWN_FAILURES)
      $display("MACRO MONITOR FAIL %s clk: cycle %0d: %s", macro, cycle, message);
    if (failures == 1)
      $error("macro monitor failure at %s", macro);
  endtask

  // An access whose enable or address is unknown may have hit any word it could name, so those
  // words become unknown in the shadow.
  task automatic forget(logic [7:0] address);
    if ($isunknown(address))
      foreach (shadow[i])
        shadow[i] = 'x;
    else
      shadow[address] = 'x;
  endtask

  always @(negedge core_clk) begin
    // read data held since the last read
    if (counting && reading && expected !== 'x) begin
      compares++;
      if (!read_checked)
        checked_reads++;
      read_checked = 1'b1;
      if ((read_sample ==? expected) !== 1'b1)
        fail($sformatf("rd_out %h, expected word %0d %h%s", read_sample, read_address, expected,
                       $isunknown(expected) ? " (x: never written)" : ""));
    end

    // this cycle's access
    if (edge_seen && edge_ce !== 1'b0) begin
      if (edge_ce === 1'b1 && edge_we === 1'b0 && !$isunknown(edge_addr)) begin
        reading = 1'b1;
        read_checked = 1'b0;
        read_address = edge_addr;
        expected = shadow[edge_addr];
        reads += counting;
      end
      else if (edge_ce === 1'b1 && edge_we === 1'b1 && !$isunknown(edge_addr)) begin
        reading = 1'b0;
        shadow[edge_addr] = edge_data;
        writes += counting;
      end
      else begin
        reading = 1'b0;
        forget(edge_addr);
      end
    end
    edge_seen = 1'b0;
  end

  final begin
    int total;
    total = failures + u_clk.failures;
    if (total == 0)
      $display("MACRO MONITOR PASS %s: %0d reads, %0d writes, %0d reads checked at %0d edges", macro, reads, writes,
               checked_reads, compares);
    else
      $display("MACRO MONITOR FAIL %s: %0d failures, %0d reads, %0d writes, %0d reads checked at %0d edges", macro,
               total, reads, writes, checked_reads, compares);
  end

endmodule

// CfL AC buffer (fakeregfile_64x64, one read and one write port)
module macro_monitor_cfl (
  input logic rclk,
  input logic ren_in,
  input logic [5:0] raddr_in,
  input logic [63:0] rdata_out,
  input logic wclk,
  input logic wen_in,
  input logic [5:0] waddr_in,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in
);

  import macro_monitor_pkg::*;

  localparam int WORDS = 64;
  localparam int WIDTH = 64;

  string macro = macro_path($sformatf("%m"), 1);

  // core clock and reset
  logic core_clk;
  logic core_rst_n;
  bit reset_seen = 1'b0;
  bit counting = 1'b0;
  longint cycle = 0;

  assign core_clk = kolda_ipr_tb.dut.clk;
  assign core_rst_n = kolda_ipr_tb.dut.rst_n;

  clocking core_cb @(posedge core_clk);
    input #1step core_rst_n, rdata_out;
  endclocking

  clocking read_cb @(posedge rclk);
    input #1step ren_in, raddr_in;
  endclocking

  clocking write_cb @(posedge wclk);
    input #1step wen_in, waddr_in, wdata_in, wmask_in;
  endclocking

  always @(core_cb) begin
    cycle <= cycle + 1;
    reset_seen <= reset_seen || core_cb.core_rst_n !== 1'b1;
    counting <= reset_seen && core_cb.core_rst_n === 1'b1;
  end

  macro_pin_monitor #(.PIN("rclk")) u_rclk (
    .core_clk(core_clk),
    .counting(counting),
    .cycle(cycle),
    .pin_clk(rclk),
    .enable(ren_in)
  );

  macro_pin_monitor #(.PIN("wclk")) u_wclk (
    .core_clk(core_clk),
    .counting(counting),
    .cycle(cycle),
    .pin_clk(wclk),
    .enable(wen_in)
  );

  // shadow copy
  logic [WIDTH-1:0] shadow [WORDS];
  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] read_sample;
  logic [5:0] read_address;
  bit reading = 1'b0;
  bit read_checked = 1'b0;
  longint reads = 0;
  longint writes = 0;
  longint checked_reads = 0;
  longint compares = 0;
  int failures = 0;

  initial
    foreach (shadow[i])
      shadow[i] = 'x;

  // accesses at the pin edges of the cycle
  bit read_seen = 1'b0;
  logic read_enable;
  logic [5:0] read_edge_addr;
  bit write_seen = 1'b0;
  logic write_enable;
  logic [5:0] write_addr;
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] write_mask;

  always @(read_cb) begin
    read_seen = 1'b1;
    read_enable = read_cb.ren_in;
    read_edge_addr = read_cb.raddr_in;
  end

  always @(write_cb) begin
    write_seen = 1'b1;
    write_enable = write_cb.wen_in;
    write_addr = write_cb.waddr_in;
    write_data = write_cb.wdata_in;
    write_mask = write_cb.wmask_in;
  end

  always @(core_cb)
    read_sample <= core_cb.rdata_out;

  task automatic fail(string message);
    failures++;
    if (failures <= SHOWN_FAILURES)
      $display("MACRO MONITOR FAIL %s rclk: cycle %0d: %s", macro, cycle, message);
    if (failures == 1)
      $error("macro monitor failure at %s", macro);
  endtask

  always @(negedge core_clk) begin
    // read data held since the last read
    if (counting && reading && expected !== 'x) begin
      compares++;
      if (!read_checked)
        checked_reads++;
      read_checked = 1'b1;
      if ((read_sample ==? expected) !== 1'b1)
        fail($sformatf("rdata_out %h, expected word %0d %h%s", read_sample, read_address, expected,
                       $isunknown(expected) ? " (x: never written)" : ""));
    end

    // The read comes first, because a read of the word written at the same edge returns the old
    // contents in the model.
    if (read_seen && read_enable !== 1'b0) begin
      reading = read_enable === 1'b1 && !$isunknown(read_edge_addr);
      read_checked = 1'b0;
      read_address = read_edge_addr;
      expected = reading ? shadow[read_edge_addr] : 'x;
      reads += counting && reading;
    end
    if (write_seen && write_enable !== 1'b0) begin
      if (write_enable === 1'b1 && !$isunknown(write_addr)) begin
        shadow[write_addr] = (write_data & write_mask) | (shadow[write_addr] & ~write_mask);
        writes += counting;
      end
      else if ($isunknown(write_addr)) begin
        foreach (shadow[i])
          shadow[i] = 'x;
      end
      else begin
        shadow[write_addr] = 'x;
      end
    end
    read_seen = 1'b0;
    write_seen = 1'b0;
  end

  final begin
    int total;
    total = failures + u_rclk.failures + u_wclk.failures;
    if (total == 0)
      $display("MACRO MONITOR PASS %s: %0d reads, %0d writes, %0d reads checked at %0d edges", macro, reads, writes,
               checked_reads, compares);
    else
      $display("MACRO MONITOR FAIL %s: %0d failures, %0d reads, %0d writes, %0d reads checked at %0d edges", macro,
               total, reads, writes, checked_reads, compares);
  end

endmodule

bind fakeram_256x128 macro_monitor_line u_macro_monitor (
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in),
  .addr_in(addr_in),
  .wd_in(wd_in),
  .rd_out(rd_out)
);

bind fakeregfile_64x64 macro_monitor_cfl u_macro_monitor (
  .rclk(rclk),
  .ren_in(ren_in),
  .raddr_in(raddr_in),
  .rdata_out(rdata_out),
  .wclk(wclk),
  .wen_in(wen_in),
  .waddr_in(waddr_in),
  .wdata_in(wdata_in),
  .wmask_in(wmask_in)
);
