--- a/tb/denc_probe_tb.sv
+++ b/tb/denc_probe_tb.sv
@@ -3,18 +3,26 @@
 
 module denc_probe_tb;
 
-    localparam int Gates  = 12;
-    localparam int Phases = 5;
+    localparam int Gates = 12;
 
-    localparam int PhaseNone      = 0;
-    localparam int PhaseIdleReset = 1;
-    localparam int PhaseLoad      = 2;
-    localparam int PhaseJob       = 3;
-    localparam int PhaseIdleJob   = 4;
+    // Stretches of the gating run
+    localparam int Stretches = 16;
+    localparam int KindNone  = 0;
+    localparam int KindIdle  = 1;
+    localparam int KindLoad  = 2;
+    localparam int KindWait  = 3;
+    localparam int KindJob   = 4;
+    localparam int KindScan  = 5;
+    localparam int KindReset = 6;
 
+    localparam int GateLoader   = 0;
     localparam int GateRegsCore = 10;
     localparam int GateRegsLite = 11;
 
+    // Edges recorded one by one for the loader's checks
+    localparam int Edges = 16384;
+
+    localparam logic [7:0] AddrCtrl     = 8'h00;
     localparam logic [7:0] AddrStatus   = 8'h0C;
     localparam logic [7:0] AddrJobs     = 8'h10;
     localparam logic [7:0] AddrDropped  = 8'h14;
@@ -287,7 +295,7 @@
     endtask
 
     // ------------------------------------------------------------------
-    // Gated clocks: rising edges of each gate, counted by phase
+    // Gated clocks: rising edges of each gate, counted by stretch
 
     string gate_name [Gates] = '{"loader", "window", "lookup", "lane 0", "lane 1", "lane 2", "lane 3", "parse",
                                  "trace", "emitter", "regs core", "regs lite"};
@@ -307,95 +315,233 @@
         dut.u_loader.u_clock_gate.gated_clk
     };
 
-    int phase = PhaseNone;
-    int phase_start [Phases];
-    int phase_end [Phases];
-    int gate_edges [Gates][Phases];
+    // Stretch 0 holds the edges before the first
+    int    stretch = 0;
+    int    stretch_count = 1;
+    int    stretch_kind [Stretches];
+    string stretch_name [Stretches];
+    int    stretch_start [Stretches];
+    int    stretch_end [Stretches];
+    int    gate_edges [Gates][Stretches];
 
-    initial for (int g = 0; g < Gates; g++) for (int p = 0; p < Phases; p++) gate_edges[g][p] = 0;
+    initial for (int g = 0; g < Gates; g++) for (int s = 0; s < Stretches; s++) gate_edges[g][s] = 0;
 
     for (genvar g = 0; g < Gates; g++) begin : gate_counter
-        always @(posedge gated_clocks[g]) gate_edges[g][phase]++;
+        always @(posedge gated_clocks[g]) gate_edges[g][stretch]++;
+    end
+
+    // Loader gate, base_tready and beats taken, by edge
+    bit loader_rose [Edges];
+    bit ready_seen [Edges];
+    bit beat_taken [Edges];
+
+    always @(posedge gated_clocks[GateLoader]) begin
+        if (edge_count < Edges) loader_rose[edge_count] = 1'b1;
     end
 
