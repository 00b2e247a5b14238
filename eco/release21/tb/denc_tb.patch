--- a/tb/denc_tb.sv
+++ b/tb/denc_tb.sv
@@ -21,6 +21,8 @@
     localparam logic [7:0] AddrId         = 8'h20;
     localparam logic [7:0] AddrConfig     = 8'h24;
 
+    localparam logic [7:0] Revision = 8'h21;
+
     localparam logic [1:0] Okay   = 2'b00;
     localparam logic [1:0] SlvErr = 2'b10;
 
@@ -762,6 +764,56 @@
     endfunction
 
     // ------------------------------------------------------------------
+    // Start after a framing error
+
+    // The loader leaves its wait on the edge before base_tready rises from two or more low
+    // cycles, since base_tready toggles through a load. A framing error must reach STATUS
+    // before the start is checked, so no wait ends on the edge that accepts a beat with a
+    // wrong tlast or on the edge after it.
+    int         order_base_beats = 0;
+    int         order_target_beats = 0;
+    int         framing_edge = -100;
+    int         wait_end_edge = -100;
+    logic [1:0] ready_before = 2'b11;
+
+    always @(posedge clk) begin : framing_order
+        if (rst_n !== 1'b1) begin
+            order_base_beats = 0;
+            order_target_beats = 0;
+        end else begin
+            if (base_tvalid === 1'b1 && base_tready === 1'b1) begin
+                if (base_tlast !== (order_base_beats == 511)) framing_edge = edge_count;
+                order_base_beats = (order_base_beats + 1) % 512;
+            end
+            if (target_tvalid === 1'b1 && target_tready === 1'b1) begin
+                if (target_tlast !== (order_target_beats == 511)) framing_edge = edge_count;
+                order_target_beats = (order_target_beats + 1) % 512;
+            end
+        end
+        if (base_tready === 1'b1 && ready_before === 2'b00) begin
+            wait_end_edge = edge_count - 1;
+            if (wait_end_edge == framing_edge || wait_end_edge == framing_edge + 1)
+                fail($sformatf("loader left its wait on edge %0d with the framing error of edge %0d not yet in STATUS",
+                               wait_end_edge, framing_edge));
+        end
+        ready_before = {ready_before[0], base_tready};
+    end
+
+    // A job held after a framing error: base_tready low on every edge up to hold_end
+    bit    holding = 0;
+    int    hold_end = 0;
+    int    hold_slot = -1;
+    string hold_label = "";
+
+    always @(posedge clk) begin : hold_watch
+        if (holding && edge_count <= hold_end && base_tready !== 1'b0) begin
+            fail($sformatf("%s: base_tready high on edge %0d while slot %0d must wait", hold_label, edge_count,
+                           hold_slot));
+            holding = 0;
+        end
+    end
+
+    // ------------------------------------------------------------------
     // Sequencing helpers; every task starts and ends on a clk falling edge
 
     task automatic cycles(input int count);
@@ -960,8 +1012,9 @@
 
     // A beat with a wrong tlast is accepted offset clk edges after the W1C of its framing bit
     // takes effect. The bit is set on the edge after the beat, the W1C acts on the edge after
-    // its write, and a new error wins, so the bit reads set exactly when offset >= 0.
-    task automatic framing_meet(input int s, input bit target, input int offset);
+    // its write, and a new error wins, so the bit reads set exactly when offset >= 0. With flip
+    // clear the beat goes out as the slot has it, so its tlast must already be wrong.
+    task automatic framing_meet(input int s, input bit target, input int offset, input bit flip = 1);
         string       name;
         string       label;
         int          beat;
@@ -985,8 +1038,8 @@
             if (++waited > 200) fail_now({"bench: ", name, " test: stream did not settle"});
         end
         beat = target ? slot_target_beats[s] : slot_base_beats[s];
-        if (target) slot_target_flip[s][beat] = 1;
-        else slot_base_flip[s][beat] = 1;
+        if (target) slot_target_flip[s][beat] |= flip;
+        else slot_base_flip[s][beat] |= flip;
 
         // The beat is offered for the one edge before the planned acceptance
         meet_write(AddrStatus, target ? 32'h4 : 32'h2, effect);
@@ -1445,9 +1498,9 @@
         reg_expect(AddrCopies, 32'h0, "reset value COPIES");
         reg_expect(AddrLiterals, 32'h0, "reset value LITERALS");
         reg_expect(AddrId, 32'h44454E43, "ID");
-        reg_expect(AddrConfig, match_len, "CONFIG");
+        reg_expect(AddrConfig, config_value(), "CONFIG");
         reg_expect(AddrId | 8'h3, 32'h44454E43, "ID with low address bits set");
-        reg_expect(AddrConfig | 8'h2, match_len, "CONFIG with low address bits set");
+        reg_expect(AddrConfig | 8'h2, config_value(), "CONFIG with low address bits set");
 
         // Unmapped addresses
         foreach (unmapped[k]) begin
@@ -1467,7 +1520,7 @@
         reg_write(AddrJobs, 32'h5, 4'hF, 0, Okay, "write to JOBS");
         reg_write(AddrLiterals, 32'h5, 4'hF, 1, Okay, "write to LITERALS");
         reg_expect(AddrId, 32'h44454E43, "ID after write");
-        reg_expect(AddrConfig, match_len, "CONFIG after write");
+        reg_expect(AddrConfig, config_value(), "CONFIG after write");
         reg_expect(AddrJobs, 32'h0, "JOBS after write");
         reg_expect(AddrLiterals, 32'h0, "LITERALS after write");
 
@@ -1842,40 +1895,670 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Release 2.1: the stop after a framing error, and the revision in CONFIG
+
+    localparam int StopWait = 1000;
+
+    function automatic logic [31:0] config_value();
+        return {16'h0, Revision, 2'b0, match_len[5:0]};
+    endfunction
+
+    // Steps of these tests that expand to large code (register accesses, new slots and the
+    // start of a test) are made by one process, because the simulator expands a task at every
+    // call. A step starts on the first or second falling edge after its request.
+    localparam int StepWrite   = 0;
+    localparam int StepRead    = 1;
+    localparam int StepExpect  = 2;
+    localparam int StepStatus  = 3;
+    localparam int StepConfig  = 4;
+    localparam int StepIdleEnd = 5;
+    localparam int StepSlot    = 6;
+    localparam int StepStart   = 7;
+
+    bit          step_pending = 0;
+    int          step_kind;
+    logic [7:0]  step_address;
+    logic [31:0] step_value;
+    string       step_label;
+    logic [31:0] step_result;
+    int          step_edge;
+
+    task automatic step(input int kind, input logic [7:0] address, input logic [31:0] value, input string label);
+        step_kind = kind;
+        step_address = address;
+        step_value = value;
+        step_label = label;
+        step_pending = 1;
+        while (step_pending) @(negedge clk);
+    endtask
+
+    task automatic slot_of(input int job, output int s);
+        step(StepSlot, 8'h0, job, "");
+        s = int'(step_result);
+    endtask
+
+    task automatic start21(input string name, input int jobs, output int first);
+        step(StepStart, 8'h0, jobs, name);
+        first = int'(step_result);
+    endtask
+
+    initial begin : steps
+        int first;
+        forever begin
+            @(negedge clk);
+            if (step_pending) begin
+                case (step_kind)
+                    StepWrite:   reg_write(step_address, step_value, 4'hF, 0, Okay, step_label);
+                    StepRead:    reg_read(step_address, step_result, step_edge, Okay, step_label);
+                    StepExpect:  reg_expect(step_address, step_value, step_label);
+                    StepStatus:  check_status(int'(step_value), step_label);
+                    StepConfig:  check_config(step_address, step_label);
+                    StepIdleEnd: check_idle_end(step_label);
+                    StepSlot:    step_result = add_slot(int'(step_value));
+                    default: begin
+                        release21_start(step_label, int'(step_value), first);
+                        step_result = first;
+                    end
+                endcase
+                step_pending = 0;
+            end
+        end
+    end
+
+    // Each test starts with no job outstanding and leaves the block idle, with enable set and
+    // STATUS clear, so that a list can run them in turn. Framing bits or a clear enable left by
+    // an earlier test are put right first. The workload case is loaded once.
+    task automatic release21_start(input string name, input int jobs, output int first);
+        first = -1;
+        for (int g = jobs_loaded - 1; g >= 0; g--) if (job_label[g] == "workload job 0") first = g;
+        if (first < 0) load_case("workload", first);
+        if (base_slot != slot_count || ops_slot != slot_count)
+            fail_now({"bench: ", name, " must start with no job outstanding"});
+
+        // Slots of finished jobs are used again, so that a list of tests fits the slot table
+        slot_count = 0;
+        base_slot = 0;
+        target_slot = 0;
+        ops_slot = 0;
+        base_release = 0;
+        target_release = 0;
+        if (expect_base_framing || expect_target_framing) begin
+            reg_write(AddrStatus, 32'h6, 4'hF, 0, Okay, {name, ", STATUS cleared before the test"});
+            expect_base_framing = 0;
+            expect_target_framing = 0;
+        end
+        if (shadow_enable != 1) begin
+            reg_write(AddrCtrl, 32'h1, 4'hF, 0, Okay, {name, ", enable set before the test"});
+            shadow_enable = 1;
+        end
+        watchdog_limit = edge_count + jobs * JobLimit + 12000;
+        for (int c = 0; c < 4; c++) set_stalls(c, 100, 0, 1);
+        base_exact_spacing = 0;
+        set_job_weights(first);
+        $display("[%0d] test %s", edge_count, name);
+    endtask
+
+    // Job s carries framing errors and job next is offered behind it. From the end of the
+    // load of s, next must wait.
+    task automatic stop_begin(input int s, input int next, input string label);
+        release_slot(s);
+        release_slot(next);
+        wait_base_beats(s, 512);
+        hold_slot = next;
+        hold_label = label;
+        hold_end = 32'h7FFFFFFF;
+        holding = 1;
+    endtask
+
+    // The wait covers the rest of s, the edge at which next would have started, and StopWait
+    // cycles after the last operation of s; CTRL still reads the enable as written
+    task automatic stop_check(input int s, input int next, input bit base_bit, input bit target_bit,
+                              input string label);
+        wait_done(s);
+        cycles(StopWait);
+        expect_base_framing = base_bit;
+        expect_target_framing = target_bit;
+        if (slot_base_beats[next] != 0) fail($sformatf("%s: slot %0d started after the framing error", label, next));
+        step(StepStatus, 8'h0, 0, {label, ", next job waiting"});
+        step(StepExpect, AddrCtrl, {31'b0, shadow_enable[0]}, {label, ", CTRL while the next job waits"});
+    endtask
+
+    // The write that ends a wait. A W1C acts on the clk edge after the write takes effect and
+    // the loader checks the start on the edge after that, so it leaves its wait lag = 2 edges
+    // after the write; enable is checked on the edge after its write (lag 1). The first beat
+    // is taken on the edge after the loader leaves its wait.
+    task automatic release_write(input int next, input logic [7:0] address, input logic [31:0] data, input int lag,
+                                 input string label);
+        int writes;
+        int effect;
+        int waited;
+        writes = u_lite.write_count;
+        u_lite.send_address(address);
+        u_lite.send_data(data, 4'hF);
+        effect = -1;
+        while (u_lite.write_count == writes) begin
+            @(negedge clk);
+            if (effect < 0 && u_lite.address_held && u_lite.data_held) begin
+                effect = u_lite.write_effect_edge;
+                hold_end = effect + lag;
+            end
+        end
+        if (u_lite.last_bresp !== Okay) fail({label, ": write not completed with OKAY"});
+        waited = 0;
+        while (slot_base_beats[next] == 0) begin
+            @(negedge clk);
+            if (++waited > 100) fail_now($sformatf("%s: slot %0d did not start", label, next));
+        end
+        holding = 0;
+        if (slot_first_base[next] != effect + lag + 1)
+            fail($sformatf("%s: first base beat on edge %0d, expected %0d (write took effect on edge %0d)", label,
+                           slot_first_base[next], effect + lag + 1, effect));
+        $display("[%0d] %s: write on edge %0d, loader left its wait on edge %0d, first base beat on edge %0d",
+                 edge_count, label, effect, wait_end_edge, slot_first_base[next]);
+    endtask
+
+    // Job s must start no later than a job interval after job earlier
+    task automatic wait_start(input int s, input int earlier, input string label);
+        while (slot_base_beats[s] == 0) begin
+            @(negedge clk);
+            if (edge_count - slot_first_base[earlier] > JobLimit)
+                fail_now($sformatf("%s: slot %0d not started %0d cycles after slot %0d", label, s, JobLimit, earlier));
+        end
+        $display("[%0d] %s: slot %0d started %0d cycles after slot %0d", edge_count, label, s,
+                 slot_first_base[s] - slot_first_base[earlier], earlier);
+    endtask
+
+    // A framing error at the first, middle or last beat of one stream. The next job waits
+    // through a W1C of no bit and of the other bit, and starts after the W1C of its own.
+    task automatic run_stop_position(input bit target, input int beat);
+        int    first;
+        int    s;
+        int    next;
+        string label;
+        label = $sformatf("base_framing at beat %0d", beat);
+        if (target) label = $sformatf("target_framing at beat %0d", beat);
+        start21(label, 2, first);
+        slot_of(first, s);
+        slot_of(first + 1, next);
+        if (target && beat == 511) slot_bad_target_last[s] = 1;
+        else if (target) slot_target_flip[s][beat] = 1;
+        else slot_base_flip[s][beat] = 1;
+        stop_begin(s, next, label);
+        stop_check(s, next, !target, target, label);
+
+        step(StepWrite, AddrStatus, 32'h0, {label, ", STATUS write 0"});
+        step(StepWrite, AddrStatus, target ? 32'h2 : 32'h4, {label, ", W1C of the other bit"});
+        cycles(200);
+        step(StepStatus, 8'h0, 0, {label, ", after a W1C of the other bit"});
+        if (target) expect_target_framing = 0;
+        else expect_base_framing = 0;
+        release_write(next, AddrStatus, target ? 32'h4 : 32'h2, 2, {label, ", W1C"});
+        wait_done(next);
+        step(StepIdleEnd, 8'h0, 0, {label, " end"});
+    endtask
+
+    // Both bits set by one job: the W1C of one leaves the next job waiting, the W1C of the
+    // last set bit starts it
+    task automatic run_stop_both();
+        int first;
+        int s;
+        int next;
+        start21("stop_both", 2, first);
+        slot_of(first + 2, s);
+        slot_of(first, next);
+        slot_base_flip[s][255] = 1;
+        slot_target_flip[s][255] = 1;
+        stop_begin(s, next, "stop_both");
+        stop_check(s, next, 1, 1, "stop_both");
+
+        step(StepWrite, AddrStatus, 32'h2, "stop_both, W1C of base_framing");
+        expect_base_framing = 0;
+        cycles(300);
+        step(StepStatus, 8'h0, 0, "stop_both, target_framing still set");
+        expect_target_framing = 0;
+        release_write(next, AddrStatus, 32'h4, 2, "stop_both, W1C of target_framing, the last set bit");
+        wait_done(next);
+        step(StepIdleEnd, 8'h0, 0, "stop_both end");
+    endtask
+
+    // A W1C made while the failing job still runs clears the bit before the start is checked,
+    // so the next job starts on time; once for each stream. The third job's bit is cleared
+    // only after that job ends, so the fourth waits.
+    task automatic run_stop_running();
+        int first;
+        int a;
+        int b;
+        int c;
+        int d;
+        start21("stop_running", 4, first);
+        slot_of(first, a);
+        slot_of(first + 1, b);
+        slot_of(first + 2, c);
+        slot_of(first, d);
+        slot_base_flip[a][255] = 1;
+        slot_target_flip[b][255] = 1;
+        slot_bad_target_last[c] = 1;
+        release_slot(a);
+        release_slot(b);
+
+        while (slot_target_beats[a] < 256) @(negedge clk);
+        expect_base_framing = 1;
+        step(StepStatus, 8'h0, 1, "stop_running, base_framing set while the job runs");
+        step(StepWrite, AddrStatus, 32'h2, "stop_running, W1C of base_framing while the job runs");
+        expect_base_framing = 0;
+        step(StepStatus, 8'h0, 1, "stop_running, after the W1C of base_framing");
+        wait_start(b, a, "stop_running, after a base_framing W1C while the job ran");
+
+        while (slot_target_beats[b] < 300) @(negedge clk);
+        expect_target_framing = 1;
+        step(StepStatus, 8'h0, 1, "stop_running, target_framing set while the job runs");
+        step(StepWrite, AddrStatus, 32'h4, "stop_running, W1C of target_framing while the job runs");
+        expect_target_framing = 0;
+        step(StepStatus, 8'h0, 1, "stop_running, after the W1C of target_framing");
+        release_slot(c);
+        wait_start(c, b, "stop_running, after a target_framing W1C while the job ran");
+
+        stop_begin(c, d, "stop_running, no W1C while the job ran");
+        stop_check(c, d, 0, 1, "stop_running, no W1C while the job ran");
+        expect_target_framing = 0;
+        release_write(d, AddrStatus, 32'h4, 2, "stop_running, W1C after the job");
+        wait_done(d);
+        step(StepIdleEnd, 8'h0, 0, "stop_running end");
+    endtask
+
+    // A new error on the edge of the W1C, inside one job: tlast on beat 100 and none on beat
+    // 511 of each stream, the W1C acting on the edge that sets the bit for beat 511. The bit
+    // stays set and the next job waits. The job is started by an enable write, which puts its
+    // base beats on lite_clk edges, the only ones that a W1C can meet.
+    task automatic run_stop_meet();
+        int first;
+        int p;
+        int s;
+        int next;
+        int parity;
+        start21("stop_meet", 3, first);
+        slot_of(first, p);
+        slot_of(first + 1, s);
+        slot_of(first + 2, next);
+        slot_bad_base_last[s] = 1;
+        slot_base_limit[s] = 511;
+        slot_target_flip[s][100] = 1;
+        slot_bad_target_last[s] = 1;
+
+        // Previous job ends with enable clear, so the loader waits for the enable write
+        release_slot(p);
+        wait_base_beats(p, 100);
+        step(StepWrite, AddrCtrl, 32'h0, "stop_meet, CTRL enable cleared during a load");
+        shadow_enable = 0;
+        release_slot(s);
+        wait_done(p);
+        hold_slot = s;
+        hold_label = "stop_meet, enable clear";
+        hold_end = 32'h7FFFFFFF;
+        holding = 1;
+        cycles(200);
+        shadow_enable = 1;
+        release_write(s, AddrCtrl, 32'h1, 1, "stop_meet, enable set");
+        base_ready_parity(parity);
+        if (parity != 1) fail_now("bench: stop_meet: base beats not on lite_clk edges");
+
+        // Base beat 511 on the edge at which the W1C takes effect
+        wait_base_beats(s, 511);
+        expect_base_framing = 1;
+        base_hold = 1;
+        slot_base_limit[s] = 512;
+        framing_meet(s, 0, 0, 0);
+        base_hold = 0;
+        stop_begin(s, next, "stop_meet");
+
+        // Target beat 511 likewise
+        while (slot_target_beats[s] < 510) @(negedge clk);
+        target_hold = 1;
+        if (slot_target_beats[s] != 510) fail_now("bench: stop_meet: target beat 511 already offered");
+        expect_target_framing = 1;
+        framing_meet(s, 1, 0, 0);
+        target_hold = 0;
+
+        stop_check(s, next, 1, 1, "stop_meet");
+        expect_base_framing = 0;
+        expect_target_framing = 0;
+        release_write(next, AddrStatus, 32'h6, 2, "stop_meet, W1C of both bits");
+        wait_done(next);
+        step(StepIdleEnd, 8'h0, 0, "stop_meet end");
+    endtask
+
+    // A W1C whose clear acts on edge acts, made by an aligned write
+    task automatic timed_w1c(input int acts, input logic [31:0] data, input string label);
+        int effect;
+        if (acts % 2 != 0) fail_now($sformatf("bench: %s: edge %0d does not follow a lite_clk edge", label, acts));
+        if (edge_count > acts - 6) fail_now($sformatf("bench: %s: edge %0d already too close", label, acts));
+        while (edge_count < acts - 6) @(negedge clk);
+        meet_write(AddrStatus, data, effect);
+        meet_write_done(effect, label);
+    endtask
+
+    // The W1C of the last set bit against the first edge at which the loader checks the start
+    // after a job, which the same job without errors gives. Cleared two edges before that
+    // check, the next job starts on time; cleared on the edge of the check, the check still
+    // sees the bit and the next job starts one edge later.
+    task automatic run_stop_check_edge();
+        int first;
+        int p;
+        int q;
+        int a;
+        int b;
+        int m;
+        int job_interval;
+        int check;
+        start21("stop_check_edge", 5, first);
+        slot_of(first, p);
+        slot_of(first + 1, q);
+        slot_of(first, a);
+        slot_of(first, b);
+        slot_of(first + 1, m);
+        slot_base_flip[a][255] = 1;
+        slot_base_flip[b][255] = 1;
+
+        // Interval without errors, then enable cleared so that a starts on an enable write
+        release_slot(p);
+        release_slot(q);
+        wait_base_beats(q, 100);
+        job_interval = interval(p);
+        step(StepWrite, AddrCtrl, 32'h0, "stop_check_edge, enable cleared during a load");
+        shadow_enable = 0;
+        release_slot(a);
+        wait_done(q);
+        cycles(100);
+        shadow_enable = 1;
+        release_write(a, AddrCtrl, 32'h1, 1, "stop_check_edge, enable set");
+        release_slot(b);
+
+        // Cleared two edges before the check
+        check = slot_first_base[a] + job_interval - 1;
+        wait_base_beats(a, 300);
+        expect_base_framing = 1;
+        step(StepStatus, 8'h0, 1, "stop_check_edge, base_framing set");
+        timed_w1c(check - 2, 32'h2, "stop_check_edge, W1C two edges before the check");
+        expect_base_framing = 0;
+        while (slot_base_beats[b] == 0 && edge_count < check + 20) @(negedge clk);
+        if (slot_first_base[b] != check + 1)
+            fail($sformatf("stop_check_edge, W1C two edges before the check on edge %0d: first base beat on edge %0d, expected %0d",
+                           check, slot_first_base[b], check + 1));
+
+        // Cleared on the edge of the check
+        stop_begin(b, m, "stop_check_edge, W1C on the edge of the check");
+        check = slot_first_base[b] + job_interval - 1;
+        hold_end = check + 1;
+        expect_base_framing = 1;
+        timed_w1c(check, 32'h2, "stop_check_edge, W1C on the edge of the check");
+        expect_base_framing = 0;
+        while (slot_base_beats[m] == 0 && edge_count < check + 20) @(negedge clk);
+        holding = 0;
+        if (slot_first_base[m] != check + 2)
+            fail($sformatf("stop_check_edge, W1C on the edge of the check on edge %0d: first base beat on edge %0d, expected %0d",
+                           check, slot_first_base[m], check + 2));
+        $display("[%0d] stop_check_edge: job interval %0d, check on edge %0d, first base beats on edges %0d and %0d",
+                 edge_count, job_interval, check, slot_first_base[b], slot_first_base[m]);
+        wait_done(m);
+        step(StepIdleEnd, 8'h0, 0, "stop_check_edge end");
+    endtask
+
+    // enable cleared while stopped: setting it again with the bit set starts nothing, and
+    // after the W1C nothing starts until enable is set
+    task automatic run_stop_enable();
+        int first;
+        int s;
+        int next;
+        start21("stop_enable", 2, first);
+        slot_of(first, s);
+        slot_of(first + 1, next);
+        slot_target_flip[s][0] = 1;
+        stop_begin(s, next, "stop_enable");
+        stop_check(s, next, 0, 1, "stop_enable");
+
+        step(StepWrite, AddrCtrl, 32'h0, "stop_enable, enable cleared while stopped");
+        shadow_enable = 0;
+        step(StepExpect, AddrCtrl, 32'h0, "stop_enable, enable cleared while stopped");
+        cycles(200);
+        step(StepWrite, AddrCtrl, 32'h1, "stop_enable, enable set with target_framing set");
+        shadow_enable = 1;
+        cycles(300);
+        step(StepStatus, 8'h0, 0, "stop_enable, enable set with target_framing set");
+        step(StepWrite, AddrCtrl, 32'h0, "stop_enable, enable cleared again");
+        shadow_enable = 0;
+        step(StepWrite, AddrStatus, 32'h4, "stop_enable, W1C with enable clear");
+        expect_target_framing = 0;
+        step(StepStatus, 8'h0, 0, "stop_enable, W1C with enable clear");
+        cycles(400);
+        shadow_enable = 1;
+        release_write(next, AddrCtrl, 32'h1, 1, "stop_enable, enable set after the W1C");
+        wait_done(next);
+        step(StepIdleEnd, 8'h0, 0, "stop_enable end");
+    endtask
+
+    // lite_rst_n alone while stopped sets enable and keeps the framing bits, so the next job
+    // goes on waiting; the accesses in the first cycle after each reset are served
+    task automatic run_stop_reset_lite();
+        int first;
+        int s;
+        int next;
+        start21("stop_reset_lite", 2, first);
+        slot_of(first + 1, s);
+        slot_of(first + 2, next);
+        slot_base_flip[s][255] = 1;
+        stop_begin(s, next, "stop_reset_lite");
+        stop_check(s, next, 1, 0, "stop_reset_lite");
+
+        step(StepWrite, AddrCtrl, 32'h0, "stop_reset_lite, enable cleared");
+        shadow_enable = 0;
+        lite_reset(1);
+        fork
+            reg_expect(AddrCtrl, 32'h1, "stop_reset_lite, CTRL in the first cycle after lite_rst_n");
+            reg_write(AddrLitWeight, shadow_lit, 4'hF, 0, Okay, "stop_reset_lite, write in the first cycle after lite_rst_n");
+        join
+        step(StepStatus, 8'h0, 0, "stop_reset_lite, STATUS after lite_rst_n");
+        cycles(300);
+        lite_reset(0);
+        fork
+            check_status(0, "stop_reset_lite, STATUS in the first cycle after lite_rst_n");
+        join
+        cycles(300);
+        expect_base_framing = 0;
+        release_write(next, AddrStatus, 32'h2, 2, "stop_reset_lite, W1C after lite_rst_n");
+        wait_done(next);
+        step(StepIdleEnd, 8'h0, 0, "stop_reset_lite end");
+    endtask
+
+    // rst_n alone while stopped clears the framing bits and drops the waiting job; a job
+    // offered as rst_n rises starts at once
+    task automatic run_stop_reset_core();
+        int first;
+        int s;
+        int next;
+        int again;
+        int rise;
+        start21("stop_reset_core", 3, first);
+        slot_of(first + 2, s);
+        slot_of(first, next);
+        slot_bad_target_last[s] = 1;
+        stop_begin(s, next, "stop_reset_core");
+        stop_check(s, next, 0, 1, "stop_reset_core");
+
+        holding = 0;
+        core_reset(1, 1);
+        rise = edge_count + 1;
+        first_after_core_reset(first + 1, again);
+        fork
+            check_status(-1, "stop_reset_core, STATUS in the first cycle after rst_n");
+        join
+        while (slot_base_beats[again] == 0) begin
+            @(negedge clk);
+            if (edge_count - rise > 20) fail_now("stop_reset_core: no job started after rst_n");
+        end
+        $display("[%0d] stop_reset_core: rst_n high from edge %0d, first base beat on edge %0d", edge_count, rise,
+                 slot_first_base[again]);
+        wait_done(again);
+        step(StepIdleEnd, 8'h0, 0, "stop_reset_core end");
+    endtask
+
+    // CONFIG fields, field by field
+    task automatic check_config(input logic [7:0] address, input string label);
+        logic [31:0] value;
+        int          accept_edge;
+        reg_read(address, value, accept_edge, Okay, label);
+        if (value[15:8] !== Revision)
+            fail($sformatf("%s: REVISION reads 0x%02x, expected 0x%02x", label, value[15:8], Revision));
+        if (value[5:0] !== match_len[5:0])
+            fail($sformatf("%s: MATCH_LEN reads %0d, expected %0d", label, value[5:0], match_len));
+        if ({value[31:16], value[7:6]} !== 0)
+            fail($sformatf("%s: unused bits set: 0x%08x", label, value));
+    endtask
+
+    // A read accepted with its response held, then a second address offered from the next clk
+    // edge, while arready is low. The first response must keep its value, and the second read
+    // then completes.
+    task automatic pending_read(input logic [7:0] address, input logic [31:0] value, input logic [7:0] next_address,
+                                input logic [31:0] next_value, input string label);
+        logic [31:0] data;
+        logic [1:0]  response;
+        int          accept_edge;
+        bit          aborted;
+        int          offered;
+        u_lite.hold_rready = 1;
+        u_lite.send_read(address);
+        while (!u_lite.read_held) @(negedge clk);
+        u_lite.read_address = next_address;
+        u_lite.read_mid = 1;
+        u_lite.read_request = 1;
+        offered = 0;
+        repeat (12) begin
+            @(negedge clk);
+            if (lite_arvalid === 1'b1 && lite_arready === 1'b0 && lite_araddr === next_address) offered++;
+        end
+        if (offered < 8) fail($sformatf("bench: %s: address 0x%02x held for %0d cycles", label, next_address, offered));
+        u_lite.hold_rready = 0;
+        u_lite.wait_read(data, response, accept_edge, aborted);
+        if (aborted || response !== Okay) fail({label, ": first read not completed"});
+        else if (data !== value)
+            fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", label, address, data, value));
+        u_lite.wait_read(data, response, accept_edge, aborted);
+        if (aborted || response !== Okay) fail({label, ": second read not completed"});
+        else if (data !== next_value)
+            fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", label, next_address, data, next_value));
+        $display("[%0d] %s: 0x%08x, then 0x%08x", edge_count, label, value, next_value);
+    endtask
+
+    // CONFIG reads REVISION and MATCH_LEN, and a CONFIG read never disturbs a pending response
+    task automatic run_revision();
+        int          first;
+        int          s;
+        logic [31:0] jobs;
+        logic [31:0] literals;
+        start21("revision", 1, first);
+        step(StepConfig, AddrConfig, 0, "revision, CONFIG");
+        step(StepConfig, AddrConfig | 8'h3, 0, "revision, CONFIG with low address bits set");
+        step(StepWrite, AddrConfig, 32'hFFFFFFFF, "revision, write to CONFIG");
+        step(StepConfig, AddrConfig, 0, "revision, CONFIG after a write");
+
+        // Counters with bits 8 and 13 clear, read with CONFIG waiting behind
+        slot_of(first, s);
+        release_slot(s);
+        wait_done(s);
+        cycles(40);
+        step(StepRead, AddrJobs, 0, "revision, JOBS");
+        jobs = step_result;
+        check_count(CountJobs, jobs, step_edge, "revision");
+        step(StepRead, AddrLiterals, 0, "revision, LITERALS");
+        literals = step_result;
+        check_count(CountLiterals, literals, step_edge, "revision");
+        if (jobs == 0 || (jobs & 32'h2100) != 0) fail_now($sformatf("bench: revision: JOBS is 0x%08x", jobs));
+        pending_read(AddrJobs, jobs, AddrConfig, config_value(), "revision, CONFIG offered while a JOBS response waits");
+        pending_read(AddrLiterals, literals, AddrConfig | 8'h1, config_value(),
+                     "revision, CONFIG offered while a LITERALS response waits");
+        pending_read(AddrConfig, config_value(), AddrJobs, jobs, "revision, JOBS offered while a CONFIG response waits");
+        step(StepIdleEnd, 8'h0, 0, "revision end");
+    endtask
+
+    // The stop tests, which the name stop runs in turn. Each test is called from one place
+    // only, since the simulator inlines every call of a task.
+    string stop_tests [13] = '{"stop_base_first", "stop_base_middle", "stop_base_last", "stop_target_first",
+                               "stop_target_middle", "stop_target_last", "stop_both", "stop_running",
+                               "stop_check_edge", "stop_meet", "stop_enable", "stop_reset_lite", "stop_reset_core"};
+    int    stop_beats [3] = '{0, 255, 511};
+
+    // One test. Release 2.0's tests start from reset, so only the first of a list can be one
+    // of them.
+    task automatic run_test(input string name, input bit first_in_list);
+        int position;
+        position = -1;
+        for (int k = 0; k < 6; k++) if (name == stop_tests[k]) position = k;
+        case (name)
+            "workload", "collide", "second", "shapes", "rows", "weights", "regs", "reset_core", "reset_lite",
+            "reset_both", "order", "segment_stall":
+                if (!first_in_list) fail_now({"test ", name, " must come first in a list"});
+            default: ;
+        endcase
+        case (name)
+            "workload":   run_workload();
+            "collide":    run_collide();
+            "second":     run_second();
+            "shapes":     run_shapes();
+            "rows":       run_rows();
+            "weights":    run_weights();
+            "regs":       run_regs();
+            "reset_core": run_reset_core();
+            "reset_lite": run_reset_lite();
+            "reset_both": run_reset_both();
+            "order":      run_order();
+            "segment_stall": run_segment_stall();
+            "revision":   run_revision();
+            "stop_base_first", "stop_base_middle", "stop_base_last", "stop_target_first", "stop_target_middle",
+            "stop_target_last":
+                run_stop_position(position >= 3, stop_beats[position % 3]);
+            "stop_both":  run_stop_both();
+            "stop_running": run_stop_running();
+            "stop_check_edge": run_stop_check_edge();
+            "stop_meet":  run_stop_meet();
+            "stop_enable": run_stop_enable();
+            "stop_reset_lite": run_stop_reset_lite();
+            "stop_reset_core": run_stop_reset_core();
+            default:      fail_now({"unknown test ", name});
+        endcase
+    endtask
+
+    // ------------------------------------------------------------------
     // Main
 
     initial begin : main
+        string tests [$];
+        int    cut;
         if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
         if (!$value$plusargs("seed=%d", seed)) seed = 1;
         if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
         $display("denc_tb: test %s, seed %0d, cases in %s", test_name, seed, case_dir);
 
+        // A list of tests is separated by commas
+        cut = 0;
+        for (int k = 0; k <= test_name.len(); k++) begin
+            if (k == test_name.len() || test_name[k] == ",") begin
+                if (test_name.substr(cut, k - 1) == "stop") foreach (stop_tests[n]) tests.push_back(stop_tests[n]);
+                else tests.push_back(test_name.substr(cut, k - 1));
+                cut = k + 1;
+            end
+        end
+
         // Both resets for exactly their minimum length from the start
         rst_n = 1'b0;
         lite_rst_n = 1'b0;
         @(negedge clk);
-        if (test_name == "order") prepare_order();
+        if (tests[0] == "order") prepare_order();
         repeat (3) @(negedge clk);
         rst_n = 1'b1;
         repeat (4) @(negedge clk);
         lite_rst_n = 1'b1;
         armed = 1'b1;
 
-        case (test_name)
-            "workload":   run_workload();
-            "collide":    run_collide();
-            "second":     run_second();
-            "shapes":     run_shapes();
-            "rows":       run_rows();
-            "weights":    run_weights();
-            "regs":       run_regs();
-            "reset_core": run_reset_core();
-            "reset_lite": run_reset_lite();
-            "reset_both": run_reset_both();
-            "order":      run_order();
-            "segment_stall": run_segment_stall();
-            default:      fail_now({"unknown test ", test_name});
-        endcase
+        foreach (tests[k]) run_test(tests[k], k == 0);
         for (int k = 0; k < slot_count; k++) begin
             string note;
             note = "";
