--- a/tb/denc_tb.sv
+++ b/tb/denc_tb.sv
@@ -21,7 +21,7 @@
     localparam logic [7:0] AddrId         = 8'h20;
     localparam logic [7:0] AddrConfig     = 8'h24;
 
-    localparam logic [7:0] Revision = 8'h21;
+    localparam logic [7:0] Revision = 8'h40;
 
     localparam logic [1:0] Okay   = 2'b00;
     localparam logic [1:0] SlvErr = 2'b10;
@@ -218,6 +218,7 @@
     int    jobs_loaded = 0;
     int    ops_loaded = 0;
     int    match_len = 0;
+    bit    poison_allowed = 0;
 
     function automatic int count_data_lines(input string path);
         int    fd;
@@ -363,6 +364,7 @@
             // The expected stream must itself rebuild the target
             position = 0;
             for (int k = 0; k < job_ops_count[g]; k++) begin
+                if (poison_allowed && ops_mem[ops_loaded + k][62]) break;
                 position = rebuild_step(g, position, ops_mem[ops_loaded + k], problem);
                 if (position < 0) fail_now($sformatf("%s.ops.hex, %s, operation %0d: %s", name, job_label[g], k, problem));
             end
@@ -683,6 +685,8 @@
                         slot_mismatches[s]++;
                     end
                 end
