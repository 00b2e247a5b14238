// Emitter: sends each finished segment's operations in target order. It walks
// the segment back from boundary 256, one step a cycle, and marks the trace
// addresses of the chosen operations; it then reads the marked addresses
// forward, one a cycle, and queues an operation per read for the output
// register. The first step comes from the segment's last entry, held in the
// trace, and the walk's last read hands over to the forward reads without a
// gap, so a segment of literals takes 256 cycles and one with copies fewer.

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

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] WALK    = 2'd1;
    localparam [1:0] FORWARD = 2'd2;

    wire gated_clk;

    reg [1:0]   state;
    reg [3:0]   segment;

    // Walk state: the entry of boundary `boundary` is read at `read_addr`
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
        .enable    (seg_valid | (state != IDLE) | landing | out_valid | (queue_count != 2'd0) | copy_sent | literal_sent | reset),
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

    // Walk step
    // In a walk cycle the step comes combinationally from the macro's read data
    // and forms the next read address. This is the one path through a macro
    // output, so the boundary and read address are both kept registered.
    wire        take          = (state == IDLE) & seg_valid;
    wire        stepping      = take | (state == WALK);
    wire [17:0] step_entry    = (state == IDLE) ? {seg_last_entry[31], seg_last_entry[16:0]} : {em_data[31], em_data[16:0]};
    wire [8:0]  step_boundary = (state == IDLE) ? 9'd256 : boundary;
    wire [7:0]  step_addr     = (state == IDLE) ? 8'd255 : read_addr;
    wire        step_copy     = step_entry[17];
    wire [8:0]  step_length   = step_copy ? {1'b0, step_entry[7:0]} : step_entry[16:8];
    wire        step_final    = step_length == step_boundary;
    wire [8:0]  step_low      = step_boundary - step_length;
    wire [7:0]  walk_addr     = step_addr - step_length[7:0];
    wire [7:0]  first_addr    = step_copy ? step_addr : 8'd0;

    // A final literal run is read from address 0 upwards by counting; in every
    // other case the operation after the first is the lowest pending mark.
    wire        run_continues = ~step_copy & (step_addr != 8'd0);
    wire        skip_pending  = step_final & credit & ~run_continues;

    // Forward step
    wire        forward       = (state == FORWARD) & credit;
    wire        forward_last  = next_addr == 8'd255;
    wire        run_step      = run_active & (next_addr != run_last);
    wire        consume       = forward & ~forward_last & ~run_step;

    // Marks
    wire [255:0] pending_above = at_or_above(pending_low);
    wire [255:0] pending_end   = at_or_above(pending_high);
    wire [255:0] pending_range = pending_above & ~pending_end & {256{pending_valid}};
    wire [255:0] pending_first = pending_above & ~at_or_above(pending_low + 9'd1);
    wire [255:0] walk_marks    = pending_range & ~(pending_first & {256{skip_pending}});
    wire [255:0] mark_below;
    wire [255:0] mark_first    = mark & ~mark_below;
    wire [7:0]   mark_addr     = encode(mark_first);

    // Trace read port
    assign em_rd   = stepping | forward;
    assign em_sel  = take ? seg_index[0] : segment[0];
    assign em_addr = ~stepping ? next_addr : step_final ? first_addr : walk_addr;

    assign seg_take    = take;
    assign seg_release = forward & forward_last;

    // Thermometer code: bit k set when k >= bound (bound 0 to 256)
    function [255:0] at_or_above;
        input [8:0] bound;
        integer group;
        integer index;
        begin
            for (group = 0; group < 16; group = group + 1) begin
                for (index = 0; index < 16; index = index + 1) begin
                    at_or_above[16*group+index] = (group[4:0] > bound[8:4]) || (group[4:0] == bound[8:4] && index[3:0] >= bound[3:0]);
                end
            end
        end
    endfunction

    // Address of a one-hot vector
    function [7:0] encode;
        input [255:0] onehot;
        integer index;
        begin
            encode = 8'd0;
            for (index = 0; index < 256; index = index + 1) begin
                encode = encode | ({8{onehot[index]}} & index[7:0]);
            end
        end
    endfunction

    // Lowest mark
    // Prefix OR in eight doubling stages, so the forward loop from the marks
    // back to the marks stays about ten gates deep.
    wire [256*9-1:0] prefix;

    assign prefix[255:0] = {mark[254:0], 1'b0};

    genvar stage;
    generate
        for (stage = 1; stage <= 8; stage = stage + 1) begin : g_prefix
            localparam SPAN = 1 << (stage - 1);
            assign prefix[256*stage +: 256] = prefix[256*(stage-1) +: 256] | {prefix[256*(stage-1) +: 256-SPAN], {SPAN{1'b0}}};
        end
    endgenerate

    assign mark_below = prefix[256*8 +: 256];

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
            read_addr    <= walk_addr;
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
        end else if (state == WALK) begin
            mark <= mark | walk_marks;
        end else if (consume) begin
            mark <= mark & mark_below;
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
        landing_last <= (state == FORWARD) & forward_last & (segment == 4'd15);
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
    assign ops_tlast  = out_op[34];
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

    assign busy = (state != IDLE) | landing | out_valid | (queue_count != 2'd0);

    // Walk and queue invariants
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(push && queue_count == 2'd2 && !pop))
            else $error("operation queue overflow");
            if (state == WALK) begin
                assert (step_length != 9'd0 && step_length <= step_boundary)
                else $error("walk-back step of %0d at boundary %0d", step_length, step_boundary);
            end
            if (stepping && step_final && credit && !run_continues) begin
                assert (pending_valid)
                else $error("walk ended without a pending step");
            end
            if (landing || state == WALK) begin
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
