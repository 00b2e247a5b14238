// Target window: the bytes from the next position to admit onwards, in flops.
// A beat is taken while fewer than MATCH_LEN bytes are held, or exactly
// MATCH_LEN while a position is admitted. The beat is registered as it comes
// and merged behind the held bytes on the read side, which keeps the target
// bus off the slot logic; an admission shifts the window by one byte. After
// the 512th beat, virtual beats follow by the same rule until the last
// position has its bytes.
module denc_window #(
    parameter MATCH_LEN = 32
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire                       scan_en,

    input  wire [63:0]                target_tdata,
    input  wire                       target_tvalid,
    input  wire                       target_tlast,
    output wire                       target_tready,

    input  wire                       load_done,
    input  wire                       admit,
    input  wire                       admit_ready,
    output wire [8*(MATCH_LEN+8)-1:0] win_data,
    output reg  [6:0]                 win_count,

    output wire                       beat_taken,
    output wire [12:0]                beat_end,
    output reg                        target_framing_error,
    output reg                        running
);

    localparam integer SLOTS = MATCH_LEN + 8;

    // Beats until byte 4095 + MATCH_LEN - 1 is held
    localparam integer TOTAL_BEATS = 512 + (MATCH_LEN + 6) / 8;

    // Clock gate
    wire gated_clk;

    denc_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (running | load_done | reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Beat acceptance
    // The count flags are registered so that target_tready is a short path.
    // The beat and admission counters trail by a cycle and add the registered
    // step, which keeps the late valid and admission off their carry chains.
    reg        below;
    reg        level;
    reg        real_left;
    reg        virtual_left;
    reg [9:0]  beat_trail;
    reg        took;
    reg [11:0] admit_trail;
    reg        admitted;

    wire [9:0]  beat_count  = beat_trail + {9'd0, took};
    wire [11:0] admit_count = admit_trail + {11'd0, admitted};

    wire space     = below | (level & admit_ready);
    wire real_open = real_left & space;
    wire take      = (real_open & target_tvalid) | (virtual_left & space);
    wire last_beat = beat_count == 10'd511;
    wire finish    = admit & (admit_count == 12'd4095);

    assign target_tready = real_open & ~reset;
    assign beat_taken    = take;
    assign beat_end      = {beat_count, 3'd0} + 13'd8;

    // Next counts
    // Every outcome of the admission and the beat is formed from registers
    // first, so the admission and the late target_tvalid only drive the last
    // selects.
    wire [6:0] count_stay   = win_count;
    wire [6:0] count_shift  = win_count - 7'd1;
    wire [6:0] count_fill   = win_count + 7'd8;
    wire [6:0] count_both   = win_count + 7'd7;
    wire [6:0] count_hold   = admit ? count_shift : count_stay;
    wire [6:0] count_take   = admit ? count_both : count_fill;
    wire [6:0] count_next   = take ? count_take : count_hold;
    wire       below_hold   = admit ? (count_shift < MATCH_LEN[6:0]) : (count_stay < MATCH_LEN[6:0]);
    wire       below_take   = admit ? (count_both < MATCH_LEN[6:0]) : (count_fill < MATCH_LEN[6:0]);
    wire       level_hold   = admit ? (count_shift == MATCH_LEN[6:0]) : (count_stay == MATCH_LEN[6:0]);
    wire       level_take   = admit ? (count_both == MATCH_LEN[6:0]) : (count_fill == MATCH_LEN[6:0]);
    wire [9:0] beats_more   = beat_count + 10'd1;
    wire       real_more    = beats_more < 10'd512;
    wire       real_stay    = beat_count < 10'd512;
    wire       virtual_more = (beats_more >= 10'd512) & (beats_more < TOTAL_BEATS[9:0]);
    wire       virtual_stay = (beat_count >= 10'd512) & (beat_count < TOTAL_BEATS[9:0]);
    wire       run_next     = (running & ~finish) | load_done;

    always @(posedge clk) begin
        if (reset) begin
            running              <= 1'b0;
            target_framing_error <= 1'b0;
        end else begin
            running              <= run_next;
            target_framing_error <= real_open & target_tvalid & (target_tlast != last_beat);
        end
    end

    // Every beat is taken before the last admission, so the job ends with
    // nothing left to take and load_done alone starts the next one.
    always @(posedge gated_clk) begin
        if (reset) begin
            win_count    <= 7'd0;
            below        <= 1'b0;
            level        <= 1'b0;
            beat_trail   <= 10'd0;
            took         <= 1'b0;
            admit_trail  <= 12'd0;
            admitted     <= 1'b0;
            real_left    <= 1'b0;
            virtual_left <= 1'b0;
        end else if (load_done) begin
            win_count    <= 7'd0;
            below        <= 1'b1;
            level        <= 1'b0;
            beat_trail   <= 10'd0;
            took         <= 1'b0;
            admit_trail  <= 12'd0;
            admitted     <= 1'b0;
            real_left    <= 1'b1;
            virtual_left <= 1'b0;
        end else begin
            win_count    <= count_next;
            below        <= take ? below_take : below_hold;
            level        <= take ? level_take : level_hold;
            real_left    <= take ? real_more : real_stay;
            virtual_left <= take ? virtual_more : virtual_stay;
            beat_trail   <= beat_count;
            took         <= take;
            admit_trail  <= admit_count;
            admitted     <= admit;
        end
    end

    // Window bytes
    // The slots hold the bytes from the next position to admit and the beat
    // register the last beat taken, if any; win_data is the two merged. keep_q
    // marks the slots held and fill_q the first free one, where the beat lands.
    // Every held byte goes into the slots at the next edge, shifted by one on
    // an admission.
    reg  [8*SLOTS-1:0]   window_q;
    reg  [63:0]          beat_q;
    reg  [SLOTS-1:0]     keep_q;
    reg  [MATCH_LEN:0]   fill_q;
    wire [SLOTS-1:0]     keep_next;
    wire [MATCH_LEN:0]   fill_next;
    wire [8*SLOTS-1:0]   merged;
    wire [8*SLOTS-1:0]   window_next;

    genvar s;
    genvar t;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
            localparam [6:0] SLOT = s;
            wire [63:0] beat_term;
            reg  [7:0]  merged_byte;
            integer     b;

            for (t = 0; t < 8; t = t + 1) begin : g_term
                if (s >= t && s - t <= MATCH_LEN) begin : g_fill_point
                    assign beat_term[8*t +: 8] = {8{fill_q[s - t]}} & beat_q[8*t +: 8];
                end else begin : g_none
                    assign beat_term[8*t +: 8] = 8'd0;
                end
            end

            // The selects are exclusive, so the bytes pass an AND-OR
            always @(*) begin
                merged_byte = {8{keep_q[s]}} & window_q[8*s +: 8];
                for (b = 0; b < 8; b = b + 1) begin
                    merged_byte = merged_byte | beat_term[8*b +: 8];
                end
            end

            assign merged[8*s +: 8] = merged_byte;
            assign keep_next[s]     = admit ? (win_count > SLOT + 7'd1) : (win_count > SLOT);

            if (s + 1 < SLOTS) begin : g_shift
                assign window_next[8*s +: 8] = admit ? merged[8*s+8 +: 8] : merged_byte;
            end else begin : g_top
                assign window_next[8*s +: 8] = merged_byte;
            end
        end

        for (s = 0; s <= MATCH_LEN; s = s + 1) begin : g_fill
            localparam [6:0] SLOT = s;
            assign fill_next[s] = admit ? (win_count == SLOT + 7'd1) : (win_count == SLOT);
        end
    endgenerate

    // Virtual beats are zero
    always @(posedge gated_clk) begin
        window_q <= window_next;
        beat_q   <= {64{real_left}} & target_tdata;
    end

    always @(posedge gated_clk) begin
        if (reset | load_done) begin
            keep_q <= {SLOTS{1'b0}};
            fill_q <= {{MATCH_LEN{1'b0}}, 1'b1};
        end else begin
            keep_q <= keep_next;
            fill_q <= fill_next;
        end
    end

    assign win_data = merged;

    // Invariants
    always @(posedge clk) begin
        if (!reset && running) begin
            assert (win_count <= SLOTS[6:0])
            else $error("window count past its slots");
            assert (!(admit && win_count < MATCH_LEN[6:0]))
            else $error("admission without MATCH_LEN bytes");
            assert (!(take && win_count > MATCH_LEN[6:0]))
            else $error("beat taken into a full window");
            assert (!(finish && (real_left || virtual_left)))
            else $error("last admission before the last beat");
        end
    end

endmodule
