RTL change of release 1.2, applied by make to a copy of rtl/ (the frozen RTL stays as it is)

Reason: in the four-state simulator the top-level testbench's stress run on the release 1.1 RTL
gives an unknown sample on out beat 47 (descriptor 3, an 8x8 D45 luma block at (0, 8), lane 3), and
its narrow run on out beat 495 (descriptor 61, a 4x16 D45 block at (48, 0), lane 3). The lane's
above index clamps at AboveRow[maxBaseX], bank position 17, and the second tap is bank position 18,
the first slot of the above side's chunk 1 of edge bank 0
(u_edge.g_bank[0].g_side[0].g_chunk[1].g_slot[0].store), which no block has written since reset.
The lane multiplies it by a weight forced to 0, and an unknown times 0 stays unknown. Later beats
go unknown through the neighbour stores and the CfL unit.

Fix: a product whose weight is 0 is dropped from the sum at the product stage, which it already is
for Paeth. The sum is the same for every known tap, so the change is not seen in two states.

--- a/ipr_lane.sv
+++ b/ipr_lane.sv
@@ -358,7 +358,9 @@
   assign pick_left = ({1'b0, dist_left} <= dist_corner) & (dist_left <= dist_top);
   assign pick_top = ~pick_left & ({1'b0, dist_top} <= dist_corner);
 
-  // product stage registers; Paeth keeps at most one product
+  // Product stage registers. Paeth keeps at most one product, and a product whose weight is 0 is
+  // dropped, so that a tap past maxBaseX, which may never have been written, can't make the sum
+  // unknown in four-state simulation.
   logic signed [19:0] product_a;
   logic signed [19:0] product_l;
   logic [SAMPLE_W:0] product_base;
@@ -369,7 +371,7 @@
     product_a <= mult_a;
     product_l <= mult_l;
     product_base <= operand_base;
-    keep_a <= ~paeth | pick_top;
+    keep_a <= (~paeth | pick_top) & (weight_a != 8'd0);
     keep_l <= ~paeth | pick_left;
   end
 
