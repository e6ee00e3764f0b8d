// Reconstruction: prediction FIFO with producer credits, prediction plus residual, clip, and the
// reconstruction register that drives the reconstruction bus and the output port.
// The block at the head of reconstruction comes from the control unit. Each beat needs a residual
// beat, a prediction beat (from the prediction FIFO, or the external FIFO for palette and
// filter-intra blocks) and no stall from the output port. An empty prediction FIFO is bypassed, so a
// beat in the producers' prediction register reaches the reconstruction register in the next cycle.
module ipr_recon
  import ipr_pkg::*;
#(
  parameter int LANES = 4,
  parameter int PRED_DEPTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic rn_valid,
  input  blk_t rn_blk,
  input  logic [1:0] rn_seq,
  input  logic [SAMPLE_W-1:0] rn_spare_above,
  output logic rn_done,

  output logic pd_credit,
  input  logic pd_issue,
  input  logic pd_valid,
  input  logic [LANES*SAMPLE_W-1:0] pd_data,

  input  logic rs_valid,
  output logic rs_pop,
  input  logic [LANES*RES_W-1:0] rs_data,

  input  logic ex_valid,
  output logic ex_pop,
  input  logic [LANES*SAMPLE_W-1:0] ex_data,

  input  logic out_stall,

  output logic rc_valid,
  output logic [1:0] rc_seq,
  output blk_t rc_blk,
  output logic [5:0] rc_row,
  output logic [5:0] rc_col,
  output logic rc_last,
  output logic [LANES*SAMPLE_W-1:0] rc_data,
  output logic [SAMPLE_W-1:0] rc_spare_above
);

  localparam int CNT_W = $clog2(PRED_DEPTH + 1);

  logic ext_block;
  logic pf_empty;
  logic pred_ready;
  logic fire;
  logic pd_pop;
  logic pf_push;
  logic [CNT_W-1:0] pf_count;
  logic [CNT_W-1:0] credits;
  logic [LANES*SAMPLE_W-1:0] pf_head;
  logic [LANES*SAMPLE_W-1:0] pred;
  logic [LANES*SAMPLE_W-1:0] sum_clip;
  logic [12:0] sample_idx;
  logic [12:0] next_idx;
  logic [12:0] block_size;
  logic last_beat;
  logic [SAMPLE_W-1:0] max_value;

  // beat conditions
  assign ext_block = rn_blk.mode == MODE_PALETTE || rn_blk.mode == MODE_FILTER_INTRA;
  assign pf_empty = pf_count == '0;
  assign pred_ready = ext_block ? ex_valid : (~pf_empty | pd_valid);
  assign fire = rn_valid & rs_valid & pred_ready & ~out_stall;

  assign rs_pop = fire;
  assign ex_pop = fire & ext_block;
  assign pd_pop = fire & ~ext_block;

  // prediction FIFO, bypassed when empty
  assign pf_push = pd_valid & ~(pd_pop & pf_empty);

  ipr_fifo #(
    .WIDTH(LANES * SAMPLE_W),
    .DEPTH(PRED_DEPTH)
  ) u_pred_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(pf_push),
    .push_data(pd_data),
    .pop(pd_pop & ~pf_empty),
    .head(pf_head),
    .count(pf_count)
  );

  // credits: free entries less beats issued and not yet arrived
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CNT_W'(PRED_DEPTH);
    end else begin
      credits <= credits - CNT_W'(pd_issue) + CNT_W'(pd_pop);
    end
  end

  assign pd_credit = credits != '0;

  // position in the block
  assign next_idx = sample_idx + 13'(LANES);
  assign block_size = 13'd1 << (4'(rn_blk.wlog) + 4'(rn_blk.hlog) + 4'd4);
  assign last_beat = next_idx == block_size;
  assign rn_done = fire & last_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_idx <= '0;
    end else if (fire) begin
      sample_idx <= last_beat ? '0 : next_idx;
    end
  end

  // prediction plus residual, clipped to the bit depth
  assign pred = ext_block ? ex_data : (pf_empty ? pd_data : pf_head);
  assign max_value = rn_blk.bd10 ? SAMPLE_W'(1023) : SAMPLE_W'(255);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [RES_W+1:0] sum;
      sum = $signed({8'd0, pred[SAMPLE_W*l +: SAMPLE_W]}) + (RES_W+2)'($signed(rs_data[RES_W*l +: RES_W]));
      if (sum < 0) begin
        sum_clip[SAMPLE_W*l +: SAMPLE_W] = '0;
      end else if (sum > $signed({8'd0, max_value})) begin
        sum_clip[SAMPLE_W*l +: SAMPLE_W] = max_value;
      end else begin
        sum_clip[SAMPLE_W*l +: SAMPLE_W] = sum[SAMPLE_W-1:0];
      end
    end
  end

  // reconstruction register
  always_ff @(posedge clk) begin
    if (rst) begin
      rc_valid <= 1'b0;
    end else begin
      rc_valid <= fire;
    end
  end

  logic beat_clk;

  ipr_clock_gate u_beat_gate (
    .clk(clk),
    .en(fire),
    .rst(rst),
    .test_en(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    rc_data <= sum_clip;
    rc_seq <= rn_seq;
    rc_blk <= rn_blk;
    rc_row <= 6'(sample_idx >> (rn_blk.wlog + 3'd2));
    rc_col <= 6'(sample_idx & ((13'd4 << rn_blk.wlog) - 1'b1));
    rc_last <= last_beat;
    rc_spare_above <= rn_spare_above;
  end

endmodule
