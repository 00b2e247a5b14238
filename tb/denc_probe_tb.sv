// Probe testbench of the DENC block: clock gate activity and counter wrap, seen inside the design
`timescale 1ns/1ps

module denc_probe_tb;

    localparam int Gates  = 12;
    localparam int Phases = 5;

    localparam int PhaseNone      = 0;
    localparam int PhaseIdleReset = 1;
    localparam int PhaseLoad      = 2;
    localparam int PhaseJob       = 3;
    localparam int PhaseIdleJob   = 4;

    localparam int GateRegsCore = 10;
    localparam int GateRegsLite = 11;

    localparam logic [7:0] AddrStatus   = 8'h0C;
    localparam logic [7:0] AddrJobs     = 8'h10;
    localparam logic [7:0] AddrDropped  = 8'h14;
    localparam logic [7:0] AddrCopies   = 8'h18;
    localparam logic [7:0] AddrLiterals = 8'h1C;

    // Four bases of zeros put every anchor into bucket 0, which keeps two and drops 510
    localparam int DroppedPerJob = 4 * 510;

    real   period_ns = 1.25;
    string test_name = "gating";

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
    logic         ops_tready = 1'b1;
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
        .response_go  (1'b1),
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
    int    watchdog_limit = 12000;

    function automatic void fail(input string message);
        error_count++;
        if (error_count == 1) first_error = message;
        if (error_count <= 40) $display("[%0d] ERROR %s", edge_count, message);
    endfunction

    task automatic finish_run();
        int    errors;
        string reason;
        errors = error_count + u_lite.error_count;
        reason = (error_count > 0) ? first_error : u_lite.first_error;
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL %0d errors, first: %s", errors, reason);
            $fatal(1, "probe %s failed", test_name);
        end
    endtask

    always @(posedge clk) begin : watchdog
        if (edge_count > watchdog_limit) begin
            fail($sformatf("watchdog: run longer than %0d cycles", watchdog_limit));
            finish_run();
        end
    end

    // ------------------------------------------------------------------
    // Job: bases of zeros and a target of 32 zeros and 32 other bytes in every 64,
    // so that the job has copies, literals and dropped anchors

    function automatic logic [7:0] target_byte(input int position);
        return (position % 64 < 32) ? 8'd0 : 8'(position % 64);
    endfunction

    function automatic logic [63:0] target_beat(input int beat);
        logic [63:0] data;
        for (int m = 0; m < 8; m++) data[8 * m +: 8] = target_byte(8 * beat + m);
        return data;
    endfunction

    int base_offered = 0;
    int base_beats = 0;
    int last_base_edge = -1;
    int target_offered = 0;
    int target_beats = 0;

    always @(posedge clk) begin : base_source
        if (base_tvalid === 1'b1 && base_tready === 1'b1) begin
            base_beats++;
            last_base_edge = edge_count;
        end
        if (base_beats < base_offered) begin
            base_tvalid <= 1'b1;
            base_tlast  <= base_beats == 511;
        end else begin
            base_tvalid <= 1'b0;
            base_tlast  <= 1'b0;
        end
    end

    always @(posedge clk) begin : target_source
        if (target_tvalid === 1'b1 && target_tready === 1'b1) target_beats++;
        if (target_beats < target_offered) begin
            target_tvalid <= 1'b1;
            target_tdata  <= target_beat(target_beats % 512);
            target_tlast  <= target_beats % 512 == 511;
        end else begin
            target_tvalid <= 1'b0;
            target_tlast  <= 1'b0;
        end
    end

    // Operations: each must continue the target where the last one ended
    int unsigned jobs_sent = 0;
    int unsigned copies_sent = 0;
    int unsigned literals_sent = 0;
    int          position = 0;
    int          last_job_edge = -1;

    always @(posedge clk) begin : ops_sink
        int length;
        int offset;
        if (ops_tvalid === 1'b1 && ops_tready === 1'b1) begin
            if (int'(ops_tdata[43:32]) != position)
                fail($sformatf("operation at position %0d, expected %0d", ops_tdata[43:32], position));
            if (ops_tdata[63]) begin
                length = int'(ops_tdata[7:0]);
                offset = int'(ops_tdata[19:8]);
                if (length < 4 || length > 32 || offset + length > 4096 || position + length > 4096)
                    fail($sformatf("copy of %0d bytes from offset %0d at position %0d", length, offset, position));
                for (int m = 0; m < length && position + m < 4096; m++)
                    if (target_byte(position + m) != 0) fail($sformatf("copy over a nonzero target byte at %0d", position + m));
                position += length;
                copies_sent++;
            end else begin
                if (ops_tdata[7:0] !== target_byte(position))
                    fail($sformatf("literal 0x%02x at position %0d, expected 0x%02x", ops_tdata[7:0], position,
                                   target_byte(position)));
                position++;
                literals_sent++;
            end
            if (ops_tlast !== (position >= 4096)) fail($sformatf("ops_tlast %0b after position %0d", ops_tlast, position));
            if (ops_tlast === 1'b1) begin
                jobs_sent++;
                last_job_edge = edge_count;
                position = 0;
            end
        end
    end

    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // Offers one job's bases and target and waits for its last operation
    task automatic run_job();
        int jobs;
        jobs = jobs_sent;
        base_offered += 512;
        target_offered += 512;
        while (jobs_sent == jobs) @(negedge clk);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
        logic [1:0] response;
        int         accept_edge;
        bit         aborted;
        u_lite.read(address, data, response, accept_edge, aborted);
        if (aborted || response !== 2'b00) fail($sformatf("read of 0x%02x failed", address));
    endtask

    // ------------------------------------------------------------------
    // Gated clocks: rising edges of each gate, counted by phase

    string gate_name [Gates] = '{"loader", "window", "lookup", "lane 0", "lane 1", "lane 2", "lane 3", "parse",
                                 "trace", "emitter", "regs core", "regs lite"};

    wire [Gates-1:0] gated_clocks = {
        dut.u_regs.u_lite_clock_gate.gated_clk,
        dut.u_regs.u_core_clock_gate.gated_clk,
        dut.u_emitter.u_clock_gate.gated_clk,
        dut.u_trace.u_clock_gate.gated_clk,
        dut.u_parse.u_clock_gate.gated_clk,
        dut.u_lane3.u_clock_gate.gated_clk,
        dut.u_lane2.u_clock_gate.gated_clk,
        dut.u_lane1.u_clock_gate.gated_clk,
        dut.u_lane0.u_clock_gate.gated_clk,
        dut.u_lookup.u_clock_gate.gated_clk,
        dut.u_window.u_clock_gate.gated_clk,
        dut.u_loader.u_clock_gate.gated_clk
    };

    int phase = PhaseNone;
    int phase_start [Phases];
    int phase_end [Phases];
    int gate_edges [Gates][Phases];

    initial for (int g = 0; g < Gates; g++) for (int p = 0; p < Phases; p++) gate_edges[g][p] = 0;

    for (genvar g = 0; g < Gates; g++) begin : gate_counter
        always @(posedge gated_clocks[g]) gate_edges[g][phase]++;
    end

    task automatic enter_phase(input int next);
        phase_end[phase] = edge_count;
        phase = next;
        phase_start[next] = edge_count + 1;
    endtask

    // Gates that must open at least once in a phase. Every other gate must stay closed. With
    // CTRL.enable set, the loader waits for bases with its gate open in the idle stretches.
    function automatic bit must_open(input int gate, input int which);
        case (which)
            PhaseLoad: return gate == 0 || gate == GateRegsCore;
            PhaseJob:  return gate != GateRegsLite;
            default:   return gate == 0;
        endcase
    endfunction

    function automatic string phase_name(input int which);
        case (which)
            PhaseIdleReset: return "in the idle stretch after reset";
            PhaseLoad:      return "during the base load";
            PhaseJob:       return "during the rest of the job";
            default:        return "in the idle stretch after the job";
        endcase
    endfunction

    // Idle after reset, the base load, the rest of the job and idle after it
    task automatic run_gating();
        logic [31:0] status;
        enter_phase(PhaseIdleReset);
        cycles(60);
        read_register(AddrStatus, status);
        if (status[0] !== 1'b0) fail("STATUS busy set in the idle stretch after reset");
        cycles(60);

        // The base load runs from its first offered beat to the edge that accepts beat 511
        enter_phase(PhaseLoad);
        base_offered = 512;
        target_offered = 512;
        while (base_beats < 512) @(negedge clk);

        // The last operation counts and leaves the emitter's gate open on the next edge
        enter_phase(PhaseJob);
        while (jobs_sent == 0) @(negedge clk);
        cycles(1);

        enter_phase(PhaseIdleJob);
        cycles(60);
        read_register(AddrStatus, status);
        if (status[0] !== 1'b0) fail("STATUS busy set in the idle stretch after the job");
        cycles(60);
        enter_phase(PhaseNone);

        $display("gating: phases idle %0d to %0d, load %0d to %0d, job %0d to %0d, idle %0d to %0d",
                 phase_start[PhaseIdleReset], phase_end[PhaseIdleReset], phase_start[PhaseLoad], phase_end[PhaseLoad],
                 phase_start[PhaseJob], phase_end[PhaseJob], phase_start[PhaseIdleJob], phase_end[PhaseIdleJob]);
        $display("gating: gate        idle   load    job   idle");
        for (int g = 0; g < Gates; g++) begin
            string name;
            name = gate_name[g];
            while (name.len() < 10) name = {name, " "};
            $display("gating: %s %6d %6d %6d %6d", name, gate_edges[g][PhaseIdleReset], gate_edges[g][PhaseLoad],
                     gate_edges[g][PhaseJob], gate_edges[g][PhaseIdleJob]);
        end
        // The loader enters its load state within a few cycles of a reset or of the lookup's end
        for (int p = PhaseIdleReset; p < Phases; p += PhaseIdleJob - PhaseIdleReset)
            if (gate_edges[0][p] < phase_end[p] - phase_start[p] + 1 - 4)
                fail($sformatf("gating: loader gate rose %0d times in the %0d cycles %s, expected every cycle",
                               gate_edges[0][p], phase_end[p] - phase_start[p] + 1, phase_name(p)));
        for (int p = PhaseIdleReset; p < Phases; p++)
            for (int g = 0; g < Gates; g++) begin
                if (must_open(g, p) && gate_edges[g][p] == 0)
                    fail($sformatf("gating: %s gate never rose %s", gate_name[g], phase_name(p)));
                if (!must_open(g, p) && gate_edges[g][p] != 0)
                    fail($sformatf("gating: %s gate rose %0d times %s, expected none", gate_name[g], gate_edges[g][p],
                                   phase_name(p)));
            end
    endtask

    // Every counter preloaded a few counts below 2^32, then one job
    task automatic run_wrap();
        logic [7:0]  address [4] = '{AddrJobs, AddrDropped, AddrCopies, AddrLiterals};
        string       name [4] = '{"JOBS", "DROPPED", "COPIES", "LITERALS"};
        logic [31:0] start [4] = '{32'hFFFF_FFFF, 32'hFFFF_FFFB, 32'hFFFF_FFFD, 32'hFFFF_FFFD};
        logic [31:0] events [4];
        logic [31:0] value;
        cycles(10);
        dut.u_regs.jobs = start[0];
        dut.u_regs.dropped = start[1];
        dut.u_regs.copies = start[2];
        dut.u_regs.literals = start[3];
        for (int c = 0; c < 4; c++) begin
            read_register(address[c], value);
            if (value !== start[c]) fail($sformatf("bench: %s preloaded with 0x%08x, reads 0x%08x", name[c], start[c], value));
        end

        run_job();
        cycles(40);
        events = '{jobs_sent, DroppedPerJob, copies_sent, literals_sent};
        for (int c = 0; c < 4; c++) begin
            read_register(address[c], value);
            if (value !== start[c] + events[c])
                fail($sformatf("wrap: %s reads 0x%08x, expected 0x%08x after %0d events from 0x%08x", name[c], value,
                               start[c] + events[c], events[c], start[c]));
            else
                $display("wrap: %s 0x%08x after %0d events from 0x%08x", name[c], value, events[c], start[c]);
        end
    endtask

    // ------------------------------------------------------------------
    // Main

    initial begin : main
        if (!$value$plusargs("test=%s", test_name)) test_name = "gating";
        $display("denc_probe_tb: test %s", test_name);

        // Both resets for their minimum length. The register reset ends on the lite_clk edge after lite_rst_n rises.
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        lite_rst_n = 1'b1;
        @(posedge lite_clk);
        @(negedge clk);
        armed = 1'b1;

        case (test_name)
            "gating": run_gating();
            "wrap":   run_wrap();
            default:  fail({"unknown test ", test_name});
        endcase
        $display("%0d jobs, %0d copies, %0d literals sent by edge %0d", jobs_sent, copies_sent, literals_sent, edge_count);
        finish_run();
    end

endmodule
