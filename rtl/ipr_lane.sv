// One prediction lane: a sample of column col + LANE of the beat's row, every cycle.
// The index stage forms the above-row and left-column bank positions from the sequencer's row
// terms and the lane's own column term (j + 1) * dy, and the edge unit returns a 17-sample window
// for each. The lane then picks its taps from the windows, multiplies them by the interpolation
// shift or the smooth weights, and rounds; DC and Paeth use the same datapath.
module ipr_lane
  import ipr_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic active,

  // index stage: the first beat of a block from ln_pp, the others from the sequencer's state
  input  logic first,
  input  logic issue,
  input  logic row_end,
  input  logic start_row_end,
  input  logic [9:0] pp_dx,
  input  logic [9:0] pp_dy,
  input  logic start_left_used,
  input  logic start_up_a,
  input  logic start_up_l,
  input  logic start_zone1,
  input  logic start_zone2,
  input  logic start_zone3,
  input  logic start_above_side,
  input  logic [5:0] col,
  input  logic [9:0] dy,
  input  logic up_a,
  input  logic up_l,
  input  logic zone1,
  input  logic zone2,
  input  logic above_side,
  input  logic signed [11:0] above_term,
  input  logic above_carry,
  input  logic [BANK_IDX_W-1:0] left_term,
  input  logic [BANK_IDX_W-1:0] clamp_pos,
  output logic [BANK_IDX_W-1:0] sel_a_idx,
  output logic [BANK_IDX_W-1:0] sel_b_idx,

  // window stage
  input  logic [5:0] weight_col,
  input  logic [2:0] wlog,
  input  logic [WINDOW*SAMPLE_W-1:0] win_a,
  input  logic [WINDOW*SAMPLE_W-1:0] win_b,

  // operand stage
  input  logic op_dir,
  input  logic op_paeth,
  input  logic use_weight_y,
  input  logic use_weight_x,
  input  logic [4:0] shift_a,
  input  logic [7:0] weight_y,
  input  logic [SAMPLE_W-1:0] ref_a,
  input  logic [SAMPLE_W-1:0] ref_l,
  input  logic [SAMPLE_W:0] base_const,

  // product and sum stages
  input  logic paeth,
  input  logic [1:0] scale,
  output logic [SAMPLE_W-1:0] pred
);

  logic gclk;

  ipr_clock_gate u_gate (
    .clk(clk),
    .en(active),
    .rst(rst),
    .test_en(scan_en),
    .gclk(gclk)
  );

  localparam logic [BANK_IDX_W-1:0] LEFT_ORIGIN = BANK_IDX_W'(LEFT_BASE + 2);

  typedef struct packed {
    logic [BANK_IDX_W-1:0] pos_a;
    logic [BANK_IDX_W-1:0] pos_b;
    logic clamp;
    logic above;
    logic [4:0] shift_l;
  } index_t;

  // bank positions of one sample from its row terms and its column term (j + 1) * dy
  function automatic index_t index_of(
    input logic [14:0] left_acc_in,
    input logic [5:0] col_in,
    input logic up_a_in,
    input logic up_l_in,
    input logic zone1_in,
    input logic zone2_in,
    input logic above_side_in,
    input logic signed [11:0] above_term_in,
    input logic above_carry_in,
    input logic [BANK_IDX_W-1:0] left_term_in,
    input logic [BANK_IDX_W-1:0] clamp_pos_in
  );
    index_t result;
    logic [7:0] col_term;
    logic signed [11:0] pos_a;
    logic [BANK_IDX_W-1:0] left_shifted;
    logic left_exact;
    logic [BANK_IDX_W-1:0] left_floor;
    logic [5:0] left_frac;

    // above: (j << up_a) + 2 plus the row term
    col_term = ({2'd0, col_in + 6'(LANE)} << up_a_in) + 8'd2;
    pos_a = above_term_in + $signed({4'd0, col_term}) + $signed({11'd0, above_carry_in});

    // zone 1 reads AboveRow[maxBaseX] at and past maxBaseX
    result.clamp = zone1_in & (pos_a >= $signed({3'd0, clamp_pos_in}));
    result.pos_a = result.clamp ? clamp_pos_in : pos_a[BANK_IDX_W-1:0];

    // zone 2 stays on the above row while base >= -(1 << up_a)
    result.above = zone2_in ? (pos_a >= $signed({11'd0, ~up_a_in})) : above_side_in;

    // left: 132 + (i << up_l) plus floor(+-(j + 1) dy / 2^(6 - up_l)), negative in zone 2
    left_shifted = up_l_in ? left_acc_in[13:5] : left_acc_in[14:6];
    left_exact = up_l_in ? (left_acc_in[4:0] == 5'd0) : (left_acc_in[5:0] == 6'd0);
    left_floor = zone2_in ? ~left_shifted : left_shifted;
    result.pos_b = left_term_in + left_floor + {8'd0, zone2_in & left_exact};
    left_frac = zone2_in ? 6'd0 - left_acc_in[5:0] : left_acc_in[5:0];
    result.shift_l = up_l_in ? left_frac[4:0] : left_frac[5:1];
    return result;
  endfunction

  // Column term, stepped along the row. The positions only need it modulo 2^15.
  logic [14:0] first_left;
  logic [14:0] start_left_next;
  logic [14:0] left_init;
  logic [14:0] left_acc;
  logic [14:0] left_acc_next;

  assign first_left = 15'(LANE + 1) * {5'd0, pp_dy};
  assign start_left_next = 15'(LANE + 1 + LANES) * {5'd0, pp_dy};
  assign left_init = 15'(LANE + 1) * {5'd0, dy};

  always_comb begin
    if (first) begin
      left_acc_next = (issue & ~start_row_end) ? start_left_next : first_left;
      left_acc_next = start_left_used ? left_acc_next : 15'd0;
    end else if (row_end) begin
      left_acc_next = left_init;
    end else begin
      left_acc_next = left_acc + 15'(LANES) * {5'd0, dy};
    end
  end

  always_ff @(posedge gclk) begin
    if (first | issue) begin
      left_acc <= left_acc_next;
    end
  end

  // First beat of a block (i = 0, j = LANE), straight from the fields of ln_pp. Every zone and
  // upsampling case has its own small adder, and the decoded zone only selects among them, so
  // that the decode and ln_start arrive late. The first beat never reaches maxBaseX, because
  // zone 1 has dx <= 90, so it needs no clamp. In zone 2 the sample stays on the above row while
  // (j << 6) - (i + 1) dx >= -64, with or without upsampling.
  localparam logic [BANK_IDX_W-1:0] COL_PLAIN = BANK_IDX_W'(LANE + 2);
  localparam logic [BANK_IDX_W-1:0] COL_UP = BANK_IDX_W'(2 * LANE + 2);
  localparam logic [9:0] ABOVE_LIMIT = 10'(64 * (LANE + 1));

  logic [BANK_IDX_W-1:0] first_a_zone1;
  logic [BANK_IDX_W-1:0] first_a_zone1_up;
  logic [BANK_IDX_W-1:0] first_a_zone2;
  logic [BANK_IDX_W-1:0] first_a_zone2_up;
  logic [5:0] first_left_neg;
  logic [BANK_IDX_W-1:0] first_b_zone3;
  logic [BANK_IDX_W-1:0] first_b_zone3_up;
  logic [BANK_IDX_W-1:0] first_b_zone2;
  logic [BANK_IDX_W-1:0] first_b_zone2_up;
  index_t start_index;

  assign first_a_zone1 = COL_PLAIN + {5'd0, pp_dx[9:6]};
  assign first_a_zone1_up = COL_UP + {4'd0, pp_dx[9:5]};
  assign first_a_zone2 = COL_PLAIN + {5'h1f, ~pp_dx[9:6]} + {8'd0, pp_dx[5:0] == 6'd0};
  assign first_a_zone2_up = COL_UP + {4'hf, ~pp_dx[9:5]} + {8'd0, pp_dx[4:0] == 5'd0};

  assign first_left_neg = 6'd0 - first_left[5:0];
  // 132 + floor(+-D / 2^s) is (132 * 2^s +- D) >> s, one sum of the multiples of dy
  assign first_b_zone3 = 9'(((15'(LEFT_ORIGIN) << 6) + first_left) >> 6);
  assign first_b_zone3_up = 9'(((15'(LEFT_ORIGIN) << 5) + first_left) >> 5);
  assign first_b_zone2 = 9'(((15'(LEFT_ORIGIN) << 6) - first_left) >> 6);
  assign first_b_zone2_up = 9'(((15'(LEFT_ORIGIN) << 5) - first_left) >> 5);

  always_comb begin
    start_index.clamp = 1'b0;
    if (start_zone1) begin
      start_index.pos_a = start_up_a ? first_a_zone1_up : first_a_zone1;
    end else if (start_zone2) begin
      start_index.pos_a = start_up_a ? first_a_zone2_up : first_a_zone2;
    end else begin
      start_index.pos_a = COL_PLAIN;
    end
    start_index.above = start_zone2 ? (pp_dx <= ABOVE_LIMIT) : start_above_side;
    if (start_zone3) begin
      start_index.pos_b = start_up_l ? first_b_zone3_up : first_b_zone3;
      start_index.shift_l = start_up_l ? first_left[4:0] : first_left[5:1];
    end else if (start_zone2) begin
      start_index.pos_b = start_up_l ? first_b_zone2_up : first_b_zone2;
      start_index.shift_l = start_up_l ? first_left_neg[4:0] : first_left_neg[5:1];
    end else begin
      start_index.pos_b = LEFT_ORIGIN;
      start_index.shift_l = 5'd0;
    end
  end

  // later beats from the stepped row and column terms
  index_t run_index;
  index_t index_next;

  assign run_index = index_of(left_acc, col, up_a, up_l, zone1, zone2, above_side, above_term,
                              above_carry, left_term, clamp_pos);

  // ln_start only selects between the two
  assign index_next = first ? start_index : run_index;

  // index stage registers
  logic index_clamp;
  logic index_above;
  logic [4:0] index_shift_l;

  always_ff @(posedge gclk) begin
    sel_a_idx <= index_next.pos_a;
    sel_b_idx <= index_next.pos_b;
    index_clamp <= index_next.clamp;
    index_above <= index_next.above;
    index_shift_l <= index_next.shift_l;
  end

  // column weight of SMOOTH and SMOOTH_H
  logic [7:0] weight_x_rom;

  ipr_smooth_weight u_weight_x (
    .size_log(wlog),
    .index(weight_col + 6'(LANE)),
    .weight(weight_x_rom)
  );

  // window stage registers
  logic [3:0] window_offset_a;
  logic [3:0] window_offset_l;
  logic window_clamp;
  logic window_above;
  logic [4:0] window_shift_l;
  logic [7:0] window_weight_x;

  always_ff @(posedge gclk) begin
    window_offset_a <= sel_a_idx[3:0];
    window_offset_l <= sel_b_idx[3:0];
    window_clamp <= index_clamp;
    window_above <= index_above;
    window_shift_l <= index_shift_l;
    window_weight_x <= weight_x_rom;
  end

  // taps at the offset and the one after it
  logic [SAMPLE_W-1:0] window_a [WINDOW];
  logic [SAMPLE_W-1:0] window_l [WINDOW];

  for (genvar k = 0; k < WINDOW; k++) begin : g_window
    assign window_a[k] = win_a[k*SAMPLE_W +: SAMPLE_W];
    assign window_l[k] = win_b[k*SAMPLE_W +: SAMPLE_W];
  end

  logic [SAMPLE_W-1:0] tap_a0;
  logic [SAMPLE_W-1:0] tap_a1;
  logic [SAMPLE_W-1:0] tap_l0;
  logic [SAMPLE_W-1:0] tap_l1;

  assign tap_a0 = window_a[{1'b0, window_offset_a}];
  assign tap_a1 = window_a[{1'b0, window_offset_a} + 5'd1];
  assign tap_l0 = window_l[{1'b0, window_offset_l}];
  assign tap_l1 = window_l[{1'b0, window_offset_l} + 5'd1];

  // operands
  logic [SAMPLE_W-1:0] dir_p0;
  logic [SAMPLE_W-1:0] dir_p1;
  logic [4:0] dir_shift;
  logic [SAMPLE_W-1:0] minuend_a;
  logic [SAMPLE_W-1:0] subtrahend_a;
  logic signed [SAMPLE_W:0] diff_a_next;
  logic signed [SAMPLE_W:0] diff_l_next;
  logic [7:0] weight_a_next;
  logic [7:0] weight_l_next;
  logic [SAMPLE_W:0] base_next;

  assign dir_p0 = window_above ? tap_a0 : tap_l0;
  assign dir_p1 = window_above ? tap_a1 : tap_l1;
  assign dir_shift = window_above ? shift_a : window_shift_l;

  assign minuend_a = op_dir ? dir_p1 : tap_a0;
  assign subtrahend_a = op_dir ? dir_p0 : ref_a;
  assign diff_a_next = $signed({1'b0, minuend_a}) - $signed({1'b0, subtrahend_a});
  assign diff_l_next = $signed({1'b0, tap_l0}) - $signed({1'b0, ref_l});

  // Paeth multiplies both differences by 32, so that the product stage only masks the products
  always_comb begin
    if (op_dir) begin
      weight_a_next = window_clamp ? 8'd0 : {3'd0, dir_shift};
    end else if (use_weight_y) begin
      weight_a_next = weight_y;
    end else if (op_paeth) begin
      weight_a_next = 8'd32;
    end else begin
      weight_a_next = 8'd0;
    end
    if (use_weight_x) begin
      weight_l_next = window_weight_x;
    end else if (op_paeth) begin
      weight_l_next = 8'd32;
    end else begin
      weight_l_next = 8'd0;
    end
  end

  assign base_next = op_dir ? {1'b0, dir_p0} : base_const;

  // operand stage registers
  logic signed [SAMPLE_W:0] diff_a;
  logic signed [SAMPLE_W:0] diff_l;
  logic [7:0] weight_a;
  logic [7:0] weight_l;
  logic [SAMPLE_W:0] operand_base;

  always_ff @(posedge gclk) begin
    diff_a <= diff_a_next;
    diff_l <= diff_l_next;
    weight_a <= weight_a_next;
    weight_l <= weight_l_next;
    operand_base <= base_next;
  end

  // multiply
  logic signed [19:0] mult_a;
  logic signed [19:0] mult_l;

  assign mult_a = diff_a * $signed({1'b0, weight_a});
  assign mult_l = diff_l * $signed({1'b0, weight_l});

  // Paeth distances: |A - corner|, |L - corner| and |A + L - 2 corner|
  logic [SAMPLE_W:0] dist_left;
  logic [SAMPLE_W:0] dist_top;
  logic signed [SAMPLE_W+1:0] diff_sum;
  logic [SAMPLE_W+1:0] dist_corner;
  logic pick_left;
  logic pick_top;

  assign dist_left = diff_a[SAMPLE_W] ? 11'd0 - diff_a : diff_a;
  assign dist_top = diff_l[SAMPLE_W] ? 11'd0 - diff_l : diff_l;
  assign diff_sum = 12'(diff_a) + 12'(diff_l);
  assign dist_corner = diff_sum[SAMPLE_W+1] ? 12'd0 - diff_sum : diff_sum;
  assign pick_left = ({1'b0, dist_left} <= dist_corner) & (dist_left <= dist_top);
  assign pick_top = ~pick_left & ({1'b0, dist_top} <= dist_corner);

  // Product stage registers. Paeth keeps at most one product, and a product whose weight is 0 is
  // dropped, so that a tap past maxBaseX, which may never have been written, can't make the sum
  // unknown in four-state simulation.
  logic signed [19:0] product_a;
  logic signed [19:0] product_l;
  logic [SAMPLE_W:0] product_base;
  logic keep_a;
  logic keep_l;

  always_ff @(posedge gclk) begin
    product_a <= mult_a;
    product_l <= mult_l;
    product_base <= operand_base;
    keep_a <= (~paeth | pick_top) & (weight_a != 8'd0);
    keep_l <= ~paeth | pick_left;
  end

  // sum and round: scale 0 is Round2(x, 5), 1 is Round2(x, 8), 2 is Round2(x, 9)
  logic signed [20:0] base_scaled;
  logic signed [20:0] rounding;
  // The sum is never negative and the result never passes 10 bits, so the top bits and the
  // bits below the rounding point are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [20:0] total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SAMPLE_W-1:0] pred_next;

  assign base_scaled = (scale == 2'd0) ? $signed({5'd0, product_base, 5'd0}) : $signed({2'd0, product_base, 8'd0});
  assign rounding = scale[1] ? 21'sd256 : (scale[0] ? 21'sd128 : 21'sd16);
  assign total = base_scaled + (keep_a ? 21'(product_a) : 21'sd0) + (keep_l ? 21'(product_l) : 21'sd0)
                 + rounding;

  always_comb begin
    if (scale[1]) begin
      pred_next = total[18:9];
    end else if (scale[0]) begin
      pred_next = total[17:8];
    end else begin
      pred_next = total[14:5];
    end
  end

  always_ff @(posedge gclk) begin
    pred <= pred_next;
  end

endmodule
