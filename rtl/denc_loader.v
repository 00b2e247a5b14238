// Base loader: rows into the bank pairs and one anchor a beat into each index.
// A beat is taken every other cycle, at a fixed phase, so the index reads (odd
// edges after acceptance) and writes (even edges) of the insert pipeline never
// meet. A beat that reads before the previous beat's write to the same bucket
// takes the word from the write register instead of the macro.
module denc_loader (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,

    input  wire [255:0]  base_tdata,
    input  wire          base_tvalid,
    input  wire          base_tlast,
    output wire          base_tready,

    input  wire          enable,
    input  wire [7:0]    lit_weight,
    input  wire [7:0]    copy_weight,
    output reg  [7:0]    job_lit_weight,
    output reg  [7:0]    job_copy_weight,

    output reg           load_done,
    input  wire          lookup_release,
    output reg           loading,

    output reg           row_we,
    output wire          row_odd,
    output wire [5:0]    row_addr,
    output wire [1023:0] row_data,

    output reg  [3:0]    idx_ce,
    output reg  [3:0]    idx_we,
    output reg  [31:0]   idx_addr,
    output reg  [127:0]  idx_wdata,
    input  wire [127:0]  idx_rdata,
    output reg  [1023:0] bucket_valid,

    output reg  [2:0]    drop_inc,
    output reg           base_framing_error
);

    localparam [1:0] IDLE     = 2'd0;
    localparam [1:0] LOAD     = 2'd1;
    localparam [1:0] FINISH   = 2'd2;
    localparam [1:0] HANDOVER = 2'd3;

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

    // Job control
    reg [1:0] state;
    reg       ready;
    reg       clear_flags;
    reg [8:0] beat_index;
    reg       s6_valid;
    reg       s6_last;

    wire accept    = base_tvalid & base_tready;
    wire last_beat = beat_index == 9'd511;

    assign base_tready = ready & ~reset;

    // The ready phase toggles every cycle of a load, taken or not, to keep the
    // read and write edges of the index pipeline apart. Beats are therefore
    // never taken back to back, and the beat index can count the registered
    // acceptance, which keeps the late valid off its carry chain.
    always @(posedge clk) begin
        if (reset) begin
            state       <= IDLE;
            ready       <= 1'b0;
            clear_flags <= 1'b0;
        end else begin
            clear_flags <= 1'b0;
            case (state)
                IDLE: begin
                    if (enable) begin
                        state       <= LOAD;
                        ready       <= 1'b1;
                        clear_flags <= 1'b1;
                    end
                end
                LOAD: begin
                    ready <= ~ready;
                    if (accept & last_beat) begin
                        state <= FINISH;
                        ready <= 1'b0;
                    end
                end
                FINISH: begin
                    if (s6_valid & s6_last) begin
                        state <= HANDOVER;
                    end
                end
                default: begin
                    if (lookup_release) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            load_done          <= 1'b0;
            loading            <= 1'b0;
            base_framing_error <= 1'b0;
        end else begin
            load_done          <= s6_valid & s6_last;
            loading            <= (loading | accept) & ~load_done;
            base_framing_error <= accept & (base_tlast != last_beat);
        end
    end

    // Clock gate
    wire gated_clk;

    denc_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    ((state == LOAD) | (state == FINISH) | reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Beat capture
    // The row quarter and anchor bytes are loaded on every ready cycle, taken
    // or not, so the late valid drives only the control flops.
    reg [1023:0] row_buffer;
    reg [127:0]  anchor_word;
    reg [6:0]    row_index;
    integer      quarter;
    integer      base;

    always @(posedge gated_clk) begin
        if (ready) begin
            for (base = 0; base < 4; base = base + 1) begin
                anchor_word[32*base +: 32] <= base_tdata[64*base +: 32];
                for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
                    if (beat_index[1:0] == quarter[1:0]) begin
                        row_buffer[256*base + 64*quarter +: 64] <= base_tdata[64*base +: 64];
                    end
                end
            end
        end
        if (accept) begin
            row_index <= beat_index[8:2];
        end
    end

    assign row_data = row_buffer;
    assign row_odd  = row_index[0];
    assign row_addr = row_index[6:1];

    // Insert pipeline
    // Stage 1 holds the anchor bytes, stage 2 the carry-save product, stage 3 the
    // read at the index pins, stage 4 the read edge, stage 5 the words read,
    // and stage 6 the write at the pins.
    reg         s1_valid;
    reg         s1_last;
    reg [8:0]   s1_beat;
    reg         s2_valid;
    reg         s2_last;
    reg [8:0]   s2_beat;
    reg [127:0] s2_sum;
    reg [127:0] s2_carry;
    reg         s3_valid;
    reg         s3_last;
    reg [8:0]   s3_beat;
    reg [23:0]  s3_tag;
    reg         s4_valid;
    reg         s4_last;
    reg [8:0]   s4_beat;
    reg [23:0]  s4_tag;
    reg [31:0]  s4_bucket;
    reg         s5_valid;
    reg         s5_last;
    reg [8:0]   s5_beat;
    reg [23:0]  s5_tag;
    reg [31:0]  s5_bucket;
    reg [67:0]  s5_word;
    reg [31:0]  last_bucket;

    // Hash
    // Bucket and tag are hash bits 31 to 18; the lower bits only carry into
    // them, hence the waiver.
    wire [127:0] sum_terms;
    wire [127:0] carry_terms;
    wire [31:0]  bucket_hash;
    wire [23:0]  tag_hash;

    // Insert decision
    wire [3:0]   insert;
    wire [3:0]   drop;
    wire [127:0] new_word;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_base
            localparam [1:0] BASE = j;

            wire [63:0] hash_terms = hash_reduce(anchor_word[32*j +: 32]);
            /* verilator lint_off UNUSEDSIGNAL */
            wire [31:0] hash       = s2_sum[32*j +: 32] + s2_carry[32*j +: 32];
            /* verilator lint_on UNUSEDSIGNAL */

            assign sum_terms[32*j +: 32]   = hash_terms[31:0];
            assign carry_terms[32*j +: 32] = hash_terms[63:32];
            assign bucket_hash[8*j +: 8]   = hash[31:24];
            assign tag_hash[6*j +: 6]      = hash[23:18];

            // Flag and current word
            // The word read is stale when the previous beat wrote the same
            // bucket after this read; the write register then holds the
            // current word, as it keeps the last word written to the index.
            wire [7:0]  bucket  = s5_bucket[8*j +: 8];
            wire        flag    = bucket_valid[{BASE, bucket}];
            wire        forward = bucket == last_bucket[8*j +: 8];
            wire        full    = forward ? idx_wdata[32*j + 31] : s5_word[17*j + 16];
            wire [15:0] first   = forward ? idx_wdata[32*j +: 16] : s5_word[17*j +: 16];
            wire [15:0] slot    = {1'b1, s5_beat, s5_tag[6*j +: 6]};

            assign insert[j]            = ~flag | ~full;
            assign drop[j]              = flag & full;
            assign new_word[32*j +: 32] = flag ? {slot, first} : {16'h0000, slot};
        end
    endgenerate

    wire [2:0] drop_count = {2'd0, drop[0]} + {2'd0, drop[1]} + {2'd0, drop[2]} + {2'd0, drop[3]};

    always @(posedge gated_clk) begin
        if (reset) begin
            beat_index <= 9'd0;
            s1_valid   <= 1'b0;
            s2_valid   <= 1'b0;
            s3_valid   <= 1'b0;
            s4_valid   <= 1'b0;
            s5_valid   <= 1'b0;
            s6_valid   <= 1'b0;
            row_we     <= 1'b0;
            idx_ce     <= 4'd0;
            idx_we     <= 4'd0;
            drop_inc   <= 3'd0;
        end else begin
            if (s1_valid) begin
                beat_index <= beat_index + 9'd1;
            end
            s1_valid   <= accept;
            s2_valid   <= s1_valid;
            s3_valid   <= s2_valid;
            s4_valid   <= s3_valid;
            s5_valid   <= s4_valid;
            s6_valid   <= s5_valid;
            row_we     <= accept & (beat_index[1:0] == 2'd3);
            if (s2_valid) begin
                idx_ce <= 4'b1111;
                idx_we <= 4'b0000;
            end else if (s5_valid) begin
                idx_ce <= insert;
                idx_we <= insert;
            end else begin
                idx_ce <= 4'b0000;
                idx_we <= 4'b0000;
            end
            drop_inc <= s5_valid ? drop_count : 3'd0;
        end
    end

    always @(posedge gated_clk) begin
        s1_last   <= last_beat;
        s1_beat   <= beat_index;
        s2_last   <= s1_last;
        s2_beat   <= s1_beat;
        s2_sum    <= sum_terms;
        s2_carry  <= carry_terms;
        s3_last   <= s2_last;
        s3_beat   <= s2_beat;
        s3_tag    <= tag_hash;
        s4_last   <= s3_last;
        s4_beat   <= s3_beat;
        s4_tag    <= s3_tag;
        s4_bucket <= idx_addr;
        s5_last   <= s4_last;
        s5_beat   <= s4_beat;
        s5_tag    <= s4_tag;
        s5_bucket <= s4_bucket;
        s6_last   <= s5_last;

        // Slot 1 of a word read is only checked for its valid bit
        if (s4_valid) begin
            for (base = 0; base < 4; base = base + 1) begin
                s5_word[17*base +: 17] <= {idx_rdata[32*base + 31], idx_rdata[32*base +: 16]};
            end
        end

        // Index pins
        if (s2_valid) begin
            idx_addr <= bucket_hash;
        end else if (s5_valid) begin
            idx_addr <= s5_bucket;
        end

        // Only an insert loads the write register
        for (base = 0; base < 4; base = base + 1) begin
            if (s5_valid & insert[base]) begin
                idx_wdata[32*base +: 32]  <= new_word[32*base +: 32];
                last_bucket[8*base +: 8] <= s5_bucket[8*base +: 8];
            end
        end
    end

    // Job weights
    // They are sampled on every ready cycle up to the first beat, so the copy
    // made after the first beat holds the values of its accepting edge.
    reg [7:0] first_lit_weight;
    reg [7:0] first_copy_weight;

    always @(posedge gated_clk) begin
        if (ready & (beat_index == 9'd0)) begin
            first_lit_weight  <= lit_weight;
            first_copy_weight <= copy_weight;
        end
        if (s1_valid & (s1_beat == 9'd0)) begin
            job_lit_weight  <= first_lit_weight;
            job_copy_weight <= first_copy_weight;
        end
    end

    // Bucket flags
    always @(posedge gated_clk) begin
        if (clear_flags) begin
            bucket_valid <= 1024'd0;
        end else if (s5_valid) begin
            for (base = 0; base < 4; base = base + 1) begin
                bucket_valid[{base[1:0], s5_bucket[8*base +: 8]}] <= 1'b1;
            end
        end
    end

    // Invariants
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(s2_valid && s5_valid))
            else $error("loader index read and write in one cycle");
            assert (!(accept && state != LOAD))
            else $error("base beat taken outside a load");
            assert (!(lookup_release && state != HANDOVER))
            else $error("lookup release while the loader owns the macros");
        end
    end

endmodule
