// Edge unit with g_left_we[26].in_edge stuck at 1 against the original
module miter
  import ipr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic pr_valid,
  input  blk_t pr_blk,
  input  logic [1:0] pr_seq,
  input  logic pr_dep_wait,
  input  logic pr_line_wait,
  input  logic bk_take,
  input  logic rc_valid,
  input  logic [1:0] rc_seq,
  input  blk_t rc_blk,
  input  logic [5:0] rc_row,
  input  logic [5:0] rc_col,
  input  logic rc_last,
  input  logic [4*SAMPLE_W-1:0] rc_data,
  input  logic [SAMPLE_W-1:0] ns_line_corner,
  input  logic ns_row_valid,
  input  logic [SAMPLE_W-1:0] ns_row_corner,
  input  logic gl_ready,
  input  logic gl_rvalid,
  input  logic [255:0] gl_rdata,
  input  logic [159:0] gt_data,
  input  logic [22:0] gs_data,
  input  logic ln_done,
  input  logic sel_bank,
  input  logic [4*BANK_IDX_W-1:0] sel_a_idx,
  input  logic [4*BANK_IDX_W-1:0] sel_b_idx,
  input  logic eo_ready
);

  localparam int WIN_W = 4 * WINDOW * SAMPLE_W;

  typedef struct packed {
    logic pr_ready;
    logic [COORD_W-1:2] pr_quad_x;
    logic bk_valid;
    logic [1:0] bk_seq;
    logic bk_bank;
    pp_t bk_pp;
    logic [SAMPLE_W-1:0] bk_spare_above;
    logic gl_valid;
    logic [1:0] gl_plane;
    logic [7:0] gl_pair;
    logic gl_drop_spare;
    logic [1:0] gt_plane;
    logic [2:0] gt_group;
    logic [1:0] gs_plane;
    logic [6:0] gs_row;
    logic [WIN_W-1:0] win_a;
    logic [WIN_W-1:0] win_b;
    logic eo_valid;
    logic [79:0] eo_data;
  } side_t;

  side_t gold;
  side_t gate;

  typedef struct packed {
    logic [7:0] edge_count;
    logic [127:0] we_left;
    logic [128*SAMPLE_W-1:0] raw_left;
  } probe_t;

  probe_t gold_probe;
  probe_t gate_probe;

  // Size rule, 4 to 64 samples a side. Larger sizes are folded onto 64, so that no assumption
  // is needed and every legal block remains an input.
  blk_t pr_legal;
  blk_t rc_legal;

  always_comb begin
    pr_legal = pr_blk;
    pr_legal.wlog = pr_blk.wlog > 3'd4 ? 3'd4 : pr_blk.wlog;
    pr_legal.hlog = pr_blk.hlog > 3'd4 ? 3'd4 : pr_blk.hlog;
    rc_legal = rc_blk;
    rc_legal.wlog = rc_blk.wlog > 3'd4 ? 3'd4 : rc_blk.wlog;
    rc_legal.hlog = rc_blk.hlog > 3'd4 ? 3'd4 : rc_blk.hlog;
