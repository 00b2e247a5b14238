--- a/tb/denc_probe_tb.sv
+++ b/tb/denc_probe_tb.sv
@@ -22,8 +22,9 @@
     // Edges recorded one by one for the loader's checks
     localparam int Edges = 16384;
 
-    // Macro clock faults, each reported once a macro
-    localparam int Macros       = 14;
+    // Macro clock faults, each reported once a macro: the 14 macros of release 3.1 and the eight
+    // bank parity macros of release 4.0
+    localparam int Macros       = 22;
     localparam int MacroFaults  = 5;
     localparam int FaultLow     = 0;
     localparam int FaultHigh    = 1;
@@ -591,9 +592,20 @@
                                    "u_lane1/u_bank_odd", "u_lane2/u_bank_even", "u_lane2/u_bank_odd",
                                    "u_lane3/u_bank_even", "u_lane3/u_bank_odd", "u_lookup/u_index0",
                                    "u_lookup/u_index1", "u_lookup/u_index2", "u_lookup/u_index3",
-                                   "u_trace/u_trace0", "u_trace/u_trace1"};
+                                   "u_trace/u_trace0", "u_trace/u_trace1",
+                                   "u_lane0/u_parity_even", "u_lane0/u_parity_odd", "u_lane1/u_parity_even",
+                                   "u_lane1/u_parity_odd", "u_lane2/u_parity_even", "u_lane2/u_parity_odd",
+                                   "u_lane3/u_parity_even", "u_lane3/u_parity_odd"};
 
     wire [Macros-1:0] macro_clocks = {
+        dut.u_lane3.u_parity_odd.u_ram.clk,
+        dut.u_lane3.u_parity_even.u_ram.clk,
+        dut.u_lane2.u_parity_odd.u_ram.clk,
+        dut.u_lane2.u_parity_even.u_ram.clk,
+        dut.u_lane1.u_parity_odd.u_ram.clk,
+        dut.u_lane1.u_parity_even.u_ram.clk,
+        dut.u_lane0.u_parity_odd.u_ram.clk,
+        dut.u_lane0.u_parity_even.u_ram.clk,
         dut.u_trace.u_trace1.u_ram.clk,
         dut.u_trace.u_trace0.u_ram.clk,
         dut.u_lookup.u_index3.u_ram.clk,
@@ -611,6 +623,14 @@
     };
 
     wire [Macros-1:0] macro_enables = {
+        dut.u_lane3.u_parity_odd.ce,
+        dut.u_lane3.u_parity_even.ce,
+        dut.u_lane2.u_parity_odd.ce,
+        dut.u_lane2.u_parity_even.ce,
+        dut.u_lane1.u_parity_odd.ce,
+        dut.u_lane1.u_parity_even.ce,
+        dut.u_lane0.u_parity_odd.ce,
+        dut.u_lane0.u_parity_even.ce,
         dut.u_trace.u_trace1.ce,
         dut.u_trace.u_trace0.ce,
         dut.u_lookup.u_index3.ce,
@@ -692,7 +712,7 @@
         for (int m = 0; m < Macros; m++) begin
             string name;
             name = macro_name[m];
-            while (name.len() < 20) name = {name, " "};
+            while (name.len() < 21) name = {name, " "};
             $display("macro clock: %s ce high on %6d edges, clock rose on %6d, %0d wrong", name, macro_accesses[m],
                      macro_rises[m], macro_wrong[m]);
             if (macro_accesses[m] == 0) fail($sformatf("macro clock: %s never accessed", macro_name[m]));
@@ -766,6 +786,14 @@
     `DENC_STALE_READ(11, dut.u_lookup.u_index3)
     `DENC_STALE_READ(12, dut.u_trace.u_trace0)
     `DENC_STALE_READ(13, dut.u_trace.u_trace1)
+    `DENC_STALE_READ(14, dut.u_lane0.u_parity_even)
+    `DENC_STALE_READ(15, dut.u_lane0.u_parity_odd)
+    `DENC_STALE_READ(16, dut.u_lane1.u_parity_even)
+    `DENC_STALE_READ(17, dut.u_lane1.u_parity_odd)
+    `DENC_STALE_READ(18, dut.u_lane2.u_parity_even)
+    `DENC_STALE_READ(19, dut.u_lane2.u_parity_odd)
+    `DENC_STALE_READ(20, dut.u_lane3.u_parity_even)
+    `DENC_STALE_READ(21, dut.u_lane3.u_parity_odd)
 
     `undef DENC_STALE_READ
 
@@ -778,7 +806,7 @@
         for (int m = 0; m < Macros; m++) begin
             string name;
             name = macro_name[m];
-            while (name.len() < 20) name = {name, " "};
+            while (name.len() < 21) name = {name, " "};
             $display("stale read: %s read data unknown on %6d edges", name, stale_edges[m]);
             if (stale_edges[m] == 0) fail($sformatf("stale read: %s read data never unknown", macro_name[m]));
         end
