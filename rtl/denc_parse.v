// The parse retires one target position a cycle and picks the cheapest mix of
// copies and literals, each 256-position segment on its own. The lanes'
// results are registered once more at the inputs, and in the next cycle they
// are folded into an arrival window of MATCH_LEN entries while the position
// retires, taking the arrival at b+1 when it costs at most c(b)+L. All lanes
// of a beat share the copy cost c(b)+C, so a window entry needs one compare.

module denc_parse #(
    parameter MATCH_LEN = 32
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        sb_valid,
    input  wire        sb_retire,
    input  wire [11:0] sb_pos,
    input  wire [7:0]  sb_byte,
    input  wire [23:0] res_len,
    input  wire [47:0] res_offset,
    input  wire [7:0]  job_lit_weight,
    input  wire [7:0]  job_copy_weight,

    output reg         tr_valid,
    output reg  [11:0] tr_pos,
    output wire [31:0] tr_entry,
    output wire        retired,
    output wire [11:0] retired_pos
);

    // An empty arrival costs more than any reachable boundary (at most 256 x 255)
    localparam [15:0] EMPTY_COST = 16'hFFFF;

    wire gated_clk;

    // Transport stage
    reg        transport_valid;
    reg        transport_retire;
    reg        transport_seg_start;
    reg [11:0] transport_pos;
    reg [7:0]  transport_byte;
    reg [23:0] transport_len;
    reg [35:0] transport_anchor;
    reg [7:0]  lit_weight;
    reg [7:0]  copy_weight;

    // Cost and literal run state
    // We keep c(b)+L and c(b)+C of the next position rather than c(b), so the
    // retire compare and the fold compares start from registers.
    reg [15:0] cost_plus_lit;
    reg [15:0] cost_plus_copy;
    reg        last_literal;
    reg [8:0]  run;
    reg [22:0] entry;

    // Arrival window, slot s holds boundary b+1+s
    wire [15:0]              arrival_cost;
    wire [1:0]               arrival_base;
    wire [8:0]               arrival_anchor;
    wire [5:0]               arrival_len;
    wire [16*MATCH_LEN+15:0] fold_cost;
    wire [2*MATCH_LEN+1:0]   fold_base;
    wire [9*MATCH_LEN+8:0]   fold_anchor;
    wire [6*MATCH_LEN+5:0]   fold_len;

    denc_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (sb_valid | transport_valid | tr_valid | reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Transport registers
    always @(posedge gated_clk) begin
        if (reset) begin
            transport_valid <= 1'b0;
        end else begin
            transport_valid <= sb_valid;
        end
    end

    always @(posedge gated_clk) begin
        transport_retire    <= sb_retire;
        transport_seg_start <= (sb_pos[7:0] == 8'd0);
        transport_pos       <= sb_pos;
        transport_byte      <= sb_byte;
        transport_len       <= res_len;
        transport_anchor    <= {res_offset[47:39], res_offset[35:27], res_offset[23:15], res_offset[11:3]};
    end

    // The loader may already hold the next job's weights when this job's
    // last positions retire, so the weights are taken with position 0.
    always @(posedge gated_clk) begin
        if (sb_valid && sb_pos == 12'd0) begin
            lit_weight  <= job_lit_weight;
            copy_weight <= job_copy_weight;
        end
    end

    // Costs of this position
    wire        shift     = transport_valid & transport_retire;
    wire [15:0] lit_cost  = transport_seg_start ? {8'd0, lit_weight} : cost_plus_lit;
    wire [15:0] copy_cost = transport_seg_start ? {8'd0, copy_weight} : cost_plus_copy;

    // Fold and shift
    assign fold_cost[16*MATCH_LEN +: 16]  = EMPTY_COST;
    assign fold_base[2*MATCH_LEN +: 2]    = 2'd0;
    assign fold_anchor[9*MATCH_LEN +: 9]  = 9'd0;
    assign fold_len[6*MATCH_LEN +: 6]     = 6'd0;

    genvar slot;
    generate
        for (slot = 0; slot < MATCH_LEN; slot = slot + 1) begin : g_slot
            localparam [5:0] DISTANCE = slot + 1;

            reg [15:0] cost;
            reg [1:0]  base;
            reg [8:0]  anchor;
            reg [5:0]  length;

            if (slot == 0) begin : g_next
                assign arrival_cost   = cost;
                assign arrival_base   = base;
                assign arrival_anchor = anchor;
                assign arrival_len    = length;
            end

            if (slot >= 3) begin : g_fold
                wire [3:0] covers;
                wire       improves;
                wire [1:0] winner;
                wire [8:0] winner_anchor;

                assign covers[0] = transport_len[5:0] >= DISTANCE;
                assign covers[1] = transport_len[11:6] >= DISTANCE;
                assign covers[2] = transport_len[17:12] >= DISTANCE;
                assign covers[3] = transport_len[23:18] >= DISTANCE;

                // Lowest lane first
                assign winner = covers[0] ? 2'd0 : covers[1] ? 2'd1 : covers[2] ? 2'd2 : 2'd3;
                assign winner_anchor = transport_anchor[9*winner +: 9];

                assign improves = transport_valid & (|covers) & (copy_cost < cost);

                assign fold_cost[16*slot +: 16] = improves ? copy_cost : cost;
                assign fold_base[2*slot +: 2]   = improves ? winner : base;
                assign fold_anchor[9*slot +: 9] = improves ? winner_anchor : anchor;
                assign fold_len[6*slot +: 6]    = improves ? DISTANCE : length;
            end else begin : g_near
                assign fold_cost[16*slot +: 16] = cost;
                assign fold_base[2*slot +: 2]   = base;
                assign fold_anchor[9*slot +: 9] = anchor;
                assign fold_len[6*slot +: 6]    = length;
            end

            always @(posedge gated_clk) begin
                if (reset) begin
                    cost <= EMPTY_COST;
                end else if (shift) begin
                    cost <= fold_cost[16*(slot+1) +: 16];
                end else if (transport_valid) begin
                    cost <= fold_cost[16*slot +: 16];
                end
            end

            always @(posedge gated_clk) begin
                if (shift) begin
                    base   <= fold_base[2*(slot+1) +: 2];
                    anchor <= fold_anchor[9*(slot+1) +: 9];
                    length <= fold_len[6*(slot+1) +: 6];
                end else if (transport_valid) begin
                    base   <= fold_base[2*slot +: 2];
                    anchor <= fold_anchor[9*slot +: 9];
                    length <= fold_len[6*slot +: 6];
                end
            end
        end
    endgenerate

    // Retire
    // The arrival at b+1 is never written by this cycle's fold, so the compare
    // and the cost adders all start from registers.
    wire        take_arrival  = arrival_cost <= lit_cost;
    wire [15:0] arrival_lit   = arrival_cost + {8'd0, lit_weight};
    wire [15:0] arrival_copy  = arrival_cost + {8'd0, copy_weight};
    wire [15:0] literal_lit   = lit_cost + {8'd0, lit_weight};
    wire [15:0] literal_copy  = lit_cost + {8'd0, copy_weight};
    wire [8:0]  run_next      = (transport_seg_start | ~last_literal) ? 9'd1 : run + 9'd1;

    always @(posedge gated_clk) begin
        if (shift) begin
            cost_plus_lit  <= take_arrival ? arrival_lit : literal_lit;
            cost_plus_copy <= take_arrival ? arrival_copy : literal_copy;
            last_literal   <= ~take_arrival;
            run            <= run_next;
        end
    end

    // Trace entry
    always @(posedge gated_clk) begin
        if (reset) begin
            tr_valid <= 1'b0;
        end else begin
            tr_valid <= shift;
        end
    end

    always @(posedge gated_clk) begin
        if (shift) begin
            tr_pos <= transport_pos;
            if (take_arrival) begin
                entry <= {1'b1, arrival_base, arrival_anchor, 3'b000, 2'b00, arrival_len};
            end else begin
                entry <= {1'b0, 5'd0, run_next, transport_byte};
            end
        end
    end

    assign tr_entry    = {entry[22], 9'd0, entry[21:0]};
    assign retired     = shift;
    assign retired_pos = transport_pos;

    // Lane results
    integer lane;

    always @(posedge clk) begin
        if (!reset && sb_valid) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                assert (res_len[6*lane +: 6] == 6'd0 || (res_len[6*lane +: 6] >= 6'd4 && res_len[6*lane +: 6] <= MATCH_LEN
                        && {1'b0, sb_pos[7:0]} + {3'd0, res_len[6*lane +: 6]} <= 9'd256 && res_offset[12*lane +: 3] == 3'd0))
                else $error("lane %0d result out of range at position %0d", lane, sb_pos);
            end
        end
    end

endmodule