`ifdef ALIGNED
    // AV1 places a transform block at a multiple of its own width and height.
    pr_legal.x = pr_legal.x & ~((COORD_W'(4) << pr_legal.wlog) - COORD_W'(1));
    pr_legal.y = pr_legal.y & ~((COORD_W'(4) << pr_legal.hlog) - COORD_W'(1));
    rc_legal.x = rc_legal.x & ~((COORD_W'(4) << rc_legal.wlog) - COORD_W'(1));
    rc_legal.y = rc_legal.y & ~((COORD_W'(4) << rc_legal.hlog) - COORD_W'(1));
`endif
  end

  ipr_edge_gold u_gold (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .pr_valid(pr_valid), .pr_ready(gold.pr_ready), .pr_blk(pr_legal), .pr_seq(pr_seq),
    .pr_dep_wait(pr_dep_wait), .pr_line_wait(pr_line_wait), .pr_quad_x(gold.pr_quad_x),
    .bk_valid(gold.bk_valid), .bk_take(bk_take), .bk_seq(gold.bk_seq), .bk_bank(gold.bk_bank),
    .bk_pp(gold.bk_pp), .bk_spare_above(gold.bk_spare_above),
    .rc_valid(rc_valid), .rc_seq(rc_seq), .rc_blk(rc_legal), .rc_row(rc_row), .rc_col(rc_col),
    .rc_last(rc_last), .rc_data(rc_data), .ns_line_corner(ns_line_corner),
    .ns_row_valid(ns_row_valid), .ns_row_corner(ns_row_corner),
    .gl_valid(gold.gl_valid), .gl_ready(gl_ready), .gl_plane(gold.gl_plane), .gl_pair(gold.gl_pair),
    .gl_rvalid(gl_rvalid), .gl_rdata(gl_rdata), .gl_drop_spare(gold.gl_drop_spare),
    .gt_plane(gold.gt_plane), .gt_group(gold.gt_group), .gt_data(gt_data),
    .gs_plane(gold.gs_plane), .gs_row(gold.gs_row), .gs_data(gs_data),
    .ln_done(ln_done), .sel_bank(sel_bank), .sel_a_idx(sel_a_idx), .sel_b_idx(sel_b_idx),
    .win_a(gold.win_a), .win_b(gold.win_b),
    .eo_valid(gold.eo_valid), .eo_ready(eo_ready), .eo_data(gold.eo_data)
`ifdef PROBES
    , .edge_count(gold_probe.edge_count), .we_left(gold_probe.we_left),
    .raw_left_flat(gold_probe.raw_left)
`endif
  );

  ipr_edge_gate u_gate (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .pr_valid(pr_valid), .pr_ready(gate.pr_ready), .pr_blk(pr_legal), .pr_seq(pr_seq),
    .pr_dep_wait(pr_dep_wait), .pr_line_wait(pr_line_wait), .pr_quad_x(gate.pr_quad_x),
    .bk_valid(gate.bk_valid), .bk_take(bk_take), .bk_seq(gate.bk_seq), .bk_bank(gate.bk_bank),
    .bk_pp(gate.bk_pp), .bk_spare_above(gate.bk_spare_above),
    .rc_valid(rc_valid), .rc_seq(rc_seq), .rc_blk(rc_legal), .rc_row(rc_row), .rc_col(rc_col),
    .rc_last(rc_last), .rc_data(rc_data), .ns_line_corner(ns_line_corner),
    .ns_row_valid(ns_row_valid), .ns_row_corner(ns_row_corner),
    .gl_valid(gate.gl_valid), .gl_ready(gl_ready), .gl_plane(gate.gl_plane), .gl_pair(gate.gl_pair),
    .gl_rvalid(gl_rvalid), .gl_rdata(gl_rdata), .gl_drop_spare(gate.gl_drop_spare),
    .gt_plane(gate.gt_plane), .gt_group(gate.gt_group), .gt_data(gt_data),
    .gs_plane(gate.gs_plane), .gs_row(gate.gs_row), .gs_data(gs_data),
    .ln_done(ln_done), .sel_bank(sel_bank), .sel_a_idx(sel_a_idx), .sel_b_idx(sel_b_idx),
    .win_a(gate.win_a), .win_b(gate.win_b),
    .eo_valid(gate.eo_valid), .eo_ready(eo_ready), .eo_data(gate.eo_data)
`ifdef PROBES
    , .edge_count(gate_probe.edge_count), .we_left(gate_probe.we_left),
    .raw_left_flat(gate_probe.raw_left)
`endif
  );


  // What each bank holds, from the original's ports. Once its block is complete, a bank must
  // match in every left position that the block can read: LeftCol[-2] to LeftCol[w + h - 1], or
  // the two upsampled chunks. The mutant may leave other positions different, in particular
  // LeftCol[26] and the positions that flat chunks copy from it.
  logic [7:0] edge_count;
  logic reads_left;
  logic lane_block;
  pp_t mode_pp;

  ipr_edge_mode u_mode (
    .blk(pr_legal), .width(), .edge_count(edge_count), .limit_above(), .limit_left(),
    .filter_last_above(), .filter_last_left(), .strength_above(), .strength_left(),
    .up_count_above(), .up_count_left(), .corner_filter(), .reads_above(),
    .reads_left(reads_left), .needs_dc(), .lane_block(lane_block), .pp(mode_pp)
  );

  logic accept;
  logic next_bank;
  logic [1:0] bank_done;
  logic [1:0] bank_left;
  logic [8:0] bank_end [2];
  logic block_dc;

  assign accept = pr_valid && gold.pr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_bank <= 1'b0;
    end else if (accept) begin
      next_bank <= !next_bank;
    end
    if (accept) begin
      block_dc <= pr_legal.mode == MODE_DC || pr_legal.mode == MODE_CFL;
    end
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        bank_done[b] <= 1'b0;
      end else if (accept && next_bank == 1'(b)) begin
        bank_done[b] <= 1'b0;
        bank_left[b] <= lane_block && reads_left;
        bank_end[b] <= 9'(LEFT_BASE + 2) + (mode_pp.up_l ? 9'd32 : {1'b0, edge_count});
      end else if (gold.bk_valid && gold.bk_bank == 1'(b)) begin
        bank_done[b] <= 1'b1;
      end
    end
  end

  // window request of the cycle before
  logic [4*BANK_IDX_W-1:0] last_b_idx;
  logic last_bank;

  always_ff @(posedge clk) begin
    last_b_idx <= sel_b_idx;
    last_bank <= sel_bank;
  end

  logic [8:0] position [4][WINDOW];
  logic [3:0][WINDOW-1:0] readable;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < WINDOW; k++) begin
        position[l][k] = 9'({last_b_idx[l*BANK_IDX_W+4 +: 5], 4'd0}) + 9'(k);
        readable[l][k] = bank_done[last_bank] && bank_left[last_bank]
                         && position[l][k] < bank_end[last_bank];
      end
    end
  end

  // Each group of claims is its own proof, so that one that decides is not held up by another.
