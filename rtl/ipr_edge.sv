// Edge unit: prepares the edge of each block into the idle one of two edge banks.
// The raw edge is gathered from the neighbour stores into a raw buffer, while every beat of the
// reconstruction bus that maps into it is written over the gathered value (bypass wins). Each
// edge is then filtered or upsampled 16 samples at a time from the raw buffer into the bank, and
// a later raw write marks only the chunks whose windows it touches for another pass. The DC
// average, the prediction parameters, the spares and the filter-intra edge beats come from the
// raw buffer. The bypass mapping assumes LANES = 4, so that a beat is one aligned quad of a row.
module ipr_edge
  import ipr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic pr_valid,
  output logic pr_ready,
  input  blk_t pr_blk,
  input  logic [1:0] pr_seq,
  input  logic pr_dep_wait,
  input  logic pr_line_wait,
  output logic [COORD_W-1:2] pr_quad_x,

  output logic bk_valid,
  input  logic bk_take,
  output logic [1:0] bk_seq,
  output logic bk_bank,
  output pp_t bk_pp,
  output logic [SAMPLE_W-1:0] bk_spare_above,

  input  logic rc_valid,
  input  logic [1:0] rc_seq,
  input  blk_t rc_blk,
  input  logic [5:0] rc_row,
  input  logic [5:0] rc_col,
  input  logic rc_last,
  input  logic [LANES*SAMPLE_W-1:0] rc_data,
  input  logic [SAMPLE_W-1:0] ns_line_corner,
  input  logic ns_row_valid,
  input  logic [SAMPLE_W-1:0] ns_row_corner,

  output logic gl_valid,
  input  logic gl_ready,
  output logic [1:0] gl_plane,
  output logic [7:0] gl_pair,
  input  logic gl_rvalid,
  input  logic [255:0] gl_rdata,
  output logic gl_drop_spare,
  output logic [1:0] gt_plane,
  output logic [2:0] gt_group,
  input  logic [159:0] gt_data,
  output logic [1:0] gs_plane,
  output logic [6:0] gs_row,
  input  logic [22:0] gs_data,

  input  logic ln_done,
  input  logic sel_bank,
  input  logic [LANES*BANK_IDX_W-1:0] sel_a_idx,
  input  logic [LANES*BANK_IDX_W-1:0] sel_b_idx,
  output logic [LANES*WINDOW*SAMPLE_W-1:0] win_a,
  output logic [LANES*WINDOW*SAMPLE_W-1:0] win_b,

  output logic eo_valid,
  input  logic eo_ready,
  output logic [79:0] eo_data
);

  localparam int EDGE_LEN = 128;

  // The bus beat is placed by its block's position and size, so the sequence number, the last
  // flag and the block's other fields are not needed here.
  logic unused_bits;
  localparam int QUADS = EDGE_LEN / 4;
  localparam int CHUNKS = EDGE_LEN / 16;

  // Block under preparation
  blk_t blk;
  logic [1:0] seq;
  logic bank_prep;
  logic busy;
  logic decode_step;
  logic decoded;
  logic active;
  logic first;
  logic accept;

  assign accept = pr_valid && pr_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      blk <= pr_blk;
      seq <= pr_seq;
    end
  end

  // Mode decode, registered one cycle after the block arrives
  logic [7:0] width_d;
  logic [7:0] edge_count_d;
  logic [6:0] limit_above_d;
  logic [6:0] limit_left_d;
  logic [6:0] filter_last_above_d;
  logic [6:0] filter_last_left_d;
  logic [1:0] strength_above_d;
  logic [1:0] strength_left_d;
  logic [4:0] up_count_above_d;
  logic [4:0] up_count_left_d;
  logic corner_filter_d;
  logic reads_above_d;
  logic reads_left_d;
  logic needs_dc_d;
  logic lane_block_d;
  pp_t pp_mode_d;

  ipr_edge_mode u_mode (
    .blk(blk),
    .width(width_d),
    .edge_count(edge_count_d),
    .limit_above(limit_above_d),
    .limit_left(limit_left_d),
    .filter_last_above(filter_last_above_d),
    .filter_last_left(filter_last_left_d),
    .strength_above(strength_above_d),
    .strength_left(strength_left_d),
    .up_count_above(up_count_above_d),
    .up_count_left(up_count_left_d),
    .corner_filter(corner_filter_d),
    .reads_above(reads_above_d),
    .reads_left(reads_left_d),
    .needs_dc(needs_dc_d),
    .lane_block(lane_block_d),
    .pp(pp_mode_d)
  );

  logic [7:0] width;
  logic [7:0] edge_count;
  logic [6:0] limit_above;
  logic [6:0] limit_left;
  logic [6:0] filter_last_above;
  logic [6:0] filter_last_left;
  logic [1:0] strength_above;
  logic [1:0] strength_left;
  logic [4:0] up_count_above;
  logic [4:0] up_count_left;
  logic corner_filter;
  logic reads_above;
  logic reads_left;
  logic needs_dc;
  logic lane_block;
  logic rectangle;
  pp_t pp_mode;

  always_ff @(posedge clk) begin
    if (decode_step) begin
      width <= width_d;
      edge_count <= edge_count_d;
      limit_above <= limit_above_d;
      limit_left <= limit_left_d;
      filter_last_above <= filter_last_above_d;
      filter_last_left <= filter_last_left_d;
      strength_above <= strength_above_d;
      strength_left <= strength_left_d;
      up_count_above <= up_count_above_d;
      up_count_left <= up_count_left_d;
      corner_filter <= corner_filter_d;
      reads_above <= reads_above_d;
      reads_left <= reads_left_d;
      needs_dc <= needs_dc_d;
      lane_block <= lane_block_d;
      rectangle <= blk.have_a && blk.have_l && blk.wlog != blk.hlog;
      pp_mode <= pp_mode_d;
    end
  end

  // Preparation steps: block register, decode register, then gather and bypass
  logic complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      decode_step <= 1'b0;
      decoded <= 1'b0;
      active <= 1'b0;
      first <= 1'b0;
    end else begin
      decode_step <= accept;
      first <= decoded && !active && busy;
      if (accept) begin
        busy <= 1'b1;
      end else if (bk_take) begin
        busy <= 1'b0;
      end
      if (decode_step) begin
        decoded <= 1'b1;
      end else if (bk_take) begin
        decoded <= 1'b0;
      end
      if (decoded && busy && !bk_take) begin
        active <= 1'b1;
      end else begin
        active <= 1'b0;
      end
    end
  end

  logic have_a;
  logic have_l;
  logic have_both;
  logic have_none;
  logic [SAMPLE_W-1:0] base_value;

  assign have_a = blk.have_a;
  assign have_l = blk.have_l;
  assign have_both = have_a && have_l;
  assign have_none = !have_a && !have_l;
  assign base_value = blk.bd10 ? 10'd512 : 10'd128;
  assign pr_quad_x = blk.x[COORD_W-1:2];

  // Gather requests
  logic [3:0] pairs_last;
  logic [3:0] groups_last;
  logic [3:0] pair_request;
  logic [3:0] pair_response;
  logic [3:0] group_request;
  logic [3:0] group_pending_index;
  logic group_pending;
  logic spare_pending;
  logic above_gathered;
  logic left_gathered;
  logic corner_gathered;
  logic gather_done;

  assign pairs_last = 4'((7'({blk.x[3:2], 2'b00}) + 7'(limit_above)) >> 4);
  assign groups_last = 4'((7'({blk.y[3:2], 2'b00}) + 7'(limit_left)) >> 4);

  assign gl_valid = active && have_a && !above_gathered && pair_request <= pairs_last;
  assign gl_plane = blk.plane;
  assign gl_pair = 8'(blk.x >> 4) + 8'(pair_request);

  logic [3:0] group_index;
  assign group_index = 4'(blk.y >> 4) + group_request;
  assign gt_plane = blk.plane;
  assign gt_group = (blk.plane == PLANE_Y) ? group_index[2:0] : {1'b0, group_index[1:0]};
  assign gs_plane = blk.plane;
  assign gs_row = (blk.plane == PLANE_Y) ? blk.y[6:0] : {1'b0, blk.y[5:0]};

  logic group_issue;
  assign group_issue = active && have_l && group_request <= groups_last;

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      pair_request <= '0;
      pair_response <= '0;
      group_request <= '0;
      group_pending <= 1'b0;
      group_pending_index <= '0;
      spare_pending <= 1'b0;
      above_gathered <= 1'b0;
      left_gathered <= 1'b0;
      corner_gathered <= 1'b0;
    end else begin
      if (gl_valid && gl_ready) begin
        pair_request <= pair_request + 4'd1;
      end
      if (gl_rvalid && active) begin
        pair_response <= pair_response + 4'd1;
        if (pair_response == pairs_last) above_gathered <= 1'b1;
      end
      group_pending <= group_issue;
      group_pending_index <= group_request;
      if (group_issue) begin
        group_request <= group_request + 4'd1;
      end
      if (group_pending && group_pending_index == groups_last) begin
        left_gathered <= 1'b1;
      end
      spare_pending <= first && have_both;
      if (spare_pending) begin
        corner_gathered <= 1'b1;
      end
    end
  end

  assign gather_done = (!have_a || above_gathered) && (!have_l || left_gathered)
                       && (!have_both || corner_gathered) && active && !first;

  // Bypass register: the reconstruction bus, with its beat placed against the block
  logic [12:0] beat_col;
  logic [12:0] beat_row;
  logic [12:0] rel_col;
  logic [12:0] rel_row;
  logic [7:0] beat_w;
  logic [7:0] beat_h;
  logic beat_plane;
  logic hit_above;
  logic hit_left;
  logic event_row;
  logic event_line;
  logic event_last;
  logic bypass_line_event;
  logic bypass_row_event;
  logic line_seen;
  logic row_seen;
  logic [12:0] above_offset;

  assign beat_col = 13'(rc_blk.x) + 13'(rc_col);
  assign beat_row = 13'(rc_blk.y) + 13'(rc_row);
  assign rel_col = beat_col - 13'(blk.x);
  assign rel_row = beat_row - 13'(blk.y);
  assign beat_w = 8'd4 << rc_blk.wlog;
  assign beat_h = 8'd4 << rc_blk.hlog;
  assign beat_plane = rc_valid && decoded && busy && rc_blk.plane == blk.plane;

  assign hit_above = beat_plane && have_a && beat_row + 13'd1 == 13'(blk.y)
                     && rel_col[12:7] == '0 && rel_col[6:2] <= limit_above[6:2];
  assign hit_left = beat_plane && have_l && beat_col + 13'(LANES) == 13'(blk.x)
                    && rel_row[12:7] == '0 && rel_row[6:0] <= limit_left;

  // Spare events: a beat that writes the line spare of column x with tag y, or the row spare of
  // row y with tag x, hands its value to the corner. The nbr_store gives both values a cycle later.
  assign event_row = beat_plane && have_both && 8'(rc_col) + 8'(LANES) >= beat_w
                     && 13'(rc_blk.x) + 13'(beat_w) == 13'(blk.x) && beat_row == 13'(blk.y);
  assign event_line = beat_plane && have_both && 8'(rc_row) == beat_h - 8'd1
                      && 13'(rc_blk.y) + 13'(beat_h) == 13'(blk.y) && beat_col == 13'(blk.x);

  // The last beat of the block above repeats its line event while none has been seen. This gives
  // the corner where that beat of the bottom row passed before this block was decoded, and the
  // line spare was dropped because the block was still in flight.
  assign above_offset = 13'(blk.x) - 13'(rc_blk.x);
  assign event_last = beat_plane && have_both && rc_last && 13'(rc_blk.y) + 13'(beat_h) == 13'(blk.y)
                      && above_offset < 13'(beat_w) && !line_seen && !bypass_line_event;

  logic [LANES*SAMPLE_W-1:0] bypass_data;
  logic bypass_above;
  logic [4:0] bypass_quad;
  logic bypass_above_tail;
  logic bypass_left;
  logic [6:0] bypass_row;
  logic bypass_left_tail;

  always_ff @(posedge clk) begin
    bypass_data <= rc_data;
    bypass_quad <= rel_col[6:2];
    bypass_above_tail <= rel_col[6:2] == limit_above[6:2];
    bypass_row <= rel_row[6:0];
    bypass_left_tail <= rel_row[6:0] == limit_left;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_above <= 1'b0;
      bypass_left <= 1'b0;
      bypass_line_event <= 1'b0;
      bypass_row_event <= 1'b0;
    end else begin
      bypass_above <= hit_above;
      bypass_left <= hit_left;
      bypass_line_event <= event_line || event_last;
      bypass_row_event <= event_row;
    end
  end

  logic [SAMPLE_W-1:0] lane [LANES];
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane[l] = bypass_data[l*SAMPLE_W +: SAMPLE_W];
  end

  // Raw buffer
  logic [SAMPLE_W-1:0] raw_above [EDGE_LEN];
  logic [SAMPLE_W-1:0] raw_left [EDGE_LEN];
  logic [SAMPLE_W-1:0] raw_corner;
  logic [QUADS-1:0] flag_above;
  logic [EDGE_LEN-1:0] flag_left;

  logic [QUADS-1:0] we_above;
  logic [EDGE_LEN-1:0] we_left;
  logic we_corner;
  logic [SAMPLE_W-1:0] d_above [EDGE_LEN];
  logic [SAMPLE_W-1:0] d_left [EDGE_LEN];
  logic [SAMPLE_W-1:0] d_corner;

  // gathered line pair, rotated so that raw position i takes slot i mod 16
  logic [SAMPLE_W-1:0] pair_sample [16];
  logic [SAMPLE_W-1:0] pair_rotated [16];
  logic [SAMPLE_W-1:0] pair_tail;

  for (genvar s = 0; s < 16; s++) begin : g_pair
    assign pair_sample[s] = gl_rdata[16*s +: SAMPLE_W];
    assign pair_rotated[s] = pair_sample[4'(s + 4 * blk.x[3:2])];
  end
  assign pair_tail = pair_sample[4'({blk.x[3:2], 2'b00} + limit_above[3:0])];

  // line spare of column x
  logic [127:0] spare_word;
  logic [23:0] line_spare;
  assign spare_word = blk.x[3] ? gl_rdata[255:128] : gl_rdata[127:0];
  for (genvar k = 0; k < 4; k++) begin : g_spare
    assign line_spare[6*k +: 6] = blk.x[2] ? spare_word[16*(k+4)+10 +: 6] : spare_word[16*k+10 +: 6];
  end

  // gathered left group, rotated the same way
  logic [SAMPLE_W-1:0] group_sample [16];
  logic [SAMPLE_W-1:0] group_rotated [16];
  logic [SAMPLE_W-1:0] group_tail;

  for (genvar s = 0; s < 16; s++) begin : g_group
    assign group_sample[s] = gt_data[SAMPLE_W*s +: SAMPLE_W];
    assign group_rotated[s] = group_sample[4'(s + 4 * blk.y[3:2])];
  end
  assign group_tail = group_sample[4'({blk.y[3:2], 2'b00} + limit_left[3:0])];

  // own writes of AboveRow[0] and LeftCol[0], which the copy cases repeat
  logic gather_pair;
  logic gather_group;
  logic [QUADS-1:0] bypass_we_above;
  logic [EDGE_LEN-1:0] bypass_we_left;
  logic [QUADS-1:0] gather_we_above;
  logic [EDGE_LEN-1:0] gather_we_left;
  logic above0_we;
  logic left0_we;
  logic [SAMPLE_W-1:0] above0_value;
  logic [SAMPLE_W-1:0] left0_value;

  assign gather_pair = gl_rvalid && active && have_a;
  assign gather_group = group_pending && active && have_l;

  // Some comparisons against a quad or row index are constant at the ends of the loops.
  /* verilator lint_off UNSIGNED */
  for (genvar k = 0; k < QUADS; k++) begin : g_quad_we
    logic in_edge;
    logic direct;
    logic tail;
    assign in_edge = 8'(4 * k) < edge_count;
    assign direct = 5'(k) <= limit_above[6:2] && 4'((7'(k) + 7'(blk.x[3:2])) >> 2) == pair_response;
    assign tail = 5'(k) > limit_above[6:2] && pair_response == pairs_last;
    assign gather_we_above[k] = gather_pair && in_edge && !flag_above[k] && (direct || tail);
    assign bypass_we_above[k] = bypass_above && active && in_edge
                                && (bypass_quad == 5'(k) || (bypass_above_tail && 5'(k) > bypass_quad));
  end

  for (genvar j = 0; j < EDGE_LEN; j++) begin : g_left_we
    logic in_edge;
    logic direct;
    logic tail;
    assign in_edge = 8'(j) < edge_count;
    assign direct = 7'(j) <= limit_left && 4'((8'(j) + 8'({blk.y[3:2], 2'b00})) >> 4) == group_pending_index;
    assign tail = 7'(j) > limit_left && group_pending_index == groups_last;
    assign gather_we_left[j] = gather_group && in_edge && !flag_left[j] && (direct || tail);
    assign bypass_we_left[j] = bypass_left && active && in_edge
                               && (bypass_row == 7'(j) || (bypass_left_tail && 7'(j) > bypass_row));
  end

  /* verilator lint_on UNSIGNED */

  assign above0_we = gather_we_above[0] || bypass_we_above[0];
  assign above0_value = bypass_we_above[0] ? lane[0] : pair_rotated[0];
  assign left0_we = gather_we_left[0] || bypass_we_left[0];
  assign left0_value = bypass_we_left[0] ? lane[LANES-1] : group_rotated[0];

  // write enables and data of the above row
  logic copy_above;
  logic copy_left;
  logic [SAMPLE_W-1:0] copy_above_value;
  logic [SAMPLE_W-1:0] copy_left_value;

  assign copy_above = active && ((!have_a && have_l && left0_we) || (have_none && first));
  assign copy_left = active && ((have_a && !have_l && above0_we) || (have_none && first));
  assign copy_above_value = have_l ? left0_value : base_value - 10'd1;
  assign copy_left_value = have_a ? above0_value : base_value + 10'd1;

  /* verilator lint_off UNSIGNED */
  for (genvar k = 0; k < QUADS; k++) begin : g_above_d
    assign we_above[k] = gather_we_above[k] || bypass_we_above[k]
                         || (copy_above && 8'(4 * k) < edge_count);
    for (genvar s = 0; s < 4; s++) begin : g_slot
      localparam int I = 4 * k + s;
      logic tail;
      assign tail = 7'(I) > limit_above;
      always_comb begin
        if (bypass_we_above[k]) begin
          d_above[I] = tail ? lane[limit_above[1:0]] : lane[s];
        end else if (!have_a) begin
          d_above[I] = copy_above_value;
        end else begin
          d_above[I] = tail ? pair_tail : pair_rotated[I % 16];
        end
      end
    end
  end

  for (genvar j = 0; j < EDGE_LEN; j++) begin : g_left_d
    assign we_left[j] = gather_we_left[j] || bypass_we_left[j]
                        || (copy_left && 8'(j) < edge_count);
    always_comb begin
      if (bypass_we_left[j]) begin
        d_left[j] = lane[LANES-1];
      end else if (!have_l) begin
        d_left[j] = copy_left_value;
      end else begin
        d_left[j] = (7'(j) > limit_left) ? group_tail : group_rotated[j % 16];
      end
    end
  end

  /* verilator lint_on UNSIGNED */

  // Corner of a block with both edges. The row spare of row y comes from the block on the left and
  // holds a reconstructed sample or nothing, so it is taken first. The line spare of column x comes
  // from the block above. A spare event supersedes the stored spare of its kind, so a read after
  // an event is ignored.
  logic line_read;
  logic row_read;
  logic line_take;
  logic row_take;
  logic line_ok;
  logic row_ok;
  logic [SAMPLE_W-1:0] line_value;
  logic [SAMPLE_W-1:0] row_value;
  logic line_ok_next;
  logic row_ok_next;
  logic [SAMPLE_W-1:0] line_value_next;
  logic [SAMPLE_W-1:0] row_value_next;

  assign line_take = bypass_line_event && active && have_both;
  assign row_take = bypass_row_event && active && have_both;
  assign line_read = gather_pair && have_l && pair_response == '0 && !line_seen && !line_take;
  assign row_read = spare_pending && active && !row_seen && !row_take;

  // A line pair read before the block above has written its bottom row there comes with its spare
  // valid bits cleared, so that a stale or unknown spare decides nothing. The block above is then
  // still in the table, or its beat of column x has reached quad 0 through the bypass, and in both
  // cases its spare event gives the corner.
  assign gl_drop_spare = pr_line_wait || flag_above[0] || bypass_we_above[0];

  always_comb begin
    line_ok_next = line_ok;
    line_value_next = line_value;
    row_ok_next = row_ok;
    row_value_next = row_value;
    if (line_take) begin
      line_ok_next = 1'b1;
      line_value_next = ns_line_corner;
    end else if (line_read) begin
      line_ok_next = line_spare[22] && line_spare[21:10] == blk.y;
      line_value_next = line_spare[9:0];
    end
    if (row_take) begin
      row_ok_next = ns_row_valid;
      row_value_next = ns_row_corner;
    end else if (row_read) begin
      row_ok_next = gs_data[22] && gs_data[21:10] == blk.x;
      row_value_next = gs_data[9:0];
    end
  end

  always_comb begin
    we_corner = 1'b0;
    d_corner = base_value;
    if (have_both) begin
      we_corner = (line_take || line_read || row_take || row_read) && (row_ok_next || line_ok_next);
      d_corner = row_ok_next ? row_value_next : line_value_next;
    end else if (have_a) begin
      we_corner = above0_we;
      d_corner = above0_value;
    end else if (have_l) begin
      we_corner = left0_we;
      d_corner = left0_value;
    end else begin
      we_corner = first && active;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      flag_above <= '0;
      flag_left <= '0;
      line_seen <= 1'b0;
      row_seen <= 1'b0;
      line_ok <= 1'b0;
      row_ok <= 1'b0;
    end else begin
      flag_above <= flag_above | bypass_we_above;
      flag_left <= flag_left | bypass_we_left;
      if (line_take) line_seen <= 1'b1;
      if (row_take) row_seen <= 1'b1;
      line_ok <= line_ok_next;
      row_ok <= row_ok_next;
    end
  end

  always_ff @(posedge clk) begin
    line_value <= line_value_next;
    row_value <= row_value_next;
  end

  // raw storage, clock-gated by quad
  for (genvar k = 0; k < QUADS; k++) begin : g_raw_above
    logic gclk;
    ipr_clock_gate u_gate (
      .clk(clk),
      .en(we_above[k]),
      .rst(rst),
      .test_en(scan_en),
      .gclk(gclk)
    );
    logic [SAMPLE_W-1:0] store [4];
    always_ff @(posedge gclk) begin
      for (int s = 0; s < 4; s++) begin
        store[s] <= d_above[4*k+s];
      end
    end
    for (genvar s = 0; s < 4; s++) begin : g_out
      assign raw_above[4*k+s] = store[s];
    end
  end

  // The left column is written a row at a time by the bypass, so each row has its own gate and
  // needs no enable multiplexer.
  for (genvar j = 0; j < EDGE_LEN; j++) begin : g_raw_left
    logic gclk;
    ipr_clock_gate u_gate (
      .clk(clk),
      .en(we_left[j]),
      .rst(rst),
      .test_en(scan_en),
      .gclk(gclk)
    );
    logic [SAMPLE_W-1:0] store;
    always_ff @(posedge gclk) begin
      store <= d_left[j];
    end
    assign raw_left[j] = store;
  end

  logic corner_gclk;
  ipr_clock_gate u_corner_gate (
    .clk(clk),
    .en(we_corner),
    .rst(rst),
    .test_en(scan_en),
    .gclk(corner_gclk)
  );
  always_ff @(posedge corner_gclk) begin
    raw_corner <= d_corner;
  end

  logic [EDGE_LEN*SAMPLE_W-1:0] raw_above_flat;
  logic [EDGE_LEN*SAMPLE_W-1:0] raw_left_flat;
  for (genvar i = 0; i < EDGE_LEN; i++) begin : g_flat
    assign raw_above_flat[i*SAMPLE_W +: SAMPLE_W] = raw_above[i];
    assign raw_left_flat[i*SAMPLE_W +: SAMPLE_W] = raw_left[i];
  end

  // Chunks to filter again
  logic [3:0] chunk_count;
  logic [CHUNKS-1:0] dirty_above;
  logic [CHUNKS-1:0] dirty_left;
  logic [CHUNKS-1:0] chunk_above;
  logic [CHUNKS-1:0] chunk_left;
  logic [CHUNKS-1:0] window_above;
  logic [CHUNKS-1:0] window_left;
  logic [CHUNKS-1:0] mark_above;
  logic [CHUNKS-1:0] mark_left;
  logic [CHUNKS-1:0] dirty_above_next;
  logic [CHUNKS-1:0] dirty_left_next;
  logic corner_pending;
  logic corner_inputs_we;

  assign chunk_count = 4'((edge_count + 8'd15) >> 4);
  assign corner_inputs_we = we_corner || we_above[0] || we_left[0];

  for (genvar c = 0; c < CHUNKS; c++) begin : g_mark
    logic quads_we;
    logic rows_we;
    logic head;
    always_comb begin
      quads_we = 1'b0;
      for (int k = 4 * c - 1; k <= 4 * c + 4; k++) begin
        if (k >= 0 && k < QUADS) quads_we = quads_we | we_above[k];
      end
      rows_we = 1'b0;
      for (int j = 16 * c - 2; j <= 16 * c + 17; j++) begin
        if (j >= 0 && j < EDGE_LEN) rows_we = rows_we | we_left[j];
      end
    end
    assign head = (c == 0) && (we_corner || corner_pending);
    assign mark_above[c] = 4'(c) < chunk_count && (quads_we || head);
    assign mark_left[c] = 4'(c) < chunk_count && (rows_we || head);
  end

  function automatic logic [CHUNKS-1:0] lowest(input logic [CHUNKS-1:0] bits);
    logic [CHUNKS-1:0] one;
    one = '0;
    for (int c = CHUNKS - 1; c >= 0; c--) begin
      if (bits[c]) one = CHUNKS'(1) << c;
    end
    return one;
  endfunction

  assign dirty_above_next = (dirty_above & ~chunk_above) | mark_above;
  assign dirty_left_next = (dirty_left & ~chunk_left) | mark_left;

  // Chunks whose whole window lies past the edge limit hold the repeated last sample, and the
  // filter of a constant run is that constant, so they are all written in one pass.
  logic [3:0] flat_above;
  logic [3:0] flat_left;
  logic [CHUNKS-1:0] first_above;
  logic [CHUNKS-1:0] first_left;
  logic [CHUNKS-1:0] select_above;
  logic [CHUNKS-1:0] select_left;

  assign flat_above = 4'((8'(limit_above) + 8'd18) >> 4);
  assign flat_left = 4'((8'(limit_left) + 8'd18) >> 4);
  assign first_above = lowest(dirty_above_next);
  assign first_left = lowest(dirty_left_next);

  always_comb begin
    select_above = first_above;
    select_left = first_left;
    for (int c = 0; c < CHUNKS; c++) begin
      if (first_above[c] && 4'(c) >= flat_above) select_above = dirty_above_next;
      if (first_left[c] && 4'(c) >= flat_left) select_left = dirty_left_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      dirty_above <= '0;
      dirty_left <= '0;
      chunk_above <= '0;
      chunk_left <= '0;
      window_above <= '0;
      window_left <= '0;
      corner_pending <= 1'b0;
    end else begin
      dirty_above <= dirty_above_next;
      dirty_left <= dirty_left_next;
      chunk_above <= select_above;
      chunk_left <= select_left;
      window_above <= first_above;
      window_left <= first_left;
      corner_pending <= corner_filter && active && corner_inputs_we;
    end
  end

  // Corner filter, one cycle ahead of the chunk that reads it
  logic [SAMPLE_W-1:0] corner_filtered;
  logic [SAMPLE_W-1:0] corner_value;

  always_ff @(posedge clk) begin
    corner_filtered <= 10'((14'(raw_left[0]) * 14'd5 + 14'(raw_corner) * 14'd6
                            + 14'(raw_above[0]) * 14'd5 + 14'd8) >> 4);
  end
  assign corner_value = corner_filter ? corner_filtered : raw_corner;

  // Filter and upsampler of each edge; the lowest selected chunk supplies the window
  logic [16*SAMPLE_W-1:0] filtered_above;
  logic [16*SAMPLE_W-1:0] filtered_left;
  logic [16*SAMPLE_W-1:0] between;

  ipr_edge_filter u_filter_above (
    .raw(raw_above_flat),
    .corner(corner_value),
    .chunk(window_above),
    .strength(strength_above),
    .last(filter_last_above),
    .filtered(filtered_above)
  );

  ipr_edge_filter u_filter_left (
    .raw(raw_left_flat),
    .corner(corner_value),
    .chunk(window_left),
    .strength(strength_left),
    .last(filter_last_left),
    .filtered(filtered_left)
  );

  // At most one edge is upsampled: in zone 2 the two angle distances add up to 90 degrees, and
  // upsampling needs a distance below 40. One upsampler serves the edge that needs it.
  ipr_edge_upsample u_up (
    .raw(pp_mode.up_l ? raw_left_flat[16*SAMPLE_W-1:0] : raw_above_flat[16*SAMPLE_W-1:0]),
    .corner(raw_corner),
    .count(pp_mode.up_l ? up_count_left : up_count_above),
    .bd10(blk.bd10),
    .between(between)
  );

  // Bank data: head (edge -2 and -1) and 8 chunks of 16 for each edge
  logic [SAMPLE_W-1:0] head_above [2];
  logic [SAMPLE_W-1:0] head_left [2];
  logic [SAMPLE_W-1:0] chunk_data_above [2][16];
  logic [SAMPLE_W-1:0] chunk_data_left [2][16];

  assign head_above[0] = pp_mode.up_a ? raw_corner : corner_value;
  assign head_above[1] = pp_mode.up_a ? between[0 +: SAMPLE_W] : corner_value;
  assign head_left[0] = pp_mode.up_l ? raw_corner : corner_value;
  assign head_left[1] = pp_mode.up_l ? between[0 +: SAMPLE_W] : corner_value;

  // an upsampled edge holds edge[i] at 2i and the interpolated samples at the odd indices
  for (genvar c = 0; c < 2; c++) begin : g_up_chunk
    for (genvar s = 0; s < 16; s++) begin : g_slot
      localparam int E = 16 * c + s;
      localparam int HALF = (E % 2 == 0) ? E / 2 : ((E + 1) / 2) % 16;
      if (E % 2 == 0) begin : g_even
        assign chunk_data_above[c][s] = pp_mode.up_a ? raw_above[HALF] : filtered_above[s*SAMPLE_W +: SAMPLE_W];
        assign chunk_data_left[c][s] = pp_mode.up_l ? raw_left[HALF] : filtered_left[s*SAMPLE_W +: SAMPLE_W];
      end else begin : g_odd
        assign chunk_data_above[c][s] = pp_mode.up_a ? between[HALF*SAMPLE_W +: SAMPLE_W]
                                                     : filtered_above[s*SAMPLE_W +: SAMPLE_W];
        assign chunk_data_left[c][s] = pp_mode.up_l ? between[HALF*SAMPLE_W +: SAMPLE_W]
                                                    : filtered_left[s*SAMPLE_W +: SAMPLE_W];
      end
    end
  end

  // Edge banks, each group gated by its own write enable
  logic [SAMPLE_W-1:0] bank [2][BANK_SIZE];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic mine;
    assign mine = active && bank_prep == 1'(b);

    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int OFFSET = side * LEFT_BASE;
      logic [CHUNKS-1:0] chunk;
      logic up;
      assign chunk = (side == 0) ? chunk_above : chunk_left;
      assign up = (side == 0) ? pp_mode.up_a : pp_mode.up_l;

      logic head_gclk;
      ipr_clock_gate u_head_gate (
        .clk(clk),
        .en(mine && chunk[0]),
        .rst(rst),
        .test_en(scan_en),
        .gclk(head_gclk)
      );
      logic [SAMPLE_W-1:0] head [2];
      always_ff @(posedge head_gclk) begin
        head[0] <= (side == 0) ? head_above[0] : head_left[0];
        head[1] <= (side == 0) ? head_above[1] : head_left[1];
      end
      assign bank[b][OFFSET] = head[0];
      assign bank[b][OFFSET+1] = head[1];

      for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
        logic gclk;
        logic en;
        if (c == 1) begin : g_up
          assign en = mine && (chunk[1] || (up && chunk[0]));
        end else begin : g_plain
          assign en = mine && chunk[c];
        end
        ipr_clock_gate u_gate (
          .clk(clk),
          .en(en),
          .rst(rst),
          .test_en(scan_en),
          .gclk(gclk)
        );
        for (genvar s = 0; s < 16; s++) begin : g_slot
          logic [SAMPLE_W-1:0] value;
          if (c < 2) begin : g_low
            assign value = (side == 0) ? chunk_data_above[c][s] : chunk_data_left[c][s];
          end else begin : g_high
            assign value = (side == 0) ? filtered_above[s*SAMPLE_W +: SAMPLE_W]
                                       : filtered_left[s*SAMPLE_W +: SAMPLE_W];
          end
          logic [SAMPLE_W-1:0] store;
          always_ff @(posedge gclk) begin
            store <= value;
          end
          assign bank[b][OFFSET+2+16*c+s] = store;
        end
      end
    end
  end

  logic [BANK_SIZE*SAMPLE_W-1:0] bank0_flat;
  logic [BANK_SIZE*SAMPLE_W-1:0] bank1_flat;
  for (genvar p = 0; p < BANK_SIZE; p++) begin : g_bank_flat
    assign bank0_flat[p*SAMPLE_W +: SAMPLE_W] = bank[0][p];
    assign bank1_flat[p*SAMPLE_W +: SAMPLE_W] = bank[1][p];
  end

  ipr_edge_select #(
    .LANES(LANES)
  ) u_select (
    .clk(clk),
    .bank0(bank0_flat),
    .bank1(bank1_flat),
    .sel_bank(sel_bank),
    .sel_a_idx(sel_a_idx),
    .sel_b_idx(sel_b_idx),
    .win_a(win_a),
    .win_b(win_b)
  );

  // DC average
  logic [SAMPLE_W-1:0] dc;

  ipr_edge_dc u_dc (
    .clk(clk),
    .above(raw_above_flat[64*SAMPLE_W-1:0]),
    .left(raw_left_flat[64*SAMPLE_W-1:0]),
    .wlog(blk.wlog),
    .hlog(blk.hlog),
    .have_a(have_a),
    .have_l(have_l),
    .bd10(blk.bd10),
    .dc(dc)
  );

  // Edge values of the prediction parameters and the spares
  logic [SAMPLE_W-1:0] above_last;
  logic [SAMPLE_W-1:0] left_last;
  logic [SAMPLE_W-1:0] corner_last;

  function automatic logic [SAMPLE_W-1:0] last_of(input logic [SAMPLE_W-1:0] side [EDGE_LEN],
                                                  input logic [2:0] size_log);
    logic [SAMPLE_W-1:0] value;
    case (size_log)
      3'd0: value = side[3];
      3'd1: value = side[7];
      3'd2: value = side[15];
      3'd3: value = side[31];
      default: value = side[63];
    endcase
    return value;
  endfunction

  always_ff @(posedge clk) begin
    above_last <= last_of(raw_above, blk.wlog);
    left_last <= last_of(raw_left, blk.hlog);
    corner_last <= raw_corner;
  end

  always_comb begin
    bk_pp = pp_mode;
    bk_pp.dc = dc;
    bk_pp.above_last = above_last;
    bk_pp.left_last = left_last;
    bk_pp.corner = corner_last;
  end

  assign bk_spare_above = above_last;
  assign bk_seq = seq;
  assign bk_bank = bank_prep;

  // Completion: the last write of a side that the mode reads must have reached the bank
  logic raw_we_any;
  logic raw_we_read;
  logic [2:0] quiet;
  logic dep_clear;
  logic dc_ready;
  logic edge_final;
  logic eo_done;
  logic [CHUNKS-1:0] read_above_mask;
  logic [CHUNKS-1:0] read_left_mask;

  assign raw_we_any = |we_above || |we_left || we_corner;
  assign raw_we_read = (reads_above && |we_above) || (reads_left && |we_left)
                       || ((reads_above || reads_left) && we_corner);
  assign read_above_mask = reads_above ? '1 : '0;
  assign read_left_mask = reads_left ? '1 : '0;

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      quiet <= '0;
      dep_clear <= 1'b0;
    end else begin
      quiet <= raw_we_any ? 3'd0 : ((quiet == 3'd7) ? quiet : quiet + 3'd1);
      dep_clear <= active && !pr_dep_wait;
    end
  end

  assign dc_ready = !needs_dc || (!raw_we_any && quiet >= (rectangle ? 3'd2 : 3'd1));
  assign edge_final = gather_done && dep_clear && !raw_we_read && dc_ready
                      && (dirty_above_next & read_above_mask) == '0
                      && (dirty_left_next & read_left_mask) == '0;
  assign complete = edge_final && eo_done && !bk_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      bk_valid <= 1'b0;
    end else if (bk_take) begin
      bk_valid <= 1'b0;
    end else if (complete && active) begin
      bk_valid <= 1'b1;
    end
  end

  // Filter-intra edge beats: top-left, w above, h left, eight a beat
  logic filter_intra;
  logic eo_run;
  logic [4:0] eo_beat;
  logic [4:0] eo_count;
  logic eo_sent;

  assign filter_intra = blk.mode == MODE_FILTER_INTRA;
  assign eo_count = 5'((edge_count + 8'd8) >> 3);
  assign eo_run = filter_intra && edge_final && !eo_sent;
  assign eo_done = !filter_intra || eo_sent;

  // A filter-intra block is at most 32 x 32 and w is a multiple of 4, so slot s of a beat reads
  // above[s - 1 + 8b] or left[j] with j + w + 1 = s + 8b, which leaves 4 above and 8 left
  // positions that each slot can take.
  logic [79:0] eo_next;
  for (genvar s = 0; s < 8; s++) begin : g_eo
    logic [7:0] index;
    logic [7:0] left_index;
    logic [SAMPLE_W-1:0] value;
    assign index = {eo_beat[4:0], 3'(s)};
    assign left_index = index - width - 8'd1;
    always_comb begin
      value = '0;
      if (index == '0) begin
        value = raw_corner;
      end else if (index <= width) begin
        for (int a = 0; a < 32; a++) begin
          if ((a + 1) % 8 == s && index == 8'(a + 1)) value = raw_above[a];
        end
      end else if (index <= edge_count) begin
        for (int j = 0; j < 32; j++) begin
          if (((j + 1) % 4 == s % 4) && left_index == 8'(j)) value = raw_left[j];
        end
      end
    end
    assign eo_next[SAMPLE_W*s +: SAMPLE_W] = value;
  end

  always_ff @(posedge clk) begin
    if (!eo_valid || eo_ready) begin
      eo_data <= eo_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      eo_valid <= 1'b0;
      eo_beat <= '0;
      eo_sent <= 1'b0;
    end else begin
      if (eo_valid && eo_ready) begin
        eo_valid <= 1'b0;
        if (eo_beat == eo_count) eo_sent <= 1'b1;
      end
      if (eo_run && (!eo_valid || eo_ready) && eo_beat < eo_count && active) begin
        eo_valid <= 1'b1;
        eo_beat <= eo_beat + 5'd1;
      end
    end
  end

  // Bank ownership: a lane block keeps its bank until ln_done
  logic next_bank;
  logic [1:0] bank_busy;
  logic [1:0] bank_lanes;
  logic lane_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_bank <= 1'b0;
      bank_busy <= '0;
      bank_lanes <= '0;
      lane_first <= 1'b0;
      bank_prep <= 1'b0;
    end else begin
      if (accept) begin
        bank_prep <= next_bank;
        next_bank <= !next_bank;
      end
      if (ln_done) begin
        lane_first <= !lane_first;
      end else if (bk_take && lane_block && bank_lanes == '0) begin
        lane_first <= bank_prep;
      end
      for (int b = 0; b < 2; b++) begin
        if (accept && next_bank == 1'(b)) begin
          bank_busy[b] <= 1'b1;
        end else if (bk_take && bank_prep == 1'(b) && !lane_block) begin
          bank_busy[b] <= 1'b0;
        end else if (ln_done && lane_first == 1'(b)) begin
          bank_busy[b] <= 1'b0;
        end
        if (bk_take && bank_prep == 1'(b) && lane_block) begin
          bank_lanes[b] <= 1'b1;
        end else if (ln_done && lane_first == 1'(b)) begin
          bank_lanes[b] <= 1'b0;
        end
      end
    end
  end

  assign pr_ready = !rst && !busy && !bank_busy[next_bank];

  assign unused_bits = ^{rc_seq, rc_last, rc_blk, rel_col[1:0], group_index[3], line_spare[23],
                         spare_word};

endmodule
