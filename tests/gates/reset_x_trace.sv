// Flops that turn unknown after reset, for the trace of a failed reset stream

`timescale 1ns/1ps

module reset_x_trace #(
  parameter int COUNT = 1,
  parameter int SHOWN = 200
) (
  input logic clk,
  input logic rst_n,
  input logic [COUNT-1:0] flops
);

  longint cycle = 0;
  bit in_reset = 1'b0;
  bit watching = 1'b0;
  bit [COUNT-1:0] known = '0;
  int shown = 0;
  bit started = 1'b0;

  // same reset rule as reset_x_monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n !== 1'b1) begin
      in_reset <= 1'b1;
      watching <= 1'b0;
    end else begin
      watching <= watching || in_reset;
      in_reset <= 1'b0;
    end
  end

  // A flop is listed when it has been known in every cycle since the reset ended and is unknown
  // now. Data flops that are unknown at some time after reset, as most are, are never listed.
  always @(negedge clk) begin
    if (!watching) begin
      started = 1'b0;
    end else if (!started) begin
      for (int index = 0; index < COUNT; index++)
        known[index] = !$isunknown(flops[index]);
      started = 1'b1;
    end else if ($isunknown(flops & known)) begin
      for (int index = 0; index < COUNT; index++)
        if (known[index] && $isunknown(flops[index])) begin
          if (shown < SHOWN)
            $display("RESET X TRACE: cycle %0d flop %0d", cycle, index);
          shown++;
          known[index] = 1'b0;
        end
    end
  end

endmodule
