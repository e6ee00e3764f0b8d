RTL change of release 1.3, applied by make after eco/rtl.patch to a copy of rtl/ (the frozen RTL stays as it is)

Reason: in the four-state gate-level run of the top-level testbench's ext stream on the release 1.1
and 1.2 netlists, descriptor 15 (luma at (32, 16), 16x16, D157, both neighbours) reads luma line
pair 2 at about cycle 426, before descriptor 14 above it has written its bottom row there, and the
word has not been written since reset. The unknown spare valid bit and tag make line_spare_we
unknown, u_edge.line_spare_hit is the first control flop to go unknown, and res_ready, recon_valid
and desc_ready follow (design review, finding B12). The backpressure and reset streams fail the
same way.

Fix: a line spare decides the corner only when its word holds the bottom row of the block above
column x. The controller tells the edge unit whether the block in preparation still waits for a
block that starts in its column, which can only be the block above (pr_line_wait). While it does,
or once a beat of the row above has reached quad 0 of the raw above row, the edge unit asks the
neighbour store to clear the spare valid bits of its gather reads in their capture registers
(gl_drop_spare). The block above then starts in column x and its spare event gives the corner. Its
last beat now repeats the event while no event has written the corner, which covers a block decoded
after the first beat of that row. A block above that starts left of column x has always left the
reconstruction register before the read, because the left neighbour waits for it and the edge unit
prepares the block only after the left neighbour. The capture registers have over 500 ps of slack at
SS in release 1.2, and the change leaves the edge unit's corner and chunk logic as it was, so that
the ECO touches only the capture registers' inputs, the new controller logic and bypass_event.

--- a/ipr_ctrl.sv
+++ b/ipr_ctrl.sv
@@ -20,6 +20,8 @@
   output blk_t pr_blk,
   output logic [1:0] pr_seq,
   output logic pr_dep_wait,
+  output logic pr_line_wait,
+  input  logic [COORD_W-1:2] pr_quad_x,
 
   input  logic bk_valid,
   output logic bk_take,
@@ -303,6 +305,17 @@
   assign pr_seq = prep_ptr;
   assign pr_dep_wait = dep[prep_cur] != '0;
 
+  // The only block that the block in preparation waits for and that starts in its column is the
+  // block above it. While that block is in the table, the line word of the column may not hold its
+  // bottom row yet.
+  logic [SLOTS-1:0] same_column;
+  always_comb begin
+    for (int j = 0; j < SLOTS; j++) begin
+      same_column[j] = tb_blk[j].x[COORD_W-1:2] == pr_quad_x;
+    end
+  end
+  assign pr_line_wait = (dep[prep_cur] & same_column) != '0;
+
   // issue to a producer
   // The lanes may start behind CfL beats still in flight, because their pipeline is one cycle longer.
   // A CfL block issues its first beat only after cf_luma_done, by which every earlier lane beat is out.
--- a/ipr_edge.sv
+++ b/ipr_edge.sv
@@ -19,6 +19,8 @@
   input  blk_t pr_blk,
   input  logic [1:0] pr_seq,
   input  logic pr_dep_wait,
+  input  logic pr_line_wait,
+  output logic [COORD_W-1:2] pr_quad_x,
 
   output logic bk_valid,
   input  logic bk_take,
@@ -44,6 +46,7 @@
   output logic [7:0] gl_pair,
   input  logic gl_rvalid,
   input  logic [255:0] gl_rdata,
+  output logic gl_drop_spare,
   output logic [1:0] gt_plane,
   output logic [2:0] gt_group,
   input  logic [159:0] gt_data,
@@ -211,6 +214,7 @@
   assign have_both = have_a && have_l;
   assign have_none = !have_a && !have_l;
   assign base_value = blk.bd10 ? 10'd512 : 10'd128;
+  assign pr_quad_x = blk.x[COORD_W-1:2];
 
   // Gather requests
   logic [3:0] pairs_last;
@@ -292,6 +296,8 @@
   logic hit_left;
   logic event_row;
   logic event_line;
+  logic bypass_event;
+  logic flag_corner;
 
   assign beat_col = 13'(rc_blk.x) + 13'(rc_col);
   assign beat_row = 13'(rc_blk.y) + 13'(rc_row);
@@ -311,6 +317,13 @@
   assign event_line = beat_plane && have_both && 8'(rc_row) == beat_h - 8'd1 && rc_col == '0
                       && rc_blk.x == blk.x && 13'(rc_blk.y) + 13'(beat_h) == 13'(blk.y);
 
+  // The last beat of an earlier block in our column repeats its spare event while no event has
+  // written the corner. This gives the corner where the bottom row of the block above started
+  // before this block was decoded, and its line spare was dropped because it was still in flight.
+  logic event_last;
+  assign event_last = beat_plane && have_both && rc_last && rc_blk.x == blk.x
+                      && !flag_corner && !bypass_event;
+
   logic [LANES*SAMPLE_W-1:0] bypass_data;
   logic bypass_above;
   logic [4:0] bypass_quad;
@@ -318,7 +331,6 @@
   logic bypass_left;
   logic [6:0] bypass_row;
   logic bypass_left_tail;
