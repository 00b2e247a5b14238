// DENC: multi-base delta encoder, one engine of the deduplication accelerator.
// Four bases are loaded into bank pairs and indices, the target streams past
// them one position a cycle, four lanes measure the candidate copies, and the
// parse picks the cheapest operations, which the emitter sends in order.

module denc #(
    parameter MATCH_LEN = 32,
    parameter SCAN_CHAINS = 16
) (
    input  wire                   clk,
    input  wire                   lite_clk,
    input  wire                   rst_n,
    input  wire                   lite_rst_n,

    input  wire [255:0]           base_tdata,
    input  wire                   base_tvalid,
    input  wire                   base_tlast,
    output wire                   base_tready,

    input  wire [63:0]            target_tdata,
    input  wire                   target_tvalid,
    input  wire                   target_tlast,
    output wire                   target_tready,

    output wire [63:0]            ops_tdata,
    output wire                   ops_tvalid,
    output wire                   ops_tlast,
    input  wire                   ops_tready,

    input  wire [7:0]             lite_awaddr,
    input  wire                   lite_awvalid,
    output wire                   lite_awready,
    input  wire [31:0]            lite_wdata,
    input  wire [3:0]             lite_wstrb,
    input  wire                   lite_wvalid,
    output wire                   lite_wready,
    output wire [1:0]             lite_bresp,
    output wire                   lite_bvalid,
    input  wire                   lite_bready,
    input  wire [7:0]             lite_araddr,
    input  wire                   lite_arvalid,
    output wire                   lite_arready,
    output wire [31:0]            lite_rdata,
    output wire [1:0]             lite_rresp,
    output wire                   lite_rvalid,
    input  wire                   lite_rready,

    input  wire                   scan_en,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out
);

    localparam WINDOW_BYTES = MATCH_LEN + 8;

    // Registered resets
    reg core_reset;
    reg lite_reset;

    always @(posedge clk) begin
        core_reset <= ~rst_n;
    end

    always @(posedge lite_clk) begin
        lite_reset <= ~lite_rst_n;
    end

    // The chains are stitched after placement
    assign scan_out = {SCAN_CHAINS{1'b0}};

    // Register fields
    wire       enable;
    wire [7:0] lit_weight;
    wire [7:0] copy_weight;

    // Loader to lookup, lanes and parse
    wire [7:0]    job_lit_weight;
    wire [7:0]    job_copy_weight;
    wire          load_done;
    wire          lookup_release;
    wire          loading;
    wire          row_we;
    wire          row_odd;
    wire [5:0]    row_addr;
    wire [1023:0] row_data;
    wire [3:0]    idx_ce;
    wire [3:0]    idx_we;
    wire [31:0]   idx_addr;
    wire [127:0]  idx_wdata;
    wire [127:0]  idx_rdata;
    wire [1023:0] bucket_valid;
    wire [2:0]    drop_inc;
    wire          base_framing_error;

    // Window
    wire [8*WINDOW_BYTES-1:0] win_data;
    wire [6:0]                win_count;
    wire                      admit;
    wire                      admit_ready;
    wire                      beat_taken;
    wire [12:0]               beat_end;
    wire                      target_framing_error;
    wire                      window_running;

    // Lookup to lanes and parse
    wire         lane_beat;
    wire         lane_second;
    wire [3:0]   lane_rd;
    wire [35:0]  lane_anchor;
    wire [11:0]  lane_pos;
    wire         sb_valid;
    wire         sb_retire;
    wire [11:0]  sb_pos;
    wire [7:0]   sb_byte;
    wire         lookup_busy;
    wire         admit_held;

    // Lane results
    wire [23:0]  res_len;
    wire [47:0]  res_offset;

    // Parse to trace
    wire         tr_valid;
    wire [11:0]  tr_pos;
    wire [31:0]  tr_entry;
    wire         retired;
    wire [11:0]  retired_pos;
    wire         trace_write;

    // Trace to emitter
    wire         seg_valid;
    wire [3:0]   seg_index;
    wire [31:0]  seg_last_entry;
    wire         seg_take;
    wire         seg_release;
    wire         em_rd;
    wire         em_sel;
    wire [7:0]   em_addr;
    wire [31:0]  em_data;
    wire         trace_busy;

    // Emitter events
    wire         job_sent;
    wire         copy_sent;
    wire         literal_sent;
    wire         emitter_busy;

    wire busy = loading | window_running | lookup_busy | retired | trace_busy | emitter_busy;

    denc_loader u_loader (
        .clk                (clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .base_tdata         (base_tdata),
        .base_tvalid        (base_tvalid),
        .base_tlast         (base_tlast),
        .base_tready        (base_tready),
        .enable             (enable),
        .lit_weight         (lit_weight),
        .copy_weight        (copy_weight),
        .job_lit_weight     (job_lit_weight),
        .job_copy_weight    (job_copy_weight),
        .load_done          (load_done),
        .lookup_release     (lookup_release),
        .loading            (loading),
        .row_we             (row_we),
        .row_odd            (row_odd),
        .row_addr           (row_addr),
        .row_data           (row_data),
        .idx_ce             (idx_ce),
        .idx_we             (idx_we),
        .idx_addr           (idx_addr),
        .idx_wdata          (idx_wdata),
        .idx_rdata          (idx_rdata),
        .bucket_valid       (bucket_valid),
        .drop_inc           (drop_inc),
        .base_framing_error (base_framing_error)
    );

    denc_window #(.MATCH_LEN(MATCH_LEN)) u_window (
        .clk                  (clk),
        .reset                (core_reset),
        .scan_en              (scan_en),
        .target_tdata         (target_tdata),
        .target_tvalid        (target_tvalid),
        .target_tlast         (target_tlast),
        .target_tready        (target_tready),
        .load_done            (load_done),
        .admit                (admit),
        .admit_ready          (admit_ready),
        .win_data             (win_data),
        .win_count            (win_count),
        .beat_taken           (beat_taken),
        .beat_end             (beat_end),
        .target_framing_error (target_framing_error),
        .running              (window_running)
    );

    denc_lookup #(.MATCH_LEN(MATCH_LEN)) u_lookup (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .load_done      (load_done),
        .lookup_release (lookup_release),
        .idx_ce         (idx_ce),
        .idx_we         (idx_we),
        .idx_addr       (idx_addr),
        .idx_wdata      (idx_wdata),
        .idx_rdata      (idx_rdata),
        .bucket_valid   (bucket_valid),
        .win_data       (win_data),
        .win_count      (win_count),
        .admit          (admit),
        .admit_ready    (admit_ready),
        .admit_held     (admit_held),
        .trace_write    (trace_write),
        .lane_beat      (lane_beat),
        .lane_second    (lane_second),
        .lane_rd        (lane_rd),
        .lane_anchor    (lane_anchor),
        .lane_pos       (lane_pos),
        .sb_valid       (sb_valid),
        .sb_retire      (sb_retire),
        .sb_pos         (sb_pos),
        .sb_byte        (sb_byte),
        .busy           (lookup_busy)
    );

    denc_lane #(.MATCH_LEN(MATCH_LEN)) u_lane0 (
        .clk        (clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .row_we     (row_we),
        .row_odd    (row_odd),
        .row_addr   (row_addr),
        .row_data   (row_data[255:0]),
        .beat       (lane_beat),
        .second     (lane_second),
        .rd         (lane_rd[0]),
        .anchor     (lane_anchor[8:0]),
        .pos        (lane_pos),
        .target     (win_data[8*MATCH_LEN-1:0]),
        .res_len    (res_len[5:0]),
        .res_offset (res_offset[11:0])
    );

    denc_lane #(.MATCH_LEN(MATCH_LEN)) u_lane1 (
        .clk        (clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .row_we     (row_we),
        .row_odd    (row_odd),
        .row_addr   (row_addr),
        .row_data   (row_data[511:256]),
        .beat       (lane_beat),
        .second     (lane_second),
        .rd         (lane_rd[1]),
        .anchor     (lane_anchor[17:9]),
        .pos        (lane_pos),
        .target     (win_data[8*MATCH_LEN-1:0]),
        .res_len    (res_len[11:6]),
        .res_offset (res_offset[23:12])
    );

    denc_lane #(.MATCH_LEN(MATCH_LEN)) u_lane2 (
        .clk        (clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .row_we     (row_we),
        .row_odd    (row_odd),
        .row_addr   (row_addr),
        .row_data   (row_data[767:512]),
        .beat       (lane_beat),
        .second     (lane_second),
        .rd         (lane_rd[2]),
        .anchor     (lane_anchor[26:18]),
        .pos        (lane_pos),
        .target     (win_data[8*MATCH_LEN-1:0]),
        .res_len    (res_len[17:12]),
        .res_offset (res_offset[35:24])
    );

    denc_lane #(.MATCH_LEN(MATCH_LEN)) u_lane3 (
        .clk        (clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .row_we     (row_we),
        .row_odd    (row_odd),
        .row_addr   (row_addr),
        .row_data   (row_data[1023:768]),
        .beat       (lane_beat),
        .second     (lane_second),
        .rd         (lane_rd[3]),
        .anchor     (lane_anchor[35:27]),
        .pos        (lane_pos),
        .target     (win_data[8*MATCH_LEN-1:0]),
        .res_len    (res_len[23:18]),
        .res_offset (res_offset[47:36])
    );

    denc_parse #(.MATCH_LEN(MATCH_LEN)) u_parse (
        .clk             (clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .sb_valid        (sb_valid),
        .sb_retire       (sb_retire),
        .sb_pos          (sb_pos),
        .sb_byte         (sb_byte),
        .res_len         (res_len),
        .res_offset      (res_offset),
        .job_lit_weight  (job_lit_weight),
        .job_copy_weight (job_copy_weight),
        .tr_valid        (tr_valid),
        .tr_pos          (tr_pos),
        .tr_entry        (tr_entry),
        .retired         (retired),
        .retired_pos     (retired_pos)
    );

    denc_trace u_trace (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .tr_valid       (tr_valid),
        .tr_pos         (tr_pos),
        .tr_entry       (tr_entry),
        .trace_write    (trace_write),
        .seg_valid      (seg_valid),
        .seg_index      (seg_index),
        .seg_last_entry (seg_last_entry),
        .seg_take       (seg_take),
        .seg_release    (seg_release),
        .em_rd          (em_rd),
        .em_sel         (em_sel),
        .em_addr        (em_addr),
        .em_data        (em_data),
        .busy           (trace_busy)
    );

    denc_emitter u_emitter (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .seg_valid      (seg_valid),
        .seg_index      (seg_index),
        .seg_last_entry (seg_last_entry),
        .seg_take       (seg_take),
        .seg_release    (seg_release),
        .em_rd          (em_rd),
        .em_sel         (em_sel),
        .em_addr        (em_addr),
        .em_data        (em_data),
        .ops_tdata      (ops_tdata),
        .ops_tvalid     (ops_tvalid),
        .ops_tlast      (ops_tlast),
        .ops_tready     (ops_tready),
        .job_sent       (job_sent),
        .copy_sent      (copy_sent),
        .literal_sent   (literal_sent),
        .busy           (emitter_busy)
    );

    denc_regs #(.MATCH_LEN(MATCH_LEN)) u_regs (
        .lite_clk             (lite_clk),
        .lite_reset           (lite_reset),
        .clk                  (clk),
        .core_reset           (core_reset),
        .scan_en              (scan_en),
        .lite_awaddr          (lite_awaddr),
        .lite_awvalid         (lite_awvalid),
        .lite_awready         (lite_awready),
        .lite_wdata           (lite_wdata),
        .lite_wstrb           (lite_wstrb),
        .lite_wvalid          (lite_wvalid),
        .lite_wready          (lite_wready),
        .lite_bresp           (lite_bresp),
        .lite_bvalid          (lite_bvalid),
        .lite_bready          (lite_bready),
        .lite_araddr          (lite_araddr),
        .lite_arvalid         (lite_arvalid),
        .lite_arready         (lite_arready),
        .lite_rdata           (lite_rdata),
        .lite_rresp           (lite_rresp),
        .lite_rvalid          (lite_rvalid),
        .lite_rready          (lite_rready),
        .enable               (enable),
        .lit_weight           (lit_weight),
        .copy_weight          (copy_weight),
        .job_sent             (job_sent),
        .copy_sent            (copy_sent),
        .literal_sent         (literal_sent),
        .drop_inc             (drop_inc),
        .base_framing_error   (base_framing_error),
        .target_framing_error (target_framing_error),
        .busy                 (busy)
    );

    // Candidate latency check
    // A taken beat that completes position q = beat_end - MATCH_LEN must see
    // q retired within 12 cycles, unless admission was held for a second
    // candidate or the trace in between. These registers feed only the
    // assertion and are removed by synthesis.
    reg [12:0] latency_pos   [0:11];
    reg        latency_live  [0:11];
    reg        latency_held  [0:11];
    reg [12:0] retired_count;
    integer    stage;

    always @(posedge clk) begin
        if (core_reset) begin
            retired_count <= 13'd0;
        end else if (retired) begin
            retired_count <= {1'b0, retired_pos} + 13'd1;
        end
    end

    always @(posedge clk) begin
        for (stage = 11; stage > 0; stage = stage - 1) begin
            latency_pos[stage]  <= latency_pos[stage-1];
            latency_live[stage] <= latency_live[stage-1] & ~core_reset;
            latency_held[stage] <= latency_held[stage-1] | admit_held;
        end
        latency_pos[0]  <= beat_end - MATCH_LEN;
        latency_live[0] <= beat_taken & ~core_reset & (beat_end >= MATCH_LEN) & (beat_end - MATCH_LEN <= 13'd4095);
        latency_held[0] <= admit_held;
    end

    always @(posedge clk) begin
        if (!core_reset && latency_live[11] && !latency_held[11] && !admit_held) begin
            assert ((retired_count > latency_pos[11]) || (retired && {1'b0, retired_pos} >= latency_pos[11]))
            else $error("candidate latency over 12 cycles at position %0d", latency_pos[11]);
        end
    end

endmodule
