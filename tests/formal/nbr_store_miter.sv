// Neighbour store with s1_left stuck at 1 against the original
module miter
  import ipr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rc_valid,
  input  logic [1:0] rc_seq,
  input  blk_t rc_blk,
  input  logic [5:0] rc_row,
  input  logic [5:0] rc_col,
  input  logic rc_last,
  input  logic [4*SAMPLE_W-1:0] rc_data,
  input  logic [SAMPLE_W-1:0] rc_spare_above,
  input  logic [COORD_W-1:2] pr_quad_x,
  input  logic gl_valid,
  input  logic [1:0] gl_plane,
  input  logic [7:0] gl_pair,
  input  logic gl_drop_spare,
  input  logic [1:0] gt_plane,
  input  logic [2:0] gt_group,
  input  logic [1:0] gs_plane,
  input  logic [6:0] gs_row,
  input  logic [127:0] ram_rd [4],
  input  logic [7:0] row_input
);

  typedef struct packed {
    logic ce;
    logic we;
    logic [7:0] addr;
    logic [127:0] wd;
  } ram_pins_t;

  typedef struct packed {
    logic gl_ready;
    logic gl_rvalid;
    logic [255:0] gl_rdata;
    logic [159:0] gt_data;
    logic [22:0] gs_data;
    logic [SAMPLE_W-1:0] ns_line_corner;
    logic ns_row_valid;
    logic [SAMPLE_W-1:0] ns_row_corner;
  } side_t;

  side_t gold;
  side_t gate;
  ram_pins_t gold_ram [4];
  ram_pins_t gate_ram [4];

  // Both copies read one set of macros. That is sound while every macro sees the same pins in
  // both, which is asserted below.
  ipr_nbr_store_gold u_gold (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .rc_valid(rc_valid), .rc_seq(rc_seq), .rc_blk(rc_blk), .rc_row(rc_row), .rc_col(rc_col),
    .rc_last(rc_last), .rc_data(rc_data), .rc_spare_above(rc_spare_above),
    .pr_quad_x(pr_quad_x), .ns_line_corner(gold.ns_line_corner),
    .ns_row_valid(gold.ns_row_valid), .ns_row_corner(gold.ns_row_corner),
    .gl_valid(gl_valid), .gl_ready(gold.gl_ready), .gl_plane(gl_plane), .gl_pair(gl_pair),
    .gl_rvalid(gold.gl_rvalid), .gl_rdata(gold.gl_rdata), .gl_drop_spare(gl_drop_spare),
    .gt_plane(gt_plane), .gt_group(gt_group), .gt_data(gold.gt_data),
    .gs_plane(gs_plane), .gs_row(gs_row), .gs_data(gold.gs_data),
    .ram_y0_clk(), .ram_y0_ce(gold_ram[0].ce), .ram_y0_we(gold_ram[0].we),
    .ram_y0_addr(gold_ram[0].addr), .ram_y0_wd(gold_ram[0].wd), .ram_y0_rd(ram_rd[0]),
    .ram_y1_clk(), .ram_y1_ce(gold_ram[1].ce), .ram_y1_we(gold_ram[1].we),
    .ram_y1_addr(gold_ram[1].addr), .ram_y1_wd(gold_ram[1].wd), .ram_y1_rd(ram_rd[1]),
    .ram_c0_clk(), .ram_c0_ce(gold_ram[2].ce), .ram_c0_we(gold_ram[2].we),
    .ram_c0_addr(gold_ram[2].addr), .ram_c0_wd(gold_ram[2].wd), .ram_c0_rd(ram_rd[2]),
    .ram_c1_clk(), .ram_c1_ce(gold_ram[3].ce), .ram_c1_we(gold_ram[3].we),
    .ram_c1_addr(gold_ram[3].addr), .ram_c1_wd(gold_ram[3].wd), .ram_c1_rd(ram_rd[3])
  );

  ipr_nbr_store_gate u_gate (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .rc_valid(rc_valid), .rc_seq(rc_seq), .rc_blk(rc_blk), .rc_row(rc_row), .rc_col(rc_col),
    .rc_last(rc_last), .rc_data(rc_data), .rc_spare_above(rc_spare_above),
    .pr_quad_x(pr_quad_x), .ns_line_corner(gate.ns_line_corner),
    .ns_row_valid(gate.ns_row_valid), .ns_row_corner(gate.ns_row_corner),
    .gl_valid(gl_valid), .gl_ready(gate.gl_ready), .gl_plane(gl_plane), .gl_pair(gl_pair),
    .gl_rvalid(gate.gl_rvalid), .gl_rdata(gate.gl_rdata), .gl_drop_spare(gl_drop_spare),
    .gt_plane(gt_plane), .gt_group(gt_group), .gt_data(gate.gt_data),
    .gs_plane(gs_plane), .gs_row(gs_row), .gs_data(gate.gs_data),
    .ram_y0_clk(), .ram_y0_ce(gate_ram[0].ce), .ram_y0_we(gate_ram[0].we),
    .ram_y0_addr(gate_ram[0].addr), .ram_y0_wd(gate_ram[0].wd), .ram_y0_rd(ram_rd[0]),
    .ram_y1_clk(), .ram_y1_ce(gate_ram[1].ce), .ram_y1_we(gate_ram[1].we),
    .ram_y1_addr(gate_ram[1].addr), .ram_y1_wd(gate_ram[1].wd), .ram_y1_rd(ram_rd[1]),
    .ram_c0_clk(), .ram_c0_ce(gate_ram[2].ce), .ram_c0_we(gate_ram[2].we),
    .ram_c0_addr(gate_ram[2].addr), .ram_c0_wd(gate_ram[2].wd), .ram_c0_rd(ram_rd[2]),
    .ram_c1_clk(), .ram_c1_ce(gate_ram[3].ce), .ram_c1_we(gate_ram[3].we),
    .ram_c1_addr(gate_ram[3].addr), .ram_c1_wd(gate_ram[3].wd), .ram_c1_rd(ram_rd[3])
  );

  // One left-column row, any row, is followed. It can differ only after a cycle in which the
  // registered bus held a beat of that row that was not a valid last-column beat, and it is
  // equal again after a valid last-column beat of the row or a reset cycle.
  // The row is taken from the input in the first cycle and held.
  logic started;
  logic [7:0] held_row;
  logic [7:0] row;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    held_row <= row;
  end

  assign row = started ? held_row : row_input;

  logic [6:0] beat_row;
  logic [7:0] beat_index;
  logic beat_last_col;
  logic [7:0] held_index;
  logic held_write;
  logic dirty;

  assign beat_row = rc_blk.y[6:0] + {1'b0, rc_row};
  assign beat_index = rc_blk.plane == PLANE_Y ? {1'b0, beat_row} : {1'b1, rc_blk.plane[1], beat_row[5:0]};
  assign beat_last_col = {1'b0, rc_col[5:2]} == (5'd1 << rc_blk.wlog) - 5'd1;

  always_ff @(posedge clk) begin
    held_index <= beat_index;
    held_write <= !rst && rc_valid && beat_last_col;
    if (rst) begin
      dirty <= 1'b0;
    end else if (held_index == row) begin
      dirty <= !held_write;
    end
  end

  // left-column read of the cycle before
  logic [3:0] read_group;
  logic [15:0] read_clean;

  assign read_group = gt_plane == PLANE_Y ? {1'b0, gt_group} : {1'b1, gt_plane[1], gt_group[1:0]};

  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++) begin
      read_clean[r] <= {read_group, 4'(r)} == row && !dirty;
    end
  end

  always_comb begin
    assert (gold.gl_ready == gate.gl_ready);
    assert (gold.gl_rvalid == gate.gl_rvalid);
    assert (gold.gl_rdata == gate.gl_rdata);
    assert (gold.gs_data == gate.gs_data);
    assert (gold.ns_line_corner == gate.ns_line_corner);
    assert (gold.ns_row_valid == gate.ns_row_valid);
    assert (gold.ns_row_corner == gate.ns_row_corner);
    for (int m = 0; m < 4; m++) begin
      assert (gold_ram[m].ce == gate_ram[m].ce);
      if (gold_ram[m].ce) begin
        assert (gold_ram[m].we == gate_ram[m].we);
        assert (gold_ram[m].addr == gate_ram[m].addr);
      end
      if (gold_ram[m].ce && gold_ram[m].we) begin
        assert (gold_ram[m].wd == gate_ram[m].wd);
      end
    end
    for (int r = 0; r < 16; r++) begin
      if (read_clean[r]) begin
        assert (gold.gt_data[SAMPLE_W*r +: SAMPLE_W] == gate.gt_data[SAMPLE_W*r +: SAMPLE_W]);
      end
    end
  end

endmodule
