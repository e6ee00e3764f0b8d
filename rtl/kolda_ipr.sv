// Kolda-IPR top level: AV1 intra prediction and reconstruction for one decode pipe
module kolda_ipr
  import ipr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic desc_valid,
  output logic desc_ready,
  input  logic [63:0] desc_data,

  input  logic res_valid,
  output logic res_ready,
  input  logic [16*LANES-1:0] res_data,

  output logic recon_valid,
  input  logic recon_ready,
  output logic [10*LANES-1:0] recon_data,
  output logic recon_last,

  input  logic ext_valid,
  output logic ext_ready,
  input  logic [10*LANES-1:0] ext_data,

  output logic edge_valid,
  input  logic edge_ready,
  output logic [79:0] edge_data,

  input  logic scan_en,
  // The scan inputs reach the chains only after the layout flow stitches them.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // internal reset, registered at the pin
  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // scan chains are stitched by the layout flow
  assign scan_out = '0;

  // descriptor queue
  logic dq_valid;
  logic dq_pop;
  logic [63:0] dq_data;

  // residual and external FIFOs
  logic rs_valid;
  logic rs_pop;
  logic [RES_W*LANES-1:0] rs_data;
  logic ex_valid;
  logic ex_pop;
  logic [SAMPLE_W*LANES-1:0] ex_data;

  // preparation
  logic pr_valid;
  logic pr_ready;
  blk_t pr_blk;
  logic [1:0] pr_seq;
  logic pr_dep_wait;
  logic pr_line_wait;
  logic [COORD_W-1:2] pr_quad_x;
  logic bk_valid;
  logic bk_take;
  logic [1:0] bk_seq;
  logic bk_bank;
  pp_t bk_pp;
  logic [SAMPLE_W-1:0] bk_spare_above;

  // lanes
  logic ln_start;
  blk_t ln_blk;
  pp_t ln_pp;
  logic ln_bank;
  logic [1:0] ln_seq;
  logic ln_idle;
  logic ln_busy;
  logic ln_done;
  logic sel_bank;
  logic [LANES*BANK_IDX_W-1:0] sel_a_idx;
  logic [LANES*BANK_IDX_W-1:0] sel_b_idx;
  logic [LANES*WINDOW*SAMPLE_W-1:0] win_a;
  logic [LANES*WINDOW*SAMPLE_W-1:0] win_b;

  // CfL
  logic cf_start;
  blk_t cf_blk;
  logic [1:0] cf_seq;
  logic [SAMPLE_W-1:0] cf_dc;
  logic cf_rbuf;
  logic cf_idle;
  logic cf_busy;
  logic cf_luma_done;
  logic cf_wbuf;

  // prediction path
  logic pd_credit;
  logic ln_pd_issue;
  logic ln_pd_valid;
  logic [LANES*SAMPLE_W-1:0] ln_pd_data;
  logic cf_pd_issue;
  logic cf_pd_valid;
  logic [LANES*SAMPLE_W-1:0] cf_pd_data;
  logic pd_issue;
  logic pd_valid;
  logic [LANES*SAMPLE_W-1:0] pd_data;

  // next block at reconstruction
  logic rn_valid;
  blk_t rn_blk;
  logic [1:0] rn_seq;
  logic [SAMPLE_W-1:0] rn_spare_above;
  logic rn_done;

  // reconstruction bus
  logic rc_valid;
  logic [1:0] rc_seq;
  blk_t rc_blk;
  logic [5:0] rc_row;
  logic [5:0] rc_col;
  logic rc_last;
  logic [LANES*SAMPLE_W-1:0] rc_data;
  logic [SAMPLE_W-1:0] rc_spare_above;
  logic [SAMPLE_W-1:0] ns_line_corner;
  logic ns_row_valid;
  logic [SAMPLE_W-1:0] ns_row_corner;
  logic recon_stall;

  // gather ports
  logic gl_valid;
  logic gl_ready;
  logic [1:0] gl_plane;
  logic [7:0] gl_pair;
  logic gl_rvalid;
  logic [255:0] gl_rdata;
  logic gl_drop_spare;
  logic [1:0] gt_plane;
  logic [2:0] gt_group;
  logic [159:0] gt_data;
  logic [1:0] gs_plane;
  logic [6:0] gs_row;
  logic [22:0] gs_data;

  // tile clear

  // edge beats
  logic eo_valid;
  logic eo_ready;
  logic [79:0] eo_data;
  logic edge_stall;

  ipr_desc_if u_desc_if (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .dq_valid(dq_valid),
    .dq_pop(dq_pop),
    .dq_data(dq_data)
  );

  ipr_res_if #(
    .LANES(LANES)
  ) u_res_if (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ext_valid(ext_valid),
    .ext_ready(ext_ready),
    .ext_data(ext_data),
    .rs_valid(rs_valid),
    .rs_pop(rs_pop),
    .rs_data(rs_data),
    .ex_valid(ex_valid),
    .ex_pop(ex_pop),
    .ex_data(ex_data)
  );

  ipr_ctrl u_ctrl (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .dq_valid(dq_valid),
    .dq_pop(dq_pop),
    .dq_data(dq_data),
    .pr_valid(pr_valid),
    .pr_ready(pr_ready),
    .pr_blk(pr_blk),
    .pr_seq(pr_seq),
    .pr_dep_wait(pr_dep_wait),
    .pr_line_wait(pr_line_wait),
    .pr_quad_x(pr_quad_x),
    .bk_valid(bk_valid),
    .bk_take(bk_take),
    .bk_seq(bk_seq),
    .bk_bank(bk_bank),
    .bk_pp(bk_pp),
    .bk_spare_above(bk_spare_above),
    .ln_start(ln_start),
    .ln_blk(ln_blk),
    .ln_pp(ln_pp),
    .ln_bank(ln_bank),
    .ln_seq(ln_seq),
    .ln_idle(ln_idle),
    .cf_start(cf_start),
    .cf_blk(cf_blk),
    .cf_seq(cf_seq),
    .cf_dc(cf_dc),
    .cf_rbuf(cf_rbuf),
    .cf_idle(cf_idle),
    .cf_luma_done(cf_luma_done),
    .cf_wbuf(cf_wbuf),
    .rc_valid(rc_valid),
    .rc_plane(rc_blk.plane),
    .rc_mode(rc_blk.mode),
    .rc_last(rc_last),
    .rn_valid(rn_valid),
    .rn_blk(rn_blk),
    .rn_seq(rn_seq),
    .rn_spare_above(rn_spare_above),
    .rn_done(rn_done)
  );

  ipr_edge #(
    .LANES(LANES)
  ) u_edge (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .pr_valid(pr_valid),
    .pr_ready(pr_ready),
    .pr_blk(pr_blk),
    .pr_seq(pr_seq),
    .pr_dep_wait(pr_dep_wait),
    .pr_line_wait(pr_line_wait),
    .pr_quad_x(pr_quad_x),
    .bk_valid(bk_valid),
    .bk_take(bk_take),
    .bk_seq(bk_seq),
    .bk_bank(bk_bank),
    .bk_pp(bk_pp),
    .bk_spare_above(bk_spare_above),
    .rc_valid(rc_valid),
    .rc_seq(rc_seq),
    .rc_blk(rc_blk),
    .rc_row(rc_row),
    .rc_col(rc_col),
    .rc_last(rc_last),
    .rc_data(rc_data),
    .ns_line_corner(ns_line_corner),
    .ns_row_valid(ns_row_valid),
    .ns_row_corner(ns_row_corner),
    .gl_valid(gl_valid),
    .gl_ready(gl_ready),
    .gl_plane(gl_plane),
    .gl_pair(gl_pair),
    .gl_rvalid(gl_rvalid),
    .gl_rdata(gl_rdata),
    .gl_drop_spare(gl_drop_spare),
    .gt_plane(gt_plane),
    .gt_group(gt_group),
    .gt_data(gt_data),
    .gs_plane(gs_plane),
    .gs_row(gs_row),
    .gs_data(gs_data),
    .ln_done(ln_done),
    .sel_bank(sel_bank),
    .sel_a_idx(sel_a_idx),
    .sel_b_idx(sel_b_idx),
    .win_a(win_a),
    .win_b(win_b),
    .eo_valid(eo_valid),
    .eo_ready(eo_ready),
    .eo_data(eo_data)
  );

  ipr_lanes #(
    .LANES(LANES)
  ) u_lanes (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ln_start(ln_start),
    .ln_blk(ln_blk),
    .ln_pp(ln_pp),
    .ln_bank(ln_bank),
    .ln_seq(ln_seq),
    .ln_idle(ln_idle),
    .ln_busy(ln_busy),
    .ln_done(ln_done),
    .sel_bank(sel_bank),
    .sel_a_idx(sel_a_idx),
    .sel_b_idx(sel_b_idx),
    .win_a(win_a),
    .win_b(win_b),
    .pd_credit(pd_credit),
    .pd_issue(ln_pd_issue),
    .pd_valid(ln_pd_valid),
    .pd_data(ln_pd_data)
  );

  ipr_cfl #(
    .LANES(LANES)
  ) u_cfl (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cf_start(cf_start),
    .cf_blk(cf_blk),
    .cf_seq(cf_seq),
    .cf_dc(cf_dc),
    .cf_rbuf(cf_rbuf),
    .cf_idle(cf_idle),
    .cf_busy(cf_busy),
    .cf_luma_done(cf_luma_done),
    .cf_wbuf(cf_wbuf),
    .rc_valid(rc_valid),
    .rc_seq(rc_seq),
    .rc_blk(rc_blk),
    .rc_row(rc_row),
    .rc_col(rc_col),
    .rc_last(rc_last),
    .rc_data(rc_data),
    .pd_credit(pd_credit),
    .pd_issue(cf_pd_issue),
    .pd_valid(cf_pd_valid),
    .pd_data(cf_pd_data)
  );

  // One producer at a time drives the prediction path. The data is selected by valid, because a
  // producer's data bus is not cleared between its beats.
  assign pd_issue = ln_pd_issue | cf_pd_issue;
  assign pd_valid = ln_pd_valid | cf_pd_valid;
  assign pd_data = cf_pd_valid ? cf_pd_data : ln_pd_data;

  ipr_nbr_store #(
    .LANES(LANES)
  ) u_nbr_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rc_valid(rc_valid),
    .rc_seq(rc_seq),
    .rc_blk(rc_blk),
    .rc_row(rc_row),
    .rc_col(rc_col),
    .rc_last(rc_last),
    .rc_data(rc_data),
    .rc_spare_above(rc_spare_above),
    .pr_quad_x(pr_quad_x),
    .ns_line_corner(ns_line_corner),
    .ns_row_valid(ns_row_valid),
    .ns_row_corner(ns_row_corner),
    .gl_valid(gl_valid),
    .gl_ready(gl_ready),
    .gl_plane(gl_plane),
    .gl_pair(gl_pair),
    .gl_rvalid(gl_rvalid),
    .gl_rdata(gl_rdata),
    .gl_drop_spare(gl_drop_spare),
    .gt_plane(gt_plane),
    .gt_group(gt_group),
    .gt_data(gt_data),
    .gs_plane(gs_plane),
    .gs_row(gs_row),
    .gs_data(gs_data)
  );

  ipr_recon #(
    .LANES(LANES)
  ) u_recon (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rn_valid(rn_valid),
    .rn_blk(rn_blk),
    .rn_seq(rn_seq),
    .rn_spare_above(rn_spare_above),
    .rn_done(rn_done),
    .pd_credit(pd_credit),
    .pd_issue(pd_issue),
    .pd_valid(pd_valid),
    .pd_data(pd_data),
    .rs_valid(rs_valid),
    .rs_pop(rs_pop),
    .rs_data(rs_data),
    .ex_valid(ex_valid),
    .ex_pop(ex_pop),
    .ex_data(ex_data),
    .out_stall(recon_stall),
    .rc_valid(rc_valid),
    .rc_seq(rc_seq),
    .rc_blk(rc_blk),
    .rc_row(rc_row),
    .rc_col(rc_col),
    .rc_last(rc_last),
    .rc_data(rc_data),
    .rc_spare_above(rc_spare_above)
  );

  // the reconstruction register feeds the port one cycle later, after the stall was read
  ipr_out_if #(
    .WIDTH(SAMPLE_W * LANES + 1),
    .LAST(1'b1),
    .SKID(2),
    .LAG(2)
  ) u_out_if (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(rc_valid),
    .in_data({rc_last, rc_data}),
    .stall(recon_stall),
    .out_valid(recon_valid),
    .out_ready(recon_ready),
    .out_data({recon_last, recon_data})
  );

  // edge beats hand over with the registered ready of the port
  assign eo_ready = ~edge_stall;

  ipr_out_if #(
    .WIDTH(80),
    .LAST(1'b0),
    .SKID(1),
    .LAG(1)
  ) u_edge_out (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(eo_valid & eo_ready),
    .in_data(eo_data),
    .stall(edge_stall),
    .out_valid(edge_valid),
    .out_ready(edge_ready),
    .out_data(edge_data)
  );

endmodule
