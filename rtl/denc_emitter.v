// The emitter sends each finished segment's operations in target order. We
// walk the segment back from boundary 256, one step a cycle, marking the trace
// addresses of the chosen operations, and then read the marked addresses
// forward, one a cycle, into a short queue in front of the output register.
// The first step comes from the segment's last entry, held by the trace, and
// the walk's last read is already the first forward read, so a segment of
// literals takes 256 cycles and one with copies fewer.

module denc_emitter (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        seg_valid,
    input  wire [3:0]  seg_index,
    input  wire [31:0] seg_last_entry,
    output wire        seg_take,
    output wire        seg_release,
    output wire        em_rd,
    output wire        em_sel,
    output wire [7:0]  em_addr,
    input  wire [31:0] em_data,

    output wire [63:0] ops_tdata,
    output wire        ops_tvalid,
    output wire        ops_tlast,
    input  wire        ops_tready,

    output reg         job_sent,
    output reg         copy_sent,
    output reg         literal_sent,
    output wire        busy
);

    // One-hot state, so that every select comes straight from a flop
    localparam [2:0] IDLE    = 3'b001;
    localparam [2:0] WALK    = 3'b010;
    localparam [2:0] FORWARD = 3'b100;

    wire gated_clk;

    reg [2:0]   state;
    reg [3:0]   segment;

    // Walk state: the entry of boundary `boundary` is read at `read_addr`.
    // A step's marks are set in the next cycle from the pending bounds, so the
    // 256 marks never decode read data.
    reg [8:0]   boundary;
    reg [7:0]   read_addr;
    reg         pending_valid;
    reg [8:0]   pending_low;
    reg [8:0]   pending_high;
    reg [255:0] mark;

    // Forward state
    reg [7:0]   next_addr;
    reg         run_active;
    reg [7:0]   run_last;

    // Read data and operation queue
    reg         landing;
    reg [7:0]   landing_addr;
    reg         landing_last;
    reg         out_valid;
    reg [35:0]  out_op;
    reg [1:0]   queue_count;
    reg [35:0]  queue0;
    reg [35:0]  queue1;

    denc_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (seg_valid | ~state[0] | landing | out_valid | (queue_count != 2'd0) | copy_sent | literal_sent | reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Read credit
    // A read is issued only while the output register, the queue and the read
    // in flight leave a slot for it, so the decision uses registers only.
    wire [2:0] slots_used = {2'd0, out_valid} + {1'b0, queue_count} + {2'd0, landing};
    wire       credit     = slots_used <= 3'd2;

    // The last entry gives only the first walk step; a copy's fields are read
    // again in the forward pass.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] unused_last_entry = seg_last_entry[30:17];
    /* verilator lint_on UNUSEDSIGNAL */

    wire idle       = state[0];
    wire walking    = state[1];
    wire forwarding = state[2];

    // Walk step
    // In a walk cycle the step comes combinationally from the macro's read data
    // and forms the next read address. This is the one path through a macro
    // output, so the take step from the held last entry is formed apart and
    // the read data meets no state mux before the subtract.
    wire        take          = idle & seg_valid;
    wire        stepping      = take | walking;

    wire        walk_copy     = em_data[31];
    wire [8:0]  walk_length   = walk_copy ? {1'b0, em_data[7:0]} : em_data[16:8];
    wire        walk_final    = walk_length == boundary;
    wire [7:0]  walk_next     = read_addr - walk_length[7:0];
    wire [7:0]  walk_first    = walk_copy ? read_addr : 8'd0;
    wire [7:0]  walk_read     = walk_final ? walk_first : walk_next;

    wire        take_copy     = seg_last_entry[31];
    wire [8:0]  take_length   = take_copy ? {1'b0, seg_last_entry[7:0]} : seg_last_entry[16:8];
    wire        take_final    = take_length == 9'd256;
    wire [7:0]  take_next     = 8'd255 - take_length[7:0];
    wire [7:0]  take_read     = take_final ? 8'd0 : take_next;

    wire        step_copy     = walking ? walk_copy : take_copy;
    wire        step_final    = walking ? walk_final : take_final;
    wire [8:0]  step_boundary = walking ? boundary : 9'd256;
    wire [7:0]  step_addr     = walking ? read_addr : 8'd255;
    wire [8:0]  step_length   = walking ? walk_length : take_length;
    wire [8:0]  step_low      = step_boundary - step_length;
    wire [7:0]  step_next     = walking ? walk_next : take_next;
    wire [7:0]  first_addr    = step_copy ? step_addr : 8'd0;

    // A final literal run is read from address 0 upwards by counting; in every
    // other case the operation after the first is the lowest pending mark.
    wire        run_continues = ~step_copy & (step_addr != 8'd0);

    // When the walk ends with a read that is also the first forward read, the
    // next address is the pending step's first mark, which is then not set.
    // That select fans out to every mark, so it is decoded straight from the
    // read data: a copy back to boundary 0, or a literal run of one from 1.
    wire        copy_to_start    = em_data[7:0] == boundary[7:0];
    wire        literal_to_start = (em_data[16:8] == 9'd1) & (read_addr == 8'd0);
    wire        skip_pending     = credit & (em_data[31] ? copy_to_start : literal_to_start);

    // Forward step
    wire        forward       = forwarding & credit;
    wire        forward_last  = next_addr == 8'd255;
    wire        run_step      = run_active & (next_addr != run_last);
    wire        consume       = forward & ~forward_last & ~run_step;

    // Pending marks
    // Each bound is split into a group of 16 and an index, and every group and
    // index compare is a small function of its own, so the decode stays a few
    // gates deep instead of a shared chain.
    wire [15:0] low_group;
    wire [15:0] low_index;
    wire [15:0] high_group;
    wire [15:0] low_group_above;
    wire [15:0] low_index_from;
    wire [15:0] high_group_above;
    wire [15:0] high_index_from;
    wire [255:0] pending_range;
    wire [255:0] pending_first;
    wire [255:0] walk_marks;

    genvar group;
    genvar index;
    generate
        for (group = 0; group < 16; group = group + 1) begin : g_group_decode
            assign low_group[group]  = pending_low[8:4] == group;
            assign high_group[group] = pending_high[8:4] == group;
        end
        for (index = 0; index < 16; index = index + 1) begin : g_index_decode
            assign low_index[index]       = pending_low[3:0] == index;
            assign low_index_from[index]  = pending_low[3:0] <= index;
            assign high_index_from[index] = pending_high[3:0] <= index;
        end
        for (group = 0; group < 16; group = group + 1) begin : g_group_above
            if (group == 0) begin : g_none
                assign low_group_above[group]  = 1'b0;
                assign high_group_above[group] = 1'b0;
            end else begin : g_lower
                assign low_group_above[group]  = pending_low[8:4] < group;
                assign high_group_above[group] = pending_high[8:4] < group;
            end
        end
        for (group = 0; group < 16; group = group + 1) begin : g_range
            for (index = 0; index < 16; index = index + 1) begin : g_bit
                localparam BIT = 16 * group + index;
                wire above_low  = low_group_above[group] | (low_group[group] & low_index_from[index]);
                wire above_high = high_group_above[group] | (high_group[group] & high_index_from[index]);
                assign pending_range[BIT] = pending_valid & above_low & ~above_high;
                assign pending_first[BIT] = low_group[group] & low_index[index];
                assign walk_marks[BIT]    = pending_range[BIT] & ~(skip_pending & pending_first[BIT]);
            end
        end
    endgenerate

    // Lowest mark
    // The search runs in 16 groups of 16 bits: the lowest nonempty group and
    // the lowest bit of every group are found side by side.
    wire [15:0]  group_any;
    wire [15:0]  group_first;
    wire [255:0] mark_first;
    wire [63:0]  group_index;
    wire [7:0]   mark_addr;

    generate
        for (group = 0; group < 16; group = group + 1) begin : g_search
            wire [15:0] bits = mark[16*group +: 16];
            wire [15:0] first;
            assign group_any[group] = |bits;
            if (group == 0) begin : g_none
                assign group_first[group] = group_any[group];
            end else begin : g_lower
                assign group_first[group] = group_any[group] & ~(|group_any[group-1:0]);
            end
            for (index = 0; index < 16; index = index + 1) begin : g_bit
                if (index == 0) begin : g_none
                    assign first[index] = bits[index];
                end else begin : g_lower
                    assign first[index] = bits[index] & ~(|bits[index-1:0]);
                end
                assign mark_first[16*group+index] = group_first[group] & first[index];
            end
            assign group_index[4*group +: 4] = encode16(first) & {4{group_first[group]}};
        end
    endgenerate

    assign mark_addr[7:4] = encode16(group_first);
    assign mark_addr[3:0] = group_index[3:0] | group_index[7:4] | group_index[11:8] | group_index[15:12]
                          | group_index[19:16] | group_index[23:20] | group_index[27:24] | group_index[31:28]
                          | group_index[35:32] | group_index[39:36] | group_index[43:40] | group_index[47:44]
                          | group_index[51:48] | group_index[55:52] | group_index[59:56] | group_index[63:60];

    // Trace read port
    assign em_rd   = stepping | forward;
    assign em_sel  = take ? seg_index[0] : segment[0];
    assign em_addr = walking ? walk_read : idle ? take_read : next_addr;

    assign seg_take    = take;
    assign seg_release = forward & forward_last;

    // Position of a one-hot group of 16
    function [3:0] encode16;
        input [15:0] onehot;
        integer bit_index;
        begin
            encode16 = 4'd0;
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
                encode16 = encode16 | ({4{onehot[bit_index]}} & bit_index[3:0]);
            end
        end
    endfunction

    // Segment control
    always @(posedge gated_clk) begin
        if (reset) begin
            state <= IDLE;
        end else if (stepping) begin
            state <= step_final ? FORWARD : WALK;
        end else if (forward && forward_last) begin
            state <= IDLE;
        end
    end

    always @(posedge gated_clk) begin
        if (take) begin
            segment <= seg_index;
        end
    end

    // Walk registers
    always @(posedge gated_clk) begin
        if (stepping && !step_final) begin
            boundary     <= step_low;
            read_addr    <= step_next;
            pending_low  <= step_copy ? {1'b0, step_addr} : step_low;
            pending_high <= step_boundary;
        end
    end

    always @(posedge gated_clk) begin
        if (reset) begin
            pending_valid <= 1'b0;
        end else if (stepping) begin
            pending_valid <= ~step_final;
        end
    end

    always @(posedge gated_clk) begin
        if (take) begin
            mark <= 256'd0;
        end else if (walking) begin
            mark <= mark | walk_marks;
        end else if (consume) begin
            mark <= mark & ~mark_first;
        end
    end

    // Forward address
    always @(posedge gated_clk) begin
        if (stepping && step_final) begin
            run_last <= step_addr;
            if (!credit) begin
                next_addr  <= first_addr;
                run_active <= 1'b1;
            end else if (run_continues) begin
                next_addr  <= 8'd1;
                run_active <= 1'b1;
            end else begin
                next_addr  <= pending_low[7:0];
                run_active <= 1'b0;
            end
        end else if (forward && !forward_last) begin
            if (run_step) begin
                next_addr <= next_addr + 8'd1;
            end else begin
                next_addr  <= mark_addr;
                run_active <= 1'b0;
            end
        end
    end

    // Read in flight
    always @(posedge gated_clk) begin
        if (reset) begin
            landing <= 1'b0;
        end else begin
            landing <= forward | (stepping & step_final & credit);
        end
    end

    always @(posedge gated_clk) begin
        landing_addr <= em_addr;
        landing_last <= forwarding & forward_last & (segment == 4'd15);
    end

    // Operation from read data
    wire        land_copy  = em_data[31];
    wire [7:0]  land_start = landing_addr + 8'd1 - em_data[7:0];
    wire [11:0] land_pos   = {segment, land_copy ? land_start : landing_addr};
    wire [21:0] land_data  = land_copy ? em_data[21:0] : {14'd0, em_data[7:0]};
    wire [35:0] land_op    = {land_copy, landing_last, land_pos, land_data};

    // Output register and queue
    wire out_free = ~out_valid | ops_tready;
    wire pop      = out_free & (queue_count != 2'd0);
    wire push     = landing & ~(out_free & (queue_count == 2'd0));

    always @(posedge gated_clk) begin
        if (reset) begin
            out_valid   <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            if (out_free) begin
                out_valid <= (queue_count != 2'd0) | landing;
            end
            queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
        end
    end

    always @(posedge gated_clk) begin
        if (out_free) begin
            out_op <= (queue_count != 2'd0) ? queue0 : land_op;
        end
        if (pop && queue_count == 2'd2) begin
            queue0 <= queue1;
        end else if (pop || queue_count == 2'd0) begin
            queue0 <= land_op;
        end
        if (queue_count != 2'd2 || pop) begin
            queue1 <= land_op;
        end
    end

    assign ops_tvalid = out_valid & ~reset;
    assign ops_tlast  = out_op[34] & ops_tvalid;
    assign ops_tdata  = {out_op[35], 19'd0, out_op[33:22], 10'd0, out_op[21:0]};

    // Sent operations
    wire handshake = ops_tvalid & ops_tready;

    always @(posedge gated_clk) begin
        if (reset) begin
            job_sent     <= 1'b0;
            copy_sent    <= 1'b0;
            literal_sent <= 1'b0;
        end else begin
            job_sent     <= handshake & out_op[34];
            copy_sent    <= handshake & out_op[35];
            literal_sent <= handshake & ~out_op[35];
        end
    end

    assign busy = ~idle | landing | out_valid | (queue_count != 2'd0);

    // Walk and queue invariants
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(push && queue_count == 2'd2 && !pop))
            else $error("operation queue overflow");
            if (walking) begin
                assert (step_length != 9'd0 && step_length <= step_boundary)
                else $error("walk-back step of %0d at boundary %0d", step_length, step_boundary);
            end
            if (stepping && step_final && credit && !run_continues) begin
                assert (pending_valid)
                else $error("walk ended without a pending step");
            end
            if (landing || walking) begin
                assert (em_data[30:22] == 9'd0)
                else $error("trace entry with bits 30 to 22 set");
            end
            if (consume) begin
                assert (mark != 256'd0)
                else $error("forward read with no mark left");
            end
        end
    end

endmodule
