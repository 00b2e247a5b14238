// Compare lane of one base: its even and odd bank and the match count of one
// candidate a beat. In the admission cycle the lane presents both row addresses
// and registers the target bytes, the word selects and the limit mask. In the
// next cycle the rows come out of the banks, each target word picks its row word
// through a one-hot select, and the run of equal leading bytes is registered.
module denc_lane #(
    parameter MATCH_LEN = 32
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   scan_en,

    input  wire                   row_we,
    input  wire                   row_odd,
    input  wire [5:0]             row_addr,
    input  wire [255:0]           row_data,

    input  wire                   beat,
    input  wire                   second,
    input  wire                   rd,
    input  wire [8:0]             anchor,
    // Only the offset inside the segment sets a limit
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]            pos,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [8*MATCH_LEN-1:0] target,

    output reg  [5:0]             res_len,
    output reg  [11:0]            res_offset
);

    // One copy of the word select for every four target bytes
    localparam GROUPS = (MATCH_LEN + 3) / 4;

    // Clock gate
    // The gate stays open two cycles after a beat: one to register the result
    // and one to clear it again.
    reg  result_due;
    reg  result_clear;
    wire gated_clk;

    always @(posedge clk) begin
        if (reset) begin
            result_due   <= 1'b0;
            result_clear <= 1'b0;
        end else begin
            result_due   <= beat;
            result_clear <= result_due;
        end
    end

    denc_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (beat | result_due | result_clear | reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Bank access
    // Row 128 does not exist: for r = 127 the even address wraps to 0 and the
    // base-end limit drops those bytes.
    wire         read       = beat & rd;
    wire         write_even = row_we & ~row_odd;
    wire         write_odd  = row_we & row_odd;
    wire [5:0]   even_addr  = anchor[8:3] + {5'd0, anchor[2]};
    wire [5:0]   odd_addr   = anchor[8:3];
    wire [255:0] even_row;
    wire [255:0] odd_row;

    denc_ram_64x256 u_bank_even (
        .clk   (clk),
        .ce    (write_even | read),
        .we    (write_even),
        .addr  (write_even ? row_addr : even_addr),
        .wdata (row_data),
        .rdata (even_row)
    );

    denc_ram_64x256 u_bank_odd (
        .clk   (clk),
        .ce    (write_odd | read),
        .we    (write_odd),
        .addr  (write_odd ? row_addr : odd_addr),
        .wdata (row_data),
        .rdata (odd_row)
    );

    // Word selects
    // Target word u meets word (u + anchor[1:0]) of the row pair in row order.
    // Select bit {bank, word} names the physical word: the pair starts in the
    // odd bank when the first row r = anchor[8:2] is odd.
    wire [8*GROUPS-1:0]  select_d;
    wire [MATCH_LEN-1:0] mask_d;

    genvar u;
    genvar t;
    generate
        for (u = 0; u < GROUPS; u = u + 1) begin : g_select
            localparam [2:0] WORD = u / 2;
            wire [2:0] pair_word = {1'b0, anchor[1:0]} + WORD;
            wire       odd_bank  = anchor[2] ^ pair_word[2];
            assign select_d[8*u +: 8] = 8'd1 << {odd_bank, pair_word[1:0]};
        end
    endgenerate

    // Limit mask
    // Byte t counts only inside the base and inside the segment, and only when
    // the lane reads this beat, so an idle lane registers a length of zero.
    generate
        for (t = 0; t < MATCH_LEN; t = t + 1) begin : g_mask
            localparam [12:0] BASE_STEP    = t;
            localparam [8:0]  SEGMENT_STEP = t;
            wire in_base    = ({1'b0, anchor, 3'd0} + BASE_STEP) < 13'd4096;
            wire in_segment = ({1'b0, pos[7:0]} + SEGMENT_STEP) < 9'd256;
            assign mask_d[t] = read & in_base & in_segment;
        end
    endgenerate

    // Admission capture
    // A second beat keeps the target bytes of its position, since the window
    // has already moved on.
    reg [8*MATCH_LEN-1:0] target_q;
    reg [8*GROUPS-1:0]    select_q;
    reg [MATCH_LEN-1:0]   mask_q;
    reg [8:0]             anchor_q;

    always @(posedge gated_clk) begin
        if (!second) begin
            target_q <= target;
        end
        select_q <= select_d;
        anchor_q <= anchor;
    end

    always @(posedge gated_clk) begin
        if (reset) begin
            mask_q <= {MATCH_LEN{1'b0}};
        end else begin
            mask_q <= mask_d;
        end
    end

    // Align and compare
    wire [511:0]         row_pair = {odd_row, even_row};
    wire [MATCH_LEN-1:0] equal;

    generate
        for (t = 0; t < MATCH_LEN; t = t + 1) begin : g_compare
            localparam GROUP_INDEX = t / 4;
            localparam BYTE_INDEX  = t % 8;
            wire [7:0] select = select_q[8*GROUP_INDEX +: 8];
            reg  [7:0] base_byte;
            integer    k;

            always @(*) begin
                base_byte = 8'd0;
                for (k = 0; k < 8; k = k + 1) begin
                    base_byte = base_byte | ({8{select[k]}} & row_pair[64*k + 8*BYTE_INDEX +: 8]);
                end
            end

            assign equal[t] = mask_q[t] & (base_byte == target_q[8*t +: 8]);
        end
    endgenerate

    // Leading run and length
    // run[t] is set when bytes 0 to t all match, so a run of n bytes ends where
    // run[n-1] is set and run[n] is not; runs shorter than four give no copy.
    wire [MATCH_LEN-1:3] run;
    wire [MATCH_LEN:4]   run_end;

    generate
        for (t = 3; t < MATCH_LEN; t = t + 1) begin : g_run
            assign run[t] = &equal[t:0];
        end
        for (t = 4; t < MATCH_LEN; t = t + 1) begin : g_end
            assign run_end[t] = run[t-1] & ~run[t];
        end
    endgenerate

    assign run_end[MATCH_LEN] = run[MATCH_LEN-1];

    reg [5:0] length;
    integer   n;

    always @(*) begin
        length = 6'd0;
        for (n = 4; n <= MATCH_LEN; n = n + 1) begin
            length = length | ({6{run_end[n]}} & n[5:0]);
        end
    end

    // Result
    always @(posedge gated_clk) begin
        if (reset) begin
            res_len <= 6'd0;
        end else begin
            res_len <= length;
        end
        res_offset <= {anchor_q, 3'd0};
    end

    // Bank ownership check
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(row_we && read))
            else $error("lane %m: bank written and read in one cycle");
        end
    end

endmodule
