// Host port testbench with an FT245-style host
`timescale 1ns/1ps

module host_port_tb;

    localparam real TCO = 7.15;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #8.333 clk = ~clk;

    integer errors = 0;

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 20)
            $display("host_port_tb: ERROR at %0.1f ns: %s", $realtime, text);
    endtask

    // Bus with both drivers
    wire [7:0] usb_data;
    wire [7:0] usb_data_out;
    wire       usb_data_oe;
    reg  [7:0] host_byte = 8'h00;
    reg        host_drive = 1'b0;
    reg        usb_rxf_n = 1'b1, usb_txe_n = 1'b1;
    wire       usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

    assign usb_data = usb_data_oe ? usb_data_out : 8'bz;
    assign usb_data = host_drive ? host_byte : 8'bz;

    // Register bus side
    wire        cmd_valid, cmd_write;
    wire [15:0] cmd_address;
    wire [31:0] cmd_data;
    reg         cmd_ready = 1'b0;
    reg         rsp_valid = 1'b0;
    reg  [1:0]  rsp_status = 2'd0;
    reg  [31:0] rsp_data = 32'd0;

    // Record and trace sources
    reg  [63:0] record_queue [$];
    reg  [63:0] trace_queue [$];
    reg         record_gate = 1'b1, trace_gate = 1'b1;
    reg         trace_read_enable = 1'b0;
    wire        record_pop, trace_pop;
    wire        record_valid = record_gate && record_queue.size() != 0;
    wire        trace_valid  = trace_gate && trace_queue.size() != 0;
    wire [63:0] record_data  = record_queue.size() != 0 ? record_queue[0] : 64'd0;
    wire [63:0] trace_data   = trace_queue.size() != 0 ? trace_queue[0] : 64'd0;
    wire        record_sent, trace_sent, command_error;

    host_port dut (
        .clk(clk), .rst_n(rst_n),
        .usb_data_in(usb_data), .usb_data_out(usb_data_out), .usb_data_oe(usb_data_oe),
        .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n),
        .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
        .cmd_valid(cmd_valid), .cmd_write(cmd_write), .cmd_address(cmd_address), .cmd_data(cmd_data),
        .cmd_ready(cmd_ready), .rsp_valid(rsp_valid), .rsp_status(rsp_status), .rsp_data(rsp_data),
        .record_data(record_data), .record_valid(record_valid), .record_pop(record_pop),
        .trace_data(trace_data), .trace_valid(trace_valid), .trace_pop(trace_pop),
        .trace_read_enable(trace_read_enable),
        .record_sent(record_sent), .trace_sent(trace_sent), .command_error(command_error));

    // Register responder with one access at a time
    reg [31:0] memory [int];
    integer    accesses = 0;
    reg        busy = 1'b0;

    function automatic [31:0] initial_value(input [15:0] address);
        return {address, ~address};
    endfunction

    always @(posedge clk) begin
        cmd_ready <= !busy && ($urandom_range(0, 3) != 0);
        if (cmd_valid && cmd_ready && !busy) begin
            busy = 1'b1;
            accesses = accesses + 1;
            fork begin : answer
                reg        write;
                reg [15:0] address;
                reg [31:0] value;
                write   = cmd_write;
                address = cmd_address;
                value   = cmd_data;
                repeat ($urandom_range(1, 40)) @(posedge clk);
                rsp_valid <= 1'b1;
                if (address >= 16'hf000) begin
                    rsp_status <= 2'd2;
                    rsp_data   <= 32'd0;
                end else if (write) begin
                    memory[address] = value;
                    rsp_status <= 2'd0;
                    rsp_data   <= 32'd0;
                end else begin
                    rsp_status <= 2'd0;
                    rsp_data   <= memory.exists(address) ? memory[address] : initial_value(address);
                end
                @(posedge clk);
                rsp_valid <= 1'b0;
                busy = 1'b0;
            end join_none
        end
    end

    // Pops of the FIFOs, with the priority rule checked in the port
    integer records_popped = 0, traces_popped = 0;
    reg [63:0] records_expected [$];
    reg [63:0] traces_expected [$];

    always @(posedge clk)
        if (rst_n) begin
            if (record_pop && trace_pop)
                fail("record and trace popped together");
            if ((record_pop || trace_pop) && dut.response_pending)
                fail("record or trace loaded while a response waits");
            if (trace_pop && record_valid)
                fail("trace loaded while a record waits");
            if (trace_pop && !trace_read_enable)
                fail("trace loaded while trace read-back is off");
            if (record_pop) begin
                records_expected.push_back(record_queue.pop_front());
                records_popped = records_popped + 1;
            end
            if (trace_pop) begin
                traces_expected.push_back(trace_queue.pop_front());
                traces_popped = traces_popped + 1;
            end
        end

    // Host: command bytes out
    reg [7:0]  host_out [$];
    reg [1:0]  response_status_expected [$];
    reg [31:0] response_data_expected [$];
    reg [31:0] shadow [int];
    integer    gap_per_mille = 0, stall_per_mille = 0;
    integer    garbage_sent = 0;
    reg        previous_oe_n = 1'b1;
    reg        gap = 1'b0;
    integer    bytes_to_device = 0;

    always @(posedge clk) begin
        // Check the strobes
        if (rst_n) begin
            if (!usb_rd_n && previous_oe_n)
                fail("RD# low without OE# low in the cycle before");
            if (!usb_wr_n && !usb_oe_n)
                fail("WR# and OE# low together");
            if (!usb_wr_n && !usb_data_oe)
                fail("WR# low while the port does not drive the bus");
            if (usb_data_oe && !usb_oe_n)
                fail("port drives the bus while OE# is low");
        end
        previous_oe_n = usb_oe_n;

        // A byte is given on an edge with OE#, RD# and RXF# low
        if (!usb_oe_n && !usb_rd_n && !usb_rxf_n) begin
            void'(host_out.pop_front());
            bytes_to_device = bytes_to_device + 1;
        end

        // New flags after the clock-to-out delay
        gap = $urandom_range(0, 999) < gap_per_mille ? 1'b1 : (gap && $urandom_range(0, 7) != 0);
        #(TCO);
        usb_rxf_n <= host_out.size() == 0 || gap;
        host_byte <= host_out.size() != 0 ? host_out[0] : 8'h00;
    end

    always @(usb_oe_n)
        if (usb_oe_n)
            host_drive <= 1'b0;
        else
            host_drive <= #(TCO) !usb_oe_n;

    // Host: packets in
    reg [7:0] packet [0:8];
    integer   packet_bytes = 0, packet_length = 0;
    integer   responses = 0, records = 0, traces = 0;
    reg       stall = 1'b0;

    always @(posedge clk) begin
        if (!usb_wr_n && !usb_txe_n) begin
            if (packet_bytes == 0)
                case (usb_data)
                    8'ha5: packet_length = 6;
                    8'hd1: packet_length = 9;
                    8'h7e: packet_length = 9;
                    default: begin
                        fail($sformatf("unknown packet header %02h", usb_data));
                        packet_length = 1;
                    end
                endcase
            packet[packet_bytes] = usb_data;
            packet_bytes = packet_bytes + 1;
            if (packet_bytes == packet_length) begin
                packet_bytes = 0;
                check_packet();
            end
        end
        stall = $urandom_range(0, 999) < stall_per_mille ? 1'b1 : (stall && $urandom_range(0, 15) != 0);
        #(TCO);
        usb_txe_n <= stall;
    end

    task automatic check_packet;
        reg [63:0] value;
        reg [1:0]  status_expected;
        reg [31:0] data_expected;
        value = {packet[1], packet[2], packet[3], packet[4], packet[5], packet[6], packet[7], packet[8]};
        case (packet[0])
            8'ha5: begin
                responses = responses + 1;
                if (response_status_expected.size() == 0)
                    fail("response with no access outstanding");
                else begin
                    status_expected = response_status_expected.pop_front();
                    data_expected   = response_data_expected.pop_front();
                    if (packet[1] != {6'd0, status_expected} || {packet[2], packet[3], packet[4], packet[5]} != data_expected)
                        fail($sformatf("response %0d status %0d data %02h%02h%02h%02h, expected %0d %08h", responses,
                                       packet[1], packet[2], packet[3], packet[4], packet[5], status_expected,
                                       data_expected));
                end
            end
            8'hd1: begin
                records = records + 1;
                if (records_expected.size() == 0 || value != records_expected.pop_front())
                    fail($sformatf("record %0d is %016h out of order", records, value));
            end
            default: begin
                traces = traces + 1;
                if (traces_expected.size() == 0 || value != traces_expected.pop_front())
                    fail($sformatf("trace %0d is %016h out of order", traces, value));
            end
        endcase
    endtask

    // Commands of the host script
    task automatic send_command(input bit write, input [15:0] address, input [31:0] value);
        if (write) begin
            host_out.push_back(8'h57);
            host_out.push_back(address[15:8]);
            host_out.push_back(address[7:0]);
            host_out.push_back(value[31:24]);
            host_out.push_back(value[23:16]);
            host_out.push_back(value[15:8]);
            host_out.push_back(value[7:0]);
        end else begin
            host_out.push_back(8'h52);
            host_out.push_back(address[15:8]);
            host_out.push_back(address[7:0]);
        end
        if (address >= 16'hf000) begin
            response_status_expected.push_back(2'd2);
            response_data_expected.push_back(32'd0);
        end else if (write) begin
            shadow[address] = value;
            response_status_expected.push_back(2'd0);
            response_data_expected.push_back(32'd0);
        end else begin
            response_status_expected.push_back(2'd0);
            response_data_expected.push_back(shadow.exists(address) ? shadow[address] : initial_value(address));
        end
    endtask

    task automatic random_commands(input integer count);
        integer i;
        reg [15:0] address;
        for (i = 0; i < count; i = i + 1) begin
            address = $urandom_range(0, 9) == 0 ? 16'hf000 + $urandom_range(0, 15) : $urandom_range(0, 63);
            if ($urandom_range(0, 19) == 0) begin
                host_out.push_back(8'h00);
                garbage_sent = garbage_sent + 1;
            end
            send_command($urandom_range(0, 1), address, $urandom());
            while (host_out.size() > 64)
                @(posedge clk);
        end
    endtask

    task automatic add_records(input integer count, input bit to_trace);
        integer i;
        for (i = 0; i < count; i = i + 1)
            if (to_trace)
                trace_queue.push_back({$urandom(), $urandom()});
            else
                record_queue.push_back({$urandom(), $urandom()});
    endtask

    task automatic drain(input integer limit);
        integer waited;
        waited = 0;
        while ((host_out.size() != 0 || response_status_expected.size() != 0 || record_queue.size() != 0 ||
                records_expected.size() != 0 || (trace_read_enable && trace_queue.size() != 0) ||
                traces_expected.size() != 0) && waited < limit) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (waited == limit)
            fail($sformatf("not drained after %0d cycles: %0d command bytes, %0d responses, %0d records, %0d traces left",
                           limit, host_out.size(), response_status_expected.size(),
                           record_queue.size() + records_expected.size(), traces_expected.size()));
    endtask

    integer command_errors_seen = 0, records_counted = 0, traces_counted = 0;
    always @(posedge clk) begin
        if (command_error) command_errors_seen = command_errors_seen + 1;
        if (record_sent) records_counted = records_counted + 1;
        if (trace_sent) traces_counted = traces_counted + 1;
    end


    initial begin
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        $display("host_port_tb: commands alone, host without gaps or stalls");
        random_commands(500);
        drain(200000);
        $display("host_port_tb: %0d responses", responses);

        $display("host_port_tb: commands with command gaps and TXE# stalls");
        gap_per_mille = 50;
        stall_per_mille = 50;
        random_commands(1000);
        drain(400000);

        $display("host_port_tb: records, traces and commands together");
        trace_read_enable = 1'b1;
        fork
            begin
                add_records(3000, 0);
            end
            begin
                add_records(3000, 1);
            end
            random_commands(1000);
        join
        drain(1000000);

        $display("host_port_tb: trace read-back off while records flow");
        trace_read_enable = 1'b0;
        add_records(500, 1);
        add_records(500, 0);
        random_commands(200);
        drain(400000);
        if (trace_queue.size() != 500)
            fail($sformatf("%0d of 500 trace entries left while read-back was off", trace_queue.size()));
        trace_read_enable = 1'b1;
        drain(400000);

        $display("host_port_tb: long stalls on both sides");
        gap_per_mille = 200;
        stall_per_mille = 300;
        record_gate = 1'b0;
        add_records(300, 0);
        add_records(300, 1);
        fork
            random_commands(300);
            begin
                repeat (2000) @(posedge clk);
                record_gate = 1'b1;
            end
        join
        drain(1000000);

        repeat (100) @(posedge clk);
        $display("host_port_tb: %0d responses, %0d records, %0d traces, %0d bytes to the device, %0d skipped bytes",
                 responses, records, traces, bytes_to_device, command_errors_seen);
        if (command_errors_seen != garbage_sent)
            fail($sformatf("%0d skipped command bytes counted, %0d sent", command_errors_seen, garbage_sent));
        if (records_counted != records || traces_counted != traces)
            fail("record or trace counts of the port differ from the packets");
        if (usb_siwu_n !== 1'b1)
            fail("SIWU# is not held high");
        if (errors == 0)
            $display("PASS host_port");
        else
            $display("FAIL host_port: %0d errors", errors);
        $finish;
    end

endmodule
