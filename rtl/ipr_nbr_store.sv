// Neighbour stores: the above line in four single-port SRAMs, the left column and the row corner
// store in flops. A registered copy of the reconstruction bus writes the left column and the corner
// store, and collects the bottom row of every block into line words, which go to the SRAMs ahead of
// gather reads. A 4-sample-wide block is read, merged and written back. gl_ready stays low while a
// beat already on the bus is not yet in its SRAM, so that every read sees beats two cycles old.
// The corner spares hold reconstructed samples only: the sample left of each bottom-row beat, taken
// from the block's own previous beat or, for its first column, from the left column, and the sample
// above each right-column beat that starts a row group.
module ipr_nbr_store
  import ipr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // The bus carries fields for other units (sequence, last, mode and configuration).
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rc_valid,
  input  logic [1:0] rc_seq,
  input  blk_t rc_blk,
  input  logic [5:0] rc_row,
  input  logic [5:0] rc_col,
  input  logic rc_last,
  input  logic [LANES*SAMPLE_W-1:0] rc_data,
  input  logic [SAMPLE_W-1:0] rc_spare_above,
  /* verilator lint_on UNUSEDSIGNAL */

  // spare values of the beat on the bus, for the block in preparation at column pr_quad_x
  input  logic [COORD_W-1:2] pr_quad_x,
  output logic [SAMPLE_W-1:0] ns_line_corner,
  output logic ns_row_valid,
  output logic [SAMPLE_W-1:0] ns_row_corner,

  input  logic gl_valid,
  output logic gl_ready,
  input  logic [1:0] gl_plane,
  input  logic [7:0] gl_pair,
  output logic gl_rvalid,
  output logic [255:0] gl_rdata,
  input  logic gl_drop_spare,
  input  logic [1:0] gt_plane,
  input  logic [2:0] gt_group,
  output logic [159:0] gt_data,
  input  logic [1:0] gs_plane,
  // The two low row bits select a row inside a corner store group.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0] gs_row,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [22:0] gs_data
);

  localparam int MACROS = 4;
  localparam int WORD_W = 128;
  localparam int HALF_W = 64;
  localparam int LEFT_ROWS = 256;
  localparam int CORNERS = 64;
  localparam int GATHER_ROWS = 16;
  localparam int TAG_W = COORD_W + SAMPLE_W;

  // Pack four samples and a 24-bit corner spare into half a line word
  function automatic logic [HALF_W-1:0] pack_half(
    input logic [4*SAMPLE_W-1:0] samples,
    input logic [23:0] spare
  );
    logic [HALF_W-1:0] half;
    for (int k = 0; k < 4; k++) begin
      half[16*k +: 16] = {spare[6*k +: 6], samples[SAMPLE_W*k +: SAMPLE_W]};
    end
    return half;
  endfunction

  // beat decode
  logic [4:0] width_beats;
  logic [6:0] width;
  logic [6:0] height;
  logic last_col;
  logic top_row;
  logic bottom_row;
  logic narrow;
  logic chroma;
  logic [COORD_W-1:2] column;
  logic [COORD_W-1:0] tag_x;
  logic [COORD_W-1:0] tag_y;

  assign width_beats = 5'd1 << rc_blk.wlog;
  assign width = 7'd4 << rc_blk.wlog;
  assign height = 7'd4 << rc_blk.hlog;
  assign last_col = {1'b0, rc_col[5:2]} == width_beats - 5'd1;
  assign top_row = rc_row == 6'd0;
  assign bottom_row = {1'b0, rc_row} == height - 7'd1;
  assign narrow = rc_blk.wlog == 3'd0;
  assign chroma = rc_blk.plane != PLANE_Y;
  assign column = rc_blk.x[COORD_W-1:2] + {6'd0, rc_col[5:2]};
  assign tag_x = rc_blk.x + {5'd0, width};
  assign tag_y = rc_blk.y + {5'd0, height};

  // Corner values. A bottom row and a row group both end in a row 3 mod 4, so the left column is
  // read only at such rows. The bottom row of a block is at least three beats after any write of
  // another block into the left column, so the read needs no bypass.
  logic [SAMPLE_W-1:0] beat_right;
  logic [SAMPLE_W-1:0] bottom_left [15];
  logic [SAMPLE_W-1:0] right_above;
  logic [SAMPLE_W-1:0] left_corner;
  logic [SAMPLE_W-1:0] line_corner;
  logic [SAMPLE_W-1:0] row_corner;
  logic row_valid;
  logic [6:0] beat_row;
  logic [3:0] quad;
  logic [3:0] target;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COORD_W-1:2] target_offset;
  /* verilator lint_on UNUSEDSIGNAL */

  assign beat_right = rc_data[4*SAMPLE_W-1 -: SAMPLE_W];
  assign beat_row = rc_blk.y[6:0] + {1'b0, rc_row};
  assign quad = rc_col[5:2];

  always_ff @(posedge clk) begin
    if (rc_valid && bottom_row && quad != 4'd15) begin
      bottom_left[quad] <= beat_right;
    end
    if (rc_valid && last_col) begin
      right_above <= beat_right;
    end
  end

  assign line_corner = quad == 4'd0 ? left_corner : bottom_left[quad - 4'd1];
  assign row_corner = top_row ? rc_spare_above : right_above;
  assign row_valid = !top_row || rc_blk.have_a;

  // the value that the beat writes into the spare of column pr_quad_x, or has written there
  assign target_offset = pr_quad_x - rc_blk.x[COORD_W-1:2];
  assign target = target_offset[5:2];

  always_ff @(posedge clk) begin
    ns_line_corner <= target == 4'd0 ? left_corner : bottom_left[target - 4'd1];
    ns_row_valid <= row_valid;
    ns_row_corner <= row_corner;
  end

  // stage 1: registered bus
  logic s1_left;
  logic s1_corner;
  logic s1_collect;
  logic s1_word;
  logic s1_merge;
  logic s1_high;
  logic [1:0] s1_plane;
  logic [1:0] s1_macro;
  logic [7:0] s1_addr;
  logic [6:0] s1_left_row;
  logic [4:0] s1_group;
  logic [TAG_W-1:0] s1_spare;
  logic s1_spare_valid;
  logic [4*SAMPLE_W-1:0] s1_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_left <= 1'b0;
      s1_corner <= 1'b0;
      s1_collect <= 1'b0;
      s1_word <= 1'b0;
      s1_merge <= 1'b0;
    end
    else begin
      s1_left <= rc_valid & last_col;
      s1_corner <= rc_valid & last_col & (rc_row[1:0] == 2'd0);
      s1_collect <= rc_valid & bottom_row & (narrow | ~rc_col[2]);
      s1_word <= rc_valid & bottom_row & ~narrow & rc_col[2];
      s1_merge <= rc_valid & bottom_row & narrow;
    end
  end

  always_ff @(posedge clk) begin
    s1_high <= column[2];
    s1_plane <= rc_blk.plane;
    s1_macro <= {chroma, column[3]};
    s1_addr <= chroma ? {column[10:4], rc_blk.plane[1]} : column[11:4];
    s1_left_row <= beat_row;
    s1_group <= beat_row[6:2];
    s1_spare <= bottom_row ? {tag_y, line_corner} : {tag_x, row_corner};
    s1_spare_valid <= row_valid;
    s1_data <= rc_data[4*SAMPLE_W-1:0];
  end

  // half word and merge state
  logic half_valid;
  logic half_high;
  logic [1:0] half_macro;
  logic [7:0] half_addr;
  logic [HALF_W-1:0] half_word;
  logic [2:0] merge_stage;
  logic merge_write;
  logic [23:0] s1_line_spare;

  assign merge_write = merge_stage[2];
  assign s1_line_spare = {2'b01, s1_spare};

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      merge_stage <= 3'd0;
    end
    else begin
      if (s1_collect) begin
        half_valid <= 1'b1;
      end
      else if (s1_word || merge_write) begin
        half_valid <= 1'b0;
      end
      merge_stage <= {merge_stage[1:0], s1_merge};
    end
  end

  always_ff @(posedge clk) begin
    if (s1_collect) begin
      half_high <= s1_high;
      half_macro <= s1_macro;
      half_addr <= s1_addr;
      half_word <= pack_half(s1_data, s1_line_spare);
    end
  end

  // gather read acceptance
  logic gather_accept;
  logic [7:0] gather_addr;
  logic [2:0] gather_stage;
  logic [WORD_W-1:0] spare_drop;

  // A word write in stage 1 always has its first half pending, so half_valid covers it.
  assign gl_ready = ~rst & ~s1_merge & ~half_valid;
  assign gather_accept = gl_valid & gl_ready;
  assign gather_addr = gl_plane == PLANE_Y ? gl_pair : {gl_pair[6:0], gl_plane[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_stage <= 3'd0;
    end
    else begin
      gather_stage <= {gather_stage[1:0], gather_accept};
    end
  end

  // valid bits of corner spares A and B, cleared in a gather read's capture when the edge unit asks
  localparam logic [WORD_W-1:0] SPARE_VALID = (WORD_W'(1) << 62) | (WORD_W'(1) << 126);
  assign spare_drop = (gather_stage[1] && gl_drop_spare) ? SPARE_VALID : '0;

  // SRAM channels: y0, y1, c0, c1
  // Each pair keeps its own address and write register, and each macro its own read capture, so
  // that these registers sit in the channel between the two macros of the pair. The two macros of
  // a pair share the address and write register, because a cycle issues at most one access kind:
  // beats of two bottom rows are at least four cycles apart, and a gather is refused from a merge
  // read until its write.
  logic [MACROS-1:0] issue_write;
  logic [MACROS-1:0] issue_read;
  logic [MACROS-1:0] ram_ce;
  logic [MACROS-1:0] ram_we;
  logic [MACROS-1:0] read_done;
  logic [7:0] addr_next;
  logic [WORD_W-1:0] ram_rdata [MACROS];
  logic [WORD_W-1:0] capture [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_channel
    logic merge_hit;
    logic word_hit;
    logic merge_read_hit;
    logic gather_hit;
    logic capture_clk;
    logic [WORD_W-1:0] read_data;

    assign merge_hit = merge_write & (half_macro == m[1:0]);
    assign word_hit = s1_word & (s1_macro == m[1:0]);
    assign merge_read_hit = s1_merge & (s1_macro == m[1:0]);
    assign gather_hit = gather_accept & ((gl_plane != PLANE_Y) == m[1]);
    assign issue_write[m] = merge_hit | word_hit;
    assign issue_read[m] = merge_read_hit | gather_hit;

    // Read data is captured only in the cycle after a read, because rd_out after a write cycle is
    // not defined by the macro.
    ipr_clock_gate u_capture_gate (
      .clk(clk),
      .en(read_done[m]),
      .rst(rst),
      .test_en(scan_en),
      .gclk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      read_data <= ram_rdata[m] & ~spare_drop;
    end

    assign capture[m] = read_data;
  end

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= '0;
      ram_we <= '0;
      read_done <= '0;
    end
    else begin
      ram_ce <= issue_write | issue_read;
      ram_we <= issue_write;
      read_done <= ram_ce & ~ram_we;
    end
  end

  always_comb begin
    if (merge_write) begin
      addr_next = half_addr;
    end
    else if (s1_word || s1_merge) begin
      addr_next = s1_addr;
    end
    else begin
      addr_next = gather_addr;
    end
  end

  // write data
  logic [WORD_W-1:0] merge_word;
  logic [WORD_W-1:0] wdata_next;

  assign merge_word = capture[half_macro];

  always_comb begin
    if (merge_write && half_high) begin
      wdata_next = {half_word, merge_word[HALF_W-1:0]};
    end
    else if (merge_write) begin
      wdata_next = {merge_word[WORD_W-1:HALF_W], half_word};
    end
    else begin
      wdata_next = {pack_half(s1_data, s1_line_spare), half_word};
    end
  end

  // pair registers: luma pair 0, chroma pair 1
  logic [7:0] ram_addr [2];
  logic [WORD_W-1:0] write_data [2];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic write_clk;
    logic [7:0] addr_q;
    logic [WORD_W-1:0] data_q;

    always_ff @(posedge clk) begin
      addr_q <= addr_next;
    end

    ipr_clock_gate u_write_gate (
      .clk(clk),
      .en((merge_write & (half_macro[1] == p[0])) | (s1_word & (s1_macro[1] == p[0]))),
      .rst(rst),
      .test_en(scan_en),
      .gclk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      data_q <= wdata_next;
    end

    assign ram_addr[p] = addr_q;
    assign write_data[p] = data_q;
  end

  ipr_sram_line u_line_y0 (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[0]),
    .wdata(write_data[0]),
    .rdata(ram_rdata[0])
  );

  ipr_sram_line u_line_y1 (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[0]),
    .wdata(write_data[0]),
    .rdata(ram_rdata[1])
  );

  ipr_sram_line u_line_c0 (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .ce(ram_ce[2]),
    .we(ram_we[2]),
    .addr(ram_addr[1]),
    .wdata(write_data[1]),
    .rdata(ram_rdata[2])
  );

  ipr_sram_line u_line_c1 (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .ce(ram_ce[3]),
    .we(ram_we[3]),
    .addr(ram_addr[1]),
    .wdata(write_data[1]),
    .rdata(ram_rdata[3])
  );

  // line read response
  logic response_chroma;

  always_ff @(posedge clk) begin
    response_chroma <= read_done[2] | read_done[3];
  end

  assign gl_rvalid = gather_stage[2];
  assign gl_rdata = response_chroma ? {capture[3], capture[2]} : {capture[1], capture[0]};

  // left column: luma rows 0 to 127, Cb 128 to 191, Cr 192 to 255
  logic [SAMPLE_W-1:0] left [LEFT_ROWS];
  logic [SAMPLE_W-1:0] left_sample;
  logic [7:0] left_write_index;
  logic [3:0] left_read_group;

  assign left_sample = s1_data[4*SAMPLE_W-1 -: SAMPLE_W];
  assign left_write_index = s1_plane == PLANE_Y ? {1'b0, s1_left_row} : {1'b1, s1_plane[1], s1_left_row[5:0]};
  assign left_read_group = gt_plane == PLANE_Y ? {1'b0, gt_group} : {1'b1, gt_plane[1], gt_group[1:0]};
  assign left_corner = left[rc_blk.plane == PLANE_Y ? {1'b0, beat_row[6:2], 2'd3}
                                                    : {1'b1, rc_blk.plane[1], beat_row[5:2], 2'd3}];

  // One clock gate a row stands in for the row's write enable.
  for (genvar i = 0; i < LEFT_ROWS; i++) begin : g_left
    logic row_clk;
    logic [SAMPLE_W-1:0] row_value;

    ipr_clock_gate u_gate (
      .clk(clk),
      .en(s1_left & (left_write_index == i[7:0])),
      .rst(rst),
      .test_en(scan_en),
      .gclk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_value <= left_sample;
    end

    assign left[i] = row_value;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < GATHER_ROWS; r++) begin
      gt_data[SAMPLE_W*r +: SAMPLE_W] <= left[{left_read_group, r[3:0]}];
    end
  end

  // row corner store: luma entries 0 to 31, Cb 32 to 47, Cr 48 to 63
  logic corner_valid [CORNERS];
  logic [COORD_W-3:0] corner_tag [CORNERS];
  logic [SAMPLE_W-1:0] corner_value [CORNERS];
  logic [5:0] corner_write_index;
  logic [5:0] corner_read_index;

  assign corner_write_index = s1_plane == PLANE_Y ? {1'b0, s1_group} : {1'b1, s1_plane[1], s1_group[3:0]};
  assign corner_read_index = gs_plane == PLANE_Y ? {1'b0, gs_row[6:2]} : {1'b1, gs_plane[1], gs_row[5:2]};

  // One clock gate an entry stands in for the entry's write enable. Block positions and sizes are
  // multiples of 4, so the tag's two low bits are always zero and are neither stored nor registered.
  for (genvar e = 0; e < CORNERS; e++) begin : g_corner
    logic entry_write;
    logic entry_clk;
    logic entry_valid;
    logic [COORD_W-3:0] entry_tag;
    logic [SAMPLE_W-1:0] entry_value;

    assign entry_write = s1_corner & (corner_write_index == e[5:0]);

    ipr_clock_gate u_gate (
      .clk(clk),
      .en(entry_write),
      .rst(rst),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_valid <= ~rst & s1_spare_valid;
      entry_tag <= s1_spare[TAG_W-1:SAMPLE_W+2];
      entry_value <= s1_spare[SAMPLE_W-1:0];
    end

    assign corner_valid[e] = entry_valid;
    assign corner_tag[e] = entry_tag;
    assign corner_value[e] = entry_value;
  end

  logic read_valid;
  logic [COORD_W-3:0] read_tag;
  logic [SAMPLE_W-1:0] read_value;

  always_ff @(posedge clk) begin
    read_valid <= corner_valid[corner_read_index];
    read_tag <= corner_tag[corner_read_index];
    read_value <= corner_value[corner_read_index];
  end

  assign gs_data = {read_valid, read_tag, 2'b00, read_value};

endmodule