-    task automatic enter_phase(input int next);
-        phase_end[phase] = edge_count;
-        phase = next;
-        phase_start[next] = edge_count + 1;
+    always @(posedge clk) begin : edge_record
+        if (edge_count < Edges) begin
+            ready_seen[edge_count] = base_tready === 1'b1;
+            beat_taken[edge_count] = base_tvalid === 1'b1 && base_tready === 1'b1;
+        end
+    end
+
+    // Loader checks on the falling edge after each edge, so that a run that stops early still
+    // names the first edge that broke them
+    int first_taken [Stretches];
+    bit toggle_failed [Stretches];
+
+    initial for (int s = 0; s < Stretches; s++) first_taken[s] = -1;
+
+    always @(negedge clk) begin : loader_check
+        int e;
+        int current;
+        e = edge_count;
+        current = (stretch_start[stretch] > e) ? stretch - 1 : stretch;
+        if (e > 7 && e < Edges) begin
+
+            // A beat taken is clocked in, then through the six pipeline stages
+            for (int k = 0; k <= 6; k++)
+                if (beat_taken[e - k] && !loader_rose[e]) begin
+                    fail($sformatf("loader: gate closed at edge %0d, %0d edges after a beat taken at edge %0d",
+                                   e, k, e - k));
+                    break;
+                end
+
+            // base_tready toggles on every edge while the loader waits, up to the first beat of a load
+            if (stretch_kind[current] == KindLoad && first_taken[current] < 0 && beat_taken[e]) first_taken[current] = e;
+            if ((stretch_kind[current] == KindIdle || stretch_kind[current] == KindWait
+                 || (stretch_kind[current] == KindLoad && (first_taken[current] < 0 || first_taken[current] == e)))
+                && ready_seen[e] == ready_seen[e - 1] && !toggle_failed[current]) begin
+                fail($sformatf("gating: base_tready %0b at edges %0d and %0d %s, expected a toggle", ready_seen[e],
+                               e - 1, e, stretch_name[current]));
+                toggle_failed[current] = 1'b1;
+            end
+        end
+    end
+
+    // Called on a falling edge: the new stretch starts at the next rising edge
+    task automatic enter_stretch(input int kind, input string name);
+        stretch_end[stretch] = edge_count;
+        stretch = stretch_count++;
+        stretch_kind[stretch] = kind;
+        stretch_name[stretch] = name;
+        stretch_start[stretch] = edge_count + 1;
     endtask
 
-    // Gates that must open at least once in a phase. Every other gate must stay closed. With
-    // CTRL.enable set, the loader waits for bases with its gate open in the idle stretches.
-    function automatic bit must_open(input int gate, input int which);
-        case (which)
-            PhaseLoad: return gate == 0 || gate == GateRegsCore;
-            PhaseJob:  return gate != GateRegsLite;
-            default:   return gate == 0;
+    // Gates that must open at least once in a stretch. Every other gate must stay closed, the
+    // loader's too while it only waits for bases.
+    function automatic bit must_open(input int gate, input int kind);
+        case (kind)
+            KindLoad:              return gate == GateLoader || gate == GateRegsCore;
+            KindJob:               return gate != GateRegsLite;
+            KindScan, KindReset:   return 1'b1;
+            default:               return 1'b0;
         endcase
     endfunction
 
