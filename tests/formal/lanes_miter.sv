// Lanes fed with windows that differ in every left position past the block's edge
module miter
  import ipr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ln_start,
  input  blk_t ln_blk,
  input  logic [SAMPLE_W-1:0] dc,
  input  logic [SAMPLE_W-1:0] above_last,
  input  logic [SAMPLE_W-1:0] left_last,
  input  logic [SAMPLE_W-1:0] corner,
  input  logic ln_bank,
  input  logic [1:0] ln_seq,
  input  logic pd_credit,
  input  logic [4*WINDOW*SAMPLE_W-1:0] win_a,
  input  logic [4*WINDOW*SAMPLE_W-1:0] win_b,
  input  logic [4*WINDOW*SAMPLE_W-1:0] win_b_other
);

  typedef struct packed {
    logic ln_idle;
    logic ln_busy;
    logic ln_done;
    logic sel_bank;
    logic [4*BANK_IDX_W-1:0] sel_a_idx;
    logic [4*BANK_IDX_W-1:0] sel_b_idx;
    logic pd_issue;
    logic pd_valid;
    logic [4*SAMPLE_W-1:0] pd_data;
  } side_t;

  side_t gold;
  side_t gate;

  // A lane block of legal size, whose parameters are the edge unit's decode of it
  blk_t blk;
  pp_t pp;
  pp_t mode_pp;
  logic [7:0] edge_count;
  logic reads_left;
  logic lane_block;
  logic start;

  always_comb begin
    blk = ln_blk;
    blk.wlog = ln_blk.wlog > 3'd4 ? 3'd4 : ln_blk.wlog;
    blk.hlog = ln_blk.hlog > 3'd4 ? 3'd4 : ln_blk.hlog;
  end

  ipr_edge_mode u_mode (
    .blk(blk), .width(), .edge_count(edge_count), .limit_above(), .limit_left(),
    .filter_last_above(), .filter_last_left(), .strength_above(), .strength_left(),
    .up_count_above(), .up_count_left(), .corner_filter(), .reads_above(),
    .reads_left(reads_left), .needs_dc(), .lane_block(lane_block), .pp(mode_pp)
  );

  always_comb begin
    pp = mode_pp;
    pp.dc = dc;
    pp.above_last = above_last;
    pp.left_last = left_last;
    pp.corner = corner;
  end

  // ln_start only while ln_idle, and only for a lane block
  assign start = ln_start && gold.ln_idle && lane_block;

  // Readable left positions of the block whose bank positions were registered in each cycle,
  // and the windows that the edge unit returns for them a cycle later
  logic block_left;
  logic [8:0] block_end;
  logic index_left;
  logic [8:0] index_end;
  logic window_left;
  logic [8:0] window_end;
  logic [4*BANK_IDX_W-1:0] window_idx;

  always_ff @(posedge clk) begin
    if (start) begin
      block_left <= reads_left;
      block_end <= 9'(LEFT_BASE + 2) + (mode_pp.up_l ? 9'd32 : {1'b0, edge_count});
    end
    index_left <= start ? reads_left : block_left;
    index_end <= start ? 9'(LEFT_BASE + 2) + (mode_pp.up_l ? 9'd32 : {1'b0, edge_count}) : block_end;
    window_left <= index_left;
    window_end <= index_end;
    window_idx <= gold.sel_b_idx;
  end

  logic [4*WINDOW*SAMPLE_W-1:0] win_b_gate;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < WINDOW; k++) begin
        logic [8:0] position;
        position = 9'({window_idx[l*BANK_IDX_W+4 +: 5], 4'd0}) + 9'(k);
        win_b_gate[(l*WINDOW+k)*SAMPLE_W +: SAMPLE_W] = (window_left && position < window_end)
            ? win_b[(l*WINDOW+k)*SAMPLE_W +: SAMPLE_W]
            : win_b_other[(l*WINDOW+k)*SAMPLE_W +: SAMPLE_W];
      end
    end
  end

  ipr_lanes_gold u_gold (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .ln_start(start), .ln_blk(blk), .ln_pp(pp), .ln_bank(ln_bank), .ln_seq(ln_seq),
    .ln_idle(gold.ln_idle), .ln_busy(gold.ln_busy), .ln_done(gold.ln_done),
    .sel_bank(gold.sel_bank), .sel_a_idx(gold.sel_a_idx), .sel_b_idx(gold.sel_b_idx),
    .win_a(win_a), .win_b(win_b),
    .pd_credit(pd_credit), .pd_issue(gold.pd_issue), .pd_valid(gold.pd_valid),
    .pd_data(gold.pd_data)
  );

  ipr_lanes_gate u_gate (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .ln_start(start), .ln_blk(blk), .ln_pp(pp), .ln_bank(ln_bank), .ln_seq(ln_seq),
    .ln_idle(gate.ln_idle), .ln_busy(gate.ln_busy), .ln_done(gate.ln_done),
    .sel_bank(gate.sel_bank), .sel_a_idx(gate.sel_a_idx), .sel_b_idx(gate.sel_b_idx),
    .win_a(win_a), .win_b(win_b_gate),
    .pd_credit(pd_credit), .pd_issue(gate.pd_issue), .pd_valid(gate.pd_valid),
    .pd_data(gate.pd_data)
  );

  always_comb begin
    assert (gold.ln_idle == gate.ln_idle);
    assert (gold.ln_busy == gate.ln_busy);
    assert (gold.ln_done == gate.ln_done);
    assert (gold.sel_bank == gate.sel_bank);
    assert (gold.sel_a_idx == gate.sel_a_idx);
    assert (gold.sel_b_idx == gate.sel_b_idx);
    assert (gold.pd_issue == gate.pd_issue);
    assert (gold.pd_valid == gate.pd_valid);
    if (gold.pd_valid) begin
      assert (gold.pd_data == gate.pd_data);
    end
  end

endmodule
