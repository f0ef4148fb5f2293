// Host port resets, command time-out and delivered packets
`timescale 1ns/1ps

module host_reset_tb;

    localparam integer TIMEOUT = 1048576;
    localparam real    TCO     = 7.15;

    reg clk = 1'b0;
    reg board_rst_n = 1'b0;
    reg usb_rst_n = 1'b0;
    always #8.333 clk = ~clk;

    integer errors = 0;

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 20)
            $display("host_reset_tb: ERROR at %0.1f ns: %s", $realtime, text);
    endtask

    // Bus with both drivers
    wire [7:0] usb_data;
    wire [7:0] usb_data_out;
    wire       usb_data_oe;
    reg  [7:0] host_byte = 8'h00;
    reg        usb_rxf_n = 1'b1;
    reg        usb_txe_n = 1'b1;
    wire       usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

    assign usb_data = usb_data_oe ? usb_data_out : 8'bz;
    assign usb_data = !usb_oe_n ? host_byte : 8'bz;

    // Register bus between the port and the USB registers
    wire        cmd_valid, cmd_write;
    wire [15:0] cmd_address;
    wire [31:0] cmd_data;
    reg         rsp_valid = 1'b0;
    reg  [1:0]  rsp_status = 2'd0;
    reg  [31:0] rsp_data = 32'd0;
    reg         access = 1'b0;
    reg         access_write = 1'b0;
    reg  [15:0] access_address = 16'd0;
    reg  [31:0] access_data = 32'd0;
    wire [31:0] usb_rd_data;
    wire        usb_error;

    always @(posedge clk or negedge usb_rst_n)
        if (!usb_rst_n) begin
            access    <= 1'b0;
            rsp_valid <= 1'b0;
        end else begin
            access         <= cmd_valid;
            access_write   <= cmd_write;
            access_address <= cmd_address;
            access_data    <= cmd_data;
            rsp_valid      <= access;
            rsp_status     <= (usb_error || access_address[15:8] != 8'h00) ? 2'd2 : 2'd0;
            rsp_data       <= access_write ? 32'd0 : usb_rd_data;
        end

    // Record and trace sources, closed while the USB domain is reset as the
    // read side of a FIFO is
    reg  [63:0] record_queue [$];
    reg  [63:0] trace_queue [$];
    wire        record_pop, trace_pop;
    wire        record_valid = usb_rst_n && record_queue.size() != 0;
    wire        trace_valid  = usb_rst_n && trace_queue.size() != 0;
    wire [63:0] record_data  = record_queue.size() != 0 ? record_queue[0] : 64'd0;
    wire [63:0] trace_data   = trace_queue.size() != 0 ? trace_queue[0] : 64'd0;

    always @(posedge clk) begin
        if (record_pop)
            void'(record_queue.pop_front());
        if (trace_pop)
            void'(trace_queue.pop_front());
    end

    wire record_sent, trace_sent, record_delivered, trace_delivered;
    wire command_error, command_timeout;
    wire trace_read_enable;
    wire core_soft_reset, sdram_soft_reset, sensor_left_soft_reset, sensor_right_soft_reset;
    wire l_scl_low, l_sda_low, l_reset_low, r_scl_low, r_sda_low, r_reset_low;

    host_port #(.COMMAND_TIMEOUT(TIMEOUT)) port (
        .clk(clk), .rst_n(usb_rst_n),
        .usb_data_in(usb_data), .usb_data_out(usb_data_out), .usb_data_oe(usb_data_oe),
        .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n),
        .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
        .cmd_valid(cmd_valid), .cmd_write(cmd_write), .cmd_address(cmd_address), .cmd_data(cmd_data),
        .cmd_ready(1'b1), .rsp_valid(rsp_valid), .rsp_status(rsp_status), .rsp_data(rsp_data),
        .record_data(record_data), .record_valid(record_valid), .record_pop(record_pop),
        .trace_data(trace_data), .trace_valid(trace_valid), .trace_pop(trace_pop),
        .trace_read_enable(trace_read_enable),
        .record_sent(record_sent), .trace_sent(trace_sent),
        .record_delivered(record_delivered), .trace_delivered(trace_delivered),
        .command_error(command_error), .command_timeout(command_timeout));

    regs_usb registers (
        .clk(clk), .rst_n(usb_rst_n), .board_rst_n(board_rst_n),
        .access(access), .write(access_write), .address(access_address[7:0]), .wr_data(access_data),
        .rd_data(usb_rd_data), .error(usb_error),
        .core_soft_reset(core_soft_reset), .sdram_soft_reset(sdram_soft_reset),
        .sensor_left_soft_reset(sensor_left_soft_reset), .sensor_right_soft_reset(sensor_right_soft_reset),
        .trace_read_enable(trace_read_enable),
        .sen_l_scl_drive_low(l_scl_low), .sen_l_sda_drive_low(l_sda_low), .sen_l_reset_drive_low(l_reset_low),
        .sen_r_scl_drive_low(r_scl_low), .sen_r_sda_drive_low(r_sda_low), .sen_r_reset_drive_low(r_reset_low),
        .sen_l_scl(1'b1), .sen_l_sda(1'b1), .sen_r_scl(1'b1), .sen_r_sda(1'b1),
        .domain_open(4'hf), .record_sent(record_sent), .trace_sent(trace_sent),
        .timeout_event(1'b0), .command_error(command_error), .command_timeout(command_timeout),
        .record_delivered(record_delivered), .trace_delivered(trace_delivered));

    // Left sensor pins, wired as in the top with the board reset
    wire sen_l_scl, sen_l_sda, sen_l_reset_n, sen_l_fsync;
    wire scl_level, sda_level;

    pullup (sen_l_scl);
    pullup (sen_l_sda);

    sensor_control pins (
        .clk_usb(clk), .rst_usb_n(board_rst_n),
        .scl_drive(l_scl_low), .sda_drive(l_sda_low), .reset_drive(l_reset_low),
        .scl_level(scl_level), .sda_level(sda_level),
        .clk_sdram(clk), .rst_sdram_n(board_rst_n), .fsync_request(1'b0),
        .scl(sen_l_scl), .sda(sen_l_sda), .reset_n(sen_l_reset_n), .fsync(sen_l_fsync));

    // FT245 host: bytes to send and packets received
    reg  [7:0]  send_queue [$];
    reg  [7:0]  packet_bytes [$];
    reg  [7:0]  response_status_queue [$];
    reg  [31:0] response_data_queue [$];
    integer     records_received = 0;
    integer     traces_received = 0;
    integer     packet_length = 0;
    reg         host_sending = 1'b0;

    // Drop a partly received packet, as a host does after it resets the port
    task automatic host_resync();
        packet_bytes.delete();
        packet_length = 0;
    endtask

    initial forever begin
        @(posedge clk);
        if (!usb_rd_n && !usb_rxf_n && send_queue.size() != 0)
            void'(send_queue.pop_front());
        if (!usb_wr_n && !usb_txe_n) begin
            packet_bytes.push_back(usb_data);
            if (packet_bytes.size() == 1)
                case (packet_bytes[0])
                    8'hA5:   packet_length = 6;
                    8'hD1:   packet_length = 9;
                    8'h7E:   packet_length = 9;
                    default: begin
                        fail($sformatf("packet header %02h", packet_bytes[0]));
                        packet_length = 1;
                    end
                endcase
            if (packet_bytes.size() == packet_length) begin
                if (packet_bytes[0] == 8'hA5) begin
                    response_status_queue.push_back(packet_bytes[1]);
                    response_data_queue.push_back({packet_bytes[2], packet_bytes[3], packet_bytes[4], packet_bytes[5]});
                end else if (packet_bytes[0] == 8'hD1)
                    records_received = records_received + 1;
                else if (packet_bytes[0] == 8'h7E)
                    traces_received = traces_received + 1;
                packet_bytes.delete();
                packet_length = 0;
            end
        end
        #(TCO);
        usb_rxf_n = !(host_sending && send_queue.size() != 0);
        host_byte = send_queue.size() != 0 ? send_queue[0] : 8'h00;
        usb_txe_n = 1'b0;
    end

    // Send the queued bytes and wait until the port has read them
    task automatic send();
        host_sending = 1'b1;
        wait (send_queue.size() == 0);
        host_sending = 1'b0;
    endtask

    task automatic put(input [7:0] value);
        send_queue.push_back(value);
    endtask

    task automatic expect_response(input [1:0] status, input [31:0] data, input string what);
        integer waited;
        waited = 0;
        while (response_status_queue.size() == 0 && waited < 2000) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (response_status_queue.size() == 0)
            fail({"no response to ", what});
        else begin
            if (response_status_queue[0] != {6'd0, status} || response_data_queue[0] != data)
                fail($sformatf("%s: status %0d data %08h, expected %0d and %08h", what,
                               response_status_queue[0], response_data_queue[0], status, data));
            void'(response_status_queue.pop_front());
            void'(response_data_queue.pop_front());
        end
    endtask

    task automatic write_register(input [15:0] address, input [31:0] value);
        put(8'h57); put(address[15:8]); put(address[7:0]);
        put(value[31:24]); put(value[23:16]); put(value[15:8]); put(value[7:0]);
        send();
        expect_response(2'd0, 32'd0, $sformatf("write %04h", address));
    endtask

    task automatic read_register(input [15:0] address, input [31:0] expected, input string what);
        put(8'h52); put(address[15:8]); put(address[7:0]);
        send();
        expect_response(2'd0, expected, what);
    endtask

    task automatic idle(input integer clocks);
        repeat (clocks) @(posedge clk);
    endtask

    // Watch the sensor pins for any change while the USB domain is reset
    reg [5:0] controls_held;
    reg       watching = 1'b0;
    wire [5:0] controls = {r_reset_low, r_sda_low, r_scl_low, l_reset_low, l_sda_low, l_scl_low};
    wire [2:0] left_pins = {sen_l_reset_n, sen_l_sda, sen_l_scl};

    always @(controls or left_pins or usb_rst_n)
        if (watching && (controls !== controls_held || left_pins !== 3'b000))
            fail($sformatf("sensor controls %06b, left pins %03b while the USB domain is reset",
                           controls, left_pins));

    integer records_loaded;
    integer traces_loaded;
    integer k;

    initial begin
        $display("host_reset_tb: board and USB reset");
        idle(4);
        board_rst_n = 1'b1;
        idle(2);
        usb_rst_n = 1'b1;
        idle(4);

        $display("host_reset_tb: sensor controls set");
        write_register(16'h0009, 32'd7);
        write_register(16'h000a, 32'd2);
        read_register(16'h0009, 32'd7, "SENSOR_LEFT_CONTROL");

        $display("host_reset_tb: a gap of %0d clocks inside a command", TIMEOUT - 16);
        put(8'h57); put(8'h00); put(8'h02); put(8'h12);
        send();
        idle(TIMEOUT - 16);
        put(8'h34); put(8'h56); put(8'h78);
        send();
        expect_response(2'd0, 32'd0, "write split by a gap below the time-out");
        read_register(16'h0002, 32'h12345678, "SCRATCH after the split write");
        read_register(16'h0014, 32'd0, "COMMAND_TIMEOUTS after a gap below the time-out");

        $display("host_reset_tb: a truncated command, then a good one");
        put(8'h57); put(8'h00); put(8'h02);
        send();
        idle(TIMEOUT + 16);
        read_register(16'h0002, 32'h12345678, "SCRATCH after the truncated write");
        read_register(16'h0014, 32'd1, "COMMAND_TIMEOUTS after one truncated command");
        if (response_status_queue.size() != 0)
            fail("a response for the truncated command");

        $display("host_reset_tb: USB reset in the middle of a record packet");
        write_register(16'h0008, 32'd1);
        records_loaded = 40;
        traces_loaded = 30;
        for (k = 0; k < records_loaded; k = k + 1)
            record_queue.push_back({8'hD0, 24'(k), 32'h01234567});
        for (k = 0; k < traces_loaded; k = k + 1)
            trace_queue.push_back({8'h70, 24'(k), 32'h89abcdef});
        wait (records_received >= 5);
        wait (port.packet_record && port.packet_left == 4'd5);
        #1;
        controls_held = controls;
        watching = 1'b1;
        usb_rst_n = 1'b0;
        idle(6);
        host_resync();
        #3;
        usb_rst_n = 1'b1;
        idle(3);
        watching = 1'b0;
        read_register(16'h0009, 32'd7, "SENSOR_LEFT_CONTROL after a USB reset");
        read_register(16'h000a, 32'd2, "SENSOR_RIGHT_CONTROL after a USB reset");
        read_register(16'h0014, 32'd0, "COMMAND_TIMEOUTS after a USB reset");

        $display("host_reset_tb: USB reset in the middle of a trace packet");
        write_register(16'h0008, 32'd1);
        wait (traces_received >= 3);
        wait (port.packet_trace && port.packet_left == 4'd2);
        #1;
        controls_held = controls;
        watching = 1'b1;
        usb_rst_n = 1'b0;
        idle(3);
        host_resync();
        usb_rst_n = 1'b1;
        idle(3);
        watching = 1'b0;
        write_register(16'h0008, 32'd1);
        wait (record_queue.size() == 0 && trace_queue.size() == 0);
        idle(40);

        $display("host_reset_tb: %0d records and %0d trace entries received whole of %0d and %0d",
                 records_received, traces_received, records_loaded, traces_loaded);
        if (records_received != records_loaded - 1 || traces_received != traces_loaded - 1)
            fail("expected one record and one trace entry to be cut by the resets");
        read_register(16'h0015, records_received, "RECORDS_DELIVERED");
        read_register(16'h0016, traces_received, "TRACE_DELIVERED");

        $display("host_reset_tb: board reset");
        board_rst_n = 1'b0;
        usb_rst_n = 1'b0;
        idle(3);
        if (controls !== 6'd0 || sen_l_reset_n !== 1'b1)
            fail("board reset leaves the sensor controls set");
        board_rst_n = 1'b1;
        idle(2);
        usb_rst_n = 1'b1;
        idle(4);
        read_register(16'h0015, 32'd0, "RECORDS_DELIVERED after a board reset");

        if (errors == 0)
            $display("PASS host_reset_tb: time-out, sensor controls and delivered packets");
        else
            $display("FAIL host_reset_tb: %0d errors", errors);
        $finish;
    end

endmodule
