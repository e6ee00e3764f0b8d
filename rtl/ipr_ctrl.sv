// Block control: configuration, the four-entry block table with its scoreboard, and block issue.
// Descriptors are decoded with the current configuration into a decode register and then enter the
// table, whose slot number is the block's sequence number. At entry the block's edge read set is
// compared with every block still in the table, and the hits form its scoreboard row. Blocks then go
// in order to preparation, to a producer once their bank is complete, and to reconstruction, and
// leave the table when their last beat is in the reconstruction register.
module ipr_ctrl
  import ipr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic dq_valid,
  output logic dq_pop,
  input  logic [63:0] dq_data,

  output logic pr_valid,
  input  logic pr_ready,
  output blk_t pr_blk,
  output logic [1:0] pr_seq,
  output logic pr_dep_wait,
  output logic pr_line_wait,
  input  logic [COORD_W-1:2] pr_quad_x,

  input  logic bk_valid,
  output logic bk_take,
  input  logic [1:0] bk_seq,
  input  logic bk_bank,
  input  pp_t bk_pp,
  input  logic [SAMPLE_W-1:0] bk_spare_above,

  output logic ln_start,
  output blk_t ln_blk,
  output pp_t ln_pp,
  output logic ln_bank,
  output logic [1:0] ln_seq,
  input  logic ln_idle,

  output logic cf_start,
  output blk_t cf_blk,
  output logic [1:0] cf_seq,
  output logic [SAMPLE_W-1:0] cf_dc,
  output logic cf_rbuf,
  input  logic cf_idle,
  output logic cf_luma_done,
  output logic cf_wbuf,

  input  logic rc_valid,
  input  logic [1:0] rc_plane,
  input  logic [3:0] rc_mode,
  input  logic rc_last,

  output logic rn_valid,
  output blk_t rn_blk,
  output logic [1:0] rn_seq,
  output logic [SAMPLE_W-1:0] rn_spare_above,
  input  logic rn_done
);

  localparam int SLOTS = 4;

  // Scoreboard coordinates count units of 4 samples, because block positions and sizes are
  // multiples of 4. Each comparison has a unit's first sample on its left or a unit's last sample
  // on its right, so it gives the same answer in units as in samples.
  typedef logic signed [COORD_W-1:0] coord_t;

  // blk_t ends with the configuration fields (bd10, max_x, max_y)
  localparam int FIELDS_W = $bits(blk_t) - 1 - 2 * COORD_W;

  // configuration
  logic cfg_bd10;
  logic [COORD_W-1:0] cfg_max_x;
  logic [COORD_W-1:0] cfg_max_y;
  logic [COORD_W:0] max_x_half;
  logic [COORD_W:0] max_y_half;
  logic [2*COORD_W:0] luma_config;
  logic [2*COORD_W:0] chroma_config;

  // decode register
  logic dec_valid;
  logic [FIELDS_W-1:0] dec_fields;
  // Only the plane and the availability bits of the decoded block are compared.
  /* verilator lint_off UNUSEDSIGNAL */
  blk_t dec_blk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic dec_rbuf;
  coord_t dec_x_end;
  coord_t dec_y_end;
  coord_t dec_a_row;
  coord_t dec_a_first;
  coord_t dec_a_last;
  coord_t dec_l_col;
  coord_t dec_l_first;
  coord_t dec_l_last;

  // block table
  logic [SLOTS-1:0] tb_valid;
  logic [SLOTS-1:0] tb_sent;
  logic [SLOTS-1:0] tb_issued;
  logic [SLOTS-1:0] tb_rbuf;
  logic [FIELDS_W-1:0] tb_fields [SLOTS];
  blk_t tb_blk [SLOTS];
  coord_t tb_x_end [SLOTS];
  coord_t tb_y_end [SLOTS];
  logic [SAMPLE_W-1:0] tb_spare_above [SLOTS];
  logic [SLOTS-1:0] dep [SLOTS];

  logic [1:0] tail;
  logic [1:0] prep_ptr;
  logic [1:0] prep_cur;
  logic [1:0] issue_ptr;
  logic [1:0] recon_ptr;
  logic [1:0] oldest;

  // CfL groups
  logic dec_group;
  logic dec_cb_buf;
  logic cfl_pending;
  logic [1:0] cfl_seq;

  logic head_cfg;
  logic table_empty;
  logic insert;
  logic pop_blk;
  logic apply_cfg;
  logic free;
  logic [SLOTS-1:0] hit;

  // descriptor decode
  // The configuration fields of new_blk stay unused: every block in the table has the current
  // configuration, because a packet applies only to an empty table, so the table outputs add it.
  /* verilator lint_off UNUSEDSIGNAL */
  blk_t new_blk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic new_cfl_cb;
  logic new_cfl_cr;
  logic signed [2:0] new_angle;
  logic v_plain;
  logic h_plain;
  logic below_90;
  logic above_180;
  logic reads_above;
  logic reads_left;
  logic reads_corner;
  coord_t new_x;
  coord_t new_y;
  coord_t new_w;
  coord_t new_h;

  always_comb begin
    new_blk.plane = dq_data[D_PLANE_HI:D_PLANE_LO];
    new_blk.x = dq_data[D_X_HI:D_X_LO];
    new_blk.y = dq_data[D_Y_HI:D_Y_LO];
    new_blk.wlog = dq_data[D_WLOG_HI:D_WLOG_LO];
    new_blk.hlog = dq_data[D_HLOG_HI:D_HLOG_LO];
    new_blk.mode = dq_data[D_MODE_HI:D_MODE_LO];
    new_blk.angle = dq_data[D_ANGLE_HI:D_ANGLE_LO];
    new_blk.filt_en = dq_data[D_FILT_EN];
    new_blk.filt_type = dq_data[D_FILT_TYPE];
    new_blk.have_a = dq_data[D_HAVE_A];
    new_blk.have_l = dq_data[D_HAVE_L];
    new_blk.have_ar = dq_data[D_HAVE_AR];
    new_blk.have_bl = dq_data[D_HAVE_BL];
    new_blk.alpha = dq_data[D_ALPHA_HI:D_ALPHA_LO];
    new_blk.cfl_w = dq_data[D_CFLW_HI:D_CFLW_LO];
    new_blk.cfl_h = dq_data[D_CFLH_HI:D_CFLH_LO];
    new_blk.capture = dq_data[D_CAPTURE];
    new_blk.bd10 = 1'b0;
    new_blk.max_x = '0;
    new_blk.max_y = '0;
  end

  assign new_cfl_cb = new_blk.mode == MODE_CFL && new_blk.plane == PLANE_CB;
  assign new_cfl_cr = new_blk.mode == MODE_CFL && new_blk.plane == PLANE_CR;

  // edge read set by mode
  assign new_angle = new_blk.angle;
  assign v_plain = new_blk.mode == MODE_V && new_angle == 3'sd0;
  assign h_plain = new_blk.mode == MODE_H && new_angle == 3'sd0;
  assign below_90 = new_blk.mode == MODE_D45 || new_blk.mode == MODE_D67 ||
                    (new_blk.mode == MODE_V && new_angle < 3'sd0);
  assign above_180 = new_blk.mode == MODE_D203 || (new_blk.mode == MODE_H && new_angle > 3'sd0);
  // Palette blocks read the whole raw edge, because it gives the corner spares that they write.
  assign reads_above = !h_plain && !above_180;
  assign reads_left = !v_plain && !below_90;
  assign reads_corner = !v_plain && !h_plain;

  assign new_x = coord_t'(new_blk.x[COORD_W-1:2]);
  assign new_y = coord_t'(new_blk.y[COORD_W-1:2]);
  assign new_w = coord_t'(12'd1 << new_blk.wlog);
  assign new_h = coord_t'(12'd1 << new_blk.hlog);

  // An unavailable side is filled from the first sample of the other side, so a mode that reads
  // it reads that sample. A corner read covers the blocks that hold (x - 1, y - 1), (x, y - 1) and
  // (x - 1, y). Every block also waits for AboveRow[w - 1], whose raw value becomes the row spare
  // that it writes, and for its own rows of the left column where it has have_l.
  logic dec_clk;

  ipr_clock_gate u_dec_gate (
    .clk(clk),
    .en(pop_blk),
    .rst(rst),
    .test_en(scan_en),
    .gclk(dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    dec_fields <= new_blk[$bits(blk_t)-1 -: FIELDS_W];
    dec_rbuf <= new_cfl_cr ? dec_cb_buf : dec_group;
    dec_x_end <= new_x + new_w - 1'b1;
    dec_y_end <= new_y + new_h - 1'b1;
    dec_a_row <= new_y - 1'b1;
    dec_a_first <= new_x - coord_t'({reads_corner & new_blk.have_l});
    dec_a_last <= reads_above ? new_x + 2 * new_w - 1'b1 : new_x + new_w - 1'b1;
    dec_l_col <= new_x - 1'b1;
    dec_l_first <= new_y - coord_t'({reads_corner & new_blk.have_a});
    dec_l_last <= reads_left ? new_y + 2 * new_h - 1'b1 : new_y + new_h - 1'b1;
  end

  assign dec_blk = configured(dec_fields, luma_config, chroma_config);

  // front: decode and configuration
  assign head_cfg = dq_data[D_KIND];
  assign table_empty = tb_valid == '0;
  assign insert = dec_valid & ~tb_valid[tail];
  assign pop_blk = dq_valid && !head_cfg && (!dec_valid || insert);
  assign apply_cfg = dq_valid && head_cfg && !dec_valid && table_empty;
  assign dq_pop = pop_blk | apply_cfg;

  // The tile start and tile width need no action: every line word that a block of a tile reads
  // was written earlier in the same tile, corner spares included.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_bd10 <= 1'b1;
      cfg_max_x <= '1;
      cfg_max_y <= '1;
    end else if (apply_cfg) begin
      cfg_bd10 <= dq_data[C_BD10];
      cfg_max_x <= dq_data[C_MAX_X_HI:C_MAX_X_LO];
      cfg_max_y <= dq_data[C_MAX_Y_HI:C_MAX_Y_LO];
    end
  end

  // chroma limits and the configuration fields of a block
  assign max_x_half = ((COORD_W+1)'(cfg_max_x) + 1'b1) >> 1;
  assign max_y_half = ((COORD_W+1)'(cfg_max_y) + 1'b1) >> 1;
  assign luma_config = {cfg_bd10, cfg_max_x, cfg_max_y};
  assign chroma_config = {cfg_bd10, COORD_W'(max_x_half - 1'b1), COORD_W'(max_y_half - 1'b1)};

  function automatic blk_t configured(
    input logic [FIELDS_W-1:0] fields,
    input logic [2*COORD_W:0] luma,
    input logic [2*COORD_W:0] chroma
  );
    blk_t blk;
    blk = {fields, luma};
    if (blk.plane != PLANE_Y) begin
      blk = {fields, chroma};
    end
    return blk;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      dec_group <= 1'b0;
      dec_cb_buf <= 1'b0;
    end else begin
      if (pop_blk) begin
        dec_valid <= 1'b1;
      end else if (insert) begin
        dec_valid <= 1'b0;
      end
      if (pop_blk && new_cfl_cb) begin
        dec_group <= ~dec_group;
        dec_cb_buf <= dec_group;
      end
    end
  end

  // scoreboard hits against the blocks in the table
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic above_hit;
      logic left_hit;
      coord_t x0;
      coord_t y0;
      x0 = coord_t'(tb_blk[j].x[COORD_W-1:2]);
      y0 = coord_t'(tb_blk[j].y[COORD_W-1:2]);
      above_hit = dec_blk.have_a && y0 <= dec_a_row && dec_a_row <= tb_y_end[j] &&
                  x0 <= dec_a_last && dec_a_first <= tb_x_end[j];
      left_hit = dec_blk.have_l && x0 <= dec_l_col && dec_l_col <= tb_x_end[j] &&
                 y0 <= dec_l_last && dec_l_first <= tb_y_end[j];
      hit[j] = tb_valid[j] && tb_blk[j].plane == dec_blk.plane && (above_hit || left_hit);
    end
  end

  // preparation
  assign pr_valid = tb_valid[prep_ptr] & ~tb_sent[prep_ptr];
  assign pr_blk = configured(tb_fields[prep_ptr], luma_config, chroma_config);
  assign pr_seq = prep_ptr;
  assign pr_dep_wait = dep[prep_cur] != '0;

  // The only block that the block in preparation waits for and that covers its column is the
  // block above it. While that block is in the table, the line word of the column may not hold its
  // bottom row yet.
  logic [SLOTS-1:0] same_column;
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      same_column[j] = tb_blk[j].x[COORD_W-1:2] <= pr_quad_x && coord_t'(pr_quad_x) <= tb_x_end[j];
    end
  end
  assign pr_line_wait = (dep[prep_cur] & same_column) != '0;

  // issue to a producer
  // The lanes may start behind CfL beats still in flight, because their pipeline is one cycle longer.
  // A CfL block issues its first beat only after cf_luma_done, by which every earlier lane beat is out.
  logic issue_ready;
  logic issue_lane;
  logic issue_cfl;
  logic lane_free;
  logic cfl_free;
  blk_t issue_blk;

  assign issue_blk = configured(tb_fields[issue_ptr], luma_config, chroma_config);
  assign issue_ready = bk_valid && bk_seq == issue_ptr && tb_valid[issue_ptr] &&
                       tb_sent[issue_ptr] && !tb_issued[issue_ptr];
  assign issue_cfl = issue_blk.mode == MODE_CFL;
  assign issue_lane = issue_blk.mode < MODE_CFL;
  assign lane_free = ln_idle & cf_idle;
  assign cfl_free = cf_idle & ln_idle;

  assign bk_take = issue_ready & (issue_lane ? lane_free : (issue_cfl ? cfl_free : 1'b1));
  assign ln_start = bk_take & issue_lane;
  assign cf_start = bk_take & issue_cfl;

  assign ln_blk = issue_blk;
  assign ln_pp = bk_pp;
  assign ln_bank = bk_bank;
  assign ln_seq = issue_ptr;
  assign cf_blk = issue_blk;
  assign cf_seq = issue_ptr;
  assign cf_dc = bk_pp.dc;
  assign cf_rbuf = tb_rbuf[issue_ptr];

  // reconstruction order
  assign rn_valid = tb_valid[recon_ptr] & tb_issued[recon_ptr];
  assign rn_blk = configured(tb_fields[recon_ptr], luma_config, chroma_config);
  assign rn_seq = recon_ptr;
  assign rn_spare_above = tb_spare_above[recon_ptr];

  assign free = rc_valid & rc_last;

  // table state and pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      tb_valid <= '0;
      tb_sent <= '0;
      tb_issued <= '0;
      tail <= '0;
      prep_ptr <= '0;
      prep_cur <= '0;
      issue_ptr <= '0;
      recon_ptr <= '0;
      oldest <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        dep[i] <= '0;
      end
    end else begin
      if (insert) begin
        tb_valid[tail] <= 1'b1;
        tb_sent[tail] <= 1'b0;
        tb_issued[tail] <= 1'b0;
        tail <= tail + 1'b1;
      end
      if (pr_valid && pr_ready) begin
        tb_sent[prep_ptr] <= 1'b1;
        prep_ptr <= prep_ptr + 1'b1;
        prep_cur <= prep_ptr;
      end
      if (bk_take) begin
        tb_issued[issue_ptr] <= 1'b1;
        issue_ptr <= issue_ptr + 1'b1;
      end
      if (rn_done) begin
        recon_ptr <= recon_ptr + 1'b1;
      end
      if (free) begin
        tb_valid[oldest] <= 1'b0;
        oldest <= oldest + 1'b1;
      end
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (free && oldest == 2'(j)) begin
            dep[i][j] <= 1'b0;
          end else if (insert && tail == 2'(i)) begin
            dep[i][j] <= hit[j];
          end
        end
      end
    end
  end

  // table contents, with a clock gate a slot for the insert and another for the spares
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic entry_clk;
    logic spare_clk;
    logic [FIELDS_W-1:0] slot_fields;
    logic slot_rbuf;
    coord_t slot_x_end;
    coord_t slot_y_end;
    logic [SAMPLE_W-1:0] slot_spare_above;

    ipr_clock_gate u_entry_gate (
      .clk(clk),
      .en(insert & (tail == 2'(i))),
      .rst(rst),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot_fields <= dec_fields;
      slot_rbuf <= dec_rbuf;
      slot_x_end <= dec_x_end;
      slot_y_end <= dec_y_end;
    end

    ipr_clock_gate u_spare_gate (
      .clk(clk),
      .en(bk_take & (issue_ptr == 2'(i))),
      .rst(rst),
      .test_en(scan_en),
      .gclk(spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      slot_spare_above <= bk_spare_above;
    end

    assign tb_fields[i] = slot_fields;
    assign tb_blk[i] = configured(slot_fields, luma_config, chroma_config);
    assign tb_rbuf[i] = slot_rbuf;
    assign tb_x_end[i] = slot_x_end;
    assign tb_y_end[i] = slot_y_end;
    assign tb_spare_above[i] = slot_spare_above;
  end

  // CfL buffer ping-pong and the luma wait
  always_ff @(posedge clk) begin
    if (rst) begin
      cf_wbuf <= 1'b0;
      cfl_pending <= 1'b0;
      cfl_seq <= '0;
    end else begin
      if (free && rc_mode == MODE_CFL && rc_plane == PLANE_CB) begin
        cf_wbuf <= ~cf_wbuf;
      end
      if (cf_start) begin
        cfl_pending <= 1'b1;
        cfl_seq <= issue_ptr;
      end else if (free && oldest == cfl_seq) begin
        cfl_pending <= 1'b0;
      end
    end
  end

  // A Cr block right behind the Cb block of its group has its luma complete already.
  logic cfl_after_cb;

  assign cfl_after_cb = tb_blk[cfl_seq].plane == PLANE_CR && oldest == cfl_seq - 2'd1 &&
                        tb_blk[oldest].mode == MODE_CFL && tb_blk[oldest].plane == PLANE_CB;
  assign cf_luma_done = cfl_pending && (oldest == cfl_seq || cfl_after_cb);

endmodule
