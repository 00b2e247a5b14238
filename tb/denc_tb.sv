// Self-checking top-level testbench of the DENC block
`timescale 1ns/1ps

module denc_tb;

    localparam int MaxJobs   = 8;
    localparam int MaxSlots  = 16;
    localparam int MaxOps    = MaxJobs * 4096;
    localparam int MetaWords = 4 + 8 * MaxJobs;
    localparam int History   = 64;
    localparam int JobLimit  = 5500;

    localparam logic [7:0] AddrCtrl       = 8'h00;
    localparam logic [7:0] AddrLitWeight  = 8'h04;
    localparam logic [7:0] AddrCopyWeight = 8'h08;
    localparam logic [7:0] AddrStatus     = 8'h0C;
    localparam logic [7:0] AddrJobs       = 8'h10;
    localparam logic [7:0] AddrDropped    = 8'h14;
    localparam logic [7:0] AddrCopies     = 8'h18;
    localparam logic [7:0] AddrLiterals   = 8'h1C;
    localparam logic [7:0] AddrId         = 8'h20;
    localparam logic [7:0] AddrConfig     = 8'h24;

    localparam logic [1:0] Okay   = 2'b00;
    localparam logic [1:0] SlvErr = 2'b10;

    // Stall channels
    localparam int ChannelBase   = 0;
    localparam int ChannelTarget = 1;
    localparam int ChannelSink   = 2;
    localparam int ChannelLite   = 3;

    // Counters kept by the bench, in register order from JOBS
    localparam int CountJobs     = 0;
    localparam int CountCopies   = 1;
    localparam int CountLiterals = 2;

    // Run options
    real   period_ns = 1.25;
    string test_name = "workload";
    string case_dir = "tests/cases";
    int    seed = 1;

    // Clocks from one source: lite_clk rises with every odd clk edge
    logic clk = 1'b0;
    logic lite_clk = 1'b0;
    int   edge_count = 0;

    initial begin : clock_source
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
        forever begin
            #(period_ns / 2.0);
            edge_count = edge_count + 1;
            lite_clk = edge_count[0];
            clk = 1'b1;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    // Ports
    logic         rst_n = 1'b0;
    logic         lite_rst_n = 1'b0;
    logic [255:0] base_tdata = '0;
    logic         base_tvalid = 1'b0;
    logic         base_tlast = 1'b0;
    wire          base_tready;
    logic [63:0]  target_tdata = '0;
    logic         target_tvalid = 1'b0;
    logic         target_tlast = 1'b0;
    wire          target_tready;
    wire  [63:0]  ops_tdata;
    wire          ops_tvalid;
    wire          ops_tlast;
    logic         ops_tready = 1'b0;
    wire  [7:0]   lite_awaddr;
    wire          lite_awvalid;
    wire          lite_awready;
    wire  [31:0]  lite_wdata;
    wire  [3:0]   lite_wstrb;
    wire          lite_wvalid;
    wire          lite_wready;
    wire  [1:0]   lite_bresp;
    wire          lite_bvalid;
    wire          lite_bready;
    wire  [7:0]   lite_araddr;
    wire          lite_arvalid;
    wire          lite_arready;
    wire  [31:0]  lite_rdata;
    wire  [1:0]   lite_rresp;
    wire          lite_rvalid;
    wire          lite_rready;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;

    logic armed = 1'b0;
    bit   go [4];

    denc dut (
        .clk           (clk),
        .lite_clk      (lite_clk),
        .rst_n         (rst_n),
        .lite_rst_n    (lite_rst_n),
        .base_tdata    (base_tdata),
        .base_tvalid   (base_tvalid),
        .base_tlast    (base_tlast),
        .base_tready   (base_tready),
        .target_tdata  (target_tdata),
        .target_tvalid (target_tvalid),
        .target_tlast  (target_tlast),
        .target_tready (target_tready),
        .ops_tdata     (ops_tdata),
        .ops_tvalid    (ops_tvalid),
        .ops_tlast     (ops_tlast),
        .ops_tready    (ops_tready),
        .lite_awaddr   (lite_awaddr),
        .lite_awvalid  (lite_awvalid),
        .lite_awready  (lite_awready),
        .lite_wdata    (lite_wdata),
        .lite_wstrb    (lite_wstrb),
        .lite_wvalid   (lite_wvalid),
        .lite_wready   (lite_wready),
        .lite_bresp    (lite_bresp),
        .lite_bvalid   (lite_bvalid),
        .lite_bready   (lite_bready),
        .lite_araddr   (lite_araddr),
        .lite_arvalid  (lite_arvalid),
        .lite_arready  (lite_arready),
        .lite_rdata    (lite_rdata),
        .lite_rresp    (lite_rresp),
        .lite_rvalid   (lite_rvalid),
        .lite_rready   (lite_rready),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    denc_tb_lite u_lite (
        .clk          (clk),
        .lite_clk     (lite_clk),
        .lite_rst_n   (lite_rst_n),
        .edge_count   (edge_count),
        .armed        (armed),
        .response_go  (go[ChannelLite]),
        .lite_awaddr  (lite_awaddr),
        .lite_awvalid (lite_awvalid),
        .lite_awready (lite_awready),
        .lite_wdata   (lite_wdata),
        .lite_wstrb   (lite_wstrb),
        .lite_wvalid  (lite_wvalid),
        .lite_wready  (lite_wready),
        .lite_bresp   (lite_bresp),
        .lite_bvalid  (lite_bvalid),
        .lite_bready  (lite_bready),
        .lite_araddr  (lite_araddr),
        .lite_arvalid (lite_arvalid),
        .lite_arready (lite_arready),
        .lite_rdata   (lite_rdata),
        .lite_rresp   (lite_rresp),
        .lite_rvalid  (lite_rvalid),
        .lite_rready  (lite_rready)
    );

    // ------------------------------------------------------------------
    // Errors and the end of a run

    int    error_count = 0;
    string first_error = "";
    int    watchdog_limit = 20000;
    int    progress_edge = 0;

    function automatic void fail(input string message);
        error_count++;
        if (error_count == 1) first_error = message;
        if (error_count <= 20) $display("[%0d] ERROR %s", edge_count, message);
    endfunction

    task automatic finish_run();
        int    errors;
        string reason;
        errors = error_count + u_lite.error_count;
        reason = (error_count > 0) ? first_error : u_lite.first_error;
        $display("FIGURE cycles %0d", edge_count);
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL %0d errors, first: %s", errors, reason);
            $fatal(1, "test %s failed", test_name);
        end
    endtask

    task automatic fail_now(input string message);
        fail(message);
        finish_run();
    endtask

    // ------------------------------------------------------------------
    // Cases

    logic [255:0] base_mem   [0:MaxJobs*512-1];
    logic [63:0]  target_mem [0:MaxJobs*512-1];
    logic [64:0]  ops_mem    [0:MaxOps-1];
    logic [31:0]  meta_mem   [0:MetaWords-1];

    string job_label       [MaxJobs];
    int    job_ops_first   [MaxJobs];
    int    job_ops_count   [MaxJobs];
    int    job_dropped     [MaxJobs];
    int    job_copies      [MaxJobs];
    int    job_literals    [MaxJobs];
    int    job_second      [MaxJobs];
    int    job_lit_weight  [MaxJobs];
    int    job_copy_weight [MaxJobs];
    int    jobs_loaded = 0;
    int    ops_loaded = 0;
    int    match_len = 0;

    function automatic int count_data_lines(input string path);
        int    fd;
        int    count;
        string line;
        fd = $fopen(path, "r");
        if (fd == 0) return -1;
        count = 0;
        while ($fgets(line, fd) > 0) begin
            if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
            if (line.len() > 0 && line[0] != "\n" && line[0] != " " && line[0] != "\r") count++;
        end
        $fclose(fd);
        return count;
    endfunction

    function automatic logic [7:0] base_byte(input int job, input int base, input int offset);
        logic [255:0] beat;
        beat = base_mem[job * 512 + offset / 8];
        return beat[64 * base + 8 * (offset % 8) +: 8];
    endfunction

    function automatic logic [7:0] target_byte(input int job, input int position);
        logic [63:0] beat;
        beat = target_mem[job * 512 + position / 8];
        return beat[8 * (position % 8) +: 8];
    endfunction

    // Checks one operation against the bases and the target; returns the next position or -1
    function automatic int rebuild_step(input int job, input int position, input logic [64:0] operation,
                                        output string problem);
        logic [63:0] data;
        int          at;
        int          length;
        int          offset;
        int          base;
        int          next;
        data = operation[63:0];
        at = int'(data[43:32]);
        problem = "";
        if (at != position) begin
            problem = $sformatf("starts at position %0d, expected %0d", at, position);
            return -1;
        end
        if (data[63]) begin
            length = int'(data[7:0]);
            offset = int'(data[19:8]);
            base = int'(data[21:20]);
            if (data[62:44] != 0 || data[31:22] != 0) begin
                problem = "copy with reserved bits set";
                return -1;
            end
            if (length < 4 || length > match_len) begin
                problem = $sformatf("copy length %0d outside 4 to %0d", length, match_len);
                return -1;
            end
            if (offset + length > 4096) begin
                problem = $sformatf("copy past the base end (offset %0d, length %0d)", offset, length);
                return -1;
            end
            if (position / 256 != (position + length - 1) / 256) begin
                problem = $sformatf("copy of %0d bytes crosses a segment end", length);
                return -1;
            end
            for (int m = 0; m < length; m++) begin
                if (base_byte(job, base, offset + m) !== target_byte(job, position + m)) begin
                    problem = $sformatf("copy from base %0d offset %0d differs from the target at position %0d",
                                        base, offset, position + m);
                    return -1;
                end
            end
            next = position + length;
        end else begin
            if (data[62:44] != 0 || data[31:8] != 0) begin
                problem = "literal with reserved bits set";
                return -1;
            end
            if (data[7:0] !== target_byte(job, position)) begin
                problem = $sformatf("literal 0x%02x differs from target byte 0x%02x", data[7:0],
                                    target_byte(job, position));
                return -1;
            end
            next = position + 1;
        end
        if (operation[64] != (next == 4096)) begin
            if (operation[64]) problem = "ops_tlast before the target end";
            else problem = "no ops_tlast at the target end";
            return -1;
        end
        return next;
    endfunction

    task automatic load_case(input string name, output int first);
        string stem;
        int    count;
        int    total;
        int    lines;
        int    position;
        string problem;
        stem = {case_dir, "/", name};
        first = jobs_loaded;

        for (int k = 0; k < MetaWords; k++) meta_mem[k] = '1;
        if (count_data_lines({stem, ".meta.hex"}) < 4) fail_now({"case file missing or short: ", stem, ".meta.hex"});
        $readmemh({stem, ".meta.hex"}, meta_mem);
        count = meta_mem[0];
        if (count < 1 || jobs_loaded + count > MaxJobs) fail_now($sformatf("%s: %0d jobs, bench holds %0d more",
                                                                            name, count, MaxJobs - jobs_loaded));
        if (count_data_lines({stem, ".meta.hex"}) != 4 + 8 * count) fail_now({name, ".meta.hex: wrong length"});
        if (match_len == 0) match_len = meta_mem[3];
        if (match_len != meta_mem[3] || match_len < 16 || match_len > 32)
            fail_now($sformatf("%s made for MATCH_LEN %0d", name, meta_mem[3]));

        total = 0;
        for (int j = 0; j < count; j++) total += meta_mem[4 + 8 * j];
        if (ops_loaded + total > MaxOps) fail_now({name, ": too many operations for the bench"});
        lines = count_data_lines({stem, ".bases.hex"});
        if (lines != 512 * count) fail_now($sformatf("%s.bases.hex has %0d lines, expected %0d", name, lines, 512 * count));
        lines = count_data_lines({stem, ".target.hex"});
        if (lines != 512 * count) fail_now($sformatf("%s.target.hex has %0d lines, expected %0d", name, lines, 512 * count));
        lines = count_data_lines({stem, ".ops.hex"});
        if (lines != total) fail_now($sformatf("%s.ops.hex has %0d lines, expected %0d", name, lines, total));

        $readmemh({stem, ".bases.hex"}, base_mem, jobs_loaded * 512, (jobs_loaded + count) * 512 - 1);
        $readmemh({stem, ".target.hex"}, target_mem, jobs_loaded * 512, (jobs_loaded + count) * 512 - 1);
        $readmemh({stem, ".ops.hex"}, ops_mem, ops_loaded, ops_loaded + total - 1);

        for (int j = 0; j < count; j++) begin
            int g;
            g = jobs_loaded + j;
            job_label[g]       = $sformatf("%s job %0d", name, j);
            job_ops_first[g]   = ops_loaded;
            job_ops_count[g]   = meta_mem[4 + 8 * j];
            job_dropped[g]     = meta_mem[5 + 8 * j];
            job_copies[g]      = meta_mem[6 + 8 * j];
            job_literals[g]    = meta_mem[7 + 8 * j];
            job_second[g]      = meta_mem[8 + 8 * j];
            job_lit_weight[g]  = meta_mem[10 + 8 * j];
            job_copy_weight[g] = meta_mem[11 + 8 * j];
            if (job_copies[g] + job_literals[g] != job_ops_count[g])
                fail_now({job_label[g], ": copies and literals do not add up to the operations"});

            // The expected stream must itself rebuild the target
            position = 0;
            for (int k = 0; k < job_ops_count[g]; k++) begin
                position = rebuild_step(g, position, ops_mem[ops_loaded + k], problem);
                if (position < 0) fail_now($sformatf("%s.ops.hex, %s, operation %0d: %s", name, job_label[g], k, problem));
            end
            ops_loaded += job_ops_count[g];
        end
        jobs_loaded += count;
        $display("case %s: %0d jobs, %0d operations, MATCH_LEN %0d", name, count, total, match_len);
    endtask

    // ------------------------------------------------------------------
    // Slots: jobs in the order the bench sends them

    int      slot_job            [MaxSlots];
    int      slot_base_limit     [MaxSlots];
    bit      slot_bad_base_last  [MaxSlots];
    bit      slot_bad_target_last[MaxSlots];
    bit [511:0] slot_base_flip   [MaxSlots];
    bit [511:0] slot_target_flip [MaxSlots];
    int      slot_base_beats     [MaxSlots];
    int      slot_target_beats   [MaxSlots];
    int      slot_ops            [MaxSlots];
    int      slot_position       [MaxSlots];
    int      slot_mismatches     [MaxSlots];
    int      slot_copies         [MaxSlots];
    int      slot_first_base     [MaxSlots];
    int      slot_loaded         [MaxSlots];
    int      slot_first_target   [MaxSlots];
    int      slot_last_op        [MaxSlots];
    bit      slot_done           [MaxSlots];
    bit      slot_dropped        [MaxSlots];
    bit [4095:0] slot_pause_at   [MaxSlots];
    int      slot_count = 0;
    int      base_release = 0;
    int      target_release = 0;
    int      base_slot = 0;
    int      target_slot = 0;
    int      ops_slot = 0;

    function automatic int add_slot(input int job);
        int s;
        s = slot_count;
        if (s >= MaxSlots) begin
            fail("bench: too many slots");
            return MaxSlots - 1;
        end
        slot_job[s] = job;
        slot_base_limit[s] = 512;
        slot_bad_base_last[s] = 0;
        slot_bad_target_last[s] = 0;
        slot_base_flip[s] = '0;
        slot_target_flip[s] = '0;
        slot_base_beats[s] = 0;
        slot_target_beats[s] = 0;
        slot_ops[s] = 0;
        slot_position[s] = 0;
        slot_mismatches[s] = 0;
        slot_copies[s] = 0;
        slot_first_base[s] = -1;
        slot_loaded[s] = -1;
        slot_first_target[s] = -1;
        slot_last_op[s] = -1;
        slot_done[s] = 0;
        slot_dropped[s] = 0;
        slot_pause_at[s] = '0;
        slot_count = s + 1;
        return s;
    endfunction

    function automatic void release_slot(input int s);
        if (base_release < s + 1) base_release = s + 1;
        if (target_release < s + 1) target_release = s + 1;
    endfunction

    // ------------------------------------------------------------------
    // Random stalls, drawn on the falling edge for the next rising edge

    int stall_percent    [4] = '{100, 100, 100, 100};
    int stall_burst_rate [4] = '{0, 0, 0, 0};
    int stall_burst_max  [4] = '{1, 1, 1, 1};
    int stall_left       [4] = '{0, 0, 0, 0};
    bit seeded = 0;

    initial for (int c = 0; c < 4; c++) go[c] = 1;

    always @(negedge clk) begin : stall_draws
        if (!seeded) begin
            void'($urandom(seed));
            seeded = 1;
        end
        for (int c = 0; c < 4; c++) begin
            if (stall_left[c] > 0) begin
                stall_left[c]--;
                go[c] = 0;
            end else if (stall_burst_rate[c] > 0 && $urandom_range(999, 0) < stall_burst_rate[c]) begin
                stall_left[c] = $urandom_range(stall_burst_max[c], 1) - 1;
                go[c] = 0;
            end else begin
                go[c] = $urandom_range(99, 0) < stall_percent[c];
            end
        end
    end

    function automatic void set_stalls(input int channel, input int percent, input int burst_rate, input int burst_max);
        stall_percent[channel] = percent;
        stall_burst_rate[channel] = burst_rate;
        stall_burst_max[channel] = burst_max;
    endfunction

    // ------------------------------------------------------------------
    // Register values as the bench last wrote them

    int shadow_enable = 1;
    int shadow_lit = 9;
    int shadow_copy = 24;
    bit expect_base_framing = 0;
    bit expect_target_framing = 0;

    // ------------------------------------------------------------------
    // Base source

    bit base_hold = 0;
    bit base_exact_spacing = 0;
    int base_low_edges = 0;
    int last_base_accept = -100;
    int dropped_expected = 0;

    always @(posedge clk) begin : base_source
        bit accepted;
        int s;
        int beat;
        accepted = (base_tvalid === 1'b1) && (base_tready === 1'b1);
        base_low_edges = (rst_n === 1'b1) ? 0 : base_low_edges + 1;

        if (base_low_edges >= 2 && base_tready !== 1'b0) fail("base_tready not low during rst_n");
        if (armed && base_low_edges == 0 && $isunknown(base_tready)) fail("base_tready unknown");

        if (accepted && base_low_edges < 2) begin
            s = base_slot;
            if (s >= slot_count) begin
                fail("base beat accepted with no job offered");
            end else begin
                beat = slot_base_beats[s];
                if (beat == 0) begin
                    slot_first_base[s] = edge_count;
                    if (shadow_lit != job_lit_weight[slot_job[s]] || shadow_copy != job_copy_weight[slot_job[s]])
                        fail($sformatf("bench: slot %0d started with weights %0d/%0d, its case needs %0d/%0d", s,
                                       shadow_lit, shadow_copy, job_lit_weight[slot_job[s]], job_copy_weight[slot_job[s]]));
                end else begin
                    if (edge_count - last_base_accept < 2)
                        fail($sformatf("slot %0d: base beats %0d and %0d accepted on consecutive edges", s, beat - 1, beat));
                    else if (base_exact_spacing && edge_count - last_base_accept != 2)
                        fail($sformatf("slot %0d: base beat %0d accepted %0d cycles after the previous one with the source valid",
                                       s, beat, edge_count - last_base_accept));
                end
                last_base_accept = edge_count;
                slot_base_beats[s] = beat + 1;
                progress_edge = edge_count;
                if (beat == 511) begin
                    slot_loaded[s] = edge_count;
                    dropped_expected += job_dropped[slot_job[s]];
                    base_slot = s + 1;
                end
            end
        end

        // The load under way is dropped with the reset
        if (base_low_edges == 1) begin
            base_slot = slot_count;
            dropped_expected = 0;
            last_base_accept = -100;
        end

        if (base_low_edges > 0) begin
            if (base_low_edges >= 4) base_tvalid <= 1'b0;
        end else if (base_tvalid && !accepted) begin
            // held until taken
        end else if (base_slot < slot_count && base_slot < base_release && !base_hold && go[ChannelBase] &&
                     slot_base_beats[base_slot] < slot_base_limit[base_slot]) begin
            s = base_slot;
            beat = slot_base_beats[s];
            base_tvalid <= 1'b1;
            base_tdata  <= base_mem[slot_job[s] * 512 + beat];
            base_tlast  <= (slot_bad_base_last[s] ? beat == 100 : beat == 511) ^ slot_base_flip[s][beat];
        end else begin
            base_tvalid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Target source

    bit target_hold = 0;
    int target_low_edges = 0;
    int last_target_accept = -100;
    int target_beats_total = 0;

    always @(posedge clk) begin : target_source
        bit accepted;
        int s;
        int beat;
        accepted = (target_tvalid === 1'b1) && (target_tready === 1'b1);
        target_low_edges = (rst_n === 1'b1) ? 0 : target_low_edges + 1;

        if (target_low_edges >= 2 && target_tready !== 1'b0) fail("target_tready not low during rst_n");
        if (armed && target_low_edges == 0 && $isunknown(target_tready)) fail("target_tready unknown");

        if (accepted && target_low_edges < 2) begin
            s = target_slot;
            if (s >= slot_count) begin
                fail("target beat accepted with no job offered");
            end else begin
                beat = slot_target_beats[s];
                if (slot_loaded[s] < 0 || slot_loaded[s] >= edge_count)
                    fail($sformatf("slot %0d (%s): target beat %0d accepted before the job's 512 base beats",
                                   s, job_label[slot_job[s]], beat));
                if (beat == 0) slot_first_target[s] = edge_count;
                last_target_accept = edge_count;
                slot_target_beats[s] = beat + 1;
                target_beats_total++;
                progress_edge = edge_count;
                if (beat == 511) target_slot = s + 1;
            end
        end

        if (target_low_edges == 1) target_slot = slot_count;

        if (target_low_edges > 0) begin
            if (target_low_edges >= 4) target_tvalid <= 1'b0;
        end else if (target_tvalid && !accepted) begin
            // held until taken
        end else if (target_slot < slot_count && target_slot < target_release && !target_hold &&
                     go[ChannelTarget]) begin
            s = target_slot;
            beat = slot_target_beats[s];
            target_tvalid <= 1'b1;
            target_tdata  <= target_mem[slot_job[s] * 512 + beat];
            target_tlast <= (!slot_bad_target_last[s] && beat == 511) ^ slot_target_flip[s][beat];
        end else begin
            target_tvalid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Operation sink: compares with the case file and rebuilds the target

    bit          sink_hold = 0;
    int          sink_pause = 0;
    int          sink_stop_slot = -1;
    int          sink_stop_count = 0;
    int          sink_open_edge = -1;
    int          last_op_edge = -100;
    int          pause_length = 100;
    int          pause_count = 0;
    int          pause_start [64];
    int          pause_position [64];
    int          pause_target_from [64];
    int          pause_target [64];
    int          ops_low_edges = 0;
    bit          ops_waiting = 0;
    logic [64:0] ops_waiting_value;
    int unsigned total_count [3] = '{0, 0, 0};
    int unsigned count_history [3][History];
    int unsigned clear_base [3][4];
    bit [3:0]    clear_possible = 4'b0001;
    int          dropped_clear_base = 0;

    initial begin
        for (int c = 0; c < 3; c++) begin
            for (int k = 0; k < History; k++) count_history[c][k] = 0;
            for (int k = 0; k < 4; k++) clear_base[c][k] = 0;
        end
    end

    always @(posedge clk) begin : ops_sink
        bit          taken;
        logic [64:0] got;
        logic [64:0] expected;
        int          s;
        int          job;
        int          index;
        int          next;
        string       problem;
        taken = (ops_tvalid === 1'b1) && (ops_tready === 1'b1);
        got = {ops_tlast, ops_tdata};
        ops_low_edges = (rst_n === 1'b1) ? 0 : ops_low_edges + 1;

        if (ops_low_edges >= 2 && ops_tvalid !== 1'b0) fail("ops_tvalid not low during rst_n");
        if (armed && ops_low_edges == 0) begin
            if ($isunknown(ops_tvalid)) fail("ops_tvalid unknown");
            if (ops_tvalid === 1'b1 && $isunknown(got)) fail("ops_tdata or ops_tlast unknown while ops_tvalid");
            if (ops_tvalid === 1'b0 && ops_tlast !== 1'b0) fail("ops_tlast not low while ops_tvalid is low");
            if (ops_waiting && (ops_tvalid !== 1'b1 || got !== ops_waiting_value))
                fail("operation dropped or changed before ops_tready");
        end
        ops_waiting = (ops_tvalid === 1'b1) && !taken && ops_low_edges == 0;
        ops_waiting_value = got;

        if (taken && ops_low_edges < 2) begin
            s = ops_slot;
            progress_edge = edge_count;
            last_op_edge = edge_count;
            if (s >= slot_count) begin
                fail($sformatf("operation 0x%017x sent with no job outstanding", got));
            end else begin
                job = slot_job[s];
                index = slot_ops[s];
                if (index >= job_ops_count[job]) begin
                    if (slot_mismatches[s] < 3)
                        fail($sformatf("slot %0d (%s): operation %0d beyond the expected %0d: 0x%017x",
                                       s, job_label[job], index, job_ops_count[job], got));
                    slot_mismatches[s]++;
                end else begin
                    expected = ops_mem[job_ops_first[job] + index];
                    if (got !== expected) begin
                        if (slot_mismatches[s] < 3)
                            fail($sformatf("slot %0d (%s): operation %0d is 0x%017x, expected 0x%017x",
                                           s, job_label[job], index, got, expected));
                        slot_mismatches[s]++;
                    end
                end
                if (slot_position[s] >= 0) begin
                    next = rebuild_step(job, slot_position[s], got, problem);
                    if (next < 0)
                        fail($sformatf("slot %0d (%s): operation %0d does not rebuild the target: %s",
                                       s, job_label[job], index, problem));
                    slot_position[s] = next;
                end
                slot_ops[s] = index + 1;
                if (s == sink_stop_slot && slot_ops[s] == sink_stop_count) sink_hold = 1;
                if (slot_pause_at[s][got[43:32]] && pause_count < 64) begin
                    sink_pause = pause_length;
                    pause_start[pause_count] = edge_count;
                    pause_position[pause_count] = int'(got[43:32]);
                    pause_target_from[pause_count] = target_beats_total;
                    pause_target[pause_count] = -1;
                    pause_count++;
                end
                if (got[63]) begin
                    slot_copies[s]++;
                    total_count[CountCopies]++;
                end else begin
                    total_count[CountLiterals]++;
                end
                if (ops_tlast === 1'b1) begin
                    total_count[CountJobs]++;
                    slot_last_op[s] = edge_count;
                    slot_done[s] = 1;
                    if (index + 1 != job_ops_count[job] || slot_copies[s] != job_copies[job])
                        fail($sformatf("slot %0d (%s): %0d operations with %0d copies, expected %0d with %0d",
                                       s, job_label[job], index + 1, slot_copies[s], job_ops_count[job], job_copies[job]));
                    ops_slot = s + 1;
                end
            end
        end

        // Jobs under way are dropped with the reset, and the counters start again
        if (ops_low_edges == 1) begin
            for (int k = ops_slot; k < slot_count; k++) if (!slot_done[k]) slot_dropped[k] = 1;
            ops_slot = slot_count;
            for (int c = 0; c < 3; c++) begin
                total_count[c] = 0;
                for (int k = 0; k < 4; k++) clear_base[c][k] = 0;
            end
            clear_possible = 4'b0001;
            dropped_clear_base = 0;
        end
        for (int c = 0; c < 3; c++) count_history[c][edge_count % History] = total_count[c];

        if (sink_pause > 0) begin
            sink_pause--;
            ops_tready <= 1'b0;
            if (sink_pause == 0) pause_target[pause_count - 1] = target_beats_total - pause_target_from[pause_count - 1];
        end else begin
            ops_tready <= !sink_hold && go[ChannelSink];
        end
        if (edge_count + 1 == sink_open_edge) ops_tready <= 1'b1;
    end

    // ------------------------------------------------------------------
    // Watchdog

    always @(posedge clk) begin : watchdog
        int last;
        last = progress_edge > u_lite.progress_edge ? progress_edge : u_lite.progress_edge;
        if (edge_count > watchdog_limit)
            fail_now($sformatf("watchdog: run longer than %0d cycles; %s", watchdog_limit, slot_summary()));
        if (armed && edge_count - last > 12000)
            fail_now($sformatf("watchdog: no transfer for 12000 cycles; %s", slot_summary()));
    end

    function automatic string slot_summary();
        string text;
        text = $sformatf("base slot %0d, target slot %0d, ops slot %0d of %0d", base_slot, target_slot, ops_slot, slot_count);
        if (ops_slot < slot_count)
            text = {text, $sformatf(" (%s: %0d base beats, %0d target beats, %0d operations)",
                                    job_label[slot_job[ops_slot]], slot_base_beats[ops_slot],
                                    slot_target_beats[ops_slot], slot_ops[ops_slot])};
        return text;
    endfunction

    // ------------------------------------------------------------------
    // Sequencing helpers; every task starts and ends on a clk falling edge

    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_done(input int s);
        while (!slot_done[s] && !slot_dropped[s]) @(negedge clk);
        if (slot_dropped[s]) fail($sformatf("slot %0d (%s) dropped", s, job_label[slot_job[s]]));
    endtask

    task automatic wait_base_beats(input int s, input int beats);
        while (slot_base_beats[s] < beats) @(negedge clk);
    endtask

    task automatic wait_ops(input int s, input int count);
        while (slot_ops[s] < count && !slot_done[s]) @(negedge clk);
    endtask

    // The next rising edge is a lite_clk edge when aligned is set
    task automatic align(input bit aligned);
        while ((((edge_count + 1) % 2) == 1) != aligned) @(negedge clk);
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int order, input logic [1:0] expected_response, input string label);
        logic [1:0] response;
        bit         aborted;
        u_lite.write(address, data, strobe, order, response, aborted);
        if (aborted) fail({label, ": write aborted"});
        else if (response !== expected_response)
            fail($sformatf("%s: write of 0x%02x gave response %0d, expected %0d", label, address, response, expected_response));
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] data, output int accept_edge,
                            input logic [1:0] expected_response, input string label);
        logic [1:0] response;
        bit         aborted;
        u_lite.read(address, data, response, accept_edge, aborted);
        if (aborted) fail({label, ": read aborted"});
        else if (response !== expected_response)
            fail($sformatf("%s: read of 0x%02x gave response %0d, expected %0d", label, address, response, expected_response));
    endtask

    task automatic reg_expect(input logic [7:0] address, input logic [31:0] value, input string label);
        logic [31:0] data;
        int          accept_edge;
        reg_read(address, data, accept_edge, Okay, label);
        if (data !== value) fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", label, address, data, value));
    endtask

    task automatic set_weights(input int lit, input int copy);
        if (lit != shadow_lit) reg_write(AddrLitWeight, lit, 4'hF, 0, Okay, "LIT_WEIGHT");
        if (copy != shadow_copy) reg_write(AddrCopyWeight, copy, 4'hF, 0, Okay, "COPY_WEIGHT");
        shadow_lit = lit;
        shadow_copy = copy;
    endtask

    task automatic set_job_weights(input int job);
        set_weights(job_lit_weight[job], job_copy_weight[job]);
    endtask

    // A load is in progress or has not had time to count its dropped anchors
    function automatic bit load_quiet();
        int s;
        s = base_slot;
        if (s < slot_count && slot_base_beats[s] > 1) return 0;
        for (int k = 0; k < slot_count; k++)
            if (slot_loaded[k] >= 0 && edge_count - slot_loaded[k] < 24) return 0;
        return 1;
    endfunction

    function automatic string counter_name(input int counter);
        if (counter == CountJobs) return "JOBS";
        if (counter == CountCopies) return "COPIES";
        return "LITERALS";
    endfunction

    function automatic string edge_name(input bit aligned);
        if (aligned) return "a lite_clk";
        return "a mid-cycle clk";
    endfunction

    // Counters are read at the accepting lite_clk edge, perhaps a few clk cycles behind the port
    task automatic check_count(input int counter, input logic [31:0] value, input int accept_edge, input string label);
        bit [3:0] matched;
        matched = 0;
        for (int d = 0; d < 3; d++)
            for (int k = 0; k < 4; k++)
                if (clear_possible[k] &&
                    value == count_history[counter][(accept_edge - 1 - d) % History] - clear_base[counter][k])
                    matched[k] = 1;
        if (matched == 0)
            fail($sformatf("%s: %s reads %0d, port count %0d", label,
                           counter_name(counter), value,
                           count_history[counter][(accept_edge - 1) % History] - clear_base[counter][0]));
        else
            clear_possible = clear_possible & matched;
    endtask

    task automatic check_counters(input string label);
        logic [31:0] jobs;
        logic [31:0] copies;
        logic [31:0] literals;
        logic [31:0] dropped;
        int          accept_edge;
        bit          quiet;
        string       note;
        reg_read(AddrJobs, jobs, accept_edge, Okay, label);
        check_count(CountJobs, jobs, accept_edge, label);
        reg_read(AddrCopies, copies, accept_edge, Okay, label);
        check_count(CountCopies, copies, accept_edge, label);
        reg_read(AddrLiterals, literals, accept_edge, Okay, label);
        check_count(CountLiterals, literals, accept_edge, label);
        quiet = load_quiet();
        reg_read(AddrDropped, dropped, accept_edge, Okay, label);
        quiet = quiet && load_quiet();
        note = "";
        if (!quiet) note = " (load running, DROPPED not compared)";
        else if (dropped != dropped_expected - dropped_clear_base)
            fail($sformatf("%s: DROPPED reads %0d, expected %0d", label, dropped, dropped_expected - dropped_clear_base));
        $display("[%0d] %s: JOBS %0d COPIES %0d LITERALS %0d DROPPED %0d%s", edge_count, label, jobs, copies, literals,
                 dropped, note);
    endtask

    task automatic check_status(input int busy, input string label, input bit framing_known = 1);
        logic [31:0] value;
        int          accept_edge;
        reg_read(AddrStatus, value, accept_edge, Okay, label);
        if (value[31:3] !== 0) fail($sformatf("%s: STATUS unused bits set: 0x%08x", label, value));
        if (busy >= 0 && value[0] !== busy[0]) fail($sformatf("%s: STATUS busy is %0d, expected %0d", label, value[0], busy));
        if (framing_known && value[1] !== expect_base_framing)
            fail($sformatf("%s: STATUS base_framing is %0d, expected %0d", label, value[1], expect_base_framing));
        if (framing_known && value[2] !== expect_target_framing)
            fail($sformatf("%s: STATUS target_framing is %0d, expected %0d", label, value[2], expect_target_framing));
    endtask

    // CTRL.clear: the bench cannot tell which clk edge the pulse takes, so it keeps every edge
    // from the write's lite_clk edge on, and the later reads pick the one edge that fits all counters
    task automatic clear_counters(input string label);
        int effect;
        if (!load_quiet()) fail({"bench: counters cleared during a load, ", label});
        reg_write(AddrCtrl, {30'b0, 1'b1, shadow_enable[0]}, 4'hF, 0, Okay, label);
        effect = u_lite.write_effect_edge;
        while (edge_count < effect + 5) @(negedge clk);
        for (int c = 0; c < 3; c++)
            for (int k = 0; k < 4; k++)
                clear_base[c][k] = count_history[c][(effect + k) % History];
        clear_possible = 4'b1111;
        dropped_clear_base = dropped_expected;
    endtask

    // ------------------------------------------------------------------
    // Requests that meet on one edge

    // A write requested before lite_clk edge L is held from L + 2 and takes effect on L + 4
    task automatic meet_write(input logic [7:0] address, input logic [31:0] data, output int effect);
        align(1);
        u_lite.mid_mode = 0;
        u_lite.send_address(address);
        u_lite.send_data(data, 4'hF);
        u_lite.mid_mode = 2;
        effect = edge_count + 5;
    endtask

    task automatic meet_write_done(input int effect, input string label);
        logic [1:0] response;
        bit         aborted;
        u_lite.wait_write(response, aborted);
        if (aborted || response !== Okay) fail({label, ": write not completed"});
        else if (u_lite.write_effect_edge != effect)
            fail($sformatf("bench: %s: write took effect on edge %0d, planned %0d", label, u_lite.write_effect_edge, effect));
    endtask

    function automatic string edge_offset(input int offset);
        string edges;
        string side;
        if (offset == 0) return "on the edge at which the write takes effect";
        edges = "edges";
        if (offset == 1 || offset == -1) edges = "edge";
        side = "after";
        if (offset < 0) side = "before";
        return $sformatf("%0d clk %s %s the write takes effect", offset < 0 ? -offset : offset, edges, side);
    endfunction

    // Parity of the clk edges on which base_tready is high in the load under way
    task automatic base_ready_parity(output int parity);
        int waited;
        waited = 0;
        while (base_tready !== 1'b1) begin
            @(negedge clk);
            if (++waited > 100) fail_now("bench: base_tready not high in a load");
        end
        parity = (edge_count + 1) % 2;
    endtask

    // A beat with a wrong tlast is accepted offset clk edges after the W1C of its framing bit
    // takes effect. The bit is set on the edge after the beat, the W1C acts on the edge after
    // its write, and a new error wins, so the bit reads set exactly when offset >= 0.
    task automatic framing_meet(input int s, input bit target, input int offset);
        string       name;
        string       label;
        int          beat;
        int          effect;
        int          accept;
        int          waited;
        bit          expected;
        bit          got;
        logic [31:0] value;
        int          accept_edge;
        name = "base_framing";
        if (target) name = "target_framing";

        // Stream held with no beat offered, and for the target a window with room
        if (target) target_hold = 1;
        else base_hold = 1;
        waited = 0;
        cycles(2);
        while (target ? (target_tvalid === 1'b1 || target_tready !== 1'b1) : base_tvalid === 1'b1) begin
            @(negedge clk);
            if (++waited > 200) fail_now({"bench: ", name, " test: stream did not settle"});
        end
        beat = target ? slot_target_beats[s] : slot_base_beats[s];
        if (target) slot_target_flip[s][beat] = 1;
        else slot_base_flip[s][beat] = 1;

        // The beat is offered for the one edge before the planned acceptance
        meet_write(AddrStatus, target ? 32'h4 : 32'h2, effect);
        accept = effect + offset;
        label = $sformatf("W1C of %s, wrong tlast accepted %s", name, edge_offset(offset));
        while (edge_count + 2 < accept) @(negedge clk);
        if (target) target_hold = 0;
        else base_hold = 0;
        @(negedge clk);
        if (target) target_hold = 1;
        else base_hold = 1;
        if ((target ? target_tready : base_tready) !== 1'b1)
            fail($sformatf("bench: %s: ready low on the planned edge %0d", label, accept));
        meet_write_done(effect, label);
        while (edge_count < accept + 1) @(negedge clk);
        if ((target ? last_target_accept : last_base_accept) != accept ||
            (target ? slot_target_beats[s] : slot_base_beats[s]) != beat + 1)
            fail($sformatf("bench: %s: beat %0d not accepted on edge %0d", label, beat, accept));

        expected = offset >= 0;
        reg_read(AddrStatus, value, accept_edge, Okay, label);
        got = target ? value[2] : value[1];
        if (got !== expected)
            fail($sformatf("%s: the bit reads %0d, expected %0d (beat on edge %0d, write on edge %0d)", label, got,
                           expected, accept, effect));
        $display("[%0d] %s: beat on edge %0d, write on edge %0d, bit reads %0d", edge_count, label, accept, effect, got);
        if (target) expect_target_framing = expected;
        else expect_base_framing = expected;
    endtask

    // The meeting edge and the neighbours that the ready phase allows. A beat can meet the
    // write only on a lite_clk edge, and met tells whether one did.
    task automatic base_framing_meets(input int s, output bit met);
        int parity;
        base_ready_parity(parity);
        if (parity == 1) begin
            framing_meet(s, 0, 0);
            framing_meet(s, 0, -2);
            framing_meet(s, 0, 2);
        end else begin
            framing_meet(s, 0, -1);
            framing_meet(s, 0, 1);
        end
        base_hold = 0;
        met = parity == 1;
    endtask

    // The sink stops once count operations of slot s are taken, and the next one waits
    task automatic stop_sink(input int s, input int count);
        if (slot_ops[s] > count) fail_now($sformatf("bench: sink stop at operation %0d, already at %0d", count, slot_ops[s]));
        if (slot_ops[s] < count) begin
            sink_stop_slot = s;
            sink_stop_count = count;
            sink_hold = 0;
            while (slot_ops[s] < count) @(negedge clk);
            sink_stop_slot = -1;
        end
        if (!sink_hold) fail_now("bench: sink not stopped");
    endtask

    task automatic stop_sink_at_copy(input int s, input int from);
        int job;
        int k;
        job = slot_job[s];
        k = from;
        while (k < job_ops_count[job] && !ops_mem[job_ops_first[job] + k][63]) k++;
        if (k == job_ops_count[job]) fail_now({"bench: no copy left in ", job_label[job]});
        stop_sink(s, k);
    endtask

    // The waiting operation is transferred offset clk edges after CTRL.clear takes effect.
    // Its counter counts on the edge after the transfer and the clear acts on the edge after
    // the write, so the event survives the clear exactly when offset >= 1.
    task automatic clear_meet(input int s, input int offset);
        logic [64:0] waiting;
        string       label;
        int          effect;
        int          transfer;
        int          ops_before;
        int          waited;
        logic [31:0] expected [3];
        logic [31:0] value;
        int          accept_edge;
        logic [7:0]  address [3] = '{AddrJobs, AddrCopies, AddrLiterals};
        waited = 0;
        while (ops_tvalid !== 1'b1) begin
            @(negedge clk);
            if (++waited > 400) fail_now("bench: no operation waiting for the clear test");
        end
        waiting = {ops_tlast, ops_tdata};
        ops_before = slot_ops[s];
        meet_write(AddrCtrl, {30'b0, 1'b1, shadow_enable[0]}, effect);
        transfer = effect + offset;
        sink_open_edge = transfer;
        label = "clear, literal";
        if (waiting[63]) label = "clear, copy";
        if (waiting[64]) label = {label, " with ops_tlast"};
        label = {label, " transferred ", edge_offset(offset)};
        meet_write_done(effect, label);
        while (edge_count < transfer + 2) @(negedge clk);
        if (last_op_edge != transfer || slot_ops[s] != ops_before + 1)
            fail($sformatf("bench: %s: operation %0d not transferred on edge %0d", label, ops_before, transfer));

        for (int c = 0; c < 3; c++)
            for (int k = 0; k < 4; k++)
                clear_base[c][k] = count_history[c][effect % History];
        clear_possible = 4'b0001;
        dropped_clear_base = dropped_expected;

        expected[CountJobs] = {31'b0, waiting[64] && offset >= 1};
        expected[CountCopies] = {31'b0, waiting[63] && offset >= 1};
        expected[CountLiterals] = {31'b0, !waiting[63] && offset >= 1};
        for (int c = 0; c < 3; c++) begin
            reg_read(address[c], value, accept_edge, Okay, label);
            if (value !== expected[c])
                fail($sformatf("%s: %s reads %0d, expected %0d (operation on edge %0d, write on edge %0d)", label,
                               counter_name(c), value, expected[c], transfer, effect));
        end
        $display("[%0d] %s: operation on edge %0d, write on edge %0d", edge_count, label, transfer, effect);
    endtask

    // rst_n low for exactly four clk edges; returns on the falling edge before the first edge it is high
    task automatic core_reset(input bit aligned, input bit read_during);
        align(aligned);
        $display("[%0d] rst_n low for 4 cycles, first seen on %s edge", edge_count, edge_name(aligned));
        rst_n = 1'b0;
        if (read_during) begin
            fork
                begin
                    logic [31:0] value;
                    int          accept_edge;
                    reg_read(AddrDropped, value, accept_edge, Okay, "read during rst_n");
                    if (value !== 0) fail($sformatf("DROPPED reads %0d while rst_n is low", value));
                end
            join_none
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
    endtask

    // lite_rst_n low for exactly four lite_clk edges, changed one clk before a lite_clk edge or in mid cycle
    task automatic lite_reset(input bit aligned);
        align(aligned);
        $display("[%0d] lite_rst_n low for 4 lite_clk cycles, changed before %s edge", edge_count, edge_name(aligned));
        lite_rst_n = 1'b0;
        repeat (8) @(negedge clk);
        lite_rst_n = 1'b1;
        shadow_enable = 1;
        shadow_lit = 9;
        shadow_copy = 24;
    endtask

    // Both resets start together; the next job is offered as rst_n rises, and the task returns as lite_rst_n rises
    task automatic both_reset(input bit aligned, input int job, output int s);
        align(aligned);
        $display("[%0d] rst_n and lite_rst_n low together, first seen on %s edge", edge_count, edge_name(aligned));
        rst_n = 1'b0;
        lite_rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        first_after_core_reset(job, s);
        repeat (4) @(negedge clk);
        lite_rst_n = 1'b1;
        shadow_enable = 1;
        shadow_lit = 9;
        shadow_copy = 24;
    endtask

    function automatic int interval(input int s);
        return slot_first_base[s + 1] - slot_first_base[s];
    endfunction

    task automatic check_idle_end(input string label);
        cycles(40);
        check_counters(label);
        check_status(0, label);
    endtask

    // ------------------------------------------------------------------
    // Runs

    // Sustained back-to-back jobs, sources and sink never stalling
    task automatic run_workload();
        int first;
        int slots [3];
        int job_cycles;
        int latency;
        load_case("workload", first);
        watchdog_limit = 3 * JobLimit + 4000;
        base_exact_spacing = 1;
        set_job_weights(first);
        for (int j = 0; j < 3; j++) begin
            slots[j] = add_slot(first + j);
            release_slot(slots[j]);
        end
        for (int j = 0; j < 3; j++) wait_done(slots[j]);
        job_cycles = 0;
        for (int j = 0; j < 2; j++) begin
            $display("workload job %0d: %0d cycles", j, interval(slots[j]));
            if (interval(slots[j]) > job_cycles) job_cycles = interval(slots[j]);
        end
        latency = slot_last_op[slots[0]] - slot_first_base[slots[0]];
        $display("FIGURE job_cycles %0d", job_cycles);
        $display("FIGURE latency_cycles %0d", latency);
        if (job_cycles > JobLimit) fail($sformatf("job interval %0d cycles, limit %0d", job_cycles, JobLimit));
        check_idle_end("workload end");
    endtask

    // Low-entropy data with random stalls on every port, registers read while it runs
    task automatic run_collide();
        int first;
        int slots [2];
        bit stop;
        load_case("collide", first);
        watchdog_limit = 2 * 14000;
        set_stalls(ChannelBase, 70, 3, 40);
        set_stalls(ChannelTarget, 60, 3, 80);
        set_stalls(ChannelSink, 55, 4, 300);
        set_stalls(ChannelLite, 60, 0, 1);
        set_job_weights(first);
        for (int j = 0; j < 2; j++) begin
            slots[j] = add_slot(first + j);
            release_slot(slots[j]);
        end
        stop = 0;
        fork
            begin
                wait_done(slots[1]);
                stop = 1;
            end
            while (!stop) begin
                poll_register();
                cycles($urandom_range(700, 200));
            end
        join
        set_stalls(ChannelLite, 100, 0, 1);
        check_idle_end("collide end");
    endtask

    // One read of a random register, checked against what the bench knows
    task automatic poll_register();
        logic [31:0] value;
        int          accept_edge;
        int          pick;
        pick = $urandom_range(6, 0);
        case (pick)
            0: begin
                reg_read(AddrJobs, value, accept_edge, Okay, "poll JOBS");
                check_count(CountJobs, value, accept_edge, "poll");
            end
            1: begin
                reg_read(AddrCopies, value, accept_edge, Okay, "poll COPIES");
                check_count(CountCopies, value, accept_edge, "poll");
            end
            2: begin
                reg_read(AddrLiterals, value, accept_edge, Okay, "poll LITERALS");
                check_count(CountLiterals, value, accept_edge, "poll");
            end
            3: check_status(-1, "poll STATUS");
            4: reg_expect(AddrLitWeight, shadow_lit, "poll LIT_WEIGHT");
            5: reg_expect(AddrCopyWeight, shadow_copy, "poll COPY_WEIGHT");
            default: reg_expect(AddrId, 32'h44454E43, "poll ID");
        endcase
    endtask

    // Second candidates each cost one cycle: compare with a job that has none
    task automatic run_second();
        int second_first;
        int work_first;
        int a;
        int b;
        int c;
        int excess_second;
        int excess_plain;
        load_case("second", second_first);
        load_case("workload", work_first);
        watchdog_limit = 2 * JobLimit + 6000;
        set_job_weights(second_first);
        a = add_slot(second_first);
        b = add_slot(work_first);
        c = add_slot(work_first + 1);
        slot_base_limit[c] = 1;
        release_slot(a);
        release_slot(b);
        base_release = c + 1;
        wait_done(b);
        wait_base_beats(c, 1);
        excess_second = interval(a) - job_second[slot_job[a]];
        excess_plain = interval(b) - job_second[slot_job[b]];
        $display("second: %s %0d cycles with %0d second-candidate positions; %s %0d cycles with %0d",
                 job_label[slot_job[a]], interval(a), job_second[slot_job[a]],
                 job_label[slot_job[b]], interval(b), job_second[slot_job[b]]);
        if (job_second[slot_job[a]] == 0) fail("second case has no second-candidate positions");
        if (excess_second != excess_plain)
            fail($sformatf("job interval less second-candidate positions: %0d against %0d for a job without any",
                           excess_second, excess_plain));
        cycles(40);
        check_counters("second end");
    endtask

    // Job cycles of an all-literal, a copy-rich and a literal/short-copy target
    task automatic run_shapes();
        int    shape_first;
        int    work_first;
        int    slots [4];
        string names [3] = '{"all_literal", "copy_rich", "literal_copy_pairs"};
        load_case("shapes", shape_first);
        load_case("workload", work_first);
        watchdog_limit = 3 * JobLimit + 6000;
        set_job_weights(shape_first);
        for (int j = 0; j < 3; j++) begin
            slots[j] = add_slot(shape_first + j);
            release_slot(slots[j]);
        end
        slots[3] = add_slot(work_first);
        slot_base_limit[slots[3]] = 1;
        base_release = slots[3] + 1;
        wait_done(slots[2]);
        wait_base_beats(slots[3], 1);
        for (int j = 0; j < 3; j++) begin
            $display("shape %s job_cycles %0d (%0d second-candidate positions)", names[j], interval(slots[j]),
                     job_second[slot_job[slots[j]]]);
            if (interval(slots[j]) > JobLimit)
                fail($sformatf("shape %s: job interval %0d cycles, limit %0d", names[j], interval(slots[j]), JobLimit));
        end
        cycles(40);
        check_counters("shapes end");
    endtask

    // Sink stalls of 100 cycles near segment ends of an all-literal target. Each starts just after
    // the operation at position 256k - d is taken, when the parse has run into segment k + 1 and
    // its entries wait behind segment k - 1 in the same trace macro. Job 1 takes d = k, job 2
    // d = 17 - k, and job 0 gives the job cycles without stalls.
    task automatic run_segment_stall();
        int shape_first;
        int work_first;
        int slots [4];
        int start;
        int finish;
        int overlap;
        int paused;
        int growth;
        int held [3];
        load_case("shapes", shape_first);
        load_case("workload", work_first);
        watchdog_limit = 4 * JobLimit + 32 * pause_length + 6000;
        set_job_weights(shape_first);
        if (job_literals[shape_first] != 4096) fail_now("shapes job 0 is not all literals");
        for (int j = 0; j < 3; j++) slots[j] = add_slot(shape_first);
        slots[3] = add_slot(work_first);
        slot_base_limit[slots[3]] = 1;
        for (int k = 1; k <= 16; k++) begin
            slot_pause_at[slots[1]][256 * k - k] = 1;
            slot_pause_at[slots[2]][256 * k - (17 - k)] = 1;
        end
        for (int j = 0; j < 3; j++) release_slot(slots[j]);
        base_release = slots[3] + 1;
        wait_done(slots[2]);
        wait_base_beats(slots[3], 1);

        // A stall that leaves the target stream stopped shows that admission held on the full trace buffer
        if (pause_count != 32) fail($sformatf("%0d sink stalls made, expected 32", pause_count));
        held = '{0, 0, 0};
        for (int p = 0; p < pause_count; p++) begin
            if (pause_target[p] >= 0)
                $display("stall after position %0d (segment %0d, d = %0d) on edge %0d: %0d target beats taken during it",
                         pause_position[p], pause_position[p] / 256, 256 - pause_position[p] % 256, pause_start[p],
                         pause_target[p]);
            else
                $display("stall after position %0d (segment %0d, d = %0d) on edge %0d: runs past the end",
                         pause_position[p], pause_position[p] / 256, 256 - pause_position[p] % 256, pause_start[p]);
            if (pause_target[p] >= 0 && pause_target[p] <= 1) held[p < 16 ? 1 : 2]++;
        end
        for (int j = 1; j < 3; j++)
            if (held[j] == 0) fail($sformatf("job %0d: no stall held the target stream", j));

        // Job cycles grow by no more than the stall cycles inside the job's interval
        for (int j = 1; j < 3; j++) begin
            start = slot_first_base[slots[j]];
            finish = slot_first_base[slots[j] + 1];
            paused = 0;
            for (int p = 0; p < pause_count; p++) begin
                overlap = (finish < pause_start[p] + pause_length ? finish : pause_start[p] + pause_length) -
                          (start > pause_start[p] ? start : pause_start[p]);
                if (overlap > 0) paused += overlap;
            end
            growth = interval(slots[j]) - interval(slots[0]);
            $display("segment_stall job %0d: %0d cycles against %0d without stalls, %0d stall cycles inside",
                     j, interval(slots[j]), interval(slots[0]), paused);
            if (growth > paused)
                fail($sformatf("job %0d: job cycles grew by %0d with %0d cycles of sink stall", j, growth, paused));
        end
        cycles(40);
        check_counters("segment_stall end");
    endtask

    // Copies from odd and even rows at every row offset, the base end and a full bucket
    task automatic run_rows();
        int first;
        int s;
        load_case("rows", first);
        watchdog_limit = JobLimit + 6000;
        set_stalls(ChannelSink, 80, 0, 1);
        set_job_weights(first);
        s = add_slot(first);
        release_slot(s);
        wait_done(s);
        check_idle_end("rows end");
    endtask

    // Weights written between jobs, and a write during a job that must not reach it
    task automatic run_weights();
        int first;
        int a;
        int b;
        load_case("weights", first);
        watchdog_limit = 2 * JobLimit + 6000;
        set_stalls(ChannelSink, 85, 0, 1);
        set_job_weights(first);
        reg_expect(AddrLitWeight, job_lit_weight[first], "weights written");
        reg_expect(AddrCopyWeight, job_copy_weight[first], "weights written");
        a = add_slot(first);
        b = add_slot(first + 1);
        release_slot(a);
        release_slot(b);
        wait_base_beats(a, 100);
        set_job_weights(first + 1);
        reg_expect(AddrLitWeight, job_lit_weight[first + 1], "weights written during a job");
        reg_expect(AddrCopyWeight, job_copy_weight[first + 1], "weights written during a job");
        wait_done(a);
        wait_done(b);
        check_idle_end("weights end");
    endtask

    // Register map, handshakes, framing status, clear and enable
    task automatic run_regs();
        int          shape_first;
        int          work_first;
        int          a;
        int          b;
        bit          base_met;
        logic [31:0] value;
        int          accept_edge;
        logic [7:0]  unmapped [6] = '{8'h28, 8'h2C, 8'h40, 8'h80, 8'hA4, 8'hFC};
        load_case("shapes", shape_first);
        load_case("workload", work_first);
        watchdog_limit = 2 * JobLimit + 12000;

        // Reset values
        reg_expect(AddrCtrl, 32'h1, "reset value CTRL");
        reg_expect(AddrLitWeight, 32'd9, "reset value LIT_WEIGHT");
        reg_expect(AddrCopyWeight, 32'd24, "reset value COPY_WEIGHT");
        reg_expect(AddrStatus, 32'h0, "reset value STATUS");
        reg_expect(AddrJobs, 32'h0, "reset value JOBS");
        reg_expect(AddrDropped, 32'h0, "reset value DROPPED");
        reg_expect(AddrCopies, 32'h0, "reset value COPIES");
        reg_expect(AddrLiterals, 32'h0, "reset value LITERALS");
        reg_expect(AddrId, 32'h44454E43, "ID");
        reg_expect(AddrConfig, match_len, "CONFIG");
        reg_expect(AddrId | 8'h3, 32'h44454E43, "ID with low address bits set");
        reg_expect(AddrConfig | 8'h2, match_len, "CONFIG with low address bits set");

        // Unmapped addresses
        foreach (unmapped[k]) begin
            reg_read(unmapped[k], value, accept_edge, SlvErr, "unmapped read");
            if (value !== 0) fail($sformatf("unmapped read of 0x%02x returned 0x%08x", unmapped[k], value));
        end
        reg_write(8'h84, 32'h55, 4'hF, 0, SlvErr, "unmapped write 0x84");
        reg_write(8'h80, 32'h0, 4'hF, 0, SlvErr, "unmapped write 0x80");
        reg_write(8'h28, 32'h77, 4'hF, 1, SlvErr, "unmapped write 0x28");
        reg_expect(AddrCtrl, 32'h1, "CTRL after unmapped writes");
        reg_expect(AddrLitWeight, 32'd9, "LIT_WEIGHT after unmapped writes");
        reg_expect(AddrCopyWeight, 32'd24, "COPY_WEIGHT after unmapped writes");

        // Read-only registers ignore writes with OKAY
        reg_write(AddrId, 32'h0, 4'hF, 0, Okay, "write to ID");
        reg_write(AddrConfig, 32'h3F, 4'hF, 2, Okay, "write to CONFIG");
        reg_write(AddrJobs, 32'h5, 4'hF, 0, Okay, "write to JOBS");
        reg_write(AddrLiterals, 32'h5, 4'hF, 1, Okay, "write to LITERALS");
        reg_expect(AddrId, 32'h44454E43, "ID after write");
        reg_expect(AddrConfig, match_len, "CONFIG after write");
        reg_expect(AddrJobs, 32'h0, "JOBS after write");
        reg_expect(AddrLiterals, 32'h0, "LITERALS after write");

        // Byte strobes and unused bits, address before data and data before address
        reg_write(AddrLitWeight, 32'h123456AB, 4'b0001, 0, Okay, "LIT_WEIGHT byte 0");
        reg_expect(AddrLitWeight, 32'hAB, "LIT_WEIGHT byte 0");
        reg_write(AddrLitWeight, 32'h11, 4'b0000, 1, Okay, "LIT_WEIGHT no strobe");
        reg_expect(AddrLitWeight, 32'hAB, "LIT_WEIGHT no strobe");
        reg_write(AddrLitWeight, 32'hFFFFFF00, 4'b1110, 2, Okay, "LIT_WEIGHT upper bytes");
        reg_expect(AddrLitWeight, 32'hAB, "LIT_WEIGHT upper bytes");
        reg_write(AddrCopyWeight, 32'hFFFFFFFF, 4'hF, 1, Okay, "COPY_WEIGHT all ones");
        reg_expect(AddrCopyWeight, 32'hFF, "COPY_WEIGHT all ones");
        reg_write(AddrLitWeight | 8'h1, 32'd9, 4'hF, 2, Okay, "LIT_WEIGHT data first");
        reg_write(AddrCopyWeight, 32'd24, 4'hF, 1, Okay, "COPY_WEIGHT address first");
        reg_expect(AddrLitWeight, 32'd9, "LIT_WEIGHT data first");
        reg_expect(AddrCopyWeight, 32'd24, "COPY_WEIGHT address first");

        // A read and a write of one register accepted on the same edge
        begin
            logic [1:0] response;
            bit         aborted;
            u_lite.mid_mode = 0;
            u_lite.send_address(AddrLitWeight);
            u_lite.send_data(32'h33, 4'hF);
            u_lite.send_read(AddrLitWeight);
            u_lite.mid_mode = 2;
            fork
                u_lite.wait_write(response, aborted);
                begin
                    logic [1:0] read_response;
                    bit         read_aborted;
                    u_lite.wait_read(value, read_response, accept_edge, read_aborted);
                end
            join
            if (u_lite.address_edge != accept_edge || u_lite.data_edge != accept_edge)
                $display("note: read and write accepted on edges %0d and %0d", accept_edge, u_lite.address_edge);
            else if (value !== 32'd9)
                fail($sformatf("read accepted with a write of LIT_WEIGHT returned 0x%08x, expected the old 9", value));
            reg_expect(AddrLitWeight, 32'h33, "LIT_WEIGHT after the simultaneous write");
            reg_write(AddrLitWeight, 32'd9, 4'hF, 0, Okay, "LIT_WEIGHT restored");
        end

        // CTRL fields
        reg_write(AddrCtrl, 32'hFFFFFFFC, 4'hF, 0, Okay, "CTRL enable off");
        reg_expect(AddrCtrl, 32'h0, "CTRL enable off");
        reg_write(AddrCtrl, 32'h3, 4'hF, 0, Okay, "CTRL enable and clear");
        reg_expect(AddrCtrl, 32'h1, "CTRL clear reads 0");
        shadow_enable = 1;

        // Job with wrong tlast on both streams, and enable cleared during its load
        set_job_weights(shape_first);
        a = add_slot(shape_first);
        b = add_slot(work_first);
        slot_bad_base_last[a] = 1;
        slot_bad_target_last[a] = 1;
        release_slot(a);
        release_slot(b);

        // W1C meeting a wrong tlast on each stream
        base_framing_meets(a, base_met);
        wait_base_beats(a, 200);
        check_status(1, "busy during a load", 0);
        reg_write(AddrCtrl, 32'h0, 4'hF, 0, Okay, "CTRL enable cleared during a load");
        shadow_enable = 0;
        while (slot_target_beats[a] < 16) @(negedge clk);
        for (int offset = -1; offset <= 1; offset++) framing_meet(a, 1, offset);
        target_hold = 0;

        // Clear while literals count
        wait_ops(a, 1000);
        u_lite.mid_mode = 0;
        clear_counters("clear on a lite_clk edge while literals count");
        check_counters("after the first clear");
        wait_ops(a, 2500);
        u_lite.mid_mode = 1;
        clear_counters("clear driven in mid cycle while literals count");
        u_lite.mid_mode = 2;
        check_counters("after the second clear");
        $display("clear: edges after the write that fit every counter: 0x%0x (bit k is k clk edges later)", clear_possible);

        // Clear meeting literals, then the last operation
        stop_sink(a, 3000);
        for (int offset = -1; offset <= 1; offset++) clear_meet(a, offset);
        stop_sink(a, job_ops_count[slot_job[a]] - 1);
        clear_meet(a, 0);
        sink_hold = 0;
        wait_done(a);
        expect_base_framing = 1;
        expect_target_framing = 1;
        cycles(600);
        if (slot_base_beats[b] != 0) fail("next job started while CTRL.enable was clear");
        check_status(0, "idle with enable clear and a job offered");
        check_counters("after the framing job");

        // W1C framing bits
        reg_write(AddrStatus, 32'h0, 4'hF, 0, Okay, "STATUS write 0");
        check_status(0, "STATUS after writing 0");
        reg_write(AddrStatus, 32'h2, 4'hF, 0, Okay, "STATUS clear base_framing");
        expect_base_framing = 0;
        check_status(0, "STATUS after clearing base_framing");
        reg_write(AddrStatus, 32'h5, 4'hF, 2, Okay, "STATUS clear target_framing");
        expect_target_framing = 0;
        check_status(0, "STATUS after clearing target_framing");

        // The waiting job starts once enable is set
        reg_write(AddrCtrl, 32'h1, 4'hF, 1, Okay, "CTRL enable set");
        shadow_enable = 1;
        if (!base_met) begin
            base_framing_meets(b, base_met);
            if (!base_met) fail("bench: no base beat accepted on a lite_clk edge, so no W1C met a wrong base_tlast");
        end

        // Clear meeting copies, and the last operation one edge after a clear
        stop_sink_at_copy(b, 100);
        clear_meet(b, 0);
        stop_sink_at_copy(b, slot_ops[b]);
        clear_meet(b, 1);
        stop_sink(b, job_ops_count[slot_job[b]] - 1);
        clear_meet(b, 1);
        sink_hold = 0;
        wait_done(b);
        check_idle_end("regs end");
    endtask

    // Core reset alone: base source stalled mid-load and sink stalled, at both phases
    task automatic run_reset_core();
        int work_first;
        int weight_first;
        int s;
        int next;
        load_case("workload", work_first);
        load_case("weights", weight_first);
        watchdog_limit = 5 * JobLimit + 14000;
        set_job_weights(work_first);

        // Base source stalled mid-load, reset seen on a lite_clk edge
        s = add_slot(work_first);
        release_slot(s);
        wait_base_beats(s, 150);
        base_hold = 1;
        cycles(12);
        core_reset(1, 1);
        first_after_core_reset(work_first + 1, next);
        wait_done(next);
        cycles(20);
        check_counters("after the reset with the base source stalled");

        // Sink stalled with an operation waiting, reset in mid cycle
        s = add_slot(work_first + 2);
        release_slot(s);
        wait_ops(s, 40);
        sink_hold = 1;
        cycles(30);
        if (ops_tvalid !== 1'b1) $display("note: no operation waiting at the reset");
        core_reset(0, 1);
        first_after_core_reset(work_first, next);
        wait_done(next);
        cycles(20);
        check_counters("after the reset with the sink stalled");

        // Base source stalled mid-load again, reset in mid cycle
        s = add_slot(work_first + 1);
        release_slot(s);
        wait_base_beats(s, 300);
        base_hold = 1;
        cycles(7);
        core_reset(0, 0);
        first_after_core_reset(work_first + 2, next);
        wait_base_beats(next, 10);
        set_job_weights(weight_first);

        // Sink stalled, reset on a lite_clk edge; the weights written before it must survive it
        s = add_slot(weight_first);
        release_slot(s);
        wait_done(next);
        wait_ops(s, 25);
        sink_hold = 1;
        cycles(17);
        core_reset(1, 1);
        first_after_core_reset(weight_first, next);
        wait_done(next);
        check_idle_end("reset_core end");
    endtask

    // Called as rst_n rises: the next job and a register access start in the first cycle after the reset
    task automatic first_after_core_reset(input int job, output int s);
        s = add_slot(job);
        release_slot(s);
        base_hold = 0;
        sink_hold = 0;
        expect_base_framing = 0;
        expect_target_framing = 0;
        fork
            reg_write(AddrCtrl, {31'b0, shadow_enable[0]}, 4'hF, 0, Okay, "CTRL write in the first cycle after rst_n");
        join_none
    endtask

    // Register reset alone, during a job and during AXI4-Lite transfers
    task automatic run_reset_lite();
        int          first;
        int          a;
        int          b;
        logic [31:0] value;
        int          accept_edge;
        logic [1:0]  response;
        bit          aborted;
        int          writes;
        load_case("weights", first);
        watchdog_limit = 2 * JobLimit + 8000;
        set_stalls(ChannelSink, 90, 0, 1);
        set_job_weights(first);
        a = add_slot(first);
        release_slot(a);
        wait_base_beats(a, 60);

        // A write address held without data and a read response waiting
        u_lite.hold_rready = 1;
        u_lite.send_address(AddrLitWeight);
        u_lite.send_read(AddrCopyWeight);
        cycles(10);
        lite_reset(1);
        fork
            reg_expect(AddrLitWeight, 32'd9, "LIT_WEIGHT in the first cycle after lite_rst_n");
            begin
                writes = u_lite.write_count;
                u_lite.send_data(32'h41, 4'hF);
                cycles(12);
                if (u_lite.write_count != writes) fail("write completed from an address dropped by lite_rst_n");
                u_lite.send_address(AddrCopyWeight);
                u_lite.wait_write(response, aborted);
                if (aborted || response !== Okay) fail("write after lite_rst_n not completed");
            end
        join
        reg_expect(AddrCopyWeight, 32'h41, "COPY_WEIGHT written after lite_rst_n");
        reg_expect(AddrLitWeight, 32'd9, "LIT_WEIGHT untouched by the dropped address");
        shadow_copy = 32'h41;

        // Write data held without an address, reset in mid cycle
        wait_ops(a, 100);
        u_lite.send_data(32'h66, 4'hF);
        cycles(9);
        lite_reset(0);
        fork
            reg_expect(AddrCtrl, 32'h1, "CTRL in the first cycle after lite_rst_n");
            begin
                writes = u_lite.write_count;
                u_lite.send_address(AddrLitWeight);
                cycles(12);
                if (u_lite.write_count != writes) fail("write completed from data dropped by lite_rst_n");
                u_lite.send_data(32'h21, 4'hF);
                u_lite.wait_write(response, aborted);
                if (aborted || response !== Okay) fail("write after lite_rst_n not completed");
            end
        join
        reg_expect(AddrLitWeight, 32'h21, "LIT_WEIGHT written after lite_rst_n");
        reg_expect(AddrCopyWeight, 32'd24, "COPY_WEIGHT reset by lite_rst_n");
        shadow_lit = 32'h21;

        // A write response and a read response waiting
        u_lite.hold_bready = 1;
        u_lite.hold_rready = 1;
        u_lite.send_address(AddrCopyWeight);
        u_lite.send_data(32'h13, 4'hF);
        u_lite.send_read(AddrId);
        cycles(14);
        lite_reset(1);
        fork
            reg_write(AddrCopyWeight, 32'd30, 4'hF, 0, Okay, "write in the first cycle after lite_rst_n");
            reg_expect(AddrId, 32'h44454E43, "ID in the first cycle after lite_rst_n");
        join
        reg_expect(AddrCopyWeight, 32'd30, "COPY_WEIGHT after the first-cycle write");
        shadow_copy = 30;

        // Transfers idle, job sending with the sink stalled, reset in mid cycle
        sink_hold = 1;
        cycles(25);
        lite_reset(0);
        fork
            check_status(1, "STATUS in the first cycle after lite_rst_n");
        join
        sink_hold = 0;
        reg_expect(AddrCtrl, 32'h1, "CTRL after lite_rst_n");
        reg_expect(AddrLitWeight, 32'd9, "LIT_WEIGHT after lite_rst_n");
        wait_done(a);
        check_counters("after the register resets");

        b = add_slot(first + 1);
        set_job_weights(first + 1);
        release_slot(b);
        wait_done(b);
        check_idle_end("reset_lite end");
    endtask

    // Both resets together, first during a load with a write address held, then with the sink stalled and a read waiting
    task automatic run_reset_both();
        int work_first;
        int s;
        int next;
        bit first_phase;
        load_case("workload", work_first);
        watchdog_limit = 2 * JobLimit + 10000;
        set_job_weights(work_first);

        // Load streaming: the reset is first seen on the edge after a beat, where base_tready would be high again
        s = add_slot(work_first);
        release_slot(s);
        u_lite.send_address(AddrLitWeight);
        wait_base_beats(s, 120);
        while (last_base_accept != edge_count) @(negedge clk);
        first_phase = ((edge_count + 1) % 2) == 1;
        both_reset(first_phase, work_first + 1, next);
        fork
            reg_expect(AddrCtrl, 32'h1, "CTRL in the first cycle after both resets");
        join
        reg_expect(AddrLitWeight, 32'd9, "LIT_WEIGHT after both resets");
        s = add_slot(work_first + 2);
        release_slot(s);
        while (slot_target_beats[next] < 256) @(negedge clk);
        check_counters("after both resets during a load");
        wait_done(next);

        // Sink stalled with a read response waiting, at the other phase
        wait_ops(s, 60);
        sink_hold = 1;
        u_lite.hold_rready = 1;
        u_lite.send_read(AddrJobs);
        cycles(21);
        both_reset(!first_phase, work_first, next);
        fork
            reg_write(AddrLitWeight, 32'd9, 4'hF, 0, Okay, "write in the first cycle after both resets");
        join
        wait_done(next);
        check_idle_end("reset_both end");
    endtask

    // Target before its bases, back-to-back jobs with different bases, and a job repeated one clk later
    int order_collide;
    int order_work;

    task automatic prepare_order();
        int a;
        int b;
        load_case("collide", order_collide);
        load_case("workload", order_work);
        a = add_slot(order_collide);
        b = add_slot(order_work + 1);
        target_release = b + 1;
    endtask

    task automatic run_order();
        int a;
        int b;
        int c;
        a = 0;
        b = 1;
        watchdog_limit = 3 * JobLimit + 8000;
        set_job_weights(order_collide);
        cycles(40);
        align(1);
        base_release = b + 1;
        wait_done(b);
        cycles(40);
        check_counters("after the target-first and back-to-back jobs");

        c = add_slot(order_collide);
        align(0);
        release_slot(c);
        wait_done(c);
        $display("order: %s first base beat on edge %0d, repeated on edge %0d", job_label[order_collide],
                 slot_first_base[a], slot_first_base[c]);
        check_idle_end("order end");
    endtask

    // ------------------------------------------------------------------
    // Main

    initial begin : main
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
        $display("denc_tb: test %s, seed %0d, cases in %s", test_name, seed, case_dir);

        // Both resets for exactly their minimum length from the start
        rst_n = 1'b0;
        lite_rst_n = 1'b0;
        @(negedge clk);
        if (test_name == "order") prepare_order();
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        lite_rst_n = 1'b1;
        armed = 1'b1;

        case (test_name)
            "workload":   run_workload();
            "collide":    run_collide();
            "second":     run_second();
            "shapes":     run_shapes();
            "rows":       run_rows();
            "weights":    run_weights();
            "regs":       run_regs();
            "reset_core": run_reset_core();
            "reset_lite": run_reset_lite();
            "reset_both": run_reset_both();
            "order":      run_order();
            "segment_stall": run_segment_stall();
            default:      fail_now({"unknown test ", test_name});
        endcase
        for (int k = 0; k < slot_count; k++) begin
            string note;
            note = "";
            if (slot_dropped[k]) note = ", dropped by rst_n";
            $display("slot %0d %s: first base beat %0d, loaded %0d, first target beat %0d, %0d operations, last %0d%s",
                     k, job_label[slot_job[k]], slot_first_base[k], slot_loaded[k], slot_first_target[k], slot_ops[k],
                     slot_last_op[k], note);
        end
        finish_run();
    end

endmodule
