// Control outputs and corner candidate flops known after every reset, bound into the netlist's top by reset_x.py

`timescale 1ns/1ps

module reset_x_monitor #(
  parameter int FLOPS = 1,
  parameter string FLOP_NAMES = ""
) (
  input logic clk,
  input logic rst_n,
  input logic desc_valid,
  input logic desc_ready,
  input logic res_ready,
  input logic ext_ready,
  input logic recon_valid,
  input logic recon_ready,
  input logic recon_last,
  input logic edge_valid,
  input logic [FLOPS-1:0] flops
);

  localparam int SHOWN_CYCLES = 8;

  string names [6] = '{"desc_ready", "res_ready", "ext_ready", "recon_valid", "recon_last", "edge_valid"};
  string flop_names [FLOPS];

  longint cycle = 0;
  longint reset_end = 0;
  longint watched = 0;
  longint failures = 0;
  int resets = 0;
  int shown = 0;
  bit in_reset = 1'b0;
  bit watching = 1'b0;
  int out_beats = 0;
  int descriptors = 0;
  longint first_unknown [6] = '{default: -1};
  longint first_unknown_flop [FLOPS] = '{default: -1};

  // flop names, one word each
  initial begin
    int start;
    int index;
    start = 0;
    index = 0;
    for (int position = 0; position <= FLOP_NAMES.len(); position++)
      if (position == FLOP_NAMES.len() || FLOP_NAMES[position] == " ") begin
        if (position > start && index < FLOPS) begin
          flop_names[index] = FLOP_NAMES.substr(start, position - 1);
          index++;
        end
        start = position + 1;
      end
  end

  // A reset starts at the first rising edge that samples rst_n low and ends at the first one that
  // samples it high again. Before the first reset the design is unknown, which also covers the
  // scrambled cycles that a reset run of the testbench plays before its first reset.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n !== 1'b1) begin
      if (!in_reset)
        resets <= resets + 1;
      in_reset <= 1'b1;
      watching <= 1'b0;
      out_beats <= 0;
      descriptors <= 0;
    end else begin
      if (in_reset) begin
        watching <= 1'b1;
        reset_end <= cycle;
      end
      in_reset <= 1'b0;
      if (recon_valid === 1'b1 && recon_ready === 1'b1)
        out_beats <= out_beats + 1;
      if (desc_valid === 1'b1 && desc_ready === 1'b1)
        descriptors <= descriptors + 1;
    end
  end

  // The outputs are sampled at the falling edge, half a cycle after the flops switched, so the
  // cycle number is the one at which the testbench sees the value at its next rising edge.
  always @(negedge clk) begin
    logic [5:0] control;
    logic [5:0] unknown;
    string listed;
    bit flop_unknown;
    if (watching) begin
      control = {desc_ready, res_ready, ext_ready, recon_valid, recon_valid === 1'b1 ? recon_last : 1'b0, edge_valid};
      unknown = '0;
      flop_unknown = 1'b0;
      listed = "";
      for (int index = 0; index < 6; index++)
        if ($isunknown(control[5 - index])) begin
          unknown[5 - index] = 1'b1;
          listed = {listed, " ", names[index]};
          if (first_unknown[index] < 0)
            first_unknown[index] = cycle;
        end

      // An unknown spare valid bit must reach no control flop after reset. The corner candidate
      // flops take it first, and they can turn known again while the block still waits for the
      // block above, so the outputs alone would miss it.
      for (int index = 0; index < FLOPS; index++)
        if ($isunknown(flops[index])) begin
          flop_unknown = 1'b1;
          listed = {listed, " ", flop_names[index]};
          if (first_unknown_flop[index] < 0)
            first_unknown_flop[index] = cycle;
        end
      watched++;
      if (unknown != 0 || flop_unknown) begin
        failures++;
        if (shown < SHOWN_CYCLES)
          $display("RESET X MONITOR: cycle %0d (%0d after reset %0d), %0d out beats and %0d descriptors transferred, unknown%s",
                   cycle, cycle - reset_end, resets, out_beats, descriptors, listed);
        shown++;
      end
    end
  end

  final begin
    string first;
    string flop_list;
    first = "";
    flop_list = "";
    for (int index = 0; index < 6; index++)
      if (first_unknown[index] >= 0)
        first = {first, $sformatf(" %s at cycle %0d,", names[index], first_unknown[index])};
    for (int index = 0; index < FLOPS; index++) begin
      if (first_unknown_flop[index] >= 0)
        first = {first, $sformatf(" %s at cycle %0d,", flop_names[index], first_unknown_flop[index])};
      flop_list = {flop_list, index == 0 ? "" : ", ", flop_names[index]};
    end
    if (watched == 0)
      $display("RESET X MONITOR FAIL: no cycle after a reset was watched");
    else if (failures == 0)
      $display("RESET X MONITOR PASS: six control outputs and %0d corner candidate flops (%s) known in %0d cycles after %0d resets",
               FLOPS, flop_list, watched, resets);
    else
      $display("RESET X MONITOR FAIL: %0d of %0d cycles after %0d resets with an unknown control output or corner candidate flop, first%s",
               failures, watched, resets, first.substr(0, first.len() - 2));
  end

endmodule
