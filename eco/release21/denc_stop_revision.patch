--- a/rtl/denc_regs.v
+++ b/rtl/denc_regs.v
@@ -31,7 +31,7 @@
     output wire        lite_rvalid,
     input  wire        lite_rready,
 
-    output reg         enable,
+    output wire        start_enable,
     output reg  [7:0]  lit_weight,
     output reg  [7:0]  copy_weight,
 
@@ -56,6 +56,7 @@
     localparam [5:0] CONFIG      = 6'h09;
 
     localparam [31:0] ID_VALUE = 32'h44454E43;
+    localparam [7:0]  REVISION = 8'h21;
 
     wire lite_gated_clk;
     wire core_gated_clk;
@@ -176,6 +177,7 @@
 
     // Register fields
     wire write_byte = write_now & w_strobe;
+    reg  enable;
 
     always @(posedge lite_gated_clk) begin
         if (lite_reset) begin
@@ -221,7 +223,7 @@
             COPIES:      read_value = copies & {32{~core_reset}};
             LITERALS:    read_value = literals & {32{~core_reset}};
             ID:          read_value = ID_VALUE;
-            CONFIG:      read_value = MATCH_LEN;
+            CONFIG:      read_value = {16'd0, REVISION, 8'd0} | MATCH_LEN;
             default:     read_value = 32'd0;
         endcase
     end
@@ -301,4 +303,10 @@
         end
     end
 
+    // Start condition
+    // A job's load starts only while CTRL.enable is set and neither framing
+    // bit is, so the job after a framing error waits for the W1C that clears
+    // both. The CTRL read keeps the raw enable.
+    assign start_enable = enable & ~base_framing & ~target_framing;
+
 endmodule
--- a/rtl/denc.v
+++ b/rtl/denc.v
@@ -68,7 +68,7 @@
     assign scan_out = {SCAN_CHAINS{1'b0}};
 
     // Register fields
-    wire       enable;
+    wire       start_enable;
     wire [7:0] lit_weight;
     wire [7:0] copy_weight;
 
@@ -154,7 +154,7 @@
         .base_tvalid        (base_tvalid),
         .base_tlast         (base_tlast),
         .base_tready        (base_tready),
-        .enable             (enable),
+        .enable             (start_enable),
         .lit_weight         (lit_weight),
         .copy_weight        (copy_weight),
         .job_lit_weight     (job_lit_weight),
@@ -382,7 +382,7 @@
         .lite_rresp           (lite_rresp),
         .lite_rvalid          (lite_rvalid),
         .lite_rready          (lite_rready),
-        .enable               (enable),
+        .start_enable         (start_enable),
         .lit_weight           (lit_weight),
         .copy_weight          (copy_weight),
         .job_sent             (job_sent),
