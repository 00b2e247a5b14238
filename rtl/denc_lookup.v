// Lookup: index prefetch, candidate queue and admission of target positions.
// The prefetch hashes window bytes P to P+3, reads the four indices at the
// bucket and queues the matching slots of each base, running up to eight
// positions ahead; it is the only part that holds. The queue head drives the
// lanes from registers, so an admission is a short decision on the head, the
// window count and the trace count. A head with a second candidate takes one
// more beat, in which only the lanes with a second candidate read.
module denc_lookup #(
    parameter MATCH_LEN = 32
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire                       scan_en,

    input  wire                       load_done,
    output reg                        lookup_release,

    input  wire [3:0]                 idx_ce,
    input  wire [3:0]                 idx_we,
    input  wire [31:0]                idx_addr,
    input  wire [127:0]               idx_wdata,
    output wire [127:0]               idx_rdata,
    input  wire [1023:0]              bucket_valid,

    input  wire [8*(MATCH_LEN+8)-1:0] win_data,
    input  wire [6:0]                 win_count,
    output wire                       admit,
    output wire                       admit_ready,
    output wire                       admit_held,
    input  wire                       trace_write,

    output wire                       lane_beat,
    output wire                       lane_second,
    output wire [3:0]                 lane_rd,
    output wire [35:0]                lane_anchor,
    output wire [11:0]                lane_pos,

    output reg                        sb_valid,
    output reg                        sb_retire,
    output reg  [11:0]                sb_pos,
    output reg  [7:0]                 sb_byte,
    output wire                       busy
);

    // Carry-save adder: {carry, sum} of three words
    function [63:0] carry_save;
        input [31:0] a;
        input [31:0] b;
        input [31:0] c;
        reg   [30:0] majority;
        begin
            majority   = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
            carry_save = {majority, 1'b0, a ^ b ^ c};
        end
    endfunction

    // Hash product in carry-save form
    // 2654435761 = 2^31 + 2^29 - 2^25 + 2^22 - 2^19 - 2^15 - 2^11 + 2^9 - 2^6
    // - 2^4 + 1, so the product is eleven shifted words reduced in five
    // carry-save levels. A subtracted word enters inverted, and the six ones
    // that this leaves out enter as a constant.
    function [63:0] hash_reduce;
        input [31:0] word;
        reg   [63:0] level1a;
        reg   [63:0] level1b;
        reg   [63:0] level1c;
        reg   [63:0] level1d;
        reg   [63:0] level2a;
        reg   [63:0] level2b;
        reg   [63:0] level3a;
        reg   [63:0] level3b;
        reg   [63:0] level4;
        begin
            level1a     = carry_save(word, word << 9, word << 22);
            level1b     = carry_save(word << 29, word << 31, ~(word << 4));
            level1c     = carry_save(~(word << 6), ~(word << 11), ~(word << 15));
            level1d     = carry_save(~(word << 19), ~(word << 25), 32'd6);
            level2a     = carry_save(level1a[31:0], level1a[63:32], level1b[31:0]);
            level2b     = carry_save(level1b[63:32], level1c[31:0], level1c[63:32]);
            level3a     = carry_save(level2a[31:0], level2a[63:32], level2b[31:0]);
            level3b     = carry_save(level2b[63:32], level1d[31:0], level1d[63:32]);
            level4      = carry_save(level3a[31:0], level3a[63:32], level3b[31:0]);
            hash_reduce = carry_save(level4[31:0], level4[63:32], level3b[63:32]);
        end
    endfunction

    // Queue behind the head register
    localparam [2:0] FIFO_LAST = 3'd6;

    // Clock gate
    reg  active;
    wire gated_clk;

    denc_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (active | load_done | reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Admission
    reg        head_valid;
    reg        head_second;
    reg        head_has_second;
    reg [3:0]  head_rd;
    reg [35:0] head_anchor;
    reg [3:0]  head_rd2;
    reg [35:0] head_anchor2;
    reg [11:0] head_pos;
    reg        trace_ok;

    wire window_ok   = win_count >= MATCH_LEN[6:0];
    wire second_beat = head_valid & head_second;
    wire dequeue     = second_beat | (admit & ~head_has_second);
    wire last_admit  = admit & (head_pos == 12'd4095);

    assign admit_ready = head_valid & ~head_second & trace_ok;
    assign admit       = admit_ready & window_ok;
    assign admit_held  = window_ok & head_valid & (head_second | ~trace_ok);

    assign lane_beat   = admit | second_beat;
    assign lane_second = head_second;
    assign lane_rd     = head_rd;
    assign lane_anchor = head_anchor;
    assign lane_pos    = head_pos;

    // Job span
    always @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
        end else if (load_done) begin
            active <= 1'b1;
        end else if (last_admit) begin
            active <= 1'b0;
        end
    end

    // Issue
    // Position issue_pos sits at window slot ahead, at most 8 bytes past the
    // next admission; outstanding counts positions issued and not dequeued.
    // A one-hot copy of ahead selects the issue bytes, which keeps the wide
    // select off the count.
    reg [11:0] issue_pos;
    reg        issue_done;
    reg [3:0]  ahead;
    reg [8:0]  ahead_select;
    reg [3:0]  outstanding;
    reg [31:0] issue_word;
    integer    slot;

    always @(*) begin
        issue_word = 32'd0;
        for (slot = 0; slot <= 8; slot = slot + 1) begin
            issue_word = issue_word | ({32{ahead_select[slot]}} & win_data[8*slot +: 32]);
        end
    end

    wire bytes_ok = ({3'd0, ahead} + 7'd4) <= win_count;
    wire issue    = active & ~issue_done & ~outstanding[3] & bytes_ok;

    // Counter steps
    // Each outcome is formed from the registers, so issue and admission only
    // drive the last selects; the positions flip a precomputed increment.
    wire [3:0]  ahead_more       = ahead + 4'd1;
    wire [3:0]  ahead_less       = ahead - 4'd1;
    wire [3:0]  outstanding_more = outstanding + 4'd1;
    wire [3:0]  outstanding_less = outstanding - 4'd1;
    wire [11:0] issue_step       = issue_pos ^ (issue_pos + 12'd1);
    wire        issue_last       = issue_pos == 12'd4095;
    wire        ahead_up         = issue & ~admit;
    wire        ahead_down       = admit & ~issue;
    wire        outstanding_up   = issue & ~dequeue;
    wire        outstanding_down = dequeue & ~issue;

    always @(posedge gated_clk) begin
        if (reset | load_done) begin
            issue_pos    <= 12'd0;
            issue_done   <= 1'b0;
            ahead        <= 4'd0;
            ahead_select <= 9'd1;
            outstanding  <= 4'd0;
        end else begin
            issue_pos  <= issue_pos ^ ({12{issue}} & issue_step);
            issue_done <= issue_done | (issue & issue_last);
            if (ahead_up) begin
                ahead        <= ahead_more;
                ahead_select <= {ahead_select[7:0], 1'b0};
            end else if (ahead_down) begin
                ahead        <= ahead_less;
                ahead_select <= {1'b0, ahead_select[8:1]};
            end
            if (outstanding_up) begin
                outstanding <= outstanding_more;
            end else if (outstanding_down) begin
                outstanding <= outstanding_less;
            end
        end
    end

    // Prefetch pipeline
    // Stage 1 holds the bytes, stage 2 the product in carry-save form, stage 3
    // the bucket at the index address pins, stage 4 the read edge and stage 5
    // the captured words. Positions 4093 to 4095 pass through without a read.
    reg        s1_valid;
    reg        s1_skip;
    reg [31:0] s1_word;
    reg        s2_valid;
    reg        s2_skip;
    reg [31:0] s2_sum;
    reg [31:0] s2_carry;
    reg        s3_valid;
    reg        s3_skip;
    reg [7:0]  s3_bucket;
    reg [5:0]  s3_tag;
    reg        s4_valid;
    reg        s4_read;
    reg [3:0]  s4_high;
    reg [5:0]  s4_tag;
    reg        s5_valid;
    reg [3:0]  s5_flag;
    reg [5:0]  s5_tag;
    reg [127:0] s5_word;
    reg [63:0]  flag_group;

    genvar j;

    // Bucket and tag are hash bits 31 to 18; the lower bits only carry into
    // them, hence the waiver.
    wire [63:0] hash_terms = hash_reduce(s1_word);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] hash       = s2_sum + s2_carry;
    /* verilator lint_on UNUSEDSIGNAL */

    // Bucket flags
    // The 256:1 select of each base's flag takes two cycles, on the low
    // bucket bits during the read and on the high bits after it.
    wire [63:0] flag_group_next;
    wire [3:0]  bucket_flag;

    generate
        for (j = 0; j < 64; j = j + 1) begin : g_flag_group
            localparam [5:0] GROUP = j;
            assign flag_group_next[j] = bucket_valid[{GROUP, s3_bucket[3:0]}];
        end
        for (j = 0; j < 4; j = j + 1) begin : g_flag
            localparam [1:0] BASE = j;
            assign bucket_flag[j] = flag_group[{BASE, s4_high}];
        end
    endgenerate

    always @(posedge gated_clk) begin
        if (reset) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s4_read  <= 1'b0;
            s5_valid <= 1'b0;
            s5_flag  <= 4'd0;
        end else begin
            s1_valid <= issue;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s4_read  <= s3_valid & ~s3_skip;
            s5_valid <= s4_valid;
            s5_flag  <= s4_read ? bucket_flag : 4'd0;
        end
    end

    always @(posedge gated_clk) begin
        s1_word    <= issue_word;
        s1_skip    <= issue_pos > 12'd4092;
        s2_skip    <= s1_skip;
        s2_sum     <= hash_terms[31:0];
        s2_carry   <= hash_terms[63:32];
        s3_skip    <= s2_skip;
        s3_bucket  <= hash[31:24];
        s3_tag     <= hash[23:18];
        s4_high    <= s3_bucket[7:4];
        s4_tag     <= s3_tag;
        s5_tag     <= s4_tag;
        flag_group <= flag_group_next;
        if (s4_read) begin
            s5_word <= idx_rdata;
        end
    end

    // Index macros
    // The loader drives them from its first base beat until load_done, and the
    // lookup from then until its release.
    wire         lookup_read = s3_valid & ~s3_skip;
    wire [3:0]   index_ce    = active ? {4{lookup_read}} : idx_ce;
    wire [3:0]   index_we    = active ? 4'd0 : idx_we;
    wire [31:0]  index_addr  = active ? {4{s3_bucket}} : idx_addr;

    denc_ram_256x32 u_index0 (
        .clk   (clk),
        .ce    (index_ce[0]),
        .we    (index_we[0]),
        .addr  (index_addr[7:0]),
        .wdata (idx_wdata[31:0]),
        .rdata (idx_rdata[31:0])
    );

    denc_ram_256x32 u_index1 (
        .clk   (clk),
        .ce    (index_ce[1]),
        .we    (index_we[1]),
        .addr  (index_addr[15:8]),
        .wdata (idx_wdata[63:32]),
        .rdata (idx_rdata[63:32])
    );

    denc_ram_256x32 u_index2 (
        .clk   (clk),
        .ce    (index_ce[2]),
        .we    (index_we[2]),
        .addr  (index_addr[23:16]),
        .wdata (idx_wdata[95:64]),
        .rdata (idx_rdata[95:64])
    );

    denc_ram_256x32 u_index3 (
        .clk   (clk),
        .ce    (index_ce[3]),
        .we    (index_we[3]),
        .addr  (index_addr[31:24]),
        .wdata (idx_wdata[127:96]),
        .rdata (idx_rdata[127:96])
    );

    // Slot select
    // The first candidate is slot 0 when it matches, else slot 1; the second
    // is slot 1 when both match. Anchors without a candidate are zero.
    wire [3:0]  entry_rd;
    wire [35:0] entry_anchor;
    wire [3:0]  entry_rd2;
    wire [35:0] entry_anchor2;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_slot
            wire [31:0] word   = s5_word[32*j +: 32];
            wire        match0 = s5_flag[j] & word[15] & (word[5:0] == s5_tag);
            wire        match1 = s5_flag[j] & word[31] & (word[21:16] == s5_tag);
            assign entry_rd[j]            = match0 | match1;
            assign entry_rd2[j]           = match0 & match1;
            assign entry_anchor[9*j +: 9] = match0 ? word[14:6] : ({9{match1}} & word[30:22]);
            assign entry_anchor2[9*j +: 9] = {9{match0 & match1}} & word[30:22];
        end
    endgenerate

    // Candidate queue
    // Seven entries behind the head make the eight of the issue limit. Entries
    // always pass through the FIFO, which keeps the head's refill off the
    // prefetch path.
    reg  [79:0] fifo [0:6];
    reg  [2:0]  fifo_write;
    reg  [2:0]  fifo_read;
    reg  [2:0]  fifo_count;
    wire        push     = s5_valid;
    wire        pop      = (dequeue | ~head_valid) & (fifo_count != 3'd0);
    reg  [79:0] fifo_out;
    wire [2:0]  fifo_same = fifo_count + {2'd0, push};
    wire [2:0]  fifo_less = fifo_same - 3'd1;

    // Seven entries, so the read is an explicit select
    always @(*) begin
        fifo_out = fifo[0];
        for (slot = 1; slot < 7; slot = slot + 1) begin
            if (fifo_read == slot[2:0]) begin
                fifo_out = fifo[slot];
            end
        end
    end

    always @(posedge gated_clk) begin
        if (push) begin
            fifo[fifo_write] <= {entry_rd2, entry_anchor2, entry_rd, entry_anchor};
        end
    end

    always @(posedge gated_clk) begin
        if (reset) begin
            fifo_write <= 3'd0;
            fifo_read  <= 3'd0;
            fifo_count <= 3'd0;
        end else begin
            if (push) begin
                fifo_write <= (fifo_write == FIFO_LAST) ? 3'd0 : fifo_write + 3'd1;
            end
            if (pop) begin
                fifo_read <= (fifo_read == FIFO_LAST) ? 3'd0 : fifo_read + 3'd1;
            end
            fifo_count <= pop ? fifo_less : fifo_same;
        end
    end

    // Head
    // The read flags are reset with the head so that an empty head never
    // shows the lanes an unknown read.
    always @(posedge gated_clk) begin
        if (reset) begin
            head_valid      <= 1'b0;
            head_second     <= 1'b0;
            head_has_second <= 1'b0;
            head_rd         <= 4'd0;
        end else begin
            head_valid  <= pop | (head_valid & ~dequeue);
            head_second <= admit & head_has_second;
            if (pop) begin
                head_rd         <= fifo_out[39:36];
                head_has_second <= |fifo_out[79:76];
            end else if (admit & head_has_second) begin
                head_rd <= head_rd2;
            end
        end
    end

    wire [11:0] head_step = head_pos ^ (head_pos + 12'd1);

    always @(posedge gated_clk) begin
        if (reset | load_done) begin
            head_pos <= 12'd0;
        end else begin
            head_pos <= head_pos ^ ({12{dequeue}} & head_step);
        end
    end

    always @(posedge gated_clk) begin
        if (pop) begin
            head_anchor  <= fifo_out[35:0];
            head_anchor2 <= fifo_out[75:40];
            head_rd2     <= fifo_out[79:76];
        end else if (admit & head_has_second) begin
            head_anchor <= head_anchor2;
        end
    end

    // Trace room
    // Every admitted position leaves one trace entry; at most 16 may be on
    // their way to the trace macros.
    reg  [4:0] unwritten;
    wire [4:0] unwritten_more = unwritten + 5'd1;
    wire [4:0] unwritten_less = unwritten - 5'd1;
    wire       unwritten_up   = admit & ~trace_write;
    wire       unwritten_down = trace_write & ~admit;

    always @(posedge clk) begin
        if (reset) begin
            unwritten <= 5'd0;
            trace_ok  <= 1'b1;
        end else if (unwritten_up) begin
            unwritten <= unwritten_more;
            trace_ok  <= unwritten_more < 5'd16;
        end else if (unwritten_down) begin
            unwritten <= unwritten_less;
            trace_ok  <= unwritten_less < 5'd16;
        end
    end

    // Sideband
    // Two stages, so that each beat's entry meets the lane results.
    reg        beat_valid;
    reg        beat_retire;
    reg [11:0] beat_pos;
    reg [7:0]  beat_byte;

    always @(posedge clk) begin
        if (reset) begin
            beat_valid     <= 1'b0;
            sb_valid       <= 1'b0;
            lookup_release <= 1'b0;
        end else begin
            beat_valid     <= lane_beat;
            sb_valid       <= beat_valid;
            lookup_release <= last_admit;
        end
    end

    // A second beat keeps the byte of its position, as the window has moved on
    always @(posedge clk) begin
        beat_retire <= head_second | ~head_has_second;
        beat_pos    <= head_pos;
        if (!head_second) begin
            beat_byte <= win_data[7:0];
        end
        sb_retire <= beat_retire;
        sb_pos    <= beat_pos;
        sb_byte   <= beat_byte;
    end

    assign busy = active | beat_valid | sb_valid;

    // Invariants
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(push && !pop && fifo_count == 3'd7))
            else $error("lookup queue overflow");
            assert (outstanding <= 4'd8)
            else $error("lookup issued past the queue room");
            assert (!active || ahead_select == (9'd1 << ahead))
            else $error("lookup issue select out of step");
            assert (!(active && (idx_ce != 4'd0)))
            else $error("loader accessed an index owned by the lookup");
            assert (!(load_done && active))
            else $error("load_done while the lookup runs a job");
            assert (!(admit && !active))
            else $error("admission outside a job");
            assert (unwritten <= 5'd16 && !(unwritten == 5'd0 && trace_write && !admit))
            else $error("trace entry count out of range");
        end
    end

endmodule
