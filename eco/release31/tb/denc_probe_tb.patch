--- a/tb/denc_probe_tb.sv
+++ b/tb/denc_probe_tb.sv
@@ -1,4 +1,4 @@
-// Probe testbench of the DENC block: clock gate activity and counter wrap, seen inside the design
+// Probe testbench of the DENC block: clock gate activity, macro clocks, stale read data and counter wrap, seen inside the design
 `timescale 1ns/1ps
 
 module denc_probe_tb;
@@ -22,6 +22,15 @@
     // Edges recorded one by one for the loader's checks
     localparam int Edges = 16384;
 
+    // Macro clock faults, each reported once a macro
+    localparam int Macros       = 14;
+    localparam int MacroFaults  = 5;
+    localparam int FaultLow     = 0;
+    localparam int FaultHigh    = 1;
+    localparam int FaultScan    = 2;
+    localparam int FaultTwice   = 3;
+    localparam int FaultUnknown = 4;
+
     localparam logic [7:0] AddrCtrl     = 8'h00;
     localparam logic [7:0] AddrStatus   = 8'h0C;
     localparam logic [7:0] AddrJobs     = 8'h10;
@@ -171,6 +180,8 @@
     task automatic finish_run();
         int    errors;
         string reason;
+        report_macro_clocks();
+        report_stale_reads();
         errors = error_count + u_lite.error_count;
         reason = (error_count > 0) ? first_error : u_lite.first_error;
         if (errors == 0) begin
@@ -572,6 +583,207 @@
         end
     endtask
 
+    // ------------------------------------------------------------------
+    // Macro clocks: each macro's clock pin must rise on exactly the edges with its wrapper's ce
+    // high, and on every edge in scan shift, in every test
+
+    string macro_name [Macros] = '{"u_lane0/u_bank_even", "u_lane0/u_bank_odd", "u_lane1/u_bank_even",
+                                   "u_lane1/u_bank_odd", "u_lane2/u_bank_even", "u_lane2/u_bank_odd",
+                                   "u_lane3/u_bank_even", "u_lane3/u_bank_odd", "u_lookup/u_index0",
+                                   "u_lookup/u_index1", "u_lookup/u_index2", "u_lookup/u_index3",
+                                   "u_trace/u_trace0", "u_trace/u_trace1"};
+
+    wire [Macros-1:0] macro_clocks = {
+        dut.u_trace.u_trace1.u_ram.clk,
+        dut.u_trace.u_trace0.u_ram.clk,
+        dut.u_lookup.u_index3.u_ram.clk,
+        dut.u_lookup.u_index2.u_ram.clk,
+        dut.u_lookup.u_index1.u_ram.clk,
+        dut.u_lookup.u_index0.u_ram.clk,
+        dut.u_lane3.u_bank_odd.u_ram.clk,
+        dut.u_lane3.u_bank_even.u_ram.clk,
+        dut.u_lane2.u_bank_odd.u_ram.clk,
+        dut.u_lane2.u_bank_even.u_ram.clk,
+        dut.u_lane1.u_bank_odd.u_ram.clk,
+        dut.u_lane1.u_bank_even.u_ram.clk,
+        dut.u_lane0.u_bank_odd.u_ram.clk,
+        dut.u_lane0.u_bank_even.u_ram.clk
+    };
+
+    wire [Macros-1:0] macro_enables = {
+        dut.u_trace.u_trace1.ce,
+        dut.u_trace.u_trace0.ce,
+        dut.u_lookup.u_index3.ce,
+        dut.u_lookup.u_index2.ce,
+        dut.u_lookup.u_index1.ce,
+        dut.u_lookup.u_index0.ce,
+        dut.u_lane3.u_bank_odd.ce,
+        dut.u_lane3.u_bank_even.ce,
+        dut.u_lane2.u_bank_odd.ce,
+        dut.u_lane2.u_bank_even.ce,
+        dut.u_lane1.u_bank_odd.ce,
+        dut.u_lane1.u_bank_even.ce,
+        dut.u_lane0.u_bank_odd.ce,
+        dut.u_lane0.u_bank_even.ce
+    };
+
+    logic [Macros-1:0] edge_enables;
+    logic              edge_scan;
+    int                macro_edge_rises [Macros];
+    int                macro_accesses [Macros];
+    int                macro_rises [Macros];
+    int                macro_wrong [Macros];
+    bit                macro_reported [Macros][MacroFaults];
+    int                macro_edges = 0;
+
+    initial for (int m = 0; m < Macros; m++) begin
+        macro_edge_rises[m] = 0;
+        macro_accesses[m] = 0;
+        macro_rises[m] = 0;
+        macro_wrong[m] = 0;
+        for (int f = 0; f < MacroFaults; f++) macro_reported[m][f] = 1'b0;
+    end
+
+    // The gate latches ce and scan_en through the low phase, so the values that count for an
+    // edge are those read at the edge, before its own updates
+    always @(posedge clk) begin : macro_sample
+        edge_enables = macro_enables;
+        edge_scan = scan_en;
+    end
+
+    for (genvar m = 0; m < Macros; m++) begin : macro_clock_counter
+        always @(posedge macro_clocks[m]) macro_edge_rises[m]++;
+    end
+
+    function automatic void macro_fault(input int m, input int fault, input string message);
+        macro_wrong[m]++;
+        if (!macro_reported[m][fault]) begin
+            macro_reported[m][fault] = 1'b1;
+            fail($sformatf("macro clock: %s %s", macro_name[m], message));
+        end
+    endfunction
+
+    // Each edge is checked on the falling edge after it, from the end of the first resets on
+    always @(negedge clk) begin : macro_check
+        if (armed) begin
+            macro_edges++;
+            for (int m = 0; m < Macros; m++) begin
+                if (edge_enables[m] === 1'b1) macro_accesses[m]++;
+                if (macro_edge_rises[m] > 0) macro_rises[m]++;
+                if (edge_scan !== 1'b1 && edge_enables[m] !== 1'b1 && edge_enables[m] !== 1'b0)
+                    macro_fault(m, FaultUnknown, $sformatf("ce unknown at edge %0d", edge_count));
+                else if (macro_edge_rises[m] > 1)
+                    macro_fault(m, FaultTwice, $sformatf("clock rose %0d times at edge %0d", macro_edge_rises[m],
+                                                         edge_count));
+                else if (macro_edge_rises[m] == 1 && edge_scan !== 1'b1 && edge_enables[m] === 1'b0)
+                    macro_fault(m, FaultLow, $sformatf("clock rose at edge %0d with ce low", edge_count));
+                else if (macro_edge_rises[m] == 0 && edge_scan === 1'b1)
+                    macro_fault(m, FaultScan, $sformatf("clock did not rise at edge %0d in scan shift", edge_count));
+                else if (macro_edge_rises[m] == 0 && edge_enables[m] === 1'b1)
+                    macro_fault(m, FaultHigh, $sformatf("clock did not rise at edge %0d with ce high", edge_count));
+            end
+        end
+        for (int m = 0; m < Macros; m++) macro_edge_rises[m] = 0;
+    end
+
+    // A macro that no edge accessed fails too, because its gate was then never seen to open
+    task automatic report_macro_clocks();
+        $display("macro clock: %0d edges checked", macro_edges);
+        for (int m = 0; m < Macros; m++) begin
+            string name;
+            name = macro_name[m];
+            while (name.len() < 20) name = {name, " "};
+            $display("macro clock: %s ce high on %6d edges, clock rose on %6d, %0d wrong", name, macro_accesses[m],
+                     macro_rises[m], macro_wrong[m]);
+            if (macro_accesses[m] == 0) fail($sformatf("macro clock: %s never accessed", macro_name[m]));
+        end
+    endtask
+
+    // ------------------------------------------------------------------
+    // Stale read data: after an edge with ce low, outside scan shift, a macro's read data are
+    // unknown up to its next edge with ce high, as release 3.0's macro model made them. A gated
+    // macro sees no such edge and holds its last word, which logic could take unseen.
+
+    // The force is applied on the falling edge, because on the rising edge it would race the
+    // registers that take the word read on the edge before. It acts on the model's rd_out, not on
+    // the wrapper's rdata: a released variable stays unknown until the model's next read, where a
+    // released net would show the held word again on that edge.
+    //
+    // In two states a forced X would read as a word of zeros, which shows a stale read no better
+    // than the held word does, so only the four-state runs force it.
+    logic unknown_probe = 1'bx;
+    bit   stale_unknown;
+    bit   stale_forced [Macros];
+    bit   stale_reported [Macros];
+    int   stale_edges [Macros];
+
+    initial begin
+        stale_unknown = unknown_probe !== 1'b0 && unknown_probe !== 1'b1;
+        for (int m = 0; m < Macros; m++) begin
+            stale_forced[m] = 1'b0;
+            stale_reported[m] = 1'b0;
+            stale_edges[m] = 0;
+        end
+    end
+
+    function automatic void stale_known(input int m);
+        if (!stale_reported[m]) begin
+            stale_reported[m] = 1'b1;
+            fail($sformatf("stale read: %s read data known at edge %0d, expected unknown", macro_name[m], edge_count));
+        end
+    endfunction
+
+    // One macro: its index and its wrapper
+    `define DENC_STALE_READ(m, wrapper) \
+        always @(negedge clk) begin \
+            if (stale_unknown && !stale_forced[m] && edge_enables[m] !== 1'b1 && edge_scan !== 1'b1) begin \
+                force wrapper.u_ram.rd_out = 'x; \
+                stale_forced[m] = 1'b1; \
+            end \
+        end \
+        always @(posedge clk) begin \
+            if (stale_forced[m]) begin \
+                if (armed) stale_edges[m]++; \
+                if (wrapper.rdata !== 'x) stale_known(m); \
+                if (macro_enables[m] === 1'b1) begin \
+                    release wrapper.u_ram.rd_out; \
+                    stale_forced[m] = 1'b0; \
+                end \
+            end \
+        end
+
+    `DENC_STALE_READ(0, dut.u_lane0.u_bank_even)
+    `DENC_STALE_READ(1, dut.u_lane0.u_bank_odd)
+    `DENC_STALE_READ(2, dut.u_lane1.u_bank_even)
+    `DENC_STALE_READ(3, dut.u_lane1.u_bank_odd)
+    `DENC_STALE_READ(4, dut.u_lane2.u_bank_even)
+    `DENC_STALE_READ(5, dut.u_lane2.u_bank_odd)
+    `DENC_STALE_READ(6, dut.u_lane3.u_bank_even)
+    `DENC_STALE_READ(7, dut.u_lane3.u_bank_odd)
+    `DENC_STALE_READ(8, dut.u_lookup.u_index0)
+    `DENC_STALE_READ(9, dut.u_lookup.u_index1)
+    `DENC_STALE_READ(10, dut.u_lookup.u_index2)
+    `DENC_STALE_READ(11, dut.u_lookup.u_index3)
+    `DENC_STALE_READ(12, dut.u_trace.u_trace0)
+    `DENC_STALE_READ(13, dut.u_trace.u_trace1)
+
+    `undef DENC_STALE_READ
+
+    // A macro whose read data were never made unknown would leave its readers unchecked
+    task automatic report_stale_reads();
+        if (!stale_unknown) begin
+            $display("stale read: two states, read data held after edges without access");
+            return;
+        end
+        for (int m = 0; m < Macros; m++) begin
+            string name;
+            name = macro_name[m];
+            while (name.len() < 20) name = {name, " "};
+            $display("stale read: %s read data unknown on %6d edges", name, stale_edges[m]);
+            if (stale_edges[m] == 0) fail($sformatf("stale read: %s read data never unknown", macro_name[m]));
+        end
+    endtask
+
     // ------------------------------------------------------------------
     // Main
 
