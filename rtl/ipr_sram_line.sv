// Above-line SRAM: one fakeram_256x128, 256 words of 128 bits, single port, clocked only in a
// cycle that reads or writes it
module ipr_sram_line (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;

  // A cycle without an access leaves the macro and its read data as they are, so its clock edge
  // is dropped.
  ipr_clock_gate u_clock_gate (
    .clk(clk),
    .en(ce),
    .rst(rst),
    .test_en(test_en),
    .gclk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
