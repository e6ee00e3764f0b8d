// Block control: scoreboard waits on directed block pairs, configuration drain and CfL buffers
module tb_ctrl;
  import ipr_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic dq_valid;
  logic dq_pop;
  logic [63:0] dq_data;
  logic pr_valid;
  logic pr_ready = 1'b0;
  blk_t pr_blk;
  logic [1:0] pr_seq;
  logic pr_dep_wait;
  logic pr_line_wait;
  logic [COORD_W-1:2] pr_quad_x = '0;
  logic bk_valid = 1'b0;
  logic bk_take;
  logic [1:0] bk_seq = '0;
  pp_t bk_pp = '0;
  logic ln_start;
  blk_t ln_blk;
  pp_t ln_pp;
  logic ln_bank;
  logic [1:0] ln_seq;
  logic cf_start;
  blk_t cf_blk;
  logic [1:0] cf_seq;
  logic [SAMPLE_W-1:0] cf_dc;
  logic cf_rbuf;
  logic cf_luma_done;
  logic cf_wbuf;
  logic rc_valid = 1'b0;
  logic [1:0] rc_plane = '0;
  logic [3:0] rc_mode = '0;
  logic rc_last = 1'b0;
  logic rn_valid;
  blk_t rn_blk;
  logic [1:0] rn_seq;
  logic [SAMPLE_W-1:0] rn_spare_above;
  logic rn_done = 1'b0;

  ipr_ctrl dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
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
    .bk_bank(1'b0),
    .bk_pp(bk_pp),
    .bk_spare_above(10'd0),
    .ln_start(ln_start),
    .ln_blk(ln_blk),
    .ln_pp(ln_pp),
    .ln_bank(ln_bank),
    .ln_seq(ln_seq),
    .ln_idle(1'b1),
    .cf_start(cf_start),
    .cf_blk(cf_blk),
    .cf_seq(cf_seq),
    .cf_dc(cf_dc),
    .cf_rbuf(cf_rbuf),
    .cf_idle(1'b1),
    .cf_luma_done(cf_luma_done),
    .cf_wbuf(cf_wbuf),
    .rc_valid(rc_valid),
    .rc_plane(rc_plane),
    .rc_mode(rc_mode),
    .rc_last(rc_last),
    .rn_valid(rn_valid),
    .rn_blk(rn_blk),
    .rn_seq(rn_seq),
    .rn_spare_above(rn_spare_above),
    .rn_done(rn_done)
  );

  // descriptor queue
  logic [63:0] queue [$];

  assign dq_valid = queue.size() != 0;
  assign dq_data = dq_valid ? queue[0] : '0;

  // The pop takes effect at the falling edge, so that dq_data never changes at the rising edge on
  // which the decode register samples it.
  logic pop_pending = 1'b0;

  always @(posedge clk) begin
    pop_pending <= dq_pop;
  end

  always @(negedge clk) begin
    if (pop_pending) begin
      void'(queue.pop_front());
    end
  end

  int errors = 0;
  blk_t prepared [$];
  logic cfl_rbuf_seen [$];

  always @(posedge clk) begin
    if (cf_start) begin
      cfl_rbuf_seen.push_back(cf_rbuf);
    end
  end

  function automatic logic [63:0] block(input int plane, input int x, input int y, input int wlog,
                                        input int hlog, input int mode, input int angle,
                                        input bit have_a, input bit have_l, input bit have_ar,
                                        input bit have_bl);
    logic [63:0] word;
    word = '0;
    word[D_PLANE_HI:D_PLANE_LO] = 2'(plane);
    word[D_X_HI:D_X_LO] = 12'(x);
    word[D_Y_HI:D_Y_LO] = 12'(y);
    word[D_WLOG_HI:D_WLOG_LO] = 3'(wlog);
    word[D_HLOG_HI:D_HLOG_LO] = 3'(hlog);
    word[D_MODE_HI:D_MODE_LO] = 4'(mode);
    word[D_ANGLE_HI:D_ANGLE_LO] = 3'(angle);
    word[D_HAVE_A] = have_a;
    word[D_HAVE_L] = have_l;
    word[D_HAVE_AR] = have_ar;
    word[D_HAVE_BL] = have_bl;
    return word;
  endfunction

  function automatic logic [63:0] config_word(input bit bd10, input bit tile_start, input int tile_w,
                                              input int max_x, input int max_y);
    logic [63:0] word;
    word = '0;
    word[D_KIND] = 1'b1;
    word[C_BD10] = bd10;
    word[C_TILE_START] = tile_start;
    word[C_TILE_W_HI:C_TILE_W_LO] = 13'(tile_w);
    word[C_MAX_X_HI:C_MAX_X_LO] = 12'(max_x);
    word[C_MAX_Y_HI:C_MAX_Y_LO] = 12'(max_y);
    return word;
  endfunction

  // hand the block at the head of preparation to the edge unit, return its sequence number
  task automatic accept(output logic [1:0] seq, output blk_t blk);
    int guard;
    guard = 0;
    while (!pr_valid) begin
      @(posedge clk);
      guard++;
      if (guard > 50) begin
        $fatal(1, "no block offered for preparation");
      end
    end
    @(negedge clk);
    seq = pr_seq;
    blk = pr_blk;
    pr_ready = 1'b1;
    @(negedge clk);
    pr_ready = 1'b0;
  endtask

  // report the block as prepared and wait for the hand-over
  task automatic prepared_block(input logic [1:0] seq);
    int guard;
    bk_valid = 1'b1;
    bk_seq = seq;
    guard = 0;
    #1;
    while (!bk_take) begin
      @(negedge clk);
      guard++;
      if (guard > 50) begin
        $fatal(1, "block %0d never taken", seq);
      end
    end
    @(negedge clk);
    bk_valid = 1'b0;
  endtask

  // the block leaves the reconstruction register
  task automatic reconstruct(input blk_t blk);
    rn_done = 1'b1;
    @(negedge clk);
    rn_done = 1'b0;
    rc_valid = 1'b1;
    rc_last = 1'b1;
    rc_plane = blk.plane;
    rc_mode = blk.mode;
    @(negedge clk);
    rc_valid = 1'b0;
    rc_last = 1'b0;
  endtask

  // line wait of the block under preparation for the column that the edge unit reports
  task automatic line_wait_check(input string name, input logic [COORD_W-1:2] column,
                                 input bit expected);
    pr_quad_x = column;
    #1;
    if (pr_line_wait !== expected) begin
      $error("%s: line wait %b for column %0d, expected %b", name, pr_line_wait, 4 * column, expected);
      errors++;
    end
  endtask

  function automatic bit covers(input blk_t blk, input logic [COORD_W-1:2] column);
    int start;
    start = int'(blk.x[COORD_W-1:2]);
    return start <= int'(column) && int'(column) < start + (1 << blk.wlog);
  endfunction

  task automatic pair(input string name, input logic [63:0] first, input logic [63:0] second,
                      input bit wait_expected);
    logic [1:0] seq_a;
    logic [1:0] seq_b;
    blk_t blk_a;
    blk_t blk_b;
    logic [COORD_W-1:2] column_a;
    logic [COORD_W-1:2] column_b;
    logic [COORD_W-1:2] column;
    queue.push_back(first);
    queue.push_back(second);
    accept(seq_a, blk_a);
    prepared_block(seq_a);
    accept(seq_b, blk_b);
    column_a = blk_a.x[COORD_W-1:2];
    column_b = blk_b.x[COORD_W-1:2];
    pr_quad_x = column_b;
    repeat (2) @(negedge clk);
    if (pr_dep_wait !== wait_expected) begin
      $error("%s: wait %b while the first block is in flight, expected %b", name, pr_dep_wait,
             wait_expected);
      errors++;
    end

    // Only a block that the second one waits for counts, for every column quad that it covers, and
    // every bit of the column is compared.
    line_wait_check(name, column_b, wait_expected && covers(blk_a, column_b));
    for (int k = -2; k < (1 << blk_a.wlog) + 2; k++) begin
      column = column_a + (COORD_W - 2)'(k);
      line_wait_check(name, column, wait_expected && covers(blk_a, column));
    end
    for (int k = 0; k < COORD_W - 2; k++) begin
      column = column_a ^ (COORD_W - 2)'(1 << k);
      line_wait_check(name, column, wait_expected && covers(blk_a, column));
    end
    pr_quad_x = column_b;

    reconstruct(blk_a);
    if (pr_dep_wait !== 1'b0) begin
      $error("%s: wait still high after the first block left", name);
      errors++;
    end
    line_wait_check(name, column_a, 1'b0);
    pr_quad_x = column_b;
    prepared_block(seq_b);
    reconstruct(blk_b);
    @(negedge clk);
  endtask

  initial begin
    logic [1:0] seq;
    blk_t blk;
    blk_t blk_first;
    logic [1:0] seq_first;
    int guard;
    logic base;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // configuration and decode at 8 bits with 1080p limits
    queue.push_back(config_word(1'b0, 1'b1, 1920, 1919, 1079));
    queue.push_back(block(1, 64, 32, 1, 1, 0, 0, 1, 1, 0, 0));
    accept(seq, blk);
    if (blk.bd10 !== 1'b0 || blk.max_x !== 12'd959 || blk.max_y !== 12'd539 || blk.x !== 12'd64 ||
        blk.y !== 12'd32 || blk.plane !== 2'd1 || blk.wlog !== 3'd1) begin
      $error("chroma block decoded as bd10 %b, max %0d x %0d", blk.bd10, blk.max_x, blk.max_y);
      errors++;
    end
    prepared_block(seq);
    reconstruct(blk);

    // scoreboard on block pairs: luma 8x8 blocks unless named
    pair("left neighbour, DC", block(0, 0, 8, 1, 1, 0, 0, 1, 0, 1, 0),
         block(0, 8, 8, 1, 1, 0, 0, 1, 1, 0, 0), 1'b1);
    // V and H still wait for the neighbour on their other side, whose sample becomes their spare
    pair("left neighbour, V spare", block(0, 0, 8, 1, 1, 0, 0, 1, 0, 1, 0),
         block(0, 8, 8, 1, 1, 1, 0, 1, 1, 0, 0), 1'b1);
    pair("left neighbour, V without above", block(0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0),
         block(0, 8, 0, 1, 1, 1, 0, 0, 1, 0, 0), 1'b1);
    pair("left neighbour, H", block(0, 0, 8, 1, 1, 0, 0, 1, 0, 1, 0),
         block(0, 8, 8, 1, 1, 2, 0, 1, 1, 0, 0), 1'b1);
    pair("left neighbour, D45 corner spare", block(0, 0, 8, 1, 1, 0, 0, 1, 0, 1, 0),
         block(0, 8, 8, 1, 1, 3, 0, 1, 1, 0, 0), 1'b1);
    pair("left neighbour, D45 without left", block(0, 0, 8, 1, 1, 0, 0, 1, 0, 1, 0),
         block(0, 8, 8, 1, 1, 3, 0, 1, 0, 0, 0), 1'b0);
    pair("above neighbour, H spare", block(0, 8, 0, 1, 1, 0, 0, 0, 0, 0, 0),
         block(0, 8, 8, 1, 1, 2, 0, 1, 1, 0, 0), 1'b1);
    pair("left neighbour of the above row, H", block(0, 0, 8, 1, 1, 0, 0, 1, 0, 1, 0),
         block(0, 8, 16, 1, 1, 2, 0, 1, 1, 0, 0), 1'b0);
    pair("above neighbour, D203 corner spare", block(0, 8, 0, 1, 1, 0, 0, 0, 0, 0, 0),
         block(0, 8, 8, 1, 1, 7, 0, 1, 1, 0, 0), 1'b1);
    pair("above neighbour, H with angle +1", block(0, 8, 0, 1, 1, 0, 0, 0, 0, 0, 0),
         block(0, 8, 8, 1, 1, 2, 1, 1, 1, 0, 0), 1'b1);
    pair("above neighbour, H with angle -1", block(0, 8, 0, 1, 1, 0, 0, 0, 0, 0, 0),
         block(0, 8, 8, 1, 1, 2, -1, 1, 1, 0, 0), 1'b1);
    pair("above-right neighbour, D45", block(0, 8, 0, 1, 1, 0, 0, 0, 0, 0, 0),
         block(0, 0, 8, 1, 1, 3, 0, 1, 0, 1, 0), 1'b1);
    pair("above-right neighbour, D67 4x4", block(0, 16, 0, 1, 1, 0, 0, 0, 0, 0, 0),
         block(0, 8, 8, 0, 0, 8, 0, 1, 1, 1, 0), 1'b0);
    pair("below-left neighbour, D203", block(0, 0, 8, 1, 1, 0, 0, 0, 0, 0, 0),
         block(0, 8, 0, 1, 1, 7, 0, 0, 1, 0, 1), 1'b1);
    pair("far left block, DC", block(0, 0, 8, 1, 1, 0, 0, 1, 0, 1, 0),
         block(0, 16, 8, 1, 1, 0, 0, 1, 1, 0, 0), 1'b0);
    pair("other plane, H", block(0, 0, 8, 1, 1, 0, 0, 1, 0, 1, 0),
         block(1, 8, 8, 1, 1, 2, 0, 1, 1, 0, 0), 1'b0);
    pair("left neighbour, palette", block(0, 0, 8, 1, 1, 0, 0, 1, 0, 1, 0),
         block(0, 8, 8, 1, 1, 14, 0, 1, 1, 0, 0), 1'b1);
    pair("left neighbour, filter-intra", block(0, 0, 8, 1, 1, 0, 0, 1, 0, 1, 0),
         block(0, 8, 8, 1, 1, 15, 0, 1, 1, 0, 0), 1'b1);
    pair("left neighbour, CfL", block(1, 0, 8, 1, 1, 0, 0, 1, 0, 1, 0),
         block(1, 8, 8, 1, 1, 13, 0, 1, 1, 0, 0), 1'b1);
    pair("16x16 above, 8x8 below-right, V", block(0, 16, 0, 2, 2, 0, 0, 0, 0, 0, 0),
         block(0, 24, 16, 1, 1, 1, 0, 1, 1, 1, 0), 1'b1);
    pair("32x8 above, 8x8 below its middle, DC", block(0, 0, 0, 3, 1, 0, 0, 0, 0, 0, 0),
         block(0, 16, 8, 1, 1, 0, 0, 1, 1, 0, 0), 1'b1);

    // A block far above in the same columns holds nothing that the second block reads. The
    // single block after each pair moves the first block of the next pair to another slot, so
    // that the end row of every slot is compared.
    for (int slot = 0; slot < 4; slot++) begin
      pair("far above block, D45", block(0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0),
           block(0, 0, 16, 1, 1, 3, 0, 1, 0, 1, 0), 1'b0);
      queue.push_back(block(0, 8, 0, 1, 1, 0, 0, 0, 0, 0, 0));
      accept(seq, blk);
      prepared_block(seq);
      reconstruct(blk);
    end

    // a configuration packet waits for the block in flight
    queue.push_back(block(0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0));
    queue.push_back(config_word(1'b1, 1'b0, 1920, 1919, 1079));
    queue.push_back(block(0, 8, 0, 1, 1, 0, 0, 0, 0, 0, 0));
    accept(seq_first, blk_first);
    prepared_block(seq_first);
    repeat (10) @(negedge clk);
    if (pr_valid || queue.size() != 2) begin
      $error("configuration applied with a block in flight");
      errors++;
    end
    reconstruct(blk_first);
    accept(seq, blk);
    if (blk.bd10 !== 1'b1) begin
      $error("block after the configuration decoded at 8 bits");
      errors++;
    end
    prepared_block(seq);
    reconstruct(blk);

    // CfL buffers of two groups, from the buffer that the earlier CfL pair left
    cfl_rbuf_seen.delete();
    base = cf_wbuf;
    for (int group = 0; group < 2; group++) begin
      queue.push_back(block(0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0));
      queue.push_back(block(1, 0, 0, 1, 1, 13, 0, 0, 0, 0, 0));
      queue.push_back(block(2, 0, 0, 1, 1, 13, 0, 0, 0, 0, 0));
      for (int k = 0; k < 3; k++) begin
        accept(seq, blk);
        prepared_block(seq);
        if (k == 1 && cf_wbuf !== (base ^ 1'(group))) begin
          $error("group %0d writes buffer %b", group, cf_wbuf);
          errors++;
        end
        if (k > 0 && !cf_luma_done) begin
          $error("CfL block %0d of group %0d waits with every earlier block done", k, group);
          errors++;
        end
        reconstruct(blk);
      end
    end
    if (cfl_rbuf_seen.size() != 4 || cfl_rbuf_seen[0] !== base || cfl_rbuf_seen[1] !== base ||
        cfl_rbuf_seen[2] !== ~base || cfl_rbuf_seen[3] !== ~base) begin
      $error("CfL blocks read buffers %p from buffer %b", cfl_rbuf_seen, base);
      errors++;
    end

    $display("ctrl: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
