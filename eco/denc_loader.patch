--- a/rtl/denc_loader.v
+++ b/rtl/denc_loader.v
@@ -152,18 +152,24 @@
     end
 
     // Clock gate
+    // Open for a base beat that is taken, for the beats in the insert
+    // pipeline, for the bucket flag clear at the start of a load, for the
+    // end of the load and in reset; closed while the loader only waits for
+    // bases. The enable is assigned below the pipeline's registers.
     wire gated_clk;
+    wire gate_enable;
 
     denc_clock_gate u_clock_gate (
         .clk       (clk),
-        .enable    ((state == LOAD) | (state == FINISH) | reset),
+        .enable    (gate_enable),
         .scan_en   (scan_en),
         .gated_clk (gated_clk)
     );
 
     // Beat capture
-    // The row quarter and anchor bytes are loaded on every ready cycle, taken
-    // or not, so the late valid drives only the control flops.
+    // The row quarter and anchor bytes load on every ready edge at which the
+    // gate is open, taken or not, so the late valid reaches them only through
+    // the gate's enable.
     reg [1023:0] row_buffer;
     reg [127:0]  anchor_word;
     reg [6:0]    row_index;
@@ -219,6 +225,14 @@
     reg [67:0]  s5_word;
     reg [31:0]  last_bucket;
 
+    // A beat's pipeline flags each clear on the edge after they are set, as
+    // do the macro strobes that they set, so every one keeps the gate open.
+    // The row quarter and anchor bytes then load only for a beat taken, and
+    // the first beat's weights at its accepting edge, as before.
+    wire pipeline_busy = s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid;
+
+    assign gate_enable = accept | pipeline_busy | clear_flags | (state == FINISH) | reset;
+
     // Hash
     // Bucket and tag are hash bits 31 to 18; the lower bits only carry into
     // them, hence the waiver.
