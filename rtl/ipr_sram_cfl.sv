// CfL AC buffer: one fakeregfile_64x64, one read and one write port on the core clock, write mask
// active high, each port clocked only in a cycle that uses it
module ipr_sram_cfl (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic rd_en,
  input  logic [5:0] rd_addr,
  output logic [63:0] rd_data,
  input  logic wr_en,
  input  logic [5:0] wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic read_clk;
  logic write_clk;

  ipr_clock_gate u_read_gate (
    .clk(clk),
    .en(rd_en),
    .rst(rst),
    .test_en(test_en),
    .gclk(read_clk)
  );

  ipr_clock_gate u_write_gate (
    .clk(clk),
    .en(wr_en),
    .rst(rst),
    .test_en(test_en),
    .gclk(write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk(read_clk),
    .ren_in(rd_en),
    .raddr_in(rd_addr),
    .rdata_out(rd_data),
    .wclk(write_clk),
    .wen_in(wr_en),
    .waddr_in(wr_addr),
    .wdata_in(wr_data),
    .wmask_in(wr_mask)
  );

endmodule
