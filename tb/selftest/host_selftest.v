// Host model loopback against a behavioral device

`timescale 1ns/1ps

module host_selftest;

    wire       usb_clkout;
    wire [7:0] usb_data;
    wire       usb_rxf_n, usb_txe_n, usb_reset_n;
    reg        usb_rd_n, usb_wr_n, usb_oe_n;
    wire [63:0] record_data;
    integer    records_received, traces_received, host_errors;
    wire       script_done;

    host_fifo #(.PREFIX("host")) host (
        .usb_clkout       (usb_clkout),
        .usb_data         (usb_data),
        .usb_rxf_n        (usb_rxf_n),
        .usb_txe_n        (usb_txe_n),
        .usb_rd_n         (usb_rd_n),
        .usb_wr_n         (usb_wr_n),
        .usb_oe_n         (usb_oe_n),
        .usb_reset_n      (usb_reset_n),
        .record_data      (record_data),
        .records_received (records_received),
        .traces_received  (traces_received),
        .errors           (host_errors),
        .script_done      (script_done)
    );

    // Device side of the bus
    string     fault;
    integer    records_to_send, records_sent, traces_to_send, traces_sent;
    reg [31:0] registers [0:15];
    reg [7:0]  out_queue [$];
    reg [7:0]  command [0:6];
    integer    command_length;
    reg [7:0]  device_byte;
    reg        device_drive;

    assign usb_data = device_drive ? device_byte : 8'bz;

    task automatic respond(input reg [7:0] status, input reg [31:0] data);
        out_queue.push_back(8'hA5);
        out_queue.push_back(status);
        out_queue.push_back(data[31:24]);
        out_queue.push_back(data[23:16]);
        out_queue.push_back(data[15:8]);
        out_queue.push_back(data[7:0]);
    endtask

    task automatic packet(input reg [7:0] header, input reg [63:0] value);
        integer index;
        out_queue.push_back(header);
        for (index = 7; index >= 0; index = index - 1)
            out_queue.push_back(value[8 * index +: 8]);
    endtask

    // Decode a complete command
    task automatic execute;
        reg [15:0] address;
        reg [31:0] data;
        address = {command[1], command[2]};
        data = {command[3], command[4], command[5], command[6]};
        if (fault == "silent" && address == 16'h0003)
            return;
        if (address >= 16'h0100)
            respond(8'd2, 32'h0);
        else if (address == 16'h00F0)
            respond(8'd1, 32'h0);
        else if (command[0] == 8'h57) begin
            registers[address[3:0]] = data;
            respond(8'd0, 32'h0);
        end else begin
            data = registers[address[3:0]];
            if (fault == "corrupt")
                data[5] = ~data[5];
            respond(8'd0, data);
        end
    endtask

    initial begin : device
        integer index, pending_header;
        reg     wrote;
        if (!$value$plusargs("fault=%s", fault))
            fault = "none";
        if (!$value$plusargs("records=%d", records_to_send))
            records_to_send = 50;
        traces_to_send = 5;
        records_sent = 0;
        traces_sent = 0;
        for (index = 0; index < 16; index = index + 1)
            registers[index] = 32'h0;
        usb_rd_n = 1'b1;
        usb_wr_n = 1'b1;
        usb_oe_n = 1'b1;
        device_drive = 1'b0;
        device_byte = 8'h00;
        command_length = 0;
        wrote = 1'b0;
        forever begin
            @(posedge usb_clkout);

            // Take a command byte
            if (usb_rd_n == 1'b0 && usb_oe_n == 1'b0 && usb_rxf_n == 1'b0) begin
                command[command_length] = usb_data;
                command_length = command_length + 1;
                if ((command[0] == 8'h57 && command_length == 7) || (command[0] == 8'h52 && command_length == 3)) begin
                    execute();
                    command_length = 0;
                end
            end

            // Retire the byte written in the last cycle
            if (usb_wr_n == 1'b0 && usb_txe_n == 1'b0)
                void'(out_queue.pop_front());

            // Queue records and trace entries behind the responses
            if (out_queue.size() == 0 && command_length == 0 && records_sent < records_to_send) begin
                packet(8'hD1, {32'hC0DE0000 | records_sent, 32'h12345678});
                records_sent = records_sent + 1;
            end else if (out_queue.size() == 0 && records_sent == records_to_send && traces_sent < traces_to_send) begin
                packet(8'h7E, {32'h70000000 | traces_sent, 32'h0});
                traces_sent = traces_sent + 1;
            end
            if (fault == "header" && records_sent == 3 && out_queue.size() == 9) begin
                out_queue.push_front(8'h33);
                fault = "done";
            end

            // Drive the next cycle
            #(1.0);
            if (usb_txe_n == 1'b0 && out_queue.size() != 0 && !(fault == "contention" && records_sent > 10)) begin
                usb_oe_n = 1'b1;
                usb_rd_n = 1'b1;
                usb_wr_n = 1'b0;
                device_byte = out_queue[0];
                device_drive = 1'b1;
            end else begin
                usb_wr_n = 1'b1;
                device_drive = 1'b0;
                if (usb_rxf_n == 1'b0 && !(fault == "late_read" && $realtime < 60000.0)) begin
                    usb_rd_n = (usb_oe_n == 1'b0 || fault == "oe") ? 1'b0 : 1'b1;
                    usb_oe_n = 1'b0;
                end else begin
                    usb_oe_n = 1'b1;
                    usb_rd_n = 1'b1;
                end
            end
            if (fault == "contention" && records_sent > 10 && usb_rxf_n == 1'b0) begin
                usb_wr_n = 1'b0;
                device_drive = 1'b1;
            end
        end
    end

    // Finish
    initial begin : finish
        real limit;
        if (!$value$plusargs("limit_ns=%f", limit))
            limit = 2.0e6;
        fork
            wait (script_done === 1'b1);
            #(limit);
        join_any
        #(20000);
        host.report();
        if (script_done !== 1'b1)
            $display("FAIL host selftest: script did not finish by %0.0f ns", $realtime);
        else if (host_errors != 0)
            $display("FAIL host selftest: %0d host errors", host_errors);
        else if (records_received != records_to_send || traces_received != traces_to_send)
            $display("FAIL host selftest: %0d records and %0d trace entries, expected %0d and %0d",
                     records_received, traces_received, records_to_send, traces_to_send);
        else
            $display("PASS host selftest");
        $finish;
    end

endmodule