+                if (index < job_ops_count[job] && ops_mem[job_ops_first[job] + index][62] && got[62] === 1'b1)
+                    slot_position[s] = -1;
                 if (slot_position[s] >= 0) begin
                     next = rebuild_step(job, slot_position[s], got, problem);
                     if (next < 0)
@@ -1900,7 +1904,7 @@
     localparam int StopWait = 1000;
 
     function automatic logic [31:0] config_value();
-        return {16'h0, Revision, 2'b0, match_len[5:0]};
+        return {16'h1, Revision, 2'b0, match_len[5:0]};
     endfunction
 
     // Steps of these tests that expand to large code (register accesses, new slots and the
@@ -1914,6 +1918,7 @@
     localparam int StepIdleEnd = 5;
     localparam int StepSlot    = 6;
     localparam int StepStart   = 7;
+    localparam int StepStart40 = 8;
 
     bit          step_pending = 0;
     int          step_kind;
@@ -1922,6 +1927,8 @@
     string       step_label;
     logic [31:0] step_result;
     int          step_edge;
+    string       step_case;
+    bit          step_parity;
 
     task automatic step(input int kind, input logic [7:0] address, input logic [31:0] value, input string label);
         step_kind = kind;
@@ -1955,6 +1962,10 @@
                     StepConfig:  check_config(step_address, step_label);
                     StepIdleEnd: check_idle_end(step_label);
                     StepSlot:    step_result = add_slot(int'(step_value));
+                    StepStart40: begin
+                        parity_start(step_label, step_case, step_parity, int'(step_value), first);
+                        step_result = first;
+                    end
                     default: begin
                         release21_start(step_label, int'(step_value), first);
                         step_result = first;
@@ -2410,8 +2421,8 @@
             fail($sformatf("%s: REVISION reads 0x%02x, expected 0x%02x", label, value[15:8], Revision));
         if (value[5:0] !== match_len[5:0])
             fail($sformatf("%s: MATCH_LEN reads %0d, expected %0d", label, value[5:0], match_len));
-        if ({value[31:16], value[7:6]} !== 0)
-            fail($sformatf("%s: unused bits set: 0x%08x", label, value));
+        if ({value[31:16], value[7:6]} !== {16'h1, 2'b0})
+            fail($sformatf("%s: PARITY or unused bits wrong: 0x%08x", label, value));
     endtask
 
     // A read accepted with its response held, then a second address offered from the next clk
@@ -2522,11 +2533,645 @@
             "stop_enable": run_stop_enable();
             "stop_reset_lite": run_stop_reset_lite();
             "stop_reset_core": run_stop_reset_core();
+            "parity_index", "parity_bank", "parity_trace", "parity_all", "parity_wrap", "parity_flip",
+            "parity_flip_data", "parity_alternate":
+                run_parity_case(name);
+            "parity_stall": run_parity_stall();
+            "parity_meet": run_parity_meet();
+            "parity_reset_core", "parity_reset_lite", "parity_reset_both":
+                run_parity_reset(name);
             default:      fail_now({"unknown test ", name});
         endcase
     endtask
 
     // ------------------------------------------------------------------
+    // Release 4.0: memory parity
+
+    localparam logic [7:0] AddrParityStatus = 8'h30;
+    localparam logic [7:0] AddrParityErrors = 8'h34;
+    localparam logic [7:0] AddrParityInject = 8'h38;
+
+    localparam int MaxFlips = 4;
+
+    // Bits flipped in the macros' arrays come from the flip agent, a top-level module of its own
+    // in the flip build only, because sign-off runs this bench on netlists where those arrays do
+    // not exist. The agent sets flip_agent and counts each flip in flips_made. A case with flips
+    // fails unless +flips is given, and then every job must see each of its flips made.
+
+    bit flips_enabled = 0;
+    bit flip_agent = 0;
+    int flips_made = 0;
+
+    // Injection, flips and expected counts of each job, from NAME.parity.hex
+    logic [31:0] parity_mem        [0:8*MaxJobs];
+    logic [31:0] job_inject        [MaxJobs];
+    int          job_flip_count    [MaxJobs];
+    logic [31:0] job_flip          [MaxJobs][MaxFlips];
+    int          job_parity_errors [MaxJobs];
+    logic [2:0]  job_parity_status [MaxJobs];
+    int          job_first_poison  [MaxJobs];
+    int          case_jobs = 0;
+
+    int unsigned parity_errors_expected = 0;
+    logic [2:0]  parity_status_expected = '0;
+
+    // The flip tests, parity_flip and parity_flip_data, are run by name in the flip build
+    string parity_tests [11] = '{"parity_index", "parity_bank", "parity_trace", "parity_all", "parity_wrap",
+                                 "parity_alternate", "parity_stall", "parity_meet", "parity_reset_core",
+                                 "parity_reset_lite", "parity_reset_both"};
+
+    function automatic int find_case(input string name);
+        for (int g = jobs_loaded - 1; g >= 0; g--) if (job_label[g] == {name, " job 0"}) return g;
+        return -1;
+    endfunction
+
+    function automatic void parity_clean(input int g);
+        job_inject[g] = 0;
+        job_flip_count[g] = 0;
+        job_parity_errors[g] = 0;
+        job_parity_status[g] = 0;
+        job_first_poison[g] = -1;
+        for (int k = job_ops_count[g] - 1; k >= 0; k--) if (ops_mem[job_ops_first[g] + k][62]) job_first_poison[g] = k;
+    endfunction
+
+    // A case with its parity file, or a case without one, whose jobs inject and count nothing
+    task automatic load40(input string name, input bit with_parity, output int first);
+        string stem;
+        int    count;
+        int    g;
+        first = find_case(name);
+        if (first >= 0) return;
+        poison_allowed = with_parity;
+        load_case(name, first);
+        poison_allowed = 0;
+        count = jobs_loaded - first;
+        for (int k = first; k < jobs_loaded; k++) parity_clean(k);
+        if (!with_parity) return;
+
+        stem = {case_dir, "/", name, ".parity.hex"};
+        if (count_data_lines(stem) != 1 + 8 * count)
+            fail_now($sformatf("%s: missing, or not %0d lines for %0d jobs", stem, 1 + 8 * count, count));
+        for (int k = 0; k <= 8 * MaxJobs; k++) parity_mem[k] = '1;
+        $readmemh(stem, parity_mem);
+        if (parity_mem[0] != count) fail_now($sformatf("%s: %0d jobs, the case has %0d", stem, parity_mem[0], count));
+        for (int j = 0; j < count; j++) begin
+            g = first + j;
+            job_inject[g] = parity_mem[1 + 8 * j];
+            job_flip_count[g] = parity_mem[2 + 8 * j];
+            if (job_flip_count[g] > MaxFlips) fail_now($sformatf("%s, job %0d: %0d flips", stem, j, job_flip_count[g]));
+            for (int f = 0; f < MaxFlips; f++) begin
+                job_flip[g][f] = parity_mem[3 + 8 * j + f];
+                if (f < job_flip_count[g] && job_flip[g][f][31:30] == 2'd3)
+                    fail_now($sformatf("%s, job %0d: flip %0d has class 3", stem, j, f));
+            end
+            if (job_flip_count[g] > 0 && !flips_enabled)
+                fail_now($sformatf("%s, job %0d: %0d flips, which need the flip agent and +flips", stem, j,
+                                   job_flip_count[g]));
+            job_parity_errors[g] = parity_mem[7 + 8 * j];
+            job_parity_status[g] = parity_mem[8 + 8 * j][2:0];
+            if (parity_mem[8 + 8 * j][31:3] != 0 || (job_inject[g] & 32'hFFFF0088) != 0)
+                fail_now($sformatf("%s, job %0d: PARITY_INJECT 0x%08x or status 0x%08x has unused bits set", stem, j,
+                                   job_inject[g], parity_mem[8 + 8 * j]));
+            $display("case %s job %0d: PARITY_INJECT 0x%04x, %0d flips, %0d failing checks, status 0x%0x, first poisoned operation %0d",
+                     name, j, job_inject[g], job_flip_count[g], job_parity_errors[g], job_parity_status[g],
+                     job_first_poison[g]);
+        end
+    endtask
+
+    // ------------------------------------------------------------------
+    // Steps and checks of the parity tests
+
+    task automatic start40(input string name, input string case_name, input bit with_parity, input int jobs,
+                           output int first);
+        step_case = case_name;
+        step_parity = with_parity;
+        step(StepStart40, 8'h0, jobs, name);
+        first = int'(step_result);
+    endtask
+
+    // Release 2.1's start, then the case and a known parity state: PARITY_INJECT 0, the
+    // status bits cleared and the error count taken as the base of the test
+    task automatic parity_start(input string name, input string case_name, input bit with_parity, input int jobs,
+                                output int first);
+        int          work;
+        logic [31:0] value;
+        int          accept_edge;
+        if (find_case(case_name) < 0 && jobs_loaded + 5 > MaxJobs) begin
+            jobs_loaded = 0;
+            ops_loaded = 0;
+        end
+        release21_start(name, jobs, work);
+        for (int g = 0; g < jobs_loaded; g++) if (job_label[g].substr(0, 6) != "parity_") parity_clean(g);
+        load40(case_name, with_parity, first);
+        case_jobs = 0;
+        while (first + case_jobs < jobs_loaded &&
+               job_label[first + case_jobs] == $sformatf("%s job %0d", case_name, case_jobs)) case_jobs++;
+        reg_write(AddrParityInject, 32'h0, 4'hF, 0, Okay, {name, ", PARITY_INJECT cleared"});
+        reg_write(AddrParityStatus, 32'h7, 4'hF, 0, Okay, {name, ", PARITY_STATUS cleared"});
+        reg_read(AddrParityErrors, value, accept_edge, Okay, {name, ", PARITY_ERRORS"});
+        parity_errors_expected = value;
+        parity_status_expected = 0;
+    endtask
+
+    task automatic parity_expect(input string label);
+        step(StepRead, AddrParityErrors, 0, {label, ", PARITY_ERRORS"});
+        if (step_result !== parity_errors_expected)
+            fail($sformatf("%s: PARITY_ERRORS reads %0d, expected %0d", label, step_result, parity_errors_expected));
+        step(StepRead, AddrParityStatus, 0, {label, ", PARITY_STATUS"});
+        if (step_result !== {29'b0, parity_status_expected})
+            fail($sformatf("%s: PARITY_STATUS reads 0x%08x, expected 0x%08x", label, step_result, parity_status_expected));
+        $display("[%0d] %s: %0d failing checks counted, status 0x%0x", edge_count, label, parity_errors_expected,
+                 parity_status_expected);
+    endtask
+
+    // The job's counts, then a W1C of every status bit
+    task automatic parity_job_end(input int g, input string label);
+        cycles(40);
+        parity_errors_expected += job_parity_errors[g];
+        parity_status_expected = job_parity_status[g];
+        parity_expect(label);
+        step(StepWrite, AddrParityStatus, 32'h7, {label, ", W1C of PARITY_STATUS"});
+        parity_status_expected = 0;
+        step(StepExpect, AddrParityStatus, 32'h0, {label, ", PARITY_STATUS after the W1C"});
+    endtask
+
+    task automatic weights40(input int g, input string label);
+        if (job_lit_weight[g] != shadow_lit) step(StepWrite, AddrLitWeight, job_lit_weight[g], label);
+        if (job_copy_weight[g] != shadow_copy) step(StepWrite, AddrCopyWeight, job_copy_weight[g], label);
+        shadow_lit = job_lit_weight[g];
+        shadow_copy = job_copy_weight[g];
+    endtask
+
+    // ------------------------------------------------------------------
+    // The jobs of a case one after the other, each with its own PARITY_INJECT written before its
+    // first base beat. As soon as that beat is taken the next job's value, or 0, is written, which
+    // the running job must not see. Stream and bit 62 are compared with the case, the counts
+    // after each job. The first test in a run also checks the parity registers themselves.
+
+    bit parity_regs_done = 0;
+
+    task automatic run_parity_case(input string name);
+        int first;
+        int s;
+        int g;
+        int flips_before;
+        start40(name, name, 1, 8, first);
+        if (!parity_regs_done) parity_registers();
+        for (int j = 0; j < case_jobs; j++) begin
+            g = first + j;
+            slot_of(g, s);
+            weights40(g, {name, ", weights"});
+            step(StepWrite, AddrParityInject, job_inject[g], {name, ", PARITY_INJECT"});
+            flips_before = flips_made;
+            release_slot(s);
+            wait_base_beats(s, 1);
+            step(StepWrite, AddrParityInject, j + 1 < case_jobs ? job_inject[g + 1] : 32'h0,
+                 {name, ", PARITY_INJECT written during the job"});
+            wait_done(s);
+            if (flips_made - flips_before != job_flip_count[g])
+                fail($sformatf("%s: %0d of its %0d flips made", job_label[g], flips_made - flips_before,
+                               job_flip_count[g]));
+            parity_job_end(g, job_label[g]);
+        end
+        step(StepIdleEnd, 8'h0, 0, {name, " end"});
+    endtask
+
+    // Reset values, read-back, strobes and W1C of the parity registers
+    task automatic parity_registers();
+        logic [31:0] value;
+        logic [31:0] previous [3];
+        int          accept_edge;
+        parity_regs_done = 1;
+        step(StepExpect, AddrParityInject, 32'h0, "PARITY_INJECT");
+        step(StepWrite, AddrParityInject, 32'hFFFFFFFF, "PARITY_INJECT all ones");
+        step(StepExpect, AddrParityInject, 32'h0000FF77, "PARITY_INJECT all ones");
+        reg_write(AddrParityInject, 32'h12345600, 4'b0010, 0, Okay, "PARITY_INJECT byte 1");
+        step(StepExpect, AddrParityInject, 32'h00005677, "PARITY_INJECT byte 1");
+        reg_write(AddrParityInject | 8'h3, 32'hFFFF0010, 4'b1101, 2, Okay, "PARITY_INJECT bytes 0, 2 and 3");
+        step(StepExpect, AddrParityInject, 32'h00005610, "PARITY_INJECT bytes 0, 2 and 3");
+        step(StepWrite, AddrParityInject, 32'h0, "PARITY_INJECT cleared");
+        step(StepWrite, AddrParityErrors, 32'hFFFFFFFF, "write to PARITY_ERRORS");
+        step(StepRead, AddrParityErrors, 0, "PARITY_ERRORS after a write");
+        if (step_result !== parity_errors_expected)
+            fail($sformatf("PARITY_ERRORS after a write reads %0d, expected %0d", step_result, parity_errors_expected));
+        step(StepWrite, AddrParityStatus, 32'hFFFFFFF8, "PARITY_STATUS write of unused bits");
+        step(StepExpect, AddrParityStatus, 32'h0, "PARITY_STATUS");
+
+        // Word 0x0F, the first above PARITY_INJECT, is unmapped
+        reg_read(AddrCtrl, previous[0], accept_edge, Okay, "CTRL before 0x3C");
+        reg_read(AddrLitWeight, previous[1], accept_edge, Okay, "LIT_WEIGHT before 0x3C");
+        reg_read(AddrCopyWeight, previous[2], accept_edge, Okay, "COPY_WEIGHT before 0x3C");
+        reg_read(8'h3C, value, accept_edge, SlvErr, "unmapped read 0x3C");
+        if (value !== 0) fail($sformatf("unmapped read of 0x3C returned 0x%08x", value));
+        reg_write(8'h3C, 32'hFFFFFFFF, 4'hF, 0, SlvErr, "unmapped write 0x3C");
+        step(StepExpect, AddrParityInject, 32'h0, "PARITY_INJECT after the write to 0x3C");
+        step(StepExpect, AddrParityStatus, 32'h0, "PARITY_STATUS after the write to 0x3C");
+        step(StepRead, AddrParityErrors, 0, "PARITY_ERRORS after the write to 0x3C");
+        if (step_result !== parity_errors_expected)
+            fail($sformatf("PARITY_ERRORS after the write to 0x3C reads %0d, expected %0d", step_result,
+                           parity_errors_expected));
+        reg_expect(AddrCtrl, previous[0], "CTRL after the write to 0x3C");
+        reg_expect(AddrLitWeight, previous[1], "LIT_WEIGHT after the write to 0x3C");
+        reg_expect(AddrCopyWeight, previous[2], "COPY_WEIGHT after the write to 0x3C");
+    endtask
+
+    // ------------------------------------------------------------------
+    // A trace failure with sink stalls around segment ends, and the last operation of each job
+    // held while the next job's first segment is walked back. A clean job leads, and each job's
+    // PARITY_INJECT is written after the previous job's first beat, so the trace writes that a
+    // job makes after the next load has started must keep its own setting.
+
+    task automatic run_parity_stall();
+        int first;
+        int work;
+        int count;
+        int order [4];
+        int slots [4];
+        int errors;
+        logic [2:0] status;
+        start40("parity_stall", "parity_trace", 1, 12, first);
+        work = find_case("workload");
+        count = case_jobs < 3 ? case_jobs + 1 : 4;
+        order[0] = work;
+        for (int k = 1; k < count; k++) order[k] = first + k - 1;
+        errors = 0;
+        status = 0;
+        for (int k = 0; k < count; k++) begin
+            slot_of(order[k], slots[k]);
+            errors += job_parity_errors[order[k]];
+            status |= job_parity_status[order[k]];
+            for (int segment = 1; segment <= 16; segment++)
+                slot_pause_at[slots[k]][256 * segment - 1 - (segment + k) % 3] = 1;
+        end
+        pause_length = 40;
+        set_stalls(ChannelSink, 70, 5, 30);
+        weights40(order[0], "parity_stall, weights");
+        step(StepWrite, AddrParityInject, job_inject[order[0]], "parity_stall, PARITY_INJECT");
+        release_slot(slots[0]);
+        for (int k = 0; k < count; k++) begin
+            wait_base_beats(slots[k], 1);
+            if (k + 1 == count) begin
+                step(StepWrite, AddrParityInject, 32'h0, "parity_stall, PARITY_INJECT cleared");
+                break;
+            end
+            weights40(order[k + 1], "parity_stall, weights");
+            step(StepWrite, AddrParityInject, job_inject[order[k + 1]], "parity_stall, next PARITY_INJECT");
+            release_slot(slots[k + 1]);
+            stop_sink(slots[k], job_ops_count[order[k]] - 1);
+            while (slot_target_beats[slots[k + 1]] < 48) @(negedge clk);
+            cycles(300);
+            $display("[%0d] parity_stall: last operation of slot %0d held until slot %0d took %0d target beats",
+                     edge_count, slots[k], slots[k + 1], slot_target_beats[slots[k + 1]]);
+            sink_hold = 0;
+        end
+        wait_done(slots[count - 1]);
+        set_stalls(ChannelSink, 100, 0, 1);
+        pause_length = 100;
+        cycles(40);
+        parity_errors_expected += errors;
+        parity_status_expected = status;
+        parity_expect("parity_stall");
+        step(StepWrite, AddrParityStatus, 32'h7, "parity_stall, W1C of PARITY_STATUS");
+        parity_status_expected = 0;
+        $display("parity_stall: %0d sink pauses", pause_count);
+        step(StepIdleEnd, 8'h0, 0, "parity_stall end");
+    endtask
+
+    // ------------------------------------------------------------------
+    // Resets in the middle of an injected job, from its middle and after its first poisoned
+    // operation, each at its minimum length, with a parity register access in the first cycle
+    // after it. rst_n drops the job and clears status, count and poison, and the same job then
+    // injects again from the kept PARITY_INJECT. lite_rst_n clears PARITY_INJECT while the job
+    // finishes with its own copy. Both together drop the job and leave PARITY_INJECT 0. A clean
+    // job ends each test.
+
+    task automatic run_parity_reset(input string name);
+        int          first;
+        int          work;
+        int          g;
+        int          s;
+        int          next;
+        int          point;
+        logic [31:0] value;
+        int          accept_edge;
+        start40(name, "parity_all", 1, 6, first);
+        work = find_case("workload");
+        g = first;
+        point = job_ops_count[g] / 2;
+        if (job_first_poison[g] >= point) point = job_first_poison[g] + 1;
+        if (point >= job_ops_count[g]) point = job_ops_count[g] - 1;
+        slot_of(g, s);
+        weights40(g, {name, ", weights"});
+        step(StepWrite, AddrParityInject, job_inject[g], {name, ", PARITY_INJECT"});
+        release_slot(s);
+        wait_ops(s, point);
+        $display("[%0d] %s: reset after operation %0d of %0d (first poisoned %0d)", edge_count, name, slot_ops[s],
+                 job_ops_count[g], job_first_poison[g]);
+
+        if (name == "parity_reset_core") begin
+            core_reset(1, 0);
+            next = add_slot(g);
+            release_slot(next);
+            sink_hold = 0;
+            reg_read(AddrParityStatus, value, accept_edge, Okay, {name, ", PARITY_STATUS in the first cycle after rst_n"});
+            if (value !== 0) fail($sformatf("%s: PARITY_STATUS reads 0x%08x in the first cycle after rst_n", name, value));
+            parity_errors_expected = 0;
+            parity_status_expected = 0;
+            parity_expect({name, ", after rst_n"});
+            step(StepExpect, AddrParityInject, job_inject[g], {name, ", PARITY_INJECT kept by rst_n"});
+            wait_done(next);
+            parity_job_end(g, {name, ", the job again after rst_n"});
+            step(StepWrite, AddrParityInject, 32'h0, {name, ", PARITY_INJECT cleared"});
+        end else if (name == "parity_reset_lite") begin
+            lite_reset(0);
+            reg_read(AddrParityInject, value, accept_edge, Okay, {name, ", PARITY_INJECT in the first cycle after lite_rst_n"});
+            if (value !== 0) fail($sformatf("%s: PARITY_INJECT reads 0x%08x after lite_rst_n", name, value));
+            wait_done(s);
+            parity_job_end(g, {name, ", the job under lite_rst_n"});
+        end else begin
+            both_reset(1, work, next);
+            reg_read(AddrParityInject, value, accept_edge, Okay, {name, ", PARITY_INJECT in the first cycle after both resets"});
+            if (value !== 0) fail($sformatf("%s: PARITY_INJECT reads 0x%08x after both resets", name, value));
+            parity_errors_expected = 0;
+            parity_status_expected = 0;
+            parity_expect({name, ", after both resets"});
+            wait_done(next);
+            parity_job_end(work, {name, ", a clean job after both resets"});
+        end
+
+        slot_of(work, next);
+        weights40(work, {name, ", weights"});
+        release_slot(next);
+        wait_done(next);
+        parity_job_end(work, {name, ", a clean job"});
+        step(StepIdleEnd, 8'h0, 0, {name, " end"});
+    endtask
+
+    // ------------------------------------------------------------------
+    // A failure meeting a W1C of its status bit, and a count meeting CTRL.clear, on one clk
+    // edge. The bench injects index failures into one bucket of one base and loads a job whose
+    // beats hit that bucket often. Every beat into the bucket after the first is checked in the
+    // loader, and sets the status bit c edges and counts d edges after the edge that accepts
+    // the beat. The bench holds the source before each such beat and takes it at a planned
+    // offset from one request: a W1C, a clear, or a read of the status or the count. A read
+    // samples the register on the edge that accepts its address, so the reads give c and d.
+    // The W1C must leave the bit set exactly when it acts on or before edge c (the failure wins
+    // on c), and the clear must keep the count exactly when it acts before edge d (the clear
+    // wins on d). The offsets are swept in both phases of base_tready against lite_clk, with a
+    // load for each phase, and every outcome must fit one c and one d.
+
+    localparam int MeetLow  = -2;
+    localparam int MeetHigh = 14;
+
+    localparam int MeetW1c    = 0;
+    localparam int MeetClear  = 1;
+    localparam int MeetStatus = 2;
+    localparam int MeetCount  = 3;
+
+    int meet_kind   [$];
+    int meet_offset [$];
+    bit meet_result [$];
+
+    function automatic int bucket_of(input int job, input int base, input int beat);
+        logic [31:0] word;
+        logic [63:0] product;
+        for (int m = 0; m < 4; m++) word[8 * m +: 8] = base_byte(job, base, 8 * beat + m);
+        product = word * 64'd2654435761;
+        return int'(product[31:24]);
+    endfunction
+
+    // Beats 0 to beat - 1 taken and no beat offered; the first call of a load starts from no beat offered
+    task automatic feed_until(input int s, input int beat);
+        if (slot_base_beats[s] >= beat) return;
+        base_hold = 0;
+        @(negedge clk);
+        while (slot_base_beats[s] < beat - 1) @(negedge clk);
+        base_hold = 1;
+        while (slot_base_beats[s] < beat) @(negedge clk);
+    endtask
+
+    // The beat is taken on edge accept, offset edges before the write takes effect or the read
+    // is accepted. A write is requested 5 edges and a read 3 edges before that edge.
+    task automatic meet_sample(input int s, input int beat, input int kind, input int offset, input int increment,
+                               input int ready_parity);
+        int          now;
+        int          start;
+        int          lag;
+        int          effect;
+        int          accept;
+        int          release_edge;
+        bit          released;
+        bit          requested;
+        int          writes;
+        int          reads;
+        logic [31:0] previous;
+        logic [31:0] value;
+        int          accept_edge;
+        string       label;
+
+        // Known state before the failure
+        if (kind == MeetStatus) reg_write(AddrParityStatus, 32'h1, 4'hF, 0, Okay, "parity_meet, W1C before a read");
+        if (kind == MeetCount) reg_read(AddrParityErrors, previous, accept_edge, Okay, "parity_meet, count before a read");
+
+        lag = kind <= MeetClear ? 5 : 3;
+        now = edge_count;
+        start = now + 8 + (offset > 0 ? offset : 0);
+        if (start % 2 != 0) start++;
+        accept = start + lag - offset;
+        release_edge = accept - 2;
+        if (accept % 2 != ready_parity) fail_now($sformatf("bench: parity_meet: edge %0d has base_tready low", accept));
+        released = 0;
+        requested = 0;
+        writes = u_lite.write_count;
+        reads = u_lite.read_count;
+        while (!released || !requested) begin
+            if (edge_count == release_edge) base_hold = 0;
+            if (edge_count == release_edge + 1) begin
+                base_hold = 1;
+                released = 1;
+            end
+            if (edge_count == start) begin
+                if (kind == MeetW1c) meet_write(AddrParityStatus, 32'h1, effect);
+                if (kind == MeetClear) meet_write(AddrCtrl, {30'b0, 1'b1, shadow_enable[0]}, effect);
+                if (kind >= MeetStatus) begin
+                    u_lite.mid_mode = 0;
+                    u_lite.send_read(kind == MeetStatus ? AddrParityStatus : AddrParityErrors);
+                    u_lite.mid_mode = 2;
+                end
+                requested = 1;
+            end
+            if (!released || !requested) @(negedge clk);
+        end
+        if (kind <= MeetClear) begin
+            while (u_lite.write_count == writes) @(negedge clk);
+            if (u_lite.last_bresp !== Okay) fail("parity_meet: write not completed with OKAY");
+            if (u_lite.write_effect_edge != effect)
+                fail($sformatf("bench: parity_meet: write took effect on edge %0d, planned %0d", u_lite.write_effect_edge, effect));
+        end else begin
+            while (u_lite.read_count == reads) @(negedge clk);
+            if (u_lite.last_rresp !== Okay) fail("parity_meet: read not completed with OKAY");
+            effect = u_lite.last_read_edge;
+            value = u_lite.last_rdata;
+        end
+        while (edge_count < (effect > accept ? effect : accept) + 16) @(negedge clk);
+        if (last_base_accept != accept || slot_base_beats[s] != beat + 1)
+            fail_now($sformatf("bench: parity_meet: beat %0d not taken on edge %0d", beat, accept));
+
+        case (kind)
+            MeetW1c: begin
+                label = {"parity_meet, W1C of PARITY_STATUS, beat taken ", edge_offset(accept - effect)};
+                reg_read(AddrParityStatus, value, accept_edge, Okay, label);
+                if (value[31:1] !== 0) fail($sformatf("%s: PARITY_STATUS reads 0x%08x", label, value));
+                meet_result.push_back(value[0]);
+            end
+            MeetClear: begin
+                label = {"parity_meet, CTRL.clear, beat taken ", edge_offset(accept - effect)};
+                for (int c = 0; c < 3; c++)
+                    for (int k = 0; k < 4; k++) clear_base[c][k] = count_history[c][(effect + 1) % History];
+                clear_possible = 4'b0001;
+                dropped_clear_base = dropped_expected;
+                reg_read(AddrParityErrors, value, accept_edge, Okay, label);
+                if (value != 0 && value != increment)
+                    fail($sformatf("%s: PARITY_ERRORS reads %0d, expected 0 or %0d", label, value, increment));
+                meet_result.push_back(value != 0);
+            end
+            MeetStatus: begin
+                label = $sformatf("parity_meet, read of the status accepted %0d clk edges after the beat", effect - accept);
+                if (value[31:1] !== 0) fail($sformatf("%s: PARITY_STATUS reads 0x%08x", label, value));
+                meet_result.push_back(value[0]);
+            end
+            default: begin
+                label = $sformatf("parity_meet, read of the count accepted %0d clk edges after the beat", effect - accept);
+                if (value != previous && value != previous + increment)
+                    fail($sformatf("%s: PARITY_ERRORS reads %0d, expected %0d or %0d", label, value, previous,
+                                   previous + increment));
+                meet_result.push_back(value != previous);
+            end
+        endcase
+        meet_kind.push_back(kind);
+        meet_offset.push_back(effect - accept);
+        $display("[%0d] %s: beat on edge %0d, request on edge %0d, result %0d", edge_count, label, accept, effect,
+                 meet_result[$]);
+    endtask
+
+    // Whether an outcome fits the status edge c or the count edge d
+    function automatic bit meet_fits(input int kind, input int offset, input bit result, input int edge_after);
+        case (kind)
+            MeetW1c:    return result == (offset <= edge_after - 1);
+            MeetClear:  return result == (offset <= edge_after - 2);
+            default:    return result == (offset >= edge_after + 1);
+        endcase
+    endfunction
+
+    task automatic run_parity_meet();
+        int first;
+        int best_job;
+        int best_base;
+        int best_bucket;
+        int best_count;
+        int histogram [256];
+        int beats [$];
+        int plan_offset [2][$];
+        int plan_kind [2][$];
+        int s;
+        int ready_parity;
+        int phase;
+        int loads;
+        int found [2];
+        int edge_after [2];
+        int hits [2];
+        bit aligned;
+        bit fits;
+
+        start40("parity_meet", "collide", 0, 12, first);
+
+        // The bucket with the most beats of one base, over the collide and workload jobs
+        best_count = 0;
+        for (int g = 0; g < jobs_loaded; g++) begin
+            if (job_lit_weight[g] != shadow_lit || job_copy_weight[g] != shadow_copy) continue;
+            for (int j = 0; j < 4; j++) begin
+                for (int b = 0; b < 256; b++) histogram[b] = 0;
+                for (int k = 0; k < 512; k++) histogram[bucket_of(g, j, k)]++;
+                for (int b = 0; b < 256; b++)
+                    if (histogram[b] > best_count) begin
+                        best_count = histogram[b];
+                        best_job = g;
+                        best_base = j;
+                        best_bucket = b;
+                    end
+            end
+        end
+        for (int k = 0; k < 512; k++) if (bucket_of(best_job, best_base, k) == best_bucket) beats.push_back(k);
+        $display("parity_meet: %s, base %0d, bucket %0d: %0d beats", job_label[best_job], best_base, best_bucket,
+                 beats.size());
+        if (beats.size() < 4) fail_now("bench: parity_meet: no bucket with four beats");
+
+        for (int o = MeetLow; o <= MeetHigh; o++)
+            for (int kind = 0; kind < 4; kind++) begin
+                plan_offset[(o % 2 + 2) % 2].push_back(o);
+                plan_kind[(o % 2 + 2) % 2].push_back(kind);
+            end
+        meet_kind.delete();
+        meet_offset.delete();
+        meet_result.delete();
+        step(StepWrite, AddrParityInject, {16'h0, best_bucket[7:0], 1'b0, best_base[2:0], 4'b0001},
+             "parity_meet, PARITY_INJECT");
+
+        // One phase a load; each load starts as rst_n rises and is dropped by the next reset
+        aligned = 0;
+        loads = 0;
+        while (plan_offset[0].size() > 0 || plan_offset[1].size() > 0) begin
+            if (++loads > 10) fail_now("bench: parity_meet: sweep not done in 10 loads");
+            base_hold = 1;
+            core_reset(aligned, 0);
+            s = add_slot(best_job);
+            base_release = s + 1;
+            feed_until(s, beats[0] + 1);
+            base_ready_parity(ready_parity);
+            phase = (ready_parity + 1) % 2;
+            if (ready_parity == 1) $display("[%0d] parity_meet: load %0d, beats on lite_clk edges", edge_count, loads);
+            else $display("[%0d] parity_meet: load %0d, beats on mid-cycle clk edges", edge_count, loads);
+            for (int e = 1; e < beats.size() && plan_offset[phase].size() > 0; e++) begin
+                feed_until(s, beats[e]);
+                meet_sample(s, beats[e], plan_kind[phase][0], plan_offset[phase][0], e == 1 ? 1 : 2, ready_parity);
+                void'(plan_offset[phase].pop_front());
+                void'(plan_kind[phase].pop_front());
+            end
+            if (plan_offset[phase].size() == 0) aligned = !aligned;
+        end
+        base_hold = 1;
+        core_reset(aligned, 0);
+        base_hold = 0;
+        step(StepWrite, AddrParityInject, 32'h0, "parity_meet, PARITY_INJECT cleared");
+
+        // One status edge and one count edge must explain every outcome
+        found = '{0, 0};
+        for (int which = 0; which < 2; which++)
+            for (int c = MeetLow - 4; c <= MeetHigh + 4; c++) begin
+                fits = 1;
+                foreach (meet_kind[n])
+                    if (meet_kind[n] % 2 == which && !meet_fits(meet_kind[n], meet_offset[n], meet_result[n], c)) fits = 0;
+                if (fits) begin
+                    found[which]++;
+                    edge_after[which] = c;
+                end
+            end
+        if (found[0] != 1 || found[1] != 1) begin
+            if (found[0] == 0) fail("parity_meet: no status edge fits the reads and the W1Cs with the failure winning");
+            if (found[1] == 0) fail("parity_meet: no count edge fits the reads and the clears with the clear winning");
+            if (found[0] > 1 || found[1] > 1) fail("bench: parity_meet: the sweep did not pin the status and count edges");
+        end else begin
+            hits = '{0, 0};
+            foreach (meet_kind[n])
+                if (meet_kind[n] <= MeetClear && meet_offset[n] == edge_after[meet_kind[n]] - 1) hits[meet_kind[n]]++;
+            $display("parity_meet: %0d samples in %0d loads; status set %0d and count %0d edges after the beat; %0d W1C and %0d clears on that edge",
+                     meet_kind.size(), loads, edge_after[0], edge_after[1], hits[0], hits[1]);
+            if (hits[0] == 0 || hits[1] == 0) fail("parity_meet: no W1C or no clear met a failure on its edge");
+        end
+        step(StepIdleEnd, 8'h0, 0, "parity_meet end");
+    endtask
+
+    // ------------------------------------------------------------------
     // Main
 
     initial begin : main
@@ -2535,6 +3180,7 @@
         if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
         if (!$value$plusargs("seed=%d", seed)) seed = 1;
         if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
+        flips_enabled = $test$plusargs("flips");
         $display("denc_tb: test %s, seed %0d, cases in %s", test_name, seed, case_dir);
 
         // A list of tests is separated by commas
@@ -2542,6 +3188,7 @@
         for (int k = 0; k <= test_name.len(); k++) begin
             if (k == test_name.len() || test_name[k] == ",") begin
                 if (test_name.substr(cut, k - 1) == "stop") foreach (stop_tests[n]) tests.push_back(stop_tests[n]);
+                else if (test_name.substr(cut, k - 1) == "parity") foreach (parity_tests[n]) tests.push_back(parity_tests[n]);
                 else tests.push_back(test_name.substr(cut, k - 1));
                 cut = k + 1;
             end
@@ -2557,6 +3204,7 @@
         repeat (4) @(negedge clk);
         lite_rst_n = 1'b1;
         armed = 1'b1;
+        if (flips_enabled && !flip_agent) fail_now("+flips given to a build without the flip agent");
 
         foreach (tests[k]) run_test(tests[k], k == 0);
         for (int k = 0; k < slot_count; k++) begin
--- /dev/null
+++ b/tb/denc_flip_agent.sv
@@ -0,0 +1,162 @@
+// Bit flips in the macro models' arrays for the bench's parity_flip cases
+module denc_flip_agent;
+
+    localparam int ClassIndex = 0;
+    localparam int ClassBank  = 1;
+    localparam int ClassTrace = 2;
+
+    // Each flip is made right after the job's write of its word. A job writes every trace
+    // address 8 times in each macro, one segment at a time, so the k-th write to an address
+    // since the counts were cleared belongs to load k / 8 and segment 2 (k mod 8) + macro.
+    // Index flips go in after the job's last index write (edge A + 6 of its 512th beat) and
+    // before the lookup's first read.
+
+    int         load_slot [$];
+    int         trace_writes [2][256];
+    bit         trace_pending [2];
+    logic [7:0] trace_pending_address [2];
+    bit         bank_pending [8];
+    logic [5:0] bank_pending_address [8];
+    bit         index_pending [4];
+    logic [7:0] index_pending_address [4];
+    int         index_slot = -1;
+    bit [255:0] index_flipped [4];
+
+    initial denc_tb.flip_agent = 1'b1;
+
+    function automatic void counts_clear();
+        load_slot.delete();
+        for (int m = 0; m < 2; m++) for (int a = 0; a < 256; a++) trace_writes[m][a] = 0;
+        for (int j = 0; j < 4; j++) index_flipped[j] = '0;
+        index_slot = -1;
+    endfunction
+
+    task automatic flip_trace(input int macro, input int address, input int position);
+        if (macro == 0)
+            denc_tb.dut.u_trace.u_trace0.u_ram.mem[address][position] = !denc_tb.dut.u_trace.u_trace0.u_ram.mem[address][position];
+        else
+            denc_tb.dut.u_trace.u_trace1.u_ram.mem[address][position] = !denc_tb.dut.u_trace.u_trace1.u_ram.mem[address][position];
+    endtask
+
+    // Bits 0 to 255 of a bank word, and from 256 on the bits of its parity word
+    task automatic flip_bank(input int macro, input int address, input int position);
+        int p;
+        p = position % 256;
+        case ({macro[2:0], position >= 256})
+            4'd0:  denc_tb.dut.u_lane0.u_bank_even.u_ram.mem[address][p] = !denc_tb.dut.u_lane0.u_bank_even.u_ram.mem[address][p];
+            4'd1:  denc_tb.dut.u_lane0.u_parity_even.u_ram.mem[address][p] = !denc_tb.dut.u_lane0.u_parity_even.u_ram.mem[address][p];
+            4'd2:  denc_tb.dut.u_lane0.u_bank_odd.u_ram.mem[address][p] = !denc_tb.dut.u_lane0.u_bank_odd.u_ram.mem[address][p];
+            4'd3:  denc_tb.dut.u_lane0.u_parity_odd.u_ram.mem[address][p] = !denc_tb.dut.u_lane0.u_parity_odd.u_ram.mem[address][p];
+            4'd4:  denc_tb.dut.u_lane1.u_bank_even.u_ram.mem[address][p] = !denc_tb.dut.u_lane1.u_bank_even.u_ram.mem[address][p];
+            4'd5:  denc_tb.dut.u_lane1.u_parity_even.u_ram.mem[address][p] = !denc_tb.dut.u_lane1.u_parity_even.u_ram.mem[address][p];
+            4'd6:  denc_tb.dut.u_lane1.u_bank_odd.u_ram.mem[address][p] = !denc_tb.dut.u_lane1.u_bank_odd.u_ram.mem[address][p];
+            4'd7:  denc_tb.dut.u_lane1.u_parity_odd.u_ram.mem[address][p] = !denc_tb.dut.u_lane1.u_parity_odd.u_ram.mem[address][p];
+            4'd8:  denc_tb.dut.u_lane2.u_bank_even.u_ram.mem[address][p] = !denc_tb.dut.u_lane2.u_bank_even.u_ram.mem[address][p];
+            4'd9:  denc_tb.dut.u_lane2.u_parity_even.u_ram.mem[address][p] = !denc_tb.dut.u_lane2.u_parity_even.u_ram.mem[address][p];
+            4'd10: denc_tb.dut.u_lane2.u_bank_odd.u_ram.mem[address][p] = !denc_tb.dut.u_lane2.u_bank_odd.u_ram.mem[address][p];
+            4'd11: denc_tb.dut.u_lane2.u_parity_odd.u_ram.mem[address][p] = !denc_tb.dut.u_lane2.u_parity_odd.u_ram.mem[address][p];
+            4'd12: denc_tb.dut.u_lane3.u_bank_even.u_ram.mem[address][p] = !denc_tb.dut.u_lane3.u_bank_even.u_ram.mem[address][p];
+            4'd13: denc_tb.dut.u_lane3.u_parity_even.u_ram.mem[address][p] = !denc_tb.dut.u_lane3.u_parity_even.u_ram.mem[address][p];
+            4'd14: denc_tb.dut.u_lane3.u_bank_odd.u_ram.mem[address][p] = !denc_tb.dut.u_lane3.u_bank_odd.u_ram.mem[address][p];
+            default: denc_tb.dut.u_lane3.u_parity_odd.u_ram.mem[address][p] = !denc_tb.dut.u_lane3.u_parity_odd.u_ram.mem[address][p];
+        endcase
+    endtask
+
+    task automatic flip_index(input int macro, input int address, input int position);
+        case (macro)
+            0: denc_tb.dut.u_lookup.u_index0.u_ram.mem[address][position] = !denc_tb.dut.u_lookup.u_index0.u_ram.mem[address][position];
+            1: denc_tb.dut.u_lookup.u_index1.u_ram.mem[address][position] = !denc_tb.dut.u_lookup.u_index1.u_ram.mem[address][position];
+            2: denc_tb.dut.u_lookup.u_index2.u_ram.mem[address][position] = !denc_tb.dut.u_lookup.u_index2.u_ram.mem[address][position];
+            default: denc_tb.dut.u_lookup.u_index3.u_ram.mem[address][position] = !denc_tb.dut.u_lookup.u_index3.u_ram.mem[address][position];
+        endcase
+    endtask
+
+    // The flips of slot s's job that match a class, macro, segment and address
+    task automatic flips_of(input int s, input int class_number, input int macro, input int segment, input int address);
+        int          g;
+        logic [31:0] d;
+        g = denc_tb.slot_job[s];
+        for (int f = 0; f < denc_tb.job_flip_count[g]; f++) begin
+            d = denc_tb.job_flip[g][f];
+            if (d[31:30] != class_number || d[29:27] != macro || d[22:15] != address) continue;
+            if (class_number == ClassTrace && d[26:23] != segment) continue;
+            if (class_number == ClassTrace) flip_trace(macro, address, d[14:6]);
+            else if (class_number == ClassBank) flip_bank(macro, address, d[14:6]);
+            else flip_index(macro, address, d[14:6]);
+            denc_tb.flips_made++;
+            $display("[%0d] slot %0d (%s): flip class %0d macro %0d segment %0d address %0d bit %0d",
+                     denc_tb.edge_count, s, denc_tb.job_label[g], class_number, macro, segment, address, d[14:6]);
+            if (class_number == ClassIndex) index_flipped[macro][address] = 1;
+        end
+    endtask
+
+    // The bench numbers its slots from 0 again at each test, with no job outstanding, so the
+    // counts start afresh whenever it has no slot.
+    always @(negedge denc_tb.clk) begin : agent
+        int k;
+        if (denc_tb.rst_n !== 1'b1 || denc_tb.slot_count == 0) begin
+            counts_clear();
+            trace_pending = '{0, 0};
+            bank_pending = '{default: 0};
+            index_pending = '{default: 0};
+        end else begin
+            // Writes made on the last rising edge
+            for (int m = 0; m < 2; m++) begin
+                if (!trace_pending[m]) continue;
+                k = trace_writes[m][trace_pending_address[m]];
+                trace_writes[m][trace_pending_address[m]] = k + 1;
+                if (k / 8 >= load_slot.size()) denc_tb.fail($sformatf("bench: trace write to macro %0d with no job loaded", m));
+                else flips_of(load_slot[k / 8], ClassTrace, m, 2 * (k % 8) + m, trace_pending_address[m]);
+            end
+            for (int n = 0; n < 8; n++)
+                if (bank_pending[n] && load_slot.size() > 0) flips_of(load_slot[$], ClassBank, n, 0, bank_pending_address[n]);
+            for (int j = 0; j < 4; j++)
+                if (index_pending[j] && index_flipped[j][index_pending_address[j]])
+                    denc_tb.fail($sformatf("bench: index %0d word %0d written after its flip", j, index_pending_address[j]));
+
+            // A load starts, and the load under way has written its last index word
+            if (denc_tb.base_slot < denc_tb.slot_count && denc_tb.slot_first_base[denc_tb.base_slot] == denc_tb.edge_count) begin
+                load_slot.push_back(denc_tb.base_slot);
+                for (int j = 0; j < 4; j++) index_flipped[j] = '0;
+                index_slot = denc_tb.base_slot;
+            end
+            if (index_slot >= 0 && denc_tb.slot_loaded[index_slot] >= 0 &&
+                denc_tb.edge_count == denc_tb.slot_loaded[index_slot] + 6) begin
+                for (int j = 0; j < 4; j++)
+                    for (int a = 0; a < 256; a++) flips_of(index_slot, ClassIndex, j, 0, a);
+                index_slot = -1;
+            end
+
+            // Writes on the next rising edge
+            trace_pending[0] = denc_tb.dut.u_trace.u_trace0.u_ram.ce_in === 1'b1 && denc_tb.dut.u_trace.u_trace0.u_ram.we_in === 1'b1;
+            trace_pending_address[0] = denc_tb.dut.u_trace.u_trace0.u_ram.addr_in;
+            trace_pending[1] = denc_tb.dut.u_trace.u_trace1.u_ram.ce_in === 1'b1 && denc_tb.dut.u_trace.u_trace1.u_ram.we_in === 1'b1;
+            trace_pending_address[1] = denc_tb.dut.u_trace.u_trace1.u_ram.addr_in;
+            bank_pending[0] = denc_tb.dut.u_lane0.u_bank_even.u_ram.ce_in === 1'b1 && denc_tb.dut.u_lane0.u_bank_even.u_ram.we_in === 1'b1;
+            bank_pending_address[0] = denc_tb.dut.u_lane0.u_bank_even.u_ram.addr_in;
+            bank_pending[1] = denc_tb.dut.u_lane0.u_bank_odd.u_ram.ce_in === 1'b1 && denc_tb.dut.u_lane0.u_bank_odd.u_ram.we_in === 1'b1;
+            bank_pending_address[1] = denc_tb.dut.u_lane0.u_bank_odd.u_ram.addr_in;
+            bank_pending[2] = denc_tb.dut.u_lane1.u_bank_even.u_ram.ce_in === 1'b1 && denc_tb.dut.u_lane1.u_bank_even.u_ram.we_in === 1'b1;
+            bank_pending_address[2] = denc_tb.dut.u_lane1.u_bank_even.u_ram.addr_in;
+            bank_pending[3] = denc_tb.dut.u_lane1.u_bank_odd.u_ram.ce_in === 1'b1 && denc_tb.dut.u_lane1.u_bank_odd.u_ram.we_in === 1'b1;
+            bank_pending_address[3] = denc_tb.dut.u_lane1.u_bank_odd.u_ram.addr_in;
+            bank_pending[4] = denc_tb.dut.u_lane2.u_bank_even.u_ram.ce_in === 1'b1 && denc_tb.dut.u_lane2.u_bank_even.u_ram.we_in === 1'b1;
+            bank_pending_address[4] = denc_tb.dut.u_lane2.u_bank_even.u_ram.addr_in;
+            bank_pending[5] = denc_tb.dut.u_lane2.u_bank_odd.u_ram.ce_in === 1'b1 && denc_tb.dut.u_lane2.u_bank_odd.u_ram.we_in === 1'b1;
+            bank_pending_address[5] = denc_tb.dut.u_lane2.u_bank_odd.u_ram.addr_in;
+            bank_pending[6] = denc_tb.dut.u_lane3.u_bank_even.u_ram.ce_in === 1'b1 && denc_tb.dut.u_lane3.u_bank_even.u_ram.we_in === 1'b1;
+            bank_pending_address[6] = denc_tb.dut.u_lane3.u_bank_even.u_ram.addr_in;
+            bank_pending[7] = denc_tb.dut.u_lane3.u_bank_odd.u_ram.ce_in === 1'b1 && denc_tb.dut.u_lane3.u_bank_odd.u_ram.we_in === 1'b1;
+            bank_pending_address[7] = denc_tb.dut.u_lane3.u_bank_odd.u_ram.addr_in;
+            index_pending[0] = denc_tb.dut.u_lookup.u_index0.u_ram.ce_in === 1'b1 && denc_tb.dut.u_lookup.u_index0.u_ram.we_in === 1'b1;
+            index_pending_address[0] = denc_tb.dut.u_lookup.u_index0.u_ram.addr_in;
+            index_pending[1] = denc_tb.dut.u_lookup.u_index1.u_ram.ce_in === 1'b1 && denc_tb.dut.u_lookup.u_index1.u_ram.we_in === 1'b1;
+            index_pending_address[1] = denc_tb.dut.u_lookup.u_index1.u_ram.addr_in;
+            index_pending[2] = denc_tb.dut.u_lookup.u_index2.u_ram.ce_in === 1'b1 && denc_tb.dut.u_lookup.u_index2.u_ram.we_in === 1'b1;
+            index_pending_address[2] = denc_tb.dut.u_lookup.u_index2.u_ram.addr_in;
+            index_pending[3] = denc_tb.dut.u_lookup.u_index3.u_ram.ce_in === 1'b1 && denc_tb.dut.u_lookup.u_index3.u_ram.we_in === 1'b1;
+            index_pending_address[3] = denc_tb.dut.u_lookup.u_index3.u_ram.addr_in;
+        end
+    end
+
+endmodule
