// Reconstruction: clip at 8 and 10 bits, beat positions, the empty-FIFO bypass and credits
module tb_recon;
  import ipr_pkg::*;

  localparam int LANES = 4;
  localparam int PIPE = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic rn_valid;
  blk_t rn_blk;
  logic [1:0] rn_seq;
  logic rn_done;
  logic pd_credit;
  logic pd_issue;
  logic pd_valid;
  logic [LANES*SAMPLE_W-1:0] pd_data;
  logic rs_valid;
  logic rs_pop;
  logic [LANES*RES_W-1:0] rs_data;
  logic ex_valid;
  logic ex_pop;
  logic [LANES*SAMPLE_W-1:0] ex_data;
  logic out_stall = 1'b0;
  logic rc_valid;
  logic [1:0] rc_seq;
  blk_t rc_blk;
  logic [5:0] rc_row;
  logic [5:0] rc_col;
  logic rc_last;
  logic [LANES*SAMPLE_W-1:0] rc_data;
  logic [SAMPLE_W-1:0] rc_spare_above;

  ipr_recon #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .rn_valid(rn_valid),
    .rn_blk(rn_blk),
    .rn_seq(rn_seq),
    .rn_spare_above(10'd5),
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
    .out_stall(out_stall),
    .rc_valid(rc_valid),
    .rc_seq(rc_seq),
    .rc_blk(rc_blk),
    .rc_row(rc_row),
    .rc_col(rc_col),
    .rc_last(rc_last),
    .rc_data(rc_data),
    .rc_spare_above(rc_spare_above)
  );

  // blocks, predictions and residuals the testbench holds
  blk_t blocks [$];
  logic [LANES*SAMPLE_W-1:0] preds [$];
  logic [LANES*SAMPLE_W-1:0] ext_preds [$];
  logic [LANES*RES_W-1:0] residuals [$];
  logic [LANES*SAMPLE_W-1:0] expected [$];
  int expected_index [$];
  blk_t expected_blk [$];
  logic [PIPE-1:0] pipe_valid = '0;
  logic [LANES*SAMPLE_W-1:0] pipe_data [PIPE];
  int errors = 0;
  int beats = 0;
  int stall_percent = 0;
  int res_percent = 100;
  int first_pd_cycle = -1;
  int first_rc_cycle = -1;
  int cycle = 0;
  int in_flight = 0;
  logic pop_pred = 1'b0;
  logic pop_res = 1'b0;
  logic pop_ext = 1'b0;
  logic pop_block = 1'b0;

  assign rn_valid = blocks.size() != 0;
  assign rn_blk = rn_valid ? blocks[0] : '0;
  assign rn_seq = 2'd1;
  assign rs_valid = residuals.size() != 0 && res_gate;
  assign rs_data = residuals.size() != 0 ? residuals[0] : '0;
  assign ex_valid = ext_preds.size() != 0;
  assign ex_data = ex_valid ? ext_preds[0] : '0;
  assign pd_issue = pd_credit && preds.size() != 0;
  assign pd_valid = pipe_valid[PIPE-1];
  assign pd_data = pipe_data[PIPE-1];

  logic res_gate = 1'b1;

  // producer pipeline and the FIFO heads
  always @(posedge clk) begin
    cycle++;
    pipe_valid <= {pipe_valid[PIPE-2:0], pd_issue};
    for (int k = PIPE - 1; k > 0; k--) begin
      pipe_data[k] <= pipe_data[k-1];
    end
    pipe_data[0] <= preds.size() != 0 ? preds[0] : '0;
    if (pd_issue) begin
      in_flight++;
    end
    if (pd_valid && first_pd_cycle < 0) begin
      first_pd_cycle = cycle;
    end
    pop_pred <= pd_issue;
    pop_res <= rs_pop;
    pop_ext <= ex_pop;
    pop_block <= rn_done;
    out_stall <= $urandom_range(99) < stall_percent;
    res_gate <= $urandom_range(99) < res_percent;
    if (!rst && dut.credits > 8) begin
      $error("credits above the FIFO depth");
      errors++;
    end
  end

  // The queues move at the falling edge, so that the inputs that they drive never change at the
  // rising edge on which the design samples them.
  always @(negedge clk) begin
    if (pop_pred) begin
      void'(preds.pop_front());
    end
    if (pop_res) begin
      void'(residuals.pop_front());
    end
    if (pop_ext) begin
      void'(ext_preds.pop_front());
    end
    if (pop_block) begin
      void'(blocks.pop_front());
    end
  end

  // check every reconstructed beat
  always @(posedge clk) begin
    if (rc_valid) begin
      int index;
      blk_t blk;
      if (first_rc_cycle < 0) begin
        first_rc_cycle = cycle;
      end
      index = expected_index.pop_front();
      blk = expected_blk.pop_front();
      if (rc_data !== expected[0]) begin
        $error("beat %0d: data %h, expected %h", beats, rc_data, expected[0]);
        errors++;
      end
      void'(expected.pop_front());
      if (rc_row !== 6'(index >> (blk.wlog + 2)) || rc_col !== 6'(index % (4 << blk.wlog)) ||
          rc_last !== (index + LANES == (16 << (blk.wlog + blk.hlog)))) begin
        $error("beat %0d: row %0d col %0d last %b at sample %0d", beats, rc_row, rc_col, rc_last,
               index);
        errors++;
      end
      if (rc_spare_above !== 10'd5 || rc_seq !== 2'd1 ||
          rc_blk !== blk) begin
        $error("beat %0d: block fields wrong", beats);
        errors++;
      end
      beats++;
    end
  end

  function automatic int clip(input int value, input bit bd10);
    int top;
    top = bd10 ? 1023 : 255;
    if (value < 0) begin
      return 0;
    end
    if (value > top) begin
      return top;
    end
    return value;
  endfunction

  // queue one block with the given sample pairs, cycling through them
  task automatic add_block(input int wlog, input int hlog, input bit bd10, input int mode,
                           input int pred_values [], input int res_values []);
    blk_t blk;
    int samples;
    blk = '0;
    blk.wlog = 3'(wlog);
    blk.hlog = 3'(hlog);
    blk.bd10 = bd10;
    blk.mode = 4'(mode);
    samples = 16 << (wlog + hlog);
    for (int beat = 0; beat < samples / LANES; beat++) begin
      logic [LANES*SAMPLE_W-1:0] pred;
      logic [LANES*RES_W-1:0] res;
      logic [LANES*SAMPLE_W-1:0] out;
      for (int l = 0; l < LANES; l++) begin
        int k;
        k = (beat * LANES + l) % pred_values.size();
        pred[SAMPLE_W*l +: SAMPLE_W] = SAMPLE_W'(pred_values[k]);
        res[RES_W*l +: RES_W] = RES_W'(res_values[k]);
        out[SAMPLE_W*l +: SAMPLE_W] = SAMPLE_W'(clip(pred_values[k] + res_values[k], bd10));
      end
      if (mode >= 14) begin
        ext_preds.push_back(pred);
      end else begin
        preds.push_back(pred);
      end
      residuals.push_back(res);
      expected.push_back(out);
      expected_index.push_back(beat * LANES);
      expected_blk.push_back(blk);
    end
    blocks.push_back(blk);
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (expected.size() != 0) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) begin
        $fatal(1, "%0d beats never reconstructed", expected.size());
      end
    end
  endtask

  initial begin
    int pred8 [] = '{255, 0, 200, 200, 0, 255, 128, 10, 10, 254, 1, 100};
    int res8 [] = '{1, -1, 100, -100, -32768, 32767, 0, 245, 244, 0, -2, 155};
    int pred10 [] = '{1023, 200, 0, 1000, 1000, 5, 512, 0, 255, 1022, 300, 700};
    int res10 [] = '{1, 100, -1, 23, 22, -5, -32768, 32767, 1, 0, -301, 323};
    int pred_random [];
    int res_random [];

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // residuals first, so the first prediction beat passes the empty FIFO
    add_block(1, 0, 1'b0, 0, pred8, res8);
    drain();
    if (first_rc_cycle != first_pd_cycle + 1) begin
      $error("bypass: prediction in cycle %0d, reconstruction in cycle %0d", first_pd_cycle,
             first_rc_cycle);
      errors++;
    end
    add_block(1, 1, 1'b1, 0, pred10, res10);
    add_block(0, 2, 1'b0, 14, pred10, res8);
    add_block(2, 0, 1'b1, 15, pred10, res10);
    drain();

    // random sizes, depths and values under stalls and late residuals
    stall_percent = 30;
    res_percent = 70;
    pred_random = new[64];
    res_random = new[64];
    for (int n = 0; n < 200; n++) begin
      bit bd10;
      bd10 = 1'($urandom);
      for (int k = 0; k < 64; k++) begin
        pred_random[k] = $urandom_range(bd10 ? 1023 : 255);
        res_random[k] = $urandom_range(3) == 0 ? int'($signed(16'($urandom))) :
                        $urandom_range(600) - 300;
      end
      add_block($urandom_range(4), $urandom_range(2), bd10, $urandom_range(3) == 0 ? 14 : 9,
                pred_random, res_random);
      if (n % 4 == 3) begin
        drain();
      end
    end
    drain();

    $display("recon: %0d beats, %0d errors", beats, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
