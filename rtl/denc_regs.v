// Register block: an AXI4-Lite slave with the control fields in the lite_clk
// domain, and the counters and sticky status bits in the clk domain, read over
// the timed path between the two synchronous clocks. A clear or W1C write
// leaves a level for one lite_clk cycle, and the clk domain acts once on its
// rising edge.

module denc_regs #(
    parameter MATCH_LEN = 32
) (
    input  wire        lite_clk,
    input  wire        lite_reset,
    input  wire        clk,
    input  wire        core_reset,
    input  wire        scan_en,

    input  wire [7:0]  lite_awaddr,
    input  wire        lite_awvalid,
    output wire        lite_awready,
    input  wire [31:0] lite_wdata,
    input  wire [3:0]  lite_wstrb,
    input  wire        lite_wvalid,
    output wire        lite_wready,
    output wire [1:0]  lite_bresp,
    output wire        lite_bvalid,
    input  wire        lite_bready,
    input  wire [7:0]  lite_araddr,
    input  wire        lite_arvalid,
    output wire        lite_arready,
    output wire [31:0] lite_rdata,
    output wire [1:0]  lite_rresp,
    output wire        lite_rvalid,
    input  wire        lite_rready,

    output reg         enable,
    output reg  [7:0]  lit_weight,
    output reg  [7:0]  copy_weight,

    input  wire        job_sent,
    input  wire        copy_sent,
    input  wire        literal_sent,
    input  wire [2:0]  drop_inc,
    input  wire        base_framing_error,
    input  wire        target_framing_error,
    input  wire        busy
);

    localparam [5:0] CTRL        = 6'h00;
    localparam [5:0] LIT_WEIGHT  = 6'h01;
    localparam [5:0] COPY_WEIGHT = 6'h02;
    localparam [5:0] STATUS      = 6'h03;
    localparam [5:0] JOBS        = 6'h04;
    localparam [5:0] DROPPED     = 6'h05;
    localparam [5:0] COPIES      = 6'h06;
    localparam [5:0] LITERALS    = 6'h07;
    localparam [5:0] ID          = 6'h08;
    localparam [5:0] CONFIG      = 6'h09;

    localparam [31:0] ID_VALUE = 32'h44454E43;

    wire lite_gated_clk;
    wire core_gated_clk;

    // Write channel
    reg       aw_free;
    reg [5:0] aw_word;
    reg       w_free;
    reg [7:0] w_byte;
    reg       w_strobe;
    reg       b_valid;
    reg       b_error;

    // Read channel
    reg        ar_free;
    reg        r_pending;
    reg        r_valid;
    reg        r_error;
    reg [31:0] r_data;

    // Commands to the clk domain
    reg       clear_command;
    reg [1:0] w1c_command;
    reg       clear_seen;
    reg [1:0] w1c_seen;

    // Counters and status
    reg [31:0] jobs;
    reg [31:0] dropped;
    reg [31:0] copies;
    reg [31:0] literals;
    reg [2:0]  drop_count;
    reg        base_framing;
    reg        target_framing;

    // Handshakes
    wire aw_accept = lite_awvalid & aw_free;
    wire w_accept  = lite_wvalid & w_free;
    wire ar_accept = lite_arvalid & ar_free;
    wire write_now = ~aw_free & ~w_free & ~b_valid;
    wire b_done    = b_valid & lite_bready;
    wire r_done    = r_valid & lite_rready;

    // The slave's handshake registers run on the free lite_clk, because they
    // must see every request; the gated clock carries only the fields.
    denc_clock_gate u_lite_clock_gate (
        .clk       (lite_clk),
        .enable    (write_now | clear_command | (|w1c_command) | lite_reset),
        .scan_en   (scan_en),
        .gated_clk (lite_gated_clk)
    );

    denc_clock_gate u_core_clock_gate (
        .clk       (clk),
        .enable    (job_sent | copy_sent | literal_sent | (|drop_inc) | (|drop_count) | base_framing_error | target_framing_error
                    | clear_command | clear_seen | (|w1c_command) | (|w1c_seen) | core_reset),
        .scan_en   (scan_en),
        .gated_clk (core_gated_clk)
    );

    assign lite_awready = aw_free & ~lite_reset;
    assign lite_wready  = w_free & ~lite_reset;
    assign lite_arready = ar_free & ~lite_reset;
    assign lite_bvalid  = b_valid & ~lite_reset;
    assign lite_rvalid  = r_valid & ~lite_reset;
    assign lite_bresp   = {b_error, 1'b0};
    assign lite_rresp   = {r_error, 1'b0};
    assign lite_rdata   = r_data;

    // Write address and data
    // The address and data stay held until the response is taken, so only one
    // write is in flight.
    always @(posedge lite_clk) begin
        if (lite_reset) begin
            aw_free <= 1'b1;
            w_free  <= 1'b1;
            b_valid <= 1'b0;
        end else begin
            if (aw_accept) begin
                aw_free <= 1'b0;
            end else if (b_done) begin
                aw_free <= 1'b1;
            end
            if (w_accept) begin
                w_free <= 1'b0;
            end else if (b_done) begin
                w_free <= 1'b1;
            end
            if (write_now) begin
                b_valid <= 1'b1;
            end else if (b_done) begin
                b_valid <= 1'b0;
            end
        end
    end

    // Only byte 0 of a register holds writable fields, and the two low address
    // bits are ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] unused_wdata  = lite_wdata[31:8];
    wire [2:0]  unused_wstrb  = lite_wstrb[3:1];
    wire [1:0]  unused_awaddr = lite_awaddr[1:0];
    wire [1:0]  unused_araddr = lite_araddr[1:0];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge lite_clk) begin
        if (aw_accept) begin
            aw_word <= lite_awaddr[7:2];
        end
        if (w_accept) begin
            w_byte   <= lite_wdata[7:0];
            w_strobe <= lite_wstrb[0];
        end
        if (write_now) begin
            b_error <= aw_word > CONFIG;
        end
    end

    // Register fields
    wire write_byte = write_now & w_strobe;

    always @(posedge lite_gated_clk) begin
        if (lite_reset) begin
            enable      <= 1'b1;
            lit_weight  <= 8'd9;
            copy_weight <= 8'd24;
        end else if (write_byte) begin
            if (aw_word == CTRL) begin
                enable <= w_byte[0];
            end
            if (aw_word == LIT_WEIGHT) begin
                lit_weight <= w_byte;
            end
            if (aw_word == COPY_WEIGHT) begin
                copy_weight <= w_byte;
            end
        end
    end

    always @(posedge lite_gated_clk) begin
        if (lite_reset) begin
            clear_command <= 1'b0;
            w1c_command   <= 2'b00;
        end else begin
            clear_command <= write_byte & (aw_word == CTRL) & w_byte[1];
            w1c_command   <= {2{write_byte & (aw_word == STATUS)}} & w_byte[2:1];
        end
    end

    // Read
    // The clk domain values are sampled on the edge that accepts the address,
    // and rvalid rises on the next edge.
    reg [31:0] read_value;

    always @(*) begin
        case (lite_araddr[7:2])
            CTRL:        read_value = {31'd0, enable};
            LIT_WEIGHT:  read_value = {24'd0, lit_weight};
            COPY_WEIGHT: read_value = {24'd0, copy_weight};
            STATUS:      read_value = {29'd0, target_framing, base_framing, busy} & {32{~core_reset}};
            JOBS:        read_value = jobs & {32{~core_reset}};
            DROPPED:     read_value = dropped & {32{~core_reset}};
            COPIES:      read_value = copies & {32{~core_reset}};
            LITERALS:    read_value = literals & {32{~core_reset}};
            ID:          read_value = ID_VALUE;
            CONFIG:      read_value = MATCH_LEN;
            default:     read_value = 32'd0;
        endcase
    end

    always @(posedge lite_clk) begin
        if (lite_reset) begin
            ar_free   <= 1'b1;
            r_pending <= 1'b0;
            r_valid   <= 1'b0;
        end else begin
            if (ar_accept) begin
                ar_free <= 1'b0;
            end else if (r_done) begin
                ar_free <= 1'b1;
            end
            r_pending <= ar_accept;
            if (r_pending) begin
                r_valid <= 1'b1;
            end else if (r_done) begin
                r_valid <= 1'b0;
            end
        end
    end

    always @(posedge lite_clk) begin
        if (ar_accept) begin
            r_data  <= read_value;
            r_error <= lite_araddr[7:2] > CONFIG;
        end
    end

    // Commands in the clk domain
    // Each command level lasts two clk cycles; the edge detect makes one pulse.
    // No reset is needed on the previous value, since it follows the level on
    // every clk edge while the level or the reset is up.
    wire       clear_pulse = clear_command & ~clear_seen;
    wire [1:0] w1c_pulse   = w1c_command & ~w1c_seen;

    always @(posedge core_gated_clk) begin
        clear_seen <= clear_command;
        w1c_seen   <= w1c_command;
    end

    // Counters
    // The dropped-anchor count is registered first, because it comes from the
    // loader at the west edge and feeds a 32-bit adder.
    always @(posedge core_gated_clk) begin
        if (core_reset) begin
            drop_count <= 3'd0;
        end else begin
            drop_count <= drop_inc;
        end
    end

    always @(posedge core_gated_clk) begin
        if (core_reset || clear_pulse) begin
            jobs     <= 32'd0;
            dropped  <= 32'd0;
            copies   <= 32'd0;
            literals <= 32'd0;
        end else begin
            jobs     <= jobs + {31'd0, job_sent};
            dropped  <= dropped + {29'd0, drop_count};
            copies   <= copies + {31'd0, copy_sent};
            literals <= literals + {31'd0, literal_sent};
        end
    end

    // Sticky status, a new error wins over a W1C in the same cycle
    always @(posedge core_gated_clk) begin
        if (core_reset) begin
            base_framing   <= 1'b0;
            target_framing <= 1'b0;
        end else begin
            base_framing   <= base_framing_error | (base_framing & ~w1c_pulse[0]);
            target_framing <= target_framing_error | (target_framing & ~w1c_pulse[1]);
        end
    end

endmodule
