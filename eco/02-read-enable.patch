diff --git a/rtl/rop_back.sv b/rtl/rop_back.sv
index ded5ca6..f00cfe4 100644
--- a/rtl/rop_back.sv
+++ b/rtl/rop_back.sv
@@ -105,9 +105,10 @@ module rop_back #(
   );
 
   // RD: read request
-  // The read is not held back by the stall, because a repeated read while RD
-  // waits is harmless and the stall would otherwise reach the macro pins.
-  assign pipe_ren = rd_needs_tile;
+  // Only the tile wait holds the read back, so a quad that waits for its tile
+  // reads nothing. A quad held by the hazard stall reads its own tile again,
+  // which is harmless, and the stall stays off the macro clock gates.
+  assign pipe_ren = rd_needs_tile && !rd_tile_wait;
   assign pipe_rslot = rd_slot;
   assign pipe_rqx0 = rd_qx[0];
   assign pipe_rrow = rd_row;
