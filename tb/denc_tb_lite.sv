// AXI4-Lite master and port checker for the DENC register interface
`timescale 1ns/1ps

module denc_tb_lite (
    input  logic        clk,
    input  logic        lite_clk,
    input  logic        lite_rst_n,
    input  int          edge_count,
    input  logic        armed,
    input  logic        response_go,

    output logic [7:0]  lite_awaddr,
    output logic        lite_awvalid,
    input  logic        lite_awready,
    output logic [31:0] lite_wdata,
    output logic [3:0]  lite_wstrb,
    output logic        lite_wvalid,
    input  logic        lite_wready,
    input  logic [1:0]  lite_bresp,
    input  logic        lite_bvalid,
    output logic        lite_bready,
    output logic [7:0]  lite_araddr,
    output logic        lite_arvalid,
    input  logic        lite_arready,
    input  logic [31:0] lite_rdata,
    input  logic [1:0]  lite_rresp,
    input  logic        lite_rvalid,
    output logic        lite_rready
);

    // Errors, read by the bench at the end of the run
    int    error_count = 0;
    string first_error = "";

    function automatic void fail(input string message);
        error_count++;
        if (error_count == 1) first_error = message;
        if (error_count <= 20) $display("[%0d] ERROR lite: %s", edge_count, message);
    endfunction

    // Requests placed by the tasks, raised on a lite_clk edge or on the clk edge between two
    bit         address_request = 0;
    bit         address_mid = 0;
    logic [7:0] address_value = '0;
    bit         data_request = 0;
    bit         data_mid = 0;
    logic [31:0] data_value = '0;
    logic [3:0] strobe_value = '0;
    bit         read_request = 0;
    bit         read_mid = 0;
    logic [7:0] read_address = '0;

    // Transactions held by the slave, as the master sees them
    bit address_held = 0;
    bit data_held = 0;
    bit read_held = 0;
    int address_edge = 0;
    int data_edge = 0;
    int both_edge = 0;
    int read_edge = 0;
    int write_effect_edge = 0;
    int last_read_edge = 0;
    int last_write_done_edge = -100;
    int last_read_done_edge = -100;
    int reset_end_edge = -100;

    // Completions
    int          write_count = 0;
    int          read_count = 0;
    int          abort_count = 0;
    logic [1:0]  last_bresp = '0;
    logic [31:0] last_rdata = '0;
    logic [1:0]  last_rresp = '0;

    // Response readiness: held low on request, else random
    bit hold_bready = 0;
    bit hold_rready = 0;
    int mid_mode = 2;

    int  low_edges = 0;
    bit  b_waiting = 0;
    bit  r_waiting = 0;
    logic [1:0]  b_waiting_resp;
    logic [31:0] r_waiting_data;
    logic [1:0]  r_waiting_resp;
    int  progress_edge = 0;

    initial begin
        lite_awaddr  = '0;
        lite_awvalid = 1'b0;
        lite_wdata   = '0;
        lite_wstrb   = '0;
        lite_wvalid  = 1'b0;
        lite_bready  = 1'b0;
        lite_araddr  = '0;
        lite_arvalid = 1'b0;
        lite_rready  = 1'b0;
    end

    always @(posedge clk) begin : master
        bit lite_edge;
        bit aw_done;
        bit w_done;
        bit ar_done;
        bit b_done;
        bit r_done;
        lite_edge = edge_count[0];

        if (lite_edge) begin
            aw_done = (lite_awvalid === 1'b1) && (lite_awready === 1'b1);
            w_done  = (lite_wvalid === 1'b1) && (lite_wready === 1'b1);
            ar_done = (lite_arvalid === 1'b1) && (lite_arready === 1'b1);
            b_done  = (lite_bvalid === 1'b1) && (lite_bready === 1'b1);
            r_done  = (lite_rvalid === 1'b1) && (lite_rready === 1'b1);
            low_edges = (lite_rst_n === 1'b1) ? 0 : low_edges + 1;

            // Outputs during the register reset
            if (low_edges >= 2) begin
                if (lite_awready !== 1'b0) fail("lite_awready not low during lite_rst_n");
                if (lite_wready !== 1'b0) fail("lite_wready not low during lite_rst_n");
                if (lite_arready !== 1'b0) fail("lite_arready not low during lite_rst_n");
                if (lite_bvalid !== 1'b0) fail("lite_bvalid not low during lite_rst_n");
                if (lite_rvalid !== 1'b0) fail("lite_rvalid not low during lite_rst_n");
            end

            if (armed && low_edges == 0) begin
                // Known values
                if ($isunknown({lite_awready, lite_wready, lite_arready, lite_bvalid, lite_rvalid}))
                    fail("AXI4-Lite ready or valid output unknown");
                if (lite_bvalid === 1'b1 && $isunknown(lite_bresp)) fail("lite_bresp unknown");
                if (lite_rvalid === 1'b1 && $isunknown({lite_rresp, lite_rdata})) fail("lite_rdata or lite_rresp unknown");

                // Responses hold until taken
                if (b_waiting && (lite_bvalid !== 1'b1 || lite_bresp !== b_waiting_resp))
                    fail("write response dropped or changed before lite_bready");
                if (r_waiting && (lite_rvalid !== 1'b1 || lite_rdata !== r_waiting_data || lite_rresp !== r_waiting_resp))
                    fail("read response dropped or changed before lite_rready");

                // Responses only for held transactions, one lite_clk edge after the request is complete
                if (lite_bvalid === 1'b1 && !(address_held && data_held))
                    fail("lite_bvalid with no write held");
                if (address_held && data_held && edge_count == both_edge + 2 && lite_bvalid !== 1'b0)
                    fail("lite_bvalid high in the cycle the write is held");
                if (address_held && data_held && edge_count == both_edge + 4 && lite_bvalid !== 1'b1)
                    fail("lite_bvalid not high on the lite_clk edge after the write was held");
                if (lite_rvalid === 1'b1 && !read_held) fail("lite_rvalid with no read held");
                if (read_held && edge_count == read_edge + 2 && lite_rvalid !== 1'b0)
                    fail("lite_rvalid high in the cycle the address was accepted");
                if (read_held && edge_count == read_edge + 4 && lite_rvalid !== 1'b1)
                    fail("lite_rvalid not high on the lite_clk edge after the address was accepted");

                // Ready outputs follow what is held
                if (address_held && !data_held) begin
                    if (lite_awready !== 1'b0) fail("lite_awready high while a write address is held");
                    if (lite_wready !== 1'b1) fail("lite_wready low while only the write address is held");
                end
                if (data_held && !address_held) begin
                    if (lite_wready !== 1'b0) fail("lite_wready high while write data is held");
                    if (lite_awready !== 1'b1) fail("lite_awready low while only the write data is held");
                end
                if (lite_rvalid === 1'b1 && lite_arready !== 1'b0)
                    fail("lite_arready high while a read response waits");
                if (!address_held && !data_held && edge_count >= last_write_done_edge + 4 &&
                    edge_count >= reset_end_edge + 4) begin
                    if (lite_awready !== 1'b1) fail("lite_awready low with no write in flight");
                    if (lite_wready !== 1'b1) fail("lite_wready low with no write in flight");
                end
                if (!read_held && edge_count >= last_read_done_edge + 4 && edge_count >= reset_end_edge + 4 &&
                    lite_arready !== 1'b1)
                    fail("lite_arready low with no read in flight");
            end

            if (low_edges == 1) begin
                // A handshake on the edge where the reset is first seen is done for the master and dropped
                address_request = 0;
                data_request = 0;
                read_request = 0;
                address_held = 0;
                data_held = 0;
                read_held = 0;
                b_waiting = 0;
                r_waiting = 0;
                hold_bready = 0;
                hold_rready = 0;
                abort_count++;
            end

            if (low_edges > 0) begin
                // Requests stay offered through the reset and are taken down for its last edge
                if (low_edges >= 4) begin
                    lite_awvalid <= 1'b0;
                    lite_wvalid  <= 1'b0;
                    lite_arvalid <= 1'b0;
                end
                reset_end_edge = edge_count + 2;
            end else begin
                if (aw_done) begin
                    address_request = 0;
                    address_held = 1;
                    address_edge = edge_count;
                    if (data_held) both_edge = edge_count;
                    progress_edge = edge_count;
                end
                if (w_done) begin
                    data_request = 0;
                    data_held = 1;
                    data_edge = edge_count;
                    if (address_held) both_edge = edge_count;
                    progress_edge = edge_count;
                end
                if (ar_done) begin
                    read_request = 0;
                    read_held = 1;
                    read_edge = edge_count;
                    last_read_edge = edge_count;
                    progress_edge = edge_count;
                end
                if (address_held && data_held && both_edge == edge_count)
                    write_effect_edge = edge_count + 2;
                if (b_done) begin
                    if (address_held && data_held) begin
                        last_bresp = lite_bresp;
                        write_count++;
                    end
                    address_held = 0;
                    data_held = 0;
                    last_write_done_edge = edge_count;
                    progress_edge = edge_count;
                end
                if (r_done) begin
                    if (read_held) begin
                        last_rdata = lite_rdata;
                        last_rresp = lite_rresp;
                        read_count++;
                    end
                    read_held = 0;
                    last_read_done_edge = edge_count;
                    progress_edge = edge_count;
                end
                b_waiting = (lite_bvalid === 1'b1) && !b_done;
                b_waiting_resp = lite_bresp;
                r_waiting = (lite_rvalid === 1'b1) && !r_done;
                r_waiting_data = lite_rdata;
                r_waiting_resp = lite_rresp;

                // Valid outputs for the next cycle
                if (aw_done || !address_request) lite_awvalid <= 1'b0;
                if (w_done || !data_request) lite_wvalid <= 1'b0;
                if (ar_done || !read_request) lite_arvalid <= 1'b0;
                if (address_request && !address_mid && !(lite_awvalid === 1'b1 && !aw_done)) begin
                    lite_awvalid <= 1'b1;
                    lite_awaddr  <= address_value;
                end
                if (data_request && !data_mid && !(lite_wvalid === 1'b1 && !w_done)) begin
                    lite_wvalid <= 1'b1;
                    lite_wdata  <= data_value;
                    lite_wstrb  <= strobe_value;
                end
                if (read_request && !read_mid && !(lite_arvalid === 1'b1 && !ar_done)) begin
                    lite_arvalid <= 1'b1;
                    lite_araddr  <= read_address;
                end
            end
            lite_bready <= !hold_bready && response_go;
            lite_rready <= !hold_rready && response_go;
        end else if (low_edges == 0) begin
            // Requests that are driven between lite_clk edges
            if (address_request && address_mid && lite_awvalid !== 1'b1) begin
                lite_awvalid <= 1'b1;
                lite_awaddr  <= address_value;
            end
            if (data_request && data_mid && lite_wvalid !== 1'b1) begin
                lite_wvalid <= 1'b1;
                lite_wdata  <= data_value;
                lite_wstrb  <= strobe_value;
            end
            if (read_request && read_mid && lite_arvalid !== 1'b1) begin
                lite_arvalid <= 1'b1;
                lite_araddr  <= read_address;
            end
        end
    end

    function automatic bit pick_mid();
        if (mid_mode == 2) return $urandom_range(1, 0) == 1;
        return mid_mode == 1;
    endfunction

    // Request tasks: each returns on a clk falling edge
    task automatic send_address(input logic [7:0] address);
        while (address_request || address_held) @(negedge clk);
        address_value = address;
        address_mid = pick_mid();
        address_request = 1;
    endtask

    task automatic send_data(input logic [31:0] data, input logic [3:0] strobe);
        while (data_request || data_held) @(negedge clk);
        data_value = data;
        strobe_value = strobe;
        data_mid = pick_mid();
        data_request = 1;
    endtask

    task automatic send_read(input logic [7:0] address);
        while (read_request || read_held) @(negedge clk);
        read_address = address;
        read_mid = pick_mid();
        read_request = 1;
    endtask

    task automatic wait_write(output logic [1:0] response, output bit aborted);
        int writes;
        int aborts;
        writes = write_count;
        aborts = abort_count;
        while (write_count == writes && abort_count == aborts) @(negedge clk);
        aborted = (write_count == writes);
        response = last_bresp;
    endtask

    task automatic wait_read(output logic [31:0] data, output logic [1:0] response, output int accept_edge,
                             output bit aborted);
        int reads;
        int aborts;
        reads = read_count;
        aborts = abort_count;
        while (read_count == reads && abort_count == aborts) @(negedge clk);
        aborted = (read_count == reads);
        data = last_rdata;
        response = last_rresp;
        accept_edge = last_read_edge;
    endtask

    // Whole transfers. order 0: address and data together, 1: address first, 2: data first
    task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         input int order, output logic [1:0] response, output bit aborted);
        case (order)
            1: begin
                send_address(address);
                while (!address_held && address_request) @(negedge clk);
                repeat (6) @(negedge clk);
                send_data(data, strobe);
            end
            2: begin
                send_data(data, strobe);
                while (!data_held && data_request) @(negedge clk);
                repeat (6) @(negedge clk);
                send_address(address);
            end
            default: begin
                send_address(address);
                send_data(data, strobe);
            end
        endcase
        wait_write(response, aborted);
    endtask

    task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                        output int accept_edge, output bit aborted);
        send_read(address);
        wait_read(data, response, accept_edge, aborted);
    endtask

endmodule
