diff --git a/rtl/rop.sv b/rtl/rop.sv
index 88bac58..d7f7f0b 100644
--- a/rtl/rop.sv
+++ b/rtl/rop.sv
@@ -370,4 +370,16 @@ module rop #(
                    !(word_out && front_words == '0 && !word_in))
     else $error("word left RD that the input count does not hold");
 
+  // pipeline reads of the tile buffer
+  // A slot that the pipeline owns is read only while it holds the quad's tile READY, so a quad
+  // that waits for its tile runs no macro clock. The slot table is reached by name, as no port
+  // carries it here.
+  for (genvar s = 0; s < 2; s++) begin : g_read_rule
+    assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
+                     !eng_own[s] && |u_tile_buffer.macro_ren[8*s +: 8]
+                     |-> u_tiles.u_ctrl.slot_held[s] && u_tiles.u_ctrl.slot_ready[s]
+                         && u_tiles.u_ctrl.slot_tag[s] == rd_tile)
+      else $error("pipeline read of slot %0d, which does not hold the quad's tile READY", s);
+  end
+
 endmodule
