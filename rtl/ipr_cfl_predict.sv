// CfL prediction: forms the group average with the replication of the last coded row and column,
// then reads one AC buffer word a beat in raster order and produces dc + Round2Signed(alpha * (L -
// avg), 6), clipped. The first beat is issued once the group's sums are complete, and a Cr block
// uses the average of the Cb block before it. An issued beat reaches pd_valid exactly four cycles
// later, and the block parameters travel with it.
module ipr_cfl_predict
  import ipr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic cf_start,
  // verilator lint_off UNUSEDSIGNAL
  // The block size, coded extent, alpha and bit depth are the fields that prediction needs.
  input  blk_t cf_blk,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [SAMPLE_W-1:0] cf_dc,
  input  logic cf_rbuf,
  output logic cf_idle,
  output logic cf_busy,
  input  logic cf_luma_done,

  output logic [3:0] weight_col,
  output logic [3:0] weight_row,
  output logic [7:0] weight_corner,
  output logic [4:0] half,
  input  logic [19:0] sum_all,
  input  logic [19:0] sum_col,
  input  logic [19:0] sum_row,
  input  logic [19:0] sum_corner,

  output logic rd_valid,
  output logic rd_buf,
  output logic [5:0] rd_addr,
  input  logic [1:0][63:0] rd_data,

  input  logic pd_credit,
  output logic pd_issue,
  output logic pd_valid,
  output logic [LANES*SAMPLE_W-1:0] pd_data,

  output logic active
);

  localparam int Q3_W = SAMPLE_W + 3;
  localparam int DIFF_W = Q3_W + 1;
  localparam int PRODUCT_W = DIFF_W + 5;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN
  } state_t;

  state_t state_q;
  logic luma_seen_q;
  logic sums_done_q;
  logic issue;
  logic last_beat;

  // Block registers
  logic [1:0] word_last_q;
  logic [3:0] row_last_q;
  logic [3:0] coded_col_q;
  logic [3:0] coded_row_q;
  logic [3:0] shift_q;
  logic [4:0] half_q;
  logic [4:0] alpha_magnitude_q;
  logic alpha_negative_q;
  logic [SAMPLE_W-1:0] dc_q;
  logic bd10_q;
  logic rbuf_q;
  logic plane_cr_q;
  logic [3:0] weight_col_q;
  logic [3:0] weight_row_q;
  logic [7:0] weight_corner_q;
  logic replicate_q;
  logic [4:0] width;
  logic [4:0] height;
  logic [3:0] start_weight_col;
  logic [3:0] start_weight_row;

  assign width = 5'd4 << cf_blk.wlog;
  assign height = 5'd4 << cf_blk.hlog;
  assign start_weight_col = 4'(width - 5'(cf_blk.cfl_w) - 5'd1);
  assign start_weight_row = 4'(height - 5'(cf_blk.cfl_h) - 5'd1);

  always_ff @(posedge clk) begin
    if (cf_start && cf_idle) begin
      word_last_q <= 2'((3'd1 << cf_blk.wlog) - 3'd1);
      row_last_q <= 4'(height - 5'd1);
      coded_col_q <= cf_blk.cfl_w;
      coded_row_q <= cf_blk.cfl_h;
      shift_q <= 4'(cf_blk.wlog) + 4'(cf_blk.hlog) + 4'd3;
      half_q <= 5'd1 << (cf_blk.wlog + cf_blk.hlog);
      alpha_magnitude_q <= 5'(cf_blk.alpha[5] ? -cf_blk.alpha : cf_blk.alpha);
      alpha_negative_q <= cf_blk.alpha[5];
      dc_q <= cf_dc;
      bd10_q <= cf_blk.bd10;
      rbuf_q <= cf_rbuf;
      plane_cr_q <= cf_blk.plane == PLANE_CR;
      weight_col_q <= start_weight_col;
      weight_row_q <= start_weight_row;
      weight_corner_q <= start_weight_col * start_weight_row;
      replicate_q <= start_weight_col != '0 || start_weight_row != '0;
    end
  end

  assign weight_col = weight_col_q;
  assign weight_row = weight_row_q;
  assign weight_corner = weight_corner_q;
  assign half = half_q;

  // Sequencer
  logic [3:0] row_q;
  logic [1:0] word_q;

  assign issue = pd_credit && (state_q == RUN || (state_q == WAIT && sums_done_q));
  assign last_beat = row_q == row_last_q && word_q == word_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (cf_start) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (issue) begin
            state_q <= last_beat ? IDLE : RUN;
          end
        end
        default: begin
          if (issue && last_beat) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // The last Q3 value of the group reaches the sums in the cycle after the first cycle of
  // cf_luma_done and the replication terms one cycle later. Without replication those terms
  // hold only the rounding half, so the average is ready one cycle earlier.
  always_ff @(posedge clk) begin
    if (rst || state_q == IDLE) begin
      luma_seen_q <= 1'b0;
      sums_done_q <= 1'b0;
    end else begin
      luma_seen_q <= luma_seen_q || cf_luma_done;
      sums_done_q <= replicate_q ? luma_seen_q : luma_seen_q || cf_luma_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (cf_start && cf_idle)) begin
      row_q <= '0;
      word_q <= '0;
    end else if (issue) begin
      if (word_q == word_last_q) begin
        word_q <= '0;
        row_q <= row_q + 4'd1;
      end else begin
        word_q <= word_q + 2'd1;
      end
    end
  end

  // Average
  // The sums count in units of two, so Round2(2 * total, log2 w + log2 h) shifts one bit less.
  // The corner term already holds the rounding half.
  logic [19:0] rounded;
  logic [Q3_W-1:0] average;
  logic [Q3_W-1:0] average_q;

  assign rounded = sum_all + sum_col + sum_row + sum_corner;
  assign average = Q3_W'(rounded >> shift_q);

  // A Cr block keeps the average that the Cb block of its group registered. The sums may already
  // belong to the next group, whose luma can reach reconstruction ahead of the Cr block.
  always_ff @(posedge clk) begin
    if (state_q == WAIT && !plane_cr_q) begin
      average_q <= average;
    end
  end

  // Read address with replication of the last coded row and column
  logic [3:0] read_row;
  logic [3:0] first_col;
  logic past_coded;
  logic [1:0] read_word;
  logic [3:0] replicate;

  assign read_row = row_q > coded_row_q ? coded_row_q : row_q;
  assign first_col = {word_q, 2'b00};
  assign past_coded = first_col > coded_col_q;
  assign read_word = past_coded ? coded_col_q[3:2] : word_q;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      replicate[lane] = {word_q, 2'(lane)} > coded_col_q;
    end
  end

  assign rd_valid = issue;
  assign rd_buf = rbuf_q;
  assign rd_addr = {read_row, read_word};
  assign pd_issue = issue;

  // Read stage
  logic read_valid_q;
  logic read_buf_q;
  logic [3:0] read_replicate_q;
  logic [1:0] read_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_buf_q <= rbuf_q;
      read_replicate_q <= replicate;
      read_slot_q <= coded_col_q[1:0];
    end
  end

  // AC minus average
  logic [63:0] word;
  logic diff_valid_q;
  logic signed [DIFF_W-1:0] diff_q [4];
  logic [4:0] diff_alpha_q;
  logic diff_negative_q;
  logic [SAMPLE_W-1:0] diff_dc_q;
  logic diff_bd10_q;

  logic [1:0] slot [4];
  logic [Q3_W-1:0] luma [4];

  assign word = rd_data[read_buf_q];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      slot[lane] = read_replicate_q[lane] ? read_slot_q : 2'(lane);
      luma[lane] = word[16*slot[lane] +: Q3_W];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      diff_valid_q <= 1'b0;
    end else begin
      diff_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      for (int lane = 0; lane < 4; lane++) begin
        diff_q[lane] <= $signed({1'b0, luma[lane]}) - $signed({1'b0, average_q});
      end
      diff_alpha_q <= alpha_magnitude_q;
      diff_negative_q <= alpha_negative_q;
      diff_dc_q <= dc_q;
      diff_bd10_q <= bd10_q;
    end
  end

  // Times the magnitude of alpha
  // Alpha lies in -16 to 16, so its magnitude is either 16 or fits four bits.
  logic product_valid_q;
  logic signed [PRODUCT_W-1:0] product_q [4];
  logic product_not_positive_q [4];
  logic product_not_negative_q [4];
  logic product_negative_q;
  logic [SAMPLE_W-1:0] product_dc_q;
  logic product_bd10_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= diff_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (diff_valid_q) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (diff_alpha_q[4]) begin
          product_q[lane] <= PRODUCT_W'(diff_q[lane]) <<< 4;
        end else begin
          product_q[lane] <= PRODUCT_W'(diff_q[lane] * $signed({1'b0, diff_alpha_q[3:0]}));
        end
        product_not_positive_q[lane] <= (diff_q[lane] <= 0) || diff_alpha_q == '0;
        product_not_negative_q[lane] <= (diff_q[lane] >= 0) || diff_alpha_q == '0;
      end
      product_negative_q <= diff_negative_q;
      product_dc_q <= diff_dc_q;
      product_bd10_q <= diff_bd10_q;
    end
  end

  // Round, add DC and clip
  // Round2Signed(x, 6) is (x + 32) >> 6 for x >= 0 and (x + 31) >> 6 with an arithmetic shift
  // for x < 0. A negative alpha negates the product as its complement plus one. DC enters the
  // same adder as 64 * dc, which leaves the rounding unchanged.
  localparam int SUM_W = PRODUCT_W + 1;

  logic [PRODUCT_W-1:0] operand [4];
  logic [5:0] bias [4];
  logic signed [SUM_W-1:0] sum [4];
  logic signed [SUM_W-7:0] pred [4];
  logic [SAMPLE_W-1:0] clipped [4];
  logic [SAMPLE_W-1:0] max_value;
  logic over [4];

  assign max_value = product_bd10_q ? 10'd1023 : 10'd255;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      operand[lane] = product_q[lane] ^ {PRODUCT_W{product_negative_q}};
      if (product_negative_q) begin
        bias[lane] = product_not_positive_q[lane] ? 6'd33 : 6'd32;
      end else begin
        bias[lane] = product_not_negative_q[lane] ? 6'd32 : 6'd31;
      end
      sum[lane] = SUM_W'($signed(operand[lane])) + SUM_W'({product_dc_q, 6'd0})
                  + SUM_W'(bias[lane]);
      pred[lane] = sum[lane][SUM_W-1:6];
      over[lane] = product_bd10_q ? pred[lane][SUM_W-8:10] != '0 : pred[lane][SUM_W-8:8] != '0;
      if (pred[lane][SUM_W-7]) begin
        clipped[lane] = '0;
      end else if (over[lane]) begin
        clipped[lane] = max_value;
      end else begin
        clipped[lane] = pred[lane][SAMPLE_W-1:0];
      end
    end
  end

  logic pd_valid_q;
  logic [LANES*SAMPLE_W-1:0] pd_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pd_valid_q <= 1'b0;
    end else begin
      pd_valid_q <= product_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid_q) begin
      for (int lane = 0; lane < 4; lane++) begin
        pd_data_q[lane*SAMPLE_W +: SAMPLE_W] <= clipped[lane];
      end
    end
  end

  assign pd_valid = pd_valid_q;
  assign pd_data = pd_data_q;

  // Status
  assign cf_idle = state_q == IDLE;
  assign cf_busy = read_valid_q || diff_valid_q || product_valid_q || pd_valid_q;
  assign active = cf_start || state_q != IDLE || cf_busy;

endmodule
