// Open cycles of every ipr_clock_gate after reset, bound into the RTL

`timescale 1ns/1ps

module gate_duty (
  input logic en,
  input logic rst,
  input logic test_en
);

  logic core_clk;
  logic core_rst_n;
  bit reset_seen = 1'b0;
  longint cycles = 0;
  longint open_cycles = 0;
  longint unknown_cycles = 0;

  assign core_clk = kolda_ipr_tb.dut.clk;
  assign core_rst_n = kolda_ipr_tb.dut.rst_n;

  // gate path in the design
  function automatic string gate_path(string monitor);
    string path;
    int last;
    last = monitor.len() - 1;
    while (last > 0 && monitor[last] != ".")
      last--;
    path = monitor.substr(0, last - 1);
    if (path.substr(0, 16) == "kolda_ipr_tb.dut.")
      path = {"kolda_ipr.", path.substr(17, path.len() - 1)};
    return path;
  endfunction

  string gate = gate_path($sformatf("%m"));

  clocking core_cb @(posedge core_clk);
    input #1step core_rst_n, en, rst, test_en;
  endclocking

  // Sampled at the rising edge and counted at the falling one, as the macro monitor counts its cycles.
  logic open;
  bit counting = 1'b0;

  always @(core_cb) begin
    reset_seen <= reset_seen || core_cb.core_rst_n !== 1'b1;
    counting <= reset_seen && core_cb.core_rst_n === 1'b1;
    open <= core_cb.en | core_cb.rst | core_cb.test_en;
  end

  always @(negedge core_clk) begin
    if (counting) begin
      cycles++;
      if (open === 1'b1)
        open_cycles++;
      else if (open !== 1'b0)
        unknown_cycles++;
    end
  end

  final
    $display("GATE DUTY %s cycles %0d open %0d unknown %0d", gate, cycles, open_cycles, unknown_cycles);

endmodule

bind ipr_clock_gate gate_duty u_gate_duty (
  .en(en),
  .rst(rst),
  .test_en(test_en)
);
