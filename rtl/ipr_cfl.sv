// Chroma-from-luma unit: luma capture into the two ping-ponged AC buffers and CfL prediction.
// Capture writes the buffer that cf_wbuf names while prediction reads cf_rbuf. Every register runs
// on one gated clock, open while either side works and during reset. Each buffer port has a gate of
// its own on the core clock, open only in a cycle that reads or writes that port. A read or a write
// comes only from a working side, so each port sees the same accesses as on the unit's clock.
module ipr_cfl
  import ipr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic cf_start,
  input  blk_t cf_blk,
  // verilator lint_off UNUSEDSIGNAL
  // Beats of one producer reach the prediction FIFO in block order, so no sequence number is kept.
  input  logic [1:0] cf_seq,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [SAMPLE_W-1:0] cf_dc,
  input  logic cf_rbuf,
  output logic cf_idle,
  output logic cf_busy,
  input  logic cf_luma_done,
  input  logic cf_wbuf,

  // verilator lint_off UNUSEDSIGNAL
  // The reconstruction bus carries fields for every unit; capture uses the position and plane only.
  input  logic rc_valid,
  input  logic [1:0] rc_seq,
  input  blk_t rc_blk,
  input  logic [5:0] rc_row,
  input  logic [5:0] rc_col,
  input  logic rc_last,
  input  logic [LANES*SAMPLE_W-1:0] rc_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic pd_credit,
  output logic pd_issue,
  output logic pd_valid,
  output logic [LANES*SAMPLE_W-1:0] pd_data
);

  // An AC buffer word holds four values and a CfL beat reads one word.
  if (LANES != 4) begin : g_lanes_check
    $error("ipr_cfl needs LANES = 4");
  end

  // Clock gate
  logic gclk;
  logic capture_active;
  logic predict_active;

  ipr_clock_gate u_gate (
    .clk(clk),
    .en(capture_active || predict_active),
    .rst(rst),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // Capture
  logic [3:0] weight_col;
  logic [3:0] weight_row;
  logic [7:0] weight_corner;
  logic [4:0] half;
  logic wr_valid;
  logic wr_buf;
  logic [5:0] wr_addr;
  logic [63:0] wr_data;
  logic [63:0] wr_mask;
  logic [19:0] sum_all;
  logic [19:0] sum_col;
  logic [19:0] sum_row;
  logic [19:0] sum_corner;

  ipr_cfl_capture #(
    .LANES(LANES)
  ) u_capture (
    .clk(gclk),
    .rst(rst),
    .rc_valid(rc_valid),
    .rc_blk(rc_blk),
    .rc_row(rc_row),
    .rc_col(rc_col),
    .rc_data(rc_data),
    .cf_wbuf(cf_wbuf),
    .weight_col(weight_col),
    .weight_row(weight_row),
    .weight_corner(weight_corner),
    .half(half),
    .wr_valid(wr_valid),
    .wr_buf(wr_buf),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_mask(wr_mask),
    .sum_all(sum_all),
    .sum_col(sum_col),
    .sum_row(sum_row),
    .sum_corner(sum_corner),
    .active(capture_active)
  );

  // Prediction
  logic rd_valid;
  logic rd_buf;
  logic [5:0] rd_addr;
  logic [1:0][63:0] rd_data;

  ipr_cfl_predict #(
    .LANES(LANES)
  ) u_predict (
    .clk(gclk),
    .rst(rst),
    .cf_start(cf_start),
    .cf_blk(cf_blk),
    .cf_dc(cf_dc),
    .cf_rbuf(cf_rbuf),
    .cf_idle(cf_idle),
    .cf_busy(cf_busy),
    .cf_luma_done(cf_luma_done),
    .weight_col(weight_col),
    .weight_row(weight_row),
    .weight_corner(weight_corner),
    .half(half),
    .sum_all(sum_all),
    .sum_col(sum_col),
    .sum_row(sum_row),
    .sum_corner(sum_corner),
    .rd_valid(rd_valid),
    .rd_buf(rd_buf),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .pd_credit(pd_credit),
    .pd_issue(pd_issue),
    .pd_valid(pd_valid),
    .pd_data(pd_data),
    .active(predict_active)
  );

  // AC buffers
  ipr_sram_cfl u_cfl_buf0 (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .rd_en(rd_valid && !rd_buf),
    .rd_addr(rd_addr),
    .rd_data(rd_data[0]),
    .wr_en(wr_valid && !wr_buf),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_mask(wr_mask)
  );

  ipr_sram_cfl u_cfl_buf1 (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .rd_en(rd_valid && rd_buf),
    .rd_addr(rd_addr),
    .rd_data(rd_data[1]),
    .wr_en(wr_valid && wr_buf),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_mask(wr_mask)
  );

endmodule
