--- a/rtl/denc_lane.v
+++ b/rtl/denc_lane.v
@@ -69,6 +69,7 @@
 
     denc_ram_64x256 u_bank_even (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (write_even | read),
         .we    (write_even),
         .addr  (write_even ? row_addr : even_addr),
@@ -78,6 +79,7 @@
 
     denc_ram_64x256 u_bank_odd (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (write_odd | read),
         .we    (write_odd),
         .addr  (write_odd ? row_addr : odd_addr),
--- a/rtl/denc_lookup.v
+++ b/rtl/denc_lookup.v
@@ -296,6 +296,7 @@
 
     denc_ram_256x32 u_index0 (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (index_ce[0]),
         .we    (index_we[0]),
         .addr  (index_addr[7:0]),
@@ -305,6 +306,7 @@
 
     denc_ram_256x32 u_index1 (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (index_ce[1]),
         .we    (index_we[1]),
         .addr  (index_addr[15:8]),
@@ -314,6 +316,7 @@
 
     denc_ram_256x32 u_index2 (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (index_ce[2]),
         .we    (index_we[2]),
         .addr  (index_addr[23:16]),
@@ -323,6 +326,7 @@
 
     denc_ram_256x32 u_index3 (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (index_ce[3]),
         .we    (index_we[3]),
         .addr  (index_addr[31:24]),
--- a/rtl/denc_ram_256x32.v
+++ b/rtl/denc_ram_256x32.v
@@ -1,6 +1,7 @@
 // Index and trace macro, 256 words of 32 bits, single port.
 module denc_ram_256x32 (
     input  wire        clk,
+    input  wire        scan_en,
     input  wire        ce,
     input  wire        we,
     input  wire [7:0]  addr,
@@ -8,8 +9,22 @@
     output wire [31:0] rdata
 );
 
+    // The macro's clock runs only on an edge that accesses it: the gate's
+    // enable is the macro's own chip enable, so every edge with ce high
+    // reaches the macro as before, and an edge with ce low, on which the
+    // macro neither reads nor writes, is held back. In scan shift the gate is
+    // open, as before the gate.
+    wire ram_clk;
+
+    denc_clock_gate u_clock_gate (
+        .clk       (clk),
+        .enable    (ce),
+        .scan_en   (scan_en),
+        .gated_clk (ram_clk)
+    );
+
     fakeram7_256x32 u_ram (
-        .clk     (clk),
+        .clk     (ram_clk),
         .ce_in   (ce),
         .we_in   (we),
         .addr_in (addr),
--- a/rtl/denc_ram_64x256.v
+++ b/rtl/denc_ram_64x256.v
@@ -1,6 +1,7 @@
 // Bank macro, 64 rows of 256 bits, single port.
 module denc_ram_64x256 (
     input  wire         clk,
+    input  wire         scan_en,
     input  wire         ce,
     input  wire         we,
     input  wire [5:0]   addr,
@@ -8,8 +9,22 @@
     output wire [255:0] rdata
 );
 
+    // The macro's clock runs only on an edge that accesses it: the gate's
+    // enable is the macro's own chip enable, so every edge with ce high
+    // reaches the macro as before, and an edge with ce low, on which the
+    // macro neither reads nor writes, is held back. In scan shift the gate is
+    // open, as before the gate.
+    wire ram_clk;
+
+    denc_clock_gate u_clock_gate (
+        .clk       (clk),
+        .enable    (ce),
+        .scan_en   (scan_en),
+        .gated_clk (ram_clk)
+    );
+
     fakeram7_64x256 u_ram (
-        .clk     (clk),
+        .clk     (ram_clk),
         .ce_in   (ce),
         .we_in   (we),
         .addr_in (addr),
--- a/rtl/denc_trace.v
+++ b/rtl/denc_trace.v
@@ -106,6 +106,7 @@
 
     denc_ram_256x32 u_trace0 (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (write0 | read0),
         .we    (write0),
         .addr  (full[0] ? em_addr : write_pos[7:0]),
@@ -115,6 +116,7 @@
 
     denc_ram_256x32 u_trace1 (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (write1 | read1),
         .we    (write1),
         .addr  (full[1] ? em_addr : write_pos[7:0]),
