// Trace store of two macros, one per segment parity. Parse entries pass through
// a write buffer of 16 entries, and the oldest is written into its segment's
// macro once that macro no longer holds an unreleased older segment. A macro
// whose segment is complete belongs to the emitter until it is released.

module denc_trace (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        tr_valid,
    input  wire [11:0] tr_pos,
    input  wire [31:0] tr_entry,
    output wire        trace_write,

    output wire        seg_valid,
    output wire [3:0]  seg_index,
    output wire [31:0] seg_last_entry,
    input  wire        seg_take,
    input  wire        seg_release,
    input  wire        em_rd,
    input  wire        em_sel,
    input  wire [7:0]  em_addr,
    output wire [31:0] em_data,

    output wire        busy
);

    wire gated_clk;

    // Write buffer, entries kept as {copy flag, bits 21 to 0}
    reg [22:0] buffer_entry [0:15];
    reg [3:0]  buffer_head;
    reg [3:0]  buffer_tail;
    reg [4:0]  buffer_count;
    reg [11:0] write_pos;

    // Segment state per macro
    reg [1:0]  full;
    reg [1:0]  taken;
    reg        take_parity;
    reg [3:0]  segment0;
    reg [3:0]  segment1;
    reg [22:0] last_entry0;
    reg [22:0] last_entry1;
    reg        read_sel;

    wire [31:0] rdata0;
    wire [31:0] rdata1;

    denc_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (tr_valid | (buffer_count != 5'd0) | (|full) | reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Write source
    // Entries arrive in position order, so the position of the next write is
    // a counter and the write decision comes from registers only. An entry
    // goes straight from the parse to its macro when the buffer is empty.
    wire        buffered     = buffer_count != 5'd0;
    wire [22:0] write_entry  = buffered ? buffer_entry[buffer_head] : {tr_entry[31], tr_entry[21:0]};
    wire        write_parity = write_pos[8];
    wire        write_go     = (buffered | tr_valid) & ~full[write_parity];
    wire        write_last   = write_pos[7:0] == 8'd255;
    wire [31:0] write_word   = {write_entry[22], 9'd0, write_entry[21:0]};
    wire        push         = tr_valid & (buffered | ~write_go);
    wire        pop          = buffered & write_go;

    assign trace_write = write_go;

    always @(posedge gated_clk) begin
        if (reset) begin
            buffer_head  <= 4'd0;
            buffer_tail  <= 4'd0;
            buffer_count <= 5'd0;
            write_pos    <= 12'd0;
        end else begin
            if (write_go) begin
                write_pos <= write_pos + 12'd1;
            end
            if (push) begin
                buffer_tail <= buffer_tail + 4'd1;
            end
            if (pop) begin
                buffer_head <= buffer_head + 4'd1;
            end
            buffer_count <= buffer_count + {4'd0, push} - {4'd0, pop};
        end
    end

    always @(posedge gated_clk) begin
        if (push) begin
            buffer_entry[buffer_tail] <= {tr_entry[31], tr_entry[21:0]};
        end
    end

    // Macros
    // A full macro's address comes from the emitter, so the walk-back address
    // passes a single mux selected by a register.
    wire       write0 = write_go & ~write_parity;
    wire       write1 = write_go & write_parity;
    wire       read0  = em_rd & ~em_sel;
    wire       read1  = em_rd & em_sel;

    denc_ram_256x32 u_trace0 (
        .clk   (clk),
        .ce    (write0 | read0),
        .we    (write0),
        .addr  (full[0] ? em_addr : write_pos[7:0]),
        .wdata (write_word),
        .rdata (rdata0)
    );

    denc_ram_256x32 u_trace1 (
        .clk   (clk),
        .ce    (write1 | read1),
        .we    (write1),
        .addr  (full[1] ? em_addr : write_pos[7:0]),
        .wdata (write_word),
        .rdata (rdata1)
    );

    always @(posedge gated_clk) begin
        if (em_rd) begin
            read_sel <= em_sel;
        end
    end

    assign em_data = read_sel ? rdata1 : rdata0;

    // Segment hand-over
    wire [1:0] completed   = {write1 & write_last, write0 & write_last};
    wire [1:0] released    = taken & {2{seg_release}};
    wire [1:0] newly_taken = {seg_take & take_parity, seg_take & ~take_parity};

    always @(posedge gated_clk) begin
        if (reset) begin
            full        <= 2'b00;
            taken       <= 2'b00;
            take_parity <= 1'b0;
        end else begin
            full  <= (full | completed) & ~released;
            taken <= (taken & ~released) | newly_taken;
            if (seg_take) begin
                take_parity <= ~take_parity;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (write0 && write_last) begin
            segment0    <= write_pos[11:8];
            last_entry0 <= write_entry;
        end
        if (write1 && write_last) begin
            segment1    <= write_pos[11:8];
            last_entry1 <= write_entry;
        end
    end

    wire [22:0] last_entry = take_parity ? last_entry1 : last_entry0;

    assign seg_valid      = full[take_parity] & ~taken[take_parity];
    assign seg_index      = take_parity ? segment1 : segment0;
    assign seg_last_entry = {last_entry[22], 9'd0, last_entry[21:0]};

    assign busy = tr_valid | buffered | (|full);

    // Buffer and port invariants
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(push && !pop && buffer_count == 5'd16))
            else $error("trace write buffer overflow");
            assert (!(tr_valid && tr_pos != write_pos + {7'd0, buffer_count}))
            else $error("trace entry of position %0d out of order", tr_pos);
            assert (!(tr_valid && tr_entry[30:22] != 9'd0))
            else $error("trace entry with bits 30 to 22 set");
            assert (!(read0 && !full[0]) && !(read1 && !full[1]))
            else $error("emitter read of a trace macro it does not hold");
            assert (!(seg_take && !seg_valid))
            else $error("segment taken while none is ready");
            assert (!(seg_release && taken == 2'b00))
            else $error("segment released while none is taken");
        end
    end

endmodule