-    function automatic string phase_name(input int which);
-        case (which)
-            PhaseIdleReset: return "in the idle stretch after reset";
-            PhaseLoad:      return "during the base load";
-            PhaseJob:       return "during the rest of the job";
-            default:        return "in the idle stretch after the job";
-        endcase
-    endfunction
+    // Idle with CTRL.enable set and no base offered
+    task automatic idle_stretch(input string name, input int length);
+        logic [31:0] value;
+        enter_stretch(KindIdle, name);
+        cycles(length / 2);
+        read_register(AddrCtrl, value);
+        if (value[0] !== 1'b1) fail($sformatf("CTRL.enable clear %s", name));
+        read_register(AddrStatus, value);
+        if (value[0] !== 1'b0) fail($sformatf("STATUS busy set %s", name));
+        cycles(length - length / 2);
+    endtask
 
-    // Idle after reset, the base load, the rest of the job and idle after it
+    // Offers beats up to a total and waits until the last is taken. base_tvalid rises on the
+    // edge after a falling edge at which base_tready reads ready_level, so with 0 the first
+    // beat is taken at the first edge that samples it, and with 1 at the edge after.
+    task automatic offer_bases(input int total, input logic ready_level, input string name);
+        while (base_tready !== ready_level) @(negedge clk);
+        enter_stretch(KindLoad, name);
+        base_offered = total;
+        while (base_beats < total) @(negedge clk);
+    endtask
+
+    task automatic wait_stretch(input string name, input int length);
+        enter_stretch(KindWait, name);
+        cycles(length);
+    endtask
+
+    // Idle after reset, a load that pauses halfway, the rest of the job, idle after it, the
+    // first beats of a second job, scan shift, both resets and idle after them
     task automatic run_gating();
-        logic [31:0] status;
-        enter_phase(PhaseIdleReset);
-        cycles(60);
-        read_register(AddrStatus, status);
-        if (status[0] !== 1'b0) fail("STATUS busy set in the idle stretch after reset");
-        cycles(60);
-
-        // The base load runs from its first offered beat to the edge that accepts beat 511
-        enter_phase(PhaseLoad);
-        base_offered = 512;
+        int reset_release;
+
+        idle_stretch("in the idle stretch after reset", 120);
+
+        // The pipeline drains before the wait stretch starts
         target_offered = 512;
-        while (base_beats < 512) @(negedge clk);
+        offer_bases(256, 1'b0, "during the first half of the base load");
+        cycles(10);
+        wait_stretch("while the load waits for base beats", 60);
+        offer_bases(512, 1'b1, "during the second half of the base load");
 
         // The last operation counts and leaves the emitter's gate open on the next edge
-        enter_phase(PhaseJob);
+        enter_stretch(KindJob, "during the rest of the job");
         while (jobs_sent == 0) @(negedge clk);
         cycles(1);
 
-        enter_phase(PhaseIdleJob);
-        cycles(60);
-        read_register(AddrStatus, status);
-        if (status[0] !== 1'b0) fail("STATUS busy set in the idle stretch after the job");
-        cycles(60);
-        enter_phase(PhaseNone);
-
-        $display("gating: phases idle %0d to %0d, load %0d to %0d, job %0d to %0d, idle %0d to %0d",
-                 phase_start[PhaseIdleReset], phase_end[PhaseIdleReset], phase_start[PhaseLoad], phase_end[PhaseLoad],
-                 phase_start[PhaseJob], phase_end[PhaseJob], phase_start[PhaseIdleJob], phase_end[PhaseIdleJob]);
-        $display("gating: gate        idle   load    job   idle");
+        idle_stretch("in the idle stretch after the job", 120);
+        offer_bases(520, 1'b0, "during the first beats of the second job");
+        cycles(10);
+        wait_stretch("while the second job waits for base beats", 60);
+
+        enter_stretch(KindScan, "in scan shift");
+        scan_en = 1'b1;
+        cycles(20);
+        scan_en = 1'b0;
+
+        // Scan shift leaves the registers undefined, so both resets follow. The loader's
+        // own edges are checked up to the first edge that samples rst_n high.
+        enter_stretch(KindReset, "in reset");
+        rst_n = 1'b0;
+        lite_rst_n = 1'b0;
+        cycles(8);
+        rst_n = 1'b1;
+        lite_rst_n = 1'b1;
+        reset_release = edge_count + 1;
+        @(posedge lite_clk);
+        @(negedge clk);
+        while (base_tready !== 1'b1) @(negedge clk);
+        cycles(2);
+
+        idle_stretch("in the idle stretch after the second reset", 60);
+        enter_stretch(KindNone, "");
+
+        report_gating();
+        check_gates();
+        check_loader(reset_release);
+    endtask
+
+    task automatic report_gating();
+        string line;
+        for (int s = 1; s < stretch_count - 1; s++)
+            $display("gating: stretch %0d, edges %0d to %0d, %s", s, stretch_start[s], stretch_end[s], stretch_name[s]);
+        line = "gating: gate      ";
+        for (int s = 1; s < stretch_count - 1; s++) line = {line, $sformatf("%6d", s)};
+        $display("%s", line);
         for (int g = 0; g < Gates; g++) begin
-            string name;
-            name = gate_name[g];
-            while (name.len() < 10) name = {name, " "};
-            $display("gating: %s %6d %6d %6d %6d", name, gate_edges[g][PhaseIdleReset], gate_edges[g][PhaseLoad],
-                     gate_edges[g][PhaseJob], gate_edges[g][PhaseIdleJob]);
-        end
-        // The loader enters its load state within a few cycles of a reset or of the lookup's end
-        for (int p = PhaseIdleReset; p < Phases; p += PhaseIdleJob - PhaseIdleReset)
-            if (gate_edges[0][p] < phase_end[p] - phase_start[p] + 1 - 4)
-                fail($sformatf("gating: loader gate rose %0d times in the %0d cycles %s, expected every cycle",
-                               gate_edges[0][p], phase_end[p] - phase_start[p] + 1, phase_name(p)));
-        for (int p = PhaseIdleReset; p < Phases; p++)
+            line = gate_name[g];
+            while (line.len() < 10) line = {line, " "};
+            line = {"gating: ", line};
+            for (int s = 1; s < stretch_count - 1; s++) line = {line, $sformatf("%6d", gate_edges[g][s])};
+            $display("%s", line);
+        end
+    endtask
+
+    task automatic check_gates();
+        for (int s = 1; s < stretch_count - 1; s++)
             for (int g = 0; g < Gates; g++) begin
-                if (must_open(g, p) && gate_edges[g][p] == 0)
-                    fail($sformatf("gating: %s gate never rose %s", gate_name[g], phase_name(p)));
-                if (!must_open(g, p) && gate_edges[g][p] != 0)
-                    fail($sformatf("gating: %s gate rose %0d times %s, expected none", gate_name[g], gate_edges[g][p],
-                                   phase_name(p)));
+                if (must_open(g, stretch_kind[s]) && gate_edges[g][s] == 0)
+                    fail($sformatf("gating: %s gate never rose %s", gate_name[g], stretch_name[s]));
+                if (!must_open(g, stretch_kind[s]) && gate_edges[g][s] != 0)
+                    fail($sformatf("gating: %s gate rose %0d times %s, expected none", gate_name[g], gate_edges[g][s],
+                                   stretch_name[s]));
             end
     endtask
 
+    // The first beat of a load is taken at the first edge that samples it with base_tready high
+    task automatic check_loader(input int reset_release);
+        int expected;
+        for (int s = 1; s < stretch_count - 1; s++) begin
+            case (stretch_kind[s])
+
+                KindLoad: begin
+                    expected = ready_seen[stretch_start[s] + 1] ? stretch_start[s] + 1 : stretch_start[s] + 2;
+                    $display("gating: first beat %s offered from edge %0d, taken at edge %0d", stretch_name[s],
+                             stretch_start[s] + 1, first_taken[s]);
+                    if (first_taken[s] != expected)
+                        fail($sformatf("gating: first beat %s taken at edge %0d, expected %0d", stretch_name[s],
+                                       first_taken[s], expected));
+                end
+
+                KindScan: begin
+                    for (int e = stretch_start[s]; e <= stretch_end[s]; e++)
+                        if (!loader_rose[e]) begin
+                            fail($sformatf("gating: loader gate closed at edge %0d %s", e, stretch_name[s]));
+                            break;
+                        end
+                end
+
+                // The registered reset opens it from the second edge that samples rst_n low
+                KindReset: begin
+                    for (int e = stretch_start[s] + 1; e <= reset_release; e++)
+                        if (!loader_rose[e]) begin
+                            fail($sformatf("gating: loader gate closed at edge %0d %s", e, stretch_name[s]));
+                            break;
+                        end
+                end
+
+                default: ;
+            endcase
+        end
+    endtask
+
     // Every counter preloaded a few counts below 2^32, then one job
     task automatic run_wrap();
         logic [7:0]  address [4] = '{AddrJobs, AddrDropped, AddrCopies, AddrLiterals};
