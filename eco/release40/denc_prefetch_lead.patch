--- a/rtl/denc.v
+++ b/rtl/denc.v
@@ -102,6 +102,8 @@
     wire [6:0]                win_count;
     wire                      admit;
     wire                      admit_ready;
+    wire                      lead_ok;
+    wire                      lead_met;
     wire                      beat_taken;
     wire [12:0]               beat_end;
     wire                      target_framing_error;
@@ -204,6 +206,7 @@
         .load_done            (load_done),
         .admit                (admit),
         .admit_ready          (admit_ready),
+        .lead_ok              (lead_ok),
         .win_data             (win_data),
         .win_count            (win_count),
         .beat_taken           (beat_taken),
@@ -228,6 +231,8 @@
         .win_count      (win_count),
         .admit          (admit),
         .admit_ready    (admit_ready),
+        .lead_ok        (lead_ok),
+        .lead_met       (lead_met),
         .admit_held     (admit_held),
         .trace_write    (trace_write),
         .lane_beat      (lane_beat),
@@ -465,4 +470,16 @@
         end
     end
 
+    // Prefetch lead check
+    // Every beat, real or virtual, is taken with the prefetch's lead over the
+    // positions that it completes. Builds with MATCH_LEN of 29 or more hold
+    // the window only on the admission, and this checks that the fill keeps
+    // the lead there by itself.
+    always @(posedge clk) begin
+        if (!core_reset && beat_taken) begin
+            assert (lead_met)
+            else $error("beat ending at byte %0d taken before the prefetch leads its positions", beat_end);
+        end
+    end
+
 endmodule
--- a/rtl/denc_lookup.v
+++ b/rtl/denc_lookup.v
@@ -28,6 +28,8 @@
     input  wire [6:0]                 win_count,
     output wire                       admit,
     output wire                       admit_ready,
+    output wire                       lead_ok,
+    output wire                       lead_met,
     output wire                       admit_held,
     input  wire                       trace_write,
 
@@ -161,6 +163,28 @@
     wire bytes_ok = ({3'd0, ahead} + 7'd4) <= win_count;
     wire issue    = active & ~issue_done & ~outstanding[3] & bytes_ok;
 
+    // Prefetch lead
+    // A beat taken while the window holds c bytes completes the positions up
+    // to c + 8 - MATCH_LEN past the next admission, and each of them is
+    // admitted within eight edges of the beat only if every one before the
+    // last is issued by the edge that takes it. lead_met is that rule, with
+    // this edge's issue counted; once every position is issued it holds.
+    // From MATCH_LEN 29 up the window needs four beats before its first
+    // admission, by which the prefetch has the lead, and keeps it after; only
+    // smaller builds hold the window on it.
+    wire [7:0] lead_have = {4'd0, ahead} + {7'd0, issue} + MATCH_LEN[7:0];
+    wire [7:0] lead_need = {1'b0, win_count} + 8'd8;
+
+    assign lead_met = issue_done | (lead_have >= lead_need);
+
+    generate
+        if (MATCH_LEN < 29) begin : g_lead
+            assign lead_ok = lead_met;
+        end else begin : g_lead_kept
+            assign lead_ok = 1'b1;
+        end
+    endgenerate
+
     // Counter steps
     // Each outcome is formed from the registers, so issue and admission only
     // drive the last selects; the positions flip a precomputed increment.
--- a/rtl/denc_window.v
+++ b/rtl/denc_window.v
@@ -1,6 +1,8 @@
 // Target window: the bytes from the next position to admit onwards, in flops.
 // A beat is taken while fewer than MATCH_LEN bytes are held, or exactly
-// MATCH_LEN while a position is admitted. The beat is registered as it comes
+// MATCH_LEN while a position is admitted, and in either case only while the
+// lookup's lead_ok shows that the prefetch has issued the positions that the
+// beat completes in time for the latency bound. The beat is registered as it comes
 // and merged behind the held bytes on the read side, which keeps the target
 // bus off the slot logic; an admission shifts the window by one byte. After
 // the 512th beat, virtual beats follow by the same rule until the last
@@ -20,6 +22,7 @@
     input  wire                       load_done,
     input  wire                       admit,
     input  wire                       admit_ready,
+    input  wire                       lead_ok,
     output wire [8*(MATCH_LEN+8)-1:0] win_data,
     output reg  [6:0]                 win_count,
 
@@ -60,7 +63,7 @@
     wire [9:0]  beat_count  = beat_trail + {9'd0, took};
     wire [11:0] admit_count = admit_trail + {11'd0, admitted};
 
-    wire space     = below | (level & admit_ready);
+    wire space     = (below | (level & admit_ready)) & lead_ok;
     wire real_open = real_left & space;
     wire take      = (real_open & target_tvalid) | (virtual_left & space);
     wire last_beat = beat_count == 10'd511;