-  logic bypass_event;
   logic [SAMPLE_W-1:0] bypass_spare;
 
   always_ff @(posedge clk) begin
@@ -338,7 +350,7 @@
     end else begin
       bypass_above <= hit_above;
       bypass_left <= hit_left;
-      bypass_event <= event_row || event_line;
+      bypass_event <= event_row || event_line || event_last;
     end
   end
 
@@ -353,7 +365,6 @@
   logic [SAMPLE_W-1:0] raw_corner;
   logic [QUADS-1:0] flag_above;
   logic [EDGE_LEN-1:0] flag_left;
-  logic flag_corner;
   logic line_spare_hit;
 
   logic [QUADS-1:0] we_above;
@@ -494,6 +505,12 @@
 
   assign line_spare_we = gather_pair && have_l && pair_response == '0 && !flag_corner
                          && line_spare[22] && line_spare[21:10] == blk.y;
+
+  // A line pair read before the block above has written its bottom row there comes with its spare
+  // valid bits cleared, so that a stale or unknown spare decides nothing. The block above is then
+  // still in the table, or its beat of column x has reached quad 0 through the bypass, and in both
+  // cases it starts in column x and its spare event gives the corner.
+  assign gl_drop_spare = pr_line_wait || flag_above[0] || bypass_we_above[0];
   assign row_spare_we = spare_pending && active && !flag_corner && !line_spare_hit && !line_spare_we
                         && gs_data[22] && gs_data[21:10] == blk.x;
 
--- a/ipr_nbr_store.sv
+++ b/ipr_nbr_store.sv
@@ -31,6 +31,7 @@
   input  logic [7:0] gl_pair,
   output logic gl_rvalid,
   output logic [255:0] gl_rdata,
+  input  logic gl_drop_spare,
   input  logic [1:0] gt_plane,
   input  logic [2:0] gt_group,
   output logic [159:0] gt_data,
@@ -174,6 +175,7 @@
   logic gather_accept;
   logic [7:0] gather_addr;
   logic [2:0] gather_stage;
+  logic [WORD_W-1:0] spare_drop;
 
   // A word write in stage 1 always has its first half pending, so half_valid covers it.
   assign gl_ready = ~rst & ~s1_merge & ~half_valid;
@@ -189,6 +191,10 @@
     end
   end
 
+  // valid bits of corner spares A and B, cleared in a gather read's capture when the edge unit asks
+  localparam logic [WORD_W-1:0] SPARE_VALID = (WORD_W'(1) << 62) | (WORD_W'(1) << 126);
+  assign spare_drop = (gather_stage[1] && gl_drop_spare) ? SPARE_VALID : '0;
+
   // SRAM channels: y0, y1, c0, c1
   // Each pair keeps its own address and write register, and each macro its own read capture, so
   // that these registers sit in the channel between the two macros of the pair. The two macros of
@@ -230,7 +236,7 @@
     );
 
     always_ff @(posedge capture_clk) begin
-      read_data <= ram_rdata[m];
+      read_data <= ram_rdata[m] & ~spare_drop;
     end
 
     assign capture[m] = read_data;
--- a/kolda_ipr.sv
+++ b/kolda_ipr.sv
@@ -65,6 +65,8 @@
   blk_t pr_blk;
   logic [1:0] pr_seq;
   logic pr_dep_wait;
+  logic pr_line_wait;
+  logic [COORD_W-1:2] pr_quad_x;
   logic bk_valid;
   logic bk_take;
   logic [1:0] bk_seq;
@@ -138,6 +140,7 @@
   logic [7:0] gl_pair;
   logic gl_rvalid;
   logic [255:0] gl_rdata;
+  logic gl_drop_spare;
   logic [1:0] gt_plane;
   logic [2:0] gt_group;
   logic [159:0] gt_data;
@@ -199,6 +202,8 @@
     .pr_blk(pr_blk),
     .pr_seq(pr_seq),
     .pr_dep_wait(pr_dep_wait),
+    .pr_line_wait(pr_line_wait),
+    .pr_quad_x(pr_quad_x),
     .bk_valid(bk_valid),
     .bk_take(bk_take),
     .bk_seq(bk_seq),
@@ -243,6 +248,8 @@
     .pr_blk(pr_blk),
     .pr_seq(pr_seq),
     .pr_dep_wait(pr_dep_wait),
+    .pr_line_wait(pr_line_wait),
+    .pr_quad_x(pr_quad_x),
     .bk_valid(bk_valid),
     .bk_take(bk_take),
     .bk_seq(bk_seq),
@@ -265,6 +272,7 @@
     .gl_pair(gl_pair),
     .gl_rvalid(gl_rvalid),
     .gl_rdata(gl_rdata),
+    .gl_drop_spare(gl_drop_spare),
     .gt_plane(gt_plane),
     .gt_group(gt_group),
     .gt_data(gt_data),
@@ -362,6 +370,7 @@
     .gl_pair(gl_pair),
     .gl_rvalid(gl_rvalid),
     .gl_rdata(gl_rdata),
+    .gl_drop_spare(gl_drop_spare),
     .gt_plane(gt_plane),
     .gt_group(gt_group),
     .gt_data(gt_data),