`ifdef CLAIM_PORTS
  always_comb begin
    assert (gold.pr_ready == gate.pr_ready);
    assert (gold.pr_quad_x == gate.pr_quad_x);
    assert (gold.bk_valid == gate.bk_valid);
    assert (gold.bk_seq == gate.bk_seq);
    assert (gold.bk_bank == gate.bk_bank);
    assert (gold.gl_valid == gate.gl_valid);
    assert (gold.gl_plane == gate.gl_plane);
    assert (gold.gl_pair == gate.gl_pair);
    assert (gold.gl_drop_spare == gate.gl_drop_spare);
    assert (gold.gt_plane == gate.gt_plane);
    assert (gold.gt_group == gate.gt_group);
    assert (gold.gs_plane == gate.gs_plane);
    assert (gold.gs_row == gate.gs_row);
    assert (gold.eo_valid == gate.eo_valid);
  end
`endif

`ifdef CLAIM_SPARES
  always_comb begin
    if (gold.bk_valid) begin
      assert ({gold.bk_pp.kind, gold.bk_pp.zone, gold.bk_pp.dx, gold.bk_pp.dy, gold.bk_pp.up_a,
               gold.bk_pp.up_l, gold.bk_pp.max_base_x, gold.bk_pp.above_last,
               gold.bk_pp.left_last, gold.bk_pp.corner}
              == {gate.bk_pp.kind, gate.bk_pp.zone, gate.bk_pp.dx, gate.bk_pp.dy, gate.bk_pp.up_a,
                  gate.bk_pp.up_l, gate.bk_pp.max_base_x, gate.bk_pp.above_last,
                  gate.bk_pp.left_last, gate.bk_pp.corner});
      assert (gold.bk_spare_above == gate.bk_spare_above);
    end
  end
`endif

  // The DC value is used by DC blocks in the lanes and by CfL blocks.
`ifdef CLAIM_DC
  always_comb begin
    if (gold.bk_valid && block_dc) begin
      assert (gold.bk_pp.dc == gate.bk_pp.dc);
    end
  end
`endif

`ifdef CLAIM_EDGE_BEATS
  always_comb begin
    if (gold.eo_valid) begin
      assert (gold.eo_data == gate.eo_data);
    end
  end
`endif

  // Row lemma: LeftCol[26] of the raw edge differs only while the block has w + h of 26 or less,
  // or before its row 26 has been written, and a block past 26 has written it by the time it is
  // complete or sends an edge beat. The DC and edge beat proofs may take it as an assumption
  // once it is proved on its own.
`ifdef PROBES
  logic row_written;

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      row_written <= 1'b0;
    end else if (gold_probe.we_left[26]) begin
      row_written <= 1'b1;
    end
  end

  logic row_equal;
  logic row_small;
  logic row_settled;

  assign row_equal = gold_probe.raw_left[26*SAMPLE_W +: SAMPLE_W] == gate_probe.raw_left[26*SAMPLE_W +: SAMPLE_W];
  assign row_small = gold_probe.edge_count <= 8'd26;
  assign row_settled = row_equal || row_small || !row_written;

  always_comb begin
`ifdef CLAIM_ROW
    assert (row_settled);
    if (gold.bk_valid || gold.eo_valid) assert (row_small || row_written);
`endif
`ifdef ROW_ASSUMED
    assume (row_settled);
    if (gold.bk_valid || gold.eo_valid) assume (row_small || row_written);
`endif
  end
`endif

`ifdef CLAIM_WINDOWS
  always_comb begin
    assert (gold.win_a == gate.win_a);
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < WINDOW; k++) begin
        if (readable[l][k]) begin
          assert (gold.win_b[(l*WINDOW+k)*SAMPLE_W +: SAMPLE_W]
                  == gate.win_b[(l*WINDOW+k)*SAMPLE_W +: SAMPLE_W]);
        end
      end
    end
  end
`endif

endmodule
